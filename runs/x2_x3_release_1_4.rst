.. ----------------------------------------------------------------------------
.. x2_x3_release_1_4.rst  Sign-off runs of the 1.4 base and release 1.4
.. ----------------------------------------------------------------------------

===================================================
Runs x2 and x3: the 1.4 base and release 1.4
===================================================

Run x2 is ``signoff run signoff/timer_wheel_900s.toml`` on the base's
build (``build/g900s``, 8 threads), and run x3 is
``signoff run signoff/timer_wheel_900m.toml`` on the 1.4 layout that ``make
g900m-layout`` built from the files of commit ece3ca5 on that base. Each ran
alone as the one whole sign-off on the machine, outside a whole ``make
signoff``, so neither has a record row. The base rebuilt from commit dcb186e
in a clean clone at 8 threads gave the same final DEF as the build of x2
(sha256 6b0ebb11...), and every own check of 1.3 passed on it there. The
1.4 layout rebuilt there from commit 3275c54 at 4 threads gave the same
final DEF and netlist as the build of x3 (sha256 4fb1d636...).

1. Verdicts
===========

The table gives both verdicts, as the sign-off printed them.

=====  ========================  ========  =============================================
Run    Configuration             Passed    Failed
=====  ========================  ========  =============================================
x2     ``timer_wheel-900s``      29        record (no row before a recorded run)
x3     ``timer_wheel-900m``      28        equiv (2 points undecided), record (no row)
=====  ========================  ========  =============================================

Lines of x3::

    PASS  frozen       16 of 16 items passed, 540 s
    ERROR equiv        5 of 6 items passed, 441 s
            error registers: 2 of 13892 registers' next states are undecided: count_pulse[10], ctx_error_pulse
    PASS  rtl          7 of 7 items passed, 3012 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=142

2. Figures
==========

The table gives the figures of both runs beside those of 1.3 (s22).

================================  ============  ============  ============
Figure                            1.3 (s22)     Base (x2)     1.4 (x3)
================================  ============  ============  ============
Setup, func SS                    +52.0 ps      +50.6 ps      +51.1 ps
Hold, FF                          +11.3 ps      +14.0 ps      +14.0 ps
Worst data transition, SS         93.5 ps       88.2 ps       93.7 ps
Power, sustained mix              50.62 mW      51.48 mW      51.52 mW
IR drop, VDD and VSS              1.26, 1.16%   1.68, 1.24%   1.68, 1.24%
Cell area                         12,531 um2    12,944 um2    12,944 um2
Placed cells                      89,303        92,573        92,573
Synthesized cells (reference)     66,404        66,404        66,700
Nets rerouted against the start   n/a           n/a           142
================================  ============  ============  ============

3. The undecided points
=======================

``count_pulse[10]`` counts parity errors and ``ctx_error_pulse`` samples the
OR of the context parity checks. Both are fed by the parity trees of the
context and link words. The 1.4 netlist keeps the trees of the base, and
the reference, the RTL with both patches synthesized again, builds them in
another order, so the two miters are XOR trees with no shared inner node.
The sign-off proves them with a fixed budget of 50,000 conflicts, and a run
of the equivalence alone with ``patience = 4`` (``--only equiv``) left the
same two points undecided with the same budget. Every other next state,
output, clock, reset and macro input is proved, and the rtl check passed.

``make g900m-cone-equiv`` cuts each register's next-state cone out of the
1.4 netlist and out of the reference (170 and 84 inputs, named after the
registers and memory pins that bound them, which both netlists share) and
proves each pair equal with a SAT miter of the open synthesis tool (12 s
and 16 s). The case ``tests/cases/now/turned_xor.sed``, one XOR of the
context parity tree turned into an XNOR, fails both proofs (``make
test-g900m-cone-equiv``). The pending row names the tool and this check.

4. Release check x4
===================

Run x4, ``signoff run signoff/timer_wheel_900m.toml --release`` on the build
of x3 (commit 4f9f2c0), ended in SIGNOFF FAIL with 27 checks passed. Beside
the record and the equivalence points above, the release's gate-level runs
of ``r2`` timed out for all four seeds::

    FAIL  gatesim      22 of 24 items passed, 3486 s
            fail final/test=r2: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
            fail final/test=now_guard: fails from seed1, seed2, seed3, ones: not run, since test=r2.seed3 had timed out

The 1.4 bench's ``r2`` ran 65,568 ticks to reach the rollover of a level-3
slot, the least that the rule on ``NOW`` allows, whose rounding only the
RTL probes judge. The bench now runs that wait only with the probes bound:
without them ``r2`` takes 24,377 cycles in the sign-off's bench (it passed
there, ``--only design,bench``), and with them the probe bench still checks
all 128 nodes. The gate-level runs have not run again since.

5. Not checked
==============

The release check of 1.4 on a recorded whole run and the record rows of
both configurations wait for the whole ``make signoff``. The power of the 1.4 layout by group was not
measured; the base's groups stand for it, since the ECO adds 0.04 mW by the
sign-off's figures.

Retry x5
========

Run x5 tried the tool row again: the base and the 1.4 ECO rebuilt in a
clean clone of commit 96a7c1b at 8 threads gave the final DEFs of x2 and x3
(sha256 6b0ebb11... and 4fb1d636...), and ``signoff run
signoff/timer_wheel_900m.toml --only equiv`` (55 s) left the same two next
states undecided::

    OPEN  equiv        5 of 6 items passed, 55 s
            error registers: 2 of 13892 registers' next states are undecided: count_pulse[10], ctx_error_pulse

The row stays in ``signoff/pending``. Release 1.5 synthesizes the parity
count afresh, and its equivalence passes (runs s24 and s25).

Run x6 tried it once more in the same way, with the sign-off at version
1.6d: the rebuilt layouts gave the same final DEFs, and the equivalence
(56 s) again left ``count_pulse[10]`` and ``ctx_error_pulse`` undecided, so
the row stays. Release 1.6 synthesizes afresh as 1.5 did, and its
equivalence passes (run s28).
