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

3.5 Last fixes
--------------

Two further passes fixed what the next sign-off runs showed. The Metal5 strap
under the south VSS tap still read 110% with 8 um straps, so the descriptor
macros were moved apart (x 581 and 1,252.48 um) and both south taps now stand
on TopMetal1 straps in the 75 um gap between them. The electrical check then
failed on 14 long nets over their load limit after global routing, on two
tree buffers with fanout 10 after the macro taps, and on one port whose
buffer a repair had taken out. Repair of slew and load now also runs on the
global routes, a tap takes only a tree buffer with fanout to spare, and the
port buffers are placed at 4x drive and held.

4 Final sign-off
================

The last sign-off run (``make signoff`` on commit fa52d1a, 45 minutes) gave
29 passes, among them crossings, electrical, slack, clocks, drc, lvs, ir and
routing. Only ``record`` failed, since no row was written to the sign-off
table. Its figures and those of the project's own checks are listed below.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Setup and hold slack, all scenes       +0.292 ns, +0.081 ns
Power of the workload                  63.2 mW
Supply electromigration (own check)    PASS, worst 83.3% on Metal1
Taps (own check)                       PASS
Scan shift and four-state runs         PASS
Clock trees (own check)                FAIL, trunk net ``clknet_0_clk``
Macro lead at slow, typical, fast      0.63 to 1.06, 0.40 to 0.70,
                                       0.27 to 0.48 ns
=====================================  =====================================

The clock check counts the net from the root buffer, which only repeats the
clock, to the first branching level as part of the trunk, and that 0.9 mm net
has no doubled rule. Giving it the rule with Metal4 and Metal5 only cost
0.30 ns of setup at global route, where the flow stops short of detailed
routing, so it is left for the next pass: a root buffer near the centre of
the south band, as the plan draws it, would shorten that net.

5 Not checked
=============

Fill of the top metals for their density rules was not added. The macro
timing rests on the kit's Liberty views. The own checks ran with the layout
path given on the command line, because the check makefile did not read it
from the sign-off configuration.
