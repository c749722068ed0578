Own checks
==========

The sign-off command leaves eight things to the project: the scan shift through every chain, the state of the
control outputs after a reset from an unknown start, the clock tree's insertion delay and skew, the
utilization and aspect of the outline, the SLVT share, the Liberty models against the routed block, the views'
stand-alone constraints against the project's, and the hold margin at the SRAM inputs. Each has a short script and a Makefile target, and
``make own-checks`` runs all of them, keeping each log in ``build/checks``. Every script prints ``FIGURE``
lines and ends with ``PASS`` or ``FAIL``, and exits non-zero on a miss or when it cannot run. A missing file,
tool or bench line is a failure.

What each check measures
------------------------

- ``make scan-check`` (``scripts/scan_shift.py`` with ``tb/twister_scan_tb.sv``) traces each chain through
  the netlist from ``scan_in`` to ``scan_out``, counting its flops and the inversions on the way (the kit's
  scan flop has only QN). It then runs the whole netlist in Verilator with the kit's cell models and the SRAM
  models, holds ``scan_en`` at 1 while every functional input toggles at random, and shifts 256 bits into all
  eight chains at once. The bits are a one walking across the eight inputs, then a walking zero, then a
  pseudo-random run of each chain's own. Each output must show its chain's bits, in the traced polarity,
  exactly the traced length later.
- ``make xcheck`` and ``make xcheck-netlist`` (``scripts/reset_xcheck.py`` with ``tb/twister_xcheck_tb.sv``)
  run the four-state simulator on the RTL and on the netlist, from an unknown state. The bench holds
  ``rst_n`` low for 12 cycles with every data and handshake input unknown, then offers the ``single`` case
  from the first cycle after release, for 12,000 cycles, with ``out_ready`` at random. From the fifth edge of
  reset on, ``in_ready``, ``out_valid``, ``out_last``, ``out_type``, ``out_chain`` and ``scan_out`` must be
  known in every cycle, with ``scan_en`` low, and ``in_ready`` and ``out_valid`` low while ``rst_n`` is held.
  The data of every output beat must be known too, which would fail if an SRAM word were read before it was
  written.
- ``make clock-check`` (``scripts/clock_tree_check.tcl``) reads the final DEF in OpenROAD with the SS
  Liberty, the SRAMs' typical views and the functional constraints, and extracts the routed layout with the
  platform's rules, or reads a given SPEF. It takes the latest rising clock arrival at every register and
  SRAM clock pin, derates included. Insertion is the latest arrival and skew the spread, against 350 ps and
  80 ps.
- ``make area-check`` (``scripts/area_check.tcl``) adds the areas of the standard cells, taps and macros of
  the final DEF over the core area, leaving out fill and decap cells, against 48 +/- 2%. It also gives the
  aspect of the core, which must lie between 4.5 and 5.5, and of the die.
- ``make vt-check`` (``scripts/vt_share.tcl``) counts the final DEF's standard cells by threshold flavour,
  leaving out taps and fill, against an SLVT share of at most 28%.
- ``make model-check`` (``scripts/model_check.py`` with ``scripts/port_timing.tcl``) times each corner's
  Liberty model of the views and the flat routed netlist in OpenSTA, with the views' SPEF and the functional
  constraints counted from the clock pin, and compares the setup and hold slack of every input, the latest
  and earliest arrival of every output and the clock insertion, against 10 ps. It runs on the views that
  ``make views`` wrote, and fails where a driver with a load has no parasitics.
- ``make views-sdc-check`` (``scripts/views_sdc_check.py`` with ``scripts/port_timing.tcl``) times the routed
  netlist with the views' SPEF, once with the views' constraints and once with the project's, each mode at
  each corner in an OpenSTA session of its own, and compares every port's setup and hold slack against 2 ps.
  It fails on a port that one side times and the other does not, and on views' constraints that still source
  the sign-off command's helper.
- ``make sram-hold-check`` (``scripts/sram_hold.tcl``) times the routed netlist with sign-off's FF extraction
  and the functional constraints, and gives the worst hold slack of each SRAM's address, write-data and enable
  pins, against the 10 ps of the specification's clocking section.

Figures on route-5
------------------

Every check ran on the ECO round's DEF and netlist of ``route-5`` (First routed pass), and the scan shift
once more on the placed netlist before it. The simulator checks of the RTL ran on the working copy of the
same day.

================  =================================================  ===============  =======
Check             Figure                                             Limit            Result
================  =================================================  ===============  =======
scan shift        8 of 8 chains, 3,602 and 3,603 flops, 28,820 in    every chain      pass
                  all, in 9.5 minutes (9.4 of them compiling)
reset, RTL        0 unknown control cycles of 12,007, 804 beats in,  none             pass
                  382 out, all data known
reset, netlist    12,007 of 12,007 cycles with ``scan_out`` bits     none             fail
                  0 to 3, 6 and 7 unknown, the other outputs known
clock insertion   321.9 ps (272.4 ps earliest) over 28,830 sinks     350 ps           pass
clock skew        49.4 ps                                            80 ps            pass
utilization       48.94%                                             46 to 50%        pass
core aspect       4.981 (die 4.839)                                  4.5 to 5.5       pass
SLVT share        3.71% of 108,586 cells (LVT 6.08%)                 28%              pass
================  =================================================  ===============  =======

The clock figures come from OpenROAD's own extraction. With the router's extraction of the same layout
(``CHECK_SPEF=build/twister/eco.spef``) they were 328.7 ps and 46.6 ps. The SRAM clock pins are timed on
their typical views, so the figures that they set are estimates.

The netlist's reset check fails because six of the eight chains end on a register without reset, such as
``u_scheduler.program_address[67]`` on chain 3 and ``u_bank_2.macro_data[439]`` on chain 7, whose output
drives ``scan_out`` in functional operation too. Chains 4 and 5 end on reset registers of the input skid and
are known. The RTL ties the scan outputs low, so its run cannot show this. The miss is listed in the open
sign-off items. Ending each chain on a register that reset clears, or gating the scan outputs with
``scan_en``, would mend it.

Seen to fail
------------

Each check was run once on a bad input of its own, made in ``build/checks/bad``, and failed with a non-zero
exit.

================  ==========================================================  ==================================================
Check             Bad input                                                   What it printed
================  ==========================================================  ==================================================
scan shift        a copy of the netlist with the scan enable of the 1,000th   ``FAIL scan_shift: chain 3 128 mismatches from
                  flop of chain 3 tied to 0 (``CHECK_NETLIST``)               cycle 3``, the other seven chains passing
reset, RTL        a copy of the bench that forces ``out_valid`` unknown for   ``FAIL reset_xcheck: 10 cycles with an unknown
                  ten cycles (``XCHECK_BENCH``)                               control output (out_valid)``
clock tree        the skew limit tightened to 40 ps (``CLOCK_SKEW_LIMIT``),   ``FAIL clock_tree: skew 46.6 ps over 40.0 ps``
                  on the router's extraction
utilization       the tolerance tightened to 0.5%                             ``FAIL area: utilization 48.94% outside 48.0 +/-
                  (``UTILIZATION_TOLERANCE``)                                 0.5%``
SLVT share        the limit tightened to 3% (``SLVT_LIMIT``)                  ``FAIL vt_share: SLVT share 3.71% over 3.0%``
scan trace        a copy of the netlist with the scan input of the 2,000th    ``FAIL scan_shift: chain 5 stops after 1999
                  flop of chain 5 tied to 0, which stops before simulating    flops``
missing input     ``CHECK_DEF`` naming a file that does not exist             ``FAIL area: build/none.def is missing``
================  ==========================================================  ==================================================

The first scan shift run, on the kit's unaltered cell models, failed on seven of eight chains with about 100
mismatches each. The models' register tables update at once, so a flop behind a clock gate or a tree buffer
took its neighbour's new bit in the same edge. A three-flop case with a gate and a buffer chain showed the
same fault and was correct once the run-time copies stored the state with a nonblocking assignment, which
the script now writes. The copies also leave out the timing checks, and the compile, which took 20 minutes
with the kit's models, takes 8 to 9 with them.

Not run
-------

The netlist's reset check was run on one case (``single``) and one seed. The scan shift covers the shift
alone, with no capture cycle, since the sign-off command times capture in the functional mode. No check was
run at LANES = 32.

Figures on route-7
------------------

``make own-checks`` ran once more on the ECO round's DEF and netlist of ``route-7``, after the stitch ended
each chain on a register that reset clears and the grid's via stacks were cut to two rows.

================  =================================================  ===============  =======
Check             Figure                                             Limit            Result
================  =================================================  ===============  =======
scan shift        8 of 8 chains, 28,820 flops, longest 3,603         every chain      pass
reset, RTL        0 unknown control cycles                           none             pass
reset, netlist    7,756 of 12,007 cycles with ``scan_out`` unknown,  none             fail
                  every other output known
clock insertion   337.3 ps (280.8 ps earliest) over 28,830 sinks     350 ps           pass
clock skew        56.4 ps                                            80 ps            pass
utilization       49.00%                                             46 to 50%        pass
core aspect       4.981 (die 4.839)                                  4.5 to 5.5       pass
SLVT share        3.46% of 109,564 cells                             28%              pass
================  =================================================  ===============  =======

The netlist's reset check still fails on ``scan_out`` alone. The chain ends now take a reset, yet some of
them become unknown again after it, and which data they load has not yet been traced. The interface's control
outputs are known in every cycle. The check counts ``scan_out`` as a control output, and it stays counted: the
miss stands in the open items until the chain ends are traced and mended.

Chain ends after route-7
------------------------

Each chain of the ``route-7`` netlist was traced from its last flop back through its data input, in the
netlist's reset check on the ``single`` case. Six chain ends stayed known in every cycle. Chains 4 and 5
ended on the input skid's data registers. Reset clears them, but they then load ``in_data`` in every cycle
in which the skid entry is empty, whether or not a beat is offered. The bench leaves ``in_data`` unknown
whenever no beat is offered, so both ports went unknown in the first such cycle. The check's line was
``FAIL reset_xcheck: 7756 cycles with an unknown control output (scan_out)``.

=====  ==================================================  ==========================================  ==============
Chain  Last flop on route-7                                What it loads after reset                   First unknown
=====  ==================================================  ==========================================  ==============
0      ``u_scheduler.chain[5].u_chain.next_position[10]``  chain 5's next position count               never
1      ``u_scheduler.chain[1].u_chain.next_position[13]``  chain 1's next position count               never
2      ``u_scheduler.retire_push``                         the retire queue's push                     never
3      ``u_ingress.framing_code[7]``                       the framed packet's error code              never
4      ``u_ingress.u_skid.skid_data[4]``                   ``in_data[4]`` while the skid is empty      cycle 4,256
5      ``u_ingress.u_skid.skid_data[36]``                  ``in_data[36]`` while the skid is empty     cycle 4,256
6      ``u_datapath.u_check_store.half_store[1]``          a record write count of the check store     never
       ``.write_count[0]``
7      ``u_bank_2.read_word[258]``                         bank 2's SRAM read word, zero when no read  never
=====  ==================================================  ==========================================  ==============

On the other eight cases the same two chains failed in seven (``workload`` offers a beat in every cycle of
its 12,000) and the other six stayed known. A register that reset clears is therefore not enough. Its
next state must read only values that are known after reset, which the skid's data and the bank's read word
do not guarantee.

To choose the ends, the runs logged which registers stay known. In the RTL run of ``single``, with a monitor on
every register bit added to a copy of the bench, 3,616 of the 28,820 bits were known in every cycle after
reset. On the ``route-7`` netlist 1,415 reset registers were then watched over six of the cases, those of the
ingress and egress and of the scheduler's chain states, free list, slot counters and valid lines. All stayed
known except ``u_egress.capture_pair`` and the input skid's data and output registers.

The stitch now ends every chain on the scheduler's write-back valid line (``u_scheduler.delay_valid``), a
register that reset clears and that only shifts the read valid along. Each chain takes the flop of the line
nearest its own port, and the other flops are shared out by location as before, so the chains keep 3,602
and 3,603 flops. The stitch stops if the line loses its synchronous reset or has fewer flops than chains,
and it now writes the stitched netlist for these checks.

The new stitch ran on the global placement of ``route-7`` and wrote its netlist. For comparison the old
stitch ran on the same placement, which gave exactly the chains of ``route-7``, and both were taken through
detailed placement. Distances are taken between cell centres at global placement. The last three rows
below are timed after detailed placement, on wires estimated from the placement with ideal clocks, at SS
for setup and FF for hold.

=====================================  ==========================================  ===============================
Figure                                 ``route-7`` netlist, old stitch             stitched netlist, new stitch
=====================================  ==========================================  ===============================
reset, netlist, ``single``             7,756 of 12,007 cycles, ``scan_out[4]``     0, pass (also seeds 2 and 3,
                                       and ``[5]`` from cycle 4,256, fail          and the placed netlist)
reset, netlist, eight other cases      7 fail, ``workload`` passes                 8 pass
scan shift                             8 of 8 chains                               8 of 8 chains, 28,820 flops
                                                                                   (also the placed netlist)
chain lengths                          3,602 and 3,603                             3,602 and 3,603
last flop to its port, longest         271.8 um (chain 7)                          50.8 um (chain 7)
scan hops, total length                56,548 um                                   56,888 um
setup to ``scan_out`` in func, worst   +96.7 ps                                    +254.0 ps
hold into the last flops' scan input   +24.3 ps                                    +40.9 ps
setup in func, worst                   +49.5 ps (scheduler)                        +47.6 ps (lanes)
=====================================  ==========================================  ===============================

The stitch touches only scan inputs and the scan outputs' drivers. The 1.9 ps lower setup figure after
placement is in lane paths that the stitch does not reach, where the placement repair settled differently
on the changed netlist. The floorplan check passes on the new placement. The ``route-7`` netlist also serves
as the netlist reset check's bad input, on which it was seen to fail with the line above.

Figures on route-9
------------------

``make own-checks`` ran on a copy of the ECO round's DEF and netlist of ``route-9`` (``CHECK_DEF`` and
``CHECK_NETLIST`` set to the copy), the first routed layout with the new stitch.

================  =================================================  ===============  =======
Check             Figure                                             Limit            Result
================  =================================================  ===============  =======
scan shift        8 of 8 chains, 28,820 flops, longest 3,603         every chain      pass
reset, RTL        0 unknown control cycles                           none             pass
reset, netlist    0 unknown control cycles, ``scan_out`` included    none             pass
clock insertion   286.4 ps (252.3 ps earliest) over 28,830 sinks     350 ps           pass
clock skew        34.1 ps                                            80 ps            pass
utilization       47.96%                                             46 to 50%        pass
core aspect       4.994 (die 4.853)                                  4.5 to 5.5       pass
SLVT share        4.21% of 108,860 cells                             28%              pass
================  =================================================  ===============  =======

The netlist's reset check now passes on the routed netlist, so its miss has left the open items. The clock
figures come from OpenROAD's own extraction; the router's extraction of the same layout gives 260.9 to
296.7 ps and 35.8 ps of skew (Second routed pass).

Model check on route-9
----------------------

``make views`` and then ``make own-checks OWN_CHECKS=model-check`` ran at commit c43f5e7, on a copy of the
ECO round's database, netlist and GDS of ``route-9``, in a build folder of its own, with make told to take
the copied files as they stood (``-o``). The router wrote the abstract and the extraction in 17 s and each
corner's model in 14 to 19 s, with four threads. The check took 6 minutes for the three corners, in two
OpenSTA sessions a corner. In the flat sessions every driver with a load was annotated, and the 978 drivers
without wires were floating outputs such as the SRAMs' spare read bits.

======  ==================================  ====================================  =======
Corner  Worst difference, model less flat   Where                                 Result
======  ==================================  ====================================  =======
SS      setup +1.3, hold -1.7,              ``out_data[11]`` latest rise          pass
        output +2.3 / +1.4, insertion +2.2
TT      setup +1.4, hold -1.8,              ``clk`` latest fall insertion         pass
        output +2.3 / +1.5, insertion +2.5
FF      setup +1.7, hold -2.2,              ``clk`` latest fall insertion and     pass
        output +2.6 / +1.8, insertion +2.6  ``scan_out[0]`` latest rise
======  ==================================  ====================================  =======

The output figures are the latest and then the earliest arrival, all in ps. The model reads the clock
about 2 ps later than the flat block at every corner, and each port's output arrival follows it.

Seen to fail
~~~~~~~~~~~~

SS models of ``route-9`` that are wrong in known ways were written, each in a router session of its own with
``flow/views_model.tcl`` and one setting changed, and judged with ``--model ss=FILE`` in
``MODEL_CHECK_OPTIONS``. A copy of the views' SPEF with 200 nets cut out was judged with ``--spef``.

==============  ==========================================  ===============================================
Bad input       How it was made                             What the check printed
==============  ==========================================  ===============================================
no derates      SS model written from the functional        ``FAIL model_check: 228 port figures differ by
                constraints without their derates           more than 10.0 ps``, setup up to +25.7 ps at
                                                            ``out_ready`` and hold up to +22.8 ps
no gate step    SS model written with ``VIEW_TIMING_STEP``  ``FAIL model_check: 2 port figures differ by
                naming an empty file                        more than 10.0 ps``, hold -15.6 ps at
                                                            ``in_last`` and -14.9 ps at ``out_ready``
cut SPEF        the views' SPEF less its first 200 nets,    ``FAIL port_timing: 200 drivers with loads have
                given to the flat sessions                  no parasitics``
==============  ==========================================  ===============================================

Two faults known from other flows did not show in this router. The SS model written with the driving
cells left in the constraints was the same file, byte for byte, and a fast model written with the slow and
fast corners loaded together differed only in its minimum period (879 ps for 790). Both passed the check.
The flow keeps one corner a session and the constraints without driving cells all the same.

Not run
~~~~~~~

The check compares each arc at the one slew and load that the constraints give, a BUFx4 driver and 10 fF,
so the rest of each table is not judged. The shift mode has no model and is not compared. The SPEF is the
router's extraction, and sign-off's own extraction of the same layout was not used.


Figures on route-10
-------------------

``make signoff SIGNOFF_OPTIONS=--record`` at commit cd610c8 ran every own check after the sign-off command, on
the ECO round's DEF and netlist of ``route-10`` (Third routed pass), and every one passed. The whole target took
3 hours 13 minutes on eight cores, beside other runs.

================  =================================================  ===============  ======
Check             Figure                                             Limit            Result
================  =================================================  ===============  ======
scan shift        8 of 8 chains, 28,820 flops, longest 3,603         every chain      pass
reset, RTL        0 unknown control cycles                           0                pass
reset, netlist    0 unknown control cycles, scan_out included        0                pass
clock tree        219.7 to 271.7 ps, skew 52.0 ps                    350 ps, 80 ps    pass
utilization       47.08%, core aspect 4.994, die 4.853               48 +/- 2%        pass
SLVT share        4.58% of 101,773 cells                             28%              pass
models            2.6 ps at most (FF insertion), 2.2 at SS, 2.5 at   10 ps            pass
                  TT
views' SDC        1.11 ps at most (SS), 0.68 at TT, 0.30 at FF,      2 ps             pass
                  both modes
SRAM hold         15.3 ps, west check store's write data             10 ps            pass
================  =================================================  ===============  ======

The views' constraints name ``u_bank_2.writeback_hold[442]$_DFF_P_/CLK`` as the port reference. Its arrival
lies within 0.12 ps of the registers' mean at every corner on the router's extraction, and the largest
difference, 1.11 ps, is that of its early and late arrivals against those of the pin that the project's
constraints pick at SS.

Seen to fail, new checks
~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====================================================  ==============================================
Check               Bad input                                             What it printed
==================  ====================================================  ==============================================
views' SDC          a copy of the functional views' constraints whose     ``FAIL views_sdc_check: 4 port slacks differ
                    output stream leaves out ``out_last`` (``--view-sdc   by more than 2.0 ps or are timed by one side
                    func=FILE``), at SS                                   only``
SRAM hold           the margin raised to 16 ps (``SRAM_HOLD_MARGIN``)     ``FAIL sram_hold: 1 SRAM pin groups have less
                                                                          than 16 ps of hold slack``
==================  ====================================================  ==============================================

The first run of the views' SDC check, before the port timing script read the parasitics ahead of the
constraints, failed on 2,124 slacks by up to 5.3 ps: the project's constraints had picked their reference pin
on arrivals without wires. The first run of the SRAM hold script stopped on ``no SRAM in the netlist`` because
its query of the macros matched nothing; it now picks them by their Liberty cell.
