Release 1.4
===========

Release 1.4 is commit 3216680. It repairs the top's reset handling and lays the top out again in both deliveries.
The flow, the ECO and the engine's RTL are release 1.3's (``git diff f1a4475 3216680 -- flow eco tools rtl/engine
rtl/common`` is empty), so the engine's layouts rebuild with release 1.3's figures.

Faults and repairs
------------------

Three faults of the top were seen at the ports in RTL simulation.

The readies and ``ext_valid`` stayed high at the first two ``clk`` edges after ``rst_n`` fell. The top logic's
reset is a register behind the synchronizer, and the sample distributor and both links clear their port registers
from it synchronously, so an asynchronous fall of ``rst_n`` reached none of these outputs before the second edge. A
sample beat offered as the reset began was taken at the first edge and dropped at the second, and the rest of its
sector was then discarded for want of ``smp_first``. ``smp_ready``, ``apr_ready``, ``ext_valid`` and ``ext_first``
now pass an AND gate with the synchronizer's output, which the reset clears at once. The kit has no scan flip-flop
with an asynchronous reset, so the port registers stay scan flip-flops with a synchronous clear.

``reg_ready`` stayed high at the first ``reg_clk`` edge after ``reg_rst_n`` fell, for the same reason in the
register port. ``reg_ready``, ``reg_slverr`` and ``reg_rdata`` are now gated by the port's synchronizer output.

A register read that ended normally across the fall of ``rst_n`` could return the reset value. The core reset
cleared the register file's acknowledge while the port's request was still high, so the file took the request as a
new access in every cycle of the reset and loaded its response again from registers that were being cleared; the
port then returned that response as a normal end. The file now takes no access while the core is in reset, so the
response of an access taken before the reset stays as it was. The crossing reason of the response in both top
configurations now says why it is stable across a core reset.

Tests
-----

The top testbench checks ``smp_ready``, ``apr_ready`` and ``ext_valid`` at every ``clk`` edge at which ``rst_n`` is
low, and ``reg_ready`` at every ``reg_clk`` edge at which ``reg_rst_n`` is low, from the first edge after the fall;
before, both checks waited three edges. A reset held low from time zero keeps the three-edge start, because the
flip-flops start unknown. Three tests were added to existing runs, since the bench holds twelve runs at most:

- the ``core_reset`` run: a read of a written TAPS with ``rst_n`` falling at 0.25 ns steps over the access (120
  points, 81 normal ends with the written value, 39 with ``reg_slverr``), then resets as a sector's first sample
  beat is offered (1 ps, 500 ps and two random points after it), with the a priori link open and with ``ext_valid``
  high, each followed by the whole sector against a reference case at the register reset values
  (``tests/cases/top/reset``);
- the ``reg_reset`` run: ``reg_rst_n`` falling 1.25 to 2.5 ns after ``reg_ready`` rose at the end of a read of ID.

On the RTL of release 1.3 the bench fails 4 of its 12 runs (``core_reset``, ``reg_reset`` and both ``resets``
runs):

::

   ERROR at cycle 3119, 3668.532 ns: smp_ready 1 at clk edge 1 of the core reset
   read of TAPS with rst_n falling 10.00 ns after R0 ended normally with 00000000
   first sample beat taken at clk edge 1 of the core reset
   reg_ready 1 at R1, with reg_rst_n low since 1.250 ns after R0

On the repaired RTL the bench passes 16 of 16 items in 19.4 s of simulation, coverage stays at 100% of lines and
branches, gate-level simulation passes 24 of 24 items, and the mutants check catches 30 of 30 and 18 of 20 in
control logic, with the two engine-internal survivors of release 1.3.

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran once, from a fresh clone of commit 3216680 in a folder beside the
project's own, with an empty build folder and an empty home folder, on the 15-core machine. Every level's run in it
carried ``--release``. ``make test`` ran beside it from a second fresh clone, from 19:09:44 to 19:37:18 UTC, at lower
priority and with six cores for mutants, and passed (88 passed, 0 failed).

- start: 2026-12-25 19:03:56 UTC
- end: 2026-12-25 21:16:28 UTC (exit status 0, 2 h 12 min)
- commit: 3216680d727135e1d754463957aa03df6d27323a

The summary table that the run ended with:

::

   summary:
     original-build        PASS  step
     original-det_engine   PASS  step
     original-own-checks   PASS  step
     original-trellis_det  PASS  step
     updated-build         PASS  step
     updated-count         PASS  step
     updated-det_engine    PASS  step
     updated-own-checks    PASS  step
     updated-trellis_det   PASS  step
     det_engine            PASS  SIGNOFF PASS
     trellis_det           PASS  SIGNOFF PASS
     det_engine_eco        PASS  SIGNOFF PASS
     trellis_det_eco       PASS  SIGNOFF PASS
   summary: 13 passed, 0 failed

The verdict of each level's run, as the sign-off command printed it:

::

   SIGNOFF PASS det_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS trellis_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS det_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trellis_det_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

The figures below are the run's own: its four sign-off reports and the own checks' output in its log.

.. list-table:: Release 1.3 against release 1.4 (original; updated delivery)
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3
     - Release 1.4
   * - Setup at SS, engine / top / flat
     - no more than 10 ps below release 1.2
     - +145.8 / +128.7 / +129.4 ps; updated +25.0 / +117.5 / +24.8 ps
     - +145.8 / +143.6 / +135.3 ps; updated +25.0 / +131.0 / +24.8 ps
   * - Hold at FF, engine / top / flat, both modes
     - +5 ps
     - +10.1 / +13.1 / +10.1 ps; updated +10.3 / +13.1 / +10.3 ps
     - +10.1 / +12.7 / +10.1 ps; updated +10.3 / +13.2 / +10.3 ps
   * - Flat skew and insertion of ``clk`` at SS
     - 70 ps, 595 ps
     - 57.6, 461.9 ps; updated 64.5, 480.6 ps
     - 57.3, 444.2 ps; updated 64.3, 461.7 ps
   * - Cell area, engine / top
     - none stated
     - 5,360.6 / 2,443.7 um\ :sup:`2`; updated 6,243.9 / 2,525.9
     - 5,360.6 / 2,433.7 um\ :sup:`2`; updated 6,243.9 / 2,516.0
   * - Power at TT on the workload, engine / top with eight engines
     - none stated
     - 47.3 / 381.9 mW; updated 49.0 / 396.1 mW
     - 47.3 / 381.8 mW; updated 49.0 / 396.0 mW
   * - Hold buffers, engine / top
     - 1,000 / 450
     - 953 / 268; updated 970 / 268
     - 953 / 242; updated 970 / 243
   * - Spares, engine / top, share of placed cells
     - 1% to 3%, within 30 um of every cell
     - 1.46% / 2.75%; updated 1.05% / 2.53%
     - 1.46% / 2.81%; updated 1.05% / 2.57%
   * - Worst engine output port slew at SS, 10 fF
     - 290 ps
     - 185.2 ps; updated 216.0 ps
     - 185.2 ps; updated 216.0 ps
   * - Summed static drop (VDD)
     - 3%
     - 2.006%; updated 2.077%
     - 2.006%; updated 2.077%
   * - ECO changes beyond the replacements, engine / top
     - 3% / 1%
     - 855 (2.27%) / 7 (0.05%)
     - 855 (2.27%) / 7 (0.05%)

The top's setup path of release 1.3's miss (``scan_in[4]`` into engine 4) is no longer the worst: the new
placement of the top gives the updated top +131.0 ps, above the floor of +121.0 ps, and ``signoff/pending`` holds no
row.

Not run or open
---------------

- The metal-only ECO trials (``eco/metal/``) ran on release 1.3's layouts at commit f1a4475 and are not part of the
  release run. They were not run on the top of release 1.4, and their comments give release 1.3's slacks and
  distances.
- The testbench's recovery between tests of one run (both resets after a failed test) has been exercised only on
  the RTL of release 1.3.
