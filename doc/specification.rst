Trellis detector specification
==============================

The trellis detector is the soft-output half of the read channel's turbo equalizer. It takes equalized 6-bit
samples from the FIR front end, four per cycle, and returns one 6-bit extrinsic LLR per bit of each 36,864-bit
codeword to the LDPC decoder, which answers with a priori LLRs for the next pass. The work is split over eight
identical engines. Engine e owns segment e, the 4,608 bits from position 4608e to 4608e + 4607, and all eight run
in lockstep on the core clock ``clk`` at 850 MHz (1.176 ns).

The block is built in two levels on ASAP7. The engine partition ``det_engine`` is hardened once and placed eight
times. The top level ``trellis_det`` holds the engines and the logic between them and the chip. The ports and
registers are specified in the interface document, which you need alongside this one when you verify the block.

Sector processing
-----------------

A sector (one codeword) arrives as 9,216 sample beats. The sample distributor writes engine e's segment into that
engine's next sample bank while the engines work on the previous sector from their current bank. When the sector
is complete and the previous sector has ended, the banks swap and pass 0 starts. Pass 0 uses no a priori values.
After each pass the LDPC decoder either sends the a priori stream for another pass or ends the sector with a stop
beat. Each engine delivers one extrinsic value per cycle, and the extrinsic link puts the eight values of one
segment position into one 48-bit beat.

A pass takes at most 4,800 cycles, so one sector time of 9,216 cycles holds about 1.9 passes. The LDPC decoder
decides how many passes each sector gets, and so it is the LDPC decoder that holds the sample rate. While a
sector's passes continue, the next sector waits in the next bank and the FIR is held off by ``smp_ready``.

Trellis and arithmetic
----------------------

Every engine is a 16-state max-log-MAP detector on a programmable five-tap partial-response target. The rules
below are bit exact, and the reference model (``model/detector.py``) implements exactly them.

Trellis
~~~~~~~

Bit b\ :sub:`i` has the symbol a\ :sub:`i` = 2b\ :sub:`i` - 1. The state before bit i is
s\ :sub:`i` = 8b\ :sub:`i-1` + 4b\ :sub:`i-2` + 2b\ :sub:`i-3` + b\ :sub:`i-4`. The branch that leaves state s
with bit b has the index j = 16b + s, and it enters state j >> 1. So bit 4 of j is the bit value, bits 3 to 0 are
the start state, and bits 4 to 1 are the end state.

The noiseless level of branch j is

   x\ :sub:`j` = h0·a(j[4]) + h1·a(j[3]) + h2·a(j[2]) + h3·a(j[1]) + h4·a(j[0]),  with a(1) = +1 and a(0) = -1.

The taps h0 to h4 are 6-bit signed numbers in sample units, so a level lies between -160 and 160.

Branch metrics
~~~~~~~~~~~~~~

For a sample y and the a priori value La of the same position, the branch metric of branch j is computed in these
steps:

#. The distance d = y - x\ :sub:`j` is limited to m = min(\|d\|, 31).
#. The channel cost is q = (m·m) >> shift, where shift (0 to 7) comes from the SCALE register.
#. The a priori cost is max(-La, 0) for a branch with bit value 1 and max(La, 0) for bit value 0. A positive La
   favours bit 1. In the first pass of a sector La is taken as 0.
#. The branch metric is the score gamma\ :sub:`j` = 102 - min(q + ap, 102), which lies between 0 and 102.

A larger metric means a more likely path, so the recursions select maxima.

Recursions
~~~~~~~~~~

State metrics are 10-bit unsigned numbers that wrap modulo 1024. Two metrics are compared by the 10-bit
two's-complement value of their difference, written signed10(c1 - c0). All 16 metrics equal to zero stand for
equal metrics.

The forward recursion computes, for every end state t, the candidates c\ :sub:`c` = alpha(j\ :sub:`c` & 15) +
gamma(j\ :sub:`c`) with j\ :sub:`c` = 2t + c, for c = 0 and 1. The new metric is c1 if signed10(c1 - c0) > 0 and c0
otherwise, so a tie keeps c0.

The backward and acquisition recursions compute, for every start state s, the candidates c\ :sub:`b` =
beta(j\ :sub:`b` >> 1) + gamma(j\ :sub:`b`) with j\ :sub:`b` = 16b + s, and select with the same rule.

alpha\ :sub:`i` is the forward metric before bit i, and beta\ :sub:`i+1` is the backward metric after bit i.

LLR and extrinsic value
~~~~~~~~~~~~~~~~~~~~~~~

For bit i the metrics are first taken relative to state 0, as alpha'(s) = signed10(alpha\ :sub:`i`\ (s) -
alpha\ :sub:`i`\ (0)) and beta'(s) = signed10(beta\ :sub:`i+1`\ (s) - beta\ :sub:`i+1`\ (0)). For every branch the
sum S\ :sub:`j` = alpha'(j & 15) + gamma\ :sub:`i`\ (j) + beta'(j >> 1) is formed in 12 bits. The LLR is the maximum
of S\ :sub:`j` over the 16 branches with bit value 1, less the maximum over the 16 branches with bit value 0. The
extrinsic value is LLR - La, limited to the range -32 to 31, where La is 0 in a first pass.

Pass schedule
-------------

A segment holds 72 windows of 64 bits, window W covering positions 64W to 64W + 63. A pass runs in 74 slots of 64
steps. Step k of slot t is written (t, k).

.. list-table:: Work in each slot
   :header-rows: 1

   * - Slot
     - Forward
     - Acquisition
     - Backward and LLR
     - Extrinsic out
   * - 0
     - window 0
     - window 1
     - idle
     - idle
   * - t = 1 to 70
     - window t
     - window t+1
     - window t-1
     - window t-2
   * - 71
     - window 71
     - idle
     - window 70
     - window 69
   * - 72
     - idle
     - idle
     - window 71, from the boundary metrics
     - window 70
   * - 73
     - idle
     - idle
     - idle
     - window 71

In step (t, k) the forward recursion uses position 64t + k, the acquisition recursion position 64t + 127 - k and
the backward recursion position 64t - 1 - k. The forward recursion runs on across windows without a reload. It
starts the pass from ``bnd_fwd_in``. The acquisition register holds zeros during step (t, 0). The backward register
holds beta\ :sub:`64t` during step (t, 0), which is the acquisition result computed in step (t-1, 63) for slots 1 to
71, and ``bnd_bwd_in`` for slot 72. The LLR of position p = 64t - 1 - k uses alpha\ :sub:`p`, the backward unit's
branch metrics of position p and the backward register during step (t, k).

Run cycles
~~~~~~~~~~

All engine timing is counted in run cycles. A run cycle is a clock cycle in which the engine's registered ``run``
is high, and only at the end of a run cycle does the engine's pipeline advance. Run cycle 0 is the first cycle
after ``ctl_start`` was taken at the engine pin. ACS step (t, k) is made in run cycle n = 7 + 64t + k.

.. list-table:: Pipeline around ACS step n
   :header-rows: 1

   * - Run cycle
     - Register holding the data of step n
   * - n - 3
     - word buffer of the stream reader (lane select into the next register)
   * - n - 2
     - reader output (sample and a priori value)
   * - n - 1
     - branch-metric stage 1
   * - n
     - branch metrics (32 of 7 bits), used by the ACS
   * - n + 1
     - LLR sums
   * - n + 2
     - first max-tree stage (four 4-input maxima for each bit value)
   * - n + 3
     - LLR (second max-tree stage and difference)
   * - n + 4
     - extrinsic value
   * - n + 5
     - engine output register

Memory accesses
~~~~~~~~~~~~~~~

Every macro is single-ported. No bank is read and written in one cycle.

.. list-table:: SRAM use in a pass
   :header-rows: 1

   * - Bank
     - Written
     - Read
   * - next sample bank (256x128)
     - by the sample packer, free-running clock
     - never during the pass
   * - current sample bank (256x128)
     - never during the pass
     - three stream readers, one word each per 18 positions
   * - a priori bank (256x128)
     - by the a priori packer, free-running clock
     - with the sample bank, same word address
   * - metric bank t mod 2 (64x256)
     - in slot t, address k in step (t, k), the forward register's alpha\ :sub:`64t+k`
     - in slot t+1
   * - metric bank (t-1) mod 2
     - never in slot t
     - in slot t, address 63 - k issued in run cycle n - 2 for step (t, k)

A word n of a sample or a priori bank holds positions 18n to 18n + 17, lane l in bits 6l + 5 to 6l. Bits 127 to
108 are written as zero. A metric word holds state s in bits 10s + 9 to 10s, and bits 255 to 160 are written as zero.

Two metric reads of every slot would meet the forward recursion's writes. For steps (t, 0) and (t, 1) the reads of
addresses 63 and 62 would be issued in steps (t-1, 62) and (t-1, 63), while the forward recursion writes those
addresses of the same bank. These two values are forwarded from the recursion instead. A forwarding register copies
the forward register at the end of step (t-1, 62) and gives alpha for step (t, 1). For step (t, 0) the LLR's
capture register loads the forward register directly at the end of step (t-1, 63), which is the cycle in which it
would have captured the macro's output.

The stream readers fetch a word no earlier than 8 run cycles before the first ACS step that uses it. Reads take
priority over writes, so a completed packer word waits in a write queue for a cycle without a read. It must be
written within 8 cycles of its last value reaching the engine pin, which an RTL assertion checks. At the start of
a pass the acquisition reader's words 7 and 6 and the forward reader's word 0 are fetched in run cycles 0 to 2.

Stall rule
~~~~~~~~~~

All engines advance together under one ``run`` enable from the scheduler. The recursions, branch-metric pipelines,
LLR unit, extrinsic unit, reorder buffer, output register and the two metric banks are clocked through one clock
gate whose enable is ``run`` or reset. A core reset therefore reaches every gated flop even during a stall.

A macro's output is not held when its enable is low, so every read path is built so that no read is lost to a stall:

* The metric banks are clocked by the gated clock. A read issued in one run cycle returns its word in the next run
  cycle, however many stall cycles lie between, so this path freezes with the pipeline it feeds.
* The sample and a priori banks are on the free-running clock, because writes must go on during a stall. A reader
  issues a fetch only in a run cycle and only when its skid buffer has a free entry for it, and the word is captured
  in the clock cycle after the fetch whether or not that is a run cycle.

Extrinsic order
~~~~~~~~~~~~~~~

The backward recursion produces each window's extrinsic values in reverse order. The reorder buffer holds 63
values. At step k of window A (positions 64A + 63 - k arriving) it reads entry f(k) to the output register and then
writes the arriving value into that entry, for k = 0 to 62. At k = 63 the arriving value (position 64A) passes
straight to the output register. The entry is f(k) = k for even windows and f(k) = 62 - k for odd windows, so an
entry is always read before it is overwritten.

Position p is in the output register during run cycle 139 + p. ``ext_valid`` is a register on the free-running
clock. It is high for exactly one clock cycle for each value, the cycle after the output register was loaded, and a
stall that starts in that cycle does not repeat it. ``ext_first`` marks position 0. The boundary strobes behave in
the same way.

Latency and pass length
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: First extrinsic value of a pass, counted from the cycle in which ``ctl_start`` is high at the pin
   :header-rows: 1

   * - Event
     - Cycle
   * - ``ctl_start`` in the pin register, first fetch issued (run cycle 0)
     - 1
   * - acquisition over window 1 starts (step (0, 0))
     - 8
   * - backward step over position 0 (step (1, 63))
     - 135
   * - LLR of position 0 in its register, after the sums and two max-tree stages
     - 138
   * - extrinsic value in its register
     - 139
   * - output register, ``ext_valid`` and ``ext_first`` at the pin
     - 140

Counted from the first sample read (run cycle 0) the latency is 139 cycles, within the limit of 141. The last value
(position 4607) is at the output during run cycle 4746, so without stalls it reaches the pin 4,747 cycles after
``ctl_start``. The top adds its own register stages before the engines and after them.

At the top ports a pass must end within 4,800 cycles. It is counted, with ``ext_ready`` held high, from the last
port event that the pass waits for to the pass's last extrinsic beat. For pass 0 that event is the later of the
sector's last sample beat and the previous sector's stop beat. For a later pass it is the later of the previous
pass's last extrinsic beat and the a priori beat of position 143. The top-level testbench measures this length.

Boundary metrics
~~~~~~~~~~~~~~~~

The forward metrics at the end of segment k are the forward ACS result of step (71, 63). They are loaded into
``bnd_fwd_out`` at the end of that step and start the forward recursion of segment k + 1 in the next pass. The
backward metrics at the start of segment k + 1 are the backward ACS result of step (1, 63), loaded into
``bnd_bwd_out``. They start the backward recursion of segment k over window 71 in slot 72 of the same pass, so the
backward boundary is trained in every pass, the first included. Forward boundary metrics are equal in the first
pass of a sector, and both codeword ends use equal metrics in every pass. The metric exchange in the top holds one
forward and one backward register for each of the seven inner boundaries, in the spine where the two neighbours meet.

Engine ports
------------

Every engine port except the clock and scan is registered inside the engine next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, driven by a register of the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the clock gate's test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``smp_valid``
     - in
     - 1
     - a sample beat for the next bank
   * - ``smp_first``
     - in
     - 1
     - the first beat of the segment (positions 0 to 3), which restarts the sample packer
   * - ``smp_data``
     - in
     - 24
     - four samples, lane k (bits 6k + 5 to 6k) is position 4b + k of segment beat b
   * - ``apr_valid``
     - in
     - 1
     - one a priori value
   * - ``apr_first``
     - in
     - 1
     - position 0 of a pass's a priori stream, which restarts the a priori packer
   * - ``apr_data``
     - in
     - 6
     - a priori value
   * - ``ext_valid``
     - out
     - 1
     - one extrinsic value, high for one cycle a value
   * - ``ext_first``
     - out
     - 1
     - position 0 of the pass
   * - ``ext_data``
     - out
     - 6
     - extrinsic value
   * - ``bnd_fwd_in``
     - in
     - 160
     - forward metrics at the segment's start, alpha_0
   * - ``bnd_bwd_in``
     - in
     - 160
     - backward metrics at the segment's end, beta_4608
   * - ``bnd_fwd_out``, ``bnd_fwd_out_strobe``
     - out
     - 160, 1
     - alpha_4608 of the segment, and its update strobe
   * - ``bnd_bwd_out``, ``bnd_bwd_out_strobe``
     - out
     - 160, 1
     - beta_0 of the segment, and its update strobe
   * - ``ctl_start``
     - in
     - 1
     - pass start
   * - ``ctl_first_pass``
     - in
     - 1
     - the pass is its sector's first, so the a priori term is zero
   * - ``ctl_bank``
     - in
     - 1
     - sample bank that the pass reads, the other bank taking writes
   * - ``ctl_run``
     - in
     - 1
     - run enable, common to all engines
   * - ``cfg_taps``
     - in
     - 30
     - h0 in bits 5 to 0 up to h4 in bits 29 to 24
   * - ``cfg_shift``
     - in
     - 3
     - channel-cost shift
   * - ``sts_busy``
     - out
     - 1
     - a pass is in progress
   * - ``sts_done``
     - out
     - 1
     - the last pass's last value has left, high until the next ctl_start

``ctl_first_pass``, ``ctl_bank``, ``cfg_taps`` and ``cfg_shift`` are sampled with ``ctl_start`` and may change
during the pass. ``bnd_fwd_in`` is used at the start of the pass and ``bnd_bwd_in`` at the end of step (71, 63), so
each must be stable from its neighbour's strobe until then. After reset the sample bank that takes writes is bank 1.

``bnd_fwd_out_strobe`` and ``bnd_bwd_out_strobe`` are the enables of the clock gates in front of the top's boundary
registers, so the 2,240 boundary flops (a forward and a backward register of 160 bits at each of the seven
boundaries) are clocked once a pass. Engine 0 holds the codeword's first segment and engine 7 its last, so engine
0's backward strobe and engine 7's forward strobe are left unconnected.

Flow control
------------

Scheduler
~~~~~~~~~

The scheduler in the top starts passes and drives ``run``. It keeps a copy of the engines' run-cycle count, because
``ctl_start`` and ``run`` reach all engines through the same register stages.

* Pass 0 of a sector starts when the sector's 9,216 beats are accepted, at least 12 cycles have passed since the last
  of them (so that every engine has written its last word), and the previous sector has ended. Starting pass 0 swaps
  the banks. After reset the first sector is written to bank 1.
* Pass p + 1 starts when every engine reports pass p done and a priori words 0 to 7 (positions 0 to 143) are
  written in every engine.
* In a pass after the first, ``run`` may be high for run cycle n only when words_written >= floor(A(n)/18) + 1,
  with A(n) = 64t + 127 and t = floor((n + 1)/64) for t up to 70, and all 256 words for larger t. A(n) is the highest
  position that an acquisition fetch may read up to run cycle n. The scheduler counts a word as written once its
  18th value was forwarded to the engines at least 12 cycles earlier, which covers the spine registers, the pin
  register, the packer and the write queue.
* ``run`` is also low when the extrinsic FIFO has fewer free entries than the beats that can still arrive after
  ``run`` falls. An RTL assertion shows that the 16-entry FIFO never overflows.

Pass 0 needs no a priori values. The first-pass flag forces the a priori term to zero in the branch-metric and
extrinsic units, so neither the bank's contents after reset nor an earlier sector's values can reach an output.

A priori link
~~~~~~~~~~~~~

When every engine reports a pass done, the link opens and waits for a first beat. A beat with ``apr_first`` starts
the stream of 4,608 beats for the next pass, and the link stays open for the rest of the stream while that pass
runs. The stream's last beat closes the link until the pass is done, because the pass may still read the bank. A
beat with ``apr_stop`` ends the sector and closes the link until pass 0 of the next sector is done. Each beat carries
one value for each engine at the same segment position.

Taps and scale
~~~~~~~~~~~~~~

The TAPS and SCALE registers are captured when a sector's first sample beat is accepted, and the captured set stays
with that sector's bank. The engines receive it with every ``ctl_start`` of that sector and recompute their level
tables from it before the first branch metric of the pass. A tap change therefore takes effect at a sector boundary,
never in the middle of a pass.

Wordlengths
-----------

Samples, a priori values, extrinsic values and taps are 6-bit two's-complement numbers, fixed by the interfaces. State metrics are 10 bits with
modulo normalization, which gives the 160-bit metric buses. Two candidates in one compare differ by at most the
metric spread over four steps of channel memory plus one branch metric, five branch metrics in all. That must stay
below 512, so the branch metric is limited to 102. In the LLR unit the metrics are taken relative to state 0, and
the sums, maxima and difference fit 12 bits.

The remaining choices (the distance limit of 31, the channel-cost shift and the LLR unit's widths) follow the
overflow-probability method of the thesis on stochastic dynamic-range evaluation (chapter 3, Stochastic Approach for
Dynamic Range Estimation). The study is ``model/wordlength.py``, and its results are given below.

The study runs four sectors at each of 10, 12 and 14 dB (SNR = 10 log10(sum of h\ :sub:`k`\ :sup:`2` over
sigma\ :sup:`2`)) through passes 0 and 1, with a priori values of 2 nats in pass 1. It takes the distribution of each
limited quantity from the model's histograms and adds up the probability mass outside the format's range. Where no
value fell outside, the table gives the 95% bound 3/N.

.. list-table:: Overflow probabilities (default target, shift 3)
   :header-rows: 1

   * - Quantity
     - Limit
     - Observed
     - P(overflow)
   * - channel distance \|d\|, all branches
     - 31
     - 0 to 61
     - 0.16
   * - branch cost q + ap, all branches
     - 102
     - 0 to 152
     - 0.21
   * - branch cost on the transmitted path
     - 102
     - \|d\| up to 24
     - below 7e-6
   * - ACS candidate difference
     - 511
     - up to 288 (506 in the extremes case)
     - below 1.1e-6, hard bound 510
   * - LLR sum
     - 12 bits
     - -590 to 672
     - below 1.1e-7, hard bound -816 to 918
   * - LLR
     - 12 bits
     - -231 to 222
     - below 3.4e-6
   * - extrinsic value, pass 0 and pass 1
     - 6 bits
     - -198 to 200 and -213 to 202
     - 0.76 and 0.88

The distance limit changes no branch metric while the shift is 3 or less, because 31 x 31 >> 3 = 120 already
exceeds the branch-metric limit. From shift 4 up it changes 15% of the branch metrics, all on branches far from the
sample. The branch-metric limit acts on a fifth of all branches, but on the transmitted path only when \|d\| >= 29,
which is 6 sigma at 10 dB. The ACS and LLR widths have hard bounds inside their formats. The sums would fit 11 bits,
and 12 bits are kept.

The 6-bit extrinsic value is saturated for most bits, so its cost is judged by performance rather than by how often
it saturates. A sweep of the shift at 12 dB measures the mutual information between the 6-bit extrinsic values and
the bits. Shift 3 gives the most (0.9688 in pass 0 and 0.9882 in pass 1), and shifts 2 and 4 are within 0.002.
Shift 7 loses through coarse channel costs, and shifts 0 and 1 through limited branch metrics. The reset value of
SCALE is therefore 3.

The study's target is h = (6, 11, 8, 3, 1), which peaks at 29 and clips 1 to 3% of the 6-bit samples. A hotter
target such as (8, 14, 10, 4, 1) peaks at 37, clips 13% of the samples, and raises the fixed-point error rate 10 to
50% above the floating-point model. The window schedule with 64-bit acquisition gives the same error rate as a
full-block backward pass.

.. list-table:: Bit-error rate, fixed point against floating point (147,456 bits a row)
   :header-rows: 1

   * - SNR
     - Fixed, pass 0
     - Float, pass 0
     - Fixed, pass 1
     - Float, pass 1
   * - 10 dB
     - 3.36e-2
     - 3.30e-2
     - 7.17e-3
     - 7.18e-3
   * - 12 dB
     - 6.62e-3
     - 6.41e-3
     - 1.55e-3
     - 1.44e-3
   * - 14 dB
     - 6.92e-4
     - 6.10e-4
     - 1.56e-4
     - 1.29e-4

At 14 dB a row holds about 100 errors, so its figures carry about 10% statistical spread. The a priori values of the
study are Gaussian LLRs, not an LDPC decoder's output, so the pass-1 figures depend on that choice.

Clocks, resets and modes
------------------------

``clk`` runs the top and all engines at 1.176 ns. ``reg_clk`` runs only the register port at 5.0 ns and is
asynchronous to ``clk``. Every reset pin has its own synchronizer with asynchronous assertion and synchronous
release, and clears only its own domain. The engines' ``rst_n`` is synchronous, driven by a register of the top.

.. list-table:: Resets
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

A core reset alone leaves the register port running. While the core is in reset, an access ends with
``reg_slverr`` and has no effect. After the reset the sample distributor discards beats until one with
``smp_first`` arrives. The a priori link stays closed until the first pass after the reset is done, and then discards
beats until a marked one arrives. The LDPC decoder must drop the sector in progress. A register-port reset alone
leaves the core running. The core half of the handshake sees the request fall and drops its acknowledge, and the
next request starts only when the acknowledge is seen low. A master keeps its access while ``reg_ready`` is low, so
an access held through a register-port reset is issued again after it, and a write that had already reached the
core is made twice.

The 32 ``clk`` cycles cover the synchronizer, the register stages that carry the engines' reset and the clock
gate's forced enable, with a margin for the stages added by the layout. The 4 ``reg_clk`` cycles cover the port's
synchronizer and the clearing of its handshake state.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and ``clk`` and ``reg_clk`` both run at
10 ns. Every flip-flop is a scan flip-flop except the reset synchronizers, because the kit has no scan flip-flop
with an asynchronous reset. Top chains 0 to 7 are in the ``clk`` domain: chain e enters the four chains of engine e
from ``scan_in[e]``, one after another, and then passes through a share of the top's own flops to ``scan_out[e]``.
The RTL of the top joins the engines' chains so; the top's own flops are stitched in the layout. Chain 8 holds the
``reg_clk`` flops. Every clock gate is the kit's
ICG with its test enable tied to ``scan_en``.

The layout stitches each chain after the first global placement, which fixes its flops, its length and its ends,
and orders it again once the clock tree is built. The flops of a chain are grouped by the leaf net of the tree that
clocks them, the groups follow one another from the latest mean clock arrival to the earliest, and each group is
walked from one flop to its nearest neighbour; a synchronizer's second stage still follows its first. Only the
group nearest the chain's input and the group nearest its output are taken out of that order and put at the ends,
so that the paths from and to the chain's ports stay short. A shift between two flops of one leaf then sees only
that leaf's own spread, a few ps, and every other crossing from one leaf to the next, the crossings between a clock
gate's branch and the free branch included, goes from a later clock to an earlier one, which adds to its hold slack
instead of taking from it. The two crossings next to the end groups may go the other way, and the hold repair after
routing covers them. No lock-up latch is needed, because each chain
stays in one clock domain and shifts at 10 ns, so setup has the whole period. The order by placement alone had left
about a third of all hops crossing leaves, up to 9 ps towards a later clock.

In the shift mode every engine port has a budget of 5.0 ns outside the engine, half the 10 ns period. The scan
ports of engine e meet the top's chain e, from ``scan_in[e]`` at the die edge or from the engine's own previous
chain, across at most the spine; the other ports hold still while the chains shift, and their budget only bounds
their paths. Half the period leaves each side far more than such a hop needs, and the top's own shift budget of
3.0 ns at its pins stays separate.

Port budgets
------------

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF in the constraints. Port delays count from the
mean clock arrival at the block's registers, which stands for a neighbour whose clock is balanced to the same
insertion delay. So a budget of 590 ps at an output leaves the block 1,176 - 35 - 590 = 551 ps from its register's
clock to the pin, whatever the insertion delay is.

.. list-table:: Top port budgets (outside the block)
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
   * - ``smp_*``
     - ``clk``
     - 420 ps in and out
   * - ``apr_*``, ``ext_*``
     - ``clk``
     - 590 ps in and out
   * - ``reg_*``
     - ``reg_clk``
     - 2.5 ns in and out
   * - every port in ``shift``
     -
     - 3.0 ns

Every stream input of the top except ``ext_ready`` goes straight into a register at the pin, and every output
comes from one. The handshake outputs and ``ext_first`` then pass an AND gate with the core reset synchronizer's
output, and the register port's outputs one with its own synchronizer's output, so that each falls as soon as its
reset is asserted. The registers behind them clear at a later edge, because every flip-flop but the synchronizers
is a scan flip-flop with a synchronous reset. The readies are computed from these registers, so a ready cannot see the beat offered in its own
cycle. To avoid taking a beat that the block cannot hold, each ready drops for one cycle after any cycle in which the
beat it may have admitted could close its port. The beats reach the engines' spine registers two cycles after they
are taken. ``ext_ready`` enables the output register through one gate and is copied into a register, and the FIFO's
pointer and count follow that copy one cycle late. The count is then at most one beat high, which keeps the run rule
on the safe side. The register port's inputs reach only a few gates before their registers, well inside the 2.5 ns
left of the ``reg_clk`` period.

Every engine port except clock and scan is registered inside the engine, in most cases next to its pin (see
below), and every top register that meets an engine port stands in the spine next to that engine's pins. The
engine's budget is therefore set at 500 ps outside the engine for every input and output, which leaves 641 ps
inside for a pin register's input path and its clock-to-output path, and the same in the top for the short wire to
the neighbouring spine register.

Each engine port's buffer is placed at its pin: the buffer that drives an output port, and the first buffer behind
an input port. Global placement had pulled some port buffers towards their logic, up to 85 um from the pin on the
block's edge, and the long wire from such a buffer slowed the port's edge. With the constraints' 10 fF load the
release 1.1 engine's worst ports reached 384 and 333 ps on the installed kit and 410 ps after the kit update,
against the 320 ps slew limit. With the buffer at the pin, the long wire runs between the logic and the buffer,
inside the block, where the design repair buffers it like any other net. Every output port must come within the
engine's slew target of 290 ps at SS with the 10 fF load on the extracted wires. The constraints of both levels state the 320 ps
slew limit on every port with ``set_max_transition``, because a port has no limit of its own in Liberty, and the
sign-off command's electrical check reads a port's limit from them. The engine's timing view gives
the top a port's slew from the port buffer's table, so a port that met this only through the top's smaller load
would be hidden from the integrator.

The kit update's ECO keeps its port split stage at both levels: a buffer halfway along each output wire whose
port slew at the 10 fF load still exceeds the slew target (290 ps in the engine, 270 ps in the top) after the
update's wire capacitance.

Floorplan
---------

The top is a 2:1 rectangle. The engines stand in two rows of four around a horizontal spine channel, engines 0 to 3
in the north row from west to east and engines 7 to 4 in the south row from west to east, so that segment
neighbours abut and engines 3 and 4 meet at the east end. North-row engines are placed R0 and south-row engines
R180, so every engine's pins face the spine. The spine and the vertical channels are 10 um wide, and the die margin
is 5 um. Samples enter at the west end of the spine, the LDPC links leave at the east end, and the register port,
clocks, resets, ``scan_en`` and the register port's chain ends (``scan_in[8]``, ``scan_out[8]``) sit at the south
centre. The ends of chain e, ``scan_in[e]`` and ``scan_out[e]``, sit on the die edge beside engine e, the north edge
for engines 0 to 3 and the south edge for engines 4 to 7, above or below that engine's own scan pins. From the south
centre the far chains had needed up to 460 um of buffered wire, which left the top only 53 ps of setup slack in the
functional mode.

The plan sized an engine of about 24,000 cells and 7,326 um\ :sup:`2` of SRAM at 54% utilization, counted as
standard cells plus macros over the core, to about 141 um square. The first placed engine holds 35,700 cells with
5,150 um\ :sup:`2` of cell area, so the same utilization needs (5,150 + 7,326) / 0.54 = 23,100 um\ :sup:`2` of core.
On the placement grid this gives an engine of 154.3 by 154.4 um, and the top follows at
5 + 4 x 154.3 + 3 x 10 + 5 = 657.3 um by 5 + 2 x 154.4 + 10 + 5 = 328.9 um, which keeps the 2:1 ratio. The outline
is frozen at RTL freeze.

In the engine, the spine-facing edge is south and every signal pin is on it. The three 256x128 macros stand along
the north edge at the west, each mirrored so that its pins face east into a 5 um escape channel. The two 64x256
macros stand one above the other along the east edge at the north, with their pins facing west. The forward-boundary
input and backward-boundary output are at the west corner of the south edge, the forward-boundary output and
backward-boundary input at the east corner, sample, a priori, control and scan pins in the middle, and the extrinsic
pins east of them. The clock pin is at the middle of the south edge. Engines route signals on M1 to M5 and the top
on M1 to M7, so the top can cross the engines on M6 and M7. M8 and M9 carry only power.

Power grid
----------

The engine grid has M1 rails and M5 straps, which also cross the SRAMs' M4 supply pins, and its supply pins are its
M5 straps. The top has an M8 and M9 mesh, with M6 and M7 straps down to the engines' M5 straps and to the channel
rows. The chip feeds the block through bumps on M9, one per rail every 50 um in a staggered array, each a 16 um pad
contacted across its width on the M9 straps. The 3% static drop limit is shared as 0.5% inside the engine, which
is fed over all its M5 straps, and 2.5% in the top, with 4 mW for each 256x128 macro and 3 mW for each 64x256 macro.

Clock tree
----------

The ``clk`` pin at the south centre feeds a trunk up the middle vertical channel to the centre of the spine, and an
H-tree along the spine ends at the eight engine clock pins. Insertion delay is at most 595 ps from the block pin to
every flop and macro at the slow corner, and skew at most 100 ps.

Inside the engine each SRAM is clocked by a buffer of its own, a copy of the nearest register leaf's buffer fed
from that leaf's parent net. Where the SRAM's pin faces an escape channel the buffer stands below the macro and
drives a long wire up to the pin; an SRAM whose clock then comes more than 10 ps after the registers' mean arrival
is fed from one level higher up the tree. Two of the five had come 26 ps late and were the latest sinks of the
whole block.

In the top, the trunk and the H-tree are placed by script, and the tree builder adds a tree under the top's
ungated registers and under each clock gate. The gates hang on one root buffer at the spine's centre. The tree
builder balances the registers behind one gate, but not one gate against another, and in release 1.1 the means of
the gated branches lay between 359 and 400 ps at SS around the engines' 386 ps. The balance is therefore set in
two steps. After the tree is built, every gate whose registers lead the engines' registers by more than 7.5 ps on
globally routed wires is given a delay cell (``BUFx2_ASAP7_75t_R``) ahead of its clock pin, one per round. Global
routes are not the routed result, so after detailed routing each branch is measured again at SS on the extracted
wires, against the engines' registers (each engine pin's arrival plus the engine's mean insertion from its slow
view):

#. A branch (the ungated registers' buffer or a clock gate) whose registers lead by more than 15 ps gets delay
   cells of the same kind ahead of its head, one for each 35 ps of lead, which is what one such cell adds on the
   routed wires; one that lags by more than 25 ps loses one of the delay cells ahead of it. Only
   the new cells are legalized and only their nets routed again, in up to two rounds.
#. The threshold flavour (RVT, LVT or SLVT) of the H-tree's halves and leaves is chosen to bring the eight engine
   pins together, and that of each branch's delay cells, its head and the tree buffers that the head drives, to
   bring the branch's mean within a few ps of its goal. The flavours share one outline and one pin layout, so no
   wire moves. SLVT is used only at x2 and above, which the updated kit keeps.

A branch's goal, and the lead and lag above, count from 10 ps before the engines' registers' mean, or later where
the branch's earliest register would otherwise come less than 2 ps after the engines' earliest register (the
earliest engine pin plus the engine's shortest clock path in its slow view). The engines' own registers span about
43 ps around their mean, so a top branch inside that span widens no skew. The 10 ps are for the port budgets, which
count from the top's mean clock arrival (section *Port budgets*): the scan inputs into the engines cross about
100 um of die margin without rows before their first buffer, and with the top's registers on the engines' mean they
kept only +125.5 ps of setup at sign-off. No cell is taken out for a lag of less than 25 ps. Timing repair on the routed wires follows. The flow reports each branch's mean
arrival and spread at SS beside the engines' registers (``make clock-branches``).

.. list-table:: Clock budgets
   :header-rows: 1

   * - Share
     - Insertion
     - Skew
   * - top pin to each engine pin
     - 280 ps
     - 30 ps between engine pins
   * - inside an engine
     - 260 ps
     - 50 ps
   * - held back for the kit update's wire capacitance
     - 55 ps
     -
   * - the top's own flops
     - balanced to the engines' flops
     - 20 ps

Timing, size and threshold voltage
----------------------------------

Timing is closed at the SS corner (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, and hold also at FF with
8 ps. The first sign-off keeps at least 60 ps of setup slack at SS on both levels, because the kit update later
adds 10% wire capacitance and replaces banned cells. Hold is repaired in two steps at both levels. Before routing,
the repair aims at 5 ps of hold slack at FF. After detailed routing, a repair on the extracted routed wires aims at
10 ps, inserts or sizes cells only where the routed wires left less, and routes their nets again. The same repair
raises setup slack to 135 ps in the engine and 150 ps in the top by the flow's extraction, so that the figures of
release 1.0 stay a floor. Routing moves clock and data wires by a few ps either way, and a single margin before
routing that covered this had to be large (20 ps in the engine, 30 ps in the top), which padded every short scan
hop: release 1.0 carried 3,406 hold buffers in each engine and 6,695 in the top. In the top, the repair before routing times the
globally routed wires. The placement estimate prices the H-tree to the engines about 90 ps slower than its routes,
which made every engine input's capture clock late, and release 1.1 carried 410 hold buffers on engine inputs
that the routed wires did not need. Once routed, three kinds of end
need delay: inputs from ports, whose budget gives no hold time outside the block, up to 27 ps in the engine and 37
ps in the top; SRAM inputs, whose model asks 50 ps of hold, up to 30 ps; and, with the chains in placement order,
scan hops between the top's clock-gate groups, up to 39 ps, which the chain order of section Clocks, resets and
modes removes. The hold delay cells HB2xp67 to HB4xp67 in LVT and RVT serve these, so that one or two cells stand
where a chain of buffers stood. The SLVT ones stay out of use because the kit update bans SLVT cells below x2, and
HB1xp67, which delays no more than a BUFx2, because setup and slew repair took it as a weak small buffer. Flat
timing across both levels must time each input of a gate on its own, as sign-off does. A timer that takes the
inputs of a gate that share one net as switching together (an AO32 with two inputs tied, for example) reads such
hold paths up to 16.5 ps shorter, which once made the flat figure inside the engines 7 ps worse than the engine's
own run. LVT is the base flavour, RVT serves paths with slack, and SLVT is at most 25% of cells.

The flow's extraction reads the long clock wire from an SRAM's clock buffer up to its pin about 15% faster than the
sign-off command's, which left an SRAM input of the updated engine 6.3 ps short of hold at sign-off while the flow
saw +3.8 ps. The routed stages therefore time each SRAM's clock wire 25% slower at the late edge, in place of the
constraints' 5%, and the slew stage that follows leaves any hold buffer under the 320 ps limit at its size, because a
larger cell takes the delay away.

The layout's don't-use list keeps the fractional-drive cells out, with the hold delay cells named above as the
only exception, and every stage that repairs timing must set it. The floorplan step repairs setup before any later
stage sets it, and took 6,141 such cells into each release 1.1 engine (``INVxp33`` and ``NOR2xp67`` among them),
of which about 4,200 stayed to the end. It now reads the list before its repair. No delivered database may hold a
cell of the list. The clock gates are not on the layout's list, because the RTL instantiates them and no repair
adds one, but synthesis still may not infer any.

The sizing parameter ``NUM_STATES`` sets the trellis size. 16 states are planned, and 8 with reduced-state tap
feedback are allowed if the engine synthesizes far over its estimate of 24,000 cells. The first synthesis gave
32,717 cells with 16 states, 36% over the estimate and under the limit of 48,000. An 8-state engine would still need
32 branch metrics a step, because each of its 16 branches needs both values of the fed-back bit, and it would add
the survivor bit's select to every ACS loop. It would save only half of the recursions, the LLR sums and the metric
buses, about 5,000 cells by the per-unit counts, and it would lose detection performance. ``NUM_STATES`` is
therefore 16. The top synthesized to 8,871 cells against its estimate of 14,000.

The planned size follows the design as built. An engine synthesizes to about 32,300 cells and is placed and
routed with about 36,800, including its port, repair and hold buffers and its clock tree. With the top's about
17,600, the block holds about 312,000 placed cells, against the statement of work's estimate of 206,000.

Spare cells
-----------

Both levels carry spare cells from their first tape-out, so that a functional change after tape-out can be made in
the metal layers alone. The spares stand in groups of one fixed mix, each with its own tie cell:

.. list-table:: Spare group
   :header-rows: 1

   * - Instance
     - Cell
   * - ``spare_gN_inv0``, ``spare_gN_inv1``
     - ``INVx2_ASAP7_75t_R``
   * - ``spare_gN_buf``
     - ``BUFx2_ASAP7_75t_R``
   * - ``spare_gN_nand2``
     - ``NAND2x1_ASAP7_75t_R``
   * - ``spare_gN_nor2``
     - ``NOR2x1_ASAP7_75t_R``
   * - ``spare_gN_aoi21``
     - ``AOI21x1_ASAP7_75t_R``
   * - ``spare_gN_oai21``
     - ``OAI21x1_ASAP7_75t_R``
   * - ``spare_gN_xor2``
     - ``XOR2x1_ASAP7_75t_R``
   * - ``spare_gN_xnor2``
     - ``XNOR2x1_ASAP7_75t_R``
   * - ``spare_gN_dff``
     - ``SDFHx1_ASAP7_75t_R``
   * - ``spare_gN_tie``, driving net ``spare_gN_lo``
     - ``TIELOx1_ASAP7_75t_R``

The cells are RVT at x1 or x2 drive, and the gates have at most three inputs, so neither the layout's don't-use
list nor the kit update removes any of them. A group takes two stacked rows about 2.5 um wide.

The groups are placed after global placement, before detailed placement, on a lattice over the rows where the
level's logic stands. The engine's lattice is square with an 18 um pitch from (10.08, 10.08) um. The top's pitch is
a quarter of an engine's width plus a channel, 41.08 um, with one lattice row on the spine's centre line and
lattice columns on the centre lines of the three channels, so that its groups stand in the spine and the channels
and none in the die margin. Each lattice point takes a group at the nearest place where two stacked rows are free
of fixed cells, if that place is within half a pitch. The rows are then sampled every 2 um along every fourth row,
and a sample that has no whole group within 26 um (x plus y, to the group's farthest corner) gets a group of its
own at the nearest place. The rule is that every standard cell of a level has a whole group within 30 um, and the
4 um between the two distances are for the cells that later stages add or move. Spares must be at least 1% and at
most 3% of the level's placed cells. The groups are placed FIRM, so detailed placement, the tree builder's
legalization and the kit update's ECO leave them where they are.

Every input of a spare, the flip-flop's CLK, D, SE and SI included, is tied to its group's tie cell, and every
output is left unconnected. A metal change therefore frees a spare input by moving that one connection. The clock
pin is tied too, so the tree builder never sees a spare flip-flop as a sink. The tie nets and the combinational
spares are marked dont_touch, so no repair buffers or resizes them. The flip-flops are left free of it, because
the tree builder stops on a dont_touch flip-flop.

A metal-only ECO uses the spares as follows:

#. A spare is taken into use by moving the inputs that the change needs from its tie net, and its output is joined
   to the nets it must drive. No cell is added, moved or resized, and only the changed nets are routed again. Their
   antenna violations are mended with jumpers, never with diodes.
#. A spare flip-flop is clocked from the nearest leaf of the tree that clocks the registers it works with: its CLK
   pin joins the leaf net of that tree buffer, behind the same clock gate where those registers have one. The
   sign-off command's frozen clock tree then lists the flip-flop as an added sink, and the ECO's configuration
   names it under ``except`` with that reason.
#. SE and SI stay on the tie net, so the new flip-flop shifts nothing and stays out of the chains, and the scan
   shift check and the chain file stay as they are. The flip-flop and its fan-in lose scan coverage, and the ECO's
   record says so.

Kit update
----------

After the first sign-off a script applies the kit update to a copy of the installed kit at build time. It bans
SLVT cells below x2 drive and AOI, OAI, AO and OA gates with more than three inputs in every flavour, and raises M1
to M7 wire capacitance by 10% in both the router's layer RC and the extraction rules. The update is closed as an
ECO on each signed-off database. It replaces every banned instance, changes at most 4% of the other instances at
each level, and keeps outlines and macros fixed.
