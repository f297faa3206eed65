==============================================
Flush write scheduler: integration notes
==============================================

1 Block
=======

The flush write scheduler (``fws_top``) is one hard block in IHP SG13G2 with
14 kit SRAM macros. Its trial outline is 2,830 x 1,890 um, and the final
outline is set at RTL freeze (design specification, section 10.8). A square
of 576 x 576 um at its south-west corner is left empty on every layer for the
chip's fuse bank. The block routes signals on Metal1 to Metal5 and its supply
grid on Metal5, TopMetal1 and TopMetal2, so no top-level wire crosses it. Its
ports, registers and behaviour are given in the interface specification.

2 Hand-off views
================

The views below are built by make from the signed-off database. None of them
is kept in the repository.

=============  =====================================================================
View           Content
=============  =====================================================================
GDS            the block merged with the kit's cells and the 14 macros
LEF abstract   outline, pins with their layers, obstructions on Metal1 to TopMetal2
               over the whole outline except the keep-out, and the supply taps
Liberty        one model per corner (slow_1p08V_125C, typ_1p20V_25C,
               fast_1p32V_m40C), with every port timed against its clock pin
netlist        the routed Verilog netlist with the scan chains stitched
SPEF           the routed parasitics at each RC corner (max, nom, min)
SDC            one per mode (``func``, ``shift``, ``mbist``)
IR and EM      static IR drop and supply electromigration at the peak workload
MBIST          the testbench's MBIST run passing on the routed netlist
=============  =====================================================================

The Liberty and SPEF views pair by corner: slow with max, typical with nom and
fast with min.

3 Pins
======

The pins lie on the sides listed below. The LEF abstract gives each position.

===============================  ============================  =======
Ports                            Side                          Layer
===============================  ============================  =======
``cache_*``                      west, north of the keep-out   Metal3
``chanN_*``                      east, beside each engine      Metal3
APB, ``irq`` and TAP             north, at the east end        Metal2
``clk``                          south, near x = 1,850 um      Metal4
``rst_n``, test and scan ports   south                         Metal2
===============================  ============================  =======

4 Keep-out
==========

The keep-out is the square from the block's south-west corner to
x = y = 576 um. It holds the fuse bank (566 x 566 um, W/5 of the trial width,
at the corner) and a 10 um halo on its north and east sides. The block puts no
cell, wire, pin or supply strap in it, on any layer. The top must keep every
other cell, wire and strap out of it too, so the fuse bank's own wiring
leaves it on its west and south sides, outside the block. If the final
outline changes the width, the square changes with it to W/5 + 10 um.

5 Supply
========

The block has two rails, VDD and VSS. The macros' VDDARRAY! is strapped to
VDD inside the block. Each rail has five taps on TopMetal2 at the positions
below. A tap is a pad of 12 x 28 um from the die edge, with at least ten
TopVia2 cuts under it.

====  =====  ==============
Tap   Edge   x (um)
====  =====  ==============
1     north  about 470
2     north  about 1,415
3     north  about 2,360
4     south  about 1,250
5     south  about 2,200
====  =====  ==============

The top must connect all ten taps. At 1.25 times the estimated peak power,
107 mW, each rail draws 89 mA at 1.2 V, or 17.8 mA a tap if shared evenly. A
tap's cuts carry up to 35 mA within the electromigration limit, and the IR
report gives each tap's current at the peak workload. The top's wires to the
taps carry these currents over the same 15 years at 125 C, so they need the
same derating, 35% of the LEF's DC current density at 1.25 times peak
current.

The chip budget for static IR drop is 2% a rail at 1.25 times peak power.
Because the block is one flat level, that whole budget belongs to it,
measured from its taps, which is 1.6% at the peak workload. The first
routed layout read 0.54% on its worst rail. The drop of the chip's grid and
package up to the taps is outside it, and the top must keep that drop within
its own share of the supply.

6 Clocks and resets
===================

The clocks at the pins are listed below. The three are asynchronous to each
other.

=========  =================  ==============================================
Pin        Frequency          Requirement
=========  =================  ==============================================
``clk``    120 MHz            jitter within 0.25 ns setup and 0.05 ns hold
                              uncertainty, and 25 MHz in scan shift
``pclk``   50 MHz             jitter within 0.60 ns setup uncertainty
``tck``    20 MHz             falling edge at half the period
=========  =================  ==============================================

``tdo`` is launched on the falling edge of ``tck`` and has 1.5 ns from that
edge to the pin. A low phase that starts later than half the period takes
that time one for one. Port budgets count from the mean clock arrival at the
block's port registers, and the Liberty model carries the block's own tree
from the clock pin.

The resets are asynchronous and active low, and the block synchronizes their
release. Each must be held low for the minimum below, with every clock of the
table running. The design specification, section 5.5, derives the lengths.

=============  ============  =====================================
Pin            Minimum low   Clocks that must run
=============  ============  =====================================
``rst_n``      250 ns        ``clk``, ``pclk``, ``tck``
``presetn``    100 ns        ``pclk``, ``clk``
``trst_n``     250 ns        ``tck``, ``clk``
=============  ============  =====================================

After a core reset every die is disabled until firmware loads it through
``DIE_CFG``, and firmware must first confirm with each channel sequencer that
no earlier program or status of that die is pending. In test mode the
resets reach the flip-flops directly.

7 Port timing
=============

The budgets below are the external delays that the block's constraints
assume, counted as in section 6. Every port is registered at the pin.

====================  ======  ========  ===========================
Interface             Clock   External  Left inside the block
====================  ======  ========  ===========================
west, ``cache_*``     clk     3.3 ns    4.78 ns
east, ``chanN_*``     clk     4.2 ns    3.88 ns
APB and ``irq``       pclk    9.0 ns    10.4 ns
``tms``, ``tdi``      tck     22 ns     26.5 ns
``tdo``               tck     22 ns     1.5 ns after the falling edge
scan ports in shift   clk     12 ns     26.8 ns
====================  ======  ========  ===========================

Inputs are assumed to be driven as by a ``sg13g2_buf_4`` at the pin, and
outputs to carry at most 10 fF. Longer top-level wires need repeaters at the
top. ``cache_dirty_valid`` has no ready, and the block takes one notice a
cycle at most.

8 Cache controller
==================

The page protocol holds only with a cache controller that behaves as below.
The design specification, section 11, gives the model that checks it.

* It keeps a copy of every write-back until its commit.
* On a refetch with ``avoid`` it re-sends that copy with the same ``wbn``,
  ``avoid`` and ``avoid_die``.
* On a refetch with ``cancel`` it sends the line again only if the canceled
  ``wbn`` is the newest that it sent.
* It maps an LPA to the commit with the highest ``wbn``, because commits of
  one LPA can return in either order, even from one die.
* It accepts refetches whatever its write-back port is doing, so
  ``cache_refetch_ready`` never depends on ``cache_wb_ready``. Otherwise the
  block stops once every tag waits for a refetch.
* It sends the new descriptor of a re-dirtied line at least two cycles after
  the notice, because a write-back accepted in the cycle of the notice is
  canceled with the old one, and one accepted in the next cycle may be (the
  interface specification, section 3.6).

9 Test
======

The pins ``test_mode`` and ``scan_en`` are 0 in use. Scan is full, with eight
chains of equal length on ``scan_in[7:0]`` and ``scan_out[7:0]``. To shift,
``test_mode`` = 1 and ``scan_en`` = 1, with at most 25 MHz on ``clk``. In test
mode every flip-flop, the ``pclk`` and ``tck`` logic included, runs on
``clk``, so a capture is one pulse on ``clk`` with ``scan_en`` = 0 and
``test_mode`` still 1. In the routed layout the chains hold 913 and 914
flip-flops, so a load takes 914 shifts, 36.6 us at 25 MHz. Each scan output
rests at 0 outside shift. The final lengths come with the netlist.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and IDCODE
0x1F5A5001 as its reset instruction. It has no boundary register, because
that belongs to the chip. It can have its own pins at the chip or sit behind
the chip's TAP in one chain, with 4 bits of instruction and the selected data
register added.

Memory BIST tests all 14 macros. It is started by APB (``MBIST.START``) or by
the TAP (``MBIST_CTRL``) and is accepted only with the core idle. It holds the
write-back port not ready for its 33,547 cycles (0.28 ms at 120 MHz), and it
overwrites every macro, so it must run with no page held. Pass, done and the
fail bit of each macro are read from ``MBIST`` and ``MBIST_FAIL`` or from
``MBIST_STATUS``. By the estimate of the design specification, section 10.4,
a run draws less power than the full flush, so the supply figures of section 5
cover it.
