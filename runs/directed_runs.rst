Directed runs
=============

A second review of the plan worked three cases through it: a block handed over to the next one on the same
chain while its flush still runs, a row updated twice in a row, and a chain long enough for its indices to
wrap (design review, S1 to S3). A bench case for each was written from the model and run on the RTL. Sign-off's
bench has no room for more runs, so ``make directed`` runs the handover and staging cases and ``make wrap``
runs the long one. ``make directed`` also binds a stage check into the check store (``tb/twister_stage_check.sv``),
which fails a staging read of a slot whose previous update still has record writes to come.

Results
-------

``make directed`` and ``make wrap`` ran on the RTL of commit d4dc4cd, which the later commits leave unchanged,
with the bench's short output stalls and scrambled idle inputs.

=============  ==========================================================  ==========  ======
run            traffic                                                         cycles  result
=============  ==========================================================  ==========  ======
handover       chain 0, six blocks with T = 9, 8, 0, 1, 2 and 9                 9,895  pass
handover_busy  the same with three other chains, one of them handing over      12,259  pass
staging_one    chain 4, blocks with T = 7, 0 and 2                              3,518  pass
staging_two    chains 1 and 4, started and ended together                       3,701  pass
staging_three  chains 0, 2 and 5, started and ended together                    4,145  pass
wrap           chain 2, 65,600 positions and then 4                        17,254,135  pass
=============  ==========================================================  ==========  ======

Since release 1.3, sign-off's run of the reset case resets with two low samples, and ``make directed`` runs the
case with the bench's default of ten low samples: three chains before the reset, two after it, and the first beat
after the reset offered together with the release. On the RTL of commit 4a7c624 it passes in 3,658 cycles.

To see that ``make directed`` fails, one row status beat of ``staging_two`` was changed to a wrong count. The
run stopped at that beat (``BENCH FAIL chain 4 beat 99``) and the target exited with an error.

What the runs reach
-------------------

The stage check follows each update's record writes at the macro pins, apart from the check store's own write
sequence and pending bits, and prints every staging request that met writes still to come. The other columns
come from a probe bound into the ingress and the check store for one run of the same cases, which is not
kept. A repeated-row request is one for the row that the chain's previous layer updated. The hold column
counts cycles in which a read was due and only the pending hold kept it back, and the last column sums the
cycles in which a block's first position waited at the input on the block before it.

=============  ==========  ==============  =============  =================  =========  ==================
run            repeated-   cycles after    requests with  first read after   cycles     cycles a first
               row         the row's       writes to      the last write,    the hold   position waited on
               requests    slot 0          come           west and east      held a     a flushing block
                                                                             read
=============  ==========  ==============  =============  =================  =========  ==================
handover       15          26              15             1 and 1            0          3,876
handover_busy  23          26 to 105       20             1 and 1 or 2       0          2,646 and 845
staging_one    9           26              9              1 and 1            0          2,178
staging_two    18          26 to 32        18             1 and 1 or 2       0          1,793 and 112
staging_three  27          26 to 116       21             1 and 1 or 2       0          1,677, 45 and 78
=============  ==========  ==============  =============  =================  =========  ==================

No staging read was issued for a slot with a write still to come. Every request that met writes still to come
was made 26 to 32 cycles after its slot 0, and its first west read followed the last west write by one
cycle, so the pending hold never acted. Every block's first position waited at the input while the block
before it flushed, which is the hand-over that the first case is about.

Sign-off's twelve bench runs also ran once with the stage check added to the bench's files. All twelve
passed, with 475 requests that met writes still to come and each first west read one cycle after the last
west write. Sign-off's design check then failed the bench (``bench/inside``, "1 places where the bench
reaches inside the design", the bind), so sign-off's bench stays without the stage check. ``make directed``
and ``make bench32`` build it in.

Altered copies
--------------

To see that the cases and the stage check fail on the faults they are meant for, copies of the RTL with one
change each were built and run on the directed cases and on restart, short and single. None of these
changes is kept.

==========================================================  =====================================================
change                                                      result
==========================================================  =====================================================
the working configuration is also copied when a block's     handover fails at chain 0 beat 42, handover_busy at
first position reaches the ingress while the block before   chain 3 beat 61, and the three staging runs, restart
it flushes                                                  and short fail, single passes
a chain is selected four cycles earlier, hold kept          every run passes, the stage check too, and the hold
                                                            now holds reads for 24 to 45 cycles in each
                                                            directed run
a chain is selected four cycles earlier, without the hold   without the stage check, all five directed runs,
                                                            restart and short fail at an output beat and single
                                                            passes. With it, all eight stop at the stage check
                                                            at their first repeated row, in cycles 110 to 126
the hold removed, timing as designed                        every run passes, the stage check too
==========================================================  =====================================================

The last row is the check-store mutant that survives in sign-off. At the design's timing the hold can't
change any result, so no test at the ports can catch its removal. The third row shows that the staging runs
fail once the reads could overtake the writes, and that the stage check catches it even where the outputs
happen to match, as in single. Its first message in staging_one was::

    [103000] %Error: twister_stage_check.sv:106: Assertion failed in twister_tb.dut.u_datapath.u_check_store.u_stage_check.unnamedblk1.unnamedblk4: stage check: west slot 24 read at cycle 110 with 7 record writes of its previous update to come

and ``make directed`` exited with an error.

The model tests also run each case against a faulty decoder. Giving each block's last layer the next block's
configuration changes the output of every block that hands over in handover and handover_busy. Reading the
records from before the previous update of a repeated row changes every block after the first in the
staging runs.

Index wrap
----------

``make wrap`` ran once and passed. It took 34 minutes on one core: 26 minutes for the model to write the
vectors into ``build/wrap`` (2,624,168 input beats and 1,246,476 expected beats of chain 2, 56 MB, in under
1 GB of memory), half a minute to build the bench with deeper vector memories, and 7.4 minutes for the
17,254,135 cycles of the run.

The bench compares every output beat of chain 2 with the model's, in order, so each packet across the wrap
was compared. The long block's row 65,536 is reported as row 0 and its position 65,536 as position 0, as the
interface says.

==========  ===========  ===========  ===============
packet      kind         index field  row or position
==========  ===========  ===========  ===============
131,066     row status   65,534       65,534
131,067     decoded      65,532       65,532
131,068     row status   65,535       65,535
131,069     decoded      65,533       65,533
131,070     row status   0            65,536
131,071     decoded      65,534       65,534
131,072     row status   1            65,537
131,073     decoded      65,535       65,535
131,074     row status   2            65,538
131,075     decoded      0            65,536
==========  ===========  ===========  ===============

The block ends at T = 65,599, reported as 63, and its last flush sweep retires positions 61 to 63 together.
The block of four that follows starts again at row and position 0. Of the 128 rows from 65,472 to 65,599,
41 report unsatisfied checks, 19 of them past the wrap, so the counts compared there are not all zero.

To see that the run fails on the faults it is meant for, two copies of the RTL that take a count from the
16-bit row, as the plan would, were built and run on the same vectors. Neither change is kept.

==========================================================  =====================================================
change                                                      result
==========================================================  =====================================================
the check-store slot taken as the 16-bit row modulo 6       fails at chain 2 beat 1,245,093 in cycle 17,235,968,
                                                            the status of row 65,533, reported after the wrap
the known zeros taken from the 16-bit row (row 0 and 1)     fails at chain 2 beat 1,245,131 in cycle 17,236,494,
                                                            the status of row 65,535
==========================================================  =====================================================

Both copies match the model for the first 1,245,093 beats, so these faults show only at the wrap. The run
checks the ports alone. No probe read the chain's row count, slot or known-zero counts at the wrap, and the
run is not part of continuous integration, so a later change can break the wrap without a failure there.
