.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and visible behaviour
.. ----------------------------------------------------------------------------

=================================
Denebola-TW interface datasheet
=================================

Denebola-TW (``timer_wheel``) holds 4,096 hardware timers on a four-level
hierarchical wheel. Protocol engines arm and cancel timers on the command
port, and every expired timer leaves as a 52-bit event to one of 16 scheduler
queues. This datasheet gives everything that can be seen at the ports and in
the registers, with the rules that a testbench needs. Internal structure is in
the design plan.

1. Ports
========

The block has the ports below. Every input is sampled, and every output is
launched, on the rising edge of its clock.

======================  ====  ========  ==============================================================
Port                    Dir   Clock     Function
======================  ====  ========  ==============================================================
``clk``                 in    --        core clock, 800 MHz (900 MHz in release 1.3)
``axi_clk``             in    --        register clock, 400 MHz (450 MHz in release
                                        1.3), ``clk`` divided by 2 outside the block,
                                        rising edges aligned with ``clk``
``rst_n``               in    async     core reset, active low
``axi_rst_n``           in    async     register-port reset, active low
``tick_toggle``         in    async     each edge is one wheel tick
``cmd_valid``           in    clk       command offered
``cmd_ready``           out   clk       command taken when both are high
``cmd_opcode[1:0]``     in    clk       ``01`` arm, ``10`` cancel, ``00`` and ``11`` illegal
``cmd_timer_id[11:0]``  in    clk       timer
``cmd_delay[31:0]``     in    clk       delay in ticks (arm only)
``cmd_queue[3:0]``      in    clk       scheduler queue of the event (arm only)
``cmd_cookie[31:0]``    in    clk       returned in the event (arm only)
``evt_valid``           out   clk       one event, high for one cycle per event
``evt_queue[3:0]``      out   clk       queue of the event
``evt_data[51:0]``      out   clk       ``{late[7:0], timer_id[11:0], cookie[31:0]}``
``evt_link_up``         out   clk       low while the core is in reset
``crd_return[15:0]``    in    clk       bit ``q`` high for one cycle returns one credit of queue ``q``
``crd_link_up``         in    clk       high while the scheduler can take events
``axi_*``               --    axi_clk   AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``             in    --        scan shift enable, low in functional mode
``scan_mode``           in    --        scan test mode, low in functional mode
``scan_in[7:0]``        in    --        scan chain inputs
``scan_out[7:0]``       out   --        scan chain outputs, low in functional mode
======================  ====  ========  ==============================================================

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

2. Time base
============

``now`` is the number of ticks counted since the core reset ended, modulo
2^32. A level change of ``tick_toggle`` that meets setup at ``clk`` edge *k* is
taken by the second synchronizer stage at edge *k*\ +1, which is the
*synchronized tick*, and ``now`` counts it from edge *k*\ +2 on. Ticks must be
at least 8 ``clk`` cycles apart. A tick is 800 cycles in the product at 800
MHz and 900 cycles at 900 MHz, and the testbench may run them faster.

The mover works through the ticks in order. Its *position* ``P`` is the last
tick whose slots it has detached. ``P`` follows ``now`` within a few cycles
while the wheel keeps up, and trails it while the block catches up after a
burst. Both are readable (``NOW``, ``POSITION``).

3. Commands
===========

3.1 Transfers
-------------

A command is taken at the edge at which ``cmd_valid`` and ``cmd_ready`` are both
high. A command that is offered but not yet taken may be withdrawn or
changed. Only the command present at the taking edge counts. ``cmd_ready`` is
low while the core is in reset, for the first cycle after it ends and, from
release 1.4, in the cycle in which a write to ``NOW`` is decided (section 5).
Commands take effect in the order in which they were taken, and every command
is taken within a bounded time, whatever the state of the scheduler port.

A command waits at the port while the command ahead of it in execution is
held. The longest holds come from the mover. A re-arm pauses the mover and
unlinks its node, and an arm that expires at once as it is placed (section
3.2) is handed to the expiry stage, which the walker and the cascade unit
share with the command path. While the command path holds two such arms, the
expiry stage serves it ahead of the mover in every other cycle, so the mover's
due lists never hold commands for their length. The wait of a command is the
number of edges at which it is offered with ``cmd_ready`` low, from the first
such edge to its taking edge, while ``cmd_valid`` stays high. Outside a core
reset and while ``LAGGING`` is low, it is at most 224 edges, plus one for each
write to ``NOW`` that the AXI slave answers in that time, and at most 128
edges when none of the eight commands taken before it arms a timer that is not
idle (section 3.3). Both bounds hold with timers deferred to waiting lists and
drained, whatever the scheduler returns. They are derived in the design plan,
section 4.1. While the wheel lags, an arm is placed again at each step of
``P`` that meets its insert, so a wait can grow with the lag.

3.2 Arm
-------

An arm makes the timer due at tick ``E = N + max(delay, 1)`` (modulo 2^32),
where ``N`` is the value of ``now`` just before the edge at which the command
is taken. An arm taken at the edge at which ``now`` counts a tick keeps the
old value. If the timer was already armed, the earlier arming is replaced (a
*re-arm*). The event carries the queue and cookie of the latest arm.

The arm is placed against the position ``P`` at the time of placement, with
the distance ``D = E - P`` taken in 33 bits (``E`` is first extended by the
number of wraps). The level ``k`` is the one whose range holds ``D``:

=======  ====================  ===============
Level    Distance ``D``        Slot length
=======  ====================  ===============
0        1 to 255              1 tick (1 us)
1        256 to 65,535         256 ticks
2        65,536 to 2^24 - 1    65,536 ticks
3        2^24 to 2^32 - 1      2^24 ticks
=======  ====================  ===============

On levels 0 and 1 the timer expires at tick ``E`` exactly. Otherwise ``E`` is
rounded up to a multiple of 256 and the level is chosen again from the rounded
distance. If the level is then 3, the original ``E`` is rounded up to a multiple
of 65,536 instead. The rounded tick ``E'`` is when the timer expires, so a
timer on level 2 or 3 never expires early and at most 1/256 of its distance
late. An arm whose rounded distance is 2^32 or more is *refused*: it changes
nothing (an armed timer keeps its earlier arming) and is counted in
``CNT_REFUSED``; a refused arm is counted in neither ``CNT_ARM`` nor
``CNT_REARM``. An arm is refused exactly when ``(now - P) + delay + r`` reaches
2^32, where ``r`` is the amount that rounds ``E`` up to a multiple of 65,536,
so every delay up to 0xFFFE_0000 ticks is taken at any lag ``now - P`` below
65,536.

Examples, with ``P = now``:

==============  ==============  ==============  =======
``P``           delay           ``E'``          Level
==============  ==============  ==============  =======
0x0000_0100     0 or 1          0x0000_0101     0
0x0000_FF80     0x0000_FF00     0x0001_FE80     1
0x0000_FF80     0x00FF_FFFF     0x0101_0000     3
0x0000_FE80     0x00FF_FFFF     0x0101_0000     3
0x0000_0000     0x00FF_0001     0x00FF_0100     2
0x00FF_FF01     0xFFFF_FFFF     refused         --
0x0000_0000     0xFFFF_0000     0xFFFF_0000     3
0x0000_0000     0xFFFF_0001     refused         --
==============  ==============  ==============  =======

An arm accepted with ``N`` one tick short of a synchronized tick may be placed
after ``P`` has moved on. Its distance is then zero or less, and it expires at
once, with ``late`` counting from ``E``.

3.3 Cancel
----------

A cancel of an armed timer stops its event. Cancel is lazy: the timer keeps
its place on the wheel, marked cancelled, until the mover reaches its due tick
``E'`` and drops it (``CNT_DROPPED``). Until then the timer is *linked*. A
timer that has never been armed, whose event has been staged, or whose
cancelled place has been dropped is *idle*. An arm of a linked timer, armed or
cancelled, is a re-arm and is counted in ``CNT_REARM``. The timer is judged
linked when the arm takes effect, so an arm taken less than 256 cycles before
the old arming's due tick, or after it, may count either way. A cancel of a
linked timer is counted in ``CNT_CANCEL``, and a cancel of an idle timer has
no effect and is counted in ``CNT_CANCEL_IDLE``. A cancel, or a re-arm, of a
timer whose due tick has been reached by the mover may come too late: the old
event may then still leave. This is the only case in which the outcome depends
on timing, and it is bounded as follows. A cancel or re-arm taken at least 256
``clk`` cycles before the synchronized tick at which ``now`` reaches ``E'``
always stops the old event. Otherwise the order is free: the old event leaves
once or not at all, and a re-arm still gives exactly one event for the new
arming.

3.4 Commands on one timer
-------------------------

Commands on one timer take effect in order, whatever their spacing, with the
rule of 3.3 for an arming that is already due. Examples: arm then cancel in
neighbouring cycles gives no event; arm, cancel, arm gives one event for the
second arm; arm then arm gives one event, for the second arm.

3.5 Illegal opcodes
-------------------

A command with opcode ``00`` or ``11`` is taken, ignored and counted in
``CNT_ILLEGAL``.

4. Events and credits
=====================

4.1 Events
----------

Every expired timer that was not cancelled gives exactly one event on
``evt_valid`` with its queue on ``evt_queue`` and ``evt_data = {late,
timer_id, cookie}``. ``late`` is ``min(255, now - E')`` taken when the event
is staged inside the block, so it is 0 on a wheel that keeps up, with one
exception. A cascade insert to a level on which arms are offered in every
cycle is granted once in 18 cycles (section 7), so a rolled-over list of *n*
timers bound for that level takes about 18 *n* cycles to move. Its timers that
fall due meanwhile can leave up to about ``ceil(18 * n / t)`` ticks late, for
a tick of *t* cycles, while ``P`` equals ``now`` and ``LAGGING`` is low. The
cascade unit walks the rolled-over lists highest level first, so at a rollover
of level 2 under arms on level 1, the timers of the level-1 list wait in the
same way behind the level-2 list's *n* timers bound for level 1. In
simulation, with ticks of 800 cycles, the last timer of a level-1 slot of 256,
due at the first tick after the rollover, left 4,598 cycles after it with
``late`` = 4, and a level-1 list behind 256 level-2 timers bound for level 1
left after 4,636 cycles with ``late`` = 4.

Events of one queue leave in the order in which they were staged. The order
between queues, and between timers due at one tick, is free.

Each queue has a staging FIFO of ``STAGE_DEPTH`` entries (2 in this design). A
due timer whose FIFO is full is moved once to a waiting list of its queue and
counted in ``CNT_DEFERRED``. It is staged when its FIFO has room again, in any
order with other waiting timers of that queue, and its ``late`` then counts the
wait. A queue without credits therefore delays only its own events.

A waiting timer keeps twelve due bits ``D``. At its deferral they are the low
twelve bits of ``E'`` if ``now[31:9] - E'[31:9]`` is 0 or 1 (the timer is then
less than 1,024 ticks late), and the low twelve bits of ``now - 1024``
otherwise (the timer is then more than 512 ticks late). A timer
stays in its list until it is staged, and a cancelled timer stays in it until
the mover removes it. Each waiting list has an *age* from 0 to 2. The age
counts, up to 2, each multiple ``m`` of 1,024 for which the list holds a
timer in the first cycle in which ``now`` equals ``m``, and the new count
applies from the next cycle. It returns to 0 in the cycle after a cycle in
which the list is empty. A waiting timer is staged with ``late = 255`` if its
list's age is 2, and with ``late = min(255, (now - D) mod 4096)`` otherwise.
So:

* ``late`` never reads below ``min(255, now - E')``, however long the timer
  waited;
* it reads above that figure only for a waiting timer staged while its list's
  age is 2, that is, when the list has held a timer without a break from the
  first cycle in which ``now`` equals ``m``, a multiple of 1,024, until after
  the first cycle in which ``now`` equals ``m + 1024``: at least 1,024 ticks.
  The figure is then 255;
* a timer that did not wait, and a waiting timer of a list that has held
  timers for fewer than 1,024 ticks, read the exact figure.

The rule assumes that ``now`` only counts ticks while a timer waits. From
release 1.4 the block ensures it by refusing a write to ``NOW`` while it
holds a timer (section 5); in releases 1.1 to 1.3 firmware must ensure it.

Release 1.0 keeps only the low twelve bits of ``E'`` and has no age: its
``late`` of a waiting timer is ``min(255, (now - E') mod 4096)``, so a wait of
4,096 ticks or more reports the remainder.

4.2 Credits
-----------

The block keeps one credit counter per queue (0 to 255). An event of queue
``q`` is sent only while its counter is above zero and ``crd_link_up`` is high,
both as sampled at the edge that launches the event, and sending it takes one
credit. An event can therefore be on the port in the cycle in which
``crd_link_up`` falls. ``crd_return[q]`` high in a cycle adds one credit. An
event and a credit of one queue in one cycle leave the counter unchanged. A
credit beyond 255 is lost, and ``ERROR.CREDIT_OVERFLOW`` is set.

The counters are held at zero while the core is in reset, while
``evt_link_up`` is low, and while ``crd_link_up`` is low. ``evt_link_up`` is
low while the core is in reset and rises one cycle after the core reset ends.
The scheduler returns one credit for each free entry of each queue once both
``evt_link_up`` and ``crd_link_up`` are high, and drops ``crd_link_up`` when it
is reset itself. No credit is then lost or duplicated by a reset of either
side. Events staged while ``crd_link_up`` is low wait in their FIFOs and
waiting lists.

At most one event leaves per cycle. An event staged at one edge can leave at
the next edge at the earliest.

5. Registers
============

The registers sit in the ``clk`` domain behind the AXI4-Lite slave. Offsets are
byte addresses, and every register is 32 bits wide.

================  ===============  ======  ====================================================
Offset            Name             Access  Content
================  ===============  ======  ====================================================
0x000             ID               RO      0x5457_0001
0x004             CONFIG           RW      [0] INJECT_LINK_PARITY, [1] INJECT_CTX_PARITY
0x008             STATUS           RO      [0] MOVER_BUSY, [1] LAGGING, [2] CRD_LINK_UP,
                                           [3] EVT_LINK_UP
0x00C             ERROR            RW1C    [0] LINK_PARITY, [1] CTX_PARITY, [2] CREDIT_OVERFLOW
0x010             NOW              RW      ``now``
0x014             POSITION         RO      ``P``
0x018 to 0x024    NEXT_DUE0..3     RO      [8] valid, [7:0] next non-empty slot of level 0 to 3
0x040             CNT_ARM          RW      arms taken, refused arms aside (re-arms included)
0x044             CNT_REARM        RW      arms of a linked timer (3.3)
0x048             CNT_CANCEL       RW      cancels of a linked timer
0x04C             CNT_CANCEL_IDLE  RW      cancels of an idle timer
0x050             CNT_ILLEGAL      RW      illegal opcodes
0x054             CNT_REFUSED      RW      refused arms
0x058             CNT_EXPIRED      RW      events staged
0x05C             CNT_DROPPED      RW      cancelled timers removed by the mover
0x060             CNT_CASCADED     RW      timers moved to a lower level
0x064             CNT_DEFERRED     RW      due timers moved to a waiting list
0x068             CNT_PARITY       RW      parity errors
0x06C             CNT_SENT         RW      events sent on the port
0x080 + 4q        CREDIT[q]        RO      [7:0] credit counter of queue ``q``
================  ===============  ======  ====================================================

Unused bits read 0. Any other offset reads 0 with SLVERR, and a write there is
ignored with SLVERR. The two low address bits are ignored. A write to a
read-only register is ignored with OKAY. WSTRB is honoured on every writable
byte.

A write to ``NOW`` loads both ``now`` and ``P`` with the value of ``now`` in
which the bytes that WSTRB selects are replaced by the written ones, so a
write with WSTRB 0 loads ``P`` with ``now``. It is meant for start-up, to
align the block with the chip time base, and must be made with no tick
within 8 cycles. It is decided in one ``clk`` cycle between its AXI
handshake and ``axi_bvalid``. From release 1.4 no command is taken in that
cycle, and the block takes the write only while it holds no timer and
otherwise ignores it and answers SLVERR. A timer is held from the cycle in
which its arm is taken until the cycle after its event is staged (section
4.1), or, if it was cancelled, after the mover drops it at its due tick
``E'`` (section 3.3), which can come up to 2^32 ticks after the arm; a core
reset empties the wheel at once. A cancel, an illegal opcode and an arm that
is refused are held in the 6 cycles that follow the edge at which they are
taken. Staging falls between the synchronized tick at which ``now`` reaches
``E'`` and the cycle in which the event leaves the block, so a write decided
in that span may be taken or refused. A write decided after the cycle in
which the last held timer's event is on the port is taken. Releases 1.0 to
1.3 take every write, and there firmware must write ``NOW`` only while no
timer is armed.

``MOVER_BUSY`` is high while the walker or the cascade unit holds a list or a
move is in flight. Timers in a waiting list leave it low. ``LAGGING`` is high
while ``P`` differs from ``now``. ``NEXT_DUE``\ *k* gives the first occupied
slot of level *k* after the slot of ``P`` on that level, searching
circularly, and is valid when the level holds any timer. It follows the
wheel within a few cycles.

The counters wrap at 2^32. A write loads the written bytes, and an event
counted in the same ``clk`` cycle as the write is added to the written value,
so no count is lost. In ``ERROR``, a bit set in the same cycle as a write that
clears it stays set. ``INJECT_LINK_PARITY`` stores the next new link word of
an arm with its parity inverted, and ``INJECT_CTX_PARITY`` does the same for
the next context word that an arm writes. Each clears itself once used. The
inversion lasts until the word is written again. A cancel (context word), or
an insert at the head of the same slot (the old head's link word), before the
first read leaves no error to find. A parity error is found when the mover or
an unlink reads the word and sets its ``ERROR`` bit, and the word is used as
read. Every error found is counted in ``CNT_PARITY``, so two found in one
cycle count two, and a word that is read again before it is written counts
again. The mover reads a context word at every cascade move, at the expiry and
at every drain of a waiting list that reaches the timer, and writes it at none
of them. One ``INJECT_CTX_PARITY`` on a timer armed on level 2 therefore
counts up to three times: at the cascade move of its level-2 rollover, at its
level-1 rollover, where its due tick (a multiple of 256) makes the cascade
unit expire it, and at one drain. Each further drain counts once more. A
cascade move and a deferral rewrite the link word, so ``INJECT_LINK_PARITY``
counts once at the mover's read, and once more for each re-arm unlink that
reads the word first. The block does not recover from a corrupted link word. A
list is walked as its words read, so a real error in a link word can repeat
events or end a walk early, and it shows only in ``ERROR`` and ``CNT_PARITY``.

5.1 AXI4-Lite transfers
-----------------------

The slave serves one transfer at a time. A write is taken at an edge at which
``axi_awvalid`` and ``axi_wvalid`` are both high with ``axi_awready`` and
``axi_wready``, which the slave raises together for one cycle. A read is taken
at an edge at which ``axi_arvalid`` and ``axi_arready`` are both high. The
slave raises ``axi_arready`` for one cycle, and only in a cycle in which it
raises no write readies. The slave chooses at the edge at which it leaves its
idle state, and when ``axi_arvalid`` is high there together with both
``axi_awvalid`` and ``axi_wvalid``, it takes the kind of transfer that it did
not take last, and the write if it has taken nothing since the AXI reset. A
write with only one of its two valids high is not yet offered. ``axi_bvalid``
and ``axi_rvalid`` stay high until taken. A transfer completes within 8
``axi_clk`` cycles. An AXI write and a counter update on one register in one
cycle are resolved as section 5 gives.

6. Resets
=========

The two resets are independent. Each is asynchronous at its pin, synchronized
into its domain in two stages, and then acts synchronously. The minimum
lengths below cover the synchronizer, every pipeline behind it and the
handshake between the two domains.

===============  ====================  ============================================
Reset            Minimum length        Effect
===============  ====================  ============================================
``rst_n``        8 ``clk`` cycles      empties the wheel, clears ``now``, ``P``, the
                                       FIFOs, waiting lists, credit counters,
                                       registers and counters, and ends any
                                       command in progress
``axi_rst_n``    4 ``axi_clk`` cycles  abandons the AXI transfer in progress and
                                       resets no register
===============  ====================  ============================================

While the core is in reset, ``cmd_ready`` is low, ``evt_valid`` and
``evt_link_up`` are low, ``crd_return`` is ignored, and the AXI slave takes no
address (``axi_awready``, ``axi_wready`` and ``axi_arready`` low). A transfer that
the slave had taken before the core reset completes with SLVERR and read data
0, and its write has no effect. A release of ``rst_n`` that meets setup at
``clk`` edge *r* raises ``cmd_ready`` and ``evt_link_up`` at edge *r*\ +2, so
the first command can be taken at *r*\ +3. A tick whose level change meets
setup at the release edge *r* or later is counted, and an earlier one is not.

The AXI reset acts by ``axi_clk`` edge, and the core goes on working
through it. If the fall of ``axi_rst_n`` first meets setup at edge *f*, the
slave still works at *f* and *f*\ +1 and is reset from *f*\ +2. The table
gives the outcome of a transfer by the edge of its handshake.

=====================  ==========================================================
Handshake              Outcome
=====================  ==========================================================
*f* or earlier         taken and takes effect, but its response can be lost
*f*\ +1 or *f*\ +2     completes on the bus if readies launched at *f* or
                       *f*\ +1 are high, but is not taken and changes nothing
*f*\ +3 or later       none: the ready and valid outputs are launched low from
                       *f*\ +2 until the reset ends
=====================  ==========================================================

A write whose valids fall before its handshake, as a master's do in an AXI
reset, is not taken and changes nothing, even if the readies have risen. If
the rise of ``axi_rst_n`` first meets setup at edge *r*, the slave can raise
its readies at *r*\ +2, and the first transfer can be taken at *r*\ +3.
After a release of ``rst_n`` that meets setup at ``clk`` edge *r*, the slave
first raises its readies at the first ``axi_clk`` edge after *r*\ +1, and
the first transfer can be taken at the next ``axi_clk`` edge, ``clk`` edge
*r*\ +4 or *r*\ +5.

7. Rates
========

The block takes an arm or a cancel every 2 cycles while the mover expires or
cascades one timer every 2 cycles, in the *sustained mix*. The table defines
the mix as the testbench runs it. Every arm is of an idle timer, so the mix
has no re-arm.

==============  ==============================================================
Item            Definition
==============  ==============================================================
Start           empty wheel, ``NOW`` written to 0x0001_FB00, all 4,096 timers
                idle in a pool in random order
Ticks           one every 8 cycles
Commands        offered in every cycle, each chosen when the one before is
                taken, a cancel while three times the cancels so far is less
                than the arms so far and a target is found, and otherwise an
                arm of the first timer in the pool
Arm             delay uniform on 1 to 255 (58%), 256 to 1,755 (40%) or
                65,536 to 69,631 (2%), queue uniform on 0 to 15, new cookie
Cancel target   up to 8 tries, each of a random arm taken and not tried
                before, whose timer is taken if that arm is still its latest,
                has given no event and is due at least 40 ticks after ``now``
Samples         ``CNT_DROPPED``, ``POSITION`` and ``STATUS`` read in turn,
                then a wait of 60 cycles, so that a sample is taken every 90
                to 110 cycles and at every phase of the tick. A sample is
                idle when ``STATUS[1:0]`` = 0 (``MOVER_BUSY`` and
                ``LAGGING`` both low).
Pool            a timer returns to the end of the pool when its event is
                sampled, and a cancelled timer once it is known dropped. At
                a sample at which ``CNT_DROPPED`` equals the number of
                cancelled timers due by ``POSITION``, those timers return. A
                cancelled timer also returns 5,000 cycles after the
                synchronized tick at which it is due.
Scheduler       32 entries per queue, each freed 2 to 12 cycles (uniform)
                after its event, one credit per queue and cycle returned for
                each freed entry, ``crd_link_up`` high
Window          opens at the first sample 12,000 cycles or more after the
                start and closes at the first sample 24,000 cycles or more
                after it opens
==============  ==============================================================

In the window the testbench checks that a command is offered in every cycle,
that the pool never runs empty, that arms fall on levels 0 to 2, that at
most a third of the moves are cascades and that at most 4% of the samples
are idle. The idle bound checks that the mix keeps the mover at work. It is
not a requirement on the block, because the mover can run out of work for a
moment between two ticks. The testbench measures the figures below on that
mix. A deferred timer counts twice in ``moved_per_kcycle``, at its deferral
and when it is staged.

=============================  ========  ===============================================
Figure                         Goal      Definition
=============================  ========  ===============================================
``FIGURE cmd_per_kcycle``      >= 500    commands taken per 1,000 cycles over a window
                                         of at least 20,000 cycles of the sustained mix
``FIGURE moved_per_kcycle``    >= 500    increase of ``CNT_EXPIRED + CNT_DROPPED +
                                         CNT_CASCADED + CNT_DEFERRED`` per 1,000 cycles
                                         over the same window
``FIGURE slot256_cycles``      <= 800    cycles from the synchronized tick to the edge
                                         at which the last event of a slot of 256
                                         timers is sampled, with no cascade at that
                                         tick or still running from an earlier
                                         one, and credits available
``FIGURE first_event_cycles``  <= 10     cycles from the synchronized tick to the edge
                                         at which the first event of that tick is
                                         sampled, on an idle block
=============================  ========  ===============================================

Outside the mix the rates are lower, and the testbench prints each:

* A window of cascades alone moves about one timer every 2 cycles (490 per
  1,000 cycles) with no commands.
* Arms that all land on one level are limited to one every 2 cycles by that
  level's bucket memory. A cascade insert to that level waits at most 16
  cycles behind them and then holds the level for 2, so under arms offered
  in every cycle a cascade moves one timer every 18 cycles and the arms run
  at 8 per 18 cycles (444 per 1,000 cycles). An insert placed again because
  ``P`` moved past its slot waits afresh on its new level. Section 4.1 gives
  the lateness that follows.
* Timer IDs that all fall on one link bank share that bank with the mover: a
  chain read refused by a full write queue is served before new writes enter
  it, so the bank is shared about evenly. While the mover expires timers of
  that bank, arms run at about one every 3 cycles (330 per 1,000 cycles) and
  the mover moves about one timer every 3 cycles (330 per 1,000 cycles), and
  a due slot of 256 timers on that bank is still delivered within its tick of
  800 cycles. While it cascades timers of that bank, each move writes up to
  two link words, and arms and moves run at about one every 4 cycles each
  (250 and 245 per 1,000 cycles). Cancels of linked timers of one bank write
  only their context words, and the mover keeps about one move every 3
  cycles against them (330 per 1,000 cycles).
* A re-arm of a linked timer unlinks its node with up to seven link accesses
  while the mover pauses, and the mover then runs for at least 8 cycles
  before the next pause, so back-to-back re-arms run at about one every 18
  cycles (55 per 1,000 cycles).

A timer ID falls on link bank 0 when the XOR of its twelve bits is 0.
