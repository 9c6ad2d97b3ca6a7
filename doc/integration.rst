Trapani-TLAS integration notes
==============================

You place ``tlas`` once per SM as a hard macro. This page lists what the SM
integration needs beyond the interface document. Figures that rest on a layout
run name it. The views below were built from run 17, whose layout passed the
whole sign-off (sign-off 4).

Hand-off views
--------------

Views are built into ``build/tlas/`` (``views/`` below it for the abstract,
timing, netlist and parasitics).

=================== =================================== ==============
view                file                                made by
=================== =================================== ==============
layout              ``tlas.gds``                        ``make gds``
abstract            ``views/tlas.lef``                  ``make views``
timing at SS        ``views/tlas_ss.lib``               ``make views``
timing at FF        ``views/tlas_ff.lib``               ``make views``
netlist             ``views/tlas.v``                    ``make views``
parasitics          ``views/tlas.spef``                 ``make views``
constraints         ``constraints/tlas_func.sdc``,      committed
                    ``constraints/tlas_shift.sdc``
=================== =================================== ==============

The timing views are written from a session with one corner loaded, and from
constraints without the driving-cell lines, so that the fast view carries the
fast clock-to-output and no driver delay is counted twice at the top.

Pins and edges
--------------

=========================================== =======
interface                                   edge
=========================================== =======
``trv_*`` (rays, node lookups, stack,       west
commands, ``trv_link_up``)
``l1_*`` and ``tex_in_data``                north
``tex_out_data``                            south
``blas_*``                                  east
``reg_*``, ``scan_*``, ``test_mode``        east, south-east corner
``clk``, ``rst_n``                          south, centre
=========================================== =======

The pass-through bus enters and leaves in the same x range, so the neighbouring
block's wires need no detour. Signals use M2 to M7 and the supply straps M8 and
M9, so you can route over the block on M8 and M9 only where your grid joins
its straps.

Clocks and resets
-----------------

``clk`` is 0.680 ns and ``reg_clk`` 4.0 ns, asynchronous to each other. In shift
mode both run at 5.0 ns on the same edge. The block's clock tree has an insertion
delay of 409.7 to 463.7 ps at SS and 226.8 to 263.1 ps at FF (run 17), and the
port budgets count from the mean arrival at the registers, so you balance your
own tree to that mean.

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
whole chip. In a hierarchy the drops of the levels add, so you must give the
block its share of that limit and feed its M9 straps with at most the rest.
Sign-off 4, on run 17, passes the block's own limit of 3% with the rails
fed at their 29 (VDD) and 30 (VSS) M9 pin shapes, at the power of the bench's
workload (228.0 mW at TT): 2.72% on VDD and 2.73% on VSS. The macros' power is the specification's figure for each, since their
views are typical only.

Test
----

The block has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``,
stitched by placement. The ``reg_clk`` flops sit at the end of chain 7 behind a
lockup latch. Drive ``scan_en`` and ``test_mode`` high for shift. With
``test_mode`` high, the reset synchronizers pass the reset pins straight
through. Every chain ends on a scan flop's inverting output, so a chain with an
odd number of flops inverts its data.
