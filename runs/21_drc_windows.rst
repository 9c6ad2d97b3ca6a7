DRC windows of the signed-off GDS
=================================

The sign-off command runs the kit's DRC deck on a sample of the die: 131 of
its 651 windows (31 x 21 windows of 9.72 x 9.57 um) in each run, and
``--seed`` draws another sample. Every window was to be drawn at least once
on the signed-off GDS. This record gives the seeds that were run in full, the
windows that they drew, and what stays unchecked.

The GDS is that of the clean checkout of sign-off 7, with each macro drawn as
its outline only (commit 0b12ff5). It is byte for byte the GDS that the runs
below read (sha256 b3565a5d32c6...), which ``make gds`` built from the routed
DEF of run 17.

Runs
----

``make drc-windows`` places each window of a run on the die by the centre of
its clipped shapes and counts the windows over all runs given.

======== ============================== ======= ========== ============= ===========
seed     run                            windows new        drawn so far  deck time
======== ============================== ======= ========== ============= ===========
default  ``--only lvs,drc``             131     131        131           1,326 s
13       ``--only drc --seed 13 -j 2``  131     95         226           2,540 s
33       ``--only drc --seed 33 -j 2``  131     68         294           2,190 s
10       ``--only drc --seed 10 -j 2``  131     48         342           2,532 s
25       ``--only drc --seed 25 -j 2``  131     36         378           2,184 s
3        ``--only drc --seed 3 -j 2``   131     25         403           2,086 s
29       ``--only drc --seed 29 -j 2``  131     19         422           2,497 s
9        ``--only drc --seed 9 -j 2``   131     14         436           2,284 s
4        ``--only drc --seed 4 -j 2``   131     13         449           2,071 s
======== ============================== ======= ========== ============= ===========

The default draw is the one that every whole sign-off run makes, sign-off 7
among them. ``make drc-windows`` over the nine runs ends in ``drc-windows FAIL:
202 windows were never drawn``: 449 of the 651 windows have been checked. The
last four seeds follow the greedy order given below.

Every run passed: no marker in a rule that stock blocks do not break.

The map below gives, north up, how often each window was drawn (``.`` for
never), with the column index along the bottom::

  20 . . . 1 1 3 3 6 2 1 4 4 4 1 3 2 . 1 1 2 2 1 5 2 3 5 4 . . . .
  19 2 . . 1 1 4 3 2 2 2 5 1 3 4 3 2 1 2 3 5 4 1 2 3 5 2 1 2 1 1 1
  18 3 . 1 . . 3 6 1 . . . 1 7 3 3 . 1 4 4 4 2 2 3 7 3 . 7 4 5 . 1
  17 2 . . . 1 3 4 1 . . . 2 4 1 4 2 . 3 4 1 1 4 4 3 1 6 3 6 1 1 3
  16 1 . . . . 1 3 2 . . 1 3 1 5 2 2 2 2 . 2 . 6 . 4 2 3 6 1 3 2 2
  15 2 . . . 1 1 2 3 1 . 2 5 6 4 4 3 3 2 1 2 2 1 2 1 2 3 2 2 3 3 1
  14 2 . . 1 1 2 1 2 . . . 4 6 4 . 1 2 . 1 . . 2 3 3 2 1 2 1 1 4 2
  13 5 1 . 2 2 3 3 4 1 . 3 6 7 5 . . . . . 1 1 2 2 3 3 1 6 3 1 1 2
  12 4 2 1 . 2 5 3 3 . . 1 5 6 3 2 . . . . . . 5 3 4 4 3 3 2 3 1 4
  11 2 1 1 . . 1 1 2 . . . 5 2 4 . . . . 1 . 1 5 5 2 1 3 1 1 3 3 1
  10 7 3 . 1 2 4 1 3 . . . 5 5 6 . . . 1 1 2 . 4 1 . . 4 2 2 2 1 2
   9 5 . . . 1 4 . 3 . . . 2 4 3 2 1 3 1 2 3 3 4 4 4 5 3 4 5 4 4 4
   8 2 . . . . 5 1 2 1 . 2 5 1 1 . 1 4 . . . 1 3 2 3 5 3 5 2 4 4 3
   7 . . . . 2 . 2 1 . . 1 4 3 . . 1 1 . . . 3 2 3 4 7 1 5 5 3 . 1
   6 1 . . . . 2 1 1 . . 1 1 1 . . 1 4 . . . 2 3 3 1 6 6 4 2 1 1 .
   5 1 1 . . 2 2 2 . . . . 3 2 1 . 1 1 . . . . 1 3 3 3 6 2 4 3 3 .
   4 2 1 . . . 1 2 1 1 . . 1 1 . . . 2 . . . . . 1 5 3 3 1 5 2 3 2
   3 1 . . . . 3 2 . . . . 3 1 . . . 5 . . . . 1 1 3 5 4 3 1 4 2 2
   2 1 2 . . . 3 7 4 1 . 1 2 1 . . . 1 2 . . . 1 1 4 3 2 3 3 4 1 .
   1 2 4 1 4 2 1 5 2 3 1 . . . . . 1 . 2 . . 1 . 3 2 9 4 6 3 3 3 .
   0 . . 4 6 2 6 1 3 1 2 . . . . . . 1 . . . 2 . 1 2 2 3 3 . . . .
     0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7 8 9 0

Why the rest was not drawn
--------------------------

The draw is not uniform. Before the full runs, the window list of 23 seeds was
read from runs of ``--only drc`` that were stopped once their windows had been
cut, before the deck ran, so those seeds checked nothing. The probes read the GDS of run 17 with
empty macro cells, and their default draw was the same 131 windows as on the
signed-off GDS. Over the 23 seeds,
single windows near the centre were drawn up to 18 times, and the union was
507 of 651 windows. The 144 windows that no seed drew lie mostly over the node
cache's macros (columns 1 to 4, rows 2 to 17) and along the die's edges. A
greedy choice of seeds needed 20 full runs to reach those 507, at about 40
minutes a run on two cores. After the first five runs its order is 3, 29, 9,
4, 6, 32, 16, 24, 28, 21, 5, 12, 2, 17 and 20, and seeds 11, 8 and 7 add the
last few. Even all of them leave 144 windows undrawn.

The windows that no run has drawn are unchecked by the deck. The database
checks of every run (``gds/wires`` and ``gds/cells``: the GDS holds every wire,
via and cell of the database) cover the whole die, and the router reported no
violation in run 17.
