R25: make signoff of release 1.3 from a clean clone
===================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``83e69c4`` with an empty build folder, with the locked copy beside the
clone, at 8 layout threads, started at 16:41 on a machine shared with trial
runs. While the tops of release 1.2 were being judged, the clone was
fast-forwarded to ``75f9068``, which adds the pending row of
``zfp_top_lp:mutants`` and text; no input of the build changed. It took 124 minutes. ``make`` exited non-zero because the four tops are open
on their mutants, and for no other reason: every own check passed, on the
assemblies of releases 1.1, 1.2 and 1.3.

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

``--record`` added the figures of the three ``_lp`` levels to
``runs/signoff.csv`` and left the rows of the eight older configurations
unchanged, so their figures equal R19's. The DEF, netlist, SPEF, chain
files, spare lists and the partitions' LEF and Liberty views of the seven
levels of releases 1.0 to 1.2 (52 files) are byte for byte those of R23,
which release 1.2's scripts built (design review L6). The low-power
partitions' netlists, DEF, SPEF and views equal those of the last trial
(R24).

Power, from sign-off's ``power`` on the ``workload`` run:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 (R23)
     - Release 1.3 (R25)
     - Limit
   * - Lane
     - 24.45 mW
     - 13.23 mW
     - 18.0 mW
   * - Coordinator
     - 15.96 mW
     - 10.12 mW
     - 12.0 mW
   * - Assembly
     - 117.50 mW
     - 66.76 mW
     - 88.0 mW

Own checks on the ``_lp`` assembly (``make lp-checks``):

.. code-block:: text

   clk SS flops: mean 288.0 ps against 291.5 (-3.5, within 5), skew 26.9 ps ok      (lane after routing)
   clk SS flops: mean 280.6 ps against 284.4 (-3.8, within 5), skew 18.9 ps ok      (coordinator)
   SS func clk insertion 438.4 ps at u_lane3/ps_data[46]$_DFFE_PP_/CLK (16780 pins, 18 on macros) limit 590 PASS
   SS func clk skew 30.9 ps (407.6 at u_lane1/u_gain.h_sel[5]$_DFF_P_/CLK to 438.4) limit 100 PASS
   SS func setup WNS 13.4 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   FF func hold WNS 11.0 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   assembled (4 lanes, coordinator, top): SLVT 6709 of 105194 cells 6.4% limit 32% PASS
   VDD sum of levels 1.992% limit 3.0% PASS
   VSS sum of levels 1.410% limit 3.0% PASS
   clk SS port registers: mean 286.8 ps against 291.0 (-4.2, within 5) ok          (lane)
   clk SS port registers: mean 279.1 ps against 283.3 (-4.2, within 5) ok          (coordinator)
   xcheck passed

Mutants at the ``_lp`` levels: the lane 27 of 30 (control draw 14 of 20)
and the coordinator 28 of 30 (19 of 20) meet the bars, and the top is 25 of
30 (19 of 20), listed in ``signoff/pending``. Three of the lane's survivors
lie in the new logic (the residual store's gate enable stuck at 1, its
``wen`` term stuck at 1, and the h gate's enable taps stuck at 1); each
opens a gate in more cycles and changes no output.
