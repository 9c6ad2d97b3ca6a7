Functional ECO of release 1.2
=============================

Release 1.2 adds ERROR_INFO and ID version 2 by an ECO on the routed layout of
release 1.1 (run 44), not by a new layout. Runs 45 to 52 are the ECO stage
(``flow/eco_function.tcl``, ``make eco-layout``) on that layout, each from the
same start DEF (sha256 8504ff086a16...).

The stage synthesizes the patched RTL, writes the routed database's netlist,
and compares the two by simulation on 16,384 random patterns, with every
register, port and macro output as a named input. A register whose next
state differs, and every new register, gets the fan-in cone of the new
netlist, cut wherever a net of the new netlist has the same values as a net of
the routed database. The base cells that then drive nothing are removed.

Patch
-----

The patch of runs 47 to 52, from ``build/tlas_eco/eco/patch.json``:

================================== ========================================
item                               count
================================== ========================================
registers with a new next state    10 (``u_csr.core_rdata`` bits 0, 1, 2,
                                   8 to 13 and 31)
new flops                          27 (ERROR_INFO's 9, the 18 bits of the
                                   three kinds' rays)
new clock gates                    1 (``u_csr.u_error_info_gate.u_icg``)
logic cells copied                 101
base nets reused as cut points     54
base cells removed                 71
================================== ========================================

The equivalence checker proves the routed ECO netlist equal to the patched
RTL (``make equiv`` with the ECO's settings, 20 s), and the sign-off's equiv
and rtl checks pass on it.

Runs
----

Run 45 used the first form of the RTL patch, in which one 6-bit register took
the ray of the lowest error kind through a select on the events, placed each
new cell at the mean of its neighbours, and repaired on placement estimates.
Those estimates showed 1,086 base endpoints failing, and the repair resized
new cells for them. It was stopped before routing.

Run 46 repaired only slew and hold, on global-route estimates. The new cells
lay strewn between their sources: the error flag of kind 2 sits at x = 8 um
beside the node cache, the read data register at x = 259 um, and one cell of
the read data cone at x = 133 um. Setup at SS missed by 191.6 ps on
``u_csr.error_flags[2]`` to ``u_csr.error_info_ray[3]`` and by 299.9 ps on
``u_csr.held_address[0]`` to the same register::

   65.7  578.0 v rebuffer7261/Y (INVx6_ASAP7_75t_SL)
   ...
  109.9  860.9 ^ eco_cell_72/Y (AO21x1_ASAP7_75t_R)
  140.3 1156.0 ^ eco_cell_90/Y (OR2x2_ASAP7_75t_R)
  126.7 1282.7 ^ eco_cell_91/Y (OA331x1_ASAP7_75t_R)
        -191.6   slack (VIOLATED)

Three changes followed. The RTL patch now registers each kind's ray beside
its flag straight from the unit's register and selects at ERROR_INFO's load,
so no path runs from the events through a select (18 flops in place of 6).
Every new cell starts at the read data register and is legalized there. The
repair of slew, setup and hold on the new logic runs twice on extracted wires,
with every base cell and net marked dont-touch, and each round is routed
again.

Run 47 met setup at SS with +2.1 ps, but 2.2 ps below the base on every
input-port path. All 19 new clock sinks had gone to the nearest leaf, and the
mean clock arrival that the port budgets count from came 2.2 ps later in the
stage's timing. Run 48 puts at most two new sinks on a leaf: setup +4.0 ps in
the stage's timing, against +4.3 ps on run 44, hold +10.2 ps.

Run 48 (commit b33c650) also names the new registers with escaped brackets,
as the base names its own. With bare brackets the sign-off read the nets of
the new flops and of their clock leaves (72 nets) as having no parasitics.

The router still moved vias and short pieces of wire on 8 clock nets near the
new cells that took no new sink, the register block's gated counter clocks
among them (a via stack of ``_024531_`` moved by 36 nm, for example). Run 49
routed those nets first (``-first_nets``) and run 50 marked them dont-touch
while the router ran; both gave a routed DEF byte for byte equal to run 48's.
Run 51 (commit c68ab8a) marks every clock net that keeps its sinks special
while the router runs, so that its wires are obstacles, and checks all nets as
plain nets afterwards (no violation). Only the 10 leaves that take new sinks
changed, and the routed DEF differed from run 44's in 350 nets against 441.

A whole sign-off run on run 48 failed the clock check on one item: the new
clock gate, of drive 1, gave ERROR_INFO's 9 flops 86 ps of clock slew at TT,
over the 60 ps limit, since the repair leaves clock nets alone. Run 52 (commit
cb6aeab) sizes the new gate for its sinks (``ICGx4`` for 9). Run 52 is the
layout of release 1.2.

================================== ========== ========== ========== ==========
figure (stage timing)              run 46     run 47     run 48     run 52
================================== ========== ========== ========== ==========
setup at SS, clk group             -191.6 ps  +2.1 ps    +4.0 ps    +3.3 ps
setup at SS, stall group           +23.2 ps   +21.5 ps   +23.6 ps   +24.1 ps
setup at SS, path delay group      -299.9 ps  +33.1 ps   +37.1 ps   +44.0 ps
hold at FF                         +10.2 ps   +10.2 ps   +10.2 ps   +10.2 ps
cells added by the patch           129        129        129        129
cells added by repair              99         85         136        106
router violations                  0          0          0          0
================================== ========== ========== ========== ==========

Frozen layout
-------------

The sign-off's frozen check of sign-off 14 compares run 52 with the start DEF
and passes on ports, pins, pin order, outline, placement and clock tree:
cells_added 235, cells_removed 71 (the base cells that the patch removes,
each named in the configuration's ``except``), cells_resized 0, cells_moved
0 and nets_rerouted 687. The 28 new clock sinks (27 flops and the clock
gate) are named in the ``except`` of the clock tree. ``make net-changes``
counts 616 nets of the routed DEF that differ from run 44's (235 added, 208
with changed pins, 173 routed anew with the same pins) and 71 removed; the
only clock nets among them are the 10 leaves that took new sinks. The fill
around the new cells was taken out before legalization and put back after
routing. The abstract is release 1.1's byte for byte (``make model-diff``).

In the clean checkout of sign-off 14 the flow took 113 s from synthesis to
release 1.1's routed database (run 44, byte for byte), and the ECO stage 73 s
from the patched netlist to its saved database, after 20 s of synthesis, at
8 threads.

Scan
----

The 27 new flops are stitched into chain 2 ahead of
``u_csr.counters[59]``, which gives chains of 2,773 to 2,800 flops (0.97%
apart). The new clock gate's test enable is on the scan enable net of the
nearest base clock gate. The scan shift simulation on the ECO netlist passes on
all 8 chains. In a copy of run 48's netlist with the new gate's test enable tied
to 0, chain 2 read 1,414 wrong bits (design review row E2).
