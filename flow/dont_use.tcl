# steps that repair timing without reading the flow's list of cells left out
set_dont_use $::env(DONT_USE_CELLS)
