Release 1.0.1
=============

Release 1.0.1 is commit c6dba66. It changes only the make rules of release 1.0: each content key now waits for
the rules that write its inputs, so that ``make signoff`` builds the updated kit before the ECO's keys read its
report. The RTL, the flow's scripts and settings and the ECO are those of release 1.0, and the layouts that the run
below built are the release 1.0 layouts again.

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran once, from a fresh clone of commit c6dba66 in a folder beside the
project's own (so that the sign-off command's ``lock`` check found the locked limits), with an empty build folder
and an empty home folder, on the 15-core machine while other layout runs shared it, and nothing done by hand.
Every level's run in it carried ``--release``. A first start of the same run, in a folder outside the project's
parent, was stopped after its engine run had passed, because there the ``lock`` check had nothing to compare and
was only not applicable.

- start: 2026-12-23 22:42:35 UTC
- end: 2026-12-24 00:47:21 UTC (exit status 0, 2 h 5 min)
- commit: c6dba66283da1defbbb679480eb42d2f49c0cbcb

The summary table that the run ended with:

::

   summary:
     original-build        PASS  step
     original-det_engine   PASS  step
     original-own-checks   PASS  step
     original-trellis_det  PASS  step
     updated-build         PASS  step
     updated-count         PASS  step
     updated-det_engine    PASS  step
     updated-own-checks    PASS  step
     updated-trellis_det   PASS  step
     det_engine            PASS  SIGNOFF PASS
     trellis_det           PASS  SIGNOFF PASS
     det_engine_eco        PASS  SIGNOFF PASS
     trellis_det_eco       PASS  SIGNOFF PASS
   summary: 13 passed, 0 failed

The verdict of each level's run, as the sign-off command printed it:

::

   SIGNOFF PASS det_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS trellis_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS det_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trellis_det_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures against the release 1.0 runs
------------------------------------

.. list-table:: Main figures of each level, release 1.0 runs against this run
   :header-rows: 1

   * - Level
     - Release 1.0 runs: setup / hold / cell area / power
     - This run
     - With --release
   * - ``det_engine``
     - +120.6 ps / +16.9 ps / 5,511.5 um\ :sup:`2` / 47.3 mW
     - +120.6 ps / +16.9 ps / 5,511.5 um\ :sup:`2` / 47.3 mW
     - yes, PASS
   * - ``trellis_det``
     - +104.4 ps / +7.9 ps / 3,112.4 um\ :sup:`2` / 382.1 mW
     - +104.4 ps / +7.9 ps / 3,112.4 um\ :sup:`2` / 382.1 mW
     - yes, PASS
   * - ``det_engine_eco``
     - +18.3 ps / +17.3 ps / 6,354.4 um\ :sup:`2` / 48.8 mW
     - +18.3 ps / +17.3 ps / 6,354.4 um\ :sup:`2` / 48.8 mW
     - yes, PASS
   * - ``trellis_det_eco``
     - +27.0 ps / +7.9 ps / 3,195.1 um\ :sup:`2` / 394.4 mW
     - +27.0 ps / +7.9 ps / 3,195.1 um\ :sup:`2` / 394.4 mW
     - yes, PASS

The project's own checks of both deliveries and the ECO's change count passed in the same run; their figures
(flat timing, insertion delay and skew, SLVT share, summed drop) are in the run's logs and equal those of release
1.0 as the README gives them:

::

   original delivery (make own-checks)
   flat setup at SS +114.9 ps, hold at FF +7.9 ps (hold at SS +12.3 ps)
   insertion of clk 506.0 ps, skew 91.5 ps; SLVT 3.1% of all cells
   summed drop VDD 2.003%, VSS 1.556%
   updated delivery (make eco-own-checks, make eco-count)
   flat setup at SS +18.3 ps, hold at FF +7.9 ps
   insertion of clk 518.4 ps, skew 91.0 ps; SLVT 1.2% of all cells
   summed drop VDD 2.073%, VSS 1.614%
   ECO changes beyond the replacements: engine 203 (0.52%), top 0
