R02: first placement of every level
===================================

Commit ``f6563c6``, ``make place``, 8 threads. Timing at SS with 5% derates,
30 ps setup uncertainty and estimated wires, after ``repair_design``.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization at floorplan
     - ``clk`` WNS (ps)
     - ``clk`` TNS (ps)
     - ``ring_clk`` WNS (ps)
   * - ``zfp_lane``
     - 66.5 x 95.0
     - 54.3%
     - -100.4
     - -8,522
     - +2,538
   * - ``zfp_coord``
     - 66.5 x 43.2
     - 53.8%
     - -221.4
     - -1,123
     - +2,196
   * - ``zfp_top``
     - 365.0 x 133.9
     - spine 8.8%
     - -12.3
     - -22
     - +3,364

The coordinator's first outline had the lanes' height and reached only 19%,
because 413 pins between the two buffers set its width. It now keeps that
width and takes its height from the area at 54%.

Worst paths:

- Lane: ``error[39]`` (the ``er_`` input register, fanout 26 and then 38
  after an inverter, 271 ps to the first multiplier gate) through the
  18x20 update multiply into ``u_update.prod_ri[35]``, -100.4 ps. The step
  control register ``step_pipe[19]`` into the write-data enables, -77 ps.
- Coordinator: ``u_reduce.ps_q`` through the four-way 27-bit norm sum into
  ``u_recip.norm``, -221 ps, and the loop stage from ``ps_q`` to
  ``er_data``, -35 ps.
- Top: ``set_sent`` into the 32-bit ``RB_OUT`` counter, -12 ps.

Fix: in the RTL, duplicate the error register for each real multiply, end
the multiply stage in carry-save form, give the norm sum its own capture
registers and two cycles, and build the loop's error sum as one carry-save
tree. Run R03 records the result.
