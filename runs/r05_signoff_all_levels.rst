R05: sign-off of every level on the final layouts
=================================================

Layout from commit ``de3bb63``, configurations from ``ab09857``. ``make layout``, then ``signoff run
--record`` on the lane and the coordinator (side by side) and on the top,
and the project's own checks on the same build.

The partitions' runs passed every check. The top's run passed every check
but mutants, which stands in the pending list. Lines from the top's report:

::

    PASS  equiv        6 of 6 items passed, 72 s
    PASS  slack        39 of 39 items passed, 80 s
    PASS  gatesim      24 of 24 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 282 s
    PASS  ir           2 of 2 items passed, 368 s
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN zfp_top (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Coordinator
     - Top
   * - Verdict
     - PASS
     - PASS
     - OPEN (mutants)
   * - Setup / hold slack (ps)
     - +28.2 / +10.0
     - +20.8 / +9.2
     - +42.1 / +13.4
   * - Clock latency / skew (ps)
     - 291 / 21
     - 285 / 12
     - 483 / 26
   * - Power (mW)
     - 24.5
     - 16.0
     - 117.6
   * - Static IR drop, VDD (share)
     - 0.42% (0.5%)
     - 0.29% (0.5%)
     - 2.08% (2.5%)
   * - Placed cells (no fill or taps)
     - 20,858
     - 7,493
     - 10,363
   * - Router markers
     - 0
     - 0
     - 0
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - Mutants, all / control
     - 87% / 75%
     - 90% / 90%
     - 83% / 90%

Own checks on the same layouts:

- Flat timing across both levels: setup +12.3 ps at SS, hold +27.7 ps at SS
  and +9.1 ps at FF, in both modes; no failing endpoint.
- Clock insertion from the top's pin: 463 ps at SS (38 ps skew), 254 ps at
  FF (29 ps); ``ring_clk`` 495 ps at SS. Each partition's mean flop arrival
  at SS lies inside 265 to 295 ps.
- IR sum of the levels: 2.79% on VDD and 2.39% on VSS, against 3%.
- SLVT 6.4% of the assembled design; channels 8.2 um.
- Scan shift through both chains of the routed top, through every
  partition and the lockup latches: 16,375 flops on ``clk``, 1,026 on
  ``ring_clk``.
- Hold of the stream outputs against the neighbours' 590 ps clock: fails,
  -43.7 ps at SS and -34.0 ps at FF. Not fixed here.

Not done in this run: the partitions' port budgets derived from flat timing
(the flat run's proposals put ``gt_valid`` at 0.69 of the period outside the
lane, over the planned 0.65) are not yet in the partitions' SDCs, which
still use the planned 35/30/35 split.
