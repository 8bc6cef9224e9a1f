R07: stores held in scan shift, budgets regenerated, mutant attempts
====================================================================

Layout from commit ``a58cb8c`` (RTL with the scan hold, outlines fixed):
``make layout`` from an empty build folder with 8 threads, then ``signoff
run --record`` on the lane and the coordinator (side by side) and on the top,
and the project's own checks on the same build. The budget files were
rewritten from this run's flat timing afterwards (``5ad84f0``) with the same
values, so the layout stands for that commit too.

What changed against R06:

- Design review F1: every SRAM wrapper holds its macro's read and write
  enables off while ``scan_en`` is high. The coordinator synthesized to 6,480
  cells against 6,187 (the record check failed on that and on its cell area,
  1,125.4 against 1,102.8 um2, and was recorded again); the lane to 19,102.
- The outlines are fixed sizes in the floorplan settings: 67.392 x 95.04,
  66.528 x 44.28 and 380.592 x 133.92 um, the locked ``die_area_um2`` goals.
  The floorplan's own check fails on an outline too small for its contents,
  tried once at each kind of level: a lane 34 um wide ("outline 34.000 um
  wide leaves 31.840 um of core for 35.770 um of pins") and a top 360 um
  wide ("partition row 368.096 x 95.040 um with spine 36.72 um does not fit
  the outline 360.000 x 133.920 um").

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - ``clk`` tree (ps)
     - IR VDD
     - Cells
   * - ``zfp_lane``
     - SIGNOFF PASS
     - +18.7
     - +12.2
     - 287.5 / 11.9 skew
     - 0.417%
     - 20,727
   * - ``zfp_coord``
     - SIGNOFF PASS
     - +33.8
     - +8.5
     - 283.2 / 13.2 skew
     - 0.287%
     - 7,733
   * - ``zfp_top``
     - SIGNOFF OPEN (mutants)
     - +51.7
     - +12.6
     - 434.6 / 27.1 skew (both levels)
     - 2.230%
     - 10,705

Own checks on the same build: flat timing setup +6.4 ps at SS, hold +12.2
(SS), +13.7 (TT) and +10.7 ps (FF) in both modes; clock insertion 434.6 ps at
SS with 27.1 ps of skew, 309.9 ps at TT; neighbours' hold +196.3 ps at SS and
+71.5 ps at FF, input setup +114.7 ps; SLVT 6.0% of the assembly; channels
8.208 um; IR sum 2.934% VDD and 2.374% VSS.

Scan shift with the store check (every macro word loaded before the shift
and compared after it): 0 of 768 words changed at the top, and the chains
pass at every level (16,375 and 1,026 flops at the top). The same check on
the R06 netlists, built before the hold, fails at every level: the lane's
stores lost 64 of 64 words each, the coordinator's 123 and 120 of 128.

Budgets (F4)
------------

The centred budget (outside share plus half the slack) of R07 differs from
R05's by up to four points of the period (``stp_layer`` 0.68 to 0.64,
``od_data`` 0.51 to 0.48), from layout noise alone. ``make budgets`` now
keeps a committed budget while both sides keep at least a quarter of the
path's slack. On R07 every one of the 25 lane and 29 coordinator budgets was
kept, so the partitions' constraints describe this assembly. The second
regeneration is the one from the final ``make signoff``.

Mutants at the top
------------------

The scan hold moved the draw: two of its expressions were drawn and survive
(the hold of lane 3's residual store stuck off, and a coordinator RAM's chip
enable stuck on). 24 of 30 caught (bar 26), control 18 of 20.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - ``patience = 6`` in the top's configuration
     - survivors unchanged; the proofs' CPU limit stayed at 20 s and the
       set-aside proofs' at 21 s; the set-aside proof of the residual hold
       stopped after 12.8 s
   * - ``patience = 20``
     - survivors unchanged; the same CPU limits; the set-aside proofs ran
       59 s of wall time (loaded machine) and stopped at their CPU limit
   * - a check of the register files' two clocks in the macro model
       (R06's survivor 18, an inverted write clock)
     - with ``wclk`` inverted at every register file, all 12 runs fail; the
       frozen bench passes; the present draw holds no clock mutant

The six survivors change no output of ``zfp_top`` in functional operation:
``stp_zero`` on gather and norm commands (twice), a count cleared in IDLE
instead of ALIGN, the bank bit of lane 0's channel-write address in cycles
without a write, and the two scan holds, which act only with ``scan_en``
high, held low by every functional check. The row stays in
``signoff/pending``.

Equivalence (F2)
----------------

The x constants of every level's synthesis reference come from the
reference writer: a register whose branches never fire together and which
holds its value when none fires (the ring station's ``busy``, ``req``,
``ack`` and ``scratch``, the reciprocal's ``norm``, ``remainder`` and
``count``, the channel distribution's ``mode``). Equivalence now takes them
as free values: the placed lane and coordinator with scan are equivalent to
their RTL (14 s and 6 s). A copy of the lane's reference in which such an x
reached a register passed with don't-care and failed with free.

IR after the read-back change (F3)
----------------------------------

The change adds 90 flops and about 415 cells to each lane, idle in the
workload but on the free-running clock. At R07's 1.2 uW per lane flop
(sequential power over registers) and 2.6% more clock-tree load, a lane
gains about 0.16 mW, 0.7% of its 24.24 mW: 0.003 points of the lane's
drop, and 0.55% of the top's 116.7 mW, 0.012 points of its drop. The VDD
sum would reach about 2.95% of 3%, so the grid was left as it is; the ECO's
own sign-off measures it.
