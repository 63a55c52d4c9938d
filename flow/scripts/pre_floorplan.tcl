# Before the outline

# The flow's floorplan stage sizes and swaps cells without reading the cell
# list that later stages keep to, so it is set here as well.
set_dont_use $::env(DONT_USE_CELLS)
