R01: first synthesis of every level
===================================

Commit ``9a4e8ba``, ``make synth``, SS libraries, 4 threads.

We synthesized the lane and the coordinator on their own and the top with
both partitions as black boxes. The counts decided ``LANES`` and corrected
the planned sizes.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Cells
     - Flops
     - SLVT
     - Estimated slack
   * - ``zfp_lane``
     - 24,000
     - 17,830
     - 3,168
     - 12.3%
     - +4 ps
   * - ``zfp_coord``
     - 18,000
     - 5,811
     - 1,456
     - 0.9%
     - +2 ps
   * - ``zfp_top``
     - 10,000
     - 6,434
     - 2,037
     - 0.7%
     - +8 ps

A second synthesis of the lane kept its hierarchy (18,055 cells). Its largest
modules are the update lane (4,510), the inner-product lane (3,173), the
norm accumulators (2,664), the gain unit (2,356) and the delay line (1,825).
Doubling the MAC lanes for ``LANES = 4``, with a gain unit of twice the rate
and a delay line of 19 words for the unchanged 24-cycle loop, gives about
31,000 cells, further from 24,000 than the 17,830 of ``LANES = 2``. We kept
``LANES = 2`` and corrected the planned sizes in the specification.

The same run showed two faults that later commits fixed:

- The raw ``rst_n`` reached every synchronously reset flop through the
  reset synchronizer's test bypass, 195 ps over its bound in the lane.
  The bypass is now one gate that case analysis on ``test_mode`` blocks.
- The delay line wrote through a three-bit index into seven entries, which
  equivalence had to treat as unknown.

Equivalence of both partitions' netlists with the RTL passed (7 s and 2 s).
