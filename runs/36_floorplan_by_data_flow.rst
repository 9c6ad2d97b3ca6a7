Run 36: floorplan by data flow
==============================

The region picture of run 17, redrawn with every cell coloured by its unit,
showed the units away from the bands that the floorplan had planned for them.
The pass-through corridor lay between the centre and a transform band only
41.5 um wide. The ray table (2,641 um2, the largest unit) and the ray stack's
per-ray tables sat in the corridor and the band's south half (medians at x =
243 and 263 um), the slices went north of the centre's macros (x = 188 to 263,
y = 157 to 174), and the instance result and the world ray crossed the
corridor on their way to the slices. The worst paths after placement and the
tree ran from the west pins to the ray table (``trv_cmd_valid`` to
``u_ray_table.queue_count``, -76.9 ps after the tree) and from the stall flags
to the port valids.

Cause and fix
-------------

The free rows of the die lie north of the centre's macros and east of the
instance row, and the corridor cut the eastern rows in two. The corridor now
runs along the east edge, so the transform band joins the centre, and the L1
pins stop at the centre's east edge instead of the corridor's west edge. The
macros, the outline, the stage regions and every other setting are those of
run 17. The slices now stand one above the other in the band beside the BLAS
pins, the ray table and the ray stack logic sit north of their macros under
the L1 band, and the BLAS port stays at its pins in the corridor's rows.

Two other forms were tried on the same netlist. With the corridor on the east
edge and the L1 pins still reaching to the corridor, the layout met timing
but placed 21,900 um more wire than run 36 and ended with 17,746 hold buffers
against 15,284. With the corridor along the west edge, in front of the node
cache, placement read 1,047,975 um of wire and -156.3 ps, so that form was
not carried past placement.

Every layout below comes from ``make floorplan place cts route eco
LAYOUT_THREADS=4`` on the netlist of run 17. That command on the flow of run
17 rebuilt its layout byte for byte, and on commit cb2cac4 it gives run 36,
whose routed DEF equals that of the trial it was committed from.

==========================================  ============  ============  ============
figure                                      run 17        east          run 36
                                                          corridor,
                                                          old L1 span
==========================================  ============  ============  ============
placed wire after legalization (um)         1,016,285     1,018,609     996,681
setup WNS after placement (ps)              -132.7        +4.5          +21.2
setup WNS after the clock tree (ps)         -76.9         -3.2          +7.2
hold buffers after the clock tree           10,511        10,785        9,520
clock insertion after the tree (ps)         408.8-499.4   410.0-505.7   348.5-443.9
global-route overflow (tracks)              43            17            28
routed wire (um)                            1,135,772     1,127,526     1,120,172
vias                                        1,194,760     1,185,987     1,152,414
router violations                           0             0             0
setup WNS after the ECO (ps)                +2.9          +0.1          +16.4
stall WNS after the ECO (ps)                +12.8         +24.9         +46.7
hold WNS after the ECO (ps)                 +11.2         +10.1         +11.0
cells after the ECO                         114,169       116,295       113,145
cell area after the ECO (um2)               17,179.8      17,254.0      17,090.6
==========================================  ============  ============  ============

The log of ``make region-picture`` on each ECO layout gives the half-perimeter
wire by the unit of its loads. Between run 17 and run 36 the ray table lost
8,900 um, the slices 5,400, the L1 port 3,100, the instance cache 2,200 and
the ray stack 2,000, while the transform gained 3,300 and the register port
1,500, for 998,224 against 981,910 um in all. The global route of run 36
overflows in 24 cells, 9 of them at the lower edge of the north stage region
in the corridor, where run 17 had none. The detailed router still ends with
no violation.

Smaller outline
---------------

Release 1.1 shrinks the outline with the cell area. To see both floorplans
on a smaller die before that netlist exists, each was run with the starting
utilization raised to 64% and to 66% in a copy of the floorplan script. With
the run 17 cells that gives dies of 296.89 x 197.91 um (2.9% less area) and
292.41 x 194.94 um (5.8% less). The macros keep their places relative to the
core, and the transform band narrows from 41.5 to 37.1 and 32.6 um.

==========================================  ==========  ==========  ==========  ==========
figure                                      64%, old    64%,        66%, old    66%,
                                                        run 36                  run 36
==========================================  ==========  ==========  ==========  ==========
placed wire after legalization (um)         1,002,939   1,005,134   1,006,098   1,006,366
setup WNS after the clock tree (ps)         -93.6       -35.2       -4.2        -46.5
routed wire (um)                            1,127,958   1,122,348   1,132,767   1,118,671
global-route overflow (tracks)              50          34          29          31
setup WNS after the ECO (ps)                -24.8       +0.5        +0.4        -32.3
stall WNS after the ECO (ps)                +13.8       +20.3       +23.9       +10.5
hold WNS after the ECO (ps)                 +10.5       +10.4       +9.8        +10.6
cells after the ECO                         115,956     113,420     116,645     113,489
cell area after the ECO (um2)               17,285.6    17,101.1    17,344.6    17,054.3
==========================================  ==========  ==========  ==========  ==========

On both dies the new floorplan routes with 0.5 and 1.2% less wire and ends
with 185 and 290 um2 less cell area. Setup after the ECO is no better
ordered than that: each floorplan misses on one die and meets on the other.
The 66% miss of run 36's floorplan (12 endpoints, -59.7 ps in all) runs from
the core reset synchronizer's second stage to ``l1_req_valid`` and
``trv_node_rsp_valid``, with its launch clock at 476.9 ps against 390.4 ps at
the capture side, so 86 ps of the path is clock tree rather than wire. The
old floorplan's miss on the 64% die (6 endpoints, -70.2 ps in all) starts at
the same flop, whose clock arrives at 458.2 ps there. Both misses stand as
misses: the 1.1 netlist must go through the flow before the smaller outline
is judged, and the core reset synchronizer and the stall flags, which the
placer puts near the die's centre, are the paths to watch there.

Sign-off and checks on run 36
-----------------------------

``signoff run signoff/tlas.toml --only slack,electrical,power,ir`` on run 36
ended in SIGNOFF PARTIAL with the four checks passed::

   PASS  electrical   13 of 13 items passed, 815 s
   PASS  slack        42 of 42 items passed, 822 s
   PASS  power        4 of 4 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1451 s
   figures: power_mw=225.74 period_ns=0.68 setup_slack_ns=0.024076 hold_slack_ns=0.006666

==========================================  ============  ============
sign-off figure                             sign-off 9    run 36
                                            (run 17)
==========================================  ============  ============
setup at SS, func (ps)                      +11.0         +24.1
hold at FF, func (ps)                       +7.5          +6.7
hold at FF, shift (ps)                      +10.6         +6.7
power at the workload (mW)                  227.87        225.74
clock tree power (mW)                       19.72         17.98
flop and other logic power (mW)             35.27, 17.22  35.13, 16.97
static drop VDD, VSS (%)                    2.73, 2.74    2.73, 2.74
==========================================  ============  ============

The worst drop on each rail is at a tag macro (VDD at the instance tag, VSS
at node tag way 1), as in sign-off 9, since no macro moved.

A second partial run (``--only placement,macros,grid,routing,antenna,clocks,goals``)
passed placement (4 of 4 items), grid (7 of 7) and macros (15 of 15), and
antenna is not applicable in this kit. Its routing check ended in ERROR, one
rule tile killed with signal 9 while the machine's memory was nearly full.
Run again alone (``--only routing``), routing passed 6 of 6 items: no open,
short or rule violation, 1,122,532 um of wire and 1,163,624 vias against
1,138,798 um and 1,207,457 in sign-off 9. The proof that
the ECO netlist equals the RTL passed (``make equiv`` on
``build/tlas/scan/5_eco.v``, exit 0 after 26 s), and ``make scan-sim`` passed
on the same netlist (8 chains, 22,919 flops, longest 2,865).

Not checked
-----------

The sign-off's other checks (DRC, LVS, constraints, gate-level simulation
and the rest) and the hand-off views were not run on run 36, and the clocks
and goals checks had not finished when this record was written. The
integration notes still give the pins of run 17, and the pass-through pins
move to the east end of the north and south edges with this floorplan.
