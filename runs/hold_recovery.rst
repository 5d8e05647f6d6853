Hold recovery for release 1.1
=============================

Release 1.0 repaired hold before routing to 20 ps in the engine and 30 ps in the top, and carried 3,406 hold
buffers in each engine and 6,695 in the top. This record reads which hold paths need delay once routed, changes the
flow at the cause, and gives the figures of the new layouts. The release 1.0 layouts were rebuilt from a clean
clone of commit c6dba66 (the same flow as release 1.0, whose figures they reproduce); the new ones come from the
flow of the commit that adds this record, both built with 8 threads.

How the figures were made
-------------------------

- Hold buffers: ``scripts/count_hold_buffers.py`` on the routed DEF (``make check-hold-buffers``), which counts the
  instances that the timing repair names ``hold1``, ``hold2`` and so on, by what each one drives.
- Hold paths by class: ``flow/scripts/hold_paths.tcl`` (``make hold-paths``) on the database after the clock tree
  (placement estimates) and on the routed one (the flow's SPEF), at FF, with ``scan_en`` free so that both modes'
  paths are timed. For each end with less than 200 ps of hold slack it takes the worst path, sums the delay of the
  hold buffers on it, and gives the slack without them ("bare") and the early clock arrivals at the launching and
  capturing register. A block's output launches at its clock pin, as its timing view has it, so the skew of the
  top's paths from the engines is not a register skew.

Cause: which ends need delay
----------------------------

Release 1.0, routed, at FF. An end needs delay once routed where its bare slack is under zero.

.. list-table:: Release 1.0 engine, routed (before routing in brackets)
   :header-rows: 1

   * - Class
     - Ends
     - Hold buffers on worst paths
     - Least bare slack, ps
     - Ends under 0 ps bare
     - Skew p5 to p95, ps
   * - scan shift within one clock leaf
     - 4,207
     - 168 (139)
     - 8.3 (5.8)
     - 0 (0)
     - -0.8 to 0.8 (-0.7 to 0.7)
   * - scan hop between leaves of one root
     - 1,525
     - 489 (447)
     - 2.8 (4.9)
     - 0 (0)
     - -2.6 to 2.7 (-2.6 to 2.7)
   * - scan hop between the gated and the free root
     - 248
     - 232 (192)
     - -0.3 (-2.9)
     - 1 (7)
     - -5.8 to 5.6 (-7.4 to 7.3)
   * - functional register input
     - 5,587
     - 0 (0)
     - 29.4 (23.3)
     - 0 (0)
     - -5.5 to 2.0 (-6.7 to 1.9)
   * - SRAM input
     - 682
     - 1,267 (1,322)
     - -29.8 (-63.1)
     - 48 (254)
     - 1.0 to 32.6 (1.2 to 58.9)
   * - input port
     - 732
     - 1,252 (1,142)
     - -26.8 (-26.8)
     - 367 (367)
     - n/a

.. list-table:: Release 1.0 top, routed (before routing in brackets)
   :header-rows: 1

   * - Class
     - Ends
     - Hold buffers on worst paths
     - Least bare slack, ps
     - Ends under 0 ps bare
     - Skew p5 to p95, ps
   * - scan shift within one clock leaf
     - 2,315
     - 1,478 (1,034)
     - 7.9 (13.3)
     - 0 (0)
     - -0.5 to 0.5 (-0.4 to 0.4)
   * - scan hop between leaves of one root
     - 759
     - 497 (411)
     - 2.2 (7.2)
     - 0 (0)
     - -2.9 to 2.8 (-1.4 to 1.4)
   * - scan hop between clock-gate groups
     - 1,114
     - 2,118 (1,734)
     - -39.1 (-37.5)
     - 223 (159)
     - -13.4 to 14.1 (-11.7 to 11.7)
   * - functional register input
     - 3,856
     - 2,976 (183)
     - 3.7 (16.4)
     - 0 (0)
     - see above
   * - engine input
     - 2,786
     - 205 (205)
     - 65.6 (10.9)
     - 0 (0)
     - see above
   * - input port
     - 231
     - 218 (202)
     - -36.7 (-36.9)
     - 44 (43)
     - n/a

Once routed, three kinds of end need delay at FF, and no other:

- input ports, whose budget counts from the registers' mean clock arrival with no hold time outside the block:
  367 ends in the engine, each short by up to 26.8 ps, and 44 in the top, by up to 36.7 ps;
- SRAM inputs, whose model asks 50 ps of hold: 48 ends short by up to 29.8 ps;
- scan hops between clock-gate groups in the top, where the groups' arrivals spread by up to 14 ps either way:
  223 ends short by up to 39.1 ps, and one such hop in the engine by 0.3 ps.

Scan shifts within a leaf and hops between leaves of one root keep at least 2.2 ps bare at both levels, before
and after routing, and functional inputs keep 3.7 ps in the top and 29.4 ps in the engine. Every buffer on those
three kinds of path (657 in the engine, 4,951 in the top) was margin, paid for the 20 and 30 ps repair targets,
not for a routed need. Routing widened the top's leaf-to-leaf spread from 1.4 to 2.9 ps and its gate-group spread
from 11.7 to 14.1 ps; in the engine the spreads stayed or narrowed.

Fix
---

- Scan order by clock arrival (``flow/scripts/scan_order.tcl``, from both clock tree hooks): each chain keeps its
  flops, ends and length, and is ordered again once the tree stands, by clock leaf, with the groups from the
  latest mean arrival to the earliest and nearest neighbour within a group. The group nearest each end of the
  chain stays at that end, so the port paths stay short. Before and after, per chain, in the final layouts'
  clock tree logs: in the engine 951 to 1,074 of 1,495 hops stayed within a leaf and 203 to 266 went to a later
  clock, by up to 8.9 ps; after, 1,448 to 1,458 stay within a leaf and 14 to 16 go to a later clock. In the top's
  chains 0 to 7, 219 to 429 of 513 hops stayed within a leaf and 42 to 149 went to a later clock, by up to 24.6 ps;
  after, 458 to 495 stay within a leaf and 5 to 16 go to a later clock, by up to 25.7 ps. The hops next to the two
  end groups may go to a later clock by design, and the hold repair after routing covers every late crossing.
- Hold repair in two steps: 5 ps before routing at both levels, then 10 ps on the extracted routed wires in the
  routing stage (``tools/routed_repair.tcl``), which also repairs setup there (below).
- The hold delay cells HB2xp67 to HB4xp67 in LVT and RVT are allowed to the layout, so that a port or SRAM input
  takes one or two cells. SLVT ones stay banned, as the kit update bans SLVT cells below x2. HB1xp67 was allowed
  at first, but it delays no more than a BUFx2, and the setup and slew repairs took it as a small buffer: 1,293 of
  the top's repair buffers and 200 of the engine's were HB1xp67, and one of them drove 346.5 ps against the 320 ps
  limit, which the slew stage could not mend by a larger cell of its kind.
- The two engine SRAMs whose clock buffer sits below the macro, on a long wire to the pin, are fed from one level
  higher in the tree: their clocks came 26 ps behind the engine's registers (260 against 224 ps at SS), the latest
  sinks of the block.
- Setup is repaired again on the routed wires, to 120 ps in the engine and 135 ps in the top by the flow's
  extraction, because the first new layouts came out at +101.0 ps (engine) and +99.9 ps (top) at sign-off, below
  release 1.0's +120.6 and +104.4 ps; the slack that the repairs before routing leave above their 60 ps target
  varies by 20 ps or more from run to run. The routed repair makes no design repair: in the top it had inserted
  616 buffers in two rounds for sharper edges over the engines, which no limit asks for, and the slew stage after
  it mends the drivers that break a limit.
- The top's slew stage holds drivers to 270 ps instead of 290 ps, so that the kit update's 10% more wire
  capacitance leaves none over the 320 ps limit. At 290 ps two drivers of the top broke the limit on the updated
  kit, and the ECO's design repair then added 454 buffers, over its 4% budget.
- The ECO runs the same routed repair after its own routing, to 20 ps of setup and 8 ps of hold. Without it, the
  ECO engine of an earlier new layout came out at +14.3 ps at sign-off, under release 1.0's +18.3 ps, and the ECO's
  own repair on the extracted wires could not gain on its two worst paths.

Hold paths of the new layouts
-----------------------------

The same analysis on the new layouts, routed, at FF (before routing in brackets):

.. list-table:: Release 1.1 candidate, engine and top, routed
   :header-rows: 1

   * - Class
     - Engine ends
     - Engine hold buffers on worst paths
     - Engine least bare slack, ps
     - Top ends
     - Top hold buffers on worst paths
     - Top least bare slack, ps
   * - scan shift within one clock leaf
     - 5,811
     - 9 (0)
     - 5.7 (7.0)
     - 3,903
     - 10 (0)
     - 7.8 (16.1)
   * - scan hop between leaves of one root
     - 159
     - 2 (1)
     - 4.5 (4.1)
     - 135
     - 8 (0)
     - 0.7 (12.3)
   * - scan hop between clock-gate groups
     - 10
     - 1 (0)
     - 16.7 (29.9)
     - 150
     - 83 (2)
     - -23.9 (-2.9)
   * - functional register input
     - 5,587
     - 0 (0)
     - 23.3 (18.0)
     - 3,700
     - 109 (0)
     - 6.1 (17.5)
   * - SRAM or engine input
     - 686
     - 344 (330)
     - -8.3 (-35.3)
     - 2,807
     - 413 (412)
     - 21.3 (-10.1)
   * - input port
     - 732
     - 684 (370)
     - -20.5 (-23.3)
     - 245
     - 159 (30)
     - -29.3 (-32.8)

The scan hops between leaves and between clock-gate groups fell from 1,773 to 169 ends in the engine and from
1,873 to 285 in the top, and only the four gate-group hops next to the top chains' end groups still need delay.
The top's 413 buffers on engine inputs were added before routing, where the placement estimate prices the H-tree
to the engines slower than its routes (capture at the engine pin 37 to 67 ps before launch, against 66 to 110 ps
once routed); routed, none of those ends needs them. A repair before routing on global-route wires for the clock
would save them; it was not tried.

Results
-------

The new layouts of commit a383265 were judged by whole sign-off runs with ``--record`` on 2026-12-24, the engine
(ended 00:58) and the ECO engine (ended 01:59) first and then the two tops (ended 02:01 and 03:19), and by ``make
own-checks`` (ended 02:13) and the checks of ``make eco-own-checks`` on the same layouts, run as its two commands:
the checks that read the ECO top's parasitics while its run was still in DRC (ended 03:10), and the summed drop,
which needs that run's report, at 03:25 (2.06%, passing). The release 1.0 figures are those of its release runs,
which the clean run of release 1.0.1 reproduced (``runs/release_1_0_1.rst``).

.. list-table:: Before (release 1.0) and after (this flow), original delivery
   :header-rows: 1

   * - Figure
     - Engine before
     - Engine after
     - Top before
     - Top after
     - Flat before
     - Flat after
   * - Hold buffers
     - 3,406
     - 993
     - 6,695
     - 763
     -
     -
   * - Hold at FF, func / shift
     - +16.9 / +16.9 ps
     - +10.0 / +10.0 ps
     - +7.9 / +7.9 ps
     - +10.6 / +10.6 ps
     - +7.9 ps / +7.9 ps (shift by hand)
     - +10.0 / +10.0 ps
   * - Setup at SS
     - +120.6 ps
     - +133.6 ps
     - +104.4 ps
     - +138.2 ps
     - +114.9 ps
     - +124.0 ps
   * - Skew and insertion of ``clk``, SS
     -
     -
     -
     -
     - 91.5, 506.0 ps
     - 59.6, 459.1 ps
   * - Cell area
     - 5,511.5 um\ :sup:`2`
     - 5,262.2 um\ :sup:`2`
     - 3,112.4 um\ :sup:`2`
     - 2,670.5 um\ :sup:`2`
     -
     -
   * - Power at TT, workload
     - 47.3 mW
     - 47.2 mW
     - 382.1 mW
     - 381.3 mW
     -
     -
   * - Whole run
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - own checks pass
     - own checks pass

.. list-table:: Before (release 1.0) and after (this flow), updated delivery
   :header-rows: 1

   * - Figure
     - Engine before
     - Engine after
     - Top before
     - Top after
     - Flat before
     - Flat after
   * - Hold buffers
     - 3,424
     - 1,001
     - 6,695
     - 763
     -
     -
   * - Hold at FF, func / shift
     - +17.3 / +17.3 ps
     - +10.1 / +10.1 ps
     - +7.9 / +7.9 ps
     - +12.8 / +12.8 ps
     - +7.9 ps / not run
     - +10.1 / +10.1 ps
   * - Setup at SS
     - +18.3 ps
     - +31.1 ps
     - +27.0 ps
     - +113.3 ps
     - +18.3 ps
     - +31.0 ps
   * - Skew and insertion of ``clk``, SS
     -
     -
     -
     -
     - 91.0, 518.4 ps
     - 63.1, 475.6 ps
   * - Cell area
     - 6,354.4 um\ :sup:`2`
     - 6,156.2 um\ :sup:`2`
     - 3,195.1 um\ :sup:`2`
     - 2,799.7 um\ :sup:`2`
     -
     -
   * - Power at TT, workload
     - 48.8 mW
     - 48.9 mW
     - 394.4 mW
     - 395.2 mW
     -
     -
   * - ECO changes beyond the replacements
     - 203 (0.52%)
     - 937 (2.55%)
     - 0 (0%)
     - 650 (3.69%)
     -
     -
   * - Whole run
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)
     -
     -

Every target of release 1.1 is met on the original delivery. On the updated delivery the hold buffers, hold, setup
and change count meet theirs, but the top's whole run fails the ``electrical`` check: 16 pins on the nets of the
ECO engines' outputs ``bnd_bwd_out[19]`` and ``bnd_bwd_out[4]`` exceed the 320 ps slew limit, up to 344 ps. The ECO
engine's timing view gives these pins a slow edge of their own (its output table for ``bnd_bwd_out[19]`` starts at
31.6 fF, the engine's own wire from its output buffer to the pin), and the kit update's 10% more capacitance takes
them over the limit with the top's load. A buffer at each pin in the top left the slews as they were and was taken
back. The routed repair's design repair, before it was switched off, buffered nets into and over the engines for
sharper edges and may have covered these pins; that was not checked. The next section gives the cause and the
fix.

The engine's cell area fell by 249 um\ :sup:`2` (4.5%) and the top's by 442 um\ :sup:`2` (14%); power moved by under
1 mW at each level, since a hold buffer switches only with its data. The ECO now changes more than before (937 and
650 instances against 203 and 0), within the 4% bar.

The updated top's electrical failure
------------------------------------

The failing pins sat on the ECO engine's output nets, and the engine's own slews at its ports showed the cause.
Placement does not hold every engine output register and its port buffer next to the pin, and for some ports the
port buffer drives a wire of up to 85 um to the pin on the block's edge. With the constraints' 10 fF port load,
the ECO engine's worst port came to 410 ps (``bnd_bwd_out[19]``), and 21 ports were over the slew stage's 290 ps
target; the original engine's worst was 384 ps. The top's timing view gives such a pin that slow edge, and the
10% more wire capacitance of the kit update took 16 top pins on two of those nets over 320 ps.

The kit update's ECO now splits each such wire after its routed repair (``flow/scripts/port_splits.tcl``, stage
``5_3_ports`` of ``eco/eco.mk``): a buffer halfway between the port buffer and the port, for each output whose slew
at the 10 fF load is over the slew stage's target (290 ps in the engine, 270 ps in the top). In the ECO engine the
21 ports came to 87 to 159 ps; the ECO top split none. The updated top's ``electrical`` check then passed, its
worst pin at 274.7 ps (``u_engine3/bnd_fwd_in[1]``), and its routed repair, which had added 524 buffers when the
new engine's edges were slow, added 185.

The same splits in the original flow were tried and taken back: they split seven engine ports (384 ps to 125 ps),
but the top rebuilt on the new engine views came out with its gated clock branches up to 80 ps apart, and the flat
skew rose from 59.6 to 85.1 ps, over the 80 ps target. The original layouts therefore keep their wires; the
original top loads those engine ports to 298 ps at most, under the limit. The specification gives the rule
(section *Port budgets*).

The final figures of both deliveries, from the clean ``make signoff`` run of release 1.1, are in the run record
*Release 1.1*.
