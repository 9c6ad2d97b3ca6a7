Run 06: clock tree met after LVT-first synthesis
================================================

Run 05 missed setup by 138 ps on clk and 194 ps on the stall group. Three
changes followed. Synthesis now reads LVT first with LVT flops, allows SLVT,
bars the kit's slow full-adder cell and maps against 140 ps of extra setup
margin (120 ps given back on output paths), which covers the scan flops, OCV and
wires that synthesis does not see. The FMA recodes its multiplier in the slice's
fetch cycle, and each FMA stage has a clock gate of its own, which takes the
stall off thousands of enable pins. The constraints time the reset pins from
the pin rather than from the tree's mean arrival, and drop setup into the scan
data pins in func, where scan_en is 0.

The run is CI's on a clean checkout of commit 79c8e81 (84,022 synthesized
cells, 22,784 flops, 417 clock gates, 6.3% SLVT).

+--------------------------------+---------+---------+
| figure                         | run 05  | run 06  |
+================================+=========+=========+
| placed clk WNS, ps             | -172.1  | -7.2    |
+--------------------------------+---------+---------+
| clock tree clk WNS, ps         | -138.1  | +3.7    |
+--------------------------------+---------+---------+
| clock tree stall WNS, ps       | -193.5  | +26.6   |
+--------------------------------+---------+---------+
| reset bound WNS, ps            | -474.2  | +33.2   |
+--------------------------------+---------+---------+
| hold at FF, ps                 | +1.0    | +10.0   |
+--------------------------------+---------+---------+
| standard cells after the tree  | 108,626 | 105,125 |
+--------------------------------+---------+---------+

The clock tree has 364 to 454 ps of insertion delay, 89 ps of skew as the
layout tool reports it (a clock gate is reached 197 ps before its last
register, which counts as skew there), and 10,484 hold buffers. The netlist of
this stage is proved equal to the RTL with scan_en held at 0 (33 s).

Routing has not been run. The 3.7 ps of setup margin is small against the
difference that routing and extraction make, so the next run must show whether
the routed design still meets it.

Run 07, on commit 0037ed1, followed a change of the transform's side queue
into a packed array and the constraints' bounds on the register port crossings
in both modes. It places at -4.6 ps but misses after the tree: clk by 35.5 ps
on trv_cmd_valid into the ray table's command entry, where the 270 ps input
budget meets a chain of repair inverters and a capture clock 59 ps earlier than
the mean arrival, and the stall group by 10.2 ps from the west stall copy to
trv_ray_ready. Both are port paths that the tree's skew now costs, and they are
listed in signoff/pending.
