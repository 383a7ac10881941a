# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Group contents
# One scan flop and the small gates that the control logic uses most, at their smallest drive outside the bars.
# A later change that needs an enable mux takes an AO22 and an inverter, because the kit has no mux cell.
set spare_gates {
  inv   INVx1_ASAP7_75t_R  2
  buf   BUFx2_ASAP7_75t_R  2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R 2
  and2  AND2x2_ASAP7_75t_R 1
  or2   OR2x2_ASAP7_75t_R 1
  ao21  AO21x1_ASAP7_75t_R 1
  oa21  OA21x2_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R 1
  ao32  AO32x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R

# Size a group
set group_width 0
foreach {kind master count} $spare_gates {
  incr group_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
incr group_width [expr {[[$db findMaster $spare_flop] getWidth] + [[$db findMaster $spare_tie] getWidth]}]

# Collect the free row spans
# Rows stop at the macros' halos. The soft blockages in front of the macros' pin edges are cut out as well, so that
# no group stands where the router needs room for the macro pins.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area bx1 by1 bx2 by2
    if {$by2 <= [$box yMin] || $by1 >= [$box yMax]} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece x1 x2
      if {$bx2 <= $x1 || $bx1 >= $x2} {
        lappend cut $piece
        continue
      }
      if {$bx1 > $x1} {
        lappend cut [list $x1 $bx1]
      }
      if {$bx2 < $x2} {
        lappend cut [list $bx2 $x2]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x1 x2
    if {$x2 - $x1 >= $group_width} {
      lappend spans [list [$box yMin] $x1 $x2 [$row getOrient]]
    }
  }
}

# Find the APB block
# It is the box that holds the middle 96% of the pclk registers in x and in y after global placement.
set pclk_nets [list [[$block findBTerm pclk] getNet]]
set apb_x {}
set apb_y {}
while {[llength $pclk_nets]} {
  set net [lindex $pclk_nets 0]
  set pclk_nets [lrange $pclk_nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pclk_nets [[$inst findITerm GCLK] getNet]
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      lassign [$inst getLocation] x y
      lappend apb_x $x
      lappend apb_y $y
    }
  }
}
proc middle_range {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  list [lindex $sorted [expr {int(0.02 * $count)}]] [lindex $sorted [expr {int(0.98 * $count)}]]
}
lassign [middle_range $apb_x] apb_x1 apb_x2
lassign [middle_range $apb_y] apb_y1 apb_y2
puts [format "spares: APB block %.1f-%.1f x %.1f-%.1f um" [expr {$apb_x1 / double($dbu)}] [expr {$apb_x2 / double($dbu)}] \
  [expr {$apb_y1 / double($dbu)}] [expr {$apb_y2 / double($dbu)}]]

# Place the groups on a regular grid
# Each group goes to the free row span nearest its grid point.
lassign [split $::env(SPARE_GRID) x] columns rows
set core [$block getCoreArea]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set site [[lindex [$block getRows] 0] getSpacing]
set tie_low [$db findMaster $spare_tie]
set scan_enable [[$block findBTerm scan_en] getNet]
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set gates 0
set flops {}
set farthest 0

# Find the grid point nearest the APB block's centre
# A narrow APB block can fall between the grid points, as it did at 10 um wide, and that group then takes the
# pclk flop, so that the APB chain always holds a spare flop.
set apb_centre_x [expr {($apb_x1 + $apb_x2) / 2.0}]
set apb_centre_y [expr {($apb_y1 + $apb_y2) / 2.0}]
set apb_nearest {}
set apb_nearest_distance inf
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set distance [expr {hypot([$core xMin] + ($column + 0.5) * $pitch_x - $apb_centre_x, \
      [$core yMin] + ($row + 0.5) * $pitch_y - $apb_centre_y)}]
    if {$distance < $apb_nearest_distance} {
      set apb_nearest_distance $distance
      set apb_nearest [list $column $row]
    }
  }
}

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set point_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set point_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]

    # Pick the nearest span
    set best {}
    set best_distance inf
    foreach span $spans {
      lassign $span y x1 x2 orient
      set x [expr {min(max($point_x - $group_width / 2.0, $x1), $x2 - $group_width)}]
      set distance [expr {hypot($x + $group_width / 2.0 - $point_x, $y - $point_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list [expr {$x1 + (int($x - $x1) / $site) * $site}] $y $orient]
      }
    }
    lassign $best x y orient
    set farthest [expr {max($farthest, $best_distance)}]

    # Create the tie and the gates
    set prefix "spare_${column}_${row}"
    set tie [odb::dbInst_create $block $tie_low ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master count} $spare_gates {
      for {set index 0} {$index < $count} {incr index} {
        set gate [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend members $gate
        incr gates
      }
    }

    # Create the flop
    # Groups in the APB block, and the one nearest its centre, take a pclk flop for the APB chain, and all others a
    # clk flop.
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_flop]
    set in_apb [expr {($point_x >= $apb_x1 && $point_x <= $apb_x2 && $point_y >= $apb_y1 && $point_y <= $apb_y2) ||
      [list $column $row] eq $apb_nearest}]
    [$flop findITerm CLK] connect [expr {$in_apb ? $pclk_net : $clk_net}]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    lappend members $flop
    lappend flops $flop

    # Place the group in one row
    foreach member $members {
      $member setOrient $orient
      $member setLocation $x $y
      $member setPlacementStatus PLACED
      incr x [[$member getMaster] getWidth]
    }
    set_dont_touch [get_cells [lmap member [lrange $members 0 end-1] {$member getName}]]
    set_dont_touch [get_nets ${prefix}_low]
  }
}
set pclk_flops [llength [lmap flop $flops {expr {[[[$flop findITerm CLK] getNet] getName] eq [$pclk_net getName] ? 1 : [continue]}}]]
puts [format "spares: %d groups on a %dx%d grid, %d gates, %d flops (%d on pclk), group width %.3f um, farthest %.1f um from its grid point" \
  [expr {$columns * $rows}] $columns $rows $gates [llength $flops] $pclk_flops [expr {$group_width / double($dbu)}] \
  [expr {$farthest / $dbu}]]
