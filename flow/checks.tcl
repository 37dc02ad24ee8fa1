# one mode a session, since OpenSTA keeps constraints across reads
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOE_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc $::env(TOE_CHECK_SDC)
set failures {}

# constraints
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "$sdc: $line"
  }
}
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode the flops behind clock gates look unclocked. Only loops and
# generated clocks are checked in that mode, which sign-off times itself.
if {[string match *shift* $sdc]} {
  set checks {-loops -generated_clocks}
} else {
  set checks {-unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
}
sta::redirect_string_begin
check_setup -verbose {*}$checks
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  lappend failures "$sdc check_setup: $messages"
}
estimate_parasitics -placement
puts "$sdc: setup WNS [format %.2f [sta::worst_slack -max]] ps, TNS [format %.2f [sta::total_negative_slack -max]] ps"

if {[string match *func* $sdc]} {
  # macros
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set track_pitch [expr {round(0.048 * $dbu)}]
  set track_offset [expr {round(0.012 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend failures "macro $name is turned [$inst getOrient]"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      if {(([$pin yMin] + [$pin yMax]) / 2 - $track_offset) % $track_pitch} {
        lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "[llength $macros] macros checked"

  # supplies
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  # M8 and M9 have no resistance in the platform, which stops the grid
  # analysis. Cells are off their rows until legalization, so only the grid is
  # traced here, and each macro is held to vias onto its own supply pins.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "grid $net: $message"
    }
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"} {
          lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    foreach inst $macros {
      set box [$inst getBBox]
      set landed 0
      foreach via $vias {
        lassign $via x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr landed
        }
      }
      if {$landed < 4} {
        lappend failures "macro [$inst getName] has $landed $net vias onto its M4 supply pins"
      }
    }
  }
}

foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "checks passed"
