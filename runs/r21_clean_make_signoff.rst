R21: make signoff from a clean clone on a new machine
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``157451e`` with an empty build folder, with the locked copy beside the
clone, at 8 layout threads, on a machine that had no earlier build. It took
66 minutes. ``make`` exited non-zero because the three tops are open on
their mutants, and for no other reason: every own check passed.

.. code-block:: text

   zfp_lane: PASS
   zfp_coord: PASS
   zfp_top: OPEN
   zfp_lane_eco: PASS
   zfp_coord_eco: PASS
   zfp_top_eco: OPEN
   zfp_coord_meco: PASS
   zfp_top_meco: OPEN

The 152 figures of the eight configurations that ``runs/signoff.csv``
holds (R19's) equal R21's report figures to the six significant digits
that the file keeps, and ``--record`` left the file unchanged. The own
checks gave R19's figures: flat setup +5.9 ps at SS, flat hold +12.2,
+13.7 and +10.7 ps at SS, TT and FF in both modes, SLVT 6.1% of 106,359
cells, channels 8.208 um, and the coordinator's chain 0 of 1,339 flops.

The survivors' proofs of the ``tool:`` rows in ``signoff/pending`` ran
again (``proofs/proof4.log.cmd``, ``proof7`` and ``proof13`` of
``zfp_top_meco``: ``prlimit --cpu=20`` with the same command line) and left
empty logs, so the rows stay.

The partitions' timing views are written one corner to a session
(``flow/lib/run_views.tcl``, ``run_abstract.tcl`` and
``run_handoff_views.tcl``, each reading one corner's libraries), from the
constraints without their input drivers. In R21's ``zfp_lane_eco`` views
the first clock-to-output arc of the first output starts at 406.67 ps in
the SS view, 281.99 ps in TT and 211.83 ps in FF, so the fast view does not
carry the slow delays. Only that arc was read; no check of the project
compares the views arc by arc, and that is open.

The release runs on R21's build were started and stopped before their end,
with no verdict; R20 stays the release run of release 1.2.
