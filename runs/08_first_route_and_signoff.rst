Runs 08 to 11: first routed layouts and the first whole sign-off
================================================================

Run 08 put back three changes made after run 07: bands for the stall flags
in the floorplan, hold repair in both modes at the clock tree, and an 80 ps
output give-back in synthesis. After the tree, hold at FF missed by 39.5 ps on
550 endpoints, mostly ``tex_in_data`` into the pass-through's first stage,
whose clock arrives 31 ps after the mean. Hold repair added 8,169 buffers and
then reported that the rows near the north edge had no room for more. The run
was stopped there and the three changes were left out.

Run 09 is the flow of commit ff6e8c8 to GDS. It repeats run 07 up to the tree
and then routes clean: setup at SS is met by 1.1 ps after routing and after
the ECO, hold at FF by 10.8 ps in both modes, with no router violation and 10
tracks of global overflow. The first whole sign-off ran on this layout. Slack
in every mode and corner, LVS, equivalence with the synthesized netlist and
with the RTL, routing, the grid, power and static IR drop passed. Five checks
failed:

* structure: the lockup latch of chain 7 and the unread ``reg_addr[1:0]`` were
  not listed.
* crossings: ``rst_n`` reached 8,400 core registers. Synthesis had built the
  reset synchronizer's test-mode bypass as a mux with a consensus term
  (``OA222``), through which the pin reaches the core reset even with
  ``test_mode`` at 0.
* electrical: 76 ports met logic with no buffer, and the ``test_mode`` net,
  which case analysis hides from repair, had slews of 0.54 ns at SS.
* gatesim: every test failed at the first clock edge from a random start,
  because the traversal model judged responses before the synchronous reset
  had acted.
* drc: the last pair of M7 straps crossed the core's edge, and the grid
  widened both to 0.672 um, over the M7 width rule of 0.64 um (M7.W.2).

The exception audits of the functional and shift modes at SS ran for over an
hour. The run was stopped there, before the sdc, constrained, exceptions and
clocks checks, because its layout was already replaced.

The fixes went into the RTL, the bench and the flow. The bypass is now a kept
inverter and AND-OR cell fed by the reset pin itself, so that ``test_mode`` at
0 blocks the pin's arc. Every port gets a kept buffer at placement, where
``scan_en`` and ``test_mode`` are also freed for buffering and design repair.
The M7 straps start 1 um in. The ECO keeps a fifth of each slew and load limit
in hand. The bench judges no output before the first clock edge of the
power-up reset, which the interface document now states.

Run 10 tried these changes with the bypass cell fed by the core's
synchronized reset in the register port. The synthesis estimate then timed the
core reset through that cell into ``reg_ack``, missed by 184 ps, and relaxed
every path. The placed design missed by 108.5 ps and the ECO by 43.6 ps. Feeding
the register port's bypass from the pin, and bounding that path in synthesis
by a core cycle plus the output budget, brought synthesis back to meeting its
estimate by 8 ps.

Run 11 is the flow of commit bfc59c3. Placement misses by 183.5 ps on the FMA's
trailing-zero count (a chain of ``AO331`` and ``AO332`` cells that this netlist
maps at RVT), and the stall group by 83.4 ps through the new output buffers.
The clock tree, routing and ECO stages win it back: after the ECO the flow's
own timing misses setup at SS by 2.0 ps on 5 endpoints (``trv_stack_req_valid``
into the ray stack's entries, whose clock arrives 75 ps before the mean), and
meets hold by 10.5 ps. There is no router violation.

+--------------------------------+----------+----------+----------+
| figure                         | run 09   | run 10   | run 11   |
+================================+==========+==========+==========+
| synthesized cells              | 84,022   | 83,568   | 83,920   |
+--------------------------------+----------+----------+----------+
| placed clk WNS, ps             | -4.6     | -108.5   | -183.5   |
+--------------------------------+----------+----------+----------+
| clock tree clk WNS, ps         | -35.5    | -72.6    | -94.4    |
+--------------------------------+----------+----------+----------+
| routed clk WNS, ps             | +1.1     |          | -25.5    |
+--------------------------------+----------+----------+----------+
| ECO clk WNS, ps                | +1.1     | -43.6    | -2.0     |
+--------------------------------+----------+----------+----------+
| ECO stall WNS, ps              | +31.4    |          | +3.1     |
+--------------------------------+----------+----------+----------+
| ECO hold WNS at FF, ps         | +10.8    | +11.3    | +10.5    |
+--------------------------------+----------+----------+----------+
| global route overflow          | 10       |          | 35       |
+--------------------------------+----------+----------+----------+
| router violations              | 0        | 0        | 0        |
+--------------------------------+----------+----------+----------+
| standard cells after the ECO   | 110,402  | 115,535  | 115,074  |
+--------------------------------+----------+----------+----------+
| cell area after the ECO, um2   | 16,793.4 |          | 17,220.5 |
+--------------------------------+----------+----------+----------+

The flow to GDS takes about 10 minutes at 8 threads. Runs 10 and 11 were
made in scratch checkouts whose files equal the commits named.
