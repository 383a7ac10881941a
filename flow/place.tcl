# Placement

source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $::env(BUILD)/reports
file mkdir $report_dir

# Bar cells
# SLVT is kept for the clock tree, and the kit bars its smallest drives.
set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Keep the clock gates
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]

# Swap in scan flops
# The stages of the reset and crossing synchronizers stay plain and off the chains.
set scan_exclude {(_reset\w*|_sync)\.stage[12]}
source flow/scan_swap.tcl

# Place globally
global_placement -timing_driven -density 0.70

# Add the spare cells
# Only a layout that must take changes in metal alone carries them.
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  source flow/spares.tcl
}

# Stitch the chains by location
source flow/scan_stitch.tcl

# Keep the spare flops from repair
# They are kept only once stitched, and the clock tree step frees them while it builds the tree.
set spare_flops [get_cells -quiet spare_*_flop]
if {[llength $spare_flops]} {
  set_dont_touch $spare_flops
}

# Repair slew and load
estimate_parasitics -placement
repair_design
puts [format "placed timing at ss before repair: wns %.1f ps, tns %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]

# Repair setup and legalize
# Keep 10 ps in hand for the clock tree and the routes to come.
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# Repair what legalization took back
# The repair leaves some paths only just clear of its margin, and legalization can then push one below zero, as it
# did with the derivative's spares. Only a layout with a failing path is repaired again, on the cells of its failing
# paths alone: a whole second repair resized most of the layout and changed the clock tree that followed.
estimate_parasitics -placement
if {[worst_slack -max -corner ss] < 0} {
  puts [format "placed timing at ss after legalization: wns %.1f ps, repaired again" [worst_slack -max -corner ss]]
  repair_timing -setup -setup_margin 0 -few_cells
  detailed_placement
  check_placement
}

# Time at the slow corner
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/place_setup.rpt
report_checks -corner ss -path_delay max -format end -group_path_count 200 > $report_dir/place_endpoints.rpt
puts [format "placed timing at ss: wns %.1f ps, tns %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
report_design_area

# Connect and check the supplies
# Repair added buffers and ties, so every supply pin is joined again before the check.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the placement
write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
