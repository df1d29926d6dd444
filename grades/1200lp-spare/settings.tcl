# Layout settings of the spare-cell base, read over flow/settings.tcl

# The base is the power-recovered grade with spare cells
source grades/1200lp/settings.tcl

# Even out the register tree after the SRAM clock step. In release 1.3 the BUFx12f feeds of the
# climbing SRAM clock gates load three nets at the second and third levels above all 210 clk
# port registers, which then arrive 12.9 ps after the mean at SS and needed 155 more input hold
# buffers than release 1.2 (run 27).
set even_tree_after_sram_clocks 1

# Spare islands
# Each island holds what a control or register fix needs, at small drives, with one buffer
# that can carry a net across a region and two of the design's scan flops.
set spare_kinds {
    INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
    AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
    BUFx8_ASAP7_75t_L
    SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 20.0
# Islands keep this far outside a macro's halo, so that no spare sits in a channel's mouth.
set spare_clearance 2.0
