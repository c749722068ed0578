Power recovery
==============

Release 1.0 (``route-10``) drew 143.5 mW at TT on the workload in sign-off's power check: 67.4 mW for the ten
SRAMs (35.4 mW from their Liberty on the workload's activity and 32 mW that the locked limits add for the IR
analysis) and 76.0 mW for the cells. The release's power record (*Power of release 1.0*) splits the cells' share.
Two changes went in for release 1.1, each for a cause that record names, and one flow change that the first
layouts with them needed. The runs below came from the Makefile; the sign-off figures from
``signoff run signoff/twister.toml --only power,slack,electrical,clocks`` on each layout, with an output folder
of its own.

Changes
-------

1. **Control clock gates** (commits 560f93f to db1039f, record *Control clock gates*). 5,839 flops of the
   scheduler, ingress and egress that load on a valid, a slot or a command only, behind 63 gates shared by
   their groups. Cause: 7,118 such flops drew 9.4 mW at about 1.2 uW each, with their clock pins toggling on
   every edge while their values held.
2. **Slot-gated v2c store** (commit ea03757). Each lane's v2c store is written by slot, entry e on slot e's edge
   only, behind 15 gates per lane group, and the drain reads it through a one-hot AND-OR. Cause: the 15-stage
   delay lines were 6,720 flops that moved every value on every edge, 13.6 mW at 2.0 uW a flop. The
   specification's Pipeline section gives the argument that the drain reads each entry before the next layer
   writes it. The bench check ``make store-check`` runs release 1.0's lane beside every lane group in sign-off's
   twelve runs and compares the new messages and the layer records; it failed all twelve runs on a copy whose
   drain read one entry on.
3. **Soft blockages over the bank channels** (commit d4ef462), for the layouts of the two changes: see the runs.

Runs
----

=========  ==========================================  ==================  ========  =========  ==========
Run        Design                                      Stage reached       WNS (ps)  Hold (ps)  Overflow
=========  ==========================================  ==================  ========  =========  ==========
lane-1     v2c store only                              global route        -61.8     +9.9       1 (3,420)
lane-2     as lane-1, placement density 0.66           global route        -78.7     +10.3      0 (1,714)
lane-3     as lane-1, read registers held in a band    repair              -140.2    not run    not run
gates-1    control gates only                          GDS                 +60.0     +4.1       0 (1,082)
int-1      both changes                                global route        -172.7    +4.3       1 (2,128)
route-11   both changes, channel blockages             GDS                 +40.3     +7.7       0 (882)
=========  ==========================================  ==================  ========  =========  ==========

WNS and hold are on the global routes for runs that stopped there, after repair for ``lane-3``, and on the
router's extraction for routed runs. Overflow is against each gcell layer's whole capacity, with the count
against the adjusted capacity in brackets.

``lane-1``. The global route stopped: one track over a layer's whole capacity, and -61.8 ps of setup on a
reset path from ``u_reset.reset_east_channel`` to ``u_bank_3.read_word[150]`` with a 266 ps wire. The
congestion markers, summed in 40 by 30 um bins, were 1,635 and 1,494 at the bottom of the die on both sides of
the east check store and bank 2 (x 440 to 480 and 520 to 560 um), against 25 and 69 in ``route-10``. The
placement had drawn the east banks' read registers to their channel: mean x 466 um against 308 in
``route-10``, with 156 of bank 3's in that corner against 30. The rest of the die was as before.

``lane-2``. A lower placement density spread the cells but left the hot spot (140% near x = 526.7, y = 10.3 um)
and the read registers where they were; the worst path ran from ``u_bank_3.read_word[115]`` to the read rotator
over 282 ps of wire. Rejected.

``lane-3``. An inclusive region of 200 um around the die's centre for the 1,792 read registers. The placer kept
every other cell out of the band, so the rotators and their select moved away and repair ended at -140.2 ps
(``u_datapath.pair_e1`` to the read rotator). Stopped at the global route and taken out again.

``int-1``. Both changes together, on the flow of ``route-10``. The east read registers again sat by their
channel (mean x 459 um), 625 cells stood in the lower 30 um of the east channel against 331 in ``route-10``,
and the global route stopped at one track over capacity and -172.7 ps, on the scan enable's branch to
``u_bank_2.read_word`` through two detoured wires of 208 and 195 ps.

``route-11``. The specification leaves each pair's channel, between its two banks, for the SRAM hold buffers.
Soft blockages over both channels keep the global placer out, while the hold buffers and legalizing may still
use them. With the same netlist as ``int-1`` the global route had no overflow against the whole capacity,
+16.7 ps of setup, +10.3 ps of hold and 42.7 ps of skew, and the routed block +40.3 ps and +7.7 ps with no
router marker. It is release 1.1's layout.

Power and cost
--------------

Sign-off's power at TT on the workload, with the SRAMs' 32 mW for IR included, and the cost of each change.
The synthesized counts come from ``make synth``; the routed figures from the flow's final reports and from
sign-off's power and slack checks on each layout.

=================================  ==============  ==============  ==============
Figure                             ``route-10``    ``gates-1``     ``route-11``
=================================  ==============  ==============  ==============
power, TT, workload                143.5 mW        134.9 mW        121.0 mW
cells                              76.0 mW         67.6 mW         55.9 mW
SRAMs, Liberty                     35.4 mW         35.3 mW         33.1 mW
synthesized cells                  88,661          82,973          76,646
clock gates in the RTL             44              107             242
routed cell area                   17,439.6 um2    17,109.6 um2    17,397.4 um2
utilization                        47.08%          46.60%          47.02%
hold buffers                       1,483           3,046           2,426
setup at SS, sign-off              +87.4 ps        +73.8 ps        +49.2 ps
hold at FF, sign-off               +8.5 ps         +7.2 ps         +7.7 ps
=================================  ==============  ==============  ==============

The control gates saved 8.6 mW and the v2c store a further 13.9 mW, 22.5 mW in all, against the 18.5 mW that
the target of 125.0 mW asked for. Both paid, and both stay. The store cost 135 gates and 448 seven-bit AND-OR
reads, but took out the 6,720 inverters between the delay line's QN-only scan flops, so the synthesized block
is smaller. The setup margin at SS fell from +87.4 to +49.2 ps. The worst path is the lanes' drain stage, from
the layer result's signs to ``posterior_new``, which release 1.0's synthesis also named as its latest path; the
drain's AND-OR read now lies beside it on the way to the same register.

Whole sign-off on route-11
--------------------------

``make signoff SIGNOFF_OPTIONS=--record`` at commit 2576011 judged ``route-11`` in 8,546 s with eight cores. It
passed 28 checks and failed one:

::

    ERROR rtl          0 of 1 items passed, 230 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    SIGNOFF FAIL twister (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

The lanes' v2c store was one unpacked array written from 15 gated clocks, one element a clock, and the rtl
check's reader took it for a memory cell with 15 write ports, which no Liberty file holds. The same form had
kept sign-off's mutant check from trying any survivor for equivalence (record *Function checks*). Commit
44b1283 writes each entry as a register in a generate block of its own and assigns the array from them for the
reads; synthesis gives the same 76,646 cells and 28,154.5 um2, and the store check, the directed runs, the
32-lane bench, the random starts and the four-state reset check pass. Its layout is ``route-12``, whose DEF is
equal to ``route-11``'s once the store registers' names are mapped, ``v2c_store[e][b]`` to ``store[e].entry[b]``:
every cell, place and wire is the same, and so are the flow's final reports.
Sign-off's rtl check on ``route-12`` (``--only rtl`` with an output folder of its own) passed 6 of 6 items in
246 s; its rebuilt and lock checks passed against the views of ``route-12``, and the views' constraints check
passed within 2.0 ps. The other checks of the whole run were not run again on ``route-12``.

The run's figures, written to ``runs/signoff.csv``: power 121.0 mW at TT (cells 55.9 mW, SRAMs 33.1 mW on
Liberty and 32 mW added), setup +49.2 ps at SS and hold +7.7 ps at FF in both modes, clock skew 30.9 ps and
clock-pin slew 37.4 ps at TT, static drop 1.41% on VDD and 1.32% on VSS, 76,636 synthesized cells, 17,397.4 um2
of cells, 47.02% utilization, no DRC marker beyond stock in 156 windows, LVS clean, 96 gate-level runs passing.
The project's own checks, run on the same layout beside the whole sign-off (``make own-checks`` with a check
folder of its own), all passed: scan shift on eight
chains, the four-state reset check on the RTL and the routed netlist, clock insertion 226.0 to 253.3 ps and
skew 27.3 ps, utilization 47.02%, SLVT 5.31%, the Liberty models within 2.6 ps, the views' constraints within
1.77 ps and SRAM input hold 18.0 ps. The own checks that ``make signoff`` runs after the command were stopped
once the command had failed, to rebuild the layout of 44b1283.

Idle
----

``make power-idle`` on ``route-11`` (the project's own power run, router's extraction, 4,000 idle cycles after
reset) gives 40.7 mW on Liberty, 72.7 mW with the SRAMs' added IR figures, against 46.6 and 78.6 mW on
``route-10`` (record *Power of release 1.0*). The cells take 10.8 mW against 16.7 mW: the clock tree's buffers
6.7 mW, the registers' clock pins 2.9 mW against 10.1 mW, since the control gates now stop most of the
registers that ran free, and the 1,340 clock gate cells, the tree builder's copies included, 1.1 mW. The SRAMs'
free-running clock pins and leakage stay at 29.9 mW.

Not run here
------------

The whole sign-off with ``--record`` on ``route-12`` and release 1.1's release run from a clean checkout are still
to come. Continuous integration (``.ci/run``) passed all ten steps at commit 2415d2a, which holds 44b1283, from a
clean clone with an empty HOME.
