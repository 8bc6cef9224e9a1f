R08: the read-back ECO on R07's frozen lane, first sign-off of both changed configurations
==========================================================================================

``make eco-assembly`` and ``make eco-signoff`` on R07's build with the
commits up to ``44aab0c``, in a worktree. The ECO stage read the frozen
routed lane and wrote the changed lane beside it.

The ECO
-------

The patched lane synthesized to 19,517 cells. The comparison with the frozen
netlist found 173 changed endpoints (64 of them taken as changed because the
sweep did not prove them equal) and 90 new registers, and copied 593 cells of
cones in. After placement, repair and routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane (R07)
     - Changed lane
   * - Cells added, removed, resized, moved
     - \-
     - 864, 135, 0, 0
   * - Nets rerouted
     - \-
     - 1,665
   * - Setup at SS (layout flow)
     - +6.4 ps
     - +6.0 ps
   * - Hold at SS, FF (layout flow)
     - +30.5, +12.3 ps
     - +23.4, +12.3 ps
   * - Setup, hold (sign-off)
     - +18.7, +12.2 ps
     - +10.8, +10.4 ps
   * - Power on the workload, IR on VDD
     - 24.24 mW, 0.417%
     - 24.45 mW, 0.417%
   * - Router violations
     - 0
     - 0

574 of the 864 new cells lie inside the floorplan's spare strips and the
rest within 43 um of them. Outline, pins, pin order, macros and the grid
are unchanged (``reports/eco.rpt``), and the patched netlist is equivalent
to the ECO's final netlist with ``scan_en`` and ``test_mode`` low. The lane's
power rose by 0.21 mW (0.85%); R07's record estimated 0.16 mW (F3).

Sign-off
--------

``zfp_lane_eco``: every check passed (29, ``frozen`` among them, mutants 27
of 30 and 15 of 20 with the changed bench) but ``record``, which had no row
for the new configuration. ``make signoff`` takes ``SIGNOFF_FLAGS=--record``
for that.

``zfp_top_eco``: 27 passed; failed ``mutants`` (25 of 30, bar 26, control 19
of 20), ``record`` (no row), ``levels`` and ``frozen``:

- ``frozen`` stopped with "frozen.start is the final layout itself". The top
  is not changed by the ECO, so its DEF is the frozen one byte for byte;
  the configuration no longer has a ``[frozen]`` table.
- ``levels`` failed on the lane (its report said FAIL, on ``record``) and on
  the coordinator: ``make`` had rebuilt the frozen levels because the
  budget files' dates were newer than R07's layout. The rebuilt DEFs were
  bit for bit R07's, but the new GDS differs in its time stamps, so the
  coordinator's R07 report no longer judged this GDS. For the same reason
  the top counted the coordinator at its Liberty power only: 101.5 mW
  against 116.7 mW, and 1.67% of VDD drop against 2.23%. The IR sum of this
  trial (2.37%) is therefore not a figure of the design.

Own checks on the assembly with the changed lane: flat setup +5.4 ps at SS,
hold +12.2 (SS), +13.7 (TT) and +10.7 ps (FF) in both modes; clock insertion
449.5 ps at SS (the new flops' leaf buffers) with 39.4 ps of skew, 248.7 ps
at FF; neighbours' hold +196.3 ps at SS and +73.2 ps at FF, input setup
+114.7 ps; SLVT 6.1%; channels 8.208 um. Scan shift of the changed lane and
of the top with the exit sequence: every lane store unchanged after the
shift and after the exit (512 words); the coordinator's two RAMs, which the
change does not cover, lost one word each at the exit. The four-state run
of the patched sources passed.
