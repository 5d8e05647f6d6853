Port buffers, gated clock branches and the don't-use list
=========================================================

Release 1.1 (commit fae29d2) left four layout defects open: engine output ports that miss their slew at the
constraints' 10 fF load, gated clock branches of the top that the tree builder balances only by chance, about 4,200
cells of the layout's don't-use list in every engine, and 410 top hold buffers on engine inputs that the routed wires
do not need. This record gives the cause and the fix of each, measured on commit abcd7e0 and its own checks
(9f06bd1). The release 1.1 figures beside them come from release 1.1's clean run (``runs/release_1_1.rst``), or,
where that run did not report them, from a rebuild of fae29d2 in a working tree, which gave the same layouts (the
same hold buffer counts and the same 958 and 281 ECO changes). The RTL and ``tb/`` are unchanged.

Don't-use cells
---------------

The own check ``make check-dont-use`` counts the instances of each routed level whose cell the layout's don't-use
list names. On release 1.1's engine it fails with 4,199 of 36,761 instances (INVxp33_ASAP7_75t_R 3,217, NOR2xp67 523,
INVxp67 306, NAND2xp67 146, and a few in LVT), and on the updated engine with 4,187. ``make dont-use-stages`` counts
them in each stage's database:

.. list-table:: Cells of the don't-use list by stage, engine
   :header-rows: 1

   * - Stage
     - Release 1.1
     - abcd7e0
   * - synthesis
     - 0
     - 0
   * - floorplan
     - 6,140
     - 0
   * - global placement
     - 4,313
     - 0
   * - placement
     - 4,313
     - 0
   * - clock tree
     - 4,258
     - 0
   * - global route
     - 4,199
     - 0
   * - routing and final
     - 4,199
     - 0

The top holds none at any stage. The floorplan step repairs setup (``unbuffer``, ``sizeup``, ``swap`` and
``vt_swap``) on the synthesized netlist, and it is the only repairing step of the flow that does not set the list
first. It now reads the list before its repair (``flow/scripts/floorplan_dont_use.tcl``). The count also showed the
RTL's clock gates (``ICGx1``, one in each engine and 30 in the top) on the list; no repair adds a clock gate, so the gates are taken off the layout's
list, and synthesis still may not infer one.

Engine ports
------------

The own check ``make check-port-slew`` times every engine output port at SS on the extracted wires with the
constraints' 10 fF port load, and holds its slew to the engine's 290 ps slew target. On release 1.1's original
engine it fails on seven ports::

   FAIL bnd_bwd_out[19]: 383.8 ps    FAIL bnd_bwd_out[4]: 332.9 ps    FAIL bnd_bwd_out[16]: 307.8 ps
   FAIL bnd_bwd_out[38]: 293.8 ps    FAIL bnd_bwd_out[1]: 293.4 ps    FAIL bnd_bwd_out[33]: 291.5 ps
   FAIL bnd_bwd_out[6]: 291.0 ps

Global placement takes place after the port buffers are inserted and pulls each buffer towards its logic, up to
106 um from its pin on the block's edge in release 1.1's placement. Each port's buffer, the one that drives an output port and the first one
behind an input port, is now moved to its pin after global placement and before the design repair
(``flow/scripts/port_buffers.tcl``, 727 buffers), so the long wire runs inside the block, where the repair buffers
it. Six input ports have no buffer as their only load (``scan_en``, ``smp_valid`` and four ``smp_data`` bits), and
their loads stay as placed. On the new engine every output port is at most 87.6 ps with the sign-off run's parasitics. In the kit
update's ECO no engine or top port is over its target any more, so the port split stage splits no wire at either
level.

The sign-off command's electrical check did not show these ports. On release 1.1's engine (``signoff run
signoff/det_engine.toml --only electrical`` on the rebuilt layout) it passed 13 of 13 items, with the worst slew
at SS 250.3 ps at the pin ``wire6034/Y``. It times the pins of cells, and not an output port's far end at the
constraints' load. A ``tool:`` row in ``signoff/pending`` cannot stand for this: the command requires each row to
name one of its checks, and a row under a check that passes must be removed, so the row would break every release
run. The own check stands in, at both deliveries.

Gated clock branches
--------------------

``make clock-branches`` reports the mean clock arrival and spread at SS of the registers behind each of the top's
30 clock gates, beside the engines' registers (each engine pin's arrival plus the engine's mean insertion from its
slow view). In release 1.1 the gated branches' means lay between 359.0 and 399.6 ps around the engines' 385.7 ps.

The clock tree script now gives each gate whose registers lead the engines' registers by more than half a delay
step a ``BUFx2_ASAP7_75t_R`` ahead of its clock pin, one per round, measured on globally routed wires. On the new
engine views this added 6 cells, and the routed top's branches lie between 339.3 and 384.9 ps around the engines'
367.2 ps by the flow's extraction. With the sign-off runs' parasitics the flat skew is 59.3 ps (release 1.1: 59.6
ps), and 58.6 ps by the flow's extraction.

The balance does not hold when the input changes. The same scripts on release 1.1's engine views added 18 cells and
gave a flat skew of 80.9 ps by the flow's extraction, 22.3 ps away from the build on the new views, against the
10 ps asked. Two causes were
read in the logs and the reports:

- One ``BUFx2_ASAP7_75t_R`` with its wire delays a branch by about 35 ps, not the 15 ps that the script assumes, so
  a gate that led by 10 ps came out 28 ps behind.
- The global routes at the clock tree stage are not the routed result. Relative to the engines, they put the gated
  branches 25 to 35 ps later than the extracted routes do, and single branches up to 40 ps further off, so the
  branch that the script saw as late (metric exchange boundary 4, backward, 21 ps behind the engines) came out as
  the block's earliest register (378.0 ps, 20 ps ahead).

That was the first attempt at the balance.

The second attempt measures where the result is made: after detailed routing, on the extracted routed wires at SS,
in a stage of its own ahead of the timing repair on the routed wires (``flow/scripts/top_clock_trim.tcl``, commits
8e2d478 and 933edc2). Each branch whose registers lead their goal by more than 15 ps gets a ``BUFx2_ASAP7_75t_R``
for each 35 ps of lead ahead of its head, and only those cells are legalized and their nets routed again, in up to
two rounds. The threshold flavour of the H-tree's halves and leaves is then chosen to bring the engine pins
together, and that of each branch's delay cells, its head and the tree buffers that the head drives to bring its
mean to its goal; a flavour keeps the cell's outline and pins, so no wire moves, and each choice is timed on the
extracted wires before it is kept.

At first (8e2d478) each branch's goal was the engines' registers' mean. That gave flat skews of 40.3 and 42.2 ps on
the two engine views by the flow's extraction, but the top's setup at sign-off fell to +125.5 ps (the whole run of
the release candidate ddd49e3), against release 1.1's +138.2 ps less 5 ps: its worst paths are the scan inputs into
the engines, whose budgets count from the top's mean clock arrival, and they cross about 100 um of the die margin,
which has no rows, before their first buffer. The goal is now 10 ps before the engines' mean, but no earlier than
keeps the branch's earliest register 2 ps after the engines' earliest (commit 933edc2), and the top's repair on the
routed wires aims for 150 ps of setup instead of 135. A sign-off slack run on that layout gave +134.7 ps. Without the
2 ps guard the top on release 1.1's views, whose ungated registers spread over 27 ps, came to a flat skew of 54.3 ps,
14 ps away from the new views' build.

.. list-table:: Top clock balance by the flow's extraction, SS (builds of commit 933edc2 on both engine views)
   :header-rows: 1

   * - Engine views
     - Engine pins apart, routed
     - Worst branch off its goal, routed
     - Engine pins apart, trimmed
     - Worst branch off its goal, trimmed
     - Flat skew
     - Flat insertion
     - Top hold buffers
   * - new (main)
     - 7.0 ps
     - 27.9 ps ahead
     - 1.8 ps
     - 7.9 ps behind
     - 40.3 ps
     - 426.0 ps
     - 422
   * - release 1.1's
     - 20.9 ps
     - 37 ps ahead
     - 4.1 ps
     - 6.4 ps ahead
     - 47.7 ps
     - 458.9 ps
     - 581

The two flat skews lie 7.4 ps apart, against the 10 ps asked (the first attempt: 58.6 and 80.9 ps, 22.3 ps apart).
Both stand near the engines' own spread: the engine's registers lie between 138.6 and 181.6 ps behind its pin in
the new engine's slow view (43 ps), 164.6 to 205.5 ps in release 1.1's. The H-tree's east half had come out of
detailed routing 17 ps behind the west half on release 1.1's views (7.6 ps at the half's input, the rest on its
wires to the leaves), with no cell to blame; the halves' and leaves' flavours take that up. The build on release
1.1's views needs 581 top hold buffers, against 422 on the new views: the top's hold depends on the engines' input
timing, and that build is no delivery. The release run's own figures are in the run record *Release 1.2*.

Top hold buffers
----------------

The top's repair before routing now times the globally routed wires instead of the placement estimate, which had
priced the H-tree to the engines about 90 ps slower than its routes. The routed repair on the extracted wires then
adds what routing still needs.

.. list-table:: Hold buffers by what they drive, routed top
   :header-rows: 1

   * - Class
     - Release 1.1
     - abcd7e0
   * - engine inputs
     - 410 or more
     - 177
   * - scan inputs
     -
     - 100
   * - D inputs
     -
     - 52
   * - other hold buffers
     -
     - 77
   * - other
     -
     - 13
   * - total
     - 763
     - 419

The engine's count fell from 993 to 933 with the same repair scripts, since its input port buffers now stand at
the pins. On release 1.1's engine views the new top scripts need 592 hold buffers: the count depends on the
engine's input timing as well.

Kit update ECO changes
----------------------

The updated engine's changes beyond the replacements, by cause (release 1.1 rebuilt, and abcd7e0):

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.1
     - abcd7e0
   * - setup repair after the replacements (resized, moved, added)
     - 936 (390, 171, 375)
     - 943 (478, 129, 336)
   * - port splits
     - 21 added
     - 0
   * - slew ECO
     - 1 resized
     - 2 resized
   * - counted in all
     - 958 (2.61%)
     - 957 (2.57%)

The count compares the final layout with the start, so a cell moved by two steps counts once, and legalizing the
port splits moved some neighbours. The setup repair is what the kit update needs: replacing the banned cells takes
the engine's setup slack from +111.5 ps to -217.1 ps on the flow's extraction (abcd7e0: -182.4 ps), and sizing the
replacements alone brings it back only to -85.4 ps (-87.3 ps). The rest is bought by buffering and sizing the LLR
paths, so those changes stay. Release 1.0 needed 195 changes from a different start layout. That difference was
not analysed.

In the updated top, the repair on the extracted wires no longer calls the design repair for a slew violation: it
leaves such a driver to the slew ECO that follows, which resizes that driver alone. The design repair had also
buffered 185 nets over the engines for sharper edges that no limit asks for. At abcd7e0 the updated top changed 9
instances beyond the replacements (0.06%), all hold buffers of the routed repair; release 1.1 changed 281 (1.60%).

Those sharper edges had also carried the updated top's setup: without them it came out at +94.0 ps by the flow's
extraction, against release 1.1's +114.7 ps at sign-off, less the 5 ps allowed. Its worst paths are the register
file's 32-bit counter compares (``u_reg_file.sectors`` and ``passes``), which end in AO and OA gates of four inputs
that the kit update rebuilds from two cells. The routed repair of the updated top now aims for 125 ps of setup, by
sizing cells only (commit 2b4ca92): that gave +125.4 ps by the flow's extraction with 4 registers resized and 8 hold
buffers, 12 changes beyond the replacements (0.08%). With buffering allowed as well it reached +136.2 ps with 212 new
buffers, 2.28% of the top's cells, over release 1.1's share. On the layouts of commit 933edc2 the same ECO gives
+126.4 ps by the flow's extraction, with 14 changes beyond the replacements (10 hold buffers, 4 resized registers;
0.10%); the release run's sign-off figures are in the run record *Release 1.2*.

Pictures
--------

``runs/det_engine_routed_88d16e8.png`` and ``runs/trellis_det_routed_88d16e8.png`` show the routed engine and top
of these layouts (``make pictures``), supply nets left out. The engine's port buffers now stand in a row along its
south edge.
``runs/trellis_det_routed_933edc2.png`` shows the routed top of release 1.2 (commit 933edc2), whose engine is the
same as at 88d16e8.
