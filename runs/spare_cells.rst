===========
Spare cells
===========

``route-13`` is ``route-12`` with spare cells for metal-only changes. The RTL,
the constraints and every stage up to global placement are those of
``route-12``, so the two layouts share the synthesized netlist, the scan swap
and the global placement. The spare stage (``flow/spares.tcl``) runs after
the scan stitch and makes one cluster of 12 gates, a scan flop and a tie cell
in each tile of a 23 x 5 grid over the core that has free rows. The
specification's section *Spare cells* gives the mix and the rules. Five
builds led to it, each from the spare stage on.

Builds
======

===  ===================================  ========  ==========  ====================================
run  clusters                             reach     setup, GR   result
===  ===================================  ========  ==========  ====================================
1    69, tiles with registers at global   23.2 um   passed      stopped at the ECO round: a bank
     placement, at the tile centre                              register lay 23.2 um from a cluster
2    96, every tile with free rows        not       -6.9 ps     stopped at global route, under the
                                          reached               -5 ps gate
3    96, least crowded point within       22.2 um   +43.3 ps    stopped at the ECO round, over the
     6 um of the centre, 28 um pitch                            20 um reach then set
4    99, as 3 within 4.32 um, 26 um       20.3 um   +48.4 ps    routed, but the spare flops' clock
     pitch, 22 um reach                                         pins were left unconnected
5    99, as 4 with the clock pins tied    20.4 um   +26.1 ps    ``route-13``
===  ===================================  ========  ==========  ====================================

* Run 1 placed clusters only where registers stood after global placement.
  Legalizing and repair then moved bank 0's read registers into the channel
  between its macros, into a tile without a cluster
  (``u_bank_0.read_word[83]`` at 62.9, 14.3 um). The stage now fills every
  tile that has free rows, since registers still move after it.
* In run 2 the worst path at global route ran from
  ``u_reset.reset_east_channel`` east to a gate in channel chB and back
  118 um west to ``u_bank_3.read_word[53]``, through a BUFx2 with 230 ps of
  slew. The clusters of run 2 stood at the tile centres, in the densest rows
  of the lane fields. From run 3 on each cluster takes the point with the
  least placed cell area near its centre (bins of 2.16 um), to push as little
  logic aside as it can, and the path met timing.
* A cluster away from its tile's centre can leave a register beyond half the
  tile's diagonal. Run 3's farthest register was 22.2 um away
  (``u_bank_2.macro_data[58]``, 431.8, 2.8 um). A pitch of 26 um and a
  search of 4.32 um bound the distance at 17.4 + 4.32 = 21.8 um before
  legalizing, and the flow now stops above 22 um.
* Sign-off's structure check found 99 undriven pins in run 4, one clock pin on
  each spare flop. The stage had tied only the pins of signal type, so the
  flops' clock pins, of clock type, were left open. Run 5 ties every input
  that is not a supply. The spare report now checks the clock pins too.

Result
======

From ``build/twister/reports/spares.rpt`` of run 5::

    spare_c10_r02    tie    TIELOx1_ASAP7_75t_R      266.652   63.450
    spare_c10_r02    inv0   INVx2_ASAP7_75t_R        266.814   63.450
    spare_c10_r02    inv1   INVx2_ASAP7_75t_R        267.030   63.450
    ...
    SPARES 99 clusters, 1386 cells, 154.446 um2; 28820 registers within 20.4 um of a cluster
    (farthest u_datapath.group\[2\].u_group.records_old\[52\]$_DFF_P_ at 181.5 26.1)

The flow's own reports on ``route-12`` and ``route-13`` (router's extraction,
``make final``):

==========================  =============  =============
figure                      ``route-12``   ``route-13``
==========================  =============  =============
setup at SS, global route   +16.7 ps       +26.1 ps
setup at SS, routed         +40.3 ps       +33.2 ps
hold at FF, routed          +7.7 ps        +7.4 ps
insertion at SS             233.0-260.4    224.4-253.0
skew at SS                  27.4 ps        28.6 ps
clock slew at TT            38.0 ps        37.1 ps
==========================  =============  =============

The project's own checks on ``route-13``: the scan check passed with
28,820 flops on eight chains and 99 spare flops apart, the clock check gave
insertion 219.2 to 246.1 ps and skew 26.8 ps with 99 spare flops tied off,
utilization 47.16% (``route-12``: 47.02%) and SLVT 3.96% of 92,900 cells.
The LEF abstract and the pin table came out equal byte for byte to
``route-12``'s.

The scan check was also run on a copy of ``route-13``'s netlist with
``spare_c00_r04_flop`` put into a chain ahead of an ingress flop. It failed
with ``1 spare flops lie on a chain, first spare_c00_r04_flop``.
The clock check was run once on a copy of ``route-13``'s DEF in which
``spare_c00_r04_flop``'s clock pin had been taken off its tie net. It failed
with ``FAIL clock_tree: spare flop spare_c00_r04_flop has its clock off its
tie net``.

Sign-off's figures for ``route-13`` stand in the run record *Release 1.2*.
