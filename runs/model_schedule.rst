Scheduling model run
====================

The scheduling model (``model/schedule.py``) runs the decoder's issue, banks, pages, check store and
ports cycle by cycle, ahead of the RTL. It selects layers one layer ahead in round-robin order with
the parity preference, the 40-cycle guard and egress room, reads pair P0 on even cycles and P1 on
odd ones, and writes every word back 25 cycles after its read. Ingress words go to a free bank whose
pair has an idle write bus, and egress reads take a free bank whose pair has an idle read bus. The
check store serves staging reads and record writes one access a cycle in each macro. The model
stops on any bank used twice in a cycle, a read of a word with its write-back in flight, a page held
twice or lost, a staging read of records not yet written, or a stall.

The model ran the workload of the specification (six chains of 32 positions, sent round robin without
idle cycles, out_ready always high) and measured ``sustained_pct`` at the output exactly as the
specification defines it. A second stream sends 16 positions per chain with 600 idle cycles before
each LLR packet, so that every chain waits for input most of the time. No run stopped on an
invariant.

Results
-------

Each row is one invocation of ``python3 model/schedule.py`` with the options shown.

=============================== ===== ============= =============== ===========
options                         lanes sustained_pct empty issue     pages in use
                                                    cycles          (workload)
=============================== ===== ============= =============== ===========
(none)                          64    86.7          13.3%           48
``--stage-buffers 2``           64    84.7          12.9%           48
``--reads-first``               64    98.5          0.7%            48
``--record-write 26``           64    97.3          0.0%            48
``--lanes 32``                  32    45.5          9.0%            48
``--lanes 32 --reads-first``    32    48.8          0.6%            48
=============================== ===== ============= =============== ===========

At 32 lanes the same definition compares against 90 cycles a position, so 45.5 and 48.8 are 91.0%
and 97.7% of the 32-lane rate of 180 cycles a position.

Without options the model follows the check-store rules as the specification states them. Records are
written from the cycle after the minimum is final (s + 20 for a layer that starts in cycle s), the
writes go ahead of staging reads, and there is one staging buffer, free once the staged records have
moved into the lanes. This misses the specification's 90%.

Cause and fix
-------------

A layer's seven west record writes fall in cycles 5 to 11 of the next layer. That is where the
staging reads for the layer after it must also go, because the staging buffer frees only in cycle 4
and stage_done must be seen by cycle 14. With writes first, the reads finish too late and the next
start slips by about five cycles. All 1,202 empty issue cycles in the window are such waits.

A second staging buffer does not help, since selection is one layer ahead and the reads cannot start
before the previous layer does. Two changes in the check store each restore the rate.

* Staging reads go ahead of record writes, and a layer's records wait in a write buffer until a
  free cycle (98.5%).
* The record writes start at s + 26, in cycles 11 to 17 of the next layer, which leaves cycles 4
  to 10 to the staging reads (97.3%).

Either way the west macro stays within 14 accesses in a layer (7 staging reads, 7 record writes),
11.67 on average, and is busy 77% of the cycles in the window. A slot's writes must also finish
before its next staging read, which matters when one row is updated in consecutive layers (every
layer of a chain with T = 0). The model checks this in every run.

Page occupancy
--------------

The workload holds 48 of 51 pages at its peak, eight for each chain, as the specification expects.
While every chain waits for input the model holds 36 pages, six finished positions a chain, and 37
while a position loads. The specification counts seven for a waiting chain, its six finished
positions and the one being loaded, which gives 42. The input stream loads one position at a time,
so only one waiting chain holds that seventh page at once, and 42 is a bound that is not reached.

Timing of the model's own choosing
----------------------------------

Where the interfaces leave timing open, the model takes the values below. The RTL may differ, so
the testbench's figure from the RTL is the one that counts.

======================================== ========
item                                     cycles
======================================== ========
selection, first attempt after a start   1
selection to start when the engine idles 2
selection to first staging read          1
staging buffer free after its start      4
last staging read to stage_done          2
egress read to data                      2
descriptor after the last write-back     1
======================================== ========

The egress has eight descriptor slots and two page buffers, and the ingress two word buffers.

Not run
-------

The RTL was not compared with these figures. The bench's workload run will give the measured
figure, and the model's cycle counts for the ten bench cases are in the cases folder's notes.
