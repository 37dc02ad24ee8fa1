# Register clock balance after the tree is built, times in ps at the slow
# corner. The tree builder leaves gated and ungated branches up to 65 ps
# apart. Each subtree whose registers arrive outside the window is moved as a
# whole onto another clock net of the same gating whose arrival gives the
# shift it needs, so no cell is added. A buffer left without a load is
# removed.

proc balance_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# late arrival of the rising clock at a pin, the slow corner with its derate
proc balance_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
}

# The clock network below the root net: for every net its gating (the enable
# nets of the gates above it), its loads that are tree cells or register
# clock pins, and the parent net of every tree cell.
proc balance_tree {root} {
  set ::balance_nets [dict create]
  set ::balance_parent [dict create]
  set ::balance_gate_nets [dict create]
  set queue [list [list $root {}]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gating
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $cell]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend loads [list node $iterm $output]
        lappend queue [list $output $gating]
      } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set enables {}
        foreach enable {ENA SE} {
          set enable_net [[$inst findITerm $enable] getNet]
          lappend enables [expr {$enable_net eq "NULL" ? "" : [$enable_net getName]}]
        }
        lappend loads [list node $iterm $output]
        lappend queue [list $output [concat $gating [list $enables]]]
        dict set ::balance_gate_nets [$output getName] 1
      } elseif {$pin eq "CLK"} {
        lappend loads [list sink $iterm ""]
      }
    }
    foreach load $loads {
      lassign $load kind iterm output
      if {$kind eq "node"} {
        dict set ::balance_parent [$output getName] [$net getName]
      }
    }
    dict set ::balance_nets [$net getName] [list $net $gating $loads]
  }
}

# earliest and latest register arrival below a net, and the registers there
proc balance_span {net_name} {
  if {[dict exists $::balance_spans $net_name]} {
    return [dict get $::balance_spans $net_name]
  }
  set low ""
  set high ""
  set count 0
  lassign [dict get $::balance_nets $net_name] net gating loads
  foreach load $loads {
    lassign $load kind iterm output
    if {$kind eq "sink"} {
      set arrival [dict get $::balance_arrivals [$iterm getId]]
      set span [list $arrival $arrival 1]
    } else {
      set span [balance_span [$output getName]]
    }
    lassign $span span_low span_high span_count
    if {!$span_count} continue
    if {$low eq "" || $span_low < $low} {
      set low $span_low
    }
    if {$high eq "" || $span_high > $high} {
      set high $span_high
    }
    incr count $span_count
  }
  set span [list $low $high $count]
  dict set ::balance_spans $net_name $span
  return $span
}

# nets below a net, itself included
proc balance_below {net_name} {
  set below [list $net_name]
  lassign [dict get $::balance_nets $net_name] net gating loads
  foreach load $loads {
    lassign $load kind iterm output
    if {$kind eq "node"} {
      lappend below {*}[balance_below [$output getName]]
    }
  }
  return $below
}

# Move a tree cell or register clock pin onto the net of its own gating whose
# arrival, with the wire to it, comes nearest to its own plus the shift.
# Returns the estimated error, or empty if no net within reach does better
# than half the shift.
proc balance_move {iterm from_name shift exclude reach} {
  lassign [balance_location $iterm] x y
  set wanted [expr {[dict get $::balance_arrivals [$iterm getId]] + $shift}]
  set gating [lindex [dict get $::balance_nets $from_name] 1]
  set best ""
  foreach {net_name taps} $::balance_taps {
    if {$net_name eq $from_name || [dict exists $exclude $net_name]
        || [dict exists $::balance_frozen $net_name] || [string match macro_clock_* $net_name]} continue
    if {[lindex [dict get $::balance_nets $net_name] 1] ne $gating} continue
    if {[dict get $::balance_added $net_name] >= $::balance_net_limit} continue
    # A clock gate drives its net weakly: a root buffer moved onto a gate's
    # output made that gate's registers 17 ps late.
    if {[dict exists $::balance_gate_nets $net_name]} continue
    # the load and wire added must not push the registers below the net
    # out of the window
    lassign [balance_span $net_name] below_low below_high below_count
    if {$below_count && $below_high > $::balance_high - $::balance_margin} continue
    foreach tap $taps {
      lassign $tap tap_x tap_y arrival
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance > $reach} continue
      set estimate [expr {$arrival + $::balance_wire_delay * $distance}]
      set score [expr {abs($estimate - $wanted) + 0.05 * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net_name [expr {$estimate - $wanted}]]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best score net_name error
  if {abs($error) > abs($shift) / 2.0} {
    return ""
  }
  set net [lindex [dict get $::balance_nets $net_name] 0]
  $iterm disconnect
  $iterm connect $net
  dict incr ::balance_added $net_name
  set ::balance_frozen [dict merge $::balance_frozen $exclude]
  dict set ::balance_frozen $from_name 1
  lappend ::balance_log [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $from_name $net_name \
    [dict get $::balance_arrivals [$iterm getId]] $wanted [expr {$wanted + $error}]]
  return $error
}

# top-down walk: a subtree that fits the window moves whole, otherwise its
# loads are visited
proc balance_visit {net_name} {
  lassign [dict get $::balance_nets $net_name] net gating loads
  foreach load $loads {
    lassign $load kind iterm output
    if {![dict exists $::balance_arrivals [$iterm getId]]} continue
    if {$kind eq "sink"} {
      set arrival [dict get $::balance_arrivals [$iterm getId]]
      set span [list $arrival $arrival 1]
    } else {
      set span [balance_span [$output getName]]
    }
    lassign $span low high count
    if {!$count} continue
    if {$low >= $::balance_low && $high <= $::balance_high} continue

    # A cell whose own net has taken a moved load in this round stays, since
    # that load was placed against the net's present arrival. Moving it too
    # chained up to four leaf buffers of one gate in series.
    set fed [expr {$kind eq "node" && [dict get $::balance_added [$output getName]] > 0}]
    if {!$fed && $high - $low <= $::balance_window - $::balance_step} {
      set shift [expr {($::balance_low + $::balance_high - $low - $high) / 2.0}]
      if {abs($shift) >= $::balance_step} {
        set exclude [dict create]
        if {$kind eq "node"} {
          foreach below [balance_below [$output getName]] {
            dict set exclude $below 1
          }
        }
        # a register clock pin only moves to a leaf nearby, to keep its
        # wire short
        set reach [expr {$kind eq "sink" ? $::balance_sink_reach : $::balance_reach}]
        if {[balance_move $iterm $net_name $shift $exclude $reach] ne ""} {
          incr ::balance_moves
          continue
        }
      }
    }
    if {$kind eq "node"} {
      balance_visit [$output getName]
    }
  }
}

# buffers left without a load, and the nets they drove
proc balance_prune {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach net_name [dict keys $::balance_nets] {
      set net [[ord::get_db_block] findNet $net_name]
      if {$net eq "NULL"} continue
      set driver ""
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loaded || [llength [$net getBTerms]] || $driver eq ""} continue
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# The tree builder now and then hangs a register on an upper buffer up to
# 95 um away, whose wire broke the 60 ps clock slew limit at TT. Such a clock
# pin moves to the nearest driver of a net of its own gating that already
# clocks registers.
proc balance_long_wires {root_name limit} {
  set block [ord::get_db_block]
  balance_tree [$block findNet $root_name]
  set drivers [dict create]
  dict for {net_name entry} $::balance_nets {
    lassign $entry net gating loads
    if {[string match macro_clock_* $net_name]} continue
    set sinks 0
    foreach load $loads {
      if {[lindex $load 0] eq "sink"} {
        incr sinks
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && $sinks} {
        dict set drivers $net_name [concat [balance_location $iterm] [list $gating]]
      }
    }
  }
  set moved 0
  dict for {net_name entry} $::balance_nets {
    lassign $entry net gating loads
    if {![dict exists $drivers $net_name]} continue
    lassign [dict get $drivers $net_name] driver_x driver_y
    foreach load $loads {
      lassign $load kind iterm output
      if {$kind ne "sink"} continue
      lassign [balance_location $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $limit} continue
      set best ""
      dict for {target place} $drivers {
        lassign $place target_x target_y target_gating
        if {$target_gating ne $gating} continue
        set target_distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $target_distance < [lindex $best 0]} {
          set best [list $target_distance $target]
        }
      }
      if {$best eq "" || [lindex $best 0] >= $distance} continue
      lassign $best target_distance target
      $iterm disconnect
      $iterm connect [lindex [dict get $::balance_nets $target] 0]
      puts [format "clock long wire %s/%s from %s at %.1f um to %s at %.1f um" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $net_name $distance $target $target_distance]
      incr moved
    }
  }
  puts "clock long wires: $moved register clock pins moved"
}

proc balance_clock {root_name window rounds} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set ::balance_window $window
  set ::balance_step 4.0
  set ::balance_reach 45.0
  set ::balance_sink_reach 15.0
  set ::balance_wire_delay 0.25
  set ::balance_net_limit 1
  set ::balance_margin 5.0
  set removed 0
  set ::balance_log {}
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    balance_tree $root

    # arrivals at every register clock pin and tree cell input, and the
    # places where a net can be tapped
    set ::balance_pin_arrivals [dict create]
    set ::balance_arrivals [dict create]
    set ::balance_taps [dict create]
    set ::balance_added [dict create]
    set sinks {}
    dict for {net_name entry} $::balance_nets {
      lassign $entry net gating loads
      set taps {}
      foreach load $loads {
        lassign $load kind iterm output
        set arrival [balance_arrival $iterm]
        if {$arrival eq ""} continue
        dict set ::balance_arrivals [$iterm getId] $arrival
        dict set ::balance_pin_arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
        lappend taps [concat [balance_location $iterm] $arrival]
        if {$kind eq "sink"} {
          lappend sinks $arrival
        }
      }
      dict set ::balance_taps $net_name $taps
      dict set ::balance_added $net_name 0
    }

    foreach move $::balance_log {
      lassign $move inst pin from to before wanted estimate
      set name $inst/$pin
      if {[dict exists $::balance_pin_arrivals $name]} {
        puts [format "clock balance move %s from %s to %s: %.1f wanted %.1f estimated %.1f got %.1f" \
          $name $from $to $before $wanted $estimate [dict get $::balance_pin_arrivals $name]]
      }
    }
    set ::balance_log {}

    # the window that holds the most registers
    set sinks [lsort -real $sinks]
    set count [llength $sinks]
    if {!$count} {
      error "clock balance: no register below $root_name has a clock arrival"
    }
    set inside 0
    foreach arrival $sinks {
      if {$round && $arrival >= $::balance_low && $arrival <= $::balance_high} {
        incr inside
      }
    }
    if {!$round} {
      set end 0
      for {set start 0} {$start < $count} {incr start} {
        while {$end < $count && [lindex $sinks $end] <= [lindex $sinks $start] + $window} {
          incr end
        }
        if {$end - $start > $inside} {
          set inside [expr {$end - $start}]
          set ::balance_low [lindex $sinks $start]
        }
      }
      set ::balance_high [expr {$::balance_low + $window}]
    }
    puts [format "clock balance round %d: %d registers, %.1f to %.1f ps, %d within %.1f to %.1f ps" \
      $round $count [lindex $sinks 0] [lindex $sinks end] $inside $::balance_low $::balance_high]
    if {$round == $rounds || $inside == $count} break

    set ::balance_spans [dict create]
    set ::balance_frozen [dict create]
    set ::balance_moves 0
    balance_visit $root_name
    incr removed [balance_prune]
    puts "clock balance round $round: $::balance_moves moves"
    if {!$::balance_moves} break
  }
  puts "clock balance: $removed buffers removed"

  # nets whose own registers stay outside the window
  dict for {net_name entry} $::balance_nets {
    lassign $entry net gating loads
    set outside {}
    foreach load $loads {
      lassign $load kind iterm output
      if {$kind ne "sink" || ![dict exists $::balance_arrivals [$iterm getId]]} continue
      set arrival [dict get $::balance_arrivals [$iterm getId]]
      if {$arrival < $::balance_low || $arrival > $::balance_high} {
        lappend outside $arrival
      }
    }
    if {[llength $outside]} {
      set parent [expr {[dict exists $::balance_parent $net_name] ? [dict get $::balance_parent $net_name] : ""}]
      puts [format "clock balance outside: %s under %s, %d registers at %.1f to %.1f ps" $net_name $parent \
        [llength $outside] [tcl::mathfunc::min {*}$outside] [tcl::mathfunc::max {*}$outside]]
    }
  }
}
