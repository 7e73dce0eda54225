===================================================
Trials t0 to k2: settings of the release 1.2 layout
===================================================

The trials lay out the patched RTL of 1.1 from the floorplan of 1.0, each
with one or more changes of the release 1.2 recovery plan, and were judged
after the tree stage and again once routed. Trials t0 and t1 stopped after
the tree stage. Figures are the router's, on extracted routes, and the cell
census of the routed database; the sign-off read the c3 layout as well
(runs so1 and s19, below). Trial k2 is the layout that ``make`` builds
for 1.2.

The table gives each trial's settings and result. A row without a name in
its change column follows the row above it.

=====  ===============================================  =========  ==========  ======  ======  ======
Trial  Change against the row named                     Cells      Area (um2)  Setup   Hold    Hold
                                                                               (ps)    (ps)    cells
=====  ===============================================  =========  ==========  ======  ======  ======
t0     1.0 flow on the patched netlist, after the tree     99,631      13,097   +48.1   +15.0   4,133
t1     placement keeps none of its own repairs             87,919      12,851   +26.8   +14.6   3,417
c1     clock gates from 8 bits, chains along the tree      84,329      12,441   +61.3   +13.0   1,213
c2     c1 at a placement density of 0.62                   80,054      12,571   +29.8    +9.8   1,219
c3     clock gates from 16 bits, density 0.55              77,898      12,419   +10.6   +12.6   1,063
d1     c3 with clock wires of at most 80 um                82,203      12,321   +90.6   +12.2   1,089
e1     d1, slack to area, chains by clock arrival          82,053      12,288   +25.7   +12.2   1,063
d2     e1 without slack to area, gates from 24 bits,       81,848      12,506   +21.4    +8.1   1,350
       synthesis at high effort
d3     d2 with gates from 16 bits                          83,487      12,274   +52.5   +10.5     987
d4     d3, chain ends clear of port-fed registers          79,153      12,471   +39.8   +10.0   1,194
f1     d4, setup repair of buffers before the tree         79,245      12,514   +51.6    +7.4   1,203
f2     d4 at a placement density of 0.60                   77,994      12,317   +28.9   +10.4     987
g2     d4, placement not timing-driven                     78,836      12,325   +66.0    +8.6   1,441
h1     d4, setup aim of 0 ps after the tree                78,908      12,429   +46.3   +11.3   1,219
k1     d4, area recovery on global routes, 85 ps aim       79,181      12,275   +41.1   +10.6   1,206
k2     k1, 70 ps aim, no cell below half its area          79,153      12,273   +40.2   +10.8   1,194
=====  ===============================================  =========  ==========  ======  ======  ======

t0 and t1 are figures after the tree stage, on placement estimates; the
others are routed.

1. Placement buffers
====================

In 1.0 timing-driven placement kept 23,648 buffers and inverters of its own
repair passes. Without them (t1) the placement read -760 ps on estimates,
since the wide fan-outs of register outputs were not yet buffered, and
``repair_design`` then put 10,525 buffers on the 5,168 nets over the slew
limit. After the tree, setup repair reached +26.8 ps by sizing 27,302 cells
(+1.9% area). The area fell by 246 um2 against t0.

2. Clock gates and chain order
==============================

Synthesis with clock gates from 8 bits gave 738 gates for 5,625 register
bits and 443 um2 less than without (c1); from 16 bits, 365 gates for 5,177
bits and 534 um2 less (c3). The chain order along the tree cut the clk links
across leaf nets from 10,360 to 1,379 and the hold cells after the tree from
3,417 to 519. A denser placement (c2) read -58 ps instead of -340 after
placement, but needed as many buffers and more area once routed.

The sign-off read the c3 layout with ``--only size,power,slack,goals`` (run
so1): 45.5 mW, setup +21.6 ps, hold +12.3 ps; the goals check failed on the
setup bound and measured no cell area in that subset.

3. Clock wires and synthesis effort
===================================

c3 had one clock pin at 50.2 ps at SS, the input of the buffer that the tree
put 110 um along the wire from the clk pin to the root. With no tree wire
over 80 um (d1) that pin read 47 ps, and the port wire's shorter latency
took the worst setup from +10.6 to +90.6 ps. Giving slack to area (e1) kept
33 um2 for 65 ps. Synthesis at high effort took 72 um2 off the netlist; with
gates from 24 bits (d2) the layout needed more buffers and hold cells, and a
leaf buffer reached 50.2 ps at SS.

4. Chain ends and the noise of a draw
=====================================

The placement check of d3 found chain 7 ending on an AXI write data
register that its port feeds straight (``u_regfile.u_axi.req_wdata[9]``),
since with clock gates of synthesis those registers lose their enable
multiplexers. The stitch of 1.0 swaps a port-fed register back only once, so
a second one took the end. Chain ends now skip every port-fed register (d4).
That one changed link moved every cell of the placement, and d4 came out at
12,471 um2, 57.3% of the L. Trials f1, f2, g2 and h1 each changed one more
setting on d4 and stayed between 12,317 and 12,514 um2. f2 also left 11
clock pins over 50 ps at SS, and g2 1,441 hold cells. The spread of these
draws, about 200 um2, is larger than what any one of the settings moved.

5. Area recovery
================

k1 sizes buffers down on global routes, after the repairs, until the cells
stand 40 um2 under 57% of the L. With an 85 ps aim for the load slews it
freed 198 um2 from 1,162 cells, but the detailed routes read slews up to
124 ps, 99 pins broke the 100 ps limit, and two were left after the ECO
stage. With a 70 ps aim and no cell below half its area (k2), 1,757 cells
freed the same 198 um2 and detailed routing left no slew or load violation.
The worst setup on global routes stayed at +34.5 ps.

The sign-off read the d3 layout in full (run s19, without ``--record``):
every check passed but the goals (cell area 12,274 um2) and the record, for
which no 1.2 row existed yet. Power was 45.0 mW, setup +58.5 ps, hold +13.5
ps, IR drop 1.10%.

6. Area recovery run to its end (trial x1)
==========================================

Trial x1 ran the route stage of 1.2 again on the clock-tree database of run
s20 (commit c459540), with the rules of k2 (50 ps of setup slack at the
cell, load slews within 70 ps, no cell below half its area) but with no
stopping point, so that area recovery went on until no candidate was left.
It was run outside the release build, whose layout is unchanged. The eco
and final stages followed, and the sign-off's placement, electrical and
slack checks read the result. The lines below are from its route log and
from that sign-off run.

::

    route: area recovery sized down 10494 of 11703 buffers tried, 492.9 um2 of 1000157.8 needed
    route: 0 violations after 1 calls
    slew/func/SS 0 pins over; worst _092472_/A 0.0928 ns (at most 0.1)
    figures: cell_area_um2=11978 setup_slack_ns=0.055996 hold_slack_ns=0.012761

The table compares x1 with the release layout of s20.

=============================  ==================  ==================
Figure                         s20 (k2 rules)      x1 (run to the end)
=============================  ==================  ==================
Buffers tried                  1,767               11,703
Buffers sized down             1,757               10,494
Area freed                     197.9 um2           492.9 um2
Cell area, sign-off            12,273 um2          11,978 um2
Worst data slew, SS, routed    93.3 ps             92.8 ps
Worst data slew, TT, routed    69.5 ps             73.9 ps
Slew and load violations       0                   0
Router violations              0                   0
Worst setup, sign-off          +52.4 ps            +56.0 ps
Worst hold, sign-off           +13.7 ps            +12.8 ps
=============================  ==================  ==================

Recovery to the end frees 295 um2 more than the release layout, and the
slews stay within the limit after detailed routing, but the cell area still
misses the 11,900 um2 goal by 78 um2. The lever is used up. The 1,209
buffers that were tried and kept their size would break one of the three
rules, and the others have no smaller size within half their area. Power, IR drop and the other checks were not run on x1.

7. What was not met
===================

No trial reached the 11,900 um2 goal, x1 with area recovery run to its end
included (11,978 um2). In k2 the registers (5,218 um2), the
synthesized logic (5,168 um2), the gates and the tree (392 um2) and the
hold, port, tie and scan cells (103 um2) come to 10,881 um2 before any
buffer, and the buffers of the wide fan-outs took 1,390 to 1,600 um2 in
every trial that met timing. The recovery plan,
section 3.8, names the RTL changes that would remove most of these buffers.
