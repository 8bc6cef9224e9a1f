R29: clean make signoff of release 1.4
======================================

A fresh clone of ``8c24ce2`` with an empty build folder and the locked copy
beside it, ``make signoff SIGNOFF_FLAGS=--record``. It took 8,550 s (143
minutes), the landing checks running beside it for the first 20. The target
exited non-zero on the tops' verdicts, as in R25 and R27:

.. code-block:: text

   zfp_lane: PASS
   zfp_coord: PASS
   zfp_top: OPEN
   zfp_lane_eco: PASS
   zfp_coord_eco: PASS
   zfp_top_eco: OPEN
   zfp_coord_meco: PASS
   zfp_top_meco: OPEN
   zfp_lane_lp: PASS
   zfp_coord_lp: PASS
   zfp_top_lp: OPEN
   zfp_top_compact: OPEN
   not signed off: zfp_top zfp_top_eco zfp_top_meco zfp_top_lp zfp_top_compact

Each top is open on its mutants alone, and every ``[frozen]`` check passed.
``--record`` added 22 rows for ``zfp_top_compact`` to ``runs/signoff.csv``
and left the rows of the eleven older configurations unchanged.

The levels of releases 1.0 to 1.3 were compared file by file with R27's
build, the clean build of release 1.3 that gave every figure of R25 (R25's
own build is gone with its machine). ``make level-checksums`` lists their
DEF, netlists, SPEF, chain files, spare lists and the partitions' LEF and
Liberty views, 80 files, and the two lists are the same. The compact top's
DEF equals R28's last layout byte for byte, so R28's trials and pictures
hold for it, and the committed bump model matched the layout.

The compact assembly, from ``make compact-checks``:

.. code-block:: text

   assembled (4 lanes, coordinator, top): SLVT 6399 of 104775 cells (RVT 80773, LVT 17603) 6.1% limit 32% PASS
   channel u_lane1 to u_coord: 4.320 um (x 143.424 to 147.744, facing 44.280 um) limit 0 to 12 um PASS
   SS func clk insertion 426.5 ps at u_lane0/ps_data[46]$_DFFE_PP_/CLK (16780 pins, 18 on macros) limit 590 PASS
   SS func clk skew 37.6 ps (388.9 at u_lane2/u_gain.h_sel[5]$_DFF_P_/CLK to 426.5) limit 100 PASS
   FF func clk insertion 242.0 ps at u_lane0/u_readback.copy[0]$_DFFE_PP_/CLK (16780 pins, 18 on macros) limit 590 PASS
   FF func clk skew 36.4 ps (205.5 at u_lane2/u_channel.u_macro/rclk to 242.0) limit 100 PASS
   FF neighbor clock 334.8 ps, earliest output wt_data[60] at 382.2 ps, hold slack 39.4 ps limit 0 PASS
   SS func setup WNS 13.4 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   SS func hold WNS 16.4 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   TT func hold WNS 13.8 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   FF func hold WNS 11.0 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   budget zfp_lane committed budgets hold: 25 of 25 PASS
   budget zfp_coord committed budgets hold: 29 of 29 PASS
   VDD sum of levels 1.863% limit 3.0% PASS
   VSS sum of levels 1.913% limit 3.0% PASS
   spares 2.23% of the placed cells without spares (at least 1.50%)

.. list-table:: The compact top against release 1.3's
   :header-rows: 1

   * - Figure
     - ``zfp_top_lp`` (R25)
     - ``zfp_top_compact`` (R29)
   * - ``die_area_um2``
     - 50,969
     - 42,226
   * - ``power_mw``
     - 66.76
     - 66.67
   * - IR drop of the top's grid, VDD and VSS
     - 1.423% and 0.984%
     - 1.29% and 1.49%
   * - Flat setup at SS; flat hold at FF
     - +13.4 ps; +11.0 ps
     - +13.4 ps; +11.0 ps
   * - ``clk`` insertion and skew at SS, across both levels
     - 438.4 and 30.9 ps
     - 426.5 and 37.6 ps
   * - Placed cells of the top, without and with spares
     - 10,705 and 10,980
     - 10,308 and 10,561

Scan shift passed at the compact top through both chains (16,745 and 1,026
flops), the lanes' stores kept through the exit sequence. As at the other
tops, the two output RAMs are not covered by the exit check and one word of
each changes. The top's mutants left the survivors of ``zfp_top_lp``
(``signoff/pending``), and the proofs of #4, #7 and #14 left empty logs at
their CPU limit again.
