# Abstract of the routed layout

source flow/views_setup.tcl
set block [ord::get_db_block]
set lef $views_dir/$top.lef

# Write the abstract
# Every layer that holds metal is blocked over the whole die.
write_abstract_lef -bloat_occupied_layers $lef.full

# Keep the obstructions on the metal below M9
# M9 holds nothing but the supply straps, which are the block's supply pins, so the parent may run its own M9
# over them. The implant layers are dropped, since no router reads them.
set obstructed {M1 M2 M3 M4 M5 M6 M7 M8}
set source [open $lef.full]
set target [open $lef w]
set in_obs 0
set keep 1
while {[gets $source line] >= 0} {
  if {$line eq "  OBS"} {
    set in_obs 1
  } elseif {$in_obs && $line eq "  END"} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer in $obstructed}]
  }
  if {!$in_obs || $keep} {
    puts $target $line
  }
}
close $source
close $target
file delete $lef.full

# Count the pins by edge and layer
# Every signal pin must touch the die's edge, and the supplies must have pins on M9.
set die [$block getDieArea]
set counts {}
set supply {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply [$bterm getName] $layer 1
        continue
      }
      if {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        error "views: pin [$bterm getName] on $layer does not reach the die's edge"
      }
      dict incr counts "$edge $layer"
    }
  }
}
dict for {key count} $counts {
  puts "views: abstract $count pins on the [lindex $key 0] edge on [lindex $key 1]"
}
dict for {net layers} $supply {
  if {"M9" ni [dict keys $layers]} {
    error "views: supply $net has no pin on M9"
  }
  puts "views: abstract supply $net pins on [join [lsort [dict keys $layers]] {, }]"
}
