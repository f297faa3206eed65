================================
Final outline and clock trunks
================================

1 Runs
======

The frozen RTL (commit 3f802df) was laid out at the final outline of
2,910 x 1,940 um, with the floorplan computed from the die size and the
macros' sizes and every clock trunk under the doubled rule, and judged by the
full sign-off and the own checks. Two runs decided the layout.

* Run A, flow of commit 9d30c9d: ``make signoff`` on ``build/flow``.
* Run B, flow of commit 0b58e41, the release candidate: ``make release`` into
  ``build/release-1.0``, sign-off with ``--record`` into
  ``build/signoff-1.0/release``, the own checks into ``build/checks-1.0``.

2 Run A
=======

The sign-off command passed 27 checks and failed ``drc``, ``goals`` and
``record``. Its lines were::

    FAIL  drc          3 of 6 items passed, 3001 s
    FAIL  goals        3 of 4 items passed, 0 s
    FAIL  record       10 of 16 items passed, 0 s
    SIGNOFF FAIL fws (not signed off): 27 passed; failed: drc, goals, record

The kit's deck found 149 TopVia1 width faults (TV1.a), 184 TopVia1 spacing
faults (TV1.b) and 2 Metal5 spacing faults (M5.b), all at x = 1,263, 1,796,
1,871 and 2,620 um. Those are the edges of macro halos, where a TopMetal1
strap ended part-way over the end of a row. The core grid put a short rail
stack of one cut there, beside the macro grid's Metal5 to TopMetal1 vias over
the halo, and the two overlapped or stood too close. The router's own check
had reported 273 of these cuts after detailed routing, but the stage did not
stop on it. ``goals`` failed only because the outline's pending row had
nothing left to cover, and ``record`` because the figures had moved from the
trial layout.

The own checks failed twice. Supply electromigration read 131.2% of the
derated limit on Metal5 at VSS (1,270.5, 26.1 um). The VSS TopMetal1 strap of
the first south tap stood over the edge of the second descriptor macro, so
the tap's current spread through that macro's Metal5 straps. The clock check
found every trunk net on its rule but three pieces at default width over the
1 um pin-access allowance: 1.04 um at the ``pclk`` and ``tck`` pin bars and
1.67 um on the ``tck`` tree's root net.

Timing passed in run A. The ten worst setup endpoints in func at the slow
corner were::

    slack_ns  check      endpoint                                         startpoint
       0.797  output     tdo                                              u_tap.tdo/Q
       0.952  setup      g_bank[5].u_slice.u_sram.u_macro/A_DIN[45]       u_ingress.write_data[45]/Q
       0.960  setup      g_bank[4].u_slice.u_sram.u_macro/A_DIN[45]       u_ingress.write_data[45]/Q
       1.001  setup      u_xbar.word[52]/D                                g_bank[6].u_slice.read_select/Q
       1.114  setup      g_bank[1].u_slice.port_addr[1]/D                 u_page_table.state[5]/Q
       1.120  setup      g_bank[1].u_slice.capture[11]/D                  g_bank[1].u_slice.u_sram.u_macro/A_DOUT[11]
       1.165  setup      u_ingress.u_pin.out_data[64]/D                   cache_wb_valid
       1.183  setup      u_xbar.word[10]/D                                g_bank[5].u_slice.read_select/Q
       1.184  setup      g_bank[5].u_slice.u_sram.u_macro/A_DIN[19]       u_ingress.write_data[19]/Q
       1.193  setup      g_bank[4].u_slice.u_sram.u_macro/A_DIN[19]       u_ingress.write_data[19]/Q

The ten worst hold endpoints in func at the fast corner were::

    slack_ns  check      endpoint                                         startpoint
       0.093  hold       g_chan[3].u_engine.g_die[0].tags[9]/SCD          g_chan[3].u_engine.g_die[1].tags[9]/Q
       0.102  hold       g_chan[1].u_engine.g_die[1].tags[3]/SCD          g_chan[3].u_engine.g_die[1].tags[3]/Q
       0.102  hold       g_chan[3].u_engine.g_die[0].tags[1]/SCD          g_chan[3].u_engine.g_die[1].tags[1]/Q
       0.104  hold       u_desc_table.g_macro[0].u_sram.u_macro/A_DIN[22] u_desc_table.port_din[22]/Q
       0.105  hold       u_desc_table.g_macro[0].u_sram.u_macro/A_DIN[47] u_desc_table.port_din[47]/Q
       0.105  hold       g_chan[2].u_engine.g_die[1].tags[5]/SCD          g_chan[3].u_engine.g_die[1].tags[5]/Q
       0.106  hold       g_bank[7].u_slice.u_sram.u_macro/A_DIN[46]       u_ingress.write_data[46]/Q
       0.106  hold       u_page_table.g_page[1].page_lpa[16]/SCD          u_status.u_refetch.skid_data[44]/Q
       0.106  hold       u_page_table.notice_lpa[3]/SCD                   u_status.u_refetch.skid_data[56]/Q
       0.107  hold       g_bank[1].u_slice.u_sram.u_macro/A_BIST_ADDR[0]  g_bank[1].u_slice.u_collar.bist_addr[0]/Q

The worst endpoints in shift were, at slow for setup and at fast for hold::

    slack_ns  check      endpoint                                         startpoint
       5.366  output     scan_out[6]                                      u_tap.tdo/Q
       5.449  setup      u_tap.tdo/SCE                                    scan_en
       5.642  recovery   u_tap.tdo/RESET_B                                trst_n
       0.093  hold       g_chan[3].u_engine.g_die[0].tags[9]/SCD          g_chan[3].u_engine.g_die[1].tags[9]/Q
       0.102  hold       g_chan[1].u_engine.g_die[1].tags[3]/SCD          g_chan[3].u_engine.g_die[1].tags[3]/Q

3 Fixes
=======

Each fault was fixed at its cause, as listed below.

=================================  ========================================================
Fault                              Fix
=================================  ========================================================
TopVia1 and Metal5 faults at       The TopMetal1 offset is computed from the row ends, as
macro halo edges                   the one that keeps every strap's edges furthest from
                                   every end of a row (8.97 um, 1.39 um clear)
Faults not stopping the flow       The route stage fails when the router's check of the
                                   routed layout finds any violation
Supply EM at the first south tap   Follows from the offset: both straps of the tap now lie
                                   in the gap between the descriptor macros
Clock pin pieces at default width  Pin bars three tracks wide (1.44 um), their ends on the
                                   5 nm grid, so the router's access lies inside them
tck root at 4x                     Every root is the 16x buffer; the 4x root's narrow input
                                   took a 1.2 um jog on Metal3
Wells 0.24 um inside the keep-out  Rows keep 1 um from the keep-out (seen by the hand-off's
(trial layout)                     GDS check)
=================================  ========================================================

One intermediate run of the fixed grid stopped in detailed routing with five
faults at the ``tck`` pin bar, whose centre fell between grid points and
left both ends off the manufacturing grid, and with 276 antenna violations
that followed from the unfinished route. The bar length is now a whole
number of hundredths of a micron.

The clock check now counts a piece that lies wholly inside a wide pin shape
of its own net as covered by that pin. The pieces at the pin bars are drawn
over the bar, which is 1.44 um wide.
4 Run B
=======

The fixed flow was taken from an empty build folder to GDS and copied to
``build/release-1.0``. The sign-off run with ``--record`` ended as below::

    PASS  drc          3 of 3 items passed, 2599 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fws: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: supply electromigration (worst 73.2% of the derated
limit, Metal1 at VDD, 2,036.5, 1,175.6 um), the taps, the clock trees at
three corners in three modes (trunks of ``clk``, ``pclk`` and ``tck``, 12
nets, 4,929.5 um, all on rule), the scan shift on the final netlist and the
four-state check. The MBIST power run read 51.4 mW, 0.48% of IR drop and
51.4% of the EM limit. A second build from a clean clone gave a DEF and a
netlist byte for byte equal to this layout.

The ten worst setup endpoints in func at the slow corner were::

    slack_ns  check      endpoint                                       startpoint
       0.466  setup      u_xbar.word[31]/D                              g_bank[5].u_slice.read_select/Q
       0.671  setup      g_bank[3].u_slice.port_addr[0]/D               g_chan[3].u_engine.queue_die[0]/Q
       0.712  setup      u_xbar.word[19]/D                              g_bank[5].u_slice.read_select/Q
       0.753  setup      g_bank[2].u_slice.port_addr[0]/D               g_chan[3].u_engine.queue_die[0]/Q
       0.753  setup      g_bank[5].u_slice.port_addr[0]/D               g_chan[3].u_engine.queue_die[0]/Q
       0.803  setup      g_bank[4].u_slice.port_addr[0]/D               g_chan[3].u_engine.queue_die[0]/Q
       0.806  output     tdo                                            u_tap.tdo/Q
       0.834  setup      g_bank[1].u_slice.port_addr[0]/D               g_chan[3].u_engine.queue_die[0]/Q
       0.844  setup      g_bank[5].u_slice.u_sram.u_macro/A_DIN[15]     u_ingress.write_data[15]/Q
       0.848  setup      g_bank[0].u_slice.port_addr[0]/D               g_chan[3].u_engine.queue_die[0]/Q

The ten worst hold endpoints in func at the fast corner were::

    slack_ns  check      endpoint                                       startpoint
       0.079  hold       g_bank[9].u_slice.u_sram.u_macro/A_BIST_ADDR[2]  g_bank[9].u_slice.u_collar.bist_addr[2]/Q
       0.082  hold       g_bank[9].u_slice.u_sram.u_macro/A_ADDR[2]       g_bank[9].u_slice.port_addr[2]/Q
       0.085  hold       g_bank[9].u_slice.u_sram.u_macro/A_BIST_DIN[32]  g_bank[9].u_slice.u_collar.din_bit/Q
       0.086  hold       g_bank[9].u_slice.u_sram.u_macro/A_BIST_DIN[31]  g_bank[9].u_slice.u_collar.din_bit/Q
       0.090  hold       g_bank[9].u_slice.u_sram.u_macro/A_BIST_ADDR[5]  g_bank[9].u_slice.u_collar.bist_addr[5]/Q
       0.091  hold       g_bank[9].u_slice.u_sram.u_macro/A_BIST_ADDR[8]  g_bank[9].u_slice.u_collar.bist_addr[8]/Q
       0.093  hold       g_chan[3].u_engine.g_die[1].tags[12]/SCD         u_status.commit_tag[12]/Q
       0.094  hold       g_bank[9].u_slice.u_sram.u_macro/A_BIST_ADDR[6]  g_bank[9].u_slice.u_collar.bist_addr[6]/Q
       0.095  hold       g_bank[9].u_slice.u_sram.u_macro/A_BIST_ADDR[1]  g_bank[9].u_slice.u_collar.bist_addr[1]/Q
       0.096  hold       g_chan[2].u_engine.g_die[1].tags[0]/SCD          u_status.commit_tag[9]/Q

The worst endpoints in shift were, at slow for setup and at fast for hold::

    slack_ns  check      endpoint                                       startpoint
       5.121  setup      u_tap.tdo/SCE                                  scan_en
       5.233  recovery   u_tap.tdo/RESET_B                              trst_n
       5.313  output     scan_out[6]                                    u_tap.tdo/Q
       0.079  hold       g_bank[9].u_slice.u_sram.u_macro/A_BIST_ADDR[2]  g_bank[9].u_slice.u_collar.bist_addr[2]/Q
       0.082  hold       g_bank[9].u_slice.u_sram.u_macro/A_ADDR[2]       g_bank[9].u_slice.port_addr[2]/Q

Register names are shortened by their cell suffix. The mbist mode's worst
paths are those of func. The worst setup path moved from the bank write
data (+0.952 ns in run A) to the read bus register ``u_xbar.word[31]``, fed
by bank 5's read select: the changed grid and rows moved the cells, and the
read bus, which crosses the block from the spines to the east band, lost
0.33 ns of its margin. The hold figures are those of the macro inputs, where
the early macro clocks leave the slow-corner hold of the macros to repair.

5 Before and after
==================

The figures of the two runs and of the trial outline's release are listed
below. Timing is the worst over the three modes and corners.

===================================  ===============  ===============  ===============
Figure                               Trial release    Run A            Run B
===================================  ===============  ===============  ===============
Outline (um)                         2,830 x 1,890    2,910 x 1,940    2,910 x 1,940
Utilization, core less keep-out      55.8%            53.0%            53.0%
Setup slack, func slow               +0.292 ns        +0.797 ns        +0.466 ns
Hold slack, fast                     +0.081 ns        +0.093 ns        +0.079 ns
Shift setup slack, slow              +4.39 ns         +5.37 ns         +5.12 ns
Excepted endpoints                   15,110           584              632
DRC faults (kit deck)                0                335              0
Static IR drop, worst rail           0.47%            0.50%            0.52%
Supply EM, flush (own check)         83.3%            131.2%           73.2%
Supply EM, MBIST (own check)         84.3%            --               51.4%
Clock trunks on rule (own check)     no               3 pieces off     yes
Power of the flush, typical          63.2 mW          63.5 mW          62.8 mW
Placed instances                     46,508           46,530           46,509
===================================  ===============  ===============  ===============

6 Where the units lie
=====================

The extra 80 um of width went to the east band and the extra 50 um of height
to the south band (specification, section 8.2). The mean positions of each
unit's named cells (registers and clock gates) in the trial release and in
run B, from ``scripts/unit_placement.py``, are listed below.

==================  =====  ==================  ==================  =====================================
Unit                Cells  Trial (x, y) um     Run B (x, y) um     Why there
==================  =====  ==================  ==================  =====================================
channel engines     2,364  2,400, 867          2,486, 935          beside their pins in the wider east
                                                                   band
die arbiter         531    2,157, 348          2,271, 423          between the engines and the
                                                                   allocator, in the taller south band
die allocator       277    2,525, 503          2,649, 597          next to the engines it feeds
register file       491    2,370, 568          2,477, 641          under the APB slave, by the engines
status unit         638    910, 625            964, 663            between the descriptor table and
                                                                   the page table
descriptor table    757    1,264, 347          1,303, 363          over its two macros on the south edge
page table          724    937, 910            1,016, 957          at the west end of spine 2
ingress             260    882, 959            904, 978            by the cache pins and the write bus
crossbar            87     1,689, 1,008        1,744, 1,076        at the east end of the read buses
MBIST controller    82     1,547, 923          1,610, 891          centre of the south band, below the
                                                                   arrays
APB slave and TAP   132    2,483, 777 and      2,551, 901 and      east band, below the pclk and tck
                           2,119, 748          2,205, 806          trunks
==================  =====  ==================  ==================  =====================================

The south-east cluster of engines, arbiter, allocator and register file is
still the densest part of the block, now spread over 100 um more of width.
The south band between the keep-out and the descriptor macros still holds
little logic; the status unit and the descriptor table spread into it. The
new pictures are ``runs/layout.png`` (placement) and ``runs/layout_routed.png``
(Metal4 and Metal5 routed).

7 Not checked
=============

Metal fill is not inserted, so the density rules were not checked. The EM
check judges the grid and not the supply pins of cells and macros; the worst
such pin is a Metal1 cell pin at 121.5% of the derated limit (VSS, 1,185.2,
1,618.1 um, in spine 1). The ``clk`` trunk's last 855 um run along spine 2 on
Metal5 (specification, section 8.7), not in the south band.
