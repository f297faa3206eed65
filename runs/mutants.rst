===============================
Tests for the surviving mutants
===============================

1 Run
=====

The release sign-off's mutant check left seven survivors among the 50
mutants that it drew (27 of 30 over all modules and 16 of 20 in control
logic were caught). Each survivor was traced through the RTL and the
testbench, and the testbench got a check written from the interface
specification that the mutant breaks. The design was not changed.

Each check was shown to fail on a mutated copy of the RTL and to pass on the
real RTL. The copies stand in ``build/mutants-work/<name>/rtl``. Where the
drawn mutant sits in one instance or one die, the copy changes that instance
alone, through a parameter added to the copy, and for a per-die mutant other
dies were tried too. Every copy ran the twelve bench runs of ``design.json``
with the simulator, and the real RTL passed all twelve with the new checks.
The bench still has twelve runs, the most that the sign-off command takes, so
the checks were added to existing runs.

2 Survivors
===========

The survivors, the reason that no run saw them and the check that now sees
them are listed below. The numbers are those of the release run's report.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - No.
     - Mutant
     - Why no run saw it
     - Check that now catches it
   * - 6
     - ``~die_retired[d]`` stuck at 1 in the die arbiter's eligibility of one die, so a retired die stays eligible
     - only dies 2 and 6 were ever retired, and the drawn bit belongs to another die
     - ``+test=fail``, *retire all*: all twelve dies fail in their last good block and retire, and the next unit must stay held for 3,000 cycles with every die enabled. A unit queued to a die after its retire already failed the scoreboard.
   * - 14
     - ``rst_n_in`` stuck at 0 at the test-mode bypass of the core reset synchronizer, so test mode holds the core in reset
     - ``test_mode`` was tied to 0
     - ``+test=reset``, *test mode*: with ``test_mode`` = 1, ``chanN_sts_ready`` is high out of reset, low at once when ``rst_n`` falls and high one edge after it rises. All three resets follow at their minimum length in functional mode.
   * - 17
     - clock inverted at ``A_CLK`` of descriptor macro 0
     - without delays the port registers are stable over the whole cycle, and the capture register still holds the word when it is used
     - no simulation, but the setup check of the timing sign-off (section 4)
   * - 98
     - ``finish`` stuck at 1 in ``result_fail`` of channel 3, local die 1, so the register follows the fail bit of every later status on the channel
     - a result waits in the engine only while commits are held, and no run returned a fail on the same channel meanwhile
     - ``+test=stall``, *commit hold*: commits are held, two units fill the commit path, and then one unit a die is programmed with local die 2, then local die 0, of every channel failing last. The eight failed pages must be refetched with ``avoid`` while commits are held, and every passed page commits after.
   * - 101
     - ``in_ready`` of channel 2's data skid buffer never reset
     - the buffer's input valid comes from the engine's word buffer, empty for several cycles after any reset, so ``in_ready`` is recomputed before it is used. No port can see it.
     - unit test ``fws_skid_buffer_tb`` (``make unit-skid-buffer``): ready and valid stay low through a reset with every input asking for a transfer and in the first cycle after it, and words pass in order under random stalls
   * - 105
     - bank 0's release inverted, so bank 0 is freed in the cycle after its grant
     - a two-plane unit keeps its other bank held, and no run drained a one-page unit in unit 0 while a new unit was needed
     - ``+test=timeout``, *drain*: the first page after reset drains alone in unit 0 while three more arrive, and the third needs a new unit before the first has drained. The channel's data check reads the overwritten words.
   * - 107
     - ``~revoke`` stuck at 1 in the ingress ready for a descriptor
     - a close that takes the reservation back matters only when no other bank can be reserved, and every run had one free
     - ``+test=timeout``, *no bank*: data ports held low on three channels keep five units queued or in transfer, and the sweep of a second descriptor 0 to 6 cycles after the timeout is repeated. Each page must commit, and a descriptor that does not join the unit may be taken only after the unit has started its transfer.

Check 107 is the testbench case that the design specification, section 11.2,
asks for with finding 1. The port check of the two synchronizer cycles after
a core reset is skipped while ``test_mode`` is 1, because the bypass releases
the core at the first edge.

3 Mutated copies
================

The runs of each mutated copy gave the results below. Every other run of
each copy passed, and the real RTL passed every run.

=================  ===========================================  ================  ============================================================
Copy               Change                                       Failing run       First failure
=================  ===========================================  ================  ============================================================
``m06_d0``         die 0 stays eligible when retired            ``test=fail``     untransferred page 67 ... taken after die 0 retired, was
                                                                                  queued to it
``m06_d5``         die 5 likewise                               ``test=fail``     the same, die 5
``m06_d7``         die 7 likewise                               ``test=fail``     the same, die 7
``m06_d11``        die 11 likewise                              ``test=fail``     the same, die 11
``m14``            core bypass input at 0                       ``test=reset``    chan0_sts_ready low out of reset at cycle 86760
``m17``            inverted ``A_CLK`` at descriptor macro 0     none              all twelve runs pass
``m98``            channel 3, local die 1                       ``test=stall``    avoid refetch of page 73 ... without a failed program
``m98_c0l0``       channel 0, local die 0                       ``test=stall``    avoid refetch of page 83 ... without a failed program
``m98_c2l2``       channel 2, local die 2                       ``test=stall``    avoid refetch of page 127 ... without a failed program
``m101_data``      channel 2's data buffer only                 none              all twelve runs pass
``m105``           bank 0's release inverted                    ``test=timeout``  channel 0 command 0 plane 0 word 260 is 0000000000000000
``m107``           ``~revoke`` removed from the ready           ``test=timeout``  timeout no bank: page 42 ... not in state 3 after 20000
                                                                                  cycles
=================  ===========================================  ================  ============================================================

The skid buffer's unit test passed 53 of 53 checks on the real RTL, with and
without the skid entry, and failed 22 of 53 on a copy whose ``in_ready`` is
never reset in any instance::

    fws_skid_buffer              31 passed, 22 failed
    FAIL 16000  reset: in_ready is 1 1 edges into the reset
    FAIL 92000  reset: in_ready is 1 in the first cycle after the release

In the same copy every bench run fails at once, because the same buffer
drives ``chanN_sts_ready``. Only the instance that the sign-off drew is out of
reach of the ports.

4 Inverted macro clock
======================

With the macro clocked on the falling edge, a read launches half a cycle
earlier and the capture register's setup is checked against the next rising
edge. The released synthesized netlist was timed at the slow corner in the
functional mode, with ideal clocks, once as built and once with an inverter
at that macro's ``A_CLK``. The path from the macro to ``u_desc_table.capture[0]``
gave the slacks below.

=============  =========  ==========  ===============
Netlist        Launch     Arrival     Slack
=============  =========  ==========  ===============
as built       0.000 ns   5.519 ns    +2.359 ns
inverted       4.167 ns   9.686 ns    -1.808 ns
=============  =========  ==========  ===============

The timing sign-off's setup check in the functional mode therefore catches
this mutant, and it stays a survivor of the mutant check.

5 Sign-off
==========

The testbench and the unit test were committed, and the function checks were
run once on that commit::

    signoff run signoff/fws.toml --only bench,coverage,mutants -j 6 \
      --out build/signoff/mutants-tests

The run drew the same 50 mutants as the release run and ended as below::

    PASS  bench        17 of 17 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 298 s
            note: survivor 17 (all): rtl/fws_sram_256x48.sv:22: ... inverted at pin A_CLK of u_desc_table.g_macro[0].u_sram.u_macro
            note: survivor 101 (control): rtl/fws_skid_buffer.sv:49: g_chan[2].u_engine.u_data.in_ready is never reset
    SIGNOFF PARTIAL fws (not signed off): 3 passed; not run: lock, design, gatesim, ...

Mutants 6, 14, 98, 105 and 107 were caught by the runs named in section 2.
The figures before and after are listed below.

===================================  ==================  ==================
Figure                               Release run         ``mutants-tests``
===================================  ==================  ==================
Mutants caught, all modules          27 of 30 (90%)      29 of 30 (96.7%)
Mutants caught, control logic        16 of 20 (80%)      19 of 20 (95%)
Survivors                            7                   2 (17, 101)
Line coverage                        99.2%               99.2%
Branch coverage                      98.9%               98.9%
Bench cycles, twelve runs            958,015             1,124,055
Bench time, twelve runs              8.4 s               14.3 s
===================================  ==================  ==================

The fail, stall and timeout runs grew by 26,000, 76,000 and 63,000 cycles,
and the reset run by 400. The bench time is the sum of the runs' own times in
each report. The simulator ran at about 0.6 ms of simulated time a second in
the second run against about 1.0 ms in the first, so the time grew more than
the cycles did. It stays well inside the 40 s that the sign-off command allows
for all runs together.

6 Open
======

Survivors 17 and 101 stay listed. No simulation without delays reads the
inverted clock differently, and timing catches it. The lost reset of one
skid buffer's ready changes no port in any cycle, so only the unit test sees
it, and that test runs with the other unit tests in CI. Both bars of the
mutant check pass, so neither survivor needs a row in ``signoff/pending``.

The mutated copies were run with the project's simulator, and the sign-off
command ran its own build of the same bench. The four runs with new checks
(fail, stall, timeout and reset) also passed on the released synthesized
netlist, and the reset run with its test-mode check on the released final
netlist, all without delays from one start state. The sign-off's gate-level
check, from three random starts and all ones, was not run and comes with the
next full sign-off.
