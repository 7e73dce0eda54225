.. ----------------------------------------------------------------------------
.. y1_s25_release_1_5.rst  Trial, whole runs and release checks of 1.5
.. ----------------------------------------------------------------------------

=============================================
Runs y1 to s27: release 1.5
=============================================

Release 1.5 is the RTL of 1.4 with five repairs (``eco/repair.patch``), laid
out anew by the stages, settings and spare groups of the 1.4 base
(``flow/r15``) and signed off at 900 MHz (``timer_wheel-15``) and at 800 MHz
(``timer_wheel-15-800``) on one layout. Every run used 8 threads.

1. Trial y1
===========

Trial y1 ran the new flow on the files of commit ec9b5f8 with the first four
repairs only (the read around a queued write, the wrap, the AXI handshake,
the parity count) and the bench of 1.4, to try the flow and both
configurations before the bucket-lock repair and the new bench were in.
The layout took 3.2 minutes from synthesis to the final database, with 0
router violations, and every own check of the 1.4 base passed on it. Its
sign-off alone (``signoff run signoff/timer_wheel_15.toml``, 23 minutes)
passed 28 checks and failed only the record, which had no row for the new
configuration::

    SIGNOFF FAIL timer_wheel-15 (not signed off): 28 passed; failed: record

A first try of the 800 MHz configuration's SDC check on y1 was stopped in
its extraction to leave the machine's memory to run s24; its lock and
design checks had passed.

2. Whole run s24
================

Run s24 is ``CI= make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit ea8b339, with all five repairs and the 1.5 bench. It took
52.7 minutes and exited 0::

    SIGNOFF PASS timer_wheel-15: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS timer_wheel-15-800: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed: trunk layers (596 nets), clock slew at every tree
pin (45.1 ps worst, SS), the floorplan check with its spare items and its
eight failure cases, placed utilization 58.23%, SLVT 11.3%, the census, the
hand-off read-back, the bench with probes (12 runs) and the reset X check,
the 1.5 bench on the RTL of 1.4 (the five runs of
``tests/cases/repair/expect.txt`` failing on their lines, the others
passing), the scan shift through 8 chains (7 x 1,977-1,978 + 91), power by
group and the path classes. The lock check is not applicable in a clone
that has no lock folder beside it. Run s24 left the 1.5 layout unchecked
against the pins and outline of 1.0, which the next commit added
(``[frozen]`` tables and the abstract comparison), so run s25 repeats it.

3. Whole run s25
================

Run s25 is the same command on a clean clone of commit 76eafeb, with the
``[frozen]`` tables against the routed layout of 1.0 and the abstract
comparison, and the documents of the review. It built the 1.0 layout and
abstract first, then 1.5, and gave the same final DEF as s24 (sha256
32f6ef58...) and the same figures::

    PASS  frozen       4 of 4 items passed, 262 s
    SIGNOFF PASS timer_wheel-15: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS timer_wheel-15-800: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``make r15-handoff`` compared the abstract with that of 1.0 (``PASS
outline``, ``notch``, ``pins: equal (288 entries)``, ``straps``), and every
own check of s24 passed again. The run took 54.6 minutes and exited 0.
Its ``--record`` wrote the rows of both configurations into
``runs/signoff.csv``.

4. Release checks
=================

Runs s26 and s27 are ``signoff run CONFIG --release`` on the build of s25,
for ``signoff/timer_wheel_15.toml`` and ``signoff/timer_wheel_15_800.toml``,
each with its own output folder. Both compared their figures with the rows
that s25 recorded and passed with nothing open::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS timer_wheel-15: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS timer_wheel-15-800: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Run s26 took 24.3 minutes and s27 24.0.

5. Figures
==========

The table gives the figures of y1, of the whole run and of the 1.4 base
(x2), whose stages and spares 1.5 shares.

==================================  =============  =============  =============  =============
Figure                              1.4 base       y1             1.5, 900       1.5, 800
                                    (x2)                          (s25)          (s25)
==================================  =============  =============  =============  =============
Setup, SS                           +50.6 ps       +42.9 ps       +33.4 ps       +120.0 ps
Hold, FF                            +14.0 ps       +11.7 ps       +13.3 ps       +13.3 ps
Worst data transition, SS           88.2 ps        82.0 ps        91.5 ps        91.5 ps
Power, sustained mix                51.48 mW       50.63 mW       51.36 mW       45.82 mW
IR drop, VDD and VSS                1.68, 1.24%    1.21, 1.05%    1.60, 1.05%    1.42, 0.94%
Cell area                           12,944 um2     12,700 um2     12,906 um2     12,906 um2
Placed cells                        92,573         89,938         92,192         92,192
Synthesized cells                   66,404         65,926         66,056         66,056
Placed utilization (own)            58.31%         57.80%         58.23%         58.23%
Commands, moves per 1,000 cycles    566, 587       566, 584       560, 520       560, 520
==================================  =============  =============  =============  =============

The bench of y1 and x2 runs the old workload mix (85% of the arms on level
0, IDs in a fixed stride), that of 1.5 the sustained mix of the datasheet
(section 7). On that mix the RTL of 1.4 gives 562 commands and 515 moves
per 1,000 cycles in the same bench. The bucket-lock repair costs the old
mix 24 commands per 1,000 cycles (571 to 547 in scratch runs) and the
defined mix about 2.
