# One session for each part and corner: with several corners loaded, the
# fast model takes the slow corner's clock-to-output and hides hold misses
# at the top.
source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(TOE_VIEWS)
set part $::env(TOE_VIEW_PART)
if {$part ni {abstract report model}} {
  error "views: TOE_VIEW_PART is abstract, report or model, not '$part'"
}

proc micron {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

if {$part eq "abstract"} {
  read_db $::env(TOE_VIEW_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # keep-out
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "views: [llength $blockages] placement blockages, expected the monitor keep-out alone"
  }
  set keepout [[lindex $blockages 0] getBBox]
  puts "keep-out [micron [$keepout xMin]] [micron [$keepout yMin]] [micron [$keepout xMax]] [micron [$keepout yMax]] um"

  # write_abstract_lef covers every layer in full, the keep-out and the M9
  # supply pins too, so its obstructions are replaced: the die on M5 to M8,
  # the die less the keep-out below M5, and nothing on M9, which holds only
  # the supply pins
  set raw $views/toe_slice.abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set open_boxes {}
  foreach {x0 y0 x1 y1} [list \
      [$die xMin] [$die yMin] [$keepout xMin] [$die yMax] \
      [$keepout xMax] [$die yMin] [$die xMax] [$die yMax] \
      [$keepout xMin] [$keepout yMax] [$keepout xMax] [$die yMax] \
      [$keepout xMin] [$die yMin] [$keepout xMax] [$keepout yMin]] {
    if {$x1 > $x0 && $y1 > $y0} {
      lappend open_boxes "[micron $x0] [micron $y0] [micron $x1] [micron $y1]"
    }
  }
  set full_box "[micron [$die xMin]] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]]"
  set tech [ord::get_db_tech]
  set input [open $raw]
  set output [open $views/toe_slice.lef w]
  set in_obs 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      puts $output $line
      continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {!$in_obs} {
      puts $output $line
      continue
    }
    if {![regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} continue
    set level [[$tech findLayer $name] getRoutingLevel]
    if {$level == 9} continue
    puts $output "    LAYER $name ;"
    foreach box [expr {$level >= 5 ? [list $full_box] : $open_boxes}] {
      puts $output "     RECT  $box ;"
    }
  }
  close $input
  close $output
  file delete $raw

  # pin lists
  # Offsets are those of the pin centres, along the edge from the die corner
  # named, so that a neighbour can mirror them.
  set edges {
    west {south-west corner, south to north}
    east {south-east corner, south to north}
    north {north-west corner, west to east}
  }
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      error "views: pin $name has more than one shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } else {
      error "views: pin $name does not touch the west, east or north edge"
    }
    if {$edge eq "north"} {
      set offset [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    } else {
      set offset [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
    }
    dict lappend found $edge [list $offset $name [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
  }
  dict for {edge origin} $edges {
    set file [open $views/toe_slice_$edge.pins w]
    puts $file "# $edge edge, offsets in um from the $origin"
    puts $file [format "%-28s %-5s %10s  %s" pin layer offset direction]
    set pins [lsort -integer -index 0 [dict get $found $edge]]
    foreach pin $pins {
      lassign $pin offset name layer direction
      puts $file [format "%-28s %-5s %10s  %s" $name $layer [micron $offset] $direction]
    }
    close $file
    puts "abstract: [llength $pins] pins on the $edge edge"
  }
  puts "abstract written"
  exit
}

# The flow settings name no typical corner, which sign-off times too.
if {$::env(CORNERS) eq "typ" && ![env_var_exists_and_non_empty TYP_LIB_FILES]} {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(TOE_VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TOE_VIEW_SPEF)
set ::clock_tree_built 1

# Port arcs in ps as the model defines them: an input's setup and hold
# against the clock pin, an output's latest and earliest arrival after the
# clock edge at the pin. A path search from every port took about a second
# each, so the inputs take their slack and arrival at the port, and the clock
# terms of one path. No input path has reconvergence pessimism, since its
# launch is the ideal edge.
proc port_arrival {port transition side} {
  set pin [sta::get_port_pin $port]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

proc clock_terms {port} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set period [[sta::find_clock clk] period]
  set terms [list period $period]
  foreach {side check} {max setup min hold} {
    # the path end is gone once another search runs, so it is read first
    set end [lindex [find_timing_paths -rise_from $port -path_delay $side] 0]
    lassign [list [$end data_arrival_time] [$end margin] [$end target_clk_delay]] data margin clock
    set arrival [port_arrival $port rise $side]
    set slack [expr {[get_property $port slack_${side}_rise] * 1e-12}]
    if {$check eq "setup"} {
      set arc [expr {$data - $arrival + $margin - $clock}]
      dict set terms setup [expr {$period - $arrival - $slack - $arc}]
    } else {
      set arc [expr {$clock + $margin - $data + $arrival}]
      dict set terms hold [expr {$arrival - $slack - $arc}]
    }
  }
  return $terms
}

proc input_arcs {port transition terms} {
  set arcs {}
  foreach {side check} {max setup min hold} {
    set slack [get_property $port slack_${side}_$transition]
    set arrival [port_arrival $port $transition $side]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || $arrival eq ""} continue
    if {$check eq "setup"} {
      dict set arcs setup [expr {([dict get $terms period] - [dict get $terms setup] - $arrival) * 1e12 - $slack}]
    } else {
      dict set arcs hold [expr {($arrival - [dict get $terms hold]) * 1e12 - $slack}]
    }
  }
  return $arcs
}

# the clock's arrival at the register first by name, which the check of
# the model needs to take the clock port's driver out of the clock
proc clock_sink {} {
  set pins [lsort [lmap pin [all_registers -edge_triggered -clock_pins] {get_full_name $pin}]]
  set sink [lindex $pins 0]
  set vertex [lindex [[get_pins $sink] vertices] 0]
  set times {}
  foreach side {max min} {
    lappend times [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival] * 1e12}]
  }
  return [format "%s late %.2f early %.2f" $sink {*}$times]
}

proc output_arcs {port transition} {
  set arcs {}
  foreach side {max min} {
    set arrival [port_arrival $port $transition $side]
    if {$arrival ne ""} {
      dict set arcs $side [expr {$arrival * 1e12}]
    }
  }
  return $arcs
}

proc port_group {name} {
  regexp {^(net_rx|net_tx|net_cmd|dma_wr|dma_rd|dma_cmd|ack|reg|scan|rst_n)} $name group
  return $group
}

if {$part eq "report"} {
  read_sdc $::env(TOE_VIEW_SDC)
  set_propagated_clock [all_clocks]
  set report $views/toe_slice_$corner.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report

  # the port arcs that the model check compares with the model
  set file [open $views/toe_slice_$corner.ports w]
  puts $file "# port arcs of toe_slice at corner $corner in ps, from flow/views.tcl on $::env(TOE_VIEW_DB)"
  set terms [clock_terms [get_ports net_rx_valid]]
  puts $file [format "# uncertainty %.1f ps setup, %.1f ps hold, from the worst paths of net_rx_valid" \
    [expr {[dict get $terms setup] * 1e12}] [expr {[dict get $terms hold] * 1e12}]]
  puts $file "clock [clock_sink]"
  foreach port [all_inputs] {
    puts $file [format "slew %-28s rise %7.2f fall %7.2f" [get_full_name $port] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  foreach name [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$name in {clk rst_n scan_en}} continue
    set port [get_ports $name]
    foreach transition {rise fall} {
      set arcs [input_arcs $port $transition $terms]
      if {![dict exists $arcs setup] || ![dict exists $arcs hold]} {
        error "views: input $name has no setup or hold check on a $transition"
      }
      puts $file [format "input %-28s %-7s %-4s setup %9.2f hold %9.2f" $name [port_group $name] $transition \
        [dict get $arcs setup] [dict get $arcs hold]]
    }
  }
  foreach name [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    set port [get_ports $name]
    foreach transition {rise fall} {
      set arcs [output_arcs $port $transition]
      if {![dict exists $arcs max] || ![dict exists $arcs min]} {
        error "views: output $name has no arrival on a $transition"
      }
      puts $file [format "output %-27s %-7s %-4s max %9.2f min %9.2f" $name [port_group $name] $transition \
        [dict get $arcs max] [dict get $arcs min]]
    }
  }
  close $file

  puts "corner $corner: setup WNS [format %.1f [sta::worst_slack -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -min]] ps"
  exit
}

# The model's arcs are taken at the transition that the specified driver
# gives each input in the report session, 64 ps at the clock pin at SS.
# Taken at an ideal edge, the clock reached the registers about 10 ps
# earlier than in the block's own report.
set ports $views/toe_slice_$corner.ports
if {![file exists $ports]} {
  error "views: no port figures at $ports, the report session runs first"
}
set file [open $ports]
while {[gets $file line] >= 0} {
  if {[regexp {^slew\s+(\S+)\s+rise\s+(\S+)\s+fall\s+(\S+)} $line -> name rise fall]} {
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
  }
}
close $file

# The neighbour's driver and load come with the top's own netlist. OpenSTA
# keeps a driving cell ahead of set_drive, and write_timing_model would count
# the clock port's driver into every arc. A load set after the port budgets
# have timed the block is not seen until the parasitics are read again, and
# gave every input pin 3 fF too much. So both are left out as the
# constraints are read.
foreach command {set_driving_cell set_load} {
  rename $command toe_$command
  proc $command {args} {}
}
read_sdc $::env(TOE_VIEW_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename toe_$command $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# timing model
set model $views/toe_slice_$corner.lib
write_timing_model -scene $corner -library_name toe_slice_$corner $model

# write_timing_model leaves out the derates. The delay arcs are derated by
# the top as the block's own cells are, 5% each way, but no derate reaches a
# setup or hold arc at the top, so these take the block's derated figures.
# One table serves both the latest and the earliest arrival of an output,
# while the block's early paths, with the smaller pin loads of the early
# analysis, came out about 20 ps faster than 95% of the late ones. Each
# output table of the late and the early model is therefore fitted to the
# block's own late or early arrival, undone by the top's derate. The tables
# count the block's own load on the output net, the pin's capacitance in the
# model, into their index, so no load means that capacitance.
set early_derate 0.95
set late_derate 1.05
set early_model $views/toe_slice_${corner}_early.lib
set input [open $model]
set text [split [read $input] \n]
close $input
set output [open $model w]
set early_output [open $early_model w]
set replaced 0
set moved 0
set terms [clock_terms [get_ports net_rx_valid]]

# output arrivals with no load and with the constraints' load
# write_timing_model takes each output's load at its driver, so its tables
# leave out the resistance of the wire to the pin. On the first rebuild of
# release 1.1 that made two east outputs, with 14 fF of wire, 3.4 ps early
# at the constraints' load of 3 fF. Each output table therefore takes the
# block's own arrivals at no load and at that load, late and early, and is
# tilted between them. The load is seen only once the parasitics are read
# again.
set output_load 3.0
set arrivals {}
foreach port [all_outputs] {
  foreach transition {rise fall} {
    foreach side {max min} {
      dict set arrivals [get_full_name $port] $transition $side 0 [port_arrival $port $transition $side]
    }
  }
}
set_load $output_load [all_outputs]
read_spef $::env(TOE_VIEW_SPEF)
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach port [all_outputs] {
  foreach transition {rise fall} {
    foreach side {max min} {
      dict set arrivals [get_full_name $port] $transition $side 1 [port_arrival $port $transition $side]
    }
  }
}

proc table_value {index values at} {
  set position 0
  while {$position < [llength $index] - 2 && [lindex $index [expr {$position + 1}]] < $at} {
    incr position
  }
  lassign [lrange $index $position end] load next
  lassign [lrange $values $position end] first second
  return [expr {$first + ($second - $first) * ($at - $load) / ($next - $load)}]
}
set arcs {}
set name ""
set check ""
set table ""
set capacitance 0
foreach line $text {
  set early_line $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set check ""
    set table ""
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
  } elseif {[regexp {^(\s*library \()(\w+)(\).*)$} $line -> head library tail]} {
    set early_line $head${library}_early$tail
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> transition]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(template_\d+\)} $line -> table]} {
  } elseif {[regexp {_transition\(} $line]} {
    set table ""
  } elseif {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
  } elseif {$check ne "" && $name ne "rst_n" && [regexp {^(\s*values\(")[-0-9.]+("\);)} $line -> head tail]} {
    if {![dict exists $arcs $name $transition]} {
      dict set arcs $name $transition [input_arcs [get_ports $name] $transition $terms]
    }
    if {![dict exists $arcs $name $transition $check]} {
      error "views: the model has a $check arc on $name that the block does not time"
    }
    set line $head[format %.5f [dict get $arcs $name $transition $check]]$tail
    set early_line $line
    incr replaced
  } elseif {$table ne "" && [regexp {^(\s*values\(")([-0-9.,]+)("\);)} $line -> head values tail]} {
    set values [split $values ,]
    set unloaded [table_value $index $values $capacitance]
    set loaded [table_value $index $values [expr {$capacitance + $output_load}]]
    foreach {side derate} [list max $late_derate min $early_derate] {
      set port_name [get_full_name [get_ports $name]]
      set free [dict get $arrivals $port_name $table $side 0]
      set held [dict get $arrivals $port_name $table $side 1]
      if {$free eq "" || $held eq ""} {
        error "views: output $name has no $side arrival on a $table"
      }
      set shift [expr {$free * 1e12 / $derate - $unloaded}]
      set tilt [expr {(($held - $free) * 1e12 / $derate - ($loaded - $unloaded)) / $output_load}]
      set fitted [lmap value $values load $index {format %.5f [expr {$value + $shift + $tilt * ($load - $capacitance)}]}]
      if {$side eq "max"} {
        set line $head[join $fitted ,]$tail
      } else {
        set early_line $head[join $fitted ,]$tail
      }
    }
    set table ""
    incr moved
  }
  puts $output $line
  puts $early_output $early_line
}
close $output
close $early_output

# the model session's clock arrival at the same register, beside the block's
set file [open $ports]
set lines [lsearch -all -inline -not -regexp [split [string trimright [read $file] \n] \n] {^model_clock }]
close $file
set file [open $ports w]
puts $file [join $lines \n]
puts $file "model_clock [clock_sink]"
close $file
puts "corner $corner: model written, $replaced setup and hold values derated, $moved output tables fitted"
