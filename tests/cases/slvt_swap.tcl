# Slice database with a third of its cells made SLVT

read_db build/voqs_slice/12_finish.odb
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [incr index] % 3 == 0} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "case: $swapped cells made SLVT"
file mkdir $::env(FLOW_BUILD)
write_db $::env(FLOW_BUILD)/12_finish.odb
