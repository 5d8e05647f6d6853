Release 1.1
===========

Release 1.1 is commit fae29d2. It recovers the hold buffers of release 1.0.1 at their cause
(``runs/hold_recovery.rst``): the scan chains are ordered by clock leaf and arrival once the clock tree stands,
hold is repaired to 5 ps before routing and to 10 ps on the extracted routed wires, the hold delay cells HB2xp67 to
HB4xp67 in LVT and RVT serve the ends that need delay, two late engine SRAM clocks are fed from one level higher,
and setup is repaired again on the routed wires. The kit update's ECO runs the same routed repair after its own
routing, and it now splits each long wire from an engine port buffer to its output port whose slew, with the
constraints' 10 fF port load, is over the slew target (specification, section Port budgets). The RTL and the
testbenches are those of release 1.0: ``tb/`` and ``rtl/`` are unchanged since release 1.0 (``git diff a09a738
fae29d2 -- tb rtl`` is empty).

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran once, from a fresh clone of commit fae29d2 in a folder beside the
project's own (so that the sign-off command's ``lock`` check found the locked limits), with an empty build folder
and an empty home folder, on the 15-core machine, with nothing done by hand. For its first half hour a local
repeat of the continuous integration's test command shared the machine. Every level's run in it carried
``--release``. A first start at 05:53 UTC was cut off when the machine was shut down; the run below started again
from a new fresh clone.

- start: 2026-12-24 06:21:20 UTC
- end: 2026-12-24 08:19:31 UTC (exit status 0, 1 h 58 min)
- commit: fae29d248ba9b2cde240169ef38ffd0ba6405855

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

The README's summary table is the same, step for step.

The verdict of each level's run, as the sign-off command printed it:

::

   SIGNOFF PASS det_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS trellis_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS det_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trellis_det_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

.. list-table:: Main figures of each level in this run
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF, func / shift
     - Cell area
     - Power at TT, workload
     - Placed cells
     - With --release
   * - ``det_engine``
     - +133.6 ps
     - +10.0 / +10.0 ps
     - 5,262.2 um\ :sup:`2`
     - 47.2 mW
     - 36,756
     - yes, PASS
   * - ``trellis_det``
     - +138.2 ps
     - +10.6 / +10.6 ps
     - 2,670.5 um\ :sup:`2`
     - 381.3 mW
     - 17,584
     - yes, PASS
   * - ``det_engine_eco``
     - +31.1 ps
     - +10.1 / +10.1 ps
     - 6,158.7 um\ :sup:`2`
     - 48.9 mW
     - 51,365
     - yes, PASS
   * - ``trellis_det_eco``
     - +114.7 ps
     - +12.7 / +12.7 ps
     - 2,767.6 um\ :sup:`2`
     - 395.2 mW
     - 19,093
     - yes, PASS

The project's own checks of both deliveries and the ECO's change count passed in the same run. Their figures, from
the run's log and the flat timing folders' ``figures_SS.txt`` and ``figures_FF.txt``:

::

   original delivery (make own-checks)
   flat setup at SS +124.0 ps func, +534.4 ps shift; hold at FF +10.0 ps func, +10.0 ps shift
   insertion of clk 459.1 ps, earliest sink 399.5 ps, skew 59.6 ps; reg_clk 68.7 to 70.2 ps
   SLVT 4.7% of all cells (engine 4.7%, top 4.3%)
   summed drop VDD 1.994% (engine 0.158%, top 1.836%), VSS 1.562% (0.180%, 1.382%)
   hold buffers: engine 993 of 36,761 instances, top 763 of 17,592
   scan shift: 4 engine chains of 1,496 flops, 9 top chains; no unknown control output after reset
   floorplan: 15 of 15
   updated delivery (make eco-own-checks, make eco-count)
   flat setup at SS +31.0 ps func, +471.7 ps shift; hold at FF +10.1 ps func, +10.1 ps shift
   insertion of clk 476.6 ps, earliest sink 412.4 ps, skew 64.2 ps; reg_clk 68.7 to 70.2 ps
   SLVT 3.1% of all cells (engine 3.0%, top 3.6%)
   summed drop VDD 2.062% (engine 0.160%, top 1.902%), VSS 1.612% (0.180%, 1.432%)
   hold buffers: engine 1,001 of 51,370 instances, top 763 of 19,101
   scan shift: 4 engine chains, 9 top chains; no unknown control output after reset; floorplan: 15 of 15
   ECO changes beyond the replacements: engine 958 (2.61% of 36,761), top 281 (1.60% of 17,592)

Before and after
----------------

Release 1.0.1's figures come from its clean run (run record *Release 1.0.1*), which reproduced release 1.0's;
release 1.1's from this run. Flat figures time all eight engine copies inside the top.

.. list-table:: Original delivery, release 1.0.1 against release 1.1
   :header-rows: 1

   * - Figure
     - Engine 1.0.1
     - Engine 1.1
     - Top 1.0.1
     - Top 1.1
     - Flat 1.0.1
     - Flat 1.1
   * - Hold buffers
     - 3,406
     - 993
     - 6,695
     - 763
     -
     -
   * - Hold at FF, func / shift
     - +16.9 / +16.9 ps
     - +10.0 / +10.0 ps
     - +7.9 / +7.9 ps
     - +10.6 / +10.6 ps
     - +7.9 / +7.9 ps (shift run by hand)
     - +10.0 / +10.0 ps
   * - Setup at SS
     - +120.6 ps
     - +133.6 ps
     - +104.4 ps
     - +138.2 ps
     - +114.9 ps
     - +124.0 ps
   * - Skew and insertion of ``clk``, SS
     -
     -
     -
     -
     - 91.5, 506.0 ps
     - 59.6, 459.1 ps
   * - Cell area
     - 5,511.5 um\ :sup:`2`
     - 5,262.2 um\ :sup:`2`
     - 3,112.4 um\ :sup:`2`
     - 2,670.5 um\ :sup:`2`
     -
     -
   * - Power at TT, workload
     - 47.3 mW
     - 47.2 mW
     - 382.1 mW
     - 381.3 mW
     -
     -
   * - Verdict with ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - own checks pass
     - own checks pass

.. list-table:: Updated delivery, release 1.0.1 against release 1.1
   :header-rows: 1

   * - Figure
     - Engine 1.0.1
     - Engine 1.1
     - Top 1.0.1
     - Top 1.1
     - Flat 1.0.1
     - Flat 1.1
   * - Hold buffers
     - 3,424
     - 1,001
     - 6,695
     - 763
     -
     -
   * - Hold at FF, func / shift
     - +17.3 / +17.3 ps
     - +10.1 / +10.1 ps
     - +7.9 / +7.9 ps
     - +12.7 / +12.7 ps
     - +7.9 ps / not run
     - +10.1 / +10.1 ps
   * - Setup at SS
     - +18.3 ps
     - +31.1 ps
     - +27.0 ps
     - +114.7 ps
     - +18.3 ps
     - +31.0 ps
   * - Skew and insertion of ``clk``, SS
     -
     -
     -
     -
     - 91.0, 518.4 ps
     - 64.2, 476.6 ps
   * - Cell area
     - 6,354.4 um\ :sup:`2`
     - 6,158.7 um\ :sup:`2`
     - 3,195.1 um\ :sup:`2`
     - 2,767.6 um\ :sup:`2`
     -
     -
   * - Power at TT, workload
     - 48.8 mW
     - 48.9 mW
     - 394.4 mW
     - 395.2 mW
     -
     -
   * - ECO changes beyond the replacements
     - 203 (0.52%)
     - 958 (2.61%)
     - 0 (0%)
     - 281 (1.60%)
     -
     -
   * - Verdict with ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - own checks pass
     - own checks pass

Every target of release 1.1 is met on both deliveries: hold buffers within 1,700 and 2,200, hold at FF at least
+5 ps at each level and flat in both modes, flat skew within 80 ps and insertion within 595 ps, setup no worse than
release 1.0 at any level or flat, and the ECO's changes within 4% per level against the new start databases. The
engine's cell area fell by 249 um\ :sup:`2` (4.5%) and the top's by 442 um\ :sup:`2` (14%); power moved by under
1 mW at each level of the original delivery, since a hold buffer switches only with its data.

Not in this run
---------------

- The hold paths by class (``make hold-paths``) are not part of ``make signoff``; their tables in
  ``runs/hold_recovery.rst`` come from the same flow's layouts built in a working tree.
- ``runs/signoff.csv`` is written by the sign-off command's ``--record``, which a release run does not take; its
  rows come from runs on the same layouts: the updated top's from a whole run with ``--record`` on this run's build
  after it ended (SIGNOFF PASS, power 395.18 mW), the others from runs in a working tree, whose figures this run
  reproduced.
