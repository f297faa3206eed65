===============================================
Release 1.3: the 140 MHz grade
===============================================

1 Result
========

Release 1.3 runs the core clock ``clk`` at 7.142 ns (140 MHz) in the func
and mbist modes, in the outline, keep-out, ports, pins and pin order of
releases 1.1 and 1.2, so that the chip's floorplan takes either grade. The
RTL is unchanged. The core period is now a setting of the constraints
(``FWS_CLK_PERIOD``, 8.333 ns by default), which the layout flow and the
sign-off configuration ``signoff/fws_1_3.toml`` (name ``fws-1.3``) set to
7.142 ns; the crossings' and resets' bounds of one core period follow it.
``design_1_3.json`` gives the faster clock and runs every bench test with
``+period_ns=7.142``. The configuration includes the locked limits
unchanged, sets the targets below as goals and holds ports, pins, pin
order and outline frozen against the frame of release 1.1.

Section 2 times release 1.2's layout at 7.142 ns and sorts its paths by
class, section 3 gives what was changed and why, section 4 the runs,
section 5 the layout of release 1.3 with its worst paths, section 6 the
findings of the review of release 1.2, section 7 the area and power of 1.3
against 1.2, and section 8 an excerpt of the sign-off.

The clean clone of section 8 gave the figures below. The targets are the
specification's for release 1.3, set as goals of ``fws-1.3`` where the
sign-off measures them.

==========================================  ===============  =================  ===============
Target                                      1.2 at 120 MHz   1.3 target         1.3
==========================================  ===============  =================  ===============
Core clock ``clk`` in func and mbist        8.333 ns         7.142 ns           7.142 ns
Setup uncertainty                           0.25 ns          0.25 ns            0.25 ns
Setup slack, slow corner, every mode        +0.896 ns        +0.15 or more,     +0.444 ns;
                                                             positive after     +0.329 ns or more
                                                             the fill's cost    after the fill's
                                                                                estimate
Hold slack, every corner and mode           +0.051 ns        0 or more, also    +0.018 ns;
                                                             after the fill's   +0.0007 ns after
                                                             cost               the estimate
Write-back throughput (bench at 7.142 ns)   960.04 MB/s      1,120 or more      1,120.13 MB/s
Power of the full flush, typical            50.78 mW         63.0 mW or less    59.19 mW
Standard cell area                          779,067 um2      800,000 or less    781,194 um2
Placed instances, fill and decap left out   39,007           43,500 or less     39,015
Supply EM, grid, pins, MBIST run            77.5%, 59.1%,    under 100%         67.9%, 88.1%,
                                            57.3%                               54.2%
Static IR drop at peak power                0.508%           within 1.6%        0.539%
Trunk spacing on Metal4 and Metal5          0.330 um at a    0.42 um or more,   nearest 0.420 um
                                            pin's access     pin access too
Flow's routed setup against sign-off's      0.070 ns apart   within 0.10 ns     0.006 ns apart
Outline, keep-out, pins and pin order       1.1's            unchanged          unchanged (frozen
                                                                                check)
==========================================  ===============  =================  ===============

Other figures of the run, against release 1.2:

==========================================  ===============  ===============
Figure                                      1.2              1.3
==========================================  ===============  ===============
Synthesized cells                           28,588           29,016
Clock, sequential, combinational, macro     12.95, 20.40,    14.95, 23.88,
power (mW)                                  8.21, 9.22       9.61, 10.75
MBIST run power                             32.57 mW         38.07 mW
Scan shift setup, slow                      +4.56 ns         +4.44 ns
Utilization, cells and macros over the      52.1%            52.2%
core less the keep-out
Global Activ, south-west window             36.03%, 13.19%   36.01%, 13.04%
Timing exceptions, endpoints covered        20, 720          20, 728
Coverage, lines and branches                99.2%, 98.9%     99.2%, 98.9%
Mutants caught, all and control             96.7%, 95%       96.7%, 90%
Hold buffers                                1,495            1,059
==========================================  ===============  ===============

Every target is met. The mutant rate in control logic fell from 95% to
90% (at least 70%): at 140 MHz the bench leaves the page table's cancel kind
unset at the end of a fill (survivor 110) alive. The bench is the locked
one and is not changed; the page table's unit test, written from the
specification (``make unit-page-table``), passes on the RTL and fails on a
copy of ``rtl/fws_page_table.sv`` whose line 364, the cancel kind's update
at the fill's end, is taken out ("no cancel event for a page canceled
while filling" and four more failures). ``make unit-page-table-mutant``
makes that copy and runs it, and CI runs it with the unit tests.

2 What limits the clock at 7.142 ns
===================================

2.1 Run
-------

The routed and filled layout of release 1.2 (the clean clone of commit
7a7e5d6) was timed at 7.142 ns with the sign-off's own timing, with the
configuration of release 1.3 and its layout and netlist named on the
command line, in a folder of its own::

    signoff run signoff/fws_1_3.toml --only timing \
      -D layout=<1.2 clone>/build/flow/filled -D netlist=<1.2 clone>/build/synth \
      --out build/signoff/t13-on-12

It gave SIGNOFF PARTIAL with all 8 timing checks passing: setup +0.167 ns
in func and mbist at the slow corner, hold +0.051 ns (fast), shift setup
+4.56 ns, 20 exceptions covering 720 endpoints. Release 1.2 therefore
meets 140 MHz as laid out, with +0.167 ns; no fill estimate was made on
it at that period.

2.2 Paths by class
------------------

``scripts/path_classes.py`` sorts every setup and recovery endpoint of one
mode and corner into the classes below by its start and end, and gives
each class's worst endpoint with the places of its start and end (the
instance's origin, in um; ports at the die edge). *Near* counts the class's
endpoints within 0.5 ns of the worst of all. The func mode at the slow
corner is listed; the mbist mode gave the same figures, since the collars
and the functional paths are timed in both.

::

    build/signoff/t13-on-12/timing/func/slow_1p08V_125C/sta.tsv: 24844 setup and recovery endpoints, worst 0.167 ns
    class                                                  ends   worst  near  worst path (start -> end, places in um)
    macro read to capture register                          864   0.332   704  g_bank[3].u_slice.u_sram.u_macro/A_DOUT[45] (1006, 1416) -> g_bank[3].u_slice.capture[45]$_DFF_PN0_/D (1583, 1618) [setup]
    MBIST collar compare or signature                       876   0.167     2  g_bank[3].u_slice.u_collar.expect_pipe[2]$_DFF_PN0_/Q (1551, 1637) -> g_bank[3].u_slice.u_collar.fail$_DFFE_PN0P_/D (2024, 820) [setup]
    write bus to the banks' A_DIN                           864   1.180     0  u_ingress.write_data[8]$_DFFE_PN0P_/Q (458, 1104) -> g_bank[5].u_slice.u_sram.u_macro/A_DIN[8] (1830, 1416) [setup]
    bank port register to A_ADDR, A_MEN, A_WEN, A_REN       166   4.119     0  g_bank[0].u_slice.port_men$_DFF_PN0_/Q (1422, 1652) -> g_bank[0].u_slice.u_sram.u_macro/A_MEN (181, 1728) [setup]
    bank read select to the crossbar                         65   0.216     6  g_bank[11].u_slice.read_select$_DFF_PN0_/Q (1834, 1160) -> u_xbar.word[52]$_DFFE_PN0P_/D (1712, 1149) [setup]
    crossbar and read bus                                   196   1.718     0  u_core_reset.stage2$_DFF_PN0_/Q (1641, 858) -> u_xbar.word[49]$_DFFE_PN0P_/RESET_B (1680, 1172) [recovery]
    die pick (arbiter)                                     1593   0.469    11  u_die_arbiter.headroom[11]$_DFF_PN0_/Q (2358, 537) -> u_die_arbiter.tokens[159]$_DFF_PN0_/D (2293, 609) [setup]
    re-dirty compare and cancel (page table, status)       4043   0.782     0  u_status.refetch_pending[254]$_DFFE_PN0P_/Q (1572, 442) -> u_status.refetch_pending[97]$_DFFE_PN0P_/D (1715, 476) [setup]
    port input (west and east budgets)                      197   0.240     8  chan2_data_ready (2910, 1316) -> clockgate$_403/GATE (2831, 1134) [setup]
    port output (west and east budgets)                     335   0.934     0  g_chan[0].u_engine.u_data.out_data[2]$_DFFE_PN0P_/Q (2146, 824) -> chan0_data_word[2] (2910, 614) [output setup]
    clock gate enables                                      479   0.387     2  g_chan[3].u_engine.queue_die[1]$_DFFE_PN0P_/Q (2076, 748) -> clockgate$_382/GATE (1391, 1629) [setup]
    reset recovery                                         4979   0.312    14  u_core_reset.stage2$_DFF_PN0_/Q (1641, 858) -> g_bank[1].u_slice.capture[16]$_DFF_PN0_/RESET_B (376, 1622) [recovery]
    ingress                                                 454   0.894     0  u_csr.idle_timeout[1]$_DFFE_PN0P_/Q (2319, 703) -> u_ingress.u_pin.in_ready$_DFF_PN0_/D (1715, 835) [setup]
    channel engines                                        4628   0.239     7  g_chan[0].u_engine.beat[0]$_DFFE_PN0P_/Q (2078, 847) -> g_chan[0].u_engine.u_data.out_data[7]$_DFFE_PN0P_/D (2170, 839) [setup]
    bank slices                                            2016   0.510     7  g_chan[3].u_engine.queue_die[1]$_DFFE_PN0P_/Q (2076, 748) -> g_bank[3].u_slice.port_men$_DFF_PN0_/D (1380, 1618) [setup]
    register file, APB, TAP and MBIST                      1456   0.560     7  u_status.ev_program_fail$_DFF_PN0_/Q (2142, 696) -> u_csr.fail_count[31]$_DFFE_PN0P_/D (2432, 832) [setup]
    other                                                  1633   0.802     0  u_die_alloc.g_die[7].block[0]$_DFFE_PN0P_/Q (2829, 764) -> u_die_alloc.g_die[7].u_gate.u_cell/GATE (2721, 764) [setup]

Against the classes that the plan expected:

* **Macro read to capture register.** +0.332 ns at worst (bank 3), and 704
  of the 864 capture endpoints lie within 0.5 ns of the worst path. The
  specification's budget (section 10.2) at 7.142 ns is -0.50 ns before the
  macro clock's lead; 1.2's clock check measured that lead at 0.772 to
  1.175 ns at slow (own clock check of release 1.2), so the read meets
  everywhere. The worst is bank 3, whose lead of 0.772 ns is the least of
  the twelve; unit 0's banks had 0.799 and 0.824 ns.
* **Write bus to the banks' A_DIN.** +1.180 ns at worst, bank 5's
  ``A_DIN[8]`` from ``u_ingress.write_data[8]`` at (458, 1104) to the
  macro at (1830, 1416). The -0.35 ns estimated from release 1.0's layout
  does not appear on 1.2's. Its cause was not traced path by path; 1.2's
  flow times wires at the slow corner, as sign-off does, and 1.0's did
  not. ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR`` keep +4.1 ns or
  more.
* **Bank read select to the crossbar.** +0.216 ns, bank 11's
  ``read_select`` at (1834, 1160) to ``u_xbar.word[52]`` at (1712, 1149).
* **Die pick.** +0.469 ns on the token update; the pick stays one cycle.
* **Re-dirty compare and cancel.** +0.782 ns; the cancel path stays within
  4 cycles of the pin, since no cycle was added.
* **Ports.** Inputs +0.240 ns (``chan2_data_ready`` to the enable of a
  clock gate in channel 2's engine), outputs +0.934 ns, both at their
  budgets of 3.3 ns (west) and 4.2 ns (east).
* **MBIST collar.** +0.167 ns, the worst path of all: bank 3's
  ``expect_pipe[2]`` at (1551, 1637) to its ``fail`` register at
  (2024, 820), 1.3 mm apart along x and y: the placement of 1.2 put that
  one register far from its bank.
* **Reset recovery** +0.312 ns and the channel engines +0.239 ns.

The ten worst setup endpoints of each mode at the slow corner were:

Setup, func, slow corner::

      0.167  setup         g_bank[3].u_slice.u_collar.fail$_DFFE_PN0P_/D  from g_bank[3].u_slice.u_collar.expect_pipe[2]$_DFF_PN0_/Q
      0.216  setup         u_xbar.word[52]$_DFFE_PN0P_/D  from g_bank[11].u_slice.read_select$_DFF_PN0_/Q
      0.239  setup         g_chan[0].u_engine.u_data.out_data[7]$_DFFE_PN0P_/D  from g_chan[0].u_engine.beat[0]$_DFFE_PN0P_/Q
      0.240  setup         clockgate$_403/GATE  from chan2_data_ready
      0.312  recovery      g_bank[1].u_slice.capture[16]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q
      0.312  recovery      g_bank[1].u_slice.capture[17]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q
      0.312  recovery      g_bank[1].u_slice.capture[18]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q
      0.312  recovery      g_bank[1].u_slice.capture[19]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q
      0.312  setup         g_chan[1].u_engine.cmd_credit[1]$_DFF_PN0_/D  from chan1_cmd_ready
      0.312  recovery      g_bank[1].u_slice.capture[20]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q

Setup, mbist, slow corner::

      0.167  setup         g_bank[3].u_slice.u_collar.fail$_DFFE_PN0P_/D  from g_bank[3].u_slice.u_collar.expect_pipe[2]$_DFF_PN0_/Q
      0.216  setup         u_xbar.word[52]$_DFFE_PN0P_/D  from g_bank[11].u_slice.read_select$_DFF_PN0_/Q
      0.239  setup         g_chan[0].u_engine.u_data.out_data[7]$_DFFE_PN0P_/D  from g_chan[0].u_engine.beat[0]$_DFFE_PN0P_/Q
      0.240  setup         clockgate$_403/GATE  from chan2_data_ready
      0.312  recovery      g_bank[1].u_slice.capture[16]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q
      0.312  recovery      g_bank[1].u_slice.capture[17]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q
      0.312  recovery      g_bank[1].u_slice.capture[18]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q
      0.312  recovery      g_bank[1].u_slice.capture[19]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q
      0.312  setup         g_chan[1].u_engine.cmd_credit[1]$_DFF_PN0_/D  from chan1_cmd_ready
      0.312  recovery      g_bank[1].u_slice.capture[20]$_DFF_PN0_/RESET_B  from u_core_reset.stage2$_DFF_PN0_/Q

Setup, shift, slow corner::

      4.561  output setup  scan_out[6]  from u_tap.tdo$_DFF_NN0_/Q
      5.199  output setup  scan_out[0]  from scan_en
      5.528  output setup  tdo  from u_tap.tdo$_DFF_NN0_/Q
      5.985  setup         u_tap.tdo$_DFF_NN0_/SCE  from scan_en
      6.235  recovery      u_tap.tdo$_DFF_NN0_/RESET_B  from trst_n
      7.070  output setup  scan_out[1]  from scan_en
      8.180  output setup  scan_out[5]  from scan_en
      8.876  output setup  scan_out[2]  from scan_en
      8.974  output setup  scan_out[3]  from scan_en
      9.694  output setup  scan_out[7]  from scan_en

3 Fixes
=======

Each class meets 7.142 ns on release 1.2's layout, with +0.167 ns at
worst, so no RTL change, multicycle path, macro clock lead, floorplan or
tree change is justified by a report:

* the macro read keeps +0.332 ns with the measured leads, so the lead stays
  as built (specification, section 3.3), and the write bus keeps +1.180 ns,
  so it needs no register stage by the banks;
* the bank-to-crossbar path keeps +0.216 ns over its route, so the
  floorplan stays that of release 1.1, as the frozen check asks anyway;
* the die pick keeps +0.469 ns in one cycle, and the cancel keeps its
  cycles.

The 1.2 flow aimed every repair at 8.333 ns, so paths with room at that
period were not improved further, and the margin at 7.142 ns is what was
left over. The fix is therefore at the constraints: the period is a setting
(``FWS_CLK_PERIOD``), synthesis is keyed by it, and the whole flow is run
again at 7.142 ns, so that synthesis and every repair step aim at the new
period. The run (``r13_first`` in section 4) gave +0.444 ns at sign-off
before fill, where the worst class of 1.2, the collar's fail register, now
keeps +0.835 ns, and the read select to the crossbar and the macro read of
unit 0 are the worst classes (section 5).

One more change came from the review of release 1.2 (section 6.1): the
route stage measures the clock trunks' spacing on the routed layout and
routes again, under a rule of doubled spacing on Metal4 and Metal5, every
neighbour that comes within twice the minimum spacing of a trunk, pin
access included, for up to three rounds.

4 Runs
======

Each run below has a row in ``runs/runs.csv``. The flow runs took about
ten minutes from synthesis to the routed layout on eight threads.

=====================  ==========================  =======================================================
Run                    Setup, hold ns              Decided
=====================  ==========================  =======================================================
``r13_12_timed``       +0.167, +0.051 (sign-off,   release 1.2's filled layout at 7.142 ns: every class
                       filled)                     meets (section 2), so no RTL, lead, floorplan or tree
                                                   change
``r13_spacing_12``     (release 1.2 database)      the route stage's trunk spacing round on release 1.2's
                                                   routed database: ``net2620`` routed again under the
                                                   doubled-spacing rule, 0 violations at the round's end,
                                                   no shortfall left
``r13_first``          +0.450, +0.029 (route       synthesis and layout at 7.142 ns; sign-off timing of
                       stage); +0.444, +0.018      the unfilled route +0.444 and +0.018 ns, 6 ps and 11 ps
                       (sign-off, unfilled)        from the flow; no trunk neighbour under 0.42 um
``r13_full``           +0.444, +0.018 (sign-off,   first full sign-off of the filled layout: drc failed on
                       filled)                     the south-west Activ window alone (13.04%), record
                                                   failed for want of a recorded run, 29 checks passed;
                                                   every own check passed; the MBIST power run stopped on
                                                   its workload's name, fixed in commit af21cf2
``r13_mbist``          (MBIST power run)           the same layout's MBIST run at 7.142 ns: 38.07 mW, IR
                                                   0.332%, own EM check 54.2% on the grid and 88.1% on
                                                   the supply pins
=====================  ==========================  =======================================================

The clean clone of section 8 built the same routed layout as ``r13_first``
(the routed DEFs have the same SHA-256).

5 Release 1.3
=============

5.1 Layout
----------

The placement and the routed Metal4 and Metal5 of release 1.3 are
``runs/layout.png`` and ``runs/layout_routed.png`` (``make layout-image``,
the second with ``IMAGE_STAGE=8_route`` and Metal1 to Metal3 and the top
metals hidden). The macros and the keep-out stand where releases 1.1 and
1.2 put them; the logic lies in the spines between the bank rows, in the
west and east bands and in the south band.

.. image:: layout.png
   :width: 480

.. image:: layout_routed.png
   :width: 480

5.2 Paths by class
------------------

The same classes as in section 2, on release 1.3 (func, slow):

::

    build/signoff-13a/fws/timing/func/slow_1p08V_125C/sta.tsv: 24844 setup and recovery endpoints, worst 0.444 ns
    class                                                  ends   worst  near  worst path (start -> end, places in um)
    macro read to capture register                          864   0.446   768  g_bank[0].u_slice.u_sram.u_macro/A_DOUT[4] (181, 1728) -> g_bank[0].u_slice.capture[4]$_DFF_PN0_/D (240, 1712) [setup]
    MBIST collar compare or signature                       876   0.835     2  g_bank[3].u_slice.u_collar.expect_pipe[2]$_DFF_PN0_/Q (1509, 1652) -> g_bank[3].u_slice.u_collar.fail$_DFFE_PN0P_/D (1724, 843) [setup]
    write bus to the banks' A_DIN                           864   0.979     0  u_ingress.write_data[43]$_DFFE_PN0P_/Q (897, 1138) -> g_bank[5].u_slice.u_sram.u_macro/A_DIN[43] (1830, 1416) [setup]
    bank port register to A_ADDR, A_MEN, A_WEN, A_REN       166   3.818     0  g_bank[1].u_slice.port_men$_DFF_PN0_/Q (1232, 1652) -> g_bank[1].u_slice.u_sram.u_macro/A_MEN (181, 1416) [setup]
    bank read select to the crossbar                         65   0.444    16  g_bank[5].u_slice.read_select$_DFF_PN0_/Q (2215, 1641) -> u_xbar.word[54]$_DFFE_PN0P_/D (1691, 1637) [setup]
    crossbar and read bus                                   196   1.290     0  u_core_reset.stage2$_DFF_PN0_/Q (1624, 858) -> u_xbar.word[55]$_DFFE_PN0P_/RESET_B (1683, 1629) [recovery]
    die pick (arbiter)                                     1593   0.738    17  u_die_arbiter.headroom[15]$_DFF_PN0_/Q (2370, 631) -> u_die_arbiter.tokens[96]$_DFF_PN0_/D (2157, 367) [setup]
    re-dirty compare and cancel (page table, status)       4043   0.927     3  u_status.refetch_pending[142]$_DFFE_PN0P_/Q (1651, 552) -> u_status.refetch_pending[175]$_DFFE_PN0P_/D (1680, 450) [setup]
    port input (west and east budgets)                      198   0.513    33  chan2_cmd_ready (2910, 1307) -> g_chan[2].u_engine.cmd_credit[1]$_DFF_PN0_/D (2810, 1247) [setup]
    port output (west and east budgets)                     335   1.305     0  g_chan[0].u_engine.u_data.out_valid$_DFFE_PN0P_/Q (2380, 824) -> chan0_data_valid (2910, 600) [output setup]
    clock gate enables                                      479   0.911     2  u_page_table.state[14]$_DFFE_PN0P_/Q (1771, 809) -> clockgate$_366/GATE (1233, 1142) [setup]
    reset recovery                                         4979   0.932     3  u_core_reset.stage2$_DFF_PN0_/Q (1624, 858) -> u_die_alloc.g_die[9].page[1]$_DFF_PN0_/RESET_B (2631, 677) [recovery]
    ingress                                                 453   1.687     0  u_csr.idle_timeout[2]$_DFFE_PN0P_/Q (2299, 718) -> u_ingress.idle_held$_DFF_PN0_/D (1888, 824) [setup]
    channel engines                                        4628   1.187     0  u_xbar.word[23]$_DFFE_PN0P_/Q (1285, 1625) -> g_chan[0].u_engine.buffer_word[151]$_DFFE_PN0P_/D (2549, 1108) [setup]
    bank slices                                            2016   0.739     7  u_die_alloc.die_retired[9]$_DFFE_PN0P_/Q (2520, 677) -> g_bank[0].u_slice.port_addr[4]$_DFFE_PN0P_/D (1292, 1678) [setup]
    register file, APB, TAP and MBIST                      1456   0.841     2  u_status.ev_program_fail$_DFF_PN0_/Q (2082, 673) -> u_csr.fail_count[31]$_DFFE_PN0P_/D (2511, 813) [setup]
    other                                                  1633   0.789     1  u_tap.tdo$_DFF_NN0_/Q (2436, 1701) -> tdo (2493, 1940) [output setup]

The read select to the crossbar (bank 5 at (2215, 1641) to
``u_xbar.word[54]`` at (1691, 1637)) and the macro read of unit 0 (bank 0,
whose lead is 0.923 ns at slow against the slice's mean register arrival)
are now the worst classes, both at +0.44 ns. The least lead of the banks
is bank 8's, 0.897 ns, and of all macros the descriptor macros' 0.809 and
0.854 ns, whose reads keep more room (section 3.2 of the specification). The MBIST collar's fail register of bank 3 keeps
+0.835 ns, and the write bus +0.979 ns.

5.3 Clock trees
---------------

The own clock check measured at every corner and mode, on the extracted
wires of the sign-off run: ``clk`` skew 0.440 ns at slow (0.418 in 1.2),
0.194 ns at fast; macro leads 0.809 to 1.157 ns at slow (0.772 to 1.175 in
1.2) and 0.354 to 0.503 ns at fast; the trunks of ``clk``, ``pclk`` and
``tck`` are 11 nets and 5,599.9 um, all on the doubled rule (10 nets and
3,153.6 um in 1.2). The tree builder put two buffers that each drive one
buffer behind the ``clk`` root (nets ``clknet_1_0_0_clk`` and
``clknet_2_0_0_clk``), so the ``clk`` trunk, which runs to the first level
that branches, takes those two nets in as well; the ``pclk`` trunk ends one
net earlier than in 1.2. The mean clock arrival at the registers of ``clk``
is 2.825 ns at slow in func (2.161 ns in 1.2), and 2.665 ns at the port
registers, which the port budgets count from (2.035 ns in 1.2).

5.4 Ten worst endpoints in each mode
------------------------------------

From the sign-off run of the layout (the ten worst of each mode, setup at
the slow corner and hold at the fast one; the shift mode runs ``clk`` at
40 ns):

Setup, func, slow corner::

      0.444  setup         u_xbar.word[54]$_DFFE_PN0P_/D  from g_bank[5].u_slice.read_select$_DFF_PN0_/Q
      0.444  setup         u_xbar.word[62]$_DFFE_PN0P_/D  from g_bank[5].u_slice.read_select$_DFF_PN0_/Q
      0.446  setup         g_bank[0].u_slice.capture[4]$_DFF_PN0_/D  from g_bank[0].u_slice.u_sram.u_macro/A_DOUT[4]
      0.448  setup         g_bank[0].u_slice.capture[8]$_DFF_PN0_/D  from g_bank[0].u_slice.u_sram.u_macro/A_DOUT[8]
      0.449  setup         g_bank[0].u_slice.capture[7]$_DFF_PN0_/D  from g_bank[0].u_slice.u_sram.u_macro/A_DOUT[7]
      0.450  setup         g_bank[0].u_slice.capture[6]$_DFF_PN0_/D  from g_bank[0].u_slice.u_sram.u_macro/A_DOUT[6]
      0.451  setup         g_bank[1].u_slice.capture[4]$_DFF_PN0_/D  from g_bank[1].u_slice.u_sram.u_macro/A_DOUT[4]
      0.453  setup         g_bank[1].u_slice.capture[6]$_DFF_PN0_/D  from g_bank[1].u_slice.u_sram.u_macro/A_DOUT[6]
      0.453  setup         g_bank[8].u_slice.capture[63]$_DFF_PN0_/D  from g_bank[8].u_slice.u_sram.u_macro/A_DOUT[63]
      0.453  setup         g_bank[8].u_slice.capture[62]$_DFF_PN0_/D  from g_bank[8].u_slice.u_sram.u_macro/A_DOUT[62]

Hold, func, fast corner::

      0.018  hold          u_page_table.notice_lpa[24]$_DFF_PN0_/D  from cache_dirty_lpa[24]
      0.028  hold          u_page_table.notice_lpa[30]$_DFF_PN0_/D  from cache_dirty_lpa[30]
      0.040  hold          u_page_table.notice_lpa[31]$_DFF_PN0_/D  from cache_dirty_lpa[31]
      0.047  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_ADDR[1]  from u_desc_table.g_macro[0].u_collar.bist_addr[1]$_DFFE_PN0P_/Q
      0.053  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_DIN[42]  from u_desc_table.port_din[42]$_DFFE_PN0P_/Q
      0.053  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_DIN[34]  from u_desc_table.port_din[34]$_DFFE_PN0P_/Q
      0.054  hold          u_ingress.u_pin.out_data[21]$_DFFE_PN0P_/D  from cache_wb_data[21]
      0.055  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_ADDR[2]  from u_desc_table.g_macro[0].u_collar.bist_addr[2]$_DFFE_PN0P_/Q
      0.057  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_DIN[23]  from u_desc_table.g_macro[0].u_collar.din_bit$_DFFE_PN0P_/Q
      0.058  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_ADDR[5]  from u_desc_table.g_macro[0].u_collar.bist_addr[5]$_DFFE_PN0P_/Q

Setup, mbist, slow corner::

      0.444  setup         u_xbar.word[54]$_DFFE_PN0P_/D  from g_bank[5].u_slice.read_select$_DFF_PN0_/Q
      0.444  setup         u_xbar.word[62]$_DFFE_PN0P_/D  from g_bank[5].u_slice.read_select$_DFF_PN0_/Q
      0.446  setup         g_bank[0].u_slice.capture[4]$_DFF_PN0_/D  from g_bank[0].u_slice.u_sram.u_macro/A_DOUT[4]
      0.448  setup         g_bank[0].u_slice.capture[8]$_DFF_PN0_/D  from g_bank[0].u_slice.u_sram.u_macro/A_DOUT[8]
      0.449  setup         g_bank[0].u_slice.capture[7]$_DFF_PN0_/D  from g_bank[0].u_slice.u_sram.u_macro/A_DOUT[7]
      0.450  setup         g_bank[0].u_slice.capture[6]$_DFF_PN0_/D  from g_bank[0].u_slice.u_sram.u_macro/A_DOUT[6]
      0.451  setup         g_bank[1].u_slice.capture[4]$_DFF_PN0_/D  from g_bank[1].u_slice.u_sram.u_macro/A_DOUT[4]
      0.453  setup         g_bank[1].u_slice.capture[6]$_DFF_PN0_/D  from g_bank[1].u_slice.u_sram.u_macro/A_DOUT[6]
      0.453  setup         g_bank[8].u_slice.capture[63]$_DFF_PN0_/D  from g_bank[8].u_slice.u_sram.u_macro/A_DOUT[63]
      0.453  setup         g_bank[8].u_slice.capture[62]$_DFF_PN0_/D  from g_bank[8].u_slice.u_sram.u_macro/A_DOUT[62]

Hold, mbist, fast corner::

      0.018  hold          u_page_table.notice_lpa[24]$_DFF_PN0_/D  from cache_dirty_lpa[24]
      0.028  hold          u_page_table.notice_lpa[30]$_DFF_PN0_/D  from cache_dirty_lpa[30]
      0.040  hold          u_page_table.notice_lpa[31]$_DFF_PN0_/D  from cache_dirty_lpa[31]
      0.047  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_ADDR[1]  from u_desc_table.g_macro[0].u_collar.bist_addr[1]$_DFFE_PN0P_/Q
      0.054  hold          u_ingress.u_pin.out_data[21]$_DFFE_PN0P_/D  from cache_wb_data[21]
      0.055  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_ADDR[2]  from u_desc_table.g_macro[0].u_collar.bist_addr[2]$_DFFE_PN0P_/Q
      0.057  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_DIN[23]  from u_desc_table.g_macro[0].u_collar.din_bit$_DFFE_PN0P_/Q
      0.058  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_ADDR[5]  from u_desc_table.g_macro[0].u_collar.bist_addr[5]$_DFFE_PN0P_/Q
      0.058  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_DIN[22]  from u_desc_table.g_macro[0].u_collar.din_bit$_DFFE_PN0P_/Q
      0.059  hold          u_page_table.notice_lpa[1]$_DFF_PN0_/D  from cache_dirty_lpa[1]

Setup, shift, slow corner::

      4.437  output setup  scan_out[6]  from u_tap.tdo$_DFF_NN0_/Q
      4.460  recovery      u_tap.tdo$_DFF_NN0_/RESET_B  from trst_n
      5.000  setup         u_tap.tdo$_DFF_NN0_/SCE  from scan_en
      5.633  output setup  tdo  from u_tap.tdo$_DFF_NN0_/Q
     10.315  output setup  scan_out[0]  from scan_en
     10.378  output setup  scan_out[4]  from scan_en
     10.668  output setup  scan_out[5]  from scan_en
     10.711  output setup  scan_out[7]  from scan_en
     10.958  output setup  scan_out[1]  from scan_en
     11.140  output setup  scan_out[3]  from scan_en

Hold, shift, fast corner::

      0.022  hold          u_page_table.notice_lpa[24]$_DFF_PN0_/D  from cache_dirty_lpa[24]
      0.031  hold          u_page_table.notice_lpa[30]$_DFF_PN0_/D  from cache_dirty_lpa[30]
      0.043  hold          u_page_table.notice_lpa[31]$_DFF_PN0_/D  from cache_dirty_lpa[31]
      0.047  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_ADDR[1]  from u_desc_table.g_macro[0].u_collar.bist_addr[1]$_DFFE_PN0P_/Q
      0.053  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_DIN[42]  from u_desc_table.port_din[42]$_DFFE_PN0P_/Q
      0.053  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_DIN[34]  from u_desc_table.port_din[34]$_DFFE_PN0P_/Q
      0.055  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_ADDR[2]  from u_desc_table.g_macro[0].u_collar.bist_addr[2]$_DFFE_PN0P_/Q
      0.057  hold          u_ingress.u_pin.out_data[21]$_DFFE_PN0P_/D  from cache_wb_data[21]
      0.057  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_DIN[23]  from u_desc_table.g_macro[0].u_collar.din_bit$_DFFE_PN0P_/Q
      0.058  hold          u_desc_table.g_macro[0].u_sram.u_macro/A_BIST_ADDR[5]  from u_desc_table.g_macro[0].u_collar.bist_addr[5]$_DFFE_PN0P_/Q

6 Findings of the review of release 1.2
========================================

6.1 Trunk spacing at pin access
-------------------------------

Release 1.2 kept 0.330 um between the first ``pclk`` buffer's input and a
neighbour, ``net2620``, on Metal4, and the trunk check passed it through a
spacing allowance at pin access that had been added on 1.2's layout. The
check now holds every trunk shape on Metal4 and Metal5 to 0.42 um, pin
access included (commit 376b7ef); the width allowance for the router's
first segment at a pin stays. The bad case ``selftest-clocks-spacing-access``
puts a neighbour 0.330 um from the router's narrow access piece at the
first trunk buffer's pin: the check before the change passed it ("2
pin-access gaps at the layer's own spacing, nearest 0.330 um"), the check
now fails it ("net q2 at 0.330 um, under 0.420 um").

The layout keeps neighbours out: the route stage runs the same measure on
the routed layout and routes again, under a rule of doubled spacing on
Metal4 and Metal5, each neighbour that it names (commit e465ea3). On
release 1.2's routed database one round rerouted ``net2620`` and the
measure then found no shortfall (106 router violations in the first pass
of that round, 0 at its end). The 1.3 route needed no round: its first
measure found no neighbour under 0.42 um, the nearest at 0.420 um.

6.2 Supply EM crossing rule
---------------------------

The rule that judges a pin row across a rail at the rail's width had no
bad case. It now asks that the excess be the rail's: a rail row of that
rail within 20 um of the crossing must carry at least the row's current
beyond what its cells draw, else the row is judged at the pin's width
(commit 89356a9). The bad case ``selftest-em-pin-cross`` adds a cell in the
row above the rail and a row of 96 uA between the two cells' stubs, where
the rail's rows beside it carry 80 uA: it fails at 131.9% of the derated
limit at the stub's width, and the check before the change passed it at
the rail's width.

The reach was set from release 1.2's currents. The solver sends a rail's
current through the terminals of the cells along it, so rail rows beside a
crossing can carry almost nothing: a row of 73 uA across a decap cell and
the cell above it had 76 uA on the rail 3.5 um west and no rail row over
5.2 uA along the 18 um east of it. With a reach of 2 um that row failed at
100.7% (1,043 crossings on VDD and 46,172 on VSS not matched); with 20 um
release 1.2's flush passes at 77.5% as before (115 and 34,116 crossings
not matched, every one within its pin's limit). Both runs read the
currents of release 1.2's clean clone; each took 11 minutes.

6.3 Fill's timing cost
----------------------

The sign-off extraction does not count fill, so ``scripts/fill_cap.py``
estimates its cost on the sign-off run's 25 worst setup paths (func, slow)
and 20 worst hold paths (func, fast), on the final fill of release 1.3:
for every wire of a path's nets it measures the length that fill faces
within each of the extraction rules' distance steps, takes the rules'
added capacitance of a neighbour at that distance, counts fill as grounded
and scales each stage's delay with its load. Setup counts the launch clock
and the data, hold the capture clock, and nets on both clock paths are
left out. The figure is an upper bound and an estimate, not a sign-off
figure.

Its first run on 1.3 put 645 ps on the read path of bank 0: the 0.455 fF
of fill beside the ``A_DOUT`` net scaled the macro's whole 6.77 ns stage.
A macro's clock to output is mostly access time, so a macro stage is now
bounded by the steepest slope of its Liberty delay tables against load,
5.5 ps/fF (commit 32c7d54).

=====================  ======================  ======================
Fill of release 1.3    Setup, 25 worst paths   Hold, 20 worst paths
=====================  ======================  ======================
Worst path             +0.444 ns, loses at     +0.018 ns, loses at
                       most 114 ps             most 17.6 ps
Least left at the      +0.329 ns               +0.0007 ns
bound
Paths under 0          0                       0
=====================  ======================  ======================

Setup keeps the target's +0.15 ns after the bound; hold stays positive, by
0.7 ps at the bound, on the port path from ``cache_dirty_lpa[24]``, where
the bound counts the capture clock's fill and not the data's, which slows
the data as well.

6.4 Worst paths
---------------

Section 5 lists the ten worst setup and hold endpoints of each mode and
the layout pictures of release 1.3.

6.5 Exceptions
--------------

``scripts/exception_endpoints.py`` compares the endpoints of each pair of
clocks in two runs' timing audits (func, slow corner). From release 1.0 to
1.2:

=================  ====  ====  ==============================
Pair               1.0   1.2   Gained and lost
=================  ====  ====  ==============================
``pclk`` to clk    57    59    21 SCD gained, 19 SCD lost
clk to ``pclk``    57    59    17 SCD gained, 15 SCD lost
``tck`` to clk     8     17    16 SCD gained, 7 SCD lost
clk to ``tck``     27    36    14 SCD gained, 5 SCD lost
=================  ====  ====  ==============================

Every endpoint gained or lost is a flip-flop's scan input (SCD): a chain
link between two clocks, which the stitching by location decides. Each pair
is covered by a max delay and a hold false path, so the 22 more endpoints
count twice in a mode and again in mbist: 88 in all, with the same 20
statements. Release 1.3 has 60 each way between ``pclk`` and ``clk`` and
the same 17 and 36 with ``tck``, 728 endpoints in all. The specification
(section 6.1) now says so.

6.6 Hold repair and the gated sinks
-----------------------------------

``scripts/gated_balance.tcl`` reads a routed layout with the sign-off's
fast-corner parasitics, sorts the registers of ``clk`` by whether a clock
gate lies on their clock path, and gives each group's clock insertion
delay; it then follows each hold buffer to the end that it serves.

============================  ======================  ======================
Fast corner, func             1.2                     1.3
============================  ======================  ======================
Gated registers, insertion    4,619: 0.872 to 1.018,  4,619: 1.119 to 1.313,
                              mean 0.938 ns           mean 1.245 ns
Free registers, insertion     2,552: 0.880 to 1.006,  2,552: 1.155 to 1.303,
                              mean 0.944 ns           mean 1.237 ns
Hold buffers                  1,495                   1,059
at macro inputs               261                     124
on scan inputs (SCD)          375                     347
of those, gated to free or    105                     147
free to gated
on D pins of registers        344                     374
with several ends, or at      515                     214
logic or clock gate inputs
============================  ======================  ======================

The tree balances gated and free sinks: the two groups' ranges overlap and
their means lie 6 ps (1.2) and 8 ps (1.3) apart. The doubling of hold
repair in 1.2 (760 in 1.0) is therefore not an imbalance between gated and
free registers; the scan links between the two kinds take 105 of 1.2's
buffers. Release 1.3 has 1,059 hold buffers.

7 Area and power against release 1.2
====================================

``scripts/breakdown.py`` (commands as in the record of release 1.2,
section 2.1) on the routed DEF, stage DEFs, synthesized netlist and flush
sign-off of each release gave the placed cells below (fill and decap cells
left out, macros apart), in cells and um2, with each group's flush power.

=============================  ======================  ======================  ===============
Group                          1.2                     1.3                     Flush mW,
                                                                               1.2 and 1.3
=============================  ======================  ======================  ===============
Flip-flops                     7,307, 464,225          7,307, 464,236          20.40, 23.88
Logic from synthesis           19,463, 182,708         19,795, 186,426         1.45, 1.96
Clock gates                    574, 17,705             574, 17,705             1.31, 1.53
Clock tree buffers             1,524, 28,911           1,599, 28,854           11.11, 12.99
Macro clock taps               28, 533                 28, 533                 0.52, 0.42
Timing repair buffers          4,137, 30,720           4,209, 32,984           5.11, 6.04
Reset and scan-enable trees    3,003, 24,153           2,960, 22,951           0, 0
Hold buffers                   1,495, 14,488           1,057, 11,819           0.17, 0.11
Fan-out, slew and load repair  640, 5,576              642, 5,599              0.88, 0.80
Port buffers                   555, 8,056              555, 8,056              0.51, 0.61
Ties                           232, 1,684              232, 1,684              0, 0
Antenna diodes                 40, 218                 48, 261                 0, 0
Total                          39,007, 779,067         39,015, 781,194         41.46, 48.34
=============================  ======================  ======================  ===============

The power column is that of the cells; with the macros (9.22 and
10.75 mW) and the rounding of the sign-off's own groups the totals are
50.78 and 59.19 mW. At 140 MHz every group that switches with the clock
draws about 7/6 of its 120 MHz power: the flip-flops 23.88 mW against
20.40, the clock trees 12.99 mW against 11.11, the macros 10.75 mW against
9.22. The logic grew by 332 cells and 3,718 um2 (synthesis at the shorter
period) and timing repair by 72 cells and 2,264 um2, while hold repair
fell by 438 cells and 2,669 um2: in 1.3 the routed repair added no hold
buffer (1.2: 547 at routing), since the routed hold met the flow's margin.
The ``clk`` tree above the gates is 16 levels deep in 1.3 and draws
12.53 mW (10.82 mW in 1.2). The layout holds 1,059 cells named as hold
buffers, the count of section 6.6; the breakdown puts two of them in other
groups by the tree that they stand in.

The MBIST run (``signoff/fws_mbist_power.toml``, the bench's MBIST test at
7.142 ns) draws 38.07 mW in 1.3 against 32.57 mW in 1.2: clock 13.91 mW
(11.99), sequential 16.46 (14.11), combinational 2.29 (1.84), macros 5.41
(4.65), with a static IR drop of 0.332% (0.300%).

8 Sign-off excerpt
==================

The lines below are the verdicts of the clean clone's ``make signoff`` of
commit af21cf2 (``SIGNOFF_ARGS=--record``, empty HOME, 117 minutes in all,
synthesis, layout and fill included): the sign-off, its MBIST power run,
the own checks of the flush and, last, the EM check of the MBIST run, cut
to 100 characters::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  bench        17 of 17 items passed, 118 s
    PASS  placement    3 of 3 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  electrical   28 of 28 items passed, 142 s
    PASS  crossings    16 of 16 items passed, 142 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  slack        63 of 63 items passed, 154 s
    PASS  corners      15 of 15 items passed, 158 s
    PASS  frozen       4 of 4 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  grid         7 of 7 items passed, 253 s
    PASS  rtl          6 of 6 items passed, 278 s
    PASS  clocks       27 of 27 items passed, 290 s
    PASS  constrained  26 of 26 items passed, 290 s
    PASS  exceptions   3 of 3 items passed, 291 s
    PASS  sdc          31 of 31 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  macros       11 of 11 items passed, 322 s
    PASS  power        5 of 5 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 767 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  lvs          11 of 11 items passed, 1246 s
    PASS  routing      6 of 6 items passed, 1578 s
    OPEN  drc          3 of 4 items passed, 2883 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fws-1.3 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults
    PASS  bench        17 of 17 items passed, 50 s
    PASS  power        5 of 5 items passed, 208 s
    PASS  ir           2 of 2 items passed, 849 s
    SIGNOFF PARTIAL fws-mbist (not signed off): 3 passed; not run: lock, design, coverage, mutants, gate
    check_em                                 PASS  worst 67.9% of the derated limit, on Metal1 at VSS (1
    check_taps                               PASS  3 north and 2 south taps on each rail, none under 10 
    check_clocks_slow_1p08V_125C_func        PASS  slow_1p08V_125C fws_func with extracted wires, clk sk
    check_clocks_slow_1p08V_125C_shift       PASS  slow_1p08V_125C fws_shift with extracted wires, clk s
    check_clocks_slow_1p08V_125C_mbist       PASS  slow_1p08V_125C fws_mbist with extracted wires, clk s
    check_clocks_typ_1p20V_25C_func          PASS  typ_1p20V_25C fws_func with extracted wires, clk skew
    check_clocks_typ_1p20V_25C_shift         PASS  typ_1p20V_25C fws_shift with extracted wires, clk ske
    check_clocks_typ_1p20V_25C_mbist         PASS  typ_1p20V_25C fws_mbist with extracted wires, clk ske
    check_clocks_fast_1p32V_m40C_func        PASS  fast_1p32V_m40C fws_func with extracted wires, clk sk
    check_clocks_fast_1p32V_m40C_shift       PASS  fast_1p32V_m40C fws_shift with extracted wires, clk s
    check_clocks_fast_1p32V_m40C_mbist       PASS  fast_1p32V_m40C fws_mbist with extracted wires, clk s
    check_clocks_spacing                     PASS  trunk spacing of clk, pclk, tck, 11 nets, 163 shapes,
    scan_sim                                 PASS  fws_scan                     26 passed, 0 failed
    xcheck                                   PASS  fws_xcheck                   183627 passed, 0 failed
    xcheck_netlist                           PASS  fws_xcheck_netlist           183627 passed, 0 failed
    check_em                                 PASS  worst 54.2% of the derated limit, on Metal1 at VSS (1

The verdict is SIGNOFF OPEN: ``drc`` is open on the south-west Activ
window alone, which stands in ``signoff/pending`` as
``fws-1.3:drc:rule/AFil.g2``, and every other check passed, the goals and
frozen among them; the run wrote its 16 figures to ``runs/signoff.csv``.
Every
own check passed, and so did the MBIST run's power, IR drop and supply EM.
The clone's routed and filled DEFs are the same files as those of runs
``r13_first`` and ``r13_full`` (equal SHA-256).

In the same clone, ``make handoff`` on that layout and sign-off built the
32 views at 140 MHz (the func constraints create ``clk`` at 7.142 ns), and
its keep-out check and the constraint checks in every mode and corner
passed (setup +0.444 ns and hold +0.017 ns in func, against the
sign-off's +0.444 and +0.018 ns). ``make integration-tables`` on the same run wrote the
generated tables of the integration notes.
