======================================
Synthesis sizing of DIES_PER_CHANNEL
======================================

1 Run
=====

``DIES_PER_CHANNEL`` sets the number of dies on each channel and scales the
die arbiter, the allocator, the program timers and the per-die registers. It
is fixed at the first synthesis to the value whose placed instance count
comes nearest 31,000. The block was synthesized at 3, 4, 5 and 6 from one
copy of the RTL (commit 17efbf6 with the working edits of that hour), with
only the package value changed, at the slow corner (1.08 V, 125 C) against
the functional-mode constraints, with ``make synth`` settings (registers
kept, same polarity, 8 threads).

2 Synthesized cells
===================

The counts of each netlist are listed below. Logic cells are all cells but
buffers and ties, as the size check counts them, so flip-flops, clock gates
and the 14 macros are among them.

==  =======  =======  =============  ==========  ===========  =======  ====
D   Cells    Logic    Combinational  Flip-flops  Clock gates  Buffers  Ties
==  =======  =======  =============  ==========  ===========  =======  ====
3   34,197   32,228   24,912         7,266       36           1,967    2
4   37,820   35,687   27,903         7,726       44           2,131    2
5   41,206   38,738   30,486         8,186       52           2,466    2
6   44,769   42,275   33,555         8,646       60           2,492    2
==  =======  =======  =============  ==========  ===========  =======  ====

Each die adds about 900 cells, against the 550 of the plan.

The standard-cell area of each netlist, without the macros (1,942,929 um2
for all 14), is listed below. The scan column swaps every flip-flop for its
scan twin of the same drive (49.0 to 63.5 um2 for the common one) and adds
nothing else.

==  ============  ============
D   Cells (um2)   With scan
==  ============  ============
3   601,579       707,075
4   652,305       764,500
5   704,304       823,220
6   754,145       879,738
==  ============  ============

The package value of 3 with the RTL of the following hour gives 614,649 um2,
and 720,879 um2 with scan.

3 Placed estimate
=================

The layout adds instances that synthesis leaves out. Each term below was
counted on the netlist where it can be, and assumed where it cannot:

* Ties: the layout gives every tied input pin a tie cell of its own, where
  synthesis shares two. The netlists have 1,831 tied pins, of which 1,728 are
  the byte masks of the macros and 14 their delay selects.
* Fan-out repair: buffers that bring every data net to the Liberty limit of
  8 pins, (f - 8) / 7 rounded up for a net of f pins. The core reset is most
  of it.
* Scan enable: a tree of fan-out 8 to every flip-flop and clock gate. The
  scan flip-flops replace plain ones and add no instances, and every
  flip-flop has a reset pin in use, so scan adds no tie.
* Clock tree: fan-out 8 at every level to every clock pin, two on each macro.
* Timing repair: 5% of the logic cells (assumed).

The terms and the estimate for each value are listed below.

==  =======  =====  =======  ===========  ==========  ======  =========
D   Cells    Ties   Fan-out  Scan enable  Clock tree  Repair  Estimate
==  =======  =====  =======  ===========  ==========  ======  =========
3   34,197   1,829  1,304    1,042        1,050       1,611   41,035
4   37,820   1,829  1,372    1,109        1,116       1,784   45,032
5   41,206   1,829  1,438    1,176        1,185       1,937   48,773
6   44,769   1,829  1,520    1,243        1,251       2,114   52,728
==  =======  =====  =======  ===========  ==========  ======  =========

4 Choice
========

Every value lies above 31,000, so the nearest is the smallest:
``DIES_PER_CHANNEL`` = 3, with an estimate of about 41,000 placed instances,
a third above the plan. The excess does not come from the dies. The units'
own cells at D = 4 are listed below against the plan, from a synthesis that
kept the hierarchy.

==========================  =======  ======
Unit                        Cells    Plan
==========================  =======  ======
``fws_chan_engine`` (x4)    8,626    6,000
``fws_die_arbiter``         6,361    3,000
``fws_skid_buffer`` (all)   3,402    none
``fws_csr``, APB slave      3,416    3,000
``fws_page_table``          3,071    2,500
``fws_status``              2,882    2,500
``fws_die_alloc``           2,645    2,500
``fws_desc_table``          2,442    1,500
bank slices and collars     4,232    5,400
ingress, xbar, MBIST, TAP   2,438    3,700
==========================  =======  ======

The size bar holds at every value: synthesized logic cells must stay under
1.5 x 41,334 = 62,001, and D = 6 gives 42,275 (68%).

5 Check against the first layout
================================

The first routed layout was built from a netlist of four dies a channel
with 37,980 cells, of a slightly later RTL than the sizing copy. Its final
netlist holds the instances listed below, fill and decap cells left out.

===========  ==========  ========
Class        Synthesis   Routed
===========  ==========  ========
Buffers      2,275       8,229
Ties         2           1,744
Flip-flops   7,721       7,721
Other        27,982      30,349
All          37,980      48,043
===========  ==========  ========

The estimate of section 3 gives about 45,200 for that netlist, so it runs 6%
low, mostly in the buffers that timing and hold repair add. Scaled by the
measured growth of 1.265, three dies a channel come to about 43,300 placed
instances, and the choice stands. The package now holds
``DIES_PER_CHANNEL`` = 3.

A later layout at three dies a channel, from a netlist of 35,599 cells of the
finished RTL, holds 46,522 instances without fill and decap (7,307
flip-flops, 1,743 ties, 14 macros). Its growth of 1.307 is larger again,
since the flow now holds 4x buffers at every port and repairs slew on the
global routes. The block is therefore about half again the planned 31,000
instances, at the smallest value that the architects accept.

6 Open points
=============

The repair share is an assumption, and the tie term assumes the layout ties
each pin alone, as the routed layout does. If the layout ties the 128 mask
pins of a macro to one cell, the estimates fall by about 1,700. The RTL was
still being written, and the count at D = 4 moved between 37,820 and 40,802
within the hour, so the figures are good to some 5%. The choice holds over
that range.
