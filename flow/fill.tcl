source $::env(MAD_FLOW)/mad.tcl

# Fill inside the fence sits on VDD_MSG rails
mad_connect_supplies
