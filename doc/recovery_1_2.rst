=====================================================
Denebola-TW release 1.2: area and power recovery plan
=====================================================

Release 1.2 lays out the function of release 1.1 anew, from synthesis to
GDS, on the outline, pins and supply straps of 1.0, so that a top takes it
in place of 1.0 or 1.1. Its source is the RTL of 1.0 with the 1.1 patch
applied, as the 1.1 ECO builds it. The RTL, the patch and the bench do not
change. This plan measures the 1.1 layout, names each cause of area and
power with the change to the flow that removes it, and gives the layout
after the change. The settings are ``flow/r12/synth.env`` and
``flow/r12/settings.tcl``, and the stages of 1.2's own are in ``flow/r12``.

1. Targets
==========

The targets of the release are the following.

====================  ===============  ============================================
Figure                Bound            Reason
====================  ===============  ============================================
Cell area             at most 11,900   10% under 1.1's 13,273 um2 (run s17)
                      um2
Power                 at most 48.3 mW  1.55 mW under 1.1's 49.9 mW, 10% of what
                                       1.1 draws outside the memories
Worst setup slack     at least 25 ps   2% of the period kept for later ECOs
Hold delay cells      at most 1,200    own target, cell census
Placement buffers     at most 12,000   own target, cell census
Placed utilization    at most 57%      own target, floorplan check
====================  ===============  ============================================

The buffer target counts the buffers that timing-driven placement keeps.
Since a buffer that one step leaves out another may add, the buffers of
slew, load and setup repair are reported beside it. Every locked limit holds as for 1.0: setup and
hold in both modes at SS and FF with 5% OCV and the 4% aging derate, the
100 ps and 50 ps transition limits, the SLVT share, the IR drop, the trunk
layers and the bench goals. The hold uncertainty and every margin of the
1.0 constraints stay in, and so do the repair aims (10 ps setup, 15 ps
hold, 6 ps more hold at the ports).

2. The 1.1 layout, measured
===========================

2.1 Census by kind
------------------

The cell census of the final layout of s17 gives the following kinds. The
counts of 1.0 in s10 are the same but for the ECO's row.

==================================  =========  ==========
Kind                                Instances  Area (um2)
==================================  =========  ==========
synthesized, kept                      69,252      10,680
timing-driven placement buffers        23,648       1,898
hold delay cells                        4,788         288
clock tree                              1,022         203
setup repair                            1,096         109
slew and load repair                      397          42
port buffers                              215          22
scan additions                             15           1
release 1.1 ECO                           320          29
placed cells, taps and fill aside     100,753      13,273
==================================  =========  ==========

The synthesized cells are 13,832 scan registers (5,070 um2), 112 clock
gates of the RTL (31 um2) and 55,341 logic cells (5,579 um2).

2.2 Power by group
------------------

The power of the sign-off's sustained mix at TT comes from the instance
table that the s17 sign-off's power check wrote, grouped by the census's
kinds (``flow/power_groups.py``). The sign-off's figure of 49.9 mW is these
33.9 mW plus the memories' access energy, which the sign-off adds from their
views and which the layout does not change.

==================================  =======  ==========  ==========
Group                               Cells    Area (um2)  Power (mW)
==================================  =======  ==========  ==========
clock network                         1,134         234       3.760
  clock tree buffers                  1,022         203       3.690
  clock gates                           112          31       0.070
registers                            13,832       5,070       7.340
combinational logic                  85,787       7,968       4.401
  synthesized logic                  55,341       5,579       1.412
  timing-driven placement buffers    23,648       1,898       2.653
  hold delay cells                    4,788         288       0.041
  setup repair                        1,096         109       0.094
  slew and load repair                  397          42       0.146
  port buffers and scan                 230          23       0.040
  release 1.1 ECO                       287          29       0.015
standard cells                      100,753      13,273      15.501
memories (instance power)                 8      14,952      18.384
==================================  =======  ==========  ==========

Registers draw almost half of the cells' power, 0.51 uW each for SDFHx1,
nearly all of it internal power at every clock edge. 5,625 of the 13,832
registers load new data only when an enable is high, and hold through a
multiplexer the rest of the time while the clock still switches them.
Leakage is 0.07 mW of the 15.5 mW.

3. Causes and changes
=====================

3.1 Register enables as clock gates
-----------------------------------

*Cause.* Registers behind enables take the clock at every edge and keep
their value through a multiplexer fed back from QN. The multiplexers are
part of the synthesized logic, and the registers' clock power is paid
whatever the enable does.

*Change.* Synthesis turns every enable that at least 16 register bits share
into a clock gate of the design's own cell, ICGx1, and builds at high
effort (``flow/r12/synth.env``). Enables of fewer bits keep their
multiplexers, since a gate and its branch of the tree cost more than they
save there. Synthesis ties each new gate's test enable low, and the 1.2 scan
stage joins it to ``scan_en`` as the RTL's gates have it, so that every
register takes each edge in shift. In capture (``scan_mode`` high,
``scan_en`` low) each gate follows its functional enable.

*Result.* 365 gates for 5,177 register bits. The netlist has 64,435 cells
against 72,702 and 24,076 um2 against 24,682 (memories included).

*Reason.* It removes logic and power at once. The equivalence check proves
the placed netlist against the patched RTL with ``scan_en`` held low, and
the sign-off proves the gates on its own.

3.2 Buffers of placement and repair
-----------------------------------

*Cause.* Timing-driven placement buffers and sizes twice while it spreads
the cells, and 1.0 kept both passes: 23,648 buffers and inverters, most on
the wide fan-outs of register outputs, 1,898 um2 and 2.65 mW.

*Change.* Placement keeps none of its own repairs
(``-keep_resize_below_overflow 0``). ``repair_design`` after placement
buffers the nets that break a slew, load or fan-out limit, and setup repair
after the tree buffers what timing still needs.

*Result.* No placement buffers. 11,712 slew and load buffers and 727 setup
buffers take their place, about 1,390 um2. Without the placer's buffers
the placement reads about -240 ps on estimates, and the repairs after the
tree close it, mostly by sizing (34,900 cells, +2.8% of area).

*Reason.* The placer's buffers are planned on rough, spreading places and
kept even where the final places no longer need them.

3.3 Clock tree
--------------

*Cause.* The tree of 1.0 has 1,022 cells in LVT and 263 to 347 ps of
insertion delay at SS, and draws 3.69 mW, of which 2.32 mW is switching of
its wires and of the registers' clock pins.

*Change.* The tree keeps the cells, skew and slew aims of 1.0, the trunk on
M6 and M7 with its rule, and the memories hung on the register tree. A
clock net is trunk only if it reaches no register or memory, so a net that
feeds registers and a gate of synthesis is a leaf net, and the gate is a
sink of the tree like a register. The tree builds a branch below each gate
that drives more than its cluster. The gates of synthesis stay ICGx1; only
the 112 gates of the RTL, which drive whole branches, are made ICGx2 as in
1.0. No wire of the tree runs longer than 80 um between two of its cells:
the wire from the clk pin on the south edge to the root at the centre ran
110 um between two buffers, with a 50.2 ps edge at SS.

*Result.* 1,215 tree cells. The worst clock edge reads 45.0 ps at SS, at
the clock pin of a gate of synthesis. The tree's latency at SS grows by
about 40 ps against 1.1, since the gates add a level to their branches.

*Reason.* The tree's slew and skew aims keep hold and the 50 ps clock
limit, and are not traded.

3.4 Scan chain order along the tree
-----------------------------------

*Cause.* 1.0 stitches the chains in a snake over the core by location,
before the tree exists. 10,360 of the 13,741 clk links join registers on
different leaf nets. At FF in ``shift`` the capture register's clock can
then come later than the launch's by the skew between leaves and the OCV
derate on both branches, which is more than the clock-to-QN and a direct
wire. Hold repair put 4,788 delay cells in 1.0, most of them on such links.

*Change.* The tree stage of 1.2 (``flow/r12/scan_order.tcl``) orders the
chains once the tree is built and the clocks propagate. A walk of each
clock's tree from its root takes the registers net by net. The registers of
one net follow each other in snake order, and the branches below a net go
latest clock first (the earliest arrival over the corners), so that a link
from the last register of one branch to the first of the next launches on
the later clock. The walk is cut into seven even clk chains and one axi_clk
chain as in 1.0. The chain heads, scan input buffers and scan output gates
stay, and no chain ends on a synchronizer's first stage.

*Result.* 1,048 clk links across leaf nets. 1,194 hold delay cells in all,
of which 51 are on scan links; the rest are on functional paths between
branches of the tree.

*Reason.* Two registers on one leaf net share their whole clock path, so
their link sees no OCV and no skew but the leaf wire's.

3.5 Area recovery on global routes
----------------------------------

*Cause.* After the repairs the worst setup slack is some 35 ps on global
routes, and many buffers of slew repair and setup repair sit on paths with
far more. The cells stood at 57.2 to 57.4% of the L in the trials without
recovery, against the 57% target.

*Change.* The route stage of 1.2 (``flow/r12/route.tcl``,
``flow/r12/area_recovery.tcl``) sizes buffers and inverters off the clock
tree down in place after the repairs on global routes, the largest saving
first, until the cells stand 40 um2 under the 57% limit. A smaller size is
kept only where the cell's output keeps 50 ps of setup slack and the slew
at its loads stays within 70 ps, and no cell goes below half of its own
area. The detailed routes read slews up to 40 ps above the global routes'
on some nets: with an 85 ps aim and no such floor (trial k1), 99 pins broke
the 100 ps limit after detailed routing, and two were left after the ECO
stage.

*Result.* 1,757 cells sized down, 198 um2 freed, no slew or load violation
after detailed routing, and the worst setup on global routes unchanged.

3.6 Hold repair
---------------

The aims do not change. Hold repair runs after the tree and again on global
routes with a 15 ps aim, and the count falls with the chain order.

3.7 Threshold voltage
---------------------

No swap is made. Leakage is 0.07 mW at TT, and LVT and SLVT cells have a
higher internal power than RVT at the same size (SDFHx1: 1.03 uW in LVT
against 0.51 in RVT). RVT stays the first library for registers and logic,
and the clock tree stays in LVT for its edges. Repair may pick LVT and SLVT
within the SLVT limit, as in 1.0.

3.8 Candidates in the RTL, not changed here
-------------------------------------------

The following causes lie in the RTL and are left for a later release:

- Register outputs with wide fan-outs, most in the busy vector's read
  multiplexer (10,994 AO32 cells) and the bitmap unit's search. Their
  buffers took 1,390 to 1,600 um2 in every trial that met timing. Registered
  copies of the select lines would take most of them out.
- ``scan_en`` reaches 13,832 scan registers and every clock gate, and the
  core reset synchronizer's output reaches every register with a
  synchronous reset. Their buffer trees took about 2,200 buffers in trial
  c1. A registered copy of each per region would cut them.

4. The 1.2 layout against 1.1
=============================

The table compares trial k2, which is the layout that ``make`` builds for
1.2, with 1.1. The figures are the cell census and the router's on
extracted routes; the sign-off's own are in the README.

=========================  ==============  ================
Figure                     1.1 (s17)       1.2 (trial k2)
=========================  ==============  ================
Placed cells               100,753         79,153
Cell area                  13,273 um2      12,273 um2
Placement buffers          23,648          0
All buffers of repair      25,141          12,439
Hold delay cells           4,788           1,194
Placed utilization         59.0%           56.92%
Worst setup, router        +15.4 ps        +40.2 ps
=========================  ==============  ================

The cell area misses its target by 373 um2. The registers (5,218 um2), the
synthesized logic (5,168 um2), the gates and the tree (392 um2) and the
hold, port, tie and scan cells (103 um2) come to 10,881 um2 before any
buffer, and the 12,439 buffers of slew and setup repair, on the wide
fan-outs, take the other 1,392 um2 (section 3.8). The placement buffer target is met, and the
buffers of all repairs together fall by half. The placed utilization meets
its target with the area recovery of section 3.5; nine trials without it
stood at 56.9 to 57.4%.

The area recovery of section 3.5 stops once the cells stand 40 um2 under
57%, after freeing 198 um2. Run under the same rules until no candidate is
left (trial x1, on the clock-tree database of run s20), it sized 10,494 of
11,703 buffers down and freed 492.9 um2. The sign-off then read 11,978 um2
of cells, 78 um2 over the target, with no slew or load violation after
detailed routing (worst data slew 92.8 ps at SS), setup +56.0 ps and hold
+12.8 ps. The last 78 um2 are therefore out of reach of sizing under these
rules, and the cause stays in the RTL fan-outs of section 3.8. The release
layout keeps the stopping point of section 3.5, so its figures are those of
run s20.

5. Risks and their checks
=========================

The changes carry these risks, each with the check that covers it:

- Hold on the links that still cross leaves: the sign-off's hold in
  ``shift`` at FF.
- Slew on the wide fan-outs without the placer's buffers: the sign-off's
  electrical check (100 ps data, 50 ps clock) and the own clock slew check.
- The trunk on M6 and M7 with the gates of synthesis below it: the own
  trunk layer check.
- IR drop at the new density: the sign-off's IR check on the grid of 1.0.
- Enable paths into the gates, whose clock pins lead the registers': the
  sign-off's setup, timed after the tree with propagated clocks.
- Port paths: the port budgets of 1.0, timed by the sign-off, and the
  hand-off read-back of the 1.2 Liberty against the block's port timing.
- The gates of synthesis: the equivalence of the placed netlist, the scan
  shift through every chain, the four-state reset simulation and the
  sign-off's gate-level simulation.

6. Trials
=========

The trials that decided these settings are recorded in
``runs/r12_trials.rst``.
