R20: release runs of release 1.2
================================

``signoff run --release`` on the build of run R19, in that clone brought to
commit ``37d8df9`` (records, ``runs/signoff.csv``, pictures, the spare
picture script and documents only since R19's ``840f48c``), with the
locked copy beside it: the changed lane and the coordinator after the
metal-only change side by side, then the top of release 1.2, and ``make
handoff``, 30 minutes in all. The lock check ran against the locked copy and the record check
against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Notes
   * - ``zfp_lane_eco``
     - SIGNOFF PASS (30 passed)
     - lock, ``frozen`` and record among them
   * - ``zfp_coord_meco``
     - SIGNOFF PASS (30 passed)
     - lock, ``frozen`` (base layers kept, the two spare flops excepted)
       and record among them; setup +33.8 ps, hold +8.5 ps; mutants 27 of
       30 and 18 of 20
   * - ``zfp_top_meco``
     - SIGNOFF FAIL (30 passed, failed mutants)
     - lock, ``frozen``, record, levels, gate-level runs and coverage
       passed; setup +51.7 ps, hold +12.6 ps; mutants 25 of 30 (bar 26)
       and 19 of 20

At a release an open item fails, so the pending row
``zfp_top_meco:mutants`` turns the top's verdict into FAIL, as in R17.
Release 1.2 is therefore not signed off. The survivors are those of release
1.1, and their proofs ran again with ``prlimit --cpu=20`` and left empty
logs.

Report lines
------------

.. code-block:: text

   SIGNOFF PASS zfp_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS zfp_coord_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 697 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL zfp_top_meco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff`` in the same clone after the release runs wrote the 40
files of its manifest, which names commit ``37d8df9`` and release 1.2,
with the lane from ``build/zfp_lane_eco``, the coordinator from
``build/zfp_coord_meco`` and the top from ``build/zfp_top_meco``. The
coordinator's spare list holds 137 cells, the 154 of release 1.1 without
the 17 that the change used, and ``zfp_coord/zfp_coord_metal_eco.rpt``
records the change: the spares used, the 66 pins moved, the 46 nets
rerouted and their layers (M1 to M6, vias 1 to 5). The lane's and the
top's lists are release 1.1's (396 and 275 cells). The hand-off's own
timing of each level from its views gave, at FF in functional mode, hold
+11.9 ps (lane), +8.4 ps (coordinator) and +12.7 ps (top).

Release 1.1 from its commit
---------------------------

In a fresh clone at ``d34ed66`` with an empty build folder, beside the
locked copy, ``make layout eco-assembly`` and ``make handoff`` ran at 8
layout threads in 14 minutes. Every DEF, netlist, SPEF, chain file and
spare list of the six levels, and the Liberty views of the four partition
levels, equal those of R16 and R19 (``cmp``). The GDS files carry their
write times and were not compared. ``signoff run
signoff/zfp_coord_eco.toml --only lock`` there fails, as expected:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 2 of 8 locked files are missing or changed: signoff/zfp_coord_meco.limits.toml, signoff/zfp_top_meco.limits.toml
