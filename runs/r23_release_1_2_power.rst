R23: release 1.2's hand-off set, power by class before the power recovery
=========================================================================

``make signoff`` in the checkout of commit ``d77049d`` (release 1.2 with its
records), with an empty build folder and the locked copy beside it, at 8
layout threads, on the machine of this session. It took 95 minutes on a
loaded machine. Every configuration failed on its ``lock`` item alone (and
the tops on ``levels``, which reads the partitions' verdicts), because the
locked copy had gained the three limits files of release 1.3, which that
commit does not hold. The tops were open on their mutants as before. Every
own check passed. The run serves as the measurement of release 1.2's power
and as the reference for the outputs of releases 1.0 to 1.2 in the next
clean run.

.. code-block:: text

   SIGNOFF FAIL zfp_lane_eco (not signed off): 29 passed; failed: lock
   SIGNOFF FAIL zfp_coord_meco (not signed off): 29 passed; failed: lock
   SIGNOFF FAIL zfp_top_meco (not signed off): 28 passed; failed: lock, levels; open: mutants
   figures: zfp_lane_eco power_mw=24.453, zfp_coord_meco power_mw=15.965, zfp_top_meco power_mw=117.502

``scripts/power_breakdown.py`` gave the tables of the integration notes'
section "Power recovery" from these runs' ``report.json``,
``power/instances.tsv`` and ``activity/activity.tcl``:

.. list-table:: Power by class in mW (R23)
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
   * - ``zfp_lane_eco``
     - 24.45
     - 15.94
     - 2.24
     - 0.28
     - 1.97
     - 4.26
     - 1.37
     - 16.86
   * - ``zfp_coord_meco``
     - 15.96
     - 7.15
     - 0.56
     - 0.26
     - 0.74
     - 1.59
     - 0.09
     - 13.54
   * - ``zfp_top_meco``
     - 117.50
     - 2.80
     - 0.92
     - 0.01
     - 1.26
     - 2.21
     - 0.26
     - 113.78

.. list-table:: Macro clock pins and accesses (R23)
   :header-rows: 1

   * - Level
     - Macro
     - Cycles with an edge
     - Reads
     - Writes
     - Clock pins (mW)
     - Internal (mW)
   * - ``zfp_lane_eco``
     - ``u_channel.u_macro``
     - 99.9%
     - 2.7%
     - 0.9%
     - 5.28
     - 5.29
   * - ``zfp_lane_eco``
     - ``u_residual.u_macro``
     - 99.9%
     - 22.3%
     - 21.4%
     - 5.28
     - 5.30
   * - ``zfp_coord_meco``
     - ``u_output_buffer.g_ram[0].u_ram.u_macro``
     - 99.9%
     - 1.8%
     - 1.8%
     - 2.64
     - 2.64
   * - ``zfp_coord_meco``
     - ``u_output_buffer.g_ram[1].u_ram.u_macro``
     - 99.9%
     - 1.8%
     - 1.8%
     - 2.64
     - 2.64

