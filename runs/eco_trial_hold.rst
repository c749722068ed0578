Trial ECO a (hold)
==================

The metal-only ECO stage (``flow/eco_metal.tcl``, run by ``make eco``) wires a patch from ``eco/NAME`` into
the free spare cells of a routed base and routes again only the nets whose pins changed. Trial a ran it on
``route-13`` with a patch of one spare buffer against the worst hold path at FF, and judged the result with
the whole sign-off and a frozen base. It is recorded here and not released.

The base was ``route-13`` as ``make final views`` built it at commit c8063c6 (``eco.def`` SHA-256
f2ae5b628474a86e..., ``15_eco.odb`` fdfba3fe21ef14a8...), copied into ``build/route13`` so that later
builds of the main folder could not change it under the trial.

Path
----

On ``route-13`` the worst hold path at FF is no longer release 1.1's input to the ingress skid register but a
scan hop between two read registers of bank 0, both behind the bank's read clock gate, on the same leaf
buffer. Sign-off's slack check on the base (``--only slack``, its own folder) gave::

    Startpoint: u_bank_0.read_word[118]$_SDFF_PP0_
    Endpoint: u_bank_0.read_word[132]$_SDFF_PP0_
       0.0010    0.1359 ^ u_bank_0.read_word[118]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
       0.0226    0.1585 v u_bank_0.read_word[118]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
       0.0002    0.1587 v u_bank_0.read_word[132]$_SDFF_PP0_/SI (SDFHx3_ASAP7_75t_L)
                 0.0075   slack (MET)

The launch flop's QN runs straight into the capture flop's scan input, 23 ps after the clock, and the capture
clock comes 2 ps later with 8 ps of uncertainty. The scan input is timed in both modes, so the path is the
same in ``func`` and ``shift``. The next paths are bank 1's ``read_word[97]`` into ``read_word[83]`` (+7.8
ps) and ``in_type[1]`` into the ingress (+8.1 ps).

Patch and stage
---------------

``eco/hold/patch.v`` holds one ``BUFx2_ASAP7_75t_R`` whose input joins the net now on the scan input and whose
output drives that pin alone (``patch.pins``). ``make eco ECO_NAME=hold ECO_BASE=build/route13`` ran in about
six minutes on eight threads, the stage itself in 53 s, and the rest of the time went to the GDS, both modes'
reports and the views. The stage's report (``build/eco/hold/reports/eco_metal.txt``)::

    gate             spare                    function         x         y  target_x  target_y  distance
    hold_delay       spare_c02_r01_buf1       BUF         58.131    37.125    63.484    35.438     7.040

    Router's extraction
      before u_bank_0.read_word[132]$_SDFF_PP0_/SI: hold at fast 7.4 ps, setup at slow 842.2 ps
      after u_bank_0.read_word[132]$_SDFF_PP0_/SI: hold at fast 23.1 ps, setup at slow 807.9 ps

    router_violations 0
    wiring_faults 0
    cells_changed 0
    ECO nets rerouted: 3 of 95282 (1 new), 0 removed

The spare lies 7.0 um (Manhattan) from the mean place of the pins that its nets reach. The three nets are the
launch flop's QN (6.55 um of wire before, 11.81 after), the new net from the buffer to the scan input (5.37
um) and the cluster's tie net, which lost the buffer's input (6.65 to 6.23 um), from
``scripts/def_net_lengths.py`` on both DEFs. The DEF differs from the base's in those three nets only.

The LEF abstract, the pin order, both modes' constraints and the SS model came out equal byte for byte to
``route-13``'s committed views. The FF and TT models moved: the buffer adds load to the launch flop's QN,
and an internal register path that sets the models' minimum period lengthened by 1.7 fs (626.72809 to
626.72980 ps at FF). Those two models are committed in ``eco/hold/views`` from the ECO's build, and the
trial's configuration compares them there.

Sign-off
--------

``signoff run signoff/eco_hold.toml -j 5 --record -D base=build/route13`` ran the whole sign-off on the ECO's
layout, with ``[frozen]`` on the base's DEF keeping ports, clock tree, logic, placement, base layers, pins, pin
order and outline. It ran in a second checkout of the same commit beside the locked limits, so that the lock
check compared, and ``--record`` wrote the trial's own rows (``eco_hold``) into ``runs/signoff.csv``; the
block's rows stay those of ``route-13``.

The run took 9,457 s on five cores, beside the block's record run, and ended::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       8 of 8 items passed, 1228 s
    PASS  slack        36 of 36 items passed, 5863 s
    PASS  routing      6 of 6 items passed, 9457 s
    SIGNOFF PASS eco_hold: 30 passed; not applicable: antenna, levels, faults, record

(5 of the 30 passed lines; the others are the same checks as the block's record run.) The frozen check
reported no change in ports, clock tree, logic, placement, base layers, pins, pin order or outline, and the
figures ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 3.
The rebuilt check found the abstract, pin order, constraints and SS model equal to ``views/`` and the FF and
TT models equal to ``eco/hold/views``. The record check wrote the trial's 14 figures and compared none, as a
run with ``--record`` does.

Figures
-------

Hold and setup on the path come from OpenSTA on sign-off's extraction at FF of each layout (its
``parasitics/FF.spef``), the routed netlist and the functional constraints, a session of FF alone; on the base
it gave the same +7.51 ps as sign-off's slack check. The other figures are sign-off's.

=======================================  ==================  ==================
Figure                                   ``route-13``        ECO hold
=======================================  ==================  ==================
Hold at FF on the path, func and shift   +7.5 ps             +23.0 ps
Worst hold at FF, func and shift         +7.5 ps             +7.8 ps (bank 1's
                                                             ``read_word[97]``
                                                             to ``[83]``)
Setup at SS on the path                  +842.2 ps (router)  +807.9 ps (router)
Worst setup at SS, func                  +42.8 ps            +42.8 ps
Power on the workload, TT                120.98 mW           120.98 mW
Wire length                              1,780,720 um        1,780,731 um
Cells added, removed, resized, moved                         0, 0, 0, 0
Nets rerouted                                                3
=======================================  ==================  ==================

The buffer moved the path from the block's worst to +23.0 ps, and the block's worst hold at FF is now the
next path, bank 1's scan hop at +7.8 ps, which a second spare buffer would mend in the same way.

The stage also stopped once on a bad patch. ``tests/eco/missing_pin`` names a pin ``DATA`` that the scan
flop does not have, and ``make eco ECO_NAME=missing_pin ECO_PATCH=tests/eco/missing_pin
ECO_BASE=build/route13`` exited 2 before it touched the layout, with no database or DEF written::

    Error: eco_metal.tcl, 111 ECO: patch.pins names u_ingress.u_skid.skid_data\[13\]$_SDFFE_PP0P_/DATA, and
    u_ingress.u_skid.skid_data\[13\]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R) has no such pin

Not checked
-----------

- The project's own checks (scan shift, four-state reset, clock tree and the rest) did not run on the ECO's
  layout. The buffer sits on scan chain 0, so the shift through it rests on sign-off's
  timing of the shift mode alone.
- The stage's cure for a pin without an access point (taking up the wires of the net that the router names
  and routing again) was not needed here, so it has not been exercised.
- The stage does not hold other nets' wires. It counts, from the DEF, every net that the router changed,
  and here there was none beyond the three.
