R10: release runs of the handed-off configurations
==================================================

``signoff run --release`` in the project's checkout at commit ``715fb47``,
on the build of run R09 (its folder linked as ``build``): the changed lane
and the coordinator side by side with 7 cores each, then the top with the
changed lane with 12. The lock check ran here, against the locked copy, and
the record check against the rows that R09 wrote.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Notes
   * - ``zfp_lane_eco``
     - SIGNOFF PASS (30 passed)
     - lock, ``frozen`` and record among them; setup +10.8 ps, hold
       +10.4 ps; lines 100%, branches 99.4%; mutants 27 of 30 and 15 of 20;
       864 cells added, 135 removed, none moved, 1,665 nets rerouted;
       about 33 minutes
   * - ``zfp_coord``
     - SIGNOFF PASS (29 passed)
     - setup +33.8 ps, hold +8.5 ps; mutants 27 of 30 and 18 of 20
   * - ``zfp_top_eco``
     - SIGNOFF FAIL (29 passed, failed mutants)
     - lock and record passed; setup +51.7 ps, hold +12.6 ps, 117.5 mW,
       2.230% IR; lines 100%, branches 99.8%; mutants 25 of 30 (bar 26)
       and 19 of 20

At a release an open item fails, so the pending row
``zfp_top_eco:mutants`` turns the top's verdict into FAIL. The survivors are
those of R09: ``stp_zero`` on gather commands, the count cleared in IDLE
instead of ALIGN, lane 0's channel-write address bit without a write, and
the scan holds of lane 3's residual store and a coordinator RAM. Release 1.0
is therefore not signed off. The frozen lane and top are not handed off and
had no release run.

Report lines
------------

::

    PASS  drc          3 of 3 items passed, 983 s
    PASS  equiv        6 of 6 items passed, 209 s
    PASS  frozen       6 of 6 items passed, 137 s
    PASS  ir           2 of 2 items passed, 1072 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 1705 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  slack        39 of 39 items passed, 169 s
    SIGNOFF PASS zfp_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 480 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  ir           2 of 2 items passed, 472 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 565 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  slack        39 of 39 items passed, 70 s
    SIGNOFF PASS zfp_coord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 583 s
    PASS  drc          3 of 3 items passed, 614 s
    PASS  equiv        6 of 6 items passed, 32 s
    PASS  ir           2 of 2 items passed, 293 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 250 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  slack        39 of 39 items passed, 46 s
    SIGNOFF FAIL zfp_top_eco (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, re
