read_db $::env(TOE_CLOCK_ODB)
set block [ord::get_db_block]

# first bank macro by name onto the clock root net
set root [[$block findBTerm clk] getNet]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set macro [lindex [lsort -index 0 $banks] 0 1]
set pin [$macro findITerm clk]
$pin disconnect
$pin connect $root
puts "clock damage: [$macro getName]/clk moved onto [$root getName]"

# buffer chain in front of a port register
# Twenty buffers add over 300 ps at the slow corner, which breaks the skew,
# insertion and port register bars from any point of the tree. The register
# is the first scan flop found behind an output port, through its buffers.
set register ""
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  while {$net ne "NULL" && $register eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set register $inst
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register ne ""} break
}
if {$register eq ""} {
  error "clock damage: no scan flop drives an output port"
}
set pin [$register findITerm CLK]
set net [$pin getNet]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y
$pin disconnect
for {set i 0} {$i < 20} {incr i} {
  set inst [odb::dbInst_create $block $buffer clock_damage_$i]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clock_damage_$i]
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
$pin connect $net
puts "clock damage: [$register getName]/CLK behind 20 buffers"

write_db $::env(TOE_CLOCK_BAD_ODB)
