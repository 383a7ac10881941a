# Clock tree

source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $::env(BUILD)/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Bar cells
# Free the kit's hold delay cells, which the bar on the smallest drives also catches, for the register files' 50 ps of hold.
set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Buffer the inputs that reach logic
# Every input that switches needs a buffer at its pin, and synthesis left a few (resets, APB select, frame starts)
# straight on gates or on the reset synchronizers' first stages. Each gets one here, and the repairs keep the port
# buffers. Inputs into scan flops get their hold cells at the pin instead.
set_opt_config -keep_port_buffers 1
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || $name in {clk pclk}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|SDFH|fake)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer
    puts "cts: buffer on input $name"
  }
}

# Estimate clock wires on M5
# The platform's clock estimate is nearly three times the resistance of the layers that the tree uses.
set_wire_rc -clock -layer M5

# Build both trees
# The skew bound makes the builder balance the gated branches against the free ones. SLVT buffers keep the insertion
# from the corner pin short.
# The macros' clock pins stay on the tree, because this builder clocks them within the registers' skew. Taken off and
# hung on the nearest free-running leaves afterwards, the checker's register files were 130 ps off their registers.
# Free the spare flops for the tree builder
# The builder stops at a dont_touch register, and the spares must be balanced as sinks. They are kept again below.
set spare_flops [get_cells -quiet spare_*_flop]
if {[llength $spare_flops]} {
  unset_dont_touch $spare_flops
}

set clock_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_cells
clock_tree_synthesis -buf_list $clock_cells -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30 -apply_ndr none
set_dont_use $clock_cells
report_cts -out_file $report_dir/cts.rpt

# Keep the spare flops
if {[llength $spare_flops]} {
  set_dont_touch $spare_flops
  puts "cts: [llength $spare_flops] spare flops kept"
}

# Route the trunk on M6 and M7
# The nets from the corner pin that feed only buffers, down to the first branch that reaches a sink, take the upper layers.
set frontier [list [[$block findBTerm clk] getNet]]
set upper {}
while {[llength $frontier] == 1} {
  set net [lindex $frontier 0]
  set frontier {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set frontier {}
      break
    }
    lappend frontier [[$inst findITerm Y] getNet]
  }
  if {[llength $frontier] && ![llength [$net getBTerms]]} {
    lappend upper [$net getName]
  }
}
flow_keep_layers M6-M7 $upper
puts "cts: trunk nets on M6-M7: $upper"

# Time against the tree
# Port budgets count from the mean arrival at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: before repair, setup at ss wns %.1f ps tns %.1f ps, hold at ff wns %.1f ps tns %.1f ps" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
  [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]

# Repair setup, then hold at both corners
# Keep 5 ps of setup and of hold in hand for the routes to come, and repair only the ends that miss it. A 10 ps hold
# margin with the repair's default padding left repaired ends 25 ps clear at the median after routing, and still
# left misses on the global routes.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/cts_setup.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/cts_hold.rpt
report_clock_skew -corner ss > $report_dir/cts_skew.rpt
report_clock_skew -corner ff >> $report_dir/cts_skew.rpt
puts [format "cts: setup at ss wns %.1f ps tns %.1f ps, hold at ff wns %.1f ps tns %.1f ps" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
  [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]

# Count the cells
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts all
  if {[string match clkbuf* [$inst getName]]} {
    dict incr counts clock
  }
  if {[string match HB* $master]} {
    dict incr counts delay
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
  }
}
puts "cts: cells [dict get $counts all], taps [dict get $counts taps], clock buffers [dict get $counts clock],\
  delay cells [expr {[dict exists $counts delay] ? [dict get $counts delay] : 0}], SLVT [dict get $counts slvt]"
report_design_area

# Write the tree
write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
