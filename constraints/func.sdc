# dcoh functional mode (units ps and fF)

source /opt/signoff/sdc.tcl

set clk_period 886
set hclk_period 2500

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls are held off in functional mode. The layout flow sets DCOH_SCAN_FREE so that scan_en
# stays free there, and the repairs see the hold of scan_en and of the shift paths.
set scan_free [expr {[info exists ::env(DCOH_SCAN_FREE)] && $::env(DCOH_SCAN_FREE)}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}
# scan_mode bypasses the reset synchronizers and is 0 in every functional use
set_case_analysis 0 [get_ports scan_mode]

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

# host link
set link_in [get_ports lnk_* -filter "direction == input"]
set link_out [get_ports lnk_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 355 $link_in
set_input_delay {*}$clk_outside -min 0 $link_in
set_output_delay {*}$clk_outside -max 355 $link_out
set_output_delay {*}$clk_outside -min 0 $link_out

# L2 fabric
set fabric_in [get_ports l2_* -filter "direction == input"]
set fabric_out [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 445 $fabric_in
set_input_delay {*}$clk_outside -min 0 $fabric_in
set_output_delay {*}$clk_outside -max 445 $fabric_out
set_output_delay {*}$clk_outside -min 0 $fabric_out

# AHB slave, hresetn included
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set_output_delay {*}$hclk_outside -max 1250 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# reset and test ports, a fifth of the period
set clk_test_in [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14]}]
set clk_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set_input_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $clk_test_in
set_input_delay {*}$clk_outside -min 0 $clk_test_in
set_output_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $clk_test_out
set_output_delay {*}$clk_outside -min 0 $clk_test_out
# Chain 15 runs on hclk, and scan_en also reaches the hclk flops and clock gates.
set_input_delay {*}$hclk_outside -max [expr {0.2 * $hclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -max [expr {0.2 * $hclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$hclk_outside -max [expr {0.2 * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]
# Where the flow leaves scan_en free, only its hold is repaired, a check that does not depend on the
# period. Its setup is timed in the shift mode, at the 10 ns period at which the tester switches it.
if {$scan_free} {
  set_false_path -setup -from [get_ports scan_en]
}

# AHB bridge crossing
# The request and acknowledge of the four-phase handshake each enter a two-flop synchronizer, and so does
# the main domain's synchronized reset, which the AHB side keeps as its main-in-reset flag. Their paths
# are bounded by one clk period, so a new level reaches the first stage within the cycle of its
# destination, and hold does not apply between asynchronous clocks.
set sync_first [get_cells -hier *meta* -filter "full_name =~ u_ahb_bridge?*_sync?meta*"]
set sync_data [get_pins -of_objects $sync_first -filter "name == D"]
set_max_delay $clk_period -ignore_clock_latency -to $sync_data
set_false_path -hold -to $sync_data
# Address, write data and read data are held stable from before the request toggles until after the
# acknowledge returns, two synchronizer stages later. One clk period bounds them so they settle before
# the synchronized request or acknowledge loads them. The two clocks have no fixed phase, so none of
# these crossings has a hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# reset inputs
# rst_n and hresetn assert asynchronously and are released through reset synchronizers, so their
# assertion is bounded by one period of their clock and their release is not checked for hold.
# hresetn also sets the hreadyout port flop directly. Its release needs no hold check either, because a
# master starts no transfer before the first hclk edge that sees the pin high, so the flop loads 1 at
# that edge whether or not it has left its set; the reset_ahb bench run checks hreadyout after that edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
