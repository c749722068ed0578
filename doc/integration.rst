==============================
Twister-LDPC integration notes
==============================

These notes are for the owner of the array that holds eighty copies of the
block, forty per carrier, side by side in rows. What is seen at the ports is
given in *Twister-LDPC interface*, and the design itself in *Twister-LDPC
specification*. The block is ``route-15``, release 1.3, signed off at
commit 6a66057: release 1.2's ports, pins, outline and spare cells, with
in_ready closed at the edge that first samples rst_n low (see Reset below and
run record *Release 1.3*). Every figure here comes from the whole sign-off
run with ``--record`` on ``route-15`` and from the project's own checks on the
same layout, unless another run is named. Release 1.2 (``route-13``, commit
82bb1a8), release 1.1 (``route-12``, commit 6e0bd8b) and release 1.0
(``route-10``, commit 2f46bb9) stay buildable from their commits, with their
figures in their run records. The SRAMs have typical timing views only, so
every figure that rests on them is an estimate.

Outline and abutment
====================

* The die is 594.864 x 122.580 um (72,918 um2) and the core 590.544 x
  118.260 um, 2.16 um inside the die on every side. ``route-15`` fills
  47.38% of the core with cells, spares, taps and macros. A row of forty copies is
  23.795 mm wide.
* The east and west edges carry no pins and abut the neighbouring copies
  directly. Along each of them lies a bank stack, two SRAMs of 33.25 x 46.8 um
  stacked 93.6 um tall and flush with the south core edge, with cell rows
  above it up to the north core edge. Along these two edges nothing below M8
  lies in the 2.16 um margin: the cell rows and the M5 to M7 straps end inside
  the core, and the nearest signal wire is 32.6 um from the edge. Abutted copies need no keep-out beyond the margin.
* Signals use M1 to M7, and the abstract blocks M1 to M7 over the whole die,
  so the array routes nothing across a copy below M8.
* The supply straps are continuous across the abutment. M8 runs east-west
  from die edge to die edge, 1.6 um wide at a 10.8 um pitch, so each M8 strap
  meets its neighbour's at the shared edge. M9 runs north-south over the
  core's height, 1.6 um wide at a 21.6 um pitch, for the array's grid above to
  take.

Pins
====

* Every signal pin is on M5, one every 0.96 um. Inputs, the clock, the reset,
  the scan ports and in_ready are on the north edge (67 pins). The output
  stream and out_ready are on the south edge (23 pins).
* Each bus runs in bit order from west to east, and the north and south groups
  are centred on the same x range over the middle of the block.
* ``views/twister_pins.csv`` gives every pin's edge, layer, x from the die's
  west edge and offset from the die's centre line. The offsets equal those of
  the committed pin table, ``flow/pins.csv``.

Clock
=====

* One clock, clk, at 941 ps in function and 10 ns in scan shift. There is no
  other clock and no asynchronous input.
* Clock insertion delay of the rising edge from the clk pin to the register
  and SRAM clock pins, timed flat on the views' SPEF without derates and with
  the constraints' BUFx4 at the pin, by the model check; the Liberty models
  agree with it within 2.7 ps:

  ======  ==========================  =============================
  Corner  Insertion, earliest-latest  Mean register arrival (ports)
  ======  ==========================  =============================
  SS      200.4 to 243.2 ps           222.0 ps
  TT      153.4 to 193.7 ps           170.6 ps
  FF      127.2 to 168.3 ps           143.4 ps
  ======  ==========================  =============================

  The mean register arrival is sign-off's, midway between early and late with
  the 5% derates, as the port budgets count it. The row's clock spine should
  be balanced to the block's clk pin with these latencies in mind.
* Port budgets count from the mean register arrival: inputs have 470 ps
  (rst_n 380 ps) and outputs 425 ps. The views' constraints name one
  register clock pin as the reference of every port delay,
  ``u_egress.u_descriptor_queue.entry[7][10]$_DFFE_PP_/CLK``, a register of
  the egress's descriptor queue, whose early and late arrivals lie within
  0.59 ps of those of the pin that the sign-off command's helper picks at
  each corner, so they stand without that helper, which the project's own
  constraints source. ``make views-sdc-check`` times the routed block with
  both and compares every port's slack, in both modes at all three corners;
  the largest difference was 0.60 ps.
* Sign-off reads +53.5 ps of setup at SS and +6.8 ps of hold at FF. The SRAM
  inputs hold at least 17.9 ps at FF, against the 10 ps that the
  specification's clocking section asks there because the SRAM views are
  typical only.

Paths to time again flat
------------------------

Hold inside a block can read a few ps worse in flat timing at the top than
in the block alone, which is why repair keeps 5 ps of margin on every path. A
flat top-level run should look again at these:

* hold at the SRAM inputs at FF, whose margin rests on the typical-only views;
* the port paths, whose budgets count from the block's mean register arrival
  and so depend on how the spine meets the clk pin;
* the input ports with the least hold at FF in the functional mode, from
  +22.7 ps (``scan_in[0]``) and +28.7 ps (``in_data[1]``), as the views'
  constraints check times them with the project's constraints. The block's
  worst hold path, +6.8 ps at FF in both modes, is a scan hop from bank 0's
  ``read_done`` to bank 1's ``macro_write``, inside the block.

Reset
=====

* rst_n is synchronous and active low, with a 380 ps input delay. It is
  registered beside its pin and reaches the logic through a tree of three
  stages (D = 3 in *Twister-LDPC interface*, section Reset).
* A single low sample is a full reset. With edge k the first that samples
  rst_n low and edge h the first that samples it high again, in_ready falls
  at edge k and rises at edge h + 3, for a pulse of any length. A beat taken
  at edge k is lost with the rest of the block. A sender may offer a beat in
  any cycle after edge k, the cycle in which rst_n is released among them,
  and the first beat after the reset moves at edge h + 4 if it is offered
  then.
* out_valid falls at edge k + 2. The first output packet after every reset is
  the reset status packet, offered from edge h + 4.

Scan
====

* scan_en is held at 0 in function. The eight chains run from scan_in[n] to
  scan_out[n] and have 3,602 flops (chains 0, 2, 4 and 6) or 3,603 (chains 1,
  3, 5 and 7).
* The kit's scan flop has only an inverting output, and every hop runs from
  one flop's output to the next flop's scan input, directly or through the
  buffers that hold repair added. A chain of n flops therefore presents at
  scan_out the value shifted in n cycles earlier, inverted when n is odd, so
  chains 1, 3, 5 and 7 invert. ``make scan-check`` flushes each chain and
  checks this.
* Shift runs at 10 ns. Shift-mode hold at FF is +6.8 ps.
* The 99 spare flops are outside the chains, with their clock, data, scan
  input and scan enable tied low.

Power
=====

* VDD and VSS come in on the block's M8 and M9 straps, which are its supply
  pins.
* Power on the workload run: 122.3 mW at TT (release 1.0: 143.5 mW). Of it,
  64.8 mW are the ten SRAMs: their Liberty's own figure on the workload's
  activity, 32.8 mW, plus the 3 mW for each 64 x 256 and 4 mW for each
  256 x 128 that the requirements give for IR analysis, 32 mW in all, which
  the sign-off command adds to each instance's own figure. The cells draw
  57.6 mW, of which the spares draw leakage only.
* Static IR drop from the block's pins: 1.38% on VDD, at the bank 0 SRAMs,
  and 1.31% on VSS, at the bank 3 SRAMs. The requirements' 3% per rail is shared between the
  block and the array's grid, since the drops add, so the block leaves the
  array's grid 1.62% of VDD and 1.69% of VSS down to its pins. Sign-off fed
  the block over all of its top straps, so a grid with fewer feed points may
  read more drop inside the block as well.

Spare cells and metal-only changes
==================================

* The block carries 99 clusters of spare cells on a 23 x 5 grid over the core,
  1,386 cells in all, so that a timing or logic fix after the base masks can
  be made in the metal alone. Each cluster holds two INVx2, two BUFx2, NAND2,
  NOR2, AND2, OR2, AOI21, OAI21, AO22, XOR2, a scan flop (SDFHx1) and a
  TIELOx1, all RVT. Every register lies within 22 um of a cluster (20.6 um at
  most on ``route-15``). The specification's section *Spare cells* gives the
  plan.
* The spares are named ``spare_cCC_rRR_KIND``. Their inputs are tied low by
  the cluster's tie cell and their outputs are open, so they draw leakage
  only. The spare flops' clocks are tied low, so the flops are no clock sinks,
  and they lie outside the eight scan chains.
* A metal-only change rewires through V1 and M2 to M7 and leaves every cell,
  its place and the fill as they are, the base layers too. The pins, the pin
  order, the outline, the power grid and so the LEF abstract stay unchanged,
  and the array needs no new floorplan. It changes the routed netlist, the
  SPEF, the GDS's metal and the Liberty models and constraints, which the
  array takes again from the change's own build folder.
* ``make eco ECO_NAME=NAME`` applies the patch in ``eco/NAME`` to the routed
  block and writes the changed layout, netlist, parasitics and views into
  ``build/eco/NAME``. Each change has its own sign-off configuration, which
  holds the base layers, pins, pin order, outline and placement frozen
  against the block's DEF. Two trials on ``route-13``, a hold fix and a change
  of next-state logic, are recorded and not released (run records *Trial ECO a
  (hold)* and *Trial ECO b (function)*); their patches name ``route-13``'s
  cells and nets and run at commit 04730f2.

Hand-off views
==============

The small views are committed in ``views/``, each with a first line that
names the script that wrote it, and sign-off holds each equal to the one that
``make views`` has just built from the routed block. The GDS, the netlist and
the SPEF are too large to commit. ``make views`` writes them into
``build/twister/views``, and the run record *Release 1.3* gives each one's
size and SHA-256 for release 1.3 (the records of the earlier releases for
theirs).

=====================  ========================================================
File                   Contents
=====================  ========================================================
``twister.lef``        the abstract, 594.864 x 122.580 um, with the 90 signal
                       pins on M5, VDD and VSS as the M8 and M9 straps, and M1
                       to M7 blocked over the whole die
``twister_ss.lib``     Liberty model at SS
``twister_tt.lib``     Liberty model at TT
``twister_ff.lib``     Liberty model at FF
``twister_func.sdc``   the functional mode's constraints, 941 ps
``twister_shift.sdc``  the scan shift mode's constraints, 10 ns
``twister_pins.csv``   the pin order, each pin's edge, layer, x from the die's
                       west edge and offset from the centre line
``twister.gds``        (build only) the routed layout with the kit's cell
                       layouts, and empty SRAM cells, since the kit has no SRAM
                       layout
``twister.v``          (build only) the routed netlist, without taps and fill
``twister.spef``       (build only) the router's extraction of the routed
                       layout, which the models were timed with
=====================  ========================================================

Each model is written in a router session that has only its own corner's
Liberty loaded, from the functional constraints with the ``set_driving_cell``
lines taken out, so that no arc holds a driver that the top adds again. It
times the block with the views' SPEF, 5% derates and the SRAMs at their typical
views with 10% derates. The models hold the functional mode alone. scan_en is
held at 0 there, so it has no arc, and the scan ports are timed at the
functional clock. The shift mode is given only as constraints.

Model check
-----------

``make model-check`` times each model and the flat routed netlist with the
same SPEF and the functional constraints in OpenSTA, and compares every port.
Both sessions count the port delays from the clock pin, since the model has no
registers to take a mean arrival from, and both keep the BUFx4 driver and 10 fF
load. It fails on a difference over 10 ps, on a port that either side leaves
untimed, and on any driver with a load but no parasitics. On ``route-15`` the
largest difference was 2.7 ps.
