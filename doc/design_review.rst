==========================
Twister-LDPC design review
==========================

The plan was reviewed before any design work, by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only faults they could show with a failing case.
Three areas were covered: ordinary operation, limits and mode changes, and
budgets. Each finding below was checked against the plan and the kit's views,
and each fix is now part of *Twister-LDPC specification* and
*Twister-LDPC interface*. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The first floorplan put the rotators in the centre and the lanes beyond
       the banks. Every macro blocks M1 to M4, so over a bank stack only M6
       runs east-west, about 1,460 tracks (1,300 with power straps). Over B1
       the pair's read and write words (896 bits) and the west lanes' words in
       both directions (490 bits) needed 1,386 tracks before addresses,
       ingress and control, and about 1,870 with them.
     - The pairs moved to the ends, with the lanes between them and the centre,
       so lane words stay in cell rows. Ingress and egress use the pair's idle
       buses, so only 896 bits and the addresses cross the inner bank. No M6
       or M7 power strap runs over a macro. The fallback is a pair of four
       macros turned R90 and R270 around a horizontal channel.
     - Run record *First placement* (``place-3``). 1,809 nets cross bank 1
       on 1,006 of its 1,505 M6 tracks, and the global route has no
       overflow, so the fallback is not needed. The count is about twice the
       fix's 896 bits, because the bank registers sit near the rotators and
       each bank's own read and write words cross. The routed congestion
       comes with the first full pass.
   * - R2
     - serious
     - With 32 lanes and two cycles a circulant, a layer's minimum is final near
       E34 and edge 0 is written back near E40, past the 26-cycle window. The
       macro has no write mask, so two half-word writes of one word cannot be
       merged.
     - At 32 lanes a layer runs as two passes, checks 0 to 31 and then 32 to
       63. Each pass is a full 15-read layer with L = 25 under the same guard.
       The halves touch disjoint variables, so the results equal those at 64
       lanes bit for bit.
     - ``make bench32``, the single and parity cases at LANES = 32 against
       the same vectors as at 64 lanes. Passing.
   * - R3
     - serious
     - A chain ends, a configuration with a new offset follows, then the next
       block. The chain is still in its five flush sweeps (about 1,350 cycles
       at the six-chain rate), so the configuration is refused as one for an
       active chain, and the next block decodes with the old values.
     - Each chain has a shadow configuration, written at any time and copied
       into the working configuration when the next block's first position is
       accepted.
     - Bench run restart, compared with the model, and the directed runs
       handover and handover_busy (finding S1). Passing.
   * - R4
     - serious
     - Chain 2 at position 100 receives an LLR packet with in_last on beat 39.
       Dropping it turns the sender's position 101 into the decoder's 100, and
       every later row couples the wrong positions until the chain ends.
     - An LLR packet of the wrong length for a chain that takes it still counts
       as its position. Missing LLRs are 0, beats after the 40th are dropped,
       and an error status packet (code 4 or 5) reports it.
     - Bench run malformed, with a short and a long LLR packet in an active
       chain among the other malformed packets. Passing.
   * - R5
     - serious
     - With scan_en held at 1 in shift, the timer passes no edge through an ICG
       whose test pin is held at 1. The registers behind every clock gate then
       go untimed in shift and get no hold repair, although placement-stitched
       chain hops are the shortest paths in the block. The scan_en net itself
       was timed in no mode.
     - func holds scan_en at 0. shift, and the flow's own constraints, leave it
       a timed input at 10 ns, so the shift, scan-enable and clock-gate test
       paths are all timed and repaired.
     - The shift-mode constraints (constraints/shift.sdc), with scan_en a
       timed input. In ``place-3`` on ideal clocks, shift setup has
       +4,228.2 ps at SS and hold +6.7 ps at FF. Full shift timing with the
       clock tree and routing, and the scan shift simulation through all
       eight chains, are still to come.
   * - R6
     - minor
     - Status beats tied to retiring positions skip rows 0 and 1, whose
       positions r - 2 are known zeros, and positions T - 1 and T retire with
       no row of their own. The last flush sweep releases three positions, not
       one.
     - A status packet for every row at its last update, tagged with the row.
       A decoded packet for every position, tagged with the position. Egress
       room is reserved for three positions.
     - Bench runs short (T = 0, 1, 2 and 5) and workload, and the short case
       replayed over every chain with one-cycle resets. Passing.
   * - R7
     - minor
     - in_ready and out_valid cleared by the last reset stage still read 1 in
       the first cycle in which the logic sees reset. A packet cut by reset has
       no out_last. A register behind a clock gate gets no edge during reset,
       so a stale valid bit can fire a write-back into a page that has been
       given to a new position.
     - The port enables come from the stage before the last, and in_ready
       also closes at the edge that first samples rst_n low, so that no beat
       is taken into a port stage that its enable is about to clear after a
       pulse of one or two low samples. A reset status packet is the first
       output after every reset. Every clock gate in front of registers with
       a synchronous reset is enabled while reset is asserted.
     - Every bench run offers its first beat in the first cycle after each
       release of rst_n: after the initial reset of 24 low samples in all
       twelve runs, after the mid-traffic reset of two in run reset
       (reset_cycles=2), and after the resets of one low sample between the
       passes and at the cuts of runs short (chain_shift=1, passes=5,
       reset_cycles=1, cuts=4) and offsets (reset_cycles=1, cuts=8,
       anchored_cuts=16, anchor_status=7). All twelve pass. The directed
       run reset (``make directed``) makes the same access after a reset of
       ten low samples, and passes.
       Passing. An earlier one-cycle reset run found a bank read register
       that kept a stale word across the reset, and it is now cleared in
       reset. The
       four-state reset simulation is not written yet.
   * - R8
     - minor
     - 470 ps of input delay and 425 ps of output delay leave 46 ps, so in_ready
       cannot depend on the chain of the arriving beat, and the first beat for
       a blocked chain arrives before in_ready falls.
     - in_ready comes from a register, a one-entry skid buffer takes the beat
       that arrives meanwhile, and head-of-line blocking is stated in the
       interface.
     - Bench run quota. Passing.
   * - R9
     - minor
     - The centre (44 um) and the channels (20 um) were too narrow for the
       rotators, the pipeline and control flops and about 3,600 hold buffers
       in each channel for the SRAMs' 50 ps hold, while the lane fields sat
       near 25% density.
     - The centre is about 80 um wide and each channel about 30 um. The hold
       buffers on the SRAM inputs are counted in the cell budget.
     - The density map in run record *First placement* (``place-3``). The
       lanes and the centre fill 50 to 70% of the free area and the channels
       stay almost empty. The hold-buffer count comes with hold repair after
       the clock tree.
   * - R10
     - minor
     - A lane group of eight (lanes 32 to 39) straddled the split between the
       35 west and 29 east lanes, so one control copy and its clock gate
       spanned about 250 um.
     - Every group lies in one field, five groups of seven in the west and
       groups of 7, 7, 7 and 8 in the east.
     - The split itself is in the RTL (twister_datapath). The floorplan check
       in CI (``make check-floorplan``) passed on ``place-3``, but it checks
       the outline, utilization, macros, keep-outs, pins, scan chains and
       layers, and not where each group's cells land. A check of each group's
       spread in the placed layout is still to come.
   * - R11
     - minor
     - The plan held that a chain's layers are at least 75 cycles apart, so the
       hazard guard never binds. The parity preference picked the same chain
       again after 45 cycles or less. The guard was also stated in two ways
       that differed by one cycle.
     - The guard is a readiness term with one statement. A chain's layer starts
       at least 40 cycles after its previous layer started.
     - Bench run parity, with the RTL's assertions that no word is read while
       its write-back is in flight and that a chain's layer starts are at
       least 40 cycles apart. Passing.
   * - R12
     - minor
     - At the full rate each chain holds eight pages, so 48 of 51 are in use,
       not the 42 that the plan gave. The plan also gated a sweep on its new
       position and a layer on its own positions, two rules that disagree.
     - 48 is stated as the sustained occupancy and 42 as the occupancy while
       chains wait for input. One rule remains, a layer starts when its own
       positions are loaded.
     - Run record *Scheduling model run*. The workload holds 48 of 51 pages,
       and 36 while every chain waits for input (37 while one loads).

The review also worked through these and found them sound: the window and
retirement, L = 25 with the minimum final at E19, read and write-back never
meeting in one pair at 64 lanes, the page classes (at most 24 of 26 even and 24
of 25 odd pages in use), the check-store budget of 14 accesses in 15 cycles,
the SRAM area, the outline and its aspect, the pin counts on M5, the stage
timing margins at SS, and the 3.02 Gb/s arithmetic.


What exists now
===============

"Passing" above means the sign-off bench at commit 4e71bb0, in which all twelve
bench runs passed and the workload run measured a sustained rate of 97.0%.

=======================================  ==========================================================
item                                     state
=======================================  ==========================================================
bench runs restart, malformed, short,    passing, with the one-cycle reset runs on short and
workload, reset, quota and parity        offsets, and on both netlists (gate-level simulation)
``make bench32``                         passing, single and parity cases at LANES = 32, with the
                                         staging check
four-state reset simulation              passing on the RTL and on the routed netlist of
                                         ``route-9``, after the stitch came to end every chain on
                                         a register whose next state is known after reset (run
                                         record *Own checks*)
scan shift simulation                    passing, all eight chains of the routed netlist
constraints/shift.sdc                    timed by sign-off on ``route-9``, setup and hold met at
                                         SS, TT and FF (run record *Second routed pass*)
run record *First placement*             written (R1 crossings, R9 density)
run record *First routed pass*           written (R1 routed, R9 hold-buffer count, R5 shift
                                         timing)
run record *Second routed pass*          written (R1 routed, R9 density and the full hold-buffer
                                         count, R5 shift timing, on ``route-9``)
run record *Mutant survivors*            written, the six survivors of sign-off's mutant check on
                                         ``route-9``, none of which changes anything at the ports,
                                         and the four of the draw with seed 1, of which the
                                         malformed run now catches one and one is open
``make check-floorplan`` in CI           passes and fails on a bad layout (run record *Flow
                                         failure checks*), and its lane-group item checks R10 on
                                         every placement; it failed once on the first trial's
                                         placement, before the flow moved stray lane cells back
                                         into their field
run record *Scheduling model run*        written (R12)
``make directed``                        passing, five runs with the staging check, in continuous
                                         integration (S1, S2)
``make wrap``                            passing, one run of 17,254,135 cycles (34 minutes), not in
                                         continuous integration (S3)
run record *Directed runs*               written (S1 to S3)
=======================================  ==========================================================

Review of the changes
=====================

Later work changed the design in ways that the first review did not see.

* The check store writes a layer's records at fixed cycles, 27 to 33 after its
  slot 0, and holds a staging read of a slot with pending writes. The
  scheduling model showed that writes issued first from the cycle after the
  minimum is final give 86.7%, below the specification's 90%.
* The bank registers are left to the placer, which puts them near the
  rotators, instead of in the channels. A fence that held them in the channels
  failed the rotator stage by 180 ps before repair, which closed it only by
  resizing 28,727 cells (run record *Bank channel fence*). Each bank's own
  words now cross the inner stack, 1,809 nets over bank 1.
* The outline grew to a core of 583.632 x 116.910 um, because synthesis gave
  89,101 cells against the plan's estimate of about 50,000.
* The rotators, lane groups and check store sit under one datapath level,
  ``u_datapath``, and the reset tree is three stages deep.

These changes had a review of their own, on the same terms as the first: a
reviewer with no part in them, the requirements and the design as documented
at commit 6f8c4dd, concrete cases worked through the RTL bench and the first
placement, and only faults that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - minor
     - The check store's timing rules were off by up to two cycles. The
       scheduler decides a start two cycles before slot 0 is in the issue
       register, not one. In the bench's short run (chain 1, T = 0) slot 0 of
       row 0 was issued in cycle 85, the repeated row's request came at 111,
       its reads waited out the writes to 124, stage_done rose at 128 and the
       next slot 0 was issued at 131, 46 cycles later and not the 44 the
       documents gave.
     - The specification and the interface now give the rule as c - 2, the
       no-bubble bound as two cycles, the repeated row as 46 cycles, and the
       pending hold as a safety net that the fixed write cycles already cover.
     - Bench run short, and the surviving check-store mutant listed in the
       mutant report, which is this hold.
   * - C2
     - minor
     - A chain running alone, or two chains in turn, run a layer with staged
       records every 45 or 46 cycles, not every 40. A chain's staging request
       comes 26 cycles after its last slot 0, in its own record writes. In the
       bench's single run the gaps were 41 cycles 38 times (first updates),
       45 cycles 61 times and 46 cycles 20 times.
     - The specification's cadence paragraph now gives 45 or 46 cycles, and
       says that three chains fit with no slack. The six-chain rate is not
       affected (97.0%). Letting a staging read of a slot with no pending
       write go ahead of the writes would recover the cycles (98.5% in the
       scheduling model), and is left for a later change.
     - Bench runs single and parity.
   * - C3
     - serious
     - The power grid puts a via stack from M5 to M8 at every crossing of an M5
       and an M8 strap over a macro, with an M6 pad 1.536 um tall. Over bank 1
       there are 102 stacks in 17 bands, which block about 438 of the 1,505 M6
       tracks. The global route counts none of them, so the 1,809 nets over
       bank 1 use about 94% of the straight tracks, not two thirds, and more
       than the flow's own 20% reserve allows.
     - None applied yet. The first routed pass (run record *First routed
       pass*, ``route-5``) detailed-routed with no router marker, and
       sign-off's routing check passed on it, so the crossing routes as it
       stands. If a change adds nets over the inner stacks, the first step is
       to keep via stacks over the inner columns on only one M8 band in two or
       three, and to block M6 at the remaining bands for the global route.
     - Run record *First routed pass* and sign-off's routing check on
       ``route-5``.

The review found sound: no record write and staging read meet in one macro,
the lanes' record registers hold long enough, no staging read returns stale
records (stress runs of six chains with T = 0 to 6 at 64 and 32 lanes passed
against the model), the bank read and write paths and their hold at the macro
inputs, the pin counts and pitch, the outline arithmetic, the clock insertion
budget, the IR drop estimate, the reset behaviour at the ports for every pulse
length, and finding R10 on the placed design (each lane group's flops lie in
one field, at most 153 um wide).


Second review of the plan
=========================

A second review read the plan alone, on the same terms as the first, and
worked three cases through it. Each of them holds for the plan as written.
The design as it stands already handles all three, and a directed run now
covers each (run record *Directed runs*).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - Chain 0 ends at T = 9 and still has five flush sweeps to run on
       positions 3 to 9. The sender follows the end of chain with a
       configuration of other shifts and the next block's position 0. The
       plan copies the shadow when that position is accepted, and nothing
       keeps it from being accepted while the chain is under its page quota,
       so rows 5 to 9 finish their updates with the new shifts and positions
       3 to 9 decode wrongly.
     - The first position of a block is held at the input until the block
       before it has finished its flush and freed its pages, and the shadow
       is copied only when it is taken. The design does this (interface,
       Chains and blocks, and Configuration packet).
     - Directed runs handover (chain 0 alone, T = 9, 8, 0, 1, 2 and 9, new
       shifts and offset at every hand-over, one configuration sent halfway
       through the block before) and handover_busy (the same among three
       other chains). Passing. A copy that took the shadow while the block
       before still flushed failed both.
   * - S2
     - serious
     - A chain's first two layers both update row 0 and so use one
       check-store slot, and its last two both update row T. The plan stages
       a layer's records before it starts, so with one, two or three chains
       in the rotation the second update could read the slot before the first
       has written it, and decode with stale messages.
     - The record writes come 27 to 33 cycles after the layer's slot 0 and
       staging reads wait for them. A chain is selected no earlier than 26
       cycles after its last slot 0, so a repeated row's reads follow its
       writes. The check store also holds a staging read of a slot with
       writes pending. A bench check bound into the check store counts each
       update's record writes at the macro pins, apart from that hold, and
       fails a staging read of a slot that is still owed one.
     - Directed runs staging_one, staging_two and staging_three (T = 7, 0
       and 2, started and ended together), with the bench check. Passing,
       with the first read one cycle after the last write. A copy selecting
       four cycles earlier without the hold failed all five directed runs at
       the bench check, at the first repeated row.
   * - S3
     - serious
     - The plan takes the slot as chain x (row mod 6) and gives no width for
       the indices. A power-of-two row count wraps at a multiple that is not
       a multiple of six, so a slot taken from it would jump at the wrap, and
       a test for known zeros on the count would put live positions before
       the chain's start.
     - The indices are 16 bits and wrap, and a block has no maximum length.
       Each chain keeps the row modulo 6 in a count of its own and the known
       zeros in counts that stop at 2 and 6. Only the output packets' index
       fields show the wrap (specification, Window and sweeps, and
       interface, Chains and blocks).
     - Run wrap (``make wrap``, not in continuous integration), chain 2 with
       65,600 positions and then a block of four. Passing, 17,254,135 cycles,
       every beat equal to the model's across the index fields' wrap from
       65,535 to 0. Copies taking the slot or the known zeros from the 16-bit
       row failed it at the wrap.


Review of release 1.1's power changes
=====================================

Release 1.1 writes each lane's v2c store by slot behind a clock gate per slot,
in place of a 15-stage delay line, and puts 63 clock gates in front of control
registers of the scheduler, ingress and egress (run record *Power recovery*).
These changes had a review on the same terms: a reviewer with no part in them,
the requirements, the specification, the interface and the RTL at commit
3c96e70, release 1.0's RTL beside them, and the layout ``route-11``. It found
no functional fault, and three faults in the specification's text.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - minor
     - The specification gave 107 clock gates and two in each lane group, and
       left out the 135 store gates. The RTL and the netlist of ``route-11``
       have 242: one centre gate, 17 in each of the nine lane groups, 13
       staging-word gates, 12 bank gates and the 63 control gates (151 at 32
       lanes).
     - The Units section now gives 242 gates, 17 in each lane group, and the
       store gates' enable.
     - Text only.
   * - P2
     - minor
     - The specification said that the gates in front of registers that reset
       does not clear stay closed in reset. In a four-state run of the RTL the
       packet sender's gate and the current layer's gate opened in the second
       reset cycle, as reset cleared the sender and the running layer, and the
       record, bank hold, bank write and staging-word gates take reset into
       their enables. An assertion written from the sentence would fail in
       every reset. No function depends on it.
     - The rule now says that gates in front of registers with a synchronous
       reset are open in every reset cycle and the others follow their
       enables, and names those that open in reset.
     - Text only. The four-state reset check passes either way.
   * - P3
     - minor
     - The new pipeline text said that release 1.0's delay line moved every
       value on every edge. It ran on the lane group's clock, which shuts 17
       cycles after the group's last slot. The 13.6 mW figure is the
       workload's, in which that clock runs most of the time, so it stands.
     - The text now says every edge of the group clock, which runs while a
       layer is in the lanes.
     - Text only.

The review worked these cases and found them sound: no slot gap inside a layer
and no two layers closer than 15 edges in one group (the scheduler starts a
layer only when none runs); the store entry rewritten on the very edge at which
the drain reads it, with +55.1 ps of hold at FF on ``route-11``; the group
gate, which stays open through the drain of slot 14; a reset or a one-cycle
reset in the middle of a layer or a drain; the two-pass mode at 32 lanes;
backpressure, restart and block hand-over; a four-state start; scan shift and
capture; the reset of gated registers; each control gate's enable against
release 1.0's; and the gate enables' timing on ``route-11`` (+132.0 ps of setup
and +77.2 ps of hold at worst). It also noted that nothing in the RTL checked
that a layer's slots reach the lanes on edges in a row. The lane group now
asserts it: each slot but the first follows the slot before on the edge before,
and no layer breaks off before slot 14 unless a reset cuts it off. Sign-off's
twelve runs, the store check, the directed runs and the 36 runs from random
starts pass with the assertions on; copies with either condition off by one
slot failed the store check's runs at once. The synthesized netlist is equal
byte for byte to that of ``route-11``.
