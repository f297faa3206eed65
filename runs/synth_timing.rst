===================================
Synthesis timing at the slow corner
===================================

1 Run
=====

The netlist of the sizing snapshot at four dies a channel (37,820 cells) was
timed at the slow corner (1.08 V, 125 C) in the functional mode, with the
committed constraints, ideal clocks and no wire load, by OpenSTA alone. The
figures are therefore better than a placed design will show. For each clock,
the worst path to each register bus is listed, ten per clock, since the ten
worst endpoints of ``clk`` alone are ten bits of one capture register. Depth
counts the cells after the launching flip-flop, buffers included.

2 Core clock
============

The worst ``clk`` paths are listed below, slack in ns.

==========================================  ==========================================  ======  =====
Start point                                 End point                                   Slack   Depth
==========================================  ==========================================  ======  =====
``g_bank[0].u_slice.u_sram.u_macro``        ``g_bank[0].u_slice.capture[0]``              1.14  2
``u_csr.token_rate[6]``                     ``u_die_arbiter.tokens[179]``                 1.79  41
``chan3_cmd_ready``                         ``g_chan[3].u_engine.u_cmd.out_data[14]``     1.95  10
``chan3_cmd_ready``                         ``g_chan[3].u_engine.u_cmd.skid_data[14]``    1.97  10
``chan1_data_ready``                        ``g_chan[1].u_engine.u_data.out_data[13]``    2.00  12
``u_desc_table.g_macro[0].u_sram.u_macro``  ``u_desc_table.capture[0]``                   2.36  2
``cache_commit_ready``                      ``u_status.u_commit.skid_data[3]``            2.42  12
``u_csr.fail_count[0]``                     ``u_csr.fail_count[31]``                      2.46  34
``u_csr.refetch_count[0]``                  ``u_csr.refetch_count[31]``                   2.46  34
``u_csr.commit_count[0]``                   ``u_csr.commit_count[31]``                    2.47  34
==========================================  ==========================================  ======  =====

The read of a bank (macro to capture register) keeps 1.14 ns at ideal clocks,
against the 0.7 ns of the plan's budget before the early macro clock. The
longest logic is the bucket update of the die pick. Its refill (add the rate,
clamp at the cap) and its charge subtract stand in series, 41 cells and about
6.1 ns from the rate and cap registers, and 33 cells and 5.24 ns from a
die's own count back to it. The pick's select is shorter: from the
round-robin pointer back to the pointer it takes 4.34 ns and 30 cells, and
into the channel queues 4.97 ns and 32 cells. All of these are before wires
and derates, and the plan puts the whole pick under 6.5 ns at placement,
so the bucket update has no room for its wires. The ready inputs of the
east and west ports reach the skid buffers' data registers through 7 to 12
cells, most of them the select's fan-out.

3 APB and TAP clocks
====================

The worst ``pclk`` and ``tck`` paths are listed below, slack in ns.

===========================  ====================  ======  =====
Start point                  End point             Slack   Depth
===========================  ====================  ======  =====
``psel``                     ``u_apb.prdata[24]``    8.80  11
``psel``                     ``u_apb.xaddr[2]``      9.11  8
``psel``                     ``u_apb.xwdata[10]``    9.11  8
``psel``                     ``u_apb.xwrite``        9.11  8
``psel``                     ``u_apb.xreq``          9.55  5
``psel``                     ``u_apb.pslverr``       9.61  6
``psel``                     ``u_apb.state[0]``      9.64  5
``psel``                     ``u_apb.pready``        9.76  4
``u_apb.pready``             ``pready``             10.10  1
``u_apb.u_irq_sync.stage2``  ``irq``                10.11  1
===========================  ====================  ======  =====

===============================  ===============================  ======  =====
Start point                      End point                        Slack   Depth
===============================  ===============================  ======  =====
``u_tap.tdo``                    ``tdo``                            1.21  1
``u_tap.state[0]``               ``u_tap.tdo``                     21.83  8
``tms``                          ``u_tap.state[0]``                25.73  5
``tdi``                          ``u_tap.dr[0]``                   26.02  3
``tdi``                          ``u_tap.ir_shift[3]``             26.12  3
``u_tap.state[2]``               ``u_tap.ir[2]``                   47.25  6
``u_tap.state[1]``               ``u_tap.mbist_start_toggle``      47.37  6
``u_tap.u_busy_sync.stage1``     ``u_tap.u_busy_sync.stage2``      48.06  2
``u_tap.u_ready_sync.stage1``    ``u_tap.u_ready_sync.stage2``     48.06  2
``u_tap.u_refused_sync.stage1``  ``u_tap.u_refused_sync.stage2``   48.06  2
===============================  ===============================  ======  =====

Both clocks have room. ``tdo`` keeps 1.21 ns of the 1.5 ns that its budget
leaves after the falling edge, before the output buffer and wire.

4 Die pick after the first layout
=================================

The first routed layout, built from the netlist above, met setup at the slow
corner with 0.60 ns to spare, and its worst paths were the bucket update from
the rate register into the token counts, which arrive about 7.3 ns after the
clock, past the 6.5 ns planned for the pick. The arbiter was then rewritten
with the cap less the rate in a register of its own and the refilled and
charged values formed side by side. Synthesis still spent the time it was
given on area, so the arbiter's token and pointer registers got a margin of
1.6 ns in synthesis alone, which takes them to the plan's 6.5 ns.

The die pick's longest paths before and after these changes are listed
below, at three dies a channel for the last two rows, ideal clocks and no
wires, with cells and slack.

==========================================  =====  =======  ==============
Netlist                                     Cells  Slack    Synthesis cells
==========================================  =====  =======  ==============
first netlist, rate to token count          41     1.79     37,820
rewritten arbiter, headroom to token count  51     1.89     34,370
with the pick's margin, headroom to count   34     3.11     34,726
==========================================  =====  =======  ==============

5 Latest netlist
================

The latest netlist (three dies a channel, 35,753 cells, with the pick's
margin) was timed the same way. The paths that were followed from the first
netlist are listed below, with slack in ns and the number of cells.

=========================================================  ===========  ===========
Path                                                       First        Latest
=========================================================  ===========  ===========
bank macro to ``capture``                                  1.14 (2)     1.14 (2)
bucket update, into ``u_die_arbiter.tokens``               1.79 (41)    3.06 (35)
pick select, ``pointer`` to ``pointer``                    3.52 (30)    4.46 (20)
``chan*_cmd_ready`` to ``u_cmd.out_data``                  1.95 (10)    1.62 (11)
``cache_wb_valid`` to ``u_ingress.pin_pos``                3.12 (9)     removed
``u_csr.refetch_count`` carry chain                        2.46 (34)    2.50 (32)
=========================================================  ===========  ===========

The worst ``clk`` paths of the latest netlist are listed below.

==========================================  ==========================================  ======  =====
Start point                                 End point                                   Slack   Depth
==========================================  ==========================================  ======  =====
``g_bank[0].u_slice.u_sram.u_macro``        ``g_bank[0].u_slice.capture[0]``              1.14  2
``chan2_cmd_ready``                         ``g_chan[2].u_engine.u_cmd.out_data[17]``     1.62  11
``chan0_data_ready``                        ``g_chan[0].u_engine.u_data.out_data[16]``    2.20  11
``u_desc_table.g_macro[0].u_sram.u_macro``  ``u_desc_table.capture[0]``                   2.36  2
``u_csr.refetch_count[0]``                  ``u_csr.refetch_count[31]``                   2.50  32
``u_csr.commit_count[0]``                   ``u_csr.commit_count[31]``                    2.55  32
``u_csr.fail_count[0]``                     ``u_csr.fail_count[31]``                      2.58  31
``u_csr.cancel_count[0]``                   ``u_csr.cancel_count[31]``                    2.67  29
``cache_refetch_ready``                     ``u_status.u_refetch.out_data[27]``           2.75  11
``chan3_data_ready``                        ``g_chan[3].u_engine.u_data.skid_valid``      2.83  7
==========================================  ==========================================  ======  =====

6 Feedback and open points
==========================

The refilled and charged token values are now formed side by side, the
ingress idle count starts from the pin register, and the pick keeps its
synthesis margin. The ready inputs of the command and data ports still fan
out to the skid buffers' data registers through 11 cells, which leaves
1.62 ns before wires inside the east edge's 3.88 ns. Paths in the shift and
mbist modes, hold, wires, the clock tree and OCV on a placed design were not
timed in these runs; the layout's own runs cover them.
