# Counts the router's markers of one report by region of the floorplan, and
# writes their centres for tools/marker_map.py. Run in openroad with
# TOE_MARKER_ODB (a placed or routed database), TOE_MARKER_REPORT and
# TOE_MARKER_CSV set.
read_db $::env(TOE_MARKER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro boxes, and the spine between the two middle bank columns
set macros {}
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[regexp {g_bank} [$inst getName]]} {
    dict set columns [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set lefts [lsort -real [dict keys $columns]]
set spine_left [dict get $columns [lindex $lefts 1]]
set spine_right [lindex $lefts 2]
set bank_top 0.0
foreach box $macros {
  lassign $box x0 y0 x1 y1
}
foreach inst [$block getInsts] {
  if {[regexp {g_bank} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

proc region {x y} {
  global macros spine_left spine_right bank_top
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 3.0 && $x <= $x1 + 3.0 && $y >= $y0 - 3.0 && $y <= $y1 + 3.0} {
      return "within 3 um of a macro"
    }
  }
  if {$y > $bank_top} {
    return "north band"
  }
  if {$x > $spine_left && $x < $spine_right} {
    return "spine"
  }
  return "side channels and gaps"
}

set stream [open $::env(TOE_MARKER_REPORT)]
set text [read $stream]
close $stream
set out [open $::env(TOE_MARKER_CSV) w]
puts $out "type,layer,x,y,region"
set counts [dict create]
set total 0
foreach {- type x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set where [region $x $y]
  dict incr counts $where
  dict incr counts "$where, $layer"
  puts $out "$type,$layer,$x,$y,$where"
  incr total
}
close $out
if {$total != [regexp -all {violation type:} $text]} {
  error "marker map: read $total markers of [regexp -all {violation type:} $text]"
}
puts "markers $total (spine x $spine_left to $spine_right um, bank array below y $bank_top um)"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-45s %6d" $key [dict get $counts $key]]
}
