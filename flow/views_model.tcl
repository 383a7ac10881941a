# Timing model of one mode at one corner

source flow/views_setup.tcl
set mode $::env(VIEWS_MODE)
read_spef $views_dir/${top}_$corner.spef

# Read the mode without its port drivers
# The model must leave the driver to the parent, or every arc from the clock port carries the cell's delay.
# The mode's own SDC is read with set_driving_cell turned into a no-op for the length of the read.
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Check the clock ports
# The clock path of the worst path in each group starts at its port, which must show no drive delay or slew.
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  with_output_to_variable text {
    report_checks -path_delay min -path_group [get_name $clock] -format full_clock_expanded -fields slew
  }
  if {![regexp -line "(\\S+)\\s+(\\S+)\\s+\\S+ \[\\^v\] [string map {[ \\[ ] \\]} $port] \\(in\\)" $text -> slew delay]} {
    error "views: no clock path from port $port in mode $mode"
  }
  if {$slew != 0 || $delay != 0} {
    error "views: clock port $port has a driver in mode $mode, slew $slew ps, delay $delay ps"
  }
  puts "views: $mode $corner clock port $port undriven, slew $slew ps, delay $delay ps"
}

# Print the slacks without drivers
# The ports' minimum delays of 0 rely on a driver ahead of them, so hold into the block can fail here and pass in the flow.
puts [format "views: %s %s undriven, setup wns %.1f ps, hold wns %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the model
set library ${top}_${mode}_$corner
write_timing_model -corner $corner -library_name $library -cell_name $top $views_dir/$library.lib
puts "views: model $library.lib, [file size $views_dir/$library.lib] bytes"
