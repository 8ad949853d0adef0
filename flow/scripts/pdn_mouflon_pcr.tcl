# ============================================================================
# pdn_mouflon_pcr.tcl : top power grid, M8 and M9 mesh over the partitions
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage [file join $level_dir 2_floorplan.odb]

# The platform gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine rails and straps, mesh over the whole die
# ----------------------------------------------------------------------------

# The spine's rails reach the mesh through thin M5 straps, as in the platform's
# own grid. The straps stop at the partitions, whose abstracts block M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $spine_strap_width -spacing $spine_strap_spacing \
  -pitch $spine_strap_pitch -offset $spine_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays above M5 break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and the reorder-buffer SRAM
# ----------------------------------------------------------------------------

proc masters_of_blocks {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found [$master getName]
    }
  }
  return [lsort -unique $found]
}

# The partitions' M6 supply straps are joined from the M9 straps above,
# through M7 and M8.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells [masters_of_blocks pcr_bank] \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch 0.114

# The SRAM's M4 supply bars meet the spine's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [masters_of_blocks fakeram*] \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Every supply pin on its net, and each net one connected grid
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
