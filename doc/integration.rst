Trapani-TLAS integration notes
==============================

You place ``tlas`` once per SM as a hard macro. This page lists what the SM
integration needs beyond the interface document. Figures that rest on a layout
run name it. The views below were built from run 17, whose layout passed the
whole sign-off with the release bars (sign-offs 7 and 9).

Hand-off views
--------------

Every view is built from the signed-off routed database
(``build/tlas/5_eco.odb``) into ``build/tlas/views/``, except the layout,
which goes to ``build/tlas/``.

=================== ================================ ============= ==========================================
view                file                             made by       contents
=================== ================================ ============= ==========================================
layout              ``tlas.gds``                     ``make gds``  the kit's drawn cells, and each macro's
                                                                   outline from its LEF
abstract            ``views/tlas.lef``               ``make        outline, signal pins, supply pins on the
                                                     views``       M8 and M9 straps, M1 to M7 obstructed
netlist             ``views/tlas.v``                 ``make        the routed netlist with scan, without
                                                     views``       fill, decap and taps
parasitics          ``views/tlas.spef``              ``make        extracted from the routed layout
                                                     views``
constraints, func   ``views/tlas_func_ss.sdc``,      ``make        function mode, standalone, one file
                    ``views/tlas_func_ff.sdc``       views``       per corner
constraints, shift  ``views/tlas_shift_ss.sdc``,     ``make        scan shift mode, standalone, one file
                    ``views/tlas_shift_ff.sdc``      views``       per corner
timing, func        ``views/tlas_ss.lib``,           ``make        every data port against ``clk`` or
                    ``views/tlas_ff.lib``            views``       ``reg_clk`` in function mode
timing, shift       ``views/tlas_shift_ss.lib``,     ``make        every data port against the 5.0 ns shift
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
a file or uses a Tcl variable, and ``make sdc-readback`` times the block with
each file, the hand-off netlist and the SPEF, and fails where a slack of the
block, a path group or a data port differs by more than 1 ps from the
committed constraints (run 23). Cell names from synthesis contain a dollar sign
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
arc                 SS            FF               model
=================== ============= ================ =======================
``clk`` to          550.0 ps      295.9 ps         ``tlas_ss.lib``,
``blas_link_up``                                   ``tlas_ff.lib``
(first table entry)
=================== ============= ================ =======================

Pins and edges
--------------

The table below is read from the abstract (``views/tlas.lef``) of run 17.
Positions are along the edge in um, from the south-west corner. Every pin is
exactly on the outline, on the layer that the floorplan gave it.

=============================== ====== ===== ===== ===================
interface                       edge   layer pins  position (um)
=============================== ====== ===== ===== ===================
``trv_*``                       west   M4    563   16.5 to 163.6
                                       M6    403   16.5 to 163.7
``l1_*``                        north  M5    670   55.1 to 217.5
                                       M7    469   55.1 to 217.6
``tex_in_data``                 north  M5    320   217.6 to 255.9
                                       M7    208   217.7 to 255.9
``tex_out_data``                south  M5    310   219.2 to 257.6
                                       M7    218   219.3 to 257.6
``blas_*``                      east   M4    211   87.1 to 172.5
                                       M6    152   88.7 to 172.4
``reg_*`` (with ``reg_clk``     east   M4    44    2.0 to 39.9
and ``reg_rst_n``)                     M6    33    2.1 to 40.0
``scan_en``, ``scan_in``,       east   M4    11    2.1 to 34.5
``scan_out``                           M6    6     2.2 to 33.9
``test_mode``                   east   M6    1     35.9
``clk``                         south  M7    1     150.7
``rst_n``                       south  M5    1     151.6
=============================== ====== ===== ===== ===================

The pass-through bus enters and leaves in the same x range, so the neighbouring
block's wires need no detour. The abstract obstructs M1 to M7 over the whole
outline except the pins, each with the layer's spacing around it. M8 and M9
are not obstructed. Their only shapes are the block's supply straps, which the
abstract gives as the pins of ``VDD`` and ``VSS`` (horizontal on M8, vertical
on M9), so you can route over the block on M8 and M9 between the straps.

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

============================================ ============== ==============
clock insertion delay of ``clk``             SS             FF
============================================ ============== ==============
mean arrival at the registers                406.7 ps       229.3 ps
clock tree arcs of the timing models         378.1 to       211.7 to
                                             428.1 ps       246.6 ps
registers and macro clock pins, sign-off     409.7 to       226.8 to
parasitics, derates off                      463.7 ps       263.1 ps
============================================ ============== ==============

The first two rows come from the timing model runs of run 20 and the third from
the targets script on run 17 with the parasitics of sign-off 5. The latest
arrivals are at the instance cache's data macros. ``reg_clk`` reaches its
registers at a mean of 199.8 ps at SS and 115.0 ps at FF.

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released inside the
block. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at
least 4 ``reg_clk`` cycles. Either can be pulsed alone. The three link outputs
fall while the core is in reset, and the partners must follow the link rules of
the interface document, which include returning their full credit counts when
the link rises. After power-up the outputs are defined only from the first
``clk`` edge with ``rst_n`` low, so hold the partners in reset until then.

Power
-----

The specification's static drop limit is 3% of the supply on each rail for the
whole chip, and in a hierarchy the drops of the levels add. The block was
analysed with each rail fed at all of its M9 strap pins (29 for VDD, 30 for
VSS) at the power of the testbench's workload, 227.9 mW at TT, and drops 2.73%
on VDD and 2.74% on VSS (sign-off 7). That leaves your grid 0.26% of the
supply, about 1.8 mV at 0.7 V, from the bumps to the block's M9 pins, so you must
land the chip's straps on every M9 pin of the block and keep the bumps above
it. If your grid cannot hold that, the block's grid must be widened, which
needs a new layout run. The macros' power in that analysis is the
specification's figure for each (6.0, 2.0 and 5.0 mW), because their views
are typical only.

Test
----

The block has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``,
stitched by placement, 22,919 flops in chains of 2,864 and 2,865. The
``reg_clk`` flops sit at the end of chain 7 behind a lockup latch. Every chain
ends on a scan flop's inverting output, so a chain with an odd number of flops
inverts its data.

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
these windows. On run 17 with the sign-off parasitics the worst slack of the
scan ports is setup +1,766.8 ps (``scan_in`` at SS) and hold +51.4 ps (``scan_out``
at FF), from ``make shift-ports`` in sign-off 7. The derivation is in the specification's section
on shift timing. The shift-mode models (``tlas_shift_ss.lib`` and
``tlas_shift_ff.lib``) carry the scan ports' arcs against the shift clocks.

Estimates
---------

The SRAM macros have typical timing views only. Sign-off derates their cells by
10% at every corner, so every path into or out of a macro, and the insertion
delay of the instance cache's data macros, is an estimate. Their power in the
IR analysis is the specification's figure for each kind, and the power of the
block (the bench's workload, from a simulation without delays) leaves out
glitches. The read-back of the timing models uses the placement's wire
estimate for the parent's side of each port.

Known limits
------------

* The block is built at 3 slices, which the size rule of the specification
  gives, and reads 18 slice cycles per ray there and at 6 and 7 slices. Above
  7 slices the RTL has four instance result entries and two banks for the
  world-ray save and the short stacks (19 macros); the workload, with one
  instance hit per ray, then reads 18.086 at 8 slices and 18.264 at 9 (run
  22), because each ray makes two transfers on the command channel and two on
  its response channel, which at 9 slices is one on each in every cycle, and
  the 64 ray IDs bound the rate over the round trip.
* The SPEF is the layout flow's extraction. With it, and the SS constraints,
  the worst setup slack of the block alone is -0.21 ps at ``l1_req_addr[13]``,
  where the sign-off's own extraction gives +11.0 ps for the whole block (run
  23). Allow for that difference in a flat timing run of the SM.
* The sign-off's mutant check leaves one survivor, mutant 10, an inverted clock
  into one clock gate of the transform's side queue, which no simulation
  without delays can see.
* The static drop of the block alone takes 2.74% of the 3% budget (see Power).
* The sign-off's DRC draws 131 of the die's 651 windows a run. Eleven runs on the
  signed-off GDS drew 467 windows, all clean, and the other 184 are unchecked
  by the deck (``runs/21_drc_windows.rst``).
