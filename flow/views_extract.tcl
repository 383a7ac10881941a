# Parasitics of the routed layout

source flow/views_setup.tcl

# Extract
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write one SPEF for each corner
# The kit has one set of extraction rules, so the corners' files hold the same extraction.
set spef $views_dir/${top}_[lindex $::env(VIEWS_CORNERS) 0].spef
write_spef $spef
foreach other [lrange $::env(VIEWS_CORNERS) 1 end] {
  file copy -force $spef $views_dir/${top}_$other.spef
}
puts "views: spef [file size $spef] bytes for each of $::env(VIEWS_CORNERS), [llength [get_nets *]] nets"
