source $::env(MAD_FLOW)/checks.tcl

# Chains are stitched on the global placement, before the buffers of repair
source $::env(MAD_FLOW)/scan.tcl

# insert_buffer stops with EST-0104 while the placer's own parasitics stand
estimate_parasitics -placement
mad_buffer_ports

mad_fence_buffers

set failures [mad_check_global_place]
if {[llength $failures] > 0} {
  write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  error "[llength $failures] checks failed after global placement:\n[join $failures \n]"
}
utl::info FLW 911 "Checks after global placement passed."
