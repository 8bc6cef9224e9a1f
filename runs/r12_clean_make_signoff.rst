R12: make signoff from a clean clone with the refused read-back answer
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``4d23f78`` with an empty build folder, with the locked copy beside the
clone, so ``lock`` applied and passed at every level. The target took 59
minutes at 8 layout threads: synthesis and layout of every level, the ECO of
the lane, the sign-off command on five configurations, and the own checks
on both assemblies. Since R09 only the changed bench (the refused answer of
D3, design review row E8), the pending rows and the target's verdict step
had changed.

Every DEF came out byte for byte as in R09, and so did the top's netlist.
The GDS files differ only in their time stamps. ``--record`` left
``runs/signoff.csv`` unchanged.

The target now reads each configuration's verdict from its report. Its last
lines were:

.. code-block:: text

   zfp_lane: PASS
   zfp_coord: PASS
   zfp_top: OPEN
   zfp_lane_eco: PASS
   zfp_top_eco: OPEN
   not signed off: zfp_top zfp_top_eco
   failed: eco-signoff verdicts
   make: *** [Makefile:75: signoff] Error 1

So ``make signoff`` exited non-zero, and the only failures it names are the
two open verdicts. The own checks and the ECO's checks all passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Mutants (all; control)
   * - ``zfp_lane``
     - SIGNOFF PASS (28 passed)
     - +18.7 / +12.2
     - 26 of 30; 15 of 20
   * - ``zfp_coord``
     - SIGNOFF PASS (28 passed)
     - +33.8 / +8.5
     - 27 of 30; 18 of 20
   * - ``zfp_top``
     - SIGNOFF OPEN (28 passed), mutants open
     - +51.7 / +12.6
     - 24 of 30; 18 of 20
   * - ``zfp_lane_eco``
     - SIGNOFF PASS (29 passed, ``frozen`` among them)
     - +10.8 / +10.4
     - 27 of 30; 15 of 20
   * - ``zfp_top_eco``
     - SIGNOFF OPEN (28 passed), mutants open
     - +51.7 / +12.6
     - 25 of 30; 19 of 20

The tops drew the same mutants as in R09 with the same verdicts; run R11
takes the survivors one by one. The changed bench's ``halt_count`` printed
``COVER refused read at the halt: 4 of 7 updates that first showed
halted``, and the changed top's bench, coverage (lines 100%) and gate-level
runs passed with it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen assembly
     - Assembly with the changed lane
   * - Flat setup at SS
     - +6.4 ps
     - +5.4 ps
   * - Flat hold at SS, TT, FF (both modes)
     - +12.2, +13.7, +10.7 ps
     - +12.2, +13.7, +10.7 ps
   * - Budgets against the committed ones
     - 0 of 25 lane and 0 of 29 coordinator budgets moved
     - the same
   * - ``clk`` insertion and skew at SS
     - 434.6 ps, 27.1 ps
     - 449.5 ps, 39.4 ps
   * - ``clk`` insertion and skew at FF
     - 241.7 ps, 20.5 ps
     - 248.7 ps, 25.9 ps
   * - Neighbours: outputs' hold at SS, FF; inputs' setup at SS
     - +196.3, +71.5, +114.7 ps
     - +196.3, +73.2, +114.7 ps
   * - SLVT share
     - 6.0%
     - 6.1%
   * - Channels
     - 8.208 um
     - 8.208 um
   * - IR sum, VDD and VSS
     - 2.934%, 2.374%
     - 2.935%, 2.389%
   * - Scan shift (stores unchanged)
     - every chain, 768 of 768 words kept
     - every chain, 768 kept; with the exit sequence the 512 lane words
       kept, the coordinator's two RAMs one word each (not covered)
   * - Four-state run, whole slot
     - pass; 419,624 cycles
     - pass (patched sources)

Worst flat paths
----------------

Both from the assembly with the changed lane, which is the one handed off,
in mode ``func`` (``build/flat_eco/paths_setup_SS_func.rpt`` and
``paths_hold_FF_func.rpt``).

Setup at SS, +5.4 ps: from ``u_lane0/u_station.held_addr[12]`` (``ring_clk``)
to ``u_lane0/u_station.result_data[9]`` (``clk``), the station's held
request decoded into its result word. The path is timed by the crossing's
``set_max_delay`` of one ``clk`` period (1,017.2 ps) on data alone, with no
clock arrival. It arrives at 979.8 ps against 985.3 ps required (setup time
32.0 ps). The largest stages are the flop's output (103.9 ps), an AND3 with
fanout 4 (104.1 ps), the ECO's AND5 of the read-back decode (104.1 ps) and
the OA332 of the result select (101.8 ps). Most of its cells came with the
ECO (``eco_`` names). In the frozen assembly the worst path of this
crossing has +137.0 ps.

.. code-block:: text

   u_lane0/u_station.held_addr[12]$_DFFE_PP_/QN   103.9  103.9
   u_lane0/_35728_/Y (AND3x1)                     104.1  263.4
   u_lane0/eco_23070/Y (AND5x1)                   104.1  422.4
   u_lane0/eco_29580/Y (OR2x4, fanout 54)          75.6  730.7
   u_lane0/eco_29588/Y (OA332x1)                  101.8  832.5
   u_lane0/u_station.result_data[9]$_DFFE_PP_/D     9.1  979.8
   max_delay 1017.2, library setup -32.0            required 985.3, slack 5.4

Hold at FF, +10.7 ps: from ``u_coord/u_reduce.ps_q[1][0]`` to the scan
input of ``u_coord/u_reduce.ps_q[1][1]``, a chain link inside the
coordinator. Launch clock arrival 212.7 ps, capture 246.5 ps less 28.8 ps
of reconvergence pessimism plus 8.0 ps of uncertainty; the flop's output
takes 31.3 ps and the wire 0.1 ps, against a hold time of 7.7 ps. The same
path is the worst in the frozen assembly. Its worst setup path at SS is
inside lane 1's inner product (``u_inner.v_for_im[21]`` to
``u_inner.prod_ri[20]``, +6.4 ps, clock arrivals 457.4 and 389.1 ps).

Not run here
------------

The release bars were judged in run R13, on this build. ``make handoff``
ran after the release runs (R13).
