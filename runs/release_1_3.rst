Release 1.3
===========

Release 1.3 is commit f1a4475. It keeps the RTL and the testbenches of release 1.2 (``git diff 86bf1e4 f1a4475 --
rtl tb`` is empty) and changes the layout flow (run record *Spare cells and the metal-only ECO*):

- spare cell groups in both levels, placed FIRM before detailed placement, with every input tied and every output
  unloaded, and an own check of them on both deliveries;
- a metal-only ECO stage with trial change lists, run apart from the release;
- the 320 ps slew limit on every port in the functional and shift constraints, which removes release 1.2's tool
  row from ``signoff/pending``;
- the top's hand-off views written from constraints without a driving cell;
- the engine's routed repair aiming for 135 ps of setup, the routed stages timing each SRAM's clock wire 25% slower at
  the late edge, and the slew and weak-driver stages leaving hold delay under the 320 ps limit.

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran once, from a fresh clone of commit f1a4475 in a folder beside the
project's own (so that the sign-off command's ``lock`` check found the locked limits), with an empty build folder
and an empty home folder, on the 15-core machine. Every level's run in it carried ``--release``. The sign-off run of
the top's metal-only trial (``trellis_det_metal``) ran beside it for its first 73 minutes, on three cores.

- start: 2026-12-25 06:48:03 UTC
- end: 2026-12-25 08:36:14 UTC (exit status 0, 1 h 48 min)
- commit: f1a44754446c40a573ebc3c0b9b692a3bf878d28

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

Figures
-------

The figures below are the run's own: its four sign-off reports and the own checks' output in its log.

.. list-table:: Release 1.2 against release 1.3 (original; updated delivery)
   :header-rows: 1

   * - Figure
     - Release 1.3 target
     - Release 1.2
     - Release 1.3
   * - Spares, engine / top
     - 1% to 3% of placed cells, within 30 um of every cell
     - none
     - 550 (1.46%) / 410 (2.75%); updated the same spares (1.05% / 2.53%)
   * - Cell area, engine / top
     - none stated
     - 5,284.4 / 2,377.4 um\ :sup:`2`; updated 6,167.7 / 2,460.2
     - 5,360.6 / 2,443.7 um\ :sup:`2`; updated 6,243.9 / 2,525.9
   * - Leakage at TT, engine / top without engines
     - none stated
     - 0.676 / 0.027 mW; updated 0.679 mW / not recorded
     - 0.669 / 0.024 mW; updated 0.677 / 0.024 mW
   * - Power at TT on the workload, engine / top with eight engines
     - none stated
     - 47.2 / 381.0 mW; updated 48.9 / 394.7 mW
     - 47.3 / 381.9 mW; updated 49.0 / 396.1 mW
   * - Logic region utilization (cell area over row area), engine / top
     - none stated
     - 38.2% / 19.4%; updated 44.6% / 20.0%
     - 38.8% / 19.9%; updated 45.2% / 20.6%
   * - Setup at SS, engine / top / flat
     - no more than 10 ps below release 1.2
     - +142.9 / +134.7 / +121.8 ps; updated +28.7 / +131.0 / +28.6 ps
     - +145.8 / +128.7 / +129.4 ps; updated +25.0 / +117.5 / +24.8 ps
   * - Hold at FF, engine / top / flat, both modes
     - +5 ps
     - +8.8 / +12.6 / +8.8 ps; updated +9.1 / +12.7 / +9.1 ps
     - +10.1 / +13.1 / +10.1 ps; updated +10.3 / +13.1 / +10.3 ps
   * - Flat skew and insertion of ``clk`` at SS
     - 70 ps, 595 ps
     - 43.5, 435.7 ps; updated 47.3, 453.2 ps
     - 57.6, 461.9 ps; updated 64.5, 480.6 ps
   * - Hold buffers, engine / top
     - 1,000 / 450
     - 933 / 422; updated 946 / 432
     - 953 / 268; updated 970 / 268
   * - Worst engine output port slew at SS, 10 fF
     - 290 ps
     - 87.6 ps; updated 88.3 ps
     - 185.2 ps; updated 216.0 ps
   * - Electrical check with the 320 ps port limit stated
     - passes at every level
     - not stated (a tool row stood in)
     - 13 of 13 items at each level, both deliveries
   * - ECO changes beyond the replacements, engine / top
     - 3% / 1%
     - 957 (2.57%) / 14 (0.10%)
     - 855 (2.27%) / 7 (0.05%)

Every spare and tie cell of the updated delivery stands as in the original (``spares/unchanged`` at both levels of
``make eco-own-checks``).

Not run or open
---------------

- The updated top's setup, +117.5 ps, is 3.5 ps under the release 1.3 floor of +121.0 ps; it is the row in
  ``signoff/pending`` (README, *What is open*).
- The metal-only trials are not part of the release run; their sign-off is recorded in *Spare cells and the
  metal-only ECO*.
