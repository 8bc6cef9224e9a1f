R17: release runs of release 1.1
================================

``signoff run --release`` on the build of run R16, in that clone brought
to commit ``d34ed66`` (records, pending rows and documents only since
R16's ``dd1de87``), with the locked copy beside it: the changed lane and
the coordinator with spares side by side, then the top of the hand-off
set, 24 minutes in all. The lock check ran against the locked copy and the
record check against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Notes
   * - ``zfp_lane_eco``
     - SIGNOFF PASS (30 passed)
     - lock, ``frozen`` and record among them; setup +18.4 ps at SS, hold
       +10.4 ps at FF; 24.45 mW; IR 0.417%; mutants 27 of 30 and 15 of 20
   * - ``zfp_coord_eco``
     - SIGNOFF PASS (30 passed)
     - lock, ``frozen`` and record among them; setup +33.8 ps, hold
       +8.7 ps; 15.96 mW; IR 0.287%; mutants 27 of 30 and 18 of 20
   * - ``zfp_top_eco``
     - SIGNOFF FAIL (30 passed, failed mutants)
     - lock, ``frozen``, record, gate-level runs and coverage passed; setup
       +51.7 ps, hold +12.6 ps; 117.5 mW; IR 2.230%; mutants 25 of 30 (bar
       26) and 19 of 20

At a release an open item fails, so the pending row
``zfp_top_eco:mutants`` turns the top's verdict into FAIL, as in R10 and
R13. Release 1.1 is therefore not signed off. The survivors are those of
release 1.0.1; the proofs of the three that change no output ran again with
``prlimit --cpu=20`` and left empty logs.

Report lines
------------

.. code-block:: text

   SIGNOFF PASS zfp_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS zfp_coord_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 543 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL zfp_top_eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff`` in the same clone after the release runs wrote the 39
files of its manifest, which names commit ``d34ed66``, with the lane from
``build/zfp_lane_eco``, the coordinator from ``build/zfp_coord_eco`` and
the top from ``build/zfp_top_eco``. The spare lists hold 396 cells in the
lane (360 spares and 36 tie cells), 154 in the coordinator and 275 at the
top. Each level's functional and shift constraints carry two
``set_dont_touch`` lines, on the spares and on their tie nets. The
hand-off's own timing of each level from its views gave, at FF in
functional mode, hold +11.9 ps (lane), +8.4 ps (coordinator) and +12.7 ps
(top).

Release 1.0.1 from its commit
-----------------------------

In a fresh clone at ``2d3a1bd`` with an empty build folder, ``make layout
PNR_THREADS=8`` took 6 minutes, and ``make eco-assembly`` then ``make
handoff`` 9 more. The final DEF, netlist and SPEF of ``zfp_lane``,
``zfp_coord`` and ``zfp_top`` and the partitions' Liberty views at SS, TT
and FF are byte for byte those of R16. The hand-off manifest names
``2d3a1bd`` with 36 files, the lane from ``build/zfp_lane_eco`` and the
frozen coordinator. The sign-off command was not run on that clone.
