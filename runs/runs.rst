.. ----------------------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ----------------------------------------------------------------------------

==========
Run table
==========

Every layout run that decided something is listed below, newest last, with
the commit whose RTL, constraints and flow it used. For the placement runs
(p) timing is setup and hold at SS in ``func`` from placement parasitics with
ideal clocks, and cells are standard cells after placement repair (taps and
endcaps aside); overflow and DRC counts need routing, which they did not
reach. The back-end runs (b, s) give routed timing at SS, global-route
overflow and the router's DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - p01
     - cea2290
     - place
     - -403.6
     - -804.6
     - +24.4
     - n/a
     - n/a
     - not kept
     - 12,793
   * - p02
     - 931542b
     - place
     - -212.6
     - -103.2
     - +12.1
     - n/a
     - n/a
     - 91,918
     - not kept
   * - p03
     - 7661586
     - place
     - -224.2
     - -30.7
     - +19.6
     - n/a
     - n/a
     - not kept
     - 11,908
   * - p04
     - 66f2662
     - place
     - -117.7
     - -3.8
     - +23.6
     - n/a
     - n/a
     - not kept
     - not kept
   * - p05
     - 48757a7
     - place
     - +23.7
     - 0.0
     - +18.3
     - n/a
     - n/a
     - 89,565
     - 11,917
   * - b04
     - trial (not committed)
     - final
     - +30.7
     - 0.0
     - +4.4
     - 0
     - 0
     - 95,431
     - not kept
   * - b07
     - trial (not committed)
     - final
     - +76.1
     - 0.0
     - +1.0
     - 0
     - 0
     - 97,956
     - not kept
   * - s01
     - fb7c560 (RTL 2b20321)
     - final, sign-off
     - +28.8
     - 0.0
     - +8.7
     - 0
     - 0
     - 99,941
     - not kept
   * - s03
     - f57b926 (RTL 2b20321)
     - final, sign-off
     - met
     - 0.0
     - met
     - 0
     - 0
     - not kept
     - not kept
   * - p06
     - 3fcf8b9
     - place
     - +4.7
     - 0.0
     - +21.5
     - n/a
     - n/a
     - 93,835
     - 12,604
   * - s04
     - b8f0ffb (RTL b86e5a5)
     - final, sign-off
     - +37.0
     - 0.0
     - +10.8
     - not kept
     - 96,917 (deck)
     - 101,229
     - 13,415
   * - s05
     - 8c05023 (RTL b86e5a5)
     - final, sign-off
     - +29.5
     - 0.0
     - +11.6
     - not kept
     - 0
     - 100,381
     - 13,163
   * - s06
     - 16dde9d (RTL cae009d)
     - final, sign-off
     - +60.1
     - 0.0
     - +8.1
     - 51 tracks
     - 0
     - 100,561
     - 13,104
   * - s07
     - ef13c0b (RTL cae009d)
     - final, sign-off
     - +60.1
     - 0.0
     - +8.1
     - 51 tracks
     - 0
     - 100,561
     - 13,104
   * - s08
     - 8ff57cf (RTL cae009d)
     - final, sign-off
     - +60.1
     - 0.0
     - +8.1
     - 51 tracks
     - 0
     - 100,561
     - 13,104
   * - b08
     - 77f8f05, density 0.55, link channel open, 25% reserve
     - final
     - +102.8
     - 0.0
     - +10.3
     - 3 edges
     - 0
     - 100,928
     - 13,141
   * - b09
     - 77f8f05, density 0.50, link channel open
     - final
     - +40.1
     - 0.0
     - +10.1
     - 1 edge
     - 0
     - 102,550
     - 13,388
   * - b10
     - 77f8f05
     - final
     - +68.7
     - 0.0
     - +10.0
     - 0
     - 0
     - 100,433
     - 13,250
   * - s09
     - 1d1ce77 (RTL cae009d)
     - final, sign-off
     - +68.7
     - 0.0
     - +10.0
     - 0
     - 0
     - 100,433
     - 13,250
   * - s10
     - 2d87247 (RTL cae009d), release 1.0
     - final, sign-off with ``--record``
     - +68.7
     - 0.0
     - +10.0
     - 0
     - 0
     - 100,433
     - 13,250
   * - s11
     - 2d87247 (RTL cae009d), release 1.0
     - release check on the build of s10
     - +68.7
     - 0.0
     - +10.0
     - 0
     - 0
     - 100,433
     - 13,250
   * - s12
     - 2a54041 (release 1.1 ECO on the layout of 1.0)
     - 1.0 sign-off, then ECO sign-off, stopped
     - 1.0: +68.7; ECO: met
     - 0.0
     - 1.0: +10.0; ECO: -0.9
     - 0
     - --
     - 100,709 (ECO)
     - --
   * - s13
     - 664e40e (release 1.1 ECO), 1.0 and 1.1
     - whole sign-off of both with ``--record``
     - 1.0: +68.7; ECO: +37.7
     - 0.0
     - 1.0: +10.0; ECO: +9.0
     - 0
     - 0
     - 100,753 (ECO)
     - 13,291 (ECO)
   * - s14
     - 664e40e, release 1.1
     - ECO release check on the build of s13
     - +37.7
     - 0.0
     - +9.0
     - 0
     - 0
     - 100,753
     - 13,291
   * - s15
     - 82fb364 (bench test of the deferral rule), 1.0 and 1.1
     - whole sign-off of both with ``--record``
     - 1.0: +68.7; ECO: +37.7
     - 0.0
     - 1.0: +10.0; ECO: +9.0
     - 0
     - 0
     - 100,753 (ECO)
     - 13,291 (ECO)
   * - s16
     - 82fb364, release 1.1
     - ECO release check on the build of s15
     - +37.7
     - 0.0
     - +9.0
     - 0
     - 0
     - 100,753
     - 13,291
   * - b11
     - 271c280 with a first area-recovery script, not committed
     - ECO trial on the 1.0 layout of s15, ``frozen`` and timing checks
     - +37.3
     - 0.0
     - +10.0
     - 0
     - n/a
     - 100,753
     - 13,273
   * - b12
     - 271c280 with the ECO script of 6a0dd05
     - ECO trial as b11
     - +36.7
     - 0.0
     - +10.0
     - 0
     - n/a
     - 100,753
     - 13,273
   * - s17
     - 6a0dd05 (ECO area recovery), 1.0 and 1.1
     - whole sign-off of both with ``--record``
     - 1.0: +68.7; ECO: +36.7
     - 0.0
     - 1.0: +10.0; ECO: +10.0
     - 0
     - 0
     - 100,753 (ECO)
     - 13,273 (ECO)
   * - s18
     - 6a0dd05, release 1.1
     - ECO release check on the build of s17
     - +36.7
     - 0.0
     - +10.0
     - 0
     - 0
     - 100,753
     - 13,273
   * - d3
     - 05f0b22 with its settings of synthesis
     - 1.2 trial, router on extracted routes
     - +52.5
     - 0.0
     - +10.5
     - 0
     - 0
     - 83,487
     - 12,274
   * - s19
     - 05f0b22, release 1.2, layout d3
     - whole sign-off of 1.2 alone, no ``--record``
     - +58.5
     - 0.0
     - +13.5
     - 0
     - 0
     - 83,487
     - 12,274
   * - k2
     - c459540
     - 1.2 trial, router on extracted routes
     - +40.2
     - 0.0
     - +10.8
     - 0
     - 0
     - 79,153
     - 12,273
   * - s20
     - c459540, 1.0, 1.1 and 1.2
     - whole sign-off of all three with ``--record``
     - 1.0: +68.7; ECO: +36.7; 1.2: +52.4
     - 0.0
     - 1.0: +10.0; ECO: +10.0; 1.2: +13.7
     - 0
     - 0
     - 79,153 (1.2)
     - 12,273 (1.2)
   * - s21
     - c459540, release 1.2
     - 1.2 release check on the build of s20
     - +52.4
     - 0.0
     - +13.7
     - 0
     - 0
     - 79,153
     - 12,273
   * - x1
     - c459540, 1.2 trial
     - area recovery run to its end on the tree of s20, sign-off's placement, electrical and slack checks
     - +56.0
     - 0.0
     - +12.8
     - 0
     - 0
     - 79,153
     - 11,978
   * - g0
     - 99b3816, 1.3 trial
     - 1.2 stages at the 900 MHz grade, sign-off's placement, electrical, slack and power checks
     - +52.0
     - 0.0
     - +11.3
     - 0
     - 0
     - 89,303
     - 12,532
   * - s22
     - 73a6fd0, 1.0, 1.1, 1.2 and 1.3
     - whole sign-off of all four with ``--record``
     - 1.0: +68.7; ECO: +36.7; 1.2: +52.4; 1.3: +52.0
     - 0.0
     - 1.0: +10.0; ECO: +10.0; 1.2: +13.7; 1.3: +11.3
     - 0
     - 0
     - 89,303 (1.3)
     - 12,531 (1.3)
   * - s23
     - 73a6fd0, release 1.3
     - 1.3 release check on the build of s22
     - +52.0
     - 0.0
     - +11.3
     - 0
     - 0
     - 89,303
     - 12,531
   * - m1
     - not committed
     - 1.4 trial: guard without sample, 46 spares, on a trial base
     - -34.0
     - n/a
     - +11.9
     - 0
     - 0
     - 92,573
     - 12,944
   * - m5
     - ece3ca5
     - 1.4 trial: sampled guard, 67 spares, on a trial base
     - +30.5
     - 0.0
     - +12.0
     - 0
     - 0
     - 92,573
     - 12,944
   * - x2
     - dcb186e, 1.4 base
     - 1.4 base sign-off alone (SIGNOFF FAIL on record only)
     - +50.6
     - 0.0
     - +14.0
     - 0
     - 0
     - 92,573
     - 12,944
   * - x3
     - ece3ca5, 1.4
     - 1.4 sign-off alone (FAIL on equiv, tool row, and record)
     - +51.1
     - 0.0
     - +14.0
     - 0
     - 0
     - 92,573
     - 12,944
   * - x4
     - 4f9f2c0, 1.4
     - 1.4 release check on the build of x3 (FAIL: gatesim r2 time-out, equiv, record)
     - +51.1
     - 0.0
     - +14.0
     - 0
     - 0
     - 92,573
     - 12,944
   * - x5
     - 96a7c1b, 1.4
     - 1.4 rebuilt, the sign-off's equivalence alone (OPEN on the tool row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 92,573
     - 12,944
   * - x6
     - 96a7c1b, 1.4
     - 1.4 rebuilt, the sign-off's equivalence alone, tried again (OPEN on the tool row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 92,573
     - 12,944
   * - y1
     - ec9b5f8, 1.5 trial
     - 1.5 flow with four repairs and the 1.4 bench, sign-off at 900 MHz alone (FAIL on record only)
     - +42.9
     - 0.0
     - +11.7
     - 0
     - 0
     - 89,938
     - 12,700
   * - s24
     - ea8b339, 1.5
     - whole sign-off of 1.5 at 900 and 800 MHz with ``--record``, before the ``frozen`` tables
     - 900: +33.4; 800: +120.0
     - 0.0
     - +13.3
     - 0
     - 0
     - 92,192
     - 12,906
   * - s25
     - 76eafeb, 1.5
     - whole sign-off of 1.5 at 900 and 800 MHz with ``--record``
     - 900: +33.4; 800: +120.0
     - 0.0
     - +13.3
     - 0
     - 0
     - 92,192
     - 12,906
   * - s26
     - 76eafeb, 1.5
     - 1.5 release check at 900 MHz on the build of s25
     - +33.4
     - 0.0
     - +13.3
     - 0
     - 0
     - 92,192
     - 12,906
   * - s27
     - 76eafeb, 1.5
     - 1.5 release check at 800 MHz on the build of s25
     - +120.0
     - 0.0
     - +13.3
     - 0
     - 0
     - 92,192
     - 12,906
   * - y2
     - 8a63c69, 1.6 trial
     - 1.6 flow with the expiry-stage mend alone, sign-off at 900 MHz alone (FAIL on record only)
     - +26.5
     - 0.0
     - +12.4
     - 0
     - 0
     - 88,637
     - 12,492
   * - s28
     - dcea857, 1.6
     - whole sign-off of 1.6 at 900 and 800 MHz with ``--record``
     - 900: +32.7; 800: +117.6
     - 0.0
     - +12.4
     - 0
     - 0
     - 89,431
     - 12,755
   * - s29
     - dcea857, 1.6
     - 1.6 release check at 900 MHz on the build of s28
     - +32.7
     - 0.0
     - +12.4
     - 0
     - 0
     - 89,431
     - 12,755
   * - s30
     - dcea857, 1.6
     - 1.6 release check at 800 MHz on the build of s28
     - +117.6
     - 0.0
     - +12.4
     - 0
     - 0
     - 89,431
     - 12,755

Runs b04 and b07 are trial builds of the back end on RTL that was still
changing; their timing is the router's own extraction at SS. Run s01 is the
first ``make signoff`` from a clean build of the frozen RTL, stopped after
its power check; its figures are the flow's last report after the ECO stage.
Run s03 is the whole ``make signoff`` after the fixes that s01 and s02 called
for; the sign-off passed its slack check (36 of 36 items, setup and hold in
both modes at every corner), so its row gives no number. Run p06 placed the
RTL with the insert stage, which raised the command rate of the sustained mix
above its goal.

Records of the runs: ``p01_first_placement.rst``, ``p03_chain_address.rst``,
``p05_placed_timing_met.rst``, ``b01_back_end.rst``, ``s01_first_signoff.rst``,
``p06_insert_stage.rst``, ``s04_grid_and_rules.rst``, ``s05_s06_signoff.rst``,
``s07_s08_signoff.rst``, ``s09_s11_release.rst``, ``s12_s14_release_1_1.rst``,
``s15_s16_deferral_test.rst``, ``s17_s18_area_recovery.rst``,
``r12_trials.rst``, ``s19_s21_release_1_2.rst``, ``g0_900_first_trial.rst``, ``s22_s23_release_1_3.rst``. From run s04
on, the sign-off rows give the sign-off's own figures: worst setup and hold
slack over all corners and modes, and the DRC deck's judged markers. Overflow is
the global router's count after its last repair, and detailed routing of
s06, s07 and s08 then ended with no violations. Runs s07 and s08 are the
first to end in SIGNOFF PASS; they changed the bench and the documents only,
so their layout is that of s06.

Runs b08 to b10 are trial builds of the back end that took the global-route
overflow out; their timing is the sign-off's slack check alone, run on each
(design plan, section 6.4). Run s09 failed only the sign-off's design check,
because the bench reached inside the design. Run s10, with the bench's
probes moved to a build of their own, is the whole ``make signoff`` of
release 1.0, and run s11 the release check on its build, which gives the
same figures; the layout of both is that of b10 and s09.
Both end in SIGNOFF PASS, s11 with the release bars and nothing open.

Runs s12 to s14 are release 1.1, the ECO on the routed layout of 1.0. Run s12
signed off 1.0 and was stopped in the ECO's sign-off, which failed its
parasitics, transition and hold checks. Run s13, with those fixed, is the
whole ``make signoff`` of both releases, and run s14 the release check of
the ECO configuration on its build. Runs s15 and s16 repeat s13 and s14 after
the bench gained a test of the deferral rule; the layouts and their figures
are those of s13.

Runs b11 and b12 are trial builds of the ECO with area recovery on the 1.0
layout of s15, judged by the sign-off's ``frozen`` and timing checks alone:
b11 failed ``frozen`` (36 mirrored cells moved) and ``electrical`` (8 pins
over the 100 ps slew limit), and b12, with both fixed, passed them. Run s17
is the whole ``make signoff`` of both releases with area recovery, the first
in which every own check passes on the ECO's layout, and run s18 the release
check of the ECO configuration on its build.

Runs d3 and k2 are two of the seventeen trial layouts of release 1.2
(``r12_trials.rst``), each judged by the router on extracted routes and by
the cell census. Run s19 signed off d3's layout in full and failed only the
cell area goal and the record, which had no 1.2 row yet. Run s20 is the
whole ``make signoff`` of all three releases, whose 1.2 layout is that of
k2, and run s21 the release check of the 1.2 configuration on its build.
Trial x1 ran the area recovery of 1.2 until no buffer was left to size, on
the clock-tree database of s20 and outside the release build
(``r12_trials.rst``, section 6). Trial g0 is the first layout of release
1.3, at the 900 MHz grade, judged by the router after the tree and by four
checks of the sign-off once routed (``g0_900_first_trial.rst``). Run s22 is
the whole ``make signoff`` of all four releases, whose 1.3 layout equals
that of g0, and run s23 the release check of the 1.3 configuration on its
build (``s22_s23_release_1_3.rst``).
Trials m1 to m5 ran the release 1.4 metal-only ECO on a trial build of the
1.4 base, judged by the router on its own extraction
(``m1_m5_eco_1_4_trials.rst``). Runs x2 and x3 are the sign-offs of the 1.4
base and of release 1.4, each run alone and not recorded, and run x4 a
first release check of 1.4 on the build of x3 (``x2_x3_release_1_4.rst``).
Run x5 rebuilt both 1.4 layouts and ran the sign-off's equivalence on the
ECO alone, to try its tool row again, and run x6 repeated it during the work
on release 1.6 (``x2_x3_release_1_4.rst``). Trial y1 ran the 1.5 flow with four of its five repairs and the 1.4 bench,
judged by its sign-off at 900 MHz alone. Runs s24 and s25 are whole ``make
signoff`` runs of release 1.5, which sign off its one layout at 900 and at
800 MHz; s25 added the ``frozen`` tables against 1.0 and gave the same
layout as s24. Runs s26 and s27 are the release checks of both configurations on the build of s25 (``y1_s25_release_1_5.rst``).
Trial y2 ran the 1.6 flow with the expiry-stage mend alone, judged by its
sign-off at 900 MHz alone. Run s28 is the whole ``make signoff`` of release
1.6, which signs off its one layout at 900 and at 800 MHz, and runs s29 and
s30 are the release checks of both configurations on its build
(``y2_s30_release_1_6.rst``).
