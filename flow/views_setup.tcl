# Routed design at one corner

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeregfile_128x64 fakeram_256x64}
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
set ::clock_tree_built 1

# Read one corner
# A session holds a single corner, because with several loaded a timing model takes the slow clock-to-output
# at the fast corner too. The register files and the ring have a typical view only, which serves every corner.
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Load the routed design
read_db $::env(VIEWS_DB)

# Set parasitics
# M8 and M9 take the extraction rules' resistance, as in the flow, since the kit gives them none.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
