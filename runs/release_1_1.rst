Release 1.1
===========

Release 1.1 is ``route-12``, the layout of commit 44b1283, judged at commit 6e0bd8b; the commits between the two
change only the views' constraints, documents and records. Its design cuts sign-off's workload power at TT from 143.5 to
121.0 mW (run record *Power recovery*). The whole sign-off ran with ``--record`` on ``route-12`` in the main
build folder, and the layout was then built and judged once more from a clean checkout with an empty build
folder, under the release bars, under which nothing may be open. Both runs ended ``SIGNOFF PASS`` with the
same figures.

Runs
----

- **Record run.** ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=7`` at commit 6e0bd8b, in the main
  checkout, on the ``route-12`` of its build folder. The command ran from 04:42 to 07:07 UTC on 2026-12-21
  (2 hours 25 minutes) and wrote ``runs/signoff.csv`` equal byte for byte to the committed file, which the
  run on ``route-11`` had written. The own checks then ran, as the target runs them.
- **Release run.** The main repository was cloned at commit 6e0bd8b into a folder beside the locked limits,
  with ``build`` a link to an empty folder, and ``make release`` ran there. It built the layout and the views
  in 13 minutes 47 seconds on eight threads (04:21 to 04:35 UTC), then ran ``signoff run
  signoff/twister.toml -j 8 --release`` from 04:35 to 07:00 UTC (2 hours 25 minutes, 8,720 s), then the own
  checks.
- The two runs shared the machine's 15 cores (7 and 8). The lock check compared the checkout with the locked
  limits and passed, so this run judged what release 1.0's run, which printed N/A for it, could not.
- The release checkout's DEF, GDS, netlist, SPEF and every view came out equal byte for byte to those of
  ``route-12`` in the main build folder, and its seven views to the committed ``views/``.

Verdict
-------

The release run::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 952 s
    PASS  lvs          7 of 7 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 2871 s
    PASS  slack        36 of 36 items passed, 4893 s
    PASS  power        3 of 3 items passed, 5380 s
    PASS  clocks       10 of 10 items passed, 7326 s
    PASS  ir           2 of 2 items passed, 7954 s
    PASS  routing      6 of 6 items passed, 8712 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS twister: 30 passed; not applicable: frozen, antenna, levels, faults

(14 of the 30 passed lines; the others are size, design, structure, bench, coverage, equiv, rtl, crossings,
placement, grid, electrical, parasitics, corners, macros, exceptions, constrained and sdc.) The record run
ended ``SIGNOFF PASS twister: 29 passed; not applicable: frozen, antenna, levels, faults, record``, since a run
that writes the record does not compare with it.

All nine own checks passed in the release checkout: scan shift (8 of 8 chains, the longest 3,603 flops), the
four-state reset check on the RTL and on the netlist (0 unknown control cycles), clock tree (226.0 to 253.3 ps,
skew 27.3 ps), utilization (47.02%), SLVT share (5.31%), the model check (2.6 ps at most), the views'
constraints check (1.77 ps at most) and the SRAM hold check (18.0 ps). The record run's own checks gave the
same figures.

Figures
-------

Of the 86 figures in the two runs' reports, all but the RTL simulation's run time are equal. The record check
held the release run's figures within its 2% of ``runs/signoff.csv``, where each is equal to the recorded one.

=========================================  =================================================================
Figure                                     Both runs
=========================================  =================================================================
Setup at SS, func                          +49.2 ps, lane 4 of group 0, ``result_signs[10]`` to
                                           ``posterior_new[4]``
Hold at FF, func and shift                 +7.7 ps, ``in_data[13]`` to the ingress skid register
Hold at SS and TT, both modes              +30.6 and +19.6 ps, between two of the free list's registers
Clock-pin slew at TT                       37.4 ps
Skew at SS                                 30.9 ps
Port-register skew                         19.6 ps (shift, FF); 12.7 ps in func at SS
Mean clock arrival, SS, TT, FF             229.9, 176.8, 148.8 ps
Static IR drop, VDD and VSS                1.41%, 1.32%, both at bank 0
Power on the workload, TT                  121.0 mW: SRAMs 65.1 mW (with the 32 mW added), clock 11.8 mW,
                                           sequential 20.6 mW, combinational 23.5 mW; leakage 1.4 mW
Cell area, utilization                     17,397.4 um2, 47.02%
Die area                                   72,918.4 um2
Wire length, vias                          1,808,515 um, 1,303,227
Synthesized cells, placed cells            76,636 (76,523 but buffers and ties), 91,577
Registers                                  28,820
Lines and branches covered                 99.85% (1,365 of 1,367), 99.45% (546 of 549)
Mutants caught                             27 of 30 (mutant 11 proved equivalent and replaced), 18 of 20
DRC                                        no marker; 145,072 stock markers in 14 rules, 156 windows (seed 0)
Gate-level simulation                      96 of 96 runs (12 runs, 4 starts, synthesized and final netlists)
=========================================  =================================================================

The mutant check's draw on 44b1283 is the one that run record *Function checks* predicted for the store
written as registers: 27 of 30 over all modules with mutant 11 proved equivalent and replaced, and 18 of 20
in control logic. Its survivors are 2, 15 and 29 (the statements of 2, 15 and 27 of that record's first draw,
renumbered by the changed RTL) and 90 and 96 in control logic. That record gives the reason why each stays. The
second draw (seed 2), run on 44b1283 after these two runs, caught 30 of 30 and 16 of 20, also as predicted;
that record lists its survivors.

Views
-----

The committed views in ``views/`` are the ones that the release checkout built, byte for byte. The GDS, netlist
and SPEF are outputs of ``make views``:

=====================  ============  ================================================================
File                   Bytes         SHA-256
=====================  ============  ================================================================
``twister.lef``              19,654  b834a9a92a83e0b4eb3b1f9612a498b50ca0d66679c64a9b792d6113c88b087a
``twister_ss.lib``          228,895  999401e61e1b687b1ba0cdc12acb435e66508e3ccc7f6a961195b853c768b01b
``twister_tt.lib``          226,170  c9eb133e309bd7a354c5356f432b34bb951ec6300f11733d40d72dbb2b521c48
``twister_ff.lib``          233,354  da43a31bf4f22e6ccb540a190f35e625ebee3c537f0a77a55d2793f75be30060
``twister_func.sdc``          2,574  70a07cc6c9b39ca7372310f6c4e84157576f3937c14f31c0013e19c1b7feb4e4
``twister_shift.sdc``         2,241  e4805d63b6dc7c917b1eccee9fea1c2327272a7a0df167b61654c9a3f3d49bd0
``twister_pins.csv``          3,897  519756176571d0c6cf12acba859626d16ce8baac4cc17f6273c60cdd6a504917
``twister.gds``         262,131,642  af8140dad6fc2e64da56adb3c1e18d40be4bfe6aa3e2e2325efccc163e69724c
``twister.v``            14,323,454  be03c1c58ae0738612c0207e35b09a211452985afd32af28950d1a3e31b1904a
``twister.spef``        242,237,858  548b66e8bb739fad56c9f24d11a6a476b9f69a1551698c643ba2e3d32004b0a8
=====================  ============  ================================================================

The first seven are committed in ``views/``; the last three are build outputs only. The GDS is written without
dates, and the main build folder's GDS, built earlier the same day, has the same SHA-256, so a rebuild from
commit 6e0bd8b is expected to repeat all ten.

Not checked
-----------

The release run checks what sign-off checks, with the SRAMs at their typical views, so every figure through
them is an estimate. The DRC of both runs drew the same 156 of the 780 windows (seed 0). Three further draws
on ``route-12`` after these runs found no marker either, and the four together drew 374 windows; the other 406
were never drawn on this layout (record *DRC draws*). The mutant survivors above stay
open with the reasoning of record *Function checks*, and survivor 6 of release 1.0's second draw with that of
record *Mutant survivors*. The branch of ``twister_chain.sv`` at line 288 (the else after ``skip``) and two
lines of ``twister_ingress.sv`` (333 and 334) are not covered.
