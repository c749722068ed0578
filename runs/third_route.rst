Third routed pass
=================

``route-9`` passed sign-off with 8,420 hold buffers, 5,551 of whose chains ended at a scan flop's scan input,
and with +5.5 ps of hold at FF at the west check store's SRAM inputs, whose views are typical only. This pass
fixes both at their cause and leaves the rest of the flow as it was. The result, ``route-10``, is the layout of
commit 365337c. It was built twice with ``make final`` on eight threads, at commit 9f1ffe5 in ``build/r10`` and at
365337c in ``build/twister``, and the two builds gave the same DEF and netlist byte for byte.

Scan hold at its cause
----------------------

The chains were stitched by place after the first global placement, before the clock tree existed. The stitch
snakes through each chain's band in stripes, while the tree builder groups flops into leaves by its own
clustering, so about half of the hops joined flops of two different leaves. Timed on the placed wires right
after the tree of ``route-9``, the 13,767 hops within one leaf kept at least 10.6 ps of hold at FF, while 259 of
the 14,684 hops between leaves had negative slack and 1,426 lay below the 5 ps margin of repair. Repair gave each
such hop a chain of buffers, and those buffers also load the flop's output in function.

A new stage, ``flow/scan_order.tcl``, runs between the tree and repair. Each chain keeps its flops, its ports and
its last flop, the scheduler's write-back valid line that the reset check needs. The chain runs through the flops
of one leaf after another, nearest flop first, and from a leaf it steps to the first of the next four leaves
along the placed order whose mean clock arrival at FF is at most 2 ps later than the present leaf's, or else to
the earliest of those four. Buffers and inverters that repair had put on the old hops and that drive nothing
afterwards are removed. The stage's own report on ``route-10``::

    SCAN ORDER before: 28812 flop to flop hops, 13822 of them within one leaf; 28820 scan inputs, 201 below 0 ps, 813 below the 5 ps hold margin, worst -15.1 ps
    SCAN ORDER after: 28812 flop to flop hops, 27695 of them within one leaf; 28820 scan inputs, 8 below 0 ps, 35 below the 5 ps hold margin, worst -9.4 ps
    SCAN ORDER 1109 steps between leaves, 123 of them to a clock more than 2 ps later, the latest 11.6 ps; 85 buffers and inverters left driving nothing were removed

The chains keep their lengths, 3,602 flops in chains 0, 2, 4 and 6 and 3,603 in the others. On the same stage
of ``route-9``'s database the order left 55 scan inputs below the margin, against 1,430.

SRAM hold margin
----------------

The SRAMs' Liberty views are typical only and give every input a flat 50 ps hold time at every slew. The
constraints derate the SRAMs' delays by 10%, as sign-off asks of a typical-only view, but no derate touches a
hold time. The SRAM inputs are given 10% of that hold time, 5 ps, on top of the 5 ps margin that every path keeps
for flat timing at the array's top, so they are aimed at 10 ps past the 8 ps uncertainty. The flow's own
constraints give the SRAM clock pins 13 ps of hold uncertainty, against the clock's 8, so that repair holds the
margin there and nowhere else. The sign-off constraints are unchanged. The reason stands in the specification's
clocking section, and ``make sram-hold-check``, a new own check, holds the 10 ps on sign-off's extraction.

Worst hold slack at FF of each SRAM's pin groups, on sign-off's FF extraction of each layout (``--only
slack,clocks,power`` runs on copies of the two layouts) and the functional constraints,
by ``scripts/sram_hold.tcl``:

Each cell gives ``route-9`` and then ``route-10``, in ps:

====================  ================  ================  ================
SRAM                  Address           Write data        Enables
====================  ================  ================  ================
Bank 0 low            145.5 / 144.7     70.5 / 98.2       134.8 / 148.4
Bank 0 high           144.5 / 143.8     88.2 / 84.5       134.8 / 148.2
Bank 1 low            108.8 / 133.8     95.2 / 93.0       92.4 / 121.1
Bank 1 high           105.3 / 131.8     71.1 / 81.0       91.5 / 121.1
Check store west      18.7 / 27.6       5.5 / 15.3        24.7 / 27.7
Check store east      135.0 / 119.9     6.9 / 19.2        28.9 / 29.2
Bank 2 low            156.7 / 136.4     26.7 / 40.0       124.8 / 97.5
Bank 2 high           156.0 / 135.3     40.8 / 29.4       125.8 / 98.0
Bank 3 low            140.3 / 125.3     37.4 / 23.6       86.5 / 94.4
Bank 3 high           138.8 / 123.8     24.9 / 21.3       86.5 / 94.3
====================  ================  ================  ================

Every group now holds at least 15.3 ps, the west check store's write data, against 5.5 ps before. Some
groups of banks 2 and 3 hold less than before but stay above 21 ps, since those inputs had far more than the
margin and repair does not aim at them.

Results
-------

Router's figures come from the flow's reports, on its own extraction. Sign-off's come from the whole sign-off
run on ``route-10`` (``make signoff SIGNOFF_OPTIONS=--record`` at commit cd610c8, SIGNOFF PASS with 29 checks passed, 2 hours 42 minutes on eight cores) and, for ``route-9``, from the run recorded in *Second routed pass* and from a
partial run of slack, clocks and power on a copy of its files, stopped once its slack check had passed.

=============================================  ==================  ==================
Figure                                         route-9             route-10
=============================================  ==================  ==================
Setup at SS, func, sign-off                    +72.7 ps            +87.4 ps
Hold at FF, func and shift, sign-off           +5.5 ps             +8.5 ps
Worst hold at a scan input, shift, FF          +7.1 ps             +8.5 ps
Scan inputs under 10 ps of hold, shift, FF     147                 4
Worst hold at an SRAM input, FF                +5.5 ps             +15.3 ps
Power on the workload, TT                      144.8 mW            143.5 mW
Static IR drop, VDD and VSS                    1.46%, 1.38%        1.45%, 1.38%
Clock-pin slew at TT, sign-off                 35.7 ps             33.2 ps
Skew at SS, sign-off                           not kept            52.4 ps
Port-register skew, sign-off's figure          22.3 ps             35.8 ps
Wire length                                    1,844,090 um        1,846,659 um
Setup at SS, router                            +61.2 ps            +78.8 ps
Hold at FF, router                             +7.3 ps             +8.7 ps
Insertion delay at SS, router                  260.9 to 296.7 ps   225.6 to 282.3 ps
Skew at SS, router                             35.8 ps             56.7 ps
Global-route overflow, adjusted (whole)        345 (0)             401 (0)
Detailed-route violations                      0                   0
Placed cells                                   108,860             101,773
Cell area                                      18,060.0 um2        17,439.6 um2
Utilization                                    47.96%              47.08%
SLVT share of cells                            4.2%                4.6%
=============================================  ==================  ==================

The scan-input rows come from the endpoint slacks that sign-off's FF timing of the shift mode writes, for
``route-10`` in the whole run and for ``route-9`` in the partial run on a copy of its files. Every worst hold path
of ``route-10``, at every corner and in both modes, now ends at a scan input (at FF the hop from
``u_reset.reset_west_channel`` to ``u_scheduler.bank_egress_valid[2]``), since the functional mode times the scan
inputs too.

Hold buffers by where their chain ends, counted on the routed database as in *Second routed pass*:

======================  ===========  ============
chain ends at           ``route-9``  ``route-10``
======================  ===========  ============
a scan input            5,551        237
an SRAM input           236          288
another data input      394          535
all hold buffers        8,420        1,483
======================  ===========  ============

The chains that end at SRAM inputs grew by 52, as the wider margin there asks. Those that end at other data inputs
grew by 141, on a tree and placement that differ from ``route-9``'s, and were not traced one by one.

The cut through each macro column on the global routes, as in *Second routed pass*:

================  =====  ==============  ==============
Column            Nets   M6, route-9     M6, route-10
================  =====  ==============  ==============
Bank 1            1,802  1,409 of 1,505  1,415 of 1,505
West check store  1,800  1,272 of 1,354  1,264 of 1,354
East check store  1,791  1,234 of 1,354  1,239 of 1,354
Bank 2            1,792  1,395 of 1,505  1,390 of 1,505
================  =====  ==============  ==============

The crossing did not fall. The nets that must cross each column are the same, and the tracks they take on M6
changed by less than 1%, so the scan hold buffers were not what filled the cut; it stays at 91 to 94%.

The clock skew at SS rose from 35.8 to 56.7 ps on the router's extraction, within the specification's 80 ps,
and the insertion fell from 260.9 to 296.7 ps to 225.6 to 282.3 ps. The layout differs from ``route-9``'s from
detailed placement on, where the only changed input is the flow's constraints with the SRAM hold uncertainty, so
the tree is built on another placement. The skew grows at the global routes (22.9 ps after repair, 66.5 ps on
the global routes, against 16.5 and 53.4 ps on ``route-9``). The skew was not worked on further.

Not checked
-----------

- The router's own hold figures and the scan order stage's estimates come from placement wires; the table's
  sign-off rows are the measure.
- The 141 more hold chains at data inputs were not traced one by one, nor the higher skew after the global
  routes.
- The SRAM margin rests on the typical-only views. The 10 ps is a judgement from their flat hold time and the
  derate that sign-off applies to their delays, not a characterised figure.
- The project's equivalence check runs on the placed netlist, where it passed in continuous integration at
  cd610c8; the chains are ordered after placement. Run by hand on the routed netlist of ``route-10`` it ended
  inconclusive (exit 2, no answer) after 27 minutes with 8,922 registers it could not pair, so it is not counted
  as a pass. Sign-off's equiv and rtl checks proved the routed netlist equal to the synthesized one and to the
  RTL, all 28,820 registers and 2,398 macro inputs, in the whole run.
- The partial run on ``route-9``'s copy was stopped after its slack check, so the power and IR of ``route-9``
  above come from its whole run in *Second routed pass*.
