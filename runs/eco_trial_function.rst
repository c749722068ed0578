Trial ECO b (function)
======================

Trial ECO b changes the next state of one register of the reset tree and puts the change into the routed
``route-13`` with its spare cells alone. The egress port enable (``u_reset.egress_enable``) now also waits for
the trunk register, ``egress_enable <= ~reset_pin & ~reset_trunk``, so out_valid can rise only in the cycle in
which the regions leave reset, one cycle later than before. In reset the enable still falls one cycle after the
pin register, as before. The change is a trial: it is not released and never goes into ``rtl/``. It stands as
``eco/function/rtl.patch``, which ``make eco-function-rtl`` applies to a copy of the RTL in
``build/eco/function/rtl``, with a description of that copy beside it for sign-off.

The base is ``route-13`` as ``make final views`` built it from commit c8063c6 (``eco.def`` SHA-256
f2ae5b628474a86e..., ``eco.v`` c41661bb0ced7368..., ``15_eco.odb`` fdfba3fe21ef14a8...), copied into
``build/route13`` so that later builds of the main folder could not change it under the trial. An earlier
candidate of the same layout gave the same patch, the same spare and the same five rerouted nets. The netlist
checks below ran on ``route-13``'s placed netlist, or on that candidate where the table says so.

Patch
-----

``make eco-function-synth`` synthesized the changed copy as the synth target does, into
``build/eco/function/rtl_synth``: 76,583 cells against the base's 76,646, with the same 28,820 registers. The
changed register is now named ``u_reset.egress_enable$_SDFF_PP0_`` (``$_DFF_P_`` in the base), since synthesis
reads the new term as a synchronous reset.

``make eco-function-patch`` (``scripts/eco_cone.py``) then wrote ``eco/function/patch.v`` and ``patch.pins``:

- It cuts both syntheses at register, clock-gate and macro outputs and input ports (31,425 start points), and
  compares all 60,795 end points (register and clock-gate inputs, macro inputs, output ports) over four rounds
  of 256 random start values, with register names taken without their kind suffix. Exactly one end point
  differed: ``u_reset.egress_enable/D``.
- The cone of that D pin in the new netlist, back to register outputs, ports and constants, is one gate: an
  ``AND2x2`` of the QN outputs of ``u_reset.reset_pin`` and ``u_reset.reset_trunk``.
- Each gate of a cone is mapped by hand-written rules onto the spare functions: a gate whose function has a
  spare keeps it, others become two to four spare gates (AND3 into two AND2, AO21 into one AO22, and so on).
  Here the AND2 maps onto itself. The script reads back the written ``patch.v`` and proves it equal to the cone
  over all four input values.
- The base names come from the base DEF through the register pins: the inputs join the nets on
  ``u_reset.reset_pin$_DFF_P_/QN`` and ``u_reset.reset_trunk$_DFF_P_/QN``, and the output takes
  ``u_reset.egress_enable$_DFF_P_/D``.
- In the base, that D pin was driven through an inverter pair that repair had added (``_093511_`` and
  ``rebuffer151``). ``rebuffer151`` (INVx1) fed nothing else, so it is dead after the patch. It is left in
  place with its output net ``net151`` open, and listed here; ``_093511_`` still drives the trunk register.

The rules for functions without a spare are not used by this patch. ``make eco-function-rules`` proved every
rule, and every direct mapping, on each of the 315 library cells of those functions over all their input
values. Both checks were seen to fail on a bad input: with AND3's last step turned into an OR2 the rules check
reported 9 AND3 cells different, and ``eco_cone.py --verify`` on a copy of the patch with an OR2 for the AND2
reported ``proof for u_reset.egress_enable: DIFFERENT over all 4 input values`` and exit 1.

Netlist check
-------------

The patch was applied to netlists of route-13 as a netlist edit (``scripts/eco_netlist.py``, ``make
eco-function-equivalence``), and the result compared with the changed RTL by the equivalence checker, with the
scan enable held low. Only exit 0 counts as a pass.

==========================================  ===========================  =====================================
Netlist                                     Checker's hints              Result
==========================================  ===========================  =====================================
route-13 placed (``placed.v``) with patch   base's synthesis             equivalent (exit 0), 1.5 min
route-12 routed (``eco.v``) with the patch  changed RTL's synthesis      no answer (exit 2), 17 min
candidate, placed with the patch            base's synthesis             equivalent (exit 0), about 1 min
candidate, routed with the patch            base's synthesis             no answer (exit 2), 19 min
candidate, routed with the patch            base's synthesis, copied     no answer (exit 2), 23 min
                                            clock gates allowed
candidate, placed without the patch         base's synthesis             no answer (exit 2), 18 min
==========================================  ===========================  =====================================

The placed netlist with the patch passed: the checker found it equivalent (exit 0) with its proof certificate
checked, the registers free rather than paired one to one, and scan_en held at 0.

The placed netlist of the candidate without the patch did not pass, though the checker gave no answer
rather than a difference. Its report named 27 points that differ and no trace that shows one at a port.

On the routed netlists the checker left 23,389 of the candidate's registers without a partner and ended without
an answer, as on ``route-10`` (run record *Third routed pass*). Letting it pair registers behind the copies of
clock gates that the tree builder makes changed nothing, so the cause is not those copies, and it was not
found. The proof of the patch before layout therefore rests on the placed netlist, whose registers and their D
and QN pins are those of the routed one. Sign-off's equiv and rtl checks below prove the patched routed layout.
The hints matter on the placed netlist: with the changed RTL's synthesis as hints, whose gate names differ from
the checked netlist's, the same check was still searching after 10 minutes and was stopped, so ``make
eco-function-equivalence`` takes the base's.

Layout
------

``make eco ECO_NAME=function ECO_BASE=build/route13`` ran the metal-only stage in 50 s on eight threads and
then the GDS, both modes' reports and the views. The stage's report (``reports/eco_metal.txt``)::

    gate             spare                    function         x         y  target_x  target_y  distance
    g_091115         spare_c11_r03_and2       AND2       298.566    87.075   285.306    82.545    17.790
    ECO nets rerouted: 5 of 95282 (1 new), 0 removed

=====================  ===================  ========  ============================================
Patch gate             Spare                Function  Distance (Manhattan, centre to centre)
=====================  ===================  ========  ============================================
g_091115 (AND2x2)      spare_c11_r03_and2   AND2      17.8 um from its pins' mean place;
                                                      45.7 um to reset_pin, 36.8 um to reset_trunk,
                                                      38.0 um to egress_enable
=====================  ===================  ========  ============================================

The spare lies in the tile above the reset registers, since the pin register sits near the north edge. The
routed lengths of the touched nets (``scripts/def_net_lengths.py`` on both DEFs):

==========================================  =========  ========  ========
Net                                         Base (um)  ECO (um)  Added
==========================================  =========  ========  ========
eco_function_u_reset_egress_enable_D (new)  none       39.20     39.20
_028688_ (trunk QN)                         14.63      50.69     36.06
_028807_ (pin QN)                           27.41      47.78     20.37
net151 (dead inverter's output)             1.21       0         -1.21
spare_c11_r03_low (tie net)                 7.54       7.62      0.07
==========================================  =========  ========  ========

The longest new wire is the patch's output net, 39.20 um from the spare to the enable's D pin. The router found
no marker and no wiring fault, and changed no cell. On the router's extraction the enable's D pin went from
624.6 to 599.9 ps of setup slack at SS and from 69.0 to 78.4 ps of hold slack at FF. The flow's final reports
read the same as the base's: setup +33.2 ps and hold +7.4 ps in the functional mode, hold +7.4 ps in shift.

Sign-off
--------

``signoff run signoff/eco_function.toml --only equiv,rtl,frozen,drc,lvs,slack -j 4 --out
build/signoff/eco_function -D base=build/route13``. The configuration takes the design's Verilog from the
changed copy, ``files.synth`` from its synthesis, and freezes the base's DEF: base layers, pins, pin order,
outline and placement, with no exception. The run shared the machine with the block's record run and trial
a's whole sign-off, and the kernel stopped it for memory after four checks had passed::

    PASS  equiv        6 of 6 items passed, 279 s
    PASS  rtl          6 of 6 items passed, 554 s
    PASS  frozen       5 of 5 items passed, 792 s
    PASS  lvs          7 of 7 items passed, 1157 s

The drc and slack checks then ran on their own (``--only drc,slack``, another folder). DRC passed on the same
156 windows as the block's runs (seed 0), with no marker in a judged rule and 141,526 stock markers; the
slack check lost a timing session to the memory limit there (shift at FF), and again in a run of slack alone on
three cores (func at TT). A third, on two cores, gave::

    PASS  slack        36 of 36 items passed, 3901 s
    SIGNOFF PARTIAL eco_function (not signed off): 1 passed; not run: ...

Setup at SS is +42.8 ps and hold at FF +7.5 ps in both modes, on the same paths and with the same figures as
the base's record run, so the patch moved no worst path. The six checks that the trial asks for, equiv, rtl,
frozen, drc, lvs and slack, each passed, though in three runs rather than one. The first run was stopped before its verdict, the
second ended ``SIGNOFF FAIL`` on the lost slack session, and the third ``SIGNOFF PARTIAL``, as any run with
``--only`` does.

Not checked
-----------

- Gate-level simulation did not run on the patched netlist. The bench ran on the changed RTL alone (``--only
  bench``, its own folder) and passed all 15 items with the sustained rate at 97%, so the enable's later rise
  after reset breaks none of its cases.
- Sign-off ran only the checks above: not power, IR drop, clocks, electrical, routing, antenna or structure.
  The last may list ``net151``, which the patch leaves without a load.
- The project's own checks (scan shift, four-state reset, clock tree) did not run on the patched layout. The
  patch touches no scan connection.
- The mapping rules for functions without a spare are proved on the library cells but were not used in a
  layout.
