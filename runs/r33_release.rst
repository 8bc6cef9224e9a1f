R33: release runs of release 1.5
================================

On R32's build, from a clone of the release commit ``74f8822`` whose
``build`` is R32's build folder, with the locked copy beside the checkout.
``74f8822`` differs from R32's ``06c2a49`` in the speed grade's rows of
``runs/signoff.csv`` and in the older tops' pending rows, which no build
step reads. Each release run had its own output folder, so R32's runs stayed
in place; the three ran side by side with the hand-off.

.. code-block:: text

   signoff run signoff/zfp_lane_fast.toml --release --out build/signoff/release_zfp_lane_fast
   SIGNOFF FAIL zfp_lane_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/zfp_coord_fast.toml --release --out build/signoff/release_zfp_coord_fast
   SIGNOFF FAIL zfp_coord_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/zfp_top_fast.toml --release --out build/signoff/release_zfp_top_fast
   SIGNOFF FAIL zfp_top_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults

The three fail only on the items that R32 left open, every one of them from
the locked bench's ``halt_count`` at the new period (the top's ``levels``
reads the partitions' open reports), and a release bar may not be open.

``make handoff`` wrote the 1.5 set in ``build/handoff``: 39 files, the
speed grade's top with its lane and coordinator, the same views as release
1.4's set and each level's spare list. Its manifest names ``74f8822``
without local changes. The top's netlist, read back with its hand-off SPEF
and functional SDC (``checks/zfp_top_func.rpt``):

.. code-block:: text

   SLACK func  SS  setup     17.9 ps  hold     14.7 ps
   SLACK func  TT  setup    106.4 ps  hold     15.9 ps
   SLACK func  FF  setup    152.5 ps  hold     15.7 ps

Release 1.4's ``lock`` item, in a clone at ``043863e``: it fails, as
expected, since the locked copy has gained the speed grade's limits.

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 3 of 24 locked files are missing or changed: signoff/zfp_coord_fast.limits.toml, signoff/zfp_lane_fast.limits.toml, signoff/zfp_top_fast.limits.toml
