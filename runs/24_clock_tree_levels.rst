Runs 24 to 28: clock tree levels
================================

The clock tree of run 17 delays ``clk`` by 448 to 484 ps at SS on the routed
layout, about two thirds of the period. ``make clock-tree`` on that layout
shows the insertion flat over distance. Sinks within 50 um of the clock pin
average 469.1 ps and those 300 to 350 um away 466.1 ps, and on the latest path
the ten cells take 428.0 ps against 56.2 ps of wire. The levels set the
insertion, and not the distance. The builder aims the leaves at the libraries'
33 ps slew, and the tree it builds that way has about 39 ps of skew of its own.
The 30 ps bound then makes it pad the branches with about two more levels:

::

   [INFO CTS-0911] The tree is balanced: 56 ps are kept back for what cells, legalizing and
   routing may add ... which takes up the limit of 30 ps. A limit of about 68 ps leaves room.
   [INFO CTS-0017]     Max level of the clock tree: 10.
   [INFO CTS-0901]  Latency 450.2 - 475.7 ps, skew 25.5 ps, largest slew at a register 36.8 ps

The five runs are on run 17's netlist and placement, which the flow rebuilt byte
for byte from commit c51c31d. The stage of run 17's tree rebuilt with the same
figures (10,511 hold buffers, -76.9 ps on clk).

Tree trials
-----------

Run 24 first built the tree alone, with no repair, on that placement. The
figures are the builder's own (CTS-0901) and the timer's earliest and latest
arrival at SS with the 5% derates:

==================================  ======  =======  ===============  ===============
setting                             levels  buffers  builder (ps)     timer (ps)
==================================  ======  =======  ===============  ===============
skew 30 (run 17)                    10      1,699    450.2 to 475.7   408.9 to 499.5
skew 30, clock wires priced on M7   10      1,699    450.2 to 475.7   408.9 to 499.5
skew 30, BUFx8 to BUFx24            10      1,676    443.2 to 477.7
skew 30, BUFx12 and BUFx24          8       1,355    390.8 to 422.3   351.1 to 443.4
skew 30, clusters of 40 sinks       10      1,165    450.2 to 468.3
skew 45, 60 or 80                   8       1,243    378.8 to 418.2   340.9 to 439.1
skew 45, slew 45                    8       1,053    368.3 to 405.5   332.5 to 425.8
skew 45, slew 45, clusters of 40    8       877      385.3 to 423.6   345.7 to 444.8
skew 30 or 35, slew 45              8       1,792    418.3 to 446.3   378.9 to 468.6
skew 30, slew 50                    8       1,259    407.0 to 434.3   368.8 to 456.0
skew 30, slew 55                    8       1,322    436.2 to 462.6   398.2 to 485.7
skew 30, slew 36                    10      1,797    428.9 to 455.4
skew 22 or 25 or 28                 10      1,699    450.2 to 475.7
==================================  ======  =======  ===============  ===============

Slew is the leaves' aim at SS in ps (``-max_slew``), and skew the
``-max_skew`` bound. The timer's figures of the skew 30 or 35 row are
from skew 35. The tree is either left as built or padded, with nothing
between: a bound above its own skew leaves it alone, and a bound below adds
the levels back. The wire model changes nothing, since the builder prices
trunks by the layers they will be routed on, as its log says. Taking the 17
macro clock nets out of the tree left the wrapper clock gates driving the
macros' pins over long wires, at 229.5 ps of slew, and was dropped. The macros are not the latest sinks of run
17's tree (469.6 ps mean against 469.1 for the ungated flops), so a branch of
their own would not shorten it.

Whole flow
----------

Each run is the flow from the tree on with one setting of the table above:
run 24 skew 45 and slew 45, run 25 slew 50, run 26 BUFx12 and BUFx24 alone,
run 27 slew 55 and run 28 slew 36, the last four with the 30 ps bound. Run 28
keeps the ten levels of run 17 and shows how far the routed result moves for a
small change of the tree. Insertion on the routed layouts is ``make
clock-tree`` at SS on extracted wires, the latest arrival with the 5% derate,
and the mean is over all 22,863 sinks of ``clk``:

================================  ===========  ===========  ===========  ===========  ===========  ===========
figure                            run 17       run 24       run 25       run 26       run 27       run 28
================================  ===========  ===========  ===========  ===========  ===========  ===========
clk buffers                       1,699        1,053        1,259        1,355        1,322        1,797
insertion after the tree, ps      408.8 to     332.5 to     368.6 to     351.1 to     398.1 to     384.8 to
                                  499.4        425.8        456.0        443.4        485.8        479.0
hold buffers after the tree       10,511       9,892        9,713        9,900        10,148       9,968
hold buffers added at route       2,252        3,927        3,520        3,254        3,905        3,042
routed insertion, ps              448.0 to     365.3 to     404.2 to     391.7 to     421.9 to     432.1 to
                                  484.1        421.0        447.9        439.0        480.9        476.2
routed insertion, mean, ps        468.6        386.0        422.9        410.6        449.9        448.6
routed clk wire, um               46,128       not read     44,439       45,345       44,471       44,929
hold buffers, routed              15,547       16,817       16,019       15,985       16,850       15,910
setup WNS clk at SS, ps           +2.9         -24.6        -29.3        -15.1        +4.5         -50.2
setup WNS stall at SS, ps         +12.8        -4.9         -20.4        +21.0        +18.8        -10.8
hold WNS at FF, ps                +11.2        +10.3        +11.5        +10.1        +10.0        +11.4
cells                             114,169      114,761      114,377      114,358      115,070      114,815
cell area, um2                    17,179.8     17,185.1     17,198.7     17,252.2     17,202.4     17,246.7
================================  ===========  ===========  ===========  ===========  ===========  ===========

At the clock tree stage every setting wins over run 17: up to 80 ps less
insertion, and 360 to 800 fewer hold buffers. After routing the shallower trees
of runs 24 to 27 are still 19 to 83 ps earlier on the mean, but the hold repair
at global route added 1,000 to 1,680 more buffers than in run 17. In runs 24
and 25 it found 924 and 846 endpoints just inside its 10 ps margin (worst
-0.04 ps), against 410 in run 17. In run 26 the increase sits on the L1 port's
input flops (507 buffers, against 9 in run 17) and on the transform's scan
inputs (1,269 against 851). The routed trees also spread wider, 44 to 59 ps
from the earliest to the latest sink against 36 ps in run 17.

Run 28, whose tree differs from run 17's only by a slightly looser slew aim
(36 ps against 33 ps), still added 790 more hold buffers at route than run 17
and ended 53 ps worse on clk. Run 17's figures are thus one draw of a flow
that moves by several hundred hold buffers and tens of ps of setup for a small
change of the tree. Two of the shallower trees (runs 26 and 27) ended with
better stall slack than run 17, and run 27 with better clk slack too.

Every run that misses setup misses it on the output ``l1_req_valid``, launched
from the stall flops or the core reset synchronizer at the die centre. Those
flops are clocked 56 to 61 ps after the port's reference register in runs 24
to 26, against 65 ps in run 17. In runs 24 and 25 the repair rebuilt the stall
flops' logic to that port 34 and 37 ps slower than in run 17. The
specification's timing budget leaves that port about 15 ps, so its slack
depends on how each repair rebuilds that logic, which was not proven.

Sign-off's power check (``--only power``) was run on the layouts of runs 25
and 27, against sign-off 9 on run 17's:

=====================  ===========  ======  ======
power (mW)             sign-off 9   run 25  run 27
=====================  ===========  ======  ======
block                  227.87       225.44  225.11
clock group            19.72        16.73   16.92
flops                  35.27        35.31   35.28
other logic            17.22        17.75   17.24
=====================  ===========  ======  ======

The shallower trees save about 3 mW in the clock group. The extra hold buffers
of run 25 cost 0.5 mW in the other logic and those of run 27 0.02 mW. Where
run 27's extra buffers sit was not read.

No setting is taken, since each one ends with more hold buffers than run 17,
and all but run 27 with a setup miss. The changes of runs 25, 26 and 27 are
kept on the branches ``cts-leaf-slew-50``, ``cts-large-buffers`` and
``cts-leaf-slew-55``.

Not checked
-----------

No layout of these runs went through the sign-off's clocks, slack or
electrical checks, and the clock slew at typical, which the sign-off bounds at
60 ps, was not measured for the 50 and 55 ps aims of runs 25 and 27. Each
setting was run once, so the spread of the routed figures for one setting is
not known.
