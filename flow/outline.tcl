set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# areas, with every flop counted as its scan flop
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(TOE_UTILIZATION) / 100.0}]
set aspect $::env(TOE_ASPECT)
set margin $::env(TOE_CORE_MARGIN)

# core size
# steps of 0.432 um in width and 2.16 um in height keep the core edges on the
# site grid, the row grid and the M4 and M5 tracks at once
if {[info exists ::env(TOE_CORE_SIZE)] && [llength $::env(TOE_CORE_SIZE)] == 2} {
  lassign $::env(TOE_CORE_SIZE) width height
  set source "frozen outline"
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set width [expr {0.432 * round(sqrt($core_area / $aspect) / 0.432)}]
  set height [expr {2.16 * round($width * $aspect / 2.16)}]
  set source "synthesized netlist"

  # the north band must hold a bank's height above the bank array, whatever the
  # utilization
  set bank_height [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]
  set lowest [expr {2.16 * ceil((5 * $bank_height + 3 * $::env(TOE_BANK_ROW_GAP)) / 2.16)}]
  if {$height < $lowest} {
    set height $lowest
    set width [expr {0.432 * round($height / $aspect / 0.432)}]
    set source "synthesized netlist, raised to hold the north band"
  }
}

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts "outline from $source"
puts [format "  cells after scan %10.1f um2" $cell_area]
puts [format "  macros           %10.1f um2" $macro_area]
puts [format "  core             %10.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
  $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  [expr {$height / $width}]]
puts "  die area  $::env(DIE_AREA)"
puts "  core area $::env(CORE_AREA)"
