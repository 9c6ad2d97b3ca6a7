Run 02: reset-pin bounds after the clock tree
=============================================

The clock tree on run 01 gave an insertion delay of 501 to 526 ps, 25 ps of skew
and 4,550 hold buffers, most of them on shift paths. After the tree, the
constraints were read again so that the port budgets follow the mean clock
arrival. The bound on rst_n and reg_rst_n then failed: the mean-arrival input
delay (460 to 500 ps) sat inside the 680 ps maximum delay, and 16,163 endpoints
failed by up to -631 ps. Timing repair judged the target out of reach and
stopped early, which left clk at -492 ps against -214 ps before the tree.

The cause is in the constraints, not in the layout. The reset pins are
asynchronous, so their bound must not count the tree's latency. The bound is
being rewritten, and the flow gate lists the remaining reset-bound miss.
