.. ----------------------------------------------------------------------------
.. plan.rst  Design plan, floorplan and clocking of timer_wheel
.. ----------------------------------------------------------------------------

===================================
Denebola-TW design plan
===================================

Denebola-TW (``timer_wheel``) is one slice of the DPU timer service. It holds
4,096 hardware timers on a hierarchical wheel of four levels of 256 slots,
with slots of 1 us, 256 us, 65.536 ms and 16.777 s, and delivers every expired
timer as an event to one of 16 scheduler queues. The block is one flat level
on ASAP7 with eight SRAM macros, closed at 800 MHz for a ten-year grade. Its
ports, registers and visible behaviour are specified in the *Denebola-TW
interface datasheet*; this plan gives the internal structure, the budgets that
follow from it, the floorplan and the clocking.

1. Operation
============

A tick is one microsecond, 800 core cycles. ``now`` counts synchronized
ticks, and the mover's position ``P`` is the last tick whose slots have been
detached. An arm is due at ``E = now + delay`` and is placed on a level by its
distance ``D = E - P``, level ``k`` holding distances from ``256^k`` to
``256^(k+1) - 1``. A timer is a node of a doubly linked list in one slot.

When ``now`` passes ``P``, the walker detaches the level-0 slot of tick
``P + 1`` and, at a rollover, the rolled-over slot of every higher level, all
in one cycle, and only then moves ``P``. The walker drains the level-0 list
and stages one event per node. The cascade unit walks the rolled-over lists,
highest level first, and places each node again from its exact due tick
against the current ``P``. A node that is already due expires at once. When
the cascade unit has no list of its own and the walker is still on its
current list, the cascade unit takes the walker's next level-0 list and
expires it, so a lagging wheel drains two due lists at once.

1.1 Lists
---------

Lists grow at the head. The head node keeps its slot number in its ``prev``
field and a tail node points ``next`` at itself. The bucket of a slot holds the
head together with a copy of the head node's ``next`` and ``sub``, so that an
insert writes the new node and rewrites the old head without reading either.
A node leaves its list only when it expires, when the cascade unit moves it,
or when a re-arm unlinks it. Cancel is lazy: it clears ``live`` in the
context word, and the mover drops the node when it comes due.

A detached list lives in a register of the mover: the walker's current and
next level-0 lists, the cascade unit's list for each of levels 1 to 3, and one
waiting list per queue for due timers whose staging FIFO is full. A node that
such a register names is unlinked through the register, whatever its own
head flag still says.

1.2 Words
---------

Each link and context word carries even parity over its other bits.

==================  ======  ===============================================================
Memory              Bits    Fields
==================  ======  ===============================================================
Link array          39      ``next[11:0]``, ``prev[11:0]``, ``level[1:0]``, ``sub[7:0]``,
                            ``head``, ``tail``, 2 spare, parity
Context array       39      ``cookie[31:0]``, ``queue[3:0]``, ``live``, spare, parity
Bucket array        32      ``head[11:0]``, ``head_next[11:0]``, ``head_sub[7:0]``
==================  ======  ===============================================================

Bucket words carry no parity, because the head, the copy of the head node's
``next`` and its ``sub`` take all 32 bits of the bucket macro's word. Lists
grow at the head, so the bucket keeps that copy in place of a tail.

A node in a waiting list keeps twelve due bits in ``{spare, level, sub}``,
the low twelve bits of its due tick, or those of ``now - 1024`` if it is
deferred more than 512 ticks late. Each waiting list also has an age from 0
to 2, which counts the multiples of 1,024 that ``now`` reaches while the list
holds a timer. A waiting timer staged from a list of age 2 reads ``late`` =
255, and any other waiting timer reads ``min(255, (now - D) mod 4096)`` of
its due bits ``D``, so ``late`` never reads below the true figure. The
*Denebola-TW interface datasheet* gives the rule exactly (section 4.1).

A timer's link and context words sit in bank ``^timer_id`` (the XOR of its
twelve bits) at word ``timer_id[11:1]``. The XOR spreads strided IDs evenly
over both banks, where bit 0 alone would put every even stride on one bank.

2. Units
========

Every unit is one module under ``rtl/``. The table lists them with their
synthesized size at SS, each unit synthesized alone (the event stage at
``STAGE_DEPTH`` 4; at 2 it is about 4,000 cells).

====================  ==============================================  ======  =========
Module                Function                                         Cells  Registers
====================  ==============================================  ======  =========
``tw_ingress``        command port register, two-entry skid buffer       700        231
``tw_cmd_unit``       placement pipeline, busy check, arm, cancel,     4,870      1,104
                      re-arm unlink
``tw_inserter``       slot lock, bucket read and write, link           1,364        243
                      writes (one in the command unit, one for the
                      cascade unit)
``tw_busy``           4,096 busy flags, one read, set and clear       16,717      4,097
``tw_bitmap``         4 x 256 occupancy bits, probes, next-due        12,578      1,444
                      search
``tw_timebase``       tick synchronizer and ``now``                      175         36
``tw_walker``         detach, level-0 walk, waiting-list drains        1,259        234
``tw_cascade``        rolled-over walk and placement                   2,531        561
``tw_expire``         staging decision, waiting lists                  6,489      1,374
``tw_bank_arbiter``   link and context ports, posted write queues      7,397      1,360
``tw_bucket_lock``    slot lock and bucket ports                         267          9
``tw_event_stage``    16 staging FIFOs, credits, output arbiter        7,495      3,631
``tw_regfile``        AXI4-Lite slave and registers                    3,315        562
====================  ==============================================  ======  =========

The frozen RTL synthesizes to 72,230 cells with 13,799 registers at
``STAGE_DEPTH`` 2, against the planned 50,000. The busy vector and the bitmap
unit are the largest departures from the plan's estimate (12,000 and 7,000):
each busy flag needs its own set and clear gate besides the 4,096-way read
multiplexer, and the bitmap serves six probes (four for the detach, two for
the inserters) and three clear ports. The table's unit sizes come from the
first full RTL; the later throughput work (second holding pairs, insert
stage, deeper cascade pipeline) added about 6,000 cells.

Layout adds about 28,000 cells more. Timing-driven placement keeps about
23,600 buffers, most of them on the wide fan-outs of the busy vector and
the bitmap unit, hold repair adds about 4,800 delay cells, most of them on
scan shift paths, and the clock tree, port buffers and setup repair add
about 2,700. Placement and repair remove about 3,000 synthesized cells. The
planned size is therefore 72,000 cells after synthesis and 100,000 placed,
taps and fill aside. The record of the final sign-off run gives the placed
count by kind, from ``make cell-census``. ``STAGE_DEPTH`` stays at 2, as the
sizing rule of section 2.1 chose it. The sign-off's size check judges the
synthesized netlist, 70,976 cells without buffers and ties, against 1.5
times the planned count of the specification's limits.

2.1 Sizing
----------

``STAGE_DEPTH`` may be 2 to 8. First synthesis of the full design gave the
counts below, so the depth nearest the planned 50,000 cells, 2, is used.

=============  ========  ==========
STAGE_DEPTH    Cells     Registers
=============  ========  ==========
2              65,365    13,191
4              68,422    14,903
8              74,254    18,279
=============  ========  ==========

3. Memory budget
================

Each macro serves one access a cycle. The table gives the accesses of each
operation.

=============================  =====================  =========  ================  ===============
Operation                      Link                   Context    Bucket            Flops
=============================  =====================  =========  ================  ===============
Arm of an idle timer           2 writes (1 if empty)  1 write    1 read, 1 write   busy, bitmap set
Cancel of an armed timer       none                   1 write    none              none
Expiry or drop (level 0)       1 read                 1 read     none              busy clear
Cascade move                   1 read, 2 writes       1 read     1 read, 1 write   bitmap set
Move to a waiting list         2 writes more          none       none              none
Drain of a waiting list        1 read                 1 read     none              busy clear
Re-arm unlink                  up to 3 reads,         none       up to 1 write     none
                               2 writes
=============================  =====================  =========  ================  ===============

The sustained mix of the interface datasheet (section 7) takes one command
every 2 cycles, three arms to one cancel, with 58% of the arms on level 0,
40% on level 1 and 2% on level 2, and makes one move every 2 cycles, at most
a third of them cascades. Per 2 cycles the link banks then carry 1.5 arm
writes, 1 chain read and 0.67 cascade writes, 3.17 of their 4 accesses. The
context banks carry 1 write and 1 read of 4. The busiest bucket memory,
level 0, carries the inserts of 58% of the 0.75 arms (0.87 accesses) and, if
every cascade comes from level 1, those of 0.33 cascades (0.67 accesses),
1.54 of its 2 accesses. Level 1 carries the inserts of 40% of the arms (0.6
accesses) and the cascades from level 2.

3.1 Arbitration
---------------

The walker issues its chain reads in even cycles and the cascade unit in odd
cycles, so the two chains never meet, and each hops once every 2 cycles. A
chain read takes its bank first. Writes are posted: each writer (command unit,
cascade inserter, expiry stage) has holding registers for two pairs of writes,
and pairs enter a four-entry queue per bank in the order in which they were
posted, kept in a queue of the writers of the waiting pairs, so that two
writes to one word keep their order however long they wait. A read of a word
that is still queued waits, and gives the next cycle of its bank to a write if
one is queued. A bank whose queue holds three writes takes a write before any
read, so the chains can never starve the writes. A read turned away by that
rule is owed its bank: no new pair enters the bank's queue until the read is
served or the queue is empty, so steady writes can never shut a chain out.

Each level's bucket memory has one port, so the slot lock is held per level:
an inserter holds its level for the read cycle and the write cycle, and the
detach takes every level it needs in one cycle. The detach goes before both
inserters and before a reservation, and no inserter is granted a level that
a waiting detach needs, so the detach waits at most for the second cycle of
a hold already granted.

When both inserters ask for one level, the command unit's goes first,
because the command port has the least rate to spare. Arms on one level ask
for it again as each hold ends, so a cascade insert that has asked for 15
cycles without a grant reserves its level against the command unit from the
next cycle until it is granted (``cascade_wait``, limit 15). Behind arms
offered in every cycle, the cascade insert is therefore granted in the 17th
cycle of its request, after 8 arm grants, and one cascade insert and 8 arms
share every 18 cycles. The limit keeps the command rate of the sustained
mix, whose cascade inserts seldom wait that long, and bounds the wait of a
cascade behind arms on its level.

An inserter that takes the lock after ``P`` has moved since its placement
writes nothing in its hold and is placed again. The count of the cascade
inserter restarts with that hold, because it clears whenever the cascade
inserter holds a level, so an insert placed again on a level that arms keep
busy can wait 16 cycles more there.

The expiry stage takes one timer a cycle from three queues of two entries,
those of the walker, the cascade unit and the command path. The walker's goes
first, since a walker request that finds its queue empty is served in the
cycle it arrives (section 4.2), and the cascade unit's goes before the command
path's. The walker and the cascade unit hand on timers in opposite phases, so
together they can fill every cycle of the stage for as long as they have due
timers. A full command queue whose first entry can leave therefore goes first,
though never in two cycles running, and the command path is served within two
cycles of filling its queue. The entry cannot leave only while it must be
deferred and the deferral waits for its bank's write queue or for a drain of
its waiting list that the walker has taken. The other queues go on in those
cycles, and the walker's drain entry ends the wait. The walker takes a drain
only with its own queue empty and no hop in flight, so no entry of its own
stands ahead of the drain entry, and the rule cannot lock the stage.

3.2 Re-arm
----------

An arm of an armed timer asks the mover to pause. Both contexts finish the hop
in flight, the cascade pipeline and the expiry stage empty, and the command
unit then unlinks the node: it reads the node, its predecessor and its
successor as needed, rewrites them, and updates the bucket copy or the list
register that named the head. The node is then inserted as a new arm. The
pause lasts at most 68 cycles (section 4.1) and never a whole list, so a
re-arm does not wait for the mover to finish a list.

Commands and the mover therefore wait for each other only for a bounded number
of cycles, whatever the length of the due lists. The command path waits at
each unit that it shares with the mover (the bank queues, the slot lock and
the expiry stage) for at most the holds of section 4.1, and at most one pause
per re-arm, so every command is taken within the bound of the interface
datasheet, section 3.1, while the mover drains any number of timers. The mover
in turn gives up at most every other cycle of the expiry stage, and only to
arms that expire at once, so the walker still hops once every 2 cycles and a
slot drains at most one cycle later (section 4.3).

4. Pipelines and latency
========================

4.1 Command path
----------------

============  ============================================================
Stage         Work
============  ============================================================
Ingress       port register and skid buffer, ``now`` taken
A             due tick ``E`` and lag ``now - P``
B             distance and rounded distances
C             level, slot and ``sub``; busy flag read, set for a plain arm
Execute       context write; an arm is handed to the insert stage, a cancel
              completes (1 cycle each; a re-arm unlinks its node first)
Insert        slot lock and bucket read; link writes and bucket write
              (2 cycles), or a second placement if ``P`` has moved past the
              slot, and then an expiry push if the timer has fallen due
============  ============================================================

The execute stage hands an arm to the insert stage only when that stage is
idle, so arms run at one every 2 cycles. A cancel or an illegal command behind
an arm completes while the arm's slot is written. A re-arm waits for the
insert stage to empty before it pauses the mover, so an unlink never meets a
pending insert. A cancel of the timer that the insert stage holds clears that
timer's live bit there too, so that an arming which turns out to be due
leaves no event after it was cancelled. Three arms and one cancel therefore
take 6 cycles, and the command unit takes up to 667 commands per 1,000 cycles
before lock and bank waits, above the 500 that the sustained mix needs.

A command at the port waits for the command in the execute stage, because
every stage ahead of it moves on when that one completes. The table gives
the longest hold of each resource that the execute and insert stages share
with the mover, as read from the RTL.

=========================  ======  ==============================================
Hold                       Cycles  Cause
=========================  ======  ==============================================
Write pair to bank queue   30      up to four older pairs of the other two
                                   writers ahead and its own, moves at most
                                   about 6 cycles apart while a bank's queue
                                   drains and a refused read is served
Expiry stage entry         36      2 for the turn, and a deferral held 3 by a
                                   drain in flight, 1 by an offer and 30 by its
                                   write pair
Slot lock                  4       a detach and a cascade reservation, 2 each
Insert of an arm           75      a write pair before the lock is asked, the
                                   slot lock, one placement again (4) and an
                                   expiry stage entry when that placement finds
                                   the timer due
Pause for a re-arm         68      8 cycles of mover after the last pause, 12
                                   for the hop in flight and the cascade
                                   pipeline, and 48 for the expiry stage to
                                   defer six entries, the first behind two
                                   pairs of the cascade inserter
Unlink                     35      seven link accesses of about 3 cycles, a
                                   queued write to the node (8) and a write
                                   pair while the mover is paused (6)
=========================  ======  ==============================================

An arm or cancel waits for the insert of the arm before it, its context write
(5 cycles) and an expiry stage entry, 116 cycles in all. A re-arm adds its
pause and its unlink, 219 cycles. The interface datasheet, section 3.1, rounds
these up to 128 and 224 cycles. The table counts one placement again, which
holds while ``P`` keeps up with ``now``. While the wheel lags, ``P`` can step
every few cycles over empty slots, and every step that meets an insert places
it again, so the bounds are given only while ``LAGGING`` is low. The terms are
read from the RTL and not proven. Scratch stress runs outside the delivered
testbench, with due lists of 600 timers and more, held credits, arms on one
link bank, a lagging wheel and streams of re-arms of walked and cascaded
timers, measured waits at the port of at most 45 cycles. The testbench run
``command_wait`` measures 5 cycles, and 4 with timers deferred.

A taken command executes after at most the five commands ahead of it (in the
ingress output register, stages A to C and execute). A cancel or re-arm taken
256 cycles before its due tick must execute before the mover reaches its
timer, a few cycles after the synchronized tick (section 4.2). By the table,
five holds can add up to more than that, so the rule of the interface
datasheet, section 3.3, rests on measurement and not on these terms. The
stress runs measured at most 144 cycles from the taking edge of a cancel to
its execution, and 172 for any command, and no cancel or re-arm taken 256 or
more cycles ahead of its due tick let the old event leave in about 500
directed cases behind full pipelines of re-arms and of arms that expire at
once.

4.2 First event
---------------

A tick toggle that meets setup at edge *k* reaches the second synchronizer
stage at *k*\ +1 (the synchronized tick *s*) and ``now`` at *s*\ +1. The
detach takes the next edge, and the list head is registered at *s*\ +3. The
chain read waits for the walker's phase and is issued at *s*\ +4 or *s*\ +5.
The read data register follows, with the expiry decision in the same cycle
when the walker's request queue is empty, and then the FIFO write and the
port register one edge each. The scheduler therefore samples the first event
at *s*\ +8 or *s*\ +9, depending on the phase, against the limit of 10. The
testbench measures 9.

4.3 Slot drain
--------------

The walker hops once every 2 cycles, so the last event of a slot of 256
timers is sampled 510 cycles after the first, 518 or 519 cycles after the
synchronized tick, against the tick of 800. The cascade unit runs in the
other phase and never delays it. An arm that expires at once during the
drain can take a cycle of the expiry stage ahead of a walker request, which
then waits one cycle, so the last event can come at 520 cycles. The
testbench measures 519.

5. Clocks, resets and modes
===========================

``clk`` runs at 1.25 ns and ``axi_clk`` at 2.5 ns, divided outside the block
and phase-aligned with ``clk``, so paths between them are timed as synchronous
paths. The AXI slave runs on ``axi_clk`` and passes each transfer to the
registers in the ``clk`` domain by a toggle that the ``clk`` side takes at the
first edge where it differs from its copy, whatever the phase.

``tick_toggle`` passes a two-stage synchronizer and an edge detector, and is
held off while ``scan_mode`` is high so that no untimed input moves the time
base during scan capture. Each reset passes a two-stage synchronizer into its
domain and then acts synchronously, because the ASAP7 scan flops have no
asynchronous reset. The synchronizer flops sit on the scan chains, so the
tester sets the resets through the chains.

The modes are ``func`` and ``shift``. ``shift`` clocks both clocks at 10 ns
with ``scan_en`` and ``scan_mode`` high. Every flop is a scan flop, the clock
gates of the busy vector, the bitmap and the staging FIFOs are ICG cells whose
test enable is ``scan_en``, and chains 0 to 6 hold ``clk`` flops while chain 7
holds the ``axi_clk`` flops.

6. Floorplan
============

The outline is an L around the scheduler's queue-manager corner, with the
notch at the north-east taking a quarter of the bounding box. The trial
outline is a 250 um by 230 um box with a 125 um by 115 um notch, which gives
an L-shaped core of 43,125 um2. The macros take 14,951 um2 (four 2048x39 at
20.33 x 166.6 um and four 256x32 at 8.36 x 42 um), and the cells of the first
synthesis about 9,100 um2 before scan, so the trial outline already sits at
56% before the scan flops are swapped in, above the 54% that fixes the outline
at RTL freeze. The floorplan therefore derives the outline from the cell area
with every flop counted at its scan twin's size: the bounding box keeps the
trial's aspect and the notch its quarter share, and the L-shaped core is
sized so that cells, taps and macros fill 54% of it.

The link and context banks stand in the full-height west leg, flush with the
north edge, as two pairs whose pin edges face a channel between the two
macros of the pair: link pair west, context pair east. Their address and
control pins lie at the south end, towards the bank arbiter below them. The
command ingress sits below the macros, with its pins on the west edge. The
four bucket memories stand on the south edge of the south-east leg beside
the walker, the cascade unit and the bitmap unit. The event stage sits at the
inner corner of the L, between the two notch edges that carry the event and
credit ports. The register file and the tick synchronizer sit by the south
edge with the AXI, tick, clock, reset and scan pins.

Signals route on M2 to M7. The clock root sits at the centre of the L, and
the trunk from the root to the last buffer above the leaves routes on M6 and
M7.

The standard-cell rows stop one row short of the die's north and south edges
and four rows short of the notch's north-facing edge. A rail on a die edge
lies half outside the die, where no via stack can be placed, and below the
notch the M9 straps end 1 um short of the edge.

6.1 RTL freeze and outline
--------------------------

The RTL first froze at commit 2b20321. Its synthesis gave 71,821 cells with
13,714 registers, and its cells took 10,797 um2 with every flop counted at
its scan twin's size. With the macros' 14,952 um2, 54% utilization needs an
L-shaped core of 48,092 um2, so the outline is fixed at a 264.06 um by
243.00 um bounding box with a 132.30 um by 121.50 um notch. The bounding box
is 64,167 um2 of die area.

The sustained mix then missed its command rate, so the command unit gained
its insert stage (section 4.1). A bench check later found a timer lost when
a deferral met the walker's take of a drain of the same waiting list, and a
deferral now waits while its queue's drain is offered. The RTL froze again
at commit cae009d. Its synthesis gives 72,230 cells with 13,799 registers
and about 10,860 um2 of cells at scan size. The outline stays as fixed
above, and cells, taps and macros fill 54.0% of the L.

6.2 Power grid
--------------

The grid is fed from the M9 straps, which are the block's supply pins. The
table lists its layers.

=====  ==============  ==============  ===========================================
Layer  Width (um)      Pitch (um)      Use
=====  ==============  ==============  ===========================================
M1     0.018           0.54            rails along the rows
M2     0.018           0.54            rails over the M1 rails
M5     0.216           2.16            straps over each memory, on its M4 pins
M8     0.08            5.4             horizontal mesh, midway between two rails
M9     1.6             10.8            vertical mesh, VDD and VSS 5.4 um apart
=====  ==============  ==============  ===========================================

Each rail takes a via stack to every M9 strap of its net that crosses it,
one every 10.8 um. The stacks use a 0.114 um cut pitch, which keeps the V6
and V8 cut spacing, and four columns, so that their M7 pads stay under the
0.64 um width limit of M7. M8 takes no vias from the rails, and its straps
pass 0.07 um beside the stacks of both nets. It carries the memory straps
to M9 through two-cut stacks, whose 0.132 um M7 pads are no even multiple
of the M7 minimum width. The memories draw 3 mW (2048x39) and 1 mW (256x32)
each in the IR analysis.

6.3 Placement and routing
-------------------------

Cells are placed at a target density of 0.55. After timing-driven sizing the
cells need 0.47 of the free core area, so the placer can still spread
clusters with many wires per cell, such as the bitmap unit. A soft placement
blockage covers the channel between the two link banks. Without it the
placer fills the channel with busy vector logic, which has no pins on the
link banks, and its wires run the length of the channel. The blockage binds
global placement only, so repair and clock tree buffers may still stand in
the channel. The channel between the context banks keeps its cells, which
are the arbiter, expiry and event stage logic that the context banks serve.

Global routing keeps part of each layer's free tracks back for the detailed
router. The reserve is largest on M2 and M3, where the detailed router makes
its pin access. In run s08, 6,924 of its 7,318 first-pass violations lay on
M2, V2 and M3, and 134 on M6, V6 and M7. The table lists the reserves.

=====  =======  =========================================
Layer  Reserve  Main use
=====  =======  =========================================
M2     25%      cell pin access, rails
M3     25%      cell pin access
M4     20%      memory pins, west and east port pins
M5     20%      memory straps, south and north port pins
M6     15%      long horizontal wires, clock trunk
M7     15%      long vertical wires, clock trunk
=====  =======  =========================================

Under every M9 strap each rail takes a via stack to the strap, one every
0.54 um along it. The global router's gcells are 0.57 um wide, so the column
of gcells that holds a strap's stacks keeps fewer tracks on every layer than
the columns beside it. All the overflow of s08 but three edges stood in
such columns (section 6.4), and so did every edge that the later runs left
after repair.

6.4 Global-route overflow
-------------------------

Runs s06 to s08 ended global routing with 51 tracks of overflow on 51 gcell
edges (49 after the repair's incremental route), while detailed routing was
clean. Every such edge was one or two tracks over its reduced capacity and
still had free tracks. The table gives the overflow of s08 by layer.

=====  ==========  ================
Layer  Direction   Edges over (s08)
=====  ==========  ================
M2     horizontal  5
M3     vertical    3
M4     horizontal  18
M6     horizontal  25
=====  ==========  ================

The router's congestion report of s08 names 45 gcells. Of these, 42 stood
between y = 20 and 37 um in the stack columns of five M9 straps (x = 164.7,
175.5, 180.9, 186.3 and 191.7 um), 30 of them under the strap at 180.9 um,
and the tightest area was (179.0, 26.2) to (181.3, 28.5) um, 101% full. The
other three lay over the south-west corner of context bank 1, whose address
and control pins sit there. No overflow stood in the memory channels, at the
port pins or at the notch corner.

These columns cross the bitmap unit, which the placer had packed at its
target density of 0.60 between x = 157 and 203 um and y = 12 and 50 um. All
517 nets on the overflowing edges are logic nets of that unit, and none
reaches a memory or a port. The longest run 40 to 50 um from east to west.
They carry the occupancy bits of levels 1 and 2, rebuffered to fanouts of 8
to 10, into the six probes and the next-due search. In the stack columns the
global router had 3.1 tracks of M6 in use against 5.2 in the columns beside
them, and put the other wires on M2 (7.7 tracks against 5.8) and M4, which
then overflowed. The cause is therefore the wiring density of the bitmap
unit at the placer's target density, where the stacks under the straps take
their share of the tracks.

The placement target density was lowered from 0.60 to 0.55, which spreads
the bitmap unit over more rows, the reserves above M3 were lowered (section
6.3), and the link channel was closed to global placement. At 0.55 with the
old reserves (run b08) six edges were left, one track over each, and the
three still left after repair stood in stack columns in the bitmap unit and
below the notch. The route stage's global route, repeated on the placement
of b08 with the new reserves, left four edges, all in the stack column at
x = 29.7 um in the middle of the link channel, which the busy vector logic
filled to y = 176 um. Run b09 placed at 0.50 instead of closing the channel.
It left two edges, and the buffers on its longer wires took the placed
utilization to 59.2%, over the limit of 59%. Run b10, the layout of the
present settings, left the link channel to the memory wiring and ended
global routing with no overflow.

The grid was left as it is. Narrower stacks under the straps would return
the lost tracks, but they would need the grid's DRC and IR sign-off again.
The table compares the runs. Overflow is counted in gcell edges at the end
of the first global route and after the repair's incremental route, and the
router's timing is its own on the final database with its extracted
parasitics, in the func mode, one corner per session.

====================================  =======  =======  ===========  ===========
Figure                                s08      b08      b09          b10
====================================  =======  =======  ===========  ===========
Placement target density              0.60     0.55     0.50         0.55
Link channel                          open     open     open         closed
Route reserve                         25%      25%      section 6.3  section 6.3
Overflow, first global route (edges)  51       6        2            0
Overflow after repair (edges)         49       3        1            0
Tightest gcell area                   101%     95%      92%          93%
Detailed-route violations             0        0        0            0
Setup WNS at SS (ps)                  +54.0    +96.7    +31.7        +55.1
Setup WNS at FF (ps)                  +347.3   +344.6   +354.1       +363.6
Hold WNS at SS (ps)                   +36.3    +36.6    +40.1        +42.3
Hold WNS at FF (ps)                   +6.9     +11.8    +10.6        +10.4
Sign-off setup WNS (ps)               +60.1    +102.8   +40.1        +68.7
Sign-off hold WNS (ps)                +8.1     +10.3    +10.1        +10.0
Placed cells                          100,561  100,928  102,550      100,433
Cell area (um2)                       13,104   13,141   13,388       13,250
Cells, taps and macros in the L       58.64%   58.72%   59.23%       58.95%
====================================  =======  =======  ===========  ===========

Against s08, b10 gains 9 ps of setup slack at SS at sign-off, and its
cells take 146 um2 more, 0.3 points of the L. The sign-off's slack and
electrical checks were run on b08, b09 and b10. Its DRC, IR and antenna
checks were not run on them.

7. Timing budgets
=================

Setup is closed at SS, 0.63 V, 100 C with 5% OCV on cells and nets, a further
4% late derate on cell delays for aging (late cell derate 1.092), and 10% on
the typical-only SRAM views (late 1.15 with aging, early 0.90). Setup
uncertainty is 40 ps and hold uncertainty 10 ps. Hold is closed at SS and FF.
Transition is held to 100 ps on data and 50 ps on clock nets.

The two paths that the requirements name are kept to one cycle by the
structure: a chain read returns ``next`` into a register at the macro pins,
and the following cycle carries it through the bank XOR, the posted-write
check and the address multiplexer to the other or the same bank; and the
256-bit next-due search is split over two pipeline stages. The command port
has 625 ps outside the block, so its inputs go straight into flops. The event
and credit ports have 440 ps and are registered at the notch.

7.1 Hold margins
----------------

Hold is repaired at SS and FF together. After the clock tree and again on
global routes, repair aims at 15 ps of hold slack on every path, and the
ECO round on extracted wires repairs any path left below 0 ps. In run s08
the global routes kept 15.0 ps everywhere, extraction took 8.1 ps from the
worst path (6.9 ps left in the router's extraction), and the sign-off read
8.1 ps at FF.

A top that reads a block flat times hold inside it 4 to 6 ps worse than the
block alone, as the sign-off tool's notes on closing ASAP7 blocks of
20,000 cells and more state (``signoff help closing``). The worst path of s08 at FF
starts at an input port, so the layout gives every clocked port a hold
margin of 6 ps, the larger figure, on top of the 15 ps. The flow's
constraints take each port's minimum input and output delay 6 ps earlier
than ``func.sdc`` (``port_hold_margin`` in the flow settings). Repair then
aims at 21 ps on port paths on global routes, and the ECO round repairs any
port path left below 6 ps after extraction. ``scan_en`` and ``scan_mode``
are held constant in both sign-off modes and get no margin. Register paths
keep the 15 ps aim, and at FF they end at 10 ps or more, which also covers
the flat read.

The worst hold paths were found on the final database with its extracted
parasitics, one corner per session, with each mode's own constraints. The
table gives the worst path of each mode and corner in s08 and in b10, the
layout of the present settings. Register names leave out the synthesis
suffix, and a path that ends on ``SI`` is a scan shift path between two
registers.

=====  ======  ===  =====================================  ========================================  ==========  ==========
Mode   Corner  Run  Start                                  End                                       Class       Slack (ps)
=====  ======  ===  =====================================  ========================================  ==========  ==========
func   SS      s08  ``u_walker.position[8]``               ``u_walker.position[2]`` SI               register    +36.3
func   SS      b10  ``u_cascade.s3_sum[67]``               ``u_cascade.s1_due[9]`` SI                register    +42.3
func   FF      s08  ``axi_wdata[17]``                      ``u_regfile.u_axi.req_wdata[17]``         input port  +6.9
func   FF      b10  ``u_busy.g_group[55].group_bits[24]``  ``u_busy.g_group[47].group_bits[54]`` SI  register    +10.4
shift  SS      s08  ``u_walker.position[8]``               ``u_walker.position[2]`` SI               register    +36.3
shift  SS      b10  ``u_cascade.s3_sum[67]``               ``u_cascade.s1_due[9]`` SI                register    +42.3
shift  FF      s08  ``axi_wdata[17]``                      ``u_regfile.u_axi.req_wdata[17]``         input port  +6.9
shift  FF      b10  ``u_busy.g_group[55].group_bits[24]``  ``u_busy.g_group[47].group_bits[54]`` SI  register    +10.4
=====  ======  ===  =====================================  ========================================  ==========  ==========

Both modes reach the same worst paths, because the scan flops check hold on
``D`` and ``SI`` whatever ``scan_en`` holds. The table gives the worst path
of each class at FF, where every class is tightest.

==============  =================================================================================  ========  ========
Class           Worst path in b10                                                                  s08 (ps)  b10 (ps)
==============  =================================================================================  ========  ========
Input port      ``scan_in[7]`` to ``u_regfile.u_axi.req_word[4]`` SI                               +6.9      +16.1
Output port     ``u_regfile.u_axi.axi_rdata[23]`` to ``axi_rdata[23]``                             +34.7     +45.8
Memory input    ``u_arbiter.cq_id[1][21]`` to ``addr_in[8]`` of context bank 1                     +19.7     +16.5
Register        ``u_regfile.u_axi.req_wdata[0]`` to ``u_regfile.error[0]``                         +15.8     +11.9
Register, scan  ``u_busy.g_group[55].group_bits[24]`` to ``u_busy.g_group[47].group_bits[54]`` SI  +11.2     +10.4
==============  =================================================================================  ========  ========

The sign-off's slack check read +10.0 ps of hold at FF on b10, on the same
busy vector scan path, against +8.1 ps on the input port path of s08.

