Mutant survivors
================

The whole sign-off run on ``route-9`` drew 50 mutants of the frozen RTL (commit d4dc4cd) and ran sign-off's
twelve bench runs on each. It caught 27 of the 30 drawn over all modules and 17 of the 20 drawn in control
logic, against bars of 26 and 14, and replaced two that it proved equivalent. Six survived. For each of them
the change was traced through the RTL for what it does and whether any port can see it, and a copy of the
RTL with the change made by hand was then run.

None of the six changes anything at the ports, so no bench case can catch it, and none was added. Each stays a
survivor of the draw. For these six the bench, the RTL and the draw are unchanged. A second draw, with seed 1,
is recorded below.

======  ==================================  ==========================================  ==================
mutant  place                               change                                      outcome
======  ==================================  ==========================================  ==================
3       ``twister_ingress.sv:405``          bit 2 of ``position_chain`` inverted on     no port differs
                                            its hold path
14      ``twister_sram_256x128.sv:11``      west check store's chip enable stuck at 1   no port differs
29      ``twister_check_store.sv:137``      west pending bit cleared at the slot's      no port differs
                                            first record write, not its last
90      ``twister_retire_queue.sv:48``      ``output_free`` stuck at 1 in               no port differs
                                            ``send_position``
98      ``twister_lane_group.sv:105``       group 2's ``valid_e2`` loses its reset      no port differs
109     ``twister_posterior_bank.sv:63``    bank 2's ``macro_enable`` resets to 1       no port differs
======  ==================================  ==========================================  ==================

Why no port can differ
----------------------

* **3.** With the change, bit 2 of ``position_chain`` toggles in every cycle that takes no first beat of an
  LLR packet. The register is loaded with the beat's chain at the same edge that raises ``position_start``,
  and every reader (each chain's start, the free list's class, page and owner) uses it only while
  ``position_start`` is 1. The held value is never read.
* **14.** The west macro also reads in every idle cycle, at the staging read address. The staging buffer
  takes read data only in the cycle after a granted read, which enables the macro anyway. Outside reset
  ``macro_write`` is 1 only with the enable. The one extra write comes in the cycle after the first edge of
  a reset that cut a write sequence, because ``macro_write`` has no reset. It writes a record of the
  abandoned traffic into that traffic's slot. After a reset every staging read follows the write of the
  same slot by the row's previous update in the new traffic, so that word is never read.
* **29.** A slot's pending bit is set by the issue of slot 0 in cycle c0. The design clears it after the last
  west write decision (``write_count`` 14, cycle c0 + 32) and the copy after the first (``write_count`` 8,
  cycle c0 + 26). They differ only in cycles c0 + 27 to c0 + 32, and in each of them ``write_due`` is 1,
  which holds every staging read by itself. The read grant is therefore the same in every cycle, whether or
  not the hold ever decides. This rests on a write sequence never restarting half way, which the check
  store asserts and which holds because slot 14 of two layers is issued at least 15 cycles apart. In the
  bench's short run slot 0 of row 0 was issued in cycle 85, the writes were due in cycles 111 to 117 and the
  first staging read was granted in cycle 118.
* **90.** ``output_free`` is 0 only while a descriptor is offered and ``retire_ready`` is 0. The scheduler
  reserves egress room for every descriptor before it selects the layer, so the egress is ready whenever a
  descriptor is offered. The egress asserts this, and every bench run passes with the assertion. The stuck
  input is therefore 1 in every cycle that can occur.
* **98.** ``valid_e2`` takes ``valid_e1`` at each edge of the group's gated clock. A reset of two cycles or
  more clears it through ``valid_e1``. After a one-cycle reset it holds the ``valid_e1`` of the reset cycle,
  and the group's gate stays shut until the next layer's first slot or the next reset. That slot passes the
  stale bit to ``valid_e3`` for one cycle, one cycle ahead of the real slot 0. With a stale slot 0 the
  running minimum starts once more before the real start. With a stale slot 14 the lanes latch their result
  registers and drain offset, and the real layer end 15 cycles later latches them again before any record
  write, write-back or unsatisfied count reads them.
* **109.** Bank 2's macros read during reset and in the first cycle after it, and write nothing, because
  ``macro_write`` is still reset to 0. The bank's E1 register holds the word read in the third cycle
  after reset only, and ``read_clear`` empties it at the end of that cycle. Nothing takes the pair's bus
  then. No layer has been issued, the first input beat moves at edge h + D + 1 at the earliest, and a
  posterior word needs eight beats.

Runs on changed copies
----------------------

Each change was made by hand in a copy of ``rtl/`` outside the repository. Changes 98 and 109 were put
behind a parameter so that only group 2 or bank 2 changed, as in the draw. The bench was built with
Verilator as ``make bench32`` builds it, with ``--x-initial unique`` as sign-off adds, and with a logger
bound to the ports, which wrote every port's value in every cycle and is not kept. Sign-off's
twelve runs and four runs with many reset cuts ran from a start of zeros and of ones, and each port log was
compared with that of the unchanged RTL.

======================  =======================================================================
run                     plusargs
======================  =======================================================================
offsets, 40 cuts        ``+test=offsets +reset_cycles=1 +cuts=40 +cut_spacing=89``
single, 40 anchored     ``+test=single +reset_cycles=1 +anchored_cuts=40 +anchor_status=5``
restart, 30 cuts        ``+test=restart +reset_cycles=1 +cuts=30 +cut_spacing=211``
backpressure, 20 cuts   ``+test=backpressure +reset_cycles=2 +cuts=20 +cut_spacing=131``
======================  =======================================================================

===============================================  ==========  =========================================
copy                                             runs        result
===============================================  ==========  =========================================
3, 14, 29, 90, 98 and 109, each                  16 x 2      all pass, port logs equal to the RTL's in
                                                             every cycle (192 logs)
98 and 109, three random starts, assertions on   16 x 3      all pass, 96 port logs equal
98 in every lane group, and 109 in every bank    16 x 2      all pass, 64 port logs equal
bank 3's read clock gate open only in reset      16          all fail, 16 port logs differ
===============================================  ==========  =========================================

The last copy shows that the comparison sees a change at the ports. Sign-off's one-cycle reset runs never
reset while group 2 held slot 14 at E1, the case of change 98 that touches the lanes' results. The three
one-cycle cut runs above did so seven times, and five times with slot 0 there, with equal port logs each
time. Across all sixteen runs on the unchanged RTL the pending hold of change 29 never held a read that no
write held as well. Building one copy took about 30 seconds and its sixteen runs about 6 seconds, four at
a time.

The row of random starts was first run with the assertions off (see Random starts with the assertions on)
and is now the run with them on, on commit 392c3fb, whose RTL is that of commit b8e8e4a. Copies 98 and 109
were made afresh from that RTL, behind the same parameters. The bench was built as ``make random-start``
builds it, with ``--x-initial unique --x-assign unique`` and the port logger, and each run started from
``+verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 3. Each port log was compared with the
unchanged RTL's from the same start. Both copies passed all 48 of their runs with every log equal, and so
they did from zeros and from ones (80 runs and logs each). The unchanged RTL passed all 80 of its runs. Its
logs from ones and from the three random starts equal its log from zeros from cycle 4 on, and differ only in
cycles 0 to 3, before the reset reaches the port registers. The control copy, made afresh too, failed all 64
of its runs from zeros and the three random starts, with every log different.

Sign-off's mutant check, run again on commit 6c788a0, whose RTL, bench and vectors are those of
``route-9`` and which this record leaves unchanged, drew the same 50 mutants, gave each the same verdict and
passed, with these six as its survivors. It took 9 minutes 20 seconds on four cores.

Second draw, seed 1
-------------------

On 2026-12-20 sign-off's mutant check ran with another draw, ``signoff run signoff/twister.toml --only
mutants --seed 1 -j 4``, on commit 5ac35ba, whose RTL is that of commit b8e8e4a. It took 12 minutes 4 seconds
on four cores. It drew 30 mutants over all modules and 20 in control logic, and caught 27 of the 30 and 19 of
the 20, against bars of 26 and 14. It replaced three with others: mutants 4 and 108, which it proved
equivalent, and mutant 17, a clock gate's test pin stuck at 0, which it set aside because that pin is held at
0 in operation. Four survived.

======  ==================================  ==========================================  =========================
mutant  place                               change                                      outcome
======  ==================================  ==========================================  =========================
6       ``twister_egress.sv:295``           ``choose_error`` no longer clears           open, only the place of
                                            ``prefer_error``                            error packets differs
8       ``twister_retire_queue.sv:48``      ``output_free`` stuck at 1 in               no port differs, mutant
                                            ``send_position``                           90 of the first draw
22      ``twister_ingress.sv:310``          ``!dropped`` stuck at 1 in ``starting``     caught by the malformed
                                                                                        run from commit 392c3fb
105     ``twister_check_store.sv:73``       the west half's ``mark`` loses its reset    no port differs
======  ==================================  ==========================================  =========================

The check ran again on commit 392c3fb, which adds the bench case for mutant 22. It drew the same 50
mutants and gave each the same verdict, except that the malformed run caught 22: 28 of 30 and 19 of 20
caught, in 10 minutes 20 seconds on four cores. The first draw, run again on that commit, still
caught 27 of 30 and 17 of 20, with the six survivors above, in 12 minutes 7 seconds on four cores.

Changes 6, 22 and 105 were made by hand in copies of ``rtl/`` outside the repository. On commit 392c3fb the
bench was built as ``make random-start`` builds it, with ``--x-initial unique --x-assign unique`` and the port
logger, and run with the assertions on from zeros, from ones and from three random starts
(``+verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 3). Sign-off's twelve runs and the four
cut runs above ran, and each port log was compared with the unchanged RTL's from the same start.

======================  ==========  ==============================================================
copy                    runs        result
======================  ==========  ==============================================================
6                       16 x 5      all pass, 80 port logs equal
105                     16 x 5      all pass, 80 port logs equal, 29 stale write sequences from
                                    each start
22                      16 x 4      the malformed run fails from each start, the other 60 pass
======================  ==========  ==============================================================

* **8** is mutant 90 of the first draw, with the same place and change, and its reasoning above holds.
* **22.** With the change, the first beat of an LLR packet for an unconfigured chain counts as a start.
  The chain is idle and so open, and the packet becomes position 0 of a block that never gets its words,
  while the packet still gets error 3. The chain then holds a page and stays loading. The malformed run sent
  two such packets to chain 2 and never used the chain again, so sign-off's runs passed with the change,
  although a copy's port logs differed from the RTL's in the malformed and reset runs (on commit 5ac35ba).
  The malformed run now sends chain 2 an end of chain right
  after the dropped packets, which must give error 8 because no block is loading, and later a configuration
  and a block of two positions, which must start at position 0. The run grew from 2,041 to 2,265 cycles in
  the scheduling model, and sign-off's twelve runs passed on commit 392c3fb (``--only design,bench``, 4.6
  seconds of simulation in all). The copy fails at the missing error: ``error status beat 14 is data 4004
  chain 1 type 1 last 0, expected data 4008 chain 2 type 1 last 0``.
* **105.** ``mark`` carries the issue of a layer's slot 14 through four stages to the start of its seven west
  record writes. Without its reset in the west half, a bit taken at the first reset edge, or already on its way,
  moves on through reset, while ``issue_valid`` is 0 from that edge on and shifts in zeros. A reset of five
  edges or more empties the register. After a reset of one to four edges a stale bit can reach ``mark[3]`` once
  reset has ended and start a write sequence. It writes the lanes' result registers into the abandoned layer's
  slot, since ``mark_record`` has no reset, and the last of its seven writes reaches the macro at the 19th edge
  after the first reset edge. Its ``write_due`` holds staging reads in those cycles. No layer has been issued by
  then, because the first input beat moves at edge h + D + 1 at the earliest and a layer needs a position of 40
  beats, so no staging read waits. Each staging read after reset follows the write of all seven words of its
  slot by the row's previous update in the new traffic, as for mutant 14, so no stale word is read. A monitor
  bound into the copy counted the stale sequences: 7 in sign-off's last run and 22 in the four cut runs from
  every start, 203 west writes from each start, with no staging read waiting in any of their cycles.
* **6.** ``prefer_error`` decides which goes first when an error packet and a chain's packet both wait, and the
  design alternates. With the change, the register stays 1 from the first chain packet to the next reset, so a
  waiting error always goes first. Every packet is still sent, the chains' packets and the errors keep their own
  orders, and only the place of the errors among the other packets changes. The interface leaves that place free
  (*Twister-LDPC interface*, section Output order), and the bench checks the two streams apart, as it allows.
  The ports do show the change. The malformed run ran with ``+stalls=short`` and ``+stalls=long`` for seeds 1
  to 8 on the copy and on the RTL, outside sign-off's runs. All 32 passed, and with long stalls and seed 3 the
  copy sent the same 56 packets in another order from the 15th packet on, with four errors in a row ahead of two
  of chain 1's status packets, which the RTL sent between those errors. The change would also let a long stream
  of malformed packets hold the chains' packets off the port while it lasts, which the alternation prevents, but
  the specification sets no bound for that either. No bench case written from the interface can catch the
  change, so 6 stays open. A case can catch it once the interface states the alternation, which is a change of
  the specification and is not made here.

Random starts with the assertions on
------------------------------------

The RTL's assertions used to start once a flag named ``checking`` was set by a reset, but the flag had no
value before the first reset. From a random start the bench stopped at time 0 on the chain's end-of-chain
assertion, so the first random starts of the copies ran with the assertions off. Commit b8e8e4a gives that
flag and a new one, ``reset_seen``, the value 0 at the start of simulation in nine modules, and starts the
checks once reset has been seen on two edges in a row. Nothing in the logic reads the flags, and that commit
records a synthesized netlist equal byte for byte to the frozen RTL's. ``make random-start`` (commit 5ac35ba)
runs sign-off's twelve runs from three random starts with the assertions on. On commit 392c3fb it passed all
36 runs in 56 seconds, build included. Every random start in this record, of the unchanged RTL and of the
copies of both draws, ran with the assertions on, on commit 392c3fb.

Not checked
-----------

No survivor has a formal proof. The reasoning above is by hand from the RTL, and the runs cover only the
stimuli listed. Survivor 6 of the second draw is open. The port logger and the monitor of the stale writes
were written for these runs and are not kept.
