# Run in openroad. The abstract and the edge pin lists of the views are
# checked against the final database.
set views $::env(TOE_VIEWS)
set lef $views/toe_slice.lef
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer M9

set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(TOE_VIEW_DB)
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
proc micron {value} {
  return [expr {double($value) / $::units}]
}
set die [$block getDieArea]
set width [micron [$die dx]]
set height [micron [$die dy]]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "abstract check: [llength $blockages] placement blockages, expected the monitor keep-out alone"
}
set box [[lindex $blockages 0] getBBox]
set keepout [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]

# bad copy
# TOE_ABSTRACT_BAD=1 checks a copy with an M3 obstruction inside the keep-out.
if {[info exists ::env(TOE_ABSTRACT_BAD)] && $::env(TOE_ABSTRACT_BAD)} {
  lassign $keepout x0 y0 x1 y1
  set input [open $lef]
  set text [read $input]
  close $input
  set rectangle [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 + 5}] [expr {$y0 + 5}] [expr {$x0 + 10}] [expr {$y0 + 10}]]
  set at [string first "\n  OBS" $text]
  if {$at < 0 || ![regsub -start $at {(\n\s*LAYER M3 ;\n)} $text "\\1$rectangle\n" text]} {
    error "abstract check: no M3 obstruction to extend in $lef"
  }
  set output [file tempfile lef $scratch/toe_slice.lef]
  puts -nonewline $output $text
  close $output
  puts "abstract check: bad copy of toe_slice.lef with an M3 obstruction inside the keep-out"
}

# read the abstract
# pins: {name {direction D use U shapes {{layer x0 y0 x1 y1}...}}}, obstructions: {layer {box...}}
set pins {}
set obstructions {}
set size ""
set section ""
set input [open $lef]
while {[gets $input line] >= 0} {
  set line [string trim $line]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> x y]} {
    set size [list $x $y]
  } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
    set section pin
    dict set pins $pin {direction {} use {} shapes {}}
  } elseif {[regexp {^OBS$} $line]} {
    set section obs
  } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)\s*;} $line -> value]} {
    dict set pins $pin direction [string tolower $value]
  } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)\s*;} $line -> value]} {
    dict set pins $pin use $value
  } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin"} {
      dict with pins $pin {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    } elseif {$section eq "obs"} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    } else {
      fail "rectangle outside a pin or the obstructions: $line"
    }
  } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  } elseif {$line eq "END" && $section eq "obs"} {
    set section ""
  }
}
close $input
if {[info exists ::env(TOE_ABSTRACT_BAD)] && $::env(TOE_ABSTRACT_BAD)} {
  file delete $lef
}

if {$size eq ""} {
  fail "no SIZE in $lef"
} elseif {abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
  fail "SIZE $size, the die is $width x $height um"
}

proc edge_of {x0 y0 x1 y1} {
  global width height
  if {$x0 == 0} {
    return west
  } elseif {abs($x1 - $width) < 0.0005} {
    return east
  } elseif {abs($y1 - $height) < 0.0005} {
    return north
  } elseif {$y0 == 0} {
    return south
  }
  return inside
}

# signal pins against the database and the pin lists
set listed {}
foreach edge {west east north} {
  set file $views/toe_slice_$edge.pins
  if {![file exists $file]} {
    fail "no pin list $file"
    continue
  }
  set input [open $file]
  set last -1.0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(#|pin\s|$)} $line]} continue
    if {![regexp {^(\S+)\s+(M\d)\s+([0-9.]+)\s+(input|output|inout)$} $line -> name layer offset direction]} {
      fail "unread line in $file: $line"
      continue
    }
    if {$offset < $last} {
      fail "$name is out of order in $file"
    }
    set last $offset
    dict set listed $name [list $edge $layer $offset $direction]
  }
  close $input
}

set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bbox [$bterm getBBox]
  set expected_edge [edge_of [micron [$bbox xMin]] [micron [$bbox yMin]] [micron [$bbox xMax]] [micron [$bbox yMax]]]
  set expected_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set direction [string tolower [$bterm getIoType]]
  if {![dict exists $pins $name]} {
    fail "pin $name is missing from the abstract"
    continue
  }
  set shapes [dict get $pins $name shapes]
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes in the abstract"
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set edge [edge_of $x0 $y0 $x1 $y1]
  if {$layer ne $expected_layer || $edge ne $expected_edge} {
    fail "pin $name on $layer at the $edge edge, in the database on $expected_layer at the $expected_edge edge"
  }
  if {[dict get $pins $name direction] ne $direction} {
    fail "pin $name is [dict get $pins $name direction], in the database $direction"
  }
  dict incr counts "$edge $layer"
  if {![dict exists $listed $name]} {
    fail "pin $name is missing from the pin lists"
    continue
  }
  lassign [dict get $listed $name] listed_edge listed_layer offset listed_direction
  set centre [expr {$edge eq "north" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  if {$listed_edge ne $edge || $listed_layer ne $layer || abs($offset - $centre) > 0.0015 || $listed_direction ne $direction} {
    fail "pin $name listed as $listed_edge $listed_layer $offset $listed_direction, in the abstract $edge $layer $centre $direction"
  }
  dict unset listed $name
}
dict for {name entry} $listed {
  fail "pin list entry $name is no pin of the database"
}
foreach name [dict keys $pins] {
  if {$name in {VDD VSS}} continue
  if {[$block findBTerm $name] eq "NULL"} {
    fail "abstract pin $name is no pin of the database"
  }
}

# supply pins
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    fail "supply pin $name is missing"
    continue
  }
  if {[dict get $pins $name use] ne $use} {
    fail "supply pin $name has USE [dict get $pins $name use], not $use"
  }
  set shapes [dict get $pins $name shapes]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {$layers ne $supply_layer} {
    fail "supply pin $name is on [join $layers {, }], not $supply_layer alone"
  }
  dict set counts "supply $name" [llength $shapes]
}

# obstructions
# Every layer up to M7 must be covered, below M5 all but the keep-out; the
# centres of a 1 um grid stand in for the area.
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc overlap {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  return [expr {min($x1, $a1) > max($x0, $a0) && min($y1, $b1) > max($y0, $b0)}]
}
set tech [$db getTech]
foreach layer $signal_layers {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
    continue
  }
  set level [[$tech findLayer $layer] getRoutingLevel]
  set boxes [dict get $obstructions $layer]
  set open 0
  for {set x 0.5} {$x < $width} {set x [expr {$x + 1.0}]} {
    for {set y 0.5} {$y < $height} {set y [expr {$y + 1.0}]} {
      if {$level < 5 && [inside $x $y [list $keepout]]} continue
      if {![inside $x $y $boxes]} {
        incr open
      }
    }
  }
  if {$open} {
    fail "$layer obstructions leave $open um2 of the block outside the keep-out open"
  }
}
dict for {layer boxes} $obstructions {
  set routing [$tech findLayer $layer]
  if {$routing eq "NULL"} {
    fail "obstruction on unknown layer $layer"
    continue
  }
  set level [$routing getRoutingLevel]
  if {$level == 9} {
    fail "obstruction on $layer, which holds only the supply pins"
  }
  if {$level >= 5} continue
  foreach box $boxes {
    if {[overlap $box $keepout]} {
      fail "obstruction on $layer at $box reaches into the keep-out $keepout"
    }
  }
}

puts "abstract check: [file tail $lef], keep-out $keepout um"
dict for {key count} [lsort -stride 2 $counts] {
  puts "abstract check: $key $count"
}
if {[llength $failures]} {
  foreach message [lrange $failures 0 19] {
    puts "abstract check failed: $message"
  }
  puts "abstract check failed: [llength $failures] problems"
  exit 1
}
puts "abstract check passed"
exit 0
