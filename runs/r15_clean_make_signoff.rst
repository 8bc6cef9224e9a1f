R15: make signoff from a clean clone with spares at every level
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``2e28386`` with an empty build folder, with the locked copy beside the
clone, at 8 layout threads. It took 59.5 minutes: synthesis and layout of
every level, the lane's ECO, the three spare stages, the sign-off command on
six configurations, and the own checks on both assemblies.

The frozen levels came out byte for byte as in R12 (every DEF and netlist),
so they are still release 1.0.1's. The hand-off set's DEFs equal those of
the last attempt of R14.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS zfp_lane: 28 passed
   SIGNOFF PASS zfp_coord: 28 passed
   SIGNOFF OPEN zfp_top (not signed off): 28 passed; open: mutants
   SIGNOFF PASS zfp_lane_eco: 29 passed
   SIGNOFF PASS zfp_coord_eco: 29 passed
   SIGNOFF OPEN zfp_top_eco (not signed off): 29 passed; open: mutants

Every ``[frozen]`` check passed. The mutants of both tops are those of
release 1.0.1: 24 and 25 of 30 caught, with the same survivors. The proofs
of the survivors that change no output still carry ``prlimit --cpu=20`` and
left empty logs.

What failed
-----------

Two own checks on the assembly of the hand-off set failed, and with them
``eco-checks``:

.. code-block:: text

   FAIL: build/flat_eco/clock_zfp_top_SS_func.tsv:12: no arrival at spare_0_flop/CLK
   own checks failed: clock-figures neighbor-ports

The clock figures require an arrival at every register's clock pin, and a
spare flop's clock pin is tied low, so its 183 spare flops (25 at the top,
36 in each lane, 14 in the coordinator) had none. The plan had not named
this check among those that the spares meet. Every other own check passed:
flat timing in both modes, SLVT, channels, the IR sum, scan shift with its
exit at all six levels, the four-state runs, and the spare reports.

The fix is in the check, not in the layout. ``scripts/clock_figures.py``
now excuses exactly the clock pins of the flops in the levels' spare lists,
fails if one of them has a clock, and fails unless the session's count of
pins without arrival equals the listed spare flops. The neighbour check
reads the arrivals the same way. Both were run again on R15's build with the
fix and passed:

.. code-block:: text

   SS func clk insertion 448.7 ps at u_lane3/u_readback.copy[54]$_DFFE_PP_/CLK (16770 pins, 18 on macros) limit 590 PASS
   SS func clk skew 38.6 ps (410.1 at scan_lockup_0_u_lane3/CLK to 448.7) limit 100 PASS
   FF func clk insertion 248.3 ps at u_lane0/u_readback.copy[54]$_DFFE_PP_/CLK (16770 pins, 18 on macros) limit 590 PASS
   SS neighbor clock 590.0 ps, earliest output wt_valid at 794.6 ps, hold slack 196.6 ps limit 0 PASS
   FF neighbor clock 326.4 ps, earliest output wt_data[29] at 407.7 ps, hold slack 73.3 ps limit 0 PASS

The figures of release 1.1 come from the next clean run, R16, which runs
the fixed checks inside ``make signoff``. ``--record`` added the rows of
``zfp_coord_eco`` to ``runs/signoff.csv`` and updated those of
``zfp_lane_eco`` and ``zfp_top_eco``, whose cell areas grew by the spares.
