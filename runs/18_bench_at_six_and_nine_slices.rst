The bench at six and nine slices
================================

The sign-off command runs the bench only at the RTL's default of 3 slices,
while the specification allows 3 to 9, and design review row R3 needs 6 or
more. ``make bench-slices`` copies ``rtl/tlas.sv`` into its build folder with
the ``SLICES`` default changed, builds the bench on that copy and the other RTL
files, and runs the nine runs of the bench at 0.68 ns. The bench reads the
slice count from CONFIG, so it needs no change. The target fails when a run
lacks BENCH PASS, or when the workload's slice_cycles_per_ray is missing or
above 18.

Run 18 is the target at commit c831bea, with 4 build threads::

   make bench-slices BENCH_SLICES="6 9"

Results
-------

Every run passes at 6 slices. At 9 slices the workload fails its rate bound,
and the other eight runs pass.

=============  ===============  ===============
run            6 slices         9 slices
=============  ===============  ===============
workload       pass, 18.000     fail, 22.500
caches         pass             pass
stall_onset    pass             pass
stack          pass             pass
reset_core     pass             pass
reset_reg      pass             pass
reset_both     pass             pass
registers      pass             pass
passthrough    pass             pass
=============  ===============  ===============

The workload figure is slice_cycles_per_ray. The 9-slice workload printed::

   workload: records 150 to 798 took 1620 unstalled cycles, 2.500 per ray, 954 stalled cycles in the run
   BENCH ERROR workload: 2.500 unstalled cycles per ray, above 18/N = 2.000 at 9 slices
   FIGURE slice_cycles_per_ray 22.500

The same target at 3 slices passed all nine runs with 18.000. The builds took
171 s and 176 s, and the nine runs about 10 s at each size, so the target took
6 minutes 8 seconds in all.

Design review row R3
--------------------

The fix of R3 lets the world-ray save port see one read per INSTANCE and one
write per ray. To undo it, a scratch copy of ``rtl/tlas_ray_table.sv`` holds
the port for two more cycles after each INSTANCE read, as the resume read and
the tmax write-back did. Neither the ray write nor the next read can use those
cycles, and the instance result waits. The copy was run with
``BENCH_RTL`` pointing at it.

============  ===============================  ===============================
run           6 slices, fix undone             3 slices, fix undone
============  ===============================  ===============================
workload      fail, 24.000                     pass, 18.000
stall_onset   fail                             fail
other seven   pass                             pass
============  ===============================  ===============================

The first error of the 6-slice workload was::

   [  5298.13 ns] BENCH ERROR workload: 4.000 unstalled cycles per ray, above 18/N = 3.000 at 6 slices

As the review expects, the rate bound holds at 3 slices with the fault. The
stall_onset run fails at both sizes in step ``east_records_at_stall`` (no
stall started with two records queued east), since the spaced reads never put
two records back to back at the east port. That step was written for another
case and does not measure the port's load, so R3 names the workload at 6
slices.

The workload at nine slices
---------------------------

The specification's throughput section says that one instance hit per ray
fills the save port exactly at 9 slices. Two scratch copies of the bench were
built at 9 slices to see whether that is the limit:

==========================================  =====================
workload copy                               slice_cycles_per_ray
==========================================  =====================
as committed                                22.500
no PUSH or POP                              22.903
two instance hits per ray, 450 rays         22.958
==========================================  =====================

Neither copy reaches 18, so the save port is not what sets the rate.

Cause at nine slices
--------------------

A scratch copy of the bench at commit 461a00a and 9 slices printed, for every
unstalled cycle of the window, why the transform took no ray, and the time
stamps of every ray from its acceptance to RETIRED. In the 1620 cycles of the window the transform
took 648 rays and was never full. In each of the other 972 cycles the issue
slot was empty or still loading its ray part, because the instance cache gave
a result in only 2 of every 5 cycles while 5 to 13 INSTANCEs waited in the
lookup queue. All 64 ray IDs were in use in 980 cycles and 63 in the rest. A
ray took 152.9 unstalled cycles from its acceptance to RETIRED, 39.3 of them
between the INSTANCE and its issue, so the IDs were used up by rays that
queued in front of the cache and did not set the rate themselves.

The instance cache reserves a result entry for a lookup from its acceptance
through its three stages, and registers its ready. An entry therefore serves
one lookup in 5 unstalled cycles at best (accepted in t, result taken in t + 4,
next acceptance in t + 5), and the two entries give one instance hit every
2.5 cycles, which is 2.5 x 9 = 22.5 slice cycles per ray. The limit lies in
the RTL and holds up to 7 slices (18/7 = 2.57 cycles per ray).

A scratch copy of the RTL gave the cache a third result entry at more than 7
slices and kept two below. The runs below used seed 1. In the workload with
two hits, 450 rays each make a second INSTANCE after their second node
lookup.

=============================================  ==========  ===============  =====================
build at 9 slices                              workload    cycles per ray   slice_cycles_per_ray
=============================================  ==========  ===============  =====================
RTL as committed                               one hit     2.500            22.500
RTL as committed                               two hits    2.545            22.903
three result entries                           one hit     2.414            21.722
three result entries                           two hits    2.028            18.250
=============================================  ==========  ===============  =====================

With the third entry and one hit per ray, the short-stack macro was busy in
all 1564 cycles of the window (707 writes and 857 reads). A PUSH reads and
writes the word and a POP only reads it, so the workload's stack operations
take 2.4 macro cycles per ray where 9 slices leave 2. With two hits per ray
the transform was full in 523 of 1314 cycles, and 18.250 is 18 cycles above
the bound over the window. That remainder was not traced. On the copy with
the third entry the other eight runs pass at 9 slices, and all nine pass at 3
and 6 slices (workload 18.000 at both), where its RTL is unchanged.

Not checked
-----------

The target builds with random initial values and runs with seed 1 only. No
gate-level run was made at 6 or 9 slices, and no layout at either size. No
build was made at 7 or 8 slices, and the third result entry was neither
synthesized nor checked for equivalence.
