Release 1.2
===========

Release 1.2 is commit 86bf1e4. It keeps the RTL and the testbenches of release 1.1 (``git diff fae29d2 86bf1e4 --
rtl tb`` is empty) and changes the layout flow (``runs/layout_rules.rst``):

- the floorplan's repair reads the layout's don't-use list, which it alone had lacked, so no repairing stage brings
  in a listed cell;
- each engine port's buffer is moved to its pin before the design repair, so that no engine port wire is long;
- the top's clock branches are balanced after detailed routing, on the extracted wires, against the engines'
  registers: delay cells where a branch leads by more than 15 ps, then a threshold flavour for each clock buffer
  and gate of the H-tree and the branches, which moves no wire;
- the top's hold repair before routing is timed on globally routed wires;
- the kit-update ECO's repair on the extracted wires leaves limit violations to the slew ECO, and at the top aims
  for 125 ps of setup by sizing alone.

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran once, from a fresh clone of commit 86bf1e4 in a folder beside the
project's own (so that the sign-off command's ``lock`` check found the locked limits), with an empty build folder
and an empty home folder, on the 15-core machine, with nothing else running and nothing done by hand. Every level's
run in it carried ``--release``. Commit 86bf1e4 holds the flow of commit 933edc2 and the tops' rows of
``runs/signoff.csv`` written with ``--record`` on 933edc2's layouts. The release run of 933edc2 before it (run record
*Release 1.2 candidate run*) passed every check but the updated top's ``record``, whose row was still release
1.1's. Earlier starts were stopped by hand: one from a clone outside the project's folder, where the ``lock`` check
had nothing to compare, and one at commit ddd49e3, whose top ended SIGNOFF PASS but with +125.5 ps of setup, under
this release's floor; commit 933edc2 mends that.

- start: 2026-12-25 00:09:12 UTC
- end: 2026-12-25 02:09:00 UTC (exit status 0, 1 h 59 min)
- commit: 86bf1e4e60b64f4b08f3868c927b7beb97c1ca52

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

The two engine levels' runs each printed one note for the tool row in ``signoff/pending``: "nothing fails under
the pending row det_engine*:electrical:port_far_end in signoff 1.6d: remove the row if its fault is mended". The
row stays, since the electrical check still does not judge a port's far end (section *Not in this run*).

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
     - +142.9 ps
     - +8.8 / +8.8 ps
     - 5,284.4 um\ :sup:`2`
     - 47.2 mW
     - 37,224
     - yes, PASS
   * - ``trellis_det``
     - +134.7 ps
     - +12.6 / +12.6 ps
     - 2,377.4 um\ :sup:`2`
     - 381.0 mW
     - 14,263
     - yes, PASS
   * - ``det_engine_eco``
     - +28.7 ps
     - +9.1 / +9.1 ps
     - 6,167.7 um\ :sup:`2`
     - 48.9 mW
     - 51,729
     - yes, PASS
   * - ``trellis_det_eco``
     - +131.0 ps
     - +12.7 / +12.7 ps
     - 2,460.2 um\ :sup:`2`
     - 394.7 mW
     - 15,595
     - yes, PASS

The project's own checks of both deliveries and the ECO's change count passed in the same run. Their figures, from
the run's log:

::

   original delivery (make own-checks)
   flat setup at SS +121.8 ps func, +543.6 ps shift; hold at FF +8.8 ps func, +8.8 ps shift
   insertion of clk 435.7 ps, earliest sink 392.2 ps, skew 43.5 ps; reg_clk 71.0 to 72.8 ps
   SLVT 5.6% of all cells (engine 5.7%, top 5.2%)
   summed drop VDD 1.981% (engine 0.146%, top 1.834%), VSS 1.554% (0.173%, 1.381%)
   hold buffers: engine 933 of 37,229 instances, top 422 of 14,271
   engine output ports at SS with 10 fF: worst 87.6 ps (target 290 ps)
   don't-use cells: engine 0 of 37,229, top 0 of 14,271
   scan shift: 4 engine chains of 1,496 flops, 9 top chains; no unknown control output after reset
   updated delivery (make eco-own-checks, make eco-count)
   flat setup at SS +28.6 ps func, +453.7 ps shift; hold at FF +9.1 ps func, +9.1 ps shift
   insertion of clk 453.2 ps, earliest sink 405.9 ps, skew 47.3 ps; reg_clk 72.3 to 74.2 ps
   SLVT 3.0% of all cells (engine 3.0%, top 3.7%)
   summed drop VDD 2.070% (engine 0.170%, top 1.900%), VSS 1.625% (0.194%, 1.430%)
   hold buffers: engine 946 of 51,734 instances, top 432 of 15,603
   engine output ports at SS with 10 fF: worst 88.3 ps (target 290 ps)
   don't-use cells: engine 0 of 51,734, top 0 of 15,603
   scan shift: 4 engine chains, 9 top chains; no unknown control output after reset
   ECO changes beyond the replacements: engine 957 (2.57% of 37,229), top 14 (0.10% of 14,271)

Before and after
----------------

Release 1.1's figures come from its clean run (run record *Release 1.1*), release 1.2's from this run. Flat figures
time all eight engine copies inside the top.

.. list-table:: Release 1.1 against release 1.2, original delivery
   :header-rows: 1

   * - Figure
     - Engine 1.1
     - Engine 1.2
     - Top 1.1
     - Top 1.2
     - Flat 1.1
     - Flat 1.2
   * - Worst output port slew at SS, 10 fF
     - 383.8 ps
     - 87.6 ps
     -
     -
     -
     -
   * - Don't-use cells
     - 4,199
     - 0
     - 0
     - 0
     -
     -
   * - Hold buffers
     - 993
     - 933
     - 763
     - 422
     -
     -
   * - Hold at FF, func / shift
     - +10.0 / +10.0 ps
     - +8.8 / +8.8 ps
     - +10.6 / +10.6 ps
     - +12.6 / +12.6 ps
     - +10.0 / +10.0 ps
     - +8.8 / +8.8 ps
   * - Setup at SS
     - +133.6 ps
     - +142.9 ps
     - +138.2 ps
     - +134.7 ps
     - +124.0 ps
     - +121.8 ps
   * - Skew and insertion of ``clk``, SS
     -
     -
     -
     -
     - 59.6, 459.1 ps
     - 43.5, 435.7 ps
   * - Cell area
     - 5,262.2 um\ :sup:`2`
     - 5,284.4 um\ :sup:`2`
     - 2,670.5 um\ :sup:`2`
     - 2,377.4 um\ :sup:`2`
     -
     -
   * - Power at TT, workload
     - 47.2 mW
     - 47.2 mW
     - 381.3 mW
     - 381.0 mW
     -
     -
   * - Verdict with ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - own checks pass
     - own checks pass

.. list-table:: Release 1.1 against release 1.2, updated delivery
   :header-rows: 1

   * - Figure
     - Engine 1.1
     - Engine 1.2
     - Top 1.1
     - Top 1.2
     - Flat 1.1
     - Flat 1.2
   * - Worst output port slew at SS, 10 fF
     - 289.2 ps (after the ECO's port splits)
     - 88.3 ps
     -
     -
     -
     -
   * - Don't-use cells
     - 4,187
     - 0
     - 0
     - 0
     -
     -
   * - Hold buffers
     - 1,001
     - 946
     - 763
     - 432
     -
     -
   * - Hold at FF, func / shift
     - +10.1 / +10.1 ps
     - +9.1 / +9.1 ps
     - +12.7 / +12.7 ps
     - +12.7 / +12.7 ps
     - +10.1 / +10.1 ps
     - +9.1 / +9.1 ps
   * - Setup at SS
     - +31.1 ps
     - +28.7 ps
     - +114.7 ps
     - +131.0 ps
     - +31.0 ps
     - +28.6 ps
   * - Skew and insertion of ``clk``, SS
     -
     -
     -
     -
     - 64.2, 476.6 ps
     - 47.3, 453.2 ps
   * - Cell area
     - 6,158.7 um\ :sup:`2`
     - 6,167.7 um\ :sup:`2`
     - 2,767.6 um\ :sup:`2`
     - 2,460.2 um\ :sup:`2`
     -
     -
   * - Power at TT, workload
     - 48.9 mW
     - 48.9 mW
     - 395.2 mW
     - 394.7 mW
     -
     -
   * - ECO changes beyond the replacements
     - 958 (2.61%)
     - 957 (2.57%)
     - 281 (1.60%)
     - 14 (0.10%)
     -
     -
   * - Verdict with ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - own checks pass
     - own checks pass

Not in this run
---------------

- The balance of the top's clock on release 1.1's engine views (flat skews 47.7 and 40.3 ps by the flow's
  extraction) was built in a working tree with the same scripts, not in this run (``runs/layout_rules.rst``).
- The count of don't-use cells at every stage (``make dont-use-stages``) and the clock branch report's stages are
  not part of ``make signoff``, apart from the report of the routed top (``make clock-branches``), which is.
- ``runs/signoff.csv`` is written by the sign-off command's ``--record``, which a release run does not take. Its
  tops' rows were written on the layouts of commit 933edc2 in a working tree: a whole run for the updated top
  (SIGNOFF PASS), and for the original top a run of the checks that give its recorded figures (placement, size,
  routing, power, slack, exceptions and constrained). The engines' rows come from whole runs on the engine layouts
  of commit 88d16e8's working tree; the engine's flow has not changed since commit abcd7e0, and the engines'
  figures of this run equal them. This run's ``record`` check compared every level with its row.
- The sign-off command's electrical check was run again (``--only electrical``) on release 1.1's original engine
  with the same version of the command, 1.6d: 13 of 13 items passed, worst slew 250.3 ps at wire6034/Y, while the
  own port slew check fails that engine at 383.8 ps. The tool row in ``signoff/pending`` stays.
