R24: trials of the low-power partitions
=======================================

Trials on a build folder of their own, with release 1.2's layouts (run R23)
linked in, from commit ``a9c6c01`` to ``83e69c4``. Each stage of the
low-power lane and coordinator takes seconds to a minute, so every change
went through synthesis, layout and the tree check before the next.

Macro gates alone
-----------------

With ``lp/1_macro_gating_rtl.patch`` alone, ``signoff run --only power,ir``
gave 15.23 mW for the lane and 10.84 mW for the coordinator, against
release 1.2's 24.45 and 15.96 mW (R23). The residual store's gated clock
pins see an edge in 22.3% of the workload's cycles and the channel store's
in 3.5%.

Trees
-----

The macros' gates first hung where the macro buffers had, from the net
above the nearest leaf. In the lane the gate's own delay left the gated
pins 75 ps after the flops' mean, so the levelling climbs the tree until
the pins are within 15 ps (``level_macro_clocks``), which brought them to
5 to 14 ps.

With the register gates, the lane's gated branches moved its insertion, and
the root's delay cells are 15 to 23 ps each. The tree check before routing
(against the frozen lane's 288.3 ps at SS and 157.0 ps at FF) gave:

.. list-table::
   :header-rows: 1

   * - Root target and delay cells
     - SS
     - FF
     - Check
   * - 280 ps, stock cells (two)
     - +9.7 ps
     - +6.1 ps
     - fail
   * - 268 ps, stock cells (one)
     - -13.4 ps
     - -5.4 ps
     - fail
   * - 276 ps, stock cells (one, trimmed)
     - -7.2 ps
     - -2.2 ps
     - fail
   * - 282 ps, x6 cells first (two)
     - +6.0 ps
     - +4.7 ps
     - fail
   * - 282 ps, x16 and x12 cells first (one)
     - -7.2 ps
     - -1.6 ps
     - fail
   * - 283 ps, SLVT x6 first (three)
     - +3.0 ps
     - +7.9 ps
     - fail
   * - 283 ps, two RVT x6, the second trimmed among LVT and x12 cells
     - +1.1 ps
     - +3.2 ps
     - pass

The last is the setting in ``flow/lp.mk``. The coordinator passed at its
first target (-3.0 and -0.5 ps). After the review's L5 the check also runs
after routing against the hand-off levels' routed trees: the lane is -3.5
ps at SS and +0.9 ps at FF against ``zfp_lane_eco``, and the coordinator,
whose root now aims at 277 ps, -3.8 and -0.8 ps against ``zfp_coord_meco``
(282 ps gave +14.1 ps before routing and failed).

Netlist runs from any start
---------------------------

The first full sign-off of ``zfp_coord_lp`` failed ``gatesim`` in all 24
runs: the lanes, which run from their RTL there, start from random state,
and ``gain_gate_open`` fired at the first clock edge, before the reset had
reached the k0 pipeline and the enable flop. The lane's three checks of its
predicted enables moved to the lane's top and are held off while ``rst_n``
or ``rst`` is active, and the five checks whose enable is the load flop
itself were dropped. The next run passed ``gatesim``. In a scratch copy, a
lost tap of ``h_gate_enable`` still makes ``h_gate_open`` fire in the
workload run.

Flat timing on the trial assembly
---------------------------------

``make -f flow/checks.mk`` on the low-power assembly (before the L5 change
of the coordinator's target): flat setup +10.8 ps at SS, flat hold +12.2,
+13.7 and +10.3 ps at SS, TT and FF in both modes, clock skew 29.9 ps at TT
and 30.7 ps at FF, the neighbours' clock +196.6 ps of hold at SS and +114.7
ps of setup, SLVT 6.4% of 105,253 cells. Every gate's enable has over 500
ps of setup slack at SS and over 70 ps of hold slack at FF
(``reports/6_gating_SS.rpt`` and ``_FF.rpt``).
