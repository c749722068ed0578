Bank channel fence
==================

The plan puts each pair's bank registers in the channel between its two banks, next to the macro pins they
serve. Placement left free puts them beside the rotators in the centre instead, so run ``place-2`` held
them in place. It gave each pair an inclusive region over its channel, from the south to the north core
edge between the two banks' halos, and put the 2,706 registers of the pair's two banks into it. Other cells
could still use the channel. The RTL and every other setting were those of ``place-3`` (First placement).

Result
------

With the registers in the channel, about 250 um from the middle of the die where the rotators sit, the
path from a bank register through the pair select and the rotator to the rotator's output register carries
that whole distance in one cycle. Left free, the long wire falls on the SRAM's read instead, from the macro
to a register near the rotator, and the banks' worst end keeps 163.9 ps.

=============================================  ================  ==============
Figure                                         place-2 (fence)   place-3 (free)
=============================================  ================  ==============
Worst setup before setup repair                -180.0 ps         +55.6 ps
Ends failing before setup repair               442               0
Worst end before setup repair                  u_rotate_read     lanes
Worst setup after setup repair, flow's SDC     +20.2 ps          +58.3 ps
Worst setup at SS, func                        +41.4 ps          +62.0 ps
Cells resized by setup repair                  28,727            0
Buffers from electrical repair                 2,735             684
Placed cells, taps aside                       107,796           95,724
Utilization                                    49.09%            46.84%
SLVT share of cells                            6.1%              3.1%
=============================================  ================  ==============

Setup repair closed the fenced run, but it resized 28,727 cells, 10,431 of them to another threshold, and
the fence cost 2.25 points of utilization, leaving 0.9 point of the specification's margin for the clock
tree and hold buffers.

Decision
--------

The bank registers are left to the placer, with no fence. The crossing of each stack carries the same
buses either way. The channels then hold the SRAM hold buffers and whatever else the placer puts there.
With the write registers away from the SRAMs, their last hop is long, and it is expected to cover part of the
SRAMs' 50 ps of hold; hold repair after the clock tree will show how much. The floorplan check does not
test for a fence, and the region code is not in the flow.
