.. ----------------------------------------------------------------------------
.. change_now.rst  Release 1.4 change plan: guarded writes to NOW
.. ----------------------------------------------------------------------------

======================================================
Denebola-TW release 1.4: guarded writes to NOW
======================================================

A write to ``NOW`` loads both ``now`` and ``P``. The waiting-list age of
release 1.1 counts steps of ``now`` while a list holds a timer, so it is only
right if ``now`` counts ticks alone while any timer waits, and the placement
of every timer assumes that ``now`` and ``P`` move only by ticks while it is
in the block. Up to release 1.3 the interface datasheet (section 5) left
this to firmware, which must write ``NOW`` only with no timer armed (design
review, case L1). Release 1.4 makes the block enforce it: a write to ``NOW``
that could break the rule changes nothing and is answered with SLVERR. A
write with no timer in the block loads ``now`` and ``P`` as before, and the
command port takes no command in its cycle. Ports, register offsets, rates
and event order do not change.

The change is made as a metal-only ECO on the routed layout of the 1.4 base,
which is synthesized as 1.3 was, so its register names are those of 1.3. It
joins about 50 logic spares and one spare flop of the base, and adds no
status bit.

1. The rule
===========

A timer is *held* from the cycle in which its arm is taken at the command
port until the cycle in which its event is staged into a staging FIFO or its
cancelled place is dropped by the mover. A cancelled timer is held until the
mover drops it (interface datasheet, section 3.3), and a timer waiting in a
waiting list is held until it is staged. A cancel or an illegal command in
the command path counts as held as well.

A write to ``NOW`` is decided in its ``op_valid`` cycle in ``tw_regfile``. It
is *refused* when the guard is high in that cycle. The guard is high in every
cycle in which a timer is held, but for the cycle in which its arm is taken,
which is never such an ``op_valid`` cycle (below), and it stays high for one
cycle after the last timer leaves. A refused write loads neither ``now`` nor
``P``, changes no counter or other register, and is answered with SLVERR. A
taken write loads ``now`` and ``P`` with the same value: ``now`` with the
written bytes in place of its own, as WSTRB selects them, so a write with
WSTRB 0 loads ``P`` with ``now``. The refusal therefore does not depend on
WSTRB.

No command is taken in the ``op_valid`` cycle of a write to ``NOW``, taken or
refused: ``cmd_ready`` is low in that cycle. A command offered then is taken
in a later cycle with the new ``now`` as its ``N``.

The guard is ``in_valid || now_guard_held``. The register ``now_guard_held``
samples, at every edge, the OR of the *holders* below, all of one cycle, so
the guard reads the holders of the cycle before the write and the ingress
register of the write's own cycle. The OR of 36 holders takes six levels of
two-input gates and routes of up to 120 um between the units, which do not
fit in front of the load of ``now`` and ``P`` in the same cycle (section
3.3); sampled, they have a whole cycle.

The holders are these signals:

=======================  ====================================================
Signal                   Holds a timer that is
=======================  ====================================================
``in_valid``             in the ingress register (``out_valid``), or in the
                         skid entry, which is full only while ``out_valid``
                         is high
``cmd_busy``             in placement stage A, B, C or X (``a_valid`` to
                         ``x_valid``), in the insert stage (``ins_busy``), or
                         due from the insert stage (``ins_expire``). A
                         re-arm keeps ``x_valid`` through its unlink.
``next_valid[3:0]``      linked on a level, two cycles after its map bit is
                         set
``links_posted``         ``hold_valid[0]``, ``hold_valid[1]`` or a non-zero
                         ``lq_count`` of either bank: inserted in the last two
                         cycles
``walker_busy``          in the walker: detached (``det_data``), the next
                         level-0 list, the list in walk, or a hop in flight
``cascade_busy``         in the cascade unit: a list, a hop in flight or a
                         placement stage ``s0`` to ``s3``
``!exp_idle``            in a request queue of the expiry stage (``fill``)
``lists_busy``           in a waiting list (``|wl_valid``)
=======================  ====================================================

1.1 Why it holds
----------------

The holders have no gap at any hand-off of a timer between units. In every
case below the unit that gives the timer up lowers its valid bit at the same
edge at which the next unit raises its own, except where stated. The sample
then covers every cycle ``t`` in which a timer is held: if the timer was
held in ``t - 1``, a holder was high then and ``now_guard_held`` is high in
``t``; if not, the timer entered the block at the edge that began ``t``,
which only an arm taken at the port in ``t - 1`` does, and ``in_valid`` is
high in ``t``.

* *Port to ingress.* The design has no park buffer (design plan, command
  ingress): a re-arm of a node that the mover holds pauses the mover and
  waits in stage X, with ``x_valid`` high. A command taken at the edge that
  ends cycle ``c`` is in ``out_valid`` from ``c + 1``. Cycle ``c`` itself needs no cover, because
  ``c`` is never the ``op_valid`` cycle of a write to ``NOW``.
* *Ingress to stage A, A to B, B to C, C to X.* Each stage is loaded at the
  edge at which the stage before it gives up its command.
* *X to the insert stage and the expiry stage.* ``arm_now`` sets
  ``ins_busy`` as it clears ``x_valid``. An arm that is due at placement
  keeps ``x_valid`` in ``EX_EXPIRE`` until its push, which raises
  ``fill[2]``. A due insert moves from ``ins_busy`` to ``ins_expire`` at one
  edge, and its push raises ``fill[2]`` as ``ins_expire`` falls.
* *Insert to the level.* Let ``w`` be the insert's write cycle. The map bit
  and the bucket are written at the edge that ends ``w``, where ``ins_busy``
  (or the cascade's ``s3_valid``) falls. ``next_valid`` follows the maps
  through two registers, so it rises in ``w + 3``. The insert posts its link
  pair in ``w``, with the holding register's second pair free: in ``w + 1``
  its source's ``hold_valid`` is high, and in ``w + 2`` it is still high or
  the pair has moved into a bank queue, whose ``lq_count`` is then at least 1,
  since a write leaves a queue only from an entry held at the start of the
  cycle. The bucket is written in the same cycle as the map, so the memory
  adds no gap. A stale placement sets no map bit and keeps ``ins_busy``.
* *Level to the mover.* A detach in cycle ``d`` clears the map bits at the
  edge that ends ``d`` and raises ``det_data`` for ``d + 1``. At the edge
  that ends ``d + 1`` the walker's ``next_valid`` (level 0) or the cascade's
  ``list_valid`` (levels 1 to 3) rises. ``next_valid[k]`` also stays high up
  to ``d + 2``, two cycles after the clear.
* *Walker and cascade.* A hop is issued as its list bit falls and sets
  ``flight``. The data cycle clears ``flight`` as it pushes to the expiry
  stage (``fill[0]`` rises, or a walker request is served in that same cycle)
  or loads ``s0_valid``. A handover moves the walker's ``next_valid`` to the
  cascade's ``list_valid[0]`` at one edge. The cascade's ``s3`` leaves to the
  inserter (above) or to the expiry stage as ``fill[1]`` rises.
* *Expiry stage to a waiting list.* A deferral lowers ``fill`` and sets
  ``wl_valid`` at one edge. A drain leaves its node in the list until the
  staging of that node, and a drain whose FIFO has filled again keeps it
  there. An unlink that empties a list is made by a re-arm, which keeps
  ``x_valid``.

The signals ``walker_busy``, ``cascade_busy`` and ``exp_idle`` are read
together as the D-side net of the ``MOVER_BUSY`` sample (``status[0]``),
which is ``core_rst_n && mover_busy`` of the same cycle. The RTL samples the
mover's part in the same form, so that the sample equals the netlist's in
reset as well. ``now_guard_held`` has no reset. The holders that are
registers clear at the first edge of a core reset, ``next_valid`` two edges
after the maps, and the sample one edge after the holders, all within the
8 cycles of the shortest reset.

1.2 Same-cycle outcomes
-----------------------

An arm takes as ``N`` the value of ``now`` in the cycle in which it is taken
(``in_now`` of the ingress word), and is placed against ``P`` when it reaches
stage A. An arm taken in the ``op_valid`` cycle of a taken write would
therefore keep the old ``now`` and be placed against the new ``P``. The
guard cannot include ``cmd_valid``, because the port's input budget of 625 ps
brings it in 1,002 ps after the clock's source edge, where the load of ``now``
and ``P`` must be decided by about 1,000 ps (section 3.3). The command port
is held for that cycle instead. The table gives the outcomes at the edges of the rule.

===============================================  ============================
Case                                             Outcome
===============================================  ============================
Arm taken in the cycle before the write          refused (``in_valid``)
Command offered in the write's cycle             write taken if nothing is
                                                 held, and the command taken
                                                 in the next cycle with the
                                                 new ``now``
Write in the cycle in which the last timer's     refused (``fill`` or the
event is staged                                  walker's hop, sampled)
Write in the first cycle after that staging      refused (the sample)
Write from the second cycle after it             taken
Cancel of the last timer                         refused until the second
                                                 cycle after the mover drops
                                                 it at its due tick
Last expiry of a waiting timer                   refused until the second
                                                 cycle after its drain is
                                                 staged
WSTRB partial or 0                               same as a full write
First cycle after the core reset ends            taken, unless a command was
                                                 taken since the reset ended
                                                 (``in_valid``). A transfer
                                                 that met the reset ends with
                                                 SLVERR as before
First cycle after the AXI reset ends             the guard is core state and
                                                 is not touched by the AXI
                                                 reset
Tick within 8 cycles of the write                unchanged: firmware must
                                                 avoid it
===============================================  ============================

The walker's detach stays held off in the ``op_valid`` cycle of every write
to ``NOW``, taken or refused, as in 1.3, because the detach path has 133 ps of
setup slack and cannot take the guard. Detaches are issued in the walker's
cycles of the hop slot only (design plan, expiry walker), so a write decided
in such a cycle delays the next detach by two cycles. That stays inside the
rule that no tick falls within 8 cycles of a write to ``NOW``; a write that
breaks the rule can make the first event of a tick two cycles late.

1.3 No status bit
-----------------

The change adds no status bit. The SLVERR of the write itself tells firmware
that the block still holds a timer, and firmware retries after its own
timers are done. A bit read through the read multiplexer would change the
register map that 1.3 and its bench check (unused bits read 0), and would be
stale at once, since the guard covers states of one or two cycles. The one
register that the change takes, the sample of the holders, is there for
timing alone (section 3.3) and comes from the base's spare flops.

2. The change in the RTL
========================

The RTL change applies after the 1.1 patch and touches six files.

====================  ========================================================
File                  Change
====================  ========================================================
``tw_regfile``        input ``now_guard``, with ``now_write = write_ok &&
                      op_select[NOW]`` and ``now_load = now_write &&
                      !now_guard``. ``resp_error`` is also set for
                      ``op_write && op_select[NOW] && now_guard``. Output
                      ``now_write_next`` is high in the cycle before the
                      ``op_valid`` cycle of a write to ``NOW``.
``tw_ingress``        input ``hold``: ``cmd_ready`` is low in the cycle after
                      a cycle with ``hold``
``tw_walker``         input ``now_write``, which holds off the detach in
                      place of ``now_load``, which still loads ``P``
``tw_expire``         output ``lists_busy = |wl_valid``
``tw_bank_arbiter``   output ``links_posted``
``timer_wheel``       ``now_guard_held`` and ``now_guard`` as in section 1,
                      and the new nets
====================  ========================================================

3. ECO estimate
===============

3.1 Nets
--------

Every net is found by ``flow/g900m/now_points.py`` through a register name of
the base's routed netlist, and the function of each D-side net is checked by
evaluating its cone. The ECO taps the nets below, all as extra loads.

=========================================  =====  ===========================
Net                                        Count  Use
=========================================  =====  ===========================
``QN`` of ``wl_valid[15:0]``               16     holders, east tree
``QN`` of ``lq_count[1:0][2:0]``           6      holders, east tree
``QN`` of ``hold_valid[1:0]``              2      holders, east tree
``QN`` of ``next_valid[3:0]``              4      holders (level 2 east, the
                                                  others west)
``QN`` of ``out_valid``                    1      holders and the guard
``QN`` of ``a_valid``, ``b_valid``,        6      holders, west tree
``c_valid``, ``x_valid``, ``ins_busy``,
``ins_expire``
D of ``status[0]``                         1      holders (``MOVER_BUSY``)
D of ``op_valid``, ``op_write``,           3      port hold
``op_select_low[4]``
=========================================  =====  ===========================

It cuts three nets, and each load pin moved is driven from the patch.

=========================  ==========================  ========================
Net                        Driver                      Loads moved to the patch
=========================  ==========================  ========================
select of the load of      ``OR2x2`` of the write      the loads that load
``now`` and ``P``          strobe, low in the cycle    ``now`` and ``P`` and
                           of a write to ``NOW``       enable their clock gate
D of ``resp_error``        ``INVx1``                   ``resp_error`` D
D of ``cmd_ready``         ``AO33x2``                  ``cmd_ready`` D
=========================  ==========================  ========================

The branch of the write strobe that holds off the detach is not cut. A spare
flop's output already drives its scan chain, so the sample's net is that
net, with the guard as an extra load.

3.2 Cells
---------

The patch (``eco/now_patch.v``, module ``tw_now_patch``) is mapped by hand to
the kinds of the base's spare groups (release 1.4 spare cell plan), since a
metal-only ECO cannot synthesize. Its trees take two-input gates only.

====================  =====  =====================================================
Cell                  Count  Use
====================  =====  =====================================================
``NAND2x1``           25     trees, guard, port hold
``NOR2x1``            15     trees, accept, port hold
``INVx1``             8      odd leaves, polarity, port hold
``OAI21x1``           1      ``resp_error``
``BUFx4``             1      route of the east tree
``SDFHx1``            1      ``now_guard_held``
Total                 51
====================  =====  =====================================================

The ECO stage joins further spare buffers where a net of the patch spans more
than the buffer span of the 1.4 settings (30 um for an x1 driver), so that no
x1 spare or tapped register drives a long wire: 16 in trial m5, for 67 spares
in all from 21 groups. The run record gives the cells used by kind and
region.

From the sample to the select of the load of ``now`` and ``P`` the guard
takes three cells (``u_guard``, ``u_accept``, ``u_keep``) and a spare
buffer on the guard's net, and from ``in_valid`` one more buffer.
``resp_error`` takes two cells after the guard, and the port hold three
after the strobe's D-side nets, formed beside the request registers, and two
after the cut of ``cmd_ready``.

3.3 Timing
----------

A first trial mapped the guard without the sample, as 46 cells in front of
the load (eco trial m1, on the base's trial layout, the flow's extraction at
SS): the path from ``wl_valid[0]`` through six tree levels and the east
buffer to ``now[9]`` missed setup by 34 ps, and six nets broke the 100 ps
slew limit. An estimate on the 1.3 layout, with no wire resistance, had
left 36 ps. The sampled guard gives the tree a whole cycle, and its paths
into the flop had over 160 ps of slack in trial m2. The port hold is then the
closest path, from ``cmd_valid`` through the cut of ``cmd_ready`` (36.6 ps at
SS in trial m2, against 130 ps in 1.3). Trial m5, with the spare buffers
and the port hold formed beside the request registers, left 60.7 ps on the
worst path through the patch at SS, from ``in_valid`` through the guard to
the load of ``now`` and ``P``, and no slew above 100 ps. Every figure of
these trials is the flow's extraction; the sign-off's figures are in the
run record.

A guard that also reads ``cmd_valid`` misses setup by 167 ps at the clock
gate of ``now`` and at ``now[9]``, with two cells and no route:
``cmd_valid`` enters at 1,002 ps and the select of the load was due by about
1,000 ps. Its port sits on the west edge, about 170 um from the cut.

In the hold view (FF), every path through the patch gains delay, and the
new paths into the sample start at registers whose hold to their own loads is
already met. The run record gives the new paths' setup at SS and hold at FF
on the sign-off's extraction.

3.4 Routing and nets
--------------------

Only the change's nets are routed anew, on M2 to M5, with every other net
held as special wiring (release 1.4 notes of the ECO stage). A tapped net
keeps all its wiring and gains one branch. The nets routed anew are the 36
tapped and three port-hold nets, both sides of the three cuts, the patch's
internal nets, the tie nets of the spare groups whose inputs were joined, and
the nets of the spare buffers: 142 in trial m5, on M2 to M5 with their vias
(V1 to V4). The goal ``nets_rerouted`` is 160.

4. Bench
========

The bench of 1.3 writes ``NOW`` twice while cancelled timers are still
linked, which 1.4 refuses (``write of 010 answered 10``):

* ``r2`` wrote 0x00FF_FFF0 before the level-3 rounding check, with 128
  cancelled level-3 timers linked. The 1.4 bench writes ``NOW`` = 0x00FF_0000
  on the empty wheel first and arms the 128 level-3 timers to 0x01FF_0000,
  so that the wheel runs 65,536 ticks to the rollover and every node still
  reaches the cascade's rounding check. That wait runs only with the RTL
  probes, which alone judge the rounding, since it took the gate-level runs
  of a release check past their time limit.
* ``edges`` wrote 0xFFFF_FE00 before the tick wrap, with the cancelled arms
  of delays 0xFFFE_0000 and above linked. The 1.4 bench re-arms those
  timers to 4 ticks, so that they expire before the write, where it used
  to cancel them.

The sign-off's bench takes at most 12 runs, so ``+test`` takes a list, and
``r4`` and ``r6`` share one entry, each from its own reset. The new run
``now_guard`` covers each case of section 1.2, a refused write with a timer
in each holder of section 1 (each confirmed as the only holder at some
refused write in the probe build), a command of each kind at every offset
around the decision, and sweeps, one decision edge at a time, across the
staging of due timers, a cascade, a drain and the drops of cancelled timers.
A refused write must leave ``now``, ``P`` and every counter as they were.
With the RTL probes the edges at which a timer leaves the block are known,
and the boundaries of section 1.2 are checked exactly; without them the
bench leaves a window in which either outcome is taken and checks that the
outcome is complete. In every run, a write to ``NOW`` decided while any
flag of the busy vector is set must answer SLVERR and load nothing, and no
command may be taken in a decision cycle.

5. Datasheet text
=================

Section 5 of the interface datasheet, in place of the paragraph that began
"A write to ``NOW`` loads both":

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
    is refused are held only while they pass the command path. Staging falls
    between the synchronized tick at which ``now`` reaches ``E'`` and the cycle
    in which the event leaves the block, so a write decided in that span may be
    taken or refused. Releases 1.0 to 1.3 take every write, and there firmware
    must write ``NOW`` only while no timer is armed.

Section 4.1, in place of its sentence on the rule's assumption:

    The rule assumes that ``now`` only counts ticks while a timer waits. From
    release 1.4 the block ensures it by refusing a write to ``NOW`` while it
    holds a timer (section 5); in releases 1.1 to 1.3 firmware must ensure it.

Section 3.1 adds to the cycles in which ``cmd_ready`` is low the cycle in
which a write to ``NOW`` is decided.
