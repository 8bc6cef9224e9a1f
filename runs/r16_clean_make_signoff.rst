R16: make signoff from a clean clone for release 1.1
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``dd1de87`` with an empty build folder, with the locked copy beside the
clone, at 8 layout threads, on a new machine. It took 62 minutes:
synthesis and layout of every level, the lane's ECO, the three spare
stages, the sign-off command on six configurations, and the own checks on
both assemblies, with the clock figures and the neighbours' check as fixed
after R15. Since R15's commit ``2e28386`` only the own checks changed
(``984dce8``: the scan check's kit exceptions and the spare report's tie
check, with their tests; ``e196579``: that fix), besides documents and
records. Every layout script and setting is R15's.

``make`` exited non-zero because both tops are open, as expected, and for
no other reason: every own check passed. ``--record`` left
``runs/signoff.csv`` as R15 wrote it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS zfp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zfp_coord: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN zfp_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS zfp_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zfp_coord_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN zfp_top_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

``lock`` passed at all six levels, and ``frozen`` (6 of 6 items) at the
three levels of the hand-off set. ``equiv`` (6 of 6) and ``rtl`` passed at
every level, and the changed lane's netlist was proved equal to its patched
synthesis with ``scan_en`` and ``test_mode`` low (``make eco-equiv``, 27 s).

The mutants are those of release 1.0.1: 24 of 30 at the frozen top and 25
of 30 at the top of the hand-off set, with the same survivors. The proofs
that the survivors change no output were run again by the command with the
same command line (``prlimit --cpu=20``) and left empty logs, as in R15.

Own checks, hand-off set
------------------------

.. code-block:: text

   assembled (4 lanes, coordinator, top): SLVT 6443 of 106359 cells (RVT 81501, LVT 18415) 6.1% limit 32% PASS
   channel u_lane0 to u_lane1: 8.208 um (x 73.872 to 82.080, facing 95.040 um) limit 0 to 12 um PASS
   SS func clk insertion 448.7 ps at u_lane3/u_readback.copy[54]$_DFFE_PP_/CLK (16770 pins, 18 on macros) limit 590 PASS
   SS func clk skew 38.6 ps (410.1 at scan_lockup_0_u_lane3/CLK to 448.7) limit 100 PASS
   TT func clk insertion 320.7 ps at u_lane3/u_readback.copy[54]$_DFFE_PP_/CLK (16770 pins, 18 on macros) limit 590 PASS
   FF func clk insertion 248.3 ps at u_lane0/u_readback.copy[54]$_DFFE_PP_/CLK (16770 pins, 18 on macros) limit 590 PASS
   FF func clk skew 25.4 ps (222.9 at scan_lockup_0_u_lane0/CLK to 248.3) limit 100 PASS
   SS neighbor clock 590.0 ps, earliest output wt_valid at 794.6 ps, hold slack 196.6 ps limit 0 PASS
   SS neighbor clock 590.0 ps, latest input ch_data[31] needs 189.5 ps inside by 1354.2 ps, setup slack 114.7 ps limit 0 PASS
   FF neighbor clock 326.4 ps, earliest output wt_data[29] at 407.7 ps, hold slack 73.3 ps limit 0 PASS
   SS func setup WNS 5.9 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   SS func hold WNS 12.2 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   SS shift hold WNS 12.2 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   TT func hold WNS 13.7 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   TT shift hold WNS 13.7 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   FF func hold WNS 10.7 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   FF shift hold WNS 10.7 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   VDD sum of levels 2.935% limit 3.0% PASS
   VSS sum of levels 2.389% limit 3.0% PASS
   flops zfp_lane: 3555 on chains, 0 on no chain, 4 kit exceptions (DFFASRHQNx1 without scan twin: ...)
   scan zfp_lane chain 0 clk length 3384 inversions 3400 (inverters 16 of 313 repeaters) output true PASS
   scan zfp_top chain 0 clk length 16735 inversions 16799 (inverters 0 of 195 repeaters) output inverted PASS
   scan zfp_top chain 1 ring_clk length 1026 inversions 1026 (inverters 0 of 32 repeaters) output true PASS

On the frozen assembly the same checks passed with release 1.0.1's
figures: setup +6.4 ps at SS, hold +12.2, +13.7 and +10.7 ps, ``clk``
insertion 434.6 ps at SS and skew 27.1 ps, SLVT 6.0%, VDD sum 2.934%.

Spare reports
-------------

.. code-block:: text

   zfp_lane_eco   placed cells without spares 21477, with spares and tie cells 21873
                  spares 1.68% of the placed cells without spares (at least 1.50%)
                  largest distance 10.891 um (at most 15)
                  RESULT PASS
   zfp_coord_eco  placed cells without spares 7733, with spares and tie cells 7887
                  spares 1.81% of the placed cells without spares (at least 1.50%)
                  largest distance 10.887 um (at most 15)
                  RESULT PASS
   zfp_top_eco    placed cells without spares 10705, with spares and tie cells 10980
                  spares 2.34% of the placed cells without spares (at least 1.50%)
                  largest distance 19.372 um (at most 25), 275 of 275 spare and tie cells at their place
                  RESULT PASS

Each figure equals R15's. The ECO report of the changed lane again gives
1,281 cells added, 135 removed, 0 resized and 0 moved.

Metal-only trial
----------------

``make metal-trial PNR_THREADS=4`` on R16's build, as in R15: the spare
buffer ``spare_0_buf`` was wired ahead of ``_32298_/A`` on net ``_16363_``,
three nets were rewired, the router left 0 violations and changed no other
net, and every cell, fill among them, kept its master, place, orientation
and status. The sign-off command's ``frozen`` check with ``base_layers``
kept:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 44 s
   frozen pass {'cells_added': 0, 'cells_removed': 0, 'cells_resized': 0, 'cells_moved': 0, 'nets_rerouted': 3}

The trial's copy is neither released nor handed off. The trial has no
timing check of its own: the one buffer's delay on that net was not
judged.
