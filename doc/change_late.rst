.. ----------------------------------------------------------------------------
.. change_late.rst  Release 1.1 change plan: late of a waiting timer
.. ----------------------------------------------------------------------------

======================================================
Denebola-TW release 1.1: late of a waiting timer
======================================================

Release 1.0 stages a timer that waited in its queue's waiting list with
``late = min(255, (now - E') mod 4096)``, because a waiting node keeps only
the low twelve bits of its due tick (interface datasheet, section 4.1). A
queue held without credits for 4,096 ticks or more, for example while
``crd_link_up`` is low, then reports an event that is milliseconds late as
nearly on time. Release 1.1 changes the expiry stage so that ``late`` never
reads below ``min(255, now - E')``. It is made as an ECO on the routed layout
of release 1.0: ports, registers, the register map, rates and event order do
not change.

1. The rule
===========

Each queue's waiting list gets an *age* from 0 to 2. The age counts, up to 2,
each multiple ``m`` of 1,024 for which the list holds a timer in the first
cycle in which ``now`` equals ``m``, and the new count applies from the next
cycle. It returns to 0 in the cycle after a cycle in which the list is empty.
A timer stays in its list until it is staged (a drain whose FIFO has filled
again leaves the node at the list's head), and a cancelled timer stays until
the mover removes it. A list whose age is 2 is *old*.

When a timer is deferred, its node keeps twelve due bits ``D``: the low twelve
bits of ``E'`` if ``now[31:9] - E'[31:9]`` is 0 or 1, so that the timer is
less than 1,024 ticks late, and the low twelve bits of ``now - 1024``
otherwise, when it is more than 512 ticks late.

A waiting timer is staged with ``late = 255`` if its list is old, and with
``late = min(255, (now - D) mod 4096)`` otherwise. A timer that did not wait
is staged with ``late = min(255, now - E')`` as before.

1.1 Why it holds
----------------

*Never below.* Let a waiting timer be deferred in a cycle with ``now = d`` and
staged in a cycle with ``now = s``. The timer is in its list from the cycle
after its deferral, so every multiple of 1,024 in ``(d, s]`` is counted, and
only the count of ``s`` itself can still be pending, in the first cycle with
``now = s``. While the list is not old, at most one of these counts applies,
so ``(d, s)`` holds at most one multiple and the wait ``W = s - d`` is at most
2,048 ticks. Let ``g = d - E'``.

* ``now[31:9] - E'[31:9]`` is 0 or 1, so ``g <= 1023``: the stored bits are
  exact and ``(s - D) mod 4096 = W + g <= 3071``, so ``late`` is exact.
* Otherwise ``g >= 513``: ``(s - D) mod 4096 = W + 1024``, between 1,024 and
  3,072, so ``late`` reads 255, which is ``min(255, s - E')``.
* Old list: ``late`` reads 255, at least the true figure.

*Above only when stated.* ``late`` reads above ``min(255, now - E')`` only
for a waiting timer staged from an old list. An old list has held a timer
without a break from the first cycle in which ``now`` equals *m*, a multiple
of 1,024, until after the first cycle in which ``now`` equals ``m + 1024``: at
least 1,024 ticks. A timer that did not wait never reads above the exact
figure.

The age counts ticks of ``now``. ``NOW`` is written only with no timer armed
(interface datasheet, section 5), so no list holds a timer across a write.

1.2 Why this rule
-----------------

The link memory's 39-bit words are full, and the macros and the link word
format stay as they are in an ECO, so a node cannot keep more due bits. What
a node keeps stays twelve bits, and the change adds state per queue only:

* The age needs two flip-flops per queue and one for the previous value of
  ``now[10]``: 33 flip-flops. A tick counter per list (16 x 12 flip-flops)
  would give the same bound at six times the registers.
* A wait is bounded by the list's age alone. Without the deferral rule, a
  timer deferred while the wheel lags by thousands of ticks (``P`` far behind
  ``now``, possible with ticks of 8 cycles) would still read short, so the
  deferral stores ``now - 1024`` for a timer that is already well past the
  saturated figure. The test compares 512-tick blocks of ``now`` and of the
  due tick rather than the saturated ``late`` itself, which comes at the end
  of the expiry stage's deepest path: a first ECO built on ``late`` missed
  the clock by 347 ps at the waiting lists' head copies. The blocks leave a
  free band between 513 and 1,023 ticks late, where either choice is exact.
* Counting multiples of 1,024 rather than of a smaller step keeps the
  over-reading condition at 1,024 ticks, the bound that the datasheet allows,
  with two counts instead of a counter.

2. The change in the expiry stage
=================================

``tw_expire`` gains:

=====================  ========================================================
Item                   Logic
=====================  ========================================================
``now10_q``            ``now[10]`` of the previous cycle; a *step* is
                       ``now[10] != now10_q``
``wl_seen1[q]``        ``wl_valid[q] && (wl_seen1[q] || step)``
``wl_seen2[q]``        ``wl_valid[q] && (wl_seen2[q] || wl_seen1[q] && step)``;
                       the list is old when it is set
``old_drain``          the request in service is a drain of an old list. Only
                       the walker (source 0) carries drains: the head of its
                       request queue when that queue is not empty, otherwise
                       the walker's request of this cycle
``late`` to the FIFO   ``late | {8{old_drain}}``
``defer_due``          ``now[31:9] - queued.due[31:9] > 1 ? now[11:0] - 1024 :
                       queued.due[11:0]``, written to the joining node and to
                       the list's head copy
=====================  ========================================================

The walker's request of a cycle is ``push[0] = flight && !phase`` with
``drain = flight_drain`` and, for a drain, ``queue = flight_queue``. The
request in service is the head of the walker's request queue whenever that
queue is not empty, and the walker's request of the cycle when it is empty
and the walker pushes, so ``old_drain`` belongs to exactly the request whose
``late`` is on the FIFO inputs. A drain that finds its FIFO full again is
dropped from the request queue and its node stays the list's head, so it
never waits behind other requests. ``queued`` is the head of the request
queue that a deferral takes from (source 0 when it holds a request or the
walker pushes, otherwise source 1 or 2), the same choice as 1.0 makes.

Nothing else changes: the drain offer, the lock, the unlink of a waiting
timer, the walker and the link words keep their 1.0 behaviour.

3. Size and ECO estimate
========================

The patch logic is synthesized on its own, against the polarity that each cut
net has in the routed layout, to 276 cells, 33 of them registers, and
35.1 um2. The registers become scan flops in the layout and join the clk
chains. The table gives the patch's parts and what each connects to.

==========================  ===================================================
Part                        Connections to the 1.0 layout
==========================  ===================================================
Age registers and update    clock leaf nets and scan enable of the list
                            registers; ``wl_valid[15:0]``; ``now[10]``
Old-list select             ``fill[0]``, walker request queue head (drain,
                            queue), walker ``flight``, ``phase``,
                            ``flight_drain``, ``flight_queue``
``late`` bits               the eight ``late`` nets into the staging FIFOs
Deferral rule               ``now[31:0]``, ``fill[2:0]``, the due bits 31 to 9
                            of the three request queue heads, and the twelve
                            due nets into the joining node and head copies
Scan                        one link of a clk chain for each new flop
==========================  ===================================================

The ECO taps 135 register outputs (16 + 32 + 6 + 69 + 5 + 7), cuts 20 nets,
each of which becomes two, joins the 33 registers to 8 clock leaf nets and
breaks 33 chain links. With one net for each patch cell's output, about 470
nets are routed anew.

The layout of 1.0 stands at 58.95% placed utilization of the L core (cells,
taps and memories over 48,092.1 um2), 24.7 um2 under the flow's limit of
59%. The patch's 276 cells and 44 cells of repair took 40.8 um2 in the
layout of runs s13 and s15, 12.0 um2 of it in the 33 scan flops, and left
that layout at 59.03%, over the limit. The registers, the 23-bit block
comparison that the deferral rule needs for every due tick and the age
update alone take more than 24.7 um2, so no mapping of the patch fits
beside 1.0 as it stands.

The ECO therefore frees area in 1.0 itself, after its repair: buffers and
inverters off the clock tree are sized down in their places, the largest
saving first, until the cells fit under the limit with 2 um2 to spare. A
smaller size is kept only where the cell's output keeps 50 ps of setup
slack, the slew at its loads stays within 85 ps (the constraints allow
100), no slew or load limit is newly broken and the worst hold slack does
not fall. A mirrored cell is set back on its lower-left corner, so no cell
of 1.0 moves. In the layout of 1.0, 137 buffers of sixteen drives and 186
of twelve have over 150 ps of setup slack at their outputs; sized down to
two to five drives, each frees about 0.2 um2. Freeing 16.1 um2 and the margin
thus takes about 90 of them and 180 nets. The ECO's own targets allow half
of the estimate again:

* cells added: at most 414 (276 x 1.5);
* cells of 1.0 sized down: at most 135 (90 x 1.5);
* nets rerouted: at most 975 (650 x 1.5).

4. Bench
========

The patched bench adds directed tests to existing runs; see the testbench's
own description. They hold one queue without credits for more than 4,096
ticks with a mix of waiting timers, and check that every event of that queue
that is 256 or more ticks late reads 255, and a list that has been non-empty
for just under 1,024 ticks gives the exact figure.

A third test fills a list while the mover lags. Queue 6 gets no credits, and
its eight timers are due 2,100 ticks before a multiple ``m`` of 1,024, at the
tail of a due list of 4,000 timers of other queues. With a tick every 8
cycles and re-arms of far timers all through the walk, the mover reaches
them only after ``m``, so six of them join an empty list more than 2,048
ticks late and keep the low bits of ``now - 1024``. Their credits come back
at ``m + 2040``, before the list is old, when they are 4,140 ticks late.
They must read 255, where the low bits of ``E'`` would give 44. The test
reads the deferral counter to check that the list was still empty at ``m``
and filled before ``m + 1000``, and fails the run otherwise.

``make test-eco-bench`` runs the patched bench on the RTL of 1.0, where
``edges`` and ``review2`` must fail with the mismatch printed. ``make
test-eco-defer`` runs it on a copy of the patched RTL without the deferral
rule, where ``review2`` must fail with a reading of 44. Both are part of
``make ci``.
