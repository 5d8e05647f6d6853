Kit update
==========

The late ASAP7 kit release is applied by script to a copy of the installed platform
(``$FLOW_HOME/platforms/asap7``) at build time. The copy goes to ``build/kit_update/asap7`` and is
used as the flow's ``PLATFORM_DIR`` for the ECO on each signed-off database. The installed kit is
never changed, and no kit file is committed.

The release makes two changes:

- Every SLVT cell below x2 drive, and every AOI, OAI, AO and OA gate with more than three inputs in
  any flavour, is banned.
- Wire capacitance per unit length rises by 10% on M1 to M7, in the layer RC of placement, clock
  tree and routing estimates and in extraction.

What changes in the copy
------------------------

Every other file of the platform is copied unchanged, links included, so the KLayout technology and
layer files and all relative paths work from the copy as they do from the kit.

.. list-table::
   :header-rows: 1

   * - File
     - Field
     - Change
   * - ``lib/NLDM/*.lib``, ``*.lib.gz``
     - each banned cell
     - ``dont_use : true;`` added as its first attribute, nothing else
   * - ``config.mk``
     - ``DONT_USE_CELLS``
     - every banned cell appended with ``override +=``
   * - ``setRC.tcl``
     - ``set_layer_rc -capacitance`` of M1 to M7, ``set_wire_rc -signal`` and ``-clock``
     - multiplied by 1.10
   * - ``rcx_patterns.rules``
     - coupling and fringe columns of the OVER, UNDER, DIAGUNDER and OVER/UNDER tables of Metal 1 to 7
     - multiplied by 1.10
   * - ``lef/asap7_tech_1x_201209.lef``
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of M1 to M7
     - multiplied by 1.10 (the kit has none, so the file stays as it is)

Resistances, vias, M8, M9 and the Pad layer are left as they are. The ``Metal N`` index of the
extraction rules is the N-th routing layer of the technology LEF, which is read from the LEF rather
than assumed. The RESOVER tables of the rules hold wire distances and resistance only (the
extractor uses them for resistance alone), so they are not scaled, although their third column is
nonzero in the last row of each table. Products are written as exact decimals (0.184542 becomes
0.2029962), so the check can compare them exactly.

The flow sets ``DONT_USE_CELLS`` on make's command line, which discards a plain assignment in the
platform's ``config.mk``. The banned cells are therefore appended with ``override +=``, which adds
them to whatever the command line gives.

Banned cells
~~~~~~~~~~~~

The list is derived from the Liberty files by rule, never typed in. A cell is banned under the
first rule if its name ends in ``_ASAP7_75t_SL`` and the drive read from its name is below 2. It is
banned under the second rule if its name starts with ``AO`` or ``OA`` (which includes ``AOI`` and
``OAI``) and its Liberty view has more than three pins with ``direction : input``. The pin count
comes from the Liberty file, and it must agree in every corner's file, or the script stops.

The drive is the last ``x`` of the name stem and what follows it:

.. list-table::
   :header-rows: 1

   * - Form
     - Example
     - Drive
   * - ``xN``
     - ``INVx1``, ``BUFx12f``
     - N (1, 12)
   * - ``xNpM``
     - ``NAND2x1p5``, ``ICGx2p67DC``
     - N.M (1.5, 2.67)
   * - ``xpM``
     - ``INVxp33``, ``NAND4xp25``, ``NOR5xp2``
     - 0.M (0.33, 0.25, 0.2)

Letters after the drive (``f`` of the fast buffers, ``DC`` of the clock gates) name a variant and
are not part of the drive. A SLVT cell whose name has no readable drive stops the script.

On the installed kit the rules give 315 cells:

.. list-table::
   :header-rows: 1

   * - Rule
     - LVT
     - RVT
     - SLVT
     - SRAM flavour
     - Total
   * - SLVT below x2
     - 0
     - 0
     - 106
     - 0
     - 106
   * - AO and OA with more than three inputs
     - 63
     - 63
     - 63
     - 63
     - 252
   * - both rules
     -
     -
     - 43
     -
     - 43
   * - banned cells
     - 63
     - 63
     - 126
     - 63
     - 315

Note that the three-input gates (AO21, AOI21, OA21, OAI21) stay allowed except in SLVT below x2.
The compound gates ``A2O1A1I``, ``A2O1A1O1I`` and ``O2A1O1I`` have four or five inputs but do not
start with AO or OA, so the second rule does not ban them. In SLVT they are banned by drive anyway.
Fill, decap and tap cells have no Liberty view and are not listed.

Why the cells are marked and not removed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banned cells stay in the LEF and the Liberty files of the copy and are marked ``dont_use``.
The ECO starts from a signed-off database that holds thousands of banned instances. Without their
LEF the database and its DEF can't be read, and without their timing the ECO can't time the paths
it is about to rebuild. The ``dont_use`` attribute keeps every later step from adding new
instances. Synthesis and the timer read it from the Liberty file, and ``DONT_USE_CELLS`` repeats
it for the flow's own steps. A banned instance left at the end of the
ECO is therefore a missed replacement, not a cell that a tool added, and the count below shows it.

Running it
----------

The make fragment ``kit_update.mk`` holds the targets. You can include it in the project's
Makefile or name it with ``-f``:

.. code-block:: sh

   make -f eco/kit_update/kit_update.mk kit-update
   make -f eco/kit_update/kit_update.mk kit-update-check
   make -f eco/kit_update/kit_update.mk kit-update-test
   make -f eco/kit_update/kit_update.mk kit-update-count NETLIST=build/flow/det_engine/synth/det_engine.v

``kit-update`` takes about 45 seconds with two threads and writes the following:

.. list-table::
   :header-rows: 1

   * - Path under ``build/kit_update``
     - Contents
   * - ``asap7/``
     - the updated platform, to be given as ``PLATFORM_DIR``
   * - ``banned_cells.txt``
     - one banned cell a line, with the rules that ban it
   * - ``banned_cells.tcl``
     - the same names as the Tcl list ``kit_update_banned_cells``, for the ECO scripts
   * - ``kit_update_report.txt``
     - the files and fields changed, with the capacitance and resistance sums before and after

To run the flow on the copy, give ``PLATFORM_DIR`` (and the project's ``KIT_DIR``) the copy's path
on make's command line. The project's wire estimate script sources ``setRC.tcl`` from
``PLATFORM_DIR`` and takes its clock figure from the M5 layer RC, so it follows the copy without a
change.

``kit-update-check`` compares the copy with the installed kit. It passes only if every file that
the update does not touch is identical, every cell that the rules ban is ``dont_use`` and otherwise
unchanged, every other cell is unchanged, the banned list, the Tcl list and ``DONT_USE_CELLS`` hold
exactly the cells that the rules give, every M1 to M7 capacitance value is exactly 1.10 times the
kit's, and every resistance, distance and M8, M9 and Pad value equals the kit's. The check reads
the Liberty files in its own way and derives the banned cells again, so it does not share a fault
with the script. It prints one line for each item and ends with ``N passed, N failed``. It exits
with 1 if any item fails or if it can't run.

``kit-update-test`` runs the check on the good copy and then on four faulty copies made by
``tests/cases/kit_update/make_bad_copy.py``: one with M4 left unscaled in the extraction rules, one
with a banned cell not marked, one with an M3 resistance scaled, and one with an allowed cell
marked. Each faulty copy must fail exactly its own item. The faulty copies are hard links to the
good one except for the file that is changed.

``kit-update-count`` counts the instances of banned cells in a gate-level netlist, through its
hierarchy, by cell and by rule. Use it on each level's start database for the ECO record and on
the ECO's final netlist, where the count must be zero.

Sign-off with the updated rules
-------------------------------

Sign-off extracts parasitics itself from the kit's rules and reads the kit's Liberty files. An ECO
configuration points it at the copy with a second entry for each locked corner, which supplies the
corner's ``rcx`` and ``lib``, and with ``[platform] lef``, whose list replaces the kit's LEFs:

.. code-block:: toml

   [[corner]]
   name = "SS"
   rcx = "build/kit_update/asap7/rcx_patterns.rules"
   lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*",
          "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*",
          "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*"]

   [platform]
   lef = ["build/kit_update/asap7/lef/asap7_tech_1x_201209.lef",
          "build/kit_update/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
          "build/kit_update/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
          "build/kit_update/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

The patterns take the same five cell libraries of each flavour as the flow and leave out the
multi-bit flip-flop views. The TT and FF entries follow the same pattern, and the macros keep their
own entries. At FF the RVT pattern must be written out by name, because the kit holds the SIMPLE
RVT FF library twice (``_211120`` is a link to ``_250407``).

Replacement table
-----------------

``replacements.tsv`` gives each banned cell the cells that replace one instance of it. It is written by
``replacements.py`` from the copy's Liberty files and committed; ``make kit-update-replacements`` writes it again
into the build folder and fails if it differs from the committed one. Each row is one of two kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Used for
     - What the ECO does
   * - ``swap``
     - an SLVT cell below x2 whose LVT twin has the same footprint, pins and function (28 cells)
     - changes the instance's master in place
   * - ``rebuild``
     - every other banned cell (287 cells)
     - removes the instance and places the listed cells in its stead, named ``<instance>_kit<index>``, with
       internal nets ``<instance>_kitn<k>``

A rebuild uses cells of the banned cell's own flavour (LVT for an SLVT cell below x2), at most two logic levels,
an output cell of at least the banned cell's drive, and no cell that the layout keeps out of repairs. Of the
structures that meet this, the one with the least area is taken. ``check_replacements.py`` proves every row equal to
its banned cell by an exhaustive truth table over the cell's inputs, and the stored bit for flip-flops and latches,
and checks that every banned cell in the given netlists has a row. ``make kit-update-replacements-test`` runs it on
the committed table and on faulty tables in ``tests/cases/kit_update_replacements``, which must fail.

Limitations
-----------

The update has been applied to the installed kit and checked, and it has been tried on the first routed
databases of both levels (the run record on the kit update trial). The ECO configurations
``signoff/det_engine_eco.toml`` and ``signoff/trellis_det_eco.toml`` use the entries above, and their whole runs
passed (the run record of the kit update ECO).
