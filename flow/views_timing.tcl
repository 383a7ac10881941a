# Timing of one mode at one corner

source flow/views_setup.tcl
set mode $::env(VIEWS_MODE)
read_spef $views_dir/${top}_$corner.spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst paths
set report $views_dir/reports/timing_${mode}_$corner.rpt
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Mode $mode, corner $corner, parasitics from ${top}_$corner.spef"
close $channel
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Print the worst slacks
set summary [format "%s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set channel [open $report a]
puts $channel "\nSummary: $summary"
close $channel
puts "views: $summary"
