Mutant answers
==============

Sign-off's mutant checks on commit 44b1283, whose RTL main still holds, left survivors 2, 15, 29, 90 and
96 in their own draw, and 91, 99, 106 and 110 in the draw with ``--seed 2`` (run record *Function checks*).
Survivor 6 of release 1.0's draw with ``--seed 1`` was open too (run record *Mutant survivors*). Each rested
on reasoning by hand, and 106 and 110 on ``make directed`` run on copies made by hand. This record answers
each with a bench run that catches it on a copy made by script, with a proof, or with the reason it stays
open.

Every survivor is now a patch in ``tests/mutants``, written from the description in sign-off's report.
``scripts/mutant_copy.py`` applies a patch to a copy of ``rtl/`` in the build folder and fails if the patch
does not apply or changes nothing, so no mutated RTL is committed. Where the draw changed one lane group or
chain, the patch puts the change behind that instance's index.

Results
-------

Each run took the RTL of commit 44b1283, which main still holds. The proofs ran the equivalence checker with
one thread, which kept about two cores busy.

========  ==================================================  =================================  =======================  ======================
survivor  mutation                                            answer                             result                   run
========  ==================================================  =================================  =======================  ======================
2         bit 2 of ``position_chain`` inverted on its hold    proof, datapath, banks and egress  undecided after 2400 s   proof ``first_02``
          path                                                left out
15        west check store macro's chip enable stuck at 1     none                               open                     none
29        west ``write_last`` inverted where it clears a      proof, lane groups, rotators,      undecided after 2400 s   proof ``first_29``
          pending bit                                         banks, ingress and egress left
                                                              out
90        ``output_free`` stuck at 1 in ``send_position``     proof, datapath, banks and         undecided after 900 s    proof ``first_90``
                                                              ingress left out
96        group 2's ``valid_e2`` loses its reset              proof, whole design                undecided after 1200 s   proof ``first_96``
91        group 8's ``busy`` decrements from ``busy`` with    proof, whole design                undecided after 1200 s   proof ``seed2_91``
          bit 1 set
99        bit 3 of group 0's ``busy`` stuck at 1              proof, whole design                undecided after 1200 s   proof ``seed2_99``
106       chain 2's position counter gate takes               malformed case, six passes         caught, ``BENCH FAIL``   ``make mutant-cases``
          ``start_select`` inverted
110       chain 5's ``row_low`` bit 0 stuck at 1 at a skip    restart case, six passes           caught, ``BENCH FAIL``   ``make mutant-cases``
6 (1.0)   ``choose_error`` no longer clears ``prefer_error``  none, the ports show it            open                     control
                                                                                                                          ``release10_seed1_06``
========  ==================================================  =================================  =======================  ======================

A proof NAME runs as ``make mutant-proof-NAME`` and a control as ``make mutant-control-NAME``, each in
``build/mutants/proof_NAME``.

Bench runs
----------

``make mutant-cases`` builds the bench with the bench checks on the copies of 106 and 110 and runs the
directed case that ``make directed`` runs in six passes. It fails unless each copy ends in ``BENCH FAIL``.
Continuous integration now runs it after the directed runs, in about 80 seconds.

::

    mutant seed2_106: BENCH FAIL error status beat 17 is data 011c chain 2 type 1 last 1, expected data 0002 chain 2 type 1 last 1
    mutant seed2_110: BENCH FAIL chain 5 beat 190 is data 0018 chain 5 type 1 last 0, expected data 0000 chain 5 type 1 last 0

``make directed`` passed all seven runs on the RTL in the same working copy. With the case of 106 set to
``+test=single``, which the copy passes, the target printed ``mutant seed2_106 is not caught`` and failed.

Proofs
------

``make mutant-proof-NAME`` synthesizes the copy and checks it against the RTL from a reset of four cycles on
``rst_n``. The reset stays a free input after that, the scan enable is held low, and registers are free,
since the mutated register holds other values than the RTL's. No bound is given, so only a full proof
passes. A proof may leave whole modules out as black boxes in both designs, which keeps it small. Their
inputs are then compared at the box pins, which asks more than the ports do. The lane group mutants change
when a group's clock gate opens, so their proofs read the kit's clock gates as enables and leave nothing out.
``make mutant-control-NAME`` runs the same job on a copy that the bench catches and passes only if the
checker finds the copy different.

Every proof ended undecided (exit 2), and undecided is not a pass. In the one quoted when this record was first
written, the search for a relation between the two designs' registers used up its share of the budget at
1,683 s and found none. The proof of 99 ran out
of its wall-clock budget. In the others the checker pairs the mutated register with the RTL's, finds their
next values apart, and then finds no run in which the difference reaches a compared point (for 29, runs made
the mutated cell differ, but no register took the difference). That
agrees with the reasoning, but it is no proof. The reasoning rests on conditions, not on equalities between
registers: for 2, that ``position_chain`` and the free list's ``owner_chain`` are equal whenever
``position_start`` or ``owner_write`` is about to read them; for 29, that ``write_due`` holds every staging
read while the pending bits differ; for 90, that the egress is ready whenever a descriptor is offered. The
checker did not find such a relation within these budgets. An earlier run of 2 on the whole design, with
nothing left out and a job of the same form, ended the same way after 1200 s.

The control copy of 106 was found different in 57 s, build included, at the input of chain 2's counter gate,
so the check fails on a copy that is really different.

Open
----

* **15** has no proof run. The change is at a pin of the SRAM macro, which the checker compares as a box,
  so the copy differs at that pin by construction. A proof would need the memory as logic, and its contents
  do differ after a reset cuts a write sequence, until the new traffic writes that slot again. It keeps the
  reasoning of run record *Mutant survivors*.
* **2, 29, 90, 91, 96 and 99** keep the reasoning of run record *Function checks*, since their proofs ended
  undecided.
* **6** of release 1.0's draw changes the order of error packets among the others, which the ports show
  and the interface leaves free (run record *Mutant survivors*). The checker found its copy different in
  23 s, first at the egress's room count to the scheduler, a box pin of that run. No bench case written from
  the interface can catch it and no proof can hold, so it stays open until the interface states the
  alternation.

``make mutant-proofs`` runs the six proofs and the control of 106. It fails while any proof is undecided,
which is every proof today, and it is not part of continuous integration.

Not run
-------

Sign-off's mutant check was not run again. It runs only the bench runs of ``design.json``, so ``make
mutant-cases`` does not move its figures. No proof ran with a budget above 2400 s or with more threads, and
none was split into smaller proofs of the conditions above that could then be composed.
