R26: release runs of release 1.3
=================================

``signoff run --release`` on ``zfp_lane_lp``, ``zfp_coord_lp`` and
``zfp_top_lp`` in R25's clone at commit ``75f9068``, on R25's build, with
the locked copy beside it and each run in a folder of its own
(``--out build/signoff_release/<level>``). The top's run read the
partitions' reports of R25.

.. code-block:: text

   SIGNOFF PASS zfp_lane_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS zfp_coord_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL zfp_top_lp (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The top's mutants are open in ``signoff/pending``, and an open item fails
at a release; every other check of the three levels passed.

``make handoff`` in the same clone wrote the 1.3 set to ``build/handoff``:
39 files, with the lane's database ``zfp_lane/zfp_lane_lp.odb`` and the
free spares of every level, and its read-back of each level's netlist,
parasitics and constraints (top, func: setup 51.2 ps at SS, hold 12.3,
13.7 and 12.7 ps at SS, TT and FF). The manifest names commit ``75f9068``.

Release 1.2's lock: in a fresh clone at ``37d8df9`` beside the locked copy,
``signoff run signoff/zfp_coord_meco.toml --only lock`` fails with "3 of 20
locked files are missing or changed: signoff/zfp_coord_lp.limits.toml,
signoff/zfp_lane_lp.limits.toml, signoff/zfp_top_lp.limits.toml", as the
README says. Release 1.2 was not rebuilt at its own commit in this session;
R23 built ``d77049d``, which differs from it in records and text alone.
