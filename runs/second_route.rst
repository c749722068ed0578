Second routed pass
==================

This pass took the frozen RTL through the flow twice more, as runs ``route-8`` and ``route-9``, and ran the
whole sign-off on ``route-9``. Three changes to the flow came from the first routed pass and the outline
that RTL freeze fixed.

- The core is fixed at 590.544 x 118.260 um, 438 rows and 1,367 steps of 0.432 um, in place of a size from
  the netlist's area. The die is 594.864 x 122.580 um.
- The clock root is driven straight from the clock pin. In ``route-7`` the tree builder had put a second
  root buffer between the pin and the flow's root, and built the tree of LVT buffers, which gave 348 ps of
  insertion against the limit of 350 ps. The tree is now built of SLVT buffers.
- Detailed placement moves any lane-group cell that global placement put across the die's centre line back
  into its own half, before legalizing. On the first trial's placement three flops of group 5 lay up to
  29 um west of the line, and the floorplan check's new lane-group item failed on them.

``route-8`` had the first two changes and the old scan stitch. ``route-9`` added the lane-group move and the
stitch that ends each chain on the scheduler's write-back valid line (run record *Own checks*). It was
built with ``make final`` at commit 8667605 on eight threads, in 10 minutes from synthesis to the ECO
round's GDS.

Results
-------

Figures on routed wires come from the router's extraction, setup at SS and hold at FF, in the functional
mode.

=====================================  ==================  ==================  ==================
Figure                                 route-7             route-8             route-9
=====================================  ==================  ==================  ==================
Setup at SS after repair               +18.7 ps            not kept            +25.4 ps
Setup on the global routes             +18.7 ps            +55.8 ps            +49.1 ps
Hold on the global routes              not kept            +8.6 ps             +7.4 ps
Global-route overflow, adjusted        585 tracks          406 tracks          345 tracks
Global-route overflow, whole           0                   0                   0
Detailed-route violations              0                   0                   0
Setup at SS, extracted                 +20.9 ps            +72.4 ps            +61.2 ps
Hold at FF, extracted                  +6.8 ps             +8.5 ps             +7.3 ps
Insertion delay at SS, extracted       289.6 to 347.8 ps   240.0 to 265.6 ps   260.9 to 296.7 ps
Skew at SS, extracted                  58.2 ps             25.6 ps             35.8 ps
Largest clock slew at TT, extracted    35.6 ps             31.6 ps             36.7 ps
Hold buffers                           9,301               not counted         8,420
Cells besides taps and fillers         109,564             106,724             108,860
Utilization                            49.00%              47.65%              47.96%
SLVT share of cells                    3.5%                4.3%                4.2%
ECO round                              nothing to fix      nothing to fix      nothing to fix
=====================================  ==================  ==================  ==================

The SLVT tree takes 50 to 80 ps off the insertion delay, and the worst setup path in the lanes gains about
40 ps with it. ``route-9`` reads 11 ps less setup and 31 ps more insertion than ``route-8``. Its placement
differs from the stitch onwards, and the latest sinks are bank 3's read word registers at the east end.
Both runs keep 53 ps or more below the insertion limit.

The flow's hold-buffer report counted only the round after the tree (3,773 on ``route-9``), and ``route-8``'s
figure came from it. The final report now counts every buffer that hold repair added, in every round.

================================  ==================
Hold buffers on route-9           Count
================================  ==================
repair after the tree             3,858
repairs on the global routes      4,562
in the routed block               8,420
chains ending at a scan input     5,551
chains ending at an SRAM input    236
chains ending at other data pins  394
================================  ==================

Most hold buffers mend shift paths, from a flop's output to the next flop's scan input, since the flow
leaves scan_en free so that the shift mode gets hold repair too. Two neighbours in a chain can sit under
different leaf buffers of the tree, and the 8 ps hold uncertainty and 5% derates leave such a direct wire
a few ps short. The 2,388 SRAM inputs took only 236 chains.

Density and congestion
----------------------

The density map of the routed block, fill and decap left out. Each digit is the tenth of a 10.8 um bin's
free area that cells fill, and ``#`` marks a bin that a macro covers. North is at the top.

::

  0000000000000000006646100001456610000000000000000000000
  0000000000000000037777426515677620000000000000000000000
  ###001###0000000056666656656666621200000330000###100##0
  ###000####0000000666666787766656677610137500#####000###
  ###000#####000000677687777776646677750144000#####000###
  ###000#####000002777777766767622677774100000#####000###
  ###000#####000026677777776666751777776763000#####000###
  ###000#####000067777777767666656577775775000#####000###
  ###000#####000067767776666673136677776775000#####000###
  ###000#####000057767777666654136578753652100#####000###
  ###002#####000015346776665555525533313567648#####300###

The lane fields fill to 6 to 8 tenths, against 6 to 7 after placement, and the bank channels stay empty. The
centre column at 3 and 1 tenths is the gap between the west and east lane groups. The east check store's
neighbourhood is fuller than the west's, since group 8 holds the check store's staging registers.

The cut through the middle of each macro column on the global routes, against the first placement and
``route-5`` (run records *First placement* and *First routed pass*).

================  =====  ===============  ==============  ==============  =================================
Column            Nets   M6, placement    M6, route-5     M6, route-9     Strip above, route-9 (M2, M4, M6)
================  =====  ===============  ==============  ==============  =================================
Bank 1            1,802  1,006 of 1,505   1,288 of 1,505  1,409 of 1,505  578/680, 450/547, 333/410
West check store  1,800  885 of 1,354     1,145 of 1,354  1,272 of 1,354  744/931, 509/749, 410/561
East check store  1,791  925 of 1,354     1,155 of 1,354  1,234 of 1,354  765/931, 583/749, 410/561
Bank 2            1,792  1,028 of 1,505   1,290 of 1,505  1,395 of 1,505  581/680, 411/547, 329/410
================  =====  ===============  ==============  ==============  =================================

The crossing now uses 91 to 94% of M6 over the stacks, against two thirds at the first placement and 85%
on ``route-5``. The nets are the same, so the rise is the wires of hold and repair buffers, which lie in the
channels and cross with them. No gcell over a stack is over its whole capacity, and detailed routing
closed without a marker, but the crossing has little room left for any change that adds wires there.

Over-capacity against the adjusted capacity lies mostly on M2 and M6 along the macros' pin edges, and no
gcell is over its whole capacity. Detailed routing took 1.7 minutes and left no marker.

Sign-off
--------

The whole sign-off ran on a copy of ``route-9``'s files (``-D layout=``), on four cores with
``--record``, while the flow went on in its own folder. It took 2 hours 25 minutes, most of it in DRC,
IR drop and the routing check, and ended ``SIGNOFF FAIL`` with 26 checks passed. The three failures were
the open rows for DRC, the clocks and the record, each failing because nothing failed under it any more.

::

  PASS  bench        15 of 15 items passed, 206 s
  PASS  gatesim      24 of 24 items passed, 1037 s
  PASS  mutants      2 of 2 items passed, 1505 s
  PASS  lvs          7 of 7 items passed, 1709 s
  FAIL  drc          3 of 4 items passed, 5676 s
          fail pending/*: nothing fails under the pending row twister:drc: remove the row
          note: the deck ran on 156 of the die's 780 windows; --seed draws others
          note: 134995 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  slack        36 of 36 items passed, 6498 s
  PASS  ir           2 of 2 items passed, 7595 s
  FAIL  clocks       10 of 11 items passed, 8344 s
          fail pending/*: nothing fails under the pending row twister:clocks: remove the row
  PASS  routing      6 of 6 items passed, 8712 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row twister:record: remove the row
  SIGNOFF FAIL twister (not signed off): 26 passed; failed: drc, clocks, record

================================  ====================================================================
Figure                            Sign-off on route-9
================================  ====================================================================
setup at SS, func                 +72.7 ps
hold at FF, func and shift        +5.5 ps
clock slew at TT                  35.7 ps, at most 60, bank 1's read word
port-register skew at SS          22.3 ps, at most 47.1, mean clock arrival 255.2 ps
IR drop                           1.46% on VDD (10.2 mV at bank 3's lower SRAM), 1.38% on VSS
power at the workload             144.8 mW
sustained rate                    97%
================================  ====================================================================

The M6 and V7 markers of ``route-5`` did not come back in the 156 windows drawn, and the slowest clock pin at
TT is 35.7 ps, so the DRC and clock rows have left the open items.

With the list of open items empty, ``make signoff`` at commit 7c3fe1f judged the layout of the repeat build
below, which is ``route-9`` byte for byte, on eight cores in 2 hours 17 minutes, and then ran the project's
own checks.

::

  PASS  drc          3 of 3 items passed, 2584 s
  PASS  slack        36 of 36 items passed, 5409 s
  PASS  ir           2 of 2 items passed, 5709 s
  PASS  clocks       10 of 10 items passed, 6997 s
  PASS  routing      6 of 6 items passed, 8210 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS twister: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed in the same target passed, each on the routed block: scan shift through all
eight chains, the four-state reset check on the RTL and on the netlist, clock insertion and skew, utilization
and aspect, the SLVT share, and the model check of the three Liberty views (2.3, 2.5 and 2.6 ps at most at
SS, TT and FF, against 10 ps).

Repeat build
------------

The layout was built once more with ``make final`` and ``make views`` from an empty build folder, at a later
commit whose changes touch only reports, tests and documents. The ECO round's DEF and netlist came out equal
to ``route-9``'s byte for byte, and the final reports gave the same figures. The flow's runs therefore repeat
exactly at eight threads.

Worst paths
-----------

Sign-off's timing on its own extraction, with the 5% derates and the specification's uncertainty.

=====  ===============  ==================================================================================
Mode   Check            Worst path
=====  ===============  ==================================================================================
func   setup at SS      +72.7 ps, lane group 4's drain slot to lane 2's posterior register
func   hold at FF       +5.5 ps, a check-store staging register into the west check-store SRAM
shift  setup at SS      +4,226.6 ps, the scan enable into lane group 5's distribution register
shift  hold at FF       +5.5 ps, the same path as in func
=====  ===============  ==================================================================================

Not run and open
----------------

- The SRAMs have typical views only, so every figure through them is an estimate under the 10% derate.
- ``route-8`` was not kept, and its hold buffers were not counted in full.
- Sign-off's DRC ran on 156 of the die's 780 windows, the ones its draw picked. The other windows were not
  checked in this run.
- Sign-off's equivalence compares the netlists with scan_en at 0 and leaves the scan outputs out. The scan
  shift check covers the chains instead.
- Hold at FF is +5.5 ps, at the west check-store SRAM's inputs. A top level that times the block flat can
  read hold a few ps worse than the block alone, so the array's owner should check these paths at the top.
