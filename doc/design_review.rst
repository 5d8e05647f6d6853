Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked
concrete cases through it. A second review of the plan added cases C1 to C4. Each row gives the failing case, its
severity, the fix in the specification, and the test, assertion or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's 256x128 model ORs each write into the old word, which starts unknown. A bank written by a
       second sector reads back the OR of both sectors.
     - serious
     - The project's own overwriting model for both SRAM types. The kit's models are never used.
     - top bench run ``workload`` (the third sector reuses bank 1 with bits cleared), engine bench run ``reuse``
   * - R2
     - With 7-bit branch metrics two ACS candidates can differ by 635, more than half the 10-bit range, and the LLR
       sums can spread over more than the whole range.
     - serious
     - Branch metrics limited to 102. LLR sums formed from state-0-relative metrics in 12 bits.
     - engine bench runs ``case`` with ``extremes`` and ``extremes_shift7``, the ACS spread assertion in
       ``acs_recursion``
   * - R3
     - A priori counted in link beats. Word 7 is still in the packer when the acquisition reads position 127.
     - serious
     - Pass p+1 starts when words 0 to 7 are written in every engine. Later windows wait on written words (the run
       rule with A(n)).
     - top bench run ``backpressure`` (slow, bursty a priori stream), engine bench run ``apriori``
   * - R4
     - A stall between an SRAM read and its capture loses the read, and every later position shifts.
     - serious
     - The metric banks are on the gated clock. The sample and a priori readers fetch only in run cycles into a
       skid buffer on the free-running clock.
     - engine bench runs ``sweep`` (a stall at every cycle position of a slot) and ``stalls``, the reader
       assertions
   * - R5
     - A core reset during a stall. Gated flops get no clock edge and keep the stalled pass's state.
     - serious
     - The clock gate's enable is ``run`` or reset.
     - engine bench run ``reset``, top bench run ``core_reset``
   * - R6
     - Pass 0 waits for a priori values that the LDPC decoder never sends, or reads stale values from the bank.
     - serious
     - The first-pass flag forces the a priori term to zero and exempts pass 0 from the a priori rule.
     - top bench run ``resets`` (first sector after reset from a random start state), engine bench run ``case``
       with ``first`` from a random start state
   * - R7
     - The kit update slows the ACS and max-tree selects and the SLVT carry cells, 60 to 90 ps on a loop, against
       35 ps of planned slack.
     - serious
     - The first sign-off keeps 60 ps of setup slack at SS and 55 ps of insertion in reserve. The update is tried on
       the first routed databases before RTL freeze.
     - kit-update trial on the first routed databases and its repeat on the second (run record "Kit update trial
       on the first routed levels"); the engine keeps the reserve, the top does not yet (listed as open in the
       README)
   * - R8
     - The top's IR share is unreachable with one feed point a bump.
     - serious
     - The drop is shared as 0.5% in the engine and 2.5% in the top, and each 16 um bump pad is contacted across
       its width on the M9 straps.
     - the ir check at each level and the summed-drop script of ``make own-checks`` (run record "Second whole
       sign-off runs")
   * - R9
     - With one register per boundary, engine k+1's new backward metric overwrites the one engine k still needs.
     - minor
     - The backward boundary uses the current pass's value, produced in slot 1 and used in slot 72.
     - top bench run ``workload`` over two passes, bit exact against the model
   * - R10
     - Boundary pins on the east and west edges leave engines 3 and 4 without a channel between them.
     - minor
     - Every engine signal pin is on the spine edge, the boundary buses at its corners.
     - the floorplan check (pin sides) in CI
   * - R11
     - The cell limits are twice the estimates, so the size check passes three times the planned size.
     - minor
     - No change. The limit is a ceiling, and the sizing parameter is judged against the estimates.
     - the first synthesis counts in the run records
   * - C1
     - No rule says which pass is a sector's last. The scheduler can wait for a priori values that never come, or
       take one sector's a priori values as the next one's.
     - serious
     - After each pass the LDPC decoder answers with the next pass's stream or with an ``apr_stop`` beat. The LDPC
       decoder limits the passes and so holds the sample rate.
     - top bench run ``workload`` (the second sector ends after pass 0)
   * - C2
     - After a core reset in mid-sector the rest of the interrupted sample and a priori streams is taken as the start
       of new ones.
     - serious
     - ``smp_first`` and ``apr_first`` mark first beats. After a reset beats are discarded until a marked one, and
       the LDPC decoder drops the sector in progress.
     - top bench runs ``core_reset`` and ``markers``
   * - C3
     - A tap write takes effect in the middle of a pass, so the two recursions of one window use different levels.
     - serious
     - TAPS and SCALE are captured with each sector's first beat and stay with its bank.
     - top bench run ``registers`` (a TAPS write during a pass)
   * - C4
     - Port delays had no stated clock reference, so an input path that fails on the chip could sign off clean.
     - serious
     - Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), for the top and for the
       engine's budgets.
     - sign-off's sdc and clocks checks, and the early run in CI
