Release 1.0
===========

Release 1.0 is commit a09a738. The sign-off command was run with ``--release`` on each level of both deliveries at
that commit on 2026-12-23, the two engines first and then the two tops, each top with its own engine's run as its
hardened level. The layouts are those that the third whole runs and the ECO's first whole runs judged
(``runs/third_signoff.rst``, ``runs/kit_update_eco.rst``); the release runs' record check compared their figures
with ``runs/signoff.csv`` and found all within 2%. Later commits change only documents and run records.

::

   SIGNOFF PASS det_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS det_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trellis_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS trellis_det_eco: 31 passed; not applicable: antenna, rebuilt, faults

   det_engine       PASS  faults       2 of 2 items passed
   det_engine_eco   PASS  frozen       5 of 5 items passed
   trellis_det      PASS  levels       1 of 1 items passed
   trellis_det_eco  PASS  frozen       8 of 8 items passed
   trellis_det_eco  PASS  levels       1 of 1 items passed
   trellis_det      PASS  drc          3 of 3 items passed, 2779 s

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Cell area
     - Power at TT
   * - det_engine
     - +120.6 ps
     - +16.9 ps
     - 5,512 um\ :sup:`2`
     - 47.3 mW
   * - det_engine_eco
     - +18.3 ps
     - +17.3 ps
     - 6,354 um\ :sup:`2`
     - 48.8 mW
   * - trellis_det
     - +104.4 ps
     - +7.9 ps
     - 3,112 um\ :sup:`2`
     - 382.1 mW
   * - trellis_det_eco
     - +27.0 ps
     - +7.9 ps
     - 3,195 um\ :sup:`2`
     - 394.4 mW

The project's own checks ran on the same layouts: ``make own-checks`` on the original delivery and
``make eco-own-checks`` on the updated one, each with every item passing (figures in the README's targets table),
and ``make eco-count`` passed at both levels (engine 0.52% changed beyond the replacements, top none).

The ECO configurations include the locked limits unchanged. ``antenna`` is not applicable because the kit has no
antenna rules, and ``rebuilt`` because no committed view is listed. A clean checkout of commit c07a1e1, whose
sign-off inputs are those of the release apart from the ECO top's record rows, passed ``.ci/run`` (78 passed,
0 failed).

Not run: ``make signoff`` as a whole from a clean checkout. The release layouts were built by the same scripts in
the working tree, and a second build of both original levels from a clean build folder gave identical netlists,
DEFs and SPEFs.
