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

Both runs read the released layout (``build/release``, the layout of commit
fa52d1a with the RTL frozen at commit 3f802df) with the final netlist's
activity. The flush figures come from the full sign-off run of that layout.
The MBIST figures come from ``signoff/fws_mbist_power.toml``, which takes the
activity of the testbench's ``+test=mbist`` run in the window between the
figures ``mbist_start_ns`` and ``mbist_end_ns`` that the run prints (120.2 to
393.0 us, 32,740 cycles, all seven macro groups), in the mbist mode::

    signoff run signoff/fws_mbist_power.toml -D layout=build/release \
      -D netlist=build/release --only bench,power,ir --out build/signoff/mbist_power

Supply electromigration was checked on the MBIST currents with the project's
own script (``make check-em CHECKS_IR=build/signoff/mbist_power/ir``).

2 Results
=========

The figures of the two runs are listed below, at the typical corner.

==============================  ==========  ==========
Figure                          Flush       MBIST
==============================  ==========  ==========
Total power                     63.2 mW     51.2 mW
Macro power                     9.21 mW     4.65 mW
Clock power                     13.26 mW    13.26 mW
Switching power                 15.9 mW     9.05 mW
Static IR drop, worst rail      0.47%       0.41%
Worst EM, share of the limit    83.3%       84.3%
==============================  ==========  ==========

The MBIST run draws 19% less power than the flush, and half the macro power,
because one macro pair is accessed at a time and the data background is
constant within a March element. Its IR drop is lower. Its worst grid
segment, a Metal1 rail at (1487.5, 808.9) um in the descriptor table's row,
reads 84.3% of the derated limit against 83.3% in the flush, because the
BIST controller and the descriptor collars sit in the south band beside it.
Both pass.

3 What was not checked
======================

The figures are averages over each window, from a simulation without cell
delays, so glitch power and peaks within a cycle are left out. The macros'
power comes from their Liberty, which the kit gives for every corner, but
the energy of a BIST access was not compared with a functional one by any
other means. The refused starts and the settle time before a run are outside
the window.
