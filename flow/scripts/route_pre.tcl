# Fill before detailed routing, so that the router sees the decap cells' M1
filler_placement $::env(FILL_CELLS)
check_placement
