# ============================================================================
# scan_swap.tcl : plain flops to scan flops, clock-gate test enable
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage [file join $level_dir 3_pdn.odb]

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en has no net"
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# scan_replace crashes on ASAP7, so each flop is rebuilt on its scan master.
# The chains are stitched later: until then SI takes the flop's own QN, which
# keeps the function and adds no wire.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name  [$inst getName]
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $out
  [$scan_flop findITerm SI] connect $out
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# Tie cells left without a load
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr ties
}

global_connect

# Flops still without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] [$master getName]"
  }
}

set fh [open [file join $level_dir scan.rpt] w]
puts $fh [format "%-22s %6d" scan_flops $swapped]
puts $fh [format "%-22s %6d" clock_gates $gates]
puts $fh [format "%-22s %6d" ties_removed $ties]
puts $fh [format "%-22s %6d" plain_flops [llength $plain]]
foreach line $plain {
  puts $fh "plain $line"
}
close $fh
puts [format "scan: %d flops swapped, %d clock gates on scan_en, %d plain flops" $swapped $gates [llength $plain]]

write_stage 4_scan
