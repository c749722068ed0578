Control clock gates
===================

Sign-off's power check of release 1.0 (``route-10``, workload at TT) gave the scheduler 5.24 mW for 3,986
flops, the ingress 2.80 mW for 2,090 and the egress 1.33 mW for 1,042. Most of these are control registers
that hold their value in most cycles, and a flop whose clock pin toggles costs about 1.2 uW there even when
it holds, against about 0.12 uW behind a closed gate. Each group of such registers that loads only on a
valid, a slot or a command is put behind a clock gate of its own, with the same enable, so that the registers
behave as before cycle for cycle. Gates in front of registers with a synchronous reset are open during
reset. Run ``gates-1`` is the layout of this RTL, built by ``make final``.

Load shares
-----------

Each group's enable was counted in the bench's workload run (``+test=workload``, 18,343 cycles with reset
and drain), by a counter module bound into the units on the simulator's command line. It is not committed.
A group was gated where it holds about 16 flops or more and loads in well under half of the cycles. Where
the enables of a group differ only by a chain, slot or entry select and each part is 16 flops or more, each
part got its own gate, which also takes the select off the registers' inputs. The share of such a group is
that of one part. As one group, the assembly register would have loaded in 42% of the cycles.

The estimate is flops x (1 - share) x 1.1 uW. Before and after are the flops' power in sign-off's power
check, of ``route-10`` and of ``gates-1``. Flops are those of the netlist, which drops nine constant ones.
Powers are in uW.

==============  ============================================  ======  ======  =======  ==========  =========  =========
unit            registers                                     flops   gates   share    estimate    before     after
==============  ============================================  ======  ======  =======  ==========  =========  =========
ingress         shadow configurations, per chain              552     6       0.01%    607         709        27
ingress         configuration beats 0 and 1                   62      2       0.03%    68          80         9
ingress         position counters, per chain                  96      6       0.3%     105         120        0
ingress         assembly register, per slot                   320     8       9.9%     317         430        110
ingress         word queue head                               326     1       5.2%     340         400        43
ingress         word queue tail                               326     1       0        359         419        9
ingress         error queue entries                           54      1       0        59          69         0
scheduler       held ingress word                             454     1       5.2%     473         567        69
scheduler       next layer, parity copies, staging request    165     1       6.3%     170         212        29
scheduler       layer program                                 225     1       6.3%     232         281        32
scheduler       current layer                                 237     1       12.1%    229         297        51
chain           working configuration, per chain              552     6       0.01%    607         708        0
chain           page table and position counts, per chain     672     6       0.5%     736         848        5
chain           layer sequence and sweep count, per chain     282     6       1.2%     307         347        6
free list       page owners                                   153     1       1.1%     167         195        2
free list       bitmap                                        51      1       2.2%     55          63         1
retire queue    entries, per entry                            288     4       0.3%     316         354        4
retire queue    descriptor                                    26      1       2.1%     28          32         1
retire queue    current layer                                 69      1       1.1%     75          85         1
egress          packet sender                                 281     1       21.4%    243         385        109
egress          hard decisions, per column                    256     4       1.0%     279         303        9
egress          returned signs                                128     1       4.2%     135         156        42
egress          descriptor queue entries                      208     1       3.9%     220         266        12
egress          count queue entries                           56      1       2.1%     60          72         2
total                                                         5,839   63               6,187       7,398      573
==============  ============================================  ======  ======  =======  ==========  =========  =========

A gate is costed at about 1.5 uW, from the gates of ``route-10`` that seldom open, so 95 uW for the 63. The
tree builder copied them into 427 cells, which draw 336 uW in ``gates-1``. The groups below were looked at
and left as they are.

==============  =========================================  ======  ==============================================
unit            registers                                  flops   reason
==============  =========================================  ======  ==============================================
ingress         port register and skid entry               92      load in 57% of the cycles
ingress         decode stage                               73      loads in 57% of the cycles
ingress         packet framing                             23      loads in 42%, about 15 uW at best, and its
                                                                   enable is the take decision
ingress         write stage, commit staging, fault and     109     load every cycle, no enable
                report
egress          port register and skid entry               42      load in every cycle of the workload
egress          held error                                 27      loads whenever no error waits, which is every
                                                                   cycle of the workload
scheduler       write-back delay line, bank and address    200     shifts every cycle, no enable, and the slots
                                                                   it follows are valid in 91% of the cycles
scheduler       early and issue bundle                     48      load every cycle, no enable
scheduler       pair, ingress and egress addresses, pages  6 to 8  too small for a gate each
chain           row_step and layer_pages lookups           204     load every cycle, no enable
chain           since_last                                 36      counts every cycle until it saturates
==============  =========================================  ======  ==============================================

The registers that load every cycle would need a new enable, which changes what they hold between uses.
That is a change of the function inside the block and is left for a later decision.

Function
--------

The locked bench's twelve runs, the directed runs, the 32-lane runs, the bench from three random starts and
the four-state reset check all pass. A checksum of every output port in every cycle, taken by a module bound
into the top on the simulator's command line, was equal to that of the main branch in all twelve runs, from a
zero start and from a random one.

Synthesis
---------

Synthesis of the main branch and of this branch, with the project's script, at SS with ideal clocks and
wires estimated from the fan-out:

=====================================  ===============  ===============
figure                                 main             clock gates
=====================================  ===============  ===============
cells                                  88,661           82,973
cell area                              28,839.2 um2     28,225.7 um2
registers                              28,820           28,820
clock gates                            44               107
worst setup slack                      -104.6 ps        -95.3 ps
total negative slack                   -5,848 ps        -15,463 ps
worst enable slack of a new gate                        +140.8 ps
=====================================  ===============  ===============

The gates take the hold multiplexers off these registers, which removes 5,688 cells and 614 um2. The worst
new enable path is that of a chain's layer gate, from the block state through the finish term. Every other
new gate keeps +202.9 ps or more. The total negative slack grew in the descriptor and error queues and in
the next-layer registers, on nets of 40 to 111 loads with 490 ps slews that synthesis leaves unbuffered.
Repair in the layout closed them.

Layout and power
----------------

``gates-1`` ran the whole flow unchanged. A rebuild of the main branch with the same flow gave the DEF of
``route-10`` byte for byte, so ``route-10`` is the reference. Sign-off's power and slack checks ran on
``gates-1`` and both passed. Nothing else of sign-off ran on it.

=============================================  ===============  ===============
figure                                         ``route-10``     ``gates-1``
=============================================  ===============  ===============
power on the workload, TT                      143.47 mW        134.89 mW
sequential power                               40.08 mW         33.20 mW
clock power                                    15.35 mW         13.46 mW
combinational power                            20.61 mW         20.92 mW
scheduler, ingress and egress, with gates      9.37 mW          2.87 mW
setup at SS, func, sign-off                    +87.4 ps         +73.8 ps
hold at FF, sign-off                           +8.5 ps          +7.2 ps
worst gate enable setup at SS, sign-off        +137.3 ps        +130.5 ps
worst new gate enable setup at SS, sign-off                     +144.4 ps
worst new gate enable hold at FF, sign-off                      +63.1 ps
setup, router's extraction                     +78.8 ps         +60.0 ps
clock insertion delay at SS, ps                225.6 to 282.3   230.9 to 276.5
clock skew at SS                               56.7 ps          45.6 ps
placed cells                                   101,773          98,378
cell area                                      17,439.6 um2     17,109.6 um2
hold buffers                                   1,483            3,046
utilization                                    47.08%           46.60%
SLVT share of cells                            4.6%             5.8%
router's markers, overflow                     0, 0             0, 0
=============================================  ===============  ===============

The block draws 8.58 mW less, 6.0%. By instance, the flops draw 6.88 mW less (6.83 mW of it in the gated
groups), the clock buffers 1.50 mW less and the existing gate cells 0.72 mW less, while the new gate cells
add 0.34 mW, the hold buffers 0.09 mW and other logic 0.20 mW. The worst gate enable at SS is still that
of an existing bank gate. Hold repair added 1,563 buffers. About 660 sit at the write registers of banks 1
and 3, whose clock now comes 2 to 8 ps after that of their own write-back hold registers at FF, against 0
to 2 ps in ``route-10``. The tree builder copied the banks' existing gates into 20 cells there, against 128
in ``route-10``. About 410 sit at the new gated groups, most at the packet sender, the chains, the held
ingress word and the hard decisions.

The equivalence check of the placed netlist of ``gates-1`` with the RTL, with scan_en held low, passed.
Not run on ``gates-1``: sign-off's other checks (equivalence, gate-level bench, DRC, LVS, IR drop, clocks,
the views and the rest) and the project's own checks.
