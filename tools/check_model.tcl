# Run in sta. The model of one corner is timed in a netlist that holds one
# instance of it, and its port arcs are compared with the block's own from
# the report session of flow/views.tcl.

# tolerance
# An input's arcs may differ by a further 0.5 ps for each fF of its pin
# capacitance in the model. The model presents the input wire as that one
# capacitance, and the top's driver, working into all of it, came out up to
# 14 ps slower than in the block, where the wire's resistance shields part
# of it (24.4 fF on dma_cmd_req_seq[16] at SS).
set tolerance 3.0
set tolerance_per_ff 0.5
set period 1111.0
set lib $::env(TOE_MODEL_LIB)
set early [file rootname $lib]_early.lib
set figures $::env(TOE_MODEL_PORTS)

set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# bad copy
# TOE_MODEL_BAD=1 checks a copy whose first setup arc is 20 ps later.
if {[info exists ::env(TOE_MODEL_BAD)] && $::env(TOE_MODEL_BAD)} {
  set input [open $lib]
  set text [read $input]
  close $input
  set at [string first "timing_type : setup_rising;" $text]
  if {$at < 0 || ![regexp -start $at -indices {values\("([-0-9.]+)"\)} $text -> span]} {
    error "model check: no setup arc to change in $lib"
  }
  lassign $span first last
  set value [string range $text $first $last]
  set text [string replace $text $first $last [format %.5f [expr {$value + 20.0}]]]
  set output [file tempfile lib $scratch/toe_model.lib]
  puts -nonewline $output $text
  close $output
  puts [format "model check: bad copy of %s, one setup arc moved from %.2f to %.2f ps" [file tail $::env(TOE_MODEL_LIB)] $value [expr {$value + 20.0}]]
}

# input pin capacitances
set input [open $lib]
set capacitances {}
foreach {match name value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*capacitance : ([0-9.]+);} [read $input]] {
  dict set capacitances $name $value
}
close $input

# top with one instance, ports from the final netlist
read_liberty -max $lib
read_liberty -min $early
read_liberty $::env(TOE_MODEL_DRIVER_LIB)
set netlist [open $::env(TOE_MODEL_NETLIST)]
set names {}
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $names] && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $netlist
if {![llength $names]} {
  error "model check: no port declarations in $::env(TOE_MODEL_NETLIST)"
}
set wrapper [file tempfile top $scratch/toe_top.v]
puts $wrapper "module toe_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  toe_slice u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $top
link_design toe_top
file delete $top
if {[info exists ::env(TOE_MODEL_BAD)] && $::env(TOE_MODEL_BAD)} {
  file delete $lib
}
if {[get_lib_cells */toe_slice] eq ""} {
  error "model check: no cell toe_slice in $lib"
}

# clock driver
# In the block the clock port's driver works into the extracted clk net,
# with a transition at the first buffer that the model, taken at the
# driver's transition on the pin, does not reproduce. The top's clock
# therefore takes as source latency the block's clock arrival at one
# register in the report session less the model session's.
set clock_lines {}
set input [open $figures]
while {[gets $input line] >= 0} {
  if {[regexp {^(clock|model_clock)\s+(\S+)\s+late\s+(\S+)\s+early\s+(\S+)$} $line -> kind root late early]} {
    dict set clock_lines $kind [list $late $early]
  } elseif {[regexp {^slew\s+clk\s+rise\s+(\S+)\s+fall\s+(\S+)$} $line -> rise fall]} {
    dict set clock_lines slew [list $rise $fall]
  }
}
close $input
foreach kind {clock model_clock slew} {
  if {![dict exists $clock_lines $kind]} {
    error "model check: no $kind line in $figures"
  }
}
lassign [dict get $clock_lines clock] block_late block_early
lassign [dict get $clock_lines model_clock] model_late model_early
lassign [dict get $clock_lines slew] clock_rise clock_fall

# The top drives and loads the other ports as the block's constraints do,
# and derates the model's delay arcs by the block's 5%.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_latency -source -late [expr {$block_late - $model_late}] [get_clocks clk]
set_clock_latency -source -early [expr {$block_early - $model_early}] [get_clocks clk]
set_input_transition -rise $clock_rise [get_ports clk]
set_input_transition -fall $clock_fall [get_ports clk]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay -clock clk 0 $data_inputs
set_output_delay -clock clk 0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 3.0 $data_inputs
set_load 3.0 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# arcs as flow/views.tcl counts them in the block, from slack and arrival
proc slack {port side transition} {
  set value [get_property [get_ports $port] slack_${side}_$transition]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc arrival {port side transition} {
  set pin [sta::get_port_pin [get_ports $port]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc input_arcs {port transition} {
  global period
  set arcs {setup "" hold ""}
  set slack [slack $port max $transition]
  set arrival [arrival $port max $transition]
  if {$slack ne "" && $arrival ne ""} {
    dict set arcs setup [expr {$period - $arrival - $slack}]
  }
  set slack [slack $port min $transition]
  set arrival [arrival $port min $transition]
  if {$slack ne "" && $arrival ne ""} {
    dict set arcs hold [expr {$arrival - $slack}]
  }
  return $arcs
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# compare
# worst difference per group and arc: {group {arc {difference port}}}
set worst {}
set compared 0
set seen {}
set input [open $figures]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [regexp {^(slew|clock|model_clock)\s} $line]} continue
  if {[regexp {^input\s+(\S+)\s+(\S+)\s+(rise|fall)\s+setup\s+(\S+)\s+hold\s+(\S+)$} $line -> port group transition setup hold]} {
    set model [input_arcs $port $transition]
    set block [list setup $setup hold $hold]
  } elseif {[regexp {^output\s+(\S+)\s+(\S+)\s+(rise|fall)\s+max\s+(\S+)\s+min\s+(\S+)$} $line -> port group transition max min]} {
    set model [list output_max [arrival $port max $transition] output_min [arrival $port min $transition]]
    set block [list output_max $max output_min $min]
  } else {
    fail "unread line in $figures: $line"
    continue
  }
  dict set seen $port 1
  set allowed $tolerance
  if {[dict exists $capacitances $port]} {
    set allowed [expr {$tolerance + $tolerance_per_ff * [dict get $capacitances $port]}]
  }
  foreach {arc value} $block {
    set modelled [dict get $model $arc]
    if {$modelled eq ""} {
      fail "$port $transition: the model has no $arc arc"
      continue
    }
    set difference [expr {$modelled - $value}]
    incr compared
    if {![dict exists $worst $group $arc] || abs($difference) > abs([lindex [dict get $worst $group $arc] 0])} {
      dict set worst $group $arc [list $difference "$port $transition"]
    }
    if {abs($difference) > $allowed} {
      fail [format "%s %s %s: model %.2f ps, block %.2f ps, allowed %.2f ps" $port $transition $arc $modelled $value $allowed]
    }
  }
}
close $input
if {!$compared} {
  fail "no port arc in $figures"
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni {clk rst_n scan_en} && ![dict exists $seen $name]} {
    fail "$name has no figures in $figures"
  }
}

puts [format "model check: %s against %s, %d arcs, tolerance %.1f ps and %.1f ps per fF of input pin capacitance" \
  [file tail $::env(TOE_MODEL_LIB)] [file tail $figures] $compared $tolerance $tolerance_per_ff]
puts [format "%-8s %-11s %10s  %s" group arc difference "worst port"]
dict for {group arcs} $worst {
  dict for {arc entry} $arcs {
    puts [format "%-8s %-11s %10.2f  %s" $group $arc {*}$entry]
  }
}
if {[llength $failures]} {
  foreach message [lrange $failures 0 19] {
    puts "model check failed: $message"
  }
  puts "model check failed: [llength $failures] arcs off"
  exit 1
}
puts "model check passed"
exit 0
