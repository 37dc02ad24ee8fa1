set utilization_target 52.0
set utilization_tolerance 1.0
set aspect_target 1.3
set aspect_tolerance 0.01
set chain_count 16
set keepout_size 30.0
set smallest_row_gap 1.0

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc box_level {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getRoutingLevel]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getRoutingLevel]
}

proc micron {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# flow settings
set config [open flow/config.mk]
set settings {}
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:export\s+|override\s+export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name expected} [list TOE_UTILIZATION [expr {int($utilization_target)}] TOE_ASPECT $aspect_target \
                              TOE_SCAN_CHAINS $chain_count MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7] {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "flow setting $name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], not $expected"
  }
}

set row_gap [dict get $settings TOE_BANK_ROW_GAP]
if {$row_gap < $smallest_row_gap} {
  fail "bank rows $row_gap um apart, less than $smallest_row_gap um"
}

# utilization and aspect at the floorplan
set block [load $::env(TOE_FLOORPLAN_ODB)]
set core [$block getCoreArea]
set core_width [micron $block [$core dx]]
set core_height [micron $block [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set used [expr {$used + [micron $block [$master getWidth]] * [micron $block [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization at the floorplan %.2f%%, target %.0f%%" $utilization $utilization_target]
}
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
  fail [format "core aspect %.3f, target %.1f" $aspect $aspect_target]
}
puts [format "floorplan: core %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
  $core_width $core_height $aspect $utilization]

# the placed database from here on
set block [load $::env(TOE_PLACED_ODB)]
set tech [[$block getDataBase] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [micron $block [$core xMin]]
set core_bottom [micron $block [$core yMin]]
set core_right [micron $block [$core xMax]]
set core_top [micron $block [$core yMax]]

# macros
set bank_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {micron $block $value}]
  if {[regexp {g_group\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\]} $name -> group slice]} {
    set bank($group,$slice) $box
    set orientation($group,$slice) [$inst getOrient]
    set bank_height [expr {[lindex $box 3] - [lindex $box 1]}]
    set planned [expr {$group % 2 ? "MY" : "R0"}]
  } else {
    foreach {pattern role planned} {*u_desc_a* descA MY *u_desc_b* descB R0 *u_conn_a* connA R0
                                    *u_conn_b* connB R0 *u_free_stack* free MY *u_buddy* buddy R0} {
      if {[string match $pattern $name]} break
      set role ""
    }
    if {$role eq ""} {
      fail "macro $name has no planned place"
      continue
    }
    set place($role) $box
  }
  if {[$inst getOrient] ne $planned} {
    fail "macro $name is [$inst getOrient], planned $planned"
  }
}
if {[array size bank] != 16 || [array size place] != 6} {
  fail "found [array size bank] banks and [array size place] other macros, planned 16 and 6"
} else {
  for {set slice 0} {$slice < 4} {incr slice} {
    for {set group 0} {$group < 4} {incr group} {
      set y [lindex $bank($group,$slice) 1]
      if {abs($y - ($core_bottom + $slice * ($bank_height + $row_gap))) > 0.01} {
        fail "bank G${group}S$slice is not in bank row $slice"
      }
      if {abs([lindex $bank($group,$slice) 0] - [lindex $bank($group,0) 0]) > 0.01} {
        fail "bank G${group}S$slice is out of its column"
      }
    }
  }
  foreach {west east} {0 1 2 3} {
    if {abs([lindex $bank($west,0) 2] - [lindex $bank($east,0) 0]) > 0.01} {
      fail "columns G$west and G$east do not stand back to back"
    }
  }
  set spine_left [lindex $bank(1,0) 2]
  set spine_right [lindex $bank(2,0) 0]
  if {$spine_right - $spine_left < $keepout_size} {
    fail "spine narrower than the keep-out"
  }
  foreach {role group} {descB 0 descA 1 connB 2} {
    if {abs([lindex $place($role) 0] - [lindex $bank($group,0) 0]) > 0.01 || abs([lindex $place($role) 3] - $core_top) > 0.01} {
      fail "$role is not at the north edge above G$group"
    }
  }
  set middle [expr {([lindex $place(connA) 0] + [lindex $place(connA) 2]) / 2}]
  if {abs($middle - ($spine_left + $spine_right) / 2) > 0.05 || abs([lindex $place(connA) 3] - $core_top) > 0.01} {
    fail "connA is not in the middle of the spine's north edge"
  }
  if {abs([lindex $place(free) 2] - [lindex $bank(3,0) 2]) > 0.01 || abs([lindex $place(free) 3] - $core_top) > 0.01} {
    fail "free stack is not above G3 at the north edge"
  }
  # the macro placer leaves the buddy file up to one M4 track below the edge
  set gap [expr {$core_top - [lindex $place(buddy) 3]}]
  if {abs([lindex $place(buddy) 2] - $core_right) > 0.01 || $gap < 0 || $gap > 0.05} {
    fail "buddy file is not in the north-east corner"
  }
}

# keep-out
if {[info exists spine_left]} {
  set middle [expr {($spine_left + $spine_right) / 2}]
  set keepout [list [expr {$middle - $keepout_size / 2}] [micron $block [$die yMin]] \
                    [expr {$middle + $keepout_size / 2}] [expr {[micron $block [$die yMin]] + $keepout_size}]]
  lassign [lmap value $keepout {expr {round($value * [$block getDbUnitsPerMicron])}}] left bottom right top
  proc inside {box} {
    upvar left left bottom bottom right right top top
    return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
  }
  foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox]]} {
      fail "row [$row getName] crosses the keep-out"
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "no hard placement blockage covers the keep-out"
  }
  foreach layer {M1 M2 M3 M4} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $left && [$box yMin] <= $bottom &&
          [$box xMax] >= $right && [$box yMax] >= $top} {
        set blocked 1
      }
    }
    if {!$blocked} {
      fail "no $layer routing blockage covers the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[box_level $box] <= 4 && [inside $box]} {
          fail "[$net getName] has a supply shape below M5 in the keep-out"
          break
        }
      }
    }
  }
}

# pins
set data_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [micron $block [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron $block [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -glob $name {
    net_* {set edge west}
    dma_* {set edge east}
    default {set edge north}
  }
  set sides [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                  north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $sides $edge]} {
    fail "pin $name is not on the $edge edge"
  }
  set direction [[$box getTechLayer] getDirection]
  if {($edge eq "north") != ($direction eq "VERTICAL")} {
    fail "pin $name is on $layer, which runs the wrong way for the $edge edge"
  }
  if {[regexp {^(?:net_rx_data|net_tx_rsp_data|dma_wr_data|dma_rd_rsp_data)\[(\d+)\]$} $name -> bit] && $bank_height > 0} {
    incr data_pins
    set slice [expr {$bit / 64}]
    set low [expr {$core_bottom + $slice * ($bank_height + $row_gap)}]
    if {$y < $low || $y > $low + $bank_height + $row_gap} {
      fail "pin $name is not beside bank row $slice"
    }
  }
  if {[string match *_cmd_* $name] && $bank_height > 0 && $y < $core_bottom + 4 * $bank_height + 3 * $row_gap} {
    fail "pin $name is below the north band"
  }
  if {[string match dma_cmd_* $name] && [info exists place(buddy)] && $y > [lindex $place(buddy) 1]} {
    fail "pin $name is beside the buddy file"
  }
  if {$edge eq "north" && [info exists spine_left] && ($x < $spine_left || $x > $spine_right)} {
    fail "pin $name is not above the spine"
  }
}

if {$bank_height > 0 && $data_pins != 1024} {
  fail "$data_pins data pins tested against their bank row, expected 1024"
}

# routing layers
set max_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $max_level} {
  fail "signal routing allowed up to level [$block getMaxRoutingLayer], beyond M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
          fail "pin [$bterm getName] on [[$box getTechLayer] getName], above M7"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Only POINT and POINT_EXT carry a point: at PATH, JUNCTION and via
  # opcodes the decoder still holds the last one, which read wires of other
  # layers as M1 to M4 in the keep-out. Each segment between two points of a
  # path is tested whole. Patch rectangles (RECT) are not read: the decoder
  # gives their corners only by reference, which Tcl can't take, and they
  # stand at points of their path, which are.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set flagged 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
      continue
    }
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    set level [$layer getRoutingLevel]
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$level > $max_level} {
        fail "net [$net getName] is routed on [$layer getName], above M7"
        break
      }
      lassign [$decoder getPoint] x y
      set segment [list $x $y $x $y]
      if {$last ne ""} {
        lassign $last x0 y0
        set segment [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
      }
      set last [list $x $y]
    } else {
      continue
    }
    if {$level >= 1 && $level <= 4 && [info exists keepout]} {
      lassign $segment x0 y0 x1 y1
      if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
        fail "net [$net getName] is routed on [$layer getName] in the keep-out"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set levels {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set levels [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $levels $layer]} {
      fail "$supply has no straps on $layer"
    }
  }
  set pins_on_m9 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          set pins_on_m9 1
        }
      }
    }
  }
  if {!$pins_on_m9} {
    fail "$supply has no block pin on M9"
  }
}

# scan chains
# each chain is traced from scan_in[i] through buffers and inverters to an SI
# pin, then from that flop's QN to the next SI, until it reaches scan_out[i]
proc next_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# the synchroniser flop that takes this flop's QN on its D, through buffers
# and inverters, if any
proc second_stage {flop} {
  if {![string match u_reset_sync* [$flop getName]]} {
    return ""
  }
  set queue [list [[$flop findITerm QN] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match u_reset_sync* [$other getName]] && $pin eq "D"} {
        return $other
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$other getMaster] getName]]} {
        lappend queue [[$other findITerm Y] getNet]
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain: no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set reached [next_loads $net]
    set loads [lsearch -all -inline -not -index 0 $reached port]
    set ports [lsearch -all -inline -index 0 $reached port]
    if {[llength $loads] == 0} {
      if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] < 0} {
        fail "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
      } elseif {$last ne "" && [second_stage $last] ne ""} {
        fail "chain $chain ends on the synchroniser's first stage [$last getName]"
      }
      break
    }
    if {[llength $loads] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    set next [lindex $loads 0 1]
    if {$last ne "" && [second_stage $last] ne "" && [second_stage $last] ne $next} {
      fail "chain $chain leaves the synchroniser's first stage for [$next getName]"
    }
    set last $next
    incr length
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$last getName]"
      break
    }
  }
  lappend lengths $length
  incr on_chains $length
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 2} {
    fail "chains unbalanced: $shortest to $longest flops"
  }
  if {$on_chains != $scan_flops} {
    fail "$on_chains of $scan_flops scan flops are on chains"
  }
  puts "scan: $chain_count chains of $shortest to $longest flops, $on_chains of $scan_flops flops"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all targets met"
