Trapani-TLAS design review
==========================

The architecture was reviewed against the requirements before any RTL was
written, by working concrete cases through it and recomputing its budgets.
Every fault that a case could show is a row below. R1 to R11 came from the
review of the architecture. S1 to S6 came from a second review of the protocol
rules. P1 to P6 came from the protocol models, whose counterexamples are named
L1-1 to L1-5 and NP-1 to NP-5 in the specification's section on protocol
verification. Every fix is part of the specification and the interface
document. The last column names the run and the bench step that creates each
case, and for R9 to R11 the layout run that shows it. Each of those bench
steps was seen to fail on a copy of the RTL, or for S6 of a partner model, with
that row's fix undone. At 3 slices the world-ray save port cannot limit the
rate, so R3 is traced on a build of the block at 6 slices, which ``make
bench-slices`` makes outside the sign-off command. The protocol models pass.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The stall rises in the cycle after a macro read while the next request
       waits at the macro's inputs. The macro is not held, so it reads that
       request's set, and the first lookup is compared with the wrong tags
       (false miss or wrong node). With ``ce_in`` low it reads unknown data
       instead. The world-ray, instance and PUSH reads fail the same way.
     - high
     - Each macro wrapper gates the macro clock with not-stall, so a stalled
       cycle gives the macro no edge and its read data stays.
     - stall_onset, step ``test_stall_onset`` (stall raised after every kind
       of macro read, data and world-ray reads checked bit for bit), and
       workload, step ``test_workload`` (a false miss breaks the hit bound):
       pass
   * - R2
     - The kit's macro models OR each write into the old word and start
       unknown, and ``fakeram7_64x256`` has no model. A fill that replaces a
       valid way stores the OR of two lines.
     - high
     - The project's own overwrite models of all three macros are used in
       every RTL and netlist simulation.
     - caches, step ``test_caches`` (both node ways evicted, direct-mapped
       instance records replaced, checked bit for bit): passes
   * - R3
     - The world-ray save had one port and three accesses per instance hit (an
       INSTANCE read, a resume read and a tmax write), over 100% at 6 slices.
       At 9 slices the shared command channel left no room for PUSH and POP.
     - high
     - No resume and no tmax write-back. The save is written once per ray and
       read once per INSTANCE, at most 67% at 6 slices. Stack operations have
       their own channel.
     - workload at ``SLICES`` = 6 (``make bench-slices``), step
       ``test_workload`` (one instance hit per ray, slice_cycles_per_ray at
       most 18): passes
   * - R4
     - A ray retires while its spill of block 0 is still at L1. A new ray with
       the same ID spills and refills block 0, and whichever write lands last,
       it can read the old ray's pointers.
     - medium
     - RETIRED is sent only after every spill of the ray is acknowledged.
     - L1 model: passes. stack, step ``test_stack`` (retire with a spill
       held at L1, ID reused with a deep stack, case L1-1): passes
   * - R5
     - In reset both credit counters are zero, so the stall is high and every
       gated stage misses the synchronous reset. A random power-up valid at the
       east port then sends an invented record with the first credit.
     - high
     - Reset forces every clock-gate and register enable on, and every valid
       and ready is low in reset.
     - reset_core, step ``east_records_across_reset`` (reset with the east
       credits withheld and a record waiting at the pins): passes. The
       gate-level runs from random and all-ones starts of sign-off 5 and the
       four-state run of ``make xprop`` (no unknown control output after
       reset): pass
   * - R6
     - After a core reset alone, a partner that was not reset never returns
       the credits the reset cleared, so the stall never falls. A fill
       outstanding at the reset answers on a reused tag. Partners released a
       cycle apart lose a credit pulse.
     - high
     - ``blas_link_up`` and ``l1_link_up`` are low in reset. The partner sends
       nothing while its link is low, discards responses to older requests,
       and returns its full credits when it rises.
     - reset_core, step ``test_reset_core`` (L1 requests outstanding,
       credits held, partner released one cycle early and one cycle late,
       partners not reset): passes
   * - R7
     - A fill reaches the response buffer, a stall delays its install, and an
       invalidate arrives. The fill is no longer outstanding at L1, so it
       installs its line after the invalidate.
     - medium
     - Every fill not yet installed, at L1 or in the response buffer, does not
       install after an invalidate.
     - L1 and node pipeline models: pass. caches, step ``test_caches``
       (invalidate written under a stall with a fill in the response
       buffer): passes
   * - R8
     - The core raises its acknowledge in the cycle that ``rst_n`` asserts.
       reg_clk catches the 0.68 ns pulse about once in six, and ``reg_ack``
       rises inside the core reset.
     - low
     - The core reset is synchronized into reg_clk and holds ``reg_ack`` low.
       A cut access may take effect once or twice, and every write is
       idempotent.
     - reset_both, step ``test_reset_both`` (core reset in each reg_clk
       cycle of a write and of a read): passes
   * - R9
     - A third of the width (90.7 um) gave the node cache less than the 95 um
       that four macro columns and their channels need. A 45 um centre held
       8,251 um2 against 9,081 um2 of macros.
     - medium
     - Region widths follow the macro widths, about 110, 90 and 80 um, on an
       outline sized from the scan-mapped netlist.
     - the floorplan check on run 17 (macros legal, narrowest channel at the
       macro pins 10.02 um, 61.5% utilization at the floorplan)
   * - R10
     - Over one 16.7 um macro column, M5 and M7 offer 609 tracks for the 528
       bus bits before the macros' M5 straps, and the 3 um strips above and
       below stacked macros cannot hold 192 um2 of stage flops.
     - medium
     - The bus runs in a corridor about 40 um wide along the east edge,
       behind the transform, with its stages in ordinary rows.
     - ``make congestion`` on run 36 (9 of the 24 overflowing global-route
       cells lie in the corridor, at the lower edge of the north stage
       region, and the router ends clean), and passthrough (latency exactly
       2 cycles)
   * - R11
     - The cell area left out scan (about 1,240 um2 for 17,000 flops) and the
       tree and ICGs (about 200 um2), so a 272 x 182 um outline would reach
       about 65% after the tree.
     - low
     - The outline is sized from the scan-mapped netlist plus an allowance,
       near 280 x 187 um.
     - the floorplan of run 17, which sizes the core from 12,949 um2 of
       cells, 1,671 um2 of scan growth and a 4% allowance (301.32 x 200.88 um,
       65.9% after the ECO)
   * - S1
     - A ray's second lookup hits while its first is parked on a miss.
       Answering the hit first breaks the per-ray order, and holding it behind
       the miss breaks the 5-cycle bound.
     - medium
     - At most one node lookup per ray is unanswered. A second is a violation,
       answered in any order and counted in ERRORS.
     - caches, in ``test_caches`` (a second lookup of a ray behind its miss,
       both answered, ERRORS checked)
   * - S2
     - CONTROL is written while the stall is high. If the invalidate request
       is held or pulsed with the pipeline, the held cache never applies it,
       and a lookup after the acknowledgement hits a stale line.
     - medium
     - A pending bit per cache, not held by the stall, cleared in the
       unstalled cycle that applies it. The write is acknowledged once the bit
       is set.
     - node pipeline model: passes. caches, in ``test_caches`` (invalidate
       of each cache written under a long stall with a fill in the response
       buffer, then a lookup of the old line, case NP-3)
   * - S3
     - If the stack's in-flight count starts at the PUSH or POP, two spills
       still waiting at the L1 port raise the stall, which then keeps their
       own requests from transferring. The count never falls.
     - high
     - The count runs from the request's transfer at the L1 port to the
       response's arrival in the buffer, and neither the count nor the buffer
       is held by the stall.
     - stack, ``spill_and_refill_waiting`` (a spill of one ray and a refill
       of another waiting together for an L1 tag)
   * - S4
     - L1 accepts a spill before a core reset and performs it after. A new ray
       with the same ID spills the same block first, and the old write then
       overwrites it.
     - high
     - Before it returns any credit on a new link, L1 performs or drops every
       write accepted before ``l1_link_up`` fell.
     - L1 model: passes. reset_core, in ``test_reset_core`` (spill held at
       L1 across a reset of the core alone, ID reused with a deep stack, case
       L1-2)
   * - S5
     - After a core reset alone, the traversal unit still waits for responses
       that the reset discarded, and waits for ever.
     - high
     - ``trv_link_up``, low in reset. When it falls the traversal unit drops
       every outstanding request and ray ID, and after it rises it sends its
       rays again.
     - reset_core, ``reset_in_traffic`` called from ``test_reset_core``
       (core reset with rays open, every ray sent again after the link rises)
   * - S6
     - A ray ID is reused while the BLAS stage still holds the previous ray's
       closest hit for it. The new ray is culled against the old distance and
       loses real hits.
     - medium
     - RETIRE is sent only once the BLAS stage has finished every record of
       the ray and cleared its closest hit. This binds the traversal unit and
       BLAS, and the block cannot see it.
     - workload, ``id_reuse_behind_blas`` (an ID reused while BLAS holds the
       last ray's record). The bench's traversal and BLAS models keep the
       rule, and the BLAS model flags a record whose ID still holds an older
       ray's closest hit. The block's ports cannot show it.
   * - P1
     - With the data macros read in the same edge as the tags, the way select
       in t+3 needs macro outputs that the next lookup's read replaces at the
       end of t+2. A hit followed at once by another lookup is answered with
       the other lookup's data.
     - high
     - The data macros of both ways are read one cycle after the tags, in the
       compare cycle, and the select takes their outputs in t+3. A hit is
       still answered 4 unstalled cycles after acceptance.
     - caches, the 64 hits back to back in ``test_caches`` (hits of different
       lines in consecutive cycles, checked bit for bit): passes
   * - P2
     - An install sets its valid bit in the edge that applies an invalidate.
       The line stays valid, and a lookup after the acknowledgement hits the
       old node (NP-4).
     - medium
     - In that edge, clearing the valid bits wins over the install's valid
       set.
     - node pipeline model: passes. caches, ``invalidate_at_install`` (fill
       released in each cycle around the CONTROL write, case NP-4): passes
   * - P3
     - The fill engine frees a fill in the slot of its last answer. A lookup
       accepted in the cycle before the install reads the old tags, misses at
       its compare and parks after the fill is freed. The entry is reused for
       another line, whose data then answers the lookup (NP-5).
     - high
     - The engine has the slot ahead of new lookups until the fill's last
       parked lookup is answered, and frees the fill only in a later slot.
     - node pipeline model: passes. caches, ``lookup_at_fill_return`` (second
       lookup of the line swept over the cycles after the fill's return, one
       fill per line, case NP-5): passes
   * - P4
     - A ray record for an active ID restarts the stack while a spill of
       block 0 is at L1. The new stack spills block 0 again, L1 performs the
       two writes in the other order, and the refill returns the old stack's
       pointers. A RETIRE that no longer counted the old spill could free the
       ID with it still in flight (L1-5).
     - low
     - The ray record keeps the ray's count of unacknowledged spills, so
       RETIRE waits for them. The ray's stack contents are unspecified until
       its RETIRE, and no other ray is affected.
     - L1 model: passes. stack, ``ray_record_with_spills_held`` (ERRORS
       counts one, RETIRED only after both acknowledgements, case L1-5):
       passes
   * - P5
     - A refill leaves before the spill of its block is acknowledged and reads
       memory that was never written (L1-4).
     - high
     - A refill is issued only when no spill of the ray is unacknowledged.
       This uses the ray's count that RETIRE waits on, and it includes the
       spill of the refilled block.
     - L1 model: passes. stack, the refill step of ``test_stack`` (write
       acknowledgement held, pushes 1 to 9, three pops, case L1-4): passes
   * - P6
     - Between RETIRE and RETIRED the ray was still active, so a stack
       operation sent there was carried out. A PUSH could start a spill that
       the RETIRE then had to wait for, and a ray record for the ID had no
       defined effect on the waiting RETIRE.
     - low
     - From the acceptance of RETIRE the ray is retiring. Its stack operations
       are answered INACTIVE, its commands ERROR, and a ray record for it is a
       counted violation after which the RETIRE still completes.
     - stack, ``operations_while_retiring`` (PUSH, POP and INSTANCE between
       RETIRE and RETIRED, and a ray record for the ID in that window):
       passes

Three budget notes from the review are also in the specification. The L1
port's 370 ps budget leaves about 15 ps over a die-wide stall tree, so the port
gates use local copies of the stall flags. The way select after a derated
macro read closes at RVT only in a cycle of its own. Hold at FF on the macro
inputs needs about one delay cell per pin.


Review of the recovery plan
---------------------------

The plan of release 1.1 (power and area recovery at the same function and
interface) was reviewed in the same way before its RTL changes. Its four
faults are below. Their ids are those of that review, apart from the protocol
rows P1 to P6 above. Each fix was made or the structure kept, and the last
column names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The miss tracker accepts a lookup only while held fills plus the
       lookups in its three stages plus the one accepted now stay below its
       table's size. With 4 fills in the node cache and none held, back-to-back
       hits are accepted in cycles 0 to 3 and ready falls in cycle 4, so 64
       hits take 79 cycles.
     - high
     - The node cache keeps 8 fills. The instance cache takes at most one
       lookup every 2.5 cycles, and its result entries bound the lookups in
       flight, so it has 4 fills up to 7 slices and 8 above.
     - caches, the 64 hits in 64 cycles: passes. A copy with 4 node fills
       failed with 64 hits accepted in 79 unstalled cycles.
   * - P2
     - Issuing from the instance result entries without the slots' copies
       holds an entry from its acceptance until the slot issues, at least 7
       cycles, so two entries give a hit every 3.5 cycles (21.0 slice cycles
       per ray at 6 slices and 24.5 at 7).
     - high
     - The slots keep their copies. A trial that held the entry until the
       issue, with three entries up to 7 slices and four above, read 18.000,
       18.011, 18.580 and 18.944 at 6, 7, 8 and 9 slices.
     - workload at 6 to 9 slices, ``make bench-rates``: passes with the
       copies. The trial failed at 7, 8 and 9 slices.
   * - P3
     - A lookup queue of 8 fills once INSTANCEs wait for the transform, and
       the full queue holds the command queue, RETIRE included. With 8 entries
       the workload read 18.000 at 3 slices, but 18.383 at 4, 19.531 at 5,
       20.824 at 6 and 21.457 at 7.
     - medium
     - The queue has 8 entries at 3 slices and 16 from 4 slices up. ``make
       bench-rates``, a step of ``make signoff``, fails above 18.000, 18.000,
       18.086 and 18.264 at 6, 7, 8 and 9 slices.
     - ``make bench-rates``: passes. It failed at 9 slices (18.583) on a copy
       with three instance result entries above 7 slices.
   * - P4
     - The plan reopened the RTL for the structures alone, while the macros'
       Liberty power follows their clock and the ungated enables keep their
       hold multiplexers. Without RTL changes the gated share stays near 43%.
     - medium
     - The RTL was reopened for macro access, clock gating and the
       structures, one commit per item, and frozen again at commit b2fe840
       before the layout runs of the release.
     - the size table's gated share, 84% of the flops at commit 3fa5991
       (commit b2fe840 synthesizes to the same cells) against 38%, and the
       sign-off's power, 147.45 mW on run 44 against 227.87 mW in sign-off 9


Review of the release 1.2 plan
------------------------------

The plan of release 1.2 (ERROR_INFO and ID version 2, made by a functional
ECO on the routed layout of release 1.1) was reviewed before the change. Its
five faults are below, with the fix made and the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A kind-1 error on ray 5 sets STATUS bit 1 and ERROR_INFO, and a write
       of 0x2 to STATUS meets a kind-0 error on ray 9 in one cycle. Defined
       as the first error since STATUS bit 1 was last clear, ERROR_INFO keeps
       ray 5; defined as loading when a write clears the bit, it takes ray 9.
     - medium
     - ERROR_INFO is defined by its load rule alone, so it takes the new
       error, and its valid bit equals STATUS bit 1 in every cycle. The case
       is a row of the interface document's requests that meet.
     - the ``error_info`` run of the release 1.2 bench, its case of a W1C in
       the cycle of a new error, swept over 17 clock phases: passes on the
       patched RTL. The configuration's fault ``error_info_ignores_clear``,
       which loads only while STATUS bit 1 is clear and so keeps the older
       error, fails the bench, and only this case catches it.
   * - E2
     - The register block gates every register that has an enable, so
       ERROR_INFO arrives behind a new clock gate. An ``except`` that names
       only the added flops fails the frozen clock tree on the gate, and a
       gate whose test enable is left at 0 stops its flops in shift.
     - high
     - The frozen ``except`` names the new clock gate with the 27 new flops,
       and the ECO stage connects the gate's test enable to the scan enable
       net of the nearest base clock gate.
     - the scan shift simulation on the ECO netlist: 8 chains pass, chain 2
       with 2,800 flops. With the new gate's test enable tied to 0 in a copy
       of that netlist, chain 2 read 1,414 wrong bits. The frozen check
       passes with the gate in its ``except``.
   * - E3
     - Synthesis, the equivalence reference, the four-state run and the bench
       steps read ``rtl/`` and write ``build/tlas``, so the ECO's synthesis
       either gives release 1.1's netlist or overwrites it, and the
       equivalence step compares the ECO netlist with release 1.1's RTL.
     - high
     - ``RTL_DIR`` and ``SYNTH_DIR`` (and ``BENCH_TB``, ``BENCH_DESIGN``) are
       settings whose defaults build the base unchanged. The ECO's targets
       pass its patched copy and ``build/tlas_eco``.
     - the equivalence proof of the ECO netlist against the patched RTL
       passes, and the base netlist resynthesized with the defaults is
       release 1.1's byte for byte (sha256 e60335ff...).
   * - E4
     - With only the limits and the bench locked, an edit of the constraints
       or a stage script, or a patch applied in place, passes the lock while
       ``make`` rebuilds another "1.1" layout, and the frozen check compares
       the ECO with it.
     - medium
     - ``rtl/``, ``constraints/`` and the stage scripts are locked at release
       1.1's content, and the ECO stage stops on a start DEF whose sha256 is
       not run 44's.
     - ``signoff lock`` failed on a copy with one changed line in
       ``flow/eco.tcl``. The project's checks on bad inputs see the ECO stage
       stop on a start DEF with one added comment line, and a clean checkout
       rebuilt run 44's routed DEF byte for byte before the ECO.
   * - E5
     - ``runs/signoff.csv`` holds sign-off 10's figures of run 41, already
       1.4% below run 44 in wire length, so the 2% record check is not made
       against release 1.1.
     - medium
     - The ECO's configuration is named ``tlas``, and the record was renewed
       from run 44 by a ``--record`` run before the ECO was judged (sign-off
       12). The ECO adds its new flops to existing exceptions, and the record
       holds the exception counts exactly, so those three figures were
       renewed from run 52 alone (sign-off 13, ``--record --only
       exceptions``).
     - the record check of sign-off 14 against release 1.1's figures:
       17 of 17 items pass, wire length 1,101,099 um against 1,091,780
       (+0.85%) and setup +4.15 ps against +4.78 ps.

Runs
----

=====================================  =====================================================  ========
run                                    what it shows                                          status
=====================================  =====================================================  ========
workload                               sustained rays under a fixed pseudo-random stall,      passes
                                       18/N cycles per ray, no ray lost or duplicated,
                                       activity for power
caches                                 evictions, fills, joins, invalidates, second lookups   passes
stall_onset                            stall raised in the cycle after every macro read       passes
stack                                  PUSH and POP around spills and refills, overflow,      passes
                                       RETIRE with spills in flight
reset_core                             core reset alone in mid-traffic, links, credits,       passes
                                       reset with a record waiting east
reset_reg                              register-port reset alone in each cycle of a transfer  passes
reset_both                             both resets at their minimum lengths, random start,    passes
                                       register transfer cut in each cycle
registers                              register map, W1C, idempotent writes, counters         passes
passthrough                            latency exactly 2 cycles through stalls and resets     passes
bench at 6 to 9 slices                 the nine runs above on builds with ``SLICES`` = 6      pass at 6
                                       to 9, with ``make bench-slices`` (runs 18 and 22),     and 7,
                                       and against release 1.0.1's rates with ``make          workload
                                       bench-rates``                                          fails 18 at
                                                                                              8 and 9,
                                                                                              passes the
                                                                                              rates
first synthesis                        cells, flops and area at ``SLICES`` = 6, before scan   made
first floorplan                        macro legality, channels, utilization                  made
global route congestion map            overflow over the pass-through corridor                made
protocol models                        L1 port messages and node pipeline, with               pass
                                       ``make model``
=====================================  =====================================================  ========
