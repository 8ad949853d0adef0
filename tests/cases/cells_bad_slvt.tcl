# ============================================================================
# cells_bad_slvt.tcl : a third of the bank's cells swapped to SLVT
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regsub {_R$} $name _SL twin]} continue
  if {[incr index] % 3} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "bad case: $swapped bank cells swapped to SLVT"
