=====================================================
Flush write scheduler: ports, registers and behaviour
=====================================================

1 Overview
==========

The flush write scheduler (``fws_top``) accepts dirty pages from the cache
controller on its west edge, stages each 4 KB page in one of twelve SRAM banks,
and programs pairs of pages as two-plane units on the NAND dies behind four
channel sequencers on its east edge. This document specifies what is seen at
the ports and in the registers, fully enough to verify the block from. Numbers
that a testbench needs are given once, here.

A *page* is one descriptor beat followed by 512 data beats of 64 bits. A *unit*
is the pair of banks 2u and 2u+1 (u = 0 to 5), programmed as plane 0 and
plane 1 of one die. There are ``NUM_DIES`` = 4 x ``DIES_PER_CHANNEL`` dies
(12 as built), and die d is on channel d mod 4 with local die number d div 4.

2 Ports
=======

2.1 Port list
-------------

The ports of the block are listed below. Every valid/ready port transfers on a
rising edge of its clock where both are high. Every output is driven from a
flip-flop.

=========================  ====  =====  =====  ==============================================
Port                       Dir   Bits   Clock  Use
=========================  ====  =====  =====  ==============================================
``clk``                    in    1      --     core clock, 120 MHz
``rst_n``                  in    1      --     core reset, active low, asynchronous assert
``test_mode``              in    1      --     scan and test clock select, 0 in use
``scan_en``                in    1      clk    scan shift enable, 0 in use
``scan_in``                in    8      clk    scan chain inputs
``scan_out``               out   8      clk    scan chain outputs
``cache_wb_valid``         in    1      clk    write-back beat valid
``cache_wb_ready``         out   1      clk    write-back beat accepted
``cache_wb_desc``          in    1      clk    beat is a descriptor (1) or data (0)
``cache_wb_data``          in    64     clk    descriptor or data word
``cache_dirty_valid``      in    1      clk    re-dirty notice, no ready
``cache_dirty_lpa``        in    32     clk    LPA of the notice
``cache_refetch_valid``    out   1      clk    refetch request valid
``cache_refetch_ready``    in    1      clk    refetch request accepted
``cache_refetch_data``     out   64     clk    refetch record
``cache_commit_valid``     out   1      clk    commit valid
``cache_commit_ready``     in    1      clk    commit accepted
``cache_commit_data``      out   64     clk    commit record
``chanN_cmd_valid``        out   1      clk    program command valid (N = 0 to 3)
``chanN_cmd_ready``        in    1      clk    program command accepted
``chanN_cmd_data``         out   32     clk    program command
``chanN_data_valid``       out   1      clk    program data beat valid
``chanN_data_ready``       in    1      clk    program data beat accepted
``chanN_data_word``        out   16     clk    program data beat
``chanN_sts_valid``        in    1      clk    program status valid
``chanN_sts_ready``        out   1      clk    program status accepted
``chanN_sts_data``         in    16     clk    program status
``pclk``                   in    1      --     APB clock, 50 MHz, asynchronous to clk
``presetn``                in    1      --     APB reset, active low
``paddr``                  in    12     pclk   APB byte address
``psel``                   in    1      pclk   APB select
``penable``                in    1      pclk   APB enable
``pwrite``                 in    1      pclk   APB write
``pwdata``                 in    32     pclk   APB write data
``prdata``                 out   32     pclk   APB read data
``pready``                 out   1      pclk   APB ready
``pslverr``                out   1      pclk   APB error
``irq``                    out   1      pclk   interrupt, active high level
``tck``                    in    1      --     TAP clock, 20 MHz, asynchronous to clk
``trst_n``                 in    1      --     TAP reset, active low
``tms``                    in    1      tck    TAP mode select
``tdi``                    in    1      tck    TAP data in
``tdo``                    out   1      tck    TAP data out, changes on the falling edge
=========================  ====  =====  =====  ==============================================

In the shift mode a single 25 MHz clock enters on ``clk``. ``scan_in``,
``scan_en`` and ``test_mode`` then arrive within 12 ns of its rising edge, and
``scan_out`` must be sampled no earlier than 12 ns before the next one. In the
functional and MBIST modes the test ports have the west edge's budget of
3.3 ns, and ``test_mode`` and ``scan_en`` are held at 0.

2.2 Descriptor beat
-------------------

The descriptor beat carries the fields below on ``cache_wb_data``. Bits 63:54
are stored with the page and otherwise ignored.

=======  ==============  ===========================================================
Bits     Field           Meaning
=======  ==============  ===========================================================
31:0     ``lpa``         logical page address
47:32    ``wbn``         write-back number, chosen by the cache, returned unchanged
52:48    ``avoid_die``   die that this page must not be programmed on
53       ``avoid``       1: ``avoid_die`` is valid (a re-sent page after a fail)
63:54    --              stored, ignored
=======  ==============  ===========================================================

2.3 Commit and refetch records
------------------------------

Both records share the layout below. Bits not listed are 0.

=======  ==============  ===========================================================
Bits     Field           Meaning
=======  ==============  ===========================================================
31:0     ``lpa``         LPA of the page
47:32    ``wbn``         write-back number of the page
52:48    ``die``         commit: the die programmed; refetch: the die to avoid
53       ``avoid``       refetch only: 1 after a program fail or a die retire
54       ``cancel``      refetch only: 1 when a re-dirty notice canceled the page
=======  ==============  ===========================================================

The cache re-sends a refetched page with ``avoid`` and ``avoid_die`` copied
from the record. A refetch with ``cancel`` = 1 has ``avoid`` = 0.

2.4 Channel command and status
------------------------------

A program command on ``chanN_cmd_data`` has the fields below.

=======  ==============  ===========================================================
Bits     Field           Meaning
=======  ==============  ===========================================================
2:0      ``die``         local die number on the channel (0 to DIES_PER_CHANNEL-1)
4:3      ``planes``      plane mask: bit 0 plane 0, bit 1 plane 1 (never 0)
16:5     ``block``       physical block, the same in both planes
24:17    ``page``        page in the block, the same in both planes
28:25    ``id``          command number, counting by one for each command of the channel
31:29    --              0
=======  ==============  ===========================================================

A command's data follows it on ``chanN_data_*``: for each plane in its mask,
plane 0 first, 2,048 beats that carry the page's 512 words in address order,
bits 15:0 of each word first. The data of one command ends before the data of
the next command begins. A command can be presented while the previous
command's data is still being sent, and its data follows without a gap when
``chanN_data_ready`` stays high.

The sequencer returns one status for each command on ``chanN_sts_data``:

=======  ==============  ===========================================================
Bits     Field           Meaning
=======  ==============  ===========================================================
2:0      ``die``         local die number
3        ``fail``        1: the program failed
7:4      ``id``          the command's ``id``
15:8     --              ignored
=======  ==============  ===========================================================

``chanN_sts_ready`` is high whenever the core is out of reset. A status whose
die has no program outstanding, or whose ``id`` differs from that program's, is
dropped and sets ``STRAY_STATUS`` in ``IRQ_STATUS``. Statuses of different dies
can return in any order.

3 Page flow
===========

3.1 Write-back
--------------

A page is one beat with ``cache_wb_desc`` = 1 and then 512 beats with
``cache_wb_desc`` = 0. The block frames pages by count. A beat whose
``cache_wb_desc`` does not match its place in the frame sets ``FRAME_ERROR``
and is taken by its place.

``cache_wb_ready`` is high only when the core is out of reset, ``CTRL.ENABLE``
is 1, no MBIST run is active, and the block holds a free tag and a free bank
for the page whose descriptor is next. Once a descriptor has been accepted,
the page's 512 data beats are accepted at one beat a cycle as offered. In a
steady full flush ``cache_wb_ready`` stays high: the block accepts 64 bits in
every cycle, 960 MB/s at 120 MHz.

3.2 Staging and units
---------------------

A page goes to plane 0 (bank 2u) of a free unit, or to the free plane-1 bank
of the one unit that is open. A unit is *closed* when both its pages are
complete, or when it holds one complete page, no accepted descriptor targets
its other bank, and no beat has been accepted for ``IDLE_TIMEOUT`` cycles. A
unit closed with one page is programmed single-plane. The ingress never
targets the other bank of a closed unit.

A unit that meets its close condition requests the die pick of section 3.3 in
every cycle, and is closed and queued in the cycle in which a pick is taken
for it. The die must not be any ``avoid_die`` named by the unit's pages.
Until then a one-page unit is still open and can take its second page, and
the close condition is checked again. Closable units take picks oldest first,
the oldest being the one that has met its close condition longest (units that
meet it in the same cycle in unit order). A unit that loses a page to a
notice meets its close condition anew, after every unit that met it before
the notice. The pick is offered to the oldest closable unit whose pages leave
it an eligible die, and while no closable unit's pages do, it stays on the
oldest one. A unit whose pages exclude every eligible die lets a younger unit
take a die that they exclude, never one that they allow. A one-page unit
whose other bank the ingress holds (section 3.8) is offered the pick only in
the cycles in which it may close, so in the others a younger unit can take a
die that its page allows. A unit that may close in every cycle therefore
takes one before any unit that met its close condition after it takes a die
that its pages allow, and before more than five other units take such a die.
The pin registers, the close request and the pick take up to four cycles, so
a descriptor accepted up to four cycles after the idle time is reached may
still join the unit, and one accepted later never does when a die is
eligible. A closed unit waits in its channel's queue, in order, until its
transfer starts.

3.3 Die pick
------------

Each die has a signed token count of 20 bits. In every cycle each die's count
rises by ``TOKEN_RATE`` up to ``TOKEN_CAP``. A die is *eligible* when it is
enabled and not retired, its count is 0 or more, its channel queue has room
(two units), and it is not excluded by the closing unit. The pick selects the
first eligible die at or after the die following the last taken pick, in die
order. When a unit takes the pick, the picked die's count falls by its charge
in the same cycle, and the pointer moves to that die. The pointer does not move
in a cycle with no taken pick. After a core reset the pointer is at the last
die, so the first pick is the lowest eligible die. A new ``TOKEN_RATE`` or
``TOKEN_CAP`` takes effect one cycle after it is written, and a count above a
new ``TOKEN_CAP`` falls to it. Die numbers interleave channels, so consecutive
picks spread over channels.

A die's charge is its last measured program time in cycles (from the last data
beat of a command to its status, saturating at 524,287 cycles, which covers
NAND program times up to 4.3 ms), and ``CHARGE_INIT`` until the die has
completed a program since its load.

3.4 Transfer
------------

A channel engine takes the unit at the head of its queue once the die has no
program outstanding. In the cycle that it issues the unit's first bank read,
the page table grants the unit, which binds the pages still valid. A page is
cancelable until that cycle. The engine presents the command in the cycle
after the grant, with the plane mask of the granted pages and the die's open
block and next page, and sends the data. The first data beat of a command is
presented no earlier than the cycle after the command is accepted. A unit
whose pages were all canceled before the grant stays in its queue and is
dropped without a command when it reaches the head. The die's tokens stay
charged. The command ``id`` counts from 0 after a core reset.

Each engine reads one 64-bit word every four cycles, which is its drain rate
of one beat a cycle. Between two units on a channel, with ``chanN_data_ready``
high and the next unit queued with its die free, at most 8 cycles pass
without a beat. In the full flush a unit reaches each channel every 4,104
cycles and the gap is 8 cycles. A bank is free once its last word
has been read.

3.5 Program status
------------------

A pass returns one commit for each page of the unit, plane 0 first. A fail
retires the die's open block, returns one refetch for each page with ``avoid``
= 1 and the die, and sets ``PROGRAM_FAIL``. The die's next command uses the
next block, page 0.

A die's block and page advance when its program's status is accepted. The page
number advances by one for both planes, also after a single-plane program.
When it reaches ``PAGES_PER_BLOCK`` the die moves to the next block at page 0.
A die whose block passes its ``DIE_LIMIT`` is retired: it takes no further
pick, its queued units are dropped and their pages refetched with ``avoid`` =
1 and the die, and ``DIE_RETIRED`` is set.

A tag is held from the descriptor until its commit or refetch is accepted.
Commits and refetches leave in an order that is free between pages.

3.6 Re-dirty notice
-------------------

A notice cancels every page with its LPA that the block holds and has not
granted: a page in the skid buffer, in the ingress descriptor register, being
filled, staged, or closed and queued. The cancel takes effect within 4 cycles
of the notice at the pin. A canceled page is never transferred. Each canceled
page produces one refetch with ``cancel`` = 1, and its tag stays held until
that refetch is accepted. A page canceled while it arrives or fills has all
its 512 beats accepted and not written. A canceled page's bank is free for a
later page of the same unit. Which of the unit's banks the next page takes is
free.

A page whose descriptor is accepted at the pin in the cycle of the notice or
earlier is canceled by it. One accepted in the next cycle may be canceled or
not, and one accepted two or more cycles after the notice is not canceled.

A notice that matches a page already granted, in transfer, programming or
awaiting its commit changes nothing. That page commits or fails as usual with
its own write-back number.

3.7 Outcomes where requests meet
--------------------------------

The outcome of each case below is fixed, or its order is stated as free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Notice against a page arriving (skid buffer, descriptor register)
     - canceled, beats taken and dropped, one refetch with ``cancel``
   * - Notice against the page filling
     - canceled, its remaining beats taken and dropped, one refetch
   * - Notice against a staged or queued page
     - canceled, one refetch; the unit goes on with the other page, or is
       dropped if none is left
   * - Notice near the unit's grant (the cycle of its first bank read)
     - a notice at the pin exactly two cycles before the grant blocks it for
       one cycle, and the page is canceled. One three or more cycles before
       has already canceled the page, and the grant goes on without it. One
       cycle before the grant or later changes nothing
   * - Notice against a page granted, in transfer, programming or awaiting commit
     - no effect; the commit returns as usual
   * - Two write-backs of one LPA
     - both are programmed and committed, each with its own ``wbn``; their
       commits may return in either order
   * - Two write-backs of one LPA in one unit (one two-plane program)
     - both commit, from one die, plane 0 first. Which of them takes plane 0
       is free, so the cache orders them by ``wbn``
   * - A unit whose pages avoid every die still eligible
     - the unit waits and keeps requesting the pick; other units still close
       and program
   * - Commits of one LPA from two dies
     - each commit names its die and ``wbn``; order free
   * - Program fail and a notice on one page
     - if the notice comes first and the page is not granted: canceled, one
       refetch with ``cancel``; otherwise one refetch with ``avoid`` and the die
   * - A refetch answered while the page's die fails again
     - the re-sent page is avoided on the die named in its descriptor only; a
       second fail on another die names that die
   * - Two notices for one LPA in consecutive cycles
     - the page is canceled once, one refetch
   * - APB access to a core register while the core is in reset
     - ``pslverr`` = 1, no effect, ``prdata`` = 0
   * - TAP MBIST instructions while the core is in reset
     - ``MBIST_STATUS.ready`` reads 0 from the fall of ``rst_n`` until the
       core is out of reset. A start is ignored until READY is 1 again
   * - MBIST start while a tag is in use or an engine is busy
     - refused: ``MBIST.REFUSED`` = 1, traffic goes on unchanged
   * - MBIST start while a run is busy, from APB or TAP
     - ignored; the run goes on

3.8 Further rules at the ports
------------------------------

The rules below complete sections 3.1 to 3.7.

* ``CTRL.ENABLE`` = 0 and an MBIST run hold ``cache_wb_ready`` low only before
  a descriptor. The data beats of a page whose descriptor was accepted are
  always accepted as offered.
* While an open unit holds one complete page, its idle time has passed and
  the ingress holds its other bank for the next descriptor, the unit closes
  in every second cycle, and ``cache_wb_ready`` is low before a descriptor in
  the cycles in which it may close. The next descriptor then goes to a new
  unit.
* A unit closed by the idle rule is programmed with the plane mask of its one
  page, which is plane 1 alone when its plane-0 page was canceled.
* The program timer counts from the cycle after the command's last data beat
  is accepted to the cycle its status is accepted. A status accepted before
  the last data beat gives a charge of 0.
* A die is retired when a fail, or a page wrap at ``PAGES_PER_BLOCK``, would
  move it past ``DIE_LIMIT``. ``DIE_CFG`` then keeps the block and page of its
  last program. Its queued units are dropped when they reach the head of the
  channel's queue, and their pages are refetched then. Until then they can be
  canceled by a notice.
* A refetch with ``cancel`` = 1 has ``die`` = 0.
* A unit's commits leave plane 0 first. While ``cache_commit_ready`` is low, a
  die whose program passed does not start its next program until its commits
  have been taken from it. Refetches never wait for the commit port.
* While ``cache_refetch_ready`` is high, a refetch is presented within 19
  cycles of its status at the pins, of the notice that cancels a staged or
  queued page, or of the last beat of a page canceled in the ingress, when no
  other commit or refetch is being formed. Each other refetch whose event
  comes before this one is presented adds up to 8 cycles, whatever the order
  in which they leave, each commit up to 4, and each descriptor accepted
  meanwhile 1.
* ``TAGS_IN_USE`` counts pages from the acceptance of their descriptor at the
  pin to the acceptance of their commit or refetch.
* A status whose ``die`` is ``DIES_PER_CHANNEL`` or more is stray.

4 Registers
===========

4.1 Access
----------

Registers are 32 bits wide at word addresses. An access to an unlisted
address, or to any register while the core is in reset, completes with
``pslverr`` = 1 and no effect. An address whose bits 1:0 are not 0 is
unlisted, and so is every address from 0x100 to 0xFFF outside the per-die
registers of dies 0 to ``NUM_DIES`` - 1.

An access takes 4 to 8 ``pclk`` cycles with ``pready`` low while it crosses to
the core clock. A write acts in the core in one cycle of its access, before
``pready`` rises. ``prdata`` is 0 for every write and every error. A write to
a read-only register or field completes without error and changes nothing.
Reserved bits read 0.

4.2 Register map
----------------

The registers are listed below, with their reset values.

======  ===================  ====  ============  ===========================================
Offset  Name                 Type  Reset         Fields
======  ===================  ====  ============  ===========================================
0x000   ``ID``               RO    0x46575301    block identifier
0x004   ``CTRL``             RW    0x00000001    [0] ENABLE: ingress accepts pages
0x008   ``STATUS``           RO    --            [0] IDLE: no tag in use, no page in
                                                 the ingress, every engine and queue
                                                 empty; [24:16] TAGS_IN_USE
0x00C   ``IRQ_STATUS``       W1C   0             [0] PROGRAM_FAIL, [1] DIE_RETIRED,
                                                 [2] FRAME_ERROR, [3] STRAY_STATUS,
                                                 [4] MBIST_DONE
0x010   ``IRQ_ENABLE``       RW    0             same bits; ``irq`` = OR of enabled bits
0x014   ``IDLE_TIMEOUT``     RW    2048          [15:0] cycles without a beat
0x018   ``TOKEN_RATE``       RW    1             [7:0] tokens added each cycle
0x01C   ``TOKEN_CAP``        RW    16384         [18:0] largest token count
0x020   ``PAGES_PER_BLOCK``  RW    256           [8:0] pages in a block, 1 to 256. A
                                                 write whose bits 8:0 are 0 or more
                                                 than 256 leaves it unchanged
0x024   ``CHARGE_INIT``      RW    4096          [18:0] charge before a program is measured
0x028   ``MBIST``            RW    0             write [0] START; read [0] BUSY, [1] DONE,
                                                 [2] REFUSED, [3] PASS
0x02C   ``MBIST_FAIL``       RO    0             [13:0] fail bit of each macro
0x030   ``COMMITS``          RO    0             commits accepted, wraps
0x034   ``REFETCHES``        RO    0             refetches accepted, wraps
0x038   ``FAILS``            RO    0             program fails, wraps
0x03C   ``CANCELS``          RO    0             pages canceled, wraps
0x100   ``DIE_CFG`` (d)      RW    0             at 0x100 + 16d. Write: [11:0] block,
                                                 [19:12] page, [31] LOAD, [30] DISABLE.
                                                 Read: [11:0] open block, [19:12] next
                                                 page, [28] BUSY, [29] RETIRED,
                                                 [30] ENABLED
0x104   ``DIE_LIMIT`` (d)    RW    4095          [11:0] last block the die may use
0x108   ``DIE_TOKENS`` (d)   RO    --            [19:0] token count, two's complement
0x10C   ``DIE_CHARGE`` (d)   RO    --            [18:0] charge
======  ===================  ====  ============  ===========================================

After a core reset firmware loads each die with an erased block and a start
page by writing ``DIE_CFG`` with LOAD = 1, which also clears RETIRED and sets
the die's token count to 0. Until then the die takes no pick. Firmware must
first confirm with the sequencer that no earlier program or status of that
die is pending, because a status that arrives for a program issued before
the reset is stray. ENABLED is set by LOAD and cleared by DISABLE and by a
core reset. A retirement leaves it unchanged. A ``DIE_CFG`` write with
DISABLE = 1 ignores LOAD, and one with neither bit set has no effect. DISABLE
stops later picks of the die. Units already queued for it are programmed, and
its outstanding program completes as usual. Staged pages wait while no die is
eligible.

A write of 1 clears an ``IRQ_STATUS`` bit, but an event in the same cycle
leaves the bit set. ``MBIST_DONE`` is set in the cycle after DONE rises.
``irq`` follows ``IRQ_STATUS`` AND ``IRQ_ENABLE`` after one ``clk`` cycle and
the two stages of its ``pclk`` synchronizer.

An event sets its ``IRQ_STATUS`` bit and its counter within 142 cycles of the
event at the pins, and ``TAGS_IN_USE`` follows a descriptor, commit or
refetch handshake within 2 cycles. Without other refetches to start, the
latencies are those below, in ``clk`` cycles from the cycle of the event to
the first cycle in which a read sees the register changed.

===========================================  ===========================  ======
Event at the pins                            Register                     Cycles
===========================================  ===========================  ======
descriptor, commit or refetch handshake      ``TAGS_IN_USE``              2
commit or refetch handshake                  ``COMMITS``, ``REFETCHES``   2
beat out of its place in the frame           ``FRAME_ERROR``              3
stray status                                 ``STRAY_STATUS``             3
status that retires its die                  ``DIE_RETIRED``              3
status with ``fail`` = 1                     ``PROGRAM_FAIL``, ``FAILS``  4
notice that cancels a staged or queued page  ``CANCELS``                  5
last beat of a page canceled in the ingress  ``CANCELS``                  4
===========================================  ===========================  ======

``PROGRAM_FAIL``, ``FAILS`` and ``CANCELS`` change when the block starts the
refetch of the event's pages. When the refetches of P other pages (canceled,
dropped or failed) are started first, they change up to 2 + 4P cycles later
than listed, so at 12 dies they change within 142 cycles of the event.

Memory BIST indices are: banks 0 to 11 at bits 0 to 11, descriptor macros 0
and 1 at bits 12 and 13.

5 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001. ``tdo`` changes on the falling edge of ``tck`` and is driven 0 outside
the Shift-IR and Shift-DR states. The instruction and the MBIST_CTRL start
take effect on the falling edge of ``tck`` in Update-IR and Update-DR, so
``tck`` may stop at 0 after an update. The boundary register belongs to the chip,
so SAMPLE/PRELOAD and EXTEST select BYPASS.

The instructions are listed below.

=======  ================  =====  ================================================
Code     Instruction       DR     Use
=======  ================  =====  ================================================
0b0000   EXTEST            1      BYPASS
0b0001   IDCODE            32     0x1F5A5001 (reset instruction)
0b0010   SAMPLE/PRELOAD    1      BYPASS
0b1000   MBIST_CTRL        1      Update-DR with 1 starts a run
0b1001   MBIST_STATUS      19     [0] READY, [1] BUSY, [2] DONE, [3] REFUSED,
                                  [4] PASS, [18:5] MBIST_FAIL
0b1111   BYPASS            1      --
others   BYPASS            1      --
=======  ================  =====  ================================================

READY is 1 when the core is out of reset, and falls when ``rst_n`` falls.
After a core reset it reads 0 at a capture on either of the first two rising
edges of ``tck`` after the core leaves reset, whether or not ``tck`` ran
during the reset. The status is captured in Capture-DR. While READY is 0 or
BUSY is 1, DONE, REFUSED, PASS and the fail bits read 0.

6 Memory BIST
=============

A start from ``MBIST.START`` or ``MBIST_CTRL`` is accepted only when the core
is idle: no tag in use, no page in the ingress, and every engine empty.
Otherwise REFUSED is set at once and nothing else changes. A start that finds
the core idle sets BUSY, holds ``cache_wb_ready`` low and checks again 256
cycles later, because a descriptor can be accepted in the cycle of the start.
If the core is not idle then, REFUSED is set, BUSY falls four cycles later,
and the earlier results read again. Otherwise the start is accepted: it clears
DONE, REFUSED, PASS and the fail bits, and runs
March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on the six unit
pairs of banks and then the two descriptor macros, two macros at a time. When
it ends, BUSY falls, DONE and ``MBIST_DONE`` are set, PASS is 1 if no fail bit
is set, and ``cache_wb_ready`` is released. A run takes about 34,000 cycles.
MBIST overwrites every macro, so it is run only with no page held.

7 Clocks and resets
===================

7.1 Clocks
----------

The three clocks are asynchronous to each other. Every crossing between them
is a two-stage synchronizer or a bus held stable under a synchronized
handshake. With ``test_mode`` = 1 the ``pclk`` and ``tck`` logic is clocked
from ``clk``.

7.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. The minimum lengths below cover every clock,
pipeline and handshake that a reset must clear.

===========  ==================  ===========================================================
Reset        Minimum low time    What it resets
===========  ==================  ===========================================================
``rst_n``    250 ns              all core logic, the register file and the core side of
                                 every crossing; all pages, tags and die state are lost
``presetn``  100 ns              the APB slave and its side of the register crossing
``trst_n``   250 ns              the TAP controller and its side of the MBIST crossing
===========  ==================  ===========================================================

While ``rst_n`` is low and for the synchronizer's two cycles after it rises,
no west or east port accepts a transfer: ``cache_wb_ready``,
``chanN_sts_ready``, ``cache_commit_valid``, ``cache_refetch_valid``,
``chanN_cmd_valid`` and ``chanN_data_valid`` are 0. With ``CTRL.ENABLE`` = 1
and a free tag and bank, as a core reset leaves them, ``cache_wb_ready`` rises
within 3 cycles of the core leaving reset, 5 cycles after ``rst_n`` rises.

A core reset alone leaves the APB and TAP sides running. An APB access in
progress completes with ``pslverr`` = 1, except one that the core had already
performed, which may complete without error up to three ``pclk`` cycles after
``rst_n`` falls. The reset clears what it wrote. Later accesses complete with
``pslverr`` until the core is out of reset. An APB reset alone abandons the
access in progress and leaves the core running. A write whose request has
already passed the core's two-stage synchronizer takes effect, and one that
has not does not, so whether an abandoned write takes effect is free. A TAP
reset alone puts the TAP in Test-Logic-Reset with IDCODE and leaves a started
MBIST run to finish. Programs in flight at a core reset are lost to the block,
and the cache keeps every page without a commit.
