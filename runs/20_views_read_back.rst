Hand-off views read back
========================

Run 20 built the hand-off views from the routed database of run 17 (the flow
of commit a38f371, the RTL of commit 9ef08d0) and read them back as the parent
would. No layout stage was run again.

Cause
-----

The earlier views were not what a parent can use. The abstract obstructed
every occupied layer over the whole outline, M8 and M9 included, and gave
only the M9 straps as supply pins. The macros' cells in the GDS were empty,
because the kit has no layout of them and the reader expected a foreign cell
for their LEF. The one SDC in the views came from the function mode alone.

Fix
---

* The abstract obstructs M1 to M7 over the outline, cut around each pin by the
  layer's spacing, leaves M8 and M9 open, and gives the M8 and M9 straps as the
  supply pins. ``flow/check_abstract.py`` compares it with the DEF's pins.
* The GDS draws each macro from its LEF (outline, pins and labels). The
  sign-off's sampled DRC of that GDS then found 24 markers of the M4 width
  rule (M4.W.5) on the LEF pin shapes, so commit 0b12ff5 keeps only the
  outline.
* The constraints are written back once per mode, each in its own session,
  and ``make check-sdc`` fails on a file that is not standalone.
* Timing models are written per mode and corner (``tlas_ss.lib``,
  ``tlas_ff.lib``, ``tlas_shift_ss.lib``, ``tlas_shift_ff.lib``).
* ``make readback`` builds a top from ``tests/readback/tlas_top.v`` with the
  block as a macro and one kit register beside one port of each group, and
  times each path with the placement's wire estimate.

Commands
--------

::

  make LAYOUT_THREADS=4 views
  make gds
  make LAYOUT_THREADS=4 readback
  tests/checks/bad_inputs.sh build/tlas 5_eco

Results
-------

The abstract check passed on 3,621 signal pins, with M1 to M7 obstructed and
M8 and M9 open. The abstract's supply pins are 29 (VDD) and 30 (VSS) M9 straps
and 19 (VDD) and 20 (VSS) M8 straps. The timing model logs give the mean clock
arrival at the registers:

======= ========== ================
clock   SS (ps)    FF (ps)
======= ========== ================
clk     406.7      229.3
reg_clk 199.8      115.0
======= ========== ================

The FF model carries the fast clock-to-output. The first table entry of
``clk`` to ``blas_link_up`` is 550.0 ps at SS and 295.9 ps at FF.

The read-back times are in ps from the ideal clock edge. The arc is the
model's setup or hold constraint or its clock-to-output, the tree is the clock
network delay that the model's clock tree arcs give the block, the parent
column is what is left to the parent, and the margin is that less the budget
from ``signoff/tlas.limits.toml``. The slack includes the parent's register
and wire.

At SS (``tlas_ss.lib``, ``tlas_shift_ss.lib``):

===== === ================== ===== ======= ====== ====== ====== ====== ======
group dir port               check arc     tree   parent owed   margin slack
===== === ================== ===== ======= ====== ====== ====== ====== ======
trv   in  trv_ray_valid      setup -102.1  -378.1 384.1  270.0  114.1  292.4
trv   in  trv_ray_valid      hold  283.8   -428.1 136.3  0.0    136.3  223.5
trv   out trv_node_rsp_valid setup 712.2   -428.1 376.0  270.0  106.0  345.6
trv   out trv_node_rsp_valid hold  589.8   -378.1 203.7  0.0    203.7  191.5
l1    in  l1_rsp_valid       setup -199.2  -378.1 481.2  370.0  111.2  403.3
l1    in  l1_rsp_valid       hold  296.8   -428.1 123.3  0.0    123.3  199.8
l1    out l1_req_valid       setup 626.2   -428.1 461.9  370.0  91.9   432.3
l1    out l1_req_valid       hold  570.1   -378.1 184.0  0.0    184.0  171.1
tex   in  tex_in_data[0]     setup -186.5  -378.1 468.4  310.0  158.4  371.4
tex   in  tex_in_data[0]     hold  287.0   -428.1 133.2  0.0    133.2  229.2
tex   out tex_out_data[0]    setup 552.2   -428.1 535.9  310.0  225.9  505.8
tex   out tex_out_data[0]    hold  531.4   -378.1 145.3  0.0    145.3  133.7
blas  in  blas_ray_credit    setup -180.0  -378.1 461.9  270.0  191.9  385.0
blas  in  blas_ray_credit    hold  284.3   -428.1 135.9  0.0    135.9  211.3
blas  out blas_ray_valid     setup 715.4   -428.1 372.7  270.0  102.7  343.4
blas  out blas_ray_valid     hold  611.3   -378.1 225.2  0.0    225.2  212.2
reg   in  reg_req            setup 184.3   -189.8 3606.0 2000.0 1606.0 3524.7
reg   in  reg_req            hold  119.9   -209.6 81.7   0.0    81.7   161.8
reg   out reg_ack            setup 654.8   -209.6 3534.8 2000.0 1534.8 3505.0
reg   out reg_ack            hold  361.6   -189.8 163.9  0.0    163.9  151.1
scan  in  scan_in[0]         setup -225.2  -378.1 4827.1 0.0    4827.1 4743.2
scan  out scan_out[0]        setup 721.6   -428.1 4686.5 0.0    4686.5 4656.5
===== === ================== ===== ======= ====== ====== ====== ====== ======

At FF (``tlas_ff.lib``, ``tlas_shift_ff.lib``):

===== === ================== ===== ======= ====== ====== ====== ====== ======
group dir port               check arc     tree   parent owed   margin slack
===== === ================== ===== ======= ====== ====== ====== ====== ======
trv   in  trv_ray_valid      setup -42.2   -211.7 490.5  270.0  220.5  447.7
trv   in  trv_ray_valid      hold  149.6   -246.6 89.0   0.0    89.0   131.3
trv   out trv_node_rsp_valid setup 416.2   -246.6 490.3  270.0  220.3  474.5
trv   out trv_node_rsp_valid hold  325.5   -211.7 105.8  0.0    105.8  97.8
l1    in  l1_rsp_valid       setup -122.9  -211.7 571.2  370.0  201.2  534.3
l1    in  l1_rsp_valid       hold  176.4   -246.6 62.1   0.0    62.1   97.3
l1    out l1_req_valid       setup 374.4   -246.6 532.2  370.0  162.2  523.3
l1    out l1_req_valid       hold  322.6   -211.7 102.9  0.0    102.9  94.6
tex   in  tex_in_data[0]     setup -126.2  -211.7 574.5  310.0  264.5  529.0
tex   in  tex_in_data[0]     hold  181.9   -246.6 56.6   0.0    56.6   100.6
tex   out tex_out_data[0]    setup 298.4   -246.6 608.2  310.0  298.2  594.4
tex   out tex_out_data[0]    hold  288.5   -211.7 68.9   0.0    68.9   61.4
blas  in  blas_ray_credit    setup -116.4  -211.7 564.7  270.0  294.7  528.2
blas  in  blas_ray_credit    hold  174.8   -246.6 63.8   0.0    63.8   98.5
blas  out blas_ray_valid     setup 375.7   -246.6 530.8  270.0  260.8  515.5
blas  out blas_ray_valid     hold  329.7   -211.7 110.1  0.0    110.1  101.7
reg   in  reg_req            setup 72.6    -108.5 3798.9 2000.0 1798.9 3760.1
reg   in  reg_req            hold  77.8    -121.3 35.5   0.0    35.5   73.8
reg   out reg_ack            setup 330.8   -121.3 3770.4 2000.0 1770.4 3755.0
reg   out reg_ack            hold  190.0   -108.5 73.5   0.0    73.5   65.2
scan  in  scan_in[0]         setup -135.5  -211.7 4903.8 0.0    4903.8 4863.9
scan  out scan_out[0]        setup 394.8   -246.6 4831.8 0.0    4831.8 4816.3
===== === ================== ===== ======= ====== ====== ====== ====== ======

Every group has its arcs and leaves the parent at least its budget. The
specification gives the scan ports no budget, so they are held only to the
shift period, and the shift-mode models have no hold arcs at the ports.

Checks on bad inputs
--------------------

``tests/checks/bad_inputs.sh`` passed, with the new cases failing as they
should::

  PASS abstract_missing: FAIL abstract: pin trv_ray_valid is missing
  PASS abstract_layer: FAIL abstract: pin blas_link_up is on M6, the floorplan puts it on M4
  PASS abstract_edge: FAIL abstract: pin blas_link_up is off the edge at 291.236 88.800 291.320 88.824
  PASS abstract_open: FAIL abstract: M3 is not obstructed at 16740 points, the first at (0.000, 0.006)
  PASS abstract_m8: FAIL abstract: M8 is obstructed by 1 rectangles, it must stay open to the parent
  PASS sdc_source: FAIL sdc: .../sourced.sdc is not standalone
  PASS sdc_variable: FAIL sdc: .../variable.sdc is not standalone

The earlier abstract fails the check on the supply pins and the M8 and M9
obstructions. The read-back failed as it should on a copy of ``tlas_ss.lib``
with the setup arc of ``trv_ray_valid`` raised by 400 ps and the arcs of
``blas_ray_valid`` removed::

  FAIL readback: trv in (trv_ray_valid) setup leaves the parent -15.9 ps of 270.0 ps
  FAIL readback: blas out (blas_ray_valid) has no setup arc against clk
  FAIL readback: blas out (blas_ray_valid) has no hold arc against clk

Not checked
-----------

* The sign-off was not run on the new views. DRC and LVS of the GDS with the
  macros' pin shapes are unchecked.
* With ideal clocks the parent session places the block's registers at the
  ideal edge less the model's early tree for setup and its late tree for hold,
  not at the mean arrival that the block's constraints count from. This is
  pessimistic by about 29 ps for setup and 21 ps for hold at SS.
* The constraint files were read back only by the check for paths and
  variables, not in a timing session of their own.
