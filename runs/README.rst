Runs
====

Each layout run below came from the Makefile on an empty build folder, and the record named beside it gives
its cause, figures and outcome. The scheduling model's figures stand in its own record (Scheduling model
run). Setup is timed at SS and hold at FF, both with the 5% derates and the specification's uncertainty, on
wires estimated from the placement and with ideal clocks. No run has reached the clock tree or routing yet,
so there is no DRC count.

========  ====================  ==================  ========  ========  ==========  ========  ========  ===========  ===========
Run       Record                Stage reached       WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC       Core (um2)   Utilization
========  ====================  ==================  ========  ========  ==========  ========  ========  ===========  ===========
place-1   First placement       detailed placement  -48.0     -121.5    met         not run   not run   67,823       46.46%
place-2   Bank channel fence    detailed placement  +41.4     0         met         not run   not run   68,232       49.09%
place-3   First placement       detailed placement  +62.0     0         +6.7        0         not run   68,232       46.84%
========  ====================  ==================  ========  ========  ==========  ========  ========  ===========  ===========

``place-1`` ran on an older working copy of the RTL than the other two. The faults that the flow must stop
on were made once on copies of ``place-3`` (Flow failure checks).

``layout.png`` shows ``place-3``: the placement density over the die, with the bank stacks at both ends and
the check stores inside them.
