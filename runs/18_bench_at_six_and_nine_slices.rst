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

Neither the save port nor the short-stack word sets the rate, since both
copies stay near 2.5 unstalled cycles per record. The cause is open. The
traversal model keeps one INSTANCE per ray outstanding, and the 64 ray IDs
may then bound the rate, but no run has measured the IDs in use.

Not checked
-----------

The target builds with random initial values and runs with seed 1 only. No
gate-level run was made at 6 or 9 slices, and no layout at either size.
