R35: release runs of release 1.5.1
==================================

On R34's build, from a clone of the release commit ``0ff3f27`` whose
``build`` is R34's build folder, with the locked copy beside the checkout.
Each release run had its own output folder, so R34's runs stayed in place;
the three ran side by side with the hand-off.

.. code-block:: text

   signoff run signoff/zfp_lane_fast.toml --release --out build/signoff/release_zfp_lane_fast
   SIGNOFF FAIL zfp_lane_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/zfp_coord_fast.toml --release --out build/signoff/release_zfp_coord_fast
   SIGNOFF FAIL zfp_coord_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/zfp_top_fast.toml --release --out build/signoff/release_zfp_top_fast
   SIGNOFF FAIL zfp_top_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults

The three fail only on the items that R34 left open, every one of them from
the locked bench's ``halt_count`` at the new period (the top's ``levels``
reads the partitions' open reports), and a release bar may not be open.
``record`` passes, so R34's figures in ``runs/signoff.csv`` hold.

``make handoff`` wrote the 1.5.1 set in ``build/handoff``: 39 files, the
speed grade's top with its lane and coordinator, the same kinds of files
as release 1.5's set. Its manifest names ``0ff3f27`` and release 1.5.1. The
top's netlist, read back with its hand-off SPEF and functional SDC
(``checks/zfp_top_func.rpt``):

.. code-block:: text

   SLACK func  SS  setup     16.0 ps  hold     23.2 ps
   SLACK func  TT  setup    102.2 ps  hold     20.0 ps
   SLACK func  FF  setup    146.9 ps  hold     16.1 ps
