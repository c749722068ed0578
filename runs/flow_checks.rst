Flow failure checks
===================

``make place`` has to stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
and an unconnected supply, and the floorplan and scan check has to fail on a bad layout. Each fault was made
once on a copy of the build folder of ``place-3`` (First placement), so that only the stages from the
changed one onwards ran again. Each run stopped where it should, with a non-zero exit.

=========================  ===============================================  ===================  ======================================================
Fault                      How it was made                                  Stage that stopped   What it said
=========================  ===============================================  ===================  ======================================================
Constraint matching        a copy of the functional constraints with        global placement     ``constraints: get_ports in_lost* matches nothing``
nothing                    ``in_lost*`` added to the input stream
Unconstrained endpoint     a copy without the output stream's delays        detailed placement   ``the constraints leave gaps``, with the 22 outputs
                                                                                                 that lack an output delay listed in its report
Illegal macro              ``STORE_GAP=-5``, so the west check store        macro placement      the router refused to place the store over bank 1
                           overlaps bank 1
Unconnected supply         the power stage without the macro grid's M4      detailed placement   the grid check found the ten SRAMs' VDD pins cut off
                           to M5 vias                                                            from the rest of the net
=========================  ===============================================  ===================  ======================================================

The global route stage has to stop short of detailed routing on a route that overflows the whole capacity
of a gcell layer or leaves setup under -5 ps. The stage ran twice on copies of the repaired database of
``route-5`` (First routed pass), with settings given on the command line, and each run stopped with a
non-zero exit and kept its route under the rejected name.

====================  ==========================================  =========================================================
Fault                 How it was made                             What it said
====================  ==========================================  =========================================================
Overflow              signals held to M2 to M4 by SIGNAL_LAYERS   39,486 tracks over the whole capacity, and setup at
                                                                  -161.6 ps as well
Setup on the routes   85% of every layer held back by the three   setup at -267.6 ps, with no gcell over its whole
                      ROUTE_ADJUST settings                       capacity
====================  ==========================================  =========================================================

For the floorplan and scan check, the upper macro of bank 1 was turned from MX to R0 and ``in_valid`` moved
to the east edge on M4, and ``scripts/check_floorplan.tcl`` then ran on that database. It exited with 1 and
these lines::

  FAIL macro_orientation      u_bank_1.u_sram_high.u_macro R0 at (65.410, 95.784)
  FAIL keep_out_cells         49 cells within 1.08 um of a macro
  FAIL keep_out_rows          82 rows within the halo
  FAIL pins                   {in_valid on other M4}
  FLOORPLAN CHECK FAILED: 4

The turned macro also moved up by its own height, which is why the keep-out items failed with it.

The constraint faults were given by overriding ``FLOW_SDC`` on the command line, the macro fault by a setting
on the command line, and the supply fault and the bad layout by scratch scripts in the build folder. None of
these inputs is kept in the repository.
