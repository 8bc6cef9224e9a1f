R04: clock trees, routing and the first sign-off of every level
================================================================

Commits ``78fb51f`` to ``899ff4b``. ``make layout``, 8 threads, then
``signoff run`` on each level.

The partitions' trees were built to about 290 ps at SS with the SRAM clock
pins on the register tree, and the top's trunk taps each partition at its
view's latency. Every level routed with no router marker and no overflow.
The first whole sign-off runs found these faults:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Level
     - Report line
     - Cause and fix
   * - lane
     - ``fail drop/VDD: 0.61371 % (at most 0.5), 4.3 mV at u_residual.u_macro``
     - The SRAMs' current enters through their M4 rails. M5 straps over the
       macros at 1.08 um instead of 2.16 um: 0.26%.
   * - lane
     - ``gatesim ... read and write of address 63 in one cycle``
     - The 1R1W model stopped the run at 2 ns, from a random start before
       reset. It now returns unknown data for such a read.
   * - lane, coordinator
     - ``coverage ... branches: 87.374 %``, ``mutants ... 19 of 30``
     - The partitions' configurations ran only the workload run; they now
       run all twelve.
   * - top
     - ``equiv ... 10 of 776 macro inputs differ: u_lane3/scan_in[0]``
     - The top's chain now drives the partitions' scan inputs, which the RTL
       ties low. They are held at 0 for the comparison under
       ``[[inserted]]``.
   * - top
     - ``fail drop/VDD: 3.242 % (at most 2.5)``, ``drop/VSS: 3.9354 %``
     - M7, M8 and M9 at twice the density over the whole top.
   * - top
     - ``fail rule/M4.W.3: 984 ... stock blocks have none``
     - Wider M5 straps over the lane's SRAMs (0.216 um, tried for the drop)
       took a two-cut via with a 0.096 um M4 landing. The lane's own DRC
       checks a sample of its windows and missed them. The straps are back
       to 0.12 um, kept at the denser pitch.
   * - top
     - ``levels ... build/signoff/lane_ir/report.json says FAIL``
     - A partial run's folder was taken as the lane's report. The top's
       configuration names each partition's report.

After the partition fixes, both partitions gave ``SIGNOFF PASS`` (27 checks
each). The top's rerun is recorded in R05.
