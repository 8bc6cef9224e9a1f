R03: placement after the RTL and flow fixes
===========================================

Commits ``11f4a7b`` (RTL), ``0563a50`` and ``e2abaa9`` (synthesis margin and
setup repair after placement). ``make place``, 8 threads, SS, 5% derates,
30 ps setup uncertainty, estimated wires.

The RTL changes of R02 alone brought the lane to -84.9 ps and the
coordinator to -73.9 ps. Three placements of nearly the same lane RTL landed
at -119.5, -103.5 and -84.9 ps, so we looked at what placement adds: the
swap to scan flops (140 to 165 ps clock-to-output at these loads, 49 ps
setup) and wire delay, 80 to 120 ps against the synthesis estimate, which
had closed with 0 to 4 ps to spare. Synthesis now aims 100 ps tighter on
``clk`` alone, and placement runs a setup repair before detailed placement.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - TNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
     - Placed cells (no taps)
     - SLVT
   * - ``zfp_lane``
     - -100.4
     - -8,522
     - +20.0
     - 0
     - 19,835
     - 11.7%
   * - ``zfp_coord``
     - -221.4
     - -1,123
     - +43.9
     - 0
     - 6,358
     - 1.6%
   * - ``zfp_top``
     - -12.3
     - -22
     - +195.3
     - 0
     - 7,925
     - 0.6%

The top is placed with the partitions' abstracts, so its slack leaves out
paths inside them. Outlines: lane 68.3 x 95.0 um at 53.6% starting
utilization, coordinator 66.5 x 44.8 um at 53.2%, top 384.0 x 133.9 um.
The floorplan check passes at every level, and the early sign-off check
(constraints and taps) passes on every level.

Not run here: hold (no clock tree yet), routing, extraction, and flat
timing across the levels.
