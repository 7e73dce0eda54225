.. ----------------------------------------------------------------------------
.. y2_s30_release_1_6.rst  Trial, whole run and release checks of 1.6
.. ----------------------------------------------------------------------------

=============================================
Runs y2 to s30: release 1.6
=============================================

Release 1.6 is the RTL of 1.5 with three grants mended (``eco/grant.patch``),
laid out as 1.5 was (``flow/r16``) and signed off at 900 MHz
(``timer_wheel-16``) and at 800 MHz (``timer_wheel-16-800``) on one layout.
Every run used 8 threads.

1. The faults
=============

A bench case at the ports (2,200 timers due at one tick, 40 at the next,
ticks 800 cycles apart, a command offered in every cycle from 6 cycles
before the tick) showed on the RTL of 1.5 the command port held for 1,999
cycles and two cancels lost::

    BENCH ERROR at cycle 18279: command_wait: main case, event of timer 2236 at cycle 13850 although its cancel was taken 796 cycles before the synchronized tick of its E'=00000201
    BENCH ERROR at cycle 18291: command_wait: main case, a command waited 1999 cycles for cmd_ready, limit 96

The expiry stage served the command path only in a cycle in which neither
the walker nor the cascade unit had a timer for it, and the two fill every
cycle while they walk due lists. A full command queue whose first entry can
leave now goes first, never in two cycles running. Every other grant of the
RTL was then read for the same fault. The AXI slave took a write before a
read offered with it, so back-to-back writes held a read out (16 writes
passed it in ``axi_turns``), and it now takes the two in turn.

Scratch stress runs of the command wait (outside the delivered bench: one
link bank, held credits, a lagging wheel and re-arms) lost 6 events on the
RTLs of 1.5 and of the first mend alike. The bank arbiter moved posted
pairs by a 3-bit age that stopped at 7, with ties to the command unit, so a
newer command pair passed an older cascade pair to the same link word, and a
node claimed again to head its slot. A later re-arm of its successor wrote
the bucket head back to that node and cut the nodes ahead out of the list.
Pairs now move in posting order, kept in a queue of the writers of the
waiting pairs, and ``write_order`` loses or repeats events in 4 of its 8
rounds on 1.5 and in none on 1.6. The three tests fail the same way on the
RTL of 1.0 in a scratch run of the 1.6 bench.

2. Trial y2
===========

Trial y2 laid out commit 8a63c69, with the expiry-stage mend alone and the
first 1.6 bench, and ran its sign-off at 900 MHz alone. Every check but the
record passed, with setup +26.5 ps, hold +12.4 ps and 50.8 mW::

    SIGNOFF FAIL timer_wheel-16 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The AXI and arbiter mends followed, and their layout in the working build
ended the ECO round at +31.7 ps setup and +13.6 ps hold in the router's own
timing, against +22.9 ps and +9.6 ps with the first two mends.

3. Whole run s28
================

Run s28 is ``CI= make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit dcea857. It built the 1.0 layout and abstract, then 1.6
(final DEF sha256 bd8a0819..., the same as the working build), took 53.5
minutes and exited 0::

    PASS  frozen       4 of 4 items passed, 236 s
    SIGNOFF PASS timer_wheel-16: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS timer_wheel-16-800: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed: trunk layers (515 nets), clock slew at every tree
pin (45.1 ps worst, SS), the floorplan check with its spare items and its
eight failure cases, placed utilization 57.92%, SLVT 11.7%, the census, the
hand-off read-back with the abstract equal to that of 1.0, the bench with
probes (12 runs) and the reset X check, the 1.6 bench on the RTL of 1.5 (the
seven runs of ``tests/cases/grant/expect.txt`` failing on their lines, six
of them with arbiter probe reports, the others passing), the scan shift
through 8 chains (6 x 1,977, 1,978 and 92), power by group and the path
classes. The lock check is not applicable in a clone that has no lock folder
beside it. Its ``--record`` wrote the rows of both configurations into
``runs/signoff.csv``.

4. Release checks
=================

Runs s29 and s30 are ``signoff run CONFIG --release`` on the build of s28,
for ``signoff/timer_wheel_16.toml`` and ``signoff/timer_wheel_16_800.toml``,
each with its own output folder. Both compared their figures with the rows
that s28 recorded and passed with nothing open::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS timer_wheel-16: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS timer_wheel-16-800: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Run s29 took 24.0 minutes and s30 25.1.

5. Figures
==========

The table gives the figures of y2 and of the whole run beside those of 1.5.

==================================  =============  =============  =============  =============
Figure                              1.5, 900       y2             1.6, 900       1.6, 800
                                    (s25)                         (s28)          (s28)
==================================  =============  =============  =============  =============
Setup, SS                           +33.4 ps       +26.5 ps       +32.7 ps       +117.6 ps
Hold, FF                            +13.3 ps       +12.4 ps       +12.4 ps       +12.4 ps
Worst data transition, SS           91.5 ps        74.4 ps        79.1 ps        79.1 ps
Power, sustained mix                51.36 mW       50.83 mW       50.88 mW       45.39 mW
IR drop, VDD and VSS                1.60, 1.05%    1.41, 1.18%    1.62, 1.07%    1.44, 0.96%
Cell area                           12,906 um2     12,492 um2     12,755 um2     12,755 um2
Placed cells                        92,192         88,637         89,431         89,431
Synthesized cells                   66,056         66,431         67,202         67,202
Placed utilization (own)            58.23%         not run        57.92%         57.92%
Commands, moves per 1,000 cycles    560, 520       560, 520       561, 516       561, 516
==================================  =============  =============  =============  =============

The AXI and arbiter mends add 771 synthesized cells to those of y2. The
command-wait figures of the datasheet (section 3.1) and the plan (section
4.1) come from the RTL and scratch stress runs, not from these layouts.
