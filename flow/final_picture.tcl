source $::env(MAD_FLOW)/mad.tcl
source $::env(MAD_FLOW)/picture.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Logic grey, VDD_MSG cells tan, memories blue, M7 bands pale blue, fence
# outline orange, signal pins black
mad_save_picture $::env(MAD_PICTURE_PNG) 800
utl::info FLW 990 "Layout picture of 6_final.odb written to $::env(MAD_PICTURE_PNG)."
