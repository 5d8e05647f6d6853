Kit update ECO
==============

The kit update was closed as an ECO on the routed databases of the third sign-off runs (``runs/third_signoff.rst``,
flow of commit 4217ad4), the engine first and then the top on the ECO engine's views. The stage is
``eco/scripts/eco.tcl`` (run by ``make eco``), on the updated kit that ``make kit-update`` writes. The layouts
below are those of commit 2c3688b (ECO scripts) with the replacement table of commit 3a92140, built at 16:36 on
2026-12-23.

How a banned instance is replaced
---------------------------------

``eco/kit_update/replacements.tsv`` gives each of the kit's 315 banned cells one replacement, generated from the
Liberty functions and proved equal to the cell by an exhaustive truth table (``make kit-update-replacements-test``).
An SLVT cell below x2 whose LVT twin has the same footprint and pins is swapped in place (28 rows). Every other
banned cell is rebuilt from at most two levels of allowed cells of its own flavour (287 rows), least area first,
with an output cell of at least the banned cell's drive. The new cells are placed at the banned instance's place
and legalized into the free sites near it with every unchanged cell locked.

.. list-table:: Banned instances of the start databases, most used types
   :header-rows: 1

   * - Cell
     - det_engine
     - trellis_det
     - Replacement
   * - AO32x1 (RVT)
     - 4,243
     - 242
     - AND3x1 + AO21x1
   * - OA332x1 (RVT)
     - 1,020
     - 246
     - OR2x2 + OR3x1 + OR3x1 + AND3x1
   * - AO22x1 (RVT)
     - 716
     - 0
     - AND2x2 + AO21x1
   * - AO332x1 (RVT)
     - 541
     - 0
     - AND2x2 + AND3x1 + AND3x1 + OR3x1
   * - INVx1 (SLVT)
     - 472
     - 16
     - INVx1 (LVT), in place
   * - AO221x1 (RVT)
     - 447
     - 0
     - AND2x2 + AND2x2 + OR3x1
   * - AO32x1 (LVT)
     - 328
     - 22
     - AND3x1 + AO21x1 (LVT)
   * - OA211x2 (RVT)
     - 227
     - 68
     - OR2x2 + AND3x2
   * - AO33x2 (RVT)
     - 187
     - 0
     - AND3x1 + AND3x1 + OR2x2
   * - FAx1 (SLVT)
     - 118
     - 0
     - FAx1 (LVT), in place
   * - All types
     - 9,753
     - 781
     -

The room came from the free sites. 36% of the engine's sites were free once the fill was removed, and 83% of its
banned instances had 30 to 50% of the sites within 5 um free. The replacements added 843 um\ :sup:`2` of cell area
to the engine and about 83 um\ :sup:`2` to the top, and the largest displacement of a new cell was under 8 um.

Changes beyond the replacements
-------------------------------

``eco/count_changes.py`` compares each ECO layout with its start (``make eco-count``). Fill, decap and tap cells are
not counted, because they are inserted again after every placement change. Outline, pins and every macro's place
and orientation are unchanged at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Start instances
     - Replaced
     - Added
     - Removed
     - Resized
     - Moved
     - Changed, share
   * - det_engine
     - 39,172
     - 9,753 (657 swapped, 9,096 rebuilt into 23,179 cells)
     - 18
     - 0
     - 167
     - 59
     - 203, 0.52% (limit 4%)
   * - trellis_det
     - 22,816
     - 781 (60 swapped, 721 rebuilt into 2,052 cells)
     - 0
     - 0
     - 0
     - 0
     - 0, 0% (limit 4%)

The engine's 18 added cells are setup buffers and its resized cells are upsized drivers on the LLR paths; some
resized cells were also moved by their legalization. The top needed no repair at all.

What failed on the way
----------------------

The engine lost 282 ps of setup slack when the banned cells were first rebuilt, from +102.9 ps on the updated wires
to -178.7 ps. The failing class was not the add-compare-select loop but the LLR unit: from ``u_llr.partial`` to
``u_llr.llr`` about twelve chained AO332, OA332 and AO32 gates, each rebuilt as two cell levels, feed a nine-stage
carry chain whose SLVT full adders became LVT. The attempts, each judged on global routes and then on the routed
result:

- One repair pass on global-route timing closed the engine at +20.9 ps with 1,282 changes, but at the top the
  global routes read about 90 ps pessimistic, and design repair added about 375 buffers over the engines that no
  limit asked for. The top came to 1,926 changes, and the stage refused it.
- A faster structure for late gates (NAND of NANDs and NOR of NORs at x1) was slower (-280 ps against -196 ps) and
  was dropped.
- Touched nets on global routes, untouched nets on their extracted wires, and design repair only where a limit is
  broken. This fixed the top, but one setup pass at the engine stopped at -23.9 ps and the routed result (-15.8 ps)
  was refused.
- The last version sizes the replacement cells first (which is part of the replacement and counts nothing: -178.7
  to -76.5 ps), runs up to three setup rounds while they gain (+0.3 ps, 195 changes), routes, and repairs once
  more on the extracted wires (-5.4 to +6.6 ps, 197 changes). The flow's slew stage then fixes the few drivers that
  detailed routing took over the slew limit.

Before and after
----------------

The original figures come from the third whole runs and ``make own-checks`` on them; the updated ones from the
ECO levels' first whole runs (both SIGNOFF PASS, recorded with ``--record``) and
``make eco-own-checks`` on 2026-12-23. Flat figures time all eight engine copies inside the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Original kit
     - Updated kit, ECO
   * - Engine setup at SS / hold at FF
     - +120.6 ps / +16.9 ps
     - +18.3 ps / +17.3 ps
   * - Top setup at SS, functional and shift / hold at FF
     - +104.4 ps, +532.3 ps / +7.9 ps
     - +27.0 ps, +437.3 ps / +7.9 ps
   * - Flat setup at SS / hold at FF
     - +114.9 ps / +7.9 ps
     - +18.3 ps / +7.9 ps
   * - Flat insertion and skew of ``clk`` at SS
     - 506.0 ps, 91.5 ps
     - 518.4 ps, 91.0 ps
   * - Static drop, engine / top / summed (VDD)
     - 0.16% / 1.84% / 2.00%
     - 0.18% / 1.90% / 2.07%
   * - SLVT share, all cells
     - 3.1%
     - 1.2%
   * - DRC markers judged, both levels
     - 0
     - 0
   * - Cell area, engine / top
     - 5,512 / 3,112 um\ :sup:`2`
     - 6,354 / 3,195 um\ :sup:`2`
   * - Power at TT, engine / top with eight engines
     - 47.3 / 382.1 mW
     - 48.8 / 394.4 mW
   * - Extracted wire capacitance of the top
     - 75.5 pF
     - 84.4 pF

The 60 ps of setup slack kept for the update were spent and more: the engine lost 102 ps, most of it on the LLR
paths above, and the top 77 ps on ``ext_ready`` into the extrinsic link's output registers, where the port's two
hold buffers, a rebuilt AO22 and the heavier wires meet. Both still meet the limit. The sign-off command's
``frozen`` check, with ports, pins, pin order, outline and clock tree kept, passed at both levels; its figures at
the top were 2,052 cells added, 721 removed, 60 resized and 3 moved, which are the replacements alone.

Release 1.1
-----------

Release 1.1 runs the same ECO stage on the new original layouts of the hold recovery (``runs/hold_recovery.rst``),
with two changes that a report asked for: the flow's timing repair on the extracted routed wires runs after the
ECO's own routing (to 20 ps of setup and 8 ps of hold), and the port splits run between that repair and the slew
stage (``eco/README.rst``, step 9). The figures below come from the clean ``make signoff`` run of release 1.1
(commit fae29d2, run record *Release 1.1*): its ``make eco-count`` and the ECO's stage logs.

.. list-table:: Changes of release 1.1 beyond the replacements
   :header-rows: 1

   * - Level
     - Start instances
     - Replaced
     - Added
     - Removed
     - Resized
     - Moved
     - Changed, share
   * - det_engine
     - 36,761
     - 9,970 (804 swapped, 9,166 rebuilt into 23,379 cells)
     - 396
     - 0
     - 391
     - 247
     - 958, 2.61% (limit 4%)
   * - trellis_det
     - 17,592
     - 793 (76 swapped, 717 rebuilt into 2,041 cells)
     - 185
     - 0
     - 96
     - 1
     - 281, 1.60% (limit 4%)

In the engine the replacements took setup from +111.5 ps (start, updated wires) to -217.1 ps, sizing the
replacements brought it to -85.4 ps, and three setup rounds to +10.2 ps (936 changes); after the ECO's routing it
stood at +22.9 ps. Release 1.0's engine had needed 195 changes from -76.5 ps after sizing; why the new start needs
more was not analysed beyond these figures. In the top the replacements cost 34 ps (+137.6 to +103.7 ps) and needed
no repair on global routes; the repair on the extracted wires then found one slew violation and added 185 buffers
and resized 95 cells for it, which is most of the top's count. That repair was not narrowed to the violating net.

.. list-table:: Stages on the ECO's routed database, release 1.1
   :header-rows: 1

   * - Stage
     - det_engine
     - trellis_det
   * - timing repair on the routed wires
     - no change (setup +22.9 ps, hold +9.9 ps, 1,001 hold buffers)
     - no change (setup +106.4 ps, hold +12.9 ps, 763 hold buffers)
   * - port splits
     - 21 wires split, 290 to 410 ps before, 87 to 159 ps after (``bnd_bwd_out[19]`` 410.2 to 152.1 ps)
     - none over 270 ps
   * - slew stage
     - 1 driver over 290 ps resized (291.9 to 208.6 ps)
     - 2 drivers over 270 ps resized (305.0 and 307.0 ps to 168.8 and 207.8 ps)
   * - weak drivers
     - none
     - none

The updated figures of release 1.1 against those of release 1.0.1, with each level's verdict, are in the run record
*Release 1.1*.

Release 1.2
-----------

Release 1.2 runs the same ECO stage on its own original layouts (``runs/layout_rules.rst``), with two changes: the
repair on the extracted wires no longer calls the design repair for a slew violation, which it leaves to the slew
ECO that follows, and at the top it aims for 125 ps of setup by sizing cells only (``eco/eco.mk``). The engine's
port buffers now stand at their pins, so the port splits split no wire at either level. The figures below come from
the clean ``make signoff`` run of release 1.2 (commit 86bf1e4, run record *Release 1.2*): its ``make eco-count``
and the ECO's stage logs.

.. list-table:: Changes of release 1.2 beyond the replacements
   :header-rows: 1

   * - Level
     - Start instances
     - Replaced
     - Added
     - Removed
     - Resized
     - Moved
     - Changed, share
   * - det_engine
     - 37,229
     - 10,118 (985 swapped, 9,133 rebuilt into 23,302 cells)
     - 336
     - 0
     - 481
     - 242
     - 957, 2.57% (limit 4%; release 1.1: 958, 2.61%)
   * - trellis_det
     - 14,271
     - 787 (72 swapped, 715 rebuilt into 2,037 cells)
     - 10
     - 0
     - 4
     - 0
     - 14, 0.10% (limit 4%; release 1.1: 281, 1.60%)

In the engine the replacements take setup from +118.9 ps (start, on the updated kit's extracted wires) to -182.4 ps,
sizing the replacements brings it to -87.3 ps, and two setup rounds to +10.6 ps (943 changes, by buffering and
sizing the LLR paths); that is what the kit update needs (``runs/layout_rules.rst``, section *Kit update ECO
changes*). After the ECO's routing it stands at +16.6 ps, and the routed repair takes it to +21.2 ps by the flow's
extraction. Release 1.0's engine had stopped its setup rounds at +0.3 ps with 195 changes (section *What failed on
the way*), short of the ECO's 10 ps setup margin, and gained the rest on the extracted wires; here the rounds reach
the margin. How much of the difference that explains, and how the violating endpoints of the two starts compare,
was not measured.
In the top the kit's rebuilds of AO and OA gates with four inputs lengthen the register file's counter
compares: the replacements take setup from +150.3 ps to +91.4 ps, the ECO's own stages leave +94.0 ps after
routing, and the routed repair's sizing brings it to +126.4 ps with 4 registers resized and 10 hold buffers added.

.. list-table:: Stages on the ECO's routed database, release 1.2
   :header-rows: 1

   * - Stage
     - det_engine
     - trellis_det
   * - timing repair on the routed wires
     - setup +16.6 to +21.2 ps, hold +9.2 ps, 946 hold buffers (none added)
     - setup +94.0 to +126.4 ps by sizing alone, hold +5.7 to +13.1 ps, 422 to 432 hold buffers
   * - port splits
     - no output port over 290 ps, no wire split
     - no output port over 270 ps, no wire split
   * - slew stage
     - 1 driver over 290 ps (``input724``, an HB2xp67 at 309.2 ps) with no larger cell of its kind
     - no driver over 270 ps
   * - weak drivers
     - ``input724`` swapped from HB2xp67 to BUFx2, 309.2 to 109.3 ps
     - none over 270 ps

The updated figures of release 1.2 against those of release 1.1, with each level's verdict, are in the run record
*Release 1.2*.

Release 1.3
-----------

Release 1.3 runs the same ECO stage on its own original layouts, which now hold spare cells (run record *Spare
cells and the metal-only ECO*). Three things changed in the stages after the ECO's routing. The timing repair on the
routed wires times each SRAM's clock wire 25% slower at the late edge, as the sign-off command's extraction reads
it. The slew stage leaves a hold buffer under the 320 ps limit at its size, and the weak-driver stage leaves every
delay cell under that limit. In a first build the slew stage had upsized a hold buffer at an SRAM input for
304 ps, and the weak-driver stage had swapped an engine port's input buffer (``HB2xp67`` at 293.5 ps) for a
``BUFx2``. The updated engine then missed hold at FF by 6.3 ps and, once the SRAM clock wires were mended, kept
only +2.3 ps at that port. The figures below come from the ECO's stage logs and ``make eco-count`` on the layouts
that the release run rebuilt.

.. list-table:: Changes of release 1.3 beyond the replacements
   :header-rows: 1

   * - Level
     - Start instances
     - Replaced
     - Added
     - Removed
     - Resized
     - Moved
     - Changed, share
   * - det_engine
     - 37,714
     - 9,610 (464 swapped, 9,146 rebuilt into 23,324 cells)
     - 375
     - 0
     - 340
     - 225
     - 855, 2.27% (limit 4%, release 1.3 target 3%; release 1.2: 957, 2.57%)
   * - trellis_det
     - 14,899
     - 804 (90 swapped, 714 rebuilt into 2,036 cells)
     - 0
     - 0
     - 6
     - 2
     - 7, 0.05% (limit 4%, release 1.3 target 1%; release 1.2: 14, 0.10%)

No spare was swapped or moved: the spares are RVT at x1 or x2 with at most three inputs, so none is banned, and the
ECO locks only placed cells around its legalization, which leaves the FIRM groups as they are. ``make
eco-own-checks`` compares every spare and tie cell of each updated level with the original.

In the engine the replacements take setup from +127.8 ps (start, on the updated kit's extracted wires) to
-186.1 ps, sizing the replacements brings it to -94.0 ps, and the setup rounds to +0.8 ps. After the ECO's routing
it stands at +8.1 ps, and the routed repair takes it to +16.6 ps by the flow's extraction, with 970 hold buffers.
In the top the replacements cost nothing at the start's +128.7 ps by the flow's extraction, and the routed repair's
sizing takes the top from +97.2 ps after the ECO's routing to +129.5 ps with 268 hold buffers.

.. list-table:: Stages on the ECO's routed database, release 1.3
   :header-rows: 1

   * - Stage
     - det_engine
     - trellis_det
   * - timing repair on the routed wires
     - setup +8.1 to +16.6 ps, hold +7.8 to +10.4 ps, 969 to 970 hold buffers
     - setup +97.2 to +129.5 ps by sizing alone, hold +13.4 ps, 268 hold buffers
   * - port splits
     - no output port over 290 ps, no wire split
     - no output port over 270 ps, no wire split
   * - slew stage
     - 1 driver over 290 ps (``input721``, an HB2xp67 at 293.5 ps) with no larger cell of its kind
     - no driver over 270 ps
   * - weak drivers
     - ``input721`` left, under the 320 ps limit
     - none over 270 ps

Not run or open
---------------

- The sign-off command counts the replacements with the other changes and does not read the kit's dont_use
  marks, so the banned count and the 4% bar rest on ``eco/count_changes.py`` alone, which ``make signoff`` runs.
- The ECO's own slew stage upsized a few drivers after detailed routing; they appear in the count from the
  databases, not in the stage's own change file.
- Hand-off views of the updated delivery were written with the updated kit (``make handoff-updated``); they were
  checked to be present and not empty, not compared with anything.
