# Canopy-TSE functional mode

# Clocks
create_clock -name clk -period 677.9 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan_en and test_mode low, because both are static in mission mode and only the shift mode moves them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Checker inputs
set checker_inputs [get_ports {chk_data* chk_channel* chk_valid* chk_frame_start* chk_cm*}]
set_input_delay {*}$core_clock -max 340 $checker_inputs
set_input_delay {*}$core_clock -min 0 $checker_inputs

# Generator outputs
set generator_outputs [get_ports {gen_data* gen_channel* gen_valid* gen_frame_start* gen_cm*}]
set_output_delay {*}$core_clock -max 300 $generator_outputs
set_output_delay {*}$core_clock -min 0 $generator_outputs

# Frame pulse
set_input_delay {*}$core_clock -max 270 [get_ports frame_pulse]
set_input_delay {*}$core_clock -min 0 [get_ports frame_pulse]

# Multiplexer hold
# Give mux_hold the budget of the multiplexer's own outputs, since the stall revision registers it beside the generator pins.
set_input_delay {*}$core_clock -max 300 [get_ports mux_hold*]
set_input_delay {*}$core_clock -min 0 [get_ports mux_hold*]

# Scan pins
# Give the quiet scan pins the budgets of their domain's functional ports, so that every port stays timed in this mode.
# The last chain holds the pclk registers.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 340 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 300 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 2000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_clock -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_clock -max 2000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_clock -min 0 [get_ports "scan_out\[$apb_chain\]"]

# APB
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets
# The pins are asynchronous and feed only the first stage of each reset synchronizer. Bound them to two core
# periods, so that every input stays timed. The wire to each first stage needs far less.
# Hold is not checked, because an edge may arrive at any time.
set_max_delay 1355.8 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bridge between clk and pclk
# Bound each direction to one core period, so that held address, data and tag settle before the two-flop synchronizer passes the request or acknowledge.
# Hold is not checked, because the two clocks have no phase relation.
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Widen the derate on the register files and the ring to 10%, because their Liberty is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
