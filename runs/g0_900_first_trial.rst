.. ----------------------------------------------------------------------------
.. g0_900_first_trial.rst  Trial g0, the 1.2 flow at the 900 MHz grade
.. ----------------------------------------------------------------------------

=============================================
Trial g0: the 1.2 stages at the 900 MHz grade
=============================================

Trial g0 built release 1.3 as the closure plan has it: the patched RTL of
1.1 synthesized against ``constraints/g900/flow.sdc`` with the synthesis
settings of 1.2, and the 1.2 stages with ``flow/g900/settings.tcl`` (the
grade's constraints, placed utilization up to 59%). Its stage inputs are those
of commit 99b3816. Synthesis through the tree ran at six threads and the rest
at eight.
The sign-off then read its placement, electrical, slack and power checks
(``signoff run signoff/timer_wheel_900.toml --only
sdc,constrained,placement,slack,electrical,power``), and every own check of
1.0 ran on the layout. The sdc and constrained checks did not end in that
run; the early sign-off of the 1.3 placement in CI passed both.

A first start of g0 left the design untimed, because synthesis could not
read the shared constraints that the grade's file sources::

    Note: [FLOW-040] 66413 cells, 13832 of them registers, area 24249.4; no path is timed, so the design is built for area

Placement then read -699.6 ps. Synthesis now names the constraints folder
(tools README, section 3), and the run below is the second start.

The tree stage and the routes read as follows in the router::

    cts: after repair
    worst slack max 11.6
    worst slack min 15.0
    route: worst setup 30.6 ps, hold 15.0 ps on global routes
    worst slack max 39.0
    worst slack min 11.8

The table compares g0 with the 1.2 layout of run s20. Timing of the 1.2
layout is its own at 1.25 ns; the path classes of both at the grade's
clocks are in the closure plan, section 6.

==================================  ==============  ==============
Figure                              1.2 (s20)       g0
==================================  ==============  ==============
Clock, clk                          1.250 ns        1.111 ns
Synthesized cells                   64,435          66,404
Placed cells                        79,153          89,303
Cell area (census)                  12,273.2 um2    12,531.5 um2
Placed utilization of the L         56.92%          57.45%
Slew and load repair buffers        11,712          7,164
Setup repair buffers                727             13,984
Hold delay cells                    1,194           1,191
Clock tree cells                    1,215           1,206
SLVT, LVT share                     4.5%, 7.8%      10.6%, 12.0%
Worst setup, sign-off, SS           +52.4 ps        +52.0 ps
Worst hold, sign-off, FF            +13.7 ps        +11.3 ps
Worst clock slew at a tree pin, SS  45.0 ps         44.9 ps
==================================  ==============  ==============

Power of the instances by group on the sustained mix at TT, from the
sign-off's power check and the census (``flow/power_groups.py``), is given
below in mW. The sign-off's power figure adds the memories' access power
from the limits (16.0 mW at 800 MHz, 18.0 mW in the grade).

==================================  ==========  ==========
Group                               1.2 (s20)   g0
==================================  ==========  ==========
Clock network                       3.607       3.750
Registers                           3.688       4.116
Combinational logic                 3.511       4.142
Standard cells                      10.805      12.008
Memories, instance power            18.422      20.608
Sign-off power figure               45.23       50.62
==================================  ==========  ==========

The g0 figure is the instance total (32.616 mW) with the 18.0 mW of access
power added, as the sign-off adds it (45.23 = 29.227 + 16.0 mW in s20). The
sign-off run on g0 was stopped before its constraint checks ended, so it
wrote no report of figures; its power check had passed.

The flavours by group (``flow/vt_groups.py``) are below.

=====================  =====================  =====================
Group                  1.2 (s20) LVT, SLVT    g0 LVT, SLVT
=====================  =====================  =====================
Registers              1.8%, 0.4%             2.8%, 0.5%
Logic                  7.2%, 5.1%             12.2%, 12.3%
Clock tree and gates   80.2%, 19.0%           79.9%, 18.6%
All cells              7.8%, 4.5%             12.0%, 10.6%
=====================  =====================  =====================

Every own check passed on g0: trunk layers, clock slew at every tree pin
in each corner and mode (44.9 ps worst, SS), the floorplan check with the
59% limit (57.5% placed), the SLVT share, the cell census (214,363
instances of known kinds), the hand-off read-back with the LEF equal to
that of 1.0 in outline, notch, pins and straps, scan shift through every
chain, the four-state reset simulation and the probe bench. The floorplan
check first failed its derate items on g0, because it read the grade's
file as text, which holds no derates of its own; it now reads each file
with its sources in line (``flow/sdc_flatten.py``).

The sign-off's IR, DRC, LVS and the other checks were not run on g0. They
run on the release layout in the whole ``make signoff``.

The scripts that this release adds stop on a bad input, and each was seen
to do so once. ``flow/g900/closure_paths.py`` stopped on a copy of the g0
paths with one arrival moved 50 ps late (``parts of
u_timebase.u_sync.meta$_SDFF_PP0_/D add up to 477.2 ps, arrival 527.2``) and
on a slack table with an unparsed line. ``flow/sdc_flatten.py`` stopped on a
file with a relative source line of another form, and ``flow/vt_groups.py``
on a table without the census header. The first version of the path
classes left out the paths to output ports and the bounds of the
asynchronous inputs, since it read only register checks; it now takes both
and stops on a path of any other type.
