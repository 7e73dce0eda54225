.. ----------------------------------------------------------------------------
.. closure_1_3.rst  Release 1.3 closure plan, the 900 MHz grade
.. ----------------------------------------------------------------------------

==============================================
Denebola-TW release 1.3: 900 MHz closure plan
==============================================

Release 1.3 is the 1.1 function laid out anew, from synthesis to GDS, for a
900 MHz core clock (1.111 ns) and a 450 MHz AXI4-Lite clock (2.222 ns)
divided from it and synchronous to it. It keeps the outline, pins and
supply straps of 1.0, so that the same top takes it. Its source is the RTL
of 1.0 with the 1.1 patch applied, as the 1.1 ECO and 1.2 build it, and the
bench does not change. This plan reads the 1.2 layout against the grade's
clocks, derives the time budgets of the grade, names the fix of each path
class with its estimate, and gives the layout that the fixes should reach.
The settings of 1.3 are ``flow/g900/settings.tcl`` and
``flow/g900/synth.env``. Its stages are those of 1.2.

1. Targets
==========

The grade's limits change only the clocks, the macro power of the IR
analysis and the power goal. Every other limit of 1.0 holds: setup and hold
in both modes at SS and FF with 5% OCV and the 4% aging derate, the 100 ps
and 50 ps transition limits, the IR limit, the trunk layers and the bench
goals in cycles. The port budgets stay in ns, because the wires outside do
not get faster. The targets are the following.

=========================  ====================  ==========================================
Figure                     Bound                 Source
=========================  ====================  ==========================================
clk period, func           1.111 ns              limits of the grade
axi_clk period, func       2.222 ns              limits of the grade
Power, sustained mix       at most 53.0 mW       goal of the grade (45.2 mW x 9/8 + 2 mW)
Macro power for IR         3.375 and 1.125 mW    limits of the grade (x 9/8)
SLVT share of cells        at most 35%           own check of 1.0
Placed utilization         at most 59%           own check, floorplan check
Outline, pins, straps      those of 1.0          frozen in the sign-off, LEF compare
=========================  ====================  ==========================================

The hold uncertainty (10 ps), the setup uncertainty (40 ps), the port hold
margin (6 ps) and the repair aims of 1.0 (10 ps setup, 15 ps hold) stay in.
The grade's constraints are those of 1.0 with the two periods set first
(``constraints/g900``), so the grades share one source for everything else.

2. The 1.2 layout at the grade's clocks
=======================================

The routed layout of 1.2 (run s20, commit c459540) was read at SS with the
sign-off's own extraction of its routes and the grade's functional
constraints. ``flow/g900/closure_paths.tcl`` writes the worst path of every
endpoint and ``flow/g900/closure_paths.py`` sorts them into classes and
breaks each class's worst path down. ``make g900-paths`` runs both on the
1.3 layout.

2.1 Slack histogram
-------------------

The worst slack of every endpoint falls as follows. 129 of 28,519 endpoints
fail, by at most 86.8 ps, and 8,721 lie within 250 ps of failing.

============  =========
Slack (ps)    Endpoints
============  =========
-100 to -75   3
-75 to -50    8
-50 to -25    31
-25 to 0      87
0 to 25       215
25 to 50      503
50 to 100     1,980
100 to 250    6,023
250 and more  19,669
============  =========

The total negative slack is 2.78 ns. Hold does not depend on the period,
and the 1.2 layout keeps its +13.7 ps at FF.

2.2 Path classes
----------------

Each endpoint's worst path is put in the first class that it matches, in
the order of the table. Paths to output ports count with the registers
that they start from, and the set_max_delay bounds of the asynchronous
inputs form a class of their own. The table gives the worst slack of each class among
the paths within 250 ps, its failing endpoints and their total negative
slack.

=============  ==========================================================  ==========  =======  ========
Class          Paths                                                       Worst (ps)  Failing  TNS (ps)
=============  ==========================================================  ==========  =======  ========
async_inputs   bounded wires from tick_toggle and the resets               +109.1      0        0
axi_to_clk     AXI write strobe and data into the clk-domain counters      -86.7       36       -1,108
clk_to_axi     clk registers into the AXI slave                            +215.8      0        0
gate_enable    enables of the clock gates of synthesis and the RTL         -60.9       9        -243
pointer_chase  link or list head to the next link or context address       -7.6        3        -14
sram_address   register through bank decode and address multiplexer to
               an SRAM pin                                                 -37.8       4        -119
find_next_set  256-bit find-next-set of the bitmap levels                  -4.9        2        -6
event_path     event path to the notch edges (evt_*, crd_*)                -13.7       1        -14
command_pick   command port, command pick and its inserter                 -86.8       5        -139
arbiter        bank arbiter queues                                         -47.4       58       -905
expiry         expiry, event queues and busy vector                        -62.7       3        -138
other          cascade, walker, time base and the rest                     -42.0       8        -95
=============  ==========================================================  ==========  =======  ========

The worst path of 1.2 at 800 MHz, the AXI write strobe into the counters,
is also the worst class here, beside the command pick. Four classes hold
all but 21 of the 129 failing endpoints: the AXI writes, the arbiter
queues, the gate enables and the command pick.

2.3 Delay of each class
-----------------------

The worst path of each class is broken into its clock, memory access,
logic, buffer and wire parts below, in ps. The launch and capture columns
give the clock latency at the two registers (a later capture gains, a
later launch loses), and CRPR is the common path credit. Logic is the
gates, with the launching register's clock-to-output. Buffers are the
buffers and inverters of synthesis and repair, which carry the long wires'
load. Wire is the delay of the nets alone, and the span is the distance
from the path's first pin to its last.

=============  ======  ======  =======  ====  ======  =====  =======  ====  =====  =======
Class          Slack   Launch  Capture  CRPR  Memory  Logic  Buffers  Wire  Setup  Span um
=============  ======  ======  =======  ====  ======  =====  =======  ====  =====  =======
axi_to_clk     -86.7   232     310      0     0       845    346      10    31     31
clk_to_axi     +215.8  371     193      0     0       223    397      22    36     130
gate_enable    -60.9   383     282      32    0       786    202      8     64     27
pointer_chase  -7.6    363     302      32    0       805    176      15    50     46
sram_address   -37.8   374     315      26    0       825    172      27    50     121
find_next_set  -4.9    374     312      38    0       739    249      24    38     74
event_path     -13.7   364     302      26    0       809    183      24    32     74
command_pick   -86.8   364     308      32    0       1,072  24       2     35     29
arbiter        -47.4   383     307      32    0       858    175      8     31     24
expiry         -62.7   364     311      32    0       975    86       16    33     75
=============  ======  ======  =======  ====  ======  =====  =======  ====  =====  =======

The paths that start at a memory have more room. The link memories' read
data reaches the walker and cascade state with +295.9 ps (memory access
251 ps with its derate, logic and buffers 412 ps, wire 68 ps), the context
memories' reaches the arbiter's capture register with +739.4 ps, and the
bucket memories' read-modify-write into their own write data has +110.4 ps.

Three things follow from these tables. First, gates are most of every
failing path (739 to 1,072 ps against 1,071 ps of period after
uncertainty), and buffers 24 to 346 ps more. No failing path spans more
than 121 um, so none is long because of distance. Second, the clock costs
the gate enables 101 ps and the arbiter queues 76 ps, since their
launching registers sit on the late leaves of a tree with 96 ps of skew
(295.7 to 391.8 ps at SS) and the clock gates sit high in the tree. Third,
no failing path starts at a memory, so the memory access is not what the
grade misses.

3. Budgets of the grade
=======================

3.1 Ports
---------

A port's budget counts from the mean clock arrival at the registers, so the
time inside the block is the period less the outside budget and the setup
uncertainty. The table gives it for each group.

==================  ========  ========  ==============  ==============
Port group          Clock     Outside   Inside, 1.3     Inside, 1.2
==================  ========  ========  ==============  ==============
cmd_* inputs        clk       625 ps    446 ps          585 ps
cmd_ready output    clk       625 ps    446 ps          585 ps
evt_* outputs       clk       440 ps    631 ps          770 ps
crd_* inputs        clk       440 ps    631 ps          770 ps
axi_* in and out    axi_clk   1,250 ps  932 ps          1,210 ps
scan, func          clk       625 ps    446 ps          585 ps
==================  ========  ========  ==============  ==============

For example, a command input has 1,111 - 625 - 40 = 446 ps for its input
buffer, wire and the setup of its first register. Each of these groups goes
straight into or out of registers (the ingress skid buffer, the event stage
and the AXI slave), and their paths in 1.2 have +65 ps and more at the
grade's clocks (the credit inputs into the event stage the least), so the
port budgets do not bind.

3.2 Inside the block
--------------------

A path from a clk register to a clk register has 1,111 - 40 = 1,071 ps
less the setup of its register (30 to 64 ps) and its skew. A path from
axi_clk to clk is launched on an axi_clk edge and captured on the next clk
edge, one core period later, so it has the same 1,071 ps. The axi_clk tree
is shorter than the clk tree (195 to 237 ps against 296 to 392 ps at SS in
1.2), and that offset of about 78 ps is credited to these paths, so the
AXI writes of section 2.3 rely on it. A path from clk to axi_clk is
captured at the end of the AXI period, 2,222 - 40 ps after a clk edge that
is aligned with an axi_clk edge, and at worst 1,111 - 40 ps after the clk
edge in the middle of the AXI period. It loses the same offset, 64 to 160
ps, and with it the 1.2 layout keeps +215.8 ps (class clk_to_axi). The
crossings are timed as they stand, because the two clocks are related.

3.3 Pointer chase
-----------------

The walker follows a list one link per memory read. A read takes one cycle
from the registered address to the link memory's output, and the next
address is formed from that output in the next cycle (the arbiter's link
capture register and the walker's next-head register). Each half of the
loop therefore has one period. At SS with the memories' late derate
(1.15), the read half spends 251 ps in the memory and about 480 ps in logic
and wire, and meets 1,071 ps with +295.9 ps in 1.2. The address half is
shorter of time. From the walker's next head to the link memory's address
pin (setup 50 ps) it has +32.3 ps, but the cascade's list head to the
context memory's address fails by 7.6 ps and the walker's position to a
bucket memory's enable by 37.8 ps (classes pointer_chase and sram_address).
These are gates of the bank decode and the address multiplexer, so section
4.1 is their fix. Should they stay short, the bank select of the next link
(the XOR of its twelve bits) can move ahead of the link capture register,
into the read half, which has the time; the hop would stay at two cycles.
That is a change to the RTL and is held back (section 4.7).

4. Fixes by class
=================

4.1 Synthesis at the grade's clock
----------------------------------

Synthesis maps against the flow constraints, and with the grade's own
(``constraints/g900/flow.sdc``) it sizes and restructures every class of
section 2.2 for 1,111 ps. This is the fix for all of them, and it has the
largest effect, because every failing path is logic. The synthesis settings
of 1.2 stay (clock gates from 16 register bits, high effort), since the
power goal needs the clock gating of 1.2.

Estimate: the AXI counter increment with its strobe multiplexer (1,192 ps),
the command pick's comparator chain (1,096 ps) and the arbiter queue
selects (1,033 ps) shorten by 10 to 15% with faster adders and stronger
cells, which closes them with 20 to 60 ps to spare. Cells and area rise by
about 1% in synthesis.

4.2 Threshold voltage
---------------------

LVT has no limit of its own, and SLVT may take 35% of the cells. Synthesis
and repair choose the flavour of each cell by its slack, as in 1.0. Registers
stay RVT unless a path needs more, because LVT doubles their internal
power (SDFHx1: 1.03 uW in LVT against 0.51 uW in RVT), and the registers
draw 3.7 mW of 1.2's 10.8 mW in standard cells.

Estimate: SLVT 10 to 12% and LVT about 12% of the cells, with the registers
under 4% in either. Leakage at TT was 0.11 mW of standard cells in 1.2 and
stays small beside the 53 mW goal, even at several times that.

4.3 Sizing and repair
---------------------

Placement keeps none of its own buffers, as in 1.2. Repair after placement
and after the tree works against the grade's constraints with the aims of
1.0. The wide register fan-outs of the RTL, which took 1,390 to 1,600 um2
of buffers at 800 MHz (release 1.2 recovery plan, section 4), take more at
the faster clock, since setup repair now buffers them for speed as well as
for slew. In 1.0, layout added 28,203 cells for 2,390 um2, or 0.085 um2 a
cell, most of them timing-driven placement buffers. Small setup buffers on
short wires cost less, and the estimate of section 5 is that of trial g0
rather than this rate.

Area recovery on global routes (release 1.2 recovery plan, section 3.5)
stays in the flow. It sizes buffers down only when the cells stand above
59% of the L less 40 um2, so it does nothing on a layout with room, and it
keeps the utilization limit on one that has none.

4.4 Placement along the data flow
---------------------------------

The memories stand where 1.0 placed them: link and context banks in the
west leg, with the link pair on the west edge, and the bucket memories at
the south-east corner. Timing-driven placement pulls the walker, the
arbiter and the cascade toward the banks. Section 2.3 shows no failing path
that spans more than 121 um or spends more than 27 ps in wire, and no
memory-launched path short of time, so the memories do not move and no
fence is set. The event path's worst register pair spans 74 um, and its
buffers take 183 of its 992 ps of cells.

4.5 Useful skew
---------------

The gate enables and the arbiter queues lose 76 to 101 ps to skew. Useful
skew on those paths is not used in 1.3, because synthesis at the grade's
clock and repair after the tree close both classes (section 6). If a later
layout needs it, a delay buffer on a clock gate's output net, ahead of
timing repair, moves every register under the gate later by its delay
(about 70 ps to close the worst enable of section 2.3). A gate whose
registers include a port register (the event outputs, the command ingress
or the AXI slave) must not be delayed, since the port's path would lose
the same time and the sign-off's port-register skew would break, and the
paths out of the delayed registers must be timed again.

4.6 Clock tree
--------------

The tree of 1.2 stays: LVT buffers from BUFx4 to BUFx16f, no wire of the
tree over 80 um, and only the RTL's own clock gates upsized. Its skew (96 ps
at SS) is larger than the tree builder's bound (30 ps), because the gated
branches are balanced only coarsely. The own clock slew check (50 ps at
every tree pin, at every corner) binds the tree at SS, where 1.2 reached
45.0 ps.

4.7 RTL
-------

No change to the RTL is planned. Every failing path of section 2 is logic
that synthesis maps for a longer period, and none is a loop that the grade
cannot carry in one cycle (section 3.3). A retiming patch would be made
only if a class stayed short after sections 4.1 to 4.6 in three attempts.

4.8 Hold
--------

LVT and SLVT cells are faster at FF too, so a hold path that repair leaves
with its aim (15 ps, 21 ps at the ports) loses part of it when a cell on
the path is swapped to a faster flavour after hold repair. Repair therefore
judges hold at FF after every sizing, and the flavours are chosen before
hold repair, in synthesis and in setup repair after the tree. The worst
register hold of 1.0 at FF (+11.9 ps) was an axi_clk to clk path with no
common path credit, so the AXI write data paths are the first to watch.

4.9 IR drop
-----------

The grade raises the macro power of the IR analysis by 9/8 (3.375 mW for
each link and context memory, 1.125 mW for each bucket memory, 18.0 mW in
all against 16.0 mW), and the cells draw about 9/8 of their 800 MHz current
as well. 1.2 dropped 1.11% on VDD and 0.94% on VSS (run s21), so 1.3 stays
under the 2% limit unless its drop grows by more than 80%. The straps and
the grid of 1.0 stay. The sign-off reads the drop with the grade's macro
powers in the whole run of the release; trial g0 was not read for IR.

5. Estimates
============

The estimates below come from the 1.2 layout of section 2 and from the
first trial of the 1.3 flow (g0), which ran the unchanged 1.2 stages
against the grade's constraints through the routes. The 1.2 figures are
those of run s20.

==============================  ==============  ==================
Figure                          1.2 (s20)       1.3, estimate
==============================  ==============  ==================
Placed cells                    79,153          about 89,300
Cell area                       12,273 um2      about 12,530 um2
Placed utilization              56.92%          about 57.5%
SLVT share                      4.5%            about 11%
LVT share                       7.8%            about 12%
Hold delay cells                1,194           about 1,200
Setup repair buffers            727             about 14,000
Slew and load repair buffers    11,712          about 7,200
Worst setup, sign-off           +52.4 ps        about +50 ps
Worst hold, sign-off            +13.7 ps        about +11 ps
==============================  ==============  ==================

Power scales with the clock. At 9/8 of 1.2's power by group, the clock
network (3.61 mW) becomes 4.06 mW, the registers (3.69 mW) 4.15 mW, the
combinational logic (3.51 mW) 3.95 mW, and the memories with their access
energy (34.42 mW) 38.72 mW, which makes 50.9 mW. About 8,700 more repair
buffers and the faster flavours add about 1 mW, so the estimate is about
52 mW against the goal of 53.0 mW. The power goal and the SLVT share bound
the flavour choice together: a layout that met timing with much more SLVT
would break the power goal before the 35% limit.

6. First trial
==============

Trial g0 ran the plan as written: synthesis against the grade's
constraints with the settings of 1.2, and the 1.2 stages with the grade's
constraints and the 59% limit, at the outline, pins and straps of 1.0.
After the tree, the router read +11.6 ps of setup and +15.0 ps of hold on
placement estimates, within 2% of the period, so routing went ahead. The
routed layout had no router violation, and on its own extraction the
router read +39.0 ps and +11.8 ps.

The table compares the classes of section 2.2 on the 1.2 layout and on g0,
both read by ``flow/g900/closure_paths.tcl`` on the sign-off's SS
extraction with the grade's constraints.

=============  =====================  =====================
Class          1.2 layout (s20)       g0
=============  =====================  =====================
async_inputs   +109.1 ps              +113.7 ps
axi_to_clk     -86.7 ps, 36 failing   +57.3 ps
clk_to_axi     +215.8 ps              more than +250 ps
gate_enable    -60.9 ps, 9 failing    +110.1 ps
pointer_chase  -7.6 ps, 3 failing     +85.0 ps
sram_address   -37.8 ps, 4 failing    +69.0 ps
find_next_set  -4.9 ps, 2 failing     +106.8 ps
event_path     -13.7 ps, 1 failing    +87.0 ps
command_pick   -86.8 ps, 5 failing    +47.5 ps
arbiter        -47.4 ps, 58 failing   +104.9 ps
expiry         -62.7 ps, 3 failing    +71.4 ps
other          -42.0 ps, 8 failing    +51.0 ps
=============  =====================  =====================

The sign-off's placement, electrical, slack and power checks then read g0
and passed. Its worst setup was +52.0 ps (func, SS) and its worst hold
+11.3 ps (FF, both modes). Every class closes with 47 ps or more, no path
needs useful skew, a change of placement or of the tree, and no class
calls for the RTL, so the release builds the layout of this trial, and no
second attempt was needed. The whole run of the release gives its figures
(release notes, section 4).
