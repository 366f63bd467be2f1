# dcoh scan shift mode (units ps and fF)

source /opt/signoff/sdc.tcl

# Both clocks come from the tester at 10 ns on the functional clock ports.
set shift_period 10000

# clk
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The tester switches scan_en between shift and capture, so it is left free here and its paths to the
# scan flops' SE pins and the clock gates' test enables are timed at the shift period.
# scan_mode drives every synchronous reset from rst_n.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets high while it shifts. With the synchronizers bypassed, every reset and
# set of both clocks and the AHB side's flag synchronizer is then constant, and no reset path is timed.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set port_delay [expr {0.2 * $shift_period}]

# Every port has a fifth of the period, against the clock of the flops behind it. Chain 15 and the AHB
# port run on hclk, and scan_en reaches flops and clock gates of both clocks.
set hclk_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[15]}]
set hclk_out [get_ports {hreadyout hrdata* hresp scan_out[15]}]
set clk_in [get_ports {lnk_* l2_* rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14]} -filter "direction == input"]
set clk_out [get_ports {lnk_* l2_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]} -filter "direction == output"]

set_input_delay {*}$clk_outside -max $port_delay $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set_output_delay {*}$clk_outside -max $port_delay $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out
set_input_delay {*}$hclk_outside -max $port_delay $hclk_in
set_input_delay {*}$hclk_outside -min 0 $hclk_in
set_output_delay {*}$hclk_outside -max $port_delay $hclk_out
set_output_delay {*}$hclk_outside -min 0 $hclk_out
set_input_delay {*}$hclk_outside -max $port_delay -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]

# AHB bridge crossing
# No chain runs between clk and hclk, so the tester is free to pulse them at any phase, and the bridge's
# handshake and held data still cross between them as in functional mode. Each crossing is bounded by
# one shift period and has no hold check, as the two clocks have no fixed phase.
set sync_first [get_cells -hier *meta* -filter "full_name =~ u_ahb_bridge?*_sync?meta*"]
set sync_data [get_pins -of_objects $sync_first -filter "name == D"]
set_max_delay $shift_period -ignore_clock_latency -to $sync_data
set_false_path -hold -to $sync_data
# Address, write data and read data are qualified by the handshake, so they are bounded alike and
# have no hold check. scan_en has input delays against both clocks, so its paths into the other
# clock's flops fall under these bounds too; every SE pin and clock-gate enable is still timed for
# setup and hold against the input delay of its own clock.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
