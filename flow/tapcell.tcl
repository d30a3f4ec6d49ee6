# ----------------------------------------------------------------------
# tapcell.tcl: rows cut around the macros and their halos
# ----------------------------------------------------------------------

# IHP needs no tap cells. The 10 um halo keeps the pin side of every
# macro free of cells and closes the 20 um seams between pairs. One row
# above and below keeps the rails off the macros' Metal1.
cut_rows -halo_width_x 10.0 -halo_width_y 3.78
