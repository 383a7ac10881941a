# Floorplan

source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Sum the areas
# Count each flop at its scan twin's area, because the swap after the floorplan must fit the same outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
set utilization 0.63
set aspect 1.6
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
# Keep the rows fixed at RTL freeze, because a later RTL change may round the derivation above to another outline
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
  set rows $::env(CORE_ROWS)
}
# Take the width from the aspect, which the grid of rows and sites can hold exactly, and let utilization round.
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]

# Make the die
# The side margins are 1.6 times the top and bottom ones, so that the die keeps the core's aspect.
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space {1.08 1.08 1.728 1.728}
source $platform/openRoad/make_tracks.tcl
flow_align_tracks

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, aspect %.4f" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$width / $height}]]

# Find the macros
# Each lane holds one macro of each role, found by master and by the lane's instance name.
set roles {
  gen_rate  {fakeregfile_128x64 {gen.*rate}}
  gen_state {fakeregfile_128x64 {gen.*state}}
  chk_rate  {fakeregfile_128x64 {chk.*rate}}
  chk_state {fakeregfile_128x64 {chk.*state}}
  counters  {fakeregfile_128x64 {count}}
  ring      {fakeram_256x64 {ring}}
}
set found {}
set lane_numbers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {(?:^|\.)u_lane_(\d+)\.(.*)$} $name -> lane rest]} {
    error "macro $name lies outside the lanes"
  }
  lappend lane_numbers $lane
  foreach {role match} $roles {
    lassign $match master pattern
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $rest]} {
      dict lappend found $lane,$role $name
    }
  }
}
set lanes [llength [lsort -unique $lane_numbers]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach role [dict keys $roles] {
    if {![dict exists $found $lane,$role] || [llength [dict get $found $lane,$role]] != 1} {
      error "lane $lane: expected one $role macro, found [expr {[dict exists $found $lane,$role] ? [dict get $found $lane,$role] : {none}}]"
    }
  }
}

proc place_lane_macro {lane role x y orientation} {
  upvar found found core_x core_x core_y core_y
  place_macro -macro_name [dict get $found $lane,$role] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orientation
}

# Place the checker zone
# Each lane band holds the rate macro and the state macro facing each other across the loop, and the counter macro after the compare.
# R0 puts the pins on the west edge and MY on the east edge.
set regfile_height 33.6
set band [expr {$height / $lanes}]
if {$band < $regfile_height + 2.0} {
  error "floorplan: lane bands of [format %.1f $band] um cannot hold the $regfile_height um register files"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set y [expr {$lane * $band + ($band - $regfile_height) / 2}]
  place_lane_macro $lane chk_rate  [expr {0.055 * $width}] $y MY
  place_lane_macro $lane chk_state [expr {0.185 * $width}] $y R0
  place_lane_macro $lane counters  [expr {0.310 * $width}] $y R0
}

# Place the rings
# The rings stand back to back in two columns between the zones, each level with its own lane band. Even lanes
# take the west column, facing the checker, and odd lanes the east column, facing the generator zone's channel.
# With three lanes the west column holds lanes 0 and 2 and the east column lane 1.
set ring_width 16.72
set ring_height 42.0
set ring_x [expr {0.420 * $width}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set side [expr {$lane % 2}]
  set y [expr {min($lane * $band, $height - $ring_height - 0.5)}]
  place_lane_macro $lane ring [expr {$ring_x + $side * $ring_width}] $y [expr {$side ? "MY" : "R0"}]
}

# Place the generator zone
# One column for each lane runs to the south edge, lane 0 at the west, each with its state and rate macros stacked
# on its east side, pins facing the column.
set generator_x [expr {$ring_x + 2 * $ring_width}]
set column [expr {($width - $generator_x) / $lanes}]
set regfile_width 8.36
set stack_y [expr {0.22 * $height}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$generator_x + ($lane + 1) * $column - $regfile_width - 1.5}]
  place_lane_macro $lane gen_state $x $stack_y R0
  place_lane_macro $lane gen_rate $x [expr {$stack_y + $regfile_height + 2.0}] R0
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep the pin edges open
# A soft blockage in front of each pin edge keeps global placement out, so that the router has room for the macro's pins.
set strip 4.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - round($strip * $dbu)}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + round($strip * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Cut rows and place taps
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Place the clock pin
# The clock arrives at the northeast corner, on the north edge.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width - 3.0}] $die_height] -force_to_die_boundary

# Group pins by edge
proc bus_bits {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc span {low high} {
  format "%.3f-%.3f" $low $high
}
set margin_x 1.728
set margin_y 1.08
for {set lane 0} {$lane < $lanes} {incr lane} {
  set generator_pins [concat \
    [bus_bits gen_data [expr {$lane * 128}] 128] [bus_bits gen_channel [expr {$lane * 7}] 7] \
    [bus_bits gen_valid $lane 1] [bus_bits gen_frame_start $lane 1] [bus_bits gen_cm [expr {$lane * 16}] 16] \
    [bus_bits mux_hold $lane 1]]
  set low [expr {$margin_x + $generator_x + $lane * $column}]
  set_io_pin_constraint -pin_names $generator_pins -region bottom:[span $low [expr {$low + $column}]]

  set checker_pins [concat \
    [bus_bits chk_data [expr {$lane * 128}] 128] [bus_bits chk_channel [expr {$lane * 7}] 7] \
    [bus_bits chk_valid $lane 1] [bus_bits chk_frame_start $lane 1] [bus_bits chk_cm [expr {$lane * 16}] 16]]
  set low [expr {$margin_y + $lane * $band}]
  set_io_pin_constraint -pin_names $checker_pins -region left:[span $low [expr {$low + $band}]]
}
set north_pins [concat [bus_bits apb_addr 0 16] apb_sel apb_enable apb_write [bus_bits apb_wdata 0 32] \
  [bus_bits apb_rdata 0 32] apb_ready apb_slverr frame_pulse pclk presetn rst_n]
set_io_pin_constraint -pin_names $north_pins -region top:[span [expr {$margin_x + $generator_x}] [expr {$die_width - 8.0}]]
set scan_chains [expr {2 * $lanes + 2}]
set east_pins [concat scan_en test_mode [bus_bits scan_in 0 $scan_chains] [bus_bits scan_out 0 $scan_chains]]
set_io_pin_constraint -pin_names $east_pins -region right:[span [expr {$margin_y + 0.72 * $height}] [expr {$margin_y + 0.95 * $height}]]
place_pins -hor_layers M4 -ver_layers M5

# Write the floorplan
write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
