===================================================
Runs s19 to s21: sign-off of release 1.2
===================================================

Run s19 was the whole sign-off of the 1.2 configuration on trial d3's
layout, built by ``make r12-layout`` on the working tree after commit
05f0b22, without ``--record``. Every check passed but two:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 12274 (at most 11900)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for timer_wheel-r12: run once with --record, and commit it

Its power was 45.0 mW, setup +58.5 ps, hold +13.5 ps, IR drop 1.10%, DRC
0 and LVS passed, which settled the clock gates and the goals' reach. The
placement check of the CI run on 05f0b22 then failed on a chain end
(``chain 7 ends on synchronizer stage u_regfile.u_axi.req_wdata\[9\]``),
and the fix moved the layout (trials d4 to k2).

Run s20 is the whole ``make signoff SIGNOFF_ARGS=--record`` on commit
c459540 from a clean clone, in 8,981 s. It ends with exit status 0 and the
verdicts below, and every own check passed on the three layouts.

.. code-block:: text

   SIGNOFF PASS timer_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS timer_wheel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 12273 (at most 11900) [open: 12,273 um2 against at most 11,900 ...]
   SIGNOFF OPEN timer_wheel-r12 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The table compares the 1.2 layout of s20 with 1.1 in the same run.

=================================  ===========  ===========
Figure                             1.1 (s20)    1.2 (s20)
=================================  ===========  ===========
Worst setup, sign-off              +36.7 ps     +52.4 ps
Worst hold, sign-off               +10.0 ps     +13.7 ps
Power, sustained mix               49.9 mW      45.2 mW
Cell area                          13,273 um2   12,273 um2
Placed cells                       100,753      79,153
Hold delay cells                   4,788        1,194
Placed utilization of the L        58.996%      56.92%
Clock slew, worst pin at SS        45.3 ps      45.0 ps
=================================  ===========  ===========

The figures of 1.0 and 1.1 equal those of s17, and the rows of both in
``runs/signoff.csv`` did not change. The 1.2 layout of s20 is that of trial
k2, cell for cell.

Run s21 is the release check of the 1.2 configuration, ``signoff run
signoff/timer_wheel_r12.toml --release``, on the build of s20. Its record
check compared 27 figures with those that s20 wrote, and the goals check
failed, since the release bars admit no open item:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 12273 (at most 11900) [open: ...]
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL timer_wheel-r12 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The clone of s20 and s21 held ``signoff/pending`` as committed in c459540;
the later commit of these records changes only the wording of its reason.
The IR drop of s21 reads 1.11% on VDD and 0.94% on VSS, the mutants 27 of
30 and 17 of 20 with the survivors of 1.0 (5, 9, 27, 91, 100, 106), and the
coverage 98.9% of lines and 97.8% of branches.
