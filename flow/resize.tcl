source $::env(MAD_FLOW)/mad.tcl

# Buffers from repair_design join the fence by the domain rule; detailed
# placement comes next and legalises them
mad_fence_buffers
