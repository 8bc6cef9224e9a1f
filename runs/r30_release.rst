R30: release runs of release 1.4
================================

On R29's build, in its clone brought to the release commit ``043863e``, with
the locked copy beside the checkout. Each release run had its own output
folder, so R29's runs stayed in place; the lane and the coordinator ran side
by side, and the top beside them and the hand-off.

.. code-block:: text

   signoff run signoff/zfp_lane_lp.toml --release --out build/signoff/release_zfp_lane_lp
   SIGNOFF PASS zfp_lane_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/zfp_coord_lp.toml --release --out build/signoff/release_zfp_coord_lp
   SIGNOFF PASS zfp_coord_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/zfp_top_compact.toml --release --out build/signoff/release_zfp_top_compact
   SIGNOFF FAIL zfp_top_compact (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The top fails only on its mutants, 25 of 30 caught, which are open in
``signoff/pending``, and a release bar may not be open.

``make handoff`` wrote the 1.4 set in ``build/handoff``: 39 files, the
compact top with the low-power lane and coordinator, the same views as
release 1.3's set and each level's spare list. Its manifest names
``043863e`` without local changes. The top's netlist, read back with its
hand-off SPEF and functional SDC (``checks/zfp_top_func.rpt``):

.. code-block:: text

   SLACK func  SS  setup     56.1 ps  hold     16.2 ps
   SLACK func  TT  setup    138.1 ps  hold     13.4 ps
   SLACK func  FF  setup    180.4 ps  hold     12.1 ps

Release 1.3's ``lock`` item, in a clone at ``75f9068``: it fails, as
expected, since the locked copy has gained the compact top's limits.

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 21 locked files are missing or changed: signoff/zfp_top_compact.limits.toml
