source $::env(MAD_FLOW)/mad.tcl

# The fence must be stable after legalisation, and the grids whole with every
# cell on its row
mad_fence_buffers 1
mad_check_clamps
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
foreach net {VDD VDD_MSG VSS} {
  check_power_grid -net $net
}
