Run table
=========

Each row is one run of the flow from a clean build folder, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
35 ps setup uncertainty. Placement slack uses estimated wires and ideal clocks. The records beside this table give
the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - first synthesis
     - 243797a
     - det_engine
     - synthesis
     - -51.9 ps (ideal, before repair)
     - -5,565 ps
     - not run
     - not run
     - not run
     - 4,315 um\ :sup:`2` (32,717 cells)
   * - first synthesis
     - 243797a
     - trellis_det
     - synthesis
     - -257 ps (ideal, before repair)
     - -7,512 ps
     - not run
     - not run
     - not run
     - 8,871 cells and 8 engines
   * - first placement
     - 243797a
     - det_engine
     - detailed placement
     - +45.7 ps
     - 0
     - not run
     - not run
     - not run
     - 5,151 um\ :sup:`2` (35,732 cells)
   * - first placement
     - 243797a
     - trellis_det
     - detailed placement
     - -35.0 ps, then +2.3 ps in a repeat after the scan-input ties
     - -73 ps, then 0
     - not run
     - not run
     - not run
     - 2,106 um\ :sup:`2` (11,710 cells) and 8 engines
   * - registered top inputs
     - de30f05
     - det_engine
     - detailed placement
     - +56.5 ps
     - 0
     - not run
     - not run
     - not run
     - 5,137 um\ :sup:`2` (35,399 cells)
   * - registered top inputs
     - de30f05
     - trellis_det
     - detailed placement
     - +86.9 ps
     - 0
     - not run
     - not run
     - not run
     - 2,083 um\ :sup:`2` (11,243 cells) and 8 engines
   * - kit update trial, updated rules only
     - 387eebb
     - det_engine, trellis_det
     - routed, re-extracted
     - +80.9 ps engine, +0.5 ps top, -7.5 ps flat
     - not recorded
     - +9.5 ps engine, +9.1 ps top (FF)
     - none
     - not run
     - unchanged
   * - kit update trial, rebuilt on the updated platform
     - 387eebb
     - det_engine, trellis_det
     - routed
     - +86.8 ps engine, +68.5 ps top, +72.1 ps flat
     - not recorded
     - +7.6 ps engine, +1.8 ps top (FF)
     - none
     - 0 routing markers
     - 45,245 engine cells, 19,824 top cells
   * - first whole sign-off (``runs/first_signoff.rst``)
     - 232517a
     - det_engine
     - GDS, sign-off OPEN
     - +102.6 ps
     - 0
     - +10.3 ps (FF)
     - none
     - 0 judged markers
     - 38,187 placed cells
   * - first whole sign-off (``runs/first_signoff.rst``)
     - 232517a
     - trellis_det
     - GDS, sign-off OPEN
     - +66.7 ps (flat +38.3 ps)
     - 0
     - +6.2 ps (FF)
     - none
     - 0 judged markers
     - 8 engines and the top's own cells
   * - second whole sign-off (``runs/second_signoff.rst``)
     - defd4af
     - det_engine
     - GDS after the slew ECO, SIGNOFF PASS
     - +114.4 ps
     - 0
     - +8.1 ps (FF)
     - none
     - 0 judged markers
     - 5,456 um\ :sup:`2` (38,476 cells)
   * - second whole sign-off (``runs/second_signoff.rst``)
     - defd4af
     - trellis_det
     - GDS after the slew ECO, SIGNOFF PASS
     - +53.3 ps (flat +67.7 ps)
     - 0
     - +2.8 ps (FF)
     - none
     - 0 judged markers
     - 2,744 um\ :sup:`2` (18,227 cells) and 8 engines
   * - third whole sign-off (``runs/third_signoff.rst``)
     - 4217ad4
     - det_engine
     - GDS after the slew ECO, SIGNOFF PASS
     - +120.6 ps
     - 0
     - +16.9 ps (FF)
     - none
     - 0 judged markers
     - 5,512 um\ :sup:`2` (39,167 cells)
   * - third whole sign-off (``runs/third_signoff.rst``)
     - 4217ad4
     - trellis_det
     - GDS after the slew ECO, SIGNOFF PASS
     - +104.4 ps (flat +114.9 ps)
     - 0
     - +7.9 ps (FF, flat +7.9 ps)
     - none
     - 0 judged markers
     - 3,112 um\ :sup:`2` (22,808 cells) and 8 engines
   * - kit-update ECO (``runs/kit_update_eco.rst``)
     - 2c3688b
     - det_engine
     - ECO on the third runs' database, GDS, SIGNOFF PASS
     - +18.3 ps
     - 0
     - +17.3 ps (FF)
     - none
     - 0 judged markers
     - 6,354 um\ :sup:`2` (53,268 cells), 0.52% changed beyond the replacements
   * - kit-update ECO (``runs/kit_update_eco.rst``)
     - 2c3688b
     - trellis_det
     - ECO on the third runs' database, GDS, SIGNOFF PASS
     - +27.0 ps (flat +18.3 ps)
     - 0
     - +7.9 ps (FF, flat +7.9 ps)
     - none
     - 0 judged markers
     - 3,195 um\ :sup:`2` (24,139 cells) and 8 ECO engines, none changed beyond the replacements
   * - release 1.0 (``runs/release.rst``)
     - a09a738
     - all four levels
     - sign-off with ``--release``, SIGNOFF PASS at each
     - as above
     - 0
     - as above
     - none
     - 0 judged markers
     - as above
   * - release 1.0.1 (``runs/release_1_0_1.rst``)
     - c6dba66
     - all four levels
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS at each
     - as release 1.0
     - 0
     - as release 1.0
     - none
     - 0 judged markers
     - as release 1.0
   * - release 1.1 (``runs/release_1_1.rst``; flow of ``runs/hold_recovery.rst``)
     - fae29d2
     - det_engine
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS
     - +133.6 ps
     - 0
     - +10.0 ps (FF, both modes)
     - none over real tracks
     - 0 judged markers
     - 5,262 um\ :sup:`2` (36,756 cells), 993 hold buffers
   * - release 1.1
     - fae29d2
     - trellis_det
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS
     - +138.2 ps (flat +124.0 ps)
     - 0
     - +10.6 ps (FF, flat +10.0 ps, both modes)
     - none over real tracks
     - 0 judged markers
     - 2,670 um\ :sup:`2` (17,584 cells) and 8 engines, 763 hold buffers
   * - release 1.1, kit-update ECO (``runs/kit_update_eco.rst``)
     - fae29d2
     - det_engine
     - ECO on the release 1.1 database, SIGNOFF PASS with ``--release``
     - +31.1 ps
     - 0
     - +10.1 ps (FF, both modes)
     - none over real tracks
     - 0 judged markers
     - 6,159 um\ :sup:`2` (51,365 cells), 2.61% changed beyond the replacements
   * - release 1.1, kit-update ECO (``runs/kit_update_eco.rst``)
     - fae29d2
     - trellis_det
     - ECO on the release 1.1 database, SIGNOFF PASS with ``--release``
     - +114.7 ps (flat +31.0 ps)
     - 0
     - +12.7 ps (FF, flat +10.1 ps, both modes)
     - none over real tracks
     - 0 judged markers
     - 2,768 um\ :sup:`2` (19,093 cells) and 8 ECO engines, 1.60% changed beyond the replacements
   * - release 1.2 (``runs/release_1_2.rst``; flow of ``runs/layout_rules.rst``)
     - 86bf1e4
     - det_engine
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS
     - +142.9 ps
     - 0
     - +8.8 ps (FF, both modes)
     - none over real tracks
     - 0 judged markers
     - 5,284 um\ :sup:`2` (37,224 cells), 933 hold buffers
   * - release 1.2
     - 86bf1e4
     - trellis_det
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS
     - +134.7 ps (flat +121.8 ps)
     - 0
     - +12.6 ps (FF, flat +8.8 ps, both modes)
     - none over real tracks
     - 0 judged markers
     - 2,377 um\ :sup:`2` (14,263 cells) and 8 engines, 422 hold buffers
   * - release 1.2, kit-update ECO (``runs/kit_update_eco.rst``)
     - 86bf1e4
     - det_engine
     - ECO on the release 1.2 database, SIGNOFF PASS with ``--release``
     - +28.7 ps
     - 0
     - +9.1 ps (FF, both modes)
     - none over real tracks
     - 0 judged markers
     - 6,168 um\ :sup:`2` (51,729 cells), 2.57% changed beyond the replacements
   * - release 1.2, kit-update ECO (``runs/kit_update_eco.rst``)
     - 86bf1e4
     - trellis_det
     - ECO on the release 1.2 database, SIGNOFF PASS with ``--release``
     - +131.0 ps (flat +28.6 ps)
     - 0
     - +12.7 ps (FF, flat +9.1 ps, both modes)
     - none over real tracks
     - 0 judged markers
     - 2,460 um\ :sup:`2` (15,595 cells) and 8 ECO engines, 0.10% changed beyond the replacements
   * - spares, first build (``runs/spare_cells.rst``)
     - a47d09b
     - det_engine
     - whole sign-off run, SIGNOFF PASS
     - +129.5 ps, under release 1.2's floor
     - 0
     - +5.3 ps (FF)
     - none over real tracks
     - 0 judged markers
     - 5,360 um\ :sup:`2`, 550 spares
   * - release 1.3 (``runs/release_1_3.rst``; ``runs/spare_cells.rst``)
     - f1a4475
     - det_engine
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS with ``--release``
     - +145.8 ps
     - 0
     - +10.1 ps (FF, both modes)
     - none over real tracks
     - 0 judged markers
     - 5,360.6 um\ :sup:`2`, 550 spares, 953 hold buffers
   * - release 1.3
     - f1a4475
     - trellis_det
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS with ``--release``
     - +128.7 ps (flat +129.4 ps)
     - 0
     - +13.1 ps (FF, flat +10.1 ps, both modes)
     - none over real tracks
     - 0 judged markers
     - 2,443.7 um\ :sup:`2` and 8 engines, 410 spares, 268 hold buffers
   * - release 1.3, kit-update ECO (``runs/kit_update_eco.rst``)
     - f1a4475
     - det_engine
     - ECO on the release 1.3 database, SIGNOFF PASS with ``--release``
     - +25.0 ps
     - 0
     - +10.3 ps (FF, both modes)
     - none over real tracks
     - 0 judged markers
     - 6,243.9 um\ :sup:`2`, 855 (2.27%) changed beyond the replacements
   * - release 1.3, kit-update ECO (``runs/kit_update_eco.rst``)
     - f1a4475
     - trellis_det
     - ECO on the release 1.3 database, SIGNOFF PASS with ``--release``
     - +117.5 ps (flat +24.8 ps), under the release 1.3 floor of +121.0 ps
     - 0
     - +13.1 ps (FF, flat +10.3 ps, both modes)
     - none over real tracks
     - 0 judged markers
     - 2,525.9 um\ :sup:`2` and 8 ECO engines, 7 (0.05%) changed beyond the replacements
   * - release 1.4 (``runs/release_1_4.rst``)
     - 3216680
     - det_engine
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS with ``--release``; layout as release 1.3
     - +145.8 ps
     - 0
     - +10.1 ps (FF, both modes)
     - none over real tracks
     - 0 judged markers
     - 5,360.6 um\ :sup:`2`, 550 spares, 953 hold buffers
   * - release 1.4
     - 3216680
     - trellis_det
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS with ``--release``
     - +143.6 ps (flat +135.3 ps)
     - 0
     - +12.7 ps (FF, flat +10.1 ps, both modes)
     - none over real tracks
     - 0 judged markers
     - 2,433.7 um\ :sup:`2` and 8 engines, 410 spares, 242 hold buffers
   * - release 1.4, kit-update ECO
     - 3216680
     - det_engine
     - ECO on the release 1.4 database, SIGNOFF PASS with ``--release``
     - +25.0 ps
     - 0
     - +10.3 ps (FF, both modes)
     - none over real tracks
     - 0 judged markers
     - 6,243.9 um\ :sup:`2`, 855 (2.27%) changed beyond the replacements
   * - release 1.4, kit-update ECO
     - 3216680
     - trellis_det
     - ECO on the release 1.4 database, SIGNOFF PASS with ``--release``
     - +131.0 ps (flat +24.8 ps)
     - 0
     - +13.2 ps (FF, flat +10.3 ps, both modes)
     - none over real tracks
     - 0 judged markers
     - 2,516.0 um\ :sup:`2` and 8 ECO engines, 7 (0.05%) changed beyond the replacements
