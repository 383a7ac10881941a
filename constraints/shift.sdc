# Canopy-TSE scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan_en and test_mode high for the whole shift, which also holds every reset synchronizer's output inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Scan chains
# The last chain holds the pclk registers, and the others shift on clk.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 3000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_clock -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_clock -max 3000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_clock -min 0 [get_ports "scan_out\[$apb_chain\]"]

# Checker inputs
set checker_inputs [get_ports {chk_data* chk_channel* chk_valid* chk_frame_start* chk_cm*}]
set_input_delay {*}$core_clock -max 340 $checker_inputs
set_input_delay {*}$core_clock -min 0 $checker_inputs

# Generator outputs
set generator_outputs [get_ports {gen_data* gen_channel* gen_valid* gen_frame_start* gen_cm*}]
set_output_delay {*}$core_clock -max 300 $generator_outputs
set_output_delay {*}$core_clock -min 0 $generator_outputs

# Frame pulse and multiplexer hold
set_input_delay {*}$core_clock -max 270 [get_ports frame_pulse]
set_input_delay {*}$core_clock -min 0 [get_ports frame_pulse]
set_input_delay {*}$core_clock -max 300 [get_ports mux_hold*]
set_input_delay {*}$core_clock -min 0 [get_ports mux_hold*]

# APB
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets
# The pins feed only the synchronizers' first stages, whose outputs test_mode holds inactive. Bound them to one shift
# period, so that every input stays timed. Hold is not checked, because an edge may arrive at any time.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bridge between clk and pclk
# Bound each direction to one shift period and drop hold, because the functional crossings stay asynchronous in shift and no chain crosses them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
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
