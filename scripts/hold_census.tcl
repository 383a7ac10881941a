# Hold cell census

# Load the routed layout
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set report_dir $::env(BUILD)/reports
file mkdir $report_dir
set uncertainty 8.0
set cts_margin 10

# Pick a rank of a list, blanks left out
proc rank {values share} {
  set sorted [lsort -real [lsearch -all -inline -not -exact $values ""]]
  set count [llength $sorted]
  if {!$count} {
    return ""
  }
  lindex $sorted [expr {min($count - 1, int($share * $count))}]
}

# Print a figure or a dash
proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

# Collect the hold cells
# Repair names its hold buffers holdN. Those already in the tree stage's DEF came from the repair there, the rest
# from the repairs of the routing stage.
set cts_def [file join [file dirname $::env(FLOW_INPUT)] cts.def]
if {[info exists ::env(HOLD_CTS_DEF)]} {
  set cts_def $::env(HOLD_CTS_DEF)
}
set from_cts {}
if {[file exists $cts_def]} {
  set channel [open $cts_def]
  set text [read $channel]
  close $channel
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text $first]
  foreach {match name} [regexp -all -inline {\n\s*- (hold\d+) } [string range $text $first $last]] {
    dict set from_cts $name 1
  }
  unset text
  puts "hold census: [dict size $from_cts] hold cells in $cts_def"
} else {
  puts "hold census: no $cts_def, so the stage of each cell is not told"
}

set hold_cells {}
set setup_delay_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^hold\d+$} $name]} {
    set stage route
    if {![dict size $from_cts]} {
      set stage "-"
    } elseif {[dict exists $from_cts $name]} {
      set stage cts
    }
    dict set hold_cells $name [dict create inst $inst stage $stage \
      area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  } elseif {[string match HB* [$master getName]]} {
    incr setup_delay_cells
  }
}
puts "hold census: [dict size $hold_cells] hold cells, $setup_delay_cells other delay cells (named by setup repair)"

# Follow a net forward through buffers and delay cells to its sink pins
proc buffer_like {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_like $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[sinks $next]
      }
    } else {
      lappend found [$iterm getName /]
    }
  }
  return $found
}

# Early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Clock pin of a startpoint's instance
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] in {CLK rclk clk}} {
      return $other
    }
  }
  return {}
}

# Break a hold path into its parts, in ps
# Skew is the capture clock's late arrival less the launch clock's early one and the reconvergence credit, so that
# slack = data - skew - library hold - uncertainty. The delay of a hold cell counts the wire into it.
proc path_parts {end scene} {
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set points [get_property $end points]
  if {[string first / $start_name] < 0} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set times [clock_arrival [clock_pin_of $start] $scene]
    set launch [expr {[llength $times] ? [lindex $times 0] : 0.0}]
  }
  set cells {}
  set cell_delay 0.0
  set previous ""
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold\d+)/Y$} $pin_name -> cell] && $previous ne ""} {
      set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
      lappend cells $cell
    }
    if {![string match hold*/A $pin_name]} {
      set previous_arrival $arrival
    }
    set previous $pin_name
  }
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set crpr [expr {[$end check_crpr] * 1e12}]
  set data [expr {[get_property $end arrival] - $launch}]
  set end_pin [get_property $end endpoint]
  set end_name [get_full_name $end_pin]
  set end_master ""
  if {[string first / $end_name] >= 0} {
    set end_master [get_property [get_cells -of_objects $end_pin] ref_name]
  }
  dict create start $start_name end $end_name end_master $end_master end_pin $end_pin \
    launch $launch capture $capture crpr $crpr skew [expr {$capture - $launch + $crpr}] \
    data $data bare [expr {$data - $cell_delay}] cell_delay $cell_delay cells $cells \
    hold [expr {[$end margin] * 1e12}] slack [get_property $end slack]
}

# Worst early path through a pin at one corner
proc worst_through {pin scene} {
  set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack -scenes $scene]
  lindex $ends 0
}

# Class of a protected path
proc unit_of {name} {
  switch -regexp -- $name {
    {\.u_calendar\.} { return calendars }
    {\.u_gen\.} { return generator }
    {\.u_chk\.} { return checker }
    {\.u_regs\.} { return "lane registers" }
    {^u_regfile\.} { return APB }
    {^u_bridge\.} { return bridge }
    default { return core }
  }
}
proc macro_role {name} {
  switch -regexp -- $name {
    {\.u_gen\.u_rate\.} { return "generator rate" }
    {\.u_gen\.u_state\.} { return "generator state" }
    {\.u_chk\.u_rate\.} { return "checker rate" }
    {\.u_chk\.u_state\.} { return "checker state" }
    {\.u_counter\.} { return "error counter" }
    {\.u_ring\.} { return ring }
    default { return other }
  }
}
proc pin_kind {pin} {
  switch -regexp -- $pin {
    {addr} { return address }
    {(wdata|wd_in|wmask)} { return data }
    default { return enable }
  }
}
proc path_class {start end master} {
  set end_pin [file tail $end]
  set end_inst [file dirname $end]
  if {$master eq ""} {
    return "port: output"
  }
  if {[string match fake* $master]} {
    return "macro: [macro_role $end_inst] [pin_kind $end_pin]"
  }
  if {$end_pin eq "SI"} {
    return "scan shift"
  }
  if {[string first / $start] < 0} {
    return "port: input"
  }
  if {[regexp {^u_(core|apb)_reset} $start]} {
    return "reset"
  }
  if {[string match ICG* $master]} {
    return "clock gate: [unit_of $end_inst]"
  }
  return "logic: [unit_of $end_inst]"
}

# Time the placement estimate first
# The tree stage repaired on this estimate, so its slacks against the extracted ones show what the repair margin
# had to cover.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated {}
dict for {name cell} $hold_cells {
  set end [worst_through [get_pins $name/Y] ff]
  if {$end ne ""} {
    dict set estimated $name [get_property $end slack]
  }
}
puts [format "hold census: placement estimate, hold at ff wns %.1f ps" [worst_slack -min -corner ff]]

# Extract as the routing stage does
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "hold census: extracted, hold at ff wns %.1f ps, at ss %.1f ps" \
  [worst_slack -min -corner ff] [worst_slack -min -corner ss]]

# Find what each hold cell protects
# The endpoint of a cell is that of the worst early path through it, at the fast corner. Its sinks are the pins
# that its output reaches through buffers and delay cells.
set paths {}
set progress 0
dict for {name cell} $hold_cells {
  set sink_pins [lsort -unique [sinks [[[dict get $cell inst] findITerm Y] getNet]]]
  dict set hold_cells $name sinks $sink_pins
  set end [worst_through [get_pins $name/Y] ff]
  if {$end eq ""} {
    dict set hold_cells $name class "unconstrained"
    continue
  }
  set parts [path_parts $end ff]
  set key [dict get $parts end]
  dict set hold_cells $name endpoint $key
  dict set hold_cells $name class [path_class [dict get $parts start] $key [dict get $parts end_master]]
  if {![dict exists $paths $key]} {
    set slow [worst_through [get_pins $name/Y] ss]
    set slow_parts {slack "" cell_delay 0.0}
    if {$slow ne ""} {
      set slow_parts [path_parts $slow ss]
    }
    dict set parts slow_slack [dict get $slow_parts slack]
    dict set parts slow_cell_delay [dict get $slow_parts cell_delay]
    set late [lindex [find_timing_paths -to [dict get $parts end_pin] -path_delay max -group_path_count 1 \
      -endpoint_path_count 1 -scenes ss] 0]
    dict set parts setup [expr {$late eq "" ? "" : [get_property $late slack]}]
    dict set parts class [dict get $hold_cells $name class]
    dict set parts members {}
    dict set paths $key $parts
  }
  dict with paths $key {
    lappend members $name
  }
  if {[incr progress] % 1000 == 0} {
    puts "hold census: $progress cells traced"
  }
}
puts "hold census: [dict size $paths] endpoints protected"

# Check the endpoints against the sinks
# Escapes in the database's names are dropped to compare them with the timer's.
set direct 0
set several 0
dict for {name cell} $hold_cells {
  set sink_names [lmap sink [dict get $cell sinks] {string map {\\ ""} $sink}]
  if {[llength $sink_names] > 1} {
    incr several
  }
  if {[dict exists $cell endpoint] && [dict get $cell endpoint] in $sink_names} {
    incr direct
  }
}
puts "hold census: $direct cells reach their endpoint through buffers and delay cells alone,\
  [expr {[dict size $hold_cells] - $direct}] through logic; $several reach more than one sink pin"

# Cells that one path needs at a margin
# The delay in place scales with the cells, so a path keeps the share of its cells that the shortfall asks for.
# Skew and library hold can be taken out to see what each costs.
proc cells_needed {parts margin {keep_skew 1} {keep_hold 1}} {
  set count [llength [dict get $parts members]]
  set need 0.0
  foreach corner {fast slow} {
    if {$corner eq "fast"} {
      set slack [dict get $parts slack]
      set delay [dict get $parts cell_delay]
    } else {
      set slack [dict get $parts slow_slack]
      set delay [dict get $parts slow_cell_delay]
    }
    if {$delay <= 0} continue
    set bare [expr {$slack - $delay}]
    if {!$keep_skew} {
      set bare [expr {$bare + max(0.0, [dict get $parts skew])}]
    }
    if {!$keep_hold} {
      set bare [expr {$bare + max(0.0, [dict get $parts hold])}]
    }
    set need [expr {max($need, ($margin - $bare) / $delay)}]
  }
  expr {int(ceil(min(1.0, max(0.0, $need)) * $count - 1e-9))}
}

# Sum up by class
set classes {}
dict for {name cell} $hold_cells {
  set class [dict get $cell class]
  dict update classes $class entry {
    dict incr entry cells
    dict set entry area [expr {[dict get [concat {area 0.0} $entry] area] + [dict get $cell area]}]
    dict incr entry [dict get $cell stage]
  }
}
dict for {key parts} $paths {
  dict with parts {}
  dict update classes $class entry {
    dict lappend entry endpoints $key
    foreach field {launch capture skew data bare cell_delay hold slack slow_slack setup} {
      dict lappend entry $field [set $field]
    }
    foreach {label margin keep_skew keep_hold} [list zero 0 1 1 flow $cts_margin 1 1 no_skew 0 0 1 no_hold 0 1 0] {
      dict incr entry $label [cells_needed $parts $margin $keep_skew $keep_hold]
    }
    set moved [expr {[llength $members] && [dict exists $estimated [lindex $members 0]] ?
      $slack - [dict get $estimated [lindex $members 0]] : ""}]
    if {$moved ne ""} {
      dict lappend entry moved $moved
    }
  }
}

# Report the classes
set order [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {
  expr {[dict get $a cells] - [dict get $b cells]}
}}} $classes]
set rule [string repeat - 157]
puts "hold census: hold cells by the endpoint of their worst early path at ff, extracted parasitics, ps and um2"
puts [format "%-34s %6s %7s %5s %5s %5s | %6s %6s %5s %6s %5s %5s %5s %5s %6s | %5s %5s %5s %5s" \
  class cells area cts route ends launch capture skew bare delay hold slack ss setup m0 m$cts_margin noskw nohld]
puts $rule
set totals {}
foreach {class entry} $order {
  set entry [dict merge {cells 0 area 0.0 cts 0 route 0 endpoints {} zero 0 flow 0 no_skew 0 no_hold 0} $entry]
  foreach field {cells area cts route zero flow no_skew no_hold} {
    dict set totals $field [expr {[dict get [dict merge [list $field 0] $totals] $field] + [dict get $entry $field]}]
  }
  set medians {}
  foreach field {launch capture skew bare cell_delay hold slack slow_slack} {
    lappend medians [figure [rank [dict get [dict merge [list $field {}] $entry] $field] 0.5]]
  }
  lappend medians [figure [rank [dict get [dict merge {setup {}} $entry] setup] 0]]
  puts [format "%-34s %6d %7.1f %5d %5d %5d | %6s %6s %5s %6s %5s %5s %5s %5s %6s | %5d %5d %5d %5d" \
    $class [dict get $entry cells] [dict get $entry area] [dict get $entry cts] [dict get $entry route] \
    [llength [dict get $entry endpoints]] {*}$medians \
    [dict get $entry zero] [dict get $entry flow] [dict get $entry no_skew] [dict get $entry no_hold]]
}
puts $rule
puts [format "%-34s %6d %7.1f %5d %5d %5d |%63s| %5d %5d %5d %5d" all [dict get $totals cells] [dict get $totals area] \
  [dict get $totals cts] [dict get $totals route] [dict size $paths] "" \
  [dict get $totals zero] [dict get $totals flow] [dict get $totals no_skew] [dict get $totals no_hold]]
puts "hold census: columns after the cell counts are medians over a class's endpoints: launch and capture clock arrival,"
puts "hold census: skew after reconvergence credit, data delay without hold cells, the hold cells' delay, library hold,"
puts "hold census: slack at ff and ss, and the least setup slack at ss. The last four estimate the cells needed at a"
puts "hold census: margin of 0, at $cts_margin ps, at 0 with no positive skew, and at 0 with no library hold."

# Sweep the margin
set sweep {}
foreach margin {0 2 3 5 10} {
  set total 0
  dict for {key parts} $paths {
    incr total [cells_needed $parts $margin]
  }
  lappend sweep "$margin ps: $total"
}
puts "hold census: cells needed at a hold margin of [join $sweep {, }]"

# Report how far extraction moved the protected slacks from the placement estimate
set moved_all {}
foreach {class entry} $order {
  if {![dict exists $entry moved]} continue
  set moved [dict get $entry moved]
  lappend moved_all {*}$moved
  if {[dict get $entry cells] < 100} continue
  puts [format "hold census: extracted less estimated slack, %-28s p1 %6s p10 %6s median %6s ps" $class \
    [figure [rank $moved 0.01]] [figure [rank $moved 0.1]] [figure [rank $moved 0.5]]]
}
puts [format "hold census: extracted less estimated slack, %-28s p1 %6s p10 %6s median %6s ps" all \
  [figure [rank $moved_all 0.01]] [figure [rank $moved_all 0.1]] [figure [rank $moved_all 0.5]]]

# Report the slack left after repair
set slacks {}
dict for {key parts} $paths {
  lappend slacks [dict get $parts slack]
}
set under {}
foreach bound {3 5 8 10 15 20 30} {
  set count 0
  foreach slack $slacks {
    if {$slack < $bound} {
      incr count
    }
  }
  lappend under "<$bound: $count"
}
puts "hold census: protected endpoints by slack at ff, [join $under {, }]"

# Walk the scan chains
# Each hop runs from a flop's QN through buffers and hold cells to the next flop's SI. Setup repair split a few
# of the QN nets with pairs of inverters, which the walk follows too.

# Leaf buffer and clock gate of a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  set leaf [[$net getFirstOutput] getInst]
  set gate free
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  list [$leaf getName] $gate
}
# Flops and ports that a net reaches, with the hold cells on the way
proc scan_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName] {}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst {}]
    } elseif {[buffer_like $inst] || [string match INV* [[$inst getMaster] getName]]} {
      foreach hop [scan_next [[$inst findITerm Y] getNet]] {
        lassign $hop kind target via
        if {[regexp {^hold\d+$} [$inst getName]]} {
          lappend via [$inst getName]
        }
        lappend found [list $kind $target $via]
      }
    }
  }
  return $found
}

# Walk each chain from its scan input
set hops {}
set chain_flops {}
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set position 0
  while {1} {
    set next [lsearch -all -inline -index 0 [scan_next $net] flop]
    if {![llength $next]} break
    lassign [lindex $next 0] kind flop via
    lassign [clock_source [$flop findITerm CLK]] leaf gate
    dict lappend chain_flops $chain [list {*}[$flop getLocation] $gate]
    set hop [dict create chain $chain position $position cells [llength $via] distance "" skew "" bare "" \
      hold "" slack "" same_leaf "" same_gate "" leaf $leaf gate $gate]
    if {$previous ne ""} {
      lassign [$previous getLocation] x1 y1
      lassign [$flop getLocation] x2 y2
      dict set hop distance [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $dbu}]
      dict set hop same_leaf [expr {$leaf eq $previous_leaf}]
      dict set hop same_gate [expr {$gate eq $previous_gate}]
      set end [lindex [find_timing_paths -to [get_pins "[$flop getName]/SI"] -path_delay min \
        -group_path_count 1 -endpoint_path_count 1 -scenes ff] 0]
      if {$end ne ""} {
        set parts [path_parts $end ff]
        foreach field {skew bare hold slack cell_delay} {
          dict set hop $field [dict get $parts $field]
        }
      }
      lappend hops $hop
    }
    set previous $flop
    set previous_leaf $leaf
    set previous_gate $gate
    set net [[$flop findITerm QN] getNet]
    incr position
  }
  puts "hold census: scan chain $chain walked, $position flops"
}

# Sort the hops by what the hold cells pay for
# A hop whose bare delay covers the library hold and uncertainty but not the skew on top pays for skew. One that
# misses even at no skew pays for its short QN to SI connection. One that met without cells pays for the margin.
set causes {}
set bins {}
foreach hop $hops {
  if {[dict get $hop skew] eq ""} continue
  set cells [dict get $hop cells]
  set skew [dict get $hop skew]
  set floor [expr {[dict get $hop hold] + $uncertainty}]
  set bare [dict get $hop bare]
  if {$cells} {
    if {$bare - $skew >= $floor} {
      set cause margin
    } elseif {$bare >= $floor} {
      set cause skew
    } else {
      set cause short
    }
    dict incr causes "$cause hops"
    dict incr causes "$cause cells" $cells
  }
  set bin [expr {$skew < 0 ? "below 0" : [format "%d to %d" [expr {int($skew / 10) * 10}] [expr {int($skew / 10) * 10 + 10}]]}]
  if {$skew >= 50} {
    set bin "50 and over"
  }
  dict update bins $bin entry {
    dict incr entry hops
    dict incr entry cells $cells
    if {$cells} {
      dict incr entry with
    }
    dict lappend entry distance [dict get $hop distance]
  }
}

puts "hold census: scan hops by skew at ff (capture late less launch early less credit), ps"
puts [format "%-14s %6s %10s %6s %12s" skew hops "with cells" cells "distance um"]
foreach bin [list "below 0" "0 to 10" "10 to 20" "20 to 30" "30 to 40" "40 to 50" "50 and over"] {
  if {![dict exists $bins $bin]} continue
  set entry [dict merge {hops 0 cells 0 with 0 distance {}} [dict get $bins $bin]]
  puts [format "%-14s %6d %10d %6d %12s" $bin [dict get $entry hops] [dict get $entry with] [dict get $entry cells] \
    [figure [rank [dict get $entry distance] 0.5]]]
}

# Compare neighbours on one leaf or one clock gate with the others
foreach group {same_leaf same_gate} {
  foreach value {1 0} {
    set hop_count 0
    set with 0
    set cells 0
    set skews {}
    foreach hop $hops {
      if {[dict get $hop $group] ne $value} continue
      incr hop_count
      incr cells [dict get $hop cells]
      lappend skews [dict get $hop skew]
      if {[dict get $hop cells]} {
        incr with
      }
    }
    puts [format "hold census: scan hops on %s %s: %5d hops, %4d with cells, %4d cells, skew median %s p90 %s ps" \
      [expr {$value ? "one" : "two"}] [string map {same_leaf "leaf buffers" same_gate "clock gates"} $group] \
      $hop_count $with $cells [figure [rank $skews 0.5]] [figure [rank $skews 0.9]]]
  }
}
foreach cause {margin skew short} {
  set count [expr {[dict exists $causes "$cause hops"] ? [dict get $causes "$cause hops"] : 0}]
  set cells [expr {[dict exists $causes "$cause cells"] ? [dict get $causes "$cause cells"] : 0}]
  puts [format "hold census: scan hops paying for %-6s %5d hops, %5d cells" $cause $count $cells]
}

# Sum up each chain
# Ordered by clock gate, a chain would cross from one gate's registers to the next only once a gate.
set crossing_hops 0
set crossing_cells 0
foreach hop $hops {
  if {[dict get $hop same_gate] eq "0"} {
    incr crossing_hops
    incr crossing_cells [dict get $hop cells]
  }
}
set per_crossing [expr {$crossing_hops ? double($crossing_cells) / $crossing_hops : 0.0}]

# Length of a chain ordered by clock gate
# Each gate's flops are walked in columns of 10 um, up one and down the next as the stitching does, and the gates
# follow one another from west to east.
proc path_length {flops} {
  set length 0
  set previous {}
  foreach flop $flops {
    if {[llength $previous]} {
      set length [expr {$length + abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
    }
    set previous $flop
  }
  return $length
}
proc gate_order {flops step} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 2] $flop
  }
  set ranked {}
  dict for {gate members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 0]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -integer -index 0 $ranked] {
    set columns {}
    foreach flop [lindex $group 1] {
      dict lappend columns [expr {[lindex $flop 0] / $step}] $flop
    }
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set sorted [lsort -integer -index 1 [dict get $columns $column]]
      if {!$upward} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}$sorted
      set upward [expr {!$upward}]
    }
  }
  return $order
}
puts "hold census: scan chains, hop lengths in um"
puts [format "%-6s %6s %8s %8s %9s %6s %6s %8s %6s %10s %10s" chain flops median p90 total "w/cells" cells crossing gates \
  "by gate" "gate total"]
set sorted_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  set gates {}
  foreach hop $hops {
    if {[dict get $hop chain] == $chain} {
      lappend members $hop
      dict set gates [dict get $hop gate] 1
    }
  }
  set distances {}
  set with 0
  set cells 0
  set crossing 0
  foreach hop $members {
    if {[dict get $hop distance] ne ""} {
      lappend distances [dict get $hop distance]
    }
    incr cells [dict get $hop cells]
    if {[dict get $hop cells]} {
      incr with
    }
    if {[dict get $hop same_gate] eq "0"} {
      incr crossing
    }
  }
  set by_gate [expr {([dict size $gates] - 1) * $per_crossing}]
  set sorted_total [expr {$sorted_total + $by_gate}]
  set gate_length [expr {double([path_length [gate_order [dict get $chain_flops $chain] [expr {10 * $dbu}]]]) / $dbu}]
  puts [format "%-6d %6d %8s %8s %9.0f %6d %6d %8d %6d %10.0f %10.0f" $chain [expr {[llength $members] + 1}] \
    [figure [rank $distances 0.5]] [figure [rank $distances 0.9]] [tcl::mathop::+ 0.0 {*}$distances] \
    $with $cells $crossing [dict size $gates] $by_gate $gate_length]
}
puts [format "hold census: %.2f cells a gate crossing now, so chains ordered by clock gate would need about %.0f" \
  $per_crossing $sorted_total]

# Write one line a cell and one a hop
set channel [open $report_dir/hold_cells.tsv w]
puts $channel "cell\tstage\tarea\tclass\tendpoint\tsinks"
dict for {name cell} $hold_cells {
  set cell [dict merge {endpoint ""} $cell]
  puts $channel [join [list $name [dict get $cell stage] [format %.4f [dict get $cell area]] [dict get $cell class] \
    [dict get $cell endpoint] [join [dict get $cell sinks] " "]] \t]
}
close $channel
set channel [open $report_dir/hold_endpoints.tsv w]
set fields {class launch capture crpr skew data bare cell_delay hold slack slow_slack slow_cell_delay setup}
puts $channel "endpoint\tstart\tcells\t[join $fields \t]"
dict for {key parts} $paths {
  set row [list $key [dict get $parts start] [llength [dict get $parts members]]]
  foreach field $fields {
    set value [dict get $parts $field]
    lappend row [expr {[string is double -strict $value] ? [format %.2f $value] : $value}]
  }
  puts $channel [join $row \t]
}
close $channel
set channel [open $report_dir/scan_hops.tsv w]
set fields {chain position cells distance skew bare hold slack same_leaf same_gate gate}
puts $channel [join $fields \t]
foreach hop $hops {
  set row {}
  foreach field $fields {
    set value [dict get $hop $field]
    lappend row [expr {[string is double -strict $value] && ![string is integer $value] ? [format %.2f $value] : $value}]
  }
  puts $channel [join $row \t]
}
close $channel
puts "hold census: wrote $report_dir/hold_cells.tsv, hold_endpoints.tsv and scan_hops.tsv"
