.. ----------------------------------------------------------------------------
.. integration.rst  Integration of timer_wheel into a top level
.. ----------------------------------------------------------------------------

==================================
Denebola-TW integration notes
==================================

Denebola-TW (``timer_wheel``) is one flat ASAP7 block with eight SRAM
macros, closed at 800 MHz on ``clk`` and 400 MHz on ``axi_clk``. These notes
give what a top level needs to place, power, clock, reset and test it. Port
behaviour is specified in the *Denebola-TW interface datasheet*, and the
internal structure in the *Denebola-TW design plan*.

Sections 1 to 8 give release 1.0, and each figure there comes from run s10,
the whole sign-off of release 1.0, either from the sign-off itself or
measured in the router on the final database of that run. Sections 9 to 14
give what each later release changes for a top; release 1.6 (section 14)
is the one that a top takes at 800 MHz and at 900 MHz.

1. Outline
==========

The block is an L, a bounding box with a notch taken out at the north-east
corner, which the top keeps for the scheduler's queue manager. The table
gives its size, with the origin at the south-west corner.

=======================  ==========================  ==========
Item                     Size (um)                   Area (um2)
=======================  ==========================  ==========
Bounding box             264.06 x 243.00             64,167
Notch (north-east)       132.30 x 121.50             16,074
West leg                 131.76 wide, 243.00 high
South leg                264.06 wide, 121.50 high
=======================  ==========================  ==========

The outline's corners are (0, 0), (264.06, 0), (264.06, 121.50),
(131.76, 121.50), (131.76, 243.00) and (0, 243.00). The LEF abstract
obstructs every layer from the implants up to Pad over the L and nothing
in the notch, so the top can place cells and route wires in the notch on
any layer but can cross the L on none. Inside the block, signals route on M2
to M7 and the supply mesh on M8 and M9.

2. Pins
=======

2.1 Signal pins
---------------

Every signal pin is a rectangle 0.024 um wide and 0.084 um deep on the
layer's 0.048 um track grid. The notch edge at y = 121.50 faces north and
the one at x = 131.76 faces east. Pins on the outer edges touch the
outline, and pins on the notch edges stand 0.1 um back from the edge,
because the router takes the area outside the outline as an obstruction on
every layer. The table gives the pins of the final DEF of run s10 by
edge and layer, with the span of each group's pin centres along its edge.

====================  =====  ======================  =====  =================
Edge                  Layer  Ports                   Pins   Span (um)
====================  =====  ======================  =====  =================
West, x = 0           M4     ``cmd_cookie[31:0]``    32     y 4.38 to 28.81
                             ``cmd_delay[31:0]``     32     y 29.58 to 54.01
                             ``cmd_opcode[1:0]``     2      y 54.78 to 55.55
                             ``cmd_queue[3:0]``      4      y 56.36 to 58.72
                             ``cmd_ready``           1      y 59.48
                             ``cmd_timer_id[11:0]``  12     y 60.30 to 68.94
                             ``cmd_valid``           1      y 69.76
South, y = 0          M5     ``scan_en``             1      x 4.81
                             ``scan_in[7:0]``        8      x 6.44 to 17.72
                             ``scan_mode``           1      x 19.36
                             ``axi_*``               108    x 20.99 to 194.03
                             ``clk``                 1      x 195.66
                             ``rst_n``               1      x 197.24
                             ``tick_toggle``         1      x 198.88
                             ``scan_out[7:0]``       8      x 200.51 to 211.79
Notch, y = 121.50     M5     ``evt_data[51:0]``      52     x 136.81 to 246.11
                             ``evt_link_up``         1      x 248.27
                             ``evt_queue[3:0]``      4      x 250.43 to 256.86
                             ``evt_valid``           1      x 258.97
Notch, x = 131.76     M4     ``crd_link_up``         1      y 127.16
                             ``crd_return[15:0]``    16     y 130.52 to 180.59
====================  =====  ======================  =====  =================

The ``axi_*`` group holds the 106 pins of the AXI4-Lite port with
``axi_clk`` (x 72.73) and ``axi_rst_n`` (x 130.96), in name order from
``axi_araddr[0]`` to ``axi_wvalid``. Each bus lies in index order, from
south to north on the west and notch side edges and from west to east on
the others. The block has 288 signal pins.

2.2 Supply pins
---------------

The supply pins are the straps of the block's mesh. The table lists them
as the final DEF of run s10 gives them.

=====  =====  =======  ===========  ========================================
Net    Layer  Width    Straps       Position
=====  =====  =======  ===========  ========================================
VDD    M9     1.6 um   24           centres at x = 8.1 + 10.8k um
VSS    M9     1.6 um   25           centres at x = 2.7 + 10.8k um
VDD    M8     0.08 um  44           centres at y = 8.235 + 5.4k um
VSS    M8     0.08 um  44           centres at y = 5.535 + 5.4k um
=====  =====  =======  ===========  ========================================

The M9 straps in the west leg run the full 243.00 um from the south edge to
the north edge. Those below the notch run from the south edge to
y = 120.50, 1 um short of the notch edge. The M8 straps run from the west
edge across the L, to the east edge below the notch and to the notch edge
above it. Because the abstract obstructs Pad over the L, a top grid joins
the block at its edges, by M9 straps of the top that continue the block's
straps across the south edge (and the north edge of the west leg) at the
same x positions, and by M8 straps across the west and east edges.

3. Static IR drop
=================

The block's static drop, from the sign-off of run s10 at the power of the
sustained mix, is given below against the 2% budget per rail. The sign-off
holds every M9 pin shape of a net at the ideal supply (60 shapes of VDD, 62
of VSS), so its figure starts at the block's straps.

=====  ==========  ======  =================================
Rail   Drop (s10)  Budget  Left to the levels above
=====  ==========  ======  =================================
VDD    1.03%       2%      0.97% (6.8 mV of 0.7 V)
VSS    0.96%       2%      1.04% (7.3 mV of 0.7 V)
=====  ==========  ======  =================================

The drops of the top grid, the package and the board add to the block's, so
together they must stay within what the table leaves. A top grid that feeds
the straps only at the block's edges also adds the drop along the M9
straps, which the block's figure does not contain. The figures rest on the
memories' typical-only views and the stated macro powers (3 mW for each
2048x39 and 1 mW for each 256x32 memory), so they are estimates.

4. Clocks
=========

4.1 Frequencies and phase
-------------------------

The two clocks below enter on the south edge.

===========  =======  ========================  ==========================
Clock        Period   ``func``                  ``shift``
===========  =======  ========================  ==========================
``clk``      1.25 ns  core, 800 MHz             10 ns, 100 MHz
``axi_clk``  2.5 ns   register port, 400 MHz    10 ns, 100 MHz, with clk
===========  =======  ========================  ==========================

``axi_clk`` is ``clk`` divided by 2 outside the block, with its rising edges
aligned with those of ``clk`` (*Denebola-TW interface datasheet*, section
1). The block times every path between the two clocks as a synchronous path
with both edges in phase at the pins, with 40 ps of setup and 10 ps of hold
uncertainty. The worst of those paths in run s10 leave the slack below,
which bounds the skew that the top may put between the two pins.

==================================  ==================  ======  ==========
Skew at the pins                    Bound by            Corner  Slack
==================================  ==================  ======  ==========
``axi_clk`` later than ``clk``      setup, axi to clk   SS      86.5 ps
``axi_clk`` earlier than ``clk``    hold, axi to clk    FF      11.9 ps
==================================  ==================  ======  ==========

4.2 Insertion delay
-------------------

The table gives the insertion delay of each clock from its pin to the
rising edge at the register and memory clock pins. It was measured in the
router on the final database of run s10, one corner per session, with
that corner's libraries and the extracted parasitics, and without the OCV
and aging derates. ``clk`` reaches 13,716 pins (8 of them memories) and
``axi_clk`` 91.

========  ==================================  ==================================
Corner    ``clk`` min, mean, max (ps)         ``axi_clk`` min, mean, max (ps)
========  ==================================  ==================================
SS        290.9, 306.6, 320.0                 169.9, 171.2, 171.9
TT        222.3, 233.1, 244.1                 131.7, 132.7, 133.5
FF        181.9, 192.4, 202.5                 110.0, 111.0, 111.8
========  ==================================  ==================================

The top balances the ``clk`` pin against its own sinks with the mean
insertion delay of ``clk``. It must not balance ``axi_clk`` on its own
figure, since the two trees differ by about 135 ps at SS, which is more
than the skew bound of section 4.1. Instead the ``axi_clk`` pin is driven in
phase with the ``clk`` pin, and the difference inside the block, which the
block's timing already holds, reaches the top through the Liberty views.
The latencies with the derates applied are given in the *Denebola-TW timing
summary*, section 5.

5. Tick, resets and links
=========================

5.1 Tick
--------

``tick_toggle`` is asynchronous. Each level change is one wheel tick, and
changes must be at least 8 ``clk`` cycles apart (*Denebola-TW interface
datasheet*, section 2). In the product a tick is 1 us, 800 ``clk`` cycles.
The block synchronizes the toggle in two stages, so the top needs no timing
relation to ``clk`` and can drive it from the chip's time base directly.
While ``scan_mode`` is high the tick is held off.

5.2 Resets
----------

Both resets are active low, asynchronous at the pin and synchronized inside
the block, and they are independent of each other. The top can assert them
at any time. Each must be held at least as long as the table gives
(*Denebola-TW interface datasheet*, section 6).

===============  ====================  =================================
Reset            Minimum length        Scope
===============  ====================  =================================
``rst_n``        8 ``clk`` cycles      core, with its registers
``axi_rst_n``    4 ``axi_clk`` cycles  AXI4-Lite transfer in progress
===============  ====================  =================================

The clock of each reset must run while the reset is held, because its
synchronizer and every register behind it are clocked. In scan test the
synchronizer flops are on the chains, so the tester sets the resets
through the chains.

5.3 Link handshake
------------------

``evt_link_up`` is low while the core is in reset and rises one cycle after
the core reset ends. ``crd_link_up`` comes from the scheduler and is high while
it can take events. The scheduler returns one credit for each free entry of
each queue once both are high, and drops ``crd_link_up`` when it is reset
itself, so a reset of either side loses and duplicates no credit
(*Denebola-TW interface datasheet*, section 4.2). ``crd_link_up`` and
``crd_return`` are synchronous ``clk`` inputs with 440 ps of the period
outside the block, so the scheduler drives them from registers on ``clk``,
and ``crd_link_up`` falls at a ``clk`` edge also when the scheduler is
reset.

6. Scan
=======

The block has eight scan chains of scan flops, shifted with ``scan_en`` and
``scan_mode`` high at 100 MHz on both clocks, in phase. In functional mode
``scan_en`` and ``scan_mode`` must be held low, and ``scan_out`` is then
low. The table gives each chain's ports, clock and length, counted in the
final DEF of run s10.

=======  ===============  ===============  ============  ======
Chain    Input            Output           Clock         Flops
=======  ===============  ===============  ============  ======
0        ``scan_in[0]``   ``scan_out[0]``  ``clk``       1,958
1        ``scan_in[1]``   ``scan_out[1]``  ``clk``       1,958
2        ``scan_in[2]``   ``scan_out[2]``  ``clk``       1,958
3        ``scan_in[3]``   ``scan_out[3]``  ``clk``       1,959
4        ``scan_in[4]``   ``scan_out[4]``  ``clk``       1,958
5        ``scan_in[5]``   ``scan_out[5]``  ``clk``       1,958
6        ``scan_in[6]``   ``scan_out[6]``  ``clk``       1,959
7        ``scan_in[7]``   ``scan_out[7]``  ``axi_clk``   91
=======  ===============  ===============  ============  ======

The chains hold all 13,799 flops. Each chain shifts on the rising edge of
its clock, and the tester has half the shift period outside the block on
every scan port. The longest chain takes 1,959 shift cycles, 19.6 us at
100 MHz.

7. Views
========

``make handoff`` gathers the views in ``build/handoff`` and lists them with
their checksums in ``manifest.txt``. The table gives the step of the top
that each view serves.

.. list-table::
   :header-rows: 1

   * - View
     - Serves
   * - ``timer_wheel.lef``
     - floorplan, placement and routing of the top, with the notch free
   * - ``timer_wheel_SS.lib``, ``timer_wheel_TT.lib``, ``timer_wheel_FF.lib``
     - timing of the top in ``func`` with the block as one cell, setup at SS
       and hold at SS and FF
   * - ``timer_wheel.v``
     - gate-level simulation, equivalence and flat timing of the top
   * - ``timer_wheel.spef``
     - flat timing, with the netlist
   * - ``timer_wheel_func.sdc``, ``timer_wheel_shift.sdc``
     - the block's own constraints, to time it flat in each mode and to
       derive the top's budgets
   * - ``timer_wheel.gds``
     - the top's GDS merge, DRC and LVS

The Liberty views are written from the ``func`` constraints, so ``shift`` is
timed flat with the netlist, the SPEF and the ``shift`` constraints.

Two rules apply when the top times the block as one cell. The view's setup
and hold arcs already contain the block's OCV, aging and memory derates,
but its clock-to-output and clock tree arcs contain none, so the top must
apply its late cell derate (1.092, the 5% OCV with the 4% aging derate)
and its early derate (0.95) to the block's instance. Without them the
latest clock-to-output at SS read 53 ps early and the earliest 29 ps late
on the layout of run s08. With them the view of run s10 is at most 3.7 ps
pessimistic, because the top's late cell derate also covers wires that the
block derates by 1.05 only. The top must also time the block with
propagated clocks. The view's checks count from the block's own clock tree,
whose insertion the clock tree arcs carry, so with ideal clocks hold into
the block reads optimistic by about the insertion delay of section 4.2. ``make handoff`` compares each corner's view with the
block's own timing at its ports under these rules and fails on a
difference of more than 5 ps. The
*Denebola-TW timing summary* gives the slack at the ports and clocks of the
same layout.

8. Known limits
===============

The known weaknesses of the design are listed in the README
(*Denebola-TW timer wheel slice*), section Status. For the top, note in
addition that the IR figures of section 3 are estimates, that the SPEF is
one extraction read at every corner, and that the abstract leaves no layer
free over the L, Pad included.

9. Release 1.1
==============

Release 1.1 is an ECO on the routed layout of release 1.0 (run s17), and
``make eco-handoff`` writes its views to ``build/eco/handoff``, read back as
in section 7. The outline, the notch, the 288 signal pins and the supply
straps are those of 1.0: the abstract of 1.1 equals that of 1.0 in each,
and a top placed and routed against 1.0 takes 1.1 unchanged. The table
gives what differs for a top.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 (s17)
     - 1.1 (s17)
   * - Worst setup and hold slack inside the block, sign-off
     - +68.7 ps, +10.0 ps
     - +36.7 ps, +10.0 ps
   * - Scan chains 0 to 6 (``clk``)
     - 1,958 or 1,959 flops
     - 1,963 flops each
   * - Flops on the chains
     - 13,799
     - 13,832
   * - Power, sustained mix
     - 49.9 mW
     - 49.9 mW

The longest chain of 1.1 takes 1,963 shift cycles, 19.6 us at 100 MHz. The
netlist, SPEF and Liberty views change with the ECO's cells, so a top that
times the block flat or as one cell takes the views of 1.1. The *Denebola-TW
timing summary, run s17* (``doc/timing_summary_1_1.rst``) gives the slack at
the ports and clocks of the 1.1 layout. The sign-off's IR drop on VDD is
1.03% on both layouts. The ECO's registers join existing leaf nets of the
clock tree beside the registers they follow, so the tree keeps its buffers,
but the insertion delays of section 4.2 were not measured again on the 1.1
layout. The ECO also sizes down 85 data-path buffers of 1.0 in their places,
none on the clock tree; the port timing of the 1.1 views includes them.

10. Release 1.2
===============

Release 1.2 is the function of 1.1 laid out anew on the outline of 1.0 (run
s20), and ``make r12-handoff`` writes its views to ``build/r12/handoff``,
read back as in section 7. The outline, the notch, the 288 signal pins and
the supply straps are those of 1.0: the abstract of 1.2 equals that of 1.0
in each, so a top placed and routed against 1.0 or 1.1 takes 1.2 in the
same place. Everything inside the outline is new, and the table gives what
differs for a top.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 (s17)
     - 1.2 (s20)
   * - Worst setup and hold slack inside the block, sign-off
     - +36.7 ps, +10.0 ps
     - +52.4 ps, +13.7 ps
   * - ``clk`` latency at SS, earliest to latest, derated
     - 262.6 to 347.0 ps
     - 295.7 to 391.8 ps
   * - ``axi_clk`` latency at SS, earliest to latest, derated
     - 154.0 to 186.4 ps
     - 195.1 to 237.1 ps
   * - Scan chains 0 to 6 (``clk``)
     - 1,963 flops each
     - 1,963 flops each, in another order
   * - Power, sustained mix
     - 49.9 mW
     - 45.2 mW
   * - Static IR drop, VDD
     - 1.03%
     - 1.11%

The chains hold the same registers in the same numbers, but their order
follows the clock tree of 1.2, so test patterns of 1.0 and 1.1 do not apply
and must be generated again from the 1.2 netlist. ``scan_en`` also opens
the 365 clock gates that synthesis added, so every register takes each
shift edge. The clock latencies are longer than in 1.1 by about 40 ps at
SS, since the gates of synthesis add a level to their branches; a top that
balances its own sinks against the block takes the figures of the 1.2
Liberty views, or of the *Denebola-TW timing summary, run s20*
(``doc/timing_summary_1_2.rst``), section 5, and not those of section 4.2.
The netlist, SPEF and Liberty views are new, so a top that times the block
flat or as one cell takes the views of 1.2.

11. Release 1.3
===============

Release 1.3 is the function of 1.1 laid out anew for the 900 MHz grade
(run s22): ``clk`` at 1.111 ns and ``axi_clk`` at 2.222 ns, divided from
the same source and aligned with it as before. ``make g900-handoff`` writes
its views to ``build/g900/handoff``, read back as in section 7. The
outline, the notch, the 288 signal pins and the supply straps are those of
1.0, and the abstract of 1.3 equals that of 1.0 in each, so a top placed
against 1.0 takes 1.3 in the same place. The port budgets outside the
block are those of 1.0 in ns (625 ps for ``cmd_*``, 440 ps for ``evt_*``
and ``crd_*``, 1.25 ns for ``axi_*``), and the SDC of both modes in the
hand-off gives the grade's clocks. The table gives what differs for a top.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 (s20)
     - 1.3 (s22)
   * - Clocks
     - 800 and 400 MHz
     - 900 and 450 MHz
   * - Worst setup and hold slack inside the block, sign-off
     - +52.4 ps, +13.7 ps
     - +52.0 ps, +11.3 ps
   * - ``clk`` latency at SS, earliest to latest, derated
     - 295.7 to 391.8 ps
     - 290.9 to 383.6 ps
   * - ``axi_clk`` latency at SS, earliest to latest, derated
     - 195.1 to 237.1 ps
     - 187.5 to 229.7 ps
   * - Scan chains 0 to 6 (``clk``)
     - 1,963 flops each, in the order of the 1.2 tree
     - 1,963 flops each, in the order of the 1.3 tree
   * - Power, sustained mix
     - 45.2 mW
     - 50.6 mW
   * - Static IR drop, VDD and VSS
     - 1.11%, 0.94% (s21)
     - 1.26%, 1.16%
   * - Macro power for the IR analysis, 2048x39 and 256x32
     - 3.0 and 1.0 mW
     - 3.375 and 1.125 mW

The chains hold the same registers as in 1.2, ordered along the 1.3 tree,
so test patterns are generated from the 1.3 netlist. ``scan_en`` opens the
clock gates of synthesis as in 1.2, and shift runs at 100 MHz as in every
release. A top that balances its own sinks against the block takes the
latencies of the 1.3 Liberty views, or of the *Denebola-TW timing summary,
run s22* (``doc/timing_summary_1_3.rst``), section 5. Hold inside the block
is 2.4 ps tighter than in 1.2 at FF, and the ports keep the 6 ps of port
hold margin of 1.0. A tick of the wheel is 900 ``clk`` cycles at this grade
(*Denebola-TW interface datasheet*, section 2), and the bench goals hold in
cycles as at 800 MHz.

12. Release 1.4
===============

Release 1.4 is the 900 MHz grade with the rule on writes to ``NOW``
enforced by the block, as a metal-only ECO on the 1.4 base (runs x2 and x3,
not signed off by a whole run). ``make g900s-handoff`` writes the base's
views to ``build/g900s/handoff`` and ``make g900m-handoff`` those of 1.4 to
``build/g900m/handoff``, read back as in section 7, each with its abstract
equal to that of 1.0 in outline, notch, pins and straps. The clock tree of
1.4 is that of the base, frozen by the ECO, so a top balances against the
views of either. The table gives what differs for a top from 1.3.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3 (s22)
     - 1.4 base (x2) and 1.4 (x3)
   * - Writes to ``NOW``
     - taken at any time; firmware writes only with no timer armed
     - 1.4 refuses a write while a timer is held, with SLVERR (interface
       datasheet, section 5); the base takes every write, as 1.3
   * - ``cmd_ready``
     - low in reset and in the cycle after
     - 1.4 also low in the cycle in which a write to ``NOW`` is decided
   * - Worst setup and hold slack inside the block, sign-off
     - +52.0 ps, +11.3 ps
     - +50.6 ps, +14.0 ps (base); +51.1 ps, +14.0 ps (1.4)
   * - ``clk`` latency at SS, earliest to latest, derated
     - 290.9 to 383.6 ps
     - 290.0 to 383.6 ps
   * - ``axi_clk`` latency at SS, earliest to latest, derated
     - 187.5 to 229.7 ps
     - 193.3 to 241.7 ps
   * - Scan chains 0 to 6 (``clk``)
     - 1,963 flops each
     - 1,975 or 1,976 flops each, spare flops included
   * - Power, sustained mix
     - 50.6 mW
     - 51.5 mW
   * - Static IR drop, VDD and VSS
     - 1.26%, 1.16%
     - 1.68%, 1.24%

The 89 spare flops sit in the core chains, so test patterns are generated
from the netlist of the layout that is taped out; the flop that 1.4 joined
stays in its chain. Firmware that writes ``NOW`` at start-up with no timer
armed sees no change. Firmware that retries a refused write must allow for
a cancelled timer, which holds the wheel until its due tick, and can clear
the wheel with a core reset. A later metal-only fix of the taped-out base
takes the spares that 1.4 left (1,357 of 1,424 logic and flop spares).

13. Release 1.5
===============

Release 1.5 is the function of 1.4 with five repairs, laid out anew with the
spare groups of the 1.4 base, and one layout serves a top at 900 MHz and at
800 MHz (run s25, signed off at both). ``make r15-handoff`` writes its
views to ``build/r15/handoff``, read back as in section 7, with the SDC of
both modes at the 900 MHz grade's clocks; a top at 800 MHz times the same
netlist, SPEF and Liberty views with the block's 800 MHz constraints
(``constraints/func.sdc`` and ``constraints/shift.sdc``). The abstract equals
that of 1.0 in outline, notch, pins and straps, and the sign-off holds the
ports, pins, pin order and outline to the routed layout of 1.0. The table
gives what differs for a top from the 1.4 base.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.4 base (x2)
     - 1.5 (s25)
   * - Function
     - 1.1, every write to ``NOW`` taken
     - 1.4's ``NOW`` rule in RTL, and the repairs of the release notes,
       section 6.1
   * - Grades signed off
     - 900 MHz
     - 900 MHz and 800 MHz
   * - Worst setup and hold slack inside the block, sign-off
     - +50.6 ps, +14.0 ps
     - +33.4 ps, +13.3 ps at 900 MHz; +120.0 ps, +13.3 ps at 800 MHz
   * - ``clk`` latency at SS, earliest to latest, derated
     - 290.0 to 383.6 ps
     - 294.9 to 392.3 ps
   * - ``axi_clk`` latency at SS, earliest to latest, derated
     - 193.3 to 241.7 ps
     - 214.5 to 261.6 ps
   * - Scan chains 0 to 6 (``clk``)
     - 1,975 or 1,976 flops each
     - 1,977 or 1,978 flops each, spare flops included
   * - Power, sustained mix
     - 51.5 mW
     - 51.4 mW at 900 MHz, 45.8 mW at 800 MHz
   * - Static IR drop, VDD and VSS
     - 1.68%, 1.24%
     - 1.60%, 1.05% at 900 MHz; 1.42%, 0.94% at 800 MHz

The clock tree and the chain order are those of the new layout, so a top
balances against the 1.5 views and generates its test patterns from the 1.5
netlist, with the 89 spare flops in the core chains as in the 1.4 base. The
1,602 spare cells are free for a later metal-only fix. ``cmd_ready`` is low
in the cycle in which a write to ``NOW`` is decided, as in 1.4, and a write
to ``NOW`` is refused while a timer is held (interface datasheet, section
5).

14. Release 1.6
===============

Release 1.6 is the function of 1.5 with three grants mended (the expiry
stage, the bank arbiter's write order and the AXI slave's turns, release
notes, section 7.1), laid out anew as 1.5 was, and one layout serves a top at
900 MHz and at 800 MHz (run s28, signed off at both). ``make r16-handoff``
writes its views to ``build/r16/handoff``, read back as in section 7, with
the SDC of both modes at the 900 MHz grade's clocks, and a top at 800 MHz
times the same views with the block's 800 MHz constraints, as for 1.5. The
abstract equals that of 1.0 in outline, notch, pins and straps. The table
gives what differs for a top from 1.5.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.5 (s25)
     - 1.6 (s28)
   * - Function
     - the repairs of the release notes, section 6.1
     - and the mends of section 7.1
   * - Worst setup and hold slack inside the block, sign-off
     - +33.4 ps, +13.3 ps at 900 MHz; +120.0 ps, +13.3 ps at 800 MHz
     - +32.7 ps, +12.4 ps at 900 MHz; +117.6 ps, +12.4 ps at 800 MHz
   * - ``clk`` latency at SS, earliest to latest, derated
     - 294.9 to 392.3 ps
     - 289.5 to 383.3 ps
   * - ``axi_clk`` latency at SS, earliest to latest, derated
     - 214.5 to 261.6 ps
     - 187.6 to 229.7 ps
   * - Scan chains
     - 0 to 6 with 1,977 or 1,978 flops, 7 with 91
     - 0 to 6 with 1,977 or 1,978 flops, 7 with 92
   * - Power, sustained mix
     - 51.4 mW at 900 MHz, 45.8 mW at 800 MHz
     - 50.9 mW at 900 MHz, 45.4 mW at 800 MHz
   * - Static IR drop, VDD and VSS
     - 1.60%, 1.05% at 900 MHz; 1.42%, 0.94% at 800 MHz
     - 1.62%, 1.07% at 900 MHz; 1.44%, 0.96% at 800 MHz

A top balances against the 1.6 views and generates its test patterns from
the 1.6 netlist, whose chain 7 holds one more ``axi_clk`` flop (the slave's
record of its last transfer). A command at the port waits at most the
datasheet's bound (section 3.1), and an AXI master that streams writes no
longer holds its reads out (section 5.1).
