===========================
Release sign-off of the RTL
===========================

1 Run
=====

The layout built by ``make gds`` at commit fa52d1a, from the RTL frozen at
commit 3f802df, was copied with its synthesized netlist to ``build/release``
and judged by one full sign-off run with ``--record`` (41 minutes, DRC most of
it), then by the project's own checks on the same files::

    signoff run signoff/fws.toml -D layout=build/release -D netlist=build/release \
      --record --out build/signoff/release
    make own-checks CHECKS_DEF=build/release/final.def \
      CHECKS_SIGNOFF=build/signoff/release CHECKS_DIR=build/checks-release

``make release`` repeats both, and the MBIST power run of its own record.
A second build of the layout from the same commit gave a byte-identical DEF
and netlist.

2 Sign-off command
==================

The run ended in a pass. Its last lines were::

    PASS  drc          3 of 3 items passed, 2482 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fws: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are listed below.

===============================  ====================
Figure                           Value
===============================  ====================
Setup slack, worst               +0.292 ns (func, slow)
Hold slack, worst                +0.081 ns (fast)
Shift-mode setup slack           +4.39 ns
Power of the workload            63.2 mW
Static IR drop                   0.47% (5.7 mV)
Placed instances                 46,508
Synthesized cells                35,739
Utilization over the core        52.4%
Clock latency and skew, slow     1.99 ns and 0.40 ns
DRC and router violations        0 and 0
Coverage, lines and branches     99.2% and 98.9%
Mutants, all and control         27 of 30 and 16 of 20
===============================  ====================

The mutants that survived are listed in the run's report. Among them are an
inverted clock at a descriptor macro, which a simulation without delays reads
alike on either edge, a lost reset of a skid buffer's internal ready, bank
0's release, the ingress's revoke of a reservation in an idle close, a
retired die's eligibility and one die's result register on channel 3. Each
still needs a better test.

3 Own checks
============

The project's own checks gave the lines below.

================================  ======  ======================================
Check                             Result  Figure
================================  ======  ======================================
Supply electromigration           pass    worst 83.3% of the derated limit
                                          (Metal1 at VSS, 1487.5, 808.9 um)
Supply taps and keep-out          pass    3 north and 2 south on each rail
Clock trees, 3 corners, 3 modes   fail    clknet_0_clk, 909 um at 0.20 um with
                                          no doubled rule
Scan shift, final netlist         pass    8 chains of 913 to 914 flip-flops
Four-state check after reset      pass    183,627 checks
================================  ======  ======================================

The electromigration check read the sign-off run's grid currents at the
workload (the full flush), scaled them by 1.25 and gave, for each layer::

    layer      kind     worst  figure                           place
    Metal1     grid     83.3%  0.291 mA/um over 0.44 um         VSS (1487.48, 808.92)
    Via1       via      29.2%  0.0409 mA a cut of 2             VSS at (1492.10, 1126.44)
    Via4       via      29.2%  0.0409 mA a cut of 2             VSS at (1492.10, 1126.44)
    Metal5     grid     55.5%  0.388 mA/um over 6.00 um         VSS strap (209.88, 1859.70)
    TopVia1    via      14.2%  0.0698 mA a cut of 66            VSS at (2392.10, 1862.70)
    TopMetal1  grid     31.1%  1.632 mA/um over 10.00 um        VDD strap (1224.60, 0.00)
    TopVia2    via      11.5%  0.4026 mA a cut of 25            VDD at (1229.60, 50.00)
    TopMetal2  grid      9.4%  0.526 mA/um over 10.00 um        VDD (1231.56, 50.0)

The static IR drop of the same run was 5.7 mV (0.47%) on the worst rail, fed
over its five TopMetal2 taps, against the specification's 1.6% at the peak
workload.

The clock check also measured skew of 0.418, 0.257 and 0.185 ns at the slow,
typical and fast corners, and macro clock leads of 0.63 to 1.06 ns at slow.

4 Open
======

The ``clk`` trunk runs from the pin to a root buffer placed over it, and from
there over 0.9 mm to the first buffer level at default width. A doubled rule on
that net cost 0.30 ns at global routing in the layout flow and was taken out.
The next step is a root buffer near the centre of the south band, so that the
doubled part is short. The utilization over the core less the keep-out is
55.8% against 53%, since the trial outline was kept at RTL freeze. Both stand
in ``signoff/pending``. Metal fill was not inserted, so the density rules were
not checked.
