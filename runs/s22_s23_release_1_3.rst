.. ----------------------------------------------------------------------------
.. s22_s23_release_1_3.rst  Runs s22 and s23, sign-off of release 1.3
.. ----------------------------------------------------------------------------

=========================================
Runs s22 and s23: sign-off of release 1.3
=========================================

Run s22 is the whole ``make signoff SIGNOFF_ARGS=--record`` on commit
73a6fd0 from a clean clone, at eight threads, in 10,561 s. It ends with
exit status 0 and the verdicts below, and every own check passed on the
four layouts.

.. code-block:: text

   SIGNOFF PASS timer_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS timer_wheel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 12273 (at most 11900) [open: 12,273 um2 against at most 11,900 ...]
   SIGNOFF OPEN timer_wheel-r12 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS timer_wheel-900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of 1.0, the 1.1 ECO and 1.2 equal those of s20 (setup +68.7,
+36.7 and +52.4 ps, hold +10.0, +10.0 and +13.7 ps, power 49.9, 49.9 and
45.2 mW), and ``--record`` added the 25 figures of ``timer_wheel-900`` to
``runs/signoff.csv`` and changed no other row. The 1.3 layout equals that
of trial g0 (89,303 placed cells, 12,531.5 um2, 32.616 mW of instance
power). The table compares 1.3 with 1.2.

==============================  ==============  ==============
Figure                          1.2 (s20, s22)  1.3 (s22)
==============================  ==============  ==============
Clock, clk                      1.250 ns        1.111 ns
Worst setup, sign-off           +52.4 ps        +52.0 ps
Worst hold, sign-off            +13.7 ps        +11.3 ps
Worst data slew, SS             93.3 ps         93.5 ps
Power, sustained mix            45.23 mW        50.62 mW
IR drop, VDD                    1.11%           1.26%
Cell area                       12,273 um2      12,531 um2
Placed cells                    79,153          89,303
Setup repair buffers            727             13,984
SLVT, LVT share                 4.5%, 7.8%      10.6%, 12.0%
Placed utilization of the L     56.92%          57.45%
==============================  ==============  ==============

Run s23 is the release check ``signoff run signoff/timer_wheel_900.toml
--release`` on the build of s22, in 2,324 s. It passed every check under the
release bars, with nothing open:

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS timer_wheel-900: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``make ci``, three lanes at four threads each) passed on a clean clone
of commit 73a6fd0 in 626 s on an otherwise idle machine, before s22
started, and on commit 44b334c in 592 s after s23.
