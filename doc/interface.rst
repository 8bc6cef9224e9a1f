Hsinchu-ZFP interfaces
======================

This note gives every port of the three levels, the stream protocols, the
register ring with its frames and registers, and the outcome wherever two
requests meet on one resource. The arithmetic that produces the weights is in
the specification (section "Arithmetic"), and the testbench checks every weight
bit-exact against it.

Conventions
-----------

- ``clk`` is the main clock (983.04 MHz). ``ring_clk`` is the ring clock,
  asynchronous to ``clk``, and may run at any rate up to 100 MHz.
- ``ring_clk`` may be stopped while no ring access is in flight. The main
  function needs neither it nor ``ring_rst_n``.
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

``scan_en`` and ``test_mode`` are low in functional operation. ``scan_en``
is raised only for scan shift, with ``test_mode`` high, and a shift ends
with the exit sequence of the specification (section "Read-back of the
stores"). While ``scan_en`` is high, every flop on a chain takes its chain
neighbour's value at each edge of its clock, in every level, so the state
and the outputs of the block are not defined until the resets of that exit
sequence. The stores keep their words, because their enables are held off,
and what they return after the reset comes from reads made after it. The
RTL has no chains, so in RTL simulation a raised ``scan_en`` only blocks the
stores. That is not the behaviour of the block, and the testbench keeps
``scan_en`` low.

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

``STATUS.frame_early``, ``STATUS.frame_late`` and ``FRAME_ERRORS`` count when
the loader takes the beat from the input FIFO, so beats that a halt holds in
the FIFO count after the release.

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
       contents, and the lanes' store enables are off. The store enables
       change only at ``clk`` edges, also when ``rst_n`` falls between edges,
       so each write completes or does not and every word stays defined. The
       ring keeps shifting. A ring access to any register during this reset
       returns ``NAK`` (see "Ring frame"). The pulse must last at least four
       ``ring_clk`` periods (40 ns at 100 MHz), so that the ring side of
       every station sees it through its synchronizer. The outcome of a
       shorter pulse is not specified.
   * - ``rst_n`` rises
     - ``ch_ready`` rises after the third and no later than the fifth rising
       ``clk`` edge. The next channel beat is beat 0 of a new RB.
   * - ``ring_rst_n`` low
     - The ring stations' control returns to reset. The frame shift registers
       have no reset and keep shifting with ``ring_en``. ``ring_upd`` is
       ignored. No main-domain register changes. An access already passed to
       the main domain completes there or not at all. The pulse must last at
       least two ``ring_clk`` periods (20 ns at 100 MHz). The outcome of a
       shorter pulse is not specified.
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
     - The access was performed. It is 1 with every ``err`` answer too, and 0
       only with ``nak``.
   * - 81
     - ``err``
     - The address is not decoded, the op is reserved, a write went to a
       read-only register, or a lane refused a read of ``READBACK_DATA``
       (see "Read-back")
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
``err``. A write or op 3 leaves ``data`` unchanged.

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
       lane number for lanes, 0 otherwise. From release 1.2 the coordinator
       gives revision 0x0101 in bits 15:0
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
     - bits 31:0, RBs closed by ``ch_last``, wrapping. An RB counts once its
       channel bank holds the whole set, the zero words of an early
       ``ch_last`` included.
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

The lane station also holds the read-back registers at 0x0020 to 0x0022
(see "Read-back").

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
       current RB, 3 after ``HALT_COUNT`` RBs; bit 2 ``halt_on_error``
       (release 1.2)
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
       (W1C), bit 3 ``error_halt`` (RO, release 1.2), bits 15:8
       ``zero_layers`` (W1C, one bit for each layer)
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
Mode 3 uses ``HALT_COUNT`` as it stands, so a ``HALT_COUNT`` write that makes
its condition false resumes, as a ``CONTROL`` write does.
An RB's channel bank is released only when the next RB issues its first step,
so while halted the channel bank of the last computed RB and its residual
bank keep ``H(n)`` and ``W(n)`` together, and ``ch_ready`` falls once the
other bank is full. This holds also when the halt comes while the block is
idle between slots.

Up to four beats of the RB after that are still taken into the top's input
FIFO. ``ch_ready`` falls at the edge at which the third of them enters the
FIFO, and that edge transfers a fourth. They stay in the FIFO during the
halt. After the release they are written in order to the channel bank that
the next RB's first step frees, and the rest of that RB follows once
``ch_ready`` rises, so nothing is lost or repeated. The read-back does not
show them, since they are in neither store, and ``RB_IN`` counts that RB
only at its ``ch_last``.

From release 1.2, with ``CONTROL.halt_on_error`` at 1, a saturated step
error sets ``STATUS.error_halt``, and the scheduler stops as in mode 1
within one step of it, before the next RB's first step. A write to
``CONTROL`` clears ``error_halt``. The specification gives the timing, the
first-step wait and its cost in the section "Halt on error".

Read-back
~~~~~~~~~

While the scheduler is halted, each lane returns the words of its channel
store and its residual store through two registers of its station. A third
register shows the last step that the lane took.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0020
     - ``READBACK_ADDR``
     - RW
     - 0
     - bits 6:0, the index of the word that the next successful read of
       ``READBACK_DATA`` returns
   * - 0x0021
     - ``READBACK_DATA``
     - RO
     - \-
     - bits 63:0, the word at ``READBACK_ADDR`` as stored. A read that
       returns it adds one to ``READBACK_ADDR``, and index 127 is followed
       by 0.
   * - 0x0022
     - ``READBACK_POSITION``
     - RO
     - 0
     - bits 15:0, the last step command that the lane registered, in the
       fields below

Bits 5:0 of the index are the store's own address. In a frame that writes
``READBACK_ADDR`` the index is in frame bits 22:16.

.. list-table:: Word index
   :header-rows: 1

   * - Bits
     - Field
     - Channel store
     - Residual store
   * - 1:0
     - ``pair``
     - pair ``p``, antennas ``8j+2p`` and ``8j+2p+1`` of lane ``j``
     - pair ``p``, antennas ``8j+2p`` and ``8j+2p+1`` of lane ``j``
   * - 4:2
     - ``layer`` or ``column``
     - layer ``l``
     - column ``k``
   * - 5
     - ``bank``
     - channel bank
     - residual bank
   * - 6
     - ``store``
     - 0
     - 1

A dump from index 0 runs through channel bank 0, channel bank 1, residual
bank 0 and residual bank 1, each in address order.

.. list-table:: Returned words
   :header-rows: 1

   * - Store
     - Bits
     - Contents
   * - channel
     - 11:0 and 23:12
     - I and Q of antenna ``8j+2p`` in layer ``l``
   * - channel
     - 35:24 and 47:36
     - I and Q of antenna ``8j+2p+1`` in layer ``l``
   * - channel
     - 63:48
     - written as 0 by the lane, returned as stored
   * - residual
     - 15:0 and 31:16
     - I and Q of ``v_k`` at antenna ``8j+2p``
   * - residual
     - 47:32 and 63:48
     - I and Q of ``v_k`` at antenna ``8j+2p+1``

A channel word holds beat ``16l + 4j + p`` of ``ch_data`` in bits 47:0, or
zero where an early ``ch_last`` padded the bank. A residual word of a final
column equals weight beat ``16k + 4j + p`` on ``wt_data``.

.. list-table:: ``READBACK_POSITION``
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 7:0
     - ``step``
     - Index of the last step in its RB. The step with ``stp_zero``, layer 0
       and column 0 loads 0, and every other step adds one, saturating at
       255. In a whole RB it runs from 0 to 191 (``t = 64s + 8l + k``).
   * - 10:8
     - ``column``
     - Column ``k`` of the last step
   * - 13:11
     - ``layer``
     - Layer ``l`` of the last step
   * - 14
     - ``bank``
     - Bank of the last step
   * - 15
     - ``valid``
     - 1 once a step has been registered since the last main reset
   * - 63:16
     - \-
     - 0

The lane takes a step into ``READBACK_POSITION`` two ``clk`` cycles after
the coordinator issues it. Norm transfers and gathers leave it unchanged.

The lane counts as halted from one ``clk`` cycle after the coordinator's
``STATUS.halted`` rises until one cycle after it falls. While halted, it
fetches the word at ``READBACK_ADDR`` within five ``clk`` cycles of the
start of the halt, of a write to ``READBACK_ADDR`` and of each read that
returned a word. From the ring update after the one in which
``STATUS.halted`` first reads 1, a read of ``READBACK_DATA`` therefore
returns a word.

.. list-table:: Answers to a read of ``READBACK_DATA``
   :header-rows: 1

   * - Lane state at the access
     - ``done``
     - ``err``
     - ``nak``
     - ``data``
     - ``READBACK_ADDR``
   * - halted, word fetched
     - 1
     - 0
     - 0
     - the word
     - plus one
   * - not halted, or word not yet fetched
     - 1
     - 1
     - 0
     - 0
     - unchanged
   * - main domain in reset
     - 0
     - 0
     - 1
     - unchanged
     - unchanged

For these registers ``err`` also marks a refused read-back. A write of
``READBACK_ADDR`` is taken at any time, halted or not, and a read of it
returns the index. ``READBACK_POSITION`` can be read at any time, and while
the scheduler runs it may have moved on by the time the frame is shifted out.

The halt forms leave the stores as in the table below. RB ``n`` is the RB
that the halt concerns, counted from 0 after the last main reset, and
``b = n mod 2`` is its bank. After a halt at the end of RB ``n``,
``RB_DONE`` reads ``n + 1`` and ``READBACK_POSITION.step`` reads 191. After
a mode-1 halt inside RB ``n`` after its first ``t`` steps, ``RB_DONE`` reads
``n`` and ``READBACK_POSITION.step`` reads ``t - 1``, with the bank, layer
and column of step ``t - 1``. The residual store is not written during a
halt.

.. list-table:: Stores at a halt
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Halt
     - Channel bank ``b``
     - Channel bank ``1-b``
     - Residual bank ``b``
     - Residual bank ``1-b``
   * - Mode 2 at the end of RB ``n``, mode 3 with RB ``n`` the last RB
       counted, and mode 1 between RBs with RB ``n`` the last one computed
     - ``H(n)``, complete
     - ``H(n+1)`` as far as the loader has come, complete once ``ch_ready``
       has fallen, and older words beyond that
     - ``W(n)``, every column final
     - ``W(n-1)``, final
   * - Mode 1 after the first ``t`` steps of RB ``n``
     - ``H(n)``, and in the first sweep the layers not yet loaded are
       written during the halt
     - as in the row above
     - each ``v_k`` after its last step among the first ``t``, and a column
       without a step in RB ``n`` (``t < 8``) keeps its older words
     - ``W(n-1)``, final
   * - Any mode before the first step after the main reset
       (``RB_DONE`` and ``READBACK_POSITION.valid`` read 0), with ``b = 0``
     - ``H(0)`` as far as the loader has come, and older words beyond that
     - ``H(1)`` as far as the loader has come once bank 0 is full, and
       older words beyond that
     - the words held before the reset
     - the words held before the reset

For ``n = 0`` the banks named for ``n-1`` hold what they held before. The
words held before a reset are undefined after power-up. The read-back itself
writes neither store.

A channel bank that the loader is still filling changes during the dump. The
host therefore reads the top station's ``RB_IN`` and ``STATUS`` before it
takes channel bank ``1-b`` as ``H(n+1)``. ``RB_IN`` counts an RB once its
channel bank holds the whole set, the zero words of an early ``ch_last``
included, so bank ``1-b`` holds the whole of ``H(n+1)`` once ``RB_IN`` reads
``n + 2`` or more, and it does not change again during the halt. An early
``ch_last`` (``STATUS.frame_early``) pads the rest of the bank with zero
words within 128 ``clk`` cycles.
Until ``RB_IN`` reaches ``n + 2``, each word of bank ``1-b`` is the new word
or the older one. In the same way channel bank ``b`` is whole in a mode-1
halt once ``RB_IN`` reads ``n + 1`` or more.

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
   * - W1C write and the event that sets the same bit, in one cycle
     - The event wins and the bit stays 1 (every station).
   * - ``FRAME_ERRORS`` write and a framing error in one cycle
     - The write wins and the error is not counted.
   * - Halt against steps in flight
     - Steps already issued finish and write back. ``halted`` rises after
       the last write-back and the last gather read.
   * - Two writes to ``CONTROL``
     - The later one defines the mode and the base.
   * - Saturated error and a ``CONTROL`` write in one cycle (release 1.2)
     - The event wins. ``error_halt`` is 1 after the write if
       ``halt_on_error`` was 1 before it, whatever ``error_halt`` was, and
       the write's bits 1:0 and 2 take effect as usual.

Read-back requests
~~~~~~~~~~~~~~~~~~

Each case is numbered for the testbench. "Halted" is the lane's view, one
``clk`` cycle behind the coordinator's ``STATUS.halted``.

.. list-table::
   :header-rows: 1
   :widths: 6 28 66

   * - Case
     - Meeting
     - Outcome
   * - D1
     - ``READBACK_DATA`` read while the scheduler runs
     - ``err`` with data 0. ``READBACK_ADDR`` is unchanged and no store is
       read.
   * - D2
     - ``READBACK_ADDR`` write while the scheduler runs
     - Performed. The word is fetched when the halt begins, and a
       ``READBACK_DATA`` read returns ``err`` until then.
   * - D3
     - ``READBACK_DATA`` read in the same ring update as the coordinator's
       ``STATUS`` read that first shows ``halted``, or as a ``CONTROL``
       write that arms or releases the halt
     - A ``READBACK_DATA`` read in the same update as the ``CONTROL`` write
       that arms the halt returns ``err`` with data 0 and ``READBACK_ADDR``
       unchanged. With the ``STATUS`` read and with the releasing write the
       order is free. The read returns either the word, fetched during this
       halt, with ``READBACK_ADDR`` advanced, or ``err`` with data 0 and
       ``READBACK_ADDR`` unchanged.
   * - D4
     - Release while a fetch is in flight
     - The fetch is dropped. Its last store read comes at least four
       ``clk`` cycles before the first store access of the resumed
       schedule. At the next halt the word at ``READBACK_ADDR`` is fetched
       again.
   * - D5
     - Halt against steps or gathers in flight
     - The lane is halted only after the last write-back and the last
       gather read, so no fetch meets them. ``READBACK_POSITION`` already
       shows the last step.
   * - D6
     - Read-back against a pending gather
     - The gather waits for the release. The read-back writes nothing, so
       the gather after the release reads the words that the read-back
       returned.
   * - D7
     - Fetch from the held channel bank while the loader fills the other
       bank
     - No interaction. The words returned are those of the held bank.
   * - D8
     - Fetch of a channel word that the loader writes during the halt (the
       bank being filled, and in a mode-1 halt in the first sweep the layers
       of the bank in use not yet loaded)
     - The order is free. The word returned is the old one if the fetch
       reads first and the new one if the write lands first. A write at the
       fetch's read edge makes the lane fetch again, and the new word is
       returned. The word is never a mix of the two and never unknown.
   * - D9
     - ``rst_n`` alone low in mid-dump
     - Ring accesses during the reset return ``nak`` and change nothing.
       ``READBACK_ADDR`` and ``READBACK_POSITION`` return to 0, the fetched
       copy is cleared and the halt control returns to mode 0. The stores
       keep their words, but both channel banks are free after the reset,
       so the loader may overwrite them as soon as input arrives. A dump
       after the reset is therefore meaningful only while ``ch_valid`` stays
       low until the dump ends. The host halts again and rewrites
       ``READBACK_ADDR``.
   * - D10
     - Access in the first ``clk`` cycle after the main reset ends
     - A request that stood through the reset returns ``nak``. An access
       performed finds ``READBACK_ADDR`` at 0 and the scheduler running, so
       a ``READBACK_DATA`` read returns ``err`` with data 0 and a
       ``READBACK_ADDR`` write is taken.
   * - D11
     - ``ring_rst_n`` alone low in mid-dump
     - ``READBACK_ADDR`` and the fetched copy are kept. An access already
       passed to the main domain completes there or not at all, so a
       ``READBACK_DATA`` read may have advanced ``READBACK_ADDR`` without its
       word reaching the frame. The host reads ``READBACK_ADDR`` after the
       reset and writes the index of the next word it wants.
   * - D12
     - Access at the first ``ring_clk`` edge that performs ``ring_upd``
       after a ring reset of at least the minimum width ends (the third
       edge)
     - Performed as at any other time, with the read-back state as before
       the reset. A shorter ring reset is outside the interface (section
       "Resets").
   * - D13
     - ``READBACK_ADDR`` write with any of bits 63:7 set
     - Those bits are ignored and read as 0. Bits 6:0 select the word. Each
       of the 128 values of bits 6:0 is a stored word, so no index is out of
       range.
   * - D14
     - ``READBACK_DATA`` read that returns index 127
     - ``READBACK_ADDR`` wraps to 0, channel bank 0, first word.
   * - D15
     - Write to ``READBACK_DATA`` or ``READBACK_POSITION``, or an access to
       an undecoded lane address (0x0023 for example)
     - ``err``, and a read returns data 0. Nothing changes and
       ``READBACK_ADDR`` does not advance.
   * - D16
     - Access to ``ID``, ``SCRATCH``, ``STATUS`` or ``READBACK_POSITION``
       of a lane between read-back accesses
     - Performed. The read-back state is unchanged.
   * - D17
     - Scan shift during a halt
     - The stores' enables are held off while ``scan_en`` is high, so their
       words stay. The shift must end with ``rst_n`` low before ``scan_en``
       falls, held for at least two ``clk`` edges with ``scan_en`` low,
       because in test mode the lane holds the enables off while ``rst_n``
       is low (specification, section "Read-back of the stores"). The read-back
       registers are on chain 0, and the exit's reset returns them to their
       reset values. After that reset and a new halt the read-back returns
       the stores' words, unless the loader has written them since. A shift
       that ends otherwise may write the stores.
