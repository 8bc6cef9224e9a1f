Hsinchu-ZFP reference model
===========================

The reference model turns one RB's channel, a 32 by 8 array of complex
integers (I and Q in -2048 to 2047, LSB 2^-11), into the 32 by 8 weight array
(I and Q in -32768 to 32767, LSB 2^-11) and the status that the block reports.
It is written in Python with NumPy and lives in ``model/``. We use it for
three things: the expected weights of the testbench, the accuracy figures
below, and a check of the number formats in the specification.

Models
------

We keep three models side by side, all with the same step order
(``t = 64s + 8l + k``, three sweeps).

- ``fixed_point`` is bit-exact to the arithmetic in the Hsinchu-ZFP
  specification, section "Arithmetic". It forms the lane partial norms and
  the layer norm, ``m`` and ``p``, the gains with ``rnd(., kg)``, one partial
  sum ``PS = rnd(S, 8)`` for each lane of 8 antennas (antennas ``8j`` to
  ``8j+7`` in lane ``j``), the error ``E`` with its saturation and the update
  of ``V`` with its saturation. The first step of each column reads ``V`` as
  zero.
- ``float_descent`` runs the same sweeps in double precision with no
  quantization. A layer with a zero norm is skipped.
- ``zero_forcing`` gives the exact solution ``W = conj(H) (H^T conj(H))^-1``
  through the pseudo-inverse, so a zero layer gets a zero column.

All integer work is done in 64-bit NumPy arrays. No value in the arithmetic
exceeds 2^38, so the results are exact. The model asserts on every step that
``NL``, ``N``, ``S``, ``PS`` and ``G`` fit their widths, because the
specification states that these never saturate. None of the assertions fired
in any run below, including channels with ``N = 1``.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
     - Register bit
   * - ``zero_layers``
     - bit ``l`` set when layer ``l`` has ``N = 0``
     - coordinator ``STATUS.zero_layers``
   * - ``zero_norm``
     - any bit of ``zero_layers``
     - coordinator ``STATUS.zero_norm``
   * - ``err_sat``
     - an ``E`` was clamped, on any step
     - coordinator ``STATUS.err_sat``
   * - ``lane_sat``
     - bit ``j`` set when a ``V`` update clamped in lane ``j``
     - ``STATUS.sat`` of ``u_lane<j>``
   * - ``e_peak``, ``v_peak``
     - largest ``|E|`` and ``|V|`` component before clamping
     - none

``E`` is formed and checked on every step, also for a layer whose gain is
zero.

Stream formats
~~~~~~~~~~~~~~

``pack_channel`` and ``unpack_channel`` convert between the array and the 128
``ch_data`` beats, and ``pack_weights`` and ``unpack_weights`` do the same for
the 128 ``wt_data`` beats, as the Hsinchu-ZFP interfaces note gives them in
"Top level":

.. list-table::
   :header-rows: 1

   * - Stream
     - Beat
     - Bits of antenna ``2p`` or ``2q``
     - Bits of antenna ``2p+1`` or ``2q+1``
   * - ``ch_data``
     - ``16l + p``
     - 23:0, I in 11:0, Q in 23:12
     - 47:24
   * - ``wt_data``
     - ``16k + q``
     - 31:0, I in 15:0, Q in 31:16
     - 63:32

Test vectors
------------

``model/make_vectors.py`` writes 16 RBs from a fixed seed into
``tests/cases``: the channel beats (12 hex digits a line), the weight beats
(16 hex digits a line), 128 lines for each RB in beat order, and one line for
each RB with the case and its expected ``zero_layers``, ``err_sat``, ``sat``
and ``lane_sat``. The cases are:

- i.i.d. Rayleigh with every layer at RMS 2^-2, 2^-4, 2^-6 and 2^-7;
- three RBs whose layers alternate between RMS 2^-3 and 2^-4, with the
  pattern swapped in each RB, so every layer changes by 6 dB from one RB to
  the next and a reciprocal norm taken from the wrong bank shows;
- the unequal-strength case: layer 0 at 1024 in every I and Q, layer 1 at RMS
  64 with a real correlation of 0.5 to layer 0, layers 2 to 7 orthogonal
  Hadamard rows at 128;
- a zero layer 3, and zero layers 0 and 7 (layer 0 holds the forced-zero
  steps);
- one layer at RMS 2^-9 among layers at 2^-4, which saturates ``V``;
- layer 0 at -2048 in every I and Q with a layer at RMS 11 and a correlation
  of -0.9, which saturates ``E`` (peak 146.7 against the limit of 128) but not
  ``V``;
- full scale: i.i.d. at RMS 2^-1 clipped to the input range, with -2048 and
  2047 in both I and Q of layers 0 and 3;
- tiny norms: layers with ``N = 1`` (``p = 0``, ``kg = 0``), ``N = 3`` and
  ``N = 320``, which saturate ``V``;
- layers spread over 36 dB from RMS 2^-1, and an antenna-correlated channel
  (0.7 between neighbours) at RMS 2^-3.

Accuracy
--------

All figures come from one run of::

    python3 model/accuracy.py

which takes about a minute and uses a fixed seed. A layer's RMS amplitude is
the RMS of ``|h|`` over its antennas, as a fraction of full scale, and the
channel is i.i.d. complex Gaussian, rounded and clipped to 12 bits. We use
two figures:

- the normalized error ``||W_fixed - W_float||^2 / ||W_float||^2`` against the
  floating-point descent with the same three sweeps;
- the residual interference, the mean of ``|h_l^T w_k|^2`` over ``l != k``,
  which is the leakage of stream ``k`` into layer ``l`` against a wanted gain
  of one.

.. list-table:: Fixed point against the floating-point descent (dB)
   :header-rows: 1

   * - Channel set
     - RBs
     - Error mean
     - Error worst
     - Interference, fixed
     - Interference, float
     - Interference, exact ZF
   * - i.i.d., every layer RMS 2^-4
     - 1,000
     - -56.6
     - -55.5
     - -34.0 (worst -25.8)
     - -34.0 (worst -25.8)
     - below -290
   * - layer powers spread over 30 dB
     - 1,000
     - -65.8
     - -64.2
     - -17.7 (worst -6.8)
     - -17.7 (worst -6.8)
     - below -290

In the second set the eight layers of an RB sit at RMS amplitudes equally
spaced in dB from 2^-2 down to 30 dB below (about 2^-7), in a random order.

The fixed-point weights follow the floating-point descent closely, and the
residual interference is set by the three sweeps, not by the arithmetic. The
three sweeps leave the weights about 24 dB from zero forcing on i.i.d.
channels (12.7 dB with an antenna correlation of 0.7). With 30 dB between
layers the leakage of the weak layers' large weights into the strong layers
dominates, at -17.7 dB on average and -6.8 dB in the worst RB. This is a
property of the algorithm and equal in both models.

Unequal-strength example
~~~~~~~~~~~~~~~~~~~~~~~~

The unequal-strength case (layer 0 at 1024 in every I and Q, layer 1 at RMS
64, correlation 0.5, a 24 dB step) is not clipped:

.. list-table::
   :header-rows: 1

   * -
     - Fixed point
     - Float
   * - Largest ``|E|`` component
     - 8.094
     - 8.093
   * - Largest final weight component
     - 0.5884
     - 0.5886
   * - Saturation
     - none
     - \-
   * - Residual interference
     - -23.3 dB
     - -23.2 dB

The normalized error is -68.6 dB and no weight differs by more than 0.85 LSB.

Number formats
--------------

We ran the floating-point descent over the supported input (layer RMS
amplitudes between 2^-7 and 2^-1, at most 36 dB between layers) and recorded
the largest weight component, the largest error component and how often the
fixed point clamps.

.. list-table:: Formats against the floating-point descent (V limit 16, E limit 128)
   :header-rows: 1

   * - Channel set
     - RBs
     - Weight max
     - Weight 99%
     - ``|e|`` max
     - ``V`` sat
     - ``E`` sat
     - Error mean (dB)
   * - i.i.d., RMS 2^-1
     - 200
     - 0.21
     - 0.20
     - 1.00
     - 0
     - 0
     - -38.8
   * - i.i.d., RMS 2^-2
     - 200
     - 0.43
     - 0.40
     - 1.00
     - 0
     - 0
     - -44.7
   * - i.i.d., RMS 2^-3
     - 200
     - 1.03
     - 0.85
     - 1.00
     - 0
     - 0
     - -50.7
   * - i.i.d., RMS 2^-4
     - 200
     - 1.88
     - 1.74
     - 1.00
     - 0
     - 0
     - -56.7
   * - i.i.d., RMS 2^-5
     - 200
     - 4.15
     - 3.24
     - 1.00
     - 0
     - 0
     - -62.1
   * - i.i.d., RMS 2^-6
     - 200
     - 7.44
     - 6.81
     - 1.00
     - 0
     - 0
     - -66.5
   * - i.i.d., RMS 2^-7
     - 1,000
     - 15.64
     - 13.63
     - 1.00
     - 0
     - 0
     - -69.1
   * - spread over 36 dB from 2^-1
     - 1,000
     - 15.26
     - 12.18
     - 24.58
     - 0
     - 0
     - -65.5
   * - each layer log-uniform in 2^-7 to 2^-1
     - 1,000
     - 12.04
     - 10.22
     - 21.25
     - 0
     - 0
     - -62.0
   * - antenna correlation 0.7, RMS 2^-7
     - 1,000
     - 19.57
     - 16.26
     - 1.00
     - 19
     - 0
     - -50.8
   * - antenna correlation 0.7, RMS 2^-6
     - 1,000
     - 10.71
     - 8.09
     - 1.00
     - 0
     - 0
     - -67.3

``E`` is sound. The largest error in the supported range is 24.6, so the
20-bit format keeps a factor of five in hand, and its 2^-12 step sits well
below the interference that the sweeps leave.

``V`` has less margin at the weak end than the specification's sizing
suggests. The sizing takes a weight of about ``1 / (32a)``, which is 4 at
``a = 2^-7``, and expects a factor of four to spare. That figure is the RMS
magnitude of a weight. The largest component of a 32 by 8 i.i.d. RB is
about five times the RMS component, because of the spread of the Gram
matrix's eigenvalues and the peak of 512 Gaussian components, and we measured
15.64 against the limit of 16 at ``a = 2^-7``. Nothing clamped in these
1,000 RBs, but the margin is close to one, not four. With an antenna
correlation of 0.7 at the same level, 19 of 1,000 RBs saturate ``V`` (largest
component 19.6), while at ``a = 2^-6`` the same channels peak at 10.7.

At the strong end the 2^-11 step of ``V`` limits the resolution. At RMS 2^-1
the weights are near 0.2, about 400 LSB, and the normalized error rises to
-38.8 dB, which is still 15 dB below the distance of the three sweeps from
zero forcing.

Tests
-----

``tests/test_model.py`` (pytest) checks the model itself: the rounding rule,
``m`` and ``p`` at the range ends, two hand-worked first steps (every
antenna of layer 0 at 1024 gives ``N = 2^25``, ``p = 25``, ``m = 65535``,
``G = 16384`` and ``V = 128`` after the first step of column 0, and 512j
gives ``V = -256j``), the beat packing both ways and at known bit positions,
zero layers, the saturation flags with their lane, agreement with the float
model, convergence of the float descent to zero forcing after 60 sweeps, and
that the files in ``tests/cases`` match a fresh run of the generator. A model
with truncation in place of ``rnd`` fails four of these tests, and one that
rounds a single partial sum over all 32 antennas instead of one for each lane
fails the vector comparison.

Read-back
~~~~~~~~~

The read-back change's patch (``eco/2_readback_bench.patch``) extends the
model for the lane's store dump. ``fixed_point`` takes the number of steps
after which an RB stops, ``stores_at_halt`` gives both banks of the channel
and residual stores after a halt in each form, and ``readback_dump``,
``readback_index`` and ``readback_position`` give the words, their order and
the position register as a host reads them over the ring (specification,
"Read-back of the stores"). Its tests are ``tests/test_readback.py`` in the
patched copy, which the landing checks run.

Not covered
~~~~~~~~~~~

The model describes the arithmetic only, not the pipeline, the scheduler or
the streams' timing. Early and late ``ch_last`` framing is not modelled. The
figures above are statistics of the stated channel sets, not bounds.
