Kit update trial on the first routed levels
===========================================

The kit update was applied once to the first routed databases of both levels, to measure what it costs before
the ECO is planned. The specification holds 60 ps of setup slack at SS and 55 ps of insertion delay in reserve
for it (sections Clock tree, Timing, size and threshold voltage, and Kit update; design review, finding R7).

The trial started from the routed engine and top of commit 387eebb (``6_final`` of each level, copied out of the
flow's build folder). The updated platform was built into the trial's own folder and passed its check
(139 passed, 0 failed). Three measurements were made:

- the banned instances in each routed netlist,
- the wire capacitance alone: each routed DEF read with the updated platform's LEFs, extracted once with the
  kit's rules and once with the updated rules, and timed at SS and FF with the level's functional constraints
  behind the tree, alone and flat with all eight engine copies,
- the banned cells: the engine, and then the top around it, rebuilt from synthesis through routing on the
  updated platform, from a clean export of commit 387eebb.

Banned instances
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Banned
     - Share
     - AO/OA with more than three inputs
     - SLVT below x2
     - Both rules
   * - det_engine
     - 38,082
     - 9,611
     - 25.2%
     - 9,171
     - 531
     - 91
   * - trellis_det (own cells, each engine counted once)
     - 21,156
     - 771
     - 3.6%
     - 717
     - 54
     - 0

The instance counts include the SRAMs and the engine copies. Most of the engine's banned cells are compound AO
and OA gates in RVT: ``AO32x1_ASAP7_75t_R`` alone has 4,941 instances, followed by ``OA332x1`` (1,166),
``AO332x1`` (499) and ``AO221x1`` (470). The SLVT ones are mostly ``INVx1`` (213),
``FAx1`` (121) and 16 ``SDFHx1`` scan flops. With eight engines the whole detector holds 77,659 banned
instances, so an in-place swap that changes at most 4% of the other instances is far from reach.

Wire capacitance alone
----------------------

The extracted capacitance rose by exactly 10%, from 60.8 to 66.9 pF in the engine and from 85.6 to 94.2 pF in
the top. The extraction with the kit's rules reproduced the flow's own ``6_final.spef`` of each level to the
same total. The engine lost 7.1 ps of setup slack at SS, on the branch-metric path that was already its worst:

.. code-block:: text

   det_engine SS setup_wns_ps 88.0            (kit rules)
   det_engine SS setup_wns_ps 80.9            (updated rules)
   trellis_det SS setup_wns_ps 15.1           (kit rules)
   trellis_det SS setup_wns_ps 0.5            (updated rules)
   flat: SS setup worst -7.5 ps, total negative -7.5 ps

The top lost 14.6 ps alone and 19.6 ps flat, because its worst paths are long buffered wires at its ports. The
worst runs from the last flop of engine 4's scan chain to ``scan_out[4]``. The next run from ``apr_data[1]``
through seven buffers to its pin register (40.2 to 11.5 ps alone) and from ``scan_in[7]`` (41.2 to 13.2 ps). On
these the 10% shows almost in full, where the engine's logic paths lose 4 to 7 ps. Hold at FF did not move by
more than 0.2 ps on either level.

The clock's latest arrival at SS grew by 4.6 ps inside the engine, by 11.4 ps from the top's clock pin to the
engine pins and by 16.0 ps flat, from 483.3 to 499.3 ps.

Rebuilt levels
--------------

The flow took the platform copy without a change to its files. ``KIT_DIR`` and ``PLATFORM_DIR`` name the copy on
make's command line, and the banned cells are added to ``SYNTH_DONT_USE_CELLS`` there too, although synthesis
also reads the copy's ``dont_use`` marks. Both rebuilt netlists hold no banned instance, and both levels
routed without violations. The rebuilt engine passed the floorplan check (19 passed, 0 failed) with the same
outline, macros and pins, and its synthesized netlist was proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - det_engine before
     - det_engine rebuilt
     - trellis_det before
     - trellis_det rebuilt
   * - Synthesized cells
     - 32,358
     - 39,356
     - not kept
     - 9,601
   * - Routed cells
     - 37,820
     - 45,245
     - 20,824
     - 19,824
   * - Design area
     - 12,783 um\ :sup:`2` (55%)
     - 13,318 um\ :sup:`2` (57%)
     - 193,815 um\ :sup:`2` (94%)
     - 193,746 um\ :sup:`2` (94%)
   * - SLVT share
     - 2.7%
     - 1.1%
     - 3.2%
     - 4.1%

The engine needs 20% more cells and 4.2% more area to do without the banned cells, and it still closes at
86.8 ps at SS. Its worst path moved to the tap registers into the level table. The top, synthesized and placed
against the rebuilt engine's views, closed at 68.5 ps alone and 72.1 ps flat.

The top's clock tree came out about 100 ps longer. Its balancing step found the engines 21 ps earlier than the
gated registers and put one delay cell ahead of the H-tree, which moved the engines by 112 ps in one round
(446.7 to 558.7 ps). The other branches were then delayed to match, with 17 delay cells in all. This is a step
of the top's tree hook, far coarser than its 10 ps tolerance, and not a cost of the wire capacitance.

Before and after
----------------

Insertion is the clock's late arrival (with the 5% derate) at the clock pins of flops and macros, from the
level's clock pin. The flat figures include every flop and SRAM of the eight engines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - Updated rules only
     - Rebuilt on the updated platform
   * - det_engine setup WNS at SS
     - +88.0 ps
     - +80.9 ps
     - +86.8 ps
   * - det_engine hold WNS at FF
     - +9.3 ps
     - +9.5 ps
     - +7.6 ps
   * - det_engine insertion max at SS (flops, SRAMs)
     - 237.9, 263.1 ps
     - 242.5, 267.7 ps
     - 248.6, 273.3 ps
   * - det_engine banned instances
     - 9,611
     - 9,611
     - 0
   * - trellis_det setup WNS at SS
     - +15.1 ps
     - +0.5 ps
     - +68.5 ps
   * - trellis_det hold WNS at FF
     - +9.0 ps
     - +9.1 ps
     - +1.8 ps
   * - trellis_det insertion max at SS (flops, engine pins)
     - 465.3, 232.8 ps
     - 478.7, 244.2 ps
     - 571.9, 320.7 ps
   * - trellis_det banned instances
     - 771
     - 771
     - 0
   * - Flat setup WNS at SS
     - +12.1 ps
     - -7.5 ps
     - +72.1 ps
   * - Flat hold WNS at FF
     - +9.0 ps
     - +9.1 ps
     - +1.8 ps
   * - Flat insertion max at SS
     - 483.3 ps
     - 499.3 ps
     - 581.5 ps

The routed top of the start with the rebuilt engine inside it read -1.8 ps of setup flat, +7.6 ps of hold and
505.2 ps of insertion, so the engine's rebuild added 5.9 ps to the flat insertion.

Conclusion
----------

The engine keeps its setup reserve. The wires take 7.1 ps of its 28 ps above the 60 ps line, and a rebuild on
the updated platform ends 1.2 ps below the start.

The top does not keep it. It started at +15.1 ps (+12.1 ps flat), below the reserve before any update, and the
wires alone take it to +0.5 ps (-7.5 ps flat). Its port paths carry long wires and need their own margin, or
registers nearer the pins. A top rebuilt on the updated platform closes, but that is a new implementation and
not the ECO that the specification plans.

The insertion reserve holds for the update itself: 16.0 ps for the wires and 21.9 ps with the rebuilt engine,
against 55 ps held back, which leaves the flat insertion at 505.2 ps under the 595 ps limit. A rebuilt top with
the present balancing step ends at 581.5 ps, only 13.5 ps under the limit.

Hold is thinner after the rebuilds: +7.6 ps inside the engine, under the 10 ps that its flow keeps for paths
seen from the top, and +1.8 ps at the top, from ``scan_in[8]`` into the register port.

Repeating the trial
-------------------

You can repeat every step with ``eco/kit_update/trial.mk``. It writes into ``build/kit_trial`` and copies the
start databases from the flow's build folder the first time:

.. code-block:: sh

   make -f eco/kit_update/trial.mk trial-kit trial-start trial-count
   make -f eco/kit_update/trial.mk trial-wires
   make -f eco/kit_update/trial.mk trial-flat CHECK_THREADS=2
   mkdir -p build/kit_trial/src && git archive 387eebb | tar -x -C build/kit_trial/src
   make -f eco/kit_update/trial.mk trial-engine trial-engine-timing TRIAL_FLOW_ROOT=$PWD/build/kit_trial/src TRIAL_THREADS=4
   make -f eco/kit_update/trial.mk trial-top trial-top-timing TRIAL_FLOW_ROOT=$PWD/build/kit_trial/src TRIAL_THREADS=4
   make -f eco/kit_update/trial.mk trial-flat-rebuilt trial-flat-both CHECK_THREADS=4
   make -f eco/kit_update/trial.mk trial-equiv TRIAL_FLOW_ROOT=$PWD/build/kit_trial/src TRIAL_THREADS=4

The figures of each session are in ``build/kit_trial/wires`` and ``build/kit_trial/rebuilt``, one file a level,
rule set and corner, and the flat figures in ``build/kit_trial/flat_*``. The engine's rebuild ran twice with the
same figures. Each step took under 6 minutes on 4 threads.

Not checked
-----------

- No sign-off run was made on a trial database. The figures come from the router's extraction with one rule
  corner for both SS and FF, as the flow's own reports do, and sign-off's per-corner extraction can differ.
- Each corner was timed in a session of its own. On the same database and parasitics this reads 1.9 ps
  (engine) and 7.3 ps (top) less setup slack at SS than the flow's final report, which loads both corners
  together. Before and after were measured the same way.
- The top alone was timed with the start engine's views in the wire runs. The flat runs cover the engines'
  own change.
- The in-place ECO (banned cells swapped on the routed database, outlines fixed, at most 4% of the other
  instances changed) was not tried.
- The equivalence of the rebuilt engine after placement failed on ``scan_out[2]``. The chains are stitched
  after global placement, while the check compares the scan outputs as the RTL ties them low. That holds for
  any engine built with the present flow, not for this one alone. The RTL against the synthesized netlist was
  proved.
- Scan shift, the reset check, simulation, IR drop, DRC and LVS were not run on the rebuilt levels.

Repeat on the second routed levels
----------------------------------

The count and the wire measurement (``make -f eco/kit_update/trial.mk trial-start trial-count trial-wires
trial-flat``) were run again on the routed engine and top of commit 5dd6e17, the layouts that the command signed
off at 09:40 and 09:57 on 2026-12-23, before the top's last clock-balancing change. The rebuild on the updated
platform was not run again.

::

   count: 9924 banned instances of 38476 (25.79%) in 67 cell types      (det_engine)
   count: 766 banned instances of 19541 (3.92%) in 31 cell types        (trellis_det)
   det_engine  SS setup_wns_ps 99.7  (kit rules)    94.9  (updated rules)
   trellis_det SS setup_wns_ps  9.4  (kit rules)   -19.8  (updated rules)
   flat:       SS setup worst  14.5  (kit rules)   -13.0  (updated rules)

The engine keeps its reserve (94.9 ps with the updated wires). The top's worst paths at the kit's rules are scan
paths timed in the functional mode: ``scan_in[4]`` into engine 4's first chain and a boundary register to
``scan_out[3]``; its worst functional path, ``ext_ready`` into the extrinsic link's registers, read 52.7 ps flat.
With the updated wires the top and the flat design miss setup, so the top's margin for the update is still open.
