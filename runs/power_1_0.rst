Power of release 1.0
====================

Release 1.0 (``route-10`` at 2f46bb9) reads 143.5 mW at TT in sign-off's power check. The check runs the
testbench's workload test on the routed netlist for the whole run, reset and the closing 400-cycle drain
included: 17,260 ns, or 18,343 cycles of 941 ps (``workload_ns`` of sign-off's report). This record splits that
figure by group, by unit and by register group, sets the project's own power run beside it, and gives the power
of an idle block and the load rates of the registers.

What the figure holds
---------------------

========================================================  ========
Part                                                      mW
========================================================  ========
Standard cells on the workload's activity, Liberty at TT     76.0
Ten SRAMs on their Liberty models, same activity              35.4
Added for the SRAMs: 3 mW per 64x256, 4 mW per 256x128        32.0
Total                                                        143.5
========================================================  ========

The last row is not simulated. It is the flat figure that the specification gives for IR analysis, which the
locked limits add to each SRAM instance beside its own Liberty figure. So 111.5 mW of the 143.5 mW comes from
the workload and 32.0 mW is a fixed allowance. The SRAMs have typical-only models, and their part is an estimate.

Of the SRAMs' 35.4 mW on Liberty, 28.7 mW is clock-pin power. The kit's model charges 1.345 pJ on each clock
edge whether ``ce_in`` is high or not, and all ten SRAM clocks run free, so the SRAMs cost 28.7 mW whenever the
clock runs (see Idle). Read data switching is 5.4 mW and leakage 1.3 mW.

By group
--------

``scripts/power_breakdown.py`` on sign-off's instance table of the release checkout
(``build/signoff/twister/power/instances.tsv``), with the routed netlist of the same checkout. The table gives
one figure per instance, so a register's clock pin cannot be told from its data there. The split of the
registers comes from the project's own run below, which holds the data pins still and reports the clock pins
alone, on the same netlist and workload; for sign-off's table it is an estimate.

==================================  ======  ========  =========  =======  =======  =====
Group                               Cells   Internal  Switching  Leakage  Total    Share
==================================  ======  ========  =========  =======  =======  =====
Clock tree buffers                     730     5.100      9.030    0.034   14.163   9.9%
Clock gates                            356     0.596      0.579    0.013    1.187   0.8%
Registers, clock pins               28,820    25.878          0        0   25.878  18.0%
Registers, data and internal        28,820     9.363      4.831    0.013   14.207   9.9%
Inverters on register outputs       17,366     0.441      2.858    0.003    3.302   2.3%
Combinational logic                 42,709     3.353      4.980    0.020    8.353   5.8%
Hold buffers                         1,483     0.212      0.111    0.000    0.323   0.2%
Repair buffers                      10,309     1.052      7.561    0.022    8.636   6.0%
SRAMs, Liberty                          10    28.700      5.429    1.289   35.418  24.7%
SRAMs, added IR figures                 10                                 32.000  22.3%
Total                                                                     143.466
==================================  ======  ========  =========  =======  =======  =====

Figures are in mW. Leakage is 1.39 mW in all, 1.29 mW of it in the SRAMs.

- The clock is most of the power. The tree, the gates and the registers' clock pins take 41.2 mW, 54% of the
  standard cells' 76.0 mW, and with the SRAMs' clock pins 69.9 mW of the 111.5 mW simulated.
- The clock tree's part is mostly switching of its own wires and of the clock pins it drives, which OpenSTA
  books to the driving buffer. The registers' clock-pin row is the internal power of the pins alone.
- Inverters on register outputs are the inverters behind the kit's scan flop, which has only QN.
- Repair buffers are the buffers and inverters that the flow's repair added (``rebuffer``, ``load_slew``,
  ``input``, ``output``, ``clkgate_enable``). Their 7.6 mW of switching is mostly the long wires they drive,
  among them the SRAM read data.
- The groups follow from the netlist: the clock tree is every buffer and inverter reached from ``clk`` through
  buffers, inverters and clock gates, and hold buffers are the ``hold`` cells of the flow.

By unit
-------

Standard cells by unit, from the same table. Registers and SRAMs belong to the unit of their name. A clock gate
or tree buffer belongs to the unit of every register it clocks, or to the shared clock root when it clocks more
than one unit. Other logic belongs to the unit of the nearest register, SRAM, clock gate or output port that it
feeds. The v2c stores are the ``v2c_delay`` registers of each lane and the logic that feeds them.

===========================  =======  =========  =========
Unit                           Cells  Cells, mW  SRAMs, mW
===========================  =======  =========  =========
Lane group 0                   2,744      1.668
Lane group 0, v2c store        1,821      1.808
Lane group 1                   2,714      1.602
Lane group 1, v2c store        1,841      1.842
Lane group 2                   2,770      1.651
Lane group 2, v2c store        1,799      1.799
Lane group 3                   2,674      1.687
Lane group 3, v2c store        1,756      1.779
Lane group 4                   2,703      1.588
Lane group 4, v2c store        1,737      1.843
Lane group 5                   2,910      1.756
Lane group 5, v2c store        1,829      1.805
Lane group 6                   2,729      1.586
Lane group 6, v2c store        1,770      1.907
Lane group 7                   2,754      1.659
Lane group 7, v2c store        1,762      1.829
Lane group 8                   3,128      1.918
Lane group 8, v2c store        2,029      2.146
Read rotator                   4,231      3.585
Write rotator                  3,925      3.947
Bank 0                         4,726      4.306      7.235
Bank 1                         3,801      3.385      7.093
Bank 2                         5,624      4.063      7.495
Bank 3                         4,031      3.316      7.354
Check store                    5,254      2.159      6.240
Scheduler                     15,440      6.481
Ingress                        7,443      3.185
Egress                         4,167      2.734
Reset                             21      0.016
Datapath, shared registers     1,441      1.975
Clock root, shared               191      5.023
Scan ports                         8      0.000
Total                        101,773     76.049     35.418
===========================  =======  =========  =========

The nine lane groups take 31.9 mW, 16.8 mW of it in the v2c stores. Lane group 8 has eight lanes and the others
seven. The added IR figures (32.0 mW) stay apart from every unit.

By register group
-----------------

The largest register groups, with indices collapsed, from sign-off's table (total) and the own run (clock pin).
The breakdown lists the largest 40 of the 371 groups, and more with ``--groups``.

===============================================================  =====  ======  =========
Register group                                                   Bits   Total   Clock pin
===============================================================  =====  ======  =========
``u_datapath.group[*].u_group.lane[*].u_lane.v2c_delay[*][*]``   6,720  13.553      7.521
``u_datapath.returned[*]``                                         448   1.239      0.502
``u_datapath.u_rotate_read.word_out[*]``                           448   1.184      0.502
``u_datapath.group[*].u_group.lane[*].u_lane.result_signs[*]``     960   1.156      1.082
``u_datapath.group[*].u_group.lane[*].u_lane.posterior_new[*]``    448   1.130      0.501
``u_datapath.group[*].u_group.distributed[*]``                     448   1.098      0.510
``u_datapath.u_rotate_write.word_out[*]``                          448   1.066      0.502
``u_datapath.u_rotate_write.half_word[*]``                         448   1.006      0.502
``u_ingress.shadow_config[*]``                                     552   0.709      0.709
``u_scheduler.chain[*].u_chain.working_config[*]``                 552   0.708      0.708
``u_scheduler.ingress_word[*]``                                    448   0.560      0.524
``u_bank_1.read_word[*]`` (banks 0, 2, 3 alike)                    448   0.538      0.264
===============================================================  =====  ======  =========

The project's own power run
---------------------------

``make power-workload`` and ``make power-idle`` run the flow below on a netlist; ``POWER_NETLIST``,
``POWER_SPEF`` and ``POWER_DEF`` choose it, and ``make power-placed`` takes the placed one.

- ``scripts/power_sim.py`` compiles the netlist in Verilator with the kit's cell models (made functional as for
  the scan check) and the project's SRAM models, and runs the locked testbench's workload test inside
  ``tb/twister_trace.sv``, a wrapper that opens a SAIF trace of the netlist's nets. The testbench is not edited.
  For idle it runs ``tb/twister_idle_tb.sv``. It then writes each net's activity onto every pin of the net.
  A run on a netlist that it has built before reuses the build.
- ``scripts/power_report.py`` runs ``scripts/power.tcl`` in OpenSTA: TT Liberty of all three flavours, the
  functional constraints, the flow's extraction when a SPEF is given (or wires estimated from a placed DEF in
  OpenROAD), the activity, ``report_power``, and the instance table. It then holds every register pin but the
  clock at its simulated duty with no transitions and writes the registers' table again, which gives the
  clock-pin row above. It fails when under 95% of the pins have simulated activity, when a driver with loads
  has no parasitics, or when the report took another activity than the simulation's at any pin.
- ``scripts/power_breakdown.py`` prints the groups, units and register groups, with the added IR figures apart.
  It fails on a missing file, a missing column, a line it cannot read, a table that does not match the netlist,
  and totals that do not add up. It was seen to fail on a table without ``total_w`` (``has no column total_w``),
  on a line of four fields (``line 1001 has 4 fields, not 6``) and on 140.0 mW given as the expected total of
  sign-off's table (``gives 143.466 mW, not 140.000 mW``), each with exit code 1.

Two things in OpenSTA would have lost simulated activity, and the run works around both.

- OpenSTA takes an SRAM output with a clock-edge arc for a register output and works out its activity itself,
  and for an SRAM it finds none, so the read data counted nothing (5.7 mW). The power run reads copies of the
  two SRAM models, written into its build folder, without the read-data timing groups.
- OpenSTA cuts a net's activity to what the net's slew allows. On the placed block, where one clock gate drives
  up to 1,946 clock pins with no tree, the slew ran to 4.2 ns and the lane groups' gated clocks kept a sixth of
  their edges, which took the registers' clock pins from 25.9 to 14.6 mW. A placed run now gives every pin of
  the clock nets the 26 ps slew of a built tree (the mean at the register clock pins of ``route-10`` at TT,
  26.2 ps) before the activity is first worked out. The check of every pin's activity against the simulation
  (all 410,847 pins of the routed run agree within 0.1%) was seen to fail on a table with one clock pin cut to
  the placed run's figure.

Wall time on the 15 shared cores, with four threads per run:

==============================================  ============================
Step                                            Wall time
==============================================  ============================
Netlist compile in Verilator                    12 to 13 min (694 to 779 s)
Workload run, 18,343 cycles                     1 min 43 s to 2 min 11 s
Idle run, 4,224 cycles                          5 s
OpenSTA on the routed block with its SPEF       6 min 39 s to 7 min 36 s
OpenROAD on the placed block with its DEF       7 min 35 s
Breakdown                                       25 s
``make power-workload``, netlist built before   9 min 30 s to 10 min 2 s
``make power-idle``, netlist built before       7 min 4 s to 9 min 14 s
``make power-placed``, netlist built before     9 min 34 s
``make power-placed`` on a new netlist          about 22 min
==============================================  ============================

Results of the own run on release 1.0, from the release checkout (netlist ``eco.v`` and the flow's
``final_func.spef``):

=====================================  ==========  ==========  =========
Group (mW)                             Own, flow   Own, sign-  Sign-off
                                       extraction  off's TT
=====================================  ==========  ==========  =========
Clock tree buffers                       14.461      14.164     14.163
Clock gates                               1.205       1.188      1.187
Registers                                40.384      40.094     40.085
Inverters on register outputs             3.453       3.309      3.302
Combinational logic                       8.627       8.401      8.353
Hold buffers                              0.326       0.324      0.323
Repair buffers                            9.036       8.716      8.636
SRAMs, Liberty                           35.654      35.428     35.418
Liberty total                           113.145     111.623    111.466
With the added IR figures               145.145     143.623    143.466
=====================================  ==========  ==========  =========

The own run reads 145.1 mW, 1.7 mW (1.2%) above sign-off's 143.5 mW. Almost all of it is the extraction. Run
again on the same activity with sign-off's own TT extraction (``build/signoff/twister/parasitics/TT.spef`` of the
release checkout, parasitics only), it reads 143.6 mW, 0.16 mW above sign-off, and internal power agrees within
0.11 mW. The flow's extraction gives 4.3% more switching power (36.96 mW against 35.43 mW), spread over every
group that drives wires. The remaining 0.16 mW sits mostly at the SRAMs' read data and the inverters it drives.
The SRAM models make the read data unknown after an idle or write cycle; the own run's simulator turns it to 0,
and sign-off's simulation of the same workload settles it its own way. Both runs simulate the same netlist on
the same testbench test, so the activity otherwise agrees.

Idle
----

``make power-idle`` runs ``tb/twister_idle_tb.sv``: the clock at 941 ps, reset for 24 cycles and released,
``in_valid`` and every other input low, ``out_ready`` high and ``scan_en`` 0. The bench checks that the decoder
sends the two beats of the reset status packet and nothing else and that ``in_ready`` is high, and traces the
4,000 cycles that follow 200 settling cycles.

=====================================  =========  ========
Part (mW)                              Workload   Idle
=====================================  =========  ========
Clock tree buffers                       14.461     6.146
Clock gates                               1.205     0.348
Registers, clock pins                    25.878    10.063
Registers, data and internal             14.506     0.032
Other standard cells                     21.442     0.085
SRAMs, Liberty                           35.654    29.876
Liberty total                           113.145    46.550
With the added IR figures               145.145    78.550
=====================================  =========  ========

An idle block takes 46.6 mW on Liberty, or 78.6 mW with the added IR figures. Of the standard cells' 16.7 mW,
16.2 mW is the free-running clock: the 234 tree buffers above the clock gates (6.1 mW) and the clock pins of the
7,825 registers that no gate covers (10.1 mW). The SRAMs take 29.9 mW, their free-running clock pins and leakage.

The clock gates stop the 20,995 registers behind them (0.02 mW at idle) and their 496 tree buffers (0.04 mW).
On the workload those registers' clock pins take 16.3 mW and their tree 8.4 mW, clocked in 65.5% of cycles on
average. Scaled to an edge in every cycle, register by register and buffer by buffer, they would take 24.8 mW and
10.7 mW, so the gates save about 35 mW when a carrier idles, less their own 0.35 mW. The same scaling is an
estimate: it takes the energy of a clock edge as independent of how often it comes.

Load rates
----------

For each register bit, the share of the 18,343 workload cycles in which its output changes and the share in
which its clock pin has a rising edge, averaged over the group. They come from the own workload run's netlist
simulation, which counts the toggles of every register's QN and CLK pins; a zero-delay simulation has no
glitches, so a change of QN is exactly an edge at which D differed from Q. The busiest column is the group's
busiest bit, a lower bound for the share of cycles in which the word as a whole changes. Shares of whole words
were not measured.

===============================================================  =====  ======  =======  =======
Register group                                                   Bits   Loads   Clocked  Busiest
===============================================================  =====  ======  =======  =======
``u_datapath.group[*].u_group.lane[*].u_lane.v2c_delay[*][*]``   6,720  46.1%    95.8%    48.2%
``u_datapath.returned[*]``                                         448  46.1%    96.0%    48.1%
``u_datapath.u_rotate_read.word_out[*]``                           448  46.1%    96.0%    48.2%
``u_datapath.group[*].u_group.lane[*].u_lane.result_signs[*]``     960   3.1%    95.8%     3.6%
``u_datapath.group[*].u_group.lane[*].u_lane.posterior_new[*]``    448  46.1%    95.8%    48.1%
``u_datapath.group[*].u_group.distributed[*]``                     448  46.0%    95.8%    48.1%
``u_datapath.u_rotate_write.word_out[*]``                          448  46.3%    96.0%    50.0%
``u_datapath.u_rotate_write.half_word[*]``                         448  46.2%    96.0%    48.3%
``u_ingress.shadow_config[*]``                                     552   0.0%   100.0%     0.0%
``u_scheduler.chain[*].u_chain.working_config[*]``                 552   0.0%   100.0%     0.0%
``u_scheduler.ingress_word[*]``                                    448   2.6%   100.0%     2.8%
``u_bank_1.read_word[*]``                                          448  23.6%    47.1%    26.1%
``u_datapath.group[*].u_group.lane[*].u_lane.old_term[*]``         256  23.3%    95.8%    34.9%
``u_ingress.assembly[*]``                                          320   4.7%   100.0%     5.9%
``u_datapath.u_check_store.macro_data[*][*]``                      256  16.9%   100.0%    19.7%
``u_ingress.tail_llr[*]``                                          320   0.0%   100.0%     0.0%
``u_ingress.word_llr[*]``                                          320   2.6%   100.0%     2.8%
``u_egress.send_bits[*]``                                          272   5.2%   100.0%    10.8%
``u_scheduler.chain[*].u_chain.page_table[*]``                     288   0.0%   100.0%     0.0%
``u_bank_3.macro_data[*]``                                         448  12.1%    24.2%    13.1%
``u_datapath.group[*].u_group.lane[*].u_lane.index[*]``            256   3.6%    95.8%     5.6%
``u_datapath.group[*].u_group.lane[*].u_lane.result_index[*]``     256   2.3%    95.8%     2.9%
``u_bank_2.writeback_hold[*]``                                     448  11.4%    22.9%    12.9%
``u_egress.decided[*]``                                            256   0.5%   100.0%     0.6%
``u_scheduler.delay_address[*]``                                   150  42.5%   100.0%    50.8%
``u_datapath.shift_delay[*][*]``                                   120  48.7%    96.0%    54.9%
``u_egress.u_descriptor_queue.entry[*][*]``                        208   0.3%   100.0%     2.1%
``u_datapath.group[*].u_group.lane[*].u_lane.minimum1[*]``         192   4.8%    95.8%     5.6%
``u_scheduler.u_retire_queue.entry_index[*]``                      192   0.0%   100.0%     0.1%
===============================================================  =====  ======  =======  =======

- The lane pipeline (v2c stores, distribution and result registers) and the rotators are clocked in 96% of
  cycles and change 46% of their bits in each, which is about what random data gives. Their clock pins are
  mostly well spent.
- The lanes' running-minimum and result registers (``minimum1``, ``index``, ``result_signs``, ``result_index``
  and the like) sit on the lane group's clock, clocked in 96% of cycles, and change in 2 to 5%.
- The configuration copies, the page tables, the ingress words and most of egress are on the free-running clock
  and change in under 5% of cycles. Together the 7,825 registers on the free-running clock take 9.6 mW of
  clock-pin power on the workload and 10.1 mW at idle.
- Bank registers are clocked in 23 to 47% of cycles and change in about half of those.

Commands and runs
-----------------

All on release 1.0, run on 2026-12-20 and 21. RELEASE below is the release checkout of the record Release 1.0,
whose build folder holds ``route-10`` as built at cd610c8, equal byte for byte to the main build of 2f46bb9.

- Sign-off's groups, units and register groups:
  ``python3 scripts/power_breakdown.py RELEASE/build/signoff/twister/power/instances.tsv --netlist
  RELEASE/build/twister/eco.v --clock-pins build/power/eco/workload/power/clock_pins.tsv --expect-total-mw
  143.466``, where 143.466 mW is ``power_mw`` of sign-off's report.
- Own workload and idle runs: ``make power-workload BUILD_DIR=RELEASE/build/twister`` and ``make power-idle
  BUILD_DIR=RELEASE/build/twister``, which take ``eco.v`` and ``final_func.spef``.
- Same activity on sign-off's extraction: ``scripts/power_report.py`` with ``--spef
  RELEASE/build/signoff/twister/parasitics/TT.spef``, then the breakdown.
- Placed: ``make power-placed BUILD_DIR=RELEASE/build/twister``.

Placement
---------

``make power-placed`` on the placed netlist of the same layout (``placed.v``, wires estimated from
``placed.def``, the clock ideal with the tree's 26 ps slew) reads 94.4 mW on Liberty, 126.4 mW with the added
figures. The registers' clock pins come out at 25.9 mW as on the routed block. The units come out 4% (write
rotator) to 25% (banks) below their routed figures, because the placed block lacks the tree (14.5 mW routed, of
which only the clock gates' 3.4 mW of switching into their unbuffered nets is seen here), the hold buffers, 1,780
repair buffers and the routed wires (the SRAM read data switch 3.8 mW against 5.7 mW). The figure
serves to compare one RTL change with another at placement; it lies about 19 mW below the routed block.

Not checked and weaknesses
--------------------------

- The SRAMs have typical-only models. Their clock-pin energy does not depend on ``ce_in`` in the kit's model,
  which a real memory's might, so the SRAMs' 28.7 mW and the idle figure rest on that model.
- The register split is exact for the own run and an estimate for sign-off's table. The data pins are held at
  their duty rounded to a hundredth, which leaves 810 registers with a clock-pin figure up to 1.8 nW above
  their whole figure.
- The idle saving of the clock gates is scaled from the workload, not simulated without gates.
- Load rates are per bit; shares of whole words were not measured.
- Glitches are not counted, as in sign-off: the simulation has no delays.
- Only the workload, idle and the placed workload ran. No other bench test was run for power.
