# dmu_top finishing settings

# The top's own cells fill about a sixth of its rows and stand in groups, so
# most of its rows would hold fill cells alone, which carry no Activ, and
# front-end fill may lie only where no cell lies. Stretches of row with no cell
# over at least empty_row_gap um, beyond empty_row_margin um of row kept beside
# every cell for later changes, are taken out before the fill cells go in.
set empty_row_margin 50.0
set empty_row_gap 100.0
