=================
Release 1.0
=================

1 Runs
======

Release 1.0 is the layout of commit 0b58e41 at the final outline, from the
RTL frozen at commit 3f802df. Three runs judged it.

* The release candidate: ``make release`` in the working copy, which built
  the layout, copied it to ``build/release-1.0`` and ran sign-off with
  ``--record`` (``runs/signoff.csv``, commit 3a2edad), the own checks and the
  MBIST power run with its own EM check (run record *Final outline and clock
  trunks*, run B).
* ``make signoff`` in a clean clone of commit 3a2edad with an empty build
  folder: synthesis, the layout to GDS, the full sign-off run and every own
  check. The clone built the layout before it took the commit that recorded
  ``runs/signoff.csv``, which changed no input of the build, so ``make
  signoff`` started from that layout. Its DEF and netlist were byte for byte
  equal to the release candidate's.
* ``signoff run signoff/fws.toml --release`` in the same clone, on the same
  layout (20 minutes).

2 make signoff
==============

The clean clone's ``make signoff`` took 53 minutes, the full DRC deck most
of it. The sign-off run passed every check, the lock and the record among
them, and its last lines were::

    PASS  drc          3 of 3 items passed, 2781 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fws: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check that followed passed, as its summary gave::

    check_em                                 PASS  worst 73.2% of the derated limit, on Metal1 at VDD (2036.53, 1175.58)
    check_taps                               PASS  3 north and 2 south taps on each rail, none under 10 um or 10 cuts, keep-out clear
    check_clocks_slow_1p08V_125C_func        PASS  ... clk skew 0.448 ns, pclk skew 0.030 ns, tck skew 0.134 ns,
                                                   macro lead 0.811 to 1.121 ns, trunks of clk, pclk, tck, 12 nets, 4929.5 um long, on rule
    check_clocks (8 more corners and modes)  PASS  the same trunks, on rule
    scan_sim                                 PASS  fws_scan                     26 passed, 0 failed
    xcheck                                   PASS  fws_xcheck                   183627 passed, 0 failed

``make signoff`` ended with exit status 0.

3 Release bars
==============

The ``--release`` run passed all 30 checks, the lock and the record among
them. Its last lines were::

    PASS  drc          3 of 3 items passed, 1167 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ingress_mbps=960.04 ... setup_slack_ns=0.46609 hold_slack_ns=0.079041 timed_endpoints=79257 exceptions=20 excepted_endpoints=632 max_delays_ns=8.333
    SIGNOFF PASS fws: 30 passed; not applicable: frozen, rebuilt, levels, faults

In a release run the DRC check leaves out the kit's extra rules for a block
of over 10,000 cells, and density is not checked; the full deck with its
extra rules ran in the two other runs.

4 Figures
=========

The main figures of release 1.0 are listed below, from the release
candidate's sign-off run.

===============================  ==============================
Figure                           Value
===============================  ==============================
Setup slack, worst               +0.466 ns (func, slow)
Hold slack, worst                +0.079 ns (fast)
Shift-mode setup slack           +5.12 ns (slow)
Power of the workload            62.8 mW (typical)
Static IR drop                   0.52% (6.3 mV)
Supply EM, flush and MBIST       73.2% and 51.4% of the limit
Placed instances                 46,509
Synthesized cells                35,739
Utilization, core less keep-out  53.0%
Clock latency and skew, slow     2.38 ns and 0.43 ns
Timing exceptions                20, covering 632 endpoints
DRC and router violations        0 and 0
Coverage, lines and branches     99.2% and 98.9%
Mutants, all and control         29 of 30 and 19 of 20
===============================  ==============================

The static drop was read over the five TopMetal2 taps of each rail, at the
peak workload. The electromigration check read the sign-off run's grid
currents at the full flush, scaled them by 1.25 and gave, for each layer::

    layer      kind     worst  figure                           place
    Metal1     grid     73.2%  0.256 mA/um over 0.44 um         VDD (2036.53, 1175.58)
    Via1       via      32.1%  0.0450 mA a cut of 2             VSS at (2381.07, 7.56)
    Metal5     grid     54.4%  0.381 mA/um over 6.00 um         VSS (1474.085, 1914.0)
    TopVia1    via      15.7%  0.0771 mA a cut of 66            VSS at (2456.07, 1911.84)
    TopMetal1  grid     36.5%  1.917 mA/um over 10.00 um        VSS (2456.07, 1909.74)
    TopVia2    via      12.0%  0.4203 mA a cut of 25            VDD at (1218.57, 57.83)
    TopMetal2  grid      9.9%  0.555 mA/um over 10.00 um        VDD (1220.53, 57.83)

5 Hand-off
==========

``make handoff`` built the views from the release candidate in 2 minutes 18
seconds, with the folders named as ``handoff.mk`` shows. The keep-out check
found no pin shape or obstruction of the abstract, and no shape on any of 35
GDS layers, in the 592 um square, and each of its planted bad copies failed
as it should. Each mode's stand-alone constraints read alone, with the
hand-off netlist, SPEF and Liberty, at every corner::

    handoff_sdc PASS: func slow_1p08V_125C: setup 0.466 ns, hold 0.238 ns
    handoff_sdc PASS: func fast_1p32V_m40C: setup 1.204 ns, hold 0.079 ns
    handoff_sdc PASS: shift slow_1p08V_125C: setup 5.122 ns, hold 0.238 ns
    handoff_sdc PASS: shift fast_1p32V_m40C: setup 6.033 ns, hold 0.079 ns
    handoff_sdc PASS: mbist slow_1p08V_125C: setup 0.466 ns, hold 0.238 ns
    handoff_sdc PASS: mbist fast_1p32V_m40C: setup 1.204 ns, hold 0.079 ns

The copy with a port renamed failed as it should.

6 Not checked
=============

Metal fill is not inserted, so the density rules were not checked. The EM
check judges the grid and not the supply pins of cells and macros. The
timing models leave out paths with ``-through`` or ``-to`` exceptions, as the
model writer warns.
