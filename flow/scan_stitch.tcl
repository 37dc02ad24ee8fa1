set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TOE_SCAN_CHAINS)
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set stripe [expr {round(5.4 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc drop_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# whether a net reaches the D pin of a flop through buffers and inverters only
proc drives_d {net flop} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    if {[[$flop findITerm D] getNet] eq $current} {
      return 1
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc place_at_port {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# order
# a serpentine over stripes of 20 rows, cut into chains of equal length
set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $stripe}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $x $inst]
  if {[string match u_reset_sync* [$inst getName]]} {
    lappend synchronizer $inst
  }
}
set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]

# the first synchroniser stage may feed nothing but the second, so the second
# follows it in the chain and no chain ends on it
if {[llength $synchronizer] != 2} {
  error "scan stitch: expected two synchroniser flops in u_reset_sync, found [llength $synchronizer]"
}
lassign $synchronizer first second
if {![drives_d [[$first findITerm QN] getNet] $second]} {
  lassign [list $second $first] first second
}
if {![drives_d [[$first findITerm QN] getNet] $second]} {
  error "scan stitch: neither flop in u_reset_sync feeds the other"
}
set order [lsearch -all -inline -not -exact $order $second]
set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]

# chains
# SDFH has only QN, so a chain inverts at every flop
set total [llength $order]
set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  if {[lindex $order [expr {$start + $length - 1}]] eq $first} {
    incr length
  }
  set length [expr {min($length, $total - $start)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $input_net
  }
  set head [odb::dbInst_create $block $buffer "scan_input_$chain"]
  place_at_port $head $scan_in
  [$head findITerm A] connect $input_net
  set net [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$head findITerm Y] connect $net

  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # scan_out is tied low in the netlist, behind its port buffer if there is one
  set port_net [$scan_out getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tail [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    set tail [odb::dbInst_create $block $buffer "scan_output_$chain"]
    place_at_port $tail $scan_out
    [$tail findITerm Y] connect $port_net
  }
  set tie_net [[$tail findITerm A] getNet]
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $net
  drop_if_unloaded $tie_net
}
if {$start != $total} {
  error "scan stitch: $start of $total flops on chains"
}

# the new buffers, like the placer's, join the supplies
global_connect

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chains $chains flops $total lengths $lengths"
close $report
puts "scan stitch: $total flops on $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
