set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# earliest or latest clock arrival at a pin over both corners, in ps: the
# fast corner's early arrival or the slow corner's late one
proc corner_arrival {iterm side} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# mean arrival of the registers on a macro's data pins, found through the
# timing arcs of its clock pin, at both corners {fast slow}
proc macro_registers {iterm} {
  set clock_pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set inputs {}
  set outputs {}
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    switch -- [$edge role] {
      setup {
        lappend inputs [$edge to_pin]
      }
      "Reg Clk to Q" {
        lappend outputs [$edge to_pin]
      }
    }
  }
  $edges finish
  set neighbours {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {![$start is_top_level_port]} {
        dict set neighbours [get_full_name [$start instance]] [$start instance]
      }
    }
  }
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {![$end is_top_level_port]} {
        dict set neighbours [get_full_name [$end instance]] [$end instance]
      }
    }
  }
  set fast 0.0
  set slow 0.0
  set count 0
  foreach neighbour [dict values $neighbours] {
    set inst [sta::sta_to_db_inst $neighbour]
    if {[[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set early [corner_arrival $clock min]
    set late [corner_arrival $clock max]
    if {$early eq "" || $late eq ""} continue
    set fast [expr {$fast + $early}]
    set slow [expr {$slow + $late}]
    incr count
  }
  if {!$count} {
    error "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clocked register on its data pins"
  }
  return [list [expr {$fast / $count}] [expr {$slow / $count}]]
}

# Every ungated net of the register tree with the arrivals and places of its
# loads, {net {x y fast slow} ...}.
proc macro_tap_points {root} {
  set points [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || [string match macro_clock_* [$inst getName]]} continue
      set early [corner_arrival $load min]
      set late [corner_arrival $load max]
      if {$early ne "" && $late ne ""} {
        lappend loads [concat [location $load] $early $late]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    dict set points [$net getName] $loads
  }
  return $points
}

# Moves each macro clock feed buffer, with its input, to the tap whose
# arrival brings the macro nearest the lead at the fast corner, in rounds
# timed anew, until every lead lies within 10 ps of it and under the limit
# at the slow corner. The tap's arrival is that of the load that the feed
# buffer stands beside, and the delay from there to the macro is the one
# measured in the last round, with the feed wire's length changed.
proc macro_tap_rounds {first rounds} {
  set ::macro_best [dict create]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round $first} {$round < $first + $rounds} {incr round} {
    set points [macro_tap_points [$block findNet clk]]
    set moved 0
    foreach tap $::macro_taps {
      lassign $tap iterm input
      lassign [macro_registers $iterm] registers_fast registers_slow
      lassign [location $iterm] x y
      set feed_fast 30.0
      set feed_slow 60.0
      set feed_distance 0.0
      set current [$input getNet]
      if {$current ne "NULL"} {
        set macro_fast [corner_arrival $iterm min]
        set macro_slow [corner_arrival $iterm max]
        set lead_fast [expr {$registers_fast - $macro_fast}]
        set lead_slow [expr {$registers_slow - $macro_slow}]
        puts [format "macro clock %s/%s round %d: on %s, lead %.1f ps fast, %.1f ps slow" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $round [$current getName] $lead_fast $lead_slow]
        macro_keep_best $iterm $input $current $lead_fast $lead_slow
        if {abs($lead_fast - $::macro_lead) < 10.0 && $lead_slow < $::macro_slow_limit} continue
        set feed_fast [expr {$macro_fast - [corner_arrival $input min]}]
        set feed_slow [expr {$macro_slow - [corner_arrival $input max]}]
        lassign [location $input] input_x input_y
        set feed_distance [expr {abs($input_x - $x) + abs($input_y - $y)}]
      }

      set best ""
      dict for {net_name loads} $points {
        foreach load $loads {
          lassign $load load_x load_y early late
          set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
          set wire [expr {$::macro_wire_delay * ($distance - $feed_distance)}]
          set lead_fast [expr {$registers_fast - $early - $feed_fast - $wire}]
          set lead_slow [expr {$registers_slow - $late - $feed_slow - $wire}]
          set score [expr {abs($lead_fast - $::macro_lead) + 0.05 * $distance}]
          if {$lead_slow > $::macro_slow_limit} {
            set score [expr {$score + 100.0}]
          }
          if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $net_name $load_x $load_y]
          }
        }
      }
      lassign $best score net_name tap_x tap_y
      if {$current ne "NULL"} {
        $input disconnect
      }
      $input connect [$block findNet $net_name]
      [$input getInst] setLocation [expr {round(($tap_x + 0.5) * $dbu)}] [expr {round($tap_y * $dbu)}]
      incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  if {!$moved} return

  # The last round's moves are timed here, and a macro that came out of the
  # band and worse than at a tap measured before goes back to that tap.
  # Unchecked, one such move left a macro 136 ps ahead at SS.
  set restored 0
  foreach tap $::macro_taps {
    lassign $tap iterm input
    lassign [macro_registers $iterm] registers_fast registers_slow
    set lead_fast [expr {$registers_fast - [corner_arrival $iterm min]}]
    set lead_slow [expr {$registers_slow - [corner_arrival $iterm max]}]
    set score [macro_score $lead_fast $lead_slow]
    set key [$iterm getId]
    if {![dict exists $::macro_best $key]} continue
    lassign [dict get $::macro_best $key] best_score net_name location
    if {abs($lead_fast - $::macro_lead) < 10.0 && $lead_slow < $::macro_slow_limit} continue
    if {$score <= $best_score} continue
    $input disconnect
    $input connect [$block findNet $net_name]
    [$input getInst] setLocation {*}$location
    puts [format "macro clock %s/%s: lead %.1f ps fast, %.1f ps slow after round %d, back on %s" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $lead_fast $lead_slow [expr {$round - 1}] $net_name]
    incr restored
  }
  if {$restored} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}

proc macro_score {lead_fast lead_slow} {
  return [expr {abs($lead_fast - $::macro_lead) + ($lead_slow > $::macro_slow_limit ? 100.0 : 0.0)}]
}

# the best tap measured so far in this call for each macro
proc macro_keep_best {iterm input net lead_fast lead_slow} {
  set score [macro_score $lead_fast $lead_slow]
  set key [$iterm getId]
  if {[dict exists $::macro_best $key] && [lindex [dict get $::macro_best $key] 0] <= $score} return
  dict set ::macro_best $key [list $score [$net getName] [[$input getInst] getLocation]]
}

# register clocks on long wires
source [file join [file dirname [info script]] clock_balance.tcl]
balance_long_wires clk 30.0
estimate_parasitics -placement
sta::worst_slack_cmd max

# macro clocks
# Each SRAM clock pin is driven by a buffer of its own beside the pin, fed by
# a second buffer that stands at a tap of the register tree. The tap puts the
# macro 45 ps ahead of the registers that exchange data with it at the fast
# corner, because the macros' inputs need about 50 ps of hold at every
# corner and an early clock gives most of it without hold buffers. The tree
# then carries one buffer input at the tap instead of the macro's 25 fF and
# a long wire, which slowed every register below the tap, and the long feed
# wire carries one buffer input, so its delay, which does not shrink at the
# fast corner, stays small. The lead at the slow corner is about twice the
# fast one and is held under 92 ps, against the plan's 100, to leave room
# for routing. The leads are set again after the register balance.
set ::macro_lead 45.0
set ::macro_slow_limit 92.0
set ::macro_wire_delay 0.1
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set ::macro_taps {}
set index 0
foreach entry $::macro_clocks {
  set iterm [lindex $entry 0]
  lassign [location $iterm] x y
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  set buffer_x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu ? $x - 2.0 : $x + 1.0}]
  $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set feed [odb::dbInst_create $block $buffer_master "macro_clock_feed_$index"]
  set feed_net [odb::dbNet_create $block "macro_clock_feed_net_$index"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  $feed setLocation [expr {round($buffer_x * $dbu)}] [expr {round($y * $dbu)}]
  $feed setPlacementStatus PLACED
  lappend ::macro_taps [list $iterm [$feed findITerm A]]
  incr index
}
macro_tap_rounds 0 5

# register clock balance
balance_clock clk $::env(TOE_CLOCK_WINDOW) $::env(TOE_CLOCK_ROUNDS)
macro_tap_rounds 5 3

# scan chains by clock leaf
# A scan hop between registers on two leaves needs a hold buffer for the skew
# between them: in the first full pass 2,930 of 8,820 such hops had one,
# against 2 of 3,483 hops within a leaf. Each chain keeps its flops and both
# ends, and now visits its flops leaf by leaf, the leaves in the order in
# which the chain first reached them. The second synchroniser stage stays
# right behind the first. A flop whose predecessor changes takes its scan
# input straight from the new one's output, and buffers left without a load
# are removed.

# the scan input or output buffer pin behind a net, through buffers
proc scan_load {net pin} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $iterm
      }
      if {$pin eq "A" && [string match scan_output_* [$inst getName]]} {
        return $iterm
      }
      if {[string match BUF* $master] && ![string match scan_output_* [$inst getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chain_count $::env(TOE_SCAN_CHAINS)
set hops_before 0
set hops_after 0
set rewired 0
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [$block findNet "scan_chain_${chain}_head"]
  if {$head eq "NULL"} {
    error "scan chain $chain: no head net"
  }
  set members {}
  set net $head
  while {[set iterm [scan_load $net SI]] ne ""} {
    set flop [$iterm getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  set tail [scan_load $net A]
  if {$tail eq "" || [$tail getInst] ne [$block findInst "scan_output_$chain"]} {
    error "scan chain $chain: the walk from its head does not end at scan_output_$chain"
  }

  set leaves [dict create]
  set previous ""
  foreach flop $members {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && [string match u_reset_sync* [$flop getName]]
        && [string match u_reset_sync* [$previous getName]]} {
      set leaf [[$previous findITerm CLK] getNet]
    }
    if {$previous ne "" && $leaf ne [[$previous findITerm CLK] getNet]} {
      incr hops_before
    }
    dict lappend leaves $leaf $flop
    set previous $flop
  }

  # The last flop keeps its place, since the wire to the scan output was
  # buffered at placement. Another flop there drove up to 110 um of wire
  # and broke the slew limit.
  set last [lindex $members end]
  set last_leaf [[$last findITerm CLK] getNet]
  foreach leaf [dict keys $leaves] {
    if {[lsearch -exact [dict get $leaves $leaf] $last] >= 0} {
      set last_leaf $leaf
    }
  }
  set last_flops [lsearch -all -inline -exact -not [dict get $leaves $last_leaf] $last]
  dict unset leaves $last_leaf
  dict set leaves $last_leaf [concat $last_flops [list $last]]
  set order [concat {*}[dict values $leaves]]
  incr hops_after [expr {[dict size $leaves] - 1}]

  set old_previous [dict create]
  set previous ""
  foreach flop $members {
    dict set old_previous $flop $previous
    set previous $flop
  }
  set previous ""
  foreach flop $order {
    if {[dict get $old_previous $flop] ne $previous} {
      lappend old_nets [[[$flop findITerm SI] getNet] getName]
      set source [expr {$previous eq "" ? $head : [[$previous findITerm QN] getNet]}]
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $source
      incr rewired
    }
    set previous $flop
  }
  if {$previous ne [lindex $members end]} {
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect [[$previous findITerm QN] getNet]
  }
}

# buffers left without a load on the old scan nets
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loaded 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loaded || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
        || [string match scan_* [$driver getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan chains by clock leaf: $hops_before hops between leaves before, $hops_after after,\
  $rewired scan inputs moved, $removed buffers removed"

# timing repair on the built tree
# the constraints keep their variables global, and a hook runs inside a proc
set ::clock_tree_built 1
uplevel #0 [list source $::env(TOE_SDC_FILE)]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# macro feed thresholds
# The taps of the upper tree are coarse. On the first rebuild of release 1.1
# the clock of bank 1 of group 3 alternated between two taps, 24 and 54 ps
# ahead at FF, the second 101 ps ahead at SS, and was left 21.8 ps ahead, of
# which routing took 4 ps. A macro whose lead at FF lies under the band of
# the tap rounds gets its pin buffer, then its feed buffer, swapped to SLVT,
# one a round and timed anew, while its lead at SS leaves room under the
# limit.
proc macro_feed_vt {rounds} {
  set db [ord::get_db]
  sta::worst_slack_cmd max
  for {set round 0} {$round < $rounds} {incr round} {
    set swapped 0
    foreach tap $::macro_taps {
      lassign $tap iterm input
      lassign [macro_registers $iterm] registers_fast registers_slow
      set lead_fast [expr {$registers_fast - [corner_arrival $iterm min]}]
      set lead_slow [expr {$registers_slow - [corner_arrival $iterm max]}]
      if {$lead_fast >= $::macro_lead - 10.0 || $lead_slow > $::macro_slow_limit - 15.0} continue
      set buffer ""
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set buffer [$pin getInst]
        }
      }
      foreach inst [list $buffer [$input getInst]] {
        if {$inst eq "" || ![regexp {^(.*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> base]} continue
        $inst swapMaster [$db findMaster ${base}SL]
        puts [format "macro clock %s/%s: %s to %sSL, %.1f ps ahead at the fast corner, %.1f ps at the slow" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$inst getName] $base $lead_fast $lead_slow]
        incr swapped
        break
      }
    }
    if {!$swapped} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}
macro_feed_vt 2

# tree figures
sta::worst_slack_cmd max
foreach tap $::macro_taps {
  set iterm [lindex $tap 0]
  lassign [macro_registers $iterm] registers_fast registers_slow
  puts [format "macro clock %s/%s %.1f ps ahead of its registers at the fast corner, %.1f ps at the slow" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$registers_fast - [corner_arrival $iterm min]}] [expr {$registers_slow - [corner_arrival $iterm max]}]]
}
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -digits 1
  report_checks -path_delay min -scenes $corner -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
