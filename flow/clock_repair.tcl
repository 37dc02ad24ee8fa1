set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# earliest clock arrival at a pin over both corners, in ps
proc early_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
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

# macro clocks
# Each SRAM clock pin goes onto the branch of its old net whose arrival is
# closest to 50 ps ahead of the nearest registers on that net, because the
# macros' inputs need 50 ps of hold at every corner and an early clock gives
# it without hold buffers. Nearness counts too, so the tap is a local buffer.
set lead 50.0
set ::macro_taps {}
foreach entry $::macro_clocks {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [location $iterm] macro_x macro_y

  # the tree below the old net, through the buffers the builder added
  set nets [list $root]
  set queue [list $root]
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lassign [location $load] x y
        lappend sinks [list [expr {hypot($x - $macro_x, $y - $macro_y)}] $load]
      }
    }
  }

  set near [lrange [lsort -real -index 0 $sinks] 0 39]
  set total 0.0
  foreach sink $near {
    set total [expr {$total + [early_arrival [lindex $sink 1]]}]
  }
  set registers [expr {[llength $near] ? $total / [llength $near] : 0.0}]
  set target [expr {$registers - $lead}]

  set best ""
  foreach net $nets {
    set driver [$net getFirstOutput]
    set load ""
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal]} {
        set load $candidate
        break
      }
    }
    if {$load eq ""} continue
    set arrival [early_arrival $load]
    if {$arrival eq ""} continue
    if {$driver eq "NULL"} {
      set distance 0.0
    } else {
      lassign [location $driver] x y
      set distance [expr {hypot($x - $macro_x, $y - $macro_y)}]
    }
    set score [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival $distance]
    }
  }
  lassign $best score net arrival distance
  $iterm connect $net
  lappend ::macro_taps [list $iterm $registers]
  puts [format "macro clock %s/%s on %s, %.0f um away, registers at %.1f ps, tap at %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $distance $registers $arrival]
}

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

# tree figures
sta::worst_slack_cmd max
foreach entry $::macro_taps {
  lassign $entry iterm registers
  set arrival [early_arrival $iterm]
  if {$arrival eq ""} {
    puts "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no arrival"
    continue
  }
  puts [format "macro clock %s/%s %.1f ps ahead of its registers" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$registers - $arrival}]]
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
