Release 1.0
===========

Release 1.0 is ``route-10`` at commit 2f46bb9. It was built and judged once from a clean checkout of main with an
empty build folder, with the sign-off command's release bars, under which nothing may be open.

Run
---

- The checkout was cloned at commit cd610c8 into a folder of its own, with ``build`` a link to an empty folder,
  and ``make final views`` built the layout and the views in 18 minutes 16 seconds on eight threads. The DEF, the
  netlist and every view came out equal byte for byte to those of ``route-10`` in the main build folder.
- Before judging, the checkout was fast-forwarded to commit 2f46bb9, which adds only ``runs/signoff.csv``,
  the record of the whole sign-off run of ``route-10``. ``make final views`` then found every stage up to date and
  ran none.
- ``signoff run signoff/twister.toml -j 8 --release`` ran in 2 hours 0 minutes (7,191 s), from 16:21 to 18:21
  UTC on 2026-12-20. The own checks ran beside it, which ``make release`` runs after it, with the SRAM hold check
  last, once the run had written its FF extraction.
- The checkout lies where the locked limits' source cannot be found, so the lock check had nothing to compare
  and printed N/A, as in continuous integration.

Verdict
-------

::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2505 s
    PASS  slack        36 of 36 items passed, 4536 s
    PASS  clocks       10 of 10 items passed, 6035 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS twister: 29 passed; not applicable: lock, frozen, antenna, levels, faults

All nine own checks passed in the same checkout: scan shift (8 of 8 chains), the four-state reset check on the
RTL and on the netlist (0 unknown control cycles), clock tree (219.7 to 271.7 ps, skew 52.0 ps), utilization
(47.08%), SLVT share (4.58%), the model check (2.6 ps at most), the views' constraints check (1.11 ps at most)
and the SRAM hold check (15.3 ps).

Figures
-------

Every figure of ``runs/signoff.csv`` came out equal to the recorded one, which the record check held within its
2%, and nothing differs from the whole sign-off run of cd610c8. The main ones:

=========================================  ==================
Figure                                     Release run
=========================================  ==================
Setup at SS, func                          +87.4 ps
Hold at FF, func and shift                 +8.5 ps
Clock-pin slew at TT                       33.2 ps
Skew at SS                                 52.4 ps
Port-register skew                         35.8 ps
Static IR drop, VDD and VSS                1.45%, 1.38%
Power on the workload, TT                  143.5 mW
Cell area, utilization                     17,439.6 um2, 47.08%
Die area                                   72,918.4 um2
Wire length                                1,846,659 um
Synthesized cells, placed cells            88,651, 101,773
Lines and branches covered                 99.9%, 99.7%
Mutants caught                             27 of 30, 17 of 20
DRC                                        no marker, 156 windows (seed 0)
=========================================  ==================

Views
-----

The committed views in ``views/`` are the ones the release checkout built, byte for byte. The GDS, netlist and
SPEF are outputs of ``make views``:

=====================  ============  ================================================================
File                   Bytes         SHA-256
=====================  ============  ================================================================
``twister.lef``              19,654  b834a9a92a83e0b4eb3b1f9612a498b50ca0d66679c64a9b792d6113c88b087a
``twister_ss.lib``          227,787  776e79d8ff5be0c07bfad771be94fb65b6c5060b27d57d63f87b348e362f7a4c
``twister_tt.lib``          226,832  8ee92e5eb6259f5ae59d75b5b5f06fd66e8f2ebf2461b818d9a094e08f27bd0e
``twister_ff.lib``          232,668  5a9ebc42c48279b0a8add7a10cc17e221456150f0ca9132e815d0f68ebc82916
``twister_func.sdc``          2,542  a1e51d6b191b58a857d78e60cfcf3517e00ae7a4b61cb1a1d5a2ce0095f47b9c
``twister_shift.sdc``         2,209  05a1670c8417d1707838dc4e51c277d9fcef95ab1aeefc6bf1822819ba6dac05
``twister_pins.csv``          3,897  519756176571d0c6cf12acba859626d16ce8baac4cc17f6273c60cdd6a504917
``twister.gds``         262,896,572  2bf0b5495402f44bb64f74a9cc7526eaa4b67928de845a357ebb1e168eb4becf
``twister.v``            14,807,171  efc5610cb3a3440cbba7c8dd7c01c801274cb06caa44f1117d8007e3d8c1c3dc
``twister.spef``        258,901,412  24b6fa326823cc78f9eae080a28be20980ca01353441888a7b4e068820a302a3
=====================  ============  ================================================================

The first seven are committed in ``views/``; the last three are build outputs only.

A later rebuild of release 1.0 from a clean checkout, at its commit, repeated the SHA-256 of the netlist, the
SPEF and all seven committed views, but not the GDS's: the size was equal, and the GDS's library and structure
records hold the date of the build. So the GDS's SHA-256 above stands for this build only. From release 1.1 on,
the GDS is written without dates (``flow/merge_gds.py``), so that a rebuild repeats it too.

Not checked
-----------

The release run checks what sign-off checks, with the SRAMs at their typical views. The DRC of the run drew 156
of the 780 windows; the five draws of record *DRC draws* covered 407. Survivor 6 of the second mutant draw stays
open (record *Mutant survivors*).
