# The func mode as read for the Liberty views. write_timing_model counts a
# port's driving cell into every arc of the model, while the chip times the
# drivers of these ports itself, so set_driving_cell is passed over here.
set mad_mode func
rename set_driving_cell mad_views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] nuthatch_mad.sdc]
} finally {
  rename set_driving_cell {}
  rename mad_views_set_driving_cell set_driving_cell
}
