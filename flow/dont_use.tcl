# The flow sets no dont-use list before its repair at the floorplan, which then swaps cells to RVT
set_dont_use $::env(DONT_USE_CELLS)
