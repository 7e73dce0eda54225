.. ----------------------------------------------------------------------------
.. s07_s08_signoff.rst  Whole sign-off with the mutant draw caught
.. ----------------------------------------------------------------------------

=================================================
Runs s07 and s08: sign-off with the draw caught
=================================================

Both runs are the whole ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of the repository, on the frozen RTL (cae009d), with the machine
otherwise idle. They differ from run s06 only in the bench, the datasheet's
rates section and the documents: the RTL, constraints and flow are those of
s06, and the layout came out the same.

Bench changes since s06
=======================

Run s06 failed on its mutant check alone, with 25 of the 30 mutants drawn
over all modules caught. Two checks were added:

* ``review2`` case 9 repeats the rounds of case 7 after a core reset with a
  single credit of the starved queue a round, and then arms two timers of a
  queue that has credits, with a deadline of 250 cycles from their tick. On
  a copy of the RTL with the expiry stage's ``walker_empty`` held at 1, a
  younger timer of the starved queue stays at the head of the expiry stage
  while a drain of its list runs, holds up the walker, and the deadlines
  fail (eight mismatches). The RTL passes.
* ``r3`` cascades 600 timers of one link bank while cancels of linked far
  timers of that bank are offered in every cycle. The cascade keeps 326
  moves per 1,000 cycles in each bank; copies of the RTL that never mark a
  refused cascade context read move none.

A sign-off run of ``lock``, ``design``, ``bench`` and ``mutants`` on
d421cd2, with case 9 alone, passed the draw over all modules (26 of 30) and
failed only because the pending row for the mutants still stood. The row was
removed for s07.

Run s07 (commit ef13c0b)
========================

.. code-block:: text

   PASS  bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2
   PASS  slack 36 of 36, electrical 13 of 13, clocks 16 of 16, routing, drc, lvs
   PASS  power 4 of 4, ir 2 of 2, goals 4 of 4
   mutants pass 90 % (at least 85), 27 of 30 caught (5 others proved equivalent, 2 set aside)
   mutants pass 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS timer_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed: floorplan (placed utilization
58.6%), trunk layers (M6 5,998 um, M7 6,568 um), clock slew (43.4 ps worst,
SS), SLVT share (6.0%), four-state reset and scan shift through all eight
chains. The ``record`` check is not applicable in a run that writes
``runs/signoff.csv``; the file it wrote matched the one of s06.

A probe after s07 found the datasheet's one-bank rates stated for any mover,
while they were measured against an expiring one only. Against a cascade
of timers of the same bank, arms and moves share the bank at 250 and 245
per 1,000 cycles. The datasheet now states both cases, and ``r3`` measures
the cascading case in both banks (commit 31edf4d). That check fails on RTL
copies in which the command or the cascade source's holding register never
ages. The review table's cover column was corrected to the bench's run names
(commit 8ff57cf).

Run s08 (commit 8ff57cf)
========================

Run s08 is the same whole run on the final bench:

.. code-block:: text

   PASS  bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2
   PASS  slack 36 of 36, electrical 13 of 13, clocks 16 of 16, routing, drc, lvs
   PASS  power 4 of 4, ir 2 of 2, goals 4 of 4
   mutants pass 90 % (at least 85), 27 of 30 caught (5 others proved equivalent, 2 set aside)
   mutants pass 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS timer_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed again with the figures of s07, and the layout
picture drawn from its placement is the same pixel for pixel as that of
s06. Its ``runs/signoff.csv`` differs from s07's in one figure: the
back-to-back re-arm rate of ``r3``, which now runs after the new cascade
checks, fell from 57 to 56 per 1,000 cycles (goal 90% of 55). The
holding-register ageing mutant of the draw (106) survives the new check,
which fails on RTL copies where the command or the cascade source never
ages; that points to the expiry stage's source.

.. list-table::
   :header-rows: 1

   * - Figure
     - s06
     - s07
     - s08
   * - Worst setup slack (ps)
     - +60.1
     - +60.1
     - +60.1
   * - Worst hold slack (ps)
     - +8.1
     - +8.1
     - +8.1
   * - IR drop, worst rail
     - 1.46%
     - 1.46%
     - 1.46%
   * - Power, sustained mix (mW)
     - 50.0
     - 50.0
     - 50.0
   * - DRC markers judged
     - 0
     - 0
     - 0
   * - Placed cells
     - 100,561
     - 100,561
     - 100,561
   * - Mutants caught, all / control
     - 25 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
