Run 05: clock tree at three slices
==================================

The netlist of commit ff8607e at three slices (108,626 cells after the tree and
hold repair, 65.3% utilization) went through the clock tree. Insertion delay is
386 to 480 ps with 94 ps of skew, and 11,278 hold buffers were added. Hold at FF
is met (+1.0 ps worst). Setup at SS is not.

::

   setup_wns_func_clk_ss          -138.1
   setup_wns_func_stall_ss        -193.5
   setup_wns_func_reg_clk_ss      -305.9
   setup_wns_func_path_delay_ss   -474.2
   unconstrained_endpoints_func    2

The placed worst paths before the tree (runs 03 and 04) were the ray table's
head register into its instance field (14 levels, -172 ps), the FMA's first
stage (-163 ps, 633 endpoints), the scan lockup latch into a register-port SI
pin in func mode (-147 ps, a constraint fault: scan_en is 0 in that mode) and
the ray stack into the node cache's miss tracker (-136 ps). The stall group got
worse after the tree because its flags fan out to the clock gates of every
stage, which the tree now times with real latency. The reset-pin bound of run
02 still fails (path_delay group).

The two unconstrained endpoints are reg_addr[0] and reg_addr[1], which the
design never reads (word registers on a byte address). They are listed in
signoff/pending.

Routing was not started, because setup is more than 34 ps short. The open
causes are RTL depth (FMA stage 1, ray table, node-cache fill search) and two
constraint faults (reset-pin bounds, func-mode scan data).
