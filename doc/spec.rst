Hsinchu-ZFP specification
=========================

Hsinchu-ZFP turns the channel estimate of one resource block (RB), 32
antennas by 8 layers, into eight zero-forcing weight columns by coordinate
descent. It is built in ASAP7 for a 983.04 MHz clock as a top level with four
lane partitions and one coordinator partition. This document is the plan: the
algorithm and its arithmetic, the pipeline, the memories, RB sequencing and
flow control, the ring, clocks, resets and test, the floorplan and the
budgets. The ports, registers and protocols are in the interface note
(Hsinchu-ZFP interfaces).

Algorithm
---------

Column ``k`` of the weight matrix ``W`` is kept as a running vector ``v_k``
of 32 complex values. A coordinate step ``(l, k)`` forms::

    e = d(l, k) - h_l^T v_k          d = 1 if l == k, else 0
    v_k = v_k + rnorm_l * conj(h_l) * e,   rnorm_l = 1 / ||h_l||^2

so that after the step ``h_l^T v_k = d(l, k)``. An RB is three Gauss-Seidel
sweeps over the eight layers. Inside each layer the eight columns are
interleaved: step ``t = 64*s + 8*l + k`` for sweep ``s``, layer ``l`` and
column ``k``. That is 192 steps, each with 32 complex multiplies for the inner
product and 32 for the update. The first step of each column (``s = 0``,
``l = 0``) reads ``v_k`` as zero, so no clear pass is needed.

With two complex MAC lanes in each of the four lane partitions (``LANES =
2``), a step takes 8 cycles and an RB 1,536 cycles, which is 1.5625 us. A
273-RB carrier then needs 426.6 us of the 427 us allowed.

Arithmetic
----------

All values are two's complement unless marked unsigned. ``rnd(x, n)`` is
``floor((x + 2^(n-1)) / 2^n)`` for ``n >= 1`` and ``x`` for ``n = 0``
(round half up). ``satN(x)`` clamps ``x`` to the range of an N-bit signed
number.

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Bits
     - LSB
     - Range
     - Notes
   * - ``H`` (channel, I and Q)
     - 12
     - 2^-11
     - -1 to 1
     - input format, full scale 1
   * - ``V`` (running vector and weight)
     - 16
     - 2^-11
     - -16 to 16
     - output format
   * - ``S`` (lane inner product)
     - 32
     - 2^-22
     -
     - exact, internal to the lane
   * - ``PS`` (partial sum on ``ps_``)
     - 24
     - 2^-14
     -
     - never saturates
   * - ``E`` (error on ``er_``)
     - 20
     - 2^-12
     - -128 to 128
     - saturates
   * - ``NL`` (lane partial norm)
     - 27 unsigned
     - 2^-22
     -
     - exact
   * - ``N`` (layer norm)
     - 29 unsigned
     - 2^-22
     -
     - exact
   * - ``m``, ``p`` (reciprocal norm)
     - 16 and 5 unsigned
     -
     -
     - ``rnorm = m * 2^(6-p)``
   * - ``G`` (gain)
     - 18
     - ``2^(kg-5-p)``
     -
     - ``kg = floor(p/2)``, never saturates

Norm (lanes and coordinator)::

    NL = sum over the lane's 8 antennas of (H_re^2 + H_im^2)
    N  = NL_0 + NL_1 + NL_2 + NL_3
    p  = floor(log2(N)),  m = min(65535, floor(2^(16+p) / N))     for N > 0
    p  = 0,               m = 0                                   for N = 0

Gain, formed in the lane at the first step of each layer, for each antenna::

    G_re = rnd( m * H_re, kg),   G_im = rnd(-m * H_im, kg),   kg = floor(p/2)

Inner product, lane partial sum and error::

    S  = sum over the lane's 8 antennas of H * V        (complex, no conjugate)
    PS = rnd(S, 8)                                       (each of re, im)
    E  = sat20(rnd(D - (PS_0 + PS_1 + PS_2 + PS_3), 2)), D = 2^14 if l == k on re, else 0

Update, for each antenna, with ``sh = ceil(p/2) + 6`` (6 to 20)::

    P = G * E                                            (complex)
    V = sat16(V + rnd(P, sh))                            (each of re, im)

``V`` reads as zero when the step has ``stp_zero``. A layer with ``N = 0``
gets ``m = 0``, so its steps leave ``v`` unchanged, and the coordinator sets
``STATUS.zero_norm`` and the layer's bit of ``zero_layers``. A saturated
``E`` sets ``STATUS.err_sat`` in the coordinator, and a saturated ``V`` sets
``STATUS.sat`` in the lane.

Ranges and sizing
~~~~~~~~~~~~~~~~~

- ``|S| <= 8 * 2 * 2^11 * 2^15 = 2^30``, so ``PS`` needs 24 bits and cannot
  overflow.
- ``|G| <= 2^(16+p) / sqrt(N) / 2^kg <= 2^16.5`` because every component of
  ``H`` is at most ``sqrt(N)`` and ``N >= 2^p``, so 18 bits hold it.
- ``E`` must hold the error of a column against a layer much stronger than
  its own. After a sweep, ``h_A^T v_B`` is of the order of the amplitude ratio
  of layers A and B times their correlation. ``E`` covers ratios up to 64
  (36 dB of layer power) with headroom and resolves ``2^-12`` (-72 dB), which
  sets the floor of the residual interference.
- ``V`` holds weights up to 16. The RMS weight of a layer of RMS amplitude
  ``a`` (of full scale) is about ``1 / (32 a)``, but the largest component is
  about five times that, and correlation between antennas raises it further.
  Over 1,000 RBs with an antenna correlation of 0.7, the reference model's
  largest component was 10.7 at ``a = 2^-6`` and 19.6 at ``a = 2^-7``.

The supported input is therefore: layer RMS amplitudes between 2^-6 and
2^-1 of full scale, which also bounds the spread between layers to 30 dB.
Outside it the block still runs, saturates and flags it.

Accuracy
~~~~~~~~

The reference model computes both this arithmetic and the same three sweeps
in double precision. Its accuracy figures are in the note "Hsinchu-ZFP
reference model".

Pipeline and the residual loop
------------------------------

The scheduler in the coordinator issues commands on ``stp_`` from a
free-running slot counter (``slot = cycle mod 8``). A step command is issued
in slot 0, a gather in slot 2 and a norm transfer in slot 4. Times below are
rising ``clk`` edges counted from the edge ``S`` at which the coordinator's
``stp_`` register takes the command. The residual loop of the plan counts
from the first residual read, which is edge ``S + 2`` (loop edge 0).

.. list-table:: Step timing
   :header-rows: 1

   * - Edge
     - Loop edge
     - Level
     - Stage
   * - S
     - -2
     - coordinator
     - ``stp_`` register drives the step
   * - S+1
     - -1
     - lane
     - command registered; residual (and, for ``k = 0``, channel) read address
       of pair 0 registered
   * - S+2, 4, 6, 8
     - 0, 2, 4, 6
     - lane
     - residual read of pairs 0 to 3; for ``k = 0`` also the channel read of
       the same pairs
   * - S+3, 5, 7, 9
     - 1, 3, 5, 7
     - lane
     - read data registered
   * - S+4+i, S+5+i
     - 2+i, 3+i
     - lane
     - inner-product multiply, then accumulate, antenna ``i = 0..7``
   * - S+12
     - 10
     - lane
     - partial sum complete; this register drives ``ps_data``
   * - S+13
     - 11
     - coordinator
     - ``ps`` input registers
   * - S+14
     - 12
     - coordinator
     - four-way sum, subtract from ``D``, round and saturate; this register
       drives ``er_data``
   * - S+15
     - 13
     - lane
     - ``er`` input register
   * - S+16 to S+24
     - 14 to 22
     - lane
     - update pipeline, one antenna a cycle, at most three stages
   * - S+19, 21, 23, 25
     - 17, 19, 21, 23
     - lane
     - write data registered at the macro pins
   * - S+20, 22, 24, 26
     - 18, 20, 22, 24
     - lane
     - residual write of pairs 0 to 3

The loop is 24 cycles from the first read to the last write. Three columns
are in flight at most. The read of column ``k+3`` at loop edge 24 meets the
last write of column ``k`` on another address, and the next read of column
``k`` comes 64 cycles after its first read, 40 after its write. No top-level
register sits in the loop, and every SRAM input is driven from a flop. Inside
the lane the stages between the ``er`` register and the write data register
may be arranged freely; the read and write edges and the ``ps_data`` and
``er`` register edges are fixed.

The residual values read at loop edges 0 to 6 are held in a delay line in the
lane until their update.

Gain
~~~~

At the step with ``k = 0`` of every layer, the lane also reads the layer's
four channel words (``{bank, l, pair}``) in the same cycles as the residual
words, keeps them in its ``h`` registers for the eight steps of the layer,
and forms the eight gains with one time-shared multiplier, one antenna a
cycle, from ``h`` and the reciprocal norm ``(m, p)`` that it holds for that
bank and layer. Gain ``i`` is written after loop edge ``6 + i``, when the
previous layer's last update of antenna ``i`` has read it, and before loop
edge ``12 + i``. The ``h`` register of antenna ``i`` is overwritten after the
previous step's multiply of antenna ``i`` has read it, so neither needs a
second copy.

Norm transfer
~~~~~~~~~~~~~

A norm command (op 2) for ``(bank, l)`` issued at edge ``S`` makes every lane
drive its partial norm ``NL`` of that bank and layer on ``ps_data`` at edge
``S + 2`` with ``ps_valid``. Issued in slot 4, its partial norms appear in
slot 6, clear of the step partial sums, which appear in slot 4 (``S + 12``
for a step issued in slot 0). The coordinator sums the four, runs
the reciprocal unit (at most 24 cycles), and broadcasts ``(bank, l, p, m)``
on ``er_`` with ``er_kind = 1`` in any slot other than slot 6, which carries
the step errors (``S + 14`` for a step issued in slot 0). A lane stores it
two edges later. The scheduler issues the first step that uses the layer no
earlier than 4 cycles after the broadcast.

Lanes accumulate ``NL`` for each bank and layer as the channel words arrive
(pair 0 starts the sum afresh), and the sum of a layer is final 3 cycles after
the lane registers its pair 3. The top raises ``cb_layers`` for the bank no
earlier than 4 cycles after it drives that word on ``chw_``.

Gather
~~~~~~

A gather command (op 3) for ``(bank, k)`` issued at edge ``S`` in slot 2
makes every lane read its four final words of column ``k`` at edges
``S + 3 + 4p`` (odd cycles, which steps never use) for ``p = 0..3``, and send
each word on ``gt_data`` in four beats at ``S + 5 + 4p`` to ``S + 8 + 4p``,
bits 15:0 first. The four lanes run in lockstep. The top collects the four
words of a pair and writes them to the coordinator on ``ob_`` at addresses
``16k + 4*lane + p``, one a cycle. A column is gathered no earlier than 26
cycles after its last step was issued, and a gather is issued every 16 cycles
at most.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Address
     - Word
   * - ``fakeregfile_64x64`` (1R1W)
     - 4
     - channel store, one a lane
     - ``{bank, layer, pair}``
     - two antennas of 12-bit I/Q in bits 47:0, bits 63:48 zero
   * - ``fakeregfile_64x64`` (1R1W)
     - 4
     - residual store, one a lane
     - ``{bank, column, pair}``
     - two antennas of 16-bit I/Q, as on ``wt_data``
   * - ``fakeram7_128x64`` (single port)
     - 2
     - output ping-pong buffer
     - ``16k + q``
     - one weight beat

Each macro sits behind a wrapper (``zfp_rf64x64``, ``zfp_ram128x64``) with a
behavioural model of our own. Both read synchronously: the data of a read at
an edge is valid after that edge. The 1R1W read and write ports share
``clk``. The schedule never reads and writes one address of a 1R1W macro in
the same cycle. The one exception is a read-back fetch that meets a loader
write, and no register takes the data of that read (section "Read-back of the
stores"). The model returns unknown data for such a read. The macros have a
typical view only, so every figure that depends on their timing is an
estimate.

RB sequencing and flow control
------------------------------

RB ``n`` uses channel bank and residual bank ``n mod 2``.

Load
~~~~

The top registers each ``ch_`` beat at the south edge and writes it on the
owning lane's ``chw_`` (lane ``p / 4`` for beat ``16l + p``, local pair
``p mod 4``). It loads banks alternately, starting with bank 0 after reset,
and starts a bank only when the scheduler has released it (both banks are
free after reset). ``cb_layers`` counts the layers of each bank that are
loaded and whose partial norms are final; it returns to 0 on the bank's
``cb_release``. Framing is handled here as the interface note states. After
an early ``ch_last`` the top writes zero words for the rest of the bank, one
a cycle, so the norms come out right and no stale entry is read.

Compute
~~~~~~~

The scheduler issues norm commands for each loaded layer whose reciprocal
norm is not yet known, one at a time, the bank of the next RB to compute
first. RB ``n`` starts, in the step slot after the last step of RB ``n-1`` at
the earliest, when:

- the reciprocal norm of its layer 0 has been broadcast for 4 cycles,
- its residual bank has been gathered (the final weights of RB ``n-2``),
- no halt holds.

Inside the first sweep, the first step of each layer waits for that layer's
reciprocal norm. The first step of RB ``n`` releases RB ``n-1``'s channel
bank. ``RB_DONE`` counts the last step of each RB.

Gather and output
~~~~~~~~~~~~~~~~~

When an output buffer is empty, the scheduler gathers the finished RB column
by column, each column as soon as its last write has landed. The coordinator
counts 128 ``ob_`` writes, then drains the buffer in address order on
``od_``, with ``od_last`` on address 127, and marks it empty after the last
beat. The top passes ``od_`` beats through a small FIFO to the ``wt_``
registers at the south edge. ``od_ready`` comes from a top register and is
high while the FIFO can take the beats that may already be on their way.

Back-pressure runs back through the same chain: a low ``wt_ready`` holds the
FIFO, then the drain, then the next gather, then the start of the RB that
needs that residual bank, then the release of a channel bank, and finally
``ch_ready``. Nothing is dropped.

Latency and slot time
~~~~~~~~~~~~~~~~~~~~~

The fill before the first step is about 60 cycles: 16 beats of layer 0, the
norm transfer, the reciprocal and its broadcast. The drain after the last step
is about 240: the last write-back, the gather of the last columns at 16
cycles each, and 128 output beats. The first RB's latency, from the transfer
of its first channel beat to that of its last weight beat with both streams
at full rate, is 1,831 to 1,838 cycles, by the phase of the first beat
against the step slot, with either value of ``halt_on_error``. A 273-RB slot
therefore takes at most ``1,838 + 272 * 1,536 = 419,630`` cycles against the
419,758 allowed. The testbench measures both.

Register ring
-------------

Each station has an 84-bit frame shift register in the ``ring_clk`` domain
(no reset), a request flop, and a ``clk``-domain register port reached by a
four-phase handshake. On ``ring_upd`` the station copies ``op``, ``addr`` and
``data`` into held request registers and raises ``req``. The ``clk`` side
sees ``req`` through a two-flop synchronizer, performs the access on the
held values in one cycle, holds the read data and raises ``ack``. The ring
side sees ``ack`` through a two-flop synchronizer, loads ``data`` and the
status bits into the frame, and drops ``req``. The ``clk`` side drops
``ack`` when it sees ``req`` low.

The ring side also sees the ``clk`` domain's synchronized reset through a
two-flop synchronizer. While it shows reset, an update completes at once with
``nak``, and a pending request is dropped with ``nak``. After its own reset
the ``clk`` side performs no request until it has seen ``req`` low, and after
the ring reset the ring side raises no request until it has seen ``ack``
low, so a reset on either side never turns into a stray access.

Clocks, resets and test
-----------------------

- ``clk`` enters at the middle of the top's south edge. Insertion delay from
  the top pin to every flop or macro clock pin stays within 590 ps and skew
  within 100 ps, at every corner. Each partition's tree is built to 265 to
  295 ps at SS from its ``clk`` pin with at most 35 ps of skew inside. The
  top's trunk, at most 230 ps, taps each partition so that the partitions'
  mean flop arrivals line up. SRAM clock pins hang on the register tree.
- ``ring_clk`` has its own small tree in every level, held to the same
  figures.
- Every flop except the reset synchronizers has a synchronous reset or none.
  Each level synchronizes ``rst_n`` and ``ring_rst_n`` with two flops
  (``zfp_reset_sync``), bypassed in ``test_mode``.
- Single bits cross between the domains through ``zfp_sync`` (two flops),
  words as held data qualified by a synchronized handshake.
- Clock gates sit behind ``zfp_clock_gate``, which passes the clock when
  ``test_mode`` is high. The lane gates its step datapath with
  ``stp_halted``.
- Scan: flops are swapped for scan flops after the floorplan and stitched by
  location after global placement, one chain for each clock domain in each
  level, concatenated at the top with a lockup latch where a chain crosses a
  level. In mode ``shift``, ``scan_en`` and ``test_mode`` are high and both
  clocks run at 100 MHz.

Floorplan
---------

The top outline is a rectangle of about 3:1. The partitions sit in one row
along the north edge in the order ``u_lane0``, ``u_lane1``, ``u_coord``,
``u_lane2``, ``u_lane3``, all in R0, with channels of at most 12 um between
them. A spine along the south edge holds the top's logic and all east-west
wiring, because the partitions block M1 to M6 and M7 is vertical. Every
partition pin is on its south edge. In each lane both macros sit against the
south edge with their pin edges facing the datapath between them. In the
coordinator the two output buffers sit against the south edge near the
``ob_`` and ``od_`` pins.

Partition sizes come from the first scan netlist: standard-cell area with
scan over 0.54, plus the macros and their halos, over a core 92.88 um high
(lane) or as high as the area needs under a south edge set by the pins
(coordinator). The top's outline holds the partitions' row with 8 um channels
and 6 um edges over a 36.72 um spine. The outlines were frozen with the RTL
and are fixed sizes in each level's floorplan settings since then.

.. list-table:: Frozen outlines
   :header-rows: 1

   * - Level
     - Scan cell area (um2)
     - Macro keep-out (um2)
     - Die (um)
     - Area (um2)
   * - ``zfp_lane``
     - 2,932.2
     - 621.6
     - 67.392 x 95.040
     - 6,405
   * - ``zfp_coord``
     - 986.7
     - 883.6
     - 66.528 x 44.280
     - 2,946
   * - ``zfp_top``
     - 1,141.6 (own logic)
     - \-
     - 380.592 x 133.920
     - 50,969

Compact top (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps release 1.3's partitions and their outlines, since their
54% starting utilization is a target, and takes its area from the top alone.
``zfp_top_compact`` assembles ``zfp_lane_lp`` and ``zfp_coord_lp`` unchanged,
in the same order and orientation, under an outline of at most 43,000 um2.

**Where release 1.3's area goes.** We measured it with
``scripts/area_table.py`` on the final DEF of ``zfp_top_lp`` in R27's build
(R25's layout), and on the frozen top's placed DEF for the first placement.

.. list-table:: Release 1.3's top
   :header-rows: 1

   * - Part
     - Size
     - Area (um2)
   * - Die
     - 380.592 x 133.920 um, 2.84:1
     - 50,969
   * - Partitions
     - one row 368.928 x 95.040 um
     - 28,566 (56.0%)
   * - Channels
     - four of 8.208 um (8.0 um set, widened by the 0.432 um placement grid)
     - 3,120
   * - Edges
     - 6.480 um west, 5.184 um east
     - 1,109
   * - Spine
     - 36.720 um high over the core's 378.432 um
     - 13,896 (27.3%)
   * - Top's own cells
     - 1,268.1 at the first placement (9.1% of the spine), 1,575.0 final and
       1,542.9 without spares (11.3%)
     - \-

A quarter of the die is spine, and the top's cells fill about a tenth of it.
None of these figures was derived from what the part carries.

**Spine height.** The spine carries every east-west wire under the
partitions. ``scripts/cut_wires.py`` counts, from the top's synthesized
netlist, the nets that join a partition pin on one side of a cut to anything
on the other. The top's own cells have no place yet, so the count takes them
on the far side of the cut, and it ranges from 306 to 573 at the two cuts
beside the coordinator. The 306 wires that cross between ``u_lane1`` and
``u_coord`` even with every top cell beside the coordinator are the two
western lanes' ``chw_`` (110), ``ps_`` (98) and ``gt_`` (34) buses, the
broadcast ``er_`` (42) and ``stp_`` (12) buses, and the ring, scan and
control nets. The chains add a scan input to each lane, so we size for 310.

The horizontal layers above the cells' own wiring are M4 (0.048 um pitch,
20.8 tracks a um, no straps) and M6 (0.064 um pitch, 15.6 tracks a um, less
the 0.288 um VDD and VSS straps every 5.4 um, about 13.5). M2 holds the
rails and the cells' own wiring and is not counted. We allow a routing
usage of 50% on M4 and M6, which leaves half to the cells' pin access, the
clock trunk, the repair buffers and the wires that the top's cells add
beyond the count. Release 1.3's top routed globally with its tightest cells
at 115% along the partitions' pin edge, where every crossing wire turns
down. The 310 wires then need 310 / (34.3 x 0.5) = 18.1 um of rows, or 68
rows of 0.27 um (18.36 um). The partitions' 1.0 um halo lies above them and
holds no row, so the spine is 72 rows high, 19.44 um. The top's cells lie
under those wires: 1,575 um2 over the core's 359.9 um fill 4.4 um of rows at
100% and 11 um at 40%, which is less than the wires need.

**Channels.** Every partition pin is on the partition's south edge, and the
rows above the spine are removed, so a channel carries no signal and no
cell. It holds the two neighbours' 1.0 um halos, and the top's M7 straps
(0.544 um at a 5.4 um pitch) pass over it as over the partitions. We make
the channel 4.32 um, the two halos and 2.32 um, which is ten steps of the
0.432 um grid on which the partitions are placed, so that the grid widens no
channel (the frozen top's 8.0 um became 8.208 um). Channels stay at most
12 um.

**Edges.** An edge holds the 1.08 um core margin and the core grid's first
M7 pair, which starts 2.0 um inside the core and is 1.216 um wide. The first
partition starts beyond it: 1.08 + 2.0 + 1.216 = 4.296 um, or 4.32 um on the
placement grid. The partition's 1.0 um halo keeps cells out of the edge and
does not add to it. The ring, scan and reset pins are on the west edge
beside the spine, not beside the row, so they need no edge width: 13 pins on
M4 and M6 over 14.4 um of the spine.

**Outline.** The die is 336.096 + 4 x 4.32 + 2 x 4.32 = 362.016 um wide and
1.08 + 19.44 + 95.04 + 1.08 = 116.640 um high: 42,226 um2, 17.2% less than
release 1.3's, at 3.10:1, within 2.6:1 to 3.4:1. It is more than 108 um high,
so the bump array keeps its VSS row at y = 100 um. The VDD row at y = 125 um
and the easternmost VDD column fall off the die, which leaves 14 VDD bumps
of release 1.3's 24 and all 14 VSS bumps.

**IR allowance.** The top's share is 3% less the partitions' measured drops
(R25): 3 - 0.340 - 0.228 = 2.432% on VDD and 3 - 0.205 - 0.221 = 2.574% on
VSS, and sign-off holds the top's own grid to 2.5%. The M8 and M9 straps
stay as on the frozen top unless the drop exceeds the allowance. The remedy
would be wider M8 and M9 straps over the row's north part and at the die's
ends.

**As built.** Run R28 laid the outline out and read it back.

.. list-table:: The compact top as built (run R28)
   :header-rows: 1

   * - Part
     - Release 1.3
     - Release 1.4
   * - Die
     - 380.592 x 133.920 um, 50,969 um2, 2.84:1
     - 362.016 x 116.640 um, 42,226 um2, 3.10:1
   * - Partition row
     - 368.928 x 95.040 um
     - 353.376 x 95.040 um
   * - Channels
     - 8.208 um
     - 4.320 um
   * - Edges
     - 6.480 um west, 5.184 um east
     - 4.320 um each
   * - Spine
     - 36.720 um, 13,896 um2
     - 19.440 um, 6,996 um2
   * - Top's cells in the spine
     - 1,575.0 um2, 11.3%
     - 1,559.4 um2, 22.3%
   * - Nets across the worst cut, routed (M2, M4, M6)
     - 389 (130, 179, 86)
     - 392 (112, 194, 96)
   * - IR drop of the top's grid, VDD and VSS
     - 1.423% and 0.984%
     - 1.29% and 1.49%

At the worst cut the routed M4 and M6 wires take 290 of the 633 tracks under
the halo, 46%, within the 50% allowed. Global route ended without overflow,
with 1.1% of the die above what detailed routing can fill, as on release
1.3's top. The top's drops add to 1.86% on VDD and 1.92% on VSS with the
partitions', within 3%, so the straps stay as they were.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, supply pins on M6, and
M5 straps across their macros. The top has an M8 and M9 mesh that joins the
partitions' M6 pins through M7, fed from a bump array with a 50 um pitch for
each rail. The 3% IR-drop limit is shared out as 0.5% inside each partition
and 2.5% in the top's grid. Macro power is taken as 3 mW for each 1R1W macro
and 4 mW for each 128x64 macro.

.. list-table:: Grid as built
   :header-rows: 1

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails on every row
     - rails on the spine's rows
   * - M5
     - 0.12 um at 5.4 um; over the SRAMs 0.12 um at 1.08 um
     - 0.12 um at 5.4 um
   * - M6
     - 0.288 um at 5.4 um (supply pins)
     - 0.288 um at 5.4 um
   * - M7
     - \-
     - 0.544 um at 5.4 um
   * - M8, M9
     - \-
     - 1.6 um at 10.8 um (M8) and 12.5 um (M9)

Each bump is modelled as feed points along its rail's M9 straps under its
16 um pad, VDD and VSS bumps half a pitch apart in both directions.

Timing budgets
--------------

- Setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV, uncertainty 30 ps
  setup and 8 ps hold, in every mode.
- Top ports, from the mean clock arrival at the port registers: 460 ps input
  delay on ``ch_valid``, ``ch_last``, ``ch_data`` and ``wt_ready``; 410 ps
  output delay on ``ch_ready``, ``wt_valid``, ``wt_last`` and ``wt_data``;
  5 ns on the ring's data ports against ``ring_clk``. Every data port is
  registered at its pin.
- The estimator and the applier clock their interface flops up to 590 ps
  after the edge at the ``clk`` pin, the same insertion limit as ours. The
  ``ch_`` and ``wt_`` ports are therefore also timed against an outside
  clock that arrives 590 ps late at SS and at the same fraction of our FF
  tree's latency at FF: setup at the inputs and hold at the outputs must
  still pass. Where our port registers are clocked too early for that, the
  trunk sets a floor on their arrival or the outputs are padded. The outputs
  are padded: the top's constraints hold every stream output past the port
  registers' mean clock arrival by the neighbours' lead over it at each
  corner plus a 10 ps margin (196 ps at SS, 145 ps at TT, 120 ps at FF, from
  the trees of run R06). The stream inputs' 460 ps outside count from the
  neighbours' edge in the same way.
- Partition ports: the plan split a crossing 35% of the period inside the
  launching partition, 30% in the top's wiring and 35% inside the capturing
  one. Flat timing now gives each bus its own budget: the share of the period
  that its worst path spends outside the partition, plus half of that path's
  slack, so that both sides keep half of it; for the lane the worst of its
  four positions binds. The budgets are generated into the partitions'
  constraints and sign-off configurations (``make budgets``), and each
  generated file names the run that it comes from. A committed budget is
  kept while the new flat timing still leaves each side at least a quarter
  of the path's slack, and is centred again otherwise. Layout noise moves the
  centre by a few percent of the period from one layout to the next, so
  without that band the partitions' constraints would never settle.
- SLVT cells stay at or under 32% of all cells.

Sizing
------

``LANES`` is the number of complex MAC lanes in each lane partition: one
inner-product lane and one update lane at ``LANES = 2``, two of each at
``LANES = 4``. It was chosen at the first synthesis as the value whose lane
comes nearest 24,000 cells.

.. list-table:: First synthesis (SS corner, before placement)
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells
     - Flops (all swapped for scan flops)
   * - ``zfp_lane``, ``LANES = 2``
     - 24,000
     - 17,743
     - 3,168
   * - ``zfp_coord``
     - 18,000
     - 5,769
     - 1,456
   * - ``zfp_top`` (own logic)
     - 10,000
     - 6,434
     - 2,037

The swap for scan flops is one cell for one, so the counts with scan are
the same. Only the four reset-synchronizer flops of each level keep their
asynchronous set and stay out of the chains.

At ``LANES = 4`` the lane needs a second inner-product lane (3,173 cells at
``LANES = 2``), a second update lane (4,510), a gain unit that forms two
gains a cycle (about 2,000 more), and a delay line of 19 words instead of 7,
because the loop stays at 24 cycles while words arrive every cycle (about
3,100 more). That gives about 31,000 cells, 7,000 from the plan, against
6,300 at ``LANES = 2``. ``LANES`` therefore stays at 2. The ``LANES = 4``
figure is an estimate from the per-module counts of a synthesis that kept
the lane's hierarchy (18,055 cells), not a synthesis of its own. At
``LANES = 4`` the 24-cycle loop would also hold six columns in flight, not
the three that the plan relies on.

The planned sizes are corrected to the counts above: about 17,700 cells for
a lane, 5,800 for the coordinator and 6,400 for the top's own logic, or
about 83,000 cells with 10 macros before placement. No logic was added or
removed to approach the earlier plan.

RTL freeze
----------

The RTL is frozen at commit ``66f7e71``. Every later change of ``rtl/``
needs a reason from a report, a review or a failing test, and names it in
its commit.

One change followed the freeze. Design review case F1 showed that scan shift
writes the stores, so every SRAM wrapper now holds its macro's enables off
while ``scan_en`` is high (commit "Hold every macro's enables off in scan
shift"). The outlines stayed as frozen.

Read-back of the stores
-----------------------

Each lane returns any word of its channel store and its residual store over
the register ring while the scheduler is halted. A bad weight set can then be
taken apart on silicon together with the channel that produced it. We follow
the array-dump practice of the reference document "Design for debug and
diagnosis", section "Array Dump and Trace Logic Analyzer", in which arrays
are read after functional operation has been stopped. Here the halt stops
it, and the ring carries the words out. The registers, word formats and
outcomes are given in the interface note (Hsinchu-ZFP interfaces, section
"Read-back").

The change came after closure and is made as an ECO of the lane partition on
its frozen layout. It adds no pin, no macro and no clock gate, and the
outline, pin positions and macro placement stay as frozen. The coordinator,
the top, the ring station and the SRAM wrappers are not changed.

Access
~~~~~~

Three registers in each lane station carry the read-back. ``READBACK_ADDR``
selects a word by store, bank and address, and ``READBACK_DATA`` returns a
copy of that word which the lane fetched during the present halt. A read of
``READBACK_DATA`` that returns a word also steps ``READBACK_ADDR`` on by one,
so a lane is dumped with one write and 128 reads. ``READBACK_POSITION`` holds
the last step command that the lane registered, so that after a halt at the
next step boundary (mode 1) the host knows which step the residual words
reflect.

A read that finds the scheduler running, or the copy not yet fetched, is
refused with ``err`` and data 0 and changes nothing. A word fetched in an
earlier halt is therefore not returned as a current one.

Every station takes its own access in each ring update, so the four lanes
are dumped side by side. An update costs about 520 ``ring_clk`` cycles (504
bits shifted and 16 waited). A dump needs at least 130 updates:

- the ``CONTROL`` write that arms the halt,
- the update in which ``STATUS.halted`` first reads 1, in which the lanes
  write ``READBACK_ADDR`` and the top station reads ``RB_IN``,
- 128 reads of ``READBACK_DATA``.

A last shift of 504 bits brings out the answers to the last reads. A dump of
all four lanes therefore takes at least 130 x 520 + 504 = 68,104
``ring_clk`` cycles, about 0.68 ms at 100 MHz. A halt at the end of an RB or
after a count adds the updates spent reading ``STATUS`` until it shows
``halted``, and a mode-1 halt adds one update for ``READBACK_POSITION``.

Position
~~~~~~~~

The lane loads ``READBACK_POSITION`` at ``S+2`` from the port registers that
take the step command from the ``stp_`` pins at ``S+1``. It keeps the bank,
layer and column of the command and a step index. The RB's first step
(``stp_zero`` with layer 0 and column 0) loads the index with 0, and every
other step adds one, up to 255, where it stays. An RB has 192 steps in the
order ``t = 64s + 8l + k``, so the index is the ``t`` of the last step,
``t - 1`` after the first ``t`` steps of an RB and 191 once the RB has had
its last step. A valid bit shows that a step has been registered since the
main reset. Norm transfers and gathers leave the position as it is, and
during a halt no step is issued, so it holds still while it is read.

Fetch
~~~~~

The fetch runs in the ``clk`` domain. It starts whenever the lane's
``halted`` register (the one that takes ``stp_halted``) is high, the copy is
not valid and no fetch is in flight. That is the case when a halt begins,
after a write of ``READBACK_ADDR`` and after each read that returned a word.
The start term is formed from registers alone: ``halted``, the valid bit, the
two fetch stages and bit 6 of ``READBACK_ADDR``, which selects the store.

The step datapath has no clock during a halt, so every register that the
fetch uses must be on the free-running ``clk``. The lane's clock gate
(``gclk``, enabled from ``halted``) drives only the inner product, the gain
unit, the residual delay line and the update lane. The ECO keeps every
register of the table below on ``clk``.

.. list-table:: Clocks of the fetch
   :header-rows: 1

   * - Register or pin
     - Clock
   * - ``halted`` and the clock gate's enable register
     - ``clk``
   * - Read-enable and read-address registers of both stores (``res_ren``,
       ``res_raddr``, ``ch_ren`` and ``ch_raddr`` in the lane control)
     - ``clk``
   * - Loader's port registers, which drive the channel macro's write-enable,
       write-address and write-data pins
     - ``clk``
   * - Read-back registers and ``READBACK_POSITION``
     - ``clk``
   * - Read and write clock pins of both macros
     - ``clk``
   * - Inner product, gain unit, residual delay line and update lane
     - ``gclk``, not used by the fetch

.. list-table:: Fetch timing
   :header-rows: 1

   * - Edge
     - Action
   * - F
     - The selected store's read-enable register is set, and its
       read-address register holds ``READBACK_ADDR[5:0]``. The loader's port
       registers may take a channel write at the same edge.
   * - F+1
     - The macro samples its read pins and its write pins. If the channel
       store's read-enable and write-enable registers are both set with
       equal addresses, the capture stage is not set.
   * - F+2
     - The word is registered as the copy and marked valid. After a
       collision at ``F+1`` the fetch starts again instead, and ``F+2`` is
       the new ``F``.

The copy is therefore valid three edges after the event that asked for it,
or five after a collision.

A write of ``READBACK_ADDR``, a read that returned a word, a main reset and
the fall of ``halted`` each cancel a fetch in flight and clear the copy. A
cancelled fetch may still read the store once, but its data is not taken.

The read-back reaches each store through the registers that already drive
the macro's read enable and read address, so it adds no logic between those
registers and the macro. In front of each read-address register the read-back
is the last arm of the existing multiplexer, in the place of the hold, and its
select is the lane's ``halted`` register. The loop's sources keep their
order. The step address that comes from the ``stp_`` pins at ``S+1`` arrives
last and stays at the final stage, so the read-back adds no stage to the
paths that set the loop's timing. The read enable gains one OR term, formed
from registers. During a halt no step or gather is in flight and none is
issued, so the new arm and the loop do not compete for the port.

When a halt is released, the coordinator's ``halted`` register falls at an
edge ``H`` and the lane's at ``H+1``. The scheduler then counts its three
wake cycles and registers its decision, so the first command is issued at
``S = H+5`` at the earliest. A step then loads the residual read address at
``H+6`` and reads at ``H+7``, and a gather issued at the same edge reads at
its ``S+3``, which is ``H+8``. The last fetch starts at ``F = H+1`` at the
latest and reads at ``H+2``, and the read-back's arm is deselected after
``H+1``. The port is therefore idle for at least four edges before the loop
uses it again. The start of a halt has no such race, because the coordinator
raises ``halted`` only when no step, gather, norm transfer or broadcast is in
flight.

Channel writes during a halt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The halt does not stop the loader. It fills the channel bank that the
scheduler has released until ``ch_ready`` falls, and in a mode-1 halt in the
first sweep it may still be writing the later layers of the bank in use. A
fetch from the channel store can therefore meet a loader write. A write to
another word does not disturb the read of a 1R1W macro. A write to the
fetched word at the read edge leaves the read data undefined.

The macro samples both ports at ``F+1``, so the lane compares the registers
that drive those pins. The channel store's read-enable and read-address
registers (``ch_ren``, ``ch_raddr``) are compared with the loader's port
registers of ``chw_valid`` and ``chw_addr``, which drive the write enable and
write address. The compare is formed in the cycle before ``F+1``, and a match
keeps the capture stage clear at ``F+1``. The fetch starts again at ``F+2``
and reads the new word. The repeat cannot meet a second write, because the
loader writes each word of a bank once for each RB and no bank is released
during a halt.

A fetch that meets a loader write on its word is the only case in which the
design reads and writes one address of a 1R1W macro in the same cycle. The
model returns unknown data for that read, and the data reaches no register:

- The copy takes the channel read data only with its capture stage set,
  which the match has cleared.
- The only other registers that take the channel read data are the channel
  and operand registers of the inner product. They run on ``gclk``, which is
  stopped during the halt, and after it they take the read data only after
  the read edges of a step with ``k = 0``, which reads the store anew.

The residual store is not written during a halt, so a residual fetch meets
no write.

Clock crossing
~~~~~~~~~~~~~~

The read-back adds no crossing. The station already carries each register
access into the ``clk`` domain as held data qualified by the synchronized
request, and carries the read data back in the same way (section "Register
ring"). ``READBACK_ADDR`` loads from the held write data at the edge that
performs the access. A read of ``READBACK_DATA`` hands the copy to the
station at that edge, and the station holds it until the ring side has taken
it into the frame. The store read and ``READBACK_POSITION`` stay in the
``clk`` domain. The existing bound on paths between the two clocks covers the
new paths from the held registers, so the constraints stay as they are.

Resets and scan
~~~~~~~~~~~~~~~

``READBACK_ADDR``, the valid bit, the two fetch stages and
``READBACK_POSITION`` take the main domain's synchronous reset. The copy has
no reset, because the valid bit guards it. A ring reset changes none of them.
The stores keep their words through both resets. A main reset, however, also
returns the halt control to mode 0 and frees both channel banks, so the
loader may overwrite the channel store as soon as input arrives. The minimum
widths of both resets are given in the interface note (section "Resets").

The lane holds its stores' read and write enables off during scan shift,
and in test mode while ``rst_n`` is low. It drives the wrappers' scan-enable
input with ``scan_en``, or with ``test_mode`` and a low ``rst_n``, so the
common wrappers keep their ports and the coordinator stays as frozen.
Without the test-mode term, the first ``clk`` edge with ``scan_en`` low
would let the macros act on the shifted state of the enable registers. In
functional mode the hold is ``scan_en`` alone, so only ``clk`` edges move the
enables at the macro pins. The main reset asserts asynchronously and reaches
the pins only through the enable registers, which clear at its first edge, so
a write at that edge completes or does not. A scan shift therefore ends in
this order:

#. ``rst_n`` is driven low while ``scan_en`` is still high.
#. ``scan_en`` falls.
#. ``rst_n`` stays low for at least two ``clk`` edges with ``scan_en`` low.
   Every enable register resets at these edges while the wrappers hold.
#. ``ring_rst_n`` is driven low with ``rst_n`` and stays low for at least two
   ``ring_clk`` edges with ``scan_en`` low, before the first ring update.
#. ``rst_n`` rises, and ``test_mode`` may fall.

The ring stations' ring-side control takes only the ring reset, so after a
shift it holds shifted values and can raise a request with a shifted op and
address. The ring reset of step 4 clears it.

The coordinator's output buffers keep only the hold during shift, so this
exit may still write them. They are refilled by the next gather and are not
read back.

Release 1.0.1 left the new flops off the scan chains. From release 1.1 the
spare stage that follows the ECO puts them on chain 0 of the lane as scan
flops (integration notes, "Scan"), so chain 0 holds 3,384 flops in the lane
and 16,735 at the top.
A scan dump ended in this way leaves the stores as they are. They can then be
read back after the main reset and a new halt, as long as no input reaches
the loader in between.

Size and placement
~~~~~~~~~~~~~~~~~~

The read-back is one module in the lane (``u_readback``), with the new arms
and OR terms in the lane control.

.. list-table:: New registers
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Function
   * - ``address``
     - 7
     - 0
     - ``READBACK_ADDR``
   * - ``copy``
     - 64
     - none
     - ``READBACK_DATA``, the fetched word
   * - ``copy_valid``
     - 1
     - 0
     - The copy holds the word at ``address``, fetched in this halt
   * - ``fetch_read``
     - 1
     - 0
     - Fetch stage from ``F`` to ``F+1``
   * - ``fetch_capture``
     - 1
     - 0
     - Fetch stage from ``F+1`` to ``F+2``, left clear by a collision
   * - ``position_step``, ``position_column``, ``position_layer``,
       ``position_bank``, ``position_valid``
     - 8, 3, 3, 1, 1
     - 0
     - ``READBACK_POSITION``

These are 90 flops. Around them sit the capture multiplexer, the read-data
multiplexer into the station, the address load and increment, the position's
saturating counter, the extra arms and OR terms at the stores' read
registers, the channel write comparator and the decode. A synthesis of the
changed lane with the frozen settings gives 19,519 cells and 3,559 flops
against 19,104 cells and 3,469 flops for the frozen RTL. That is 415 cells
(2.2%) and 58.4 um2 (1.9%) more, before placement.

The floorplan keeps three strips at half density for this change. Two are
5.9 by 28.0 um beside the macros' pin edges, and one is 6.8 by 8.0 um above
the ring pins and lies mostly inside the east strip. Together they cover
about 336 um2, and in the routed lane of run R06 they hold only filler cells.
The ECO places its new cells from these strips outward. The layout ECO of
run R08 added 864 cells (the synthesis estimate above did not count the
cones that had to be copied whole, nor their buffers) and removed 135. 574
of the new cells lie inside the strips and the rest within 43 um of them,
on rows that held filler; no frozen cell moved. The channel word crosses the
datapath from the west store.

The copy adds a load on every read-data bit of both macros, which already
drive the step datapath and, for the residual store, the gather register.
The macros' read data arrive late in the cycle, so the ECO's timing must
cover every path from a macro's read data to a register, not only the paths
into the copy.

Verification
~~~~~~~~~~~~

The testbench compares every word read back bit-exact with the reference
model, which must give the channel words as the loader wrote them and the
residual words after any number of steps of an RB. The bench must show:

- every word of both stores in all four lanes in each halt form (mode 1 in
  mid-RB, mode 2 at the end of an RB, mode 3 after a count) and at a halt
  before the first RB after a reset, read from the update after the one in
  which ``STATUS.halted`` first reads 1;
- in mode 1, ``READBACK_POSITION`` equal to the last step issued, and the
  model after that many steps equal to every residual word of the bank in
  use;
- the channel bank that the loader fills during the halt, each word equal to
  the old or the new word, and a cover point hit on a fetch that was repeated
  after a write to its word;
- a ``READBACK_DATA`` read while the scheduler runs, answered with ``err``,
  data 0 and ``READBACK_ADDR`` unchanged, and a read in the same update as
  the release, answered with the word or with ``err``;
- a main reset alone and a ring reset alone, each at its minimum width in
  mid-dump and followed by the rest of the dump, and an access in the first
  cycle after each reset ends;
- ``READBACK_ADDR`` written with bits above bit 6, the wrap after word 127,
  and writes to ``READBACK_DATA`` and ``READBACK_POSITION``;
- after the dump, a release and every following weight set bit-exact,
  including the RB that mode 1 stopped.

The ECO's own run must show the netlist equivalent to the changed RTL, every
register of the table "Clocks of the fetch" on ``clk`` in the netlist, every
sign-off check within the frozen limits, flat timing of the assembly, setup
on every path from the macros' read data, and no more logic stages than in
run R06 on the worst setup paths into the stores' read-address and
read-enable registers. The own scan-shift check must end each shift with the
exit sequence above and compare every store word after it.

Halt on error
-------------

Release 1.2 adds a breakpoint for silicon debug of a bad weight set: the
scheduler stops close to the first saturated error ``E``, the event that sets
``STATUS.err_sat``, with the stores of that RB intact for the read-back. It
lives in the coordinator only and is made with the coordinator's spare cells
and metal alone (integration notes, section "Halt on error in metal").

.. list-table:: Registers of the coordinator station
   :header-rows: 1

   * - Register
     - Bit
     - Name
     - Access
     - Reset
   * - ``CONTROL`` (0x0010)
     - 2
     - ``halt_on_error``
     - RW
     - 0
   * - ``STATUS`` (0x0012)
     - 3
     - ``error_halt``
     - RO
     - 0

The coordinator station's ``ID`` gives revision 0x0101 in bits 15:0, so that
software can tell that bit 2 exists. The top's and the lanes' ``ID`` keep
0x0100.

The stop
~~~~~~~~

A step issued at edge ``S`` whose error saturates raises the event in the
``er`` register at ``S + 14`` (table "Step timing"). While
``halt_on_error`` is 1 the event goes straight into the scheduler's
``hold``, which is 1 from ``S + 15``, and sets ``error_halt`` at the same
edge. ``error_halt`` then keeps ``hold`` at 1, whatever ``CONTROL`` bits 1:0
hold, and the scheduler stops as in mode 1. The step of the next step slot
(``S + 8``) is already issued by then, and the one at ``S + 16`` is not. So
if step ``k`` of an RB is the first whose error saturates, the last step
issued is step ``k`` or ``k + 1`` of the same RB, never a step of the next
RB, and the lanes' ``READBACK_POSITION`` names that step. ``STATUS.halted``
reads 1 once the work in flight has finished, and the read-back then shows
the channel words of the RB that saturated and its residual words after the
step in ``READBACK_POSITION``. In every stop of the bench's runs the last
step issued was step ``k + 1``.

First-step wait
~~~~~~~~~~~~~~~

The first step of an RB releases the channel bank of the RB before, so a
saturation in an RB's last step must stop the scheduler before the next RB's
first step. With ``halt_on_error`` at 1, an RB's first step is therefore not
issued in the step slot right after the last step of the RB before. It waits
one step slot, to ``S + 16``, when ``hold`` already stands if that last step
saturated.

The wait costs one step slot between back-to-back RBs and does not touch the
first RB. With the bit at 1 the interval is 1,544 cycles, so 427 us holds
271 RBs of a slot (``1,838 + 270 * 1,544 = 418,718`` cycles against
419,758), not 273. The slot target of "Latency and slot time" is for the bit
at 0, where the interval stays 1,536. These intervals are from the bench's
``halt_error`` run, and the bit-0 interval from its ``workload`` and ``slot``
runs, on the sources of release 1.2 (run R18).

No channel set was found whose first saturated error falls in an RB's last
step: step 191 is the diagonal step of column 7, and a search of about
18,500 random channel sets and a hill climb on the reference model never
brought its error near the limit. The scheduler therefore holds the
first-step wait with an assertion of its own (``first_step_waits``), which
every bench run checks, and the bench reaches a first saturation in step
190, the latest that a channel set placed.

Writes, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

- A write to ``CONTROL`` clears ``error_halt`` and then acts on bits 1:0 as
  before. Writing mode 0 resumes, and writing mode 2 or 3 arms that mode
  from the current ``RB_DONE``.
- When an event and a ``CONTROL`` write meet in one cycle, the event wins:
  ``error_halt`` is set, qualified by ``halt_on_error`` as it stood before
  the write.
- Outside a ``CONTROL`` write, an event with ``halt_on_error`` at 0, or
  while ``error_halt`` is 1, only sets ``err_sat``, as before. The step
  issued after the saturating one may raise such a second event, and if it
  meets a ``CONTROL`` write, ``error_halt`` stays 1 by the rule above.
- The stop bound holds for steps issued after the write that sets
  ``halt_on_error``. The first-step wait is decided in the cycle after edge
  ``S + 6``, so if the bit is set in the 8 cycles before an RB's last step
  saturates at ``S + 14``, the next RB's first step is already issued, and
  the stop comes after it, with the channel bank of the RB that saturated
  released.
- The main reset clears ``halt_on_error`` and ``error_halt``. Mode 1 to 3
  halts act as before, and ``error_halt`` only adds to them.
- A running-vector saturation in a lane (the lane station's ``STATUS.sat``)
  does not stop the scheduler, since no partition pin carries it to the
  coordinator.

Verification
~~~~~~~~~~~~

The testbench must show, each as a check that fails the run:

- with ``halt_on_error`` at 1 and a channel set whose error saturates, the
  stop within the bound above, ``error_halt`` and ``halted`` in ``STATUS``,
  every lane's dump equal to the model (the channel words of that RB and its
  residual words after ``READBACK_POSITION`` steps), the resume by a mode 0
  write, and every later weight set bit-exact, the stopped RB included;
- a saturation in an RB's last step, with the dump still showing that RB's
  channel words, or, where no channel set can place it there, an assertion
  on the first-step wait;
- an event and a ``CONTROL`` write in one cycle, from every start state,
  which only a unit bench of the register block can place;
- with the bit at 0, no stop on a saturation and every earlier run
  unchanged;
- ``CONTROL`` writes of modes 0, 2 and 3 while ``error_halt`` is 1;
- the interval with the bit at 1, and ``rb_cycles`` and ``slot_cycles``
  unchanged with it at 0;
- the coordinator's ``ID`` revision and the other stations' ``ID`` unchanged.

The metal-only change must be equivalent to the patched RTL, use spare
cells and metal alone, and meet every target of this specification.

Power recovery
--------------

Release 1.3 is a low-power derivative of release 1.2 with the same
function, ports, registers, ``ID`` values and timing targets, and the same
outlines, pins, pin order and macro places. Its power on the testbench's
``workload`` run at the typical corner must stay within 18.0 mW for the
lane, 12.0 mW for the coordinator and 88.0 mW for the assembly.

Clock gates
~~~~~~~~~~~

Every gate is a ``zfp_clock_gate``, and ``test_mode`` opens it.

- Each macro has one gate at its wrapper. A register file's gate clocks both
  ``rclk`` and ``wclk`` and opens in a cycle in which its ``ren`` or ``wen``
  flop is set. An output RAM's gate opens with its ``ce`` flop. The scan
  hold at the macro pins is unchanged.
- A gated register bank takes its whole next-state condition as the gate's
  enable: its load enable, its synchronous reset and any event that sets a
  sticky bit. The enable comes from flops.
- The input registers of the loop crossings (``ps_`` into the coordinator,
  ``er_`` into the lanes) and the ring station are not gated, and the top's
  RTL is unchanged.

Each partition's mean flop arrival stays within 5 ps of release 1.2's at SS
and at FF, with at most 35 ps of skew inside, so that the top's trunk taps
still line the partitions up. A macro's gated clock pin arrives within the
partition's skew window, and the macros' read and write edges stay in the
same cycles.

Verification
~~~~~~~~~~~~

- Every testbench run passes at the RTL, on the synthesized netlist and on
  the final netlist of each release 1.3 level, ``reset_main`` and
  ``halt_count`` among them.
- An assertion at each macro fails when a read or a write reaches its pins
  in a cycle in which its gate is closed. An assertion beside each gate
  whose enable is predicted a cycle ahead, or carries a reset term, fails
  when its bank would load with the gate closed.
- The four-state run on the release 1.3 RTL leaves no control output
  unknown after reset.
- Gating checks (the enable's setup and hold at each gate) are part of every
  timing figure, at each level and flat across both levels.

Speed grade
-----------

Release 1.5 clocks release 1.4's hand-off set at 1,105.92 MHz, 9 x the
122.88 MHz sample clock (904.22 ps). The function, the cycle timing of every
table above, the ports, pins, outlines, macro places, registers and ``ID``
values are release 1.4's, with two corrections of the read-back change from
release 1.5.1 on. ``RB_IN`` counts an RB once its channel bank holds the
whole set (interface note, ``RB_IN``), and the lane's store hold takes a
low ``rst_n`` in test mode only (section "Resets and scan"). An RB still takes 1,536 cycles, now 1.389 us, and
273 RBs take at most 419,630 cycles, 379.4 us of each 0.5 ms slot. The levels
are ``zfp_lane_fast``, ``zfp_coord_fast`` and ``zfp_top_fast``. They read
release 1.3's sources through a fourth copy, which takes the patches in
``fast/``, and each level has its own constraints in
``constraints/fast/``: the level's file with only the ``clk`` period changed
(``scripts/speed_grade_sdc.py``), its own port budgets, and at the top the
neighbours' leads of its own tree. Every target of the requirements holds
except the period and the power budgets, which scale with the clock (20.25,
13.5 and 99.0 mW, the macros' 3 and 4 mW taken at 983.04 MHz and scaled to
3.375 and 4.5 mW).

Measure first
~~~~~~~~~~~~~

We synthesized each level for 904.22 ps, mapped to RVT and LVT only, the
partitions aiming 50 ps past the period and the top with release 1.3's
margin (below). Each was placed in its outline with its scan flops through
the placement stage's own steps up to electrical repair
(``flow/lib/run_place_measure.tcl``), and timed at SS with ideal clocks, 5%
OCV and 30 ps of uncertainty. ``scripts/path_classes.py`` bins every failing
endpoint by the registers or ports at its ends (``make fast-path-classes``,
run R31 on the netlists and budgets that R32 built again).

.. list-table:: Failing endpoints at SS before timing repair, by class
   :header-rows: 1

   * - Class
     - Lane: endpoints, worst (ps)
     - Lane: depth worst / mean, wire share
     - Coordinator: endpoints, worst (ps)
     - Coordinator: depth worst / mean, wire share
   * - Macro read data
     - 0
     - \-
     - 0
     - \-
   * - MAC multipliers
     - 165, -121.0
     - 22 / 18.7, 0.7%
     - 0
     - \-
   * - Inner-product adder tree (the coordinator's four-way sum)
     - 60, -151.1
     - 19 / 19.5, 0.7%
     - 39, -90.5
     - 17 / 18.5, 0.6%
   * - Error scaling and gain
     - 158, -189.5
     - 22 / 20.1, 1.0%
     - 0
     - \-
   * - Reciprocal unit
     - 0
     - \-
     - 50, -146.2
     - 20 / 18.8, 0.5%
   * - Loop crossings' port paths
     - 39, -15.5
     - 4 / 4.2, 10.3%
     - 0
     - \-
   * - Clock-gate enables
     - 0
     - \-
     - 0
     - \-
   * - Ring and read-back
     - 0
     - \-
     - 1, -1.2
     - 19 / 19.0, 0.3%
   * - Norm accumulation (not in the plan's list)
     - 205, -93.2
     - 13 / 16.2, 1.4%
     - 0
     - \-
   * - Other: the lane's ``step_bank`` to ``tag_shift``
     - 3, -84.3
     - 12 / 11.3, 1.2%
     - 0
     - \-

The top's own logic, synthesized with its kept margin and placed between the
speed grade's partitions, has no failing endpoint at this point, the stream
paths included. Its first trial, synthesized at the partitions' aim, failed
on 15: 12 in the ring and read-back (worst -168.9 ps) and 3 stream paths
(-9.5 ps).

Inside the partitions the worst path of every class is 12 to 22 cells deep,
and wires carry at most 1.4% of a class's delay, so these paths fail on
logic and cell speed, not on distance. The loop crossings' port paths are
short (4 cells) and fail on their share of the period. For comparison,
release 1.3's placed netlists timed at the new period (R31) failed on 297
endpoints in the lane (worst -90.8 ps), 45 in the coordinator (-45.5 ps)
and 3 in the compact top (-21.7 ps).

.. list-table:: Fix of each class
   :header-rows: 1

   * - Class
     - Fix
   * - MAC multipliers, inner-product adder tree, error scaling and gain,
       norm accumulation, reciprocal unit, the lane's tag path
     - VT and sizing: the repair after placement moves these paths to SLVT
       and sizes them up. No class needed retiming, so no patch in ``fast/``
       moves logic. Later repairs give back SLVT where slack allows.
   * - Loop crossings
     - Port budgets derived for 904.22 ps, first from release 1.4's flat
       timing and then from the speed grade's own (integration notes,
       "Partition budgets of the speed grade"). The crossings stay one
       cycle, flop to flop, with ``BUFx4f`` repeaters at the top as in
       release 1.4.
   * - Clock-gate enables
     - None failed.
   * - Ring and read-back at the top
     - VT and sizing, and the top's synthesis margin (below).
   * - Stream paths
     - VT on ``wt_ready``'s fanout, which the repair maps to SLVT and keeps
       beside the south pins, the top's synthesis margin, which builds the
       output port's ready logic around ``wt_ready``, and a planned, later
       arrival at the top's flops (below), since the inputs' budget counts
       from the neighbours' fixed edge.

We first synthesized the partitions with release 1.3's 100 ps margin,
which synthesis adds to the uncertainty on ``clk``. Without SLVT the lane
grew by a tenth in area and its first placement used 61.3% of the free
core, over the floorplan check's 60% (G2). The speed grade's partitions
therefore aim 50 ps past the period and leave the last of the speed to the
repair after placement, which swaps the failing paths to SLVT and sizes them
(R31):

.. list-table:: The lane's synthesis aim (R31)
   :header-rows: 1

   * - Aim
     - Cell area (um2)
     - Cells
     - First placement, share of the free core
     - WNS before the placement's repair (ps)
     - WNS after it (ps)
   * - Release 1.3 (1,017.25 ps, 100 ps margin, SLVT allowed)
     - 3,197.1
     - 19,507
     - 56.1%
     - -4.6
     - +23.0
   * - 100 ps margin, RVT and LVT
     - 3,512.6
     - 22,104
     - 61.3%
     - -42.6
     - +18.0
   * - no margin
     - 3,324.1
     - 20,440
     - 58.3%
     - -129.4
     - +52.1
   * - 50 ps past the period
     - 3,271.7
     - 20,006
     - 57.5%
     - -205.6
     - +33.2

With the final budgets the lane's first placement uses 57.4% (R32). The
coordinator grows little either way: 1,569.3 um2 and 6,224 cells at the
chosen aim against release 1.3's 1,564.7 um2 and 6,132 cells, and 55.1% of
its free core at the first placement against 54.9% (R32). The top's own logic fills
a tenth of its spine, so it keeps release 1.3's 100 ps margin. With the
partitions' aim its synthesis left ``wt_ready`` early in the output port's
count logic, three full adders deep, and ``wt_ready`` to ``od_ready`` ended
at -9.5 ps; with the margin synthesis built that logic around the late input,
and the path ended at +9.5 ps (R31).

Stream ports
~~~~~~~~~~~~

The stream inputs' 460 ps count from the neighbours' edge, 590 ps after our
``clk`` pin at SS, and the outputs must not change before that edge plus
the hold uncertainty. Both are set through leads over our port registers'
mean arrival, which ``scripts/neighbor_leads.py`` writes into
``constraints/fast/zfp_top_leads.sdc`` from the project's flat clock figures
of the assembly, as the neighbour check reads them (``make fast-leads``).
Each lead is the neighbours' edge less the mean arrival at the top's own
flops, rounded up, plus 12 ps. The check in ``make fast-checks`` fails unless
each committed lead covers the tree's by at most 24 ps. The allowance covers
the top's flops moving by up to 12 ps from one layout to the next. It errs
only towards later inputs and longer output hold, and the neighbour check
measures the real margins against the neighbours' edge itself.

A later mean arrival at the top's flops gives the inputs time, since the
neighbours launch at a fixed time after the ``clk`` pin, and shortens the
outputs' hold lead. The top's flops are therefore put at a planned 500 ps at
SS by delay cells at the ``clk`` root after its tree is built
(``flow/lib/run_tree_delay.tcl``), the partitions moving with them. With the
flops at 490 ps the paths from ``wt_ready`` to the output port's registers
ended at 0.0 ps in flat timing (R31), because the inputs' hold, counted from
our mean arrival, puts delay cells on the same paths.

.. list-table:: Stream ports at 904.22 ps (committed leads; R31, R32)
   :header-rows: 1

   * - Ports
     - Outside
     - Counted from our port registers' mean arrival at SS
     - Left in the top at SS, before uncertainty, setup and OCV
   * - ``ch_valid``, ``ch_last``, ``ch_data``, ``wt_ready``
     - 460 ps from the neighbours' edge
     - 460 + 105 = 565 ps
     - 339 ps
   * - ``ch_ready``, ``wt_valid``, ``wt_last``, ``wt_data``
     - 410 ps
     - 410 ps
     - 494 ps
   * - Output hold
     - no change before the neighbours' edge
     - 105, 80 and 67 ps at SS, TT and FF
     - \-

Clock trees
~~~~~~~~~~~

The partitions' trees aim at 320 ps at SS instead of 280 ps, and the routed
partitions' mean flop arrival must lie within 315 to 345 ps, a band as wide
as the frozen partitions' 265 to 295 ps, since routing puts ``clk`` up to
10 ps and ``ring_clk`` up to 25 ps past the aim. The top's trunk is built
again and balanced by the tree builder to the partitions' views, and the
root delay above then moves the whole tree. No skew is scheduled inside a level:
the partitions' trees and the top's root delay shift every register of a
level together, port registers included, so sign-off's 5% window, the
partition's own 35 ps and the 100 ps across both levels keep their margins.
The shift costs each port path 5% of OCV on the extra latency at both ends,
since a budget counts from the reference register's late arrival and the
capturing register's early one: about 4 ps for the partitions' 40 ps, and
about 7 ps for the top's root delay of three delay cells, about 67 ps (R31),
which gives the stream inputs the other 60 ps. Insertion across both levels
and skew are in the table below.

Speed-grade table
~~~~~~~~~~~~~~~~~

Release 1.4's figures come from R29, release 1.5's from R32. Setup slack is
the level's own at SS in sign-off; flat setup is across both levels on the
assembly. Utilization is of the free core, at the first placement (the
floorplan check) and final (sign-off); the top's own cells fill its spine,
whose figures are in section "Floorplan".

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.4 / 1.5
     - Coordinator 1.4 / 1.5
     - Top 1.4 / 1.5
   * - Period (ps)
     - 1,017.25 / 904.22
     - 1,017.25 / 904.22
     - 1,017.25 / 904.22
   * - Own setup slack at SS (ps)
     - +24.9 / +11.9
     - +47.3 / +11.1
     - +55.2 / +18.2
   * - Flat setup slack at SS, assembly (ps)
     - +13.4 / +0.5
     - +13.4 / +0.5
     - +13.4 / +0.5
   * - VT mix, RVT / LVT / SLVT
     - 73.6 / 19.6 / 6.8% ; 69.9 / 21.0 / 9.0%
     - 92.3 / 5.3 / 2.5% ; 92.5 / 6.5 / 1.0%
     - 94.7 / 2.4 / 2.9% ; 93.7 / 2.9 / 3.4%
   * - Placed cells, spares included
     - 21,665 / 22,474
     - 7,554 / 7,727
     - 10,561 / 10,434
   * - Cell area (um2)
     - 3,232.2 / 3,332.0
     - 1,131.0 / 1,140.7
     - 1,559.4 / 1,566.8
   * - Utilization, first placement / final
     - 56.1, 61.5% ; 57.4, 63.2%
     - 54.9, 68.8% ; 55.1, 69.2%
     - \-
   * - Power on the ``workload`` run (mW; budget 1.4 / 1.5)
     - 13.23 / 14.77 (18.0 / 20.25)
     - 10.12 / 11.28 (12.0 / 13.5)
     - 66.67 / 74.49 (88.0 / 99.0), the assembly
   * - Static IR drop on VDD
     - 0.340 / 0.337%
     - 0.228 / 0.246%
     - 1.295 / 1.443%, sum 2.026%

Power rises with the clock and with the SLVT that the repairs use. The sign-off
command takes each SRAM's fixed power from the limits, 3.375 and 4.5 mW at
the new clock, so the partitions' macro column grows by an eighth. By class,
from ``scripts/power_breakdown.py`` on the sign-off runs, at TT on the
``workload`` run:

.. list-table:: Power by class in mW (R29)
   :header-rows: 1

   * - Level
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - ``zfp_lane_lp``
     - 13.23
     - 5.19
     - 1.75
     - 0.28
     - 1.44
     - 2.78
     - 1.36
     - 7.65
   * - ``zfp_coord_lp``
     - 10.12
     - 1.48
     - 0.38
     - 0.26
     - 0.53
     - 1.06
     - 0.09
     - 8.45
   * - ``zfp_top_compact``
     - 66.67
     - 2.78
     - 0.85
     - 0.01
     - 1.19
     - 2.20
     - 0.24
     - 63.03

.. list-table:: Power by class in mW (R32)
   :header-rows: 1

   * - Level
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - ``zfp_lane_fast``
     - 14.77
     - 5.80
     - 1.93
     - 0.29
     - 1.68
     - 3.11
     - 1.50
     - 8.48
   * - ``zfp_coord_fast``
     - 11.28
     - 1.60
     - 0.42
     - 0.26
     - 0.54
     - 1.19
     - 0.10
     - 9.46
   * - ``zfp_top_fast``
     - 74.49
     - 3.15
     - 0.95
     - 0.01
     - 1.36
     - 2.49
     - 0.27
     - 70.37

The top's own cells (4.12 mW against 3.64 mW) grow by 13%, with the clock,
and the partitions' leakage barely moves, although the repairs' SLVT is
7.9% of the assembled cells against release 1.4's 6.1%. At the top the
partitions count as macros: 70.37 mW against 63.03 mW.

