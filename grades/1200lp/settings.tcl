# Layout settings of the power-recovered 1200 grade, read over flow/settings.tcl

# The grade keeps release 1.0's floorplan, outline and pins, and the stage scripts are shared.
# Each SRAM clock gate adds its own delay after the point where it hangs on the tree, so it may
# have to climb further than a leaf buffer did before hold into its macro meets the margin.
set sram_clock_steps 6
