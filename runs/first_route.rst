First routed pass
=================

This is the first pass of the whole decoder from synthesis to GDS, run ``route-5`` in the table of runs. It
took the RTL as committed, with the stages after placement that this pass added: clock tree, repair,
global route, detailed route, fill and final views, the ECO round and the GDS merge. The clock tree's own
trials stand in Clock tree. Figures on routed wires come from the router's extraction with the platform's
rules.

Four earlier runs stopped at the global route or at detailed routing, and each changed the flow.

- ``route-1`` had BUFx4 and BUFx8 on the tree's long branches. On the global routes the clock reached a
  bank's SRAM 87 ps after the register that reads it, and setup missed by 15.1 ps. Its repairs also ran
  outside the global route's incremental session, so their wires were never routed again.
- ``route-2`` moved each clock gate to the middle of its registers. Skew on the global routes stayed at
  96.5 ps and setup at -14.8 ps, with hold at -6.9 ps.
- ``route-3`` took only the three strong buffers and let the tree builder copy clock gates, but ran its hold
  repair last on the global routes. The 3,107 hold buffers of that repair and their new routes left setup at
  -66.7 ps, TNS -946 ps, with slew up to 650 ps on long nets from the bank channels. The stage now repairs
  twice, the second time on the routes of the first round's changes, and the second round repairs slew too.
- ``route-4`` passed the global route at +27.3 ps. Its detailed route left 4 spacing markers on M4 where the
  two macros of each bank stack met 24 nm apart. The upper macro now starts at least the M4 corner spacing
  above the lower one before its pins are snapped to a track.

Clock tree
----------

The tree has 729 buffers under a root at mid-height, and the tree builder made 290 copies of clock gates.
The SRAM clock pins sit on the register tree. Insertion and skew are the late arrivals at SS over the
28,830 sinks, SRAM clock pins included.

==============================  ==================  ==================  ==================
Figure                          After the tree      Global routes       Routed, extracted
==============================  ==================  ==================  ==================
Insertion delay at SS           289.5 to 311.6 ps   308.3 to 391.2 ps   281.3 to 328.7 ps
Skew at SS                      22.1 ps             82.9 ps             47.3 ps
SRAM clock pins at SS           290 to 309 ps                           281 to 292 ps
Largest clock slew at SS        45.5 ps             190.4 ps            48.0 ps
Largest clock slew at TT                                                36.0 ps
==============================  ==================  ==================  ==================

The global routes read the long branches up to 80 ps slower than extraction does. Before the ECO round
three registers of bank 0's read word had 107 ps of clock slew at TT, since setup repair had drawn them
40 um from their leaf buffer. The ECO round gave them a buffer of their own.

Repair, global route and detailed route
---------------------------------------

=============================================  ============================================
Figure                                         Value
=============================================  ============================================
Setup at SS after repair, placement wires      +24.9 ps, TNS 0
Hold at FF after repair                        +7.0 ps
Hold buffers after the tree                    3,947, of which 191 in chains to SRAM pins
Hold buffers in the global route's repairs     4,645
Setup at SS on the global routes               +37.0 ps, TNS 0
Hold at FF on the global routes                +8.4 ps
Global-route overflow, adjusted capacity       259 tracks in 251 gcell layers
Global-route overflow, whole capacity          0
Detailed-route violations                      0, after 1.2 minutes on eight threads
=============================================  ============================================

Most of the adjusted overflow lies on M6 and M2 along the pin edges of the bank macros and in the
2.16 um margin under the stacks. The router's own message said that every such gcell had free tracks, and
detailed routing closed without a marker.

The 8,592 hold buffers are far more than the 2,120 SRAM inputs alone would need. Most came on the global
routes, where the clock's latency moved by up to 80 ps against the tree's own estimate. This is the count
that the design review's R9 asks for.

Crossing the bank stacks
------------------------

The cut through the middle of each column, on the global routes of this pass, against the first placement
(First placement).

========================  =====  ==============  ==============  ==================================
Column                    Nets   M6, placement   M6, this pass   Strip above, this pass (M2, M4, M6)
========================  =====  ==============  ==============  ==================================
Bank 1                    1,804  1,006 of 1,505  1,288 of 1,505  611/652, 490/524, 355/393
West check store          1,804  885 of 1,354    1,145 of 1,354  780/903, 558/726, 434/544
East check store          1,791  925 of 1,354    1,155 of 1,354  761/903, 564/726, 425/544
Bank 2                    1,794  1,028 of 1,505  1,290 of 1,505  596/652, 453/524, 351/393
========================  =====  ==============  ==============  ==================================

The crossing carries the same nets as at the first placement, and over the stacks it now uses 85% of M6
against two thirds. The hold buffers and repair buffers in the channels add their wires to the same
crossing. No gcell over a stack overflows its whole capacity.

Routed timing
-------------

Each mode's own constraints, behind the built tree, on the routed and filled design after the ECO round.

=====  ===============  ==================================================================
Mode   Check            Worst path
=====  ===============  ==================================================================
func   setup at SS      +47.5 ps, lane group 8's drain slot to a lane's posterior register
func   hold at FF       +6.6 ps, the west channel's reset copy into a lane's scan input
shift  setup at SS      +4,212.2 ps, the scan enable into the read rotator's output register
shift  hold at FF       +6.6 ps, the same path as in func
=====  ===============  ==================================================================

No pin breaks a slew, capacitance or fanout limit. The layout has 108,586 cells besides taps and fillers,
18,037 um2 of them, and utilization is 48.94% of the core with taps and macros. SLVT cells are 3.7% of
the cells.

Sign-off checks
---------------

The sign-off command's groups ran on this layout one ``--only`` call at a time, each with its own output
folder, since together they take longer than the time that was left.

===========================================  ==============================================================
Checks                                       Outcome
===========================================  ==============================================================
equiv, structure, crossings                  pass; the routed netlist with its gate copies is proved equal
placement, macros, grid, routing, antenna    pass; the routing check took 31 minutes
lvs                                          pass; the SRAMs are black boxes taken as their LEF pins
timing, func mode                            setup +59.5 ps at SS, hold +5.6 ps at FF, +13.2 ps at TT
timing, shift mode                           setup +4,224.6 ps and hold +18.7 ps at SS
===========================================  ==============================================================

Each of these checks failed only on its row in the list of open items, which said that no routed layout
existed yet. Sign-off's extraction reads the func mode's setup 12 ps better than the router's. Its worst
hold path at FF is a register-to-register path inside bank 2's read word, at +5.6 ps.

Scan outputs after reset
------------------------

The reset check of the routed netlist found six scan outputs unknown in every functional cycle after reset.
Each of those chains ended on a register that reset does not clear, and a chain's last flop drives its
scan output in operation too. The stitch now gives the last place of each chain to the reset register
nearest the end of its order, and run ``route-6`` repeated the flow from the stitch onwards.

=====================================  ==================  ==================
Figure                                 route-5             route-6
=====================================  ==================  ==================
Setup at SS, func, extracted           +47.5 ps            +58.5 ps
Hold at FF, func and shift             +6.6 ps             +6.9 ps
Setup on the global routes             +37.0 ps            +14.2 ps
Global-route overflow, adjusted        259 tracks          202 tracks
Detailed-route violations              0 in 1.2 minutes    0 in 1.8 minutes
Insertion delay at SS, extracted       281.3 to 328.7 ps   288.9 to 325.2 ps
Skew at SS, extracted                  47.3 ps             36.2 ps
Largest clock slew at TT, extracted    36.0 ps             33.2 ps
Clock buffers, clock-gate copies       729, 290            906, 230
Hold buffers                           8,592               9,773
Cells besides taps and fillers         108,586             110,000
Utilization                            48.94%              49.07%
SLVT share of cells                    3.7%                4.1%
ECO round                              one clock buffer    nothing to fix
=====================================  ==================  ==================

The sign-off checks above ran on ``route-5``. ``route-6`` differs in the order of the scan chains' last
flops and in what the flow rebuilt after them, and has not been through sign-off's checks.

Macro via stacks
----------------

Sign-off's DRC on ``route-5`` found two rules broken that stock blocks keep. M6.W.2, the 640 nm limit on
the height of an M6 shape, failed 42 times, and V7.M7.EN.1, the enclosure of V7 by M7, 3 times, in 154 of
the die's 767 windows. Every marker lay over a bank or check-store macro, where the grid joins the M5 straps
to the M8 straps by via stacks and no M6 or M7 strap runs. The stack's M6 pads took the full 1.536 um of
the via arrays under a 1.6 um M8 strap. The 136,493 markers of the other rules lie in rules that stock
blocks break too.

The macro grid's stacks now keep to two rows of cuts, and run ``route-7`` repeated the flow from the power
grid onwards. The kit's deck ran on two clips of each GDS, over bank 1's stack (x 60 to 100 um, y 0 to
50 um) and over bank 2's (x 505 to 525 um, y 30 to 45 um).

=================  ============  ============
Rule, both clips   route-6       route-7
=================  ============  ============
M6.W.2             63            0
V5.M6.AUX.2        49            13
=================  ============  ============

The clips also showed M4.S.3, M4.S.4 and two via rules in ``route-7`` only, each at the clip's cut edge or
inside a via cell where the clip cut it. V7.M7.EN.1 did not show in either clip of either run, so its fix
is not confirmed. Sign-off's DRC has not run on ``route-7``.

=====================================  ==================
Figure                                 route-7
=====================================  ==================
Setup at SS, func, extracted           +20.9 ps
Hold at FF, func and shift             +6.8 ps
Setup on the global routes             +18.7 ps
Global-route overflow, adjusted        585 tracks
Detailed-route violations              0 in 1.7 minutes
Insertion delay at SS, extracted       289.6 to 347.8 ps
Skew at SS, extracted                  58.2 ps
Largest clock slew at TT, extracted    35.6 ps
Clock buffers, clock-gate copies       752, 306
Hold buffers                           9,301
Cells besides taps and fillers         109,564
Utilization                            49.00%
SLVT share of cells                    3.5%
ECO round                              nothing to fix
=====================================  ==================

The new placement from the power grid onwards moved setup by 38 ps and the longest clock branch by 23 ps
against ``route-6``. The insertion delay now lies 2.2 ps under the specification's 350 ps.

Stage times
-----------

==============================  ========
Stage                           Time (s)
==============================  ========
Clock tree                      14
Repair                          36
Global route with its repairs   98
Detailed route                  79
Fill and final views            14
ECO round with its reroute      45
==============================  ========

Not run and open
----------------

- The SRAMs have typical views only, so every figure through them is an estimate under the 10% derate.
- ``make signoff`` was not run whole. Its DRC alone checks 154 windows of 10 um, about 90 minutes on three
  cores, and the routing check took 31 minutes, so each group ran by itself as listed above.
- ``route-6`` and ``route-7`` have not been through sign-off's checks.
