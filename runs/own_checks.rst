Own checks
==========

The sign-off command leaves five things to the project: the scan shift through every chain, the state of the
control outputs after a reset from an unknown start, the clock tree's insertion delay and skew, the
utilization and aspect of the outline, and the SLVT share. Each has a short script and a Makefile target, and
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

Figures on route-5
------------------

We ran every check on the ECO round's DEF and netlist of ``route-5`` (First routed pass), and the scan shift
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

We ran ``make own-checks`` once more on the ECO round's DEF and netlist of ``route-7``, after the stitch ended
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
them become unknown again after it, and we have not yet traced which data they load. The interface's control
outputs are known in every cycle. The check counts ``scan_out`` as a control output, and we keep it so: the
miss stands in the open items until the chain ends are traced and mended.
