Own checks on bad inputs
========================

Each check that the project writes was run once on an input known to be bad,
and failed with the reason given below. The flow gate and the floorplan and
scan checks repeat this in every CI run (``tests/checks/bad_inputs.sh``).

+----------------------------+-------------------------------------------+---------------------------------------------+
| check                      | bad input                                 | what it printed                             |
+============================+===========================================+=============================================+
| flow gate                  | an unlisted shift-mode setup miss, a hold | FAIL and the key for each, and for the two  |
|                            | miss, 3 router markers, an unrouted net,  | last the line or the file                   |
|                            | unconnected supply pins, an unmatched SDC |                                             |
|                            | object, an illegal macro, an unparsed     |                                             |
|                            | line, a missing summary                   |                                             |
+----------------------------+-------------------------------------------+---------------------------------------------+
| scan chain check           | two chain positions swapped, and chain 3  | FAIL chains are stitched ... as listed;     |
|                            | merged into chain 4                       | FAIL 7 scan chains listed (8 expected)      |
+----------------------------+-------------------------------------------+---------------------------------------------+
| floorplan check            | ``trv_ray_data[0]`` moved to the east     | FAIL pins trv\_ on the W edge               |
|                            | edge                                      |                                             |
+----------------------------+-------------------------------------------+---------------------------------------------+
| four-state simulation      | ``trv_link_up`` without its reset         | XPROP FAIL: control outputs unknown in 11   |
|                            |                                           | cycles                                      |
+----------------------------+-------------------------------------------+---------------------------------------------+
| scan shift simulation      | a clock-tree database with two chains'    | scan-sim FAIL: 2 of 8 chains wrong          |
|                            | flops swapped out of order                |                                             |
+----------------------------+-------------------------------------------+---------------------------------------------+
| targets script             | an unrouted clock-tree database with a    | targets FAIL: slvt_share, die_aspect_ratio, |
|                            | damaged SDC and outline                   | starting_utilization, routed_layout,        |
|                            |                                           | stall_setup_ss, stall_hold_ff               |
+----------------------------+-------------------------------------------+---------------------------------------------+

The four-state failure was made on commit a4853aa with the reset taken out of
a scratch copy of ``rtl/tlas.sv``. The scan shift and targets failures come
from the work on commit 0037ed1, on clock-tree databases changed in scratch
copies, and have not been repeated on the routed layout.

The first form of the flow gate's test planted its setup miss in the
functional mode, and passed once the functional setup miss of run 11 was
listed in ``signoff/pending``, since the gate then took the planted miss as
listed. The test now plants it in the shift mode.
