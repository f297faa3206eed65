=====================================
Trial placement on the trial outline
=====================================

1 Run
=====

The synthesized netlist (40,802 cells with 14 macros) was taken through the
layout flow up to placement with ``make place``: the 2,830 x 1,890 um outline
with the 576 x 576 um fuse keep-out, the bank array and the descriptor macros
at the plan's coordinates, pins by interface, the scan swap of 7,721
flip-flops, the power grid with its ten supply taps, timing-driven global
placement at the slow corner, eight stitched chains, repair and legalization.
Timing is read at the slow corner with the functional constraints, which carry
the 5% derates and the setup uncertainty, on estimated wires and ideal clocks.
``make check-floorplan CHECK_STAGE=6_2_place`` and ``make early`` ran on the
result.

2 Results
=========

The placed figures are listed below.

====================================  ===================================
Figure                                Value
====================================  ===================================
Setup WNS, slow corner                +0.750 ns
Setup TNS                             0.000 ns
Hold, worst of slow and fast          -0.678 ns (macro input hold)
Router estimate                       routes; 199 violations, 2% of the
                                      die over 100% of easy capacity
Cell and macro area                   2,764,527 um2
Utilization over core less keep-out   55.9% (target 53 +- 3)
Scan chains                           8, of 965 and 966 flip-flops
Floorplan check                       0 faults
Early sign-off                        SIGNOFF PARTIAL, 4 passed
====================================  ===================================

The target of -0.42 ns is met with 1.17 ns to spare. The worst paths are the
ingress idle timer from ``cache_wb_valid`` (+0.75 ns), the token update of the
die pick from the CSR rate registers (+0.78 ns) and the bank read into the
capture registers (+0.80 ns):

::

   6.75  6.75 ^ g_bank[7].u_slice.u_sram.u_macro/A_DOUT[18]
   0.21  6.96 ^ rebuffer2343/X (sg13g2_buf_1)
        -0.38  library setup time
         0.74  slack (MET)          first run, before the fix of 3.2

The hold figure is the macros' input hold with ideal clocks, such as
``u_desc_table.port_din[56]`` into ``A_DIN`` at -0.68 ns with 0.95 ns of
library hold. It is cured by the early macro clocks of the tree stage
(hold +0.10 ns after the tree, +0.10 ns after routing).

3 Causes and fixes
==================

3.1 Column gaps
---------------

The first placement filled the 40 um gaps between banks with cells, and the
router's estimate found 902 violations, the tightest at (1008, 1526) um where
the gap between banks 1 and 3 meets spine 1, beside the banks' control pins
at their west ends. The gaps and the channel between the two unit rows were
then closed to cells by placement blockages, so they carry wires only.

3.2 Capture registers away from their pins
------------------------------------------

Global placement left the read capture registers up to 150 um from their
``A_DOUT`` pins, and repair put a buffer of about 0.2 ns into each of the 864
read paths, which have the least margin of the design. The flow now moves
each capture register beside its pin on the spine side after global placement
and takes those buffers out (864 moved, 864 removed).

The figures before and after each fix are listed below.

=======================  =======  ======  =========  ===========
Run                      Commit   WNS ns  Hold ns    Estimate
=======================  =======  ======  =========  ===========
first placement          52122d3  +0.662  -0.686     902
channels closed          3d278f1  +0.741  -0.696     120
capture at the pins      3b60c41  +0.750  -0.678     199
=======================  =======  ======  =========  ===========

4 Checks that fail as they should
=================================

The stage checks and the floorplan check were shown to fail on bad input:

* a constraint on ``cache_wb_vaild`` stopped the floorplan stage
  (``FLOW-FAIL: constraint matches nothing``),
* constraints without port budgets stopped the first placement stage on 420
  unconstrained endpoints,
* a bank turned to R90 made ``check_macros`` fail,
* a NAND2 with its VDD pin taken off the net made ``check_supplies`` fail,
* a copy of the placed DEF with bank 3 turned to R180
  (``build/flow/bad_rotated.def``) made ``scripts/check_floorplan.py`` fail.

5 Not checked
=============

The utilization passes only at placement: the routed layout reads 56.6%,
outside the tolerance, because the tree, the hold buffers and the antenna
diodes come on top. The outline is set at RTL freeze, and at this size it
would need about 7% more core area. The ingress idle timer takes
``cache_wb_valid`` through logic before its register, against the rule of a
register at every pin. IR drop and electromigration of the grid were not
analysed at this stage. The macro timing rests on the kit's Liberty views.
