The bench above seven slices
============================

Run 18 left the workload at 9 slices at 22.500 slice cycles per ray against at
most 18, a failing step of ``make signoff`` (``make_signoff_bench-slices-9`` in
``signoff/pending``). Its cause lay first in the RTL: the instance cache's two
result entries serve one lookup every 2.5 cycles, and behind them the
one-port short-stack macro, where a PUSH takes a read and a write. Commit
75af56d lifts these limits above 7 slices and leaves the RTL of 3 to 7 slices
as it was. Run 22 is ``make bench-slices`` at that commit at 6, 7, 8 and 9
slices.

The change
----------

Above 7 slices (``SLICES > 7`` in ``rtl/tlas.sv``):

* the instance cache has four result entries instead of two, a ring with a
  two-bit pointer (one lookup every 1.25 cycles at best);
* the world-ray save has a second 64x256 macro for the rays with an odd ID,
  and the ray table offers a ray write and an INSTANCE read in the same cycle
  when their parities differ;
* the short stacks have a second 64x256 macro for the odd IDs, so the second
  stage's write of a PUSH and the next request's read share a cycle when their
  rays' parities differ; a refill's write still takes both banks for its
  cycle, since it takes the second stage.

The block at 3 slices
---------------------

Synthesis of commit 75af56d at ``SLICES`` = 3 (the settings of the flow, 4
threads) wrote a netlist with sha256 4b9ac919027c..., the signed-off netlist of
run 17 byte for byte, as did the intermediate forms of the change. The layout
of run 17 therefore stands, and sign-off 8 rebuilds it from a clean checkout
of the new RTL.

A check on a bad input
----------------------

The first form of the short-stack banks let a refill's write and the head
request of the other bank go in one cycle. Both then load the second stage,
and the head request was lost. At 9 slices the bench failed five runs:
``stack``, ``stall_onset`` and ``reset_reg`` on a stack response's pointer
(for example ``stack response for ray 5: status 0 pointer 00000000, expected
status 0 pointer a791039c``), and ``reset_core`` and ``reset_both`` on traffic
that did not finish. The refill now holds both banks.

The sign-off's mutant check draws from the RTL at 3 slices, where this code is
switched off, so six faults were put into scratch copies of commit 75af56d and
run with ``make bench-slices BENCH_SLICES=9 BENCH_RTL=<copy>``:

==============================================================  ===============================
fault                                                           result at 9 slices
==============================================================  ===============================
short-stack read data selected by the head's ray, not the       caught: 7 runs fail, on stack
second stage's                                                  responses and spill data
second stage's write blocks the other bank instead of its own   caught: 7 runs fail
ray table offers the save read whenever no write goes           caught: 5 runs fail, on traffic
                                                                that does not finish
instance cache ready while 4 entries are reserved (``<=``)      caught: 3 runs fail on a record
                                                                that no INSTANCE asked for
save grant without the bank check                               not caught, and no run can
                                                                catch it: the table never offers
                                                                a read and a write in one bank
ring wrap at ``>`` instead of ``>=``                            not caught, and no run can
                                                                catch it: with 4 entries the
                                                                2-bit tail wraps alike
==============================================================  ===============================

Results
-------

Run 22, ``make bench-slices BENCH_SLICES="6 7 8 9"`` at commit 75af56d, seed 1,
0.68 ns:

=============  ==========  ==========  ==========  ==========
run            6 slices    7 slices    8 slices    9 slices
=============  ==========  ==========  ==========  ==========
workload       18.000      18.000      18.086      18.264
other eight    pass        pass        pass        pass
=============  ==========  ==========  ==========  ==========

At 6 and 7 slices the RTL is that of run 18, since the change is switched off
there. At 8 and 9 slices the workload misses its bound by 0.5% and 1.5%.

Where the rate goes at 8 and 9 slices
-------------------------------------

A scratch copy of the bench (not committed) counted, in the workload's window
of records 150 to 798, the transfers on the command channel and on its
response channel, and each ray's time from its acceptance to RETIRED, in
unstalled cycles. Its workload is the committed one, seed 1; its window is one
cycle off the committed bench's (1,465 and 1,315 cycles).

================================  ===========  ===========
figure                            8 slices     9 slices
================================  ===========  ===========
window, unstalled cycles          1,464        1,316
records sent east                 648          648
command transfers                 1,300        1,301
response transfers                1,300        1,301
rays in flight, mean              63.57        63.53
round trip, mean                  143.0        127.2
ID idle before its next ray       2.5          2.8
================================  ===========  ===========

Every ray makes one INSTANCE and one RETIRE, and gets SENT and RETIRED, so at
9 slices both channels must carry a transfer in every cycle for one ray every
2 cycles; they were busy in 1,301 of 1,316. At 8 slices they were busy in 89%
of the cycles, which is what 18/8 cycles per ray needs. A ray holds its ID from
its acceptance to RETIRED, so the rate is at most the rays in flight over the
round trip plus the idle time: 63.57 / 145.5 = 0.437 rays per cycle at 8
slices (2.29 cycles per ray, measured 2.261) and 63.53 / 130.0 = 0.489 at 9
(2.05, measured 2.029). 18/N needs a round trip of at most 144 cycles at 8
slices and 128 at 9. The round trip's segments at 8 slices were 29.5 cycles
from the ray to its INSTANCE, 34.8 from the INSTANCE to the transform, 28.0
through the slices, 11.2 to SENT, 24.2 until the RETIRE was accepted and 15.3
to RETIRED; the waits for the two channels are most of the last three.

Two more copies at 9 slices:

=============================================  =====================
copy                                           slice_cycles_per_ray
=============================================  =====================
three result entries instead of four           18.583
four entries, two instance hits per ray        18.319
=============================================  =====================

With two hits per ray (450 rays, each with a second INSTANCE after its second
node lookup) the channels carry 1.5 transfers per transform, but the round
trip of 260 cycles for two transforms again exceeds what 64 IDs allow (256).

Not checked
-----------

The bench ran with seed 1 only. No gate-level run, equivalence proof or
layout was made at 7, 8 or 9 slices, so their timing is unknown: the banks add
a 2:1 select of 256 bits after the macro read, and the four result entries a
4:1 select of the 494-bit result. Synthesis at 9 slices gave 131,184 cells,
35,133 flops and 509 clock gates, against 80,000 in the specification's size
rule. The 8-slice miss is not a step of ``make signoff``.
