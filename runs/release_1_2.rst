Release 1.2
===========

Release 1.2 is ``route-13``, release 1.1's design with 99 clusters of spare cells for metal-only changes
(run record *Spare cells*), judged at commit 82bb1a8. The RTL, constraints and limits are release 1.1's, so
the function, ports, pins and outline are unchanged. The whole sign-off ran with ``--record`` on ``route-13``
in the main build folder, and the layout was then built and judged once more from a clean checkout with an
empty build folder, under the release bars, under which nothing may be open.

Runs
----

- **Record run.** ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=6`` in the main checkout at commit
  a920a9c, whose layout scripts, RTL, constraints and sign-off configuration are those of 82bb1a8, on the
  ``route-13`` that ``make final views`` had built there from commit de0dfff. The command ran from 12:29 to
  15:07 UTC on 2026-12-21 (9,451 s for the sign-off command) and wrote ``runs/signoff.csv``, which commit
  82bb1a8 holds. The own checks then ran, as the target runs them. The machine's other cores ran the two
  trial ECOs' sign-off runs at the same time.
- **Release run.** The main repository was cloned at commit 82bb1a8 into a folder beside the locked limits,
  with ``build`` a link to an empty folder, and ``make release SIGNOFF_CORES=8`` ran there with an empty
  environment (``env -i HOME=/tmp``). It built the layout and the views in 10 minutes 44 seconds on eight
  threads (15:10:46 to 15:21:30 UTC), then ran ``signoff run signoff/twister.toml -j 8 --release`` to 17:53
  UTC (9,125 s), then the own checks. The DRC draw with seed 8 and trial b's slack check shared the machine
  with it.
- The release checkout's DEF, GDS, netlist, SPEF and every view came out equal byte for byte to those of
  ``route-13`` in the main build folder, and its seven views to the committed ``views/`` of commit 82bb1a8.
  The main folder's stages from the floorplan to the chain order had been rebuilt once on four threads in
  place of eight, by a trial ECO's make run against that folder, and they too equal the release checkout's,
  placed DEF and database included.

Verdict
-------

The release run::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 998 s
    PASS  gatesim      24 of 24 items passed, 896 s
    PASS  lvs          7 of 7 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 2511 s
    PASS  slack        36 of 36 items passed, 5459 s
    PASS  power        3 of 3 items passed, 3483 s
    PASS  clocks       10 of 10 items passed, 7815 s
    PASS  ir           2 of 2 items passed, 7115 s
    PASS  routing      6 of 6 items passed, 9125 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS twister: 30 passed; not applicable: frozen, antenna, levels, faults

(14 of the 30 passed lines; the others are size, design, structure, bench, coverage, equiv, rtl, crossings,
placement, grid, electrical, parasitics, corners, macros, exceptions, constrained and sdc.) Of the 86 figures
in the two runs' reports, all but the RTL simulation's run time (5.9 s against 6.6 s) are equal, and the
record check held the release run's figures within its 2% of ``runs/signoff.csv``, each equal to the
recorded one.

The record run ended ``SIGNOFF PASS twister: 29 passed; not applicable: frozen, antenna, levels, faults,
record``, since a run that writes the record does not compare with it.

The release run's own checks gave the same figures as the record run's below, the views' constraints check
failing in the same way (2.27 ps at FF, 1,416 port slacks over 2.0 ps), so ``make release`` ended with exit
status 1 on that check alone, after ``SIGNOFF PASS``.

The record run's own checks gave: scan shift 8 of 8 chains, the longest 3,603 flops, with the 99 spare flops
counted apart; the four-state reset check on the RTL and on the netlist, 0 unknown control cycles; clock tree
219.2 to 246.1 ps, skew 26.8 ps, 99 spare flops tied off; utilization 47.16%; SLVT share 3.96% of 92,900
cells; the model check, 2.6 ps at most; the SRAM hold check, 15.0 ps. The views' constraints check failed::

    FIGURE views_sdc_func_ss_ps 0.18
    FIGURE views_sdc_func_tt_ps 2.22
    FIGURE views_sdc_func_ff_ps 2.27
    FAIL views_sdc_check: 1416 port slacks differ by more than 2.0 ps or are timed by one side only

Every port at TT and FF read 2.11 to 2.27 ps less slack with the views' constraints than with the project's, in
setup and hold alike, so the views' constraints are pessimistic by that much and never optimistic. The cause is
the reference pin. The views' constraints name the pin that the sign-off command's helper picks with all three
corners loaded (chain 0's ``next_position[7]``), and the project's constraints, timed one corner at a time,
take the helper's pin at that corner (bank 1's ``read_word[184]`` at TT). Both lie within 0.06 ps of the
registers' mean arrival midway between early and late, but at TT the first arrives 153.96 to 184.47 ps and the
second 156.08 to 182.25 ps, and the port slacks follow the early and late arrivals. On ``route-12`` the same
difference was 1.77 ps and passed. Since ``make signoff`` and ``make release`` run the own checks after the
sign-off command, both targets ended with exit status 1 on this check alone.

Commit 583f419 mends it after the release. ``flow/views_sdc.tcl`` now reads the early and late arrival of
every register clock pin at each corner, finds the helper's pin at each corner, and names the pin whose early
and late arrivals lie closest to those at all three, here lane 1's ``posterior_new[6]`` in group 4, within
0.87 ps. The views' constraints check then passed on the rebuilt constraints of ``route-13``, with 1.39,
1.00 and 1.50 ps at SS, TT and FF in both modes. Only the two constraint files of the views changed, and
``views/`` holds the new ones. They have not been through a release run.

Figures
-------

The table gives the figures of both runs, which are equal, beside release 1.1's.

=========================================  ==========================================  ========================
Figure                                     Release 1.2 (``route-13``)                  Release 1.1
=========================================  ==========================================  ========================
Setup at SS, func                          +42.8 ps, lane 5 of group 3,                +49.2 ps
                                           ``result_signs[9]`` to
                                           ``posterior_new[4]``
Hold at FF, func and shift                 +7.5 ps, bank 0's ``read_word[118]`` to     +7.7 ps
                                           ``read_word[132]`` (scan input)
Hold at SS and TT, both modes              +22.5 and +13.6 ps, the same path           +30.6 and +19.6 ps
Setup at TT and FF, func                   +235.0 and +285.5 ps, ``out_ready`` to the  not listed
                                           egress skid register
Clock-pin slew at TT                       36.4 ps                                     37.4 ps
Skew at SS                                 27.5 ps                                     30.9 ps
Port-register skew                         16.9 ps (shift, FF); 9.3 ps in func at SS   19.6 and 12.7 ps
Mean clock arrival, SS, TT, FF             221.5, 170.4, 143.3 ps                      229.9, 176.8, 148.8 ps
Static IR drop, VDD and VSS                1.40%, 1.32%, both at bank 0                1.41%, 1.32%
Power on the workload, TT                  121.0 mW: SRAMs 65.0 mW, clock 11.8 mW,     121.0 mW
                                           sequential 21.0 mW, combinational 23.2 mW;
                                           leakage 1.4 mW
Cell area, utilization                     17,499.5 um2, 47.16%                        17,397.4 um2, 47.02%
Die area                                   72,918.4 um2                                72,918.4 um2
Wire length, vias                          1,780,720 um, 1,288,810                     1,808,515 um, 1,303,227
Synthesized cells, placed cells            76,636 (76,523 but buffers and ties),       76,636, 91,577
                                           92,900
Registers                                  28,820 and 99 spare flops                   28,820
Lines and branches covered                 99.85% (1,365 of 1,367), 99.45% (546 of     the same
                                           549)
Mutants caught                             27 of 30 (1 proved equivalent), 18 of 20    the same
DRC                                        no marker; 141,522 stock markers in 14      no marker, 145,072
                                           rules, 156 windows (seed 0)
Gate-level simulation                      96 of 96 runs (12 runs, 4 starts,           the same
                                           synthesized and final netlists)
=========================================  ==========================================  ========================

Every figure of release 1.1 that the specification bounds holds: setup and hold are met in both modes with
the same constraints, uncertainty and derates; the port budgets, clock slew, insertion and skew, IR drop,
power, utilization, outline and pins are within their limits. Setup at SS is 6.4 ps lower than release
1.1's, from a placement that the spare clusters moved, and the worst hold path at FF is now a scan hop inside
bank 0 rather than the ingress's input. The synthesized netlist is release 1.1's, and the mutant draw, on
the same RTL, gave the same survivors (2, 15, 29, 90 and 96), answered in run record *Mutant answers*.

Views
-----

The committed views in ``views/`` are the ones that the release checkout built, byte for byte. The GDS, netlist
and SPEF are outputs of ``make views``:

=====================  ============  ================================================================
File                   Bytes         SHA-256
=====================  ============  ================================================================
``twister.lef``              19,654  b834a9a92a83e0b4eb3b1f9612a498b50ca0d66679c64a9b792d6113c88b087a
``twister_ss.lib``          229,289  fb5ac05b431fe8684849c0768f5d055d546e33beb4b76cf3c31adcd3bd52a359
``twister_tt.lib``          226,964  6e0ef161bf292b2bb12eae5e7110291cc144955c5fbce382468e49ff1c41a6fd
``twister_ff.lib``          234,686  dc5662ad4491e2e3c294713acf187a1c2480a188f00c9dbeaae9487f6d869ee8
``twister_func.sdc``          2,564  237f7f7bee0a56f4eca2295714ee3b0504c32b002ba03abae8c88071b51f751c
``twister_shift.sdc``         2,231  82d045a6bf1d7c93ca460c34bc53d67462870d8f24d76b8094ab2a09eb82e07f
``twister_pins.csv``          3,897  519756176571d0c6cf12acba859626d16ce8baac4cc17f6273c60cdd6a504917
``twister.gds``         259,552,598  b7c4a4de47e3d17b64e72d2415fdb67bde54a2c2e61272d146e34653db0a2e65
``twister.v``            14,499,768  c41661bb0ced7368f8b0362152c08068f9204cd89a1fdb1feae7bcef6e177a20
``twister.spef``        238,693,013  aa953c9a13e93ee20e2d783338a81635c6162f62fb8f42970da6a4c4acdad5de
=====================  ============  ================================================================

The first seven are committed in ``views/``; the last three are build outputs only. The LEF abstract and the
pin table are release 1.1's, byte for byte, since the spares sit inside the core and change no pin or
obstruction. The GDS is written without dates, and the main build folder's GDS, built earlier the same day
from commit de0dfff, has the same SHA-256, as do its DEF, netlist, SPEF and views, so a rebuild from commit
82bb1a8 is expected to repeat all ten.

Not checked
-----------

The release run checks what sign-off checks, with the SRAMs at their typical views, so every figure through
them is an estimate. Both runs' DRC drew the same 156 of the 780 windows (seed 0); further draws on
``route-13`` are in record *DRC draws*. The mutant survivors stay open with the reasoning of records
*Function checks* and *Mutant answers*, and survivor 6 of release 1.0's second draw with that of record
*Mutant survivors*. The branch of ``twister_chain.sv`` at line 288 (the else after ``skip``) and two lines of
``twister_ingress.sv`` (333 and 334) are not covered. The idle power was not run on ``route-13``. The views'
constraints of release 1.2 fail the project's own check by 0.27 ps, on the pessimistic side, as above.
