.. ----------------------------------------------------------------------------
.. s12_s14_release_1_1.rst  Release 1.1 ECO and its sign-off
.. ----------------------------------------------------------------------------

==============================================
Runs s12 to s14: the release 1.1 ECO
==============================================

Release 1.1 bounds the ``late`` field of a waiting timer (interface
datasheet, section 4.1). It is made as an ECO on the final database of
release 1.0, as the *Denebola-TW release 1.1 change plan* describes. Runs
s12 and s13 are the whole ``make signoff`` from a clean clone with the
machine otherwise idle, which builds and signs off 1.0 and then the ECO.
Run s14 is the release check of the ECO configuration, ``signoff run
signoff/timer_wheel_eco.toml --release``, on the build of s13.

Trial ECOs
==========

Four trial ECOs on the 1.0 layout came before the whole runs. The router's
figures below are its own extraction at SS and FF after the ECO.

.. list-table::
   :header-rows: 1

   * - Trial
     - Deferral rule in the patch
     - Patch cells
     - Router setup (ps)
     - Outcome
   * - 1
     - ``late == 255`` of the request in service
     - 141
     - -347.4
     - ``late`` arrives at 1.19 ns, at the end of the expiry stage's
       deepest path, so the head copies miss
   * - 2
     - 23-bit block difference, as a subtraction
     - 226
     - -2,157.2
     - synthesis made a ripple subtractor against loose input delays
   * - 3
     - block comparison per request queue, then a choice
     - 366
     - +25.7 after repair
     - 49.5 um2 of patch, placed utilization 59.1%
   * - 4
     - choice of the head, then one block comparison
     - 276
     - +21.0
     - 35.1 um2, the design of s13

Run s12: the first whole run
============================

Run s12 (commit 2a54041) signed off 1.0 (SIGNOFF PASS, 28 checks) with the
figures of s10. Its ECO sign-off failed three checks and was stopped:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 95 of 101482 loaded nets have no or partial parasitics (unrouted or open?): _004739_, ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 271 pins over; worst eco_late_wl_seen1[3]$_DFF_P_/SI 0.2627 ns (at most 0.1), ...
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000948 ns (at least 0), eco_late_wl_seen2[14]$_DFF_P_/QN to u_arbiter.back_id0[1][5]$_DFFE_PP_/SI

The scan swap of the new registers had left them with the ECO's prefix and
with unescaped brackets in their names, which the extraction could not match
to the netlist's nets. The new chain links ran from the old links' hold
cells to the new flops with no repair, since the router read no violation:
it read hold at +9.4 ps where the sign-off read -0.9 ps. The ECO stage now
names the registers as the RTL does, with escaped brackets, and always runs
its repair with the 1.0 route's margins (5 ps setup, 15 ps hold).

Run s13: release 1.1
====================

Run s13 (commit 664e40e) ended in SIGNOFF PASS for both configurations:

.. code-block:: text

   SIGNOFF PASS timer_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS timer_wheel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO stage's own lines:

.. code-block:: text

   late_eco: 276 cells in the patch
   late_eco: new cells placed, no cell of 1.0 moved
   late_eco: 33 new flops stitched into 7 chains
   late_eco: 461 nets routed anew, 185 of them from the start layout
   late_eco: routed, worst setup 21.0 ps, hold 9.4 ps
   late_eco: 362 slew and load limits violated before repair
   late_eco: 320 cells added, 505 nets routed anew, 229 of them from 1.0
   late_eco: worst setup 16.1 ps, hold 10.1 ps, 0 routing violations

The sign-off counts 586 nets rerouted against the 505 whose wires the ECO
stage removed; the other 81 were not traced one by one, and are taken to be
nets whose wires the detailed router moved while it routed the new ones. The table compares the two layouts, from the sign-off of s13 and the
own checks of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 ECO
   * - Cells added, removed, resized, moved
     - --
     - 320, 0, 0, 0 (goal at most 414)
   * - Nets rerouted
     - --
     - 586 (goal at most 700)
   * - Worst setup slack, sign-off (ps)
     - +68.7
     - +37.7
   * - Worst hold slack, sign-off (ps)
     - +10.0
     - +9.0
   * - Placed cells
     - 100,433
     - 100,753
   * - Cell area (um2)
     - 13,250
     - 13,291
   * - Placed utilization of the L (own check, at most 59%)
     - 58.95%
     - 59.03% (fails)
   * - Power, sustained mix (mW)
     - 49.9
     - 49.9
   * - IR drop, VDD
     - 1.03%
     - 1.03%
   * - Clock slew, worst tree pin at SS (own check)
     - 45.3 ps
     - 45.3 ps
   * - Scan chains (clk chains, axi chain)
     - 1,958 to 1,959, 91
     - 1,963, 91
   * - Bench goals (cmd, moves, slot, first event)
     - 566, 587, 519, 9
     - 566, 587, 519, 9
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The census of the ECO's layout counts its 320 cells as their own kind, on
top of the 1.0 census:

.. code-block:: text

   release 1.1 ECO                          320
   unclassified                               0
   PASS cell_census 239,791 instances of known kinds, 100,753 placed cells

The ECO's hand-off read back as 1.0's did, and its abstract equals that of
1.0:

.. code-block:: text

   PASS outline: equal (3 entries)
   PASS notch: equal (40 entries)
   PASS pins: equal (288 entries)
   PASS straps: equal (2 entries)

The own checks passed on the ECO's layout but one, the placed utilization
of the final floorplan check:

.. code-block:: text

   FAIL placed_util  59.0% placed, at most 59% with repair
   PASS scan_chains  lengths 1963 1963 1963 1963 1963 1963 1963 91;
   utilization 59.03% of the L core 48092.1 um2: cells 13291.1, taps 146.9, macros 14952.4 um2

The sign-off's mutants on the patched RTL left the survivors of 1.0 (5, 9,
27, 91, 100 and 106) and none in the changed expiry stage; its gate-level
runs passed on the ECO's netlist (24 of 24).

Bench on the RTL of 1.0
=======================

The patched bench was run once on the RTL of 1.0 with the sign-off's bench
check, and ``make test-eco-bench`` repeats it in CI with the probe build:

.. code-block:: text

   FAIL  bench  14 of 16 items passed
   BENCH ERROR at cycle 29787: edges: queue 8 probe timer 3213, staged at now 00100800 with its list of age 2: late reads 100, expected 255
   BENCH ERROR at cycle 100051: review2: timer 3205 of queue 5, due 00040138 and 4196 or more ticks late at staging: late reads 100, expected 255
   review2: 2039 events of queue 5 staged 256 or more ticks late, 15 of them 4,096 to 4,350 ticks late, 15 not reading 255

On 1.1 the same runs read ``0 not reading 255``, and the probes at the
rule's edge read 100 where exact (queues 7, 9) and 97 for the timer that
keeps ``E'`` across a block (queue 10).

Run s14: release check
======================

The release check on the build of s13 ended in SIGNOFF PASS with the
release bars and nothing open, its record check comparing the ECO's figures
with those that s13 wrote to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS timer_wheel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty for both configurations.
