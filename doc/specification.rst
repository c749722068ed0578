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
in *Twister-LDPC interface*. This document gives the code, the arithmetic, the
units, the pipeline, the memories, the scheduling and the physical plan. The
findings of the review of this plan, and what covers each one, are kept in
*Twister-LDPC design review*.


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
  run with no new position. The block is then finished.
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
5      0 (6), 1 (5), 2 (4), 3 (3)            status of row 0
6      1 (6), 2 (5), 3 (4)                   status of row 1
7      2 (6), 3 (5)                          status of row 2, position 0
8      3 (6)                                 status of row 3, positions
                                             1, 2 and 3
=====  ===================================  ==========================

Rows 0 and 1 are reported although no position retires with them, and the
last flush sweep releases three positions. The egress therefore reserves room
for one status and three positions before such a layer starts.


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

==========================  ======================  ==========================  ===================================
unit                        module                  instance                    contents
==========================  ======================  ==========================  ===================================
ingress packer              twister_ingress         u_ingress                   skid entry, packet checks, word
and configuration decoder                                                       assembly, shadow configurations,
                                                                                error descriptors
chain scheduler             twister_scheduler       u_scheduler                 chain states, page tables, free
                                                                                list, layer programs, issue,
                                                                                write-back delay line, retirement
posterior banks             twister_posterior_bank  u_bank_0 to u_bank_3        two 64x256 macros each, address,
                                                                                output and write registers
circulant rotators          twister_rotator         u_rotate_read,              64 x 7-bit rotation, read side
                                                    u_rotate_write              by s, write side back by s
check-node lanes            twister_lane            64 lanes in 9 groups        v2c, running minimum, v2c store,
                                                                                c2v and posterior update
check-message store         twister_check_store     u_check_store               two 256x128 macros, staging of
                                                                                records to the lanes and back
egress                      twister_egress          u_egress                    descriptor queue, hard decisions,
                                                                                count FIFO, output packets
reset                       twister_reset           u_reset                     registered reset tree, port
                                                                                enables
wrappers                    twister_sram_64x256,    u_sram_low, u_sram_high,    the kit's macros and ICG cell,
                            twister_sram_256x128,   u_sram_west, u_sram_east,   macro instance u_macro
                            twister_clock_gate      u_clock_gate
==========================  ======================  ==========================  ===================================

The top module is ``twister``. Its parameter ``LANES`` is 64, and 32 is also
accepted. Each bank holds bits 255 to 0 of its word in ``u_sram_low`` and bits
511 to 256 in ``u_sram_high``. The check store holds lanes 0 to 34 in
``u_sram_west`` and lanes 35 to 63 in ``u_sram_east``. The floorplan finds the
macros by these names.


Pipeline
========

A layer occupies 15 consecutive issue slots, one circulant each. Cycle c is
the cycle in which the issue register drives slot e's read address to the
macro, which samples it at the edge that ends cycle c (E0). The posterior is
written back to the same word exactly L = 25 cycles later.

==========  ================================================  ============
edge        stage                                             place
==========  ================================================  ============
E0          read edge at the macro                            bank
E1          bank output register                              channel
E2          pair select and read rotator                      centre
E3          distribution register                             lane group
E4 to E18   v2c and running minimum, edge e at E4 + e         lane
E19         minimum final, c2v_new and Pout of edge 0         lane
E20 to E22  write rotator and return to the channel           centre, wire
E23, E24    bank write registers                              channel
E25         write edge at the macro                           bank
==========  ================================================  ============

* On the read side lane i takes posterior ``(i + s) mod 64`` of the word. On
  the write side lane i's Pout returns to position ``(i + s) mod 64``.
* Each lane keeps the 15 v2c values of a layer from E4 + e to E19 + e, and
  edge e's Pout leaves the lane at E19 + e, so every slot meets its write
  edge 25 cycles after its read edge.
* Stages may move between the read and the write side, but L stays 25. It is
  odd on purpose (see Scheduling) and lies inside the 26-cycle window in which
  a posterior must be back.
* No stall reaches the lanes. They run a fixed-latency pipeline with valid
  bits, so a bubble takes the place of a hold, and consecutive layers overlap.
* Each lane group has its own copy of the issue control registers, its own
  distribution register and its own clock gate, so no single register drives
  the enables of the whole strip. Synthesis keeps these copies.

=============  =====================================
field          lane groups
=============  =====================================
west (35)      0 to 6, 7 to 13, 14 to 20, 21 to 27,
               28 to 34
east (29)      35 to 41, 42 to 48, 49 to 55, 56 to 63
=============  =====================================

Every group lies inside one field, so one control copy never spans the
centre.

At SS with 30 ps uncertainty a stage has 911 ps before the 5% derate. The
macros' clock-to-output of 218 ps becomes 240 ps with the 10% derate for their
typical-only views, and their 50 ps setup becomes 55 ps. The E1 and E24
registers sit in the channel beside the macro pins, so those two stages carry
little wire. The longest wire stages are E1 to E2 and E22 to E23, which cross
the roughly 220 um between a channel and the centre.

With 32 lanes a layer runs as two passes, over checks 0 to 31 and then 32 to
63. Each pass is issued as a layer of its own, reads and writes every word once
with L = 25, and carries the other half of each word through unchanged. The two
halves touch disjoint variables, so the result is the same as with 64 lanes
bit for bit, at half the rate.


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

Each macro makes one access a cycle. A layer's records are staged into a buffer
before it starts (up to seven reads in the west macro) and its new records are
written once its minimum is final (up to seven writes). That is 14 accesses in
the 15 cycles of a layer, and writes take priority over staging reads. A row's
first update reads nothing and its last writes nothing, so a sweep of six rows
makes 5 x 7 = 35 reads and 35 writes in the west macro, 70 of its 90 cycles.

A staging read of a slot must follow the write of the same row's previous
update. This binds when a chain's next layer updates the same row, as row 0
does at the start of every chain, and throughout a chain with T = 0. The
scheduler therefore requests the staging of a row's records only after the
check store has written that row's previous records. The seven writes end near
E27 and the seven staging reads take seven cycles more, so the 40-cycle guard
leaves only a few cycles for the rest of the staging latency.


Scheduling
==========

The chain scheduler works like the controller of "Increasing Vector Processor
Pipeline Efficiency with a Thread-Interleaved Controller" (Section II), in
which threads issue in round-robin order and a thread that blocks is marked
inactive until it can proceed. Our chains are its threads and a layer is the
unit of issue. A chain that is not ready leaves the rotation and returns when
it is.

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
shift, known zero) and stages its records, so the boundary cycle only compares
readiness and parity and loads the program. Candidates are taken in
round-robin order from the chain after the last one issued. The scheduler
takes the first ready chain whose row parity fits the cycle right after the
current layer. If none fits, it takes the first ready chain, which starts one
cycle later (one bubble). With no ready chain the engine idles and selects
again each cycle.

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
Each pair has one read bus and one write bus to the centre, and the ingress and
egress ride on whichever bus is idle. In a cycle of parity q:

* pair Pq serves the decoder read in one bank and may take an ingress write in
  its other bank,
* pair P(1 - q) takes the write-back in one bank and may serve an egress read
  from its other bank,
* a bank with no decoder access may serve the ingress or the egress.

So every bank makes at most one access a cycle and no third bus is needed.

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
engine needs. One ready chain runs a layer every 40 cycles (15 of 40 cycles
busy). Two alternate at 15 cycles each and then wait for the guard (30 of 40).
Three or more can keep the engine full, because in the rotation a chain's next
turn comes at least 45 cycles after its last.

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
* ``sustained_pct = 100 x 90 x N / (c1 - c0)``, printed with one decimal as
  ``FIGURE sustained_pct 97.3``.

It must be at least 90. The reference model computes the same figure from its
own cycle-level schedule. The input stream does not limit the run. Six
positions take 240 input beats against 540 cycles of decoding, so each chain
fills its eight pages and the stream then waits on the quota.

A chain holds the positions loaded and not yet retired. A chain that waits for
position t + 1 has already run the first layer of sweep t + 1, which retires
position t - 6, so it holds six finished positions and the one being loaded.
Six such chains hold 42 pages. In the sustained run the input runs ahead and
each chain sits at its quota of eight, 48 of the 51 pages. The scheduling model
measures both.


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

The clock enters at the north edge over the centre. A trunk on M6 and M7 runs
along mid-height, where the bank macros' clock pins meet, with taps about every
60 um. Insertion delay is at most 350 ps and skew at most 80 ps at SS, over
flops and SRAM clock pins alike, because the array balances the row's clock
spine once for every copy. The trunk reaches 261 um from the centre to either
end of the strip.

Port delays count from the mean clock arrival at the registers. Inputs have
470 ps (rst_n 380 ps) and outputs 425 ps. A path from an input pin to an output
pin would have ``941 - 470 - 425 = 46`` ps, or 16 ps after the uncertainty, so
no such path exists. in_ready and every output come straight from registers,
and every input meets a register with little logic in front of it. The port
registers sit in the centre near their pins.


Reset
=====

rst_n is synchronous and active low with a 380 ps input delay. The block has
one clock domain, so a reset always resets the whole block. rst_n is
registered beside its pin and sent through a registered tree with a copy for
each region (centre, west and east lanes, each channel and the check store).

* The port enables come from the tree stage before the last. The port registers
  are themselves one stage later, so in_ready and out_valid are 0 in every
  cycle in which any logic is in reset, and nothing is accepted or sent then.
* Every clock gate is enabled while reset is asserted, so gated registers see
  their synchronous reset. Otherwise a stale valid bit behind a closed gate
  could fire a write-back into a page that has been given to a new position.
* Reset clears the chains, configurations, page tables, free list and queues.
  The SRAMs keep undefined contents, which are never read before they are
  written.
* The first output after every reset is a reset status packet, so the
  collector can drop a packet that the reset cut short.


Scan
====

Every flop is scanned, in eight chains of about equal length, roughly 2,500
flops each, which load in 25 us at 100 MHz. The scan ports are declared in the
RTL and scan_out is tied low there. The flow replaces the flops with scan flops
after the floorplan and stitches the chains by location after the first global
placement. ASAP7's scan flop (SDFH) has only an inverted output, so each hop
inverts, and the shift simulation predicts scan_out from each chain's length.
scan_en also drives the test enable of every clock gate, so the gates pass the
clock while shifting. The macros are not in the chains.


Floorplan
=========

Outline
-------

The macros take ``8 x 33.25 x 46.8 + 2 x 16.72 x 84.0 = 12,449 + 2,809 =
15,258 um2``. The cells are estimated as follows.

=====================================  =========  ===========  ==========
item                                   count      um2 each     um2
=====================================  =========  ===========  ==========
scan flops (SDFHx1)                    20,000     0.3645       7,290
logic, gates and buffers               30,000     0.09         2,700
hold buffers on SRAM inputs            7,000      0.058        410
taps, about 20 a row                   7,700      0.029        225
clock tree and spare                                           about 150
total                                                          10,800
=====================================  =========  ===========  ==========

The hold buffers follow from the macros' 50 ps hold time (55 ps with the
derate). The posterior macros have ``8 x 264 = 2,112`` data, address and
control inputs and the check store ``2 x 138 = 276``. The register that drives
each of them sits beside the macro, so its path is short, and we allow about
three buffers for each of the 2,388 inputs.

Utilization counts cells, taps and macros over the core. At 48% the core needs
``(15,258 + 10,800) / 0.48 = 54,290 um2``, and an aspect of 5 gives
``sqrt(5 x 54,290) = 521`` by 104.2 um. We take 387 rows of 0.27 um, a core of
522 x 104.49 um (54,544 um2, 47.8%, aspect 5.0). The outline is fixed at RTL
freeze from the first full pass, when synthesis has given the real cell area.

Strip
-----

::

     north pins: clk rst_n scan_* in_* (over the centre)
    +-------------+----+-------------+---------+-------------+----+-------------+
    | B0> chA <B1 |CS-W| lanes 0-34  | centre  | lanes 35-63 |CS-E| B2> chB <B3 |
    | 33+30+33 um |pin>| ~118 um     | ~80 um  | ~98 um      |<pin| 33+30+33 um |
    +-------------+----+-------------+---------+-------------+----+-------------+
     south pins: out_* (under the centre, same x range)

The widths add up to ``96.5 + 16.7 + 118 + 80 + 98 + 16.7 + 96.5 = 522.4 um``.

* The centre holds the scheduler, ingress, egress, reset and both rotators.
  Channels chA and chB hold the bank registers, the address and data
  multiplexers and the SRAM hold buffers.
* The bank pairs sit at the two ends and the lanes between them and the
  centre, so the rotated words to and from the lanes stay in cell rows. The
  farthest lane is about 160 um from the centre and a channel about 220 um.
* Each check store faces its lane field from the outer side, so its 128-bit
  words never cross the centre.

Macros
------

All macros are columns flush with the south core edge. A bank is two macros
stacked, 93.6 um tall. The macros have every signal pin on their west edge on
M4 and the clock pin at the top of that edge.

=========================  ================  =================  =============
macro                      lower (bits low)  upper (bits high)  pins face
=========================  ================  =================  =============
B0 (u_bank_0), B2          MY                R180               east, channel
B1 (u_bank_1), B3          R0                MX                 west, channel
CS-W (u_sram_west)         MY                                   east, lanes
CS-E (u_sram_east)         R0                                   west, lanes
=========================  ================  =================  =============

The upper macro of each bank is mirrored about the x axis, so both clock pins
meet at mid-height (46.8 um), next to the clock trunk. The channels are about
30 um wide to hold roughly 2,700 bank registers and 3,200 hold buffers each.

Crossing budget
---------------

Every macro blocks M1 to M4, and M5 and M7 run north-south, so M6 is the only
east-west layer over a macro. Each pair's read and write buses (896 bits) and
about 30 address, enable and valid nets leave the channel eastward (or
westward for chB) over the inner bank and the check store.

=============================  =========  ============  ===========
over                           height     M6 tracks     used by 930
=============================  =========  ============  ===========
inner bank stack (B1, B2)      93.6 um    1,462         64%
check store (CS-W, CS-E)       84.0 um    1,312         71%
=============================  =========  ============  ===========

The cell rows above a stack (10.9 um) and above a check store (20.5 um) add M2,
M4 and M6 tracks. No power strap runs on M6 or M7 over a macro, so these
tracks stay free. The global route's congestion over the stacks is judged at
the first placement. If it overflows, the fallback is a pair built of four
macros turned R90 and R270 around a horizontal channel that opens toward the
lanes.

Pins
----

Pins are on M5. The north edge carries clk, rst_n, scan_en, scan_in,
scan_out and the input stream with in_ready, 67 pins. The south edge carries
the output stream with out_ready, 23 pins. We read the pin rule by interface,
so each ready signal goes with its own stream. The neighbours abut on the east
and west, and no wire could bring in_ready from the south edge up to the
distributor. Each bus runs in bit order from west to east, and both groups are
centred on the same x range over the centre, so the distributor and collector
see matching x offsets on every copy. The east and west edges carry no pins.
The committed pin table gives every offset and is one of the hand-off views.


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
cells, estimate                          35        50
total                                    67        96
=======================================  ========  ==========

The cell estimate is mostly clock power, 20,000 flops at about 1.5 fJ a cycle
at 1.0625 GHz before gating. Spread over the 39,300 um2 of cell rows that is
0.9 uW/um2. A bank stack draws 6 mW in 3,112 um2 (1.9 uW/um2) and a check store
4 mW in 1,404 um2 (2.8 uW/um2), so the macros are the densest loads and are fed
only through their M5 straps and via stacks. We split the 21 mV as 5 mV for M8
and M9, 8 mV for the via stacks and the M5 to M7 straps, 5 mV for the rails and
macro pins, and 3 mV of margin. The sign-off figure comes from the workload's
activity on the routed netlist.


Budgets
=======

===============  =================================================================
item             budget
===============  =================================================================
cells            about 50,000 placed (20,000 flops) at LANES = 64, plus about
                 7,000 hold buffers and the taps, against a configured 100,000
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


Status of the figures
=====================

This version rests on arithmetic from the kit's LEF and Liberty views and on
the review of the plan. No synthesis, placement, timing or simulation has been
run for it yet, so every cell, power and congestion figure above is an
estimate. The SRAMs have typical timing views only, and every figure that rests
on them stays an estimate after sign-off as well. Measured figures go into the
run records in runs/ as the runs are made, and the outline is fixed from the
first full pass.
