if {[info exists ::env(TOE_VT_ODB)]} {
  read_db $::env(TOE_VT_ODB)
}
set block [ord::get_db_block]
set db [ord::get_db]
set limit 32

proc flavour {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    return tap
  }
  if {[string match ENDCAP* $type]} {
    return endcap
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    return $vt
  }
  return other
}

# failing copy
# enough LVT and RVT cells move to their SLVT masters to pass the limit by one cell
if {[info exists ::env(TOE_VT_BAD)]} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set vt [flavour [$inst getMaster]]
    if {$vt in {L R SL}} {
      incr total
    }
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  set needed [expr {$limit * $total / 100 - $slvt + 1}]
  set swapped 0
  foreach inst [$block getInsts] {
    if {$swapped >= $needed} break
    if {[flavour [$inst getMaster]] ni {L R}} continue
    regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast
    set master [$db findMaster $fast]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  puts "vt share: $swapped cells swapped to SLVT in memory, the database file is unchanged"
}

# count
set counts [dict create L 0 R 0 SL 0 macro 0 tap 0 fill 0 decap 0 endcap 0 other 0]
foreach inst [$block getInsts] {
  dict incr counts [flavour [$inst getMaster]]
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "vt share: no standard cells in [$block getName]"
  puts "VT FAIL"
  exit 1
}

puts "vt share of [$block getName], [llength [$block getInsts]] cells"
puts [format "left out: %d macro, %d tap, %d fill, %d decap, %d endcap, %d other" \
  [dict get $counts macro] [dict get $counts tap] [dict get $counts fill] \
  [dict get $counts decap] [dict get $counts endcap] [dict get $counts other]]
foreach {vt label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $vt]
  puts [format "%-5s %7d  %6.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-5s %7d" counted $total]

# the limit is on the count, so a share of exactly 32% passes
if {100 * [dict get $counts SL] > $limit * $total} {
  puts [format "SLVT share %.3f%% is above %d%%" [expr {100.0 * [dict get $counts SL] / $total}] $limit]
  puts "VT FAIL"
  exit 1
}
puts "VT PASS"
