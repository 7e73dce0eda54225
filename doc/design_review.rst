.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and their cover
.. ----------------------------------------------------------------------------

=======================
Design review findings
=======================

The architecture plan was reviewed before any design work, from the
requirements and the plan alone. A second set of cases came later from a
further reading of the plan. Each finding below
gives the failing case, its severity, the fix in this design (or the reason
for none), and the testbench run that covers it. Run names are the bench's
``+test=`` arguments.

1. First review
===============

The table lists the first review's findings as they were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Placement against the last finished tick puts an arm with delay 255,
       taken at tick 0x2FF just before the level-1 rollover at 0x300, into the
       level-1 slot that has just rolled over, so it fires 65,536 ticks late.
     - serious
     - Every placement is made against the mover's position ``P``, the last
       tick whose slots have been detached. An insert that finds ``P`` changed
       when it takes the slot lock is placed again.
     - ``r1``
   * - R2
     - Rounding on levels 2 and 3 carries into the next level, and a large
       delay wraps the 32-bit distance.
     - serious
     - 33-bit distance, level chosen again after rounding, refusal of a
       rounded distance of 2^32 or more (``CNT_REFUSED``).
     - ``r2``
   * - R3
     - An arm and a cascade move need five link accesses in two cycles
       against four, and strided IDs fall on one bank.
     - serious
     - Bank = XOR of the twelve ID bits. The sustained mix is stated, and the
       rates outside it are stated and measured.
     - ``workload``, ``r3``
   * - R4
     - A re-arm that waits for the mover blocks the in-order command port for
       a whole slot.
     - serious
     - The unlink pauses the mover at its next hop boundary, which takes a few
       cycles, so no re-arm waits for a list. The park buffer of the plan is
       not needed and was not built.
     - ``r4``
   * - R5
     - A cascade insert and a re-arm's unlink on one slot rebuild the head
       from a stale bucket copy and lose part of the list.
     - serious
     - A slot lock held from the bucket read to the bucket write, taken per
       level because each level's bucket memory is single-ported. Unlinks run
       only while the mover is paused.
     - ``r5``
   * - R6
     - Credits returned during a core reset are lost and the wheel stalls.
     - serious
     - Credit counters start at zero and ``evt_link_up`` is low during the core
       reset; the scheduler returns credits only after it rises.
     - ``r6``
   * - R7
     - A cascade that runs into the next tick delays that tick's slot.
     - serious
     - The walker (level-0 drains) and the cascade unit run as two contexts in
       alternate cycles, so a cascade never delays a due slot. A moved node is
       placed from its exact due tick against the current ``P`` and expires at
       once if already due.
     - ``r7``
   * - R8
     - One queue without credits stops every queue.
     - minor
     - A due timer whose FIFO is full moves once to its queue's waiting list.
     - ``review2`` cases 2 and 9
   * - R9
     - The locked ``cells`` limit is twice the planned size.
     - minor
     - None: the limit is a ceiling. The cell count is reported against the
       planned 50,000 in the design plan.
     - synthesis report

2. Second review
================

The second set of cases was found by reading the plan. Each was settled in
the specification and the design, and checked by the run named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - 1
     - A re-arm's unlink races the mover's chain reads, and the mover follows
       a pointer into another slot.
     - serious
     - Handled: unlinks run one at a time while both mover contexts and the
       expiry stage are idle, and a node that a detached-list register names
       is unlinked through that register.
     - ``review2`` case 1, ``r4``
   * - 2
     - A queue without credits sends its due timers back to the next tick, so
       the whole wheel falls behind without limit.
     - serious
     - Fixed in the design: a blocked timer moves once to a waiting list of
       its queue and is staged when the FIFO has room.
     - ``review2`` cases 2 and 7 to 9, each of cases 7 to 9 with a drain
       offered against a waiting entry of its queue in at least 6 of its 96
       rounds (counted by the RTL probes of ``make probe-bench``)
   * - 3
     - ``P`` moves before all of a tick's rolled-over slots are detached, so
       new timers join a slot that still holds an old revolution.
     - serious
     - Fixed in the design: every slot that rolls over at a tick is detached
       in one cycle before ``P`` moves, and the lists are held in registers.
       A re-arm of a node that such a register names goes through the
       register.
     - ``review2`` case 3
   * - 4
     - An insert that has left placement lands in a slot that was detached
       since.
     - serious
     - Fixed in the design: every insert compares the position of its
       placement with ``P`` when it takes the slot lock and is placed again if
       ``P`` has moved.
     - ``review2`` case 4, ``r1``
   * - 5
     - A timer rounded from level 2 into level 3 keeps the level-2 rounding
       and expires up to 65 ms early.
     - serious
     - Fixed in the rule: when the level becomes 3, the original due tick is
       rounded up to a multiple of 65,536.
     - ``review2`` case 5, ``r2``
   * - 6
     - A reset of the scheduler alone leaves the block with credits for
       entries that no longer exist.
     - serious
     - Fixed at the port: input ``crd_link_up`` holds the credit counters at
       zero while low.
     - ``review2`` case 6

3. Review of the changed architecture
=====================================

The built design departs from the reviewed plan in several places: two mover
contexts in alternate cycles, an idle cascade unit draining the walker's next
level-0 list, a slot lock held per level, re-arms that pause the mover at a
hop boundary in place of a park buffer, waiting lists per queue, and lazy
cancel with linked and idle timers. The changed plan and datasheet were
reviewed again, apart from their writing, against the requirements, and each
case was run on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - 7
     - Arms of IDs on one link bank, one pair of writes every 2 cycles, keep
       that bank's queue at three writes in every walker cycle, so the walker
       is refused for as long as the arms last; a 256-timer slot on that bank
       ended 4,075 cycles after its tick.
     - serious
     - Fixed in the design: a chain read turned away by a full queue is owed
       its bank, and no new write enters that queue until the read is served
       or the queue runs empty. The same slot now ends 765 cycles after its
       tick.
     - ``r3`` (one-bank arm rate, and one-bank cascades under cancels), the
       review's directed run
   * - 8
     - The cascade unit dropped a cancelled timer at its higher-level
       rollover, before its due tick, so a later cancel counted as idle.
     - minor
     - Fixed in the design: a cancelled node is moved down like a live one
       and dropped only when due.
     - ``edges``, ``random``
   * - 9
     - ``late`` of a timer that waited 4,195 ticks in a waiting list read 99.
     - minor
     - No change: a waiting node keeps twelve bits of its due tick. The
       datasheet now states the modulo-4,096 rule.
     - datasheet, section 4.1
   * - 10
     - The plan's trial outline sat at 56% utilization before scan, not at
       or below the 54% it claimed.
     - minor
     - Fixed in the plan: the outline is derived from the scan cell area at
       54%.
     - floorplan check (utilization)

4. Review of the insert stage
=============================

The command unit's execute stage now hands each arm to an insert stage and
takes the next command while the slot is locked and written (plan, section
4.1). The change was reviewed apart from its writing, with the
requirements, the plan, the datasheet and the RTL. Each case was worked by hand
and then run in simulation, on the bench's twelve runs and on directed runs
with monitors on the insert stage. The table gives the one finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - 11
     - An arm with delay 1 is taken one tick before its due tick. Its
       placement goes stale, and the insert stage finds it due. A cancel of
       the same timer taken four commands later completes in the cycle of the
       expiry push, which still carries the live bit, so the event leaves
       while ``CNT_CANCEL`` counts the cancel.
     - minor
     - Fixed in the design: the push takes the live bit cleared when a cancel
       of its timer completes in the same cycle. The datasheet leaves this
       outcome free, because the cancel is taken after ``now`` has reached
       the due tick (section 3.3), so no bench check can require it.
     - the review's directed run

These cases came out as the datasheet states, and the bench's runs pass on
the changed design:

* arm then cancel of one timer in neighbouring cycles, with the slot lock
  free, with the lock held by the cascade inserter or a detach, and with a
  stale placement that is found due
* arm, cancel, arm and arm, re-arm of one timer, including around its due tick
* a re-arm of one timer while an arm of another waits in the insert stage,
  with the re-armed node in the middle, at the tail or at the head of a slot
* counters (``CNT_ARM``, ``CNT_CANCEL``, ``CNT_REARM``), parity injection, and
  a core reset 0 to 9 cycles after an arm is taken

5. Review of the release 1.1 change
===================================

The change to the expiry stage for release 1.1 (the waiting-list age and the
deferral rule) was reviewed apart from its writing, from the requirements,
section 4 of the interface datasheet and the change plan alone. The cases
were worked by hand through the plan's rule and logic. The table gives each
finding as it was raised, with the outcome in this design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - L1
     - A write to ``NOW`` while a timer waits changes ``now[10]`` at will: a
       forward write by a multiple of 2,048 ticks skips both counts, so a
       timer waiting 4,104 ticks reads 8, and a backward write past a
       multiple adds a false count.
     - high
     - No change in the design. ``NOW`` may be written only with no timer
       armed (datasheet, section 5), so no list holds a timer across a
       write. The datasheet now states that the age rule rests on this.
     - none: the bench writes ``NOW`` only with no timer armed
   * - L2
     - A drained node that leaves its list before it is staged, and whose
       FIFO fills again, would clear the age and read short.
     - high
     - No fault in the design: a node leaves its list only when it is
       staged or dropped, and a drain that finds its FIFO full again is
       dropped from the request queue with its node still the list's head.
       The datasheet and the plan now state this.
     - ``review2`` (long outage, 2,039 events of the starved queue staged
       after its credits return)
   * - L3
     - ``old_drain`` was defined on the head of the walker's request queue,
       which could differ from the request whose ``late`` is on the FIFO
       inputs, and the plan's table did not name the walker's signals.
     - medium
     - No fault in the design: the request in service is that head whenever
       the queue is not empty, and the walker's request of the cycle when it
       is empty, and a drain never waits there. The plan now names
       ``flight``, ``phase``, ``flight_drain`` and ``flight_queue``.
     - ``edges`` (age at the rule's edge), ``review2``
   * - L4
     - The datasheet's age condition was off by one cycle: a staging in the
       first cycle in which ``now`` reaches a multiple does not yet see that
       count.
     - medium
     - Fixed in the datasheet: a multiple counts if the list holds a timer
       in the first cycle with ``now`` equal to it, and the count applies
       from the next cycle.
     - the model's age bounds, with 2 cycles of margin at each step
   * - L5
     - The deferral rule's connections left out ``now[9:0]``, and the plan's
       count of tapped nets was wrong.
     - medium
     - Fixed in the plan: the patch reads ``now[31:0]``, and the estimate
       counts 135 tapped register outputs.
     - the ECO's net count (``nets_rerouted`` goal)
   * - L6
     - A lazily cancelled node keeps its list's age running, which the
       datasheet's "holds at least one timer" did not say.
     - low
     - Fixed in the datasheet: a cancelled timer stays in its list until
       the mover removes it.
     - ``review2`` (a waiting timer cancelled and one re-armed in the long
       outage)
   * - L7
     - The bench did not exercise the deferral rule: a copy without it
       passes, because the choice of due bits shows only for a timer
       deferred far late that then waits long.
     - low
     - Covered: ``review2`` defers 616 timers more than 512 ticks late,
       which takes the rule's branch, and ``edges`` checks that a timer 21
       ticks late across a 512-tick block keeps ``E'``. A copy without the
       rule reads short only when the mover lags more than 2,048 ticks, so
       ``review2`` also defers six timers into an empty list with the mover
       about 2,500 ticks behind and frees them before the list is old,
       4,140 ticks late. They read 255, and the copy without the rule reads
       44 (``make test-eco-defer``).
     - ``review2``, ``edges``, ``make test-eco-defer``

These cases came out as the datasheet states: a list that empties for one
cycle and refills (the age clears), a list emptied and refilled at one edge
(the age carries over, and the list was never empty), a refill in the cycle
of a step, a re-arm that unlinks the last or a middle waiting node, a drain
taken in the cycle of a deferral of the same queue, a core reset with the age
at 1 or 2, the wrap of ``now`` from ``0xFFFF_FFFF`` to 0, a timer deferred
while the wheel lags by 6,000 ticks, lists held for 1,023 to 2,049 ticks, and
timers deferred 254, 255 and 256 ticks late.

The review read the plan's first deferral rule, which kept ``now - 1024``
for a timer 255 or more ticks late. The first ECO built that rule on the
saturated ``late`` itself and missed the clock by 347 ps at the waiting
lists' head copies, since ``late`` comes at the end of the expiry stage's
deepest path. The plan then moved the rule to a comparison of 512-tick
blocks of ``now`` and the due tick (change plan, section 1.2). Worked by hand
under that rule, the deferrals 254 to 256 ticks late keep ``E'`` and read
exactly (at most 2,048 + 1,023 ticks before the wrap of the twelve bits), and
the deferral 6,000 ticks late keeps ``now - 1024`` and reads 255.

6. Review of the release 1.2 recovery plan
==========================================

The release 1.2 recovery plan was reviewed apart from its writing, from
the requirements, the design plan, the interface datasheet and the recovery
plan alone. The cases were worked by hand from the plan's own figures, with
FF delays taken at about half of SS where the plan gives none. The table
gives each finding as it was raised, with the outcome in the 1.2 layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - R1
     - A clock gate of synthesis left at ICGx1 that drives a whole queue
       entry (about 100 registers) cannot keep its output edge within the
       50 ps clock limit at SS, and buffers below it are not in the tree's
       estimate.
     - high
     - No fault in the layout: the tree stage builds a branch below each
       gate that drives more than its cluster, and balances it against the
       free branches. The plan now counts these buffers in the tree's
       estimate. The one clock pin over 50 ps at SS in the first 1.2 build
       was on the wire from the clk pin to the root, not at a gate; the tree
       now takes no wire longer than 80 um between two of its cells (plan
       section 3.3).
     - own clock slew check at every clock pin, SS, TT and FF, both modes
   * - R2
     - An enable path now ends at the gate's enable pin, whose clock comes
       earlier than the registers' by the gate and the branch below it;
       the plan's setup estimate was read before the tree.
     - high
     - Fixed in the plan: every setup figure is now read after the tree
       with propagated clocks, on extracted routes, and the clock gating
       checks of the gates are timed by the repairs and the sign-off. In
       the 1.2 layout of run s20 the worst enable of the 477 gates keeps
       +66.7 ps of setup at SS in the router, against +40.2 ps for the
       whole block.
     - sign-off setup in both modes; timing summary
   * - R3
     - The walk orders the branches of a net by place, so a link from the
       last register of one branch to the first of the next captures on
       the later clock about half the time, and a link between subtrees of
       the root can miss hold by 55 to 65 ps at FF in shift.
     - medium
     - Fixed: the branches of each net are now taken latest clock first
       (earliest arrival over the corners), so that a link across branches
       launches on the later clock. In the 1.2 layout of run s20, 1,048
       clk links cross leaf nets (10,360 in the snake order of 1.0), and 51
       of the 1,194 hold cells sit on scan links.
     - sign-off hold in ``shift`` at FF; hold cells in the census
   * - R4
     - A leaf net that feeds registers and the clock pin of a gate of
       synthesis is both trunk and leaf, so the M6 and M7 rule is undefined
       for it.
     - medium
     - No fault in the design: a clock net is trunk only if it reaches no
       register or memory, so such a net is a leaf net, and the gate is a
       sink of the tree like a register. The plan now states this. The
       trunk check passes on the 1.2 layout.
     - own trunk layer check
   * - R5
     - Section 4's estimates came from trials at other settings (gates from
       8 bits) and did not add up from the plan's own rows; the target on
       placement buffers no longer bounds anything once their work moves
       to slew repair.
     - medium
     - Fixed in the plan: section 4 now gives the figures of the chosen
       trial from its census. The placement buffer target stays as set,
       and the buffers of slew, load and setup repair are reported beside
       it (17,706 against 25,141 in 1.1).
     - census and power by group of the 1.2 layout
   * - R6
     - The power estimate was a placement figure without the gated
       registers' saving, against a routed target with 0.3 mW of margin.
     - medium
     - Fixed: power is taken from the sign-off's power check on a routed
       trial, with the activity of a gate-level run of the sustained mix on
       the 1.2 netlist, and grouped as for 1.1.
     - sign-off power goal; power by group

7. Review of the release 1.3 closure plan
=========================================

The release 1.3 closure plan was reviewed apart from its writing, from the
requirements, the design plan, the interface datasheet, the closure plan
and the limits of the 900 MHz grade alone. The cases were worked at 1.111
ns from the plan's own figures. The table gives each finding as it was
raised, with the outcome in the plan and in the 1.3 layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - T1
     - The plan added about 10,000 cells to 1.2 for only 227 um2 (0.022 um2
       a cell), where 1.0's layout added 0.085 um2 a cell. At that rate the
       cells would take 58.7 to 58.8% of the L, at the edge of the 59%
       limit, and the area recovery would not be idle.
     - high
     - Fixed in the plan: the estimate is now that of trial g0 (12,531.5
       um2, 57.45% of the L), and the plan gives the 1.0 rate and the
       reason why small setup buffers cost less. Area recovery stays in the
       flow and keeps the 59% limit if a layout reaches it. The buffer
       arithmetic is given exactly (13,257 more setup buffers, 4,548 fewer
       slew buffers).
     - own floorplan check (placed_util) on the final layout; cell census
   * - T2
     - Section 3.3 gave +32.3 ps for the address half of the pointer chase,
       while the plan's own classes fail there by 7.6 ps (list head to the
       context address) and 37.8 ps (walker position to a bucket enable).
     - medium
     - Fixed in the plan: section 3.3 gives all three figures, names
       synthesis at the grade's clock as the fix, and names the fall-back
       (the bank select of the next link moved into the read half) as an
       RTL change held back. In trial g0 the classes close with +85.0 ps
       and +69.0 ps.
     - sign-off setup; path classes of the 1.3 layout (``make g900-paths``)
   * - T3
     - The wire column held net delay alone, so the repeaters of a long
       event route were counted as logic, and the event path's 992 ps could
       not show whether it was long in distance.
     - medium
     - Fixed in the method: the class table now gives buffers and inverters
       apart from the gates, and the span of each path. The event path's
       worst pair in 1.2 spans 74 um with 183 ps in buffers, so it is gate
       delay, and trial g0 closes it with +87.0 ps with no change to the
       placement.
     - path classes of the 1.3 layout; sign-off setup
   * - T4
     - Useful skew on a clock gate delays every register under it by about
       70 ps, and a gate over a port register would take an event output at
       +65 ps below zero and break the port-register skew.
     - medium
     - Fixed in the plan: no useful skew is used in 1.3, and section 4.5
       bars any gate whose registers include a port register, should a
       later layout need skew.
     - sign-off clocks check (port skew); sign-off setup and hold
   * - T5
     - The plan gave no IR figure for the grade, with 9/8 of the macro
       power and of the cells' current.
     - medium
     - Fixed in the plan: section 4.9 gives the 1.2 drop per rail (VDD
       1.11%, VSS 0.94%) against the 2% limit. The sign-off reads the drop
       at the grade's macro powers in the whole run of the release; trial
       g0 was not read for IR.
     - sign-off ir check at 3.375 and 1.125 mW
   * - T6
     - The hold estimate copied 1.2, though LVT and SLVT cells are faster
       at FF too, and 1.0's worst register hold (+11.9 ps) was an axi_clk to
       clk path on the AXI write data with no common path credit.
     - medium
     - Fixed in the plan: section 4.8 states the hazard and the order
       (flavours chosen before hold repair, hold judged at FF after every
       sizing), and the estimate is that of trial g0, whose worst hold at FF
       was +11.3 ps in the sign-off (1.2: +13.7 ps).
     - sign-off hold at FF in both modes; hold cells in the census
   * - T7
     - Section 3.2 gave clk to axi_clk the same 1,071 ps as clk to clk,
       though the launch sits on the later clk tree and the capture on the
       earlier axi_clk tree, 64 to 160 ps later, and the AXI writes rely on
       that offset the other way.
     - low
     - Fixed in the plan: section 3.2 states the offset for both crossings,
       and the path classes now hold clk_to_axi apart (+215.8 ps in the
       1.2 layout at the grade's clocks).
     - path classes of the 1.3 layout; sign-off setup
   * - T8
     - Arithmetic and wording: "all but 62" of the failing endpoints should
       read 21, the range of logic starts at 981 ps, and the interface
       datasheet still gives only 800 and 400 MHz and a tick of 800 cycles.
     - low
     - Fixed: the plan's figures are corrected, and the interface datasheet
       gives the clocks and the tick of both grades.
     - none needed

8. Review of the release 1.4 plans
==================================

The release 1.4 change plan and spare cell plan were reviewed apart from
their writing, from the requirements, the design plan and specification,
the interface datasheet and the two plans alone. The cases were worked
cycle by cycle from the plans' own figures. The table gives each finding as
it was raised, with the outcome in the plans, the datasheet and the 1.4
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - N1
     - The proposed datasheet text gave no cycle for the decision of a
       write relative to its AXI handshake and no window in which the
       outcome is free, so a bench that sees only the ports could not
       predict a write made near the staging of the last event, which can
       come long before the event leaves a queue without credits. A refused
       arm was held for ever by the text.
     - medium
     - Fixed in the datasheet (section 5): the write is decided in one
       ``clk`` cycle between its handshake and ``axi_bvalid``; a write
       decided between the tick at which ``now`` reaches ``E'`` and the
       cycle in which the event leaves may be taken or refused; a refused
       arm, a cancel and an illegal opcode are held only while they pass the
       command path. The datasheet gives no bound in cycles for that
       passage, and the bench reads the boundary through its probes.
     - the 1.4 bench's directed run ``now_guard``
   * - N2
     - The proposed text loaded ``now`` and ``P`` with the written value
       whatever the WSTRB, against section 5's rule that WSTRB is honoured
       on every writable byte and the RTL, which merges the written bytes
       into ``now``.
     - medium
     - Fixed in the datasheet and the change plan: both take the value of
       ``now`` with the selected bytes replaced, so a write with WSTRB 0
       loads ``P`` with ``now``.
     - the 1.4 bench's partial and zero WSTRB writes, with ``NOW`` and
       ``POSITION`` read back
   * - N3
     - Firmware that keeps the 1.3 rule (no timer armed) can be refused for
       up to 2^32 ticks, about 72 minutes: a cancelled timer stays linked
       until its due tick and holds the wheel.
     - medium
     - Kept by design, since the change cannot drop a cancelled node before
       the mover reaches it. The datasheet (section 5) states the bound and
       that a core reset empties the wheel; the release notes list it.
     - the 1.4 bench's refused write with a cancelled linked timer
   * - N4
     - Counting the two refused writes of the 1.3 bench (``r2`` and
       ``edges``) as the expected outcome would leave ``now`` near zero, so
       the checks after them (the level-3 rounding and the tick wrap) could
       no longer be reached.
     - medium
     - Fixed in the change plan (section 4): the 1.4 bench writes ``NOW`` on
       the empty wheel before ``r2`` arms its level-3 timers, and re-arms the
       long timers of ``edges`` to expire before its write, so both keep
       the checks that follow.
     - ``r2`` and ``edges`` pass on the 1.4 RTL with ``NOW`` read back
   * - N5
     - The architecture plan gives the ingress a park buffer for re-arms
       that wait on the mover, which the list of holders lacked: a parked
       re-arm of the last timer would let a write through and be placed
       against the new ``P``.
     - low
     - No fault in the design: the design plan has no park buffer, and a
       re-arm of a node that the mover holds waits in stage X with
       ``x_valid`` high, which is a holder. The change plan says so.
     - the bench's assertion that no write to ``NOW`` is taken while any
       busy flag is set
   * - N6
     - The spare plan counted 50 cells for 51, and its claims that two or
       five groups hold the change did not add up against its own mix.
     - medium
     - Fixed in both plans: 51 cells (25 NAND2, 15 NOR2, 8 INV, one OAI21,
       one BUFx4, one flop) and 16 spare buffers from the ECO stage, 67
       spares from 21 groups; the capacity near a cluster of taps is shown
       by the mapping itself.
     - the run record's spares used and left by kind and region
   * - N7
     - The only new path that the sample does not cut, from ``in_valid``
       through the guard to the load of ``now`` and ``P``, had no figure,
       and the hold of the new flop and of ``resp_error`` had no argument.
     - medium
     - Fixed in the change plan (section 3.3) with the trial's figures, and
       judged on the sign-off's extraction: setup at SS and hold at FF of
       the new paths are in the run record. Every HB1 spare is left for a
       hold fix.
     - the 1.4 sign-off's slack and electrical checks
   * - N8
     - Detaches are issued in the walker's cycles alone, so a write decided
       in such a cycle delays the next detach by two cycles, not one.
     - low
     - Fixed in the change plan (section 1.2): the delay is two cycles and
       stays inside the rule that no tick falls within 8 cycles of a write.
     - none needed
   * - N9
     - The spare plan put the base's extra 0.54 points of utilization down
       to the spread of the repair, while a run with flop-less groups gave
       57.55% and half the hold cells.
     - low
     - Fixed in the spare plan (section 7): the cause is left open, with the
       figures of both runs; the base meets the 59% limit with 0.69 points
       to spare.
     - own floorplan check (placed utilization) on the base and on 1.4
   * - N10
     - The reset rows of the same-cycle table said "taken during the reset"
       and "nothing held", and that every holder clears in the first cycle
       of a reset, which ``next_valid`` does not.
     - low
     - Fixed in the change plan's wording.
     - the bench's resets run and the reset X check

9. Review of the release 1.5 repairs
====================================

The release 1.5 repairs, with the changed section 3.1 of the design plan and
sections 3 to 7 of the interface datasheet, were reviewed apart from their
writing, from the requirements, the design plan and the datasheet alone. The
cases were worked from the documents' own figures, and small scripted models
of the lock arbitration, the command order and the sustained mix checked
them. The review was made once the repairs had been written and tested, so
its findings changed the documents only. The table gives each finding as it
was raised, with the outcome in the plan and the datasheet. No RTL changed
for any of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - P1a
     - A level-1 slot of 256 timers rolls over under level-0 arms offered
       in every cycle. The cascade is granted once in 18 cycles, so the
       timer due at the first tick after the rollover, walked last, leaves
       about 4,600 cycles later with ``late`` = 4 while ``P`` equals
       ``now``, against "late is 0 on a wheel that keeps up".
     - medium
     - Kept by design. The datasheet (section 4.1) states the exception and
       the bound: a rolled list of *n* timers bound for the level takes
       about 18 *n* cycles, and its timers can leave up to about
       ``ceil(18 * n / t)`` ticks late. A simulation measured 4,598 cycles
       and ``late`` = 4.
     - the 1.5 bench's ``cascade_share`` run for the bounded wait, and
       the lateness of a full slot in simulation only
   * - P1b
     - The wait given as at most 15 cycles is 16: the command unit holds
       the level through the 16th cycle, and the cascade is granted in the
       17th. Arms then run at 8 per 18 cycles, and the count after an
       insert is placed again on another level was not stated.
     - low
     - Fixed in the plan (section 3.1) and the datasheet (section 7): 16
       cycles of wait and a hold of 2, arms at 8 per 18 cycles (444 per
       1,000). The count restarts when the stale insert holds its old
       level, so it can wait 16 cycles more on the new one.
     - the 1.5 bench's ``cascade_share`` run
   * - P1c
     - At a level-2 rollover the cascade unit holds the level-2 list
       (bound for level 1) and the level-1 list (due from the next tick).
       With the level-2 list walked first under arms on level 1, the
       level-1 timers leave with ``late`` up to 4.
     - medium
     - Kept by design. The lists are walked highest level first, which the
       plan (section 1) and the datasheet (section 4.1) now state, with the
       same bound for the lower list. A simulation measured 4,636 cycles
       and ``late`` = 4.
     - none, simulation only
   * - P1d
     - The detach's rank against the inserters was not written, so a
       detach behind back-to-back arms could be read as starved.
     - low
     - Fixed in the plan (section 3.1): the detach goes before both
       inserters and a reservation, and no inserter is granted a level
       that a waiting detach needs, so the detach waits at most for the
       second cycle of a hold.
     - none
   * - P1e
     - The sustained mix with a rollover of 256 timers into level 0.
     - --
     - No failing case found: the reservation seldom fires in the mix.
     - the workload run
   * - P2a
     - The longest command wait was given as about 4,000 cycles, which a
       testbench cannot check, without saying whether drains count, and
       the plan said that no command waits for the mover.
     - medium
     - Kept in the design. The datasheet (section 3.1) gives the rule from
       the expiry stage's order: one cycle for each timer that the walker
       or the cascade unit hands on during the wait, up to two for a
       deferral, and a deferred timer again at each drain. The wait is at
       most 4,096 cycles and one for each arm ahead while no timer is
       deferred, and measured 3,982 cycles with 4,000 timers due at two
       neighbouring ticks. The plan (section 3.2) now limits its claim to
       the re-arm pause.
     - none, simulation only, and the case with drains during the wait
       was not run
   * - P2b
     - A cancel taken about 790 cycles before its timer's due tick waits
       behind held arms in the command path past that tick, and the old
       event leaves, against the 256-cycle rule.
     - medium
     - Fixed in the datasheet (section 3.3): the 256 cycles count from the
       command's taking edge moved later by its wait behind held arms, so
       a cancel that waits is judged by the end of that wait.
     - none
   * - P3a
     - A fall of ``axi_rst_n`` passes the synchronizer in two edges, so
       readies launched after the pin fell are still high, and a handshake
       can complete after the fall.
     - medium
     - Fixed in the datasheet (section 6) by edge: a handshake at *f* or
       earlier is taken and takes effect, one at *f* + 1 or *f* + 2 is not
       taken and changes nothing, and the outputs are launched low from
       *f* + 2. A simulation confirmed each row.
     - the 1.5 bench's ``axi_abandon`` run for valids that fall before the
       handshake, and the edges in simulation only
   * - P3b
     - No edge was given for the first transfer after either reset, and
       the read condition left out ``axi_arready``.
     - low
     - Fixed in the datasheet (sections 5.1 and 6): the first transfer at
       *r* + 3 after ``axi_rst_n``, and at ``clk`` edge *r* + 4 or *r* + 5
       after ``rst_n``, both measured in simulation.
     - none, simulation only
   * - P3c
     - One injected context error on a level-2 timer was said to count up
       to four times, at two cascade moves, the expiry and a drain.
     - low
     - Fixed in the datasheet (section 5): each read of the word counts
       again until the word is written, with the count per path for both
       injections. A level-2 timer is expired by the cascade unit at its
       level-1 rollover, so the count is up to three, and once more for
       each further drain. A simulation counted two without a deferral.
     - the 1.5 bench's ``parity_count`` run for one expiry
   * - P3d
     - A real error in a link word can make the walker revisit nodes and
       repeat events, since the word is used as read.
     - medium
     - Kept by design. The datasheet (section 5) states that the block
       does not recover from a corrupted link word, that a walk can repeat
       events or end early, and that the error shows in ``ERROR`` and
       ``CNT_PARITY``.
     - none
   * - P4
     - The sustained mix left free the tick period, the delay law, the
       start state, the window, the order of arms and cancels, the cancel
       target, when a cancelled timer is idle again, and the queues and
       credits, each of which moves ``cmd_per_kcycle`` by more than a few
       percent.
     - high
     - Fixed in the datasheet (section 7) with a table of every choice as
       the testbench runs it, the checks that it makes on the mix, and
       that a deferral counts twice in ``moved_per_kcycle``.
     - the workload run
   * - P5
     - The plan's budget put a third of the arms on level 0, against 58% in
       the datasheet's mix.
     - low
     - Fixed in the plan (section 3): level 0 carries 1.54 of its 2 bucket
       accesses, with the link and context figures unchanged.
     - none needed
   * - P6
     - The plan still gave the release 1.0 rule for the ``late`` of a
       waiting timer, modulo 4,096, against the datasheet's age rule.
     - medium
     - Fixed in the plan (section 1.2): the due bits and the age rule, with
       the datasheet (section 4.1) holding the exact rule.
     - the bench's ``edges`` run (age steps) and ``review2`` run (long
       waits)
   * - P7
     - The plan said that every memory word carries parity, while the
       bucket word has none, and the requirements name heads and tails.
     - low
     - Fixed in the plan (section 1.2): bucket words carry no parity
       because their three fields take all 32 bits, and the bucket keeps
       the head with a copy of the head node's ``next`` and ``sub`` in
       place of a tail.
     - none needed

10. Review of the release 1.6 grants
====================================

Release 1.6 changes the expiry stage's grant between the walker, the
cascade unit and the command path, and the AXI slave's choice between a
read and a write offered together. These changes, with sections 3.1, 3.2
and 4.1 of the design plan and sections 3.1, 3.3 and 5.1 of the interface
datasheet, were reviewed from the requirements, the design plan and the
datasheet alone, once the changes had been written and tested. The cases
were worked from the documents' own terms. The bank arbiter's order of
posted pairs was mended after the review. That mend makes the RTL keep the
order that plan section 3.1 already stated, and it changes no interface, so
it was not reviewed again. The table gives each finding as it was raised,
with the outcome. No RTL changed for any of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - R1
     - The 256-cycle cancel rule counts from the taking edge, and a taken
       cancel waits for every command ahead of it in the pipeline. By the
       plan's own holds, an arm and two re-arms ahead of a cancel taken 256
       cycles before its due tick hold it for about 300 cycles, past the
       first read of its timer.
     - high
     - Kept, and stated. The plan (section 4.1) now says that five holds of
       its table can add up to more than the rule allows, so the rule rests
       on measurement. Scratch stress runs measured at most 144 cycles from
       taking to execution of a cancel behind full pipelines of re-arms,
       and no cancel taken 256 cycles or more ahead failed in about 500
       directed cases.
     - ``command_wait`` (cancels taken 272 to 796 cycles ahead under two
       due lists), and the reference model on every run
   * - R2
     - While the wheel lags, ``P`` steps every few cycles over empty slots,
       and an insert is placed again after every step that meets it, so
       the one placement again of the plan's table does not bound the wait.
     - high
     - Fixed in the datasheet (section 3.1) and the plan (section 4.1): the
       bounds are given while ``LAGGING`` is low, and a wait can grow with
       the lag.
     - scratch stress runs with ticks 8 to 16 cycles apart only
   * - R3
     - An arm that expires at once can take the expiry stage's cycle in
       which a walker request would be served on arrival, so the last
       event of a slot can come at 520 cycles, against 518 or 519.
     - medium
     - Fixed in the plan (sections 3.2 and 4.3): the drain can end one
       cycle later. The first event (section 4.2) is measured without
       contention and keeps its figures.
     - the workload run (519, 9)
   * - R4
     - A walker entry that must be deferred into a list whose drain is in
       flight would stand ahead of the drain's own entry in the walker's
       queue, so neither could leave.
     - medium
     - Not a fault. The walker takes a drain only with its own queue empty
       and no hop in flight, which the plan (section 3.1) now states.
     - ``command_wait`` (held credits, deferrals and drains)
   * - R5
     - The sum of the re-arm's holds did not add up, and the table's terms
       rest on reading alone.
     - medium
     - Fixed in the plan (section 4.1): the terms and their sums (116 and
       219 cycles) were worked again after the arbiter mend, which lets a
       pair wait behind four older pairs, and the datasheet gives 128 and
       224 cycles. The plan says that the terms are read from the RTL and
       not proven.
     - ``command_wait`` (limit 128 cycles), scratch stress runs (at most
       45 cycles)
   * - R6
     - "A stream without re-arms" cannot be told at the port, the wait's
       start is not defined, and the decision of a write to ``NOW`` is
       internal.
     - medium
     - Fixed in the datasheet (section 3.1): the wait is counted in edges
       with the command offered and ``cmd_ready`` low, the lower bound
       holds when none of the eight commands before it arms a timer that
       is not idle, and one edge is added for each write to ``NOW`` that
       the AXI slave answers in that time.
     - ``command_wait``
   * - R7
     - An arm taken after the old arming's due tick, on a lagging wheel or
       for a deferred timer, may count either way in ``CNT_REARM``, while
       the text allowed that only before the tick.
     - medium
     - Fixed in the datasheet (section 3.3): an arm taken less than 256
       cycles before that tick, or after it, may count either way.
     - the model's re-arm tracking in ``r4``
   * - R8
     - The AXI turn rule did not say at which edge the slave chooses, or
       whether a write with one valid high is offered, and "resolved as
       above" no longer pointed at the rule for a write and a counter
       update.
     - medium
     - Fixed in the datasheet (section 5.1): the slave chooses at the edge
       at which it leaves its idle state, a write needs both valids, and
       the counter rule is that of section 5.
     - ``axi_turns``
   * - R9
     - The datasheet omitted that the command path's turn needs a first
       entry that can leave and comes in every other cycle, the plan called
       the pause "a few cycles", and the owed read had no rule in the plan.
     - low
     - Fixed in the datasheet (section 3.1) and the plan (sections 3.1 and
       3.2).
     - none needed
