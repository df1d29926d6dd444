Causeway-TNR integration notes
==============================

Causeway-TNR is delivered as one flat hard macro, ``tnr``, for the camera
processor's stripe pipeline. Three instances run side by side on interleaved
stripes. Each instance takes its current and reference stripes and its
vectors from the stripe reader on the west edge, sends the denoised stripe to
the sharpening stage on the east edge, and is programmed through the register
port on the north edge. The south edge abuts the frame-store fabric and has no
pins. Ports, registers and transfer rules are in the Causeway-TNR interface
document, and the function in the Causeway-TNR specification.

Hand-off views
--------------

``make handoff`` rebuilds every view from the RTL into ``build/handoff/``.

======================== ====================================================
file                     content
======================== ====================================================
``tnr.gds``              layout, with the four fakeram masters as empty cells
``tnr.lef``              abstract with pins, obstructions and supply pins
``tnr_ss.lib``           timing model at SS (0.63 V, 100 C)
``tnr_ff.lib``           timing model at FF
``tnr.v``                routed netlist, without taps and fill
``tnr.spef``             parasitics of the routed layout
``tnr_func.sdc``         functional constraints
``tnr_shift.sdc``        scan shift constraints
``coef_path_slack.txt``  setup slack of each stage of the coefficient path
======================== ====================================================

Each timing model is written in a session of its own, with one corner loaded,
from constraints without the ports' driving cell, so that the fast model keeps
the fast clock-to-output. Every path through an SRAM rests on the kit's
typical-only SRAM views, so its slack at SS and FF is an estimate.

Outline and pins
----------------

The die is 213.84 x 142.56 um at the frozen outline (54.3% starting
utilization), with the core 2.16 um inside it. Pins are placed by edge:

====== ===================================================================
edge   ports
====== ===================================================================
west   ``mv_``, ``cur_`` and ``ref_``, in that order from north to south
east   ``out_`` (the stream and out_underrun)
north  ``reg_``, clk, cfg_clk, rst_n, cfg_rst_n, ``scan_``
south  none
====== ===================================================================

Signals use M2 to M7 only, and M8 and M9 carry the supplies.

Supplies
--------

VDD and VSS are the block's pins on its M9 straps, which run across the whole
block at a 21.6 um pitch and sit on M8 straps at half that pitch. The top
joins them on M9. The static drop inside the block is held to the
requirement's 3% of the supply with the macro powers that the requirement
states (3.0 mW per 256x64, 4.0 mW per 256x128, 2.0 mW per 128x64 and 0.5 mW
per 64x28 macro), fed over all its M9 pins. Because the drops of the levels
add, the top's own grid must keep its drop to the M9 pins within what is left
of the chip's budget for this rail.

Clocks and timing
-----------------

clk (1.0 GHz) and cfg_clk (200 MHz) are asynchronous to each other, and both
enter on the north edge. Every port budget of the interface document counts
from the mean clock arrival at the port registers, so the top's own budget
for a path into the block ends at that arrival:

============================ ==========
figure (sign-off, SS)        value
============================ ==========
clk insertion delay, mean    240 ps
cfg_clk insertion delay      81 ps
clk skew                     41 ps
port register spread         18 ps
============================ ==========

The top must balance the clock to its own flops against these arrivals. The
timing models already contain the insertion delay. The figures are from the
whole sign-off of commit 010e1da (run 10).

Resets
------

rst_n and cfg_rst_n are asynchronous at the pins and synchronized inside, and
each must be low for at least four periods of its own clock. Asserting rst_n
alone idles the clk domain and keeps the registers, and asserting cfg_rst_n
alone returns the registers to their defaults.

The stripe reader numbers the stripes that it sends to the block modulo 16 and
sends the number with each stripe mark on cur_tuser, ref_tuser and mv_data,
and the block pairs the three streams by that number. If rst_n hides the
cur_tuser of a stripe, its reference and vector stripes are dropped and the
next stripe is blended with its own, so the stripe reader need not be reset
with the block. It must restart its streams only after a reset that hides
the starts of more than 12 consecutive stripes.

Scan
----

Scan shift runs at 100 MHz on both clocks with scan_en high. There are eight
chains, scan_in[i] to scan_out[i], stitched by location after placement.
Chains 0 to 6 are on clk and chain 7 on cfg_clk. ASAP7's scan flops have only
an inverted output, so a chain may invert its data, and the test program must
take each chain's length and polarity from the chain report that
``make scan-shift`` writes (``build/scan_shift/chains.txt``). In functional
mode scan_out carries the last flop of its chain and has no defined value.
