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

All runs below are ``make floorplan place cts route eco LAYOUT_THREADS=4`` on
the netlist of run 17, which that command rebuilds byte for byte. Run 36 is
the committed flow of commit cb2cac4.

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

Release 1.1 shrinks the outline with the cell area. To see the floorplan on a
smaller die before that netlist exists, both floorplans were run with the
starting utilization raised to 66% in a copy of the floorplan script, which
gives 292.41 x 194.94 um (5.8% less die area) and 65.3% at the floorplan with
the run 17 cells. The macros keep their places relative to the core, and the
transform band narrows from 41.5 to 32.6 um.

==========================================  ============  ============
figure, die 292.41 x 194.94 um              old           run 36
                                            floorplan     floorplan
==========================================  ============  ============
placed wire after legalization (um)         1,006,098     1,006,366
setup WNS after the clock tree (ps)         -4.2          -46.5
routed wire (um)                            1,132,767     1,118,671
global-route overflow (tracks)              29            31
setup WNS after the ECO (ps)                +0.4          -32.3
stall and hold WNS after the ECO (ps)       +23.9, +9.8   +10.5, +10.6
cells and cell area after the ECO (um2)     116,645,      113,489,
                                            17,344.6      17,054.3
==========================================  ============  ============

The new floorplan routes shorter and smaller there too, but misses setup by
32.3 ps at 12 endpoints. The worst runs from the core reset synchronizer's
second stage to ``l1_req_valid`` and ``trv_node_rsp_valid``, with its launch
clock at 476.9 ps against 390.4 ps at the capture side, so 86 ps of the path
is clock tree rather than wire. This is a miss, not a pass: the 1.1 netlist
must be run through the flow before the smaller outline is judged.

Not checked
-----------

No sign-off run has read run 36 in this record: its slack, electrical, IR drop
and power at the workload are the flow's own figures only. The scan shift
simulation, the equivalence proof and the hand-off views were not rebuilt on
it. The integration notes still give the pins of run 17, and the pass-through
pins move to the east end of the north and south edges with this floorplan.
