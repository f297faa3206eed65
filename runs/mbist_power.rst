===============================================
Power of the memory BIST run against the flush
===============================================

1 Run
=====

The IR drop and electromigration limits are judged at the peak workload, the
full flush, in which the write-back port takes a word every cycle and four
channels drain. The memory BIST run must not draw more. It makes at most two
macro accesses a cycle, the same as the flush, but its clock and register
activity differ, so both were measured on one layout.

Both runs read the layout of release 1.0 (``build/release-1.0``, the layout
of commit 0b58e41 at the final outline, with the RTL frozen at commit
3f802df) with the final netlist's activity. The flush figures come from the full sign-off run of that layout.
The MBIST figures come from ``signoff/fws_mbist_power.toml``, which takes the
activity of the testbench's ``+test=mbist`` run in the window between the
figures ``mbist_start_ns`` and ``mbist_end_ns`` that the run prints (120.2 to
393.0 us, 32,740 cycles, all seven macro groups), in the mbist mode::

    signoff run signoff/fws_mbist_power.toml -D layout=build/release-1.0 \
      -D netlist=build/release-1.0 --only bench,power,ir --out build/signoff-1.0/mbist_power

Supply electromigration was checked on the MBIST currents with the project's
own script (``make check-em CHECKS_IR=build/signoff-1.0/mbist_power/ir``).
``make release`` runs both.

2 Results
=========

The figures of the two runs are listed below, at the typical corner.

==============================  ==========  ==========
Figure                          Flush       MBIST
==============================  ==========  ==========
Total power                     62.8 mW     51.4 mW
Macro power                     9.21 mW     4.65 mW
Clock power                     13.35 mW    13.35 mW
Switching power                 15.4 mW     8.99 mW
Static IR drop, worst rail      0.52%       0.48%
Worst EM, share of the limit    73.2%       51.4%
==============================  ==========  ==========

The MBIST run draws 18% less power than the flush, and half the macro power,
because one macro pair is accessed at a time and the data background is
constant within a March element. Its IR drop is lower, and so is its worst
grid segment, a Metal1 rail at VSS (2,676.5, 967.7 um) beside the engines at
51.4% of the derated limit, against 73.2% for the flush's worst (Metal1 at
VDD, 2,036.5, 1,175.6 um). Both pass. On the trial outline the MBIST run had
read 84.3% against 83.3%, at a rail beside the descriptor table.

3 What was not checked
======================

The figures are averages over each window, from a simulation without cell
delays, so glitch power and peaks within a cycle are left out. The macros'
power comes from their Liberty, which the kit gives for every corner, but
the energy of a BIST access was not compared with a functional one by any
other means. The refused starts and the settle time before a run are outside
the window.
