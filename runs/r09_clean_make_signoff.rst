R09: make signoff from a clean clone, frozen levels and the read-back ECO
=========================================================================

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone of
commit ``f27e668`` with an empty build folder. Before the changed top's
sign-off ran, the clone was brought to ``ea58b60``, which differs only in
that configuration (no ``[frozen]`` table, see R08), the pending rows and
the landing checks; no input of the layout changed. The whole target took
65.5 minutes: synthesis and layout of every level, the ECO of the lane, the
sign-off command on five configurations, and the own checks on both
assemblies. Its last line had no ``failed:``.

The frozen levels came out bit for bit as in R07 (same DEFs, same figures
to the last digit), so the rows of ``runs/signoff.csv`` for them did not
change; the changed lane and the top with it got their first rows.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Power, IR on VDD
   * - ``zfp_lane``
     - SIGNOFF PASS (27 passed)
     - +18.7 / +12.2
     - 24.24 mW, 0.417%
   * - ``zfp_coord``
     - SIGNOFF PASS (27 passed)
     - +33.8 / +8.5
     - 15.96 mW, 0.287%
   * - ``zfp_top``
     - SIGNOFF OPEN, mutants 24 of 30
     - +51.7 / +12.6
     - 116.7 mW, 2.230%
   * - ``zfp_lane_eco``
     - SIGNOFF PASS (28 passed, ``frozen`` among them)
     - +10.8 / +10.4
     - 24.45 mW, 0.417%
   * - ``zfp_top_eco``
     - SIGNOFF OPEN, mutants 25 of 30
     - +51.7 / +12.6
     - 117.5 mW, 2.230%

``lock`` was not applicable in the clone, which has no locked copy beside
it; the release runs (R10) ran in the project's own checkout, where it is.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen assembly
     - Assembly with the changed lane
   * - Flat setup at SS
     - +6.4 ps
     - +5.4 ps
   * - Flat hold at SS, TT, FF (both modes)
     - +12.2, +13.7, +10.7 ps
     - +12.2, +13.7, +10.7 ps
   * - ``clk`` insertion and skew at SS
     - 434.6 ps, 27.1 ps
     - 449.5 ps, 39.4 ps
   * - ``clk`` insertion and skew at FF
     - 241.7 ps, 20.5 ps
     - 248.7 ps, 25.9 ps
   * - Neighbours: outputs' hold at SS, FF; inputs' setup at SS
     - +196.3, +71.5, +114.7 ps
     - +196.3, +73.2, +114.7 ps
   * - SLVT share
     - 6.0%
     - 6.1%
   * - Channels
     - 8.208 um
     - 8.208 um
   * - IR sum, VDD and VSS
     - 2.934%, 2.374%
     - 2.935%, 2.389%
   * - Scan shift (stores unchanged)
     - every chain, 768 of 768 words kept
     - every chain, 768 kept; with the exit sequence the 512 lane words
       kept, the coordinator's two RAMs one word each (not covered)
   * - Four-state run, whole slot
     - pass; 419,624 cycles
     - pass (patched sources)

The read-back change raised the VDD sum by 0.001 points (F3): the lane's
drop stayed at 0.417% with 0.21 mW more, and the top's at 2.230%.

Budgets (F4)
------------

A second regeneration from R09's flat timing kept all 25 lane and 29
coordinator budgets (0 moved); the generated files differ from the
committed ones only in the run named in their first line.

Hand-off
--------

``make handoff`` in the same clone after the run took 2.2 minutes and wrote
the 36 files of its manifest: for each level GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF at each corner and SDC of each mode, the partitions'
budgets and the ECO database. Its read-back found the LEF pins equal to
every corner's Liberty (191, 413 and 132 signal pins) and loaded each
netlist with its SPEF and SDC. The manifest names ``ea58b60`` as dirty,
because the run had written ``runs/signoff.csv``.
