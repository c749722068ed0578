Release 1.3
===========

Release 1.3 is ``route-15``, release 1.2's design with one change to the RTL: in_ready now closes at the edge that
first samples rst_n low (commit 4a7c624). The sign-off constraints, limits, pins, outline and spare cells are release
1.2's. The layout was built anew. Its first build, ``route-14``, missed the specification's SRAM input hold at FF
by 0.5 ps and failed the views' constraints check, so the flow aims the SRAM inputs' hold higher (commit 110fadc)
and reads the views' clock arrivals one corner at a time in OpenSTA (commit 953032e), and ``route-15`` is the
layout of that flow, judged at commit ef2c645 and recorded at commit 6a66057.

The fault
---------

The testbench of the locked set offers the first beat after every reset together with the release of rst_n,
whatever the pulse length; the earlier testbench waited three cycles after a pulse shorter than the reset tree.
With it, on the RTL of release 1.2 (``signoff run --only lock,design,bench``), ten of the twelve sign-off bench runs
passed and the two with one-cycle resets failed with an extra error status beat (data 4002, chain 6):

- ``short`` with ``chain_shift=1 passes=5 reset_cycles=1 cuts=4``;
- ``offsets`` with ``reset_cycles=1 cuts=8 anchored_cuts=16 anchor_status=7``.

A run of the reset case with ``reset_cycles=2`` failed as well: its first error status beat was data 4002 for
chain 7, where data 4003 for chain 0 was due.

Edge k is the first edge that samples rst_n low and edge h the first that samples it high again. The reset unit
loaded the ingress port enable from the pin register at edge k + 1, and the port stage loaded in_ready from the
enable at edge k + 2, so in_ready still read 1 at edges k + 1 and k + 2, while the disabled port stage discarded
what its register and skid entry took from edge k + 1 on. After a pulse of one or two low samples, edge h or
h + 1 fell in that window: the beat offered at the release moved and was lost, and the next beat was decoded as
the first of a packet. Pulses of three or more low samples were not affected, and neither was the output side.

The mend
--------

The skid stage's in_ready register takes a new term, the reset unit's ``ingress_admit``, which is high when rst_n
is sampled high at this edge and was at the one before (rst_n and the pin register). With the port enable and the
regional reset, in_ready after an edge is high only when rst_n was high at that edge and the three before it, so it
falls at edge k and rises at edge h + 3 for a pulse of any length. It still comes straight from a register. The
interface's Reset section and the integration notes give the port timing; the specification's Reset section gives
the mechanism.

A probe simulation, not committed, drove the RTL with beats offered in every cycle and pulses of one, two and
three low samples. In each, in_ready read 0 after edges k to h + 2 and 1 after edge h + 3, the first beat after the
reset moved at edge h + 4, and out_valid read 1 after edge h + 4 with the reset status packet, whose first beat
moved at edge h + 5.

On the changed RTL all twelve sign-off bench runs pass, and the rows of the two one-cycle runs left the pending
list, under the bench and the gate-level simulation. The sign-off bench allows twelve runs at most, so its run of
the reset case now resets with two low samples, and the reset case with ten low samples moved to ``make
directed``, where it passes. Coverage and mutants passed (``signoff run --only
lock,design,bench,coverage,mutants``), with the survivors of the draw on release 1.2's RTL: 2, 15, 29, 90 and 96.

Runs
----

- **route-14.** ``make final views`` built the layout from the RTL of commit 4a7c624 with release 1.2's flow in 423
  s on four threads (router: setup +20.1 ps at SS, hold +7.5 ps at FF, 2,878 hold buffers). The own checks read
  9.5 ps of hold at the check store's east SRAM, ``wd_in[74]`` from ``macro_data[1][74]`` through one inverter,
  under sign-off's FF extraction (12.5 ps under the router's), against the specification's 10 ps, and the views'
  constraints read port slacks up to 3.03 ps above the project's at SS, against the check's 2.0 ps. Its sign-off
  runs, a record run in the main checkout and a release run from a clean checkout of commit 59c52d9, were stopped
  after 16 and 13 checks had passed and none had failed, gate-level simulation (24 of 24) in both and DRC in the
  first among them.
- **The flow's mends.** The flow's own constraints aimed the SRAM inputs at exactly 10 ps on placement estimates
  (13 ps of hold uncertainty at their clock pins and repair's 5 ps margin), which left nothing for routing and for
  the difference between the two extractions. With 18 ps, repair aims at 15 ps, and the ECO round mends any SRAM
  input left under 10 ps. The views' constraints had taken their arrivals from one layout session with the three
  corners loaded, which the router's notes now warn gives one corner another's delays; with one corner a layout
  session the check still read 2.04 ps, since the helper rebuilt there from public commands picks another pin than
  in OpenSTA. The arrivals and the helper's own pin are now read in OpenSTA on the views' netlist and SPEF, a
  session for each mode and corner.
- **route-15.** ``make final views`` rebuilt from synthesis, whose netlist did not change, in about 16 minutes on
  four threads, the six arrival sessions taking 9 of them. Router: setup +46.9 ps at SS, hold +6.8 ps at FF,
  nothing for the ECO round to mend, 3,284 hold buffers, 20.6 um from the farthest register to a spare cluster.
  Before the sign-off runs, ``signoff run --only parasitics`` gave sign-off's extraction, on which the SRAM hold
  check read 17.9 ps (19.9 ps on the router's), and the views' constraints check passed with 0.60 ps.
- **Record run.** ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=8`` in the main checkout at commit
  ef2c645, from 04:10:56 UTC on 2026-12-22. The make first ran the six arrival sessions again, since a comment of
  their script had changed, and rewrote the views' constraints equal byte for byte. The sign-off command ended at
  05:56 UTC and wrote ``runs/signoff.csv``, which commit 6a66057 holds; the own checks then ran.
- **First release run.** The main repository was cloned at commit ef2c645 beside the locked limits, with ``build``
  a link to an empty folder, and with an empty environment (``env -i HOME=/tmp``) ``make final views`` and then
  ``make release SIGNOFF_CORES=7`` ran there, beside the record run, from 04:11:02 UTC. The release bars compare
  the figures with the record, which was then release 1.2's.
- **Second release run.** After commit 6a66057, the same checkout was brought to that commit, whose only change
  was the record, and ``signoff run signoff/twister.toml -j 10 --release --out build/signoff/release`` ran there on
  the same build folder, from 05:59:06 UTC, with an empty environment.
- **Continuous integration.** ``.ci/run`` in a clean clone of commit ef2c645 with an empty HOME, at the lowest
  priority beside the two sign-off runs, passed all eleven steps in 696 s.
- The release checkout's DEF, GDS, netlist, SPEF and every view are equal byte for byte to those of the main
  build folder, and its seven small views to the committed ``views/``.

Verdict
-------

The record run::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 81 s
    PASS  rtl          6 of 6 items passed, 308 s
    PASS  gatesim      24 of 24 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 915 s
    PASS  drc          3 of 3 items passed, 1625 s
    PASS  slack        36 of 36 items passed, 2653 s
    PASS  clocks       10 of 10 items passed, 3672 s
    PASS  power        3 of 3 items passed, 4133 s
    PASS  ir           2 of 2 items passed, 4800 s
    PASS  routing      6 of 6 items passed, 5141 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS twister: 29 passed; not applicable: frozen, antenna, levels, faults, record

(13 of the 29 passed lines; the others are size, design, structure, coverage, equiv, lvs, placement, grid,
electrical, parasitics, corners, macros, exceptions, constrained, sdc and crossings.) The first release run passed
the same 29 checks and ended ``SIGNOFF FAIL`` on the record alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 1.8632e+06, recorded as 1.7807e+06 (within 3.56e+04)

since the record it compared with was still release 1.2's, whose wire was 4.6% shorter. Of the 86 figures in the
two runs' reports, all but the RTL simulation's run time (4.14 s against 4.06 s) are equal. ``make release`` there
ended with exit status 1 for that reason alone, after all nine own checks had passed.

The second release run, on the same checkout and build folder at commit 6a66057, whose record is this layout's::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 617 s
    PASS  slack        36 of 36 items passed, 2936 s
    PASS  routing      6 of 6 items passed, 5318 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS twister: 30 passed; not applicable: frozen, antenna, levels, faults

(5 of the 30 passed lines.) It ran from 05:59:06 to 07:27:59 UTC, and its 86 figures equal the record run's but the
RTL simulation's run time (3.90 s). Its own checks were not run again, since the checkout's build and the judged
files were those of the first release run, whose own checks had passed.

Both runs of the own checks passed all nine, with equal figures: scan shift 8 of 8 chains, the longest 3,603 flops,
the 99 spare flops counted apart; the four-state reset check on the RTL and on the netlist, 0 unknown control
cycles; clock tree 216.5 to 250.8 ps, skew 34.3 ps, 99 spare flops tied off; utilization 47.38%; SLVT share 6.70% of
95,751 cells; the model check, 2.7 ps at most; the views' constraints check, 0.36, 0.60 and 0.55 ps at SS, TT and
FF in both modes; the SRAM hold check, 17.9 ps at the check store's east SRAM's write data.

Figures
-------

The table gives the figures of the record run, which the release runs repeated, beside release 1.2's.

=========================================  ==========================================  ========================
Figure                                     Release 1.3 (``route-15``)                  Release 1.2
=========================================  ==========================================  ========================
Setup at SS, func                          +53.5 ps, lane 6 of group 5,                +42.8 ps
                                           ``old_term[1]`` to ``result_minimum2[0]``
Hold at FF, func and shift                 +6.8 ps, bank 0's ``read_done`` to bank     +7.5 ps
                                           1's ``macro_write`` (scan input)
Hold at SS and TT, both modes              +20.6 and +12.3 ps, the same path           +22.5 and +13.6 ps
Setup at TT and FF, func                   +218.7 and +260.9 ps, bank 3's SRAM read    +235.0 and +285.5 ps
                                           data to ``read_word``
Hold at the SRAM inputs, FF (own check)    17.9 ps                                     15.0 ps
Clock-pin slew at TT                       35.3 ps                                     36.4 ps
Skew at SS                                 37.1 ps                                     27.5 ps
Port-register skew                         26.5 ps (shift, FF); 18.1 ps in func at SS  16.9 and 9.3 ps
Mean clock arrival, SS, TT, FF             222.0, 170.6, 143.4 ps                      221.5, 170.4, 143.3 ps
Static IR drop, VDD and VSS                1.38% at bank 0, 1.31% at bank 3            1.40%, 1.32%
Power on the workload, TT                  122.3 mW: SRAMs 64.8 mW, clock 11.7 mW,     121.0 mW
                                           sequential 20.7 mW, combinational 25.1 mW;
                                           leakage 1.4 mW
Cell area, utilization                     17,654.6 um2, 47.38%                        17,499.5 um2, 47.16%
Die area                                   72,918.4 um2                                72,918.4 um2
Wire length, vias                          1,863,202 um, 1,341,522                     1,780,720 um, 1,288,810
Synthesized cells, placed cells            76,659 (76,546 but buffers and ties),       76,636, 92,900
                                           95,751
Hold buffers (flow's final report)         3,284                                       2,562
Registers                                  28,820 and 99 spare flops                   the same
Lines and branches covered                 99.85% (1,365 of 1,367), 99.45% (546 of     the same
                                           549)
Mutants caught                             27 of 30 (1 proved equivalent), 18 of 20    the same
DRC                                        no marker; 143,125 stock markers in 13      no marker, 141,522
                                           rules, 156 windows (seed 0)
Gate-level simulation                      96 of 96 runs (12 runs, 4 starts,           the same
                                           synthesized and final netlists)
=========================================  ==========================================  ========================

Every figure that the specification bounds holds. Hold at FF is 0.7 ps lower than release 1.2's and lies on
another scan hop between banks 0 and 1; setup at SS is 10.7 ps higher. The sign-off skew rose by 9.6 ps, within
the 80 ps limit, and the port-register skew stays within its limits (47.05 ps in func, 500 ps in shift). The
mutant draw on the changed RTL gave the same survivors as on release 1.2's (2, 15, 29, 90 and 96).

Views
-----

The committed views in ``views/`` are the ones that both the main build and the release checkout built, byte for
byte. The GDS, netlist and SPEF are outputs of ``make views``:

=====================  ============  ================================================================
File                   Bytes         SHA-256
=====================  ============  ================================================================
``twister.lef``              19,654  b834a9a92a83e0b4eb3b1f9612a498b50ca0d66679c64a9b792d6113c88b087a
``twister_ss.lib``          234,512  76eac7f1460d0088c63342f18f66ac27338dad8ca39fbfabc05c249348d59756
``twister_tt.lib``          225,490  7a5b7b1df4debf4e44e31df66fcdc8be9c8674ee7da3dd0661434cd8d45c99e5
``twister_ff.lib``          233,623  9bee5497832ed5344b9f356285095aa7a71b9139df2123bbf549f8a4e7914d2d
``twister_func.sdc``          2,630  5115a7e1272798cfc9a01bed3d0c631a625cc58aff897df1f7526b5b3337acfd
``twister_shift.sdc``         2,297  1a4985923c26bdd25e822fa65d2bb49dc49652f2d115087d199f0668c715bbc6
``twister_pins.csv``          3,897  519756176571d0c6cf12acba859626d16ce8baac4cc17f6273c60cdd6a504917
``twister.gds``         266,400,458  0e3f9c06e7a641114dd3ebde1c0b74e9503889fa7202c1a926c060ad8edcec8f
``twister.v``            14,848,296  9c48e98795dbc72fc3c230f59d024a92422463ab057c53e67c063dfc097f9a94
``twister.spef``        250,233,746  2296512e725f166a85189601225239a32d318fcd60e861d46bca648b5df016d6
=====================  ============  ================================================================

The first seven are committed in ``views/``; the last three are build outputs only. The LEF abstract and the pin
table are release 1.2's, byte for byte.

Not checked
-----------

The runs check what sign-off checks, with the SRAMs at their typical views, so every figure through them is an
estimate. DRC drew 156 of the 780 windows (seed 0) and no other draw ran on ``route-15``. The mutant survivors stay
open with the reasoning of records *Function checks* and *Mutant answers*, and the seed 2 draw has not been made
again on this RTL. The branch of ``twister_chain.sv`` at line 288 (the else after ``skip``), two lines of
``twister_ingress.sv`` (335 and 336) and one condition of ``twister_lane.sv`` (line 27) are not covered. The reset
with ten low samples runs only in ``make directed``, since the sign-off bench allows twelve runs, so no gate-level
run resets for longer than two samples after the initial reset of 24. The probe simulation of the port timing was
run on the RTL alone and is not committed. The idle power was not run. The trial ECOs of release 1.2 were not run
on ``route-15``, whose cells and nets they do not name.
