R28: trial layouts of the compact top
=====================================

Release 1.4's top, ``zfp_top_compact``, laid out on the build of R27 (release
1.3's partitions, whose files it only reads), in ``build/zfp_top_compact``
with ``make compact-layout``. Each trial ran the top from its floorplan to
GDS in one to two minutes at 8 threads, and we judged it at global route,
on the top's own timing and on the flat timing of ``make compact-checks``.
Sign-off ran four times on the way (``signoff run
signoff/zfp_top_compact.toml``). Every run failed ``record``, because
``runs/signoff.csv`` had no row for the new configuration before R29, and
``mutants``, which is open as at the other tops.

First layout
------------

The outline of the specification's first derivation: 4.32 um channels and
edges and a spine of 71 rows (19.17 um), 362.016 x 116.370 um. Global route
ended without overflow, with its tightest cells at 117% along the
partitions' pin edge and 2.5% of the die above what detailed routing can
fill (release 1.3's top: 115% and 1.1%). Sign-off passed every item but
``mutants`` and ``record``: IR drop 1.31% on VDD and 1.48% on VSS, power
66.81 mW. The flat timing failed:

.. code-block:: text

   SS func setup WNS -12.7 ps TNS -94.8 ps failing endpoints 22 limit 0 FAIL
          -12.7 ps  u_output.wt_data[17]$_DFFE_PP_ -> wt_data[17] (output port clocked by clk)  [clk]
   budget zfp_lane output ps_valid outside 0.610 of the period, slack 164.2 ps, centre 0.70, budget 0.70 moved
   budget zfp_coord output er_kind outside 0.597 of the period, slack 127.0 ps, centre 0.66, budget 0.66 moved

The review of the derivation (design review C5 to C7) traced both. The tree
had put the top's flops at a mean of 462 ps at SS, 40 ps later than the
frozen top's, and the top's constraints give the stream outputs a fixed hold
lead over that mean, so each ``wt_data`` output carried ten hold buffers.
The lane-to-coordinator crossings ran through ``BUFx2`` repeaters in the
rows right under the pin edge, with their wires in M2 and M3: ``ps_valid``
of ``u_lane3`` took 287 ps in the top against 191 ps on release 1.3's top.

Fixes tried
-----------

- Output leads of the compact top's own tree. Fixed leads for a 462 ps mean
  lost their ground once the next layout's tree came out at 406 ps. Leads
  computed in the constraints from ``mean_clock_arrival`` came out 130 ps
  too large in sessions that read the constraints before the parasitics.
  A hold bound counted from the clk pin's edge passed the layout flow, but
  sign-off then dropped the reference pin of the outputs' setup budget as
  well and read -406 ps of output setup, so that form was dropped too.
  The kept form re-sets only the outputs' hold bound, with the reference
  pin, from this layout's mean arrival (constraints/zfp_top_compact.sdc).
- A spine of 72 rows (19.44 um), an even row count as on the frozen top,
  which the review asked for. The die became 116.640 um high.
- Three scan bands of 6.48 um. With 5.4 um bands the spine held four, the
  top's flops ended their part of chain 0 at the west edge, and the chain
  crossed the die twice: ``scan_out[0]`` missed setup by 3.1 ps at the top.
- Under the pin edge, a partial blockage at half density failed
  legalization (it covered the taps), so a soft blockage of 2.16 um keeps
  global placement out instead. The die area above 100% fell from 2.3% to
  1.1%.
- Repeaters of the loop crossings made ``BUFx4f`` on the global route. A
  first version left the gather bus out, and the lane's ``gt_valid`` budget
  then failed by 9 ps, so ``gt_`` was added.

Last layout
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Last layout
   * - Die
     - 362.016 x 116.370 um, 42,128 um2
     - 362.016 x 116.640 um, 42,226 um2
   * - Flat setup at SS
     - -12.7 ps
     - +13.4 ps
   * - Flat hold at SS, TT and FF
     - +24.7, +16.3 and +11.0 ps
     - +16.4, +13.8 and +11.0 ps
   * - Committed budgets held
     - 52 of 54
     - 54 of 54
   * - Die above detailed-route capacity at global route
     - 2.5%
     - 1.1%
   * - IR drop, VDD and VSS
     - 1.31% and 1.48%
     - 1.29% and 1.49%
   * - Power
     - 66.81 mW
     - 66.66 mW
   * - Spares
     - 17 groups, 1.51%, within 19.3 um
     - 23 groups, 2.23%, within 13.5 um

The last layout came out byte for byte the same in a second folder, and its
sign-off passed 29 items, failing ``mutants`` (25 of 30, the survivors of
``zfp_top_lp``) and ``record``. ``make handoff HANDOFF_RELEASE=1.4`` wrote
the 1.4 set from it (39 files). Its routed crossings at the worst cut,
between ``u_coord`` and ``u_lane2``, are 392 nets (112 on M2, 194 on M4, 96
on M6), against 389 on release 1.3's top. The IR sum of the levels, read
from that sign-off run and release 1.3's partition runs, is 1.863% on VDD
and 1.913% on VSS. The third of the four sign-off runs was stopped during
its mutant runs, after every layout item had passed.
