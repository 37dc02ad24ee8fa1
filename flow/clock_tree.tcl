# clock wires
# the platform estimates clock wires at 51 ohm/um, and the tree runs on M5 at 19
set_wire_rc -clock -layer M5

# macro clocks
# The tree builder would give the SRAMs a macro tree of their own and clock
# them far from their registers. Their clock pins are taken off here and hung
# on the register tree after it is built.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clocks] macro clock pins held off the tree"

# clock gate split
# A gate whose registers spread over several bank rows gets a subtree far
# slower than a local one, which the tree builder does not balance. Each gate
# is copied once for every 42 x 46 um tile that holds its registers, and every
# copy drives the registers of its own tile from the tile's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_height [expr {round(42.0 * $dbu)}]
set tile_width [expr {round(46.0 * $dbu)}]
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set tiles {}
  foreach sink [$output getITerms] {
    if {[$sink isOutputSignal]} continue
    set box [[$sink getInst] getBBox]
    set key [list [expr {([$box yMin] - [$core yMin]) / $tile_height}] [expr {([$box xMin] - [$core xMin]) / $tile_width}]]
    dict lappend tiles $key $sink
  }
  if {[dict size $tiles] < 2} continue

  # the largest tile keeps the gate itself
  set largest ""
  dict for {key sinks} $tiles {
    if {$largest eq "" || [llength $sinks] > [llength [dict get $tiles $largest]]} {
      set largest $key
    }
  }
  set index 0
  dict for {key sinks} $tiles {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      set box [[$sink getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    if {$key eq $largest} {
      $gate setLocation $x $y
      continue
    }
    incr index
    set name "[$gate getName]_tile$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$output getName]_tile$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock tree: $copies clock gate copies"
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
