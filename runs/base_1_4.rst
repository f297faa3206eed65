===================================================
Release 1.4: the tape-out base of the 140 MHz grade
===================================================

1 Result
========

Release 1.4 is the base of the 140 MHz grade for tape-out: its base layers
are meant to stay fixed, and later changes to be made in metal alone. It
keeps the outline, keep-out, ports, pins and pin order of releases 1.1 to
1.3 and adds three things (specification, section 13): revision cells that
draw the revision field of ``ID`` and the version field of ``IDCODE``, 104
groups of spare cells across the logic, and a new ``clk`` tree. The RTL
changed for the revision cells alone. The sign-off configuration is
``signoff/fws_1_4.toml`` (name ``fws-1.4``), with the locked limits, the
design file of the 140 MHz grade, the goals of section 13.5 of the
specification and the frozen ports, pins, pin order and outline against
release 1.1.

The release layout is the clean clone's build of the flow of commit
e3c9673 (section 8). Its figures are listed below against release 1.3 and
the targets.

==========================================  ===============  =================  ======================
Target                                      1.3              1.4 target         1.4
==========================================  ===============  =================  ======================
Core clock ``clk`` in func and mbist        7.142 ns         7.142 ns           7.142 ns
Setup slack, slow corner, every mode        +0.444 ns        +0.15 or more,     +0.207 ns; +0.156 ns
                                                             positive after     after the fill's
                                                             the fill's         estimate
                                                             estimate
Hold slack, every corner and mode           +0.018 ns        0 or more, +0.010  +0.053 ns; +0.028 ns
                                                             after the          after the estimate
                                                             estimate
Write-back throughput (bench at 7.142 ns)   1,120.13 MB/s    1,120 or more      1,120.13 MB/s
Power of the full flush, typical            59.19 mW         57.5 mW or less    57.80 mW, missed
Clock power of that run                     14.95 mW         12.0 mW or less    12.47 mW, missed
Mean ``clk`` arrival at the registers,      2.825 ns         2.2 ns or less     2.486 ns, missed
slow, func (own clock check)
Standard cell area, spares included         781,194 um2      810,000 or less    797,855 um2
Placed instances, spares included           39,015           43,500 or less     41,432
Spare group within 200 um of every logic    no spares        every logic cell   37 of 39,730 beyond,
cell                                                                            missed
Spare area against the other cells          no spares        3% or less         2.90%
Supply EM, grid (flush)                     67.9%            under 100%         78.7%
Supply EM, cell and macro pins (flush)      88.1%            under 80%          117.8%, missed
Supply EM, MBIST run                        54.2%            under 100%         grid 69.6%, pins 117.8%
Static IR drop at peak power                0.539%           within 1.6%        0.580%
Trunk spacing on Metal4 and Metal5          nearest 0.420    0.42 um or more    nearest 0.495 um
Trunk rule on the trunks' own wires         on rule          on rule            ``pclk`` trunk 1.88 um
                                                                                on Metal3, missed
Flow's routed setup against sign-off's      0.006 ns apart   within 0.10 ns     0.008 ns apart
``ID`` and ``IDCODE``                       0x46575301,      unchanged, drawn   unchanged, drawn by
                                            0x1F5A5001       by revision cells  revision cells
Outline, keep-out, pins and pin order       1.1's            unchanged          unchanged (frozen)
==========================================  ===============  =================  ======================

Other figures of the run, against release 1.3:

==========================================  ===============  ===============
Figure                                      1.3              1.4
==========================================  ===============  ===============
Synthesized cells                           29,016           28,666
Clock, sequential, combinational, macro     14.95, 23.88,    12.47, 24.76,
power (mW)                                  9.61, 10.75      9.81, 10.75
MBIST run power                             38.07 mW         36.24 mW
Clock slew at the pins, typical (worst)     143.6 ps         136.6 ps
Timing exceptions, endpoints covered        20, 728          20, 696
Hold buffers                                1,059            932
Spare groups, cells, ties                   none             104, 1,248, 416
==========================================  ===============  ===============

Six targets are missed. The clock power and the flush power stand in
``signoff/pending`` after three measured attempts each (section 3.2); the
mean arrival, the supply pin EM, the ``pclk`` trunk's Metal3 piece and the
spare coverage fail the project's own checks (sections 3.3 and 4, and
``README.rst``, section 3). The release is therefore not the hand-off,
which stays release 1.3. The sign-off run itself ended in SIGNOFF FAIL,
because the pending rows of the two goals were committed after it had
started (section 9).

Section 2 records the ``clk`` tree of release 1.3 by level and the cause of
its depth, section 3 the design of the 1.4 tree with its trials, section 4
the spare cells, section 5 the revision cells and the metal-only change
test, section 6 the runs, section 7 the area and power against 1.3,
section 8 the layout with its worst paths, and section 9 an excerpt of the
sign-off.

2 The ``clk`` tree of release 1.3
=================================

``scripts/clock_tree_levels.tcl`` (``make clock-tree-levels``) walks the
``clk`` tree from its pin and reports each level: buffers, sizes, fanout,
the sinks of each leaf, the wire of the level's nets and its arrivals at
slow. It stops at the two test clock muxes, so its buffer count leaves out
the 34 buffers behind them. On release 1.3's routed layout with the
sign-off's slow parasitics (``build/tree/levels_1_3.txt``) the tree above
the gates reads as below.

======  =======  ===============================  ==========  ===============
Level   Buffers  Sizes                            Wire (um)   Mean arrival
                                                              (ns, slow)
======  =======  ===============================  ==========  ===============
1 to 3  3        16x, each driving one buffer     3,049       0.151 to 0.552
4       1        8x, first branch                 1,151       0.868
5 to 9  36       mostly 8x and 16x, 21 driving    12,267      1.148 to 1.864
                 one buffer
10-13   202      8x and 16x, the gates' drivers   57,433      2.021 to 2.517
14-16   510      4x leaves, 5.5 sinks a leaf      55,899      2.731 to 2.859
======  =======  ===============================  ==========  ===============

Behind the gates three more levels hold 812 buffers (523, 136 and 153). In
all 1,563 buffers (28,196 um2) and 249 mm of wire serve 7,307 registers,
574 gates and 14 macro taps; the mean arrival at the registers is
2.80 ns at slow, and 116 buffers drive a single cell.

The tree of release 1.2 on the same floorplan (``build/tree/levels_1_2``,
from the clean clone of commit 7a7e5d6) first branches at its second level,
at (1915, 862) um, at 0.369 ns. In release 1.3 the root buffer at the pin
(1870, 8) drives ``clkbuf_1_0_0_clk`` at (2036, 850), which drives
``clkbuf_2_0_0_clk`` at (2631, 1081) in the east channel past bank 11,
which drives ``clkbuf_3_0_0_clk`` at (1505, 1145) between the macro rows,
the first branch: about 2.0 mm of trunk where the straight way is 0.83 mm.
The first branch arrives at 0.868 ns, 0.50 ns after 1.2's. The levels from
the first branch to the gates hold more repeaters on long nets in 1.3 and
account for most of the rest (0.19 ns). The tree's settings were the same
in both releases (``flow/cts.tcl`` is unchanged between commits 7a7e5d6
and af21cf2) and the tree builder repeats its result exactly on the same
placement, but synthesis is keyed by the period, so 1.3's placement is not
1.2's (36,532 against 36,083 components at placement). Its top levels
change with such changes: 1.3's placement timed at 8.333 ns gave 20
levels, and with timing left out 17. What moves the builder to the east
channel was not found.

3 The ``clk`` tree of release 1.4
=================================

3.1 Trials
----------

The trials ran the tree stage on the placement of release 1.4 (the spare
groups of commit 10a4d5b) and were judged by
``scripts/clock_estimate.tcl`` and ``scripts/clock_power.py`` (``make
clock-estimate``): placement wires, the default activity, the typical
corner for power and clock-pin slew and the slow corner for the mean
arrival. The estimate reads higher than sign-off: on release 1.3 it gave
16.91 mW of clock power against the sign-off's 14.95 mW, 2.997 ns of mean
arrival against 2.825 ns, and 154 ps of worst typical clock-pin slew
against 144 ps.

=====  ==========================================  =======  ======  ========  ========  =======
Trial  Setting                                     Buffers  Levels  Clock mW  Arrival   Slew ps
                                                   (tree)           (est.)    ns, slow  (typ.)
=====  ==========================================  =======  ======  ========  ========  =======
1.3    release 1.3 for reference                   1,648    16      16.91     2.997     154
B      slew aim 0.12 ns                            1,706    13      16.10     2.270     190
C      B, buffers 1x to 8x                         1,836    13      15.41     2.359     149
D      B, buffers 2x and 4x                        1,960    13      13.91     2.760     226
F      B, 4x leaves                                1,820    12      15.96     2.191     148
G      B, 2x leaves                                2,665    11      16.36     2.471     148
J      F, leaves sized down to the slew limit      1,820    12      14.53     2.201     148
L      F, every buffer sized down                  1,820    12      13.62     2.310     148
N      L, limit by net span (release settings)     1,820    12      13.55     2.329     148
O      N at a slew aim of 0.14 ns                  1,698    11      13.95     2.495     181
Q      N at a slew aim of 0.13 ns                  1,670    12      13.81     2.509     172
R      N, leaf clusters of 30 um at most           4,145    11      16.06     2.460     195
S      N, leaf clusters of 60 um at most           2,803    14      14.43     3.081     147
=====  ==========================================  =======  ======  ========  ========  =======

The builder's own slew aim (0.084 ns at slow) filled its leaves with five
sinks on average and took 19 levels and 3.0 to 3.2 ns of insertion delay on
this placement. An aim of 0.12 ns let the leaves take their eight sinks and
cut the tree to 13 levels. Most of the clock power above the gates lay in
the leaves and in the 8x and 16x buffers, so smaller cells paid most:
buffers sized down after the tree, leaves first, cut the estimate by 2.4 mW
from F, for about 0.14 ns of arrival. Smaller buffers chosen by the builder
itself (D, G) deepened the tree, and bounds on the clusters' span added
buffers. Trials B, C and D ran the clock repair of their time, without the
sizing passes.

3.2 Sign-off runs of the settings
---------------------------------

Three settings were routed, filled and timed by the sign-off's own power,
clock, slack and electrical checks (``--only``), each on its own placement:

=======================================  =========  ========  =========  ========  ========
Run (section 6)                          Clock mW   Flush mW  Setup ns   Hold ns   Arrival
                                                                                   ns, slow
=======================================  =========  ========  =========  ========  ========
``r14_slew``: aim 0.12 ns, slow nets     14.53 in   stopped   passed     passed    n/a
one size up                              the clk
                                         network
``r14_sized``: trial N                   12.008     57.420    +0.359     +0.039    2.084
``r14_spaced``: N and doubled spacing    11.761     57.354    +0.240     +0.060    2.075
on clock nets
=======================================  =========  ========  =========  ========  ========

The arrival column is the sign-off's mean clock arrival at the port
registers. The run of ``r14_slew`` was a full sign-off that was stopped
after its power check, so its clock power is that of the ``clk`` network
by ``scripts/clock_power.py`` on its power table, and its slack check
passed without a recorded figure. The own clock check's mean over every register of
``r14_spaced`` read 2.208 ns at slow, over the 2.2 ns target. Doubled
spacing on the clock nets took 0.25 mW off the clock power, for 0.12 ns of
setup slack. The release's spare cover then gained the pins (section 4),
which moved the placement, and on it the tree builder made 2,008 buffers
where it had made 1,820: the release reads 12.47 mW of clock power and
57.80 mW for the flush, over the targets of 12.0 and 57.5 mW. Both stand in
``signoff/pending`` with these figures.

3.3 The tree as released
------------------------

On the release layout with the sign-off's slow parasitics
(``build/tree/levels_1_4.txt``) the tree above the gates reads as below.

======  =======  ==========================================  ==========  ===============
Level   Buffers  Sizes                                       Wire (um)   Mean arrival
                                                                         (ns, slow)
======  =======  ==========================================  ==========  ===============
1 to 3  3        16x at the pin, then 16x and 8x; the        4,097       0.151 to 0.716
                 second already branches
4 to 7  83       8x and 16x where the wire is long, 1x       32,650      1.024 to 1.641
                 where a level only delays
8       116      110 of them 1x, each driving one buffer,    1,714       1.789
                 which balance the branches
9-13    724      2x and 4x leaves, 6.0 sinks a full leaf     98,346      1.933 to 2.617
======  =======  ==========================================  ==========  ===============

Behind the gates five levels hold 1,021 buffers (527, 196, 158, 127 and
13), against three levels and 812 in 1.3: the gates hang higher in the
tree, and the sizing left many 1x buffers in their branches. In all 1,947
buffers
(20,915 um2, against 28,196 um2 in 1.3) and 286 mm of wire serve the 7,307
registers, 582 gates, 14 macro taps and the 208 spare registers. The trunk
is three nets, 1,966 um from the pin to the first branch, against five and
4,202 um in 1.3. The mean arrival is 2.513 ns at the ungated registers and
2.426 ns at the gated ones (2.790 and 2.805 ns in 1.3), so the tree is
about 0.3 ns shallower than 1.3's but not the 0.6 ns that the target of
2.2 ns asks. The sizing after the tree costs part of that: trial N read
0.14 ns more than trial F. Levels 8 and 9 hold 110 single 1x buffers that
only delay one branch against the others; the tree builder placed them for
balance, and the sizing took them to the smallest size.

4 Spare cells
=============

The spare stage (``flow/spares.tcl``) runs after the first global placement
and before repair. It places each revision pair as described in section 5,
then the spare groups: the greedy cover of ``scripts/spare_places.py``
(specification, section 13.3) gave 101 places on the release placement,
the legalized groups left 18 cells more than 185 um from a whole group,
and three more groups were placed beside them, 104 in all. Every other cell
was held in place while the groups were legalized, so no cell moved for
them.

=========================================  ====================================
Figure (``check_spares`` on the release)   Value
=========================================  ====================================
Groups, all complete                       104
Spare cells, of them flip-flops            1,248, 208
Tie cells, most loads on one               416, 8
Spare area                                 22,455 um2, 2.90% of 775,193 um2
Logic cells beyond 200 um of a whole       37 of 39,730, from 200.1 to
group                                      337.7 um (median 217.8 um)
=========================================  ====================================

The 37 cells came after the spare stage: 12 port buffers at the east and
south pins, 14 timing repair buffers, 6 clock tree buffers and repeaters in
places where no logic stood at placement, 3 hold buffers and 2 slew
repairs. The check therefore fails on the release. A trial stage after the
tree (``build/trial-topup``, not part of the flow), which put a group
beside every cell then more than 190 um from one, needed 13 more groups on
a placement covered at 175 um (99 groups), 112 in all: about 3.1% of the
cells' area, over the 3% that spares may take. The two bounds of section
13.3 leave too little room for the cells that repair and the tree add
where no logic stood, and the release keeps the area bound. The spare
registers hang on ungated leaves of ``clk``, their resets and inputs are
tied, their outputs open, and they are outside the eight scan chains,
which the scan shift check passed with.

The spare map of the hand-off (``spare_map.csv``) lists each spare and tie
cell with its group and place, and the layout picture of section 8 shows
the groups.

5 Revision cells and the metal-only change
==========================================

The revision cells (``rtl/fws_revision.sv``) draw bits [7:0] of ``ID``
from ``u_csr.u_revision`` and bits [31:28] of ``IDCODE`` from
``u_tap.u_revision``. Synthesis kept both cells of every pair, and each
bit's net runs from its tie to one input of the read multiplexer, so no
constant was folded. The spare stage puts the pairs of each field in a
column, one bit a row, at the centre of the field's loads, moved to where
every row of the column holds the pair and a free site on each side. The
locked testbench reads both identifiers in its runs on the RTL, the
synthesized and the final netlist (``bench`` and ``gatesim`` of the
sign-off, passed).

``make revision-test`` in the clean clone (``scripts/revision_change.tcl``,
``scripts/revision.mk``) made a copy of the routed, filled database in
which bit 1 of each field moves to its other tie: the router reconnected
the two nets and routed them again, with every cell in place::

    moved net _17505_ from u_csr.u_revision.g_bit\[1\].u_low.u_cell/L_LO to u_csr.u_revision.g_bit\[1\].u_high.u_cell/L_HI
    moved net _14547_ from u_tap.u_revision.g_bit\[1\].u_low.u_cell/L_LO to u_tap.u_revision.g_bit\[1\].u_high.u_cell/L_HI
    cells: 354616, none added, removed, moved or changed
    antenna violations: 0
    router check: 0 violations
    rule check: 46 faults in the start layout, 0 new
    revision_change PASS

The router's rule check of the filled database counts faults between fill
and cells that the sign-off's DRC deck does not (46 in the start layout);
the change added none. The copy was judged by the sign-off in two
``--only`` runs of ``signoff/fws_1_4_revision.toml``, and a bench of the
project's own (``tests/revision/fws_revision_tb.sv``) read both
identifiers over APB and the TAP on the copy's netlist:

=====================================  ========================================================
Check                                  Result
=====================================  ========================================================
frozen, ``base_layers`` against the    passed, 0 changes; 0 cells added, removed, resized or
1.4 layout                             moved; 4 nets routed again
LVS of the copy's GDS                  passed, 0 opens, 0 shorts; 354,616 instances, 42,502
                                       nets and 623 ports compared
Bench on the copy's netlist            ``ID`` 0x46575303, ``IDCODE`` 0x3F5A5001, as expected
Bench on the unchanged netlist with    fails as it should: ``ID`` 0x46575301, ``IDCODE``
the changed values                     0x1F5A5001
=====================================  ========================================================

Besides the two moved nets, the router routed bit 0 of each field again,
whose Metal2 crossed the pins of bit 1; all four are tie nets. The
changed copy's metal fill was not made again, and the DRC deck was not run
on the copy.

6 Runs
======

Each run below has a row in ``runs/runs.csv``. The flow took about 45
minutes from synthesis to the filled layout on eight threads, and the clean
clone's sign-off run 47 minutes.

==================  ==========================  =======================================================
Run                 Setup, hold ns              Decided
==================  ==========================  =======================================================
``r14_first``       +0.424, +0.088 (flow,       the spare stage, the revision pairs and the slew aim of
                    routed)                     0.12 ns route clean; a gate's clock pin estimated at
                                                0.164 ns at typical, so slow tree nets need sizing
``r14_slew``        passed (sign-off, stopped   sizing up alone leaves 14.53 mW in the ``clk``
                    after power)                network: the tree needs smaller cells (trials F to S)
``r14_sized``       +0.359, +0.039 (sign-off)   4x leaves and sizing down: 12.008 mW of clock power,
                                                57.42 mW in all; 88 cells beyond a spare group, port
                                                and hold buffers at the pins among them
``r14_spaced``      +0.240, +0.060 (sign-off)   doubled spacing on clock nets: 11.761 mW, 57.35 mW;
                                                the own check's mean arrival 2.208 ns
``r14_topup``       (placement)                 a spare stage after the tree needs 13 more groups, 3.1%
                                                of the area: not taken
``r14_release``     +0.207, +0.053 (sign-off)   the release layout, with the pins in the spare cover;
                                                the route stage rerouted the ``clk`` and ``pclk``
                                                trunks once round grid vias
==================  ==========================  =======================================================

7 Area and power against release 1.3
====================================

``scripts/breakdown.py`` on the release layout, its stage DEFs, the
synthesized netlist and the flush sign-off (commands as in the record of
release 1.2, section 2.1, with ``6_1_spares`` among the stages) gave the
groups below, in cells and um2 with each group's flush power, against
release 1.3 (``runs/grade_1_3.rst``, section 7).

=============================  ======================  ======================  ===============
Group                          1.3                     1.4                     Flush mW,
                                                                               1.3 and 1.4
=============================  ======================  ======================  ===============
Flip-flops                     7,307, 464,236          7,307, 464,296          23.88, 23.23
Logic from synthesis           19,795, 186,426         19,471, 184,009         1.96, 1.53
Clock gates                    574, 17,705             582, 17,952             1.53, 1.51
Clock tree buffers             1,599, 28,854           1,984, 21,372           12.99, 10.39
Macro clock taps               28, 533                 28, 533                 0.42, 0.58
Timing repair buffers          4,209, 32,984           4,266, 32,275           6.04, 6.17
Reset and scan-enable trees    2,960, 22,951           3,429, 27,279           0, 0
Hold buffers                   1,057, 11,819           932, 9,422              0.11, 0.16
Fan-out, slew and load repair  642, 5,599              908, 8,025              0.80, 1.36
Port buffers                   555, 8,056              555, 8,056              0.61, 0.49
Ties                           232, 1,684              256, 1,858              0, 0
Antenna diodes                 48, 261                 38, 207                 0, 0
Spare gates and ties           none                    1,456, 12,265           0
Spare flip-flops               none                    208, 10,190             1.53
Total                          39,015, 781,194         41,432, 797,855         48.34, 46.94
=============================  ======================  ======================  ===============

With the macros (10.75 mW in both) the flush draws 57.80 mW against
59.19 mW. The clock tree buffers draw 2.60 mW less in 1.4 for 385 more
cells, since they are smaller (20,915 um2 against 28,196 um2 by the tree
report, section 3.3); the spare flip-flops take back 1.53 mW, the clock
power of their own clock pins, which the sign-off counts with the
sequential group. The design's flip-flops draw 0.65 mW less, for a cause
that was not traced. Synthesis
gave 350 fewer cells (28,666 against 29,016), with 582 clock gates against
574. The spares and ties take 22,455 um2, 2.90% of the other cells.

8 Layout and worst paths
========================

The placement and the routed Metal4 and Metal5 of release 1.4 are
``runs/layout_1_4.png`` and ``runs/layout_1_4_routed.png`` (``make
layout-image`` in the clean clone, the spare cells highlighted in green;
the second with ``IMAGE_STAGE=8_route`` and Metal1 to Metal3 and the top
metals hidden). The macros and the keep-out stand where releases 1.1 to
1.3 put them. The spare groups follow the spines, the west and east bands
and the south band, and stand alone in the sparse parts of the south band,
where the logic is thin.

.. image:: layout_1_4.png
   :width: 480

.. image:: layout_1_4_routed.png
   :width: 480

The ten worst endpoints of each mode in the sign-off run (setup at the slow
corner, hold at the fast one; ``scripts/worst_paths.py`` on each run's
``sta.tsv``; the shift mode runs ``clk`` at 40 ns) are listed below. The
read select of bank 10 to the crossbar is the worst setup path, as the read
select of bank 5 was in 1.3, and the worst hold endpoint is a scan input
from ``scan_in[4]``.

Setup, func, slow corner::

    slack_ns  check      endpoint                                                   startpoint
       0.207  setup      u_xbar.word[11]$_DFFE_PN0P_/D                              g_bank[10].u_slice.read_select$_DFF_PN0_/Q
       0.432  setup      g_bank[2].u_slice.u_collar.fail$_DFFE_PN0P_/D              g_bank[2].u_slice.u_collar.expect_pipe[2]$_DFF_PN0_/Q
       0.522  setup      g_bank[11].u_slice.capture[23]$_DFF_PN0_/D                 g_bank[11].u_slice.u_sram.u_macro/A_DOUT[23]
       0.522  setup      g_bank[11].u_slice.capture[24]$_DFF_PN0_/D                 g_bank[11].u_slice.u_sram.u_macro/A_DOUT[24]
       0.522  setup      g_bank[11].u_slice.capture[25]$_DFF_PN0_/D                 g_bank[11].u_slice.u_sram.u_macro/A_DOUT[25]
       0.524  setup      g_bank[11].u_slice.capture[26]$_DFF_PN0_/D                 g_bank[11].u_slice.u_sram.u_macro/A_DOUT[26]
       0.533  setup      g_bank[1].u_slice.capture[0]$_DFF_PN0_/D                   g_bank[1].u_slice.u_sram.u_macro/A_DOUT[0]
       0.536  setup      g_bank[1].u_slice.capture[1]$_DFF_PN0_/D                   g_bank[1].u_slice.u_sram.u_macro/A_DOUT[1]
       0.548  setup      g_bank[6].u_slice.capture[38]$_DFF_PN0_/D                  g_bank[6].u_slice.u_sram.u_macro/A_DOUT[38]
       0.549  setup      g_bank[6].u_slice.capture[36]$_DFF_PN0_/D                  g_bank[6].u_slice.u_sram.u_macro/A_DOUT[36]

Hold, func, fast corner::

    slack_ns  check      endpoint                                                   startpoint
       0.054  hold       u_die_arbiter.tokens[134]$_DFF_PN0_/SCD                    scan_in[4]
       0.061  hold       g_bank[8].u_slice.u_sram.u_macro/A_BIST_DIN[31]            g_bank[8].u_slice.u_collar.din_bit$_DFFE_PN0P_/Q
       0.063  hold       g_bank[8].u_slice.u_sram.u_macro/A_BIST_DIN[32]            g_bank[8].u_slice.u_collar.din_bit$_DFFE_PN0P_/Q
       0.063  hold       g_bank[11].u_slice.u_sram.u_macro/A_BIST_DIN[24]           g_bank[11].u_slice.u_collar.din_bit$_DFFE_PN0P_/Q
       0.069  hold       g_chan[0].u_engine.u_data.in_ready$_DFF_PN0_/D             chan0_data_ready
       0.078  hold       u_page_table.g_page[10].page_lpa[14]$_DFF_PN0_/SCD         u_page_table.g_page[0].page_lpa[14]$_DFF_PN0_/Q
       0.079  hold       g_chan[0].u_engine.u_data.skid_valid$_DFF_PN0_/D           chan0_data_ready
       0.079  hold       u_status.u_refetch.skid_data[19]$_DFFE_PN0P_/SCD           u_status.u_refetch.skid_data[24]$_DFFE_PN0P_/Q
       0.082  hold       u_page_table.g_page[10].page_lpa[9]$_DFF_PN0_/SCD          u_page_table.g_page[0].page_lpa[13]$_DFF_PN0_/Q
       0.082  hold       g_bank[9].u_slice.u_sram.u_macro/A_ADDR[8]                 g_bank[9].u_slice.port_addr[8]$_DFFE_PN0P_/Q

Setup, shift, slow corner::

    slack_ns  check      endpoint                                                   startpoint
       5.021  recovery   u_tap.tdo$_DFF_NN0_/RESET_B                                trst_n
       5.046  setup      u_tap.tdo$_DFF_NN0_/SCE                                    scan_en
       5.344  output setup scan_out[6]                                                u_tap.tdo$_DFF_NN0_/Q
       6.170  output setup tdo                                                        u_tap.tdo$_DFF_NN0_/Q
       7.027  output setup scan_out[2]                                                scan_en
       7.109  output setup scan_out[1]                                                scan_en
       7.684  output setup scan_out[4]                                                scan_en
       7.779  output setup scan_out[3]                                                scan_en
       8.034  output setup scan_out[0]                                                scan_en
       8.903  output setup scan_out[5]                                                scan_en

Hold, shift, fast corner::

    slack_ns  check      endpoint                                                   startpoint
       0.053  hold       u_die_arbiter.tokens[134]$_DFF_PN0_/SCD                    scan_in[4]
       0.061  hold       g_bank[8].u_slice.u_sram.u_macro/A_BIST_DIN[31]            g_bank[8].u_slice.u_collar.din_bit$_DFFE_PN0P_/Q
       0.063  hold       g_bank[8].u_slice.u_sram.u_macro/A_BIST_DIN[32]            g_bank[8].u_slice.u_collar.din_bit$_DFFE_PN0P_/Q
       0.063  hold       g_bank[11].u_slice.u_sram.u_macro/A_BIST_DIN[24]           g_bank[11].u_slice.u_collar.din_bit$_DFFE_PN0P_/Q
       0.068  hold       g_chan[0].u_engine.u_data.in_ready$_DFF_PN0_/D             chan0_data_ready
       0.073  hold       u_csr.request_addr[0]$_DFFE_PN0P_/SCD                      u_apb.xaddr[0]$_DFFE_PP_/Q
       0.076  hold       u_csr.request_addr[0]$_DFFE_PN0P_/D                        u_apb.xaddr[0]$_DFFE_PP_/Q
       0.076  hold       u_csr.request_wdata[18]$_DFFE_PN0P_/D                      u_apb.xwdata[18]$_DFFE_PP_/Q
       0.077  hold       u_csr.request_wdata[15]$_DFFE_PN0P_/D                      u_apb.xwdata[15]$_DFFE_PP_/Q
       0.077  hold       g_chan[0].u_engine.u_data.skid_valid$_DFF_PN0_/D           chan0_data_ready

Setup, mbist, slow corner::

    slack_ns  check      endpoint                                                   startpoint
       0.207  setup      u_xbar.word[11]$_DFFE_PN0P_/D                              g_bank[10].u_slice.read_select$_DFF_PN0_/Q
       0.432  setup      g_bank[2].u_slice.u_collar.fail$_DFFE_PN0P_/D              g_bank[2].u_slice.u_collar.expect_pipe[2]$_DFF_PN0_/Q
       0.522  setup      g_bank[11].u_slice.capture[23]$_DFF_PN0_/D                 g_bank[11].u_slice.u_sram.u_macro/A_DOUT[23]
       0.522  setup      g_bank[11].u_slice.capture[24]$_DFF_PN0_/D                 g_bank[11].u_slice.u_sram.u_macro/A_DOUT[24]
       0.522  setup      g_bank[11].u_slice.capture[25]$_DFF_PN0_/D                 g_bank[11].u_slice.u_sram.u_macro/A_DOUT[25]
       0.524  setup      g_bank[11].u_slice.capture[26]$_DFF_PN0_/D                 g_bank[11].u_slice.u_sram.u_macro/A_DOUT[26]
       0.533  setup      g_bank[1].u_slice.capture[0]$_DFF_PN0_/D                   g_bank[1].u_slice.u_sram.u_macro/A_DOUT[0]
       0.536  setup      g_bank[1].u_slice.capture[1]$_DFF_PN0_/D                   g_bank[1].u_slice.u_sram.u_macro/A_DOUT[1]
       0.548  setup      g_bank[6].u_slice.capture[38]$_DFF_PN0_/D                  g_bank[6].u_slice.u_sram.u_macro/A_DOUT[38]
       0.549  setup      g_bank[6].u_slice.capture[36]$_DFF_PN0_/D                  g_bank[6].u_slice.u_sram.u_macro/A_DOUT[36]

Hold, mbist, fast corner::

    slack_ns  check      endpoint                                                   startpoint
       0.054  hold       u_die_arbiter.tokens[134]$_DFF_PN0_/SCD                    scan_in[4]
       0.061  hold       g_bank[8].u_slice.u_sram.u_macro/A_BIST_DIN[31]            g_bank[8].u_slice.u_collar.din_bit$_DFFE_PN0P_/Q
       0.063  hold       g_bank[8].u_slice.u_sram.u_macro/A_BIST_DIN[32]            g_bank[8].u_slice.u_collar.din_bit$_DFFE_PN0P_/Q
       0.063  hold       g_bank[11].u_slice.u_sram.u_macro/A_BIST_DIN[24]           g_bank[11].u_slice.u_collar.din_bit$_DFFE_PN0P_/Q
       0.069  hold       g_chan[0].u_engine.u_data.in_ready$_DFF_PN0_/D             chan0_data_ready
       0.078  hold       u_page_table.g_page[10].page_lpa[14]$_DFF_PN0_/SCD         u_page_table.g_page[0].page_lpa[14]$_DFF_PN0_/Q
       0.079  hold       g_chan[0].u_engine.u_data.skid_valid$_DFF_PN0_/D           chan0_data_ready
       0.079  hold       u_status.u_refetch.skid_data[19]$_DFFE_PN0P_/SCD           u_status.u_refetch.skid_data[24]$_DFFE_PN0P_/Q
       0.082  hold       u_page_table.g_page[10].page_lpa[9]$_DFF_PN0_/SCD          u_page_table.g_page[0].page_lpa[13]$_DFF_PN0_/Q
       0.083  hold       g_chan[1].u_engine.u_data.out_valid$_DFFE_PN0P_/SCD        g_chan[1].u_engine.u_data.out_data[16]$_DFFE_PN0P_/Q

9 Sign-off excerpt
==================

The lines below are the verdicts of the clean clone's ``make signoff``
(``SIGNOFF_ARGS=--record``, empty HOME): the sign-off, the MBIST power run,
the own checks of the flush and, last, the EM check of the MBIST run, cut
to 100 characters. The clone was made at commit 7ee3982; its route stage
stopped on a trunk beside two grid vias, and the clone was brought to
commit e3c9673, whose route stage routes such a trunk again, and ``make
signoff`` went on from the route stage, since the earlier stages' inputs
were unchanged. The pending rows of the two goals came with commit 2b5855d
after the sign-off had started, so the run judged the goals as failed. The
``lock`` check is not applicable in a clone that stands outside the
project's own folder, and ``signoff lock`` passes in the project::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  bench        17 of 17 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  placement    3 of 3 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  electrical   28 of 28 items passed, 172 s
    PASS  antenna      1 of 1 items passed, 173 s
    PASS  crossings    16 of 16 items passed, 178 s
    PASS  slack        63 of 63 items passed, 183 s
    PASS  corners      15 of 15 items passed, 187 s
    PASS  frozen       4 of 4 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 268 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  clocks       27 of 27 items passed, 294 s
    PASS  constrained  26 of 26 items passed, 294 s
    PASS  exceptions   3 of 3 items passed, 295 s
    PASS  sdc          31 of 31 items passed, 297 s
    PASS  gatesim      24 of 24 items passed, 335 s
    PASS  macros       11 of 11 items passed, 347 s
    PASS  power        5 of 5 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  lvs          11 of 11 items passed, 1191 s
    PASS  routing      6 of 6 items passed, 1449 s
    OPEN  drc          3 of 4 items passed, 2834 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        8 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fws-1.4 (not signed off): 27 passed; failed: goals; open: drc; not applicable: lock, re
    PASS  bench        17 of 17 items passed, 40 s
    PASS  power        5 of 5 items passed, 159 s
    PASS  ir           2 of 2 items passed, 682 s
    SIGNOFF PARTIAL fws-mbist (not signed off): 3 passed; not run: lock, design, coverage, mutants, gate
    check_em                                 FAIL  2 faults, worst 78.7% of the derated limit, on Metal1
    check_taps                               PASS  3 north and 2 south taps on each rail, none under 10 
    check_clocks_slow_1p08V_125C_func        FAIL  slow_1p08V_125C fws_func with extracted wires, clk sk
    check_clocks_slow_1p08V_125C_shift       FAIL  slow_1p08V_125C fws_shift with extracted wires, clk s
    check_clocks_slow_1p08V_125C_mbist       FAIL  slow_1p08V_125C fws_mbist with extracted wires, clk s
    check_clocks_typ_1p20V_25C_func          FAIL  typ_1p20V_25C fws_func with extracted wires, clk skew
    check_clocks_typ_1p20V_25C_shift         FAIL  typ_1p20V_25C fws_shift with extracted wires, clk ske
    check_clocks_typ_1p20V_25C_mbist         FAIL  typ_1p20V_25C fws_mbist with extracted wires, clk ske
    check_clocks_fast_1p32V_m40C_func        FAIL  fast_1p32V_m40C fws_func with extracted wires, clk sk
    check_clocks_fast_1p32V_m40C_shift       FAIL  fast_1p32V_m40C fws_shift with extracted wires, clk s
    check_clocks_fast_1p32V_m40C_mbist       FAIL  fast_1p32V_m40C fws_mbist with extracted wires, clk s
    check_clocks_spacing                     PASS  trunk spacing of clk, pclk, tck, 10 nets, 233 shapes,
    check_spares                             FAIL  1 faults, first: 37 of 39730 logic cells lose coverag
    scan_sim                                 PASS  fws_scan                     26 passed, 0 failed
    xcheck                                   PASS  fws_xcheck                   183627 passed, 0 failed
    xcheck_netlist                           PASS  fws_xcheck_netlist           183627 passed, 0 failed
    check_em                                 FAIL  2 faults, worst 69.6% of the derated limit, on Metal1

``make revision-test`` then ran in the same clone (section 5), with
``revision-test PASS`` as its last line, and ``make handoff`` (with the
clone's own layout, sign-off and checks folders) built the views and the
spare map, 1,664 spare and tie cells in 104 groups; its keep-out test and
its constraint tests at every corner and mode passed, and its index
carries the sign-off's FAIL and the failing EM checks.
