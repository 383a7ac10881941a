# Stall revision ECO

set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $::env(BUILD)/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set started [clock seconds]

# Bar cells
set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set_wire_rc -clock -layer M5

proc report_slack {label} {
  puts [format "eco: %s, setup at ss wns %.1f ps tns %.1f ps, hold at ff wns %.1f ps tns %.1f ps" $label \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
}

# Time the base
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack "base, extracted"

# Note every base cell
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Read the patch
source $::env(ECO_PATCH)
puts "eco: patch of [llength $eco_registers] registers, [llength $eco_cells] gates, [llength $eco_reconnect] pins"

remove_fillers
global_route -start_incremental

# Net of a signal of the patch
# A base signal is found by the first of its drivers that the layout still holds, because repair may have removed some.
set new_nets {}
proc signal_net {signal} {
  global block new_nets
  lassign $signal kind what
  if {$kind eq "new"} {
    if {![dict exists $new_nets $what]} {
      dict set new_nets $what [odb::dbNet_create $block $what]
    }
    return [dict get $new_nets $what]
  }
  foreach driver $what {
    lassign $driver name pin
    if {$name eq "port"} {
      set bterm [$block findBTerm $pin]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $pin]
        $bterm connect $net
      }
      return $net
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_$pin"]
      $iterm connect $net
    }
    return $net
  }
  error "eco: no driver of $what left in the layout"
}

# Move a pin to a net
# The clock gates are kept from repair, so their flag is cleared for the move and set again.
set touched {}
proc attach {iterm net} {
  global touched
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  $inst setDoNotTouch $kept
  return $old
}

# Add the gates of the new cones
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set new_insts $name $inst
  foreach {pin signal} $pins {
    attach [$inst findITerm $pin] [signal_net $signal]
  }
}

# Add the new registers as scan flops on a clock leaf
# Each takes the nearest buffer output of the tree from its clock's source, so that the tree stays as it was built.
proc clock_source {net} {
  global block
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set clock_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks} {
    dict lappend clock_leaves [clock_source $net] $net
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# Place each new cell among the pins that it connects
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach register $eco_registers {
  lassign $register name master pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict set new_insts $name $inst
  lappend new_flops $inst
  foreach {pin signal} $pins {
    if {[lindex $signal 0] eq "clock"} {
      dict set clock_of $name [list {*}[lindex $signal 1 0]]
      continue
    }
    attach [$inst findITerm $pin] [signal_net $signal]
  }
}

# Reconnect the changed endpoints
set loose {}
foreach endpoint $eco_reconnect {
  lassign $endpoint name pin signal
  set net [signal_net $signal]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend loose [attach [[$driver getInst] findITerm A] $net]
    } else {
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
      lappend loose $old
    }
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: endpoint $name is missing from the layout"
  }
  lappend loose [attach [$inst findITerm $pin] $net]
}

# Sweep the gates that drive nothing now
# Registers, macros, clock gates and the clock tree stay, even when unloaded.
proc unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
set loose [lmap net $loose {expr {$net eq "NULL" ? [continue] : [$net getName]}}]
set removed 0
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![unloaded $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [$inst isDoNotTouch]} continue
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
    dict set touched [$other getName] 1
    if {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach other [lsort -unique [concat $net $inputs]] {
    if {[unloaded $other] && [$other getFirstOutput] eq "NULL" && ![llength [$other getITerms]]} {
      dict unset touched [$other getName]
      odb::dbNet_destroy $other
    } else {
      lappend loose [$other getName]
    }
  }
}
puts "eco: swept $removed dead gates"

# Find a place for every new cell
# Cells next to the base take the centre of their pins, and the rest follow in a few rounds.
for {set round 0} {$round < 6} {incr round} {
  dict for {name inst} $new_insts {
    set centre [pin_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
dict for {name inst} $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: no place found for $name"
  }
}

# Clock each new flop, and each register that changes clock, from the nearest leaf of its source
proc clock_leaf {inst source} {
  global clock_leaves dbu touched
  if {![dict exists $clock_leaves $source]} {
    error "eco: no clock leaf from $source for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach net [dict get $clock_leaves $source] {
    set span [distance [[$net getFirstOutput] getInst] $x $y]
    if {![llength $best] || $span < [lindex $best 1]} {
      set best [list $net $span]
    }
  }
  set leaf [lindex $best 0]
  attach [$inst findITerm CLK] $leaf
  puts "eco: [$inst getName] clocked from [$leaf getName], [format %.1f [expr {[lindex $best 1] / double($dbu)}]] um from its buffer"
}
foreach inst $new_flops {
  clock_leaf $inst [dict get $clock_of [$inst getName]]
}
foreach move $eco_clocks {
  lassign $move name pin signal
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is missing from the layout"
  }
  clock_leaf $inst [list {*}[lindex $signal 1 0]]
}

# Stitch each new flop after its nearest neighbour of the same lane
# The neighbour's successor on the chain then follows the new flop, and the chain keeps its split by location.
foreach inst $new_flops {
  set name [$inst getName]
  regexp {(?:^|\.)u_lane_(\d+)\.} $name -> lane
  lassign [$inst getLocation] x y
  set best {}
  foreach other [$block getInsts] {
    if {[dict exists $new_insts [$other getName]] || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {![regexp "(?:^|\\.)u_lane_${lane}\\." [$other getName]]} continue
    set span [distance $other $x $y]
    if {[llength $best] && $span >= [lindex $best 1]} continue
    set successors {}
    foreach iterm [[[$other findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend successors $iterm
      }
    }
    if {[llength $successors] == 1} {
      set best [list $other $span [lindex $successors 0]]
    }
  }
  lassign $best neighbour span successor
  set chain_net [[$neighbour findITerm QN] getNet]
  attach [$inst findITerm SI] $chain_net
  attach $successor [[$inst findITerm QN] getNet]
  attach [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
  puts "eco: $name stitched after [$neighbour getName], ahead of [[$successor getInst] getName]"
}

# Buffer the inputs that the patch makes read
# An input that reaches logic needs a buffer at its pin, as the base's tree stage gives every such input. The
# multiplexer hold is unread in the base and reaches the new hold registers through gates here.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $touched [$net getName]]} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|SDFH|fake)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  if {[$buffer getPlacementStatus] eq "NONE"} {
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  dict set new_insts [$buffer getName] $buffer
  dict set touched [[$bterm getNet] getName] 1
  dict set touched [[[$buffer findITerm Y] getNet] getName] 1
  puts "eco: buffer [$buffer getName] on input [$bterm getName]"
}

# Note the cells of the clock tree
# They drive a clock net, and the sign-off holds them where the base put them.
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" && [dict exists $base_cells [$inst getName]]} {
      lappend clock_cells [$inst getName]
      break
    }
  }
}
proc check_clock_cells {step} {
  global block base_cells clock_cells
  set changed {}
  foreach name $clock_cells {
    set inst [$block findInst $name]
    lassign [dict get $base_cells $name] master x y
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
      lappend changed $name
    }
  }
  puts "eco: [llength $clock_cells] clock tree cells, [llength $changed] changed after $step"
  if {[llength $changed]} {
    error "eco: clock tree cells changed after $step: [lrange $changed 0 9]"
  }
}

# Lock the unchanged cells around legalization
# A cell of the clock tree stays locked whatever happened to it, because the sign-off holds its place.
proc legalize {} {
  global block base_cells clock_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName] && $name ni $clock_cells} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
check_clock_cells "the edits"
legalize
check_clock_cells "legalization"

# Note the place and master of every cell
proc note_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Route the nets again
# Every net of a cell that is new, moved or resized since the reference is touched. With scope all, every signal
# net loses its wires and is routed anew, globally and in detail, and so is every touched clock net: between the
# base's wires the new ones do not fit at the macros' pin columns, and a route of every signal net takes about a
# minute. With scope touched, only the touched nets are routed again, for the few cells of a last repair, so that
# the other nets keep the routes that were timed. M5 stays off the register files' pin columns while the router
# works, as in the base's routing.
proc reroute {scope reference} {
  global block touched report_dir
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name]} {
      lassign [dict get $reference $name] master x y
      if {[list $x $y] eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {($scope ne "all" || [$net getSigType] eq "CLOCK") && ![dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set touched {}
  puts "eco: wires of $rerouted nets destroyed"
  global_route -end_incremental
  if {$scope eq "all"} {
    global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose
  }

  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set m5 [[[ord::get_db] getTech] findLayer M5]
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
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  foreach blockage $pin_blockages {
    odb::dbObstruction_destroy $blockage
  }
}
reroute all $base_cells

# Time the patch on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack "patched, extracted"

# Repair setup and hold on extracted wires
# The margins are those of the base's routing. Cell moves and the last-gasp steps stay off, because they may shift
# the clock tree, and no cell is made smaller, because that gives away the slack of paths that the patch never
# touched. Hold is padded only where it misses, or the repair pads thousands of ends that already meet it.
# A repaired net can route longer than the repair estimated, so the round repeats while the extracted wires miss.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 2 -skip_cell_moves -skip_size_down -skip_last_gasp
  repair_timing -hold -hold_margin 5 -hold_missed_only
  check_clock_cells "repair in round $round"
  legalize
  check_clock_cells "legalization in round $round"
  reroute all $base_cells
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_slack "repaired in round $round, extracted"
  if {[worst_slack -max -corner ss] >= 0 && [worst_slack -min -corner ff] >= 0} break
}

# Repair slew on extracted wires
# The new routes of untouched nets can be longer than the base's: one checker net went from 167 ps to 336 ps of
# slew at SS, against a limit of 320 ps. Its few repairs are routed alone, and the scan enable's case is lifted for
# the repair, as in the base.
for {set pass 1} {$pass <= 4} {incr pass} {
  set slew_misses [sta::max_slew_violation_count]
  puts "eco: $slew_misses pins over their slew limit"
  if {$slew_misses == 0 || $pass == 4} break
  set before [note_cells]
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  check_clock_cells "slew repair in pass $pass"
  legalize
  check_clock_cells "legalization in slew pass $pass"
  reroute touched $before
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_slack "slew repaired in pass $pass, extracted"
}

# Count the change
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] was x y
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
  if {$was ne $master} {
    incr resized
  }
}
set removed 0
dict for {name cell} $base_cells {
  if {![string match FILLER* [lindex $cell 0]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: cells added $added, moved $moved, resized $resized, removed $removed"

# Fill the rows
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Write the ECO
write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def

# Time on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/eco_setup.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/eco_hold.rpt
report_slack "extracted"
puts "eco: [expr {[clock seconds] - $started}] s"
