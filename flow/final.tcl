# Final views

source flow/setup.tcl
set final_dir $::env(BUILD)/final
set report_dir $::env(BUILD)/reports
file mkdir $final_dir $report_dir

# Check the layout
check_placement
puts "final: wiring faults [flow_wiring_faults]"
flow_route_markers $report_dir/final_drc.rpt
set report [open $report_dir/final_drc.rpt]
puts "final: router violations [regexp -all {violation type:} [read $report]]"
close $report

# Write the views
write_def $final_dir/$::env(DESIGN_TOP).def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_*} $final_dir/$::env(DESIGN_TOP).v
