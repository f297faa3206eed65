========================================================
Release 1.4: four port repairs and the layout after them
========================================================

1 Result
========

Four faults at the block's ports were mended in the RTL of release 1.4
(commit 1a8f262), each with a test that fails on the earlier RTL and passes
on the new one. The repaired RTL was synthesized and laid out again from an empty build
folder, and the layout was judged in full by ``make signoff`` with
``--record``, its own checks and the MBIST power run. The flow of commit
fb46c69 rebuilds that layout: a clean clone of commit 06bd634, whose flow
is that of fb46c69, built it from an empty build folder and HOME and judged
it again in one ``make signoff`` with ``--record``, with the same figures to
the last digit recorded (``runs/signoff.csv`` is unchanged by it). The
revision test and the hand-off ran on that clone's layout (section 6).

That sign-off gave SIGNOFF OPEN: 28 checks passed, ``drc`` is open on the
south-west Activ window as before, and ``goals`` on three pending rows, the
cell area (813,836 um2 against 810,000, with its attempts in section 4),
the clock power (12.61 mW) and the flush power (58.86 mW). The first
judging run of the same layout, before the cell area's row was listed,
read SIGNOFF FAIL on that item alone. Setup is +0.354 ns at the slow
corner, hold +0.081 ns at the fast corner, IR drop 0.63%. Of the own
checks, the clock check fails only on the pending mean ``clk`` arrival
(2.423 ns, better than 2.816 ns before), and the supply EM check fails on
two solver rows at one inverter's supply pin (section 5).

2 Faults and repairs
====================

**Offers rotated while no die was eligible.** The page table moved its offer
to the next closable unit in every cycle with a candidate, taken or not.
With one channel loaded, the queue is full most of the time and gains room
once per unit drain (4,096 cycles), so the unit that met the free entry was
set by the phase of the rotation, and two units never took a pick. The
arbiter now gives ``pick_ready`` (some die is eligible apart from the offered
unit's exclusions), and the offer stays on its unit while no die is
eligible. It passes only when the unit takes the pick, its pages exclude
every eligible die, or it does not request. The interface specification,
section 3.2, states the rule and its bound of five other units' picks.

**The program timer restarted on the previous command's last beat.** A die's
next command can be granted while the data of the one before is still on
the pins. The timer started on any last beat of the die, so an early status
of the newer command was charged from the older command's last beat (243
cycles in the reported case). Each die now counts the last beats it is owed
and starts the timer only on the newest.

**The TAP updated on the rising edge.** The instruction register and the
MBIST_CTRL start were taken on the edge that leaves Update-IR and
Update-DR. Both now act on the falling edge in the update state, so ``tck``
can stop at 0 after an update, and the start is still a level of one
``tck`` period. The five falling-edge flip-flops end five scan chains, as
``tdo`` does.

**MBIST_STATUS could read a passing run that never ran.** A withdrawn start
dropped BUSY and raised REFUSED on one edge, and the two cross to ``tck``
through separate synchronizers, so with skew a capture could read BUSY 0,
REFUSED 0, DONE 1, PASS 1. REFUSED now rises four ``clk`` cycles before BUSY
falls (more than the crossing's bound of one period), the TAP captures it
under the same qualifier as DONE and PASS, and the core reset clears the
TAP's READY synchronizer at once, as it clears the fields. The sign-off's
crossing check then named the new reset path into that synchronizer
(``u_core_reset.stage2`` to ``u_tap.u_ready_sync``), which is listed as a
reset crossing in ``signoff/fws_constraints.toml`` (17 of 17 items pass).

3 Tests
=======

The port bench (``tests/unit/fws_ports_tb.sv``, ``make unit-ports``) drives
the top level. Its runs on the RTL before the repairs (commit ebdf1b8) and
after them are listed below.

=============  ==========================================  ==============================  ===========
Case           Checks                                      Before the repairs              After
=============  ==========================================  ==============================  ===========
arbitration    one channel, 24 pages: each commits with    pages 8 to 11 commit after 14   82 pass
               at most 10 later pages ahead, within        later pages, 46,423 cycles
               42,000 cycles                               after acceptance
timer          early statuses with the next command        DIE_CHARGE reads 36             28 pass
               granted during the older data; charge 0
tap_update     tck stopped at 0 after Update-DR; BUSY      MBIST reads 0                   10 pass
               1,000 cycles later
status         REFUSED skewed by 0 to 8.333 ns, tck edge   12 checks fail                  2,064 pass
               swept across a withdraw; captures at and
               after a core reset, with tck stopped
=============  ==========================================  ==============================  ===========

The MBIST unit bench also checks that REFUSED leads BUSY by four cycles at a
withdraw ("REFUSED high for 0 cycles before BUSY fell" before the repair).
The sign-off's mutant check on the repaired RTL caught 48 of 50 mutants;
survivor 18 (the first stage of the TAP's READY synchronizer never reset)
is new, and ``make unit-ports-mutant`` (in CI) shows the status case
failing on it, since the interface specification now bounds READY after a
core reset. Survivors 17 and 102 are those of earlier releases
(``runs/mutants.rst``).

The bench has these gaps. The arbitration case has no ``avoid`` pages, so
the exception of the offer rule is not exercised, and it loads one channel.
The timer case watches die 0 only. No check at the ports tells the edge of
the instruction update, since an instruction acts only through a later
capture, shift or update. The status case skews REFUSED alone. A capture
on a ``tck`` edge within the reset tree's own delay of the fall of ``rst_n``
can still see the fields change, since no synchronizer can order an
asynchronous reset against ``tck``.

4 Layouts
=========

Three layouts of the repaired RTL were made. The first, with the earlier
flow, showed a setup figure at the route stage of +0.148 ns, at a spine read
path behind a 1x buffer on a 0.16 pF wire: the routed repair, with no setup
margin, stops at any positive slack. The sign-off's timing read +0.1715 ns
on it and its size check 812,070 um2, and its crossing check failed on the
new reset path; the run was stopped after ``lvs`` to free the cores. The
route stage then got a setup margin of 0.20 ns (commit 19b0e50), and the
second layout is the result judged here.

The cell area grew with the synthesis. Any edit of the RTL draws the cells
anew, and each of the four repairs alone, synthesized on the earlier RTL,
moved the area by +2,393 to +9,563 um2. The draws of the repaired RTL are
listed below against the earlier RTL's 2,513,067 um2 (macros included).

========================  =======  ==============  ======================  ===============================
Draw                      Cells    Area, um2       Estimate at 7.142 ns    Outcome
========================  =======  ==============  ======================  ===============================
seed 0 (used)             29,721   2,522,888       missed by 0.70 ns       813,836 um2 laid out
seed 1                    29,551   2,520,540       missed by 0.60 ns       810,331 um2 at global routing
seed 2                    29,822   2,524,195       missed by 0.80 ns       not laid out
seed 3                    30,069   2,526,091       missed by 0.83 ns       not laid out
area goal                 29,513   2,521,067       missed by 0.78 ns       not laid out
best of eight (seed 7)    28,894   2,515,743       missed by 1.50 ns       -1.072 ns at global routing
========================  =======  ==============  ======================  ===============================

The best of eight draws needed two fixes to reach global routing. Its spare
cover left 37 cells out of reach, because each cover round chose the same
crowded place and the legalizer scattered that group over 212 um of rows.
The rounds now block such a place and cover at a 20 um smaller radius
(commit 763b93a, refined in fb46c69 so that rounds that place compact
groups are unchanged). Its tree stage then stopped, because a split of a
loaded buffer tried to move a macro's own clock buffer, which is held; held
loads now stay on their driver (commit c284a9d). At global routing it
missed by 1.072 ns after 23,638 um2 of repair, more than the seed-0 draw
took, and was not routed.

Two more attempts on the seed-0 layout's routed stage gave no room. Area
recovery above a 0.15 ns setup margin left 2,756,741 um2 of design area
against 2,756,765, and a hold margin of 0.015 ns in place of 0.03 left
2,756,126 um2, 639 um2 less against the 3,836 um2 needed. Neither was
taken. The draw of seed 1, smaller than the used draw and estimated
0.10 ns earlier, was laid out to the route stage in a clean clone of
commit 06bd634 with only the seed changed: global routing read +0.103 ns
and 2,753,258 um2 of design area (810,331 um2 of cells), already over the
target before the routed repair, which took 1,765 um2 on the used draw. Its
route stage then stopped, since one clock trunk stayed beside a supply
shape after three spacing rounds. It was not taken. The cell area stands as the pending row
``fws-1.4:goals:cell_area_um2``.

5 Figures of the layout
=======================

The figures of the layout of commit fb46c69 are listed below against the
layout before the repairs (commit 6406b44, ``runs/base_1_4.rst``, section
11.6).

==========================================  ===================  ====================  ====================
Figure                                      1.4 target           6406b44               fb46c69
==========================================  ===================  ====================  ====================
Setup slack, slow corner, every mode        +0.15 ns or more     +0.645 ns             +0.354 ns
Setup after the fill's estimate             positive             +0.600 ns             +0.271 ns
Hold slack, every corner and mode           0 or more            +0.062 ns             +0.081 ns
Hold after the fill's estimate              +0.010 ns or more    +0.052 ns             +0.078 ns
Flow's routed setup against sign-off's      within 0.10 ns       0.009 ns apart        0.0005 ns apart
Write-back throughput at 7.142 ns           1,120 MB/s or more   1,120.13 MB/s         1,120.1 MB/s
Power of the full flush, typical            57.5 mW or less      58.62 mW, missed      58.86 mW, missed
Clock power of that run                     12.0 mW or less      12.90 mW, missed      12.61 mW, missed
Mean ``clk`` arrival, slow, func            2.2 ns or less       2.816 ns, missed      2.423 ns, missed
Standard cell area, spares included         810,000 um2 or less  806,200 um2           813,836 um2, missed
Placed instances, spares included           43,500 or less       41,956                42,378
Synthesized cells                           --                   28,666                29,707
Spare groups, reach, area share             200 um, 3%           106, 192.8 um, 2.92%  108, 186.1 um, 2.95%
Static IR drop at peak power                1.6% or less         0.558%                0.629%
Supply EM, grid, flush                      under 100%           88.9%                 81.3%
Supply EM, cell and macro pins              under 80%            68.9%                 103.3% at one pin
MBIST run power                             below the flush      36.79 mW              37.11 mW
Trunk spacing, Metal4 and Metal5            0.42 um or more      nearest 0.420 um      nearest 0.420 um
Mutants caught, all and control             85%, 70%             --                    93.3%, 95%
==========================================  ===================  ====================  ====================

The setup figure comes from the sign-off's timing tables, the fill's
estimate from ``scripts/fill_cap.py`` on the 25 worst setup and 20 worst
hold paths (82.5 ps at most on the worst setup path, from
``chan2_data_ready``; 3.7 ps on hold, at the descriptor macro's MBIST
address), and the routed figure from ``make route-timing`` (+0.353 ns in
func and mbist, +2.166 ns in shift).

The supply EM check fails on two solver rows on Metal1 pins, worst 103.3%:
94 uA over the 0.26 um VDD pin of inverter ``_43908_``, a cell that draws
0.2 uA. The solver carries the rail's current through the pin there, and no
rail row within 20 um of that crossing carries the excess, which the check
requires before it judges such a row at the rail's width. The check is left
as it is and the row stands in ``signoff/pending``; every other pin row is
under 72.4%, and the grid's worst is 81.3%.

``runs/layout_1_4d.png`` shows the routed layout's placement, with the 108
spare groups highlighted (``make layout-image IMAGE_STAGE=9_final
IMAGE_FILE=runs/layout_1_4d.png`` in the clean clone of commit 06bd634).

.. image:: layout_1_4d.png
   :width: 480

6 Revision test and hand-off
============================

``make revision-test`` in the clean clone of commit 06bd634 passed: the
copy of the filled layout moves one bit of ``ID`` and one of ``IDCODE`` in
metal alone (two nets moved from the low to the high tie cell of their
revision cells, 38 fill shapes on Metal2 to Metal5 within 3 um of the new
tie pins taken out), the sign-off's frozen check on the base layers passed
(353,367 cells, none added, removed, moved or changed), its LVS passed (11
of 11 items), and the bench read ``ID`` 0x46575303 and ``IDCODE``
0x3F5A5001 on the changed netlist, while the unchanged netlist failed that
bench as it should (``IDCODE`` 0x1F5A5001).

``make handoff`` with that clone's filled layout and sign-off run
(``HANDOFF_LAYOUT=build/flow/filled HANDOFF_SIGNOFF=build/signoff/fws``
and the two own EM checks' folders) passed: 33 views in its index, the
spare map of 1,728 cells in 108 groups, the keep-out test (631 pin shapes
of 623 pins and 513 obstructions on 7 layers, none in the keep-out) and the
stand-alone constraints in each mode and corner (setup +0.360 ns in func at
slow, hold +0.081 ns at fast), and its bad-input tests failed as they
should. Its index carries the flush EM check's FAIL of section 5 beside the
MBIST run's PASS.

7 Sign-off excerpt
==================

The excerpt below is cut from one ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of commit 06bd634 with an empty build folder and HOME
(109 minutes from synthesis to the MBIST run's EM check), from its log,
the sign-off's report and the own checks' summaries. Long lines are
wrapped, and the own checks' lines are cut at 96 characters.

::

    signoff 1.6d: fws-1.4 (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  bench        17 of 17 items passed, 127 s
    PASS  placement    3 of 3 items passed, 140 s
    PASS  crossings    17 of 17 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 193 s
    PASS  electrical   28 of 28 items passed, 194 s
    PASS  slack        63 of 63 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  corners      15 of 15 items passed, 204 s
    PASS  frozen       4 of 4 items passed, 218 s
    PASS  rtl          6 of 6 items passed, 238 s
    PASS  grid         7 of 7 items passed, 242 s
    PASS  gatesim      24 of 24 items passed, 269 s
    PASS  macros       11 of 11 items passed, 288 s
    PASS  power        5 of 5 items passed, 310 s
    PASS  constrained  26 of 26 items passed, 384 s
    PASS  clocks       27 of 27 items passed, 385 s
    PASS  exceptions   3 of 3 items passed, 385 s
    PASS  sdc          31 of 31 items passed, 386 s
    PASS  mutants      2 of 2 items passed, 509 s
    PASS  ir           2 of 2 items passed, 766 s
    PASS  lvs          11 of 11 items passed, 1154 s
    PASS  routing      6 of 6 items passed, 1552 s
    OPEN  drc          3 of 4 items passed, 2804 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fws-1.4 (not signed off): 28 passed; open: drc, goals; not applicable: rebuilt,
          levels, faults, record
      mutants: all pass: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); see
          build/signoff/fws/mutants/mutants.csv
      mutants: control pass: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent); see
          build/signoff/fws/mutants/mutants.csv
      slack: recovery/func/slow_1p08V_125C pass: 1.1008 ns (at least 0),
          u_core_reset.stage2$_DFF_PN0_/Q to u_desc_table.port_din[9]$_DFFE_PN0P_/RESET_B
      slack: setup/func/slow_1p08V_125C pass: 0.3535 ns (at least 0), chan2_data_ready to
          clockgate$_411/GATE
      goals: power_mw fail (pending): 58.86 (at most 57.5)
      goals: clock_power_mw fail (pending): 12.61 (at most 12)
      goals: cell_area_um2 fail (pending): 8.1384e+05 (at most 8.1e+05)
      drc: rule/AFil.g2 fail (pending): 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0
          x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 400.00) in fws_top
    figures (selected): synth_cells=29707 placed_cells=42378 cell_area_um2=8.138e+05
          setup_slack_ns=0.3535 hold_slack_ns=0.08132 power_mw=58.86 clock_power_mw=12.61
          ir_drop_pct=0.6293 router_violations=0 drc_violations=1

    own checks of the filled layout:
    check_em                                 FAIL  1 faults, worst 81.3% of the derated limit, on Me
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
    check_clocks_spacing                     PASS  trunk spacing of clk, pclk, tck, 11 nets, 384 sha
    check_spares                             PASS  108 groups, 1296 spares, 432 ties, 23318.7 um2 (2
    scan_sim                                 PASS  fws_scan                     26 passed, 0 failed
    xcheck                                   PASS  fws_xcheck                   183627 passed, 0 fai
    xcheck_netlist                           PASS  fws_xcheck_netlist           183627 passed, 0 fai
    check_em: FAIL: 2 solver rows on Metal1 pins over the derated limit, worst 103.3% (VDD (1598.81,
          1174.917) (1599.03, 1176.32) at _43908_ and 1 more)

    MBIST power run and its EM check:
    figures: bench_ingress_mbps=1120.1 bench_mbist_start_ns=1.0311e+05 bench_mbist_end_ns=3.3736e+05
          power_mw=37.106
    check_em                                 PASS  worst 81.1% of the derated limit, on Metal1 at VS
