Function checks
===============

Two RTL changes follow release 1.0. Each lane's v2c store is now written by slot, entry e on the edge of
slot e only, behind 15 clock gates in each lane group, and the drain reads it through a one-hot AND-OR in
place of the end of a 15-stage delay line. The second change puts 63 clock gates in front of control
registers of the scheduler, the ingress and the egress (run record *Control clock gates*). Neither may
change what the block does. A bench check (``make store-check``) runs a lane with release 1.0's delay line
beside each lane of the design and fails on any message or layer record that differs.

The function checks ran on commit acf7cac, which holds both changes, the soft blockages over the bank
channels and the GDS written without dates. The Makefile commits 7956494 and eacbb70 add directed runs for
two mutants that no port showed to sign-off's runs, and leave the RTL as it is. Every run was pinned to four
threads.

Results
-------

Each check below ran at commit acf7cac, but for ``make directed``, whose final run was at eacbb70. The
sign-off command ran with ``-j 4`` and an ``--out`` folder of its own. The placed netlist is that of
``make place`` on the same commit (``place-4`` in the runs table).

=========================  =====================================================  ==========================  ======
check                      what ran                                               result                      time
=========================  =====================================================  ==========================  ======
sign-off, function         ``make ci-function`` (``--only lock,design,bench,      pass, 5 of 5 checks         118 s
                           coverage,mutants --out build/signoff/function``)
mutants, second draw       ``--only mutants --seed 2 --out                        pass                        85 s
                           build/signoff/function_seed2``
directed runs              ``make directed``                                      7 of 7 pass                 8 s
store check                ``make store-check``                                   12 of 12 pass, 9 groups     43 s
                                                                                  compared in each
bench at 32 lanes          ``make bench32``                                       2 of 2 pass                 31 s
random starts              ``make random-start``                                  36 of 36 pass               49 s
reset check, RTL           ``make xcheck``                                        pass, no unknown output     2 s
model tests                ``make model-test``                                    54 passed                   105 s
placement                  ``make place THREADS=4``                               detailed placement          138 s
equivalence                ``make equivalence THREADS=4``                         placed netlist equal to     43 s
                                                                                  the RTL
scan shift                 ``make scan-check CHECK_NETLIST=build/twister/         8 of 8 chains pass          432 s
                           placed.v``
reset check, netlist       ``make xcheck-netlist CHECK_NETLIST=build/twister/     pass, no unknown output     19 s
                           placed.v``
floorplan check            ``make check-floorplan THREADS=4``                     **fails**, 2 items          5 s
early sign-off             ``--early build/twister/placed.def --out               pass, 5 of 5 checks         401 s
                           build/signoff/early``
=========================  =====================================================  ==========================  ======

The times include building each bench, but for ``make directed``, whose bench was built by its first run
(36 s with the build, at acf7cac).

Sign-off's figures from the first run:

==============================  ======================  ======================
figure                          acf7cac                 release 1.0
==============================  ======================  ======================
bench runs                      12 of 12 pass           12 of 12 pass
sustained six-chain rate        97.0%                   97.0%
workload cycles                 17,943                  17,943
line coverage                   99.853% (1,354 of       99.854%
                                1,356)
branch coverage                 99.451% (543 of 546)    99.659%
mutants over all modules        26 of 30 (bar 26)       27 of 30
mutants in control logic        18 of 20 (bar 14)       17 of 20
==============================  ======================  ======================

The second draw caught 30 of 30 over all modules and 16 of 20 in control logic. The bench runs, the rate
and the cycle counts equal release 1.0's. The two lines not covered are release 1.0's, the ingress's stall
for a full word queue, and so are two of the three branches not covered (that stall, and the lanes'
negative saturation). The new branch not covered is the hold of the
chain's layer sequence (``twister_chain.sv:288``, the ``else`` after ``skip``). Its clock gate opens only on
reset, finish, advance or skip, which are the branches above it, so that register never sees an edge with
none of them true. It can be excluded with that reason, and it is not here.

The equivalence check proved the placed netlist equal to the RTL of acf7cac, with the scan enable held low.
The placed netlist has 28,820 scan flops in eight chains of 3,602 and 3,603, as ``route-10`` has, and each
chain shifted 256 cycles of pattern without a mismatch. In both reset checks every output was known after
reset, with 804 beats in and 382 beats out over 12,007 cycles.

Sign-off's early run on the placed layout, the command of ``make early`` with ``-j 4``, passed its lock,
placement, exceptions, constrained and sdc checks over 149,132 timed endpoints.

The floorplan check
-------------------

``make check-floorplan``, a step of continuous integration, fails on the placement of acf7cac:

::

    FAIL utilization            45.28% of the core
    FAIL bus_strips             4 soft blockages over the pair crossings

The check holds utilization at 48 +/- 2% and counts exactly two soft blockages, those over the pair
crossings. Commit d4ef462 adds one over each bank pair's channel, so the count is now four. Utilization
was 46.84% at ``place-3``, on release 1.0's RTL, and is 45.28% here, with 16,185.5 um2 of placed cells.
``gates-1`` reached 46.60% after routing. Neither
item is a function fault, and neither the check nor the flow is changed here. The step fails in continuous
integration until one of them changes.

Commit 3073e4b changes the check. The specification's band of 46% to 50% is the routed layout's, which the
area check holds at sign-off (``route-11``: 47.02%), so the placed design is now held to 50% at most, with its
figure printed, and the check expects the four soft blockages. On the placement of ``route-11`` it passed every
item, with 45.28% placed; with the bound set to 45% it failed on utilization.

Sign-off's mutant check
-----------------------

In both draws the check says that it could try no survivor for equivalence, nor for changes that no
output uses, because Yosys reads the design with a cell it cannot model, ``$mem_v2``. That cell is the new
v2c store of each lane. It is declared as an unpacked array, ``logic [6:0] v2c_store [0:DEPTH-1]``, and
each entry is written from a clock of its own, so Yosys takes it as one memory with 15 write ports on 15
clocks. At release 1.0 the same check proved two mutants equivalent and replaced them.

To see what that costs, the check ran on a copy of the repository outside it, with only the store
written as 15 registers, each declared inside its own generate block and gathered into a packed array.
The copy passed sign-off's design and bench checks, and the check then tried its survivors.

=================================  ====================================  ====================================
draw                               acf7cac                               copy with the store as registers
=================================  ====================================  ====================================
first, over all modules            26 of 30, none proved                 27 of 30, mutant 11 proved
                                                                         equivalent and replaced
first, control logic               18 of 20                              18 of 20
seed 2, over all modules           30 of 30                              30 of 30
seed 2, control logic              16 of 20                              16 of 20, mutant 98 set aside and
                                                                         replaced by 110, which survived
mutant check alone, first draw     115 s                                 450 s
=================================  ====================================  ====================================

The first draw over all modules meets its bar on acf7cac with no survivor to spare. The store's form, not a
weaker bench, takes it there: mutant 11 is the one that release 1.0's run proved equivalent. Writing the store as
registers is a change of the RTL's form only, and it is not made here.

Commit 44b1283 later wrote each store entry as a register of its own, for sign-off's rtl check (run record
*Power recovery*). On it, the whole sign-off runs of release 1.1 (run record *Release 1.1*) drew as the copy
did: 27 of 30 over all modules, with mutant 11 proved equivalent and replaced, and 18 of 20 in control logic.
Their survivors are 2, 15 and 29 over all modules, at the statements of 2, 15 and 27 below, and 90 and 96 in
control logic. The second draw, run again on 44b1283 after the release runs (``signoff run
signoff/twister.toml --only mutants --seed 2 -j 3``, 680 s), drew as the copy did too: 30 of 30 over all
modules, and 16 of 20 in control logic with mutant 98 set aside by the check's rule and replaced by 110. Its
survivors are 91, 99, 106 and 110, of which 106 and 110 are caught by ``make directed`` (below).

Survivors
---------

The column "changed" says whether the mutated statement is one that the two changes added or edited, and
what around it they changed otherwise.

======  ====  ==================================  =====================================  ============  ======================
draw    no.   place                               change                                 changed       outcome
======  ====  ==================================  =====================================  ============  ======================
first   2     ``twister_ingress.sv:441``          bit 2 of ``position_chain`` inverted   no, readers   no port differs
                                                  on its hold path                       gated
first   11    ``twister_pkg.sv:43``               bit 5 of the middle page stuck at 0    no, register  proved equivalent at
                                                  in ``word_index``, in the logic of     gated         release 1.0 and on
                                                  ``program_bank``                                     the copy
first   15    ``twister_sram_256x128.sv:11``      west check store's chip enable         no            no port differs
                                                  stuck at 1
first   27    ``twister_check_store.sv:143``      west pending bit cleared at the        no            no port differs
                                                  slot's first record writes
first   90    ``twister_retire_queue.sv:49``      ``output_free`` stuck at 1 in          no, register  no port differs
                                                  ``send_position``                      gated
first   96    ``twister_lane_group.sv:105``       group 2's ``valid_e2`` loses its       no, feeds     no port differs
                                                  reset                                  store gates
seed 2  91    ``twister_lane_group.sv:60``        group 8's ``busy`` decrements from     no            no port differs,
                                                  ``busy`` with bit 1 set                              power only
seed 2  98    ``twister_posterior_bank.sv:38``    bank 2's hold register gate always     no            no port differs,
                                                  open                                                 power only
seed 2  99    ``twister_lane_group.sv:54``        bit 3 of group 0's ``busy`` stuck at   no            no port differs,
                                                  1                                                    power only
seed 2  106   ``twister_ingress.sv:485``          chain 2's position counter clocks in   yes           caught by ``make
                                                  every cycle but its starts                           directed`` from
                                                                                                       7956494
======  ====  ==================================  =====================================  ============  ======================

Mutants 2, 15, 27 and 90 are survivors 3, 14, 29 and 90 of release 1.0's draw, at the same statements, and
mutant 96 is its survivor 98. Mutant 11 is its mutant 11, which that run proved equivalent. The reasoning
of the run record *Mutant survivors* holds for 15 and 27, whose modules did not change. For the ones that the changes touch:

* **2.** The ingress is unchanged here, but the scheduler's readers of ``position_chain`` now sit behind
  clock gates. Each chain's position gate and its configuration gate take ``position_start`` and the
  chain's select together, and the free list reads the chain only with ``allocate``, so the held value is
  still never read.
* **11.** The program registers now load on a gated clock that opens in the cycle after the header, when
  they loaded before. The function and its use are those that release 1.0's run proved.
* **90.** The retire queue's entries, descriptor and current layer moved behind clock gates, with the same
  enables. ``send_position`` and ``output_free`` did not change, and the egress still asserts that it is
  ready whenever a descriptor is offered.
* **96.** After a one-cycle reset the stale ``valid_e2`` reaches ``valid_e3`` for one cycle, one cycle ahead
  of the next layer's slot 0, as before. It now also opens store gate e for the stale slot e, which writes
  entry e of every lane once. The next layer's slot e writes that entry again before the drain or the
  layer result reads it, so nothing reads the stale entry. If e is 14, the result registers load too, and
  the real slot 14 loads them again before any record write reads them.
* **91** and **99** keep group 8's or group 0's gate open after the group's first layer, so its clock runs
  on every edge until the next reset. Every register on that clock is loaded again from the next layer's
  own slots before the layer's results use it, and the store gates follow ``valid_e3``, which still falls
  to 0. Only power changes. The check replaces such a mutant when its proof can run, and here it cannot.
* **98.** ``writeback_early`` comes exactly one cycle before ``writeback_valid``, so the hold register holds
  the early cycle's word whenever ``macro_data`` takes it, and loading it in every cycle changes only
  power. On the copy the check set this mutant aside by its own rule.
* **106.** ``position`` is read only for the index of an error packet of codes 4 and 5, a short or long LLR
  packet in an active chain. Sign-off's malformed run sends those to chain 1 alone, so chain 2's counter
  may count anything. With the change it counts cycles, and the index of such an error on chain 2 is wrong.

Runs on changed copies
----------------------

Each change was made by hand in a copy of ``rtl/`` outside the repository, behind a parameter where the
draw changed one group, bank or chain. Mutant 11 was not copied, since it has a proof. The bench was built
with ``--x-initial unique --x-assign unique`` and with a logger bound to the ports, which wrote every port
in every cycle and is not kept. Each copy ran sign-off's twelve runs, the malformed case in six passes and
release 1.0's four cut runs, from ones and from a random start (``+verilator+rand+reset+1``, and ``+2`` with
seed 1), and each port log was compared with the unchanged RTL's.

======================  =========  ============================================================================
copy                    runs       result
======================  =========  ============================================================================
unchanged RTL           17 x 2     all pass
each of eight           17 x 2     all pass, every port log equal to the RTL's (272 logs), for copies 2, 15, 27,
                                   90, 96, 91, 99 and 98
106                     17 x 2     the malformed run in six passes fails from both starts at
                                   ``error status beat 17 is data 011c chain 2 type 1 last 1, expected data
                                   0002``; the other 32 logs are equal
110                     17 x 2     all pass, every port log equal
======================  =========  ============================================================================

Copy 106 shows that the comparison sees a change at the ports, and that sign-off's twelve runs and the cut
runs do not reach it.

Mutant 110 was drawn only on the copy with the store as registers, in place of 98, but it will be drawn
once the store's form changes. It is ``twister_chain.sv:272``, bit 0 of ``row_low`` stuck at 1 when a chain
skips a row past the end to the next sweep. The layer sequence now clocks only on reset, finish, advance and
skip, so the change acts at a skip alone. A monitor bound into the chains for one run of each case, not
kept, printed every skip. In sign-off's runs and the cut runs every chain skips, but all of these skips
but one go from row T + 1 to T + 2 after the chain's last sweep, and the copy's equal port logs show that the
``row_low`` they set is never used. The one skip to a row that runs is chain 0's in restart, after its second block of 4
positions. The draw's change is in chain 5.

New directed runs
-----------------

The bench can move the traffic to other chains: ``+passes=N`` repeats the case N times, with a reset and the
chains moved by one between passes. ``make directed`` now also runs the malformed case and the restart case
in six passes, so that what sign-off's runs do on one chain reaches every chain. Neither needs a new vector
file. On the unchanged RTL both pass, in 15,146 and 78,329 cycles and 4 seconds together.

============================================  ==============================================================
copy under ``make directed``                  result
============================================  ==============================================================
106                                           malformed fails in its second pass, at the same beat as above
110                                           restart fails, ``chain 5 beat 190 is data 0018 chain 5 type 1
                                              last 0, expected data 0000``
============================================  ==============================================================

Each copy passes the five directed runs from ``tests/cases`` and all of sign-off's runs. Sign-off's own mutant check
runs only the bench runs of ``design.json``, which are at their limit of twelve, so its figures do not move
with these runs.

The store check failing
-----------------------

To see that ``make store-check`` fails, the sign bit of entry 12 was taken for entry 13 in the layer result
of a copy. Every one of the twelve runs stopped with ``store check: layer records ... delay line gives ...``
at the first layer of group 0, and the target exited with an error.

Not run
-------

* The routed flow (``make final``), and so sign-off's gate-level simulation, equivalence of the routed
  netlist and every layout and timing check. No target of this record needs it, since the scan and reset
  checks take the placed netlist, whose chains are stitched.
* The index wrap run (``make wrap``).
* A proof for any survivor but 11. The reasoning above is by hand from the RTL, and the runs cover only the
  stimuli listed.
