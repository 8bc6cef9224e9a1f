Hsinchu-ZFP integration notes
=============================

The block is delivered as one hardened top, ``zfp_top``, built from four
copies of the lane partition and one coordinator partition. Chip integration
places ``zfp_top`` as a macro. Its ports, stream protocols, ring and reset
behaviour are in the interface note (Hsinchu-ZFP interfaces).

Clocks and resets
-----------------

- ``clk`` enters at the middle of the south edge, ``ring_clk`` at the west
  edge. The neighbours close their synchronous interfaces against an
  insertion delay of at most 590 ps. The built trees reach 437.5 ps at SS
  with 36.2 ps of skew across both levels, and 238.5 ps at FF (run R06).
- Both resets are asynchronous and active low, and each level synchronizes
  them with two flops. ``rst_n`` and ``ring_rst_n`` may be asserted and
  released independently; the interface note gives each one's effect.
- In scan shift, ``scan_en`` and ``test_mode`` are high and both clocks run
  at 100 MHz. Chain 0 (``scan_in[0]`` to ``scan_out[0]``) holds the
  ``clk`` flops of every level and chain 1 the ``ring_clk`` flops, joined
  through lockup latches ahead of each partition. Every stage inverts, and
  the chain file (``build/zfp_top/scan_chains.txt``) gives the order and
  the polarity at the output.

Power
-----

The top's supply pins are its M9 straps. The IR-drop share of the block is
2.5% in the top's grid and 0.5% in each partition, with the chip's bumps on
a 50 um grid for each rail (VDD and VSS half a pitch apart), each bump fed
over its 16 um pad. ``signoff/zfp_top_bumps.toml`` holds the feed points
that the sign-off run uses, generated from the routed DEF by
``scripts/bump_sources.py``.

Timing at the ports
-------------------

The stream ports are registered at their pins (``wt_ready`` steers the
output registers in the cycle of the transfer), with 460 ps of input delay
and 410 ps of output delay counted from the mean clock arrival at the port
registers, driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. The ring
ports have 5 ns against ``ring_clk``.

The estimator and the applier may clock their interface flops up to 590 ps
after the edge at our ``clk`` pin. The top's constraints therefore count the
stream inputs' 460 ps from that later edge, and hold the stream outputs
until after it at every corner, with delay cells on the output paths. The
own check ``neighbor_ports`` times both against a neighbour clock at 590 ps
at SS and at the same fraction of our tree's latency at FF (321.6 ps): in
run R06 the earliest output change leaves 176.2 ps of hold at SS and 68.0 ps
at FF, and the latest input leaves 101.1 ps of setup at SS.

Hand-off views
--------------

We hand off the lane, the coordinator and the top with ``make handoff``,
which collects the views of each level in ``build/handoff/<level>/``. The
target reads the routed layouts as they stand and rebuilds none of them.
The layout, and for the lane the ECO stage, must therefore be finished
first. The lane is read from ``HANDOFF_LANE_DIR``, by default the folder of
the ECO stage, ``build/zfp_lane_eco``. While that folder holds no complete
lane the target stops with a message, and
``make handoff HANDOFF_LANE_DIR=build/zfp_lane`` hands off the frozen lane
instead. The coordinator and the top are read from ``HANDOFF_COORD_DIR`` and
``HANDOFF_TOP_DIR`` (``build/zfp_coord`` and ``build/zfp_top``). A file is
written again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - File
     - Levels
     - Use
   * - ``<level>.gds``
     - all
     - Layout, with the partitions merged into the top
   * - ``<level>.lef``
     - all
     - Abstract for placing the level as a block
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - all
     - Timing model of the level at each corner
   * - ``<level>.v``
     - all
     - Final netlist, fill and tap cells included
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - all
     - Parasitics of the final netlist for each corner
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - all
     - Constraints of the functional and the scan-shift mode
   * - ``<level>_budgets.sdc``
     - lane, coordinator
     - Port budgets from flat timing
   * - ``zfp_lane_eco.odb``
     - lane
     - Final database of the handed-off lane, where the next ECO starts. It
       is read only by the place-and-route tool named in ``tools/``.
   * - ``MANIFEST``
     - \-
     - Size and SHA-256 of each file, the commit (marked ``dirty`` when the
       checkout had changes) and the folder that each level was read from

The GDS of the top holds the partitions as they were when it was merged.
After an ECO of the lane, the top is merged again with the new lane and its
folder is given as ``HANDOFF_TOP_DIR``.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
   * - SS
     - 0.63 V, 100 C
   * - TT
     - 0.70 V, 25 C
   * - FF
     - 0.77 V, 0 C

The LEF and Liberty of the partitions are the views that the layout flow
writes for the floorplan of the top. Those of the top are written by the
target into ``build/zfp_top/views/`` from the final database of the top,
each corner in a separate session and from the constraints without driving
cells, as for the partitions. The partitions inside the top are timed with
their handed-off views.

Each SPEF comes from a separate extraction of the final database of the
level. Because the platform has one extraction rules file with a single
model, the three corners carry the same RC, which is also what the final
stage of the layout flow extracts. A corner can be given other rules with
``HANDOFF_RCX_RULES_<corner>``. Sign-off extracts the same layouts with
another extractor and finds 7 to 10% less total capacitance (run R06):

.. list-table::
   :header-rows: 1

   * - Level
     - Hand-off
     - Sign-off
   * - Lane
     - 15.01 pF
     - 13.55 pF
   * - Coordinator
     - 7.15 pF
     - 6.50 pF
   * - Top
     - 20.17 pF
     - 18.72 pF

The SRAMs (``fakeregfile_64x64`` in the lane, ``fakeram7_128x64`` in the
coordinator) have a single typical Liberty view, which each corner reads
with a 10% derate. Any figure at SS or FF on a path through an SRAM, in the
Liberty of the partitions and the top and in their timing, is therefore an
estimate.

Constraints
~~~~~~~~~~~

The SDC of each mode is written by the timer after it has read the
constraints of the level in that mode on the routed layout, with the
parasitics of all three corners. It holds plain SDC, without the project's
variables and without the helper that the constraints source. Times are in
ps and loads in fF.

- A port budget counts from a reference pin, the register nearest the mean
  clock arrival at the three corners together. Sign-off picks one at each
  corner, and with that choice the slack moves by up to 2 ps in the
  partitions and by 9 ps in the top, where the handed-off file is the
  stricter one (setup at SS, timed by the router on run R06).
- The driving cell is named without its library, to avoid binding the file
  to the SS libraries.
- The stream inputs of the top take the neighbours' lead at SS and its
  outputs the lead at FF, as in the layout flow. Sign-off takes the lead of
  each corner. This matters only for the hold of the outputs at SS and TT,
  where the handed-off file leaves 234.1 and 116.5 ps and the lead of the
  corner leaves 167.8 and 95.6 ps (timed by the router on run R06).
- The budgets file of a partition is the part of its constraints that flat
  timing generates. It uses variables of the constraints and is read only
  through them. The SDC files hold the same budgets as numbers.

Checks
~~~~~~

Before the manifest is written, each level is read back into the router.
The LEF must have the same pins, with the same directions, as the Liberty of
each corner. The netlist is linked with the three SPEF files and with the
SDC of each mode, which must name no missing object and leave no loaded net
without parasitics. The worst slacks of these sessions are kept in
``build/handoff/checks/``. A failed step leaves the folder without a
manifest.
