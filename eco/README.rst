Kit-update ECO
==============

The kit-update ECO takes each routed, signed-off level to a layout on the updated kit. Every banned instance is
replaced, the new cells are legalized next to the old place, timing is repaired within the change budget, and
only the nets that changed are routed again. The engine goes first. The top follows on the ECO engine's own views
and stream.

The ECO runs as a stage of the flow, through its ``run`` target, with ``PLATFORM_DIR`` and ``KIT_DIR`` set to
the updated copy of the kit (``build/kit_update/asap7``). The libraries of each corner, the layer RC, the
extraction rules and the cells kept out of repair are therefore those of the update. After the ECO's own routing,
the flow's timing repair on the routed wires (``ROUTED_REPAIR_TCL``) and its slew stage run as after the first
route, with the ECO's margins, and between them the ECO's port splits (``flow/scripts/port_splits.tcl``). The
flow's own finish and stream steps then make ``6_final.*`` from the ECO's ``5_route.odb``.

Running it
----------

The targets are in ``eco/eco.mk``, which the project's Makefile includes:

.. code-block:: sh

   make kit-update
   make eco-engine
   make eco-top
   make eco

``eco`` runs both levels, and ``eco-report`` writes the flow's routed reports of both (``reports/final`` in
each level's folder, with setup at the slow corner and hold at the fast one). Each target needs the replacement table ``eco/kit_update/replacements.tsv`` and the
updated kit. You can set these variables on the command line:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO_BUILD``
     - ``build/eco``
     - build folder, laid out as the flow's (``det_engine/results/asap7/det_engine/base`` and so on)
   * - ``ECO_START_ENGINE``
     - ``$(ENGINE_RESULTS)/6_final.odb``
     - routed engine to start from, with its ``.sdc`` beside it
   * - ``ECO_START_TOP``
     - ``$(TOP_RESULTS)/6_final.odb``
     - routed top to start from, with its ``.sdc`` beside it
   * - ``ECO_START_CHAINS``
     - ``$(ENGINE_WORK)/chains.json``
     - the engine's scan chains, copied for the top
   * - ``ECO_THREADS``
     - ``$(FLOW_THREADS)``
     - threads of every step
   * - ``ECO_TABLE``
     - ``eco/kit_update/replacements.tsv``
     - replacement table
   * - ``ECO_CHANGE_PERCENT``
     - 4
     - changes allowed beyond the replacements, in percent of the start's instances
   * - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
     - 10, 5 (ps)
     - slack that repair aims for before routing
   * - ``ECO_ROUTED_SETUP_MARGIN``, ``ECO_ROUTED_HOLD_MARGIN``
     - 20, 8 (ps)
     - slack that the flow's timing repair on the routed wires aims for, after the ECO's own routing
   * - ``ECO_SLEW_MARGIN``
     - 0
     - slew margin of design repair, in percent
   * - ``ECO_PARTIAL_TABLE``
     - 0
     - 1 lets a table that lacks rows through, for trials only

For example, to run the engine from a copy of its routed database in a folder of your own:

.. code-block:: sh

   make eco-engine ECO_BUILD=/tmp/eco ECO_START_ENGINE=/data/det_engine/6_final.odb \
     ECO_START_CHAINS=/data/det_engine/chains.json ECO_THREADS=5

The ECO writes these files in each level's results folder:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``5_eco_start.odb``, ``.sdc``
     - copy of the start, the reference of the change count
   * - ``5_eco_1_replaced.odb``, ``5_eco_2_repaired.odb``, ``5_eco_3_routed.odb``
     - the database after the replacement, the repair and the routing
   * - ``5_eco_changes.tsv``
     - every instance that differs from the start, with its class and masters
   * - ``5_eco_start.spef``, ``5_eco.spef``
     - the start and the routed ECO, extracted with the updated rules
   * - ``5_route.odb``, ``5_route.sdc``
     - the ECO's result, written only if every check below passes
   * - ``6_final.*``
     - the flow's finish and stream

The engine's views go to ``$(ECO_BUILD)/det_engine/abstract``. The top's configuration reads them from there,
because the ECO runs the flow with ``FLOW_BUILD=$(ECO_BUILD)``. The count of banned instances in each final
netlist goes to ``banned.txt`` in the level's folder. Its target fails if any instance is left.

The stage log (``logs/asap7/<level>/base/5_eco.log``) prints the paths of the wire RC and of the extraction rules
that were read. The make rule fails unless both are the updated kit's.

What the ECO does
-----------------

1. It reads the start database and its constraints, and keeps the master and place of every instance and the pins
   of every net as the reference. It extracts the start with the updated rules and times it.
2. It removes the fillers and prints the free sites within 5 um of each banned instance as a histogram. A
   ``swap`` row changes the master in place. A ``rebuild`` row removes the banned instance and creates its cells
   at the same place, named ``<instance>_kit<index>``, with internal nets ``<instance>_kitn<k>``.
3. The new cells are legalized while every other instance is locked, so that only they move. The displacement
   of the moved cells is printed as a histogram, with the largest.
4. Global routing updates the touched nets. These are timed on their global routes, and every other net keeps
   the wires extracted in step 1. Global routes alone read up to 90 ps pessimistic at the top, which would
   spend the budget on paths that meet timing once routed.
5. Repair first sizes only the replacement cells, with every other instance dont_touch and locked, which costs
   nothing from the budget. Design repair then runs if a slew, capacitance or fanout limit is broken, setup repair
   runs in up to three rounds while they gain, and hold repair gets what is left of the budget as its buffer cap.
   The clock network stays dont_touch throughout, because the top's tree is balanced against the engine's
   insertion. The change count is printed after each step.
6. What the repair changed is legalized with the unchanged cells locked. Every net whose pins, masters or places
   differ from the reference loses its wires, and global and detailed routing route those nets again. Antennas
   are checked and repaired, fill is placed and the placement is checked.
7. The routed ECO is extracted with the updated rules and timed. If a limit is broken or a slack is negative,
   one more round of repair runs on the extracted wires (to zero margin), followed by legalization, routing and
   extraction as above.
8. The stage fails, and leaves ``5_eco_3_routed.odb`` for a look, if the changes exceed the budget, a banned
   instance is left, or setup or hold slack is negative. Otherwise it writes ``5_route.odb`` and ``5_route.sdc``.
9. Stages on the routed ``5_route.odb`` follow: the flow's timing repair on the extracted routed wires, as after
   the first route, with the ECO's margins; the port splits, which put a buffer halfway along each wire from a
   port buffer to an output port whose slew, with the constraints' 10 fF port load, exceeds
   ``ECO_SLEW_TARGET_PS`` (the original layouts do not run this stage); the flow's slew stage, which upsizes a
   driver whose slew on the extracted wire exceeds ``ECO_SLEW_TARGET_PS``; and the ECO's own weak-driver stage,
   which swaps a delay cell that a repair took as a plain buffer, and that still drives over the 320 ps limit, for
   a buffer. Both leave a hold buffer under the limit at its size, and the weak-driver stage every delay cell under
   the limit, since a faster cell takes away delay that hold needs. Each routes its nets again. The timing repair
   times each SRAM's clock wire 25% slower at the late edge, as sign-off's extraction reads it.
10. The flow's finish and stream steps write ``6_final.*``. For the engine, the abstract LEF and the Liberty
    views of the slow, typical and fast corners are then written, one corner a session, from the engine's views
    SDC.

Change count
------------

Changes are counted against the start database by instance name, master and place. Fill and tap cells are left
out, so the engine's budget is 4% of 38,476 instances, 1,539. A replacement (the swapped instance, or the removed
banned instance and its new cells) is not counted, whatever later steps do to it. Every other instance counts once
if it was resized, moved, added or removed. A change of threshold flavour counts as a resize, but it keeps the pin
shapes, so its nets are not routed again.

The cells that the stages after the ECO's routing add or change are listed in their logs (``5_3_repair.log``,
``5_3_ports.log``, ``5_4_eco.log``, ``5_5_weak.log``) and are not in ``5_eco_changes.tsv``. Add them when you
check the budget, or compare the final DEF with the start's, as ``make eco-count`` does.
