.. ----------------------------------------------------------------------------
.. spares_1_4.rst  Release 1.4 spare cell plan
.. ----------------------------------------------------------------------------

=========================================
Denebola-TW release 1.4: spare cell plan
=========================================

The 1.4 base is the 1.1 function at the 900 MHz grade, laid out again from
synthesis to GDS by the stages and settings of 1.3, with groups of spare
cells placed after global placement. The 1.4 change then goes in as a
metal-only ECO on the routed database of the base, built from these spares.
The base keeps the outline, pins and supply straps of 1.0, and its
synthesized netlist is that of 1.3. This plan gives the contents of a group,
the spacing of the groups, their count, area and leakage, the tie-offs and
the checks. The settings are ``flow/g900s/settings.tcl``, the step that
places the groups is ``flow/g900s/spares.tcl``, and ``make g900s-spare-plan``
writes the tables of sections 2 and 3 again from the kit, the settings and
the final netlists of 1.0 and of the 1.1 ECO (``SPARE_BEFORE`` and
``SPARE_AFTER``).

1. Spare groups
===============

Every group holds the same 18 cells in one row, side by side, with a tie-high
and a tie-low cell at its two ends. The step runs directly after the first
global placement of the place stage. It creates the cells at their group
sites and fixes them (placement status FIRM), so that the incremental
placement and every later legalization place the logic around them. The
logic spares, the tie cells and the two tie nets of each group are marked
dont_touch, so that no repair removes, resizes or buffers them. A group
holds the following cells.

===================  =====  =============================================
Cell                 Count  Use in an ECO
===================  =====  =============================================
INVx1_ASAP7_75t_L    4      inverters, and the second half of AND and OR
NAND2x1_ASAP7_75t_L  4      NAND, AND with an inverter, wider ANDs as trees
NOR2x1_ASAP7_75t_L   2      NOR, OR with an inverter, wider ORs as trees
AOI21x1_ASAP7_75t_L  1      AND-OR terms, or a NAND2 with B tied low
OAI21x1_ASAP7_75t_L  1      OR-AND terms, or a NOR2 with B tied high
XNOR2x2_ASAP7_75t_L  1      compares, and XOR with an inverter
BUFx4_ASAP7_75t_L    1      drive beyond the reach of section 3
HB1xp67_ASAP7_75t_L  1      hold delay
SDFHx1_ASAP7_75t_L   1      a register, in a scan chain
TIEHIx1_ASAP7_75t_L  1      tie-high of the group
TIELOx1_ASAP7_75t_L  1      tie-low of the group
===================  =====  =============================================

Every spare is LVT. A metal-only change cannot change a cell's flavour, so
the flavour is fixed now. An x1 LVT cell reaches about 5 um further than
its RVT twin at the slow corner (section 3), at about ten times the
leakage, which for all groups together stays near a microwatt (section 4).
The spare flop is the design's scan flop, SDFHx1, in LVT.

Instances are named ``spare_NNN_KIND_I`` (for example ``spare_012_NAND2_3``,
``spare_012_TIEHI``), and the tie nets ``spare_NNN_high`` and
``spare_NNN_low``. The step writes every spare with its master and its
group's centre to ``spares.tsv`` beside the placed database.

2. Mix
======

2.1 The 1.1 ECO as a measured case
----------------------------------

The 1.1 ECO added 320 cells to the routed layout of 1.0 (its final netlist
against that of 1.0, fill and taps aside). Each kind is built again below
from the spare kinds of a group: a wider AND or OR as a tree of NAND2 and
NOR2 gates, an AND-OR gate from AOI21 and NAND2 gates, and a non-inverting
gate with one more inverter. The added cells are the following.

==========  =====  ==============================
Cell        Added  Spare cells for each
==========  =====  ==============================
INVx1/x2    59     1 INV
BUFx2/x3    38     1 BUF
HB1xp67     6      1 HB
NAND2x1     9      1 NAND2
NOR2x1      10     1 NOR2
AND2x2      8      1 NAND2, 1 INV
AND3x1      2      1 NAND2, 1 NOR2, 1 INV
AND4x1      9      2 NAND2, 1 NOR2
AND5x1      2      3 NAND2, 1 NOR2, 1 INV
OR2x2       9      1 NOR2, 1 INV
OR3x1       1      1 NOR2, 1 NAND2, 1 INV
OR4x1       1      2 NOR2, 1 NAND2
OR5x1       1      3 NOR2, 1 NAND2, 1 INV
AOI21x1     17     1 AOI21
OAI21x1     1      1 OAI21
AO21x1      10     1 AOI21, 1 INV
OA21x2      6      1 OAI21, 1 INV
AO221x1     20     1 AOI21, 2 NAND2
AO32x1/x2   20     4 NAND2, 1 INV
AO332x1/x2  23     7 NAND2, 3 INV
OA331x1     2      5 NOR2, 2 INV, 1 OAI21
OA332x1     3      7 NOR2, 3 INV
XNOR2x2     21     1 XNOR2
XOR2x2      9      1 XNOR2, 1 INV
SDFHx1      33     1 SDFH
==========  =====  ==============================

Built from spares, the 320 cells take 768 spare cells in the shares below.
The two NAND trees of the 3-input AND-OR gates make NAND2 the largest share.

=======  ======  =====
Spare    Needed  Share
=======  ======  =====
INV      209     27.2%
NAND2    327     42.6%
NOR2     69      9.0%
AOI21    47      6.1%
OAI21    9       1.2%
XNOR2    30      3.9%
BUF      38      4.9%
HB       6       0.8%
SDFH     33      4.3%
=======  ======  =====

2.2 The 1.4 change
------------------

The 1.4 change (release 1.4 change plan, section 3.2) maps to 51 spare
cells: 25 NAND2, 15 NOR2, 8 inverters, one OAI21 and one BUFx4 for its OR
trees and its control, and one spare flop for the sample of the holders.
The ECO stage adds spare buffers on the nets that span more than a spare's
drive (16 in the run of the change plan). Its trees take NAND2 and NOR2 in
the ratio 5 to 3, close to the 2 to 1 of a group.

2.3 Group contents
------------------

The group of section 1 follows the shares of the 1.1 case with three
changes. NAND2 goes from 43% to 25% and NOR2 from 9% to 12.5%, since the 1.4
guard needs both in like numbers and the 1.1 share of NAND2 comes mostly
from the NAND trees of its AND-OR gates, which the AOI21 also serves. Each
kind below 5% still gets one cell a group, so that any kind stands within
reach of any site. The flop stays in, one a group (6%), close to the 4% of
the 1.1 case, for a change that adds a register. With input B tied, the
AOI21 and the OAI21 serve as a NAND2 and a NOR2, and the XNOR2 as an
inverter, so a group can build up to 5 NAND2, 3 NOR2 and 5 inverters.

3. Reach and spacing
====================

3.1 Reach of one spare
----------------------

An ECO net is routed on M2 to M5 around the existing wiring. Its wire takes
the mean resistance and capacitance per um of these layers as the flow sets
them for estimates (the platform's values, which the flow loads before
placement), given in the table below.

=====  ========  ==========
Layer  ohm/um    fF/um
=====  ========  ==========
M2     46.2      0.185
M3     36.3      0.154
M4     20.3      0.189
M5     19.3      0.172
Mean   30.5      0.175
=====  ========  ==========

The reach of a spare is the longest such wire that its output drives to
one input of its own kind while the transition there stays within 80 ps at
SS, with its own input at 80 ps as well. The 20 ps under the 100 ps limit
are kept for the detours and the coupling of a route threaded through a
finished layout. The transition at the far end is the cell's own transition
from its SS tables at the whole load, combined with ln 9 times the wire's
Elmore delay as the root of the sum of squares. The delay is the cell delay
plus ln 2 times the Elmore delay. ``flow/g900s/spare_reach.py`` computes
both from the kit's Liberty and the platform's RC values, with the results
below.

===================  =======  ========  =======  ========  ========  ======
Cell                 Pin fF   Reach um  Slew ps  Delay ps  Wire ps   Tie
===================  =======  ========  =======  ========  ========  ======
INVx1_ASAP7_75t_L    0.599    27.5      79.7     56.4      1.75      high
NAND2x1_ASAP7_75t_L  0.957    22.5      79.5     58.5      1.39      low
NOR2x1_ASAP7_75t_L   0.985    24.5      79.2     52.2      1.62      high
AOI21x1_ASAP7_75t_L  1.100    22.5      79.3     53.5      1.46      high
OAI21x1_ASAP7_75t_L  1.207    21.5      79.3     53.8      1.40      low
XNOR2x2_ASAP7_75t_L  0.942    62.0      79.5     83.6      8.35      high
BUFx4_ASAP7_75t_L    0.526    93.5      79.8     85.9      17.22     low
HB1xp67_ASAP7_75t_L  0.310    22.5      79.0     62.6      1.08      low
SDFHx1_ASAP7_75t_L   1.053    27.0      79.7     102.3     1.95      n/a
===================  =======  ========  =======  ========  ========  ======

The x1 cells are bounded by their own drive, not by the wire. Over the 21.5
um that the OAI21x1 reaches, the wire adds 1.4 ps of delay, against 53.8 ps
of the cell (4.8% of the 1,111 ps period). At 900 MHz the reach therefore
follows from the slew limit. The wire delay of a patch net of this length
is a few picoseconds.

3.2 Group reach and lattice
---------------------------

A used spare may stand at either end of its group, which is 6.318 um wide.
A site within 21.5 - 6.318 / 2 = 18.34 um of a group centre is therefore
within the reach of every logic spare of that group, and every row site
must lie within 18.0 um (Manhattan) of a group centre. A net that must run
further takes the group's BUFx4, which reaches 93.5 um.

The groups stand on a staggered lattice of 17.0 um pitch, in which every
point of the plane lies within one pitch of a lattice point. Each point
moves to the nearest free place in a row within one pitch, and is dropped
if it finds none (on a memory) or if a group already stands within one
pitch. A free place keeps 1.0 um clear of the memories' hard blockages,
which already hold their 2 um halos, 3.0 um clear of every die edge, where
the pins and their port buffers stand and which includes both notch edges,
and clear of taps and end caps. Sites that the lattice leaves uncovered, in
the memory channels and along the edges, are then filled one group at a
time, each at the free place nearest the site farthest from every group,
until every site is within the reach. The distances are taken at every
fourth site of every row, clear of the hard blockages.

On the base the lattice placed 77 groups and the filling 12 more. The
largest distance from a row site to its nearest group centre is 17.68 um,
at (83.0, 86.3) um in the channel between the context memories, against
the 18.0 um of the plan.

3.3 Groups within reach of a change
-----------------------------------

Within twice the reach (36 um) of a site, a change can take cells of
several groups, with one group's BUFx4 driving the longer nets. Every site
has at least 2 groups within 36 um, and half of the sites have 5 or more.
Two groups build up to 10 NAND2, 6 NOR2 and 10 inverters (section 2.3). A
change larger than that takes cells of more groups around its taps, and
what a cluster of taps can draw on is shown only by the mapping of that
change: the 1.4 change, whose sixteen waiting-list taps stand within 5 um of
each other, took cells of 21 groups (its run record gives them by region),
and no kind ran short in any of them.

4. Count, area, leakage and utilization
=======================================

The base holds 89 groups. Leakage is taken at TT with every input at the
level of its tie (the lower of the two), and for the flop as its mean over
states. The figures are the following.

==============================  ==================  =====================
Figure                          One group           89 groups
==============================  ==================  =====================
Cells                           18                  1,602
Logic and flops                 16                  1,424
Tie cells                       2                   178
Area                            1.706 um2           151.8 um2
Share of the base's cell area                       1.17% of 12,944 um2
Share of the L core                                 0.32 points
Leakage at TT                   12.5 nW             1.11 uW
==============================  ==================  =====================

The 89 groups hold 356 INVx1, 356 NAND2x1, 178 NOR2x1 and 89 each of
AOI21x1, OAI21x1, XNOR2x2, BUFx4, HB1xp67, SDFHx1, TIEHIx1 and TIELOx1.
The placed utilization of the base is 58.31% of the L core, against
57.45% for 1.3. The limit of 59% stands; section 7 gives the cause of the
difference beyond the spares' own 0.32 points.

5. Tie-offs and the spare flop
==============================

5.1 Connections
---------------

The pins of the spares are connected as follows.

=====================  ===================================================
Pin                    Connection
=====================  ===================================================
Logic input            the group's tie net of the level given in 3.1, the
                       one of lower leakage at TT
Logic output           open
Tie output             the group's tie net
Flop D                 tie-low
Flop SE                ``scan_en``
Flop CLK               the ``clk`` port net, before the clock tree is built
Flop SI, QN            the core scan chains, stitched by the place stage
=====================  ===================================================

5.2 Clock and scan of the spare flop
------------------------------------

The spare flop joins the ``clk`` port net before the tree is built, so the
tree builder takes it as an ordinary sink. The sign-off of the 1.4 ECO
keeps the clock tree frozen, and a metal-only change can add no sink to a
tree, so a flop that is not clocked now cannot be used later. ``clk`` is
the core clock, on which every 1.4 change is expected. The flop is left
free of dont_touch, since a dont_touch sink stops the tree builder. Repair
may size it, and the floorplan check counts any scan flop of the group as
its spare flop.

With SE on ``scan_en``, the place stage's stitching takes the spare flops
into the seven core chains like every other ``clk`` register, and the tree
stage orders them along the tree. The spares are then tested like the
rest, and a used spare flop keeps its place in its chain: only D moves off
the tie to the new logic, and QN takes its new loads beside the chain link.
The core chains of the base hold 1,975 or 1,976 flops, 12 or 13 more each
than in 1.3.

In functional mode a spare flop is a register whose D is constant low and
whose QN reaches only the next register's SI, which ``scan_en`` low holds
off. The equivalence check of the placed netlist against the RTL and the
scan shift through the final netlist both run on the base with the spare
flops in their chains; section 6 gives the outcome.

6. Checks
=========

6.1 Floorplan check
-------------------

The floorplan check (``checks/floorplan_check.tcl``) judges the spares only
when the settings that it reads name a spare mix, so the layouts of 1.0 to
1.3 are judged as before. It reads the spare step's list beside the DEF, or
the one that ``CHECK_SPARES`` names. The items are the following.

============  ==============================================================
Item          Passes when
============  ==============================================================
spare_count   the layout holds the mix of one group times the groups of the
              list, kind by kind, and no spare of another kind
spare_kept    every listed spare is present with its listed master (any
              scan flop for the flop), fixed, and every group's centre is
              where the step put it
spare_reach   every fourth site of every row, clear of the hard blockages,
              lies within 18.0 um (Manhattan) of a group centre
spare_ties    every input of a logic spare is driven by a tie cell, every
              logic output drives nothing, and every spare flop takes D from
              a tie-low, SE from ``scan_en`` through buffers and inverter
              pairs, and its clock from ``clk``
============  ==============================================================

6.2 Failing cases
-----------------

``make g900s-test-checks`` edits copies of the placed DEF of the base with
the scripts in ``tests/cases/spares`` and runs the check on each, which must
fail on the item that the case names. The cases are the following.

============  ===========  =============================================
Case          Item         Edit
============  ===========  =============================================
resized       spare_kept   a NAND2x1 spare made a NAND2x2
removed       spare_kept   an XNOR2 spare removed, with its tie pins
moved         spare_kept   every cell of one group moved to another row
untied        spare_ties   one NAND2 input taken off its tie net
============  ===========  =============================================

6.3 Scan, equivalence and the other own checks
-----------------------------------------------

The checks below ran on the base with its spares. The equivalence check
proves the placed netlist against the patched RTL with ``scan_en`` held low
and registers left unpaired, and needs nothing for the spare flops: their
constant D and their SI links reach no compared output. Neither check was
changed for the spares.

==========================  ==================================================
Check                       Outcome on the base
==========================  ==================================================
Equivalence, placed         equivalent, in 20 s
Scan shift, final netlist   8 chains of 1,975 to 1,976 and 91 flops (13,921,
                            89 of them spares), 128 bits each, none wrong
Floorplan, both DEFs        every item passes, the four spare items included
Trunk layers, clock slew    pass (worst clock slew 45.8 ps at SS)
SLVT share, utilization     11.9%, 58.31%
Hand-off, LEF against 1.0   every read-back passes, and outline, notch, pins
                            and straps equal those of 1.0
Cell census                 **fails**, since it knows no kind for the 1,424
                            logic and flop spares (the 178 spare ties count
                            as tie cells)
==========================  ==================================================

The cell census needs a kind for the spares, matched by their names
(``^spare_[0-9]+_``, any master) ahead of the tie cells, before it can pass
on the base.

7. The base against 1.3
=======================

The base was built at 8 threads from a clean folder with ``make
g900s-layout``, and its timing read by the sign-off's placement, slack and
electrical groups alone. Its synthesized netlist is byte for byte that of
1.3 (run s22). The table gives its figures beside those of 1.3.

==========================  ===================  ====================
Figure                      1.3 (s22)            1.4 base
==========================  ===================  ====================
Worst setup, SS             +52.0 ps             +50.6 ps
Worst hold, FF              +11.3 ps             +14.0 ps
Cell area                   12,531 um2           12,944 um2
Placed cells                89,303               92,573
Placed utilization          57.45%               58.31%
SLVT and LVT share          10.6%, 12.0%         11.9%, 13.6%
Hold delay cells            1,191                2,025
Setup repair cells          13,984               14,325
Slew and load repair cells  7,164                7,699
Power                       50.62 mW             not yet measured
==========================  ===================  ====================

The spares account for 1,602 cells and 151.8 um2 of the difference. The
rest, about 1,670 cells and 260 um2, comes from the timing repair after a
different placement. In the clock tree stage the setup repair of the base
ended at -38.4 ps (1.3: +11.6 ps), so the route stage added 555 buffers and
sized registers up (1,496 SDFHx4 against 562 in 1.3). The faster clock to
output of these registers left 725 scan links between two registers of one
leaf net short of hold in shift (1.3: 92), which took 794 delay cells on SI
pins (1.3: 105). Runs that differ from these two in one placement setting
alone show the spread of the flow, as the table below gives (cells counted
without tie cells, setup as the ECO stage of the flow reads it).

==================================  ========  ==========  ======  ===========
Run                                 Setup     Hold cells  Cells   Utilization
==================================  ========  ==========  ======  ===========
1.3, seed 1 (s22)                   +39.0 ps  1,188       89,205  57.45%
1.3, seed 2                         +32.8 ps  1,418       88,834  57.43%
Base, seed 1                        +30.5 ps  2,029       92,297  58.31%
Base, seed 2                        +32.2 ps  1,515       89,845  57.78%
Base, seed 1, groups without flop   +22.6 ps  1,099       88,766  57.55%
==================================  ========  ==========  ======  ===========

With seed 2 the base's cell area less the spares is 12,535 um2, that of
1.3 within 4 um2, and its utilization is that of 1.3 plus the spares' 0.32
points. With seed 1, groups without the flop give 57.55% and 1,099 hold
cells, so the flops in the chains may account for part of the extra 0.54
points, through the hold cells of the scan links. One run of each setting
cannot tell the spread of the repair from that cost, and the cause is left
open. The base keeps the placement seed of 1.3, and meets the 59% limit with
0.69 points to spare.

8. The layouts of 1.2 and 1.3
=============================

The spare step is called from the place stage of 1.2, which 1.3 and the
base share, and only where the settings define it. The place stage of 1.2
and of 1.3 was run again through placement at 8 threads, with the call in
place, into folders of their own, and its netlists and DEFs compared with
those of run s22 (commit 73a6fd0, also 8 threads). Since 73a6fd0 no file
that these stages read has changed. The changes since are the release 1.4
make include and the path classes of 1.3 with their make target. The files compare
as follows.

==========  =========================  =================  ======
Release     File                       sha256 (first 16)  Result
==========  =========================  =================  ======
1.2         synthesized netlist        402c5faec0f1adae   equal
1.2         placed netlist             2d24f30a67275a54   equal
1.2         placed DEF                 394aeec932e0f66d   equal
1.3         synthesized netlist        8de2e14b5733dcf1   equal
1.3         placed netlist             03b09d7c567f2406   equal
1.3         placed DEF                 b9067bc9746b3243   equal
==========  =========================  =================  ======
