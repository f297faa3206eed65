=======================================
Release 1.1 ECO: trunk spacing and fill
=======================================

1 Runs
======

Release 1.1 is an ECO on the release 1.0 routed layout (commit 0b58e41),
which make rebuilds from the frozen RTL and scripts. The ECO stage
(``flow/eco.tcl``) reads that database, adds the metal fill as fill shapes
and writes the ECO's database, DEF and netlist. Its GDS is streamed from
that DEF, with the Activ and GatPoly fill cells added. Three runs judged
it.

* Run 1, ``make release`` in the working copy at commit c68a453, with the
  kit's fill alone: the ECO's sign-off with ``--record``
  (``signoff/fws_eco.toml``, 54 minutes in all) passed 29 checks and failed
  ``drc`` on 12 of the kit's density rules. Every own check passed.
* Run 2, ``make release`` in the working copy at commit 73a4a47, with the
  fill in three steps (section 4): 29 checks passed, LVS clean with the
  fill (1,252 s), the frozen check and the goals passed; ``drc`` failed on
  the two open Activ density rules and on the kit's off-grid rules of every
  filler layer (11,012 Activ and 28,860 to 115,032 metal markers). The gap
  fill's tiles had edges at sevenths of the die width, and boxes aligned to
  a tile's edge left the 5 nm grid. Tile edges are now on the grid, and the
  gap fill checks every corner (commit 9d57bbb). Every metal density rule
  passed (Metal4 38.56%, Metal5 45.21%).
* Run 3, ``make release`` in the working copy at commit 9d57bbb:
  SIGNOFF OPEN, 29 checks passed
  and ``drc`` open on the two Activ density rules listed in
  ``signoff/pending`` alone (off-grid and every other rule of the decks
  passing), LVS clean (1,288 s), the frozen check 8 of 8 and the ECO's
  goals 7 of 7. Every own check passed on the ECO's layout: EM 73.2% (grid)
  and 73.7% (cell supply pins), MBIST EM 51.4%, taps, clock trees at three
  corners, trunk spacing (nearest 0.495 um), scan shift (26 of 26) and the
  four-state check on the ECO's netlist. The run took 80 minutes.
* ``make handoff`` on run 3's copy (commit 8bf060d, whose index accepts the
  start DEF that an ECO run also reads): 32 views, with the keep-out check
  passing on the filled GDS (shapes on 44 GDS layers, none in the keep-out)
  and the stand-alone constraints passing in every mode and corner.

``make signoff`` from a clean clone of commit 9d57bbb with an empty build
folder and HOME: 122 minutes. Release 1.0 gave SIGNOFF PASS
(30 checks, the record among them) with every own check passing. The ECO
gave SIGNOFF OPEN: 30 checks passed (the frozen check, the goals and the
record among them) and ``drc`` is open on the two Activ density rules
alone. Every own check passed on the ECO's layout.

A ``--release`` run of the ECO's configuration was not made: it passes
nothing that is open, and the two Activ density rules stand open in
``signoff/pending``.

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

Run 1 used the kit's ``filler.py`` alone, run in place from the PDK on a
copy of the GDS framed by a scratch seal ring, with no-fill markers over
the fuse keep-out and, on Activ, GatPoly and Metal1 to Metal4, over the
memories. The first try put fill over the memories, and the router's check
of the ECO database gave 4,126 shorts, all inside the memories'
obstructions on Metal1, Metal2 and Metal4; the markers over the memories
removed them. Activ and GatPoly fill run in 20 tiles on the kit's global
grid, since its macro works flat and would need about 47 GB over the whole
die. That fill left 12 density rules failing:

=========  ===========  ===============  =====
Layer      Run 1 (kit)  Run 3 (3 steps)  Limit
=========  ===========  ===============  =====
Activ      30.83%       32.09%             35%
GatPoly    23.76%       23.76%             15%
Metal1     24.70%       49.10%            35%
Metal2     29.17%       38.22%            35%
Metal3     27.78%       43.39%            35%
Metal4     28.37%       38.56%            35%
Metal5     31.87%       45.21%            35%
TopMetal1  40.69%       40.69%            25%
TopMetal2  35.21%       35.21%            25%
=========  ===========  ===============  =====

Run 1's local rules failed in 2 Activ windows and in 10, 5, 9, 12 and 8
windows on Metal1 to Metal5, all in the logic half of the die and over the
keep-out.

Cause. A probe of the layout (free area after each layer's shapes grown by
0.42 um, opened by the 1 um minimum fill width) found 28% of the die free
on Metal1 and 14% to 37% on Metal2 to Metal5 after the kit's fill. The kit's
macro places its squares on fixed pitches (3.5 um every 5 um on Metal1 and
Metal2, 4 um every 6 um above, and 1 um squares every 2.5 um in what is
left), only where a whole pitch box is free, and in batch mode those
distances are fixed. The 2.5 um between the supply rails of the filler
rows, and the lanes between routes, are narrower than a pitch box, so they
stayed empty: the kit's Metal1 fill was 0.65% of the die.

Fix: ``scripts/fill_gaps.py`` fills what the kit's fill leaves, with boxes
of 1 to 5 um aligned to each free area, largest first, at the fill rules'
spacings (Process specification, sections 5.6 and 5.18: 0.42 um to metal
and to other fill, 0.6 um to metal wider than 10 um, and on Activ 1.1 um to
GatPoly and Cont and 1.0 um to the wells' edges), tile by tile. The fill is
made in three steps:

1. the own fill of the south-west 800 um window, the kit's density window,
   ahead of the kit's fill, since the keep-out takes 54.8% of it and the
   kit's pitch there could not reach 25% on Metal2 (20.2% in a trial);
2. the kit's ``filler.py`` over the whole die, as in run 1;
3. the own fill of the gaps that the kit's fill leaves.

The gap fill checks its output: no box in the keep-out or over a memory on
the layers that its abstract obstructs, none over 5 um or under 1 um, none
closer than the spacing to other fill or to a drawn shape of its layer. It
fails on three bad inputs (a filler square in the keep-out, one 0.3 um from
a wire, and a layout that the kit's fill has not run on), in CI. Two faults
were found and mended on the way: boxes aligned to two parts of one free
area could stand closer than the spacing (now each box is kept only if it
clears every box kept before it), and boxes on a memory's edge touched its
obstruction, which the router's check read as 1,665 shorts (the memories
and the keep-out now keep the fill spacing).

Lining every route with fill at 0.42 um took much of the setup margin in
the estimate of section 5, so on Metal4 and Metal5, which carry the long
crossbar routes and the clock trees and had density to spare, the gap fill
keeps 1.0 um from every route (the shapes under 1 um wide).

Run 3's density: Metal1 to Metal5 at 38.22% to 49.10% global, none over the 60% maximum, and no metal window of 800 um under 25% or over 75%; Activ at 32.09%. The rules that stay open, in
``signoff/pending``:

* AFil.g, global Activ 32.1%: the keep-out (6.2% of the die) must stay
  empty; the memories (34.5%) carry 35.2% Activ of their own; the rest of
  the die holds 33.7% and would need 38.5%. Its rows are cells and filler
  cells (``sg13g2_fill_8``, whose own Activ and GatPoly cover 28% and 37% of
  a filler row), which leave no place 1.1 um from GatPoly and 1.0 um from a
  well's edge, and the channels carry the kit's and the gap fill's Activ
  (about 158,000 um2). A probe of a filler row found no free area at all.
* AFil.g2, two windows: the south-west one at 13.6%, 54.8% of which is the
  keep-out, and the one east of it at 24.88%, 762 um2 short, 17.8% of which
  is keep-out.

Closing these needs Activ where the block has no room for it: the chip's
fuse bank in the keep-out, or filler cells with more Activ in the rows.

5 Timing with fill
==================

The sign-off extraction does not count fill, so the ECO's slack equals
release 1.0's. ``scripts/fill_cap.py`` estimates the fill's cost on each
path of the sign-off run's setup and hold reports: for every wire of the
path's nets it measures the length that fill faces within each of the
platform extraction rules' distance steps (0.42 to 2.52 um), takes the
rules' added capacitance of a neighbour at that distance (46.8 aF/um at
0.42 um and 14.4 aF/um at 1.05 um on Metal5), counts fill as grounded and
scales each stage's delay with its load. The figure is an upper bound, an
estimate and not a sign-off figure. Setup counts the launch clock and the
data, hold the capture clock, and nets on both clock paths are left out.

==================  ===================  ===================  ===================
Fill                Worst setup path     Least setup left     Worst hold path
                    (+0.466 ns)          of the 25 paths      (+0.079 ns)
==================  ===================  ===================  ===================
Kit alone (run 1)   6.5 ps (first form   not estimated        0.05 fF, 0 ps
                    of the estimate)
Gaps at 0.42 um     226 ps               +0.094 ns            3.1 ps
Run 3               86 ps                +0.380 ns            1.6 ps
==================  ===================  ===================  ===================

The paths are those of release 1.0's sign-off run: the func mode's 25
slow-corner setup paths and 20 fast-corner hold paths. The second row is
the gap fill at the rules' 0.42 um from every route (commit faddcc5); there
the estimate took up to 577 ps from one setup path of +0.671 ns, through a
launch clock trunk with 801 um of Metal4 faced by fill over 1,111 um (both
sides) and a data net with 1,932 um of Metal5 faced over 1,688 um, which
led to the 1.0 um from routes on Metal4 and Metal5. In run 3 the worst setup path's data nets gain 13.3 fF and its
launch clock 10.5 fF, and no path of the 25 goes under +0.380 ns at the
bound.

6 Before and after
==================

The table compares release 1.0 with ECO runs 1 and 3.

===============================  ===============  ===============  ===============
Figure                           Release 1.0      ECO run 1        ECO run 3
===============================  ===============  ===============  ===============
Trunk shapes under 0.42 um       0 (not measured  0, nearest       0, nearest
                                 before)          0.495 um         0.495 um
Worst supply pin row             121.5% (listed)  71.8% (rail)     71.8% (rail)
Worst cell supply pin            not judged       73.7%            73.7%
Fill shapes in the database      0                463,111          1,256,744
Density faults                   not run          12 rules         2 rules (Activ)
Router check violations          0                0                0
Setup and hold slack             +0.466, +0.079   +0.466, +0.079   +0.466, +0.079
Fill cost on setup, estimate     --               6.5 ps           86 ps
EM, flush and MBIST              73.2%, 51.4%     73.2%, 51.4%     73.2%, 51.4%
IR drop                          0.52%            0.52%            0.52%
Cells added, moved, resized      --               0, 0, 0          0, 0, 0
===============================  ===============  ===============  ===============

In both runs the frozen check found no change to ports, netlist, clock
tree, placement, base layers, pins, pin order or outline, and counted one
rerouted net, while the signal and supply wiring sections of the start and
the ECO DEF are the same text.
