# Wave packer constraints shared by the modes

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_clk}]

# Test controls
if {$test_value ne "free"} {
  # Fix scan_en and test_mode to the mode's value (0 functional, 1 shift), so
  # that only the paths of this mode are timed.
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Port drivers and loads
# The block's timing views are written without the drivers, because the
# timing model would count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ahb_clock [at_mean_arrival ahb_clk]

# Index port
set index_inputs [get_ports {idx_valid idx_data[*] idx_count[*] idx_last}]
set_input_delay {*}$core_clock -max 440 $index_inputs
set_input_delay {*}$core_clock -min 0 $index_inputs
set_output_delay {*}$core_clock -max 440 [get_ports idx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports idx_ready]

# Vertex channel
set vertex_outputs [get_ports {vtx_valid vtx_data[*] vtx_last vtx_vert_count[*] vtx_tri_count[*] vtx_first_tri[*] vtx_draw_end}]
set_input_delay {*}$core_clock -max 560 [get_ports vtx_ready]
set_input_delay {*}$core_clock -min 0 [get_ports vtx_ready]
set_output_delay {*}$core_clock -max 560 $vertex_outputs
set_output_delay {*}$core_clock -min 0 $vertex_outputs

# Triangle channel
set triangle_outputs [get_ports {tri_valid tri_data[*] tri_last}]
set_input_delay {*}$core_clock -max 560 [get_ports tri_ready]
set_input_delay {*}$core_clock -min 0 [get_ports tri_ready]
set_output_delay {*}$core_clock -max 560 $triangle_outputs
set_output_delay {*}$core_clock -min 0 $triangle_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_clock -max 1100 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1100 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 6 shift on core_clk and chain 7 on ahb_clk. The tester is given
# 40% of the period on each side, which leaves 20% for the wires to and from
# the first and last flops of a chain.
set core_scan_budget [expr {0.4 * $core_period}]
set ahb_scan_budget [expr {0.4 * $ahb_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ahb_clock -max $ahb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_clock -max $ahb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[7]}]

# Free test controls
# When the flow leaves scan_en and test_mode free, they are given the core
# scan input budget, so that their endpoints are constrained and their
# fanout trees are built.
if {$test_value eq "free"} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -max $core_scan_budget $test_controls
  set_input_delay {*}$core_clock -min 0 $test_controls
  # Bound their paths by one 10 ns shift period instead of the functional
  # clocks, because both stay static for many cycles around every change.
  set_max_delay 10000 -from $test_controls
  # Drop their hold checks for the same reason.
  set_false_path -hold -from $test_controls
}

# Clock domain crossings
# Bound every path between the two asynchronous clocks by one core period,
# without clock latency. Every crossing ends on a synchronizer or on data that
# is held until a synchronized handshake takes it, so the bound keeps the
# bits of a word close together and leaves resolution time in the first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Drop hold on the same crossing, because its clocks have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Bound the AHB to core crossing the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# Drop hold on the AHB to core crossing, because its clocks have no fixed phase.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# Resets
# The resets are asserted asynchronously and released through a synchronizer
# in their own domain. Bound each from its pin by one period of that domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Drop hold from the core reset pin, which has no clock to hold against.
set_false_path -hold -from [get_ports core_rst_n]
# Bound the AHB reset by one AHB period.
set_max_delay $ahb_period -ignore_clock_latency -from [get_ports ahb_rst_n]
# Drop hold from the AHB reset pin, which has no clock to hold against.
set_false_path -hold -from [get_ports ahb_rst_n]
