# Libraries, design and parasitics

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeregfile_128x64 fakeram_256x64}

# Read corners
# Where the kit holds two issues of a group, the first is read, as the platform does.
# The register files and the ring have a typical view only, which serves both corners.
define_corners ss ff
foreach corner {ss ff} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Load design
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(DESIGN_TOP)
}
read_sdc $::env(FLOW_SDC)

# Read the router's hooks
# Steps that OpenROAD's commands do not cover are procs of the tool folder, which names the file.
source $::env(FLOW_HOOKS)

# Set parasitics
# The kit gives M8 and M9 no resistance, which stops the grid analysis, so they take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
