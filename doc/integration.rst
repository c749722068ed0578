==============================
Twister-LDPC integration notes
==============================

These notes are for the owner of the array that holds eighty copies of the
block, forty per carrier, side by side in rows. What is seen at the ports is
given in *Twister-LDPC interface*, and the design itself in *Twister-LDPC
specification*. Figures name the run that measured them. The design is not
signed off, so every figure here may still move.

Outline and abutment
====================

* The routed block of ``route-7`` has a die of 587.952 x 121.500 um and a core
  of 583.632 x 117.180 um. The RTL freeze gives the outline that 48%
  utilization calls for, a die of 594.648 x 122.580 um, which the next layout
  pass takes (README, RTL freeze).
* A row of forty copies is about 23.5 to 23.8 mm wide, depending on which
  outline the final pass keeps.
* The east and west edges carry no pins. They abut the neighbouring copies.
* Routing stays on M1 to M7. M8 and M9 carry power only.

Pins
====

* Every pin is on M5, one every 0.96 um. Inputs, the clock, the reset, the
  scan ports and in_ready are on the north edge (67 pins). The output stream
  and out_ready are on the south edge (23 pins).
* Each bus runs in bit order from west to east, and the north and south groups
  are centred on the same x range over the middle of the block.
* ``flow/pins.csv`` gives every pin's edge, layer and offset from the die's
  centre line, and is the pin order for the array. ``flow/make_pins.py``
  writes it.

Clock
=====

* One clock, clk, at 941 ps in function and 10 ns in scan shift. There is no
  other clock and no asynchronous input.
* The routed tree of ``route-7`` has 290 to 348 ps of insertion delay and 58 ps
  of skew at SS, counted over registers and SRAM clock pins. The row's clock
  spine should be balanced to the block's clock pin with that latency in mind.
* Port budgets count from the mean clock arrival at the registers (270 ps at SS
  on ``route-5``, by sign-off).

Reset and scan
==============

* rst_n is synchronous and active low, with a 380 ps input delay. It is
  registered beside its pin and distributed by a three-stage tree, so a reset
  takes effect three edges after the pin is sampled low. A pulse of at least
  four cycles is needed before traffic may resume in the first cycle after
  release.
* scan_en is held at 0 in function. Eight scan chains run from scan_in[n] to
  scan_out[n], each of 3,602 or 3,603 flops. The kit's scan flop has an
  inverting output, so a chain may invert. The scan shift check traces each
  chain's length and polarity from the netlist (run record *Own checks*).

Power
=====

* VDD and VSS come in on the block's M8 straps, 1.6 um wide at a 10.8 um pitch,
  which run from edge to edge so that abutted copies join. M9 straps, 1.6 um
  wide at a 21.6 um pitch, cross them and are the block's other supply pins.
* Sign-off measured 144 mW on the workload run and a static drop of 0.86% on
  ``route-5``, with the SRAMs at 3 mW (64 x 256) and 4 mW (256 x 128) each.
  The array's own drop adds to the block's, against the specification's 3% per
  rail.

Hand-off views
==============

The GDS, the netlist, the DEF and the SDC of each mode come from the flow
(``make``, then the final and ECO stages). The LEF abstract and the Liberty
models at SS, TT and FF are not built yet. When they are, each corner's view is
written in a session of its own from an SDC without driving cells, so that the
fast view does not take the slow corner's clock-to-output.
