R13: release runs of release 1.0.1
==================================

``signoff run --release`` on the build of run R12, in that clone brought to
commit ``2d3a1bd`` (pending rows and records only since R12's ``4d23f78``),
with the locked copy beside it: the changed lane and the coordinator side
by side, then the top with the changed lane, about 24 minutes in all. The
lock check ran against the locked copy and the record check against
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Notes
   * - ``zfp_lane_eco``
     - SIGNOFF PASS (30 passed)
     - lock, ``frozen`` and record among them; setup +10.8 ps, hold
       +10.4 ps; mutants 27 of 30 and 15 of 20
   * - ``zfp_coord``
     - SIGNOFF PASS (29 passed)
     - setup +33.8 ps, hold +8.5 ps; mutants 27 of 30 and 18 of 20
   * - ``zfp_top_eco``
     - SIGNOFF FAIL (29 passed, failed mutants)
     - lock, record, gate-level runs and coverage passed; setup +51.7 ps,
       hold +12.6 ps, 117.5 mW, 2.230% IR; mutants 25 of 30 (bar 26) and
       19 of 20

At a release an open item fails, so the pending row
``zfp_top_eco:mutants`` turns the top's verdict into FAIL, as in R10.
Release 1.0.1 is therefore not signed off. The survivors are those of R09
and R12, taken one by one in R11. The worst setup path at SS and the worst
hold path at FF of the flat timing of the handed-off assembly are in R12's
record (section "Worst flat paths"): +5.4 ps from lane 0's station request
to its result word, and +10.7 ps on a scan link in the coordinator's
reduction.

Report lines
------------

.. code-block:: text

   SIGNOFF PASS zfp_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS zfp_coord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 439 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL zfp_top_eco (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` in the same clone after the release runs took 0.6 minutes
and wrote the 36 files of its manifest, which names commit ``2d3a1bd``
without local changes. Against release 1.0's hand-off (R09's build) every
file has the same hash except the three GDS files, whose records are equal
apart from the time stamps of the library and of each structure (compared
record by record outside the project).
