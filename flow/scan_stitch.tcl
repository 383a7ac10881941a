# Scan chain stitching

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Follow a clock pin back to its port, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Sort scan flops into chains
# Each lane gets two chains, split at the lane's median x, then the other clk registers get one and the pclk registers the last.
set members {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set name [$inst getName]
  if {$port eq "pclk"} {
    dict lappend members apb [list $inst $x $y]
  } elseif {$port ne "clk"} {
    error "scan flop $name is clocked from '$port'"
  } elseif {[string match spare_* $name]} {
    lappend spare_flops [list $inst $x $y]
  } elseif {[regexp {(?:^|\.)u_lane_(\d+)\.} $name -> lane]} {
    dict lappend members lane$lane [list $inst $x $y]
  } else {
    dict lappend members core [list $inst $x $y]
  }
}
set chains {}
set lanes [llength [lsearch -all -glob [dict keys $members] lane*]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set flops [lsort -integer -index 1 [dict get $members lane$lane]]
  set half [expr {[llength $flops] / 2}]
  lappend chains [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]
}
lappend chains [dict get $members core] [dict get $members apb]

# Add the clk spare flops
# Each joins the clk chain that holds the register nearest to it. The pclk spares are already on the APB chain.
foreach spare $spare_flops {
  set nearest {}
  set best inf
  for {set index 0} {$index < [llength $chains] - 1} {incr index} {
    foreach flop [lindex $chains $index] {
      set gap [expr {abs([lindex $flop 1] - [lindex $spare 1]) + abs([lindex $flop 2] - [lindex $spare 2])}]
      if {$gap < $best} {
        set best $gap
        set nearest $index
      }
    }
  }
  lset chains $nearest [concat [lindex $chains $nearest] [list $spare]]
}

# Order each chain by location
# Walk columns of 10 um, up one column and down the next. The chain runs west through its lower half and back east
# through its upper half, so that both ends lie on the side of the scan pins.
proc snake {flops step} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $step}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}
proc loop_order {flops step} {
  set by_height [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_height] / 2}]
  concat [lreverse [snake [lrange $by_height 0 [expr {$half - 1}]] $step]] [snake [lrange $by_height $half end] $step]
}

# Order each chain by clock gate, then by location
# A hop between the registers of two clock gates meets a capture clock some 15 ps later than its launch, and each
# such hop needed hold cells. Each gate's registers are therefore snaked as one group, and the groups follow the
# loop order of their centres, so that a chain changes gate only between groups.
proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}
proc gate_order {flops step} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set count [llength $members]
    lappend centres [list $net [expr {$x / $count}] [expr {$y / $count}]]
  }
  set order {}
  foreach centre [loop_order $centres $step] {
    set group [snake [dict get $groups [lindex $centre 0]] $step]
    if {[llength $order] && [distance [lindex $order end] [lindex $group end]] < [distance [lindex $order end] [lindex $group 0]]} {
      set group [lreverse $group]
    }
    lappend order {*}$group
  }
  return $order
}

# Net of an output pin, made if missing
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Net of a port, made if missing
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch
set index 0
foreach chain $chains {
  set flops [gate_order $chain [expr {10 * $dbu}]]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # Drive scan_out from the last flop
  # The RTL ties scan_out low behind a port buffer, so the buffer's input moves to the chain and the tie goes once unloaded.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$out_net getFirstOutput]
  set buffer_input [[$driver getInst] findITerm A]
  if {$buffer_input ne "NULL"} {
    set tie_net [$buffer_input getNet]
    $buffer_input connect $previous
  } else {
    set tie_net $out_net
    $driver disconnect
    [$block findBTerm "scan_out\[$index\]"] connect $previous
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
  }
  set gates [llength [lsort -unique [lmap flop $flops {[[lindex $flop 0] findITerm CLK] getNet}]]]
  puts "scan chain $index: [llength $flops] flops under $gates clock nets"
  incr index
}
