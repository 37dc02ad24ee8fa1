set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]

# bank rows and columns, from the banks themselves
set columns {}
foreach inst [$block getInsts] {
  if {![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> slice] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row($slice) [list [$box yMin] [$box yMax]]
  dict set columns [$box xMin] [$box xMax]
}

# gcell usage against capacity per bank row, over the banks on M6 and over
# the whole row on every horizontal layer. A failure here is reported and
# leaves the routed database to be written.
if {[catch {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  puts "congestion per bank row (usage / capacity in tracks, worst gcell)"
  foreach slice [lsort [array names row]] {
    lassign $row($slice) bottom top
    set line [format "  row%s" $slice]
    foreach {name layers across} {"M6 over banks" M6 banks "M2 M4 M6 whole row" {M2 M4 M6} row} {
      set usage 0
      set capacity 0
      set worst 0.0
      foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
          set middle_y [expr {([lindex $grid_y $y] + [lindex $grid_y [expr {$y + 1}]]) / 2}]
          if {$middle_y < $bottom || $middle_y > $top} continue
          for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
            set middle_x [expr {([lindex $grid_x $x] + [lindex $grid_x [expr {$x + 1}]]) / 2}]
            set over_bank 0
            dict for {left right} $columns {
              if {$middle_x > $left && $middle_x < $right} {
                set over_bank 1
              }
            }
            if {$across eq "banks" && !$over_bank} continue
            set used [$grid getUsage $layer $x $y]
            set available [$grid getCapacity $layer $x $y]
            set usage [expr {$usage + $used}]
            set capacity [expr {$capacity + $available}]
            if {$available > 0 && double($used) / $available > $worst} {
              set worst [expr {double($used) / $available}]
            }
          }
        }
      }
      append line [format "   %s %6.0f / %6.0f = %5.1f%% (worst %5.1f%%)" $name $usage $capacity \
        [expr {$capacity ? 100.0 * $usage / $capacity : 0}] [expr {100 * $worst}]]
    }
    puts $line
  }
} message]} {
  puts "congestion per bank row not read: $message"
}
