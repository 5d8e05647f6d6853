Release 1.2 candidate run
=========================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a fresh clone of commit 933edc2 beside the project, with an
empty build folder and an empty home folder, from 2026-12-24 20:40:35 to 22:49:05 UTC (exit status 2). It did not
sign release 1.2 off:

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
     updated-trellis_det   FAIL  step
     det_engine            PASS  SIGNOFF PASS
     trellis_det           PASS  SIGNOFF PASS
     det_engine_eco        PASS  SIGNOFF PASS
     trellis_det_eco       FAIL  SIGNOFF FAIL
   summary: 11 passed, 2 failed

``trellis_det_eco`` passed 30 checks and failed only ``record``: its row in ``runs/signoff.csv`` is release 1.1's,
and the new layout's cell area (2,460.2 against 2,767.7 um\ :sup:`2`) and wire length (411,450 against 435,220 um)
lie outside the row's tolerance. The row must be written again by a whole run with ``--record`` on this layout, and
the release run repeated at the commit that holds it. The whole run with ``--record`` that would have written it was
stopped unfinished, to leave the machine to this run.

Figures of this run (sign-off runs; flat figures from the own checks), original / updated delivery:

- setup at SS, engine / top / flat: +142.9 / +134.7 / +121.8 ps; updated +28.7 / +131.0 / +28.6 ps
- hold at FF, engine / top / flat, both modes: +8.8 / +12.6 / +8.8 ps; updated +9.1 / +12.7 / +9.1 ps
- flat skew and insertion of ``clk`` at SS: 43.5, 435.7 ps; updated 47.3, 453.2 ps
- worst engine output port slew at SS with 10 fF: 87.6 ps; updated 88.3 ps
- don't-use cells, engine / top: 0 / 0; updated 0 / 0
- hold buffers, engine / top: 933 / 422; updated 946 / 432
- cell area, engine / top: 5,284.4 / 2,377.4 um\ :sup:`2`; updated 6,167.7 / 2,460.2
- power at TT on the workload, engine / top: 47.2 / 381.0 mW; updated 48.9 / 394.7 mW
- ECO changes beyond the replacements: engine 957 (2.57%), top 14 (0.10%)

Each of these meets its release 1.2 target (setup no more than 5 ps below release 1.1's +133.6 / +138.2 / +124.0
and +31.1 / +114.7 / +31.0 ps; hold +5 ps; skew 70 ps; port slew 290 ps; hold buffers 1,000 / 450; ECO changes
within 2.61% / 1.60%).
