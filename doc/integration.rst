Hsinchu-ZFP integration notes
=============================

The block is delivered as one hardened top, ``zfp_top``, built from four
copies of the lane partition and one coordinator partition. Chip integration
places ``zfp_top`` as a macro. Its ports, stream protocols, ring and reset
behaviour are in the interface note (Hsinchu-ZFP interfaces).

Hand-off views
--------------

Every view is rebuilt from the repository with ``make layout`` and written
under ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Partitions
   * - GDS
     - ``build/zfp_top/final.gds`` (partitions merged in)
     - ``build/<partition>/final.gds``
   * - Netlist
     - ``build/zfp_top/final.v``
     - ``build/<partition>/final.v``
   * - Extracted parasitics
     - ``build/zfp_top/final.spef``
     - ``build/<partition>/final.spef``
   * - Abstract and timing views
     - \-
     - ``build/<partition>/views/<partition>.lef`` and ``_SS``, ``_TT``,
       ``_FF`` Liberty
   * - Constraints
     - ``constraints/zfp_top.sdc``
     - ``constraints/<partition>.sdc``

The Liberty views are written one corner in each session, from the SDC
without the driving cell, so that the clock port's driver is not counted
into every arc.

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
