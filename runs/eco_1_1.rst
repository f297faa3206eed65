=======================================
Release 1.1 ECO: trunk spacing and fill
=======================================

1 Runs
======

Release 1.1 is an ECO on the release 1.0 routed layout (commit 0b58e41),
which make rebuilds from the frozen RTL and scripts. Since run 4 its first
stage (``flow/decap.tcl``) puts decap cells into the rows' filler sites
(section 4.1). The ECO stage (``flow/eco.tcl``) then adds the metal fill,
made on the GDS of that stage, as fill shapes and writes the ECO's
database, DEF and netlist. Its GDS is streamed from that DEF, with the
Activ and GatPoly fill cells added. Four runs judged it.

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
* Run 4, ``make release`` in the working copy at commit c62942c, with the
  decap stage (section 4.1), into ``build/release-1.1d`` and
  ``build/signoff-1.1d``: its first sign-off was stopped by the machine
  running out of memory, with a second sign-off run beside it, after 26
  checks had passed and with ``lvs``, ``routing``, ``drc`` and the goals
  unfinished; the MBIST run (51.48 mW, its EM check 56.5%) and the own
  checks went on. The sign-off run was then made again on the
  same copy (``-j 4``, with ``--record``, 72 minutes): SIGNOFF OPEN, 29
  checks passed and ``drc`` open on one rule, AFil.g2 in the south-west
  window (12.70%), listed in ``signoff/pending``; LVS clean with the decap
  cells and the fill (1,226 s), the frozen check 7 of 7 (base layers left
  out, section 4.1) and the ECO's goals 7 of 7 (no cell added, removed,
  moved or resized: the sign-off counts no filler or decap cell). Setup
  +0.466 ns and hold +0.079 ns as before, power 62.95 mW (leakage of the
  decap cells 0.1 mW), IR drop 0.526%. Every own check passed on the ECO's
  layout, run again after that sign-off run: EM 72.3% (grid, the rail row
  of section 3) and 73.7% (cell supply pins), MBIST EM 56.5%, taps, clock
  trees at three corners, trunk spacing (nearest 0.495 um), scan shift (26
  of 26) and the four-state check on the ECO's netlist. The solver row
  still judged at a pin's width reads 95.5%, between a cell's pin and a
  decap cell's (91.3% in run 3).
* ``make handoff`` on run 4's copy (``HANDOFF_LAYOUT=build/release-1.1d``):
  32 views, the keep-out check passing on the filled GDS with the decap
  cells (shapes on 44 GDS layers, none in the keep-out), the stand-alone
  constraints passing in every mode and corner, and the index naming the
  OPEN sign-off run of that layout.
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

``make signoff`` from a clean clone of commit c62942c with an empty build
folder and HOME rebuilt release 1.0 and the ECO, the decap stage included,
in 23 minutes, with the same DEF and netlist as run 4 (sha256 of the ECO's
DEF dfdb13d870db86cb in both; the two GDS files differ only in the time
stamps of their library and structure headers, 375 of 14,103,026
records). Release 1.0 gave SIGNOFF PASS (30
checks, the record among them) and every own check passed. Its ECO
sign-off was stopped twice while run 4's ran beside it, to keep the two
from exhausting the memory, and was made again in that clone by the
``make signoff`` recipe's
own commands (``-j 4``, 87 minutes with its own checks): SIGNOFF OPEN,
30 checks passed (the frozen check, the goals and the record among them),
LVS clean, and ``drc`` open on AFil.g2 in the south-west window alone.
Every own check passed on the ECO's layout (EM 72.3%, taps, clock trees at
three corners, trunk spacing, scan shift and the four-state check).

A ``--release`` run of the ECO's configuration was not made: it passes
nothing that is open, and the south-west Activ window stands open in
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

Run 3's density: Metal1 to Metal5 at 38.22% to 49.10% global, none over
the 60% maximum, and no metal window of 800 um under 25% or over 75%;
Activ at 32.09% global, and 13.6% and 24.88% in the two 800 um windows that
the keep-out reaches most (AFil.g and AFil.g2 failing).

4.1 Decap cells in the filler sites
-----------------------------------

``scripts/activ_budget.py`` (``make activ-budget``) splits a filled GDS's
Activ into the keep-out, the memories and the rest of the die, gives what
the kit's Activ minimums would ask of the rest, and lists the filler and
decap cells with their Activ inside their outlines. It judges nothing; the
sign-off run's density rules do. It fails on three bad inputs in CI. On
run 3's GDS::

    die 5,645,400 um2, Activ 1,811,882 um2 (32.09%)
    part           area um2  of die    Activ um2   Activ
    keep-out        350,464    6.2%            0    0.0%
    memories      1,945,315   34.5%      684,811   35.2%
    rest          3,349,621   59.3%    1,127,071   33.6%
    AFil.g: for 35% the rest would need 1,291,079 um2 of Activ, 38.5% of its
            area, against 33.6% now (164,008 um2 short)
    sg13g2_fill_8     140,666     14.52       4.18   28.8%
    filler and decap sites: 2,160,324 um2 (38.3% of the die) holding 615,302 um2 of Activ (28.5%)

Cause. The filler sites are 38.3% of the die, and ``sg13g2_fill_8``, which
fills most of them, covers 28.8% of its outline with Activ (a strip on its
NMOS side and the rails' ties) and 36% with a GatPoly plate, which keeps
Activ fill 1.1 um away. The kit's ``sg13g2_decap_4`` is as wide as
``sg13g2_fill_4``, half a ``sg13g2_fill_8``, and covers 40.8% with Activ.

Fix: the ECO's first stage, ``flow/decap.tcl`` (stage ``10_0_decap``),
takes the filler cells out of the 1.0 database and fills their sites again
with ``sg13g2_decap_4`` wherever four sites are free and ``sg13g2_fill_2``
and ``sg13g2_fill_1`` in what is left. It fails if any other cell moved,
changed or went, or if the filler sites' area changed, and runs the router's
check (0 violations). Signal routing starts on Metal2, so no wire changes.
The fill is then made on the GDS of that stage. In a first try every filler
site took a decap cell: Activ reached 36.60% global and 32.98% in the
window east of the keep-out, but the south-west window's Metal1 fell to
20.95% against 25% (M1Fil.h), since the decap cells' own Metal1 (43% of
their outline) stands where the gap fill had filled between the rails.
That window, which the keep-out takes 54.8% of, keeps fill cells
(``sg13g2_fill_4`` in each decap site, 33,674 of them), since its Activ
stays under 25% whatever its rows hold. The kit's density deck on run 4's
GDS (``run_drc.py --density_only``, 15 minutes) then gave::

    Activ      Density % = 35.98%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 23.41%  [Min = 15.00%]
    Metal1     Density % = 41.51%  [Min = 35.00%,  Max = 60.00%]
    Metal2 to TopMetal2 as in run 3
    AFil.g2  window (0.000,0.000) - (800.000,800.000)  ratio_percent 12.696  limit 25.000 (min)

and no other rule failing. The Activ budget of run 4's GDS::

    die 5,645,400 um2, Activ 2,031,068 um2 (35.98%)
    rest          3,349,621   59.3%    1,346,258   40.2%
    AFil.g: ... 38.5% of its area, against 40.2% now (55,178 um2 to spare)
    sg13g2_decap_4    256,394      7.26       2.96   40.8%
    sg13g2_fill_4      33,674      7.26       1.91   26.4%
    window (0,0): keep-out 54.8%, memories 3.8%, Activ 12.70%; for 25% its rest
                  would need 57.0% Activ, against 27.4% now
    window (400,0): keep-out 17.8%, memories 11.1%, Activ 29.08%; ...

The decap cells were placed after routing, which the flow's own note at
its fill step warns of (decap cells breaking M1.b). A space check of
Metal1 at 0.18 um over the whole GDS with a decap cell in every filler
site found no fault. The kit's DRC deck on that GDS (``run_drc.py`` table
by table, 37 tables, without density; its extra rules were stopped after
100 minutes unfinished) found nothing but 13,056 Metal1 pin corners off the
5 nm grid inside a 512x64 memory, which are the memory's own and which the
sign-off run's ``drc`` did not report on release 1.0 either. The sign-off
run's ``drc`` judges run 4's GDS in full (section 1).

One rule stays open, in ``signoff/pending``: AFil.g2 in the south-west
window, at 12.70%. The keep-out stays empty on all layers, so the rest of
that window would need 57.0% Activ, more than any filler or decap cell of
the kit (42.1% at most) or the kit's Activ fill pattern can hold. It closes
only with the fuse bank's own Activ in the chip, or with a floorplan that
keeps cells out of the rest of that window and fills it densely, which
moves cells and so is no ECO of release 1.0.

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

The table compares release 1.0 with ECO runs 1, 3 and 4.

===============================  ===============  ===============  ===============  ===============
Figure                           Release 1.0      ECO run 1        ECO run 3        ECO run 4
===============================  ===============  ===============  ===============  ===============
Trunk shapes under 0.42 um       0 (not measured  0, nearest       0, nearest       0, nearest
                                 before)          0.495 um         0.495 um         0.495 um
Worst supply pin row             121.5% (listed)  71.8% (rail)     71.8% (rail)     72.3% (rail)
Worst cell supply pin            not judged       73.7%            73.7%            73.7%
Filler sites with decap cells    0                0                0                256,394 of
                                                                                    310,697
Fill shapes in the database      0                463,111          1,256,744        1,143,895
Activ, global                    not run          30.83%           32.09%           35.98%
Density faults                   not run          12 rules         2 rules (Activ)  1 window (Activ)
Router check violations          0                0                0                0
Setup and hold slack             +0.466, +0.079   +0.466, +0.079   +0.466, +0.079   +0.466, +0.079
Fill cost on setup, estimate     --               6.5 ps           86 ps            86 ps
EM, flush and MBIST              73.2%, 51.4%     73.2%, 51.4%     73.2%, 51.4%     72.3%, 56.5%
IR drop                          0.52%            0.52%            0.52%            0.526%
Power, flush                     62.85 mW         not recorded     62.85 mW         62.95 mW
Cells added, moved, resized      --               0, 0, 0          0, 0, 0          0, 0, 0
===============================  ===============  ===============  ===============  ===============

In runs 1 and 3 the frozen check found no change to ports, netlist, clock
tree, placement, base layers, pins, pin order or outline, and counted one
rerouted net, while the signal and supply wiring sections of the start and
the ECO DEF are the same text. In run 4 it found no change to ports,
netlist, clock tree, placement, pins, pin order or outline; base layers are
left out of its table, since the filler sites take decap cells (a trial
with them in gave 439,470 changes, every one a filler cell). The ECO's
fill estimate of section 5 was run again on run 4's DEF and GDS with the
same reports and gave the same figures (86.33 ps and 1.63 ps), since the
paths' wires lie on Metal2 to Metal5, where the fill did not change.
