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

* The die is 594.864 x 122.580 um and the core 590.544 x 118.260 um, fixed in
  the floorplan at RTL freeze (README, RTL freeze). ``route-9`` fills 47.96% of
  the core with cells, taps and macros.
* A row of forty copies is 23.795 mm wide.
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
* The routed tree of ``route-9`` has 261 to 297 ps of insertion delay and 36 ps
  of skew at SS by the router's extraction, counted over registers and SRAM
  clock pins. The row's clock
  spine should be balanced to the block's clock pin with that latency in mind.
* Port budgets count from the mean clock arrival at the registers (255 ps at SS
  on ``route-9``, by sign-off).
* Sign-off on ``route-9`` reads +72.7 ps of setup at SS and +5.5 ps of hold at
  FF. The worst hold path ends at the west check-store SRAM's inputs, inside
  the block, and a flat top-level timing run may read it a few ps worse than
  the block alone, so it should be checked there.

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

``make views`` writes every view of the routed block into ``build/twister/views``
from the ECO round's database, netlist and GDS. The router writes the abstract,
the extraction and the models. The other files are copies.

=====================  ========================================================
File                   Contents
=====================  ========================================================
``twister.gds``        the routed layout with the kit's cell layouts, and empty
                       SRAM cells, since the kit has no SRAM layout
``twister.lef``        the abstract, 594.864 x 122.580 um, with the 90 signal
                       pins on M5, VDD and VSS as the M8 and M9 straps, and M1
                       to M7 blocked over the whole die
``twister_ss.lib``     Liberty model at SS (0.63 V, 100 C)
``twister_tt.lib``     Liberty model at TT
``twister_ff.lib``     Liberty model at FF
``twister.v``          the routed netlist, without taps and fill
``twister.spef``       the router's extraction of the routed layout, which the
                       models were timed with
``twister_func.sdc``   the functional mode's constraints, 941 ps
``twister_shift.sdc``  the scan shift mode's constraints, 10 ns
``twister_pins.csv``   the pin order, each pin's edge, layer, x from the die's
                       west edge and offset from the centre line
=====================  ========================================================

Each model is written in a router session that has only its own corner's
Liberty loaded, from the functional constraints with the ``set_driving_cell``
lines taken out, so that no arc holds a driver that the top adds again. It
times the block with the views' SPEF, 5% derates and the SRAMs at their typical
views with 10% derates. The models hold the functional mode alone. scan_en is
held at 0 there, so it has no arc, and the scan ports are timed at the
functional clock. The shift mode is given only as constraints.

The constraints count port delays from the mean register clock arrival through
the sign-off command's own helper (``/opt/signoff/sdc.tcl``), which the top
must have too or replace with its own reference. The offsets in the pin order
equal those of the committed pin table, ``flow/pins.csv``.

Model check
-----------

``make model-check`` times each model and the flat routed netlist with the
same SPEF and the functional constraints in OpenSTA, and compares every port.
Both sessions count the port delays from the clock pin, since the model has no
registers to take a mean arrival from, and both keep the BUFx4 driver and 10 fF
load. An input gives its setup and hold slack for each data edge, an output
its latest and earliest arrival, and the clock pin its insertion. The check
fails on a difference over 10 ps, on a port that either side leaves untimed,
and on any driver with a load but no parasitics.

We ran ``make views`` and ``make model-check`` at commit c43f5e7, on a copy of
the ECO round's database, netlist and GDS of ``route-9`` (built from commit
8667605). Every port is within 10 ps at every corner. The table gives the
largest difference, model less flat, for each kind of arc.

======  =========  =========  ================  ================  =========
Corner  Setup      Hold       Clock to output,  Clock to output,  Insertion
                              latest            earliest
======  =========  =========  ================  ================  =========
SS      +1.3 ps    -1.7 ps    +2.3 ps           +1.4 ps           +2.2 ps
TT      +1.4 ps    -1.8 ps    +2.3 ps           +1.5 ps           +2.5 ps
FF      +1.7 ps    -2.2 ps    +2.6 ps           +1.8 ps           +2.6 ps
======  =========  =========  ================  ================  =========

With the constraints' BUFx4 at the clock port and without derates, the models
give a clock insertion of 237.0 to 300.1 ps at SS, 185.8 to 242.2 ps at TT and
157.9 to 211.4 ps at FF, counted from the port. The driver takes 15 to 17 ps of
it at SS, 10 to 12 ps at TT and about 8 ps at FF. The SRAMs have typical views
only, so every figure here rests partly on them and is an estimate. The record
*Own checks* gives the runs on bad inputs.
