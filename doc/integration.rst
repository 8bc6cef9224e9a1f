Hsinchu-ZFP integration notes
=============================

We hand off the block at three levels. The lane partition (``zfp_lane``)
and the coordinator partition (``zfp_coord``) are hardened on their own,
and the top (``zfp_top``) holds four copies of the lane and one coordinator.
Chip integration places ``zfp_top`` as a macro. The lane carries the
read-back of its stores, which was made as an ECO of its frozen layout, and
every level carries spare cells, which a stage on each frozen routed
database added (section "Spare cells"). Neither adds a pin, macro or clock
gate, and every level keeps its outline, pin positions and macro placement.
The hand-off set is the changed lane (``zfp_lane_eco``), the coordinator
with spares (``zfp_coord_eco``) and the top with spares that assembles them
(``zfp_top_eco``). Release 1.2 changed the coordinator in metal
(``zfp_coord_meco``). From release 1.3 the hand-off set is the low-power
lane and coordinator (``zfp_lane_lp``, ``zfp_coord_lp``), synthesized and
laid out again with clock gates inside the same outlines and pins, and the
top that assembles them (``zfp_top_lp``), section "Power recovery". From
release 1.4 the top is ``zfp_top_compact``, the same partitions in a smaller
outline, section "Compact top". Ports,
stream protocols, the ring and the resets are given in the interface note
(Hsinchu-ZFP interfaces).

The figures below come from run R07, the last layout and sign-off of all
three levels. Run R07 was built before the read-back change, so its lane
is the frozen lane.

Partition pins and budgets
--------------------------

Every pin of a partition is on its south edge, facing the top's spine, and
the south edges of all five partitions lie on one line. The signal pins
alternate between M3 and M5 and are placed in groups. The four lanes are one
master with one pin order. The supply pins are M6 straps (section "Power").

.. list-table:: Partition pins (floorplan of run R07)
   :header-rows: 1
   :widths: 14 10 22 20 34

   * - Partition
     - Signal pins
     - Span from the west edge (um)
     - Spacing (um)
     - Groups from west to east
   * - ``zfp_lane``
     - 191
     - 12.5 to 54.8, between the two macros
     - 0.204, about 0.4 on each layer
     - ``chw_``, ``stp_``, ``er_``, clock and reset with ``lane_id``,
       ``ps_``, ``gt_``, ring, scan with ``test_mode``
   * - ``zfp_coord``
     - 413
     - 20.8 to 45.7
     - 0.051, about 0.1 on each layer
     - ``ob_``, ``stp_``, ``er_``, ``cb_``, clock and reset, ``ps_``, ring,
       scan with ``test_mode``, ``od_``

The plan split a path between two partitions into 35% of the period inside
the launching partition, 30% in the top's wiring and 35% inside the
capturing one. Flat timing has replaced that split with a budget for each
bus:

- The budget is the share of the period that the bus's worst flat path
  spends outside the partition, plus half of that path's slack, rounded up
  to a whole percent. Both sides then keep half of the slack.
- For the lane, the worst of its four positions binds.
- ``make budgets`` writes the budgets from the last flat timing into the
  partitions' constraints and sign-off configurations.
- A committed budget is kept while the new flat timing still leaves each
  side at least a quarter of the path's slack, and is centred again
  otherwise. Layout noise moves the centre by a few percent of the period
  from one layout to the next, and without this band the budgets would never
  settle. On run R07 all 25 lane budgets and all 29 coordinator budgets were
  kept.

A budget is the input or output delay outside the partition, in percent of
the period of the bus's clock, counted from the mean clock arrival at the
partition's port registers. The minimum delay outside is 0. The ``clk``
buses have a period of 1017.25 ps in functional mode. The ``ring_clk``
buses, and every bus in shift mode, have 10 ns. ``lane_id`` is tied at the
top and keeps the planned 65%.

.. list-table:: Port budgets in percent of the period (flat timing of run R07)
   :header-rows: 1

   * - Bus
     - Clock
     - Lane
     - Coordinator
   * - ``chw_valid``
     - ``clk``
     - in 54
     - \-
   * - ``chw_addr``
     - ``clk``
     - in 54
     - \-
   * - ``chw_data``
     - ``clk``
     - in 55
     - \-
   * - ``stp_valid``
     - ``clk``
     - in 63
     - out 63
   * - ``stp_op``
     - ``clk``
     - in 62
     - out 64
   * - ``stp_bank``
     - ``clk``
     - in 65
     - out 62
   * - ``stp_layer``
     - ``clk``
     - in 68
     - out 67
   * - ``stp_col``
     - ``clk``
     - in 64
     - out 66
   * - ``stp_zero``
     - ``clk``
     - in 64
     - out 60
   * - ``stp_halted``
     - ``clk``
     - in 67
     - out 60
   * - ``er_valid``
     - ``clk``
     - in 61
     - out 63
   * - ``er_kind``
     - ``clk``
     - in 63
     - out 62
   * - ``er_data``
     - ``clk``
     - in 68
     - out 65
   * - ``ps_valid``
     - ``clk``
     - out 64
     - in 56
   * - ``ps_data``
     - ``clk``
     - out 64
     - in 67
   * - ``gt_valid``
     - ``clk``
     - out 68
     - \-
   * - ``gt_data``
     - ``clk``
     - out 57
     - \-
   * - ``ob_valid``
     - ``clk``
     - \-
     - in 50
   * - ``ob_addr``
     - ``clk``
     - \-
     - in 50
   * - ``ob_data``
     - ``clk``
     - \-
     - in 53
   * - ``od_valid``
     - ``clk``
     - \-
     - out 66
   * - ``od_last``
     - ``clk``
     - \-
     - out 44
   * - ``od_data``
     - ``clk``
     - \-
     - out 51
   * - ``od_ready``
     - ``clk``
     - \-
     - in 48
   * - ``cb_layers``
     - ``clk``
     - \-
     - in 49
   * - ``cb_release``
     - ``clk``
     - \-
     - out 44
   * - ``scan_in[0]``
     - ``clk``
     - in 73
     - in 74
   * - ``scan_out[0]``
     - ``clk``
     - out 67
     - out 66
   * - ``ring_si``
     - ``ring_clk``
     - in 52
     - in 51
   * - ``ring_en``
     - ``ring_clk``
     - in 76
     - in 74
   * - ``ring_upd``
     - ``ring_clk``
     - in 76
     - in 74
   * - ``ring_so``
     - ``ring_clk``
     - out 77
     - out 51
   * - ``scan_in[1]``
     - ``ring_clk``
     - in 76
     - in 75
   * - ``scan_out[1]``
     - ``ring_clk``
     - out 74
     - out 74

The budgets are handed off as ``<level>_budgets.sdc`` and are already
resolved in the SDC of each mode (section "Hand-off views"). The top's
wiring and the partition on the other side were closed against the rest of
each period. A partition that is timed or closed again during integration,
with other parasitics, other corners or a changed top, must therefore still
meet these budgets at its ports. A bus that needs more room on one side
takes it from the other side, and the pair is then checked again by flat
timing across both levels (``make flat-timing``).

Clocks and resets
-----------------

- ``clk`` enters at the middle of the top's south edge, beside the
  coordinator. ``ring_clk`` enters at the west edge, with the resets and the
  scan ports. The two clocks are asynchronous.
- Insertion delay from the top's ``clk`` pin to every flop or macro clock
  pin must stay within 590 ps, with skew within 100 ps, at every corner.
  ``ring_clk`` is held to the same figures. Each partition's tree is built
  to 265 to 295 ps at SS from its own ``clk`` pin, and the top's trunk taps
  each partition so that the partitions' mean flop arrivals line up.
- The 590 ps limit is also the latest edge at which the estimator and the
  applier may clock their interface flops, counted from the edge at our
  ``clk`` pin (section "Timing at the ports").

.. list-table:: Clock trees at SS (run R07)
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Skew (ps)
     - Measured as
   * - Lane, ``clk``, from its own pin
     - 287.5
     - 11.9
     - mean arrival at the port registers, sign-off of the lane
   * - Coordinator, ``clk``, from its own pin
     - 283.2
     - 13.2
     - mean arrival at the port registers, sign-off of the coordinator
   * - Top, ``clk``, across both levels
     - 434.6
     - 27.1
     - latest of 16,410 clock pins, 18 of them on macros
   * - Top, ``ring_clk``, across both levels
     - 500.8
     - 70.7
     - latest of 1,043 clock pins

Across both levels ``clk`` reaches 309.9 ps at TT and 241.7 ps at FF, and
``ring_clk`` 362.5 and 283.1 ps. These figures come from
``make clock-figures``.

Both resets are asynchronous and active low. Each level synchronizes them
with two flops, which ``test_mode`` bypasses. The top's constraints bound
each reset from its pin to the synchronizers within one ``clk`` period and
check no removal, so a reset may be released at any time against either
clock.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum width
   * - ``rst_n``
     - ``clk``
     - four ``ring_clk`` periods (40 ns at 100 MHz)
   * - ``ring_rst_n``
     - ``ring_clk``
     - two ``ring_clk`` periods (20 ns at 100 MHz)

``rst_n`` must last four ``ring_clk`` periods so that the ring side of
every station sees it through its synchronizer. The outcome of a shorter
pulse of either reset is not specified. ``rst_n`` and
``ring_rst_n`` may be asserted and released independently. The interface
note gives each one's effect (Hsinchu-ZFP interfaces, section "Resets").
After ``rst_n`` rises, ``ch_ready`` rises after the third and no later than
the fifth rising ``clk`` edge.

Timing at the ports
-------------------

The stream ports are registered at their pins (``wt_ready`` steers the
output registers in the cycle of the transfer), with 460 ps of input delay
and 410 ps of output delay counted from the mean clock arrival at the port
registers, driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. That mean
arrival was 432.0 ps at SS, 305.2 ps at TT and 233.2 ps at FF in run R07.
The ring ports have 5 ns against ``ring_clk``, and the scan ports half the
period of their chain's clock.

The estimator and the applier may clock their interface flops up to 590 ps
after the edge at our ``clk`` pin. The top's constraints therefore count the
stream inputs' 460 ps from that later edge, and hold the stream outputs
until after it at every corner, with delay cells on the output paths. The
outputs are held past our port registers' mean arrival by the neighbours'
lead over it plus 10 ps (196 ps at SS, 145 ps at TT and 120 ps at FF, from
the trees of run R06). The minimum input delay is 0 from the same mean
arrival. The stream constraints therefore cover a neighbour clock anywhere
between that arrival and 590 ps.

The check ``make neighbor-ports`` times both sides against a neighbour
clock at 590 ps at SS and at the same fraction of our tree's latency at FF
(328.2 ps). In run R07 the earliest output change leaves 196.3 ps of hold at
SS and 71.5 ps at FF, and the latest input leaves 114.7 ps of setup at SS.

Power
-----

Each partition has M1 and M2 rails, M5 and M6 straps, and M5 straps at a
finer pitch across its macros. Its supply pins are the M6 straps, 0.288 um
wide at a 5.4 um pitch (18 for each rail in the lane, 8 in the
coordinator). The top lays M7 straps over the partitions, which join their
M6 pins to its M8 and M9 mesh. The top's supply pins are its M9 straps,
1.6 um wide at a 12.5 um pitch, 30 for each rail.

.. list-table:: Top grid above the partitions
   :header-rows: 1

   * - Layer
     - Straps
   * - M7
     - 0.544 um at 5.4 um
   * - M8
     - 1.6 um at 10.8 um
   * - M9
     - 1.6 um at 12.5 um (supply pins)

The chip feeds the M9 straps from bumps on a 50 um grid for each rail, with
VDD and VSS bumps half a pitch apart in both directions. Sign-off models
each bump as feed points along its rail's M9 straps under its 16 um pad
(208 points on VDD and 126 on VSS in run R07). The top's share holds for
this array, so a sparser or shifted bump array must be analysed again.

The 3% IR-drop limit of each rail is shared out as 0.5% inside each
partition and 2.5% in the top's grid. Each level is analysed on its own
(static, with ideal supplies at its own pins), and ``make ir-sum`` adds the
three levels. The sum is pessimistic, because a cell sits in one partition
only.

.. list-table:: Static IR drop (run R07)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - Lane
     - 0.5%
     - 0.417%
     - 0.399%
   * - Coordinator
     - 0.5%
     - 0.287%
     - 0.270%
   * - Top grid
     - 2.5%
     - 2.230%
     - 1.705%
   * - Sum
     - 3.0%
     - 2.934%
     - 2.374%

The read-back change adds about 0.16 mW to each lane. We estimate this at
0.003 points of the lane's drop and 0.012 points of the top's, which would
bring the VDD sum to about 2.95%. The ECO's own sign-off measures it.

Spare cells
-----------

From release 1.1 every level carries spare cells, so that a fix after
tape-out can be made in the metal layers alone. The frozen layouts of
release 1.0.1 have none. Their spare regions were empty room, and the
read-back ECO used that room up.

Where the spares enter
~~~~~~~~~~~~~~~~~~~~~~

The frozen ``zfp_lane``, ``zfp_coord`` and ``zfp_top`` keep their RTL and
scripts and are rebuilt by make exactly as in release 1.0.1. The spares
come from one scripted stage, the spare stage, that runs on a routed
database and writes a new one, like the read-back ECO. The final step of
the frozen flow (fill, DEF, netlist and extraction) then runs on its
result unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Configuration
     - Layout that it judges
     - Start of the spare stage
   * - ``zfp_lane``, ``zfp_coord``, ``zfp_top``
     - the frozen levels, as in release 1.0.1
     - none
   * - ``zfp_lane_eco``
     - the lane with the read-back change, the 90 flops on the chains and
       spares
     - the ECO's routed database (``build/zfp_lane_eco/readback``)
   * - ``zfp_coord_eco``
     - the coordinator with spares
     - the frozen routed coordinator
   * - ``zfp_top_eco``
     - the top with spares, assembling ``zfp_lane_eco`` and
       ``zfp_coord_eco``
     - the frozen routed top

The hand-off set is ``zfp_lane_eco``, ``zfp_coord_eco`` and ``zfp_top_eco``.
Each of the three has a ``[frozen]`` table against its frozen level's final
DEF that keeps pins, pin order, outline, placement and the clock tree. The
placement item fails on any frozen cell that moved or went, the macros and
the partitions among them, so it shows that outline, pin positions and macro
placement stay as frozen at every level. The spare report of each level
(below) compares the outline, the pins and the macro and partition places
with the frozen DEF by its own script as well.

Inside the stage every cell of the start database is locked, and only the
spares, their tie cells and, in the lane, the 90 swapped flops are placed.
In the lane the repair of the swapped flops' paths may also resize and move
the cells that the read-back ECO added (section "Scan").
The fill is taken out first and put back by the final step. Only new nets
and nets whose pins changed lose their wires before the incremental route.

Count and mix
~~~~~~~~~~~~~

The spares are placed in groups. Each group has ten spare cells and one tie
cell, all in RVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - two-input logic, and with an inverter AND and OR
   * - ``INVx1``
     - 2
     - inversion, or a pair as a delay
   * - ``BUFx2``
     - 1
     - repeater or hold delay
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - complex gates for enables and qualifiers
   * - ``XOR2x1``
     - 1
     - parity, compare and inversion under control
   * - ``AO22x1``
     - 1
     - a two-input multiplexer, with one inverter on the select
   * - ``SDFHx1``
     - 1
     - a scan flop for a new state bit
   * - ``TIELOx1``
     - 1
     - ties every input of the group

The kit has no multiplexer cell, so ``AO22x1`` stands in for one. Cells
with ``xp`` drives are barred from the flow, so the smallest legal drive of
each function is used.

The number of groups at each level is the larger of two figures. One is
what gives at least 1.5% of the level's placed standard cells, counted
without fill, tap cells, macros, partitions and the spares themselves. The
other is what places every such cell within 11 um of a group's centre in a
partition and within 20 um at the top, which leaves room for legalization
against the targets of about 15 and 25 um. The centres are chosen by
farthest-point selection over the placed cells: each next centre is the
cell farthest from every centre so far. The centres therefore follow the
logic and never fall on a macro or a partition. The cells of a group are
legalized onto free sites around their centre.

.. list-table:: Planned minimum number of groups
   :header-rows: 1

   * - Level
     - Placed cells
     - 1.5% of them
     - Groups at least
   * - ``zfp_lane_eco``
     - 21,456
     - 322
     - 33
   * - ``zfp_coord_eco``
     - 7,733
     - 116
     - 12
   * - ``zfp_top_eco`` (top's own cells)
     - 10,705
     - 161
     - 17

Ties, pins and the clock
~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a group's spares is tied low by the group's ``TIELOx1``,
and every output is left open. The spare flop's ``D``, ``SI``, ``SE`` and
``CLK`` are tied low as well, so it never toggles, is no sink of the clock
tree and is on no chain. The spares and their tie nets are marked
dont-touch in the database, so that repair neither resizes, buffers nor
removes them, and the stages after the spare stage only add fill.

A fix uses a spare by cutting the needed pins from the tie net and wiring
them in metal. A spare flop reaches the clock through the nearest leaf net
of the clock tree: its ``CLK`` is cut from the tie net and wired to that
leaf, which adds one load to a leaf buffer that drives at most a few dozen
sinks. The fix's own sign-off then judges hold and skew at that flop. A
spare flop that joins the logic stays off the chains unless the fix also
splices its ``SI`` and ``QN`` into a chain.

Reports
~~~~~~~

The stage writes the list of its spares (name, cell, group and place) to
``reports/spares.txt``. ``make spare-report`` reads it with each level's
final DEF and netlist and fails unless:

- the count of each kind matches the stage's list, and the spares make up
  at least 1.5% of the placed cells;
- every placed cell is within 15 um (partitions) or 25 um (top) of a
  group's centre;
- every spare input is on a tie cell's net, and no spare output is
  connected;
- every spare stands at the place and with the cell that the stage gave
  it.

``make handoff`` gives each level's spare list with the views.

As built
~~~~~~~~

Runs R15 and R16 (R16 is the clean ``make signoff`` of release 1.1) gave
the following, equal in both. The
placed cells are counted as in the plan. The distance is from each placed
cell's centre to the nearest group's centre in the final layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares (tie cells)
     - Placed cells without and with spares
     - Spares of placed cells
     - Largest distance
   * - ``zfp_lane_eco``
     - 36
     - 360 (36)
     - 21,477 and 21,873
     - 1.68%
     - 10.9 um
   * - ``zfp_coord_eco``
     - 14
     - 140 (14)
     - 7,733 and 7,887
     - 1.81%
     - 10.9 um
   * - ``zfp_top_eco``
     - 25
     - 250 (25)
     - 10,705 and 10,980
     - 2.34%
     - 19.4 um

The lane's count without spares is 21 above the plan's, because the spare
stage's repair of the swapped flops' paths added cells. Over the whole
block the placed cells are 104,346 without spares and 106,359 with them.

A metal-only fix uses ``make metal-eco`` (``eco/README.rst``). Its trial
put a spare buffer of the changed lane ahead of one load of a two-pin net.
Sign-off's ``frozen`` check with ``base_layers`` kept every cell, the fill
among them, at its place, with three nets rerouted (R15, and again on
R16's build).

Halt on error in metal
----------------------

Release 1.2 adds halt on error (specification, section "Halt on error") to
the coordinator with its spare cells and metal alone. The change file
``eco/metal/halt_on_error.tcl`` is applied by ``make meco-layout`` to the
final routed database of ``zfp_coord_eco``, and the result is
``zfp_coord_meco``. The RTL patch in ``eco/halt/`` gives the same function,
and the stage's netlist is compared with its synthesis.

The gates
~~~~~~~~~

The new logic reads existing nets of the coordinator. ``rst`` is the
synchronized reset (nets ``_03834_`` and ``net70``), and ``QN`` is the only
output of the kit's scan flop, so each new register is read inverted.

.. list-table::
   :header-rows: 1

   * - Spare
     - Output net
     - Function
   * - ``spare_10_flop``
     - ``halt_on_error_n``
     - ``halt_on_error``, read as its inverse
   * - ``spare_10_ao22``
     - ``halt_on_error_next_n``
     - ``write_control ? !reg_wdata[2] : !halt_on_error`` (from ``_05753_``,
       ``_01231_``, ``_05754_``)
   * - ``spare_10_nor2``
     - ``halt_on_error_d``
     - ``!rst && !halt_on_error_next_n``
   * - ``spare_6_flop``
     - ``error_halt_n``
     - ``error_halt``, read as its inverse
   * - ``spare_0_nor2``
     - ``error_event``
     - ``sat_event && halt_on_error`` (from ``sat_event``'s ``QN``, ``_01499_``)
   * - ``spare_6_inv_a``
     - ``error_halt_q``
     - ``error_halt``
   * - ``spare_6_aoi21``
     - ``error_stop_n``
     - ``!(error_halt && !write_control || error_event)``
   * - ``spare_6_nor2``
     - ``error_halt_d``
     - ``!rst && !error_stop_n``
   * - ``spare_10_inv_a``
     - ``hold_old_n``
     - inverse of ``hold``'s old next state (``_06476_``)
   * - ``spare_5_oai21``
     - ``hold_d``
     - old next state ``|| !rst && !error_stop_n``, into ``hold``'s ``D``
   * - ``spare_5_nor2``
     - ``first_step_last``
     - ``halt_on_error && step_pipe[6]`` (``_00534_`` is ``step_pipe[6]``'s ``QN``)
   * - ``spare_5_aoi21``
     - ``step_go_enable``
     - ``!rst && !(first_step_last && !running)``, in place of ``!rst``
       (``net62``) on the ``AND5`` that forms ``step_go``'s next state
   * - ``spare_10_nand2``
     - ``id_read_n``
     - ``!(held_addr == ID && held_op == read)`` (``_05514_``, ``_05191_``)
   * - ``spare_6_nand2``
     - ``result_bit0``
     - read data bit 0, ``|| id_read``, so that the coordinator's ``ID``
       reads revision 0x0101
   * - ``spare_10_inv_b``, ``spare_10_oai21``
     - ``result_bit2``
     - read data bit 2, ``|| held_addr == CONTROL && halt_on_error``
       (``_05521_``, ``_05492_``)
   * - ``spare_6_oai21``
     - ``result_bit3``
     - read data bit 3, ``|| held_addr == STATUS && op valid && error_halt``
       (``_05550_``, ``_05527_``)

Each of the seven changed register inputs (the two new registers, ``hold``,
``step_go`` and bits 0, 2 and 3 of the station's ``result_data``) was
compared with the synthesized patched RTL by SAT sweeping over the shared
registers before the stage was written, and all seven were proved equal.
Sign-off's ``equiv`` and ``rtl`` checks make the comparison again on the
final netlist.

Nets cut and joined
~~~~~~~~~~~~~~~~~~~

Besides the spares' own pins, which leave their group's tie net or join
the new nets, seven pins of existing cells move:

.. list-table::
   :header-rows: 1

   * - Pin
     - From
     - To
   * - ``u_scheduler.hold`` ``D``
     - ``_06476_``
     - ``hold_d``
   * - ``_11465_`` ``B`` (``step_go``'s ``AND5``)
     - ``net62``
     - ``step_go_enable``
   * - ``_10488_`` ``A1`` (``result_data[0]``)
     - ``_05504_``
     - ``result_bit0``
   * - ``_10501_`` ``A2`` (``result_data[2]``)
     - ``_05521_``
     - ``result_bit2``
   * - ``_10508_`` ``A1`` (``result_data[3]``)
     - ``_05528_``
     - ``result_bit3``
   * - ``u_reduce.sat_event`` ``SI``
     - ``_01212_``
     - ``halt_on_error_n``
   * - ``u_station.result_data[14]`` ``SI``
     - ``_01086_``
     - ``error_halt_n``

The inverters ``_10483_`` and ``_10507_`` then drive nothing. They stay,
since a metal-only change removes no cell.

Spares, clock and scan
~~~~~~~~~~~~~~~~~~~~~~

The change uses 17 of the coordinator's 140 spares: the flop and six gates
of group 10, the flop and five gates of group 6, three gates of group 5 and
the ``NOR2`` of group 0. The farthest cell on a net that a used spare
joins is 22.8 um from it, on the reset net ``net70`` (spare report of
``zfp_coord_meco``, run R19). Left are 12 flops and 111 gates in 14 groups,
1.59% of the placed cells, and the stage's spare list marks each spare
``used`` or ``free``.

Each new flop takes ``clk`` from the nearest leaf net of the ``clk`` tree:

- ``spare_10_flop`` from ``clknet_leaf_27_clk``, whose buffer stands 3.5 um
  away and also clocks ``u_scheduler.hold``;
- ``spare_6_flop`` from ``clknet_leaf_22_clk``, 5.6 um away, which also
  clocks ``u_station.result_data``. Two ``ring_clk`` leaves are nearer but
  belong to the other clock.

Both flops go on chain 0 (``clk``), spliced in metal. ``spare_10_flop``
takes its ``SI`` from ``u_registers.halt_mode[1]`` and feeds
``u_reduce.sat_event``, and ``spare_6_flop`` sits between
``u_station.result_data[3]`` and ``result_data[14]``. Their ``SE`` comes
from the scan-enable buffers of those neighbours (``net13`` and ``net15``).
Chain 0 grows from 1,337 to 1,339 flops. The stage checks each splice
against the chain file and writes the new file.

Layers
~~~~~~

The 46 nets whose pins change lose their wires and are routed again on M1
to M6, the layers that they used before. No cell is added, removed,
resized or moved, and the fill stays. The router changed the wires of no
other net.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

``make meco-paths`` reports the worst setup and hold path through each new
output and each moved pin, with ``scan_en`` free so that the splices count.
The plan is made on the start database, with the edit done in memory and
wires estimated from the placement, before the stage runs. The result is
read on the final database with its extraction. Slack in ps, from run R18
on R16's build of ``zfp_coord_eco``, which the clean run R19 repeated byte
for byte:

.. list-table::
   :header-rows: 1

   * - Through
     - Plan setup SS
     - Plan hold SS
     - Plan setup FF
     - Plan hold FF
     - Result setup SS
     - Result hold FF
   * - ``spare_10_flop`` ``QN``
     - 591.5
     - 106.8
     - 805.2
     - 45.1
     - 639.8
     - 39.2
   * - ``halt_on_error_d``
     - 391.4
     - 181.5
     - 717.9
     - 75.8
     - 398.8
     - 69.6
   * - ``spare_6_flop`` ``QN``
     - 707.0
     - 76.9
     - 855.0
     - 29.6
     - 725.9
     - 30.2
   * - ``error_event``
     - 591.5
     - 215.1
     - 805.2
     - 92.0
     - 639.8
     - 81.9
   * - ``error_stop_n``
     - 340.2
     - 167.9
     - 693.9
     - 69.7
     - 368.4
     - 64.3
   * - ``error_halt_d``
     - 368.2
     - 167.9
     - 706.9
     - 69.7
     - 385.5
     - 65.1
   * - ``hold_d``
     - 340.2
     - 169.3
     - 693.9
     - 73.6
     - 368.4
     - 64.3
   * - ``step_go_enable``
     - 401.0
     - 146.6
     - 711.8
     - 61.6
     - 414.7
     - 56.9
   * - ``result_bit0``
     - 321.3
     - 180.6
     - 683.9
     - 77.2
     - 326.9
     - 77.0
   * - ``result_bit2``
     - 390.1
     - 157.6
     - 718.7
     - 67.9
     - 399.0
     - 66.1
   * - ``result_bit3``
     - 310.3
     - 128.0
     - 672.6
     - 53.8
     - 309.4
     - 54.6
   * - ``u_reduce.sat_event`` ``SI``
     - 774.2
     - 106.8
     - 890.8
     - 45.1
     - 790.9
     - 39.2
   * - ``result_data[14]`` ``SI``
     - 845.1
     - 76.9
     - 920.9
     - 29.6
     - 843.6
     - 30.2

``id_read_n`` is reached from the ring domain's held words only, so it has
no hold check (the ring crossings are bounded by a maximum delay, see
"Constraints"). Every new path meets its setup and hold with margin, so
the change needs no delay or repair from the spares. The coordinator's
worst slack is unchanged: setup 19.6 ps at SS and hold 10.7 ps at FF.

Power recovery
--------------

Release 1.3 is a low-power derivative of the hand-off set with release
1.2's function, ports, registers and ``ID`` values. Its levels are
``zfp_lane_lp``, ``zfp_coord_lp`` and ``zfp_top_lp``. The sources are
release 1.2's copy (the frozen RTL with the patches in ``eco/`` and
``eco/halt/``) with the patches in ``lp/`` applied on top, in a third copy
that only these levels read. The lane and the coordinator are synthesized,
placed, clocked and routed again inside the hand-off outlines, with the same
pins, pin order and macro places, and carry spare groups as in release 1.1.
The top's own RTL is unchanged, so its layout stays ``zfp_top_eco``'s and
assembles the new partitions.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's power runs of release 1.2's hand-off set on
the testbench's ``workload`` run at the typical corner (run R23, the clean
``make signoff`` of commit ``d77049d``), tabulated by
``scripts/power_breakdown.py``. Clock, sequential, combinational and macro
power add up to the total. Internal, switching and leakage power leave out
the fixed 3 mW of each register file and 4 mW of each output RAM that the
limits add to the macros. At the top, the macro class holds the partitions
at their own runs' figures. A macro's clock-pin power is its clock pins'
edges times the Liberty's 1.345 pJ an edge, and its access shares are the
time its read and write enables are high.

.. list-table:: Power by class in mW (R23)
   :header-rows: 1

   * - Level
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - ``zfp_lane_eco``
     - 24.45
     - 15.94
     - 2.24
     - 0.28
     - 1.97
     - 4.26
     - 1.37
     - 16.86
   * - ``zfp_coord_meco``
     - 15.96
     - 7.15
     - 0.56
     - 0.26
     - 0.74
     - 1.59
     - 0.09
     - 13.54
   * - ``zfp_top_meco``
     - 117.50
     - 2.80
     - 0.92
     - 0.01
     - 1.26
     - 2.21
     - 0.26
     - 113.78

.. list-table:: Macro clock pins and accesses (R23)
   :header-rows: 1

   * - Level
     - Macro
     - Cycles with an edge
     - Reads
     - Writes
     - Clock pins (mW)
     - Internal (mW)
   * - ``zfp_lane_eco``
     - ``u_channel.u_macro``
     - 99.9%
     - 2.7%
     - 0.9%
     - 5.28
     - 5.29
   * - ``zfp_lane_eco``
     - ``u_residual.u_macro``
     - 99.9%
     - 22.3%
     - 21.4%
     - 5.28
     - 5.30
   * - ``zfp_coord_meco``
     - ``u_output_buffer.g_ram[0].u_ram.u_macro``
     - 99.9%
     - 1.8%
     - 1.8%
     - 2.64
     - 2.64
   * - ``zfp_coord_meco``
     - ``u_output_buffer.g_ram[1].u_ram.u_macro``
     - 99.9%
     - 1.8%
     - 1.8%
     - 2.64
     - 2.64


Release 1.2 draws 117.5 mW: 24.45 mW a lane, 15.96 mW in the coordinator
and 3.7 mW of the top's own. Of a lane's 24.45 mW, 10.6 mW is the four
macro clock pins, which see every edge, 6.0 mW is the macros' fixed share,
4.3 mW the flops and 2.0 mW the clock tree. The estimates of the
architecture hold for the clock pins (2.64 mW each, 47.6 mW in all) and
differ for the accesses. The architecture counted RBs back to back and
expected the residual store to be read and written in about half of all
cycles and the other macros in about 8%. On the workload the residual store
reads in 22.3% of cycles and writes in 21.4%, the channel store reads in
2.7% and writes in 0.9%, and each output RAM is enabled in 3.6%, because the
run also loads channels and drains weights between RBs. The macros idle
more than estimated, so gating them saves more. The macro part of every
saving rests on the Liberty's energy for each clock edge, which is a model
of the macro and not a measurement.

The plan
~~~~~~~~


Macro clock gates (L1). Each macro wrapper gets one ``zfp_clock_gate`` (the
kit's ICG, opened by ``test_mode``):

- Each register file (``u_residual`` and ``u_channel`` in every lane): one
  gate clocks both ``rclk`` and ``wclk``, enabled by the OR of the ``ren`` and
  ``wen`` flops. The model's check that both clocks rise together stays.
- Each output RAM (``u_output_buffer.g_ram[0..1]`` in the coordinator): one
  gate on ``clk``, enabled by the ``ce`` flop.
- The scan hold at the macro pins (``ren``, ``wen``, ``ce`` and ``we`` held
  off while ``scan_en`` is high) stays as it is.
- An assertion at each macro (``access_meets_edge``) fails if a read or a
  write reaches the pins in a cycle in which the gate is closed.
- Expected saving: the macros' clock-pin power less the edges that the
  accesses need, about 9 mW a lane and 5.1 mW in the coordinator on the
  workload, by the Liberty's model of the clock pins.

Register clock gates (L2, L3). Each gate's enable is the bank's whole
next-state condition (load, synchronous reset, sticky set), and comes from
a flop or an OR of flops. An assertion beside each gate whose enable is
predicted or has an added term checks it against the bank's own load
condition.

- Lane ``u_inner.u_h_gate``: the h registers (192 flops), enable
  ``h_gate_enable``, a flop that takes the k0 pipeline's taps one stage
  early; open in 2.7% of cycles.
- Lane ``u_gain.u_gain_gate``: gains and the reciprocal-norm operand
  ``m_q``, ``kg``, ``half`` (324 flops), enable ``gain_gate_enable``, the same
  kind of flop; open in 6.0%.
- Lane ``u_rnorm.u_entry_gate``: the reciprocal-norm table (336 flops),
  enable ``rnorm_valid``; open in 0.2%.
- Lane ``u_norm.u_sum_gate``: the partial-norm sums (432 flops), enable
  ``power_valid``; open in 0.9%.
- Lane ``u_readback.u_copy_gate``: the read-back copy (64 flops), enable
  ``fetch_capture``.
- Lane ``u_readback.u_position_gate``: ``READBACK_POSITION`` (16 flops),
  enable ``rst || command_valid``, so a main reset still clears it.
- Coordinator ``u_recip.u_datapath_gate``: the reciprocal unit's datapath
  (168 flops), enable ``start || busy`` (state flops, ``IDLE`` encoded 0).
- Coordinator ``u_output_buffer.u_write_data_gate``: ``ram_wdata`` (64
  flops), enable ``ob_valid_q``.
- Coordinator ``u_output_buffer.u_queue_gate``: the output queue (260
  flops), enable ``read_in_macro``.
- The h and gain gates take the lane's existing ``u_step_gate`` clock, so
  two gates are in series there.
- Expected saving from the flops' release 1.2 power: about 1.5 mW a lane and
  0.5 mW in the coordinator, before the clock buffers that stop below the
  gates.

Banks left ungated:

- The loop crossings' input registers (the lane's ``error_re``,
  ``error_im``, ``rnorm_data``, ``rnorm_valid``, the coordinator's
  ``u_reduce.ps_q``), because a gate's clock pin sits ahead of its bank and
  would take setup from paths that have little (L3).
- The ring station in each partition, which the top's register block also
  instantiates; gating it would change the top's RTL and its layout.
- The coordinator's register block and the lane's register block and
  read-back address: their ring writes come from the station's request one
  cycle after its synchronizer, which no flop gives one cycle early without
  changing the station. About 0.09 mW.
- The residual delay line (448 flops, 0.51 mW a lane). It loads with the
  residual reads, in 22% of the workload's cycles and in half of them while
  RBs stream back to back, and its enable would have to be predicted from
  the step pipeline. A gate would save about 0.4 mW a lane on the workload,
  which the budgets do not need, so it is left for a later release.
- The lane's gather registers and the coordinator's ``od_data``, under
  0.1 mW each.
- Registers that load every cycle (port registers, pipelines).

Trees (L4). Each partition's tree aims at the hand-off level's mean flop
arrival, because the top's trunk taps were balanced to it:

- Before routing, the flops' mean arrival at SS and at FF stays within 5 ps
  of the frozen partition's tree at the same stage (lane 288.3 ps at SS and
  157.0 ps at FF, coordinator 283.0 and 148.7 ps), with at most 35 ps of
  skew inside. ``make lp-cts-<level>`` fails otherwise, and routing does
  not start.
- After routing, the same check holds the flops' mean to the hand-off
  level's routed tree (``zfp_lane_eco`` 291.5 and 158.4 ps,
  ``zfp_coord_meco`` 284.4 and 149.2 ps), before the top takes the
  partition. After sign-off, ``make lp-checks`` holds the port registers'
  mean arrival to the hand-off level's within 5 ps at SS and FF (design
  review L5).
- The lane's gated branches moved its tree's insertion, so its root takes
  two x6 delay buffers, the second trimmed among faster ones, and the
  coordinator's root aims at 277 ps (``flow/lp.mk``).
- Each macro's gate is placed at the macro's clock pins and fed from the
  tree as the macro buffers were: from the net above the nearest leaf, and
  from higher nets while the gated pins arrive more than 15 ps after the
  flops' mean at SS. The gated pins stay inside the partition's skew window,
  and the macros' read and write edges stay in the same cycles (the
  residual loop's table is unchanged).
- After routing, the project's clock figures across both levels hold
  insertion within 590 ps and skew within 100 ps, and flat timing across
  both levels holds setup at SS and hold at SS, TT and FF in both modes.
- The top keeps ``zfp_top_eco``'s layout and trunk. If a partition missed its
  mean, the trunk would be tapped again and the top laid out and signed off
  again.

Gating checks. The ICG's enable setup and hold are ordinary setup and hold
checks of its Liberty cell, so they are part of every slack figure: the
partitions' sign-off, the flow's reports and flat timing across both levels.

After the change
~~~~~~~~~~~~~~~~

The clean ``make signoff`` of release 1.3 (run R25) gave these figures, by
the same script:

.. list-table:: Power by class in mW (R25)
   :header-rows: 1

   * - Level
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - ``zfp_lane_lp``
     - 13.23
     - 5.19
     - 1.75
     - 0.28
     - 1.44
     - 2.78
     - 1.36
     - 7.65
   * - ``zfp_coord_lp``
     - 10.12
     - 1.48
     - 0.38
     - 0.26
     - 0.53
     - 1.06
     - 0.09
     - 8.45
   * - ``zfp_top_lp``
     - 66.76
     - 2.80
     - 0.92
     - 0.01
     - 1.26
     - 2.21
     - 0.26
     - 63.03

.. list-table:: Macro clock pins and accesses (R25)
   :header-rows: 1

   * - Level
     - Macro
     - Cycles with an edge
     - Reads
     - Writes
     - Clock pins (mW)
     - Internal (mW)
   * - ``zfp_lane_lp``
     - ``u_channel.u_macro``
     - 3.5%
     - 2.7%
     - 0.9%
     - 0.18
     - 0.18
   * - ``zfp_lane_lp``
     - ``u_residual.u_macro``
     - 22.3%
     - 22.3%
     - 21.4%
     - 1.18
     - 1.19
   * - ``zfp_coord_lp``
     - ``u_output_buffer.g_ram[0].u_ram.u_macro``
     - 3.6%
     - 1.8%
     - 1.8%
     - 0.09
     - 0.09
   * - ``zfp_coord_lp``
     - ``u_output_buffer.g_ram[1].u_ram.u_macro``
     - 3.6%
     - 1.8%
     - 1.8%
     - 0.09
     - 0.09


The lane falls from 24.45 to 13.23 mW and the coordinator from 15.96 to
10.12 mW, and the assembly from 117.50 to 66.76 mW. The macro gates give
9.2 mW of a lane's 11.2 mW and 5.1 mW of the coordinator's 5.8 mW, as
expected from the access shares. The register gates give the rest: the
flops' power falls from 4.26 to 2.78 mW in a lane and from 1.59 to 1.06 mW
in the coordinator, and the clock tree's from 1.97 to 1.44 mW and from 0.74
to 0.53 mW, since the leaf buffers below a gate stop with it. This is
about 2.0 mW a lane and 0.7 mW in the coordinator, more than the 1.5 and
0.5 mW estimated from the flops alone. Leakage is unchanged (0.28 and 0.26
mW, about 2% of the total), so no stage swaps or downsizes cells for it.
The static IR sum falls with the power to 1.992% on VDD and 1.410% on VSS.

Every gate's enable meets its setup by more than 500 ps at SS and its hold
by more than 70 ps at FF (``reports/6_gating_SS.rpt`` and ``_FF.rpt`` of
each partition). Flat across both levels, setup is +13.4 ps at SS and hold
+12.2, +13.7 and +11.0 ps at SS, TT and FF in both modes, gating checks
included. The partitions' flop means after routing are 3.5 ps (lane) and
3.8 ps (coordinator) earlier than the hand-off levels' at SS, and the port
registers' means 4.2 ps earlier in both, within the 5 ps that the top's
kept trunk allows.

Compact top
-----------

Release 1.4's top, ``zfp_top_compact``, assembles release 1.3's low-power
lane and coordinator unchanged in a smaller outline: 362.016 x 116.640 um
(42,226 um2) instead of 380.592 x 133.920 um (50,969 um2). The
specification's section "Floorplan" derives it. The function, ports,
registers, ring map, bench and timing targets are release 1.3's, and
sign-off's ``frozen`` check holds the ports to ``zfp_top_lp``'s final
netlist. For the chip the top is a new macro: its outline, pin places,
supply bumps and constraints file change.

.. list-table:: Outline and pins of the compact top
   :header-rows: 1

   * - Item
     - Release 1.3 (``zfp_top_lp``)
     - Release 1.4 (``zfp_top_compact``)
   * - Die
     - 380.592 x 133.920 um
     - 362.016 x 116.640 um
   * - Partitions' south edge
     - y = 37.80 um
     - y = 20.52 um
   * - Stream ports and ``clk``
     - south edge, M5 and M7, within 12 um of the coordinator
     - south edge, M5 and M7, x = 135.744 to 226.272 um
   * - Ring, scan, reset and test ports
     - west edge, M4 and M6, over the spine
     - west edge, M4 and M6, y = 3.08 to 17.44 um
   * - Bumps (50 um pitch, 16 um pads)
     - 24 VDD, 14 VSS
     - 14 VDD, 14 VSS

The layout follows the frozen top's flow with four changes, each found on
the trial layouts of run R28:

- A soft placement blockage keeps global placement out of the 2.16 um of
  rows under the partitions' pin edge, where every crossing wire turns
  down. Without it the placer crowded the repeaters there and their wires
  ran in M2 and M3.
- On the global route, every repeater of the loop crossings (``ps_``,
  ``er_``, ``stp_``) and of the lanes' gather bus (``gt_``) that is smaller
  than ``BUFx4f`` becomes one, and hold is repaired again (946 of 1,067
  repeaters in R28).
- The chains stitch the top's flops in three bands of 6.48 um, an odd
  count, so that they end at the east side and the partitions' segments
  take the chain back west to the scan outputs. With the frozen top's
  5.4 um bands the chain crossed the die twice and ``scan_out[0]`` missed
  setup at the top.
- ``constraints/zfp_top_compact.sdc`` takes the top's constraints and gives
  the stream outputs hold leads of 191, 136 and 105 ps at SS, TT and FF, in
  place of 196, 145 and 120 ps. The neighbours clock their interface flops
  590 ps after the edge at the clk pin at SS and at the same fraction of a
  tree's latency at the faster corners, and this top's flops have a mean
  arrival of 409, 286 and 216 ps. The hand-off SDC of release 1.4 comes from
  this file.

The top's tree is built again on the new outline. The tree builder takes
each partition's inner latency from its views, so the trunk taps stay
balanced to release 1.3's mean arrivals. The top carries 23 spare groups
(230 spares and their ties), 2.23% of its 10,308 placed cells, with every
placed cell within 13.5 um of a group. Its chain 0 holds 1,862 own flops and
the partitions' segments, 16,745 flops in all, and chain 1 holds 1,026,
with a lockup latch ahead of each partition's segment.

Partition budgets at the compact top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' port budgets stay release 1.3's committed files, since every
older level reads them. The compact top can only change the part of a
crossing path outside a partition, so ``make compact-checks`` runs the flat
timing with ``--hold-committed``: at the worst of the four lane positions,
the part outside the partition must keep at least a quarter of the path's
slack under the committed budget, and the partition's own part must still
meet it. Both parts are printed for each budget. All 25 lane budgets and 29
coordinator budgets hold (R28, R29). The tightest outside parts are the lane's
``gt_valid`` output (45 ps of the path's 151 ps, 30%), its ``scan_out[0]``
(51 of 149 ps, 34%) and its ``ps_valid`` output (84 of 209 ps, 40%). The
partition's own part is below a quarter of the slack for the lane's
``er_kind`` input (44 of 249 ps) and a few other broadcast inputs. That part
is fixed by the partition's layout, and the stronger repeaters at this top
made the paths' slack larger. The lines of every budget follow (R29, the same as R28's last layout).

.. code-block:: text

   hold zfp_lane input chw_addr[*] budget 0.54: outside keeps 303.5 ps (53%), the partition 268.1 ps of 571.6 ps (worst u_lane0 chw_addr[4]) PASS
   hold zfp_lane input chw_data[*] budget 0.55: outside keeps 304.2 ps (54%), the partition 254.0 ps of 558.1 ps (worst u_lane3 chw_data[16]) PASS
   hold zfp_lane input chw_valid budget 0.54: outside keeps 270.4 ps (52%), the partition 245.2 ps of 515.6 ps (worst u_lane3 chw_valid) PASS
   hold zfp_lane input er_data[*] budget 0.68: outside keeps 146.7 ps (55%), the partition 120.7 ps of 267.4 ps (worst u_lane3 er_data[23]) PASS
   hold zfp_lane input er_kind budget 0.63: outside keeps 205.0 ps (82%), the partition 44.3 ps of 249.3 ps (worst u_lane3 er_kind) PASS
   hold zfp_lane input er_valid budget 0.61: outside keeps 115.3 ps (61%), the partition 73.3 ps of 188.6 ps (worst u_lane3 er_valid) PASS
   hold zfp_lane input ring_en budget 0.76: outside keeps 1975.0 ps (53%), the partition 1749.6 ps of 3724.6 ps (worst u_lane3 ring_en) PASS
   hold zfp_lane input ring_si budget 0.52: outside keeps 4834.5 ps (51%), the partition 4604.4 ps of 9438.8 ps (worst u_lane3 ring_si) PASS
   hold zfp_lane input ring_upd budget 0.76: outside keeps 2009.1 ps (52%), the partition 1835.5 ps of 3844.6 ps (worst u_lane3 ring_upd) PASS
   hold zfp_lane input scan_in[0] budget 0.73: outside keeps 79.7 ps (67%), the partition 39.3 ps of 119.0 ps (worst u_lane0 scan_in[0]) PASS
   hold zfp_lane input scan_in[1] budget 0.76: outside keeps 2178.3 ps (50%), the partition 2213.4 ps of 4391.7 ps (worst u_lane3 scan_in[1]) PASS
   hold zfp_lane input stp_bank budget 0.65: outside keeps 215.7 ps (70%), the partition 92.3 ps of 308.0 ps (worst u_lane0 stp_bank) PASS
   hold zfp_lane input stp_col[*] budget 0.64: outside keeps 176.8 ps (62%), the partition 109.0 ps of 285.9 ps (worst u_lane3 stp_col[0]) PASS
   hold zfp_lane input stp_halted budget 0.67: outside keeps 186.0 ps (62%), the partition 115.6 ps of 301.6 ps (worst u_lane3 stp_halted) PASS
   hold zfp_lane input stp_layer[*] budget 0.68: outside keeps 217.5 ps (66%), the partition 110.4 ps of 327.9 ps (worst u_lane0 stp_layer[0]) PASS
   hold zfp_lane input stp_op[*] budget 0.62: outside keeps 149.2 ps (72%), the partition 58.5 ps of 207.7 ps (worst u_lane3 stp_op[1]) PASS
   hold zfp_lane input stp_valid budget 0.63: outside keeps 159.1 ps (74%), the partition 56.2 ps of 215.3 ps (worst u_lane3 stp_valid) PASS
   hold zfp_lane input stp_zero budget 0.64: outside keeps 210.3 ps (56%), the partition 162.1 ps of 372.4 ps (worst u_lane3 stp_zero) PASS
   hold zfp_lane output gt_data[*] budget 0.57: outside keeps 278.8 ps (59%), the partition 194.5 ps of 473.3 ps (worst u_lane3 gt_data[15]) PASS
   hold zfp_lane output gt_valid budget 0.68: outside keeps 45.0 ps (30%), the partition 105.7 ps of 150.7 ps (worst u_lane0 gt_valid) PASS
   hold zfp_lane output ps_data[*] budget 0.64: outside keeps 149.9 ps (61%), the partition 94.3 ps of 244.2 ps (worst u_lane3 ps_data[4]) PASS
   hold zfp_lane output ps_valid budget 0.64: outside keeps 84.2 ps (40%), the partition 125.2 ps of 209.4 ps (worst u_lane3 ps_valid) PASS
   hold zfp_lane output ring_so budget 0.77: outside keeps 2173.6 ps (52%), the partition 2028.5 ps of 4202.1 ps (worst u_lane3 ring_so) PASS
   hold zfp_lane output scan_out[0] budget 0.67: outside keeps 51.4 ps (34%), the partition 97.9 ps of 149.3 ps (worst u_lane0 scan_out[0]) PASS
   hold zfp_lane output scan_out[1] budget 0.74: outside keeps 2278.2 ps (50%), the partition 2318.5 ps of 4596.7 ps (worst u_lane0 scan_out[1]) PASS
   hold zfp_coord input cb_layers[*] budget 0.49: outside keeps 326.1 ps (53%), the partition 289.5 ps of 615.6 ps (worst u_coord cb_layers[3]) PASS
   hold zfp_coord input ob_addr[*] budget 0.50: outside keeps 319.6 ps (54%), the partition 275.8 ps of 595.4 ps (worst u_coord ob_addr[6]) PASS
   hold zfp_coord input ob_data[*] budget 0.53: outside keeps 334.8 ps (53%), the partition 296.6 ps of 631.4 ps (worst u_coord ob_data[28]) PASS
   hold zfp_coord input ob_valid budget 0.50: outside keeps 330.3 ps (54%), the partition 276.9 ps of 607.2 ps (worst u_coord ob_valid) PASS
   hold zfp_coord input od_ready budget 0.48: outside keeps 253.1 ps (47%), the partition 288.9 ps of 542.0 ps (worst u_coord od_ready) PASS
   hold zfp_coord input ps_data[*] budget 0.67: outside keeps 148.4 ps (61%), the partition 95.9 ps of 244.2 ps (worst u_coord ps_data[148]) PASS
   hold zfp_coord input ps_valid[*] budget 0.56: outside keeps 130.8 ps (62%), the partition 78.7 ps of 209.4 ps (worst u_coord ps_valid[3]) PASS
   hold zfp_coord input ring_en budget 0.74: outside keeps 2026.9 ps (52%), the partition 1858.6 ps of 3885.4 ps (worst u_coord ring_en) PASS
   hold zfp_coord input ring_si budget 0.51: outside keeps 4701.6 ps (50%), the partition 4700.5 ps of 9402.1 ps (worst u_coord ring_si) PASS
   hold zfp_coord input ring_upd budget 0.74: outside keeps 2020.0 ps (49%), the partition 2085.7 ps of 4105.7 ps (worst u_coord ring_upd) PASS
   hold zfp_coord input scan_in[0] budget 0.74: outside keeps 55.0 ps (44%), the partition 69.0 ps of 124.0 ps (worst u_coord scan_in[0]) PASS
   hold zfp_coord input scan_in[1] budget 0.75: outside keeps 2297.7 ps (50%), the partition 2289.4 ps of 4587.1 ps (worst u_coord scan_in[1]) PASS
   hold zfp_coord output cb_release[*] budget 0.44: outside keeps 350.6 ps (53%), the partition 312.8 ps of 663.5 ps (worst u_coord cb_release[0]) PASS
   hold zfp_coord output er_data[*] budget 0.65: outside keeps 189.8 ps (60%), the partition 126.4 ps of 316.1 ps (worst u_coord er_data[30]) PASS
   hold zfp_coord output er_kind budget 0.62: outside keeps 148.7 ps (60%), the partition 100.5 ps of 249.3 ps (worst u_coord er_kind) PASS
   hold zfp_coord output er_valid budget 0.63: outside keeps 124.4 ps (66%), the partition 64.2 ps of 188.6 ps (worst u_coord er_valid) PASS
   hold zfp_coord output od_data[*] budget 0.51: outside keeps 321.4 ps (52%), the partition 291.1 ps of 612.5 ps (worst u_coord od_data[9]) PASS
   hold zfp_coord output od_last budget 0.44: outside keeps 348.4 ps (53%), the partition 307.6 ps of 656.1 ps (worst u_coord od_last) PASS
   hold zfp_coord output od_valid budget 0.66: outside keeps 92.6 ps (56%), the partition 71.6 ps of 164.1 ps (worst u_coord od_valid) PASS
   hold zfp_coord output ring_so budget 0.51: outside keeps 4869.0 ps (51%), the partition 4645.4 ps of 9514.3 ps (worst u_coord ring_so) PASS
   hold zfp_coord output scan_out[0] budget 0.66: outside keeps 90.7 ps (56%), the partition 70.3 ps of 161.0 ps (worst u_coord scan_out[0]) PASS
   hold zfp_coord output scan_out[1] budget 0.74: outside keeps 2375.7 ps (50%), the partition 2350.7 ps of 4726.4 ps (worst u_coord scan_out[1]) PASS
   hold zfp_coord output stp_bank budget 0.62: outside keeps 182.7 ps (59%), the partition 125.3 ps of 308.0 ps (worst u_coord stp_bank) PASS
   hold zfp_coord output stp_col[*] budget 0.66: outside keeps 213.7 ps (73%), the partition 79.3 ps of 293.0 ps (worst u_coord stp_col[1]) PASS
   hold zfp_coord output stp_halted budget 0.60: outside keeps 182.9 ps (61%), the partition 118.8 ps of 301.6 ps (worst u_coord stp_halted) PASS
   hold zfp_coord output stp_layer[*] budget 0.67: outside keeps 223.9 ps (74%), the partition 80.7 ps of 304.6 ps (worst u_coord stp_layer[1]) PASS
   hold zfp_coord output stp_op[*] budget 0.64: outside keeps 108.3 ps (52%), the partition 99.4 ps of 207.7 ps (worst u_coord stp_op[1]) PASS
   hold zfp_coord output stp_valid budget 0.63: outside keeps 130.6 ps (61%), the partition 84.7 ps of 215.3 ps (worst u_coord stp_valid) PASS
   hold zfp_coord output stp_zero budget 0.60: outside keeps 206.0 ps (55%), the partition 166.4 ps of 372.4 ps (worst u_coord stp_zero) PASS

Speed grade
-----------

Release 1.5 runs release 1.4's hand-off set at 1,105.92 MHz (904.22 ps):
``zfp_lane_fast``, ``zfp_coord_fast`` and ``zfp_top_fast``. For the chip it
is a drop-in replacement of release 1.4's top: the outline, the pins and
their order, the partitions' places and the supply bumps are release 1.4's,
and sign-off's ``frozen`` check holds each level's pins and outline to the
release 1.4 level that it replaces. What changes for the integrator:

- The ``clk`` period is 904.22 ps in every constraints file of the set
  (``constraints/fast/``), and the stream ports keep their 460 ps and 410 ps
  outside, which the neighbours' logic and wires set.
- The top's own flops arrive at about 505 ps at SS after the ``clk`` pin
  (R32), set by delay cells at the root of its tree for a planned 500 ps,
  and the partitions' flops within a few tens of ps of them. The latest
  arrival across both levels is 536.7 ps at SS, under the 590 ps that the
  neighbours' edge assumes. The stream ports' leads over that
  arrival are generated from the assembly's own flat clock figures
  (``constraints/fast/zfp_top_leads.sdc``), and the hand-off SDC carries
  them.
- The partitions have their own port budgets for the new period, in
  ``constraints/fast/`` and ``signoff/fast/``.
- Power rises with the clock (section "Power" of the specification's speed
  grade).

Partition budgets of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets were first derived from release 1.4's flat timing (R29), each
path keeping its delays at the new period and losing 113.03 ps of slack
(``scripts/flat_timing.py --period clk=904.22``, ``make fast-budgets-1.4``),
and then from the speed grade's own flat timing (``make fast-budgets``),
each side of a path taking half of its slack. A committed budget is kept
while the part outside the partition keeps a quarter of the path's slack and
the partition meets its part, which ``make fast-checks`` judges on the
assembly. The table gives each clk budget's two parts at the worst lane
position (``scripts/budget_parts.py``): the delay outside the partition in
ps from release 1.4's timing and from the speed grade's, and the slack that
the committed budget leaves each side.

.. list-table:: Budgets of the speed grade (R32)
   :header-rows: 1

   * - Partition
     - Port
     - Bus
     - First budget
     - Outside, first (ps)
     - Budget
     - Outside (ps)
     - Slack left outside (ps)
     - Slack left inside (ps)
   * - zfp_lane
     - input
     - chw_addr[*]
     - 53%
     - 246
     - 50%
     - 274
     - 177.8
     - 237.0
   * - zfp_lane
     - input
     - chw_data[*]
     - 53%
     - 255
     - 49%
     - 245
     - 198.3
     - 261.0
   * - zfp_lane
     - input
     - chw_valid
     - 53%
     - 279
     - 50%
     - 334
     - 118.5
     - 232.3
   * - zfp_lane
     - input
     - er_data[*]
     - 69%
     - 545
     - 67%
     - 518
     - 87.9
     - 98.0
   * - zfp_lane
     - input
     - er_kind
     - 56%
     - 436
     - 63%
     - 467
     - 102.3
     - 51.1
   * - zfp_lane
     - input
     - er_valid
     - 60%
     - 505
     - 63%
     - 499
     - 70.4
     - 65.1
   * - zfp_lane
     - input
     - scan_in[0]
     - 74%
     - 663
     - 74%
     - 609
     - 59.8
     - 34.8
   * - zfp_lane
     - input
     - stp_bank
     - 60%
     - 445
     - 62%
     - 491
     - 69.9
     - 87.3
   * - zfp_lane
     - input
     - stp_col[*]
     - 62%
     - 474
     - 63%
     - 537
     - 33.0
     - 85.3
   * - zfp_lane
     - input
     - stp_halted
     - 65%
     - 496
     - 65%
     - 552
     - 35.5
     - 71.6
   * - zfp_lane
     - input
     - stp_layer[*]
     - 64%
     - 474
     - 63%
     - 519
     - 50.9
     - 90.3
   * - zfp_lane
     - input
     - stp_op[*]
     - 58%
     - 482
     - 59%
     - 476
     - 57.1
     - 57.4
   * - zfp_lane
     - input
     - stp_valid
     - 59%
     - 482
     - 59%
     - 479
     - 55.0
     - 54.2
   * - zfp_lane
     - input
     - stp_zero
     - 63%
     - 441
     - 66%
     - 526
     - 70.8
     - 72.3
   * - zfp_lane
     - output
     - gt_data[*]
     - 53%
     - 301
     - 55%
     - 326
     - 171.6
     - 170.2
   * - zfp_lane
     - output
     - gt_valid
     - 74%
     - 647
     - 77%
     - 605
     - 91.1
     - 15.5
   * - zfp_lane
     - output
     - ps_data[*]
     - 63%
     - 501
     - 64%
     - 449
     - 129.9
     - 89.6
   * - zfp_lane
     - output
     - ps_valid
     - 68%
     - 567
     - 69%
     - 557
     - 66.8
     - 87.0
   * - zfp_lane
     - output
     - scan_out[0]
     - 72%
     - 630
     - 68%
     - 566
     - 49.1
     - 29.7
   * - zfp_coord
     - input
     - cb_layers[*]
     - 47%
     - 172
     - 44%
     - 161
     - 237.1
     - 268.7
   * - zfp_coord
     - input
     - ob_addr[*]
     - 48%
     - 189
     - 45%
     - 175
     - 232.4
     - 267.7
   * - zfp_coord
     - input
     - ob_data[*]
     - 51%
     - 204
     - 48%
     - 186
     - 247.9
     - 286.5
   * - zfp_coord
     - input
     - ob_valid
     - 47%
     - 178
     - 45%
     - 161
     - 246.0
     - 262.3
   * - zfp_coord
     - input
     - od_ready
     - 50%
     - 235
     - 45%
     - 232
     - 174.5
     - 261.6
   * - zfp_coord
     - input
     - ps_data[*]
     - 66%
     - 533
     - 65%
     - 493
     - 94.3
     - 113.7
   * - zfp_coord
     - input
     - ps_valid[*]
     - 54%
     - 439
     - 52%
     - 397
     - 72.9
     - 77.3
   * - zfp_coord
     - input
     - scan_in[0]
     - 78%
     - 698
     - 74%
     - 647
     - 21.9
     - 46.1
   * - zfp_coord
     - output
     - cb_release[*]
     - 41%
     - 97
     - 42%
     - 91
     - 288.4
     - 220.6
   * - zfp_coord
     - output
     - er_data[*]
     - 63%
     - 471
     - 68%
     - 467
     - 147.9
     - 58.1
   * - zfp_coord
     - output
     - er_kind
     - 61%
     - 482
     - 66%
     - 463
     - 133.5
     - 20.0
   * - zfp_coord
     - output
     - er_valid
     - 61%
     - 516
     - 67%
     - 471
     - 135.0
     - 0.1
   * - zfp_coord
     - output
     - od_data[*]
     - 49%
     - 197
     - 51%
     - 223
     - 238.3
     - 193.6
   * - zfp_coord
     - output
     - od_last
     - 41%
     - 99
     - 44%
     - 167
     - 231.1
     - 210.9
   * - zfp_coord
     - output
     - od_valid
     - 67%
     - 579
     - 66%
     - 533
     - 63.7
     - 36.3
   * - zfp_coord
     - output
     - scan_out[0]
     - 67%
     - 581
     - 69%
     - 532
     - 92.4
     - 5.5
   * - zfp_coord
     - output
     - stp_bank
     - 60%
     - 448
     - 61%
     - 463
     - 89.0
     - 68.2
   * - zfp_coord
     - output
     - stp_col[*]
     - 61%
     - 458
     - 62%
     - 492
     - 68.7
     - 73.4
   * - zfp_coord
     - output
     - stp_halted
     - 58%
     - 427
     - 59%
     - 465
     - 68.4
     - 38.7
   * - zfp_coord
     - output
     - stp_layer[*]
     - 61%
     - 458
     - 62%
     - 471
     - 89.3
     - 51.9
   * - zfp_coord
     - output
     - stp_op[*]
     - 65%
     - 543
     - 67%
     - 506
     - 99.4
     - 33.6
   * - zfp_coord
     - output
     - stp_valid
     - 62%
     - 510
     - 65%
     - 512
     - 75.4
     - 33.8
   * - zfp_coord
     - output
     - stp_zero
     - 59%
     - 404
     - 62%
     - 461
     - 99.6
     - 43.5

Scan
----

In scan shift ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. Each level has one chain for each clock domain, stitched by
location. The top joins them into two chains, with a lockup latch
(``DLLx1_ASAP7_75t_R``, open while its clock is low) ahead of each
partition's segment, so that skew between the levels cannot break hold
while shifting. Only the four reset-synchronizer flops of each level stay
out of the chains.

.. list-table:: Chains of the top (run R07)
   :header-rows: 1

   * - Segment, in order from ``scan_in``
     - Chain 0, ``clk``
     - Chain 1, ``ring_clk``
   * - Top's own flops
     - 1,862
     - 171
   * - ``u_lane3``
     - 3,294
     - 171
   * - ``u_lane2``
     - 3,294
     - 171
   * - ``u_coord``
     - 1,337
     - 171
   * - ``u_lane1``
     - 3,294
     - 171
   * - ``u_lane0``
     - 3,294
     - 171
   * - Total
     - 16,375
     - 1,026

Every flop on a chain inverts, and so do some repeaters. In run R07 the
pattern at ``scan_out[0]`` is the inverse of the one shifted in, and at
``scan_out[1]`` it is true, as ``make scan-shift`` reports. The order of
every chain is in the top's folder (``build/zfp_top_eco/scan_chains.txt``),
which is not part of the hand-off set.

From release 1.1 the read-back change's 90 flops in each lane are on chain
0 of the lane. They were left out in release 1.0.1. The spare stage of the
changed lane (section "Spare cells") puts them on the chain:

- Each of the 90 flops is clocked by ``clk`` and is a ``DFFHQNx1`` or
  ``DFFHQNx2``. It is replaced by its scan twin (``SDFHx1`` or ``SDFHx2``)
  under the same name, with the same ``D``, ``CLK`` and ``QN`` nets. The
  twin's multiplexer costs about 20 ps of setup, so the stage then repairs
  the flops' data paths, and repair may size a twin up (``SDFHx3``).
- The 90 flops are ordered by location, in bands as the frozen chains are,
  and spliced into chain 0 as one segment. The segment goes between the two
  neighbouring chain flops whose link it lengthens least.
- Each new flop takes ``SE`` from the net that drives ``SE`` of its nearest
  chain flop, and no such net takes more than eight of the new loads.
- The lane's chains each hold the flops of one clock, and the segment is on
  ``clk`` like the rest of chain 0. No chain passes from one clock's flops to
  another's inside a partition, so the lane needs no lockup latch. Where the
  top's chains pass from its own flops into a partition's segment, the
  lockup latches described above stay as they are.
- No pin is added. The lane's ``scan_in[0]`` and ``scan_out[0]`` are
  unchanged, so the top's wiring between the segments is unchanged too.
- The new links are repaired for hold, and the swapped flops' data paths
  for setup, in the spare stage with ``scan_en`` free. The repair may
  resize, move or buffer the cells that the read-back ECO added, never a
  cell of the frozen lane. The links' hold at FF in shift mode is then
  judged by flat timing across both levels (``make own-checks``).

Every flop of the ECO has a scan twin in the kit. The kit has no scan flop
with an asynchronous set or reset, so the four flops of the two reset
synchronizers (``DFFASRHQNx1``) in each level stay off the chains, as in
release 1.0.1. They are the only listed exceptions, and ``make scan-shift``
counts the changed lane's flops on no chain against them. Spare flops
(section "Spare cells") are not functional flops and are on no chain.

.. list-table:: Chain lengths that the top's scan checks count
   :header-rows: 1

   * - Chain
     - Lane, 1.0.1
     - Lane, 1.1
     - Top, 1.0.1
     - Top, 1.1
   * - 0, ``clk``
     - 3,294
     - 3,384
     - 16,375
     - 16,735
   * - 1, ``ring_clk``
     - 171
     - 171
     - 1,026
     - 1,026

The coordinator's chains (1,337 and 171) and the top's own flops (1,862
and 171) are unchanged. ``build/zfp_lane_eco/scan_chains.txt`` and
``build/zfp_top_eco/scan_chains.txt`` give the chains of the changed lane
and of the top that assembles it.

Every SRAM wrapper holds its macro's read and write enables off while
``scan_en`` is high (design review case F1), so a shift leaves the stores
as they are. In run R07 a shift through both chains changed none of the
top's 768 macro words. The lanes with the read-back change also hold the
enables off in test mode while ``rst_n`` is low. A scan dump must end in
this order, so that the first functional edges act on neither the shifted
enable registers nor a shifted ring request:

#. ``rst_n`` is driven low while ``scan_en`` is still high.
#. ``scan_en`` falls.
#. ``rst_n`` stays low for at least two ``clk`` edges with ``scan_en`` low.
#. ``ring_rst_n`` is driven low with ``rst_n`` and stays low for at least two
   ``ring_clk`` edges with ``scan_en`` low, before the first ring update.
#. ``rst_n`` rises, and ``test_mode`` may fall.

This keeps the lanes' channel and residual stores, which can then be read
back after a new halt, as long as no input reaches the loader in between.
It does not protect the coordinator's output buffers, which keep only the
hold during shift. The exit may write them, but they are refilled by the
next gather and are not read back.

Register ring and read-back
---------------------------

The ring is a daisy chain of six 84-bit frames, in the order top,
``u_lane0``, ``u_lane1``, ``u_coord``, ``u_lane2`` and ``u_lane3`` from
``ring_si``. The host shifts 504 bits with ``ring_en`` high, raises
``ring_upd`` for one ``ring_clk`` edge with ``ring_en`` low, waits 16
cycles, and shifts again, which also brings out the answers. The frame, the
registers and the halt are given in the interface note (Hsinchu-ZFP
interfaces, sections "Register ring", "Ring frame", "Registers" and
"Halt").

Each lane returns any word of its channel store and its residual store
while the scheduler is halted. Every station takes its own access in each
update, so a debug host dumps the four lanes side by side:

#. Write ``CONTROL`` in the coordinator's frame with the halt mode (1 at the
   next step, 2 at the end of the current RB, 3 after ``HALT_COUNT`` RBs).
#. Read the coordinator's ``STATUS`` in each update until bit 0
   (``halted``) reads 1. In the same frames write ``READBACK_ADDR`` in every
   lane with the first index (0 for a whole dump), and read ``RB_IN`` and
   ``STATUS`` in the top's frame. A write of ``READBACK_ADDR`` is taken
   while the scheduler runs, so it can go in any of these updates.
#. From the next update on, read ``READBACK_DATA`` in all four lanes, 128
   times. Each read that returns a word steps ``READBACK_ADDR`` on by one,
   so the words come in the order channel bank 0, channel bank 1, residual
   bank 0, residual bank 1.
#. After a mode-1 halt, read ``READBACK_POSITION`` in each lane once to
   learn the last step taken.
#. Shift once more to bring out the last answers, then write ``CONTROL``
   with mode 0 to release the halt.

A whole dump takes at least 130 updates of about 520 ``ring_clk`` cycles
and a last shift of 504 bits, which is 68,104 cycles or about 0.68 ms at
100 MHz. A halt at the end of an RB or after a count adds the updates spent
polling ``STATUS``, and a mode-1 halt adds one update for
``READBACK_POSITION``.

The host checks ``done``, ``err`` and ``nak`` of every answer:

- A read of ``READBACK_DATA`` that finds the lane not halted, or the word
  not yet fetched, returns ``err`` with data 0 and leaves
  ``READBACK_ADDR`` as it was. A word from an earlier halt is never
  returned. The read in the update where ``STATUS`` first shows ``halted``,
  and the read in the releasing update, may return the word or ``err``.
  A refused read can simply be repeated, since the index has not moved.
- During a main reset every access returns ``nak``. Afterwards the halt
  control is back in mode 0 and ``READBACK_ADDR`` is 0, so the host halts
  again and rewrites the index. The stores keep their words, but both
  channel banks are free, so the dump is meaningful only while
  ``ch_valid`` stays low until it ends.
- After a ring reset a read may have advanced ``READBACK_ADDR`` without its
  word reaching the frame. The host reads ``READBACK_ADDR`` and writes the
  index of the next word it wants.

Every meeting of a read-back access with other activity is listed in the
interface note (section "Read-back requests", cases D1 to D17).

What the stores hold depends on the halt form. The table "Stores at a halt"
in the interface note (section "Read-back") gives each case. In short:

- After a halt at the end of RB ``n`` (mode 2, or mode 3 with RB ``n`` the
  last one counted), channel bank ``n mod 2`` holds the RB's channel and
  residual bank ``n mod 2`` its final weights.
- After a mode-1 halt inside an RB, each residual column holds its value
  after its last step so far, and ``READBACK_POSITION`` names that step.
- The other channel bank holds the next RB only as far as the loader has
  come. It is complete once the top's ``RB_IN`` reads ``n + 2`` or more.
- Before the first step after a main reset, the residual banks hold the
  words from before the reset.

Hand-off views
--------------

We hand off the lane, the coordinator and the top with ``make handoff``,
which collects the views of each level in ``build/handoff/<level>/``. The
target reads the routed layouts as they stand and rebuilds none of them.
The layouts must therefore be finished first (``make fast-assembly``
for release 1.5.1). The target hands off release 1.5.1: the lane from
``build/zfp_lane_fast``, the coordinator from ``build/zfp_coord_fast`` and
the top from ``build/zfp_top_fast``, with the constraints and budgets in
``constraints/fast/``. ``HANDOFF_RELEASE=1.4`` takes the lane from
``build/zfp_lane_lp``, the coordinator from ``build/zfp_coord_lp`` and the
compact top from ``build/zfp_top_compact``, whose constraints are
``constraints/zfp_top_compact.sdc``. ``HANDOFF_RELEASE=1.3`` takes the top
from ``build/zfp_top_lp``, ``HANDOFF_RELEASE=1.2`` the lane from
``build/zfp_lane_eco``, the coordinator from ``build/zfp_coord_meco`` and
the top from ``build/zfp_top_meco``, and ``HANDOFF_RELEASE=1.1`` takes
``build/zfp_coord_eco`` and ``build/zfp_top_eco`` instead. ``HANDOFF_LANE_DIR``,
``HANDOFF_COORD_DIR`` and ``HANDOFF_TOP_DIR`` name other folders. While a
folder holds no complete level the target stops with a message. ``make
handoff HANDOFF_RELEASE=1.1 HANDOFF_LANE_DIR=build/zfp_lane
HANDOFF_COORD_DIR=build/zfp_coord HANDOFF_TOP_DIR=build/zfp_top
HANDOFF_SPARES=`` hands off the frozen assembly, which has no spares. A file
is written again only when the content of its inputs changes.

Each level's spare list (``<level>_spares.txt``) gives every free spare and
tie cell with its cell, group, the group's target centre and its place, as
the spare stage wrote it. The spares that the metal-only change of release
1.2 wired in are left out of the coordinator's list, and its record of the
change (``zfp_coord/zfp_coord_metal_eco.rpt``) gives the spares used, the
pins moved, the nets changed and the layers routed. Both SDC files of each level end with
``set_dont_touch`` on the level's own spares (``spare_*``) and their tie
nets (``spare_*_low``), so that optimization at the chip level keeps them.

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
   * - ``zfp_lane_fast.odb`` (``zfp_lane_lp.odb``, ``zfp_lane_eco.odb``)
     - lane
     - Final database of the handed-off lane of release 1.5 (1.3 and 1.4,
       1.1 and 1.2), where the next ECO starts. It is read only by the
       place-and-route tool named in ``tools/``.
   * - ``<level>_spares.txt``
     - all
     - Spare and tie cells with their groups and places
   * - ``MANIFEST``
     - \-
     - Size and SHA-256 of each file, the commit (marked ``dirty`` when the
       checkout had changes) and the folder that each level was read from

The GDS of the top holds the partitions as they were when it was merged.
After a further ECO of the lane, the top must be merged again with the new
lane before it is handed off.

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
target into the ``views`` folder of the top's folder
(``build/zfp_top_eco/views/`` by default) from the final database of the
top, each corner in a separate session and from the constraints without
driving cells, as for the partitions. The partitions inside the top are
timed with their handed-off views. The sign-off command's ``corners`` item
judges the partitions' views at each top: it fails a view whose corners are
not what they claim, a fast view with the slow clock-to-output among them.
The project keeps no check of its own for this.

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
estimate (section "Estimates").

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

Estimates
---------

Some figures in these notes rest on models that are not sign-off views.

- SRAM timing. Every SS and FF figure on a path through an SRAM is an
  estimate, because the SRAM Liberty is one typical view read at every
  corner with twice the cells' derate. This covers the sign-off slack of
  every level, flat timing, and the Liberty views of the partitions and the
  top.
- SRAM power. Macro power rests on the typical Liberty and on the stated
  3 mW for each 1R1W macro and 4 mW for each 128x64 macro. Power and IR
  drop at every level are therefore estimates. In run R07 the macros
  account for 16.8 of the lane's 24.2 mW and 13.5 of the coordinator's
  16.0 mW (workload at TT).
- Partition abstracts. The top is placed, routed and signed off against the
  partitions' LEF and Liberty views. Its sign-off slack and its Liberty rest
  on those views, and its 116.7 mW counts each partition with the power of
  the partition's own run. Its IR drop covers the top's grid alone, and the
  partitions' drops are added to it. Flat timing and the clock figures
  (``make own-checks``) read both levels' netlists together and do not rest
  on the abstracts.
- The read-back change. The figures of run R07 are those of the frozen
  lane. The ECO's own sign-off gives the changed lane's timing, power and IR
  drop.
