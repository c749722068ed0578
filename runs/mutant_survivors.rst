Mutant survivors
================

The whole sign-off run on ``route-9`` drew 50 mutants of the frozen RTL (commit d4dc4cd) and ran sign-off's
twelve bench runs on each. It caught 27 of the 30 drawn over all modules and 17 of the 20 drawn in control
logic, against bars of 26 and 14, and replaced two that it proved equivalent. Six survived. For each of them
we worked out from the RTL what the change does and whether any port can see it, and then ran a copy of the
RTL with the change made by hand.

None of the six changes anything at the ports, so no bench case can catch it, and we added none. Each stays a
survivor of the draw. The bench, the RTL and the draw are unchanged.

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
bound to the ports, which wrote every port's value in every cycle and is not kept. We ran sign-off's
twelve runs and four runs with many reset cuts, from a start of zeros and of ones, and compared each port
log with that of the unchanged RTL.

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
98 and 109, three random starts, assertions off  16 x 3      all pass, 96 port logs equal
98 in every lane group, and 109 in every bank    16 x 2      all pass, 64 port logs equal
bank 3's read clock gate open only in reset      16          all fail, 16 port logs differ
===============================================  ==========  =========================================

The last copy shows that the comparison sees a change at the ports. Sign-off's one-cycle reset runs never
reset while group 2 held slot 14 at E1, the case of change 98 that touches the lanes' results. The three
one-cycle cut runs above did so seven times, and five times with slot 0 there, with equal port logs each
time. Across all sixteen runs on the unchanged RTL the pending hold of change 29 never held a read that no
write held as well. Building one copy took about 30 seconds and its sixteen runs about 6 seconds, four at
a time.

Sign-off's mutant check, run again on commit 6c788a0, whose RTL, bench and vectors are those of
``route-9`` and which this record leaves unchanged, drew the same 50 mutants, gave each the same verdict and
passed, with these six as its survivors. It took 9 minutes 20 seconds on four cores.

Weakness
--------

The RTL's assertions start once a flag named ``checking`` is set by a reset, but the flag itself has no
value before the first reset. From a random start the bench stopped at time 0 on the chain's end-of-chain
assertion, so the random starts above ran with assertions off. Sign-off runs the RTL bench from zeros, where
the flag starts at 0, so its runs are not affected.

Not checked
-----------

No survivor has a formal proof. The reasoning above is by hand from the RTL, and the runs cover only the
stimuli listed.
