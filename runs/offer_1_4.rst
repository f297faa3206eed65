===============================================================
Release 1.4: oldest-first unit offer and the layout after it
===============================================================

1 Result
========

The page table now offers the die pick to closable units oldest first
(commit 340f3a9), so a page whose unit's pages exclude the one die that is
always free no longer waits behind later pages. The port bench's new case
``avoid`` fails on the earlier RTL and passes on the new one, and the page
table's unit test checks the offer's rules on the unit's ports. The RTL
was synthesized and laid out again. Two faults of the flow showed on that
draw and were mended (section 4). A clean clone of commit d9d992e built the
layout from an empty build folder and HOME, and one ``make signoff`` with
``--record`` judged it (section 5).

That sign-off gave SIGNOFF OPEN: 28 checks passed, ``drc`` is open on the
south-west Activ window as before (13.11%), and ``goals`` on three pending
rows, the cell area (812,853 um2 against 810,000), the clock power
(12.64 mW) and the flush power (58.99 mW). Setup is +0.217 ns at the slow
corner and hold +0.086 ns at the fast corner, IR drop 0.56%, and the locked
bench's write-back throughput 1,120.13 MB/s as before. Of the own checks,
the clock check fails only on the pending mean ``clk`` arrival (3.126 ns),
and the spare check on the spare area, 3.01% of the logic against 3%, now
a pending row. The supply EM check passes (grid 81.0%, pins 79.8%).

2 Fault and repair
==================

**A closable unit was passed over at every queue opening while an eligible
die suited no unit.** With die 0 failing every program and dies 1, 5 and 9
of channel 1 loaded, every re-sent page avoids die 0, so die 0's queue is
empty and die 0 is eligible in every cycle. The page table held its offer
only while no die at all was eligible (``pick_ready`` low), so the offer
kept rotating. Channel 1's queue gains room once per unit drain, and the
unit that met that room was set by the phase of the rotation. On the port
bench a page accepted in cycle 174,996 was committed in cycle 339,540,
after 70 pages accepted later.

The offer now goes to the oldest closable unit whose pages allow a die that
the arbiter reports available, and stays on the oldest closable unit while
no unit's pages allow one. The page table keeps the age order of the six
units in 21 flip-flops. A younger unit offered ahead of an older one gets
every die that is not available in the cycle of the choice added to its
exclusion mask, so it takes only a die that every older unit's pages
exclude, and never one that frees in the cycle of its offer. The unit that
takes a pick is left out of the next choice, which is formed for both
outcomes of the pick, and a one-page unit whose other bank holds the
reservation is offered only for a window cycle, the only cycles in which it
can close. The arbiter gives its vector of available dies in place of
``pick_ready``.

A first repair that only held the offer while no closable unit's pages
allowed an available die was set aside without a run. At an offer turn a
unit whose pages allow nothing would still be passed over, and two kinds
of openings arriving in turn (a die that only the other units allow, then
a channel that the unit needs) can pass it over at every turn, which is
the same unbounded wait. In age order a unit is passed over only for dies
its pages exclude, so a unit that requests the pick in every cycle takes
one before any unit that met its close condition later takes a die its
pages allow, and before more than five other units do (interface
specification, section 3.2).

3 Tests
=======

The runs below were made on the RTL before the repair (commit 5c62463) and
after it, with the simulator's seed 1.

=====================  ===========================================  ==========================  ====================
Case                   Checks                                       Before the repair           After
=====================  ===========================================  ==========================  ====================
ports ``avoid``        die 0 fails every program, channel 1         8 checks fail: 164,544      657 pass: 24,978
                       loaded, 160 pages, re-sent with               cycles, 70 later pages      cycles, none ahead
                       ``avoid_die`` 0: each acceptance ends         ahead (page 19)
                       within 45,000 cycles, none later ahead
ports ``avoid``,       the same with die 12 failing and six dies     8 checks fail: 164,424      659 pass: 24,978
six dies a channel     of channel 1                                  cycles, 70 ahead            cycles, none ahead
ports ``arbitration``  one channel, 24 pages                         82 pass                     82 pass (none ahead)
page table unit        oldest first, hold, lending with the mask,    not built (port changed)    18,496 pass
                       the taken unit left out, window cycles
=====================  ===========================================  ==========================  ====================

The page table's unit test also fails, as it should, on copies of the new
page table without the younger unit's mask and with unit-number order in
place of age order (``make unit-page-table-offer-mutants``, in CI), and
on copies that keep the taken unit in the next choice or ignore the window.
The port cases cannot tell the mask apart: a copy without it passes both
``avoid`` and ``arbitration``. The locked testbench's twelve runs pass at
8.333 ns with the write-back throughput of 960.04 MB/s and the longest gap
of 8 cycles in the full flush, and the four-state check passes.

4 Layouts
=========

The new synthesis drew 29,752 cells (2,524,093.6 um2 with the macros,
estimated 1.64 ns late with ideal clocks). Its first layout (clean clone of
commit 340f3a9) stopped at the gate of global routing at -0.402 ns: the
antenna repair's incremental route moved nets round congestion and left an
ingress data bit behind a 1x inverter on 0.40 pF with 2.5 ns of slew. A
second buffering repair after the incremental route, tried in that clone,
read -0.423 ns at a read mux net on 0.41 pF behind a 1x buffer, since the
next reroute detoured other nets. Sizing alone after the antenna repair,
with no new nets, resized 16 cells and gave +0.342 ns with hold +0.070 ns
(commit 5112a9b).

The layout of that commit routed with +0.467 ns at the route stage, and its
sign-off failed ``frozen`` on one item: the ``clk`` pin's bar was 22.16 um
long against the frozen 10.41 um. A spare group had been placed on the
sites in front of the pin, where the tree stage puts the root buffer, and
the legalizer moved the root three rows in; the bar runs from the die's
edge to the root's input. The spare groups now keep off two rows in front
of each clock pin, and the tree stage stops if a root buffer leaves its
edge row (commit d9d992e). The root then stayed in the edge row, the bar
is 10.41 um again, and global routing read +0.471 ns with hold +0.081 ns.

5 Figures of the layout
=======================

The figures of the layout of commit d9d992e are listed below against the
layout of the port repairs alone (flow of commit fb46c69,
``runs/ports_1_4.rst``, section 5).

==========================================  ===================  ====================  ====================
Figure                                      1.4 target           fb46c69               d9d992e
==========================================  ===================  ====================  ====================
Setup slack, slow corner, every mode        +0.15 ns or more     +0.354 ns             +0.217 ns
Setup after the fill's estimate             positive             +0.271 ns             +0.184 ns
Hold slack, every corner and mode           0 or more            +0.081 ns             +0.086 ns
Hold after the fill's estimate              +0.010 ns or more    +0.078 ns             +0.084 ns
Flow's routed setup against sign-off's      within 0.10 ns       0.0005 ns apart       0.009 ns apart
Write-back throughput at 7.142 ns           1,120 MB/s or more   1,120.13 MB/s         1,120.13 MB/s
Power of the full flush, typical            57.5 mW or less      58.86 mW, missed      58.99 mW, missed
Clock power of that run                     12.0 mW or less      12.61 mW, missed      12.64 mW, missed
Mean ``clk`` arrival, slow, func            2.2 ns or less       2.423 ns, missed      3.126 ns, missed
Standard cell area, spares included         810,000 um2 or less  813,836 um2, missed   812,853 um2, missed
Placed instances, spares included           43,500 or less       42,378                42,485
Synthesized cells                           --                   29,707                29,738
Spare groups, reach, area share             200 um, 3%           108, 186.1 um, 2.95%  110, 186.2 um, 3.01%
Static IR drop at peak power                1.6% or less         0.629%                0.564%
Supply EM, grid, flush                      under 100%           81.3%                 81.0%
Supply EM, cell and macro pins              under 80%            103.3% at one pin     79.8%
MBIST run power and EM                      below the flush      37.11 mW, 81.1%       37.16 mW, 55.6%
Trunk spacing, Metal4 and Metal5            0.42 um or more      nearest 0.420 um      nearest 0.480 um
Coverage, lines and branches                90%                  99.2%, 98.9%          99.2%, 98.9%
Mutants caught, all and control             85%, 70%             93.3%, 95%            93.3%, 95%
Hold buffers in the final layout            --                   1,624                 997
==========================================  ===================  ====================  ====================

The setup and hold figures come from the sign-off's timing tables. The
fill's estimate comes from ``scripts/fill_cap.py`` on the 25 setup paths
(func, slow) and 20 hold paths (func, fast) of the sign-off's own reports,
five a path group: 32.9 ps at most on a setup path, from bank 8's MBIST
collar, and 4.2 ps on hold, from bank 1's MBIST address. On the layout of
commit fb46c69 it was made on the 25 worst setup paths of one group. The
routed figure comes from ``make route-timing`` (+0.208 ns in func and
mbist, +1.231 ns in shift), which equals the route stage's own +0.208 ns.

The synthesized cells are counted by the sign-off on the netlist with its
own rules (29,738); the synthesis log gives 29,752. The mean ``clk``
arrival grew from 2.423 to 3.126 ns at slow while the skew fell from 1.307
to 0.923 ns and the hold buffers from 1,624 to 997; the tree's levels
behind that change were not looked into. The supply pin EM figure now falls
at ``clkbuf_3_0_0_clk``, a 16x buffer of the top three levels, and the
solver rows at inverter ``_43908_`` of the earlier layout are gone, so that
project row was taken out of ``signoff/pending``. The spare area is over
its bound by 0.01 points: the spare stage placed 102 groups and the top-up
after the tree 8 more for 23 cells out of reach, against 99 and 9 on the
earlier layout. It stands as a new project row in ``signoff/pending``. One
attempt was made on this layout's stages: with ``SPARE_MOVE`` = 50 (commit
2525cf7) the top-up moved 20 cells that drive no clock net into reach, the
farthest from 227.1 um, and gave one group to the 3 clock drivers left, so
the routed database held 103 groups, 2.81% of the logic, worst reach 188.0
um. The global routing's sizing and the route stage's hold repair then came
out differently (route stage +0.297 ns, 1,103 hold buffers against 997),
and the routed cells rose to 814,399 um2, 1,546 um2 over this layout's, the
spares' 1,511 um2 saving outweighed by 3,057 um2 more of repair and hold
buffers. The step was not taken and stays off; with ``SPARE_MOVE`` = 0 the
stages from the top-up to routing reproduce this layout exactly
(``runs/runs.csv``, row ``spare_move``).

``runs/layout_1_4e.png`` shows the routed layout's placement with the 110
spare groups highlighted (``make layout-image IMAGE_STAGE=9_final
IMAGE_FILE=runs/layout_1_4e.png`` in the clean clone of commit d9d992e).

.. image:: layout_1_4e.png
   :width: 480

6 Revision test and hand-off
============================

``make revision-test`` in the clean clone of commit d9d992e passed: the
copy of the filled layout moves one bit of ``ID`` and one of ``IDCODE`` in
metal alone, with 39 fill shapes on Metal2 to Metal5 within 3 um of the
new tie pins taken out, the sign-off's frozen check on the base layers and
its LVS (11 of 11 items) passed, and the bench read ``ID`` 0x46575303 and
``IDCODE`` 0x3F5A5001 on the changed netlist, while the unchanged netlist
failed that bench as it should (``ID`` 0x46575301, ``IDCODE``
0x1F5A5001).

``make handoff`` with that clone's filled layout, sign-off run and own EM
checks passed: 33 views in its index, the spare map of 1,760 cells in 110
groups, the keep-out test (631 pin shapes of 623 pins and 502 obstructions
on 7 layers, none in the keep-out), the stand-alone constraints in each
mode and corner (setup +0.217 ns in func at slow, hold +0.086 ns at fast),
and its bad-input tests failed as they should.

7 Sign-off excerpt
==================

The excerpt below is cut from one ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of commit d9d992e with an empty build folder and HOME
(109 minutes from synthesis to the MBIST run's EM check). Long lines are
wrapped or cut at 96 characters, and the pending rows' texts that the
sign-off repeats are cut.

::

    signoff 1.6d: fws-1.4 (block, ihp-sg13g2); logs in /var/cache/fws-c34c-build/signoff/fws
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  bench        17 of 17 items passed, 104 s
    PASS  placement    3 of 3 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  electrical   28 of 28 items passed, 119 s
    PASS  slack        63 of 63 items passed, 128 s
    PASS  crossings    17 of 17 items passed, 132 s
    PASS  corners      15 of 15 items passed, 134 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  rtl          6 of 6 items passed, 194 s
    PASS  frozen       4 of 4 items passed, 201 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  gatesim      24 of 24 items passed, 235 s
    PASS  macros       11 of 11 items passed, 244 s
    PASS  exceptions   3 of 3 items passed, 248 s
    PASS  clocks       27 of 27 items passed, 254 s
    PASS  constrained  26 of 26 items passed, 254 s
    PASS  sdc          31 of 31 items passed, 264 s
    PASS  power        5 of 5 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 465 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  lvs          11 of 11 items passed, 1122 s
    PASS  routing      6 of 6 items passed, 1649 s
    OPEN  drc          3 of 4 items passed, 2873 s
        fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2
          chip area [%]: 25.00.' at (400.00, 400.00) in fws_top [open: the pending row]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 10 items passed, 0 s
        fail power_mw: 58.99 (at most 57.5) [open: the pending row]
        fail clock_power_mw: 12.636 (at most 12) [open: the pending row]
        fail cell_area_um2: 8.1285e+05 (at most 8.1e+05) [open: the pending row]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_ingress_mbps=1120.1 bench_mbist_start_ns=1.0311e+05 bench_mbist_end_ns=3.3736e+05
          synth_cells=29738 die_area_um2=5.6454e+06 core_area_um2=5.5606e+06
          cell_area_um2=8.1285e+05 wire_length_um=3.948e+06 power_mw=58.99 period_ns=7.142
          setup_slack_ns=0.21668 hold_slack_ns=0.085784 timed_endpoints=81673 exceptions=20
          excepted_endpoints=588 max_delays_ns=7.142
    SIGNOFF OPEN fws-1.4 (not signed off): 28 passed; open: drc, goals; not applicable: rebuilt,
          levels, faults, record

    own checks of the filled layout:
    check_em                                 PASS  worst 81.0% of the derated limit, on Metal1 at VD
    check_taps                               PASS  3 north and 2 south taps on each rail, none under
    check_clocks_slow_1p08V_125C_func        FAIL  slow_1p08V_125C fws_func with extracted wires, cl
    check_clocks_slow_1p08V_125C_shift       PASS  slow_1p08V_125C fws_shift with extracted wires, c
    check_clocks_slow_1p08V_125C_mbist       PASS  slow_1p08V_125C fws_mbist with extracted wires, c
    check_clocks_typ_1p20V_25C_func          PASS  typ_1p20V_25C fws_func with extracted wires, clk 
    check_clocks_typ_1p20V_25C_shift         PASS  typ_1p20V_25C fws_shift with extracted wires, clk
    check_clocks_typ_1p20V_25C_mbist         PASS  typ_1p20V_25C fws_mbist with extracted wires, clk
    check_clocks_fast_1p32V_m40C_func        PASS  fast_1p32V_m40C fws_func with extracted wires, cl
    check_clocks_fast_1p32V_m40C_shift       PASS  fast_1p32V_m40C fws_shift with extracted wires, c
    check_clocks_fast_1p32V_m40C_mbist       PASS  fast_1p32V_m40C fws_mbist with extracted wires, c
    check_clocks_spacing                     PASS  trunk spacing of clk, pclk, tck, 11 nets, 356 sha
    check_spares                             FAIL  1 faults, first: spare area 23750.5 um2 is 3.01% 
    scan_sim                                 PASS  fws_scan                     26 passed, 0 failed
    xcheck                                   PASS  fws_xcheck                   183627 passed, 0 fai
    xcheck_netlist                           PASS  fws_xcheck_netlist           183627 passed, 0 fai

    MBIST power run and its EM check:
    figures: bench_ingress_mbps=1120.1 bench_mbist_start_ns=1.0311e+05 bench_mbist_end_ns=3.3736e+05
          power_mw=37.157
    check_em                                 PASS  worst 55.6% of the derated limit, on Metal1 at VD
