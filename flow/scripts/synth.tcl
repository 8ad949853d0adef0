# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================

yosys -import

set design  $::env(DESIGN)
set out_dir $::env(LEVEL_DIR)
set period  $::env(SYNTH_PERIOD_PS)

# Libraries
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Sources
read_verilog -defer -I$::env(RTL_INCLUDE) {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Carries map to a Kogge-Stone tree in place of the default Brent-Kung one.
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v

# Clock gates
# The test enable is tied low here and moved onto scan_en by the scan step,
# because only the placed netlist owns the scan connections.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Register names
# Each flop takes the name of the register bit that it holds (count[3]_reg),
# so that placed paths read against the RTL.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use
opt -purge

# Logic
set constr [file join $out_dir abc.constr]
set fh [open $constr w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_R"
puts $fh "set_load 3.898"
close $fh
set liberty_args {}
foreach lib $::env(STD_LIBS) {
  lappend liberty_args -liberty $lib
}

# ABC's stock script recovers area by chaining wide carries and comparators,
# which left 32-bit counters at 1.4 ns. This script restructures for depth
# first (&syn2, &if -g, &synch2) and maps to the logic's own share of the
# period, which is the period less clock to output, setup and uncertainty
# (about 150 ps), over the 5% derate.
set logic_delay [expr {round(($period - 150) / 1.05)}]
set fanout_buffers [expr {[info exists ::env(SYNTH_FANOUT_BUFFERS)] ? $::env(SYNTH_FANOUT_BUFFERS) : 1}]
set buffering [expr {$fanout_buffers ? "buffer,-p;" : ""}]
set abc_script "+strash;&get,-n;&st;&syn2;&if,-g;&st;&synch2;&if,-g;&st;&dch,-f;&nf,{D};&put;${buffering}upsize,{D};dnsize,{D};stime,-p"
abc -D $logic_delay -script $abc_script -constr $constr {*}$liberty_args {*}$dont_use

# Netlist clean-up
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

# Reports
set stat_args $liberty_args
foreach lib $::env(MACRO_LIBS) {
  lappend stat_args -liberty $lib
}
tee -o [file join $out_dir synth_stat.txt] stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir 1_synth.v]
