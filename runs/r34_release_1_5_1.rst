R34: release 1.5.1, the RB_IN and store-hold corrections laid out
=================================================================

One build folder that started empty on a new machine. ``make`` built every
level of releases 1.0 to 1.4 from ``73af4e0`` (release 1.5's code), and
every sign-off run of ``make signoff`` ran on that build with ``--record``
while the commits from ``fbd5ff8`` to the release commit ``0ff3f27`` went
in. Those commits touch only the speed grade, the documents and the pending
rows, so no older stage ran again. The speed grade's lane, coordinator and
top were synthesized and laid out again from a copy of the sources with
``fast/1_rb_in_and_store_hold_rtl.patch``, and signed off at ``a4f5173``
and later, whose configurations and sources the release commit keeps.

Cause and fix
-------------

``RB_IN`` counted an RB when the loader popped the beat with ``ch_last``.
After an early ``ch_last`` the loader then writes the bank's zero words, one
a cycle, so for about 128 cycles ``RB_IN`` already read ``n + 2`` while
bank ``1-b`` still held old words, and a read-back fetched there kept one.
``rb_closed`` is now set at ``ch_last`` on beat 127, at the last zero word,
and at ``ch_last`` after dropped beats.

The lane drove its store wrappers' hold with ``scan_en || rst``. ``rst``
comes from the reset synchronizer, which sets asynchronously, so a
``rst_n`` edge between ``clk`` edges moved the register files' ``ren_in``
and ``wen_in`` inside their 50 ps setup and hold window. The hold is now
``scan_en || (test_mode && !rst_n)``. The scan exit keeps the stores, as
the own ``scan-shift --exit`` check shows on the new netlists.

The bench patch adds a check of each. Both fail on release 1.5's RTL:

.. code-block:: text

   BENCH FAIL [halt_rb] cycle 1072693: RB_IN trial, delay 20: RB_IN read 17 about 26 cycles after the beat,
   then bank 0 read, not 0: lane0 beat 115 0000303e20dd0f5c lane1 beat 119 0000ff3dc1e54327 ...
   BENCH FAIL [halt_rb] 6 errors
   %Error: fakeregfile_64x64.sv:73: Assertion failed in zfp_tb.dut.u_lane0.u_residual.u_macro: register file
   zfp_tb.dut.u_lane0.u_residual.u_macro: ren_in changed at 68150481, inside the setup window of the read clock
   edge at 68150501

With the RTL patch both runs pass at 1.01725 and 0.90422 ns, in Verilator
and in the four-state simulator. ``halt_rb`` then reads ``n + 2`` at 2 of
its 8 halts and gets the zero word at each.

Layout
------

The first assembly closed every own check but two:

.. code-block:: text

   zfp_lane alone SS func clk internal skew 36.9 ps (307.2 at u_residual.u_macro/rclk to 344.1 at u_channel.u_macro/wclk) limit 35 FAIL
   hold zfp_coord output od_valid budget 0.66: outside keeps 1.9 ps (5%), the partition 35.1 ps of 37.0 ps (worst u_coord od_valid) FAIL

The tree stage had fed the residual store's clock gate one tree level too
high, which left it 25.8 ps before the flops' mean. The speed grade's
partitions now run a step after the tree stage
(``flow/lib/run_macro_clock_trim.tcl``) that gives such a gate the delay
cell landing it nearest the mean. It gave the lane's gate a ``BUFx3`` and
left the coordinator's gates, which were late, as they were. The top's new
netlist put two hold buffers on the output FIFO's data pins, which also
carry ``od_valid``'s enable path, so that path's outside part used all but
1.9 ps of its budget. ``make fast-budgets`` moved that budget alone, from
0.66 to 0.68. The second assembly passed every own check:

.. code-block:: text

   zfp_lane alone SS func clk internal skew 19.7 ps (323.6 at u_update.prod_ii[35]$_DFF_P_/CLK to 343.4 at u_channel.u_macro/wclk) limit 35 PASS
   assembled (4 lanes, coordinator, top): SLVT 10029 of 108052 cells (RVT 77350, LVT 20673) 9.3% limit 32% PASS
   SS func clk insertion 528.1 ps at u_lane0/u_channel.u_macro/wclk (16780 pins, 18 on macros) limit 590 PASS
   SS func clk skew 44.9 ps (483.2 at scan_lockup_0_u_lane3/CLK to 528.1) limit 100 PASS
   SS neighbor clock 590.0 ps, latest input wt_ready needs 192.6 ps inside by 1311.3 ps, setup slack 68.7 ps limit 0 PASS
   FF neighbor clock 323.6 ps, earliest output ch_ready at 374.6 ps, hold slack 43.0 ps limit 0 PASS
   SS func setup WNS 8.5 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   FF func hold WNS 10.3 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   budget zfp_lane committed budgets hold: 25 of 25 PASS
   budget zfp_coord committed budgets hold: 29 of 29 PASS
   VDD sum of levels 2.046% limit 3.0% PASS
   VSS sum of levels 2.184% limit 3.0% PASS
   SS tree lead 89.9 ps, committed 105 ps, band 89.9 to 113.9 ps PASS

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS zfp_lane, zfp_coord, zfp_lane_eco, zfp_coord_eco, zfp_coord_meco, zfp_lane_lp, zfp_coord_lp
   SIGNOFF OPEN zfp_top, zfp_top_eco, zfp_top_meco, zfp_top_lp, zfp_top_compact: open: mutants
   SIGNOFF OPEN zfp_lane_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN zfp_coord_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN zfp_top_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels

The speed grade's open items all come from the locked bench's
``halt_count``, as in R32; ``halt_rb`` and ``reset_main`` pass at all
three levels. The older levels recorded the same figures as R32
(``runs/signoff.csv`` has no change for them), and the older tops kept
their mutant survivors. Their proofs left empty logs again
(``proofs/proof4.log`` and the rest, ``prlimit --cpu=20``).

.. list-table:: Release 1.5 (R32) against release 1.5.1 (R34)
   :header-rows: 1

   * - Figure
     - Lane
     - Coordinator
     - Top
   * - Own setup at SS (ps)
     - +11.9 / +12.6
     - +11.1 / +12.8
     - +18.2 / +17.2
   * - Own hold at FF (ps)
     - +10.7 / +9.4
     - +11.1 / +10.2
     - +14.6 / +15.3
   * - Power on ``workload`` (mW)
     - 14.77 / 14.88
     - 11.28 / 11.30
     - 74.49 / 74.96, the assembly
   * - Cell area (um2)
     - 3,332.0 / 3,332.5
     - 1,140.7 / 1,133.6
     - 1,566.8 / 1,564.7
   * - Placed cells with spares
     - 22,474 / 22,508
     - 7,727 / 7,616
     - 10,434 / 10,404
   * - Static IR drop on VDD
     - 0.337 / 0.380%
     - 0.246 / 0.257%
     - 1.443 / 1.663%

Not judged: the speed grade's coverage and mutants, which need a passing
bench.
