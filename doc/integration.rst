Trellis detector integration notes
==================================

The trellis detector ``trellis_det`` is a hardened block of 657.328 x 328.880 um on ASAP7. It holds eight copies of
the engine partition ``det_engine`` (154.332 x 154.440 um each) in two rows around a horizontal spine, and runs on
``clk`` at 850 MHz (1.176 ns) with a register port on ``reg_clk`` at 5.0 ns. The FIR front end feeds it samples from
the west, and the LDPC decoder exchanges a priori and extrinsic values with it at the east. This guide gives you
what you need to place the block in the chip, connect it and time it against its neighbours. The ports and
registers are described in the *Trellis detector interface*, and the design in the *Trellis detector
specification*.

Deliveries
----------

The block is delivered twice, once for each kit, and both deliveries of release 1.4 (commit 3216680) are signed off,
on the strength of one ``make signoff`` run with ``--release`` from a clean checkout of that commit (the run record
*Release 1.4*). Every figure in these notes comes from that run. Release 1.4 keeps the ports, pins and outlines of
release 1.3, repairs the top's outputs and register file in a reset (section *Resets*), and lays the top out again;
the engine's layouts are release 1.3's. Release 1.3 keeps the RTL, ports, pins and outlines of release 1.2 and adds
spare cells to both levels (section *Spare cells*). Release 1.2 keeps the RTL, ports, pins and outlines
of release 1.1 (commit fae29d2) and changes its layouts: each engine port's buffer stands at its pin, no cell of the
layout's don't-use list remains, and the top's clock branches are balanced on the routed wires. Its clock tree, timing
views and figures therefore differ from release 1.1's. The original delivery is built on the installed ASAP7 kit. The
updated delivery is the ECO of the same layouts on the late kit release, which bans SLVT cells below x2 drive and AO
and OA gates with more than three inputs, and raises M1 to M7 wire capacitance by 10%. The updated views are written
with the updated kit's libraries and extraction rules, so you must use them only with that kit, and the original views
only with the installed kit.

``make handoff`` gathers both deliveries, and ``make handoff-original`` or ``make handoff-updated`` gathers one.
Each level of a delivery goes into its own folder.

.. list-table:: Delivery folders
   :header-rows: 1

   * - Delivery
     - Kit
     - Folder
     - Built from
   * - original
     - installed ASAP7
     - ``build/handoff/original/<level>``
     - the routed levels under ``build/flow`` and their views under ``build/flow/views``
   * - updated
     - ``build/kit_update/asap7``
     - ``build/handoff/updated/<level>``
     - the ECO results under ``build/eco``, whose views are written to ``build/eco/views``

Each folder holds the files below, where ``<level>`` is ``det_engine`` or ``trellis_det``. The gathering step
checks that every file is present and not empty, and it fails with the names of those that are not. You need the
``det_engine`` files only if you time or verify the top level with its engines as separate blocks.

.. list-table:: Files of one level
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - layout, with the engines merged into the top's stream
   * - ``<level>.lef``
     - abstract with pins, supply straps and obstructions
   * - ``<level>.v``
     - routed netlist
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at SS, TT and FF, with the routed clock tree's insertion delay in every arc
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``<level>_pins.txt``
     - pin order file

Note that the kit has a single extraction rule set, so the three SPEF files of a level hold the same extraction
under each corner's name. The top's timing models are written in the functional mode, so they carry no arcs from
``scan_en``, and they leave out the exceptions of the constraints that end on a clock (the bounds on the crossings
between ``clk`` and ``reg_clk``), so they can be tighter than the block itself. Time scan shift and the crossings
with the netlist, the SPEF and the SDC of the mode. The engine's models keep ``scan_en`` free and carry its arcs
for both modes.

Pins
----

Every signal pin of the block lies on the die edge, and the pin order file is the reference for their positions.
It is written from the routed DEF of each level and checked against the level's LEF. It lists every signal pin
with its edge, its order along that edge (west to east on the north and south edges, south to north on the east
and west edges), its layer and the centre of its shape in um, and it gives the die size in its header lines. The
supply pins are the M9 straps of the top and the M5 straps of the engine, and they are not listed.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west, at the spine
     - M4
     - ``smp_*``
   * - east, at the spine
     - M4
     - ``apr_*`` north of the spine centre, ``ext_*`` south of it
   * - south, within 40 um of the centre
     - M5
     - ``clk``, ``rst_n``, ``reg_*``, ``scan_en``, ``scan_in[8]``, ``scan_out[8]``
   * - north, above engines 0 to 3
     - M5
     - ``scan_in[e]`` and ``scan_out[e]`` of engine e's chain
   * - south, below engines 4 to 7
     - M5
     - ``scan_in[e]`` and ``scan_out[e]`` of engine e's chain

Take the exact positions from the pin order file of the delivery that you use; both deliveries of release 1.4 have the
same pins, which are those of releases 1.3, 1.2, 1.1 and 1.0.1. The pin shapes are 24 nm wide and 84 nm deep. The engine's signal
pins all lie on its south edge, on M5, and face the spine in both rows.

Clock
-----

The ``clk`` pin is at the middle of the south edge, on M5, at x = 328.668 um in the current layouts. From there a
trunk runs up the middle vertical channel to the spine, and an H-tree along the spine feeds the eight engine clock
pins. Each engine has its own tree from its ``clk`` pin (M5, at x = 77.148 um on its south edge), and the top's own
registers are set about 10 ps before the engines' registers' mean, inside their span, after routing. The ``reg_clk``
pin is on M5 beside ``clk``, at x = 330.444 um, and feeds only the register port.

Your clock to the FIR front end and to the LDPC decoder must be balanced to the block's insertion delay. The port
budgets below count from the block's own clock arrival, so a neighbour register whose clock arrives at the same time
gets the whole budget. The constraints take this reference from the layout itself, at the top register whose clock
arrival (midway between early and late) lies nearest the mean over all the top's own registers. It therefore moves
with every rebuild. For release 1.4 the port skew check of the top's sign-off runs gives the mean clock arrival at
the top's port registers as below.

.. list-table:: Mean clock arrival at the top's port registers, release 1.4
   :header-rows: 1

   * - Clock
     - Delivery
     - SS
     - TT
     - FF
   * - ``clk``
     - original
     - 374.8 ps
     - 292.4 ps
     - 248.4 ps
   * - ``clk``
     - updated
     - 386.7 ps
     - 301.9 ps
     - 256.5 ps
   * - ``reg_clk``
     - original
     - 64.7 ps
     - 48.1 ps
     - 39.3 ps
   * - ``reg_clk``
     - updated
     - 65.9 ps
     - 48.9 ps
     - 39.9 ps

.. list-table:: Clock tree of ``clk`` at SS, from the pin to every register and SRAM
   :header-rows: 1

   * - Figure
     - Limit
     - Original delivery
     - Updated delivery
   * - insertion delay, earliest sink
     -
     - 386.9 ps
     - 397.4 ps
   * - insertion delay, latest sink
     - 595 ps
     - 444.2 ps
     - 461.7 ps
   * - skew across the block
     - 100 ps (release 1.3: 70 ps)
     - 57.3 ps
     - 64.3 ps
   * - insertion delay of ``reg_clk``
     -
     - 69.5 to 71.8 ps
     - 70.7 to 73.3 ps

The figures come from the flat clock tree check of ``make own-checks`` and ``make eco-own-checks`` in the clean run
of release 1.4 (run record *Release 1.4*). The checks write them to ``figures_SS.txt`` of their flat timing folders.
The insertion delay of 595 ps is shared as 280 ps from the top's pin to each engine pin, 260 ps inside an engine and
55 ps held back for the kit update's wire capacitance.

Port timing
-----------

Every input of the top except ``ext_ready`` goes straight into a register at the pin, and every output comes from
one. The handshake outputs, ``ext_first`` and the register port's outputs then pass one AND gate with a reset
synchronizer's output, so that they fall as soon as a reset is asserted. The budgets below are the time outside the block, from your register's clock to the pin for an input and from
the pin to your register's clock for an output. The block meets hold with a minimum external delay of 0. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF in the constraints, so your drivers
must be at least that strong and your loads no larger. The constraints also hold every port to the 320 ps slew
limit (``set_max_transition``), and the sign-off command's electrical check judges each port against it. A budget of 590 ps leaves the block 1,176 - 35 - 590 =
551 ps for its own part of the path.

.. list-table:: Budgets outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``smp_*``
     - ``clk``
     - 420 ps
     - 3.0 ns
   * - ``apr_*``, ``ext_*``
     - ``clk``
     - 590 ps
     - 3.0 ns
   * - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``clk``
     - 590 ps
     - 3.0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 590 ps
     - 3.0 ns
   * - ``reg_*``
     - ``reg_clk``
     - 2.5 ns
     - 3.0 ns

``rst_n`` and ``reg_rst_n`` have no clock. The constraints bound the block's path from each of them to 1,176 ps and
check no hold on it, so you can drive them from any clock domain. The clocks have 35 ps of setup and 8 ps of hold
uncertainty in both modes. ``clk`` and ``reg_clk`` are asynchronous to each other, and the block's crossings between
them go through its own synchronizers.

Resets
------

Each reset pin is active low, asserted asynchronously and released through its own synchronizer, and it clears
only its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - engines, scheduler, sample distributor, both links, the extrinsic FIFO and the register file
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port and its half of the request and acknowledge handshake

To start the block, run both clocks, hold ``rst_n`` low for at least 32 ``clk`` cycles and ``reg_rst_n`` low for at
least 4 ``reg_clk`` cycles, and release them in either order. Then write TAPS through the register port, because it
resets to zero, and SCALE if you need another shift than 3. The taps are captured with a sector's first accepted
sample beat, so write them before the first sector. An access made while the core is in reset ends with
``reg_slverr`` and has no effect.

``smp_ready``, ``apr_ready``, ``ext_valid`` and ``ext_first`` fall as soon as ``rst_n`` falls, and ``reg_ready``,
``reg_slverr`` and ``reg_rdata`` as soon as ``reg_rst_n`` falls, so no beat is transferred and no access ends at a
clock edge inside a reset. A beat that your sender offers as the reset begins simply waits through it.

After a core reset the first sample beat must carry ``smp_first``, and sample beats without it are discarded. The a
priori link stays closed until the first pass after the reset has finished, and then discards beats until one with
``apr_first`` or ``apr_stop``. The sector in progress is lost, so the LDPC decoder must drop it too. A register-port
reset alone leaves the core running, and a core reset alone leaves the register port running. A register access that
the master holds through a register-port reset is issued again after it, so a write that had already reached the
core is made twice.

Scan
----

The scan design has 13 chains, four in the engine and nine at the top, and you reach the nine top chains at the
ports. Top chain e (0 to 7) is in the ``clk`` domain, enters engine e's four chains one after another from
``scan_in[e]``, and then passes through a share of the top's own flops to ``scan_out[e]``. Chain 8 holds the
register port's flops on ``reg_clk``. Every flip-flop is a scan flip-flop except the reset synchronizers, and every
clock gate's test enable is tied to ``scan_en``. The spare flip-flops (section *Spare cells*) are scan flip-flops
on no chain, with every input tied low.

.. list-table:: Chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - engine chains 0 to 3
     - ``clk``
     - 1,496 each
   * - top chains 0 to 7
     - ``clk``
     - 6,497 or 6,498 (5,984 in the engine, 513 or 514 in the top)
   * - top chain 8
     - ``reg_clk``
     - 80

A chain moves its bits one flop each clock cycle, so a chain of n flops shows its first bit at ``scan_out`` after
n cycles.
Some chains invert, depending on how the layout stitched them. The flow records each chain's length, inversion,
first flop and last flop in ``build/flow/<level>/chains.json``, which you must take from the same build as the
delivery that you test.

To shift, set ``scan_en`` to 1 and run ``clk`` and ``reg_clk`` in phase at 10 ns. Apply each scan input and sample
each scan output away from the rising edge (the project's check does both 3 ns before it). The chains shift
whatever level the resets are at, because only the reset synchronizers, which are on no chain, have an asynchronous
reset. ``make own-checks`` shifts random bits through every chain of the routed netlists and compares what leaves
with the recorded length and inversion.

Spare cells
-----------

Both levels carry spare cells for a functional change made in the metal layers alone. They stand in groups of ten,
each with its own tie cell, and every standard cell of a level has a whole group within 30 um (x plus y). The
*Trellis detector specification* gives the group's mix, the pattern and how a change takes a spare into use.

.. list-table:: Spares in each level
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Share of the level's placed cells
   * - ``det_engine``
     - 55
     - 550
     - 1.46%
   * - ``trellis_det``
     - 41
     - 410
     - 2.81%

Each group holds two ``INVx2``, one each of ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``XOR2x1``, ``XNOR2x1`` and the scan flip-flop ``SDFHx1``, all RVT, and a ``TIELOx1``. The instances are named
``spare_gN_<role>`` and their tie nets ``spare_gN_lo``, so you can find them in the netlist, the DEF and the GDS.
In the netlist every spare input is on its group's tie net and every spare output is unconnected. Your netlist checks
will therefore see about a thousand tied inputs and unconnected outputs per level that belong to no function. The
kit update's ECO keeps every spare where it stands, so both deliveries hold the same spares in the same places.

``make metal-eco`` runs a change list on a copy of each level's routed database and routes only the nets that it
changes. The change lists in ``eco/metal`` are a trial, which puts a pair of spare inverters ahead of one register
input in each level and is not delivered (run record *Spare cells and the metal-only ECO*).

Power
-----

The chip feeds the block through bumps on M9. Each rail has one 16 um pad every 50 um in both directions, and the
VSS array is offset from the VDD array by 25 um in both directions. The block's supply pins are its M9 straps,
1.6 um wide at a 6.4 um pitch for each rail, with VDD and VSS alternating. The sign-off models each pad by contacts
on every M9 strap of its rail under the pad, at five points along the strap across the pad.

.. list-table:: Bumps (pad centres in block coordinates)
   :header-rows: 1

   * - Rail
     - Pads
     - x
     - y
   * - VDD
     - 91 (13 x 7)
     - 16.164 + 50i um, i = 0 to 12
     - 14.44 + 50j um, j = 0 to 6
   * - VSS
     - 78 (13 x 6)
     - 41.164 + 50i um, i = 0 to 12
     - 39.44 + 50j um, j = 0 to 5

The block takes 3% of the supply as static drop on each rail, from the bump contacts to any cell, and it
shares this as 0.5% inside the engine and 2.5% in the top. Drop in the package and in your grid above the bumps is
outside this share.

.. list-table:: Static drop at release 1.4, VDD and VSS
   :header-rows: 1

   * - Figure
     - Limit
     - Original delivery
     - Updated delivery
   * - engine
     - 0.5%
     - 0.167%, 0.186%
     - 0.169%, 0.188%
   * - top, with the engines fed through it
     - 2.5%
     - 1.839%, 1.384%
     - 1.907%, 1.436%
   * - engine and top summed
     - 3%
     - 2.006%, 1.570%
     - 2.077%, 1.624%

The figures are those of the clean run of release 1.4: its whole sign-off runs and its own checks. The block
draws 382 mW (original) and 396 mW (updated) at TT on the workload test of the top's sign-off run.

Routing layers and keep-outs
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
     - Obstructed in the LEF
   * - ``det_engine``
     - M1 to M5
     - M1 rails, M5 straps (the supply pins)
     - M1 to M5 over the whole outline
   * - ``trellis_det``
     - M1 to M7, M6 and M7 across the engines
     - M6 and M7 straps down to the engines, M8 and M9 mesh (M9 straps are the supply pins)
     - M1 to M9 over the whole outline

The top's abstract obstructs every metal layer, so you must route no signal over the block and reach it only at its
edge pins and its M9 straps. Inside the block the top's rows stop 1 um short of each engine, and the die margin of
5 um holds no rows.

What is not signed off
----------------------

Both deliveries of release 1.4 are signed off at both levels by its clean ``make signoff`` run: each of the four
sign-off runs in it, with ``--release``, ended SIGNOFF PASS, and the project's own checks and the ECO's change count
passed on both deliveries. What you should know beyond that:

- The kit update spends most of the setup slack of the engine: the updated delivery keeps +25.0 ps at SS in the
  engine and +131.0 ps in the top, against +145.8 ps and +143.6 ps in the original delivery.
- Hold at FF is +10.1 ps in the engine, +12.7 ps at the top and +10.1 ps flat in the original delivery, in
  both modes, with the constraints' 8 ps of hold uncertainty counted; the hold repair on the routed wires aims at
  10 ps and adds no more.
- Every engine output port's slew at SS with the constraints' 10 fF port load is at most 185.2 ps in the original
  engine and 216.0 ps in the updated one, against the engine's 290 ps slew target. The constraints hold every port
  of both levels to the 320 ps limit, and the sign-off command's electrical check passes it at every level. If you
  load the engine's outputs with more than 10 fF, time them with your load.
- Each level carries its spare cells in both deliveries (1.46% of the engine's placed cells and 2.81% of the
  top's in the original delivery, 1.05% and 2.57% in the updated one). They are part of the netlist, the DEF and the GDS, with
  their inputs tied low and their outputs unconnected.
- No test patterns and no fault coverage are delivered. Only the shift through every chain is checked.
- Paths that touch an SRAM are timed with the kit's typical-only SRAM views at every corner, so their figures are
  estimates.
- The top's timing views are written in the functional mode and have no ``scan_en`` arcs, and the writer drops the
  crossing exceptions, so the views can be tighter than the block.
- Two control mutants survive in the top's function checks. Neither can reach the top's ports, and the engine's
  bench catches both changes.
