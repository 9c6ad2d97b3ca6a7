Commands decided at acceptance, and port valids off the clock gates
===================================================================

Runs 12 to 14 took the RTL change that the first whole sign-off called for
(a third INSTANCE of a ray was answered SENT where the interface document's
command table asks for ERROR), and then the two structural timing causes that
the change brought to the top of the path lists. Each run is the whole flow to
the ECO stage at 8 threads; figures are the flow's own, after the ECO, at SS
in func mode (setup) and FF (hold).

Run 12, commit ea23cae
----------------------

The ray table judged each command from the command port in its cycle of
acceptance: a 64-way select of the ray's open state and of a new vector of
rays with an INSTANCE unanswered, straight into the queue entry. The bench
passed, with both new steps, and both steps failed on the previous ray table.

The layout missed setup by 42.3 ps (43 endpoints, -369.5 ps total), all on
that path: ``trv_cmd_ray[2]`` into ``u_ray_table.entry_counting``, with 270 ps
of input budget, six inverters of fanout buffering and the capture flop's clock
70 ps before the tree's mean. The stall group missed by 17.5 ps on
``u_stall.core_flags`` to ``l1_req_valid``.

Run 13, working tree of ea23cae
-------------------------------

The two per-ray vectors and the command's ID are registered in the cycle of
acceptance and the decision is taken from flops in the next unstalled cycle
(commit 9ef08d0 holds this form). The command port path went away, and the
worst path became ``trv_ray_valid`` into ``clockgate$_71``, which gates six of
the ray save queue's data flops: -25.6 ps, with the gate's clock at 281.8 ps
against the tree's mean of 517.6 ps. Synthesis had given the save queue's
530 flops clock gates whose enable was the port's valid itself (90 gates), and
the ray stack's queue 13 more on ``trv_stack_req_valid``. The latter is the
path that missed by 2.0 ps in run 11. ``scan_in[0]`` also missed its
one-cycle bound by 9.8 ps: chain 0 started at the north-east end of its band,
some 200 um from the scan ports in the south-east corner.

Run 14, commits 9ef08d0 and 1629859
-----------------------------------

Two changes, each aimed at one of those causes:

* The entry at a two-entry queue's write pointer is free whenever the queue
  is not full, so the ray save, command and stack queues now load the port in
  every such cycle, and a transfer only counts the entry in. The ray intake
  fields load in every unstalled cycle. No port valid is a register enable any
  more: synthesis made 417 clock gates instead of 520, and none has a port as
  its enable.
* Each scan chain starts at the end of its band nearer its scan input.

The flow then met every group after the ECO: clk +1.1 ps, stall +11.2 ps,
path delay +58.0 ps, hold +10.9 ps (func) and +11.1 ps (shift), with no router
violation, 114,978 cells and 17,246.8 um2 of standard cells. The scan shift
simulation, the targets script and the floorplan and scan check passed on it,
and the bench, coverage and mutant checks passed on its RTL with three
survivors (10, 18 and 94 of the new draw).
