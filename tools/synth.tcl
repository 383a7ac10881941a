# Block synthesis

set_thread_count $::env(THREADS)

# Read libraries
# The first Liberty sets the time unit, so the macros' views come last.
read_liberty {*}$::env(SYNTH_LIBS)

# Bar cells
# DFFHQx4 has no scan twin, scan flops come in by the swap after the floorplan, and the kit bars its smallest drives.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers by name
# Keep constant and equal registers, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read design
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every clock gate
# Some gates are always open in the base revision, and the stall revision closes them.
set_dont_touch [get_cells -hierarchical *u_icg]

# Build netlist
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)

# Report
report_design_area
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
