Third whole sign-off runs, original kit
=======================================

These runs close the original kit before the kit update's ECO starts from its databases. Both levels were rebuilt
by the flow of commit 4217ad4 (RTL of commit 02c4a74), and the sign-off command was run whole on each with
``--record``: the engine run ended at 15:56 and the top run at 16:35 on 2026-12-23. ``make own-checks`` ran on
the same layouts and ended at 16:39. These databases are the start of the ECO (``runs/kit_update_eco.rst``).

Setup reserve
-------------

The specification keeps 60 ps of setup slack at SS on both levels for the kit update (section Timing, size and
threshold voltage). The second runs left the top at +53.3 ps. Its five worst paths all ran from ``scan_in[e]`` to
engine e's first scan flop, timed in the functional mode against the 590 ps port budget:

::

   0.0533 scan_in[4] -> u_engine4/scan_in[0]   (8 buffers, 260 ps of wire from the south centre)
   0.0641 scan_in[0] -> u_engine0/scan_in[0]
   0.0816 scan_in[7] -> u_engine7/scan_in[0]
   0.1223 u_apr_link.pin_data[46] (next class, a priori port registers)

Every scan port sat at the south centre, and the engines' scan pins face the spine, so the far chains crossed
half the die in x and the lower half in y. The fix is in the pin placement script: the ends of chain e now sit on
the die edge beside engine e (north for engines 0 to 3, south for 4 to 7), above that engine's scan pins, and cross
only the engine on M6 or M7. ``scan_en`` and chain 8 stay at the south centre. The floorplan check holds the new
sides, with a case that fails on a chain end left at the centre. The top's worst setup path is now
``ext_ready`` into the extrinsic link, and the flat worst is ``ext_data[2]`` at the east edge.

The flat figure of +53 ps for ``ext_ready`` that was quoted after the second runs could not be found again in the
flat reports of those layouts, whose functional worst beyond the scan ports was ``apr_ready`` at +105.4 ps.

Hold
----

Flat hold at FF was +0.8 ps inside every engine against +8.1 ps in the engine's own run. The cause was the timer
of the flat check, not the flat context: it times the inputs of a gate that share one net as switching together,
which the sign-off timer does not. On the worst path an AO32 has A2 and A3 on one net, and its falling arc read
17.1 ps instead of 26.2 ps. Liberty copies, parasitics, corner RC, the engine's clock pin slew and the pessimism
removal were each changed alone and moved the figure by less than 0.05 ps. Over the engine this timer difference
reaches 16.5 ps (258 endpoints above 10 ps), and every such gate is one that the kit update bans. The flat check
now times each input on its own and agrees with the engine's own run on every endpoint.

The engine's hold repair margin went from 10 to 20 ps, because a 10 ps repair came out of detailed routing at
8.1 ps. The top's went from 10 to 30 ps: a 15 ps repair left 1.4 ps on a scan input between two boundary registers
behind different clock gates, whose routed branches came out 14 ps apart from their estimate. The specification
states both margins and their reasons. The top's hold buffers went from 2,178 to 6,695, most of them on scan inputs
between neighbouring flops, and its cell area from 2,744 to 3,112 um\ :sup:`2`.

The flat check also failed to notice a SPEF that left nets without parasitics. It now compares every SPEF with its
netlist and fails on any loaded net without parasitics; two new cases (a cut SPEF and a SPEF of the other level)
fail as they must.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second runs (defd4af)
     - Third runs (4217ad4)
   * - Engine setup at SS, functional / shift
     - +114.4 ps / not recorded
     - +120.6 ps / +4,584 ps
   * - Engine hold at FF
     - +8.1 ps
     - +16.9 ps
   * - Top setup at SS, functional / shift
     - +53.3 ps / +554.8 ps
     - +104.4 ps / +532.3 ps
   * - Top hold at FF
     - +2.8 ps
     - +7.9 ps
   * - Flat setup at SS, functional
     - +67.7 ps
     - +114.9 ps
   * - Flat hold at FF
     - +0.8 ps (timer with tied inputs switching together)
     - +7.9 ps (the top's boundary path; inside the engines +17.0 ps)
   * - Flat insertion and skew of ``clk`` at SS
     - 495.5 ps, 71.6 ps
     - 506.0 ps, 91.5 ps
   * - Static drop, engine / top / summed
     - 0.17% / 1.84% / 2.01%
     - 0.17% / 1.84% / 2.00%
   * - SLVT share, all cells
     - 4.1%
     - 3.1%
   * - Control mutants caught, engine / top
     - 19 of 20 / 18 of 20
     - 20 of 20 / 18 of 20

The flat skew grew from 71.6 to 91.5 ps: the top's tree was rebuilt around the new pins and hold buffers, and its
balancing now ends with the boundary registers behind the clock gates 91 ps after the earliest engine flop. It is
within the 100 ps limit, and the kit update adds to it (see the ECO record).

Flat timing in the shift mode is not part of ``make own-checks``. It was run once on these layouts with the top's
shift constraints (``make check-flat-timing TOP_SDC=flow/constraints/trellis_det_shift.sdc``): setup +532.1 ps at SS
and hold +7.9 ps at FF, on the same paths as the top's own shift-mode run.

Surviving mutants
-----------------

The engine's survivor, the a priori write queue's ``queue_valid`` inverted, delays a word's first write by one cycle.
Only a fetch three cycles after the word's last value shows it. The engine bench's new run ``late_apriori`` drives
exactly that timing with decoy values left in the bank, and the engine's control mutants are 20 of 20 caught.

The top's survivors 91 (engine 2's backward boundary strobe inverted) and 100 (engine 0's first-pass flag loaded in
every cycle but the start) cannot reach the top's ports: the boundary value is read 4,480 run cycles after its
update, and the top changes ``ctl_first_pass`` only with ``ctl_start``. The reasons stand in the top's sign-off
configuration, and two faults in the engine's configuration make the same changes and fail the engine bench. The
engine's boundary strobes are used: the top's boundary registers load only on them, through clock gates, and only
engine 0's backward strobe and engine 7's forward strobe are unconnected, because those engines have no neighbour on
that side. The specification now says so.

Repeatable builds
-----------------

Both levels were built again from a clean build folder (synthesis included, 8 threads) and compared with the
layouts above:

::

   det_engine  synthesized netlist, 6_final.v, 6_final.def, 6_final.spef   identical
   trellis_det synthesized netlist, 6_final.v, 6_final.def, 6_final.spef   identical
   both        6_final.gds                                                identical apart from the dates in its
                                                                          library and structure headers

Builds by content
-----------------

Each stage is now keyed on a hash of what it reads (scripts, settings, the flow's command line, kit files and the
previous stage's output). ``tests/check_content_keys.py`` shows on stub outputs that a complete build, and the same
build after every source is touched, redo nothing, that a changed global-route hook redoes global route and the
stages after it and nothing before, and that a changed top setting redoes the top and not the engine. It fails on
four rule sets with a key left out. The ECO's own rules (``eco/eco.mk``) still go by dates.

Not run or open
---------------

- These runs predate the engine faults and the late a priori run in the engine's configuration; the engine's
  faults check ran once on its own (both faults caught), and the mutant check with the new run gave 20 of 20 on
  its own. The next whole runs take both in.
- Neither level was rebuilt from a clean checkout with ``make signoff``; the rebuild above used the same scripts
  from the working tree.
