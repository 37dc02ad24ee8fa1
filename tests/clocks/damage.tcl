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

# buffer chain in front of the first scan flop
# Twenty buffers add over 300 ps at the slow corner, which breaks the skew and
# insertion bars from any point of the tree.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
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
