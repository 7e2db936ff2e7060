source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_PLACED)

# The flow sources scan.tcl from within a hook procedure, and so does this
proc mad_stitch_hook {} {
  source $::env(MAD_FLOW)/scan.tcl
}
mad_stitch_hook

write_db $::env(SCAN_OUTPUT)
write_verilog $::env(SCAN_NETLIST)
