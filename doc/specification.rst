===========================
Twister-LDPC specification
===========================

Twister-LDPC is a window decoder for a spatially coupled LDPC code. One
engine serves six interleaved code-block chains and decodes them with layered
offset min-sum over a window of six positions. It is hardened as one flat
ASAP7 macro clocked at 941 ps, which is 0.02% faster than the 1.0625 GHz
target (941.18 ps). Eighty copies sit side by side in the transponder's array,
each between an LLR distributor above it and a decoded-data collector below
it, so the macro is a wide strip with its inputs on the north edge and its
outputs on the south edge.

What is seen at the ports (packets, error codes, reset and ordering) is given
in *Twister-LDPC interface*. The findings of the review of this plan, and what
covers each one, are kept in *Twister-LDPC design review*. Figures measured so
far name the run that made them, and the rest are estimates.


Code
====

The code is a time-invariant coupled quasi-cyclic LDPC code with column
weight 3, row weight 15, coupling memory 2 and 64 x 64 circulants.

* A chain is a sequence of positions ``p = 0 .. T``. Position p has five block
  columns ``j = 0 .. 4`` of 64 bits. Columns 0 to 3 carry information and
  column 4 is parity. Bit i of column j is the variable ``(p, j, i)``.
* Row r (``0 <= r <= T``) has 64 checks. Check i of row r joins the 15
  variables ``(r - k, j, (i + s[k][j]) mod 64)`` for ``k = 0, 1, 2`` and
  ``j = 0 .. 4``. Variables of positions below 0 are known zeros.
* The 15 shifts ``s[k][j]`` (0 to 63) and the offset (0 to 2) are set per
  chain by a configuration packet.
* The chain is truncated. Rows after T do not exist, so positions T - 1 and T
  are checked by fewer rows than the others.

The encoder exists only in the reference model. It draws the information bits
at random and solves the parity of position t so that every check of row t is
satisfied. This always works because ``s[0][4]`` is a permutation of the 64
bits of column 4.


Window and sweeps
=================

Each new position t brings one sweep, which updates rows
``max(0, t - 5)`` to ``min(t, T)``, oldest first. One update of one row is a
layer. Row r is updated in sweeps r to r + 5, and its update number is
``u = t - r + 1``, so every row gets exactly six updates.

* A row can run only when the positions it touches, ``max(0, r - 2)`` to r,
  are loaded. Only the newest row of a sweep needs the newest position, so the
  older rows of sweep t run before position t arrives, in the same order and
  with the same result.
* After the end-of-chain packet sets T, flush sweeps ``T + 1`` to ``T + 5``
  run with no new position. The block is then finished. The chain takes the
  first position of its next block only after that, so every layer of a block
  runs with the configuration copied at the block's own first position.
* Row r's last update (u = 6) is the first layer of sweep r + 5. After it the
  row's status is reported, and then position r - 2 retires, because no later
  layer touches it. When r = T, positions T - 1 and T retire as well. A
  retired position is sent out as a decoded packet and its page is freed.

For a chain with T = 3 the window runs as follows.

=====  ===================================  ==========================
sweep  rows (update number)                 released after its layer
=====  ===================================  ==========================
0      0 (1)
1      0 (2), 1 (1)
2      0 (3), 1 (2), 2 (1)
3      0 (4), 1 (3), 2 (2), 3 (1)
4      0 (5), 1 (4), 2 (3), 3 (2)
5      0 (6), 1 (5), 2 (4), 3 (3)           status of row 0
6      1 (6), 2 (5), 3 (4)                  status of row 1
7      2 (6), 3 (5)                         status of row 2, position 0
8      3 (6)                                status of row 3, positions
                                            1, 2 and 3
=====  ===================================  ==========================

Rows 0 and 1 are reported although no position retires with them, and the
last flush sweep releases three positions. The egress therefore reserves room
for one status and three positions before such a layer starts.

A block may have any number of positions. Each chain counts its positions and
rows in 16-bit registers that wrap from 65,535 to 0, and no decision depends
on the full count.

* A layer waits until the loaded count differs from its row. Both wrap
  together, and a chain holds at most eight positions, so the difference never
  reaches 65,536.
* The check-store slot comes from a count of the row modulo 6 of its own.
* The known zeros come from counts of the block's first rows and sweeps that
  stop at 2 and 6, so a row of a long block never looks like one near the
  start.
* The page table is indexed by the position's three lowest bits and the pair
  by the row's lowest bit, and 65,536 is a multiple of 8.

Only the indices in the output packets show the wrap. The wrap run takes one
chain past it and passes (run record *Directed runs*).


Number formats and arithmetic
=============================

The model and the RTL agree bit for bit. The formats are these.

================  =====  ================================================
quantity          bits   format
================  =====  ================================================
channel LLR       5      two's complement, -16 to 15, negative means bit 1
posterior P       7      two's complement, -64 to 63, saturating
check message     4      sign and 3-bit magnitude, rebuilt from a record
check record      25     min1 (3), min2 (3), idx (4), signs (15)
================  =====  ================================================

The initial posterior is the sign-extended LLR. A known-zero variable reads as
P = +63 and is never written. ``sat7(x)`` is ``min(max(x, -64), 63)`` and
``hard(x)`` is 1 when x < 0. A decoded bit is ``hard`` of the variable's final
posterior, so a non-negative value decodes to 0.

A layer of row r with update number u does the following for each check i and
each of its 15 edges e (the edge's slot index, 0 to 14, set by the issue order
below).

1. ``Pin(e)`` is the posterior of the edge's variable, or +63 for a known zero.
2. ``c2v_old(e)`` is 0 when u = 1. Otherwise it is rebuilt from the row's
   stored record of check i with the same rule as step 6.
3. ``v2c(e) = sat7(Pin(e) - c2v_old(e))``.
4. ``sign(e)`` is 1 when ``v2c(e) < 0``, and ``mag(e) = min(|v2c(e)|, 7)``.
5. min1 is the smallest magnitude and idx the edge that holds it, the lowest
   slot index on a tie. min2 is the smallest magnitude over the other 14
   edges. S is the XOR of the 15 signs.
6. The new message has magnitude
   ``m = max((e == idx ? min2 : min1) - offset, 0)`` and sign
   ``S xor sign(e)``. Its value is -m when the sign is 1 and m otherwise.
7. ``Pout(e) = sat7(v2c(e) + c2v_new(e))`` is written back unless the edge is
   a known zero.
8. The record ``{min1, min2, idx, signs}`` of check i is stored, with bit e
   of the signs equal to ``sign(e)``, unless u = 6.

Tied minima carry equal magnitudes, so the result does not depend on which of
them idx names. The model may break ties in any order.

The unsatisfied count of row r is taken in its last update. It is the number
of checks whose XOR of ``hard(Pin(e))`` over the 15 edges is 1, with known
zeros giving 0, so it lies between 0 and 64. It uses the posteriors as the
layer reads them, before its own update.


Units
=====

The top module is ``twister``. Its parameter ``LANES`` is 64, and 32 is also
accepted. The units below are listed with their instance paths from the top.
The package ``twister_pkg`` holds the shared constants and the page-to-word
mapping.

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

   * - unit
     - module
     - instance
     - contents
   * - reset
     - twister_reset
     - u_reset
     - pin register, trunk, six regional copies, port enables
   * - ingress
     - twister_ingress
     - u_ingress
     - port register and skid entry, decode stage, packet checks, shadow
       configurations, word assembly, two-word queue, error queue
   * - chain scheduler
     - twister_scheduler
     - u_scheduler
     - selection, layer program, issue, bank arbitration, write-back delay
       line, egress reads
   * - chain state
     - twister_chain
     - u_scheduler.chain[c].u_chain, c = 0 to 5
     - block state, page table, hazard guard and next layer of one chain
   * - free list
     - twister_free_list
     - u_scheduler.u_free_list
     - 51-page bitmap with a find-first per class, and each page's owner
   * - retirement queue
     - twister_retire_queue
     - u_scheduler.u_retire_queue
     - descriptors of issued last updates, sent after their last write-back
   * - posterior banks
     - twister_posterior_bank
     - u_bank_0 to u_bank_3
     - two 64x256 macros, command, write-back and read registers, three
       clock gates
   * - datapath
     - twister_datapath
     - u_datapath
     - issue copy, shift delay line, return register, unsatisfied count,
       centre clock gate
   * - circulant rotators
     - twister_rotator
     - u_datapath.u_rotate_read, u_datapath.u_rotate_write
     - 64 x 7-bit rotation, by s in one stage on the read side and back by s
       in two stages on the write side
   * - lane groups
     - twister_lane_group
     - u_datapath.group[g].u_group, g = 0 to 8
     - control copy, distribution register, 17 clock gates
   * - check-node lanes
     - twister_lane
     - u_datapath.group[g].u_group.lane[n].u_lane
     - v2c, running minimum, v2c store, c2v and posterior update
   * - check-message store
     - twister_check_store
     - u_datapath.u_check_store
     - two 256x128 macros, staging buffer, record writes, hold on pending
       writes
   * - egress
     - twister_egress
     - u_egress
     - descriptor and count queues, word reads, hard decisions, packet
       choice, port register and skid entry
   * - port stages
     - twister_skid
     - u_ingress.u_skid, u_egress.u_skid
     - registered valid/ready stage with one skid entry
   * - queues
     - twister_fifo
     - u_ingress.u_error_queue, u_egress.u_descriptor_queue,
       u_egress.u_count_queue
     - shift FIFO with a registered head
   * - wrappers
     - twister_sram_64x256, twister_sram_256x128, twister_clock_gate
     - u_sram_low, u_sram_high, u_sram_west, u_sram_east, and each u_clock_gate
     - the kit's macros (instance u_macro) and ICG cell (instance u_cell)

At 64 lanes, lane n of group g is lane ``7g + n``, and the last group holds
eight lanes. The floorplan finds the macros by these paths.

=====================  ===============  =============================================  ======================
macro                  kit cell         instance                                       contents
=====================  ===============  =============================================  ======================
bank b, lower          fakeram7_64x256  u_bank_b.u_sram_low.u_macro                    bits 255 to 0
bank b, upper          fakeram7_64x256  u_bank_b.u_sram_high.u_macro                   bits 511 to 256
west check store       fakeram_256x128  u_datapath.u_check_store.u_sram_west.u_macro   lanes 0 to 34
east check store       fakeram_256x128  u_datapath.u_check_store.u_sram_east.u_macro   lanes 35 to 63
=====================  ===============  =============================================  ======================

At 64 lanes the design has 242 clock gates (151 at 32 lanes). Each is a
``twister_clock_gate`` around the kit's ICGx1_ASAP7_75t_R with scan_en on its
test pin. There is one for the datapath's centre registers, 17 in each of the
nine lane groups, one for each of the 13 words of the staging buffer and three
in each bank. A lane group's gates are its group gate, its record gate and one
gate for each slot of its lanes' v2c stores, open when a slot is valid at E3
and has that slot's number; the slot-14 gate also clocks the lanes' layer
results. The ingress, scheduler and egress have 63 more, one for each group of
control registers that loads only on a valid, a slot or a command. A gated
register loads in every cycle in which its gate is open, so it behaves as it
would with the same enable on an ungated clock. Every gate in front of
registers with a synchronous reset is open in every reset cycle. The other
gates follow their enables in reset: the packet sender's and the current
layer's open as reset clears the sender and the running layer, the record,
bank hold, bank write and staging-word gates take reset into their enables on
purpose, and the v2c store gates shut once reset has cleared the valid at E3.

=====================================================  =====  ==================================================
registers                                              gates  enable
=====================================================  =====  ==================================================
``u_ingress`` shadow configuration of a chain          6      the chain's configuration commit
``u_ingress`` configuration beats 0 and 1              2      that beat of a configuration in the decode stage
``u_ingress`` position counter of a chain              6      the chain's position start, or reset
``u_ingress`` assembly slot                            8      a beat into the slot, a word push, or reset
``u_ingress`` word queue head and tail                 2      head load, tail load
``u_ingress.u_error_queue`` entries                    1      push or taken pop
``u_scheduler`` held ingress word                      1      word accepted
``u_scheduler`` next layer and staging request         1      header cycle
``u_scheduler`` layer program                          1      cycle after the header cycle
``u_scheduler`` current layer                          1      no layer running
chain working configuration                            6      position start of an idle block
chain page table and position counts                   6      position start, position loaded, end of chain,
                                                              block finish, or reset
chain layer sequence and sweep count                   6      advance, skip, block finish, or reset
free list owners                                       1      owner write
free list bitmap                                       1      allocation, release, or reset
retirement queue entry                                 4      push into the entry
retirement descriptor                                  1      position or status send
retirement queue's current layer                       1      status send
``u_egress`` packet sender                             1      packet choice or accepted beat
``u_egress`` hard decisions of a column                4      returned word of the column
``u_egress`` returned signs                            1      returned word
``u_egress`` descriptor and count queue entries        2      push or taken pop
=====================================================  =====  ==================================================


Pipeline
========

A layer occupies 15 consecutive issue slots, one circulant each. Cycle c is
the cycle in which the issue register drives slot e's read address to the
macro, which samples it at the edge that ends cycle c (E0). The posterior is
written back to the same word exactly L = 25 cycles later.

==========  ================================================  ==================
edge        stage                                             place
==========  ================================================  ==================
E0          read edge at the macro                            bank macro
E1          bank output register                              bank, near centre
E2          pair select and read rotator                      centre
E3          distribution register                             lane group
E4 to E18   v2c and running minimum, edge e at E4 + e         lane
E19         minimum final, c2v_new and Pout of edge 0         lane
E20         return register                                   centre
E21, E22    write rotator, two stages                         centre
E23         write-back hold register                          bank, near centre
E24         macro input register                              bank, near centre
E25         write edge at the macro                           bank macro
==========  ================================================  ==================

* On the read side lane i takes posterior ``(i + s) mod 64`` of the word. On
  the write side lane i's Pout returns to position ``(i + s) mod 64``.
* Each lane keeps the 15 v2c values of a layer from E4 + e to E19 + e, and
  edge e's Pout leaves the lane at E19 + e, so every slot meets its write
  edge 25 cycles after its read edge.
* The v2c store has one entry for each slot. Entry e takes the v2c of slot e
  on slot e's edge only, through a clock gate that the group's lanes share,
  so each entry's clock runs once a layer. The layer result loads on slot 14
  and shares that slot's gate. The drain reads entry e at E19 + e through a
  one-hot AND-OR of the group's drain count. Since a layer's 15 slots come on
  15 edges in a row and the next layer's slot 0 comes 15 edges or more after
  this layer's, slot e of the next layer overwrites entry e on the drain's
  edge at the earliest, after the drain has read it. Release 1.0 kept the
  values in a 15-stage delay line that moved every value on every edge of the
  group clock, which runs while a layer is in the lanes: 6,720 flops at
  2.0 uW each on the workload (run record *Power recovery*).
* The scheduler registers each bank command once and the bank registers it
  again in the bank, so the scheduler decides a layer's start two cycles
  before slot 0 reaches the macro.
* A bank that did not read drives zeros from its E1 register, and the pair's
  bus is the OR of its two banks. The E1 register is cleared in reset, because
  a stale word left there by a short reset would be ORed into every later read
  of the pair.
* Stages may move between the read and the write side, but L stays 25. It is
  odd on purpose (see Scheduling) and lies inside the 26-cycle window in which
  a posterior must be back.
* No stall reaches the lanes. They run a fixed-latency pipeline with valid
  bits, so a bubble takes the place of a hold, and consecutive layers overlap.
* Each lane group registers its own copy of the issue control at E1 and has
  its own distribution register and clock gates, so no single register drives
  the enables of the whole strip. Synthesis keeps these copies.

=============  ==============  =====================================
field          groups          lanes
=============  ==============  =====================================
west (35)      group[0] to 4   0 to 6, 7 to 13, 14 to 20, 21 to 27,
                               28 to 34
east (29)      group[5] to 8   35 to 41, 42 to 48, 49 to 55, 56 to 63
=============  ==============  =====================================

Every group lies inside one field, so one control copy never spans the
centre.

At SS with 30 ps uncertainty a stage has 911 ps before the 5% derate. The
macros' clock-to-output of 218 ps becomes 240 ps with the 10% derate for their
typical-only views, and their 50 ps setup becomes 55 ps. The plan put the bank
registers in the channels beside the macro pins. The placer puts them near the
rotators instead, and a run that held them in the channels failed the rotator
stage by 180 ps before repair (run record *Bank channel fence*). They are left
to the placer, so the long wire between a channel and the centre falls on the
macro's read (E0 to E1) and on its write (E24 to E25).

In the first placement (run ``place-3``, estimated wires, ideal clocks, SS)
the worst slack is +62.0 ps, in the scheduler. The lanes' worst end has
+62.3 ps, the read rotator's +95.4 ps and the banks' +163.9 ps.

With 32 lanes a layer runs as two passes, over checks 0 to 31 and then 32 to
63. Each pass is issued as a layer of its own, reads and writes every word once
with L = 25, and carries the other half of each word through unchanged. The two
halves touch disjoint variables, so the result is the same as with 64 lanes
bit for bit, at half the rate. The lanes then form four groups of eight
(lanes 0 to 7, 8 to 15, 16 to 23 and 24 to 31).


Memories
========

Posterior banks
---------------

Banks B0 to B3 are two fakeram7_64x256 macros each, side by side in width, so
a bank word is 512 bits and a bank has 64 words. Bits 447 to 0 hold 64
posteriors of 7 bits (posterior of bit i at bits ``7i + 6`` to ``7i``) and
bits 511 to 448 are written as 0. B0 and B1 form pair P0, and B2 and B3 form
pair P1. A pair has 128 words.

A page holds one position in five words. Even positions take even-class pages
and odd positions odd-class pages. The split follows the rows. Row r touches
positions r and r - 2, which share r's parity, and position r - 1 of the other
parity, so the class split below puts eight of a row's 15 words in pair
``P(r mod 2)`` and seven in the other.

=====  =========  =============  ===============  ===================
class  pages      column j       pair             pair word w
=====  =========  =============  ===============  ===================
even   e = 0..25  0, 1, 2        P0               3e + j
even   e = 0..25  3, 4           P1               2e + j - 3
odd    o = 0..24  0, 1           P0               78 + 2o + j
odd    o = 0..24  2, 3, 4        P1               52 + 3o + j - 2
=====  =========  =============  ===============  ===================

The bank is the lower bank of the pair (B0 or B2) when w is even and the upper
one (B1 or B3) when w is odd. The bank address is ``w >> 1``. Even pages use
P0 words 0 to 77 and P1 words 0 to 51. Odd pages use P0 words 78 to 127 and P1
words 52 to 126. That is 26 + 25 = 51 pages in 255 of the 256 words.

The shared free list is one 51-bit bitmap with a find-first for each class. A
chain holds at most eight pages. Its positions are consecutive, so at most
four are of each class, and six chains need at most 24 of each. The even class
has 26 and the odd class 25, so allocation never fails and no chain can starve
another.

The SRAM contents are undefined after reset. No word is read before it has
been written, because a layer reads only loaded positions.

Check-message store
-------------------

A record is 25 bits, ``[24:22]`` min1, ``[21:19]`` min2, ``[18:15]`` idx and
``[14:0]`` the signs. The records of a layer fill 13 words of 128 bits.

=========  ===========  =======  ============  ==================  ===========
macro      lanes        records  words a slot  word address        words used
=========  ===========  =======  ============  ==================  ===========
west       0 to 34      35       7             slot x 7 + word     252 of 256
east       35 to 63     29       6             slot x 6 + word     216 of 256
=========  ===========  =======  ============  ==================  ===========

Record n of a macro (n = lane minus the macro's first lane) occupies bits
``25n + 24`` to ``25n`` of the slot's words joined with word 0 lowest. That is
875 of 896 bits in the west and 725 of 768 in the east. The slot is
``chain x 6 + (row mod 6)``, 36 slots in all, so rows r and r + 6 of one chain
share a slot. Row r's last update writes nothing and row r + 6's first update
reads nothing, and row r's last read comes before row r + 6's first write, so
the sharing never loses a live record.

At 32 lanes the west macro holds pass 0 (checks 0 to 31) and the east macro
pass 1 (checks 32 to 63), seven words a slot in each at address
``slot x 7 + word``, with record n at bits ``25n + 24`` to ``25n``.

Each macro makes one access a cycle. A layer's records are staged into a
buffer before it starts (up to seven reads in the west macro) and its new
records are written after its minimum is final (up to seven writes). That is
14 accesses in the 15 cycles of a layer. A row's first update reads nothing and
its last writes nothing, so a sweep of six rows makes 5 x 7 = 35 reads and 35
writes in the west macro, 70 of its 90 cycles.

The record writes come at fixed cycles after the layer's slot 0 is issued in
cycle c0, and the staging reads take the other cycles. A staging request
(stage_valid in cycle R) runs as follows when nothing is in its way.

=====================================  ==========================
event                                  cycle
=====================================  ==========================
record writes, west, words 0 to 6      c0 + 27 to c0 + 33
record writes, east, words 0 to 5      c0 + 27 to c0 + 32
staging request                        R
stage_done low                         from R + 1
staging reads, west, words 0 to 6      R + 2 to R + 8
stage_done high                        from R + 11
=====================================  ==========================

* A record write in the way of a staging read, or a cycle in which the read is
  held for a pending slot (below), delays the rest of the staging by one
  cycle.
* The scheduler decides a start two cycles before slot 0 reaches the issue
  register, so a layer with staged records has slot 0 there in cycle c only
  if stage_done was 1 in cycle c - 2 and c - 2 > R.
* The lanes take the staged records at E2 of the layer's slot 0, at the edge
  that ends c0 + 2. The scheduler may send the next request in the cycle of
  that slot's issue, because the first new read is captured at the edge that
  ends c0 + 3, one cycle after the lanes have taken the buffer.
* A request no later than two cycles after the running layer's slot 0 is done
  in time for the next layer to follow without a bubble.
* The writes read the lanes' record registers directly. These hold a layer's
  records from E19 of its slot 0 until E18 of the next layer's slot 0, which
  is c0 + 33, so the last west write comes in the last cycle it can.

The write timing was chosen with the scheduling model. With the writes issued
from the cycle after the minimum is final and ahead of staging reads, a
layer's writes fall in cycles 5 to 11 of the next layer. The staging reads for
the layer after it need those cycles too, the next start slips by about five
cycles, and the model measured a sustained rate of 86.7%. With the writes held
to fixed cycles from cycle 11 of the next layer on, the staging reads keep its
middle and the model measured 97.3% (run record *Scheduling model run*, option
``--record-write 26``). The RTL writes one cycle later than that model run,
and the bench measures 97.0% on it (see Throughput).

A staging read of a slot must follow the write of the same row's previous
update. This happens when a chain's next layer updates the same row, as row 0
does at the start of every block, row T does in the last two flush sweeps,
and every layer does in a block with T = 0.
A chain can be selected again no earlier than 26 cycles after its last slot
0, so its request meets its own record writes, the reads wait for them, and
stage_done rises at c0 + 43 or later. With the two cycles from the start
decision to the issue register and the parity of the row, slot 0 of the
repeated row is issued at c0 + 46 at the earliest, which a chain running
alone meets. The check store also marks a slot pending from the issue of slot
0 of any update but the last until its last record write, and holds a staging
read of a pending slot.
The fixed write cycles already keep those reads back, so this hold is a
safety net that no run has seen decide anything. The scheduler has no rule of
its own for this case.

The directed staging runs start and end blocks on one, two and three chains
together. In them a repeated row's request came 26 to 116 cycles after its
slot 0. Every request made before the last record write came 26 to 32 cycles
after slot 0, and its first west read one cycle after that write, so the
timing leaves no cycle to spare. The bench checks the rule apart from the
hold. A check bound into the check store counts each update's record writes at
the macro pins and fails a staging read of a slot that is still owed one. A
copy of the design that selects a chain four cycles earlier passed those runs
with the hold, and without it failed each of them at that check (run record
*Directed runs*).


Scheduling
==========

The chain scheduler works like the controller of "Increasing Vector Processor
Pipeline Efficiency with a Thread-Interleaved Controller" (Section II), in
which threads issue in round-robin order and a thread that blocks is marked
inactive until it can proceed. The decoder's chains are its threads and a
layer is the unit of issue. A chain that is not ready leaves the rotation and
returns when it is.

Readiness
---------

A chain is ready for its next layer when all of these hold:

* the layer's positions are loaded (a position is loaded once its column 4 has
  been written),
* for a last update, the egress has room for the row's status and the 0 to 3
  positions that the layer retires,
* the hazard guard allows it at the intended start cycle,
* for an update other than the first, the layer's records are staged.

Selection is made one layer ahead. During the current layer the scheduler
picks the next layer's chain, builds its 15-entry program (bank, address,
shift, known zero) and requests the staging of its records in the cycle after
the selection. The boundary cycle only compares readiness and parity and
starts the layer. Candidates are taken in round-robin order from the chain
after the last one issued. The scheduler takes the first ready chain whose row
parity fits the cycle right after the current layer. If none fits, it takes
the first ready chain, which starts one cycle later (one bubble). With no
ready chain the engine idles and selects again each cycle. Egress room is
reserved when a layer is selected and returned as its descriptors are taken.

Issue order and bank use
------------------------

A cycle-parity bit is reset to 0 and toggles every cycle. Pair P0 is read in
even cycles and P1 in odd ones. A layer of row r starts in a cycle whose
parity is ``r mod 2``, which is the pair holding its eight words, and then
alternates. Slot 2m reads entry m of the majority pair's list and slot 2m + 1
entry m of the minority pair's list.

=========  =====================================================
row r      lists of (k, j)
=========  =====================================================
even, P0   (0,0) (0,1) (0,2) (1,0) (1,1) (2,0) (2,1) (2,2)
even, P1   (0,3) (0,4) (1,2) (1,3) (1,4) (2,3) (2,4)
odd, P1    (0,2) (0,3) (0,4) (1,3) (1,4) (2,2) (2,3) (2,4)
odd, P0    (0,0) (0,1) (1,0) (1,1) (1,2) (2,0) (2,1)
=========  =====================================================

A known-zero edge (r - k < 0) keeps its slot and accesses no bank.

Because L = 25 is odd, the write-back due in a cycle always falls in the pair
that is not being read. The read and the write-back therefore never meet in
one bank, and the conflict check at issue reduces to the parity comparison.
Each pair has one read bus to the centre, and the egress reads on it when the
decoder does not. In a cycle of parity q:

* pair Pq serves the decoder read in one bank and may take an ingress write in
  its other bank,
* pair P(1 - q) takes the write-back in one bank and may serve an egress read
  from its other bank,
* a bank with no decoder access may take an ingress write, and it may serve an
  egress read when its pair has no decoder read.

When an ingress write and an egress read want the same bank, the ingress write
goes first and the egress read waits. Every bank makes at most one access a
cycle, and each bank checks this and the 25-cycle write-back with assertions
at its ports.

Hazard guard
------------

A chain's layer starts no earlier than 40 cycles after its previous layer
started. Slot 14 of a layer starting in cycle c0 writes at the edge that ends
cycle ``c0 + 14 + 25 = c0 + 39``, so a layer starting in cycle c0 + 40 or
later reads every word after the previous layer's last write. Chains own
disjoint pages, so no guard is needed between chains. The egress reads a
retiring page only after the layer's last write-back, and the page returns to
the free list after the egress has read it.

The guard binds in normal operation, because the parity preference can pick
the same chain again well within 40 cycles. It also sets how many chains the
engine needs. A chain's staging request comes no earlier than 26 cycles
after its last slot 0, in its own record writes, so a chain running alone runs
a layer with staged records every 45 or 46 cycles (15 of 45 cycles busy), and
every 46 when it updates the same row twice in a row (see Check-message
store). Two chains alternate at 15 cycles each and then wait (30 of 45). Three
chains fit with no slack, and six keep the engine full: in the rotation a
chain's next turn comes about 90 cycles after its last. The bench's single
run shows start gaps of 41 cycles (first updates, which stage nothing), 45 and
46.

Retirement and egress room
--------------------------

A layer's descriptors (its status, then the positions it retires, in ascending
order) go to the egress together, in layer issue order, once the layer's last
write-back has happened. The unsatisfied count reaches the egress from the
lanes separately and is paired with its status descriptor in order. Before a
layer starts, the scheduler checks that the egress can take its descriptors.


Throughput
==========

A position costs one sweep, six layers of 15 cycles, so 90 cycles bring 256
decoded bits. At 941 ps that is ``256 / (90 x 0.941 ns) = 3.023 Gb/s``
(3.022 Gb/s at exactly 1.0625 GHz), shared by the six chains. At 32 lanes a
position costs 180 cycles and the rate halves.

The sustained figure is measured on the workload run. Six chains of 32
positions (T = 31) are configured first, their LLR packets then arrive round
robin by position (chain 0 position 0, chain 1 position 0, and so on to
chain 5 position 31), then the six end-of-chain packets follow. The sender
never idles and out_ready stays high. Only output handshakes are used.

* c0 is the cycle of the first beat of the decoded packet of position 8 of the
  chain that reaches it last.
* c1 is the cycle of the first beat of the decoded packet of position 24 of
  the chain that reaches it first.
* N is the number of decoded packets whose first beat falls in ``[c0, c1)``.
* ``sustained_pct = 100 x 90 x N / (c1 - c0)``, printed with one decimal, for
  example ``FIGURE sustained_pct 97.0``.

It must be at least 90. The reference model computes the same figure from its
own cycle-level schedule. The input stream does not limit the run. Six
positions take 240 input beats against 540 cycles of decoding, so each chain
fills its eight pages and the stream then waits on the quota.

==========================  =====================================  ==================  ===  =============  ============
source                      run                                    c0 to c1            N    sustained_pct  whole run
==========================  =====================================  ==================  ===  =============  ============
RTL, bench workload run     sign-off bench, commit bd37018         7,491 to 15,381     85   97.0           17,943
scheduling model            ``--record-write 26``                  7,430 to 15,382     86   97.3           17,811
scheduling model, 32 lanes  ``--lanes 32 --record-write 26``       14,694 to 30,956    88   48.7           35,361
==========================  =====================================  ==================  ===  =============  ============

The last column gives the cycles of the whole workload run. The bench run was
repeated at commit d4dc4cd with the same figures. The model rows come from
``python3 model/schedule.py`` with the options shown. At 32 lanes the figure
is 97.4% of the 32-lane rate, but only 48.7% of the 90-cycle rate.

A chain holds the positions loaded and not yet retired. In the sustained run
the input runs ahead and each chain sits at its quota of eight, so 48 of the
51 pages are in use, as the scheduling model measured. A chain that waits for position t + 1 has already run the
first layer of sweep t + 1, which retires position t - 6, so it holds six
finished positions, and a seventh page once position t + 1 starts to load. The
plan counted seven for every waiting chain, 42 pages. The input stream loads
one position at a time, so only one waiting chain holds its seventh page at
once, and the scheduling model measured 36 pages while every chain waits and
37 while one loads. 42 is a bound that is not reached.


Clocking
========

The block has one clock, ``clk``, and no other clock or crossing. It has two
timing modes.

======  ========  ==========  ================================================
mode    period    scan_en     timed
======  ========  ==========  ================================================
func    941 ps    0 (case)    every functional path and capture
shift   10 ns     timed       shift, scan-enable and clock-gate test paths
======  ========  ==========  ================================================

In shift, scan_en stays a timed input with a 5 ns input delay, and the flow's
own constraints leave it free as well. A timer that sees the test pin of an ICG
held at 1 passes no clock edge through the gate, so the registers behind every
gate would go untimed in shift and get no hold repair. Shift hold matters here
because placement-stitched chain hops are the shortest paths in the block.

The clock enters at the north edge over the centre. Insertion delay is at most
350 ps and skew at most 80 ps at SS, over flops and SRAM clock pins alike,
because the array balances the row's clock spine once for every copy. The plan
was a trunk along mid-height, where the bank macros' clock pins meet, with taps
about every 60 um. Built as a binary trunk it gave 335 to 384 ps of insertion
before routing, over the limit, so the flow places only a root buffer at the
centre of mid-height and lets the tree builder lay out everything below it
with strong buffers, copying clock gates where that shortens a branch. The
SRAM clock pins stay on the register net, where the builder balances them with
the registers beside them. Run record *Clock tree* gives the trials. The root
is driven straight from the clock pin, and the tree is built of SLVT buffers.
On ``route-10`` the routed tree reads 226 to 282 ps at SS with 57 ps of skew by
the router's extraction, and sign-off reads 52 ps of skew (run record *Third
routed pass*). ``route-9`` had read 261 to 297 ps with 36 ps. With a second root
buffer and LVT stages, ``route-7`` had read 290 to 348 ps, only 2 ps under the
insertion limit.

Hold at the SRAM inputs gets 5 ps more margin than elsewhere. The SRAM views
are typical only and give every input one hold time, 50 ps, at every slew and
corner. The functional constraints derate the SRAMs' delays by 10% for that,
as sign-off asks of a typical-only view, but a derate does not touch a hold
time, so nothing in the constraints allows for the real memory's hold being
longer than the typical figure at the fast corner. The margin is 10% of the
50 ps, the same share. Every path also keeps the 5 ps that flat timing at the
array's top may read worse than the block alone, so the SRAM inputs are aimed
at 10 ps past the 8 ps uncertainty and every other input at 5 ps. The flow's
own constraints give the SRAM clock pins 18 ps of hold uncertainty, so that
repair, which works on placement estimates, aims those inputs at 15 ps and
leaves 5 ps for what routing and sign-off's extraction take from a short
path, and the ECO round mends any SRAM input left under 10 ps on the routed
block. The sign-off constraints keep 8 ps everywhere, and their hold slack at
the SRAM inputs shows the margin.

Port delays count from the mean clock arrival at the registers. Inputs have
470 ps (rst_n 380 ps) and outputs 425 ps. A path from an input pin to an output
pin would have ``941 - 470 - 425 = 46`` ps, or 16 ps after the uncertainty, so
no such path exists. in_ready and every output come straight from registers,
and every input meets a register with little logic in front of it. The port
registers sit in the centre near their pins.


Reset
=====

rst_n is synchronous and active low with a 380 ps input delay. The block has
one clock domain, so a reset always resets the whole block. rst_n goes through
a registered tree of three stages.

=====  ====================================  ==============================================
stage  register                              drives
=====  ====================================  ==============================================
1      pin register, beside the rst_n pin    the trunk, the port enables and in_ready
2      trunk                                 the six regional copies
2      port enables (ingress and egress)     the port registers of u_ingress and u_egress
3      reset_centre                          ingress, scheduler, datapath centre, egress
3      reset_west_lanes, reset_east_lanes    lane groups 0 to 4, lane groups 5 to 8
3      reset_west_channel,                   banks 0 and 1, banks 2 and 3
       reset_east_channel
3      reset_check_store                     check-message store
=====  ====================================  ==============================================

* The port enables come from stage 2, one stage ahead of the regional copies,
  and the port registers that take them are at stage 3. So out_valid falls in
  the same cycle as the regions enter reset, stays 0 in every cycle in which
  any logic is in reset, and nothing is sent then.
* in_ready's register also takes rst_n and the pin register, so in_ready falls
  at the edge that first samples rst_n low and stays 0 until the regions have
  left reset, for a pulse of any length. No beat is taken into a port stage
  that its enable is about to clear. The port timing is given in
  *Twister-LDPC interface*, section Reset.
* The tree is three stages deep, within the four that the interface allows.
* Every clock gate in front of registers with a synchronous reset is enabled
  while reset is asserted, so those registers see their reset. Otherwise a
  stale valid bit behind a closed gate could fire a write-back into a page
  that has been given to a new position.
* Reset clears the chains, configurations, page tables, free list and queues,
  and the banks' read registers. The SRAMs keep undefined contents, which are
  never read before they are written.
* The first output after every reset is a reset status packet, so the
  collector can drop a packet that the reset cut short.


Scan
====

Every flop is scanned, in eight chains of about equal length. The first
placement (``place-3``) swapped 28,642 flops and stitched eight chains of
3,580 or 3,581, which load in 35.8 us at 100 MHz. The scan ports are declared
in the RTL and scan_out is tied low there. The flow replaces the flops with
scan flops after the floorplan and stitches the chains by location after the
first global placement, ending each chain next to its output pin. Once the
clock tree stands, each chain is ordered again within its own flops: it runs
through the flops of one leaf of the tree after another, and from a leaf steps
to the first of the next four leaves along the placed order whose clock comes
at most 2 ps later at the fast corner, else to the earliest of them. A direct
hop between flops of one leaf keeps its hold at the fast corner, while a hop
to a later leaf often did not, and hold repair then put buffers on it that
also load the flop in function. ASAP7's scan flop (SDFH) has only an inverted
output, so each hop inverts, and the shift simulation predicts scan_out from
each chain's length. scan_en also drives
the test enable of every clock gate, so the gates pass the clock while
shifting. The macros are not in the chains, and neither are the spare flops
(see Spare cells), whose clocks and scan inputs are tied low. The scan check
counts them apart and fails if one lies on a chain.


Floorplan
=========

Outline
-------

The macros take ``8 x 33.25 x 46.8 + 2 x 16.72 x 84.0 = 12,449 + 2,809 =
15,258 um2``. The plan estimated 10,800 um2 of cells, scan flops, taps and
buffers, which gave a core of 522 x 104.49 um. Synthesis gave more, so the
floorplan stage now sizes the outline from the netlist. It adds the scan
flops' extra area to the synthesized cells, allows 8% of that for the repair,
clock tree and hold buffers still to come, and divides by 48% at an aspect of
5. The first placement (``place-3``) gave these terms.

===================================================  ==========
term                                                 um2
===================================================  ==========
macros                                               15,257.8
synthesized cells (28,642 flops)                     13,882.1
scan flops over plain flops                          2,088.0
cells with 8% growth, 1.08 x 15,970.1                17,247.7
taps, estimated                                      227.3
core at 48%, (15,257.8 + 17,247.7 + 227.3) / 0.48    68,192.1
===================================================  ==========

The height is ``sqrt(68,192.1 / 5) = 116.78`` um, rounded up to 433 rows of
0.27 um, or 116.910 um. The width is ``68,192.1 / 116.910 = 583.29`` um,
rounded up to a multiple of 0.432 um (the site and the M5 pitch), or
583.632 um. The core is 583.632 x 116.910 um (68,232 um2, aspect 4.99). A
margin of 2.16 um on each side (eight rows, 45 M4 pitches) gives a die of
587.952 x 121.230 um (aspect 4.85). The placed design fills 46.84% of the
core. The outline is fixed at RTL freeze from the first full pass, and follows
the netlist until then.

The macros have a 50 ps hold time (55 ps with the derate). The posterior
macros have ``8 x 264 = 2,112`` data, address and control inputs and the check
store ``2 x 138 = 276``, and the plan allowed about three hold buffers for
each of the 2,388 inputs, about 7,000 in all. The routed design of
``route-9`` had 8,420 hold buffers, and 5,551 of their chains ended at a scan
flop's scan input, since the flow leaves scan_en free and so mends the shift
paths' hold too. With the chains ordered behind the tree (see Scan),
``route-10`` has 1,483: 288 chains end at an SRAM input, 237 at a scan input
and 535 at another data input (run record *Third routed pass*).

Strip
-----

::

     north pins: clk rst_n scan_* in_* (67, over the centre)
    +-------------+----+--------------------------------------+----+-------------+
    | B0> chA <B1 |CS-W| lanes 0-34      centre    lanes 35-63 |CS-E| B2> chB <B3 |
    | 33+30+33 um |16.7| 355.0 um                             |16.7| 33+30+33 um |
    +-------------+----+--------------------------------------+----+-------------+
     south pins: out_* (23, under the centre, same x range)

The widths add up to ``96.5 + 1.08 + 16.72 + 355.03 + 16.72 + 1.08 + 96.5 =
583.63 um``, with 1.08 um between each pair and its check store.

* The centre holds the scheduler, ingress, egress, reset and both rotators.
  The lanes and the centre are not fenced, and the placer shares the 355 um
  between them.
* Channels chA and chB were planned for the bank registers, the address and
  data multiplexers and the SRAM hold buffers. The placer puts the bank
  registers near the rotators, and the flow keeps it that way (see Pipeline). The
  channels are left for the hold buffers.
* The bank pairs sit at the two ends and the lanes between them and the
  centre, so the rotated words to and from the lanes stay in cell rows.
* Each check store faces its lane field from the outer side, so its 128-bit
  words never cross the centre.

In the first placement the lanes and the centre pack to 50 to 70% of the free
area between the check stores, and the channels stay almost empty (run record
*First placement*, Density).

Macros
------

All macros are columns flush with the south core edge. A bank is two macros
stacked, 93.6 um tall. The macros have every signal pin on their west edge on
M4 and the clock pin at the top of that edge. Each macro is raised a few
nanometres, if needed, so that its first pin sits on an M4 track.

=========  ===========  ================  =================  ===================  =============
macro      instance     lower (bits low)  upper (bits high)  x (um)               pins face
=========  ===========  ================  =================  ===================  =============
B0         u_bank_0     MY                R180               2.160 to 35.410      east, channel
B1         u_bank_1     R0                MX                 65.410 to 98.660     west, channel
CS-W       u_sram_west  MY                                   99.740 to 116.460    east, lanes
CS-E       u_sram_east  R0                                   471.492 to 488.212   west, lanes
B2         u_bank_2     MY                R180               489.292 to 522.542   east, channel
B3         u_bank_3     R0                MX                 552.542 to 585.792   west, channel
=========  ===========  ================  =================  ===================  =============

The upper macro of each bank is mirrored about the x axis, so both clock pins
meet at mid-height, next to the clock trunk. The lower macros span y = 2.160
to 48.960 um, the upper ones 48.984 to 95.784 um and the check stores 2.160 to
86.160 um. The x positions are those of ``place-3``.

Crossing the stacks
-------------------

Every macro blocks M1 to M4, and M5 and M7 run north-south, so M6 is the only
east-west layer over a macro. The strip above a bank stack is 23.3 um tall in
the grown outline, and the strip above a check store 32.9 um. No power strap
runs on M6 or M7 over a macro, so these tracks stay free.

The plan put about 930 nets over each inner stack, the pair's read and write
buses of 448 bits and about 30 address, enable and valid nets. The first
placement counted the nets with pins on both sides of each column's middle,
and the tracks that the global route used on that cut.

===================  =====  ==============  ============================
column               nets   M6 over macros  strip above, M2 / M4 / M6
===================  =====  ==============  ============================
bank 1               1,809  1,006 of 1,505  342/645, 365/519, 232/389
west check store     1,809  885 of 1,354    410/896, 341/721, 297/540
east check store     1,786  925 of 1,354    388/896, 317/721, 276/540
bank 2               1,789  1,028 of 1,505  336/645, 250/519, 224/389
===================  =====  ==============  ============================

The count over bank 1 is about twice the plan's. Because the bank registers
sit near the rotators, each bank's own read and write words cross the inner
stack, ``4 x 448 = 1,792`` nets, and 17 address, enable and clock nets come
with them. They use two thirds of the raw M6 tracks over the stack, but the
power grid's via stacks over the macros cut about 438 of the 1,505 tracks,
which the global route does not count, so about 94% of the straight tracks
are in use (design review, finding C3). The first routed pass detailed-routed
with no marker, so the fallback of a pair of four macros turned R90 and R270
is not needed as the design stands.

Pins
----

Pins are on M5, one every 0.96 um (20 M5 tracks). The north edge carries the
input stream with in_ready, the clock, reset and scan, 67 pins. The south edge
carries the output stream with out_ready, 23 pins. The pin rule is read by
interface, so each ready signal goes with its own stream. The neighbours abut
on the east and west, and no wire could bring in_ready from the south edge up
to the distributor. Both groups are centred on the die's centre line, so the
distributor and collector see matching x offsets on every copy. The east and
west edges carry no pins.

===============  =====  ====  ==========================
pins             edge   pins  offset from centre (um)
===============  =====  ====  ==========================
scan_in[0:7]     north  8     -31.680 to -24.960
scan_out[0:7]    north  8     -24.000 to -17.280
scan_en          north  1     -16.320
rst_n            north  1     -15.360
in_valid         north  1     -14.400
in_ready         north  1     -13.440
in_last          north  1     -12.480
in_type[0:1]     north  2     -11.520 to -10.560
in_chain[0:2]    north  3     -9.600 to -7.680
clk              north  1     -6.720
in_data[0:39]    north  40    -5.760 to 31.680
out_valid        south  1     -10.560
out_ready        south  1     -9.600
out_last         south  1     -8.640
out_type         south  1     -7.680
out_chain[0:2]   south  3     -6.720 to -4.800
out_data[0:15]   south  16    -3.840 to 10.560
===============  =====  ====  ==========================

Buses run in bit order from west to east. The pin table ``flow/pins.csv``,
written by ``flow/make_pins.py``, gives every offset and is one of the
hand-off views. The floorplan check compares each placed pin with it.


Spare cells
-----------

Once the base layers are on masks, a logic or timing fix can only rewire the
metal. The block carries clusters of spare cells for such a change. The spare
stage runs after global placement, so that the clusters follow the logic, and
the flow keeps them through repair, the clock tree, hold repair, fill and
routing.

The core is cut into 23 x 5 tiles of 25.68 x 23.65 um, the largest that fit
a pitch of 26 um. Each tile with free rows gets one cluster, 99 in all, and
the 16 tiles that lie wholly on macros get none. A cluster takes the least
crowded point, by placed cell area, within 4.32 um of its tile's centre, so
that legalizing it pushes little logic aside. A register is then at most half
a tile's diagonal (17.4 um) plus the 4.32 um from its tile's cluster, and the
flow stops if a register of the routed block lies more than 22 um from the
middle of the nearest cluster. The clusters cover the lane groups, the
scheduler and the centre, the banks' read and write registers in the
channels and beside the rotators, and the empty rows around them.

The mix follows the routed netlist of ``route-12``, which holds 19,031
inverters, 8,159 buffers, 28,820 scan flops and, among the two-input gates,
3,148 AND2, 1,395 OR2, 1,289 NAND2, 906 NOR2 and 989 XOR2. The complex gates
that synthesis favours (AO32, OAI22, OA332) are built from AOI21, OAI21 and
AO22, which also makes a 2:1 multiplexer with an inverter. Every spare is RVT
at a small drive, strong enough for a local net of a few loads, and each
cluster has its own tie cell.

=========  =================  ===========  ====================================
function   cell               per cluster  use
=========  =================  ===========  ====================================
INV        INVx2              2            polarity, and a delay with a pair
BUF        BUFx2              2            hold delay, splitting a long net
NAND2      NAND2x1            1            two-input logic
NOR2       NOR2x1             1            two-input logic
AND2       AND2x2             1            enables and qualifiers
OR2        OR2x2              1            enables and qualifiers
AOI21      AOI21x1            1            and-or terms
OAI21      OAI21x1            1            or-and terms
AO22       AO22x1             1            2:1 multiplexer with an inverter
XOR2       XOR2x1             1            parity, compare, polarity by select
SDFH       SDFHx1             1            a register, output QN only
tie        TIELOx1            1            holds every input of the cluster
=========  =================  ===========  ====================================

The 99 clusters hold 1,287 spare gates and flops and 99 tie cells, 1,386
cells with 154.4 um2 of area (``route-13``). That is 0.9% of the block's cell
area, and the utilization with them is given under Measured figures.

* Instances are named ``spare_cCC_rRR_KIND``, with the tile's column and row
  and the kind (``inv0``, ``buf1``, ``nand2``, ``flop``, ``tie``), and the
  report ``spares.rpt`` of the routed block lists each cluster's cells and
  places.
* Every input, the flop's clock, data, scan input and scan enable among them,
  is on the cluster's tie net ``spare_cCC_rRR_low``. Every output is open.
* The gates, the tie cells and the tie nets are kept from repair (dont_touch).
  The flops are not, because the tree builder stops on a flop that it may not
  touch. With its clock tied low a spare flop is no clock sink, and it stays
  outside the eight scan chains (see Scan).

A metal-only change uses the spares through V1 and M2 to M7, the layers that
the router uses for signals, and may reroute any net on them. It can insert a
spare buffer or inverter pair into a hold or slew path, split a long net,
replace a small cone of next-state logic with spare gates, or add a register
by wiring a spare flop's clock to a nearby leaf of the tree. It cannot add,
remove, move or resize a cell, change a cell's threshold flavour, or touch the
cells' own layers up to M1 and V0, the taps and fill, the power grid's rails
and straps, the pins or the outline. A cone larger than a cluster draws on the
neighbouring clusters, at the cost of longer wires, and a new register adds
load to a leaf of the tree that the tree builder did not plan for.


Power grid
==========

* M1 and M2 rails follow the cell rows.
* M5 straps run north-south over the cell rows and the macros. Over a macro
  they meet its M4 power pins.
* M6 and M7 straps run over the cell rows only.
* M8 straps run east-west from edge to edge, so abutted copies join, and M9
  straps run north-south. M8 and M9 are the block's supply pins. Signals use
  M1 to M7 only.
* Over the macros, via stacks join the M5 straps to M8 at each crossing.

The static drop is at most 3% per rail, 21 mV of the 0.7 V typical supply,
measured from the block's M8 and M9 pins. Drops add across levels, so this 3%
is the block's own share, and the array's grid above those pins has a share of
its own.

=======================================  ========  ==========
load                                     mW        mA at 0.7 V
=======================================  ========  ==========
8 x fakeram7_64x256 at 3 mW              24        34
2 x fakeram_256x128 at 4 mW              8         11
cells, estimate                          50        71
total                                    82        117
=======================================  ========  ==========

The cell estimate is mostly clock power. The first placement has 28,642 flops,
which at about 1.5 fJ a cycle at 1.0625 GHz draw 46 mW before gating, and the
estimate takes 50 mW for the cells. Spread over the 53,000 um2 of the core
outside the macros that is 0.94 uW/um2. A bank stack draws 6 mW in 3,112 um2
(1.9 uW/um2) and a check store 4 mW in 1,404 um2 (2.8 uW/um2), so the macros
are the densest loads and are fed only through their M5 straps and via stacks.
The 21 mV is split as 5 mV for M8 and M9, 8 mV for the via stacks and the M5 to
M7 straps, 5 mV for the rails and macro pins, and 3 mV of margin. The sign-off
figure comes from the workload's activity on the routed netlist.

The estimate against what sign-off's power check measured on the workload at
TT (the SRAMs' rows hold their Liberty figure plus the figure above, which the
check adds to each instance):

=======================================  ==============  ==============  ==============
load                                     estimate        ``route-10``    ``route-11``
=======================================  ==============  ==============  ==============
ten SRAMs                                32 mW           67.4 mW         65.1 mW
cells                                    50 mW           76.0 mW         55.9 mW
total                                    82 mW           143.5 mW        121.0 mW
static drop, VDD and VSS                 at most 3%      1.45%, 1.38%    1.41%, 1.32%
=======================================  ==============  ==============  ==============

The cells drew half as much again as the estimate on release 1.0, mostly at
the registers' clock pins, where the 6,720 flops of the lanes' v2c delay lines
and about 7,100 control flops toggled on every edge while their values held.
Release 1.1 gates both (run record *Power recovery*). The SRAMs' Liberty
figure on the workload, about 35 mW, came on top of the 32 mW that the plan
took for them. The measured drop stayed within the 3% on both layouts.


Budgets
=======

===============  =================================================================
item             budget
===============  =================================================================
cells            about 50,000 placed (20,000 flops) at LANES = 64 in the plan,
                 plus about 7,000 hold buffers and the taps, against the
                 sign-off size setting of 100,000
SRAM area        15,258 um2 (8 x 1,556 + 2 x 1,404)
utilization      48% (46% to 50% on the routed layout), aspect 4.5 to 5.5
setup            941 ps less 30 ps uncertainty and 5% derate (10% on the
                 typical-only macros), at SS 0.63 V 100 C
hold             8 ps uncertainty, met at SS and FF
ports            inputs 470 ps (rst_n 380 ps), outputs 425 ps, 5 ns in shift,
                 from the mean register clock, BUFx4 driver and 10 fF load
clock            insertion at most 350 ps, skew at most 80 ps at SS, register
                 clock slew at most 60 ps at typical
SLVT             at most 28% of cells, LVT unrestricted
IR drop          3% per rail at the workload's power, SRAMs at 3 mW (64x256) and
                 4 mW (256x128)
routing          signals on M1 to M7, pins on M5, supply on M8 and M9
throughput       sustained six-chain rate at least 90% of the no-conflict rate
Liberty views    SS, TT and FF, port timing within 10 ps of the extracted macro
===============  =================================================================

Lane count
----------

The lane count was to be set at the first synthesis, to come nearest the
estimate of about 50,000 cells. Neither value comes near it.

=====  ============================  =======  =========
LANES  synthesized RTL               cells    registers
=====  ============================  =======  =========
64     working copy of ``place-3``   89,101   28,642
64     a later working copy          87,946   28,870
32     working copy of ``place-3``   77,909   25,625
=====  ============================  =======  =========

All three are synthesis alone, before any layout repair. The 32-lane netlist
is 13% smaller than the 64-lane one of the same RTL, while the rate halves.
The scheduling model gives 48.7% at 32 lanes against 97.3% at 64 (see
Throughput), so 32 lanes would miss the specification's 90%. The design
keeps LANES = 64.


Measured figures
================

The figures above that were measured name their runs. They are collected
here.

=================================  ========================  ==============================================
figure                             value                     run
=================================  ========================  ==============================================
sustained_pct, RTL                 97.0                      bench workload run, sign-off bench at commit
                                                             bd37018, all twelve bench runs passing
sustained_pct, model               97.3                      *Scheduling model run*, ``--record-write 26``
pages in use, workload             48 of 51                  *Scheduling model run*
pages in use, chains waiting       36, and 37 while one      *Scheduling model run*
                                   loads
cells after synthesis, 64 lanes    89,101 (28,642 flops)     ``place-3`` (*First placement*)
cells after synthesis, 32 lanes    77,909 (25,625 flops)     synthesis of the ``place-3`` RTL at LANES = 32
cells placed, taps aside           95,724                    ``place-3``
core and die                       583.632 x 116.910 um,     ``place-3``
                                   587.952 x 121.230 um
utilization                        46.84%                    ``place-3``
setup at SS, func                  +62.0 ps, TNS 0           ``place-3``, ideal clocks
hold at FF, func and shift         +6.7 ps                   ``place-3``, ideal clocks
setup at SS, shift                 +4,228.2 ps               ``place-3``, ideal clocks
SLVT share of cells                3.1%                      ``place-3``
global-route overflow              0 tracks                  ``place-3``
nets over bank 1                   1,809, on 1,006 of 1,505  ``place-3``
                                   M6 tracks
=================================  ========================  ==============================================

Timing rests on estimated wires and ideal clocks. The SRAMs have typical
timing views only, and every figure that rests on them stays an estimate after
sign-off as well.

The clock tree, routing, hold repair, the sign-off checks and the project's own
checks have run since, and their figures stand in the run records *First
routed pass* and *Own checks* and in the README's table of targets. The
``place-3`` figures rest on a working copy of the RTL taken while the port
units were still landing.
