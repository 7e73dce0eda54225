.. ----------------------------------------------------------------------------
.. m1_m5_eco_1_4_trials.rst  Trials of the release 1.4 metal-only ECO
.. ----------------------------------------------------------------------------

==================================================
Trials m1 to m5: the release 1.4 metal-only ECO
==================================================

The trials ran the change of the release 1.4 change plan on the routed
database of a trial build of the 1.4 base (its final DEF equal to the one
that the base's make targets rebuild), in a scratch folder, at four threads.
Each was judged by the final stage of the flow on its own extraction at SS
and FF, and trial m5's settings and scripts are those of commit ece3ca5.

1. Cause and fix
================

Trial m1 mapped the guard without a sample, as 46 cells between the
holders and the load of ``now`` and ``P``. The path from ``wl_valid[0]``
(clocked 71 ps after the capture register) through five tree levels, the
east buffer and the guard to ``now[9]`` missed setup by 34.0 ps, and six
nets broke the 100 ps slew limit. The holders' OR was then sampled by a
spare flop, with the ingress register read beside the sample (trial m2):
the tree got a whole cycle and the worst path through the patch, the port
hold, had +36.6 ps.

In m2 seven tapped nets with wiring on M6 or M7 came back open. A net held
in part as special wiring of the same name is skipped by both routers, so
their branches were never routed. Each tapped net with wiring above M5 now
stays held whole, and its branch is a net of its own that ends on a pin
drawn over the middle of the tapped net's nearest wire on M2 to M5. With a
gap of 110 nm between that pin and the held ends of the wire, the router
reported no marker (trials with 50 nm left 30 end-of-line markers between
the branch and its own net).

The remaining slew misses came from x1 drivers on long nets: tapped
registers and spares whose loads lay one or two groups away. Spare buffers
on every net over 24 um (m3) cost the port hold 120 ps (-83.2 ps). Trial m4
buffered only nets over 30 um with an x1 driver (60 um for drive 2 or 3, half
of that for a hold delay cell), placed each buffer by its driver and each
cell that drives a cut by the cut's loads, and read the request registers'
D-side nets ahead of their hold delay cells: two nets stayed at 104 and 101
ps. Trial m5 forms the port hold beside the request registers and sends it
to ``cmd_ready``, which left no slew over 100 ps.

2. Results
==========

The table gives each trial's figures from the final stage of the flow
(setup at SS, hold at FF, the worst path through the patch at SS, and pins
over the 100 ps slew limit).

=====  ===========================================  ==========  =========  ============  ======
Trial  Change                                       Setup (ps)  Hold (ps)  Patch (ps)    Slew
=====  ===========================================  ==========  =========  ============  ======
m1     guard without sample, 46 cells               -34.0       +11.9      -34.0         6 nets
m2     sampled guard, 50 cells                      +27.5       +11.9      +36.6         23 pins
m3     spare buffers over 24 um (26)                -83.2       +11.9      -83.2         6 pins
m4     buffers by drive over 30 um, taps ahead of   +30.5       +11.9      +64.5         3 nets
       hold delay cells
m5     port hold beside the request registers,      +30.5       +12.0      +60.7         none
       16 buffers
=====  ===========================================  ==========  =========  ============  ======

The base alone reads +30.5 ps and +11.9 ps in the same stage. Trial m5 used
67 spares of 21 groups and routed 142 nets anew, on M2 to M5 with vias V1
to V4: every other net of the base, fill and cell were unchanged, by a
comparison of the whole DEFs (``flow/g900m/layer_changes.py``).

3. Not checked in the trials
============================

The trials were judged by the flow alone. The sign-off's checks of the 1.4
layout built by ``make g900m-layout`` from these scripts are in the run
record of the 1.4 sign-off.
