==============================================
Flush write scheduler: integration notes
==============================================

1 Block
=======

The flush write scheduler (``fws_top``) is one hard block in IHP SG13G2 with
14 kit SRAM macros, built with ``DIES_PER_CHANNEL`` = 3. It takes dirty pages
from the cache controller on its west edge and sends two-plane program units
to four channel sequencers on its east edge. APB and the TAP enter on the
north edge, and the clock, the core reset and the test ports on the south
edge. Signals are routed on Metal1 to Metal5 and the supply grid on Metal5,
TopMetal1 and TopMetal2. The abstract blocks every layer over the block
except the fuse keep-out, so no top-level wire crosses it. The ports,
registers and behaviour are specified in the interface specification.

Every figure of these notes that comes from the layout or its analysis is
generated from one layout and its sign-off runs, named below, and is
generated again whenever the layout changes.

.. include:: integration_tables.rst
   :start-after: .. sources-start
   :end-before: .. sources-end

The block comes in two grades with the same outline, keep-out, ports, pin
shapes and pin order, so the chip's floorplan takes either: release 1.2 at
120 MHz and release 1.3 at 140 MHz. The generated tables of these notes are
those of release 1.3, which stays the hand-off. Release 1.4, the tape-out
base of the 140 MHz grade with spare and revision cells (section 12), is
laid out and judged but misses targets of its own and is not handed off yet.
Releases 1.0 to 1.3 are built from the RTL before the port repairs of
release 1.4 and differ from the interface specification in four cases:
closable units are offered the pick in turn in unit order, one a cycle, and
not oldest first, so a closable unit can be passed over at every queue
opening (section 3.2), the program timer can start on the last beat of the
die's previous command (3.8), the TAP updates on the rising edge that leaves
Update-IR and Update-DR (5), and a withdrawn MBIST start drops BUSY as it
sets REFUSED, so MBIST_STATUS over the TAP can read the earlier DONE and
PASS without REFUSED (6). The main figures are listed below (release 1.2
from the clean clone of commit 7a7e5d6, release 1.3 from the run named
above, release 1.4 from the clean clone of commit d9d992e, with the port
repairs and the oldest-first unit offer, ``runs/offer_1_4.rst``).

==========================================  ==============  ==============  ==============
Figure                                      1.2 (120 MHz)   1.3 (140 MHz)   1.4 (140 MHz)
==========================================  ==============  ==============  ==============
``clk`` period in func and mbist            8.333 ns        7.142 ns        7.142 ns
Write-back throughput                       960.04 MB/s     1,120.13 MB/s   1,120.13 MB/s
Setup slack, slow corner, every mode        +0.896 ns       +0.444 ns       +0.217 ns
Hold slack, every corner and mode           +0.051 ns       +0.018 ns       +0.086 ns
Power of the full flush, typical            50.78 mW        59.19 mW        58.99 mW
Clock power of the flush                    12.95 mW        14.95 mW        12.64 mW
Power of the MBIST run                      32.57 mW        38.07 mW        37.16 mW
Static IR drop at peak power                0.508%          0.539%          0.564%
Supply EM, grid and pins (flush)            77.5%, 59.1%    67.9%, 88.1%    81.0%, 79.8%
Supply EM, MBIST run                        57.3%           54.2%           55.6%, pins 79.8%
Mean ``clk`` arrival at the registers,      2.161 ns        2.825 ns        3.126 ns
slow
Standard cell area                          779,067 um2     781,194 um2     812,853 um2
Placed instances, fill and decap left out   39,007          39,015          42,485
Spare groups                                none            none            110
Activ in the south-west window              13.19%          13.04%          13.11%
==========================================  ==============  ==============  ==============

2 Outline and keep-out
======================

The outline is a rectangle of about 3:2, long east-west. A square at its
south-west corner, a fifth of the block's width plus a 10 um halo on a side,
is kept free for the chip's fuse bank. The block puts no cell, wire, pin or
supply strap in it on any layer. The top must keep every other cell, wire
and strap out of it too, so the fuse bank's own wiring leaves it on its west
and south sides, outside the block. The square follows the width of the
outline.

.. include:: integration_tables.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

3 Pins
======

The cache interface lies on the west edge above the keep-out and each
channel's interface on the east edge beside its engine, both on Metal3. APB,
``irq`` and the TAP take the east end of the north edge on Metal2. The clock,
``rst_n`` and the test ports lie on the south edge east of the descriptor
table. The ``clk`` pin is a double-width Metal4 bar that reaches from the
edge to the root buffer of the clock tree. Every port is registered at its
pin behind a buffer, which the top sees as the pin's load.

.. include:: integration_tables.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

4 Clocks
========

The clocks at the pins are listed below. The three are asynchronous to each
other, and every crossing between them is synchronized inside the block.

=========  ===============  =========================================================
Pin        Frequency        Requirement
=========  ===============  =========================================================
``clk``    120 MHz; 140     jitter within the uncertainty below, 25 MHz in scan shift
           MHz in 1.3
``pclk``   50 MHz           jitter within the uncertainty below
``tck``    20 MHz           jitter within the uncertainty below, falling edge at half
                            the period
=========  ===============  =========================================================

The timing of each clock pin is given below. The top must drive the pin at
least as strongly as the cell listed, so that the slew at the pin stays at
or below the listed value.

.. include:: integration_tables.rst
   :start-after: .. clock-pins-start
   :end-before: .. clock-pins-end

The block has its own clock trees from each clock pin. The timing models
carry their insertion delay, so the top balances its clock to the block's
clock pins and not to its registers. The trees are listed below.

.. include:: integration_tables.rst
   :start-after: .. clocks-start
   :end-before: .. clocks-end

Each macro's clock is tapped from an earlier level of the tree, so that it
runs ahead of the registers of its slice and the macro inputs meet their
hold. That lead is internal to the block and needs nothing from the top.

.. include:: integration_tables.rst
   :start-after: .. macro-lead-start
   :end-before: .. macro-lead-end

5 Port timing
=============

Every port budget counts from the mean clock arrival at the block's port
registers, which the clock table gives, and the design specification,
section 10.1, derives the time that each budget leaves inside the block.
Inputs are timed as driven by a ``sg13g2_buf_4`` and outputs as loaded with
10 fF. The timing models leave that driver out, so the top's own driver is
timed in its place. Longer top-level wires need repeaters at the top.

``tdo`` leaves a flip-flop on the falling edge of ``tck``, so its budget
counts from that edge, and a low phase that starts later than half the
period takes from it one for one. ``cache_dirty_valid`` has no ready, and the
block takes one notice a cycle. The resets are asynchronous. In the
functional and MBIST modes each is bounded to one core period up to its
synchronizer. In scan shift the resets are timed against ``clk`` (section
8.1).

The budgets of each interface and the slack left at its ports in each mode
follow.

.. include:: integration_tables.rst
   :start-after: .. ports-start
   :end-before: .. ports-end

6 Supply
========

6.1 Taps
--------

The block has two rails, VDD and VSS. The macros' VDDARRAY! is strapped to
VDD inside the block. Each rail has five taps on TopMetal2, three on the
north edge and two on the south edge east of the keep-out, each a pad at the
die edge over its own TopVia2 cuts. The top must connect all ten taps. Its
wires to the taps carry the currents below for 15 years at 125 C, so they
need the block's own derating, 35% of the technology LEF's DC current
density at 1.25 times the peak current.

.. include:: integration_tables.rst
   :start-after: .. taps-start
   :end-before: .. taps-end

6.2 Static IR drop
------------------

The chip's budget for static IR drop is 2% a rail at 1.25 times peak power.
Static drop scales with current, so at the peak workload, the full flush,
the budget is 1.6%. The block is signed off against that limit from its
taps. Its own drop takes the share of the budget listed below, and the rest
is left for the chip's grid and package up to the taps, within which the top
must keep its own drop. The MBIST run draws less than the flush.

.. include:: integration_tables.rst
   :start-after: .. ir-start
   :end-before: .. ir-end

6.3 Electromigration
--------------------

Every wire and via of the block's grid must stay under 70% of the technology
LEF's DC limit, halved for 125 C over 15 years, at 1.25 times the peak
current. That derated limit is 35% of the LEF's value. The worst segment of
each layer and the margin left below the limit are listed below.

.. include:: integration_tables.rst
   :start-after: .. em-start
   :end-before: .. em-end

7 Resets and bring-up
=====================

7.1 Resets
----------

The resets are active low and asserted asynchronously, and the block
synchronizes their release on each domain's own clock. Each must be held low
for the minimum below, with every clock of its row running. The design
specification, section 5.5, derives the lengths.

=============  ===========  ============  =====================================
Pin            Domain       Minimum low   Clocks that must run
=============  ===========  ============  =====================================
``rst_n``      core         250 ns        ``clk``, ``pclk``, ``tck``
``presetn``    APB slave    100 ns        ``pclk``, ``clk``
``trst_n``     TAP          250 ns        ``tck``, ``clk``
=============  ===========  ============  =====================================

At power-up the three resets are asserted together. Their release needs no
order, because each domain leaves reset through its own synchronizer and
each side of a crossing waits for the other (design specification, sections
5.2 to 5.4). Each reset can also be applied alone. A core reset loses every
page, tag and die state, and the cache keeps every page without a commit.
While ``rst_n`` is low and for two ``clk`` cycles after its release, no west
or east port accepts a transfer.

7.2 Firmware bring-up after a core reset
----------------------------------------

After a core reset every die is disabled and takes no pick, because the
block keeps no record of erased blocks or of programs in flight. Firmware
brings the block up through APB in the steps below. ``CTRL.ENABLE`` is 1 out
of reset, so pages are accepted at once and wait in the banks until a die is
loaded.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Read ``ID`` until it completes without ``pslverr``. Every access while the
      core is in reset completes with ``pslverr``.
2     Write the settings that differ from their reset values (``IDLE_TIMEOUT``,
      ``TOKEN_RATE``, ``TOKEN_CAP``, ``PAGES_PER_BLOCK``, ``CHARGE_INIT``, and
      ``DIE_LIMIT`` of each die) and ``IRQ_ENABLE``.
3     For each die, confirm with its channel sequencer that no program or status
      of that die from before the reset is pending. A status of an earlier
      program would be taken as stray.
4     Write the die's ``DIE_CFG`` with LOAD = 1, an erased block and a start page.
      This enables the die, clears RETIRED and sets its tokens to 0.
====  ==========================================================================

An APB reset alone or a TAP reset alone leaves the dies and pages as they
are.

8 Test
======

8.1 Scan
--------

``test_mode`` and ``scan_en`` are 0 in use. With ``test_mode`` = 1 every
flip-flop, the ``pclk`` and ``tck`` logic included, runs on ``clk``, and the
reset synchronizers are bypassed. Scan is full, with eight chains of 913 and
914 flip-flops (7,307 in all) from ``scan_in[7:0]`` to ``scan_out[7:0]``. To
shift, ``scan_en`` = 1 and ``clk`` runs at up to 25 MHz, so a load takes 914
shifts, 36.6 us. A capture is one pulse on ``clk`` with ``scan_en`` = 0 and
``test_mode`` still 1. Each scan output rests at 0 outside shift.

In shift the scan ports have 12 ns of input and output delay against
``clk``, and the functional ports keep their budgets against the same clock.
The tester drives every reset pin in step with ``clk``, with the scan ports'
12 ns, and the reset's release is timed as recovery and removal at every
flip-flop. The ports table of section 5 gives the slack in shift. A run made
before these reset constraints shows the reset pins bounded instead.

8.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and IDCODE
0x1F5A5001 as its reset instruction. It has no boundary register, which
belongs to the chip. It can have its own pins at the chip or sit behind the
chip's TAP in one chain, adding 4 bits of instruction and the selected data
register.

8.3 Memory BIST
---------------

Memory BIST runs March C- over all 14 macros. A run is accepted only with
the core idle, holds the write-back port not ready for its 33,547 cycles
(0.28 ms at 120 MHz, 0.24 ms at 140 MHz) and overwrites every macro, so it must run with no page
held. A start while the core is busy sets REFUSED and changes nothing else.
It is run from APB or from the TAP as below.

=====  =======================================================  =========================================================
Step   From APB                                                 From the TAP
=====  =======================================================  =========================================================
start  write ``MBIST`` with START = 1                           load MBIST_CTRL (0b1000), Update-DR with 1
wait   poll ``MBIST`` until BUSY = 0, or take ``irq`` with      load MBIST_STATUS (0b1001), then capture and shift it
       ``MBIST_DONE`` enabled                                   until BUSY = 0
read   DONE, PASS and REFUSED in ``MBIST``, one fail bit a      DONE, PASS, REFUSED and the 14 fail bits in MBIST_STATUS,
       macro in ``MBIST_FAIL``                                  READY = 1 while the core is out of reset
=====  =======================================================  =========================================================

The fail bits number banks 0 to 11 and then descriptor macros 0 and 1. The
results read 0 while BUSY is 1. The supply figures of section 6 include the
MBIST run.

9 Hand-off views
================

The views below are built by make from one layout and its sign-off run.
None of them is kept in the repository.

=====================================  =====================================================================
View                                   Content
=====================================  =====================================================================
``fws_top.gds``                        the block merged with the kit's cells and the 14 macros, with the
                                       kit's fill
``fws_top.lef``                        abstract: outline, pins with their layers, supply taps, and
                                       obstructions on every layer from Metal1 to TopMetal2 over the
                                       outline, with the fuse keep-out left free of every shape
``fws_top_func_<corner>.lib``          timing model of the functional mode at each corner
``fws_top_shift_<corner>.lib``         timing model of scan shift at each corner
``fws_top_<corner>.spef``              parasitics of the routed block at each corner (max, nom, min RC)
``fws_top_func.sdc``, ``_shift``,      stand-alone constraints of each mode, written from the block's own
``_mbist``                             against the routed layout, so they source no other file
``fws_top.v``                          routed netlist with the scan chains stitched
``fws_top.pg.v``                       routed netlist with supply connections, for LVS
``ir/flush``, ``ir/mbist``             IR drop and grid currents of the full flush and of the MBIST run,
                                       each with the electromigration check of those currents
=====================================  =====================================================================

The Liberty and SPEF views pair by corner, slow with max, typical with nom
and fast with min. What each view models, and what it leaves out, is listed
below.

=================  ===================================================  ==================================================
View               Models                                               Leaves out
=================  ===================================================  ==================================================
abstract           outline, pin shapes, taps, a blockage on each        cell and wire detail, so no top-level wire or via
                   layer over the block                                 may use the block's area
timing models      each port against its clock pin, with the block's    the port driving cell, the paths inside the block,
                   tree, wires and port registers at one corner         the crossings between clocks among them, and the
                                                                        MBIST mode, which runs with the functional ports
                                                                        idle
constraints        clocks, port budgets, case analysis and every        the chip's clocks and the top's own wires
                   exception of the mode
IR and EM reports  static drop and grid current at the peak workload    dynamic drop, and the drop of the chip's grid up
                   and in the MBIST run, from ideal supplies at the     to the taps
                   taps
=================  ===================================================  ==================================================

The block is delivered filled, in its top cell, on Activ, GatPoly and
Metal1 to TopMetal2, with no fill in the fuse keep-out and none over the
memories on Activ, GatPoly and Metal1 to Metal4. The fill is the kit's own
fill scripts' with the project's fill of the gaps that they leave, made to
the kit's fill rules; the south-west window is filled by the latter first,
at the rules' distance from every route. Elsewhere on Metal4 and Metal5 the
gap fill keeps 1.0 um from every route. The metal fill is also held in the
block's database, so its DEF carries it as fill. The top must not fill the
block's area again.

The rows' filler sites hold the kit's decap cells (``sg13g2_decap_4``,
264,863 of them in release 1.3 and 266,145 in 1.2, with fill cells in the
sites under four wide), except in the south-west 800 um window, whose rows keep fill cells.
The decap cells sit between VDD and VSS and add to the block's supply
decoupling; they appear in the supply netlist and carry no signal.

With this fill every metal density rule of the kit passes (release 1.3:
global 38.5% to 45.7% on Metal1 to Metal5, and no window of 800 um under
25%), and so does the global Activ rule (36.01% against 35%). One Activ
window does not: the south-west one at the die's corner, at 13.04% against
25% in release 1.3 (83,425 of 640,000 um2; 13.19% in 1.2, 13.11% in 1.4
with 83,926 um2), since the keep-out takes 54.8% of it. For that window to
meet the kit's 25% in the chip, the keep-out's contents (the fuse bank and
the chip's fill there) must hold at least 76,575 um2 of Activ with release
1.3, 21.8% of the keep-out's 350,464 um2 (75,593 um2 with 1.2, 76,074 um2
or 21.7% with 1.4).

The sign-off extraction does not count the fill, so the block's timing
figures are those without it. By an upper-bound estimate on release 1.3's
final fill (fill taken as grounded, at the extraction rules' figure for its
distance, each cell stage's delay scaled with its load and each macro stage
bounded by the steepest slope of its Liberty delay tables), the fill takes
at most 114 ps of the worst setup path's +0.444 ns, leaves each of the 25
worst setup paths +0.329 ns or more, and takes at most 17.6 ps of the worst
hold path's +0.018 ns, which leaves +0.0007 ns on the port path from
``cache_dirty_lpa[24]``. Release 1.2's estimate, made before its last
change of fill, was 61 ps of +0.896 ns and 7.4 ps of +0.051 ns.

10 Models and estimates
=======================

The views and corners that the runs used are listed below.

.. include:: integration_tables.rst
   :start-after: .. models-start
   :end-before: .. models-end

The kit has no -40 C view of the SRAM macros. Their 1.32 V, -55 C view
stands in at the fast corner, so the fast-corner timing at the macro pins is
an estimate. Power, and with it the IR drop, the tap currents and the
electromigration figures, rests on the typical corner, on the macros' own
Liberty energies and on activity from a simulation without cell delays, so
glitch power is left out and these figures are estimates. The macros enter
the IR analysis as currents at their supply pins, and their internal grid is
not analyzed. The electromigration check judges the block's grid and each
cell's and macro's own current through the narrowest shape of its supply
pins (worst 88.1% of the derated limit in release 1.3 at 140 MHz, 59.1% in
1.2). The solver's current report routes a rail's current through the pin
nodes of the cells along it. Such a row is judged at the 0.44 um rail's
width where its current goes on along the rail, or where it crosses the
rail between two rail nodes and a rail row within 20 um of the crossing
carries its excess, and at the pin's width otherwise (the tables above).

11 Netlist verification
=======================

The sign-off testbench runs every test, the workload, reset and MBIST runs
included, on the synthesized netlist and on the final routed netlist, as
listed below.

.. include:: integration_tables.rst
   :start-after: .. gatesim-start
   :end-before: .. gatesim-end

The project's own checks of the same layout gave the results below. A check
that fails here is an open item of the block and is listed with its cause
among the block's pending items.

.. include:: integration_tables.rst
   :start-after: .. checks-start
   :end-before: .. checks-end

12 Metal-only changes
=====================

From release 1.4 the base layers of the block are fixed, and a later change
must be made in the metal and via layers alone (specification, section
13.1). Two kinds of cell make that possible.

The revision cells hold the revision field of ``ID`` (bits [7:0]) and the
version field of ``IDCODE`` (bits [31:28]). Each bit is a tie-high and a
tie-low cell side by side, and a new revision moves the bit's net from one
to the other. ``make revision-test`` makes such a change on a copy of the
routed layout (bit 1 of each field, ``ID`` 0x46575303 and ``IDCODE``
0x3F5A5001), after taking out the metal fill within 3 um of each newly
used tie, judges the copy with the sign-off's frozen check on the base
layers and with LVS, and reads both identifiers on the copy's netlist.
The testbench's expected identifiers change with the revision, in that
change's own patch.

The spare cells stand in groups, each of two inverters, two NAND2, two
NOR2, an AOI21, a MUX2, an XOR2, a buffer and two flip-flops with an
asynchronous reset, and every logic cell has a whole group within 200 um.
``spare_map.csv`` of the hand-off lists each spare and tie cell with its
instance, cell, group and place. A logic fix is made as listed below.

#. Pick the group nearest the logic to be changed from the spare map.
#. Free the spare inputs that the fix needs from their tie nets
   (``spare_NNN_low_K``, ``spare_NNN_high``) by cutting the wire at the
   spare's pin, and wire them and the spare's output to the logic.
#. A spare flip-flop is already clocked by an ungated leaf of ``clk``, and
   its reset is held inactive by ``spare_NNN_high``. A register that needs
   the core reset takes ``RESET_B`` from the reset tree's nearest buffer
   instead.
#. Take the metal fill out round the pins and wires that change (the
   revision test takes it out within 3 um of each newly used tie cell; the
   fill of the current layout lies over some tie outputs), route the
   changed nets again with every other wire held, make the fill again,
   run the sign-off with the frozen check on the base layers against the
   released layout, and update the testbench and the RTL to the changed
   function.

A tie cell may feed at most eight inputs, so a freed input leaves its tie
within the library's fanout limit. Spare flip-flops are outside the scan
chains, so a register made from one is not scanned.
