read_db $::env(TOE_SCAN_ODB)
set block [ord::get_db_block]

# the scan flop whose SI a net reaches through buffers
proc next_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan netlist: no scan flop behind net [$net getName]"
}

# broken copy
# the first two flops of chain 5 trade SI, so the first shifts into itself and
# the chain is one flop short, and scan_in[11] reaches nothing
if {[info exists ::env(TOE_SCAN_BAD)]} {
  set first [next_flop [[$block findBTerm "scan_in\[5\]"] getNet]]
  set second [next_flop [[$first findITerm QN] getNet]]
  set first_in [[$first findITerm SI] getNet]
  set second_in [[$second findITerm SI] getNet]
  [$first findITerm SI] disconnect
  [$second findITerm SI] disconnect
  [$first findITerm SI] connect $second_in
  [$second findITerm SI] connect $first_in
  puts "scan netlist: [$first getName] and [$second getName] of chain 5 trade SI"

  foreach iterm [[[$block findBTerm "scan_in\[11\]"] getNet] getITerms] {
    $iterm disconnect
  }
  puts "scan netlist: scan_in\[11\] cut"
}

write_verilog $::env(TOE_SCAN_NETLIST)
