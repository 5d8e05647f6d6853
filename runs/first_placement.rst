First synthesis and placement
=============================

Both levels were synthesized at full size from the first RTL and placed on the designed floorplans, with scan flops
swapped in after the floorplan and the chains not yet stitched.

Synthesis and the sizing parameter
----------------------------------

The engine synthesized to 32,717 cells with ``NUM_STATES`` at 16, of which 5,984 are registers. That is 36% over
the estimate of 24,000 cells and under the limit of 48,000. The per-unit counts put the three branch-metric units
at about 12,100 cells, the three recursions at 4,800, the LLR unit at 3,200, the reorder buffer at 1,600 and the
level table at 1,100.

An 8-state engine with reduced-state tap feedback would still compute 32 branch metrics a step, because each of its
16 branches needs both values of the fed-back bit. It would halve only the recursions, the LLR sums and the metric
buses, about 5,000 cells, and it would put the survivor bit's select into every ACS loop. ``NUM_STATES`` therefore
stays 16. The top synthesized to 8,871 cells, under its estimate of 14,000.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - det_engine
     - trellis_det
   * - Placed cells
     - 35,732
     - 11,710
   * - Outline
     - 154.3 x 154.4 um
     - 657.3 x 328.9 um
   * - Utilization
     - 53.8%
     - 93.5% (engines counted as macros)
   * - SLVT share
     - 6.5%
     - 1.4%
   * - Setup WNS at SS
     - +45.7 ps
     - -35.0 ps, then +2.3 ps

The engine's outline came out at 154 um square instead of the planned 141 um, because the engine is larger than its
estimate. The top follows from it at 5 + 4 x 154.3 + 3 x 10 + 5 = 657.3 um by 5 + 2 x 154.4 + 10 + 5 = 328.9 um.

The engine's worst path runs from the LLR unit's first max-tree register through the second tree stage and the
12-bit difference, 30 cells deep, at +45.7 ps. The tap registers to the level table follow at +68 ps, and the
backward recursion's loop from its branch metrics at +106 ps. The LLR path is below the 60 ps that the first
sign-off must keep for the kit update, and it is the first candidate for a change.

The top met timing by +2.3 ps in one run and missed by 35 ps in another, on paths from ``smp_valid`` to
``smp_ready`` and from ``apr_valid`` and ``apr_stop`` into the a priori link. These start at input ports and pass
through 9 to 15 cells before the first register.

Registered top inputs
---------------------

Every sample and a priori input now goes straight into a register at the pin, and the readies are computed from
registered state only. A ready cannot see the beat offered in its own cycle, so it drops for one cycle after a beat
that could close the port. The stream rules at the ports are otherwise unchanged, and every testbench run passes
with the same pass length (4,767 cycles at the top).

.. list-table:: Placed setup slack at SS
   :header-rows: 1

   * - Level
     - Before (243797a)
     - After (de30f05)
   * - det_engine
     - +45.7 ps
     - +56.5 ps
   * - trellis_det
     - -35.0 ps and +2.3 ps in two runs
     - +86.9 ps

The top's worst path is now the wire from the ``apr_first`` pin to its register (5 cells, all buffers), and the
engine's are the tap registers into the level table (+56.5 ps, 17 cells) and the LLR unit's second max-tree stage
(+56.8 ps, 30 cells).
The engine's own change between the two runs is the stream reader's padded head word.

.. image:: det_engine_place.png

.. image:: trellis_det_place.png

Not checked in this run: clock trees, hold, routing, parasitics and everything after placement.
