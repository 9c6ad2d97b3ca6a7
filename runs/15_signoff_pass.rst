The electrical misses of sign-off 3, and sign-off 4
===================================================

Sign-off 3, on run 14
---------------------

The whole run with ``--record`` on run 14 (commit 1629859) was stopped once
electrical had failed, about 14 minutes in. The 17 other checks that had
finished passed, slack among them (39 of 39 items). Electrical failed on two
counts:

* ``slew/func/SS`` and ``slew/shift/SS``: 19 pins over the 320 ps limit, the
  worst ``u_transform.g_slice[0].u_slice.u_fma.g_stage[4].u_gate.u_icg/SE`` at
  337.1 ps. All are clock gates' SE pins on the scan enable's tree. The ECO
  repaired slews with ``scan_en`` and ``test_mode`` held by case analysis, so
  their nets were left out, and the flow's own limit report, made under the
  same case analysis, showed nothing.
* ``port_buffers``: ``rst_n`` met logic with no buffer between. The port net
  reached its buffer and the register port's reset bypass cell
  (``u_csr.u_core_reset_sync.u_bypass/A2``), which a repair after the clock
  tree had moved onto it. Placement keeps the port buffers by dont-touch, but
  the layout database keeps no dont-touch mark from one stage to the next.

Runs 15 to 17
-------------

* Run 15 freed ``scan_en`` and ``test_mode`` around the ECO's
  ``repair_design`` and kept the port nets at placement. Setup +2.9 ps and hold
  +11.2 ps after the ECO, but the bypass cell was again on ``rst_n`` from the
  clock tree stage on.
* Run 16 kept the port nets and buffers at every stage. No load reached a port
  net, but the different repairs left the reset synchronizer's paths to
  ``l1_req_valid``, ``trv_node_req_ready`` and ``trv_node_rsp_valid`` 10.0 ps
  short.
* Run 17 is run 15 with a mend at the ECO: any load found on an input port's
  net beside its buffer is moved behind the buffer, and both nets are routed
  again. It moved the one bypass cell pin, and the figures after the ECO are
  those of run 15 (setup +2.9 ps, stall group +12.8 ps, hold +11.2 ps, no
  router violation, 114,169 cells, 17,179.8 um2). With both scan ports freed,
  the flow's slew and load report on the ECO database lists no violation.

The scan shift simulation (8 chains of 2,864 and 2,865 flops, every bit
through), the targets script (SLVT 6.77%, stall group +14.5 ps setup at SS and
+18.3 ps hold at FF with sign-off 4's parasitics), the floorplan and scan check
and the equivalence proof of the ECO netlist (16 s) passed on run 17.

Sign-off 4, on run 17
---------------------

``signoff run signoff/tlas.toml --record``, started at commit 7d2f352, ended
in SIGNOFF PASS: 28 checks passed, and rebuilt, frozen, antenna, levels,
faults and record were not applicable (record because the run wrote
``runs/signoff.csv`` and had nothing to compare with yet). Setup slack is
+11.0 ps (``l1_rsp_data[276]`` into the L1 port's capture register at SS) and
hold +7.5 ps (``trv_ray_data[153]`` into the ray save queue at FF), power
228.0 mW on the workload at TT, and IR drop 2.73% on each rail. The whole run
took about 85 minutes, 83 of them in the exception audits at SS, which run in
both modes side by side.
``signoff_4_excerpt.txt`` holds its output.
