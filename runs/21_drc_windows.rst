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
6        ``--only drc --seed 6 -j 2``   131     9          458           2,161 s
32       ``--only drc --seed 32 -j 2``  131     9          467           2,184 s
======== ============================== ======= ========== ============= ===========

The default draw is the one that every whole sign-off run makes, sign-off 7
among them. ``make drc-windows`` over the eleven runs ends in ``drc-windows
FAIL: 184 windows were never drawn``: 467 of the 651 windows have been
checked. The last six seeds follow the greedy order given below.

Every run passed: no marker in a rule that stock blocks do not break.

The map below gives, north up, how often each window was drawn (``.`` for
never), with the column index along the bottom::

  20 . . . 1 2 3 5 6 2 1 4 4 5 1 4 2 . 1 1 2 2 1 6 4 3 6 4 . . . .
  19 3 . 1 1 2 5 4 2 2 2 5 1 3 4 4 2 1 3 3 5 6 1 2 4 7 3 2 2 1 1 1
  18 3 . 2 . . 4 7 2 . . . 2 9 3 4 . 3 6 4 5 2 3 5 7 4 1 8 4 5 . 1
  17 3 . . . 2 3 5 2 . . . 3 4 1 4 2 . 3 4 1 1 5 4 3 1 7 5 7 1 2 3
  16 1 . . . . 1 5 3 . . 1 4 3 6 2 3 3 2 1 3 . 6 1 5 2 4 6 1 4 2 3
  15 2 1 . . 2 1 2 3 1 . 2 5 7 6 5 3 4 2 2 2 2 3 2 1 3 3 2 3 4 5 2
  14 3 . . 1 1 2 1 4 1 . . 5 6 4 . 1 2 . 1 . . 3 5 4 2 1 2 1 1 5 2
  13 6 1 . 2 2 3 3 6 1 . 4 7 8 7 . . . . . 1 1 4 3 3 5 3 7 4 1 1 2
  12 5 2 1 . 3 5 3 4 . . 1 6 8 4 2 . . . . . . 5 4 6 4 4 3 2 3 3 5
  11 2 2 1 . 1 2 1 2 . . . 5 3 6 . . . . 1 . 1 6 5 2 3 3 1 1 4 3 1
  10 9 3 . 1 4 5 1 3 . . . 6 6 7 . . 1 1 1 2 . 6 3 . 1 5 3 3 2 2 2
   9 6 . . . 1 6 . 3 . . . 2 5 3 2 1 3 1 2 3 3 4 5 5 5 4 6 5 6 4 5
   8 2 . . . . 6 1 3 1 . 2 6 1 1 . 1 5 . . . 1 4 3 3 6 4 6 2 6 6 3
   7 . . . . 2 1 2 1 . . 1 5 3 . . 1 3 . . . 4 3 4 5 8 2 6 6 3 . 1
   6 1 . . . . 4 1 1 . . 1 1 1 . . 1 4 . . . 3 3 3 1 7 6 6 3 2 1 .
   5 1 1 . . 2 3 2 . . . . 3 2 1 . 1 1 . . . . 1 3 3 4 8 4 5 4 3 .
   4 3 1 . . . 2 2 1 2 . . 1 1 . . 1 2 . . . . . 2 6 4 4 2 5 2 4 3
   3 2 . . . 1 4 4 1 . . . 3 1 . . . 6 . . . . 1 1 4 5 5 4 2 4 2 2
   2 1 2 . . . 5 9 4 1 . 1 2 1 . . . 1 2 . 1 . 1 2 4 4 3 3 5 4 1 .
   1 4 4 1 6 3 1 5 2 3 2 . . . . . 2 . 2 . 1 1 1 3 2 + 5 8 4 4 3 .
   0 . . 4 7 2 7 2 3 2 2 . . . . . . 1 1 . . 2 . 1 2 2 3 4 . . 1 .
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
