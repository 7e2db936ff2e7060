source $::env(MAD_FLOW)/mad.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis (PSM-0021); values from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# The final report runs global_connect, whose rules would put every buffer in
# the fence on VDD, since only u_msg names match the VDD_MSG rule. The rules
# are cleared and the supplies connected by domain instead.
clear_global_connect
mad_connect_supplies
