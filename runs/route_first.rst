=================================
First full pass to a routed block
=================================

1 Run
=====

The flow was taken from the synthesized netlist to GDS with ``make gds``:
clock trees for ``clk``, ``pclk`` and ``tck`` through the test clock muxes,
early macro clocks, repair in the func, shift and mbist modes at the slow and
fast corners, global routing, antenna repair, fill cells without decap,
detailed routing, repair on extracted wires, and the GDS merge. Sign-off then
ran in full on the layout of commit 8ae34f8 (``signoff run signoff/fws.toml``,
38 minutes).

2 Results
=========

The figures of the flow and of the sign-off run are listed below.

===================================  =============  ==================
Figure                               Flow           Sign-off
===================================  =============  ==================
Setup WNS, all modes and corners     +0.885 ns      +0.936 ns
Setup TNS                            0.000 ns       --
Hold WNS                             +0.107 ns      +0.068 ns
Global route overflow                0              --
Router and DRC violations            0              0 and 0
Antenna violations                   0              PASS
Static IR drop, worst rail           --             0.54% (6.46 mV)
Power of the workload                --             63.5 mW
Clock latency and skew, slow         2.33 to 2.44   2.45 ns, 0.40 ns
Placed cells                         --             45,802
Utilization, core less keep-out      55.7%          52.3% over the core
===================================  =============  ==================

Sign-off passed 27 checks, among them placement, grid, routing, antenna,
macros, drc, lvs, ir, power, slack, clocks and electrical. It failed
``crossings`` on the scan chain ends, ``rtl`` on the synthesized netlist
against the RTL, and ``record``, for which no row was written.

3 Causes and fixes
==================

3.1 Constraints read twice behind the tree
------------------------------------------

The stages behind the tree first read the constraints with ideal clocks and
then again with ``clock_tree_built`` set. The port delays of the first reading
stayed, so every input path missed hold by the tree's latency: the global route
stage read -1.87 ns of hold, its repair added 1,186 hold buffers (chains of up
to five delay cells on ``cache_refetch_ready``), and setup fell to +0.01 ns.
The tree now has a stage of its own, and later stages read the constraints
once, with the flag set. Setup at routing went back to +0.89 ns.

3.2 Macro input hold
--------------------

With the macro clocks taken at the leaf level the lead over the slice
registers was 0.08 to 0.68 ns. The taps now come from an earlier tree level
through one buffer beside the tree and one at the macro pin, because a long
clock wire at ``A_CLK`` raised the macro's hold time from 1.02 to 1.41 ns.
``DIN`` asks up to 1.11 ns of hold against 0.35 ns of clock to output, so the
lead was raised from the plan's 0.7 ns to 0.9 ns. The leads then lay between
0.58 and 0.94 ns, and hold buffers at macro inputs fell from about 185 to
about 100. The two banks of unit 0 keep the shortest lead, since no early
tree level lies near the north-west corner.

The least lead and the hold buffers at macro inputs of the two runs are
listed below.

=========================  ==========  =====  ============
Run                        Least lead  DIN    Other inputs
=========================  ==========  =====  ============
leaf taps, 0.7 ns aimed    0.33 ns     98     87
two buffers, 0.9 ns aimed  0.81 ns     72     28
=========================  ==========  =====  ============

3.3 Chain ends
--------------

Sign-off's crossings check failed on ``u_tap.tdo`` (tck), which ends chain 6
as planned, and on ``u_apb.xwdata`` (pclk) at the end of chain 7, both driving
a scan output that is timed against ``clk``. The four-state check of the
final netlist also found the scan outputs unknown after reset, because the
chains end on read capture registers. Each scan output now leaves through an
AND with ``scan_en``, so it rests at 0 outside shift, and chains end on core
registers. The crossings check was not run again on the new layout when this
was written.

3.4 Supply straps
-----------------

The sign-off currents put the 4 um Metal5 strap over the west end of
``u_desc_table.g_macro[1]`` at 150% of the derated limit, under the south
VSS tap, where no TopMetal2 strap lies below y 42 um and the tap's current
spreads sideways through the macro straps. The bank straps were widened to
6 um and the descriptor straps to 8 um. The routed clk trunk had 92 um of
Metal5 at default width, because the router tapers the first segment from a
pin. The root buffer now stands above the pin, which leaves 8.6 um tapered.

4 Not checked
=============

Electromigration and the trunk figure rest on the project's own checks, which
were not yet run on the new layout. Fill of the top metals for their density
rules was not added. The macro timing rests on the kit's Liberty views.
