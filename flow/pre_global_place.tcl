source $::env(MAD_FLOW)/mad.tcl

# SCAN ENABLE
# repair_design estimates a net's parasitics afresh whenever a cell on it
# changes. On scan_en, with every flop on one net, that stalled it for over ten
# minutes, so the net is split first. Inverters, because the timing-driven
# placer removes every buffer before it starts.
set inverter $::env(MAD_SCAN_INVERTER)
mad_inverter_tree scan_en 32 $inverter
mad_fence_buffers
