# threshold swaps of the ECO round, times in ps

set ::eco_corners {slow typ fast}

# The threshold variant of a master one step faster (1) or slower (-1), if
# the kit has one with the same pin and obstruction shapes.
set ::eco_vts {R L SL}
proc vt_variant {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $::eco_vts $vt] + $step}]
  if {$index < 0 || $index >= [llength $::eco_vts]} {
    return ""
  }
  set other [[ord::get_db] findMaster $base[lindex $::eco_vts $index]]
  if {$other eq "NULL" || [master_shapes $other] ne [master_shapes $master]} {
    return ""
  }
  return $other
}

# cells by the timer's full name
proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

# Clock arrival at the cells of the given check pins at one corner: the mean
# of the capture clock delay of the latest and the earliest check, which
# cancels the early and late derates. A dict by instance name.
proc capture_latencies {pins corner} {
  set sums [dict create]
  foreach side {max min} {
    set seen [dict create]
    foreach end [find_timing_paths -to $pins -corner $corner -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [[$end pin] instance]]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      dict lappend sums $name [expr {[$end target_clk_delay] * 1e12}]
    }
  }
  set latencies [dict create]
  dict for {name values} $sums {
    dict set latencies $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $latencies
}

# The cells that drive the clock pin of an instance, from its leaf to the root.
proc clock_drivers {inst_name} {
  set drivers {}
  set pin [lindex [get_pins -of_objects [get_cells $inst_name] -filter "is_clock==1"] 0]
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} break
    set cell [$driver instance]
    lappend drivers [get_full_name $cell]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $input is_clock] || [lindex [split [get_full_name $input] /] end] eq "A"} {
        set pin $input
      }
    }
  }
  return $drivers
}

# check pins of a register or macro: its data inputs
proc check_pins {inst_name} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction==input"] {
    if {![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# registers (clock gates aside) that exchange data with a port, other than
# the clock and the scan enable, which the functional mode holds at 0
proc port_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    if {[get_full_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[[[db_inst [get_full_name $cell]] getMaster] isBlock]} continue
    dict set registers [get_full_name $cell] 1
  }
  return [dict keys $registers]
}

# A swap made by these repairs: the instance, its old master and the step.
set ::eco_swaps {}
proc vt_swap {name step} {
  set inst [db_inst $name]
  set master [vt_variant [$inst getMaster] $step]
  if {$master eq ""} {
    return 0
  }
  lappend ::eco_swaps [list $name [$inst getMaster] $step]
  $inst swapMaster $master
  return 1
}
proc vt_unswap {} {
  lassign [lindex $::eco_swaps end] name master
  [db_inst $name] swapMaster $master
  set ::eco_swaps [lrange $::eco_swaps 0 end-1]
}
proc vt_swapped {name} {
  foreach swap $::eco_swaps {
    if {[lindex $swap 0] eq $name} {
      return [lindex $swap 2]
    }
  }
  return 0
}

# The spread of the port registers' clock arrival over the corners: the
# largest distance from the mean of them all {distance corner register}, and
# the sum of the distances beyond the target.
proc port_spread {pins target} {
  set worst [list 0.0 "" ""]
  set excess 0.0
  foreach corner $::eco_corners {
    set latencies [capture_latencies $pins $corner]
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {name latency} $latencies {
      set distance [expr {$latency - $mean}]
      if {abs($distance) > $target} {
        set excess [expr {$excess + abs($distance) - $target}]
      }
      if {abs($distance) > abs([lindex $worst 0])} {
        set worst [list $distance $corner $name]
      }
    }
  }
  return [list {*}$worst $excess]
}

# Port registers
# Sign-off holds the clock arrival of every register on a port path within 5%
# of the period of the mean. The register furthest from the mean gets the
# nearest clock buffer of its own branch one threshold faster (late) or
# slower (early), until every corner is within the target. A swap that does
# not cut the sum of the distances beyond the target by 1 ps is taken back,
# and its buffer is not tried again, so a leaf serves before its parents.
proc repair_port_skew {target limit} {
  set registers [port_registers]
  set pins {}
  foreach name $registers {
    lappend pins {*}[check_pins $name]
  }
  set spread [port_spread $pins $target]
  puts [format "eco clock: %d port registers, worst %.1f ps from the mean at %s on %s, %.1f ps beyond %.1f in all" \
    [llength $registers] {*}$spread $target]
  set refused [dict create]
  set swaps 0
  while {abs([lindex $spread 0]) > $target && $swaps < $limit} {
    lassign $spread distance corner register excess
    set step [expr {$distance > 0 ? 1 : -1}]
    set swapped 0
    foreach driver [clock_drivers $register] {
      if {[dict exists $refused $driver] || [vt_swapped $driver] != 0} continue
      if {![vt_swap $driver $step]} continue
      set next [port_spread $pins $target]
      if {[lindex $next 3] < $excess - 1.0} {
        puts [format "eco clock: %s to %s, worst %.1f ps at %s on %s, %.1f ps beyond" \
          $driver [[[db_inst $driver] getMaster] getName] {*}$next]
        set spread $next
        set swapped 1
        incr swaps
        break
      }
      vt_unswap
      dict set refused $driver 1
    }
    if {!$swapped} {
      puts "eco clock: no buffer of the clock branch of $register brings it nearer the mean"
      break
    }
  }
  puts [format "eco clock: %d swaps, port registers within %.1f ps of the mean (target %.1f)" \
    $swaps [expr {abs([lindex $spread 0])}] $target]
}

# SRAM clock pins
# Each SRAM clock pin leads the mean of the registers that exchange data with
# it by 0 to 100 ps in the plan. The lead is measured at the macro's data
# inputs, and one below the least at some corner gets the macro's nearest
# clock buffers one threshold faster, the leaf and its parent at most, each
# kept only if the lead grows by 0.5 ps.
proc macro_neighbours {macro} {
  set inputs [check_pins $macro]
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction==output"]
  set names [dict create]
  set ends {}
  if {[llength $inputs]} {
    lappend ends {*}[get_fanin -to $inputs -startpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanout -from $outputs -endpoints_only -flat]
  }
  foreach pin $ends {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {$name eq $macro || [string match ICG* [get_property [$pin instance] ref_name]]} continue
    dict set names $name 1
  }
  return [dict keys $names]
}

proc macro_lead {macro neighbours} {
  set least ""
  foreach corner $::eco_corners {
    set macro_latency [capture_latencies [check_pins $macro] $corner]
    set pins {}
    foreach name $neighbours {
      lappend pins {*}[check_pins $name]
    }
    set values [dict values [capture_latencies $pins $corner]]
    set lead [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [dict get $macro_latency $macro]}]
    if {$least eq "" || $lead < [lindex $least 0]} {
      set least [list $lead $corner]
    }
  }
  return $least
}

proc repair_macro_lead {least limit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # the database escapes the brackets of a name, which the timer's pattern takes literally
    set macro [get_full_name [get_cells [$inst getName]]]
    set neighbours [macro_neighbours $macro]
    if {![llength $neighbours]} continue
    set lead [macro_lead $macro $neighbours]
    if {[lindex $lead 0] >= $least} continue
    puts [format "eco clock: %s leads its %d registers by %.1f ps at %s" $macro [llength $neighbours] {*}$lead]
    set swaps 0
    foreach driver [lrange [clock_drivers $macro] 0 1] {
      if {[lindex $lead 0] >= $least || $swaps >= $limit} break
      if {[vt_swapped $driver] != 0 || ![vt_swap $driver 1]} continue
      set next [macro_lead $macro $neighbours]
      if {[lindex $next 0] > [lindex $lead 0] + 0.5} {
        puts [format "eco clock: %s to %s, lead %.1f ps at %s" \
          $driver [[[db_inst $driver] getMaster] getName] {*}$next]
        set lead $next
        incr swaps
      } else {
        vt_unswap
      }
    }
    if {[lindex $lead 0] < $least} {
      puts [format "eco clock: %s still leads by %.1f ps at %s" $macro {*}$lead]
    }
  }
}

# SRAM input hold
# A macro data input that misses hold with no cell to swap on its path gets
# its clock earlier: the macro's clock buffers one threshold faster, the
# leaf and its parent at most, each kept only if the pin's hold grows by
# 0.5 ps while the lead at SS stays under the limit and the macro's input
# setup keeps the floor. On the first build of release 1.3 a bank's write
# data input was left at 0.0 ps at FF.
proc worst_slack_to {pins side corner} {
  set worst ""
  foreach end [find_timing_paths -to $pins -corner $corner -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc repair_macro_hold {margins slow_limit setup_floor} {
  set seen [dict create]
  foreach end [hold_ends $margins] {
    lassign $end slack corner pin cells
    set name [join [lrange [split $pin /] 0 end-1] /]
    if {[dict exists $seen $name] || ![[[db_inst $name] getMaster] isBlock]} continue
    dict set seen $name 1
    set macro [get_full_name [get_cells $name]]
    set neighbours [macro_neighbours $macro]
    if {![llength $neighbours]} continue
    set inputs [check_pins $macro]
    foreach driver [lrange [clock_drivers $macro] 0 1] {
      if {[vt_swapped $driver] != 0 || ![vt_swap $driver 1]} continue
      set after [worst_slack_to [get_pins $pin] min $corner]
      set setup [worst_slack_to $inputs max slow]
      set macro_latency [dict get [capture_latencies $inputs slow] $macro]
      set values [dict values [capture_latencies [concat {*}[lmap other $neighbours {check_pins $other}]] slow]]
      set lead [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $macro_latency}]
      if {$after ne "" && $after > $slack + 0.5 && $lead < $slow_limit && ($setup eq "" || $setup >= $setup_floor)} {
        puts [format "eco macro hold: %s to %s, %s %.1f to %.1f ps on %s, lead %.1f ps and input setup %s ps at slow" \
          $driver [[[db_inst $driver] getMaster] getName] $pin $slack $after $corner $lead \
          [expr {$setup eq "" ? "none" : [format %.1f $setup]}]]
        break
      }
      vt_unswap
    }
  }
}

# Slew
# The driver of every net with a pin over the slew limit is swapped one
# threshold faster, which keeps every wire. On the first rebuild of release
# 1.1 an AND3x1 drove the enable of four clock gate copies 120 um apart, to
# 0.335 ns at SS against the limit of 0.32 ns.
proc repair_slew_vt {} {
  set report [file join $::env(REPORTS_DIR) eco_slew_swap.rpt]
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set drivers {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      lappend drivers [get_full_name [$driver instance]]
    }
  }
  close $stream
  set swaps 0
  foreach name [lsort -unique $drivers] {
    if {[vt_swapped $name] != 0} continue
    if {[vt_swap $name 1]} {
      puts "eco slew: $name to [[[db_inst $name] getMaster] getName]"
      incr swaps
    }
  }
  puts "eco slew: $swaps drivers swapped"
}

# Hold
# A swap of a register renews the clock arrivals of the whole tree, so the
# swaps of a pass are made together and timed once. Each hold endpoint under
# the margin at some corner gets the cell of its path with the most setup
# slack, the launching register included, one threshold slower. A swapped cell
# that then breaks the setup margin, or the hold margin at its own inputs, is
# taken back and not tried again, and the endpoints are found afresh for the
# next pass. The margins are given per corner, as {slow 3 typ 3 fast 3}.
proc hold_ends {margins} {
  set ends [dict create]
  foreach corner $::eco_corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max [dict get $margins $corner] \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [$end pin]]
      set slack [expr {[$end slack] * 1e12}]
      if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} continue
      set cells {}
      foreach path_pin [[$end path] pins] {
        if {[$path_pin is_top_level_port]} continue
        set name [get_full_name [$path_pin instance]]
        if {$name ni $cells} {
          lappend cells $name
        }
      }
      dict set ends $pin [list $slack $corner $pin $cells]
    }
  }
  return [lsort -real -index 0 [dict values $ends]]
}

proc cell_setup {name} {
  set least ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# the worst hold slack at a register's own data inputs, since a slower
# register also needs more hold there
proc cell_hold {name} {
  set least ""
  foreach pin [check_pins $name] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} continue
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# A slower register also loads its clock leaf differently and moves its
# neighbours' clock, so a pass can undo earlier ones: on the first rebuild
# of release 1.1 the tenth pass took the worst hold from +2.9 to -1.4 ps.
# The round therefore keeps the passes up to the one that left the best
# worst slack, and takes back the swaps of every later pass.
# A slower clock buffer or gate moves every register below it, which undoes
# other endpoints' repairs and raises the skew, so the hold round leaves the
# clock network alone.
proc drives_clock {name} {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
      return 1
    }
  }
  foreach iterm [[db_inst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A cell is picked with 10 ps of setup to spare above the margin and kept if
# the margin still holds after the swap. A path with no such cell takes the
# best one that meets the same rule above the lower floor. A swap keeps every
# wire, so the setup that the round sees after it is the extracted layout's.
proc repair_hold_vt {margins setup_margin setup_floor passes} {
  set margin [tcl::mathfunc::min {*}[dict values $margins]]
  set refused [dict create]
  set start [clock seconds]
  set first_swap [llength $::eco_swaps]
  set best_worst ""
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    set ends [hold_ends $margins]
    set worst [expr {[llength $ends] ? [lindex $ends 0 0] : 1e6}]
    # A pass that leaves the worst endpoint as it was but repairs others is
    # better. Judged on the worst alone, release 1.3's round took back 69
    # swaps that had repaired 68 endpoints, because one port input at -8.9 ps
    # had no cell to swap.
    if {$best_worst eq "" || $worst > $best_worst + 0.05
        || ($worst >= $best_worst - 0.05 && [llength $ends] < $best_count)} {
      set best_worst $worst
      set best_count [llength $ends]
      set best_pass [expr {$pass - 1}]
      set best_length [llength $::eco_swaps]
    }
    if {![llength $ends] || $pass > $passes} break
    set chosen [dict create]
    set unmet 0
    foreach end $ends {
      lassign $end slack corner pin cells
      set endpoint [lindex [split $pin /] 0]
      set best ""
      set best_setup ""
      foreach name $cells {
        if {$name eq $endpoint || [dict exists $refused $name]} continue
        if {[dict exists $chosen $name]} {
          set best ""
          break
        }
        if {[vt_swapped $name] > 0} continue
        if {[vt_variant [[db_inst $name] getMaster] -1] eq ""} continue
        if {[drives_clock $name]} continue
        set setup [cell_setup $name]
        if {$setup ne "" && $setup < $setup_floor + 10.0} continue
        if {$best eq "" || $setup eq "" || ($best_setup ne "" && $setup > $best_setup)} {
          set best $name
          set best_setup $setup
        }
      }
      set limit $setup_margin
      if {$best_setup ne "" && $best_setup < $setup_margin + 10.0} {
        set limit $setup_floor
      }
      if {$best eq ""} {
        if {![dict exists $chosen $name]} {
          incr unmet
        }
        continue
      }
      dict set chosen $best [list $pin $slack $corner $limit]
    }
    set hold_before [dict create]
    dict for {name end} $chosen {
      dict set hold_before $name [cell_hold $name]
    }
    dict for {name end} $chosen {
      vt_swap $name -1
    }
    set taken 0
    dict for {name end} $chosen {
      set setup [cell_setup $name]
      set hold [cell_hold $name]
      set before [dict get $hold_before $name]
      if {($setup ne "" && $setup < [lindex $end 3]) || ($hold ne "" && $hold < $margin && $hold < $before)} {
        set index [lindex [lsearch -all -index 0 -exact $::eco_swaps $name] end]
        [db_inst $name] swapMaster [lindex $::eco_swaps $index 1]
        set ::eco_swaps [lreplace $::eco_swaps $index $index]
        dict set refused $name 1
        incr taken
      }
    }
    puts [format "eco hold: pass %d, %d endpoints under the margins (worst %.1f ps at %s on %s), %d swaps, %d taken back, %d without a cell, %d s" \
      $pass [llength $ends] [lindex $ends 0 0] [lindex $ends 0 2] [lindex $ends 0 1] [dict size $chosen] $taken $unmet \
      [expr {[clock seconds] - $start}]]
  }
  if {[llength $::eco_swaps] > $best_length} {
    puts [format "eco hold: %d swaps after pass %d taken back, its worst slack %.1f ps being the best" \
      [expr {[llength $::eco_swaps] - $best_length}] $best_pass $best_worst]
    while {[llength $::eco_swaps] > $best_length} {
      vt_unswap
    }
  }
  set swaps [expr {[llength $::eco_swaps] - $first_swap}]
  set ends [hold_ends $margins]
  puts [format "eco hold: %d swaps, %d endpoints left under the margins %s" $swaps [llength $ends] $margins]
  foreach end [lrange $ends 0 9] {
    puts [format "eco hold: left %s at %.1f ps on %s" [lindex $end 2] [lindex $end 0] [lindex $end 1]]
  }
}
