# Static drop of the supplies

source flow/views_setup.tcl
read_spef $views_dir/${top}_$corner.spef
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set report $views_dir/reports/ir.rpt
file mkdir [file dirname $report]

# Set the macros' power
# The register files and the ring draw 2.5 mW each by the specification, in place of their Liberty's figure.
set macro_power 2.5e-3
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner $corner
    incr macro_count
  }
}
puts "views: ir at $corner, $macro_count macros at [expr {$macro_power * 1e3}] mW each"

# Analyze each supply
set channel [open $report w]
puts $channel "Static drop at $corner in mode func, $macro_count macros at [expr {$macro_power * 1e3}] mW each"
close $channel
foreach net {VDD VSS} {
  tee -variable text -quiet [list analyze_power_grid -net $net -corner $corner -error_file $views_dir/reports/ir_$net.err]
  set channel [open $report a]
  puts $channel $text
  close $channel
  if {![regexp {Supply voltage\s*:\s*(\S+) V.*Worstcase IR drop\s*:\s*(\S+) V\s+Percentage drop\s*:\s*(\S+) %} $text -> supply drop percent]} {
    error "views: no drop reported for $net"
  }
  puts [format "views: ir %s worst drop %.2f mV, %.2f%%" $net [expr {$drop * 1e3}] $percent]
}
