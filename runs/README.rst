Runs
====

Each layout run below came from the Makefile, and the record named beside it gives its cause, figures and
outcome. The scheduling model's figures stand in its own record (Scheduling model run), and the directed bench runs in
theirs (Directed runs). Setup is timed at SS
and hold at FF, both with the 5% derates and the specification's uncertainty. Placement runs are timed on
wires estimated from the placement with ideal clocks, runs that stopped at the global route on its routes
with the built tree, and routed runs on the router's extraction. Overflow is counted against the whole
capacity of each gcell layer, with the count against the capacity left by the layer adjustments in
brackets. The DRC column is the detailed router's count of markers.

========  ====================  ==================  ========  ========  ==========  ========  ========  ===========  ============
Run       Record                Stage reached       WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC       Core (um2)   Utilization
========  ====================  ==================  ========  ========  ==========  ========  ========  ===========  ============
place-1   First placement       detailed placement  -48.0     -121.5    met         not run   not run   67,823       46.46%
place-2   Bank channel fence    detailed placement  +41.4     0         met         not run   not run   68,232       49.09%
place-3   First placement       detailed placement  +62.0     0         +6.7        0         not run   68,232       46.84%
route-1   First routed pass     global route        -15.1     -35.9     +8.2        0 (308)   not run   68,390       not measured
route-2   First routed pass     global route        -14.8     -15.1     -6.9        0 (389)   not run   68,390       not measured
route-3   First routed pass     global route        -66.7     -946.0    +5.4        0 (528)   not run   68,390       not measured
route-4   First routed pass     detailed route      +27.3     0         +7.7        0 (536)   4         68,390       not measured
route-5   First routed pass     GDS                 +47.5     0         +6.6        0 (259)   0         68,390       48.94%
route-6   First routed pass     GDS                 +58.5     0         +6.9        0 (202)   0         68,390       49.07%
route-7   First routed pass     GDS                 +20.9     0         +6.8        0 (585)   0         68,390       49.00%
route-8   Second routed pass    GDS                 +72.4     0         +8.5        0 (406)   0         69,838       47.65%
route-9   Second routed pass    GDS                 +61.2     0         +7.3        0 (345)   0         69,838       47.96%
route-10  Third routed pass     GDS                 +78.8     0         +8.7        0 (401)   0         69,838       47.08%
gates-1   Control clock gates   GDS                 +60.0     0         +4.1        0 (1082)  0         69,838       46.60%
lane-1    Power recovery        global route        -61.8     -455.1    +9.9        1 (3420)  not run   69,838       not measured
lane-2    Power recovery        global route        -78.7     -5,352.4  +10.3       0 (1714)  not run   69,838       not measured
lane-3    Power recovery        repair              -140.2    -29,390   not run     not run   not run   69,838       not measured
int-1     Power recovery        global route        -172.7    -8,106.0  +4.3        1 (2128)  not run   69,838       not measured
route-11  Power recovery        GDS                 +40.3     0         +7.7        0 (882)   0         69,838       47.02%
route-12  Power recovery        GDS                 +40.3     0         +7.7        0 (882)   0         69,838       47.02%
place-4   Function checks       detailed placement  +69.0     0         +10.1       not run   not run   69,838       45.28%
spare-1   Spare cells           ECO round           +30.9     0         +8.6        not kept  0         69,838       not measured
spare-2   Spare cells           global route        -6.9      -6.9      +10.2       0 (1898)  not run   69,838       not measured
spare-3   Spare cells           ECO round           +44.4     0         +8.8        not kept  0         69,838       not measured
spare-4   Spare cells           GDS                 +59.6     0         +7.1        not kept  0         69,838       not measured
route-13  Spare cells           GDS                 +33.2     0         +7.4        0 (1265)  0         69,838       47.16%
eco-a     Trial ECO a (hold)    GDS                 +33.2     0         +7.9        not run   0         69,838       47.16%
eco-b     Trial ECO b           GDS                 +33.2     0         +7.4        not run   0         69,838       47.16%
route-14  Release 1.3           GDS                 +20.1     0         +7.5        0 (654)   0         69,838       47.39%
route-15  Release 1.3           GDS                 +46.9     0         +6.8        0 (746)   0         69,838       47.38%
========  ====================  ==================  ========  ========  ==========  ========  ========  ===========  ============

``place-1`` ran on an older working copy of the RTL than the other runs. The faults that the flow must stop
on were made once on copies of ``place-3`` (Flow failure checks). The WNS and hold of ``route-1`` to
``route-4`` are those on the global routes. The detailed route of ``route-4`` was run once for its marker
count and run time. The clock tree's trials on the placed design are in their own record (Clock
tree).

``layout.png`` shows ``route-15``: the placement density over the die after routing and fill, with the bank
stacks at both ends and the check stores inside them. ``block.png``, drawn by ``make block-picture``
(``scripts/block_picture.py``) from the DEF of ``route-15``, shows the block itself: the SRAMs, the cells coloured
by unit (registers by unit, other logic grey, clock tree white, hold buffers red, spare cells magenta and drawn
taller than they are), the M8 and M9 supply straps and the signal pins. The whole sign-off ran on ``route-9`` and then on ``route-10``, whose run wrote ``signoff.csv``.
The further DRC draws on ``route-10`` and ``route-12`` stand in their own record (DRC draws), and the release run from a clean
checkout in its own (Release 1.0). The answers to the mutant survivors of the draws on commit 44b1283, bench runs on
patched copies of the RTL and proofs that ended undecided, stand in their own record (Mutant answers).

``lane-1`` to ``lane-3``, ``int-1`` and ``route-11`` are the layouts of release 1.1's power recovery, with
the slot-gated v2c store, the control gates and the channel blockages (Power recovery). The whole sign-off on
``route-11`` failed the rtl check alone; ``route-12`` is the layout of commit 44b1283, which mends it, and its DEF
equals ``route-11``'s but for the names of the store's registers. The whole sign-off with ``--record`` on
``route-12`` and the release run from a clean checkout both passed, with the same figures (Release 1.1).

``gates-1`` is the layout of the control registers' clock gates, chosen from the enables counted in the
workload run, with sign-off's power and slack checks run on it (Control clock gates).

The power of release 1.0 stands in its own record (Power of release 1.0): sign-off's 143.5 mW by group, unit and
register group, the project's own power run beside it, the idle block and the registers' load rates.

The mutants that survived sign-off's mutant check, in its first draw and in a second with seed 1, stand in
their own record (Mutant survivors), with why no bench case can catch them, the bench case that now catches
one, and the one that stays open.

``place-4`` is the placement of commit acf7cac, with the slot-gated v2c store and the control clock gates,
on which the equivalence, scan shift and reset checks ran. Its record (Function checks) also holds the
function checks of that RTL: sign-off's lock, design, bench, coverage and mutant checks, a second mutant
draw with seed 2, the directed, store, 32-lane and random-start runs, each survivor, and the two directed
runs in six passes that catch one survivor and a mutant drawn on a copy. The floorplan check fails on ``place-4``.

``spare-1`` to ``spare-4`` and ``route-13`` are ``route-12`` with spare cells, rebuilt from the spare stage on
(Spare cells). ``spare-2`` stopped at the global route's setup gate, and ``spare-1`` and ``spare-3`` at the
ECO round's check of each register's distance to a cluster; their overflow was not kept. ``spare-4`` left the
spare flops' clock pins open, which sign-off's structure check found. ``route-13`` is release 1.2's layout,
whose record and release runs stand in their own record (Release 1.2).

``eco-a`` is trial ECO a, a spare buffer on ``route-13``'s worst hold path at FF put in by the metal-only ECO
stage, and judged by the whole sign-off with the base frozen, which passed and wrote its own rows of
``signoff.csv`` (Trial ECO a (hold)).

``eco-b`` is trial ECO b, a change of the egress port enable's next state put into the spare cells of the
``route-13`` by the metal-only ECO stage, with the base's placement and cells frozen (Trial ECO b
(function)). Both trials' DRC figures are the router's marker counts after the reroute.

``route-14`` and ``route-15`` are release 1.2's design with in_ready closed at the edge that first samples rst_n
low. ``route-14``, built from the RTL of commit 4a7c624 with release 1.2's flow, left one SRAM input with 9.5 ps of
hold at FF under sign-off's extraction, against the specification's 10 ps, and views' constraints 3.03 ps from the
project's; its sign-off runs were stopped. ``route-15`` aims the SRAM inputs' hold higher and reads the views'
arrivals one corner at a time, and is release 1.3. Both, with the record and release runs of ``route-15`` and the
fault that the mend closes, stand in their own record (Release 1.3). The two trial ECOs name cells and nets of
``route-13`` and run at commit 04730f2, whose make builds that layout.
