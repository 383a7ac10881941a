# Clock insertion, skew and port spread

# Read the limits
# CLOCK_LIMITS may tighten or ease any of them, for example "skew=40 spread=20", all in ps.
set limits {insertion 380 skew 60 spread 30}
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach word $::env(CLOCK_LIMITS) {
    lassign [split $word =] name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      error "clock check: CLOCK_LIMITS word '$word' is not insertion=, skew= or spread= with a number"
    }
    dict set limits $name $value
  }
}

# Load the layout
# The flow's setup reads both corners, the database named by FLOW_INPUT and the functional SDC.
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "clock check: parasitics extracted from the routes"
} else {
  estimate_parasitics -placement
  puts "clock check: parasitics estimated from the placement"
}
set corners {ss ff}
set failures 0

# Early and late arrival of the rising edge at a clock pin
proc arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Judge one figure
proc judge {label value limit} {
  upvar #0 failures failures
  set verdict ok
  if {$value > $limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "clock check: %-44s %7.1f ps  limit %5.1f  %s" $label $value $limit $verdict]
}

# Collect the sinks of clk
# Register clock pins and the macros' clock pins both count. Clock gates are no sinks.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" || [regexp {^(w|r)?clk$} [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend sinks [get_pins [$iterm getName /]]
      }
    }
  }
}
set sinks [lsort -unique $sinks]
puts "clock check: [llength $sinks] clk sinks"

# Measure insertion and skew at each corner
# Insertion is the late arrival. Skew compares the midpoints of early and late, as the port budgets do, so that
# the OCV derate does not count as skew.
set middle {}
foreach corner $corners {
  set latest 0
  set latest_pin ""
  set lowest 1e30
  set highest -1e30
  set measured 0
  foreach pin $sinks {
    set times [arrival $pin $corner clk]
    if {![llength $times]} continue
    lassign $times early late
    set mid [expr {($early + $late) / 2}]
    dict set middle $corner [get_full_name $pin] $mid
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    set lowest [expr {min($lowest, $mid)}]
    set highest [expr {max($highest, $mid)}]
    incr measured
  }
  if {$measured < [llength $sinks]} {
    puts "clock check: $corner: [expr {[llength $sinks] - $measured}] sinks have no clk arrival"
    incr failures
  }
  judge "$corner clk insertion" $latest [dict get $limits insertion]
  puts "clock check: $corner latest sink $latest_pin"
  judge "$corner clk skew over $measured sinks" [expr {$highest - $lowest}] [dict get $limits skew]
}

# Port registers of an interface
proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set cells [get_fanout -from $ports -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $ports -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell $cells {
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Group the interfaces
set interfaces {}
set lanes [llength [get_ports gen_valid*]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set generator {}
  foreach {bus width} {gen_data 128 gen_channel 7 gen_valid 1 gen_frame_start 1 gen_cm 16} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend generator [get_ports "$bus\[$bit\]"]
    }
  }
  set checker {}
  foreach {bus width} {chk_data 128 chk_channel 7 chk_valid 1 chk_frame_start 1 chk_cm 16} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend checker [get_ports "$bus\[$bit\]"]
    }
  }
  lappend interfaces "generator lane $lane" clk [port_registers $generator out]
  lappend interfaces "checker lane $lane" clk [port_registers $checker in]
}
lappend interfaces "frame pulse" clk [port_registers [get_ports frame_pulse] in]
set apb_registers [concat \
  [port_registers [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}] in] \
  [port_registers [get_ports {apb_rdata* apb_ready apb_slverr}] out]]
lappend interfaces "APB" pclk [lsort -unique $apb_registers]

# Measure the spread of each interface around its own mean
foreach {name clock pins} $interfaces {
  if {![llength $pins]} {
    puts "clock check: $name has no port registers"
    incr failures
    continue
  }
  foreach corner $corners {
    set times {}
    foreach pin $pins {
      set pair [arrival $pin $corner $clock]
      if {[llength $pair]} {
        lappend times [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread 0
    foreach time $times {
      set spread [expr {max($spread, abs($time - $mean))}]
    }
    judge [format "%s %s spread, %d registers, mean %.1f" $corner $name [llength $times] $mean] $spread [dict get $limits spread]
  }
}

# Report the verdict
if {$failures} {
  puts "clock check: FAILED, $failures figures over their limits"
  exit 1
}
puts "clock check: passed"
