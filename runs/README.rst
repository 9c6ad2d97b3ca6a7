Runs
====

Each row is one run of the layout flow on a netlist synthesized from the commit
given. Slack is setup at SS in func mode with 5% OCV and 20 ps uncertainty,
ideal clocks before the tree and propagated clocks after it. Hold is at FF.
Area is standard cells without taps and fill. A run that decided something has
a record of its own below the table.

+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| run | commit | slices  | cells | stage   | WNS ps | stall  | hold   | overflow | DRC   | area um2 | util  |
|     |        |         |       | reached | clk    | WNS ps | WNS ps |          |       |          | %     |
+=====+========+=========+=======+=========+========+========+========+==========+=======+==========+=======+
| 01  | 6992a13| 6       | 116621| place   | -213.8 | -192.8 |        |          |       |          | 62.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 02  | 6992a13| 6       |       | cts     | -492   |        |        |          |       |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 03  | d0758c0| 3       | 94577 | place   | -145.5 | -90.4  |        |          |       |          | 62.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 04  | d0758c0| 3       | 94451 | place   | -172.1 | -97.0  |        |          |       | 15079.7  | 62.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 05  | ff8607e| 3       | 108626| cts     | -138.1 | -193.5 | 1.0    |          |       | 16562.6  | 65.3  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 06  | 79c8e81| 3       | 105125| cts     | +3.7   | +26.6  | 10.0   |          |       | 16300.4  | 64.5  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 07  | 0037ed1| 3       | 104791| cts     | -35.5  | -10.2  | 10.0   |          |       | 16297.2  | 64.5  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+

The commit column gives the last commit before the run. Runs 01 to 05 were
made while other units were being edited, so their working trees held
uncommitted changes and no commit rebuilds them exactly.

No run has reached global or detailed routing on the full netlist, so the
overflow, DRC and routed columns are empty. Runs 01 and 02 come from the
first placement, runs 03 to 05 from the flow with the per-stage summaries, and
runs 06 and 07 from CI on clean checkouts.

Records
-------

* `01_first_placement.rst`: the first placement at six slices, and why the
  slice count went to three.
* `02_reset_bounds_after_tree.rst`: the clock tree run in which the reset-pin
  bounds broke timing repair.
* `05_three_slices_cts.rst`: the clock tree at three slices, before the
  synthesis and constraint changes.
* `06_lvt_first_cts.rst`: the clock tree met after LVT-first synthesis and the
  constraint fixes, and what run 07 changed.
