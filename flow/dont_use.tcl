# Cells barred from every repair, the floorplan's sizing included
set_dont_use $::env(DONT_USE_CELLS)
