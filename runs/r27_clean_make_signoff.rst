R27: make signoff of release 1.3 on a new machine
=================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``df4ac4a`` (release 1.3's sources and scripts, with R26's records) with an
empty build folder, with the locked copy beside the clone, at 8 layout
threads, on a new machine (15 cores, 48 GiB) that had no earlier build. It
took 113 minutes. ``make`` exited non-zero because the four tops are open on
their mutants, and for no other reason: every own check passed, on the
assemblies of releases 1.0, 1.1, 1.2 and 1.3.

.. code-block:: text

   zfp_lane: PASS
   zfp_coord: PASS
   zfp_top: OPEN
   zfp_lane_eco: PASS
   zfp_coord_eco: PASS
   zfp_top_eco: OPEN
   zfp_coord_meco: PASS
   zfp_top_meco: OPEN
   zfp_lane_lp: PASS
   zfp_coord_lp: PASS
   zfp_top_lp: OPEN

``--record`` left ``runs/signoff.csv`` unchanged: the figures of all eleven
configurations equal R25's to the six significant digits that the file
keeps. The own checks on the ``_lp`` assembly gave R25's figures:

.. code-block:: text

   SS func clk insertion 438.4 ps at u_lane3/ps_data[46]$_DFFE_PP_/CLK (16780 pins, 18 on macros) limit 590 PASS
   SS func clk skew 30.9 ps (407.6 at u_lane1/u_gain.h_sel[5]$_DFF_P_/CLK to 438.4) limit 100 PASS
   SS func setup WNS 13.4 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   SS func hold WNS 12.2 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   TT func hold WNS 13.7 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   FF func hold WNS 11.0 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   assembled (4 lanes, coordinator, top): SLVT 6709 of 105194 cells (RVT 80808, LVT 17677) 6.4% limit 32% PASS
   VDD sum of levels 1.992% limit 3.0% PASS
   VSS sum of levels 1.410% limit 3.0% PASS
   clk SS port registers: mean 286.8 ps against 291.0 (-4.2, within 5), skew 0.0 ps ok   (lane)
   clk SS port registers: mean 279.1 ps against 283.3 (-4.2, within 5), skew 0.0 ps ok   (coordinator)

Shift mode's hold is the same at each corner (+12.2, +13.7 and +11.0 ps).

Timing views
------------

The corrected notes on closing say that a partition's timing view written
with several corners loaded takes the slow clock-to-output into the fast
view and hides hold misses at the top. The flow writes one corner a session
from the constraints without drivers (R21). The new own check
``scripts/check_views.py`` holds each delay table of each view in the
corners' order. On R27's build it was run by hand, before it was part of
the make targets, on the four assemblies, and each passed: 284 delay tables
of the lane and 508 of the coordinator at every level. Run on a copy of
R27's lane views whose FF file was the SS file renamed, it failed on every
clock-tree and clock-to-output arc (``max_clock_tree_path late cell_fall:
mean SS 334.08, TT 234.02, FF 334.08 ps``).

``make handoff`` in the same clone, fast-forwarded to ``39871f1`` (the new
check and its rule; no input of the build changed), wrote the 1.3 set with
39 files and ``checks/views.rpt``, whose three levels passed (the top 288
delay tables). Its read-back gave R26's slack (top, func: setup 51.2 ps at
SS, hold 12.3, 13.7 and 12.7 ps at SS, TT and FF).

Clock gates in shift mode
-------------------------

The same notes say that OpenSTA passes no rising edge through an ICG whose
ENA or SE is held at 1, which would leave the gated registers untimed in
shift mode. A probe session of the layout timer on R27's ``zfp_lane_lp``
(SS, each mode) found a rising ``clk`` edge at the output of each of its 9
ICG cells in both modes, and a clock on every register clock pin but those
of the 36 spare flops, whose clock pins are tied. The probe is not part of
the project; the sign-off command's timing, which times these registers in
every mode, passed at every level.

Mutants
-------

The mutants of the four tops ran again inside sign-off with the same
survivors: ``zfp_top`` 24 of 30 (control 18 of 20), ``zfp_top_eco``,
``zfp_top_meco`` and ``zfp_top_lp`` 25 of 30 (control 19 of 20). The
proofs named in the ``tool:`` reasons of ``signoff/pending`` (proof4, proof7
and proof30 of ``zfp_top``, proof4, proof7 and proof13 of the release 1.1
and 1.2 tops, proof4, proof7 and proof14 of ``zfp_top_lp``) left empty logs
again under ``prlimit --cpu=20``. Their command files can't be run again on
their own: the run keeps no ``proofN.blif``, and the command of proof4 then
stops with "Cannot open input file". The rows stay, with R27 named in them.
At the low-power levels the lane caught 27 of 30 (control 14 of 20) and the
coordinator 28 of 30 (19 of 20), as in R25.
