The power grid for release 1.1
==============================

Release 1.1 holds the static drop to 2.0% of the supply on each rail, where
sign-off 9 read 2.73% on VDD and 2.74% on VSS at 227.87 mW. Runs 29 to 35 lay
out the netlist of release 1.0.1 (run 17's, 84,898 synthesized cells) with
changed grids, and the sign-off's ir check measures runs 29 and 32.

Cause
-----

The map of sign-off 9 (``make ir-map``) puts the worst drop of both rails on
the three 256x32 tag macros: 15.7 to 19.2 mV, against 8.3 to 11.4 mV on the
data macros and 11.8 mV at most on standard cells. The check's current file
shows why. A tag macro is 8.36 um wide and gets two M5 straps a net, which
meet the M8 straps at 10 um in eight via stacks. Each stack has two cuts on
V5, V6 and V7 and carries 1.1 mA of the macro's 8.5 mA::

    current up through the levels over u_instance_cache.u_tag.u_macro:
      M4-M5   110 vias, 8.488 mA in all, 0.262 mA at most
      M5-M6     8 vias, 8.487 mA in all, 1.113 mA at most
      M6-M7     8 vias, 8.487 mA in all, 1.113 mA at most
      M7-M8     8 vias, 8.487 mA in all, 1.113 mA at most

At 11.8 and 8.2 ohm a cut that is about 15 mV in the stacks alone.

Runs
----

Every run uses the floorplan's other settings unchanged (M7 straps 0.544 um at
5.4 um, M9 1.6 um at 10 um, M5 macro straps at 4.32 um unless given). Figures
are after the ECO stage at SS (setup) and FF (hold). Overflow is the route
stage's.

===  ============================================  ======  ========  ======  ======  ======  ===========
run  grid change                                   router  overflow  setup   stall   hold    ir VDD/VSS
                                                   DRC               ps      ps      ps      (%)
===  ============================================  ======  ========  ======  ======  ======  ===========
17   none (release 1.0.1)                          0       43        +2.9    +12.8   +11.2   2.73 / 2.74
29   M8 1.6 um at 5.0 um, 0.9 um apart             75      33        +0.1    +16.4   +10.2   1.41 / 1.58
30   M8 1.4 um at 5.0 um, M5 macro straps 2.16 um  0       44        -17.3   +14.8   +11.3
31   M8 1.4 um at 5.0 um                           0       42        -22.5   +8.4    +10.2
32   M8 1.4 um at 5.0 um, macro grid halo 0.5 um   0       30        -13.3   +0.3    +10.0   1.41 / 1.40
33   M8 1.6 um at 5.4 um, macro grid halo 0.5 um   0       41        -30.9   -2.2    +7.8
===  ============================================  ======  ========  ======  ======  ======  ===========

Run 29 halved the M8 pitch. The tag macros fell to 9.7 to 9.9 mV, and the
peak moved to VSS among the pass-through's output buffers east of the
instance tag macro (11.06 mV at ``output18273``, x 218.5 um, y 13.0 um).
The router marked all 75 M8 gaps of 0.96 um, since M8 shapes wider than 1 um
running side by side for over 1.8 um need 1.0 um. Run 31 keeps the pitch with
1.4 um straps and 1.1 um gaps, and is clean.

The rails east of the instance tag macro ran about 6 um to their first VSS
strap, because the core's M7 straps stopped at the macro grid's 2 um halo.
Run 32 gives the macro grid a halo of 0.5 um. The worst standard cell then
reads 6.77 mV (VDD) and 6.01 mV (VSS), and both rails peak on the tag macros
again, at 9.88 mV (1.41%) and 9.78 mV (1.40%), with 225.3 mW. Each of their
sixteen stacks a net carries 0.57 mA. Run 32's grid is the one committed.

Run 30 added M5 macro straps at half the pitch, which would double the tag
macros' stacks again. It was not measured, because after run 29 the peak lay
in standard cells, and it left setup 17.3 ps short. Run 34 (macro grid halo
1.0 um) was stopped in detailed routing when the machine ran out of memory.
Run 35 is the route and ECO stages of run 32 again, with the global router's
report by layer in the log.

Timing
------

The sign-off's slack check on run 32 passes 42 of 42 items::

    PASS  slack        42 of 42 items passed, 576 s
    figures: period_ns=0.68 setup_slack_ns=0.003379 hold_slack_ns=0.010471

Setup is +3.4 ps at SS (``l1_rsp_data[371]`` into the L1 port's capture
register), the worst output port +17.3 ps (``l1_req_valid`` from the stall
flags), and hold +10.5 ps at FF. Sign-off 9 read +11.0 and +7.5 ps on run 17. The flow's
own figures after the ECO are more pessimistic, as they were on run 17 (+2.9
there).

In the flow the grid moved setup by up to 30 ps on the same netlist with no
trend: runs 29 and 31 differ only in the M8 straps, which carry no signal,
and read +0.1 and -22.5 ps. The worst paths of runs 30 to 33 are the reset
synchronizer's paths to ``l1_req_valid``, the same that run 16 left 10 ps
short, and in run 32 also the node cache's fill data into its response
register (-6.7 ps).

The targets script (``make targets`` with the slack check's parasitics) passes
on run 32: the stall group has +1.9 ps of setup at SS and +13.6 ps of hold at
FF, SLVT cells are 5.62%, and the clock reaches the registers in 419.3 to
478.2 ps at SS. On run 17 the stall group had +14.5 ps, so the new layout
leaves it almost no margin.

Unchecked
---------

On run 32 the sign-off's ir, slack, grid and routing checks ran, with the
project's targets script. Grid passes 7 of 7 items, with both nets fed and
nothing cut off. The first routing check ended in an error when the machine
ran out of memory and killed its rule check. Run again alone, it passes 6 of 6
items: no marker of the router's rules, no open among 117,988 signal nets, no
short and no net above M7. Drc, lvs, power and the other checks have not run
on a layout with the new grid. The drop at the lower power of release 1.1 is
estimated, not measured.

Run times
---------

Each layout run (synthesis, floorplan to ECO) took 4 to 6 minutes at
``LAYOUT_THREADS=4``. The ir check took 15 minutes on run 29 and 22 minutes on
run 32, most of it in the workload's gate-level simulation and the power
check it needs, on a machine shared with other runs. The slack check took
10 minutes, the grid check 3 minutes, the routing check 9 minutes and the
targets script 12 seconds. The report by layer costs
the route stage about 8 seconds.
