.. ----------------------------------------------------------------------------
.. s15_s16_deferral_test.rst  Release 1.1 signed off again with a deferral test
.. ----------------------------------------------------------------------------

===================================================
Runs s15 and s16: a bench test of the deferral rule
===================================================

Runs s13 and s14 signed off release 1.1, but the bench did not tell the
deferral rule apart: a copy of the patched RTL that always keeps the low
bits of ``E'`` passed every run (review case L7). Such a copy reads short
only for a timer that joins a list that is not yet old while the mover lags
by more than 2,048 ticks, and no test made the mover lag that far.

Test
====

``review2`` now also holds queue 6 without credits while a due list of
4,000 timers of queues 0 to 4, with re-arms of 32 far timers all through
the walk, keeps the mover about five cycles a timer, at a tick every 8
cycles. Queue 6's eight timers are due at ``E' = m - 2100``, with ``m`` a
multiple of 1,024, at the tail of that list. The deferral counter shows
that the list of queue 6 was still empty at ``m`` and that six timers joined
it, 2,503 ticks late, from ``m + 403`` on. Their credits come back at ``m +
2040``, before the list reaches its second multiple:

.. code-block:: text

   review2: queue 6 deferred 6 timers, the first seen at now 00300193, 2503 ticks after E' 002ff7cc, with 1376 re-arms of far timers
   review2: queue 6 timer 4081 due 002ff7cc, credits back at now 003007f8, 4140 or more ticks late at staging: late reads 255

On a copy of the patched RTL with ``defer_late`` tied low (``make
test-eco-defer``) the same six timers read 44, and only ``review2`` fails:

.. code-block:: text

   BENCH ERROR at cycle 143992: review2: timer 4081 of queue 6, due 002ff7cc and deferred over 2,048 ticks late, 4140 or more ticks late at staging: late reads 44, expected 255
   test-eco-defer: review2 fails without the deferral rule as expected

The twelve runs of the probe build take 21 s together, ``review2`` 7.6 s
of it (6.1 s before). On the RTL of 1.0 the new test also reads 44, and
``make test-eco-bench`` still finds exactly ``edges`` and ``review2``
failing there.

Run s15: whole sign-off
=======================

Run s15 is the whole ``make signoff SIGNOFF_ARGS=--record`` on commit
82fb364 from a clean clone. The bench change leaves the RTL, the netlists
and the layouts as they were, and every figure that it recorded equals that
of s13:

.. code-block:: text

   SIGNOFF PASS timer_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS timer_wheel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off's mutants on the patched RTL left the same six survivors as
in s13, none in the expiry stage, and its gate-level runs passed (24 of
24). The own checks on the ECO's layout gave the results of s13, with the
placed utilization still the one that fails, so ``make signoff`` ended
with an error after all its steps had run:

.. code-block:: text

   FAIL placed_util  59.0% placed, at most 59% with repair
   utilization 59.03% of the L core 48092.1 um2: cells 13291.1, taps 146.9, macros 14952.4 um2

Run s16: release check
======================

The release check ``signoff run signoff/timer_wheel_eco.toml --release`` on
the build of s15 ended in SIGNOFF PASS with nothing open, its record check
comparing the ECO's figures with those of s15, and its coverage on the
patched RTL at 98.9% of lines and 97.8% of branches:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS timer_wheel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` stays empty. The own checks are not part of the
release check, so the placed utilization stays open as in s13.

CI (``make ci``, with ``make test-eco-defer``) passed on a clean clone of
82fb364 in 18 minutes, beside run s15.
