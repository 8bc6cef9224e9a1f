R32: clean make signoff of release 1.5
======================================

A fresh clone of ``2f18f3e`` with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record``, from 06:00 to 09:09 (189 minutes) on a machine
that also ran other jobs for the first hour. Before its first sign-off run the
clone was brought to ``06c2a49``, which only adds rows to
``signoff/pending``. The figures that it recorded for the speed grade were
committed as ``74f8822``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS zfp_lane, zfp_coord, zfp_lane_eco, zfp_coord_eco, zfp_coord_meco, zfp_lane_lp, zfp_coord_lp
   SIGNOFF OPEN zfp_top, zfp_top_eco, zfp_top_meco, zfp_top_lp, zfp_top_compact: open: mutants
   SIGNOFF OPEN zfp_lane_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN zfp_coord_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN zfp_top_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels

The make target fails at the end because not every verdict is PASS; every own
check passed on all six assemblies. At the speed-grade levels every open item
comes from one bench test:

.. code-block:: text

   fail run/test=halt_count: BENCH FAIL [halt_count] cycle 1607756: no read in the update that first
   showed halted was refused, so that answer went unchecked, after: reads at the halt: 0 refused,
   10 returned the word, 0 before STATUS showed halted

The locked bench raises its ring update 164 ``ring_clk`` cycles after an
aligning edge, which at 983.04 MHz moves the update across the rise of
``STATUS.halted`` over its ten delays. At 1,105.92 MHz the same 1,640 ns are
about 200 ``clk`` cycles more, so every update comes after the halt. The top's
``levels`` item is open because it reads the partitions' open reports.

Older levels
------------

``make level-checksums`` gave the same 85 files as R29's build: the DEF,
netlist, SPEF, chains and spare list of every level of releases 1.0 to 1.4,
the compact top included, and the partitions' views. The older tops' mutant
proofs left empty logs again (``proofs/proof4.log`` and the rest, ``prlimit
--cpu=20``).

Speed grade
-----------

The speed grade's layouts, netlists, parasitics, chains, spare lists and
views are byte for byte those of R31's last assembly, so R31's sign-off runs
on them and this run agree. From the own checks (``make fast-checks``):

.. code-block:: text

   speed_grade_sdc: constraints/fast/zfp_top.sdc PASS
   assembled (4 lanes, coordinator, top): SLVT 8565 of 108057 cells (RVT 79794, LVT 19698) 7.9% limit 32% PASS
   SS func clk insertion 536.7 ps at u_lane0/u_channel.u_macro/wclk (16780 pins, 18 on macros) limit 590 PASS
   SS func clk skew 46.3 ps (490.3 at scan_lockup_0_u_lane3/CLK to 536.7) limit 100 PASS
   SS neighbor clock 590.0 ps, latest input ch_data[42] needs 196.0 ps inside by 1325.0 ps, setup slack 79.0 ps limit 0 PASS
   FF neighbor clock 320.0 ps, earliest output ch_ready at 372.8 ps, hold slack 44.8 ps limit 0 PASS
   SS func setup WNS 0.5 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   FF func hold WNS 10.9 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   budget zfp_lane committed budgets hold: 25 of 25 PASS
   budget zfp_coord committed budgets hold: 29 of 29 PASS
   VDD sum of levels 2.026% limit 3.0% PASS
   VSS sum of levels 2.149% limit 3.0% PASS
   SS tree lead 85.3 ps, committed 105 ps, band 85.3 to 109.3 ps PASS
   scan zfp_top chain 0 clk length 16745 inversions 16777 (inverters 0 of 208 repeaters) output inverted PASS

Power on the ``workload`` run is 14.77, 11.28 and 74.49 mW (budgets 20.25,
13.5 and 99.0). The measure-first table (``make fast-path-classes``) and the
budgets' two parts (``scripts/budget_parts.py`` on this run's flat timing)
equal R31's, and are in the specification and the integration notes.

Not judged here: the speed grade's coverage and mutants, which need a
passing bench.
