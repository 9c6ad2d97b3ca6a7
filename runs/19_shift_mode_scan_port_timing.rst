Shift-mode timing of the scan ports
===================================

Run 19 times the routed layout of run 17 again in shift mode, once with the
shift constraints as they were and once with tester timing on the scan data
ports. The layout, the netlist and the functional constraints did not change.

Cause
-----

The shift constraints bounded every input and output, the scan ports
included, to the 5.0 ns shift period with ``set_max_delay`` and dropped every
hold check with ``set_false_path -hold``. Nothing said when a tester may change
``scan_in`` or when ``scan_out`` is valid, and a ``scan_in`` change at the
clock edge would have broken the first flop of a chain without any report
showing it.

Fix
---

The scan data ports now carry input and output delays on the shift clock,
counted from the rising edge at the clock pins. ``scan_in`` changes 2.0 to
3.0 ns after the edge and ``scan_out`` is strobed 4.0 to 5.0 ns after it, so
both keep their setup and hold checks. ``scan_out[7]`` is timed on ``reg_clk``,
because the hold exception from ``reg_clk`` to ``clk`` would otherwise drop its
hold check. The functional ports and the reset pins keep the 5.0 ns bound
without a hold check, each with the reason stated in the constraints. The
derivation and the tester protocol are in the specification (Test, Shift
timing).

``make shift-ports`` loads the routed stage with the sign-off run's parasitics
of one corner per session, SS and then FF, and reports the setup and hold slack
of every scan data port. It fails on negative slack, on a port with no setup or
no hold check, on an object of the constraints that matches nothing and on a
missing layout, constraint file or parasitics file. The target pins the
layout tool to 4 threads.

Results
-------

Slack in ps, worst over the eight ports of each group, with the parasitics
that the last whole sign-off run extracted from run 17's layout. Before the
fix, the setup figure is against the 5.0 ns bound and not against a tester
edge.

==========  ======  =============  ============  ============  ===========
ports       corner  setup before   setup after   hold before   hold after
==========  ======  =============  ============  ============  ===========
scan_in     SS      4378.8         2235.5        none          1541.0
scan_in     FF      4655.3         2126.0        none          1742.7
scan_out    SS      4657.8         3166.4        none          317.0
scan_out    FF      4821.5         3541.1        none          169.3
==========  ======  =============  ============  ============  ===========

The smallest hold slack is at ``scan_out[7]``, whose last flop
(``u_csr.reg_rdata[8]``) sits on the shorter ``reg_clk`` tree. The worst
``scan_in`` setup path is ``scan_in[0]`` into
``u_blas_port.blas_ray_data[56]``, the first flop of chain 0. The last lines
at SS, with the old constraints and then with the new ones::

  shift-ports SS summary: scan_in setup 4378.8, scan_in hold none, scan_out setup 4657.8, scan_out hold none ps
  shift-ports SS FAIL: scan_in[0] has no hold check; scan_in[1] has no hold check; ...
  shift-ports SS summary: scan_in setup 2235.5, scan_in hold 1541.0, scan_out setup 3166.4, scan_out hold 317.0 ps
  shift-ports SS PASS

The sign-off command's own shift-mode sessions, in a run of its constraint
checks alone on its own extraction of the same layout, found the same worst
figures (in ns)::

  SS  setup         2.235532  u_blas_port.blas_ray_data[56]$_DFFE_PP_/SI  scan_in[0]
  SS  hold          1.540948  u_csr.core_rdata[8]$_DFFE_PP_/SI            scan_in[7]
  SS  output hold   0.317029  scan_out[7]  u_csr.reg_rdata[8]$_DFFE_PP_/QN
  FF  setup         2.125999  u_blas_port.blas_ray_data[56]$_DFFE_PP_/SI  scan_in[0]
  FF  output hold   0.169299  scan_out[7]  u_csr.reg_rdata[8]$_DFFE_PP_/QN

Checks on bad inputs
--------------------

The check failed, with a nonzero exit, on each of these inputs:

==========================================  ===============================================
input                                       verdict
==========================================  ===============================================
the shift constraints before the fix        FAIL at SS and FF, 16 ports with no hold check
the constraints without the ``scan_in``     FAIL at SS and FF, ``scan_in[0]`` to ``[7]``
input delays                                with no setup and no hold check
a parasitics folder without the FF file     FAIL at FF, no FF parasitics
==========================================  ===============================================

The flow's stage summary was run once on run 17's layout with the new
constraints and the sign-off parasitics of both corners. It read the shift
constraints with no object unmatched and found the same 2 unconstrained
endpoints as before (``reg_addr[1:0]``, which are not read). Every shift-mode
path from a functional input ended at a scan flop's ``D`` pin.

Not checked
-----------

The whole sign-off was not run on the new constraints, so its slack,
clocks and electrical checks in shift mode are open until the next whole run.
No layout was built with the new constraints, and the flow's own extraction
was not used.
The scan shift simulation, which changes ``scan_in`` after each falling edge,
was not run again. It has no cell delays, so it does not check the windows.

Budgets in the sign-off configuration
-------------------------------------

The sign-off command holds every port delay against a budget of its
configuration. The early sign-off of CI on the placed layout failed its
constraint check on both scan port groups, which had none (``no
[[timing.port]] gives input_ns``). Commit 7d9368d added budgets from the tester
windows, counted from the pins. The function checks of CI on that commit then
failed the lock check, because a configuration that is not locked may not move
the locked budgets' reference (``timing.port.against``). Commit bdf9fda counts
the scan ports' delays from the mean clock arrival, as every other port of the
block, and widens the minimum input delay and the maximum output delay by
0.5 ns over the tester windows for the tree's 0.23 to 0.46 ns, so that the
checks are at least as strict as at the pins:

=============  =======================  =======================
port           before (from the pins)   after (from the mean)
=============  =======================  =======================
``scan_in``    2.0 to 3.0 ns            1.5 to 3.0 ns
``scan_out``   0 to 1.0 ns              0 to 1.5 ns
=============  =======================  =======================

The slack figures above are those of the pin-referenced constraints. In
sign-off 7, with the mean-referenced ones, the sign-off command passed sdc (21
of 21 items) and slack (42 of 42), and ``make shift-ports`` gave:

=========  ======  =============  ============  ==============  =============
corner     unit    scan_in setup  scan_in hold  scan_out setup  scan_out hold
=========  ======  =============  ============  ==============  =============
SS         ps      1,766.8        1,444.4       3,086.2         112.0
FF         ps      1,861.4        1,474.3       3,286.7         51.4
=========  ======  =============  ============  ==============  =============
