# Layout settings of speed grade 1200, read over flow/settings.tcl

# The grade keeps release 1.0's floorplan, outline and pins, and the stage scripts are shared.
