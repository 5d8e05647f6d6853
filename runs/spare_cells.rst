Spare cells and the metal-only ECO
==================================

Release 1.3 adds spare cells to both levels of both deliveries, so that a functional change after tape-out can be
made in the metal layers alone, and a scripted metal-only ECO stage that takes them into use. It also states the
320 ps slew limit on every port in the constraints, and writes the top's hand-off views from constraints without a
driving cell. The RTL and ``tb/`` are those of release 1.2. The plan of the spares is in the *Trellis detector
specification*, section *Spare cells*. The figures of this record come from the layouts of commit f1a4475, which
the release run rebuilt, and from whole sign-off runs on them.

Spares
------

The spares are placed by ``flow/scripts/spares.tcl`` in the hook before detailed placement, on an 18 um lattice in
the engine and a 41.08 um lattice on the top's spine and channels. Every lattice point found room within half a
pitch, and no row sample was left out of the 26 um cover, so no group had to be added. The kit update's ECO locks
only placed cells around its legalization, and the groups are FIRM, so it moved none of them.

.. list-table:: Spares by level and delivery (``make check-spares``, ``make eco-own-checks``)
   :header-rows: 1

   * - Level, delivery
     - Groups
     - Spares
     - Share of placed cells
     - Worst distance to a whole group
     - Against the original
   * - ``det_engine``, original
     - 55
     - 550
     - 1.46%
     - 19.12 um
     -
   * - ``trellis_det``, original
     - 41
     - 410
     - 2.75%
     - 25.52 um
     -
   * - ``det_engine``, updated
     - 55
     - 550
     - 1.05%
     - 19.12 um
     - all 605 spare and tie cells as placed
   * - ``trellis_det``, updated
     - 41
     - 410
     - 2.53%
     - 25.52 um
     - all 451 spare and tie cells as placed

Each level holds, by type, one ``AOI21x1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``OAI21x1``, ``SDFHx1``, ``XNOR2x1``
and ``XOR2x1`` and two ``INVx2`` for each group (all RVT), and one ``TIELOx1``. The updated engine holds 52,300
placed cells, because the kit update rebuilds each banned gate from several, so its share is the lowest, 0.05
points above the 1% floor.

The own check ``scripts/check_spares.py`` counts the spares by type, checks each group's mix and tie cell, the
share, the 30 um reach from every placed standard cell, the ties of every input and the unloaded outputs, and with
a start layout that every spare and tie cell stands as it did there. It fails on release 1.2's original layouts,
which hold no spare (0 passed, 7 failed at each level)::

   FAIL spares/count: no spare in the DEF (0 spare tie cells)
   FAIL spares/share: 0 spares are 0.00% of 37224 placed standard cells, limits 1% to 3%
   FAIL spares/reach: no whole placed group, so no cell has spares within reach

and on a copy of the routed engine with one spare input left floating (``tests/cases/spares/float_input.py``, run
from ``make test-own-checks``)::

   FAIL spares/ties: 1 of 1155 inputs of 550 unused spares (0 taken by the ECO) not held by a tie cell: spare_g0_dff/CLK unconnected
   6 passed, 1 failed

``make test-spares`` runs it on 18 small cases, among them a swapped and a moved spare against a start layout.
Release 1.2's updated layouts were not kept, so the check was not run on them.

Timing with spares
------------------

The first build with spares kept every release 1.2 target but one: the engine's setup at sign-off came to
+129.5 ps, under release 1.2's +142.9 ps less 10. Its worst path, in the LLR unit, is one that the routed repair
had left at its 120 ps goal by the flow's extraction. The engine's routed repair now aims for 135 ps. The updated
engine of that build then missed hold at FF by 6.3 ps at the write data input of a sample SRAM::

   clk_sram4255/Y (BUFx12f_ASAP7_75t_SL)                  114.6
   u_samples.g_bank[0].u_bank.u_macro/clk   52.5 ps wire   167.1
   slack (VIOLATED)                                        -6.3

The flow's timing of the same database gave +3.8 ps, and with the sign-off command's SPEF the same timer gave
-6.3 ps, so the difference is the extraction of one wire: the long clock wire from the SRAM's buffer up to its pin,
44.5 ps in the flow's extraction and 52.5 ps in sign-off's. Two causes stacked. The routed stages now time each
SRAM's clock wire 25% slower at the late edge, in place of the constraints' 5%
(``flow/scripts/sram_clock_derate.tcl``), and the slew stage after them had upsized the hold buffer in front of that
input to ``BUFx3_ASAP7_75t_SL`` for a slew of 304 ps. A hold buffer under the 320 ps limit is now left as it is, as
the weak-driver stage already did.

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

The cell area grows by the spares (about 1.4 um\ :sup:`2` a group with its tie cell), and by the larger setup
repair in the engine. The logic region's utilization is the standard cell area over the area of the level's rows
(13,816.9 um\ :sup:`2` in the engine, 12,283.9 um\ :sup:`2` on the top's spine and channels). Leakage and power are
those of the sign-off command's power check at TT on the workload; release 1.2's updated top has no recorded
leakage.

Port slew limit
---------------

No constraint file set a slew limit on a port, no configuration set ``timing.max_slew_ns``, and a port has no
Liberty limit of its own, so the sign-off command's electrical check had no limit to hold a port to. The functional
and shift constraints of both levels now set ``set_max_transition 320`` on every input and output. Run with
``signoff run signoff/det_engine.toml --only electrical`` on release 1.1's engine, rebuilt from fae29d2, with the
new constraints::

   FAIL  electrical   9 of 13 items passed, 174 s
           fail slew/func/SS: 2 pins over; worst bnd_bwd_out[19] 0.3665 ns (at most 0.32), bnd_bwd_out[4] 0.3201 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst bnd_bwd_out[19] 0.3248 ns (at most 0.32)
           note: nothing fails under the pending row det_engine*:electrical:port_far_end in signoff 1.6d: remove the row if its fault is mended

The check passed that engine before, so the pending row that called its port judgement a tool fault was not a tool
fault: the check had no port limit to read. The row is removed. Release 1.3's engine passes the same check, 13 of 13
items, in its whole run (13 of 13 items), and so do the top and both updated levels.

Top views
---------

The top's hand-off timing views and abstract are written from ``flow/constraints/trellis_det_views.sdc``, the
functional constraints without the inputs' driving cell and port slew limit, as the engine's are. The view writer
counts a driving cell into every arc.

Metal-only ECO trial
--------------------

``make metal-eco`` copies each level's routed database of the original delivery, sources a change list from
``eco/metal``, and routes only the nets that changed (``eco/scripts/metal_eco.tcl``). The stage stops if any
instance, fill included, differs from the start in cell, place or orientation, if a net is left unrouted, or if
slack or antenna violations remain. ``eco/metal_layers.py`` then compares the wiring with the start's, layer by
layer. The trial is not delivered.

Each trial puts the pair of spare inverters of the nearest group ahead of one register's D input. The inputs were
chosen with setup and hold to spare, so that the pair's delay moves neither slack near zero, and near a group, so
that the new wires stay short. In the top the register port's request register was taken, in the ``reg_clk``
domain where the next functional change works.

.. list-table:: Trial changes (flow's extraction, worst over SS and FF)
   :header-rows: 1

   * - Level
     - Load pin
     - Spares
     - Setup before, after
     - Hold before, after
     - Nets routed again
     - Layers changed
   * - ``det_engine``
     - ``apriori_delay[5]``, D
     - ``spare_g36_inv0``, ``spare_g36_inv1`` (3.6 um away)
     - +912.1, +894.2 ps
     - +54.2, +58.2 ps
     - 4 (the load's net, the two new nets, the group's tie net)
     - M1 to M4
   * - ``trellis_det``
     - ``u_reg_port.request``, D
     - ``spare_g1_inv0``, ``spare_g1_inv1`` (7.3 um away)
     - +2,043.3, +2,019.9 ps
     - +65.5, +72.0 ps
     - 4 (the same kinds)
     - M1 to M5

.. list-table:: Sign-off of the trials (``make metal-eco-signoff``: frozen, equiv, routing, DRC, LVS and timing)
   :header-rows: 1

   * - Configuration
     - Result
   * - ``det_engine_metal``
     - SIGNOFF PARTIAL, 13 checks passed (frozen, equiv, routing, drc, lvs and the timing group), none failed
   * - ``trellis_det_metal``
     - SIGNOFF PARTIAL, 13 checks passed (frozen, equiv, routing, drc, lvs and the timing group), none failed

The frozen table of both configurations keeps ``base_layers``, ``pins`` and ``outline`` against the routed start.

Not run or open
---------------

- The trials were signed off with the checks that a metal change touches. The function, power and drop checks were
  not run on them.
- The spare flip-flops of a trial stay off the chains. A change that uses one must follow the specification's
  rule for its clock and list the new sink under the frozen table's ``except``; the trial used no flip-flop.
- The updated engine's share of spares, 0.05 points over the 1% floor, leaves little room for a kit update that adds
  cells.
