R31: measure-first and trial layouts of the speed grade
========================================================

Release 1.5's levels, ``zfp_lane_fast``, ``zfp_coord_fast`` and
``zfp_top_fast``, laid out on R29's build (whose folders they only read) with
``make fast-layout`` and ``make fast-top-layout``, then assembled and judged
with the own checks' clock figures, neighbour check and flat timing. A
partition ran from synthesis to its views in about three minutes at six
threads, two side by side, and the top in about four at eight. Fifteen
assemblies were built in all. Each commit on the way names what it changed.

Measure first
-------------

Release 1.3's placed netlists, timed at SS at 904.22 ps with the new
constraints, failed on 297 lane endpoints (worst -90.8 ps), 45 coordinator
endpoints (-45.5 ps) and 3 at the compact top (-21.7 ps). The speed grade's
own netlists, mapped to RVT and LVT only, were then placed through
electrical repair and binned by path class (``make fast-path-classes``); the
table is in the specification's section "Speed grade". Every class inside
the partitions failed on logic depth (12 to 26 cells) with at most 2% of its
delay in wires. The placement stage's own repair closed every class with
SLVT swaps and sizing. For the lane, synthesized 50 ps past the period, the
repair started from -205.6 ps on 703 endpoints and ended at +33.2 ps at ideal
clocks, having resized 6,342 cells, 5,322 of them by VT alone, for 0.7% more
area. The coordinator started from -165.2 ps on 94 endpoints.

Synthesis aim
-------------

Release 1.3's 100 ps synthesis margin without SLVT grew the lane's netlist to
3,512.6 um2 (22,104 cells) and its first placement to 61.3% of the free
core, over the floorplan check's 60%. No margin gave 58.3%, 2.2 points over
release 1.3's 56.1%. Aiming 50 ps past the period gave 3,271.7 um2 and
57.5%, and the repair after placement still reached +33.2 ps at ideal
clocks. The top keeps the 100 ps margin: at the partitions' aim its
synthesis put ``wt_ready`` three full adders deep into the output port's
count logic, and ``wt_ready`` to ``od_ready`` ended at -9.5 ps at SS; with
the margin it ended at +9.5 ps in the top's own timing.

Clock and stream ports
----------------------

- The first top, with release 1.4's leads of 190, 149 and 127 ps, failed
  ``wt_ready`` to ``od_ready`` by 12.7 ps. Its tree put the top's flops at
  409 ps at SS, and the output registers 59 ps before the reference
  register at SS once both carried OCV.
- The partitions' trees were aimed 40 ps later (320 ps), so that the top's
  flops would follow, but the tree builder lined the top's flops up with the
  partitions' only to within 0 to 33 ps from one layout to the next (434.7,
  459, 424.6 ps), and the generated leads moved with it. Delay cells at the
  top's ``clk`` root (``flow/lib/run_tree_delay.tcl``) then held the mean to
  about 7 ps between layouts: 489.4, 492.5, 485.7 and 486.3 ps at a 490 ps
  aim, 497.9 ps once.
- The leads lost the typed leads' 10 ps and took 3, then 6, 8 and 12 ps
  over the tree's lead, with a check band of 8, 12, 16 and 24 ps, as the
  variation of the top's mean showed itself.
- At 490 ps the paths from ``wt_ready`` to the output registers ended at
  -2.9, then 0.0 ps in flat timing, because hold buffers for the inputs' hold
  from our mean arrival sat on the same nets. At 500 ps they passed.

Budgets
-------

The first budgets came from R29's flat timing re-timed at 904.22 ps. The
first assembly showed why that is only a start: the top's lockup latches
launch the scan chain into each partition at the falling edge, which moves
with the period, so the re-timed ``scan_in[0]`` budget of the coordinator
left it too little inside, and its hold at FF failed by 2.6 to 3.2 ps. The
budgets were centred again on the speed grade's own flat timing, after which
``--hold-committed`` failed one or two budgets in each assembly, a different
one each time (``er_kind``, ``stp_halted``, ``gt_valid``, ``stp_valid``,
``scan_out[0]``, ``scan_in[0]``, ``er_valid``, ``er_data``), because the top's
layout moves a crossing's outside part by up to 30 ps from run to run.
Keeping a committed budget while both sides kept a quarter of the slack moved
``er_valid`` to and fro, so the budgets are now kept while they hold as the
check judges them (``--keep-held``), and only failing ones move.

Last assembly
-------------

The fifteenth assembly passed every own check that ran on it, and R32 built
it again from a clean clone:

.. code-block:: text

   clock figures PASS
   SS neighbor clock 590.0 ps, latest input ch_data[42] needs 196.0 ps inside by 1325.0 ps, setup slack 79.0 ps limit 0 PASS
   FF neighbor clock 320.0 ps, earliest output ch_ready at 372.8 ps, hold slack 44.8 ps limit 0 PASS
   SS func setup WNS 0.5 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   FF func hold WNS 10.9 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   budget zfp_lane committed budgets hold: 25 of 25 PASS
   budget zfp_coord committed budgets hold: 29 of 29 PASS
   SS tree lead 85.3 ps, committed 105 ps, band 85.3 to 109.3 ps PASS

Sign-off of the lane on that build passed every item but ``bench``, whose
``halt_count`` test fails at the new period (design review G5): the locked
bench's sweep of ring reads around the halt is timed in ``ring_clk`` cycles
for 983.04 MHz, and at 1,105.92 MHz every one of its ten updates lands after
``STATUS`` shows halted.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 447 s
           fail run/test=halt_count: BENCH FAIL [halt_count] cycle 1607756: no read in the update that first showed halted was refused, so that answer went unchecked, after: reads at the halt: 0 refused, 10 returned the word, 0 before STATUS showed halted

Not run here: the speed grade's power breakdown, IR sum and scan shift of
the top, which R32 gives.
