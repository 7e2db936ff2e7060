# The floorplan step resizes for setup before any stage has set the dont-use list
set_dont_use $::env(DONT_USE_CELLS)
