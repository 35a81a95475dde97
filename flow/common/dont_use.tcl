# The floorplan step sizes cells for timing before any stage has barred DONT_USE_CELLS, and picked 3,400 of them.
set_dont_use $::env(DONT_USE_CELLS)
