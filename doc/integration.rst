Trapani-TLAS integration notes
==============================

You place ``tlas`` once per SM as a hard macro. This page lists what the SM
integration needs beyond the interface document. Release 1.3 is release 1.2's
function with three faults repaired, laid out anew in run 57 inside release
1.2's outline and pins. The section Release 1.3 gives its figures where they
differ from those of the layout of releases 1.1 and 1.2, and the sections
after it give release 1.1's figures of run 44 (the RTL of commit b2fe840 laid
out by the flow of commit b62fdb6), which hold for release 1.3 wherever that
section names no new figure. Every figure names the run or check that made
it.

Sign-off 19 is the whole sign-off of run 57 with the release bars, on a clean
checkout of commit dec3763. Its report gives the verdict SIGNOFF PASS, with 30
checks passed, record (17 of 17), faults (7 of 7) and clocks among them, and
the other four not applicable. It measures +5.69 ps of setup at SS and
+8.18 ps of hold at FF, and meets the goals that release 1.1 set: 147.78 mW
against at most 205, 15,036.5 um2 of standard cells against at most 16,000, and a
static drop of 1.67% against at most 2.0% a rail. Every own step of its ``make signoff`` passed, scan-sim, equiv, reset-paths, readback, sdc-readback, spef-correlation, shift-ports, xprop and bench-rates (18.000, 18.000, 18.086, 18.264) among them, but two that ``signoff/pending`` lists, the targets step's planned starting utilization and the bench at 9 slices (18.264), so ``make signoff`` ended OPEN after 121 minutes.

Release 1.3
-----------

Release 1.3 keeps release 1.2's ports, register map (ERROR_INFO at 0x50 and
ID 0x544C0002, which release 1.2 added by a functional ECO), clocks and port
budgets, and repairs three faults that the interface document's rules already
excluded:

* A stack operation is judged by its ray's state in the cycle of its
  acceptance, also when it waits behind other rays' operations while a ray
  record or a RETIRED changes that state.
* A node lookup accepted while another lookup of its ray is unanswered is
  counted in ERRORS, also after the response to an earlier one.
* ``trv_node_req_ready``, ``trv_node_rsp_valid`` and ``l1_req_valid`` change
  only at a ``clk`` edge. In release 1.2 they fell when ``rst_n`` fell,
  between edges. Every valid, ready and link output now falls at the first
  rising ``clk`` edge with ``rst_n`` low, and ``reg_ack`` still falls at once,
  as the interface document states.

Build release 1.3's views with ``make release``. They go to
``build/tlas_release/`` and ``build/tlas_release/views/``, under the same
names as release 1.1's, from the release's routed database
(``build/tlas_release/5_eco.odb``).

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - item of release 1.3
     - against release 1.2
     - read from
   * - abstract ``views/tlas.lef``
     - equal byte for byte: pins, outline, supply pins and obstructions
     - ``cmp`` with release 1.2's
   * - outline and macros
     - unchanged: 294.03 x 196.02 um, the macros at release 1.1's places; the
       floorplan keeps the outline where the new netlist would size it 714
       rows by 5,395 sites, and places every pin from the table of run 44
     - floorplan log and DEF
   * - netlist ``views/tlas.v``
     - a new layout: 92,967 placed cells and 15,036.5 um2 of standard cells
       (90,780 and 14,863.2 um2 in run 52), 22,410 flops with scan (22,216)
     - ECO stage summary, scan-sim
   * - timing models
     - every arc moves, as in a new layout. Of the ``clk`` arcs at SS,
       clock-to-output moves by -84.8 to +110.4 ps and setup by -139.1 to
       +144.9 ps; at FF by -40.1 to +67.9 and -58.7 to +74.0 ps. The
       register port's ``reg_rdata`` clock-to-output is 222 ps earlier on
       average at SS, and its inputs ask up to 223 ps more hold at SS and
       95 ps at FF
     - ``flow/model_diff.py`` against release 1.2's views
   * - clock tree arcs
     - ``clk``: earliest +23.9 ps at SS (410.0 to 433.9 ps), latest +3.5 ps
       (506.3 to 509.8 ps); ``reg_clk``: +43.8 ps and +29.1 ps (239.0 to
       282.9 ps, 263.2 to 292.4 ps)
     - ``flow/model_diff.py``
   * - mean clock arrival and skew of ``clk`` at SS
     - 395.1 ps mean arrival, 51.0 ps skew, port registers within
       26.9 ps of the mean
     - sign-off 19, clocks
   * - constraints
     - the committed constraints, resolved on the new layout, equal in every
       slack (``make sdc-readback``)
     - ``make views``

Re-time the SM with release 1.3's timing models: they are those of a new
layout, not small moves of release 1.2's, though every port budget of the
specification holds (sign-off 19). The comparison above reads release 1.2's
models, written from run 52's database by ``flow/timing_model.tcl`` one corner
a session, against run 57's.

Read back as for release 1.1, the views pass: ``make readback`` at SS and FF
in both modes with a smallest setup margin to the budget of 72.3 ps
(``l1_rsp_valid``, SS; 75.0 ps in release 1.2) and a
smallest hold margin of 34.1 ps (``reg_req``, FF; 45.1 ps), and ``make
sdc-readback`` with every port and
path group equal to the committed constraints. With the hand-off netlist, SPEF
and SDC files the block's worst slack in function mode is +5.69 ps for
setup at SS (+2.49 ps in release 1.2) and +11.6 ps for hold at FF.

On the workload at TT the block draws 147.78 mW in sign-off 19 (macros
101.8 mW with their full-rate figures, flops 20.6, clock tree
11.1, other logic 14.3), against 147.43 mW in release 1.2, and drops
1.67% at most on one rail, against 1.63%. Plan your grid as the section Power
says.

The scan chains hold 22,410 flops, 2,801 to 2,802 a chain, as
``build/tlas_release/scan_chains.txt`` lists them. With the parasitics of
sign-off 19, ``make shift-ports`` gives a worst slack of +1,729.9 ps for setup
(``scan_in`` at SS) and +55.0 ps for hold (``scan_out[6]`` at FF).

Known limits of release 1.3, besides those of release 1.1 below:

* The worst setup path at SS is ``l1_rsp_data[167]`` into
  ``u_l1_port.capture_data[167]``, with +5.7 ps in sign-off 19 (+4.15 ps in
  release 1.2). ``make spef-correlation`` with the parasitics of sign-off 19
  gives 3.37 ps more setup slack on average over the 210 worst endpoints at SS
  with the hand-off SPEF, and at most 25.41 ps more, so the hand-off SPEF is
  the optimistic one at SS; hold at FF agrees within 5 ps at 206 of 207
  endpoints (5.32 ps at most).
* The sign-off's DRC draws 120 of the die's 600 windows a run, and only
  sign-off 19's draw has run on release 1.3's layout, clean. On release 1.2's
  layout 20 draws reached 484 of them, all clean; the rest lie mostly over
  the macros and in fill-only corners, which the draw weights least.

Outline
-------

The outline is derived by the floorplan from the synthesized netlist's area at
62% starting utilization, 1.5 times as wide as high, as the specification's
section on the outline gives. Release 1.1 has fewer and smaller cells, so the
die shrank by 4.8%.

================  =================  ================  ===================
item              run 44             run 17            read from
================  =================  ================  ===================
die               294.03 x 196.02    301.32 x 200.88   routed DEF
                  um, 57,636 um2     um, 60,529 um2
core              289.71 x 191.70    297.00 x 196.56   routed DEF rows
                  um                 um
starting          61.46%             61.47%            floorplan report
utilization
standard cells    90,616 cells,      114,169 cells,    ECO stage summary
after the ECO     14,841.5 um2       17,179.8 um2
================  =================  ================  ===================

The core keeps 2.16 um to the die edge on every side. The 17 SRAM macros and
their placement rules are as in release 1.0.1.

Hand-off views
--------------

Every view is built from the routed database (``build/tlas/5_eco.odb``) into
``build/tlas/views/``, except the layout, which goes to ``build/tlas/``.

=================== ================================ ============= ==========================================
view                file                             made by       contents
=================== ================================ ============= ==========================================
layout              ``tlas.gds``                     ``make gds``  the kit's
drawn cells, and each macro's
                                                                   outline from its LEF
abstract            ``views/tlas.lef``               ``make        outline,
signal pins, supply pins on the
                                                     views``       M8 and M9 straps, M1 to M7 obstructed
netlist             ``views/tlas.v``                 ``make        the routed
netlist with scan, without
                                                     views``       fill, decap and taps
parasitics          ``views/tlas.spef``              ``make        extracted from the routed layout
                                                     views``
constraints, func   ``views/tlas_func_ss.sdc``,      ``make        function
mode, standalone, one file
                    ``views/tlas_func_ff.sdc``       views``       per corner
constraints, shift  ``views/tlas_shift_ss.sdc``,     ``make        scan shift
mode, standalone, one file
                    ``views/tlas_shift_ff.sdc``      views``       per corner
timing, func        ``views/tlas_ss.lib``,           ``make        every data
port against ``clk`` or
                    ``views/tlas_ff.lib``            views``       ``reg_clk`` in function mode
timing, shift       ``views/tlas_shift_ss.lib``,     ``make        every data
port against the 5.0 ns shift
                    ``views/tlas_shift_ff.lib``      views``       clocks, with scan enabled
=================== ================================ ============= ==========================================

The kit ships no layout of the SRAM macros, so the GDS holds each macro as a
cell with only its outline (layer 235/0) from its LEF. Its pins are in the LEF
alone, because the LEF pin shapes drawn on M4 break the kit's M4 width rule.
Replace these cells by the macros' own layout when you stream out the chip.

The constraint files are written back from a session that read the routed
layout, its parasitics and the committed constraints, one session per mode and
corner. They hold resolved values and name no file. Each port delay counts
from the clock pin of the register nearest the mean clock arrival, and that
register differs between SS and FF, so use the file of the corner that you
time. ``make check-sdc`` fails on a constraint file that names a path, sources
a file or uses a Tcl variable. Cell names from synthesis contain a dollar sign
inside braces (for example ``north_stage[119]$_DFF_P_``), which Tcl does not
substitute.

Each timing model is written from a session with one corner loaded, and from
constraints without the driving-cell lines, so that the fast model carries the
fast clock-to-output and no driver delay is counted twice at the top. Each
model also holds the clock's insertion delay as clock tree path arcs on
``clk`` and ``reg_clk``.

Use the function-mode models for the function mode. Their scan ports carry
arcs too, but these only bound the scan data ports to one core cycle, as the
function-mode constraints do. Use the shift-mode models to time the scan
chains' ports against the shift clocks. In shift mode every data port is
bounded to the shift period and has no hold check, so these models carry no
hold arcs at the ports.

=================== ============= ================ =======================
arc, first table    run 44        run 17           model
entry
=================== ============= ================ =======================
``clk`` to          490.0 ps SS,  550.0 ps SS,     ``tlas_ss.lib``,
``blas_link_up``    260.9 ps FF   295.9 ps FF      ``tlas_ff.lib``
=================== ============= ================ =======================

Read-back
~~~~~~~~~

Two checks read the views back as a parent team would. ``make readback``
places the block in a small top with a register beside each port group and
times it with the LEF and the timing models. ``make sdc-readback`` times the
hand-off netlist with the hand-off SPEF and each SDC file, and fails where a
slack of the block, a path group or one of the 3,619 data ports differs by
more than 1 ps from the committed constraints on the routed database.

=====================  =============================================  =======================
check on run 44        result                                         release 1.0.1
=====================  =============================================  =======================
``make readback``      PASS at SS and FF, 20 checks a corner in func  PASS (run 20)
                       mode and 2 in shift mode, smallest setup
                       margin to the budget 76.2 ps
                       (``l1_rsp_valid``, SS), smallest hold margin
                       44.7 ps (``reg_req``, FF)
``make sdc-readback``  PASS in both modes at SS and FF, the block,    PASS, every slack equal
                       every path group and every port equal to the   (run 23, sign-off 9)
                       committed constraints
=====================  =============================================  =======================

With the hand-off netlist, SPEF and SDC files, the block's worst slack in
function mode is +4.30 ps for setup at SS and +10.15 ps for hold at FF
(``make sdc-readback`` on run 44). Both sides of that check find the same 56
drivers without parasitics and leave the same two ports unconstrained
(``reg_addr[1:0]``, which the block never reads, since its registers are
whole words).

Pins and edges
--------------

The table below is generated by ``make pin-table`` from the abstract
(``views/tlas.lef``) of run 44. Positions are the pin centres along the edge
in um, from the south-west corner. Every pin lies on the outline, on the layer
that the floorplan gave it, and ``make views`` checks each against the routed
DEF.

.. Generated by flow/pin_table.py (make pin-table) from build/tlas/views/tlas.lef,
.. sha256 fa822a7c527f, 3621 signal pins. Do not edit the table.

==============================================  =====  =====  ====  ==============
interface                                       edge   layer  pins  position (um)
==============================================  =====  =====  ====  ==============
``trv_*``                                       west   M4     563   9.5 to 183.8
                                                       M6     403   9.1 to 183.7
``l1_*``                                        north  M5     667   55.1 to 217.5
                                                       M7     472   55.1 to 217.6
``tex_in_data``                                 north  M5     308   251.9 to 289.8
                                                       M7     220   251.9 to 289.8
``tex_out_data``                                south  M5     314   253.2 to 291.8
                                                       M7     214   253.2 to 291.7
``blas_*``                                      east   M4     226   50.8 to 154.2
                                                       M6     137   50.7 to 155.3
``reg_*`` (with ``reg_clk`` and ``reg_rst_n``)  east   M4     46    2.0 to 39.9
                                                       M6     31    2.1 to 40.0
``scan_en``, ``scan_in``, ``scan_out``          east   M4     12    2.1 to 34.4
                                                       M6     5     2.2 to 34.4
``test_mode``                                   east   M6     1     36.0
``clk``                                         south  M7     1     147.0
``rst_n``                                       south  M5     1     148.0
==============================================  =====  =====  ====  ==============

.. End of the generated pin table

The pass-through corridor moved to the east edge in release 1.1, so
``tex_in_data`` and ``tex_out_data`` now lie between 251.9 and 291.8 um,
against 217.6 to 257.6 um in release 1.0.1. The bus still enters and leaves in
the same x range, so the neighbouring block's wires need no detour. The L1
pins keep their span of 55.1 to 217.6 um along the north edge, but the placer
ordered them anew, and 1,137 of the 1,139 moved, by 13.2 um on average and up
to 89.5 um. The traversal pins now span 9.1 to 183.8 um of the west edge
(16.5 to 163.7 um in release 1.0.1) and the BLAS pins 50.7 to 155.3 um of the
east edge (87.1 to 172.5 um). ``clk`` and ``rst_n`` moved 3.6 um west with the
smaller die. Take every position from the new abstract, since almost no pin
kept its place.

The abstract obstructs M1 to M7 over the whole outline except the pins, each
with the layer's spacing around it. M8 and M9 are not obstructed. Their only
shapes are the block's supply straps, which the abstract gives as the pins of
``VDD`` and ``VSS``, horizontal on M8 and vertical on M9, with the nets
alternating. The M8 straps of release 1.1 are 1.4 um wide and stand 2.56 um
apart (37 for each net), against 1.6 um every 5.04 um in release 1.0.1, so M8
leaves gaps of only 1.16 um between straps. The M9 straps are unchanged in
pitch, 1.6 um wide every 5.04 um (28 for VDD and 29 for VSS), and leave gaps
of 3.44 um. Route over the block on M9 between the straps, and expect little
room on M8.

Clocks and resets
-----------------

``clk`` is 0.680 ns and ``reg_clk`` 4.0 ns, asynchronous to each other. In shift
mode both run at 5.0 ns on the same edge.

The port budgets of the interface document count from the mean arrival of the
clock at the block's registers, not from the ``clk`` pin. Balance your tree so
that your registers on the other side of a port see the clock at the same time
as that mean, that is, drive the block's ``clk`` pin earlier than those
registers by the mean insertion delay below. The timing models carry the
block's tree as clock tree path arcs, so a top-level timing run that reads them
sees the same delays.

============================================ ============== ============== ==============
clock insertion delay of ``clk``             SS, run 44     FF, run 44     run 17, SS / FF
============================================ ============== ============== ==============
mean arrival at the registers                345.0 ps       197.3 ps       406.7 / 229.3
clock tree arcs of the timing models         308.8 to       174.9 to       378.1 to 428.1 /
                                             389.5 ps       227.8 ps       211.7 to 246.6
registers and macro clock pins, sign-off     334.9 to       187.7 to       409.7 to 463.7 /
parasitics, derates off                      415.9 ps       243.6 ps       226.8 to 263.1
============================================ ============== ============== ==============

The first two rows come from the timing model sessions of ``make views`` on
run 44 (the rising arcs' first table entry), and the third from
``make targets`` on run 44 with the parasitics of sign-off 11.
The mean arrival is 61.7 ps earlier at SS than in release 1.0.1. The tree's
leaves are now aimed at a 45 ps slew with a skew bound of 45 ps, which
shortened the tree by 25 to 41 ps at the clock tree stage (runs 37 and 39).
The spread over the registers and macro clock pins grew from 54.0 to 81.0 ps
at SS. At SS the earliest arrival is at a data macro of the instance cache and
the latest at the fill index registers of the node cache's miss tracker, which
release 1.1 put behind clock gates.

``reg_clk`` reaches its registers at a mean of 153.1 ps at SS and 93.0 ps at
FF, against 199.8 and 115.0 ps in release 1.0.1, and its model arcs span 142.9
to 165.9 ps at SS and 85.5 to 100.0 ps at FF. Its 76 flops are placed 102 to
159 um up the east side of the block, above the ``reg_*`` pins at 2 to 40 um,
so its tree runs about 120 um north from the pin.

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released inside the
block. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at
least 4 ``reg_clk`` cycles. Either can be pulsed alone. The three link outputs
fall while the core is in reset, and the partners must follow the link rules of
the interface document, which include returning their full credit counts when
the link rises. After power-up the outputs are defined only from the first
``clk`` edge with ``rst_n`` low, so hold the partners in reset until then.

Power
-----

On the testbench's workload at TT the block draws 147.45 mW in sign-off 11,
against 227.87 mW in release 1.0.1 (sign-off 9). Release 1.1 aimed at 205 mW
at most.

=======================================  ===========  ===========
power (mW)                               sign-off 11  sign-off 9
=======================================  ===========  ===========
macros, Liberty power at the workload    14.0         67.7
macros, full-rate figures                88.0         88.0
flops                                    20.1         35.3
clock tree                               10.9         19.7
other logic                              14.5         17.2
total                                    147.5        227.9
=======================================  ===========  ===========

The sign-off's power settings add the specification's full-rate figure to each
macro's Liberty power at the workload's activity: 6.0 mW for each of the twelve
256x128 macros, 5.0 mW for each of the two 64x256 and 2.0 mW for each of the
three 256x32, 88.0 mW in all. The sign-off reports the two macro rows together
(102.0 mW in sign-off 11). Release 1.1 gives a macro a clock edge only in a
cycle that accesses it, so the Liberty part fell to a fifth, while the
full-rate figures stay. Without them the block draws 59.5 mW.

The specification's static drop limit is 3% of the supply on each rail for the
whole chip, and in a hierarchy the drops of the levels add. The drop analysis
draws the whole 147.45 mW, each macro with its Liberty power plus its full-rate
figure, so the drop is conservative by the macros' Liberty part. Fed at all of
its M9 strap pins (28 for VDD, 29 for VSS), the block drops 1.63% (11.4 mV) on
VDD and 1.00% (7.0 mV) on VSS in sign-off 11, against 2.73% and 2.74% in
release 1.0.1.

======================  =================  =================
static drop             sign-off 11        sign-off 9
======================  =================  =================
VDD                     1.63%, 11.4 mV     2.73%, 19.1 mV
VSS                     1.00%, 7.0 mV      2.74%, 19.2 mV
left to your grid       1.37% (9.6 mV)     0.26% (1.8 mV)
======================  =================  =================

The worst VDD pin is the output buffer of ``tex_out_data[6]`` in the south-east
corner (291.6, 13.2 um), and the worst VSS pin the root buffer behind the node
cache's front clock gate at (48.8, 44.8 um). Release 1.1 holds the block to at
most 2.0% a rail, so plan your grid, from the bumps to the block's M9 pins, for
the 1.0% of the supply (7 mV at 0.7 V) that this target leaves rather than for
the present 1.37%. Land the chip's straps on every M9 pin of the block.

Test
----

The block has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``,
stitched by placement, with the flops of one clock gate next to each other.
In run 44 they hold 22,189 flops in chains of 2,773 and 2,774, against 22,919
flops in chains of 2,864 and 2,865 in run 17, as the scan chain file of each
layout lists them. The 76 ``reg_clk`` flops sit at the end of chain 7 behind
a lockup latch. Every chain ends on a scan flop's inverting output, so a
chain with an odd number of flops inverts its data (chains 0, 2 and 5 in
run 44).

To shift, stop the clocks, set ``scan_en`` and ``test_mode`` to 1, hold
``rst_n`` and ``reg_rst_n`` deasserted, and run ``clk`` and ``reg_clk`` at
5.0 ns with one rising edge. With ``test_mode`` high the reset synchronizers
pass the reset pins straight through. Mask every functional output while the
chains shift.

=================== =============================== ===============================
port                tester action                   time after the edge at the pins
=================== =============================== ===============================
``scan_in[7:0]``    changes the next bit            2.0 to 3.0 ns
``scan_out[7:0]``   strobes the bit                 4.0 to 5.0 ns
``scan_en``,        held at 1                       whole shift, changed with the
``test_mode``                                       clocks stopped
``rst_n``,          held deasserted                 whole shift
``reg_rst_n``
=================== =============================== ===============================

In shift mode the scan data ports keep their setup and hold checks against
these windows. On run 44 with the parasitics of sign-off 11,
``make shift-ports`` gives a worst slack of +1,689.1 ps for setup
(``scan_in[0]`` at SS) and +54.4 ps for hold (``scan_out[6]`` at FF), against
+1,766.8 and +51.4 ps in release 1.0.1 (sign-off 7). The derivation is in the
specification's section on shift timing. The shift-mode models
(``tlas_shift_ss.lib`` and ``tlas_shift_ff.lib``) carry the scan ports' arcs
against the shift clocks.

Estimates
---------

The SRAM macros have typical timing views only. Sign-off derates their cells by
10% at every corner, so every path into or out of a macro, and the insertion
delay of the macros, is an estimate. Their power in the IR analysis adds the
specification's full-rate figure for each kind to their Liberty power (see
Power), and the power of the block (the bench's workload, from a simulation
without delays) leaves out glitches. The read-back of the timing models uses
the placement's wire estimate for the parent's side of each port.

Known limits
------------

* The block is built at 3 slices, which the size rule of the specification
  gives, and reads 18 slice cycles per ray there (sign-off 11) and 18.000 at 6
  and 7 slices. Above 7 slices the RTL has four instance result entries and
  two banks for the world-ray save and the short stacks (19 macros). With one
  instance hit per ray the workload then reads 18.086 at 8 slices and 18.264
  at 9, because each ray makes two transfers on the command channel and two
  on its response channel, which at 9 slices is one on each in every cycle,
  and the 64 ray IDs bound the rate over the round trip. The figures at 6 to
  9 slices come from ``make bench-slices`` on the RTL of run 44, run by
  ``make signoff`` for sign-off 11, and equal those of run 22 at 8 and 9
  slices.
* The block's worst setup path at SS runs from the L1 response data into its
  capture register (``l1_rsp_data[435]`` into
  ``u_l1_port.capture_data[435]``), with +4.78 ps in sign-off 11. The input
  budget counts from a reference register whose clock arrives about 53 ps
  after the capture register's, so the path loses that much of its cycle
  inside the block. It also carries two hold delay cells, which hold repair
  added for FF (+42.3 ps of hold there) and which take 170 ps at SS. Keep the
  L1's output delay on ``l1_rsp_data`` within the input budget of the
  interface document, since the block has only 4.78 ps to spare there.
* The SPEF is the layout flow's extraction. ``make spef-correlation`` times
  run 44 on the committed constraints, once with it and once with the
  parasitics of sign-off 11. Over the 211 worst setup endpoints at SS the
  hand-off SPEF gives 1.20 ps less slack on average and up to 11.45 ps less,
  and 201 of them agree within 5 ps. Hold at FF agrees within 5 ps at 204 of
  the 205 endpoints compared, the hand-off SPEF giving 0.78 ps more on average
  and up to 6.09 ps more. Port paths move for a second reason. Their budgets
  count from a reference register that each extraction picks on its own wires,
  so a port's slack moves with the reference as well as with the wires. With
  the parasitics of sign-off 11 that session reads +4.89 ps from
  ``l1_rsp_data[435]`` and +31.37 ps at ``l1_req_valid``, where the slack
  check of sign-off 11, which picks its reference again, reads +4.78 ps and
  +71.43 ps. Allow about 12 ps of setup at SS for these differences in a flat
  timing run of the SM. On run 17 with the parasitics of sign-off 9 the same
  comparison gave +3.52 ps on average and up to +18.42 ps.
* The mutant check of sign-off 11 on the RTL of run 44 (commit b2fe840) caught
  28 of 30 mutants in the draw over all modules and 19 of 20 in control logic,
  within both bars, and proved one more in each draw equivalent. Three
  survive. Mutant 15 inverts the clock into one clock gate of the transform's
  side queue, which no simulation without delays can see. Mutant 103 holds bit
  28 of the stall cycle counter at 0. That counter starts from 0 and counts
  each stall cycle, so the bit is set only after 2^28 stall cycles, far beyond
  the 9,897 cycles of the workload. Mutant 22 holds bit 2 of the count of ray
  62's stack blocks in L1 at 0, which changes only a count of 4 to 7 blocks.
  Why the bench never shows it has not been analysed.
* The static drop of the block alone takes 1.63% of the 3% budget on VDD (see
  Power).
* DRC and LVS in sign-off 11 take the SRAM macros as black boxes with their
  LEF pins. The DRC deck ran on 120 of the die's 600 windows and found no
  violation, leaving aside 153,098 markers in 16 rules that the kit's stock
  blocks break too. The other windows of run 44 have not been checked. The kit
  has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins
  and extracted no device. The DRC windows of release 1.0.1 (467 of the 651
  drawn, all clean) were drawn on the GDS of run 17 only.
