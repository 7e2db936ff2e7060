# The func mode as read for the Liberty views. write_timing_model counts a
# port's driving cell into every arc of the model, and an output's load into
# its clock-to-output tables, while the chip times the drivers and loads of
# these ports itself, so set_driving_cell and set_load are passed over here.
set mad_mode func
rename set_driving_cell mad_views_set_driving_cell
rename set_load mad_views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
try {
  source [file join [file dirname [info script]] nuthatch_mad.sdc]
} finally {
  rename set_driving_cell {}
  rename set_load {}
  rename mad_views_set_driving_cell set_driving_cell
  rename mad_views_set_load set_load
}
