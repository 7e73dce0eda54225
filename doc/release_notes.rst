.. ----------------------------------------------------------------------------
.. release_notes.rst  Build, sign-off and open items of each release
.. ----------------------------------------------------------------------------

=========================
Denebola-TW release notes
=========================

``timer_wheel`` is built from one repository in seven releases, all on the
outline, pins and supply straps of release 1.0. Releases 1.0 to 1.2 are
timed at 800 MHz (``clk`` 1.25 ns, ``axi_clk`` 2.5 ns), releases 1.3 and
1.4 at 900 MHz (``clk`` 1.111 ns, ``axi_clk`` 2.222 ns), and the one layout
of release 1.5 and that of release 1.6 at both. The targets of release 1.6
and the sign-off's figures against them stand in the README (*Denebola-TW
timer wheel slice*, section Targets), and those of the earlier releases in
the sections below.
The table lists the releases.

=======  ==========================================  =============  =============  =============  =================================
Release  Content                                     Commit         Whole run      Release check  Verdict
=======  ==========================================  =============  =============  =============  =================================
1.0      first release                               2d87247        s10            s11            signed off
1.1      ECO on the 1.0 layout, ``late`` bounded     6a0dd05        s17            s18            signed off
1.2      1.1 function laid out anew, area and power  c459540        s20            s21            not signed off, cell area open
1.3      1.1 function laid out anew at 900 MHz       73a6fd0        s22            s23            signed off
1.4      1.3 with spares, and a metal-only ECO       ece3ca5        none           x4, failed     not signed off
         that refuses writes to ``NOW``
1.5      1.4 with five repairs, laid out anew, at    76eafeb        s25            s26, s27       signed off at 900 and 800 MHz
         900 and 800 MHz
1.6      1.5 with three grants mended, laid out      dcea857        s28            s29, s30       signed off at 900 and 800 MHz
         anew, at 900 and 800 MHz
=======  ==========================================  =============  =============  =============  =================================

1. Release 1.0
==============

1.1 Build and sign-off
----------------------

Release 1.0 is commit 2d87247, with the RTL frozen at cae009d. Run s10 is
its whole ``make signoff`` from a clean clone with ``--record``, and gave
the 1.0 figures that the README's targets table names with s10.
``runs/signoff.csv`` records its figures. Run s11, the release check
``signoff run signoff/timer_wheel.toml --release`` on the same build, passed
with nothing open (SIGNOFF PASS, 29 checks passed), and its record check
compared 27 figures with those of s10.

Later commits add releases 1.1 and 1.2 and leave what builds 1.0 as it was.
The whole runs s13, s15, s17 and s20 rebuilt 1.0 with the same figures as
s10. CI (``make ci``) passes on a clean clone of commit 2252f2d in 12
minutes.

The sign-off's readings of run s10 behind the figures of the targets table
are these.

======================  ===========================================================================
Figure                  Reading of run s10
======================  ===========================================================================
Setup                   +68.7 ps worst, sign-off ``slack`` check, 36 of 36 items
Hold                    +10.0 ps worst, at FF
Data transition         93.3 ps worst at SS, sign-off ``electrical`` check, 13 of 13 items
Clock transition        45.3 ps worst at every pin of both trees at SS (own check)
SLVT share              2.6% of 100,432 cells
Static IR drop          VDD 1.03%, VSS 0.96%
Clock trunk             M6 5,770 um and M7 6,478 um, below M6 only via stacks and pin access
                        (own check)
Die area                64,166.6 um2, a 264.06 x 243.00 um box with a 132.30 x 121.50 um notch
Cells                   72,230 synthesized (70,976 without buffers and ties) against
                        1.5 x 100,000 planned, and 100,433 placed, taps and fill aside
Power, sustained mix    49.9 mW
Workload                566 commands and 587 moves per 1,000 cycles, last event of a 256-timer
                        slot after 519 cycles, first event of a tick after 9 cycles
DRC and LVS             0 judged DRC markers, LVS passed, no error class beyond a stock block's
Mutants                 27 of 30 over all modules and 17 of 20 over control logic (bars 26 and 14)
Coverage                98.9% of lines and 97.8% of branches
======================  ===========================================================================

1.2 Hand-off views and documents
--------------------------------

The hand-off views come from ``make handoff``, which ``make signoff`` ran
for release 1.0 up to release 1.4, into ``build/handoff``. They are the merged GDS, the final
netlist, the LEF abstract with the notch free, Liberty at SS, TT and FF, the
SPEF and the SDC of ``func`` and ``shift``, with a checksum manifest. Each
view is read back there once, as a top would read it.

The *Denebola-TW integration notes* give what a top needs to place, power,
clock, reset and test the block. The *Denebola-TW timing summary*
(``doc/timing_summary.rst``) gives the aging-derated timing by mode, corner,
clock and port group, and is generated by ``make timing-summary`` from run
s10. The summary is the router's reading. The figures of the targets table
are the sign-off's own, and they are the signed ones.

``doc/layout.png`` shows the placed design of run s10 on its L-shaped
outline, with the notch at the north-east, the link and context banks in the
west leg and the bucket memories at the south-east corner. ``make
layout-picture`` draws it.

1.3 Checks closed
-----------------

Every check of the sign-off passed in both modes at every corner: the
bench, the mutants, the gate-level runs, coverage (98.9% of lines and 97.8%
of branches), equivalence, crossings, timing, transitions, clocks, routing,
DRC, LVS, power at 49.9 mW, IR drop and the five goals. The release bars
passed, and so did every own check: floorplan and placed utilization, trunk
layers, clock slew, SLVT share, the cell census, the hand-off read-back, the
bench with its RTL probes, the four-state reset simulation and scan shift
through all eight chains. Global routing ends with no overflow and detailed
routing with no violation.

The sign-off finds six of its checks not applicable, for the reasons in the
table.

============  =========================================================
Check         Reason
============  =========================================================
``frozen``    nothing is frozen
``antenna``   the kit has no antenna rules
``rebuilt``   no view is committed
``levels``    no hardened block inside
``faults``    no project fault is listed
``record``    a run with ``--record`` writes the record rather than compares it
============  =========================================================

1.4 Mutant survivors
--------------------

The sign-off's draw leaves three survivors over all modules (5, 9, 27) and
three over control logic (91, 100, 106), within its bars. The sign-off
simulates them on a netlist, where the bench's RTL probes cannot stand, so
they count as survivors there whatever the probes find. The table gives each
survivor with its reason.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Reason
   * - 5
     - one bit of the cascade's level-3 rounding
     - No cascade reaches it, because a level-3 node's due tick is already a
       multiple of 65,536. The probe build asserts that every level-3 node
       that the cascade rounds has the low 16 bits of its due tick at zero
       (128 such nodes in r2), and it fails on an RTL copy that sets bit 5
       of that due tick.
   * - 9
     - the AXI write strobe captured in every cycle
     - The clock side has used the strobe by the edge at which it changes,
       since ``axi_clk`` is ``clk``/2 from the same source.
   * - 27
     - one decode of the command unit's re-arm hold
     - It lets stage C take the next command during the unlink's write
       cycle, when the busy read already follows that command.
   * - 100, 106
     - 100, the context write port's ready taken from a stale bank while
       its holding register is empty, and 106, the command source's holding
       register ageing in every cycle, also while empty
     - Both change only the command timing, by under 2% of the command rate
       (566 becomes 565 and 574 per 1,000 cycles), which the datasheet's
       rates cannot resolve. The probe build's checks that the context port
       is ready whenever its holding register is empty, and that holding
       registers move oldest first, fail on RTL copies carrying them.
   * - 91
     - the command source's second write pair taking its first enable in
       every cycle
     - Not told apart, as given below.

Mutant 91 differs only while a command pair waits in the arbiter across the
write cycle of an unlink of a slot head whose first enable is low. An
unlink starts only with the insert stage idle, then pauses the mover and
reads the node and its successor, so its write comes at least nine cycles
after the last insert pair. No other source posts during the pause, while
each bank queue drains a word a cycle. An insert pair would thus have to
wait about ten cycles behind older words of its own bank through the pause.
The probe build counted 211 unlinks of slot heads over the twelve runs, none
behind a waiting pair, and two directed attempts gave none either. This is a
bound, not a proof. If the case arose, the probe's pair check would report
the changed pair at once.

1.5 Open and weak items
-----------------------

These items of 1.0 stay open or weak, with their reasons:

* The bench's RTL probes run in ``make probe-bench`` only, since the
  sign-off's bench may not reach inside the design. Review2 cases 7 to 9
  meet their race in 11, 12 and 16 of 96 rounds there, against a minimum of
  6, after the sweep over every cycle of the race window. Case 8 meets the
  race but fails on neither RTL copy that was tried.
* In release 1.0 the ``late`` field of a timer that waited in a waiting
  list is taken modulo 4,096 ticks (*Denebola-TW interface datasheet*,
  section 4.1). Release 1.1 bounds it (section 2.1).
* Power and IR drop rest on the memories' typical-only views and the stated
  macro powers, so both are estimates. The IR figure takes every M9 strap of
  the block as an ideal source, and the LEF abstract obstructs every layer
  over the L, Pad included. A top that feeds the straps only at the block's
  edges therefore adds drop along them (*Denebola-TW integration notes*,
  section 3).
* The Liberty views' clock-to-output arcs carry none of the block's
  derates, and their checks count from the block's own clock tree, so a top
  must apply its derates to the block and time it with propagated clocks
  (*Denebola-TW integration notes*, section 7).
* Placed utilization is 58.9% against the layout's own limit of 59%, which
  leaves little room for another repair round.

2. Release 1.1
==============

2.1 The change
--------------

Release 1.1 changes only the ``late`` field of an event whose timer waited
in its queue's waiting list. Release 1.0 kept twelve bits of the due tick,
so a queue held without credits for 4,096 ticks or more reported an event
milliseconds late as nearly on time. In 1.1 each waiting list counts, up to
two, the multiples of 1,024 ticks that ``now`` reaches while the list holds
a timer. A timer staged from a list with both counts reads 255, and a timer
deferred more than 512 ticks late keeps the low bits of ``now - 1024``. So
``late`` never reads below ``min(255, now - E')``, and it reads above it
only for a list that has held timers for 1,024 ticks or more
(*Denebola-TW interface datasheet*, section 4.1). Ports, registers, rates
and event order do not change.

The *Denebola-TW release 1.1: late of a waiting timer* change plan gives the
rule, its proof, the logic and the estimate. The *Design review findings*,
section 5, give the seven findings of its review (cases L1 to L7).

2.2 The ECO
-----------

The change is an ECO on the routed layout of 1.0, whose RTL is locked and
still builds by ``make``. ``eco/late.patch`` changes the expiry stage, the
reference model and the bench in a copy under ``build/eco/src``, and that
copy is synthesized as the reference netlist of the change.

``make eco-layout`` finds the nets to tap and cut from register names in the
1.0 netlist, synthesizes the patch logic against their polarity, adds its
276 cells on free sites without moving a cell of 1.0, stitches its 33 flops
into the ``clk`` chains, and repairs what it touched. The layout of 1.0 left
only 24.7 um2 under the flow's placed-utilization limit of 59%, less than
the patch and its repair take. The ECO therefore sizes down 85 buffers of
1.0 that have setup slack to spare, in their places, and frees 18.2 um2
(*Denebola-TW release 1.1: late of a waiting timer*, section 3). It routes
only the nets that it touched and runs the final stages.
``signoff/timer_wheel_eco.toml`` signs it off against the same locked
limits, with the 1.0 layout as its frozen start.

2.3 Sign-off
------------

The whole ``make signoff SIGNOFF_ARGS=--record``, run s17 on commit 6a0dd05
from a clean clone, built and signed off 1.0 and then the ECO. Both ended in
SIGNOFF PASS (28 and 29 checks passed), with every own check passing on both
layouts, and the 1.0 figures equal those of s10. Run s17 is the first whole
run with the ECO's area recovery. Runs s13 and s15 before it left the ECO's
layout at 59.03% placed.

The table gives what the ECO's goals and the frozen check count in run s17.

=====================================  ==========  =============================================
Item                                   Goal        Run s17
=====================================  ==========  =============================================
Cells added                            <= 414      320 (276 patch, 44 repair), none removed or
                                                   moved
Cells of 1.0 sized down                <= 135      85 buffers, 18.2 um2 freed
Nets rerouted                          <= 975      760
Ports, pins, pin order, outline and    unchanged   unchanged (``frozen``, 5 of 5)
placement of 1.0
=====================================  ==========  =============================================

The equivalence check proves the ECO's final netlist equal to the
resynthesized patched RTL, and the RTL check compares it with the patched
RTL. Every own check passes on the ECO's layout: trunk layers, clock slew at
every tree pin, the final floorplan check with the placed utilization at
58.996% (28,372.2 um2 of cells, taps and memories against the 28,374.4 um2
that 59% allows), SLVT share (2.6%), the cell census, scan shift through all
eight chains, the four-state reset simulation, the bench with its RTL
probes, and the hand-off read-back, whose abstract equals that of 1.0 in
outline, notch, pins and straps. The 85 buffers that the ECO sized down
keep at least 50 ps of setup slack each in the ECO's own timing, and none of
them moved (``frozen``, 5 of 5).

The *Denebola-TW timing summary* of the ECO's layout
(``doc/timing_summary_1_1.rst``) is that of run s17. ``doc/layout_1_1.png``
(``make eco-picture``) maps the ECO's added cells (red), beside the expiry
stage and the event FIFOs, and the buffers that it sized down (orange). The
hand-off views of 1.1 come from ``make eco-handoff`` into
``build/eco/handoff``.

2.4 Tests and release check
---------------------------

CI (``make ci``) passes on a clean clone of commit 6a0dd05 in 18 minutes,
on a machine shared with run s17. Later commits change documents and
records, and add release 1.2, which leaves what builds 1.1 as it was (run
s20 rebuilt the ECO with the figures of s17).

The new directed tests of ``review2`` and ``edges`` fail on the RTL of 1.0
with the mismatch printed and pass on 1.1, which ``make test-eco-bench``
shows in CI. ``review2`` also defers timers into an empty list while the
mover lags by over 2,048 ticks, and a copy of the patched RTL without the
deferral rule reads 44 there instead of 255, which ``make test-eco-defer``
shows in CI.

The release check of the ECO configuration, ``signoff run
signoff/timer_wheel_eco.toml --release`` on the build of s17 (run s18),
ended in SIGNOFF PASS with nothing open (30 checks passed, its record check
comparing 27 figures with those of s17). Release 1.1 is therefore commit
6a0dd05 and is signed off, with every own check passing on both layouts.
Runs s12 to s14 are recorded in ``runs/s12_s14_release_1_1.rst``, runs s15
and s16 in ``runs/s15_s16_deferral_test.rst``, and runs b11, b12, s17 and
s18 in ``runs/s17_s18_area_recovery.rst``.

2.5 Open and weak items
-----------------------

Besides the items of 1.0 (section 1.5), these stay open or weak in 1.1:

* The ECO's layout stands about 2 um2 under the placed-utilization limit,
  so a further change to 1.1 has no room left without more area recovery.
* Area recovery lowers the drive of 85 buffers of 1.0. Each keeps 50 ps of
  setup slack in the ECO's timing, and the sign-off's worst setup slack of
  1.1 is +36.7 ps (+37.7 ps before the recovery, run s15).
* The age rule rests on ``NOW`` being written only with no timer armed, as
  the datasheet requires (review case L1). The bench does not try
  otherwise.
* The model knows a list's age only from the ports. It allows either figure
  within 2 cycles of a step of ``now[10]``, and it takes 48 cycles as the
  bound by which the mover hands on a due timer in the directed tests, a
  bench assumption rather than a datasheet rule.

3. Release 1.2
==============

3.1 The changes
---------------

Release 1.2 is the function of 1.1 laid out anew, from synthesis to GDS, on
the outline, pins and supply straps of 1.0, so that a top takes it in place
of 1.0 or 1.1. Its source is the locked RTL of 1.0 with ``eco/late.patch``
applied to a copy, as the 1.1 ECO builds it, and the RTL, the patch and the
bench do not change. The *Denebola-TW release 1.2: area and power recovery
plan* measures the 1.1 layout and names each cause of area and power with
its change. The *Design review findings*, section 6, give the six findings
of its review (cases R1 to R6). The changes are these:

* Synthesis turns every enable that 16 or more register bits share into a
  clock gate (365 gates for 5,177 bits) and builds at high effort, and the
  scan stage joins each new gate's test enable to ``scan_en``.
* Placement keeps none of its own repair buffers, and ``repair_design``
  buffers only the nets over a limit.
* No wire of the clock tree runs longer than 80 um between two of its cells.
* The scan chains are ordered once the tree is built, by a walk of each
  tree, branches latest clock first.
* The route stage sizes buffers with setup slack to spare down in place on
  global routes, until the cells stand 40 um2 under the 57% target.

``make r12-layout`` builds it under ``build/r12``, with the stages and
settings of ``flow/r12`` on top of those of 1.0, which ``make`` still
rebuilds unchanged for 1.0 and the 1.1 ECO. ``signoff/timer_wheel_r12.toml``
signs it off against the same locked limits, with the ports, pins, pin
order and outline of the routed 1.0 layout frozen and with the goals of the
release.

3.2 Sign-off
------------

The whole ``make signoff SIGNOFF_ARGS=--record``, run s20 on commit c459540
from a clean clone, built and signed off 1.0, the 1.1 ECO and 1.2 in turn.
1.0 and 1.1 ended in SIGNOFF PASS (28 and 29 checks passed) with the figures
of s17. 1.2 ended in SIGNOFF OPEN with the cell area goal as its only open
item (28 checks passed).

The 1.2 figures of the targets table come from run s20, but for the IR
drop, mutants and coverage. The census and the power by group come from
``make r12-power-groups`` on the same run, and the clock latencies from the
timing summaries. The IR drop, mutants and coverage of 1.2 are the readings
of run s21 on the same build, since s21 emptied the report folder of s20
before these were copied out. The survivors in the log of s20 are the same.

The latencies are the router's derated reading in the timing summaries of
s10, s17 and s20, and clock latency and skew carry no bound. The power falls
by 4.7 mW, nearly all of it in the registers behind the new clock gates. The
table gives the power of the cells by group, from
``build/r12/flow/power_groups.txt`` of s20 for 1.2, and for 1.1 from the
*Denebola-TW release 1.2: area and power recovery plan*, section 2.2.

===================  ==========  ==========
Group                1.1 (mW)    1.2 (mW)
===================  ==========  ==========
registers            7.34        3.69
clock network        3.76        3.61
combinational logic  4.40        3.51
cells in all         15.50       10.81
===================  ==========  ==========

3.3 Checks
----------

The equivalence check proves the placed 1.2 netlist equal to the patched RTL
with ``scan_en`` held low, and the sign-off's RTL, equivalence and
gate-level checks pass on its final netlist. Every own check passes on the
1.2 layout: trunk layers, clock slew at every tree pin at each corner and
mode (45.0 ps worst, SS), the final floorplan check with the placed
utilization at 56.92% (27,372.5 um2 of cells, taps and memories against the
27,412.5 um2 that 57% allows), SLVT share (4.5%), the cell census, scan
shift through all eight chains, the four-state reset simulation, the bench
with its RTL probes, and the hand-off read-back, whose abstract equals that
of 1.0 in outline, notch, pins and straps.

The *Denebola-TW timing summary* of the 1.2 layout
(``doc/timing_summary_1_2.rst``) is that of run s20, and
``doc/layout_1_2.png`` (``make r12-picture``) is its routed layout. The
hand-off views of 1.2 come from ``make r12-handoff`` into
``build/r12/handoff``.

3.4 Release check
-----------------

The release check of the 1.2 configuration, ``signoff run
signoff/timer_wheel_r12.toml --release`` on the build of s20 (run s21),
passed 29 checks, its record check among them (27 figures against those of
s20). It failed the goals check alone, since the release bars admit no open
item. Release 1.2 is therefore commit c459540 and is not signed off on its
cell area. The trial layouts that decided the settings are recorded in
``runs/r12_trials.rst``, and runs s19 to s21 in
``runs/s19_s21_release_1_2.rst``.

3.5 Open and weak items
-----------------------

Besides the items of 1.0 and 1.1 (sections 1.5 and 2.5), these stay open or
weak in 1.2:

* The cell area goal is not met. The cell area is 12,273 um2 against
  11,900, 7.5% under 1.1 instead of 10%, and 1.2 is not signed off on it.
  It stands in ``signoff/pending``. The sixteen trial layouts with changes
  of 1.2 (``runs/r12_trials.rst``) came out between 12,273 and 12,851 um2
  once routed or after the tree. The registers and the synthesized logic are
  10,386 um2, and the buffers of the RTL's wide register fan-outs took 1,390
  to 1,600 um2 in every layout that met timing (*Denebola-TW release 1.2:
  area and power recovery plan*, section 3.8).
* The placed utilization meets its 57% target only through the area
  recovery on global routes. The trial layouts without it stood at 56.9 to
  57.4%, a spread that is larger than what any one setting moved. The hold
  cells (1,194) stand 6 under their target.
* Area recovery judges load slews on global routes, which read up to 40 ps
  below the detailed routes on some nets. It keeps 30 ps in hand under the
  100 ps limit for that reason (trial k1 broke the limit at an 85 ps aim).
* The clock latency of 1.2 is about 40 ps longer at SS than that of 1.1, and
  the scan chains hold their registers in another order, so a top takes the
  1.2 views for its clock balance and generates its scan patterns again
  (*Denebola-TW integration notes*, section 10).
* The project's own power estimate (``flow/power_estimate.tcl``), which
  judged the trials before routing, takes the activity of the 1.1 netlist
  and cannot see the clock gates' saving. Every power figure of the targets
  table is the sign-off's own.
* The sign-off's RTL check compares 154 of about 41,700 points of each
  layout on 20,000 random cycles instead of a proof, in 1.0, 1.1 and 1.2
  alike (``count_pulse[10]``, ``ctx_error_pulse`` and entries of the expiry
  stage among them). The project's equivalence check proves the placed
  netlists of 1.0 and 1.2 against their RTL in full. For 1.1 the sign-off's
  own equivalence check compares the ECO's final netlist with the
  resynthesized patched RTL.
* CI (``make ci``) with both flows through placement passes on a clean
  clone of c459540 in 23 minutes (1,375 s) on an otherwise idle machine, and
  took 37 minutes beside run s20, against about 20 minutes asked. The 1.2
  part adds 46 s of synthesis at high effort, 71 s of placement, 31 s of
  equivalence, its reports and floorplan check, and the early sign-off. CI
  keeps both placement checks, since each flow's floorplan check and
  equivalence catch what the other's cannot.

4. Release 1.3
==============

4.1 The release
---------------

Release 1.3 is a 900 MHz grade of the 1.1 function. It is laid out anew,
from synthesis to GDS, on the outline, pins and straps of 1.0, and has a
sign-off configuration of its own. Its closure is planned in the
*Release 1.3 closure plan* (``doc/closure_1_3.rst``). The table gives
what defines the release.

=========================  ===========================================================
Item                       Value
=========================  ===========================================================
``clk``                    1.111 ns (900 MHz)
``axi_clk``                2.222 ns (450 MHz)
Sign-off configuration     ``signoff/timer_wheel_900.toml``, named ``timer_wheel-900``
Limits                     ``signoff/timer_wheel_900.limits.toml``
Power goal                 at most 53.0 mW
Port budgets               in ns, as for 1.0
Build                      ``make g900-layout``, under ``build/g900``
Sign-off                   ``make g900-signoff``
Make include               ``flow/g900/g900.mk``
=========================  ===========================================================

4.2 Build and sign-off
----------------------

Release 1.3 is commit 73a6fd0. Run s22 is the whole ``make signoff`` of that
commit from a clean clone with ``--record``. It took 10,561 s and ended
with exit status 0. It rebuilt 1.0, the 1.1 ECO and 1.2 with the figures of
s10, s17 and s20 (the record holds every figure of the three unchanged),
and built and signed off 1.3: SIGNOFF PASS, 29 checks passed, goals 6 of 6
and frozen 4 of 4. Every own check passed on all four layouts. Run s23, the
release check ``signoff run signoff/timer_wheel_900.toml --release`` on the
same build, ended in SIGNOFF PASS with nothing open (30 checks passed),
and its record check compared 27 figures with those of s22. It took 2,324 s.

The layout is that of trial g0 of the closure plan (section 6), built again
by the whole run with the same stage inputs. The table gives the sign-off's
figures of s22 against the limits of the grade.

==============================  ====================  ==========================
Figure                          Limit or goal         1.3 (s22)
==============================  ====================  ==========================
Worst setup slack               >= 0                  +52.0 ps (func, SS)
Worst hold slack                >= 0                  +11.3 ps (FF, both modes)
Worst data transition           100 ps                93.5 ps (SS)
Power, sustained mix            <= 53.0 mW            50.6 mW
Static IR drop                  <= 2% per rail        VDD 1.26%, VSS 1.16%
Die area                        <= 64,167 um2         64,166.6 um2
Cell area                       (figure)              12,531 um2
Port-register skew, clk, SS     <= 55.6 ps            11.8 ps
DRC, LVS                        as a stock block      0 markers, passed
Mutants, all and control        85%, 70%              27 of 30, 17 of 20
Coverage, lines and branches    90%                   98.9%, 97.8%
Bench goals                     cycles as at 800 MHz  566, 587, 519, 9
==============================  ====================  ==========================

4.3 Checks of the project
-------------------------

Every own check of 1.0 passed on the 1.3 layout in s22: trunk layers (526
trunk nets on M6 and M7), clock slew at every tree pin in each corner and
mode (44.9 ps worst, SS), the floorplan check with the 59% limit (57.45%
placed), the SLVT share (10.6%), the cell census (214,363 instances of
known kinds), scan shift through all eight chains (7 x 1,963 and 91), the
four-state reset simulation, the probe bench in each of its twelve runs,
and the hand-off read-back of ``build/g900/handoff`` (GDS, netlist, LEF,
Liberty at SS, TT and FF, SPEF, and the SDC of both modes at the grade's
clocks), with the LEF equal to that of 1.0 in outline, notch, pins and
straps. The placed netlist is proved equal to the patched RTL by ``make
ci-g900``.

The census by kind compares 1.3 with 1.2 (run s20) below.

==================================  ==========  ==========
Kind                                1.2 (s20)   1.3 (s22)
==================================  ==========  ==========
Synthesized cells                   64,435      66,404
Placed cells                        79,153      89,303
Timing-driven placement buffers     0           0
Slew and load repair                11,712      7,164
Setup repair                        727         13,984
Hold delay cells                    1,194       1,191
Clock tree                          1,215       1,206
Clock gates                         477         477
Port buffers                        172         155
==================================  ==========  ==========

Power by group on the sustained mix at TT, from the sign-off's power check
grouped by the census (``make g900-power-groups``), is below in mW. The
sign-off's power figure adds the memories' access power of the limits
(18.0 mW in the grade, 16.0 mW at 800 MHz).

==================================  ==========  ==========
Group                               1.2 (s20)   1.3 (s22)
==================================  ==========  ==========
Clock tree buffers                  3.050       3.107
Clock gates                         0.557       0.643
Registers                           3.688       4.116
Synthesized logic                   1.642       1.728
Setup repair                        0.040       1.125
Slew and load repair                1.736       1.217
Hold delay cells                    0.061       0.049
Standard cells                      10.805      12.008
Memories, instance power            18.422      20.608
Sign-off power figure               45.23       50.62
==================================  ==========  ==========

The shares of the threshold flavours by group (``flow/vt_groups.py``) are
below. Registers stay RVT but for 3.3%, and the logic takes the faster
flavours where setup repair needed them.

=====================  ===================  ===================
Group                  1.2 (s20) LVT, SLVT  1.3 (s22) LVT, SLVT
=====================  ===================  ===================
Registers              1.8%, 0.4%           2.8%, 0.5%
Logic                  7.2%, 5.1%           12.2%, 12.3%
Clock tree and gates   80.2%, 19.0%         79.9%, 18.6%
All cells              7.8%, 4.5%           12.0%, 10.6%
=====================  ===================  ===================

The clock tree's insertion delay and skew at SS are the same in both modes
(*Denebola-TW timing summary, run s22*, section 5): ``clk`` 290.9 to 383.6
ps with 92.7 ps of skew, and ``axi_clk`` 187.5 to 229.7 ps with 42.2 ps.
These are reported with no bound.

4.4 Setup by path class
-----------------------

The classes of the closure plan (section 2.2) were read on the s22 layout by
``make g900-paths`` at SS on the sign-off's extraction. The table gives the
worst slack of each class against the 1.2 layout read at the same clocks.

=============  =====================  ==========
Class          1.2 layout (s20)       1.3 (s22)
=============  =====================  ==========
async_inputs   +109.1 ps              +113.7 ps
axi_to_clk     -86.7 ps               +57.3 ps
clk_to_axi     +215.8 ps              over +250 ps
gate_enable    -60.9 ps               +110.1 ps
pointer_chase  -7.6 ps                +85.0 ps
sram_address   -37.8 ps               +69.0 ps
find_next_set  -4.9 ps                +106.8 ps
event_path     -13.7 ps               +87.0 ps
command_pick   -86.8 ps               +47.5 ps
arbiter        -47.4 ps               +104.9 ps
expiry         -62.7 ps               +71.4 ps
other          -42.0 ps               +51.0 ps
=============  =====================  ==========

The router reads the worst class at +47.5 ps, where the sign-off reads
+52.0 ps for the whole block. Hold was read the same way at FF, on the
sign-off's FF extraction of each layout, and the table gives the worst
hold slack of each class with a path within 40 ps. The other classes
(asynchronous inputs, clk to axi_clk, gate enables, pointer chase) hold by
more than 40 ps in both.

=============  ==========  ==========
Class          1.2 (s22)   1.3 (s22)
=============  ==========  ==========
axi_to_clk     +17.8 ps    +17.4 ps
sram_address   +17.1 ps    +19.8 ps
find_next_set  +15.7 ps    +16.3 ps
event_path     +16.2 ps    +19.8 ps
command_pick   +14.3 ps    +11.3 ps
arbiter        +14.9 ps    +15.1 ps
expiry         +14.1 ps    +14.7 ps
other          +13.7 ps    +14.4 ps
=============  ==========  ==========

The class tables of s22 were written with the path classes as committed
with these notes, which also take the output
ports, the bounds of the asynchronous inputs and hold, run by ``make
g900-paths`` on the build of s22; the whole run itself ran the first
version of the script, for setup alone.

4.5 Open and weak items
-----------------------

Nothing of 1.3 is open, and ``signoff/pending`` lists no 1.3 item. The
following are weak.

* Hold at FF is +11.3 ps, 2.4 ps less than in 1.2, because more of the
  logic is LVT and SLVT. The port paths keep the 6 ps of port hold margin
  of 1.0 for a flat read at the top.
* The power of 50.6 mW leaves 2.4 mW to the goal. Setup repair added
  13,984 buffers (1.13 mW), most of the rise over 9/8 of 1.2.
* 1.3 runs the stages of 1.2 with settings of its own, so a change to a
  1.2 stage moves both layouts, and CI places 1.0 and 1.3 only.
* The sign-off's RTL check leaves 154 of 41,774 compare points to random
  simulation, as in the other releases.
* The clock latencies and the scan chain order are those of the 1.3 tree,
  so a top balances against the 1.3 views and generates its scan patterns
  from the 1.3 netlist.


5. Release 1.4
==============

5.1 The release
---------------

Release 1.4 is the 900 MHz grade with the rule on writes to ``NOW``
enforced by the block (*Release 1.4 change plan*), made the way a fix after
tape-out is made. It has two layouts, each with its own sign-off
configuration. The *1.4 base* is the 1.1 function laid out again by the 1.3
stages and settings with 89 groups of spare cells placed and fixed after
global placement (*Release 1.4 spare cell plan*); it is the database that a
top would tape out. *Release 1.4* is a metal-only ECO on the base's routed
database: 67 of its spares take the change, and only the nets that it cuts
and joins are routed anew, on M2 to M5. The table gives what defines the
two layouts.

=========================  ==================================================  ==================================================
Item                       1.4 base                                            1.4
=========================  ==================================================  ==================================================
Function                   1.1                                                 1.1 and the ``NOW`` guard (patch
                                                                               ``eco/now_guard.patch``)
Configuration              ``signoff/timer_wheel_900s.toml``                   ``signoff/timer_wheel_900m.toml``
Start of ``[frozen]``      routed layout of 1.0                                routed layout of the base
Kept                       ports, pins, pin order, outline                     base layers, clock tree, ports, pins, pin order,
                                                                               outline; V5 to Pad
Goals beside the grade's   none                                                0 cells added, removed, resized or moved; at most
                                                                               160 nets rerouted
Build                      ``make g900s-layout``, under ``build/g900s``         ``make g900m-layout``, under ``build/g900m``
Sign-off                   ``make g900s-signoff``                              ``make g900m-signoff``
=========================  ==================================================  ==================================================

5.2 Sign-off
------------

Neither layout is signed off. No whole ``make signoff`` of all six layouts
ran, and release 1.5 took the place of 1.4 before one did. Run x2 signed off the base and run x3 release 1.4, one at a time, on the
files of commit ece3ca5; the base rebuilt at 8 threads from commit dcb186e
and 1.4 rebuilt on it at 4 threads from commit 3275c54, in a clean clone,
gave the same final DEFs (sha256 6b0ebb11... and 4fb1d636...). Run x2 passed 29 checks and
failed only the record, which has no row for the new configuration before
a recorded whole run. Run x3 passed 28 checks, goals 11 of 11 and frozen 16
of 16, and failed the record and the equivalence: 2 of its 13,892 next
states, ``count_pulse[10]`` and ``ctx_error_pulse``, stay undecided. Both
are fed by the parity trees of the context and link words, which the 1.4
netlist keeps from the base and the resynthesized reference builds in
another order, and the sign-off's proof budget does not settle them
(``patience`` does not raise it). The row stands in ``signoff/pending`` as a
tool row, and ``make g900m-cone-equiv`` cuts both cones out of the two
netlists and proves them equal with a SAT miter (and fails on one turned
XOR of the tree). The table gives the figures of both runs against 1.3.

==============================  ====================  ==========================  ==========================  ==========================
Figure                          Limit or goal         1.3 (s22)                   1.4 base (x2)               1.4 (x3)
==============================  ====================  ==========================  ==========================  ==========================
Worst setup slack               >= 0                  +52.0 ps                    +50.6 ps                    +51.1 ps
Worst hold slack                >= 0                  +11.3 ps                    +14.0 ps                    +14.0 ps
Worst data transition           100 ps                93.5 ps                     88.2 ps                     93.7 ps
Power, sustained mix            <= 53.0 mW            50.6 mW                     51.5 mW                     51.5 mW
Static IR drop, VDD and VSS     <= 2% per rail        1.26%, 1.16%                1.68%, 1.24%                1.68%, 1.24%
Cell area                       (figure)              12,531 um2                  12,944 um2                  12,944 um2
Placed utilization (own)        <= 59%                57.45%                      58.31%                      58.31%
DRC, LVS                        as a stock block      0 markers, passed           0 markers, passed           0 markers, passed
Mutants, all and control        85%, 70%              27 of 30, 17 of 20          27 of 30, 17 of 20          27 of 30, 17 of 20
Coverage, lines and branches    90%                   98.9%, 97.8%                98.9%, 97.8%                98.9%, 97.8%
Bench goals                     cycles as at 800 MHz  566, 587, 519, 9            566, 587, 519, 9            566, 584, 519, 9
==============================  ====================  ==========================  ==========================  ==========================

5.3 The base
------------

The census by kind of the base (x2) against 1.3 (s22) is below, with the
spares as a kind of their own. The base has 1,602 spare cells (151.8 um2,
1.1 uW of leakage at TT) and about 1,670 more cells of repair, which the
spare plan's section 7 discusses.

==================================  ==========  ==========
Kind                                1.3 (s22)   base (x2)
==================================  ==========  ==========
Synthesized, kept                   64,435      65,560
Slew and load repair                7,164       7,699
Setup repair                        13,984      14,325
Hold delay cells                    1,191       2,025
Clock tree                          1,206       1,094
Port buffers                        155         157
Spare cells                         0           1,602
Placed cells                        89,303      92,573
==================================  ==========  ==========

Its SLVT and LVT shares are 11.9% and 13.6% of all cells (1.3: 10.6%,
12.0%). By group, at TT on the sustained mix, the clock network takes 4.26
mW (1.3: 3.75), the registers 4.40 mW (4.12), the synthesized logic 1.73
mW, setup repair 1.20 mW and the spares 0.001 mW; the standard cells take
12.90 mW in all (12.01). The 89 spare flops are sinks of the tree, which
accounts for part of the clock network's rise. Every own check of 1.3
passed on the base: trunk layers (469 nets), clock slew (45.8 ps worst,
SS), the floorplan check with its spare items (count, tie-offs, none
removed or resized, every row site within 17.68 um of a group against
18.0), the SLVT share, the census, scan shift through eight chains (1,975
and 1,976 flops, and 91), the four-state reset simulation, the probe bench,
and the hand-off read-back with the LEF equal to 1.0's. The four failing
cases of the spare items fail as they must (``make g900s-test-checks``).

5.4 The ECO
-----------

The change joined 67 spares: the 51 cells of the mapped patch and 16 spare
buffers on nets longer than a spare's drive. The table gives the spares
used and left by kind and by part of the L (west and east of the notch's
edge below it, north above it), from ``make g900m-report`` on the layout of
x3.

========  ==========  ==========  ==========  ==========
Kind      West        East        North       All
========  ==========  ==========  ==========  ==========
NAND2     7 of 144    18 of 148   0 of 64     25 of 356
NOR2      6 of 72     9 of 74     0 of 32     15 of 178
INV       6 of 144    2 of 148    0 of 64     8 of 356
BUFx4     7 of 36     10 of 37    0 of 16     17 of 89
OAI21     1 of 36     0 of 37     0 of 16     1 of 89
SDFH      1 of 36     0 of 37     0 of 16     1 of 89
AOI21,    0           0           0           0 of 267
XNOR2,
HB1
Total     28 of 576   39 of 592   0 of 256    67 of 1,424
========  ==========  ==========  ==========  ==========

No cell was added, removed, resized or moved, and 142 nets were routed
anew. Every other net, fill and cell is as in the base, by a comparison of
the whole DEFs. The masks that the fix costs are the layers below, with the
wire that changed on each (``make g900m-report``).

========  ============  ==========  ======
Layer     Removed (um)  Added (um)  Nets
========  ============  ==========  ======
M2        74.2          217.9       136
M3        6.0           240.6       115
M4        5.1           734.3       91
M5        0.0           515.5       55
========  ============  ==========  ======

The vias change on V1 to V4 (VIA12: 248 removed, 314 added; VIA23: 76 and
326; VIA34: 11 and 264; VIA45: 0 and 281), and M1 with them, for the vias'
pads at the pins. V5 and every layer above stand unchanged, as the
sign-off's frozen check judges, so the fix costs nine masks: M1 to M5 and
V1 to V4. The removed wire is that of the cut nets' old drivers and of the
tie nets of the joined spares.

The new paths through the used spares, on the sign-off's extraction of x3
(``make g900m-paths``), are the following.

==============================================  ===========  ==========
Endpoint                                        Setup, SS    Hold, FF
==============================================  ===========  ==========
``cmd_ready`` (port hold)                       +72.3 ps     +65.6 ps
``now`` and ``P`` loads (guard)                 +303.5 ps    +97.4 ps
clock gate of ``now``                           +308.8 ps    (not worst)
``resp_error``                                  (not worst)  +61.3 ps
spare flop ``now_guard_held`` (D)               (not worst)  +78.9 ps
scan link after the spare flop (SI)             n/a          +24.1 ps
==============================================  ===========  ==========

Every own check of 1.3 passed on the 1.4 layout (after x3): trunk layers,
clock slew (45.8 ps), the floorplan check with the spare items and the 67
joined spares left out of the tie-off item, the SLVT share, the census,
scan shift through all chains, the hand-off read-back with the LEF equal
to 1.0's, and the 1.4 bench with probes (``make g900m-bench``). The 1.4
bench's run ``now_guard`` fails on the RTL of 1.1 as it must (``make
test-g900m-bench``).

5.5 Open and weak items
-----------------------

* No whole ``make signoff`` of all six layouts with ``--record`` and no
  release check of 1.4 passing ran, so neither 1.4 layout is signed off, and
  the record check of each fails. Release 1.5 replaces 1.4 at 900 MHz.
* Releases 1.0 to 1.4 keep the five faults that release 1.5 repairs
  (section 6.1).
* The sign-off's equivalence leaves two next states of 1.4 undecided, as
  above, also in run x5 on the layouts rebuilt from commit 96a7c1b; the tool
  row and its own stand-in are listed in ``signoff/pending``.
* A cancelled timer holds the wheel until its due tick, so firmware that
  keeps the 1.3 rule can be refused for up to about 72 minutes; the
  datasheet gives the bound and the core reset as the remedy.
* A write to ``NOW`` holds ``cmd_ready`` low for one cycle and can delay the
  next detach by two cycles, within the rule that no tick falls within 8
  cycles of the write.
* The datasheet gives no bound in cycles for how long a cancel, an illegal
  opcode or a refused arm is held in the command path; the bench checks the
  boundary through its RTL probes and leaves a window without them.
* The 1.4 bench replaces the NOW writes of ``r2`` and ``edges`` with setups
  that the rule takes, and runs ``r4`` and ``r6`` as one of the sign-off's 12
  runs. ``r2``'s level-3 cascade needs 65,568 ticks, which timed out at gate
  level in the release check x4, so it now runs only in the probe bench,
  where its rounding is judged; the sign-off's bench and gate-level runs
  skip it.
* The base's placed utilization (58.31%) is 0.86 points above 1.3's with
  the spares at 0.32; the rest is left open, and the VDD drop rose to 1.68%.
* Mutants on the changed logic: the sign-off's draw on the 1.4 RTL (``--only
  mutants``) put 2 mutants on the new logic, both in ``links_posted``, and
  both are caught (one by ``now_guard`` alone). Of 37 drawn by hand on every
  term of the change, 33 are caught and 4 survive: dropping ``core_rst_n``
  from the sample and ``axi_rst_n`` from the port hold changes nothing
  outside a reset, in which no write is taken; holding the detach off on the
  gated load in place of the write strobe moves one detach by one cycle in
  the cycle of a refused write, which the bench does not time; and removing
  the hold-off shows only with a tick within 8 cycles of a taken write,
  which the datasheet forbids.
* Hand-mapped patch: the ECO's cells come from ``eco/now_patch.v``, checked
  against the rule by the sign-off's rtl check and the cone proofs, and
  against the RTL by the sign-off's equivalence up to the two points above.


6. Release 1.5
==============

6.1 The release
---------------

Release 1.5 is the function of release 1.4 with five faults of the RTL
repaired (``eco/repair.patch``, applied after the 1.1 and 1.4 patches),
synthesized as for 1.3 and laid out anew by the stages, settings and spare
groups of the 1.4 base (``flow/r15``). Its one layout is signed off at the
900 MHz grade (``signoff/timer_wheel_15.toml``) and at the 800 MHz grade
(``signoff/timer_wheel_15_800.toml``), which differ only in their clocks,
constraints and limits files, so a top at either clock takes it. Both
configurations hold the layout to the ports, pins, pin order and outline of
the routed layout of 1.0 (``[frozen]``), and ``make r15-handoff`` compares
its abstract with that of 1.0. The 1.5 bench (``eco/repair_bench.patch``,
after the 1.4 bench patch) adds a test of each repair and runs the workload
on the sustained mix as the datasheet defines it (section 7). The table
gives each repair.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault in 1.0 to 1.4
     - Repair
     - Test
   * - A link or context read was served around a queued write to its word
       (bank arbiter), so events could leave twice, early or never
     - The offset of a queue entry from the read pointer is formed modulo
       4, so every queued entry counts as pending
     - ``stale_read``: 16 rounds of 2,000 preloaded timers under three arms
       to one cancel in every cycle and a core reset in mid-traffic
   * - An arm placed again while ``P`` wraps at 2^32 was placed 2^32 ticks
       away (both inserters)
     - The move of ``P`` is taken in 32 bits before it is widened
     - ``wrap_arm``: an arm of delay 1 at each edge from *s*\ -8 to *s*\ +4
       around the tick that wraps ``now``
   * - Arms in every cycle on one level held a cascade insert to that level
       off (bucket lock)
     - A cascade insert that has asked 15 cycles reserves its level against
       the command unit (design plan, section 3.1)
     - ``cascade_share``: four timers of one level-1 slot under level-0 arms
       in every cycle
   * - An AXI write whose valids fell in an AXI reset after the readies
       rose still landed
     - The slave takes a request only while its valids are still high
     - ``axi_abandon``: 8 writes cut by the AXI reset
   * - Two parity errors found in one cycle counted once
     - ``CNT_PARITY`` adds every error found in the cycle
     - ``parity_count``: a link and a context error of one expiry on each
       bank

Every other size cast of an arithmetic expression in the RTL was read and
wraps in the width that it is meant to. On the RTL of 1.4 the runs that hold
these five tests fail and every other run passes (``make test-r15-bench``,
listed in ``tests/cases/repair/expect.txt``).

6.2 Sign-off
------------

Run s25, the whole ``make signoff`` of commit 76eafeb with ``--record`` on
a clean clone at 8 threads, ended in SIGNOFF PASS for both configurations,
28 checks passed each (``frozen`` 4 of 4 against the routed layout of 1.0),
with every own check passing. Run s24 on commit ea8b339, before the
``frozen`` tables and the abstract comparison were added, had given the same
final DEF (sha256 32f6ef58...) and the same figures. The table gives the
figures of both grades beside those of the 1.4 base (x2).

==============================  ====================  ==========================  ==========================  ==========================
Figure                          Limit or goal         1.4 base (x2)               1.5 at 900 MHz (s25)        1.5 at 800 MHz (s25)
==============================  ====================  ==========================  ==========================  ==========================
Worst setup slack               >= 0                  +50.6 ps                    +33.4 ps                    +120.0 ps
Worst hold slack                >= 0                  +14.0 ps                    +13.3 ps                    +13.3 ps
Worst data transition           100 ps                88.2 ps                     91.5 ps                     91.5 ps
Power, sustained mix            900 MHz <= 53.0 mW    51.5 mW                     51.4 mW                     45.8 mW
Static IR drop, VDD and VSS     <= 2% per rail        1.68%, 1.24%                1.60%, 1.05%                1.42%, 0.94%
Cell area                       (figure)              12,944 um2                  12,906 um2                  12,906 um2
Synthesized cells               <= 100,000            66,404                      66,056                      66,056
Placed cells                    (figure)              92,573                      92,192                      92,192
DRC, LVS                        as a stock block      0 markers, passed           0 markers, passed           0 markers, passed
Mutants, all and control        85%, 70%              27 of 30, 17 of 20          27 of 30, 17 of 20          27 of 30, 17 of 20
Coverage, lines and branches    90%                   98.9%, 97.8%                98.7%, 97.5%                98.7%, 97.5%
Bench goals                     cycles as at 800 MHz  566, 587, 519, 9            560, 520, 519, 9            560, 520, 519, 9
==============================  ====================  ==========================  ==========================  ==========================

The bench goals are the commands and moves per 1,000 cycles of the workload
run, the last event of a 256-timer slot and the first event of a tick; the
1.4 base ran the old workload mix, 1.5 the sustained mix of the datasheet.
The release checks on the build of s25, ``signoff run signoff/timer_wheel_15.toml
--release`` (run s26, 24.3 minutes) and the same for
``signoff/timer_wheel_15_800.toml`` (run s27, 24.0 minutes), each ended in
SIGNOFF PASS with 29 checks passed and nothing open, the record 27 of 27.

6.3 Checks of the project
-------------------------

Every own check passed on the layout of s25: trunk layers (596 nets on M6
and M7), clock slew at every tree pin of each corner and mode (45.1 ps
worst, SS), the floorplan check with its spare items (placed utilization
58.23% of the die's L, SLVT 11.3% of cells, 1,602 spares in 89 groups within
17.68 um of every row site) and its eight failure cases, the cell census,
the hand-off read-back with the abstract equal to that of 1.0 in outline,
notch, 288 pins and straps, the bench with its RTL probes (12 runs) and the
reset X check, the 1.5 bench on the RTL of 1.4, and the scan shift through 8
chains (7 x 1,977 to 1,978 flops and 91). Power by group at TT on the 900 MHz
sign-off's instance tables gives 12.73 mW for the standard cells (clock
network 4.15, registers 4.23, logic 4.35, of which setup repair 1.26 and
slew and load repair 1.29) and 20.63 mW for the memories' own power.

The path classes of s25 at 900 MHz give setup at SS from +32.3 ps and hold
at FF from +13.3 ps (``command_pick`` and ``arbiter``). The worst setup path
runs from the cascade unit's pick register through the bucket lock's grants
into the cascade inserter's lock register (class ``other``). The
bucket-lock repair puts one more term, a register, on that grant; trial y1,
without it, closed at +42.9 ps in the sign-off against +33.4 ps. The next
classes are ``axi_to_clk`` (+40.1 ps), ``expiry`` (+43.5 ps) and
``command_pick`` (+48.9 ps).

6.4 Mutant survivors
--------------------

The sign-off's draw on the 1.5 RTL leaves the survivors of 1.4 (section
1.4), within its bars: 5, 8 (the 1.4 draw's 9, the AXI write strobe taken in
every cycle) and 27 over all modules, and 91, 100 and 106 over control
logic, each with the reason given there. The figures in those reasons come
from the workload mix of 1.4. Two mutants of the draw fall on repaired
logic, the queue offset of the bank arbiter (36) and the counters of the
register file (9), and both are caught.

6.5 Open and weak items
-----------------------

* ``stale_read`` fails on the RTL of 1.4 at one stale read that seed 1 meets
  in its first rounds, so it stays first in its entry of the bench. A scratch
  probe counted about one stale read in 150,000 to 300,000 cycles of that
  traffic, and other seeds fail on the RTL of 1.4 in 7 of 16 tries.
* Under arms in every cycle on one level, a cascade insert to that level is
  granted once in 18 cycles, so a rolled-over list of 256 timers takes about
  4,600 cycles and its timers can leave up to 4 ticks late (datasheet,
  section 4.1), also at a level-2 rollover behind the level-2 list. The
  ``cascade_share`` run covers four timers; the full slot was measured in a
  scratch run only.
* A real error in a link word is reported (``ERROR``, ``CNT_PARITY``) but not
  recovered from: the list is walked as read, so it can repeat events or end
  a walk early.
* Plan and datasheet figures that rest on scratch runs alone: the count of
  the cascade wait after a re-placement, the drain read of a parity
  injection and the AXI reset by edge.
* The bench keeps ``POSITION`` readings across a core reset, so a later check
  can judge a timer against a reading from before the reset; no delivered run
  meets it.
* The sign-off's RTL check compares 157 of 41,872 compare points on random cycles
  (``count_pulse[10]``, ``ctx_error_pulse``, ``parity_pulse`` and others),
  and its lock check is not applicable in a clone without the lock folder.
* Power and IR drop are estimates (typical-only memory views, ideal M9
  straps), and the Liberty views' clock-to-output arcs carry none of the
  block's derates.

7. Release 1.6
==============

7.1 The release
---------------

Release 1.6 is the function of release 1.5 with three grants mended
(``eco/grant.patch``, applied after the 1.1, 1.4 and 1.5 patches),
synthesized and laid out anew as 1.5 was (``flow/r16``). Its one layout is
signed off at the 900 MHz grade (``signoff/timer_wheel_16.toml``) and at the
800 MHz grade (``signoff/timer_wheel_16_800.toml``), both held to the ports,
pins, pin order and outline of the routed layout of 1.0, and ``make
r16-handoff`` compares its abstract with that of 1.0. The 1.6 bench
(``eco/grant_bench.patch``, after the 1.5 bench patch) adds a test of each
mend. Releases 1.0 to 1.5 keep all three faults: the tests fail on the RTL
of 1.5 (``make test-r16-bench``) and, in a scratch run of the 1.6 bench, on
the RTL of 1.0. The table gives each mend.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault in 1.0 to 1.5
     - Mend
     - Test
   * - The expiry stage served the command path only in a cycle in which
       neither the walker nor the cascade unit had a timer for it. Behind
       two long due lists a command waited about 2,000 cycles, and a cancel
       taken 796 cycles before its due tick did not stop the event.
     - A full command queue whose first entry can leave goes first, though
       never in two cycles running (design plan, section 3.1)
     - ``command_wait``: 2,200 timers due at one tick and 40 at the next,
       ticks 800 cycles apart and a command offered in every cycle from
       6 cycles before the tick, then a shorter case with held credits
       (longest wait 1,999 and 403 cycles on 1.5, 5 and 4 on 1.6, limit 128)
   * - The bank arbiter moved posted write pairs oldest first by an age that
       stopped at 7, with ties to the command unit, so a newer pair could
       pass an older one to the same link word. A node could then claim
       again to head its slot, and a later re-arm cut the nodes ahead of it
       out of the list, so their events were lost or repeated.
     - Pairs move in posting order, kept in a queue of the writers of the
       waiting pairs (design plan, section 3.1)
     - ``write_order``: 8 rounds of one-bank cascades into a slot that arms
       and re-arms of the cascaded timers share while the wheel lags (4
       rounds lose or repeat events on 1.5, none on 1.6), and the arbiter
       probe, which now reports any pair moved out of posting order
   * - The AXI slave took a write before a read offered with it, so writes
       offered back to back held a read out for as long as they went on.
     - A write and a read offered together are taken in turn (datasheet,
       section 5.1)
     - ``axi_turns``: a read held offered against 16 writes (taken after
       16 on 1.5, after 1 on 1.6) and a write against 16 reads

On the RTL of 1.5 the runs that hold the three tests fail, and so do the
workload, ``r3``, ``stale_read`` and ``review2`` runs, on the arbiter probe alone,
because the 1.5 arbiter moves pairs out of posting order in ordinary
traffic too. Every other run passes (``tests/cases/grant/expect.txt``). The
datasheet's rule for a cancel or re-arm is judged from its taking edge again
(section 3.3), and section 3.1 gives the longest command wait.

7.2 Grants checked
------------------

Every other grant or selection of the RTL in which one requester can keep
another out was read for the same fault. The table gives each one with its
outcome.

=================================  ==============================  ====================================================
Grant                              Order                           Outcome
=================================  ==============================  ====================================================
Bucket lock                        detach, reserved cascade,       bounded: the cascade reservation of 1.5 after 15
                                   command unit, cascade           cycles, the detach at most 2 cycles
Bank arbiter, reads and writes     a chain read first, a write     bounded: a queue of three writes takes a write
                                   first at three queued           first, and a refused read is owed its bank
Walker, next hop                   chain, list, next list, drain   bounded by the due lists: drains of waiting lists
                                                                   follow the due timers, which have room
Cascade unit, rolled lists         highest level first             bounded by the lists of one rollover (datasheet,
                                                                   section 4.1)
Drain offer                        round robin over the lists      fair, withdrawn only in a cycle of list change
Event stage, 16 FIFOs to the port  round robin                     fair, at most 15 cycles for a queue with credit
Command unit, execute and insert   insert stage's expiry first     bounded: the two stages run in sequence
Register file, use and write       write loads, use is added       no wait
=================================  ==============================  ====================================================

7.3 Sign-off
------------

Run s28, the whole ``make signoff`` of commit dcea857 with ``--record`` on a
clean clone at 8 threads, ended in SIGNOFF PASS for both configurations, 28
checks passed each (``frozen`` 4 of 4 against the routed layout of 1.0), with
every own check passing. It took 53.5 minutes. Trial y2 had signed off a
layout of the expiry-stage mend alone at 900 MHz, and every check but the
record passed. The table gives the figures of both grades beside those of
1.5 (s25).

==============================  ====================  ==========================  ==========================  ==========================
Figure                          Limit or goal         1.5 at 900 MHz (s25)        1.6 at 900 MHz (s28)        1.6 at 800 MHz (s28)
==============================  ====================  ==========================  ==========================  ==========================
Worst setup slack               >= 0                  +33.4 ps                    +32.7 ps                    +117.6 ps
Worst hold slack                >= 0                  +13.3 ps                    +12.4 ps                    +12.4 ps
Worst data transition           100 ps                91.5 ps                     79.1 ps                     79.1 ps
Power, sustained mix            900 MHz <= 53.0 mW    51.4 mW                     50.9 mW                     45.4 mW
Static IR drop, VDD and VSS     <= 2% per rail        1.60%, 1.05%                1.62%, 1.07%                1.44%, 0.96%
Cell area                       (figure)              12,906 um2                  12,755 um2                  12,755 um2
Synthesized cells               <= 100,000            66,056                      67,202                      67,202
Placed cells                    (figure)              92,192                      89,431                      89,431
DRC, LVS                        as a stock block      0 markers, passed           0 markers, passed           0 markers, passed
Mutants, all and control        85%, 70%              27 of 30, 17 of 20          26 of 30, 18 of 20          26 of 30, 18 of 20
Coverage, lines and branches    90%                   98.7%, 97.5%                98.9%, 98.0%                98.9%, 98.0%
Bench goals                     cycles as at 800 MHz  560, 520, 519, 9            561, 516, 519, 9            561, 516, 519, 9
==============================  ====================  ==========================  ==========================  ==========================

The bench goals are the commands and moves per 1,000 cycles of the workload
run, the last event of a 256-timer slot and the first event of a tick. The
release checks on the build of s28, ``signoff run signoff/timer_wheel_16.toml
--release`` (run s29, 24.0 minutes) and the same for
``signoff/timer_wheel_16_800.toml`` (run s30, 25.1 minutes), each ended in
SIGNOFF PASS with 29 checks passed and nothing open, the record 27 of 27.

7.4 Checks of the project
-------------------------

Every own check passed on the layout of s28: trunk layers (515 nets on M6
and M7), clock slew at every tree pin of each corner and mode (45.1 ps
worst, SS), the floorplan check with its spare items (placed utilization
57.92% of the die's L, SLVT 11.7% of cells, 1,602 spares in 89 groups within
17.68 um of every row site) and its eight failure cases, the cell census,
the hand-off read-back with the abstract equal to that of 1.0 in outline,
notch, 288 pins and straps, the bench with its RTL probes (12 runs) and the
reset X check, the 1.6 bench on the RTL of 1.5, and the scan shift through 8
chains (6 x 1,977, 1,978 and 92, the AXI slave's turn flop added to chain
7). Power by group at TT on the 900 MHz sign-off's instance tables gives
12.29 mW for the standard cells (clock network 4.08, registers 4.28, logic
3.93, of which setup repair 1.00 and slew and load repair 1.09) and 20.59 mW
for the memories' own power.

The path classes of s28 at 900 MHz give setup at SS from +33.4 ps
(``event_path``, from ``crd_link_up``) and hold at FF from +12.2 ps (``arbiter``). The
next classes are ``command_pick`` (+41.1 ps), ``other`` (+50.0 ps) and
``expiry`` (+59.8 ps). The arbiter's order queue leaves the ``arbiter``
class at +92.8 ps.

7.5 Mutant survivors
--------------------

The sign-off's draw on the 1.6 RTL leaves 5, 8, 27 and 28 over all modules
and 91 and 100 over control logic, within its bars. Survivors 5, 8 (the AXI
write strobe taken in every cycle), 91 and 100 are those of 1.4 (section
1.4), and 28 is the 1.4 draw's 27, one decode of the command unit's re-arm
hold, each with the reason given there. Survivor 27 is new. It sets the
arbiter's pick from the first entry of its order queue while the queue is
empty, and changes nothing, because a pair moves only while the queue holds
an entry. The 1.4 draw's 106, the ageing of an empty holding register, has
no counterpart, since the ages are gone.

7.6 Open and weak items
-----------------------

* The command-wait bounds of the datasheet (section 3.1) are summed from
  holds read in the RTL (design plan, section 4.1), not proven. Scratch
  stress runs measured waits of at most 45 cycles against 224, and the
  testbench checks 128 cycles in ``command_wait`` only.
* The rule that a cancel or re-arm taken 256 cycles before its due tick
  stops the old event rests on measurement. By the plan's own holds, five
  commands ahead of a cancel could hold it for longer than that. Scratch
  runs measured at most 144 cycles from taking to execution of a cancel,
  and no cancel taken 256 cycles or more ahead failed in about 500 directed
  cases, none of them in the delivered bench.
* While the wheel lags, an insert is placed again at each step of ``P``
  that meets it, so a command's wait can grow with the lag. The datasheet
  gives its bounds while ``LAGGING`` is low.
* ``write_order`` finds the arbiter fault in 4 of its 8 seeded rounds on the
  RTL of 1.5. The arbiter probe, which reports pairs out of posting order in
  6 of the 12 runs there, needs the RTL probes and so stands outside the
  sign-off's bench.
* The items of section 6.5 that 1.6 does not change still hold: the
  lateness of a rolled list under arms on its level, a link word error not
  recovered from, ``stale_read`` first in its entry, ``POSITION`` readings
  kept across a core reset, the scratch-run figures, and power and IR drop
  as estimates.
