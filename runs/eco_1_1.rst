=======================================
Release 1.1 ECO: trunk spacing and fill
=======================================

1 Runs
======

Release 1.1 is an ECO on the release 1.0 routed layout (commit 0b58e41),
which make rebuilds from the frozen RTL and scripts. The ECO stage
(``flow/eco.tcl``) reads that database, adds the kit's metal fill as fill
shapes and writes the ECO's database, DEF and netlist. Its GDS is streamed
from that DEF, with the kit's Activ and GatPoly fill cells added. One run
judged it.

* ``make release`` in the working copy, with the release 1.0 stages of
  commit 0b58e41 as the start, at commit 7e18770 plus the ECO and fill
  scripts of commits 573f89d and c68a453: the fill, the ECO stage, the
  ECO's sign-off with ``--record`` (``signoff/fws_eco.toml``, 54 minutes in
  all), the own checks on the ECO's layout and the MBIST power run with its
  EM check.

The sign-off run passed 29 checks and failed ``drc`` on the kit's density
rules alone, which stand in ``signoff/pending``. A ``make signoff`` from a
clean clone and a ``--release`` run of the ECO's configuration were not
run for release 1.1.

2 Trunk spacing
===============

The clock check gained a measure of the spacing from every Metal4 and
Metal5 wire, patch and via of the ``clk``, ``pclk`` and ``tck`` trunks to
every other shape on the same layer: signal and clock wires, supply
straps, block pins, cell and macro pins and obstructions, and fill. The
limit is twice the layer's minimum spacing, 0.42 um. The sign-off routing
check holds nets with a non-default rule only to the LEF's spacing, as its
note says, so this measure stands in for the rule's spacing. It fails on
four bad inputs (a wire, a patch, a strap and a fill square inside the
limit).

The router had kept the rule. On release 1.0 the 182 trunk shapes were
measured against 234,272 other shapes, and none lies within 0.42 um::

    check_clocks_spacing  PASS  trunk spacing of clk, pclk, tck, 12 nets, 182 shapes,
                                nearest neighbour 0.495 um, none under twice the minimum spacing
    0.495 um  trunk clknet_0__01062_ on Metal4 at (2657.760, 1325.493): net net14850 (signal net)
    0.495 um  trunk clknet_0_clk on Metal4 at (1872.960, 504.447): net clknet_leaf_2__01043_ (clock net)
    0.520 um  trunk clknet_0__01062_ on Metal4 at (2861.740, 1923.910): fill (fill)

No wire needed to move. The kit's fill keeps 0.42 um from all metal of its
layer, so the nearest fill square lies 0.520 um from a trunk.

3 The Metal1 supply pin at 121.5%
=================================

The row of the VSS current report from (1185.175, 1618.135) to (1185.31,
1617.84) carries 88.47 uA. Its first node lies in a VSS pin stub (0.26 um
wide) of ``g_bank[3].u_slice.capture[14]``, a ``sg13g2_sdfrbpq_1``, which
draws 4.47 uW, or 3.72 uA at 1.2 V. The row is the row rail's current, not
the cell's.

The solver joins every shape of an instance's supply pin to the instance's
terminal node through a connection of about 1 mOhm, and it leaves these
connections out of its current report. Two flip-flops on that rail span
16.8 um each, so their terminals join points of the rail 16 um apart at a
few milliohms, while the rail itself has about 0.3 Ohm a micron. In the
solver the current from the cells east of x 1185.3 therefore leaves the
rail through ``capture[14]``'s stub and returns through the terminals to
the via stack at x 1180.56. Inside that span the rail carries only 0.01 to
8 uA. The span balances: 88.47 uA from the east plus 7.58 uA drawn there
equal 55.43 uA up the via stack plus 40.61 uA going west. The voltage
report agrees (5.135 mV on the stub, 5.161 mV at x 1185.31, 5.200 mV at
``rebuffer4951``), and both drops give 88 to 89 uA.

In the metal this current flows in the 0.44 um rail, where it reads 71.8%
of the derated limit. The EM check now judges such rows at the rail's
width, and judges every instance's own current through the narrowest shape
of each of its supply pins. The ten largest cell supply currents are the
clock tree's 16x buffers:

======================  ===========  =====  ==================
Instance                Own current  Ratio  Pin shape
======================  ===========  =====  ==================
clkbuf_11_12_0_clk      53.69 uA     73.7%  VDD Metal1 0.26 um
clkbuf_8_8_0_clk        50.35 uA     69.2%  VDD Metal1 0.26 um
clkbuf_12_15__f_clk     49.82 uA     68.4%  VDD Metal1 0.26 um
clkbuf_10_3_0_clk       46.37 uA     63.7%  VDD Metal1 0.26 um
clkbuf_4_0_0_clk        45.46 uA     62.5%  VDD Metal1 0.26 um
clkbuf_9_11_0_clk       43.54 uA     59.8%  VDD Metal1 0.26 um
clkbuf_8_1_0_clk        41.68 uA     57.3%  VDD Metal1 0.26 um
clkbuf_4_1_0_clk        40.22 uA     55.2%  VDD Metal1 0.26 um
clkbuf_7_4__f_clk       39.83 uA     54.7%  VDD Metal1 0.26 um
clkbuf_5_2_0_clk        38.16 uA     52.4%  VDD Metal1 0.26 um
======================  ===========  =====  ==================

The memories draw 650.8 uA each through 2.81 um Metal4 pins (41.4%). No
cell or macro supply pin is over the limit, so no cell changed. The worst
solver row still judged at a pin's width reads 91.3% (``load_slew13063``,
a rail row whose neighbour differs by exactly the cell's own 1.84 uA).

4 Fill and density
==================

The kit's ``filler.py`` runs in place from the PDK on a copy of the GDS
framed by a scratch seal ring, with no-fill markers over the fuse keep-out
and, on Activ, GatPoly and Metal1 to Metal4, over the memories. The first
ECO put fill over the memories, and the router's check of the ECO database
gave 4,126 shorts, all inside the memories' obstructions on Metal1, Metal2
and Metal4; the markers over the memories removed them. The metal fill
(463,111 boxes) goes into the database, so the routing check, LVS and the
own checks see it. Activ and GatPoly fill run in 20 tiles on the kit's
global grid, since its macro works flat and would need about 47 GB over
the whole die. The fill takes 10 to 11 minutes.

The table gives the global densities that the sign-off run's density deck
read on the filled GDS.

=========  ========  =====  ========
Layer      Density   Limit  Result
=========  ========  =====  ========
Activ      30.83%    35%    fails
GatPoly    23.76%    15%    passes
Metal1     24.70%    35%    fails
Metal2     29.17%    35%    fails
Metal3     27.78%    35%    fails
Metal4     28.37%    35%    fails
Metal5     31.87%    35%    fails
TopMetal1  40.69%    25%    passes
TopMetal2  35.21%    25%    passes
=========  ========  =====  ========

The local rules fail in 2 Activ windows and 10, 5, 9, 12 and 8 windows on
Metal1 to Metal5, all in the logic half of the die and over the keep-out.
The kit's fill places each square only where a whole pitch box is free
(2.5 um on Metal1 and Metal2, 3 um above), so it never lands in the 2.5 um
gap between the rails of the filler rows, or between routes, and its
distances are fixed in batch mode. The keep-out, which must stay empty, is
55% of the south-west window. These faults were not fixed; they stand in
``signoff/pending`` with their figures, and the fix at their cause (a fill
that reaches the narrow gaps, or more drawn metal) is open.

5 Timing with fill
==================

The sign-off extraction does not count the fill, and the ECO's slack equals
release 1.0's. An estimate of the fill's coupling, made from the filled GDS
with the platform extraction rules' figure for a neighbour at 0.42 um (43.5
to 46.8 aF a micron and side, taken as grounded), is given below. It is an
estimate, not a sign-off figure.

======  =========  ===================================  ==========  =========
Path    Slack      Wire faced by fill                   Added       Left
======  =========  ===================================  ==========  =========
Setup   +0.466 ns  data 13.5 of 5,100 um; launch clock  0.62 fF,    +0.459 ns
                                                        6.8 fF
Hold    +0.079 ns  data only                            0.05 fF     +0.079 ns
======  =========  ===================================  ==========  =========

6 Before and after
==================

The table compares release 1.0 with the ECO.

===============================  ===============  ===============
Figure                           Release 1.0      Release 1.1 ECO
===============================  ===============  ===============
Trunk shapes under 0.42 um       0 (not measured  0, nearest
                                 before)          0.495 um
Worst supply pin row             121.5% (listed)  71.8% (rail)
Worst cell supply pin            not judged       73.7%
Fill shapes in the database      0                463,111
Density faults                   not run          12 rules
Router check violations          0                0
Setup and hold slack             +0.466, +0.079   +0.466, +0.079
EM, flush and MBIST              73.2%, 51.4%     73.2%, 51.4%
IR drop                          0.52%            0.52%
Cells added, moved, resized      --               0, 0, 0
===============================  ===============  ===============

The frozen check found no change to ports, netlist, clock tree, placement,
base layers, pins, pin order or outline, and counted one rerouted net,
while the signal and supply wiring sections of the two DEFs are the same
text.
