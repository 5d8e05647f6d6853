First whole sign-off runs
=========================

Both levels were taken from placement through scan stitching, clock trees, routing and the GDS merge, and the
sign-off command was run whole on each, the engine first. The figures below come from the engine run of 07:03 and
the top run that followed, on the layouts of commit 232517a (RTL of commit 098f2e7).

Engine
------

The engine's run ends SIGNOFF OPEN with 27 checks passed. Two remain open:

- ``rtl``: the register pairing between the RTL as the command reads it and the routed netlist leaves 896 of 5,524
  registers unproved. The branch units' ``clipped`` registers are named with two indices in the netlist and with
  one in the command's reading of the RTL, and the registers they feed stay unproved with them. The routed netlist
  is proved equal to the synthesized one by the command's ``equiv`` check, and the synthesized netlist is proved
  equal to the RTL by the project's own equivalence job (``make equiv-engine``).
- ``record``: ``runs/signoff.csv`` holds no row yet.

::

   PASS  slack        36 of 36 items passed, 129 s
   PASS  gatesim      22 of 22 items passed, 494 s
   PASS  ir           2 of 2 items passed, 546 s
   OPEN  rtl          5 of 6 items passed, 587 s
   PASS  drc          3 of 3 items passed, 591 s
   SIGNOFF OPEN det_engine (not signed off): 27 passed; open: rtl, record

Top
---

The top's run passes every check of timing, layout, function and LVS, with the engine as a hardened block. Open
items are the top's static drop (2.87% on VDD against its 2.5% share), the 32 engine scan inputs that the stitched
chains drive where the RTL ties them low, two unread bits of the register write data, a shift-mode crossing entry
that matches nothing, the engine's open run, and the unrecorded figures. Each is listed in ``signoff/pending`` with
its cause.

Flat checks
-----------

The project's own scripts ran on the routed netlists of both levels with the parasitics extracted by the two
sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - flat setup slack at SS
     - 0 (60 ps reserve)
     - +38.3 ps
   * - flat hold slack at FF
     - 0
     - +6.2 ps
   * - insertion delay of ``clk`` at SS, pin to any flop or macro
     - 595 ps
     - 486.8 ps (SRAM clock pin in engine 7)
   * - skew of ``clk`` at SS, flat
     - 100 ps
     - 72.8 ps
   * - SLVT share, whole detector
     - 25%
     - 2.7% of 325,429 cells
   * - scan shift through every chain
     - every chain
     - 4 engine chains of 1,496 and 9 top chains, all shifted and compared
   * - no unknown control output after reset
     - none
     - none at either level
   * - outline, channels, pins, layers, chains
     - plan
     - 15 of 15 checks passed
   * - summed static drop, engine plus top
     - 3%
     - over 3% (the engine's 0.48% and the top's 2.87% of these runs), missed

What remains open
-----------------

The flat setup slack is positive but below the 60 ps that the kit update needs, and the kit update trial of the
same layouts put the top at 0.5 ps with the updated wires. The top's worst paths are long wires between ports and
their first registers. The top's static drop misses its share, because each engine's 47 mW is drawn through the
crossings of its M5 supply straps with the top's M6 straps. Neither is closed in these runs.
