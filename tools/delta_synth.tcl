# Delta synthesis for a metal-only change

set_thread_count $::env(THREADS)

# Read libraries
read_liberty {*}$::env(SYNTH_LIBS)

# Allow only the spare types
# Every cell of the delta must land on a spare of its own type.
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $::env(DELTA_CELLS)} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred
set_port_buffer -none

# Read design
read_rtl -top $::env(DELTA_TOP) {*}$::env(DELTA_RTL)
link_design

# Build netlist
synthesize -goal area
write_netlist $::env(DELTA_NETLIST)

# Report
report_cell_usage -flat
