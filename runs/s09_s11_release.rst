.. ----------------------------------------------------------------------------
.. s09_s11_release.rst  Closure at the fixed outline and release 1.0
.. ----------------------------------------------------------------------------

================================================
Runs s09 to s11: closure and release 1.0
================================================

Runs s09 and s10 are the whole ``make signoff`` from a clean clone of the
repository, with the machine otherwise idle, on the frozen RTL (cae009d) and
with the die-area goal of the fixed outline in the specification's limits.
Run s09 (commit 1d1ce77) carried the layout changes below and failed one
check. Run s10 (commit 2d87247) is the build of release 1.0. Its sign-off
step was first started with ``--record --release``, which the sign-off
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), and was then run on the same build with
``--record``. Run s11 is the release check, ``signoff run
signoff/timer_wheel.toml --release``, on the build of s10.

Layout changes since s08
========================

Global routing of s06 to s08 ended with 51 tracks of overflow on 51 gcell
edges. The router's congestion report put 42 of its 45 gcells in the
columns under five M9 straps over the bitmap unit, where each rail's via
stack to the strap leaves fewer tracks, and the other three at the pin
corner of context bank 1. The placer had packed the bitmap unit's occupancy
wiring at its target density of 0.60. The density is now 0.55, a soft
placement blockage keeps busy vector logic out of the link channel, and the
router's track reserve runs from 25% on M2 and M3 to 15% on M6 and M7
(design plan, sections 6.3 and 6.4). Trial builds b08 to b10 led there:

.. code-block:: text

   s08  [INFO GRT-9038] Overflow: 51 tracks on 51 gcell edges, 0 edges short of tracks.
   b10  [INFO GRT-0096] Final congestion report: ... Total  5821811  1149313  19.74%  0 / 0 / 0
   b10  [INFO GRT-9011] Tightest area (220.0, 80.9) (222.3, 83.2) um: 93% of what detailed routing can fill

The worst hold path of s08 at FF started at an input port (``axi_wdata[17]``,
+6.9 ps in the router). The flow's constraints now take every clocked
port's minimum delays 6 ps earlier, the 4 to 6 ps that a flat read at the
top loses, so that repair keeps that margin on port paths. In b10 the worst
input port path at FF has +16.1 ps, and the worst hold path of both modes
is a scan shift path between two busy vector registers (+10.4 ps in the
router, +10.0 ps at sign-off). The design plan, section 7.1, gives the worst
path of each mode, corner and class.

The layout of s09 and s10 is that of b10: their final DEF and netlist are
the same byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - s08
     - s10
   * - Global-route overflow after repair (gcell edges)
     - 49
     - 0
   * - Detailed-route violations
     - 0
     - 0
   * - Worst setup slack, sign-off (ps)
     - +60.1
     - +68.7
   * - Worst hold slack, sign-off (ps)
     - +8.1
     - +10.0
   * - Worst input port hold at FF, router (ps)
     - +6.9
     - +16.1
   * - Placed cells
     - 100,561
     - 100,433
   * - Cell area (um2)
     - 13,104
     - 13,250
   * - Placed utilization of the L (own check)
     - 58.6%
     - 58.9%
   * - IR drop, VDD and VSS
     - 1.46%, 1.14%
     - 1.03%, 0.96%
   * - Power, sustained mix (mW)
     - 50.0
     - 49.9

Cell growth
===========

``make cell-census`` sorts every instance of the final database by kind.
The table gives the census of s10, which accounts for the placed count of
the sign-off exactly.

.. code-block:: text

   kind                               instances
   synthesized, kept                     69,252
   memories                                   8
   taps and end caps                      5,037
   fill and decaps                      134,067
   scan additions                            15
   timing-driven placement               23,648
   slew and load repair                     397
   port buffers                             215
   clock tree                             1,022
   setup repair                           1,096
   hold delay cells                       4,788
   unclassified                               0
   total                                239,545

   synthesized cells                     72,230
   removed in placement                  -2,172
   removed after placement                 -806
   added, taps and fill aside           +31,181
   placed cells                         100,433
   resized, kept their name               8,318
   PASS cell_census 239,545 instances of known kinds, 100,433 placed cells

The sign-off's placed count leaves out taps, end caps and fill, so the
growth from 72,230 to 100,433 cells is the buffers that timing-driven
placement keeps (23,648, on the wide fan-outs of the busy vector and the
bitmap unit), hold delay cells (4,788, mostly on scan shift paths), the
clock tree (1,022), setup repair (1,096), slew repair (397), port buffers
(215) and scan additions (15), less 2,978 synthesized cells that placement
and repair removed. Scan flops replace plain flops one for one and add no
cell. The census fails on a DEF copy with an instance of no known kind.

Bench and own checks
====================

Run s09 failed the sign-off's design check, the only check that failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail bench/inside: 4 places where the bench reaches inside the design: tb/tw_tb.sv:3892 bind tw_cascade, ...

The probes that check the RTL from inside (the level-3 rounding, the bank
arbiter's write pairs, holding-register order and context port, and the
review2 race count) were bound into the RTL from the sign-off's bench. They
now stand in a file of their own, which ``make probe-bench`` compiles into a
build of the bench and runs with ``+probes`` over every run; the sign-off's
bench leaves them out. ``make test-probe-bench`` fails it on an RTL copy
whose level-3 due tick has bit 5 set:

.. code-block:: text

   test-probe-bench: level3_rounding fails as expected: BENCH ERROR at 29473000: probe, cascade rounds a level-3 node due at 01fe0020

The probe build was also seen to fail on RTL copies carrying mutants 100
(workload and r3) and 106 (workload and review2), review2 case 7 on the
copy without the deferral hold, and case 9 on the copy whose
``walker_empty`` is held at 1. The copy carrying mutant 91 passes every
run. On the RTL, review2 cases 7 to 9 meet their race in 11, 12 and 16 of
96 rounds, against a minimum of 6.

The trunk, clock slew, floorplan and utilization checks now run in the
router (tools/README.rst, section 4).

Hand-off views
==============

``make signoff`` ends with ``make handoff``, which gathers the views in
``build/handoff`` and reads each back once. The abstract went into the
router against the routed DEF, the GDS into KLayout against the outline,
the netlist into the router with each mode's constraints, and each corner's
Liberty into static timing against the block's own timing at its ports,
with the derates and propagated clocks that the integration notes ask of
a top (section 7). The lines are those of s10:

.. code-block:: text

   PASS size abstract 264.060 x 243.000 um, layout 264.060 x 243.000 um
   PASS notch 0 shapes in the notch
   PASS cover 20 layers blocked over the L
   PASS pins 288 signal pins compared, 0 off, 0 missing, 0 not in the layout
   PASS straps VDD: 24 M9 straps in the layout, 60 pin shapes on M9 in the abstract, 0 straps not in the abstract, 0 pin shapes off the straps
   PASS straps VSS: 25 M9 straps in the layout, 62 pin shapes on M9 in the abstract, 0 straps not in the abstract, 0 pin shapes off the straps
   PASS top top cells timer_wheel, expected timer_wheel
   PASS outline layout 264.060 x 243.000 um from (0.000 0.000), die 264.060 x 243.000 um
   PASS notch 0 layers with shapes in the notch
   PASS constraints func: 239545 instances, clocks axi_clk, clk, 13807 of 13807 register clock pins clocked
   PASS constraints shift: 239545 instances, clocks axi_clk, clk, 13807 of 13807 register clock pins clocked
   PASS arcs SS: 1074 figures compared, tolerance 5 ps, 0 over, 0 only in the block, 0 only in the view
   PASS arcs TT: 1074 figures compared, tolerance 5 ps, 0 over, 0 only in the block, 0 only in the view
   PASS arcs FF: 1074 figures compared, tolerance 5 ps, 0 over, 0 only in the block, 0 only in the view

The table gives the largest difference between each corner's Liberty view
and the block's own timing at its ports, view less block.

======  =========  ========  =================  ==================
Corner  Setup      Hold      Late clk-to-out    Early clk-to-out
======  =========  ========  =================  ==================
SS      -0.01 ps   0.00 ps   +3.7 ps            -0.5 ps
TT      +0.02 ps   0.00 ps   +3.1 ps            -0.2 ps
FF      +0.01 ps   0.00 ps   +3.3 ps            -0.2 ps
======  =========  ========  =================  ==================

The late clock-to-output of the view is up to 3.7 ps pessimistic, because
the top's single late cell derate also covers the block's wires, which the
block derates by 1.05 only.

The first read-back, on the layout of s08, failed on the GDS: the merge had
streamed the memories' placement halos, which reached 2 um past the die.
The merge now leaves them out, and the sign-off's DRC and LVS pass on the
new GDS. Not compared: the Liberty arcs at other slews and loads than zero
slew and 4 fF, and the GDS pin labels against the LEF.

Sign-off
========

Run s10's sign-off, with ``--record``:

.. code-block:: text

   PASS  design 14 of 14, bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2
   PASS  slack 36 of 36, electrical 13 of 13, clocks 16 of 16, routing 6 of 6, drc 3 of 3, lvs 7 of 7
   PASS  power 4 of 4, ir 2 of 2, goals 5 of 5
         slack setup/func/SS 0.068688 ns (at least 0), u_regfile.op_valid$_DFF_P_/QN to u_regfile.counter[9][31]$_SDFF_PP0_/D
         slack hold/func/FF 0.010025 ns (at least 0), u_busy.g_group[55].group_bits[24]$_SDFF_PP0_/QN to u_busy.g_group[47].group_bits[54]$_SDFF_PP0_/SI
         ir drop/VDD 1.0259 % (at most 2), ir drop/VSS 0.96271 % (at most 2)
         goals die_area_um2 64167 (at most 64167)
         mutants all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20 caught
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS timer_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of s09 but for the review2 race counts, which s09's
bench printed while the probes were bound in it. The mutant draw gives the
counts of s08, and a run of the mutant check alone on the same bench listed
the same survivors (5, 9 and 27 over all modules, 91, 100 and 106 over
control logic); the release notes (section 1.4) list each with its cause. The clock trunks lie
on M6 (5,769.6 um) and M7 (6,478.0 um). Every own check of ``make signoff`` passed on the build of s10, the bench with its
probes in each of its twelve runs:

.. code-block:: text

   PASS trunk_layers 308 trunk nets, 0 without wires, 0 wires off M6 M7 away from pins
   PASS SS func 16075 clock pins, worst 45.3 ps at clkbuf_5_8__f_clk_tree34709/A, limit 50 ps
   PASS placed_util  58.9% placed, at most 59% with repair
   PASS vt_share     SLVT 2.6% of 100432 cells, at most 35%
   PASS cell_census 239,545 instances of known kinds, 100,433 placed cells
   handoff-check: all passed
   probe-bench: test_workload passed
   probe-bench: test_random_seed_1 passed
   probe-bench done in 28 s
   xprop: PASS
   scan_shift: PASS

Run s11, the release check on the build of s10, found nothing open:

.. code-block:: text

   signoff run signoff/timer_wheel.toml --release
   PASS  goals        5 of 5 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS timer_wheel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not applicable: ``frozen`` (the configuration freezes nothing),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is
committed), ``levels`` (no hardened block inside) and ``faults`` (no
project fault is listed). The hand-off read-back compares the Liberty arcs
at zero slew and 4 fF only, and does not compare the GDS pin labels with
the LEF.
