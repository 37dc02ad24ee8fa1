set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

set bank [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set bank_pitch [expr {$bank_height + $::env(TOE_BANK_ROW_GAP)}]

# columns
# the spine serves two columns of pins and is twice as wide as a side channel
set channel [expr {0.048 * floor(($core_right - $core_left - 4 * $bank_width) / 4 / 0.048)}]
set column(0) [expr {$core_left + $channel}]
set column(1) [expr {$column(0) + $bank_width}]
set spine_left [expr {$column(1) + $bank_width}]
set spine_right [expr {$core_right - $channel - 2 * $bank_width}]
set column(2) $spine_right
set column(3) [expr {$column(2) + $bank_width}]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set array_top [expr {$core_bottom + 3 * $bank_pitch + $bank_height}]

# north band
if {$core_top - $array_top < $bank_height} {
  error [format "north band of %.2f um is lower than a bank (%.2f um)" \
    [expr {$core_top - $array_top}] $bank_height]
}

# macros
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  switch -glob -- "[$master getName] $name" {
    "fakeram_256x64 *g_group*g_bank*" {
      regexp {g_group\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\]} $name -> group slice
      set x $column($group)
      set y [expr {$core_bottom + $slice * $bank_pitch}]
      set orientation [expr {$group % 2 ? "MY" : "R0"}]
    }
    "fakeram_256x64 *u_desc_b*" {
      lassign [list $column(0) [expr {$core_top - $height}] R0] x y orientation
    }
    "fakeram_256x64 *u_desc_a*" {
      lassign [list $column(1) [expr {$core_top - $height}] MY] x y orientation
    }
    "fakeram_256x64 *u_conn_a*" {
      lassign [list [expr {$spine_middle - $width / 2}] [expr {$core_top - $height}] R0] x y orientation
    }
    "fakeram_256x64 *u_conn_b*" {
      lassign [list $column(2) [expr {$core_top - $height}] R0] x y orientation
    }
    "fakeram7_256x32 *u_free_stack*" {
      lassign [list [expr {$column(3) + $bank_width - $width}] [expr {$core_top - $height}] MY] x y orientation
    }
    "fakeregfile_64x64 *u_buddy*" {
      # place_macro puts the pins on the M4 tracks by moving the macro up by
      # less than a track, so it is asked for one track below the edge
      lassign [list [expr {$core_right - $width}] [expr {$core_top - $height - 0.048}] R0] x y orientation
    }
    default {
      error "no place planned for macro $name ([$master getName])"
    }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 22} {
  error "placed $placed macros, the plan has 22"
}

# monitor keep-out
set keepout [list [expr {$spine_middle - 15}] 0 [expr {$spine_middle + 15}] 30]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] left bottom right top
odb::dbBlockage_create $block $left $bottom $right $top
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set row_name [$row getName]
  set west_sites [expr {($left - [$box xMin]) / $site_width}]
  set east_start [expr {[$box xMin] + $site_width * int(ceil(double($right - [$box xMin]) / $site_width))}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${row_name}_west $site [$box xMin] $origin_y $orient HORIZONTAL \
    $west_sites $site_width
  odb::dbRow_create $block ${row_name}_east $site $east_start $origin_y $orient HORIZONTAL \
    $east_sites $site_width
}

# pins
set section(west,row0) [list $core_bottom [expr {$core_bottom + $bank_pitch}]]
set section(west,row1) [list [expr {$core_bottom + $bank_pitch}] [expr {$core_bottom + 2 * $bank_pitch}]]
set section(west,row2) [list [expr {$core_bottom + 2 * $bank_pitch}] [expr {$core_bottom + 3 * $bank_pitch}]]
set section(west,row3) [list [expr {$core_bottom + 3 * $bank_pitch}] $array_top]
set section(west,band) [list $array_top $core_top]
foreach part {row0 row1 row2 row3} {
  set section(east,$part) $section(west,$part)
}
# the buddy file stands against the east edge, so the east commands keep below it
set buddy_height [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getHeight]) / $dbu}]
set section(east,band) [list $array_top [expr {$core_top - $buddy_height}]]
set section(north,spine) [list $spine_left $spine_right]

set file [open $::env(TOE_PIN_ORDER)]
set order {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set names [lassign $line edge part]
  if {![info exists section($edge,$part)]} {
    error "pin order: unknown section $edge $part"
  }
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend order "$edge $part" "$bus\[$bit\]"
      }
    } else {
      dict lappend order "$edge $part" $name
    }
  }
}
close $file

set pins_placed 0
dict for {key names} $order {
  lassign $key edge part
  lassign $section($edge,$part) low high
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order: $name is no port of [$block getName]"
    }
    set position [expr {$low + ($index + 0.5) * $pitch}]
    switch $edge {
      west {place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.5 0.024} -force_to_die_boundary}
      east {place_pin -pin_name $name -layer M4 -location [list $die_right $position] -pin_size {0.5 0.024} -force_to_die_boundary}
      north {place_pin -pin_name $name -layer M5 -location [list $position $die_top] -pin_size {0.024 0.5} -force_to_die_boundary}
    }
    incr index
    incr pins_placed
  }
}
set ports [llength [$block getBTerms]]
if {$pins_placed != $ports} {
  error "pin order places $pins_placed pins, the block has $ports ports"
}

puts [format "floorplan: side channels %.2f um, spine %.2f um, bank array top at %.2f um" \
  $channel [expr {$spine_right - $spine_left}] $array_top]
