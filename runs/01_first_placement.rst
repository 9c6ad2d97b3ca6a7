Run 01: first placement at six slices
=====================================

The first full netlist (104,488 cells, 26,930 flops) was floorplanned at 62%
starting utilization (outline 315.09 x 210.06 um, 61.3% at the floorplan,
62.8% after placement) and placed with 26,924 scan flops in 8 chains. It gave
116,621 placed standard cells, 8,950 taps and 17 macros.

::

   group      wns_ps     tns_ns   failing
   clk        -213.8     -210.2   2954
   stall      -192.8      -12.1    387
   reg_clk    -160.4       -0.2      1

Every worst path was logic, with wire a few percent of the delay. The worst was
the FMA's first stage (Booth recoding into three levels of full adders, 828 ps
arriving against 614 ps required), then the caches' miss trackers, the ray
table and stack, and the stall flags to l1_req_valid through 17 levels.

Two decisions followed. The slice count went from 6 to 3, because the first
synthesis gave about 62,600 cells plus 7,600 per slice, so three slices come
nearest 80,000 placed cells. The RTL units with deep paths were restructured,
and the stall's port copies were given one gate to each port.

+---------------------+---------+---------+
|                     | run 01  | run 03  |
+=====================+=========+=========+
| slices              | 6       | 3       |
+---------------------+---------+---------+
| placed cells        | 116,621 | 94,577  |
+---------------------+---------+---------+
| clk WNS, ps         | -213.8  | -145.5  |
+---------------------+---------+---------+
| stall WNS, ps       | -192.8  | -90.4   |
+---------------------+---------+---------+

Not checked in this run: hold, routing and the early sign-off's timing checks,
which did not finish within 25 minutes.
