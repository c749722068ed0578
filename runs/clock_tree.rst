Clock tree
==========

The clock has 28,820 registers and ten SRAM clock pins. About 21,000 of the registers sit behind 44 clock
gates: two in each lane group, three in each bank and one for each check-store word. The SRAMs lie at the
two ends of the strip, 250 um from the middle, while the placer keeps most bank registers near the rotators
in the centre. The specification asks for at most 350 ps of insertion delay and 80 ps of skew at SS, over
registers and SRAM clock pins together, and at most 60 ps of clock slew at TT.

Each candidate was built on the placed design of the same netlist and read twice: by the tree builder's
own estimate, and by the global route's estimate after a global route of the whole design. Skew below is
the spread of late arrivals at SS over all sinks, SRAM clock pins included, which ``flow/clock_report.tcl``
computes. The runs are scratch copies of the clock tree stage, kept out of the repository.

Trunk along mid-height
----------------------

The plan's structure is a trunk along mid-height, fed from the north centre, with taps about every 60 um.
It was built as a binary trunk of BUFx24 cells from a root at the centre of mid-height, splitting into two at
each level, so that every tap has the same wire and cells above it, and each sink was moved to the tap of its
slice of the width.

- With the tree builder working below each tap and each clock gate apart, the trees were not balanced
  against each other. Gated trees came out 95 to 240 ps below their gates and the tap trees 7 to 129 ps, since
  two taps at the ends had no registers at all. A round of the tree's own evening-out changed nothing.
- With the tree builder over the whole clock and the trunk in place, the trunk added levels that the
  builder then had to balance. Eight taps gave 364 to 384 ps, four gave 339 to 361 ps and two gave 335 to
  357 ps, all over the 350 ps limit before any routing.
- With the root alone at the centre of mid-height, the builder's own tree gave 265 to 284 ps, the same as
  with no root buffer placed by the flow.

The root stayed at mid-height, and the tree builder lays out everything below it. The trunk with taps
is not in the flow.

SRAM clock pins
---------------

Taking the SRAM clock pins off the net before the tree and hanging each on the nearest free leaf afterwards
put them 280 to 743 ps late, since the nearest registers of the banks are 100 um or more away. Left on the
net, the tree builder balanced them with the registers beside them, at 283 to 304 ps against 279 to 306 ps
for the registers, so the flow leaves them on.

Cells and clock gates
---------------------

The tree builder's estimate was 25 to 80 ps short of the global route's on the long branches to the ends.
The worst branch ran from a bank's read gate in the centre through a BUFx4 driving 70 um of wire. Four
changes were tried, each on the run before it.

=====================================================  ===============  ===============  ========  ==========
Tree                                                   Builder (ps)     Routes (ps)      Skew      Slew at SS
=====================================================  ===============  ===============  ========  ==========
Root at mid-height, BUFx4 to BUFx16f                   271 to 296       291 to 400       109 ps    56 ps
Clock gates moved to the middle of their registers     273 to 296       298 to 375       77 ps     55 ps
Only BUFx12f, BUFx16f and BUFx24                       275 to 300       303 to 385       82 ps     100 ps
Gates copied by the tree builder as well               277 to 301       305 to 380       75 ps     54 ps
Gates copied, not moved                                283 to 304       318 to 371       54 ps     46 ps
=====================================================  ===============  ===============  ========  ==========

Taking the flow's root away, or giving the tree a non-default rule on every level, changed the figures by less
than 5 ps. Pricing the clock wires as M5 or as the platform's estimate gave the same tree, since the tree builder
prices its trunks by the layers it expects to route them on.

The flow now builds the tree from the root at mid-height with the three strong buffers, and lets the tree
builder copy a clock gate towards each group of its registers. The last row is its figure on the global
routes, 21 ps over the insertion limit and within the skew limit. Extraction after detailed routing decides
both, and the first full pass records them.
