First placement
===============

This is the first synthesis and placement of the whole decoder at 64 lanes, run ``place-3`` in the table of
runs. The Makefile's placement, congestion, check, equivalence, early sign-off and picture targets ran
from an empty build folder. The RTL was a working copy taken while its units were still landing: the
scheduler stood between two of its commits, and the ingress, egress, skid and FIFO files were not committed
yet. The figures show where the design stands and will move as the RTL settles.

Timing rests on estimated wires and ideal clocks. The SRAMs have typical views only, so every path through
them is an estimate under the 10% derate of the constraints.

Synthesis
---------

============================  ==========
Figure                        Value
============================  ==========
Cells                         89,101
Registers                     28,642
Standard-cell area            13,882 um2
Macro area                    15,258 um2
============================  ==========

Almost a third of the cells are registers, and a quarter are inverters, since every flop of the kit that
has a scan twin offers QN only.

Floorplan
---------

The floorplan stage sizes the core from the netlist. Scan flops replace the plain ones after the floorplan,
so their extra area is counted up front, and the repair, clock tree and hold buffers still to come are
allowed 8% of the cell area.

=================================================  ==========
Term                                               Area (um2)
=================================================  ==========
Macros                                             15,257.8
Synthesized cells                                  13,882.1
Scan flops over plain flops                        2,088.0
Growth of 8% on 15,970.1                           17,247.7
Taps, estimated                                    227.3
Core at 48%, (15,257.8 + 17,247.7 + 227.3) / 0.48  68,192.1
=================================================  ==========

The core came out at 583.632 x 116.910 um (433 rows, aspect 4.99), and the die at 587.952 x 121.230 um
(aspect 4.85). The plan's 522 x 104.5 um assumed 10,800 um2 of cells, scan and buffers together. Synthesis
gave more, so the outline grew in both directions at the same aspect.

Placement
---------

==================================================  ===============
Figure                                              Value
==================================================  ===============
Placed cells, taps aside                            95,724
Cell area                                           16,525.1 um2
Utilization (cells, taps and macros over the core)  46.84%
SLVT share of cells                                 3.1%
Setup at SS, func                                   +62.0 ps, TNS 0
Hold at FF, func                                    +6.7 ps
Setup at SS, shift                                  +4,228.2 ps
Hold at FF, shift                                   +6.7 ps
Slew, capacitance, fanout                           no violation
Global-route overflow                               0 tracks
==================================================  ===============

Setup repair before legalizing found nothing to mend: the worst slack was +55.6 ps under the flow's own
constraints before it and +58.3 ps after. The worst ends by unit, from the thousand worst, are these.

==========================  =====  ==========
Unit                        Ends   Worst (ps)
==========================  =====  ==========
u_scheduler                 162    62.0
lanes                       591    62.3
u_datapath.u_rotate_read    181    95.4
u_egress                    3      163.5
u_bank_1                    20     163.9
u_datapath.u_check_store    5      165.4
u_ingress                   34     177.2
==========================  =====  ==========

The scheduler's worst path runs from its round-robin pointer through the chain selection to a reservation
register, 17 cells deep. The lanes' worst runs through the posterior update, a chain of full adders behind
the v2c register.

Crossing the bank stacks
------------------------

Every macro blocks M1 to M4, so a net that crosses a stack uses M6 over it or the strip above it. The counts
below are the nets with pins on both sides of each column's middle, and the horizontal tracks that the
global route used on the cut through that middle. M2 and M4 over a macro show as nearly full, because the
router counts the obstruction as used.

========================  =====  ==============  ==================================
Column                    Nets   M6 over macros  Strip above (M2, M4, M6)
========================  =====  ==============  ==================================
Bank 0 (west end)         0      0 of 1,505      83/645, 0/519, 58/389
Bank 1                    1,809  1,006 of 1,505  342/645, 365/519, 232/389
West check store          1,809  885 of 1,354    410/896, 341/721, 297/540
East check store          1,786  925 of 1,354    388/896, 317/721, 276/540
Bank 2                    1,789  1,028 of 1,505  336/645, 250/519, 224/389
Bank 3 (east end)         0      0 of 1,505      83/645, 0/519, 58/389
========================  =====  ==============  ==================================

The 1,809 nets over bank 1 use about two thirds of the 3,058 tracks that the global route offers there, and
no gcell overflows. The global route does not count the power grid's via stacks over the macros, whose M6
pads cut about 438 of the 1,505 M6 tracks, so about 94% of the straight M6 tracks over bank 1 are in use
(design review, finding C3). The count matches the first review's estimate of about 1,870 nets, and the
first routed pass routed the crossing with no marker, so the fallback of turned pairs is not needed.

Density
-------

Each digit is the tenth of a 10.8 um bin's free area that cells fill, and ``#`` marks a bin that a macro
covers. North is at the top.

::

  0000000000000000000000000355552210545000000000000000000
  0000000000000000000000000567666775667300000000000000000
  ###000###000003100045414555566565666640000000###100###0
  ###000####0000330457665666665416666665000000####000###0
  ###000#####00032366766666666643665666400000#####000###0
  ###000#####00026666666666605646666756200000#####000###0
  ###000#####00056666676667735347667666400000#####000###0
  ###000#####00066666766666657556767766630000#####000###0
  ###000#####00056656766667666656767656740000#####000###0
  ###000#####00135456656555555435666666630000#####000###0
  ###001#####35641315453455555555555543200000#####200###0

The lanes and the centre pack to 50 to 70% between the check stores, and the bank channels stay almost
empty. The placer keeps the bank registers beside the rotators rather than in the channels (see Bank
channel fence). The channels are then left for the SRAM hold buffers, which come with hold repair after the
clock tree. No hold buffer exists yet, so their count belongs to the first full pass.

Scan, equivalence and early sign-off
------------------------------------

- The swap gave 28,642 scan flops, and the stitch eight chains of 3,580 or 3,581 flops, each ending next to
  its output pin. The floorplan and scan check passed on every item.
- The equivalence check proved the placed netlist, with its scan flops, chains and repair buffers, equal to
  the RTL with the scan enable held low. The RTL reads past the end of some arrays, so registers were
  compared free rather than one to one.
- ``signoff run --early`` on the placed DEF passed lock, placement (taps), exceptions, constrained and sdc.

Stage times
-----------

The stages ran with six threads.

==================  =========
Stage               Time (s)
==================  =========
Synthesis           22
Floorplan           2
Macros              1
Pins                2
Power grid          2
Taps                2
Scan swap           2
Global placement    48
Scan stitch         2
Detailed placement  30
Reports, two modes  7
Congestion          26
Equivalence         40
Early sign-off      about 300
==================  =========

Before and after
----------------

An earlier run on an older working copy of the RTL (``place-1``) ended its eight chains at the south of
their bands. Chain 7 then ran from a flop at the east end to ``scan_out[7]`` at the north centre, about
250 um, which in the functional mode is an output with 425 ps of budget. It failed by 48.0 ps, and seven
lane ends failed by up to 24.2 ps. Each chain now ends in its northmost stripe, at the end nearer its
output pin, so the long wire goes to the first flop, which only the shift mode times. Layout repairs now
keep to the cells that synthesis may use, and setup repair runs before legalizing.

=================  ===========  ===========
Figure             place-1      place-3
=================  ===========  ===========
Worst setup at SS  -48.0 ps     +62.0 ps
Worst end          scan_out[7]  u_scheduler
TNS                -121.5 ps    0
Utilization        46.46%       46.84%
=================  ===========  ===========

The RTL changed between the two runs too, so the lane figures do not compare like for like.

Not run and open
----------------

- No clock tree, routing, extraction or hold repair yet, so no DRC count and no routed timing.
- The kit's fast library of RVT simple cells is a later release than the others and lacks some A-to-Y timing
  groups of its XOR2 and XNOR2 cells. The timer passes those arcs by at FF, so hold through them is not
  timed there.
- The figures rest on the RTL working copy described above, and need a rerun once the RTL has landed.
