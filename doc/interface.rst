Trellis detector interface
==========================

This document gives what you see at the ports and registers of ``trellis_det``, in enough detail to verify the
block from it. The arithmetic and the pass schedule are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously, at least 32 ``clk`` cycles
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 5.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register-port reset, active low, at least 4 ``reg_clk`` cycles
   * - ``smp_data``
     - in
     - 24
     - ``clk``
     - four two's-complement samples, lane k (bits 6k + 5 to 6k) is sample 4n + k of beat n
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - marks the first beat of a sector
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - sample handshake
   * - ``apr_data``
     - in
     - 48
     - ``clk``
     - lane e (bits 6e + 5 to 6e) is the two's-complement a priori value for engine e at one segment position
   * - ``apr_first``
     - in
     - 1
     - ``clk``
     - marks the first beat (position 0) of a pass's a priori stream
   * - ``apr_stop``
     - in
     - 1
     - ``clk``
     - a beat that ends the sector; its data is ignored
   * - ``apr_valid``, ``apr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - a priori handshake
   * - ``ext_data``
     - out
     - 48
     - ``clk``
     - lane e is engine e's two's-complement extrinsic value at one segment position
   * - ``ext_first``
     - out
     - 1
     - ``clk``
     - marks the first beat (position 0) of a pass
   * - ``ext_valid``, ``ext_ready``
     - out, in
     - 1, 1
     - ``clk``
     - extrinsic handshake
   * - ``reg_sel``, ``reg_enable``, ``reg_write``
     - in
     - 1 each
     - ``reg_clk``
     - register access control
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - byte address, bits 1 and 0 zero
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ready`` on a read
   * - ``reg_ready``
     - out
     - 1
     - ``reg_clk``
     - ends the access phase
   * - ``reg_slverr``
     - out
     - 1
     - ``reg_clk``
     - error response, valid with ``reg_ready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains, 0 to 7 in the ``clk`` domain, 8 in the ``reg_clk`` domain

Streams
-------

The three streams use a valid and ready handshake. A beat is transferred in a cycle in which both are high, the
sender must not withdraw a beat once valid is high, and no ready is high while the logic behind it is in reset.

Samples
~~~~~~~

A sector is 9,216 beats, and its first beat carries ``smp_first``. The sample distributor sends beats 1152e to
1152e + 1151 to engine e. ``smp_ready`` is high when the core is out of reset and the next bank can take the sector,
and it falls after the last beat of a sector until that sector's pass 0 starts. At the sustained rate the FIR is
therefore held off while passes of the previous sector continue.

While only the last beat of a sector is missing, ``smp_ready`` is low in every cycle that follows a cycle in which it
was high, so it is high at most every second cycle. A sender that offers the last beat right after the one before
it sees no gap.

A priori values
~~~~~~~~~~~~~~~

A pass's a priori stream is 4,608 beats, beat n holding position n of every segment, and its first beat carries
``apr_first``. When every engine has finished a pass, the link opens for the LDPC decoder's answer, which is one of
these:

* the stream for the next pass, starting with a beat with ``apr_first``
* one beat with ``apr_stop``, which ends the sector

The next pass starts as soon as positions 0 to 143 (words 0 to 7) are written in every engine. From then on the
engines stall whenever the acquisition would read a word that is not yet written, so the stream may arrive at any
rate, and the link stays open for the rest of it while the pass runs. The stream's last beat closes the link until
the pass that reads it has finished, because that pass may still read the bank. A stop beat closes it until pass 0
of the next sector has finished.

While the link waits for a first beat or a stop beat, and while only the last beat of a stream is missing,
``apr_ready`` is low in every cycle that follows a cycle in which it was high. Such a beat is therefore taken at most
every second cycle, and no beat is taken after the one that closes the link.

Extrinsic values
~~~~~~~~~~~~~~~~

Each pass gives 4,608 beats, the first with ``ext_first``. The beats leave through a 16-entry FIFO. When
``ext_ready`` is low long enough to fill the FIFO, all engines stall together, and no beat is lost or repeated.

Registers
---------

Accesses use two phases on ``reg_clk``. In the setup phase ``reg_sel`` is high and ``reg_enable`` low. In the
access phase both are high, and the phase ends in the cycle in which ``reg_ready`` is high. ``reg_addr``,
``reg_write`` and ``reg_wdata`` must stay stable until then. Each access crosses into the core clock domain and back.
While the core is out of reset, ``reg_ready`` is high at the 4th or 5th ``reg_clk`` edge after the first edge of the
access phase, and at the 6th at most when the access follows another at once. A read returns every change that the
core made before the first edge of its access phase.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54440100
     - block identifier, version 1.0
   * - 0x004
     - TAPS
     - RW
     - 0x00000000
     - h0 in bits 5 to 0, h1 in 11 to 6, h2 in 17 to 12, h3 in 23 to 18, h4 in 29 to 24, each two's complement
   * - 0x008
     - SCALE
     - RW
     - 0x00000003
     - channel-cost shift in bits 2 to 0
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - bit 0 pass running, bit 1 next bank full (from a sector's last sample beat until its pass 0 starts), bit 2
       sector active (from the start of pass 0 until the sector's stop beat), bits 7 to 4 number of the running or
       last pass of the active sector (stays at 15 beyond, reads 0 between sectors)
   * - 0x010
     - SECTORS
     - RO
     - 0x00000000
     - sectors ended, wraps
   * - 0x014
     - PASSES
     - RO
     - 0x00000000
     - passes finished, wraps
   * - 0x018
     - ERRORS
     - W1C
     - 0x00000000
     - bit 0 sample beat discarded, bit 1 sector restarted by ``smp_first``, bit 2 a priori beat discarded,
       bit 3 a priori stream restarted by ``apr_first``

Unused bits read as zero and are ignored on writes. An access to any other offset, an access with ``reg_addr``
bits 1 and 0 not zero, and a write to an RO register end with ``reg_slverr`` and have no effect.

The core's registers change a fixed number of ``clk`` cycles after the port events below, counted from the edge at
which the beat is transferred. A pass starts in the core, where the ports cannot see it, so its changes are given
from the event that lets it start.

.. list-table:: Register changes after port events
   :header-rows: 1

   * - Event
     - Change
     - ``clk`` cycles
   * - sample beat discarded, ``smp_first`` in a sector, a priori beat discarded, ``apr_first`` in a stream
     - ERRORS bit 0, 1, 2 or 3 set
     - 1
   * - a sector's last sample beat
     - STATUS bit 1 set
     - 1
   * - a sector's last sample beat and the previous sector's stop beat
     - pass 0 starts: STATUS bits 0 and 2 set. One cycle later STATUS bit 1 clears and ``smp_ready`` rises
     - 14 after the sample beat or 2 after the stop beat, whichever is later
   * - stop beat
     - STATUS bit 2 and bits 7 to 4 cleared, SECTORS incremented
     - 1
   * - a priori beat of position 143
     - the next pass starts: STATUS bit 0 set, bits 7 to 4 incremented
     - 14
   * - a pass's last extrinsic beat
     - STATUS bit 0 cleared, PASSES incremented, ``apr_ready`` high
     - 0 at most, earlier while ``ext_ready`` holds the last beats back

STATUS bit 2 is low for only one cycle between two sectors that follow at once, so a read rarely sees it low, and
SECTORS is the register that counts sector ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - TAPS or SCALE written while a pass runs, or while a sector is being received
     - The registers change at once and read back the new value. The detector captures them with the next sector's
       first accepted sample beat, so the sector in progress and every pass already started keep their values.
   * - TAPS written twice before a sector's first beat
     - The later value is used.
   * - TAPS written in the core at the ``clk`` edge after the one at which a sector's first beat is transferred
     - The sector keeps the old value, and the new one applies from the next sector. A write made at the transfer
       edge or earlier applies to this sector.
   * - ERRORS cleared by a write in the same core cycle as a new error event of the same bit
     - The bit stays set.
   * - A priori beats offered after a stream's last beat, while the pass that reads it runs
     - ``apr_ready`` is low, and the beats wait until the pass has finished.
   * - A beat without ``apr_first`` or ``apr_stop`` when the link expects a first beat
     - It is accepted and discarded, and ERRORS bit 2 is set.
   * - ``apr_first`` in the middle of a stream
     - The stream restarts at position 0 with this beat, and ERRORS bit 3 is set.
   * - ``apr_stop`` in the middle of a stream
     - It is taken as an ordinary beat of the stream and its data is written. The sector ends only by an
       ``apr_stop`` beat in place of a first beat.
   * - A beat with both ``apr_first`` and ``apr_stop``
     - When the link waits for a first beat, it is a stop beat and ends the sector. In the middle of a stream it
       restarts the stream as ``apr_first`` does.
   * - A sector offered while passes of the previous sector run
     - It is written into the next bank while ``smp_ready`` is high. After its last beat ``smp_ready`` falls until
       its pass 0 starts.
   * - A sample beat without ``smp_first`` at the start of a sector, for example after a reset
     - It is accepted and discarded, and ERRORS bit 0 is set.
   * - ``smp_first`` in the middle of a sector
     - The partial sector is dropped, the sector restarts at position 0 with this beat, and ERRORS bit 1 is set.
       TAPS and SCALE are captured again with this beat.
   * - A register access while the core is in reset
     - It ends with ``reg_slverr`` and has no effect.
   * - A register access in progress when the core reset is asserted
     - The core takes no access after the first ``clk`` edge that follows the fall of ``rst_n``. An access that it
       took up to that edge ends normally if the port sees its acknowledge before it sees the reset, and a read
       then returns the value read before the reset. Any other access ends with ``reg_slverr``, with ``reg_ready``
       high at the 4th or 5th ``reg_clk`` edge after ``rst_n`` falls. A write taken by the core may end either way,
       and the reset then clears it.
   * - ``apr_first`` in the middle of a stream after the pass that reads it has started
     - The stream restarts at position 0 and ERRORS bit 3 is set. The running pass stalls until the restarted stream
       has written the words it needs, but it has already read earlier positions of the old stream, so its extrinsic
       values are not defined. The pass start cannot be seen at the ports, so the LDPC decoder must not restart a
       stream after its position 143 has been taken.
   * - A register access whose access phase starts at one of the first 4 ``reg_clk`` edges after ``rst_n`` rises
     - It ends with ``reg_slverr`` and no effect while the port still sees the core in reset, else normally. Which
       one depends on the phase of the two clocks, and a write is made exactly once or not at all. From the 5th
       edge on, every access ends normally.
   * - A register access during a register-port reset
     - ``reg_ready`` stays low, and the master keeps its access. The port issues the access again after the reset,
       so one that had already reached the core is made twice. A write of TAPS or SCALE ends with the same value,
       but a second ERRORS clear can also clear an event that came between the two.
   * - A register access that starts in the first cycle after ``reg_rst_n`` rises
     - ``reg_ready`` stays low until the port has left reset, and then the access completes normally.

Resets
------

A core reset alone clears the engines, the scheduler, the sample distributor, both links, the extrinsic FIFO and
the register file, and leaves the register port running. The data registers of the metric exchange and of the FIFO
keep their contents, but no value in them is used before it is written again. The sector in progress is lost, and the
LDPC decoder must drop it too. After the reset the first sample beat accepted must carry ``smp_first``, and sample
beats without it are discarded. The a priori link stays closed until the first pass after the reset has finished,
and then discards beats until one with ``apr_first`` or ``apr_stop``.

``smp_ready``, ``apr_ready``, ``ext_valid`` and ``ext_first`` fall as soon as ``rst_n`` falls, before the next
``clk`` edge, and stay low until the reset has ended, so no beat is transferred at a ``clk`` edge at which ``rst_n``
is low. A sample or a priori beat that is offered as the reset begins waits through it like any other beat, and is
taken once the port is ready again. An extrinsic beat that was shown and not taken is dropped with the sector.
``ext_data`` is not defined while ``ext_valid`` is low.

A register-port reset alone clears the port and its half of the handshake, and leaves the core running.
``reg_ready``, ``reg_slverr`` and ``reg_rdata`` fall as soon as ``reg_rst_n`` falls and stay low until the port has
left reset, so no access ends at a ``reg_clk`` edge at which ``reg_rst_n`` is low.

Timing at the ports
-------------------

Port delays count from the mean clock arrival at the block's registers, which stands for a neighbour whose clock is
balanced to the same insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, in and out
   * - ``smp_*``
     - ``clk``
     - 420 ps
   * - ``apr_*``, ``ext_*``
     - ``clk``
     - 590 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.5 ns
   * - every port in scan shift
     -
     - 3.0 ns

Every input goes to a register inside the block and every output comes from one, and every input is meant to
be driven from a register of the neighbour and every output to end at one. The one input that meets logic before
its register is ``ext_ready``, which enables the output register through a single gate, because the next beat must
be shown in the cycle after a beat is taken. ``smp_ready``, ``apr_ready``, ``ext_valid`` and ``ext_first`` pass an AND
gate with the output of the core reset synchronizer after their register, and ``reg_ready``, ``reg_slverr`` and
``reg_rdata`` one with the output of the register-port reset synchronizer, so that they fall as a reset is asserted
(see Resets).
