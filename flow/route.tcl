# Routing

set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $::env(BUILD)/reports
file mkdir $report_dir

# Bar cells
set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Route globally
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
puts [format "route: global routes, setup at ss wns %.1f ps tns %.1f ps, hold at ff wns %.1f ps tns %.1f ps" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
  [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
# Repair slew on the scan enable tree
# Both modes hold scan_en by case analysis, which hides its tree from repair, yet the sign-off measures its slew. A
# tree net of lane 0 that reached one far pair of flops came to 337 ps at SS against 320 ps, so the case is lifted
# for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 2
# Hold keeps 5 ps in hand here and on extracted wires, for the block's place in a flat top, and only ends below it are
# repaired. By default the repair also pads ends that meet the margin narrowly, which put some 2,000 delay cells on
# checker and generator paths that extraction then showed 15 ps clear of the limit without them.
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair antennas
# The technology LEF holds no antenna rules, so this is expected to find nothing.
repair_antennas -jumper_only
check_antennas

# Keep M5 off the macro pin columns
# On its own the router drops M5 vias straight onto the register files' M4 pins and pads the M4 towards the
# macro's obstruction, 0.1 um inside the edge, which breaks spacing there. A blockage over each pin column makes
# it reach the pins along M4 from outside. The blockages go once the routes stand.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set margin [expr {round(0.08 * $dbu)}]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK"} continue
    set pin [$iterm getBBox]
    if {![llength $box]} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] \
        [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
    }
  }
  lassign $box x1 y1 x2 y2
  lappend pin_blockages [odb::dbObstruction_create $block $m5 \
    [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
puts "route: M5 kept off [llength $pin_blockages] macro pin columns"

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Repair on extracted wires
# The last few ps that the global routes did not foresee are repaired here, with the pin columns still blocked.
# Hold aims 6 ps past the 5 ps margin, because the sign-off's timing read the macro data inputs up to 4.3 ps worse
# than this session does.
flow_repair_extracted 2 11 "-ext_model_file $platform/rcx_patterns.rules"
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

# Fill the rows
# Plain fillers only, because decap cells added after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Write the routes
# Both are written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def

# Time on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/route_setup.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/route_hold.rpt
puts [format "route: extracted, setup at ss wns %.1f ps tns %.1f ps, hold at ff wns %.1f ps tns %.1f ps" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
  [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
report_design_area
