===================================================
Trials t0 to d3: settings of the release 1.2 layout
===================================================

The trials lay out the patched RTL of 1.1 from the floorplan of 1.0, each
with one or more changes of the release 1.2 recovery plan, and were judged
after the tree stage and again once routed. Trials t0 and t1 stopped after
the tree stage. Figures are the router's, on extracted routes, and the cell
census of the routed database; the sign-off read the c3 layout as well
(run so1, below). Trial d3 is the layout that ``make`` builds for 1.2.

The table gives each trial's settings and result.

=====  ===============================================  =========  ==========  ======  ======  ======
Trial  Change against the row above                     Cells      Area (um2)  Setup   Hold    Hold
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

4. What was not met
===================

No trial reached the 11,900 um2 goal. In d3 the registers (5,231 um2), the
synthesized logic (about 5,050 um2), the gates and the tree (about 370 um2)
and the hold, port and tie cells (about 90 um2) come to about 10,740 um2
before any buffer, and the buffers of the wide fan-outs took 1,500 to
1,600 um2 in every trial that met timing. The recovery plan, section 3.8,
names the RTL changes that would remove most of these buffers.
