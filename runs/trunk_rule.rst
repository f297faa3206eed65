======================================
Doubled clock trunks at global routing
======================================

1 Runs
======

Both runs start from one placement at the final outline of 2,910 x 1,940 um
(flow of commit 9d30c9d, eight threads) and build the same trees. The first
puts every clock's trunk under the doubled rule when the tree is built
(``TRUNK_RULE = 1``), the second leaves the rule out (``TRUNK_RULE = 0``,
folder ``build/flow-plain``). Each was taken to the end of global routing,
with its repairs, antenna diodes and fill, and judged there.

The trunk runs from each clock pin through the root buffer and the test clock
muxes to the first level that branches. The tree stage listed these nets.

=====  =====================================================================
Clock  Trunk nets
=====  =====================================================================
clk    ``clk``, ``clknet_0_clk``, ``clknet_1_0_0_clk``, ``clknet_2_0_0_clk``
pclk   ``pclk``, ``clknet_0_pclk``, ``_01028_`` (mux output), ``clknet_0__01028_``
tck    ``tck``, ``clknet_0_tck``, ``_01062_`` (mux output), ``clknet_0__01062_``
=====  =====================================================================

2 Results
=========

The figures at the end of each stage are listed below, at the slow corner for
setup and the fast corner for hold, over all three modes.

===============================  ==============  ==============
Figure                           Rule            No rule
===============================  ==============  ==============
Setup WNS after the trees        +0.732 ns       +0.732 ns
Hold WNS after the trees         +0.099 ns       +0.099 ns
Setup WNS at global route        +0.546 ns       +0.517 ns
Hold WNS at global route         +0.100 ns       +0.101 ns
Overflow at the end              0               0
Overflow before the last passes  687             514
Buffers from repair              347            344
Hold buffers from repair         173             237
Antenna diodes                   24              27
Cell area at global route        2,765,683 um2   2,766,664 um2
===============================  ==============  ==============

The worst setup paths at global route were the same in both runs, from bank
6's read select into the read bus register ``u_xbar.word[58]`` (+0.55 ns with
the rule, +0.52 ns without) and ``tdo`` (+0.75 and +0.74 ns). Up to the trees
the two runs are identical, because the placement estimate prices the trunks
by the layers on which they will be routed, not by their width. The global
router then found room for the wider trunks on Metal4 and Metal5 in the south
band and at the north-east corner without an overflow, and the timing of the
two runs differs by 0.03 ns, in the rule's favour.

3 Cause of the earlier cost
===========================

The one earlier try, on the trial outline, gave the rule to the net behind
the root buffer and cost 0.30 ns at global route. Its database was not kept
and its record names no path, so the cause of that cost cannot be read
again. In this pair of runs, from one placement, the rule is set when the
tree is built, before the macro clock taps and every repair, so that those
already see the trunk that will be routed. With that order the rule costs
nothing measurable, and it stays in the flow.

4 Not checked
=============

Congestion was judged by the global router's overflow alone; no congestion
map was drawn, because the router writes its congestion report only when
overflow is left. The routed trunks are measured by the own clock check
(run record *Final outline and clock trunks*).
