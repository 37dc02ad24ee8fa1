source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOE_CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics
# The estimate needs the clocks defined, so that the clock nets take the M5
# wires the tree was built with.
if {[info exists ::env(TOE_CLOCK_SPEF)] && $::env(TOE_CLOCK_SPEF) ne ""} {
  read_spef $::env(TOE_CLOCK_SPEF)
  set parasitics SPEF
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max
puts "clock_check $corner: [file tail $::env(TOE_CLOCK_ODB)], $parasitics"

# Latency of the rising clk edge at a pin in ps, or empty if the edge does not
# reach it. The mean of the early and late arrival cancels the 5% derates.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set total 0.0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    set start [$path start_path]
    if {$start eq "NULL" || [$start edge] ne "^" || [get_full_name [$start pin]] ne "clk"} {
      return ""
    }
    set total [expr {$total + [$path arrival] - [$start arrival]}]
  }
  return [expr {$total / 2 * 1e12}]
}

set failures {}

# macro clock pins
set macros {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  dict set macros [get_full_name $cell] 1
  lappend macro_pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
}

# register clock pins
set registers {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $macros $name]} continue
  set arrival [latency $pin]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict set registers $name $arrival
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins have no clk arrival: [lrange $unclocked 0 4]"
}
if {![dict size $registers]} {
  lappend failures "no register has a clk arrival"
}

# insertion delay and skew
set earliest ""
set latest ""
dict for {name arrival} $registers {
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list $name $arrival]
  }
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $name $arrival]
  }
}
set insertion $latest
set macro_arrivals {}
foreach pin $macro_pins {
  set arrival [latency $pin]
  if {$arrival eq ""} {
    lappend failures "macro clock pin [get_full_name $pin] has no clk arrival"
    continue
  }
  dict set macro_arrivals [get_full_name $pin] $arrival
  if {$insertion eq "" || $arrival > [lindex $insertion 1]} {
    set insertion [list [get_full_name $pin] $arrival]
  }
}

if {$insertion ne ""} {
  lassign $insertion name arrival
  puts [format "clock_check %s: insertion delay %.1f ps at %s" $corner $arrival $name]
  if {$corner eq "slow" && $arrival > 500.0} {
    lappend failures [format "insertion delay %.1f ps at %s is above 500 ps" $arrival $name]
  }
}
if {$latest ne ""} {
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  puts [format "clock_check %s: register skew %.1f ps, %.1f ps at %s to %.1f ps at %s, %d registers" \
    $corner $skew [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] [dict size $registers]]
  set skew_limit [expr {$corner eq "slow" ? 55.0 : 200.0}]
  if {$skew > $skew_limit} {
    lappend failures [format "register skew %.1f ps is above %.0f ps" $skew $skew_limit]
  }
}

# macro clock lead
# Every register on a combinational path into a pin timed against the clock
# pin, or out of a pin it launches, counts once.
foreach pin $macro_pins {
  set name [get_full_name $pin]
  if {![dict exists $macro_arrivals $name]} continue
  set arrival [dict get $macro_arrivals $name]

  set inputs {}
  set outputs {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    switch -- [$edge role] {
      setup {
        lappend inputs [$edge to_pin]
      }
      "Reg Clk to Q" {
        lappend outputs [$edge to_pin]
      }
    }
  }
  $edges finish

  set neighbours {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[$start is_top_level_port]} continue
      set register [get_full_name [$start instance]]
      if {[dict exists $registers $register]} {
        dict set neighbours $register [dict get $registers $register]
      }
    }
  }
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {[$end is_top_level_port]} continue
      set register [get_full_name [$end instance]]
      if {[dict exists $registers $register]} {
        dict set neighbours $register [dict get $registers $register]
      }
    }
  }
  if {![dict size $neighbours]} {
    lappend failures "macro clock pin $name exchanges data with no clocked register"
    continue
  }

  set mean [expr {[tcl::mathop::+ {*}[dict values $neighbours]] / [dict size $neighbours]}]
  set lead [expr {$mean - $arrival}]
  puts [format "clock_check %s: macro %s at %.1f ps, %d registers at %.1f ps, lead %.1f ps" \
    $corner $name $arrival [dict size $neighbours] $mean $lead]
  if {$lead < 20.0 || $lead > 100.0} {
    lappend failures [format "macro clock pin %s leads its registers by %.1f ps, outside 20 to 100 ps" $name $lead]
  }
}

# port registers
# Sign-off holds the registers on port paths within 5% of the period of
# their mean arrival. Here the figure is read on the tree as built, before
# the ECO round's swaps, as well as after them.
source flow/eco_swaps.tcl
set port_arrivals {}
foreach name [port_registers] {
  if {[dict exists $registers $name]} {
    lappend port_arrivals [list $name [dict get $registers $name]]
  }
}
if {![llength $port_arrivals]} {
  lappend failures "no port register has a clk arrival"
} else {
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $port_arrivals {lindex $entry 1}]] / [llength $port_arrivals]}]
  set worst [list "" 0.0]
  foreach entry $port_arrivals {
    if {abs([lindex $entry 1] - $mean) >= abs([lindex $worst 1])} {
      set worst [list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}]]
    }
  }
  puts [format "clock_check %s: %d port registers, mean %.1f ps, farthest %+.1f ps at %s" \
    $corner [llength $port_arrivals] $mean [lindex $worst 1] [lindex $worst 0]]
  if {abs([lindex $worst 1]) > 55.55} {
    lappend failures [format "port register %s is %+.1f ps from the port registers' mean, beyond 55.55 ps" \
      [lindex $worst 0] [lindex $worst 1]]
  }
}

foreach failure $failures {
  puts "clock_check failed: $corner $failure"
}
if {[llength $failures]} {
  puts "clock_check: [llength $failures] failures"
  exit 1
}
puts "clock_check passed"
