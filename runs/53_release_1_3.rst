Release 1.3: the repaired RTL in a run of its own
=================================================

Release 1.3 repairs three faults of release 1.2's RTL: a stack request was
judged by its ray's state when it reached the decode and not at its
acceptance, a second unanswered node lookup went uncounted once the first
was answered, and the core reset reached ``trv_node_req_ready``,
``trv_node_rsp_valid`` and ``l1_req_valid`` between clock edges. The repairs
are in ``eco/rtl.patch`` (commits 48788c3 and 8bff37f), and the three tests
that fail on release 1.2 in ``eco/bench.patch`` (commit 5ba89fa).

Functional ECO or new run
-------------------------

The node cache's count adds 192 registers, the ray stack's decode reads a new
register in place of two 64-way selects, and synthesis of the changed RTL
moves cells throughout the block, so release 1.3 is a new run of the whole
flow, not a functional ECO on run 52. The new run keeps what the parent sees:
the outline of releases 1.1 and 1.2 (710 rows of 5,365 sites, where the sizing
of the new netlist gives 714 by 5,395) and every pin, placed from
``flow/pins_released.txt``, which ``flow/pin_locations.py`` wrote from run 44's
floorplan. Run 56's abstract equals release 1.2's byte for byte.

Synthesis
---------

================================ ============ ============ ==========
figure                           release 1.2  release 1.3  change
================================ ============ ============ ==========
cells                            68,632       72,900       +6.2%
registers                        22,222       22,416       +194
area um2                         31,881.9     32,159.7     +0.9%
estimate's miss of the clock     9 ps         74 ps
================================ ============ ============ ==========

The count of ``INVx1_ASAP7_75t_R`` cells rose by 4,131, and 1,829 more
inverters stand behind flops than in release 1.2. Trial syntheses of each
repair alone (not committed) gave 70,455 cells for the count with the node
cache's two outputs, 68,379 for the stack's state at acceptance, and 71,771
for the reset taken out of the three outputs alone, where the logic changes
least. In the trials without the reset in ``l1_req_valid``, synthesis named
paths from the core reset synchronizer as its latest, missed by 98 to 112 ps
in its timing of the whole netlist, where with it the latest path ran to the
L1 port's outputs. The cause inside synthesis was not traced. Gating the
repaired outputs at the top alone (commit 8bff37f) gave 72,900 cells.
Synthesis settings were not changed for this release.

Runs
----

=====  ========  =======  ========  ========  =======  ===========================================
run    WNS ps    stall    hold ps   cells     area     change
       clk       WNS ps                       um2
=====  ========  =======  ========  ========  =======  ===========================================
53     -5.2      +28.0    11.1      92,435    15,037.3 first run, pins placed anew
54     +4.7      +28.0    10.0      92,435    15,030.4 hold delay traded for setup in the ECO stage
55     +3.5      +3.2     10.3      92,864    15,028.6 pins of release 1.2 from the table
56     +5.6      +47.5    11.6      93,099    15,045.6 repaired outputs gated at the top alone
57     +5.7      +47.4    11.6      92,967    15,036.5 late port registers' clock buffers stronger
=====  ========  =======  ========  ========  =======  ===========================================

Figures are the flow's own, after the ECO stage, with 0 router violations and
no unrouted net in each run.

Run 53 missed setup at SS by 5.2 ps on 104 endpoints, every one an input-port
path from ``l1_rsp_data`` into ``u_l1_port.capture_data``. The tree stage's
hold repair had put two or three hold cells on each (199 ps at SS on bit
312), and once routed those endpoints kept 31 to 35 ps of hold slack at FF,
20 ps more than the margin, while setup was short::

   78.0  911.0 v hold22267/Y (HB3xp67_ASAP7_75t_R)
   86.3  997.2 v hold22268/Y (HB3xp67_ASAP7_75t_R)
   34.6 1031.8 v hold26109/Y (BUFx3_ASAP7_75t_R)
   ...
   -5.2   slack (VIOLATED)

The ECO stage's setup repair could not help, because the hold cells are
barred outside hold repair. The stage now gives the excess back
(``trade_hold_for_setup`` in ``flow/common.tcl``): each hold cell on a path
under the setup margin takes the next faster hold cell, or BUFx2 after the
fastest, and keeps it only if the path gains and its endpoint keeps the
10 ps hold margin. Run 54 made 508 cells faster and kept 56, and met with
+4.7 ps.

Runs 53 and 54 had let the pin placer assign the pins from the new netlist,
and the diff of run 54's abstract against release 1.2's ran to 23,112 lines. Run 55 placed
the pins from the table, and its PINS section equals run 44's byte for byte.
Its worst path was then in the stall group, from the core stall flags to
``l1_req_valid`` (+3.2 ps), through the core stall that the L1 port still
gated the valid with, beside the top's north stall copy. Run 56 gates the
three repaired outputs at the top alone, with the west and north stall
copies and the links, as every other port valid is gated; the stall group
then keeps 47.5 ps.

Sign-off 16, the whole sign-off with the release bars on run 56 in a working
tree of commit 5ba89fa, passed 28 checks and failed two (``rel56``)::

   FAIL  clocks       14 of 16 items passed, 3882 s
           fail port_skew/func/SS/clk: 0.037579 ns (at most 0.034),
             u_ray_table.save_entry_data[241]$_DFF_P_/CLK at 0.4327, mean 0.3951;
             8 of 3646 port registers over
           fail port_skew/func/TT/clk: 0.03477 ns (at most 0.034), ...
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 18930, recorded as 18548 (within 0.02)
           fail synth_cells: 72883, recorded as 68422 (within 1.37e+03)

Its setup at SS was +6.15 ps and hold at FF +8.19 ps, its faults check caught
7 of 7, and gatesim passed all 12 runs on both netlists. The late port
registers are the ray save queue's, behind its clock gate, three buffers
below the gate. The ECO stage of run 57 measures every register at a port
midway between early and late at SS, as sign-off does, and gives the clock
net of each one more than 26 ps after the mean the next stronger buffer, a
round at a time: four rounds made 19 buffers stronger, and the offsets went
from -25.2 to +32.7 ps to -25.2 to +25.6 ps in the stage's timing, whose
mean lies about 5 ps earlier than sign-off's.

The record moved in two figures. The repairs add 194 registers, and
synthesis gives 6.5% more cells than the record, mostly inverters, as above.
The endpoints under exceptions rose by 382, a figure that the record holds
exactly; which of the new netlist's endpoints they are was not traced.
Every other figure lay within 2% of release 1.1's record.

Sign-off 17 was ``make signoff SIGNOFF_FLAGS="--release --record"`` on a
clean checkout of commit 3dcd2eb. The flow rebuilt run 57 byte for byte
(routed DEF sha256 b48a8f03f07b...), and the sign-off command refused the
pair of flags (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). Of the own steps that ran, scan-sim
and check-floorplan passed, shift-ports failed for want of the sign-off's
parasitics, and targets failed on one item, the planned starting utilization
(62.59% against 62 +/- 0.5%; 62.07% measured), which the kept outline
causes and ``signoff/pending`` now lists (``make_signoff_targets``). The run
was stopped there.

Sign-off 18 is ``signoff run signoff/tlas_release.toml --record --only
size,exceptions`` on run 57 in a working tree. It renewed the figures of
those two checks alone (synthesized cells 72,883, exceptions 32, excepted
endpoints 18,930 and the longest bounded delay 5.68 ns;
``signoff_18_excerpt.txt``), so every other figure of the record is
still release 1.1's and is compared at the release run.

Sign-off 19, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit dec3763, rebuilt run 57 byte for byte and ended its sign-off step in
SIGNOFF PASS: 30 checks passed, among them record (17 of 17, with the two
figures of sign-off 18 and release 1.1's others), clocks (port registers
within 26.9 ps of the mean at SS and 27.4 ps at TT), faults (7 of 7), gatesim
and goals; setup +5.69 ps at SS, hold +8.18 ps at FF, 147.78 mW, 15,036.5 um2
and a drop of 1.67%. Every own step of its ``make signoff`` passed, scan-sim, equiv, reset-paths, readback, sdc-readback, spef-correlation, shift-ports, xprop and bench-rates (18.000, 18.000, 18.086, 18.264) among them, but two that ``signoff/pending`` lists, the targets step's planned starting utilization and the bench at 9 slices (18.264), so ``make signoff`` ended OPEN after 121 minutes.

Reset paths to the ports
------------------------

``make reset-paths`` (``flow/reset_paths.py``) walks from every register with
an asynchronous reset through logic alone to the output ports. On release
1.2's synthesized netlist it lists ``l1_req_valid``, ``trv_node_req_ready``
and ``trv_node_rsp_valid`` from ``u_core_reset_sync.second_stage``, and
``reg_ack`` from the register side's synchronizer of the core reset, which the
interface document allows ("``reg_ack`` is low from the moment ``rst_n`` is
low"), and which the locked bench checks at the first ``reg_clk`` edge with
``rst_n`` low. On run 56's synthesized and final netlists it lists ``reg_ack``
alone. It also fails on a small netlist with a reset-gated valid, in the
checks on bad inputs.

Tests
-----

=============== ===================== ======================= ========================
run             release 1.2 RTL       release 1.3 RTL         what fails on 1.2
=============== ===================== ======================= ========================
stack_inactive  FAIL, 34 checks       PASS                    PUSH answered OK, POP
                                                              returns its pointer
lookup_errors   FAIL, 32 checks       PASS                    ERRORS rises by 1, not 2
reset_core      FAIL, 8 checks        PASS                    the three outputs fall
                                                              1 ps after ``rst_n``
=============== ===================== ======================= ========================

The other nine runs pass on both. Each fault patch under ``tests/faults``
undoes one repair, and the three together give release 1.2's RTL exactly.

Left unchecked
--------------

* Fault 1 is tested with PUSH only, with no spill, refill or stall in the
  window, and a record in the same cycle as the PUSH is not produced.
* Fault 2 has no case of a lookup that joins a fill in flight, no stalled
  cycle while the count is due, and no third lookup while two are unanswered.
* Fault 3 is checked in ``reset_core`` alone, at three points of the cycle,
  with samples 20 ps apart, and not for ``reg_ack``, the data outputs or the
  pass-through bus. The reset paths check covers every output on the
  netlists.
