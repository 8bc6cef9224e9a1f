Hsinchu-ZFP interfaces
======================

This note gives every port of the three levels, the stream protocols, the
register ring with its frames and registers, and the outcome wherever two
requests meet on one resource. The arithmetic that produces the weights is in
the specification (section "Arithmetic"), and the testbench checks every weight
bit-exact against it.

Conventions
-----------

- ``clk`` is the main clock (983.04 MHz). ``ring_clk`` is the ring clock
  (100 MHz), asynchronous to ``clk``.
- A transfer on a valid/ready stream happens at a rising edge of ``clk`` at
  which valid and ready are both high and ``rst_n`` is high. Valid, once
  raised, is held with its data until the transfer.
- Bit 0 is the least significant bit. Complex samples are packed as I in the
  low half and Q in the high half, both two's complement.

Top level (``zfp_top``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Main clock, south edge.
   * - ``rst_n``
     - in
     - 1
     - Main-domain reset, active low, asserted asynchronously.
   * - ``ch_valid``
     - in
     - 1
     - Channel beat valid.
   * - ``ch_ready``
     - out
     - 1
     - Channel beat accepted when high with ``ch_valid``.
   * - ``ch_last``
     - in
     - 1
     - Marks the last beat of a resource block (RB), normally beat 127.
   * - ``ch_data``
     - in
     - 48
     - Beat ``16*l + p``: layer ``l``, antennas ``2p`` (bits 23:0) and
       ``2p+1`` (bits 47:24). Each antenna is I in bits 11:0 and Q in bits
       23:12 of its half.
   * - ``wt_valid``
     - out
     - 1
     - Weight beat valid.
   * - ``wt_ready``
     - in
     - 1
     - Weight beat accepted when high with ``wt_valid``.
   * - ``wt_last``
     - out
     - 1
     - Marks beat 127 of a weight set.
   * - ``wt_data``
     - out
     - 64
     - Beat ``16*k + q``: column ``k``, antennas ``2q`` (bits 31:0) and
       ``2q+1`` (bits 63:32). Each antenna is I in bits 15:0 and Q in bits
       31:16 of its half.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, west edge.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring-domain reset, active low, asserted asynchronously.
   * - ``ring_si``
     - in
     - 1
     - Ring serial input, sampled on rising ``ring_clk`` while ``ring_en``.
   * - ``ring_en``
     - in
     - 1
     - Shift enable for every frame register.
   * - ``ring_upd``
     - in
     - 1
     - Update strobe: each station performs the access in its frame.
   * - ``ring_so``
     - out
     - 1
     - Ring serial output, changes after rising ``ring_clk``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Test mode: clock gates open, reset synchronizers bypassed.
   * - ``scan_in``
     - in
     - 2
     - Chain inputs: bit 0 for the ``clk`` chain, bit 1 for the ``ring_clk``
       chain.
   * - ``scan_out``
     - out
     - 2
     - Chain outputs, same order.

The channel input and weight output ports and ``clk`` sit on the south edge
next to the coordinator. The ring, scan and reset ports sit on the west edge.

Channel input stream
~~~~~~~~~~~~~~~~~~~~

One RB is 128 beats in layer-major order. ``ch_last`` closes the RB.

- ``ch_last`` on beat 127 is the normal case.
- ``ch_last`` on beat ``b < 127`` closes the RB early. The entries of beats
  ``b+1`` to 127 read as zero, ``STATUS.frame_early`` is set and
  ``FRAME_ERRORS`` counts one. ``ch_ready`` is low for up to ``127 - b``
  cycles while the rest of the bank is cleared.
- Beat 127 without ``ch_last`` completes the RB's channel set. The following
  beats are accepted and dropped up to and including the next beat with
  ``ch_last``. ``STATUS.frame_late`` is set and ``FRAME_ERRORS`` counts one.
- Every ``ch_last`` gives exactly one weight set, in order.

``ch_ready`` is low while the channel bank that the next beat goes to still
holds an RB that is computing or that the halt holds (see "Halt").

Weight output stream
~~~~~~~~~~~~~~~~~~~~

Each weight set is 128 beats in column-major order, ``wt_last`` on beat 127.
Weight sets leave in the order of their channel sets. ``wt_ready`` may be low
for any number of cycles. Nothing is dropped: back-pressure stops the
computation at the next RB boundary and then ``ch_ready``.

Weights are 16-bit two's complement with 11 fractional bits (range -16 to
16 minus one LSB), in units of the inverse of the channel's full scale. The
specification gives the exact arithmetic.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``rst_n`` low
     - From the next rising ``clk`` edge on: ``ch_ready``, ``wt_valid`` and
       ``wt_last`` are low, no transfer happens, every RB accepted but not yet
       delivered is discarded, the halt control, counters and sticky status
       of every station return to their reset values. The SRAMs keep their
       contents. The ring keeps shifting. A ring access to any register
       during this reset returns ``NAK`` (see "Ring frame").
   * - ``rst_n`` rises
     - ``ch_ready`` rises after the third and no later than the fifth rising
       ``clk`` edge. The next channel beat is beat 0 of a new RB.
   * - ``ring_rst_n`` low
     - The ring stations' control returns to reset. The frame shift registers
       have no reset and keep shifting with ``ring_en``. ``ring_upd`` is
       ignored. No main-domain register changes. An access already passed to
       the main domain completes there or not at all.
   * - ``ring_rst_n`` rises
     - ``ring_upd`` sampled at the first two rising ``ring_clk`` edges after
       the rise is ignored. From the third edge on it is performed.
       Shifting works from the first edge.

The main-domain computation is not affected by ``ring_rst_n``.

Partition ports
---------------

Every pin of a partition is on its south edge, facing the top's spine. The
four lanes share one master with one pin order. Every output of a partition
comes from a register, and every input goes to a register before any logic,
except ``stp_halted``, which drives the lane's clock gate enable through a
register, and the ring and scan pins.

Lane partition (``zfp_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Main clock.
   * - ``rst_n``
     - in
     - 1
     - Main-domain reset, synchronized inside.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring-domain reset, synchronized inside.
   * - ``ring_si``
     - in
     - 1
     - Ring serial input from the previous station.
   * - ``ring_en``
     - in
     - 1
     - Ring shift enable.
   * - ``ring_upd``
     - in
     - 1
     - Ring update strobe.
   * - ``ring_so``
     - out
     - 1
     - Ring serial output to the next station.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Test mode.
   * - ``scan_in``
     - in
     - 2
     - Chain inputs (bit 0 ``clk``, bit 1 ``ring_clk``).
   * - ``scan_out``
     - out
     - 2
     - Chain outputs.
   * - ``lane_id``
     - in
     - 2
     - Lane number, tied at the top; read in ``ID``.
   * - ``chw_valid``
     - in
     - 1
     - Channel word write.
   * - ``chw_addr``
     - in
     - 6
     - ``{bank, layer[2:0], pair[1:0]}``.
   * - ``chw_data``
     - in
     - 48
     - Two antennas of 12-bit I/Q, as on ``ch_data``.
   * - ``stp_valid``
     - in
     - 1
     - Command valid.
   * - ``stp_op``
     - in
     - 2
     - 1 step, 2 norm, 3 gather.
   * - ``stp_bank``
     - in
     - 1
     - Bank (RB parity).
   * - ``stp_layer``
     - in
     - 3
     - Layer ``l``.
   * - ``stp_col``
     - in
     - 3
     - Column ``k``.
   * - ``stp_zero``
     - in
     - 1
     - Step reads its running vector as zero.
   * - ``stp_halted``
     - in
     - 1
     - Scheduler halted; gates the step datapath clock.
   * - ``er_valid``
     - in
     - 1
     - Broadcast valid.
   * - ``er_kind``
     - in
     - 1
     - 0 error of a step, 1 reciprocal norm.
   * - ``er_data``
     - in
     - 40
     - Kind 0: ``{E_im, E_re}``. Kind 1: ``{bank[24], layer[23:21], p[20:16], m[15:0]}``.
   * - ``ps_valid``
     - out
     - 1
     - Partial result valid.
   * - ``ps_data``
     - out
     - 48
     - Step: ``{PS_im, PS_re}``, 24 bits each. Norm: partial norm in bits 26:0.
   * - ``gt_valid``
     - out
     - 1
     - Gather beat valid.
   * - ``gt_data``
     - out
     - 16
     - Gather beat, 16 bits of a final word, low bits first.

Coordinator partition (``zfp_coord``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n, ring_*, scan_*, test_mode
     - 
     - 
     - As for the lane.
   * - stp_valid .. stp_halted
     - out
     - 
     - Step command bus, broadcast to the four lanes.
   * - er_valid, er_kind, er_data
     - out
     - 1, 1, 40
     - Error and reciprocal-norm broadcast.
   * - ``ps_valid``
     - in
     - 4
     - Bit ``j`` from lane ``j``.
   * - ``ps_data``
     - in
     - 192
     - Bits ``48j+47:48j`` from lane ``j``.
   * - ``ob_valid``
     - in
     - 1
     - Output buffer write.
   * - ``ob_addr``
     - in
     - 7
     - ``16*k + 4*lane + pair``.
   * - ``ob_data``
     - in
     - 64
     - Final word, as a residual word.
   * - ``od_valid``
     - out
     - 1
     - Output drain beat valid.
   * - ``od_last``
     - out
     - 1
     - Beat 127 of a weight set.
   * - ``od_data``
     - out
     - 64
     - Weight beat, as ``wt_data``.
   * - ``od_ready``
     - in
     - 1
     - Top can take a drain beat (from a top register).
   * - ``cb_layers``
     - in
     - 8
     - Bits 3:0 bank 0, 7:4 bank 1: layers loaded and summed in the lanes (0 to 8).
   * - ``cb_release``
     - out
     - 2
     - One-cycle pulse: bank ``b`` released to the loader.

Register ring
-------------

The ring is a daisy chain of six stations, each with one 84-bit frame
register:

.. list-table::
   :header-rows: 1

   * - Order from ``ring_si``
     - Station
     - Kind code
   * - 0
     - top
     - 0
   * - 1
     - ``u_lane0``
     - 1
   * - 2
     - ``u_lane1``
     - 1
   * - 3
     - ``u_coord``
     - 2
   * - 4
     - ``u_lane2``
     - 1
   * - 5
     - ``u_lane3``
     - 1

Ring frame
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``op``
     - 0 none, 1 read, 2 write, 3 reserved
   * - 15:2
     - ``addr``
     - Register address
   * - 79:16
     - ``data``
     - Write data, or read data after the access
   * - 80
     - ``done``
     - The access was performed
   * - 81
     - ``err``
     - The address is not decoded, the op is reserved, or a write went to a
       read-only register
   * - 82
     - ``nak``
     - The main domain was in reset; nothing was performed
   * - 83
     - reserved
     - Returned as 0

At each rising ``ring_clk`` edge with ``ring_en`` high every frame shifts one
bit towards ``ring_so``: a frame takes its previous station's bit 0 into bit
83. The host therefore shifts 504 bits, frame of ``u_lane3`` first, bit 0
first, and the first 504 bits out are the old frames in the same order.

At a rising edge with ``ring_upd`` high and ``ring_en`` low, every station
takes the access in its frame. With both high the frame shifts and no access
is taken. The result is in the frame within 12 ``ring_clk`` cycles while
``clk`` runs at its nominal rate, and the host waits 16 cycles before it
shifts again. A frame that is shifted earlier holds an undefined mix.

For op 0 the frame is left unchanged. For every other op the station writes
``done``, ``err`` and ``nak`` and clears bit 83. A read that succeeds returns
the register value in ``data``. A read of an undecoded address returns 0 with
``err``. A write leaves ``data`` unchanged.

Registers
~~~~~~~~~

All registers are in the ``clk`` domain and are reached through a handshake
with held data, so a register access never meets a half-updated value.
Writes to bits that a register does not define are ignored, and those bits
read as 0. W1C bits are cleared by writing 1.

Every station:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - \-
     - ``0x5A46_5000_0000_0100 | kind << 24 | index << 16``; index is the
       lane number for lanes, 0 otherwise
   * - 0x0001
     - ``SCRATCH``
     - RW
     - 0
     - 64 bits with no function

Top station:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0010
     - ``STATUS``
     - W1C
     - 0
     - bit 0 ``frame_early``, bit 1 ``frame_late``
   * - 0x0011
     - ``FRAME_ERRORS``
     - RW
     - 0
     - bits 15:0, framing errors, saturating at 0xFFFF; a write loads it
   * - 0x0012
     - ``RB_IN``
     - RO
     - 0
     - bits 31:0, RBs closed by ``ch_last``, wrapping
   * - 0x0013
     - ``RB_OUT``
     - RO
     - 0
     - bits 31:0, weight sets whose ``wt_last`` beat was transferred

Lane station:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0010
     - ``STATUS``
     - W1C
     - 0
     - bit 0 ``sat``: a running-vector update saturated

Coordinator station:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0010
     - ``CONTROL``
     - RW
     - 0
     - bits 1:0 halt mode: 0 run, 1 at the next step, 2 at the end of the
       current RB, 3 after ``HALT_COUNT`` RBs
   * - 0x0011
     - ``HALT_COUNT``
     - RW
     - 0
     - bits 15:0
   * - 0x0012
     - ``STATUS``
     - mixed
     - 0
     - bit 0 ``halted`` (RO), bit 1 ``zero_norm`` (W1C), bit 2 ``err_sat``
       (W1C), bits 15:8 ``zero_layers`` (W1C, one bit for each layer)
   * - 0x0013
     - ``RB_DONE``
     - RO
     - 0
     - bits 31:0, RBs whose last step has been issued, wrapping

Halt
~~~~

A write to ``CONTROL`` arms its mode at once and records ``RB_DONE`` as the
base count. The scheduler then stops before it issues a command when:

- mode 1: always, so it stops at the next step boundary;
- mode 2: no RB is between its first and last step, and ``RB_DONE`` exceeds
  the base if an RB was in progress at the write (otherwise at once);
- mode 3: no RB is between its first and last step, and ``RB_DONE`` minus
  the base is at least ``HALT_COUNT``.

While stopped it issues no step, norm transfer, reciprocal norm or gather.
``STATUS.halted`` reads 1 once the work in flight has finished. Writing mode 0
resumes, and so does writing any mode whose condition no longer holds.
An RB's channel bank is released only when the next RB issues its first step,
so while halted the channel bank of the last computed RB and its residual
bank keep ``H(n)`` and ``W(n)`` together, and ``ch_ready`` falls once the
other bank is full. This holds also when the halt comes while the block is
idle between slots.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Channel bank reuse
     - A bank is loaded only after its previous RB is released, which is at
       the first step of the RB after it. ``ch_ready`` waits for that.
   * - Residual read against write
     - A step writes column ``k`` while the step three later reads column
       ``k+3`` of the same bank in the same cycle. The addresses always
       differ. The next read of column ``k`` comes 40 cycles after its write.
   * - Gather against steps
     - Gather reads use the odd cycles of the residual read port, steps the
       even ones. A column is gathered only after its final write.
   * - Output buffer fill against drain
     - Each of the two buffers is either filling or draining, never both. A
       gather starts only into an empty buffer.
   * - Ring access while the main domain is in reset
     - Returns ``nak``; no register changes.
   * - Ring update and shift in one cycle
     - The shift wins; no access.
   * - Halt against steps in flight
     - Steps already issued finish and write back. ``halted`` rises after
       the last write-back and the last gather read.
   * - Two writes to ``CONTROL``
     - The later one defines the mode and the base.
