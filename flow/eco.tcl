# One ECO round on the routed design. Writes 6_1_fill.odb and 6_1_fill.sdc of
# its own flow variant, from which the final stage runs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# sign-off's three corners; the flow settings name no typical one
if {![env_var_exists_and_non_empty TYP_LIB_FILES]} {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOE_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics before constraints
# The port budgets take the register nearest the mean clock arrival as their
# reference when the SDC is read. Without the parasitics that register and its
# arrival differ from sign-off's, which hid most of the scan input hold misses.
foreach corner {slow typ fast} {
  set spef $::env(TOE_ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    error "eco: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TOE_ECO_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]

# endpoints that sign-off reported short of hold
set watched {
  {scan_in[6]} {u_buffer.u_net_tx.u_fifo.entry[4][139]$_DFFE_PP_/SI}
  {scan_in[14]} {u_buddy.history_word[23]$_DFF_P_/SI}
}

proc eco_report {when} {
  foreach corner {slow typ fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts "eco $when, $corner: setup WNS [format %.1f $setup] ps,\
      TNS [format %.1f [sta::total_negative_slack -corner $corner -max]] ps, hold WNS [format %.1f $hold] ps"
    foreach {from to} $::watched {
      set pins [get_pins -quiet $to]
      if {$pins eq ""} {
        puts "eco $when, $corner: hold $from -> $to, no such pin"
        continue
      }
      set path [find_timing_paths -from [get_ports $from] -to $pins -path_delay min -corner $corner]
      if {$path eq ""} {
        puts "eco $when, $corner: hold $from -> $to, no path"
        continue
      }
      puts "eco $when, $corner: hold $from -> $to [format %.1f [get_property $path slack]] ps"
    }
  }
  puts "eco $when: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load pins over the limit"
}

# pin and obstruction shapes of each master, by terminal
proc box_layer {box} {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    return [$layer getName]
  }
  return [[$box getTechVia] getName]
}

set shapes [dict create]
proc master_shapes {master} {
  global shapes
  set name [$master getName]
  if {[dict exists $shapes $name]} {
    return [dict get $shapes $name]
  }
  set terms [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set terms [$mterm getName] [lsort $boxes]
  }
  # threshold variants differ only in their implant obstructions (LVTN,
  # SLVTN and so on), which the router never sees
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend boxes [list [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set terms "" [list [$master getWidth] [$master getHeight] [lsort $boxes]]
  dict set shapes $name $terms
  return $terms
}

# each instance's master, place and orientation
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] \
      [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# each signal net's pins: place, orientation and shapes of each pin's cell
proc eco_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set term [[$iterm getMTerm] getName]
      set terms [master_shapes $master]
      lappend pins [list [$inst getName] $term [$inst getLocation] [$inst getOrient] \
        [dict get $terms $term] [dict get $terms ""]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

source [file dirname [info script]]/eco_swaps.tcl

# nets with a pin over the slew limit
proc slew_violator_nets {} {
  set report $::env(REPORTS_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set nets {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports $name]
      }
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  close $stream
  return $nets
}

eco_report before
set steps $::env(TOE_ECO_STEPS)
# steps that only swap thresholds, and so keep every wire
set swap_only 1
foreach step $steps {
  if {$step ni {clock slew_swap setup hold_swap macro_hold}} {
    set swap_only 0
  }
}
if {$steps eq ""} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco done: no steps, database unchanged"
  exit
}
remove_fillers
set before [eco_cells]
set old_nets [eco_nets]

# Ending the incremental global route strips the detailed wires of every net
# that it takes as changed, swapped cells' nets too, so a round of swaps
# alone, which adds no cell, opens it but never ends it. A swap without it
# open crashes in the router's callback.
set incremental [expr {!$swap_only}]
global_route -start_incremental
if {"clock" in $steps} {
  repair_port_skew $::env(TOE_ECO_PORT_SKEW) 40
  repair_macro_lead $::env(TOE_ECO_MACRO_LEAD) 4
  eco_report "after clock"
}
if {"design" in $steps} {
  set slew_margin $::env(TOE_ECO_SLEW_MARGIN)
  set cap_margin $::env(TOE_ECO_CAP_MARGIN)
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  # repair_design passes over a long net whose driver's own slew is within
  # the limit (net7009, a BUFx24 to 69 loads, over the limit at its far loads
  # at the fast corner only). Each net still over the limit is buffered again
  # with a length bound, which split that one.
  set nets [slew_violator_nets]
  foreach name [lsort -unique $nets] {
    rsz::repair_net_cmd [get_nets $name] [sta::distance_ui_sta 40] $slew_margin $cap_margin
  }
  eco_report "after design"
}
if {"slew_buffer" in $steps} {
  # only the nets over the limit are buffered, with a length bound, so that
  # few nets are routed again
  set nets [slew_violator_nets]
  foreach name [lsort -unique $nets] {
    puts "eco slew buffer: $name"
    rsz::repair_net_cmd [get_nets $name] [sta::distance_ui_sta 40] $::env(TOE_ECO_SLEW_MARGIN) $::env(TOE_ECO_CAP_MARGIN)
  }
  eco_report "after slew buffers"
}
if {"slew_swap" in $steps} {
  repair_slew_vt
  eco_report "after slew swaps"
}
if {"setup" in $steps} {
  # threshold swaps only, which keep every wire
  repair_timing -setup -setup_margin $::env(TOE_ECO_SETUP_MARGIN) -repair_tns 100 -sequence vt_swap
  eco_report "after setup"
}
if {"hold_swap" in $steps} {
  repair_hold_vt $::env(TOE_ECO_HOLD_SWAP_MARGIN) $::env(TOE_ECO_SETUP_MARGIN) $::env(TOE_ECO_HOLD_SETUP_FLOOR) 20
  eco_report "after hold swaps"
}
if {"macro_hold" in $steps} {
  # the lead at SS stays 5 ps under the plan's 100
  repair_macro_hold $::env(TOE_ECO_HOLD_SWAP_MARGIN) 95.0 $::env(TOE_ECO_HOLD_SETUP_FLOOR)
  eco_report "after macro hold swaps"
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(TOE_ECO_HOLD_MARGIN)
  eco_report "after hold"
}

# legalisation
# A cell swapped for a master of the same size (a threshold variant) stays
# locked, so only new cells and those that changed size can move.
set held {}
set swapped 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set old [lindex [dict get $before $name] 0]
  if {$old ne $master} {
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      incr resized
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $removed removed, $resized resized, $swapped swapped in place, [llength $held] held"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# swaps that move a pin
# A round of swaps alone routes nothing again, so a swap to a variant whose
# pins differ from the old master's is taken back.
if {$swap_only} {
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old [lindex [dict get $before $name] 0]
    set master [$inst getMaster]
    if {$old eq $master} continue
    if {[master_shapes $old] ne [master_shapes $master]} {
      $inst swapMaster $old
      incr reverted
    }
  }
  puts "eco: $reverted swaps taken back, their pins differ"
}

# wires
# A net keeps its wires while every pin keeps its cell, place, orientation
# and shapes. Threshold variants share their pin shapes, so a swap alone
# leaves its nets routed.
set new_nets [eco_nets]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $old_nets $name] && [dict get $old_nets $name] eq [dict get $new_nets $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  if {$rerouted <= 20} {
    puts "eco: $name to route again"
  }
}
puts "eco: $rerouted nets to route again"
if {$added == 0 && $removed == 0 && $resized == 0 && $swapped == 0 && $rerouted == 0} {
  if {$incremental} {
    global_route -end_incremental
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco done: nothing to repair, database unchanged"
  exit
}
if {$rerouted == 0 && !$incremental} {
  # In this session the router's callbacks strip the wires of a swapped
  # cell's nets, so the swaps are made again on a fresh copy of the routed
  # database, which nothing watches.
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
      lappend swaps $name [[$inst getMaster] getName]
    }
  }
  set fresh [odb::dbDatabase_create]
  odb::read_db $fresh $::env(TOE_ECO_DB)
  set fresh_block [[$fresh getChip] getBlock]
  foreach {name master} $swaps {
    [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
  }
  set open 0
  foreach net [$fresh_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  if {$open} {
    error "eco: $open nets without wires after the swaps"
  }
  odb::write_db $fresh $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco done: [expr {[llength $swaps] / 2}] cells swapped in place on the routed database, no net routed again"
  exit
}
if {$rerouted == 0} {
  if {$incremental} {
    global_route -end_incremental
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed]} {
    error "eco: nets lost their wires although none was to be routed again"
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco done: $swapped cells swapped in place, no net routed again"
  exit
}
if {!$incremental} {
  error "eco: a round of swaps alone has $rerouted nets to route again"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# guides
# Every net is routed again from its guides. With only the changed nets
# guided, release 1.3's round stopped four times in its third iteration on a
# scan pin without an access point (DRT-1231) beside a kept net, about 20
# minutes into each route, and the router's first pass over the changed nets
# took as long as a whole route. A net with wires but without guides keeps
# its wires.
set kept_guides [dict create]
set kept_lengths [dict create]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr guided
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  dict set kept_guides [$net getName] {}
  dict set kept_lengths [$net getName] [[$net getWire] getLength]
}
puts "eco: $guided nets with guides"

# detailed route
# The router can stop on a pin without an access point (DRT-1231) on a net
# that kept its wires. That net loses its wires, gets its guides back, and the
# route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
proc strip_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  if {[dict exists $::kept_guides [$net getName]]} {
    foreach guide [dict get $::kept_guides [$net getName]] {
      odb::dbGuide_create $net {*}$guide
    }
    dict unset ::kept_guides [$net getName]
  }
  return 1
}

proc route_again {args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} {
      return
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    # the error names no pin, so the pins come from this run's log
    set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_0_eco"}]
    set log [file join $::env(LOG_DIR) $stem.log]
    if {[file exists $log]} {
      set stream [open $log]
      append message " " [join [regexp -all -inline {Pin \S+ does not have access point} [read $stream]] " "]
      close $stream
    }
    set stripped 0
    foreach pin [regexp -all -inline {[^ ()]+/[^ ()]+} $message] {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr stripped [strip_net [$iterm getNet]]
      }
    }
    if {$stripped == 0} {
      error "eco: no net to strip in: $message"
    }
    puts "eco: $stripped nets stripped after DRT-1231, route $attempt again"
  }
}
route_again {*}$route_args

# markers beside kept nets
# Nets without guides cannot be moved by the router. A kept net named by a
# marker loses its wires and gets its guides back, and the route runs again.
proc marker_nets {} {
  set stream [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set names [regexp -all -inline {net:[^ \n]+} [read $stream]]
  close $stream
  return [lsort -unique [lmap name $names {string range $name 4 end}]]
}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set stripped 0
  foreach name [marker_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $kept_guides $name]} {
      incr stripped [strip_net $net]
    }
  }
  if {!$stripped} break
  puts "eco: $stripped kept nets beside markers stripped, route again"
  route_again {*}$route_args
}

# kept wires
# The router must leave the nets without guides as they were. A net that
# lost its wires there stops the round.
set lost 0
set changed 0
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr lost
  } elseif {[$wire getLength] != [dict get $kept_lengths $name]} {
    incr changed
  }
}
puts "eco: of [dict size $kept_guides] nets that kept their wires, $lost lost them and $changed changed in the router"
if {$lost} {
  error "eco: $lost nets lost their wires in the router"
}

# antenna diodes
# Nets that gain a diode lose their wires and get their guides back.
if {[check_antennas]} {
  set routed_nets [eco_nets]
  repair_antennas
  set diode_nets [eco_nets]
  set stripped 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [dict get $diode_nets $name]} {
      incr stripped [strip_net $net]
    }
  }
  puts "eco: $stripped nets stripped for diodes"
  route_again {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# the router's markers
# Nets without guides cannot be moved by the router, so a marker beside them
# can stay to the last iteration. The round then fails rather than hand a
# layout with markers to the final stage.
set stream [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "eco: $markers router markers left"
if {$markers} {
  error "eco: $markers router markers left (reports/eco_route_drc.rpt)"
}

# estimate only
# The new wires have no extraction yet, and the estimate replaces the
# parasitics of every net, so this report is a global route estimate of the
# whole block.
estimate_parasitics -global_routing
eco_report "after (global route estimate)"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco done"
