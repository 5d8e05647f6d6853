Second whole sign-off runs
==========================

Both levels were rebuilt from a clean build folder and taken to GDS, and the sign-off command was run whole on
each, the engine first, with ``--record``. The figures below come from the engine run started at 09:40 and the top
run started at 10:45 on 2026-12-23, on the layouts of commit defd4af (RTL of commit 02c4a74), and from
``make own-checks`` on the same layouts.

What changed since the first runs
---------------------------------

Each change answers a miss of the first whole runs (``runs/first_signoff.rst``) or of a run in between.

- ``rtl`` at the engine: the command numbers the bits of a register array from 0, and synthesis named the branch
  units' ``clipped`` array by element and bit. ``clipped`` and the level table's upper bits (``level_high``, bits
  8 to 1) are now zero-based packed arrays, and all 6,004 registers pair and prove.
- ``equiv`` and ``rtl`` at the top: the RTL of the top now joins each engine's four chains from ``scan_in[e]``, and
  the stitching leads the chain through the top's flops after them, so the 32 engine scan inputs are the same in
  the RTL and the layout.
- ``structure`` and ``crossings`` at the top: write data bits 30 and 31 are allowed as unread, with their reason,
  and the shift-mode entry for the register-port handshake, which matched no crossing, is gone.
- ``ir``: the engine's M5 straps, which are its supply pins, moved from a 5.4 to a 2.7 um pitch. The engine's
  drop was 0.57% on VSS beside the metric SRAMs, where the row ends lay 5.4 um of rail from a VSS via; it is now
  0.17%. The top, which feeds each engine through the crossings of its M6 straps with these pins, went from 2.87%
  to 1.84%.
- ``electrical`` at the engine: one inverter into an SRAM input reached 343 ps against the 320 ps limit, though
  global routing had estimated 138 ps; its net was routed over 173 um around the SRAMs' pin edges. Slews are now
  repaired to 85% of the limit at global route, and again after that stage's timing repair, and a slew ECO on the
  routed database (``flow/scripts/eco_slew.tcl``) upsizes every driver that the extracted wires put over 290 ps
  and reroutes only its nets. At the engine it took three rounds (three, three and one cells); at the top it found
  nothing to change.
- Flat skew: the top's clock balancing stopped at the first round that widened the spread, which left the top's
  ungated registers 39 ps ahead of the engines and the flat skew at 101.9 ps (limit 100) on a layout that the
  command otherwise signed off. It now goes on past such rounds and stops once the engines lead by less than one
  H-tree delay step; the branches lie within 18 ps and the flat skew is 71.6 ps.

Engine
------

::

   PASS  electrical   13 of 13 items passed, 153 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  rtl          6 of 6 items passed, 325 s
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS det_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack | setup/func/SS | 0.1144 ns (at least 0), u_llr.partial[1][1][2]$_DFF_P_/QN to u_llr.llr[11]$_DFF_P_/D
   slack | hold/func/FF  | 0.008121 ns (at least 0), u_samples.write_address[2]$_DFFE_PP_/QN to
                           u_samples.g_bank[0].u_bank.u_macro/addr_in[2]
   ir    | drop/VDD      | 0.17271 % (at most 0.5), 1.21 mV at _46819_ (114.507, 104.49)
   ir    | drop/VSS      | 0.17114 % (at most 0.5), 1.2 mV at clk_sram4141 (114.372, 153.36)
   size  | cells         | 32308 cells (at most 72000), buffers and ties aside; 48000 planned
   power | total         | 47.3 mW on the run test=workload,case=nominal, mode func, corner TT
   coverage | lines 100 % (350 of 350), branches 100 % (141 of 141)
   mutants  | all 30 of 30 caught; control 19 of 20 caught

Top
---

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed, 390 s
   PASS  mutants      2 of 2 items passed, 909 s
   SIGNOFF PASS trellis_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack    | setup/func/SS | 0.053268 ns (at least 0), scan_in[4] to u_engine4/scan_in[0]
   slack    | hold/func/FF  | 0.002759 ns (at least 0), u_metric_exchange.g_boundary[6].bwd_hold[156]$_DFF_P_/QN to
                              u_metric_exchange.g_boundary[6].fwd_hold[64]$_DFF_P_/SI
   ir       | drop/VDD      | 1.8396 % (at most 2.5), 12.9 mV at u_engine1 (246.252, 246.51)
   ir       | drop/VSS      | 1.3844 % (at most 2.5), 9.69 mV at u_engine5 (411.468, 82.354)
   size     | cells         | 8838 cells (at most 42000), buffers and ties aside; 28000 planned
   power    | total         | 382 mW on the run test=workload, mode func, corner TT
   levels   | det_engine    | build/signoff/det_engine/report.json says PASS
   coverage | lines 100 % (676 of 676), branches 100 % (276 of 276)
   mutants  | all 30 of 30 caught; control 18 of 20 caught

Flat checks
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - flat setup slack at SS
     - 0 (60 ps reserve)
     - +67.7 ps
   * - flat hold slack at FF
     - 0
     - +0.8 ps, inside each engine (write address into a sample SRAM)
   * - insertion delay of ``clk`` at SS, pin to any flop or macro
     - 595 ps
     - 495.5 ps (SRAM clock pin in engine 5)
   * - skew of ``clk`` at SS, flat
     - 100 ps
     - 71.6 ps
   * - SLVT share, whole detector
     - 25%
     - 4.1% of 325,995 cells
   * - scan shift through every chain
     - every chain
     - 4 engine chains of 1,496 flops and 9 top chains (6,497 or 6,498 cycles, and 80 on ``reg_clk``), all shifted
       and compared
   * - no unknown control output after reset
     - none
     - none at either level
   * - outline, channels, pins, layers, chains
     - plan
     - 15 of 15 checks passed
   * - summed static drop, engine plus top
     - 3%
     - 0.173% + 1.840% = 2.012% on VDD, 1.556% on VSS

What remains open
-----------------

Nothing that the command or the project's own checks judge is open. The top alone keeps +53.3 ps of setup slack
at SS, under the 60 ps reserve for the kit update, on scan paths timed in the functional mode; the repeat of the
kit-update trial (``runs/kit_update_trial.rst``) shows the top missing setup with the updated wires. Hold at FF is
thin at the top (+2.8 ps) and flat (+0.8 ps). Three control mutants survive (two at the top, one at the engine).

RTL freeze
----------

The RTL is frozen at commit 02c4a74, the last change to ``rtl/``, on which both runs above were made. The frozen
outlines are 154.332 x 154.440 um for ``det_engine`` and 657.328 x 328.880 um for ``trellis_det``. A later change
to the RTL needs a reason from a report, a review or a failing test, named in its commit message.
