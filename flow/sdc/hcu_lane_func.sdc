# hcu_lane constraints, functional mode

# Clocks
# The link clock is asynchronous to the core clock. There are no clock groups,
# because each crossing carries its own bound below and any other path between
# the clocks must stay timed.
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name link_clk -period 12.5 [get_ports link_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Scan shift is off and the reset synchronizers are in use. The flow may set
# SDC_SCAN_EN_FREE to leave scan_en live, so that shift paths get hold repair.
if {![info exists ::env(SDC_SCAN_EN_FREE)] || !$::env(SDC_SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}
# The reset synchronizers drive the resets, not the raw pins. The back end
# may set SDC_TEST_MODE_FREE to time the test-mode bypass as well, so that its
# repairs see the reset pins' path to the flops under the reset bound, which
# shift mode times. test_mode itself is static in every mode, so its own
# paths are left out.
if {[info exists ::env(SDC_TEST_MODE_FREE)] && $::env(SDC_TEST_MODE_FREE)} {
  set_false_path -from [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival at the registers
# Every port but the link input is registered on both sides of the boundary,
# so the top side takes 40% of the period and the lane keeps 60%.
source /opt/signoff/sdc.tcl
# Read from the project root, where the flow and sign-off run (synthesis
# reads a copy of this file in another folder)
source flow/sdc/port_budget.tcl
set core_clock [budget_reference core_clk]
set link_clock [budget_reference link_clk]

# Link input, on the link clock
# The deserializer takes 5.6 ns up to the top's pins. The top's input buffers
# and the short wire up to the lane's south edge add 0.5 ns, so the lane sees
# 6.1 ns and keeps about 6.0 ns after setup uncertainty for the path to its
# FIFO write register.
set link_inputs [get_ports {link_data[*] link_valid}]
set_input_delay {*}$link_clock -max 6.1 $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs

# Link scan chain
set link_scan_delay [expr {0.4 * 12.5}]
set_input_delay {*}$link_clock -max $link_scan_delay [get_ports {scan_in[4]}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$link_clock -max $link_scan_delay [get_ports {scan_out[4]}]
set_output_delay {*}$link_clock -min 0.0 [get_ports {scan_out[4]}]

# Core side: hits, coefficients, control, status, BIST and test
set core_delay [expr {0.4 * 8.333}]
set core_inputs [get_ports {
  hit_credit
  coef_valid coef_start coef_data[*]
  ctl_enable ctl_lane_id[*]
  bist_mode bist_start
  scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
}]
set core_outputs [get_ports {
  hit_data[*] hit_valid
  coef_ready
  sts_drained sts_coef_valid sts_drop sts_err_word sts_discard sts_epoch_lost
  bist_done bist_fail[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}]
set_input_delay {*}$core_clock -max $core_delay $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $core_delay $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Clock-domain crossings
# The bound keeps a crossing well inside one core period. The bits of a Gray
# pointer then reach their first synchronizer stages less than one period of
# the source clock apart, so the synchronized pointer is always a value that
# the pointer held, and a FIFO word settles before the write pointer that
# announces it can be seen.
set crossing_bound 5.0
# The core side takes each step of the synchronized drop count as one drop.
# Two drops leave the link side at least one link period (12.5 ns) apart, so
# with each bit's path under 3.0 ns they reach the first stages at least
# 9.5 ns apart: one core period (8.333 ns) and 1.17 ns for the setup window
# and the clock skew at the four flops.
set drop_count_bound 3.0

proc crossing_pins {patterns} {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    error "no crossing pin matches $patterns"
  }
  return $pins
}

set core_sync_inputs [crossing_pins {
  u_fifo/write_sync*.u_sync.stage1*/D
  u_fifo/u_link_state_sync.stage1*/D
  u_fifo/u_write_state_sync.stage1*/D
}]
set drop_sync_inputs [crossing_pins {u_fifo/drop_sync*.u_sync.stage1*/D}]
set link_sync_inputs [crossing_pins {u_fifo/read_sync*.u_sync.stage1*/D}]
set fifo_read_inputs [crossing_pins {u_fifo/read_word*/D u_fifo/flush_mark*/D}]

# Write pointer and link reset state into the core synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to $core_sync_inputs
# The synchronizer resolves a change in any cycle, which leaves no hold relation
set_false_path -hold -from [get_clocks link_clk] -to $core_sync_inputs

# Drop count into the core synchronizers
set_max_delay $drop_count_bound -ignore_clock_latency -from [get_clocks link_clk] -to $drop_sync_inputs
# The synchronizer resolves a change in any cycle, which leaves no hold relation
set_false_path -hold -from [get_clocks link_clk] -to $drop_sync_inputs

# Read pointer into the link synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $link_sync_inputs
# The synchronizer resolves a change in any cycle, which leaves no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $link_sync_inputs

# FIFO words into the core read register and the discarded words' drop mark,
# read only behind the synchronized pointer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to $fifo_read_inputs
# A word stays unchanged for two core cycles or more before it is read, and hold has no meaning here
set_false_path -hold -from [get_clocks link_clk] -to $fifo_read_inputs

# Asynchronous resets
set reset_ports [get_ports {core_rst_n link_rst_n}]
# The resets assert at any time and release through their synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Release is retimed by the synchronizers and needs no removal check
set_false_path -hold -from $reset_ports
