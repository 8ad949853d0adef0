# ============================================================================
# mouflon_pcr.sdc : subsystem top constraints, func and shift modes
# ============================================================================

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "mouflon_pcr.sdc: unknown mode $mode"
}

# The flow's own mode times everything as func, with scan_en left free.
set timing_mode [expr {$mode eq "shift" ? "shift" : "func"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
  set clk_period  888.8
  set hclk_period 1876.0
} else {
  set clk_period  10000.0
  set hclk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reorder-buffer SRAM view is typical-only, so its arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]


# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode select the mode: both 0 in func, both 1 in shift.
# The flow leaves scan_en free after the clock tree, so that the shift paths
# get their hold repaired together with the functional ones.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]

  # scan_en settles during a slow shift cycle ahead of each capture edge, and
  # in sign-off it is held by case analysis in both modes. Its setup at the
  # core clock is not a path, so the flow mends only its hold and slew.
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean register clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

proc port_budget {clock max inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $max $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $max $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

set fabric_scan [get_ports {scan_in[19] scan_out[19]}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

if {$timing_mode eq "func"} {
  # Hull writers and freed-patch report
  port_budget $core_clock 400 [get_ports {hull0_* hull1_* hull_free_*} -filter "direction == input"] \
    [get_ports {hull0_* hull1_* hull_free_*} -filter "direction == output"]

  # Tile readers
  port_budget $core_clock 445 [get_ports {tile0_* tile1_*} -filter "direction == input"] \
    [get_ports {tile0_* tile1_*} -filter "direction == output"]

  # AXI4 master
  port_budget $core_clock 355 [get_ports axi_* -filter "direction == input"] \
    [get_ports axi_* -filter "direction == output"]

  # AHB-Lite slave
  port_budget $fabric_clock 940 [get_ports ahb_* -filter "direction == input"] \
    [get_ports ahb_* -filter "direction == output"]

  # Scan ports at 30% of their chain's clock
  port_budget $core_clock [expr {0.3 * $clk_period}] [concat $core_scan_in [get_ports {scan_en test_mode}]] $core_scan_out
  port_budget $fabric_clock [expr {0.3 * $hclk_period}] [get_ports {scan_in[19]}] [get_ports {scan_out[19]}]
} else {
  # Every port at 30% of the shift period, fabric chain on hclk
  set fabric_inputs [get_ports {ahb_* scan_in[19]} -filter "direction == input"]
  set fabric_outputs [get_ports {ahb_* scan_out[19]} -filter "direction == output"]
  set core_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $fabric_inputs $port] < 0 && [get_full_name $port] ni {rst_n hresetn}} {
      lappend core_inputs $port
    }
  }
  set core_outputs {}
  foreach port [all_outputs] {
    if {[lsearch -exact $fabric_outputs $port] < 0} {
      lappend core_outputs $port
    }
  }
  port_budget $core_clock [expr {0.3 * $clk_period}] $core_inputs $core_outputs
  port_budget $fabric_clock [expr {0.3 * $hclk_period}] $fabric_inputs $fabric_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets are asynchronous, so their delays count from the clock ports
# rather than from the mean register arrival, which the bounds below would
# otherwise add to every path from a reset to an output.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]

# Both resets assert asynchronously into their synchronizers, and the release
# is retimed in its own domain, so only the assertion path is bounded.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# An asynchronous assertion has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# The fabric reset assertion is bounded like the core reset.
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
# An asynchronous assertion has no hold relation to hclk.
set_false_path -hold -from [get_ports hresetn]

# No port takes a transfer from the assertion of rst_n: each ready output
# falls through a gate from rst_n itself, held to the core period less the
# port's output budget.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] \
  -to [get_ports {hull0_ready hull1_ready tile0_req_ready tile1_req_ready axi_bready axi_rready}]
# HREADYOUT rises and HRESP falls through a gate from the assertion of
# hresetn, held to the fabric period less the port's output budget.
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn] \
  -to [get_ports {ahb_hreadyout ahb_hresp}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# clk and hclk are asynchronous. Every crossing goes through a two-flop
# synchronizer or a handshake whose data holds until acknowledged, so each
# direction is bounded by the core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# Crossing into hclk has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Crossing into clk is bounded by the core period for the same reason.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# Crossing into clk has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
