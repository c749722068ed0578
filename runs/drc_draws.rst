DRC draws
=========

Sign-off's DRC runs the platform's KLayout deck on a fifth of the die's windows: the die is cut into 60 x 13
windows of a little under 10 um, and each run draws 156 of them, weighted to the windows with most wires. On
``route-10`` the drc check ran with four further draws besides the one of the whole sign-off run, each with
its own seed and output folder, on a copy of the ECO round's DEF, GDS and netlist (``-D layout=``), two at a time
on three cores each, beside the whole run at a lower priority::

    signoff run signoff/twister.toml --only drc --seed N -j 3 -D layout=build/r10copy --out build/signoff/drc_seedN

==============  ========  =========  =====================  ============================
Draw            Windows   Result     Stock markers, not     Time
                                     judged
==============  ========  =========  =====================  ============================
whole run       156       pass       134,582                2,928 s on 8 cores
seed 1          156       pass       132,060                5,098 s on 3 cores
seed 2          156       pass       131,209                5,036 s on 3 cores
seed 3          156       pass       130,738                5,620 s on 3 cores
seed 4          156       pass       129,195                5,536 s on 3 cores
==============  ========  =========  =====================  ============================

Every draw found no marker in a rule that stock blocks keep clean, so nothing had to be fixed. The stock
markers lie in the 13 or 14 rules that the sign-off command leaves unjudged for ASAP7.

Windows
-------

``scripts/drc_windows.py`` finds each drawn window from the window layouts that a run leaves in its drc
folder, by the middle of the extent of its vias, and writes ``drc_windows.csv``, which gives for each window of
the die whether each draw took it. It fails when a run's report is missing or does not show the drc check
passed, as it did on seed 1's folder before that run had ended. Together the five draws covered 407 of the 780
windows (52.2%), and 373 were never drawn. The map below has north at the top and gives, for each window, how
many draws took it, or a dot for none.

::

  ....................11121.......1111.....1..................
  .....12.121......1.13332.1...123422..............111.1......
  .....121....2.1....22122111122133....1.1..1.111.3..1111.1...
  ....2.1.11.1.1...1112231232233323324.132.1..232131..12......
  ....1.1..1........123.2113144114..31.1.4...242...1.1.1..1...
  ......3.2....1....1.243311433331.21221311..21...1...13..1.1.
  .......2.1.1......1213.413232412.1.3133221....11...1..1.....
  ......321.121....2331421221.21211222213341411.1..1.1...1....
  ........1.1...1..11221214443234.431.353211331.....221.......
  ....1......12.1.213.3.4433223422.212424113321....21233......
  ......221..3.12.23312424313232311222342213323.1.112.....1...
  ......211.1.....211122122432313211.3133211222..11.11........
  ....213211.11....21.51212332142.2.31312132123222..1..311..1.

The windows never drawn lie mostly at both ends, over the bank stacks and check stores (x below 117 um and
above 478 um, columns 0 to 11 and 48 to 59), where the SRAMs are black boxes with only their pins and the straps
over them, and along the outer edges of the lane fields, which hold few cells. The busy middle of the die was
drawn up to five times.

Not checked
-----------

373 windows were never drawn. They have the fewest wires, but a marker there would not have been seen. The
SRAMs have no layout, so the deck saw only their LEF pins.

Draws on ``route-12``
---------------------

On ``route-12``, release 1.1's layout, three further draws ran after the record and release runs, with
seeds of their own, at the same time on four cores each, on the main build folder's layout, which the release
checkout had rebuilt equal byte for byte::

    signoff run signoff/twister.toml --only drc --seed N -j 4 --out build/signoff/drc12_seedN

==============  ========  =========  =====================  ============================
Draw            Windows   Result     Stock markers, not     Time
                                     judged
==============  ========  =========  =====================  ============================
release run     156       pass       145,072                2,871 s on 8 cores
seed 5          156       pass       134,208                3,399 s on 4 cores
seed 6          156       pass       135,948                3,389 s on 4 cores
seed 7          156       pass       138,985                3,494 s on 4 cores
==============  ========  =========  =====================  ============================

No draw found a marker in a rule that stock blocks keep clean. ``scripts/drc_windows.py`` on the four folders
wrote ``drc_windows_1_1.csv``: together they drew 374 of the 780 windows (47.9%), and 406 were never drawn
on this layout. As on ``route-10``, the windows never drawn lie mostly over the bank stacks and check stores
at both ends and along the lane fields' outer edges::

  1.....................1142..4.2211...1...........1..........
  ..1...1.1...........11222111.12111.................1..1.....
  ......32...11.11..111222113.12211.1.......211.11..13..11....
  ......22..2.....1.11433422.22.2211..122..22111.122..1.......
  ....1.11..121...12.1121222221.23311.32211213...1........1...
  ..1...11...11.....22221131322313.1113212..1......2.111......
  .......111.2......121322123.2131..22322.1.......1..1.1......
  .......2...1...1.1.31233212.11121.432233121...1......2......
  ........1.1..1..211132322.2212121222233131......1.12.1......
  ......1..12.1.2.3.112124222313221.13224221.1......2..1......
  ...1.1..1.11..1112132324431.2.1..114433121..1.111...1.......
  ...1..2211.1......22.214232.311..12.2121.21111.21..111......
  ..1...1111......1112113143.22211..3.1.21.2.223111.2.12..1...

The 406 windows never drawn on ``route-12`` stay unchecked there.

Draws on ``route-13``
---------------------

On ``route-13``, release 1.2's layout, the record run and the release run drew the same 156 windows (seed 0),
and two further draws with seeds of their own ran on the copy of the layout in ``build/route13`` while the
release run went on::

    signoff run signoff/twister.toml --only drc --seed N -j CORES -D layout=build/route13 --out build/signoff/drc13_seedN

==============  ========  =========  =====================  ============================
Draw            Windows   Result     Stock markers, not     Time
                                     judged
==============  ========  =========  =====================  ============================
record run      156       pass       141,522                3,789 s on 6 cores
seed 8          156       pass       135,034                4,820 s on 3 cores
seed 9          156       pass       133,613                3,602 s on 4 cores
==============  ========  =========  =====================  ============================

No draw found a marker in a rule that stock blocks keep clean. ``scripts/drc_windows.py`` on the three folders
wrote ``drc_windows_1_2.csv``: together they drew 317 of the 780 windows (40.6%), and 463 were never drawn on
this layout. As on the earlier layouts, the windows never drawn lie mostly over the bank stacks and check
stores at both ends::

  ....................112.22.121.12.1.................1.......
  .....12.111...........11222.1.22...................11.......
  1.....31.1..1.21....12221.32121.111.......111......1...1....
  ....................322213..1112.11.1.1..2111...1...1.1.....
  ....1...11.........12111...2.122..211.21.2.2...1....11..1...
  ......2.....1.....123.312.2.22.3.2111111...1........1.......
  ..1......2.1......111111232..121.213.1.11.....1.1...12......
  .......1...11....212112.22.1..1..1132112.11........112...1..
  ........1........11322212112113..2.1.2312.1.....1112........
  ......1.....111.2.2.22212223222121222.11121..1.......2..1...
  ......111.11..1..11223222121112..1.22221.2.11..11.1.........
  ......1.2..1.....2112122131.322.11112121.2....111...........
  ...1..1.1...1..11132313.12.1.211.21..13...1121132.2..2..1...

The 463 windows never drawn on ``route-13`` stay unchecked there.
