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
# closest to 50 ps ahead of the registers that exchange data with the macro,
# because the macros' inputs need 50 ps of hold at every corner and an early
# clock gives it without hold buffers. Nearness counts too, so the tap is a
# local buffer.
set lead 50.0
set ::macro_taps {}
foreach entry $::macro_clocks {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [location $iterm] macro_x macro_y

  # the tree below the old net, through the buffers the builder added
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }

  # registers on the macro's data pins, found through the timing arcs of its
  # clock pin while that pin is still off the tree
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
  set total 0.0
  set count 0
  foreach neighbour [dict values $neighbours] {
    set inst [sta::sta_to_db_inst $neighbour]
    if {[[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set arrival [early_arrival $clock]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clocked register on its data pins"
  }
  set registers [expr {$total / $count}]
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
