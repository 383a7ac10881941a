# Metal revision ECO

set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $::env(BUILD)/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

proc report_slack {label} {
  puts [format "metal: %s, setup at ss wns %.1f ps tns %.1f ps, hold at ff wns %.1f ps tns %.1f ps" $label \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
}

# Note every cell
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take the spares into use
# The patch reconnects spare pins, new register inputs and moved loads, and lists every net whose pins changed.
global_route -start_incremental
source $::env(METAL_PATCH)
set rerouted 0
foreach name $metal_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: the patch names a net $name that the layout lacks"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "metal: [llength $metal_touched] nets touched, wires of $rerouted destroyed"
global_route -end_incremental

# Keep M5 off the macro pin columns
# The routes of the layout reach the register files' pins along M4, as its own routing step made them do.
set m5 [[$db getTech] findLayer M5]
set margin [expr {round(0.08 * $dbu)}]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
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

# Route the touched nets
detailed_route -output_drc $report_dir/metal_drc.rpt -verbose 1
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

# Check that no cell changed
# A metal-only change adds, removes, moves, resizes and turns no cell, fill included.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] ||
      [dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "metal: cell $name is new or changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "metal: $changed cells new or changed, [llength [$block getInsts]] cells against [dict size $base_cells]"
}
puts "metal: [dict size $base_cells] cells, none added, removed, moved or resized"

# Write the routes
write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def

# Time on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack "extracted"
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/route_setup.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/route_hold.rpt

# Time the new paths
# Every path through a pin of a spare that the patch took, at both corners.
set used {}
foreach name $metal_spares {
  dict set used $name 1
}
set used_pins {}
foreach name [dict keys $used] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend used_pins "$name/[[$iterm getMTerm] getName]"
    }
  }
}
set used_pins [get_pins $used_pins]
report_checks -corner ss -path_delay max -through $used_pins -sort_by_slack -group_path_count 40 \
  -fields {slew capacitance fanout} > $report_dir/metal_setup.rpt
report_checks -corner ff -path_delay min -through $used_pins -sort_by_slack -group_path_count 40 \
  -fields {slew capacitance fanout} > $report_dir/metal_hold.rpt
proc first_slack {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "metal: no slack in $path"
  }
  return $slack
}
puts [format "metal: paths through the %d used spares, setup at ss %s ps, hold at ff %s ps" [dict size $used] \
  [first_slack $report_dir/metal_setup.rpt] [first_slack $report_dir/metal_hold.rpt]]
report_design_area
