=====================================
Flush write scheduler: design review
=====================================

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan.

1 Findings
==========

Each finding below came with a failing case worked through the plan. The
plan was fixed before the RTL was written, and the specification states each
rule as built. Severity says what the fault would have cost. The results come
from the sign-off run of the routed layout (run route_ports in the table of
runs in runs/), whose bench check ran all twelve testbench runs and passed, the
unit tests at 3 to 6 dies a channel, and ``make model``. A model passes when it
holds with the fix and, where the fault was seeded into it, finds the fault
(design specification, section 11).

.. list-table::
   :header-rows: 1
   :widths: 5 32 12 29 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A notice is compared while its unit is staged, the unit is granted in
       the next cycle, and the clear frees the bank for the next page while the
       engine reads it. The die programs a mix of two pages, and one page gets
       both a commit and a refetch.
     - breaks function
     - A registered match blocks the grant of its unit in that cycle, and a
       clear never acts on a granted page.
     - ``+test=grant`` (a notice at each cycle around a grant),
       model/page_table_pipeline.m
     - passed
   * - R2
     - With all banks full, a descriptor waits in the west skid buffer. A
       notice for it is compared only with the staged pages, and the stale page
       is later programmed with no refetch.
     - breaks function
     - The compare covers both skid entries, the ingress descriptor register,
       the filling page and the staged pages. A page canceled in the ingress
       has its beats accepted and dropped.
     - ``+test=cancel`` (every bank full with the next descriptor waiting, and
       a notice in each ingress state), model/page_protocol.m
     - passed
   * - R3
     - The cache writes back three pages and stops. The third waits for a
       partner bank for ever and never commits.
     - liveness
     - After ``IDLE_TIMEOUT`` cycles without a beat, a one-page unit is
       programmed single-plane.
     - ``+test=timeout`` (an odd page count), model/page_protocol.m
     - passed
   * - R4
     - The pointer follows every pick, but only one pick in 1,026 cycles is
       taken. Since 1,026 mod 16 = 2, units land on even dies only, on two
       channels, and ingress falls to about 480 MB/s.
     - misses 960 MB/s
     - The pointer moves only on a taken pick.
     - tests/unit/fws_die_arbiter_tb.sv, ``+test=workload`` (unit counts of
       the four channels within one)
     - passed
   * - R5
     - A channel has 8 spare cycles a unit, and a unit boundary cost 7 to 10.
       A two-word engine buffer turned a one-cycle stall into four. The
       figure passed only if ready never fell, and a 1 ps rounding of the
       bench clock or a 16-unit window hid a shortfall.
     - misses 960 MB/s
     - Tag and bank are reserved a page ahead and the table write is off the
       beat path. The next unit is read in the slot after the last read of the
       current one, from a four-word buffer. The bench clock is exactly
       8,333 ps, over a window of at least 32 units.
     - ``+test=workload`` (fails on a ready-low cycle or a gap over 8),
       ``+test=stall`` (random stalls on every port)
     - passed, 960.04 MB/s
   * - R6
     - Two write-backs of one LPA program on dies of unequal program time,
       and the newer commit returns first. The cache cannot tell them apart.
     - breaks function
     - The descriptor carries a write-back number, returned in the commit and
       refetch records.
     - ``+test=rewrite`` (write-backs of one LPA on a slow and a fast die, and
       in one unit), model/page_protocol.m
     - passed
   * - R7
     - A unit is bound to a block while an earlier unit in that block is
       programming. The earlier one fails and retires the block, and the later
       one is programmed into it, or waits for ever if it was the last good
       block. A re-sent page can land on the failed die again.
     - breaks function
     - Block and page are bound at command issue, after the previous status.
       A die with no good block left is retired and its queued pages are
       refetched. The refetch names the failed die, and the pick excludes it.
     - ``+test=fail`` (a fail with the die's next unit queued, a fail in its
       last good block), model/page_protocol.m
     - passed
   * - R8
     - A TAP start during a flush drops a beat, overwrites staged pages and
       table entries and sends BIST data to the NAND. All 14 macros at once
       draw 118 mW, above the whole grid budget, in a mode that sign-off does
       not measure.
     - breaks function, IR and EM
     - A start is accepted only with the core idle, checked twice, and is
       otherwise refused. Macros are tested two at a time.
     - ``+test=mbist`` (starts refused while pages are held, then a full run),
       tests/unit/fws_mbist_tb.sv, and the run record on the BIST run's power
       (51.2 mW and 0.41% IR drop against 63.2 mW and 0.47% for the flush)
     - passed
   * - R9
     - Notices have no ready. With ``cache_refetch_ready`` low for 9,000
       cycles under notices, any fixed refetch queue overflows, and a refetch
       is lost or a stale page is sent.
     - breaks function
     - A canceled page keeps its tag until its refetch is accepted, so the 256
       tags bound the refetches and a full table stops the ingress.
     - ``+test=stall`` (``cache_refetch_ready`` low for 10,000 cycles under
       notices), model/page_protocol.m (deadlock)
     - passed
   * - R10
     - Hold fails at every macro input from a register at the pins, not only
       at DIN, which takes 1,200 to 2,400 delay cells in the spines.
     - blocks sign-off
     - Each macro's clock leads its slice's registers, by 0.9 ns as built
       because 0.7 ns still left 185 hold buffers. DIN is still met only with
       some wire delay (specification, section 3.3).
     - hold at slow and fast after the clock tree, with each macro's clock
       lead measured by the project's clock check on the layout of release
       1.0 (0.81 to 1.12 ns at slow, 0.35 to 0.48 ns at fast); hold buffers
       remain at macro inputs
     - passed, hold +0.079 ns
   * - R11
     - A size bar of 62,000 with the check's factor of 1.5 let 93,000 cells
       pass, and unlocked corners let a project file replace the slow corner.
     - locked bar too loose
     - The bar is 41,334, a ceiling of 62,000, twice the estimate. The three
       kit corners are locked with their roles and RC.
     - ``signoff validate`` on the limits, the size check at the first
       synthesis (run record *Synthesis sizing of DIES_PER_CHANNEL*)
     - passed

2 Second review
===============

A second review worked six further cases through the plan and the
requirements by reading them, and each was found to hold for the plan. The
fixes below are stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 12 29 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - An engine takes the grant of its next unit early in the 4,096 cycles
       of the current drain. A notice on that unit a little later finds the
       page granted and changes nothing, and the stale page is sent thousands
       of cycles later.
     - breaks function
     - The engine only preselects during the drain. The grant is made at the
       unit's first read, and its pages stay cancelable until then.
     - ``+test=grant`` (a notice while the unit waits behind a drain on its
       channel), ``+test=cancel`` (a unit queued behind one in transfer),
       model/page_table_pipeline.m
     - passed
   * - C2
     - A unit's die is reserved while the previous page fills, before the
       descriptor that names a failed die has arrived. A re-sent page then
       joins a unit bound for the die that failed it.
     - breaks function
     - The die is picked when the unit closes, excluding every die named by
       its pages.
     - ``+test=fail`` (reissued pages avoid the failed die), model/page_protocol.m
     - passed
   * - C3
     - A page fills bank 0 while bank 1 of the same unit is reserved, and the
       next page stops after 100 beats for 2,048 cycles. The unit is sent
       single-plane, the rest of that page goes into a released bank, and it
       never commits or frees its tag.
     - breaks function
     - A one-page unit closes only with no accepted descriptor on its other
       bank. Closing withdraws that bank's reservation in the same cycle.
     - ``+test=timeout`` (a second page just before and just after the
       timeout), model/page_table_pipeline.m
     - passed
   * - C4
     - In scan capture every flip-flop is on ``clk``, and a held crossing bit
       goes from a core flip-flop to an APB flip-flop on one edge. That path
       was untimed in every mode, so skew between the trees could fail good
       dies on the tester.
     - breaks production test
     - In ``shift`` only ``test_mode`` is held by case analysis, and
       ``scan_en`` is free, so capture is timed on the 25 MHz clock.
     - setup and hold of ``shift`` at slow and fast in the sign-off timing run
       (run record *First full pass to a routed block*)
     - passed
   * - C5
     - ``rst_n`` alone returns every die's block and page to reset values
       while committed data sits in them. A new page is programmed over it,
       and an old program's status can pass a new one.
     - breaks function
     - Every die is disabled after a core reset until firmware loads an erased
       block and a start page. A status with no matching program is stray.
     - ``+test=reset`` (``rst_n`` alone in mid-traffic, no command before the
       dies are loaded again)
     - passed
   * - C6
     - Page numbers kept per plane drift apart after a single-plane program,
       and the next two-plane program names two pages.
     - breaks function
     - One next-page number per die serves both planes, and every program
       advances it.
     - ``+test=timeout`` (one page number for both planes and the block
       advance), ``+test=fail`` (block and page after a fail),
       model/page_protocol.m
     - passed

3 Review of the tape-out base
=============================

The plan for release 1.4 (specification, section 13) was reviewed before
its scripts were written, and five faults were found in it. Each is listed
below with the fix that the specification now states.

.. list-table::
   :header-rows: 1
   :widths: 5 32 12 29 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - A base that came out with new identifiers would fail the locked
       testbench, which reads ``ID`` and ``IDCODE`` in every run, on the RTL
       and on the final netlist.
     - breaks sign-off
     - Release 1.4 keeps 0x46575301 and 0x1F5A5001. A later metal revision
       changes the bench's expected values in that change's own patch, and
       the project's revision bench reads the changed values on the changed
       copy.
     - ``bench`` and ``gatesim`` of the sign-off, ``make revision-test``
     - passed
   * - T2
     - A spare flip-flop whose clock pin is tied is an unclocked register.
     - breaks sign-off
     - Spare flip-flops sit on ungated leaf nets of ``clk``, and their load
       counts in the clock power.
     - ``constrained`` of the sign-off, the clock walk of the spare check
     - passed
   * - T3
     - A reach of 150 um needs about 119 groups, 3.3% of the cell area,
       above the 3% that spares may take.
     - misses a target
     - The reach is 200 um. The groups' places come from a cover of the
       logic, the pins and the free rows near them, and a second spare
       stage after the tree covers what the tree and repair add (section
       13.3).
     - ``check_spares`` (coverage and area) on the final layout
     - failed on the first 1.4 layout (37 cells beyond 200 um); passed on
       the second (105 groups, 2.87%); failed on the layout of commit
       ec1a0e0 (one buffer of global routing at 205.1 um), which the route
       stage now moves toward its group; passed on the current one (106
       groups, 2.92%, worst reach 192.8 um)
   * - T4
     - An edit of the netlist does not show that the metal and via layers
       alone can change the revision.
     - check cannot fail
     - The change is made on a copy of the routed, filled layout by moving
       wires and vias, and that copy is judged by the frozen check on the
       base layers and by LVS.
     - ``make revision-test``
     - passed on the first, second and current 1.4 layouts and on that of
       commit ec1a0e0; on the later ones after the fill near the new ties
       was taken out
   * - T5
     - The clock power and the released identifiers were to be judged by
       project scripts, though the sign-off measures both.
     - check duplicated
     - The ``clock_power_mw`` goal of ``signoff/fws_1_4.toml`` and the
       sign-off's gate-level runs of the bench judge them.
     - ``goals`` and ``gatesim`` of the sign-off
     - judged: the identifiers passed, the clock power goal missed
