.. ----------------------------------------------------------------------------
.. s17_s18_area_recovery.rst  Release 1.1 under the placed-utilization limit
.. ----------------------------------------------------------------------------

================================================================
Runs b11, b12, s17 and s18: area recovery in the release 1.1 ECO
================================================================

Runs s13 and s15 signed off release 1.1, but one own check failed on the
ECO's layout: the placed utilization of the L core was 59.03% against the
flow's limit of 59%. The layout of 1.0 stood at 58.95%, 24.7 um2 under the
limit, and the patch's 276 cells with 44 cells of repair took 40.8 um2.

Diagnosis
=========

The patch cannot shrink by 16 um2 with the same rule: its 33 scan flops
alone take 12.0 um2, and the 23-bit block comparison and the age update
take most of the rest (change plan, section 3). The layout of 1.0, however,
has buffers with setup slack to spare. Timed as the ECO times it, 137
buffers of sixteen drives and 186 of twelve have over 150 ps of setup slack
at their outputs, and sized down to two to five drives each frees about
0.2 um2.

Fix
===

After its repair, the ECO sizes down buffers and inverters of 1.0 off the
clock tree in their places, the largest saving first, until the cells fit
under the limit with 2 um2 to spare. A smaller size stays only where the
cell's output keeps 50 ps of setup slack, the slew at its loads stays within
85 ps, no slew or load limit is newly broken and the worst hold slack does
not fall; otherwise the next size up is tried, and the cell keeps its own if
none serves. The nets on a resized cell are routed anew. The sign-off
configuration gains the goal ``cells_resized`` (at most 135) and a nets goal
from the new estimate (at most 975).

Trials b11 and b12
==================

Both trials ran the ECO stage and the own checks on the 1.0 layout of s15
and the sign-off's ``frozen`` and timing checks on the result. Trial b11
sized down 82 buffers for 18.1 um2 and passed every own check, but the
sign-off failed two checks:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 251 s
           fail placement: 36 changes: load_slew34294 (was 47.034 51.84 R180, is 47.952 51.84 R180), ...
   FAIL  electrical   11 of 13 items passed, 499 s
           fail slew/func/SS: 8 pins over; worst rebuffer16148/A 0.1008 ns (at most 0.1), ...

A mirrored cell (``R180``, ``MY``) keeps its origin when its master changes,
so its lower-left corner, its place in the DEF, moved by the difference in
width; the ECO's own check compared places taken after the swap and missed
it. The ECO now sets each resized cell back on its lower-left corner and
compares with the place of 1.0. The slews over 100 ps came from downsized
buffers whose loads the ECO's timing read just under 100 ps; the ECO now
keeps their load slews within 85 ps. Trial b12 sized down 85 buffers for
18.2 um2 and passed ``frozen`` (5 of 5), ``electrical`` (13 of 13) and
``slack`` (36 of 36), with worst setup +36.7 ps and hold +10.0 ps.

Run s17: whole sign-off
=======================

Run s17 is the whole ``make signoff SIGNOFF_ARGS=--record`` on commit
6a0dd05 from a clean clone. Release 1.0 rebuilt with the figures of s10,
and the ECO gave those of trial b12. Both configurations passed:

.. code-block:: text

   SIGNOFF PASS timer_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS timer_wheel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with status 0, so every own check passed on both
layouts; on the ECO's:

.. code-block:: text

   late_eco: 85 cells of 1.0 sized down, 18.2 um2 recovered, 28372.2 um2 of cells against a limit of 28374.4
   PASS placed_util  59.0% placed, at most 59% with repair
   PASS cell_census 239,905 instances of known kinds, 100,753 placed cells
   PASS scan_chains  lengths 1963 1963 1963 1963 1963 1963 1963 91;
   PASS vt_share     SLVT 2.6% of 100752 cells, at most 35%
   PASS SS func 16108 clock pins, worst 45.3 ps at clkbuf_5_8__f_clk_tree34709/A, limit 50 ps
   PASS trunk_layers 308 trunk nets, 0 without wires, 0 wires off M6 M7 away from pins
   PASS pins: equal (288 entries)

The sign-off's mutants on the patched RTL caught 27 of 30 over all modules
and 17 of 20 over control logic, as in s15, its gate-level runs passed (24
of 24), and the ECO's goals passed (8 of 8): cells added 320 (at most 414),
cells resized 85 (at most 135) and nets rerouted 760 (at most 975).
Before (s15) and after (s17) the area recovery, from the sign-off's figures
and the flow's utilization script:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (s17)
     - 1.1, s15
     - 1.1, s17
   * - Cells added
     - --
     - 320
     - 320
   * - Cells of 1.0 sized down
     - --
     - 0
     - 85
   * - Nets rerouted
     - --
     - 586
     - 760
   * - Worst setup, sign-off
     - +68.7 ps
     - +37.7 ps
     - +36.7 ps
   * - Worst hold, sign-off
     - +10.0 ps
     - +9.0 ps
     - +10.0 ps
   * - Cell area
     - 13,250.3 um2
     - 13,291.1 um2
     - 13,273.0 um2
   * - Placed utilization of the L (at most 59%)
     - 58.95%
     - 59.03%
     - 58.996%
   * - Power, sustained mix
     - 49.9 mW
     - 49.9 mW
     - 49.9 mW
   * - Static IR drop, VDD
     - 1.03%
     - 1.03%
     - 1.03%

``make eco-timing-summary RUN=s17`` regenerated the ECO's timing summary:
the router reads worst setup +15.4 ps and hold +10.4 ps, with 0 failing
endpoints. CI (``make ci``) passed on a clean clone of 6a0dd05 in 18
minutes, beside run s17.

Run s18: release check
======================

Run s18 is the release check of the ECO configuration, ``signoff run
signoff/timer_wheel_eco.toml --release``, on the build of s17. It gave the
figures of s17, its record check compared 27 of them with those that s17
wrote to ``runs/signoff.csv``, and nothing stood open:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS timer_wheel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its mutants left the six survivors of 1.0 (5, 9 and 27 over all modules,
91, 100 and 106 over control logic), none in the expiry stage.
