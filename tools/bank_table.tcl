# Prints the macro placement of a database as a reStructuredText table for
# the floorplan document. Run in openroad with TOE_BANK_ODB set.
set memories {
  u_desc.u_desc_a.u_macro descA
  u_desc.u_desc_b.u_macro descB
  u_retx.u_conn_a.u_macro connA
  u_retx.u_conn_b.u_macro connB
  u_desc.u_free_stack.u_macro {free stack}
  u_buddy.u_map.u_macro {buddy file}
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(TOE_BANK_ODB)
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_group\[(\d+)\]\.u_group\.g_bank\[(\d+)\]} $name -> group slice]} {
    set memory bank
    set order [format "0 %d %d" $group $slice]
  } elseif {[dict exists $memories $name]} {
    set memory [dict get $memories $name]
    set group -
    set slice -
    set order "1 [lsearch [dict keys $memories] $name]"
  } else {
    error "bank table: macro $name is neither a bank nor a control memory"
  }
  set box [$inst getBBox]
  set position [format "%.3f, %.3f" [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  lappend rows [list $order $name [[$inst getMaster] getName] $memory $group $slice $position [$inst getOrient]]
}
if {[llength $rows] != 22} {
  error "bank table: [llength $rows] macros, expected 22"
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - instance"
foreach heading {macro memory group slice {lower left (um)} orientation} {
  puts "     - $heading"
}
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row order name master memory group slice position orient
  puts "   * - ``$name``"
  foreach cell [list ``$master`` $memory $group $slice $position $orient] {
    puts "     - $cell"
  }
}
