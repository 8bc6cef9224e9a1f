Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second pass over the plan added cases
S1 to S3, and a reading of the first full pass added F1 to F4. The read-back
plan of the late change had the same review, which added E1 to E7, E8
records a read-back case that the bench had not reached, and E9 and E10
two faults of the read-back change that release 1.5.1 mends. The plan of
release 1.1 (spare cells at every level, and the read-back flops on the
chains) had one review pass, which added P1 to P6. The plan of release 1.2
(halt on error as a metal-only change of the coordinator) came with H1 to
H4, and its review pass added the rows that follow them. The plan of
release 1.3 (power recovery by clock gating) came with L1 to L4, and its
review pass added the rows that follow them. The plan of release 1.4 (a
compact top) came with C1 to C4, and one review of its floorplan derivation
against the requirements added C5 to C7. The plan of release 1.5 (a faster
speed grade) came with four cases, G1 to G4, and one review of its
measure-first table and fixes added the rows that follow them. Each row gives
the failing case, its severity, the fix taken into the specification, and
the bench run, assertion or layout run that covers it. The state of each
covering run is kept in the README's results table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With the next RB loaded early, its reciprocal norms arrive while the
       current RB still forms gains, so a single copy in each lane mixes the
       norms of two RBs. At carrier start the next RB's layer 0 restarts the
       norm sum before the current one is sent.
     - high
     - Lanes keep partial norms and reciprocal norms for each channel bank,
       and every norm transfer carries its bank.
     - bench ``workload`` (back-to-back RBs, next RB loaded early, layer
       powers 6 dB apart between RBs, bit-exact)
   * - R2
     - The slot leaves 430 cycles beyond 273 x 1,536 for fill and drain,
       and only the steady interval was measured.
     - high
     - An RB starts once layer 0's reciprocal norm is in, later layers are
       checked at their first step, and the gather starts column by column
       in the RB's last 64 cycles.
     - bench ``workload`` prints ``slot_cycles`` (goal 419,758); ``make
       slot`` runs a whole 273-RB slot on the RTL
   * - R3
     - A halt during RB n+1 finds the channel bank of RB n already
       refilled, so no halt point keeps a weight set with its channel.
     - high
     - Three halt forms. A channel bank is released only at the next RB's
       first step, so a halt keeps the last computed RB's bank and
       ``ch_ready`` falls once the other bank is full.
     - bench ``halt_rb``
   * - R4
     - A halt in mid-RB while the next bank loads gates the ``ps_`` and
       ``er_`` registers, so stale sums are taken as norms.
     - medium
     - While halted nothing is issued, norm transfers included.
       ``stp_halted`` gates only the step datapath.
     - bench ``halt_step``
   * - R5
     - An early ``ch_last`` followed by a good RB makes the next
       resynchronization drop a whole RB, and weight sets pair with the
       wrong RB from then on. A missing ``ch_last`` is not seen.
     - medium
     - One RB for each ``ch_last``. Early: the rest reads as zero. Late:
       beats are dropped up to ``ch_last``. Both set a sticky bit and count.
     - bench ``framing``
   * - R6
     - The host shifts from the first ``ring_clk`` edge after
       ``ring_rst_n`` rises, while a station still in reset drops bits, so
       frames land shifted and can decode a stray write.
     - medium
     - Frame registers have no reset. ``ring_upd`` is ignored at the first
       two edges after the reset and performed from the third.
     - bench ``reset_ring``
   * - R7
     - Partition trees of different latency tapped at equal trunk delay
       spread the flops' arrivals past the 100 ps skew limit.
     - medium
     - Partition trees built to a 265 to 295 ps window, the trunk taps each
       partition at its view's mean latency, skew checked at SS, TT and FF.
     - own clock script across both levels (built with the clock trees)
   * - R8
     - The coordinator's buffers draw about 1.4 W/mm2, so the top's share of
       the drop fails while the partitions leave theirs unused.
     - medium
     - 0.5% for each partition and 2.5% for the top, bumps modelled over
       their pads, M8 and M9 widened over the coordinator.
     - sign-off ``ir`` at each level and the own sum across levels
   * - R9
     - At ``LANES = 4`` a gather in one burst would lengthen the RB.
     - none
     - The gather at ``LANES = 4`` takes one read slot for each word. The
       RTL is built for ``LANES = 2``.
     - not applicable at ``LANES = 2``
   * - S1
     - No binary points were set. With layers of amplitude 1024 and 64 at
       correlation 0.5, an error clipped to two units leaves
       ``h_A^T v_B = 5.0`` where 0.5 is right, and a model written from the
       same plan clips too.
     - high
     - Formats fixed for ``H``, ``V``, ``PS``, ``E``, ``m``, ``p`` and
       ``G``. ``E`` has a range of 128 for ratios up to 64 between layers.
       The fixed-point model is checked against a floating-point one on
       unequal layers.
     - bench ``vectors`` (unequal-strength case), model accuracy run
   * - S2
     - Port timing counts from our own mean arrival, which has no floor,
       while the neighbours clock their interfaces at up to 590 ps. Data
       launched early can be taken a cycle early by the applier.
     - medium
     - The specification adds a check of setup and hold at the ``ch_`` and
       ``wt_`` ports against an outside clock at 590 ps (and its FF
       equivalent), with a floor on the port registers' arrival.
     - own check ``neighbor_ports``, which also times the stream inputs
       from the neighbours' edge: passes in run R06 (outputs' hold +176.2 ps
       at SS and +68.0 ps at FF with padded outputs; inputs' setup +101.1 ps
       at SS, after the constraints counted the inputs' 460 ps from the
       neighbours' edge and ``wt_ready``'s path fell from 390 to 188 ps). In
       run R05 it failed by 43.7 ps at SS and 34.0 ps at FF on the outputs'
       hold, and the input check, added in run R06, first failed by 114.7 ps
       on ``wt_ready``
   * - S3
     - A halt in the idle gap between slots finds the last RB's channel
       bank already released, so the next slot's RBs overwrite it.
     - medium
     - Release at the next RB's first step, in every mode.
     - bench ``halt_rb`` (halt while idle, then two more RBs)
   * - F1
     - Scan shift writes the stores. The register files' and RAMs' enables
       follow the shifted flops while ``scan_en`` is high, so a shift
       overwrites channel, residual and output-buffer words and can meet a
       same-address read and write. A scan dump after a halt then destroys
       the arrays that the read-back is to dump (reference document "Design
       for debug and diagnosis", section "Array Dump and Trace Logic
       Analyzer": arrays are observed after functional operation is stopped).
     - high
     - Every SRAM wrapper holds its macro's read and write enables off while
       ``scan_en`` is high, in the lane and the coordinator.
     - own check ``scan-shift``: every store is loaded with known words,
       every chain is shifted end to end, and every word is compared
   * - E1
     - The fetch uses the stores' read-enable and read-address registers. If
       those registers or the macros' clock pins were on the step clock,
       which the halt stops, the fetch would read nothing and return a stale
       word.
     - high
     - None needed. The lane control, the loader's port registers, the
       read-back registers and both macros run on the free-running ``clk``,
       and only the step datapath is on the gated clock. The specification
       names the clock of each, and the ECO's run checks them in the
       netlist.
     - bench ``halt_step`` (every word of both stores while the
       step clock is stopped)
   * - E2
     - After a halt at the next step boundary (mode 1) no register shows the
       step at which the scheduler stopped, so the host cannot tell which
       step the residual words reflect.
     - medium
     - A read-only lane register ``READBACK_POSITION`` (0x0022) holds the
       bank, layer and column of the last step the lane registered and its
       index in the RB, 0 to 191 and saturating at 255, in 16 flops.
     - bench ``halt_step``
   * - E3
     - The collision check took the loader's write ahead of its port
       registers, not the registers at the channel macro's write pins, and
       the fetch timing had no edge for it. The model returns unknown data
       for a read of the word being written, and the plan did not show where
       that data goes.
     - medium
     - The lane compares the read-enable and read-address registers with the
       loader's port registers, which the macro all samples at ``F+1``. A
       match leaves the capture stage clear and fetches again. Neither the
       copy nor the step datapath takes the unknown word.
     - bench ``halt_rb`` (cover point on a repeated fetch)
   * - E4
     - A main reset shorter than the ring side's sampling can leave a
       station's request and acknowledge waiting for each other.
     - medium
     - ``rst_n`` must stay low for at least four ``ring_clk`` periods
       (40 ns) and ``ring_rst_n`` for at least two. The outcome of a shorter
       pulse is not specified.
     - bench ``reset_main`` (main reset) and ``halt_count`` (ring reset),
       each at the minimum width
   * - E5
     - Scan shift followed by a reset writes the stores. The first ``clk``
       edge with ``scan_en`` low acts on the shifted enable flops before
       their reset has cleared them.
     - medium
     - In test mode the lane also holds its stores' enables off while
       ``rst_n`` is low. A shift ends with ``rst_n`` low before ``scan_en`` falls,
       held for at least two ``clk`` edges with ``scan_en`` low.
     - own check ``scan-shift --exit`` on the changed lane and the top with
       it: every lane store unchanged after the exit (run R08)
   * - E6
     - Cases left open: a short ring reset in D12, a dump after a main reset
       while input arrives (D9), channel bank ``1-b`` taken as complete
       while the loader still fills it, and the stores at a halt before any
       RB (``RB_DONE`` at 0).
     - low
     - D12 holds for a ring reset of the minimum width, and D9 requires the
       input stopped. The host reads ``RB_IN`` and ``STATUS`` before it
       takes bank ``1-b``, and the stores at a halt before the first step
       are given.
     - bench ``halt_count``, ``reset_main`` and ``halt_rb``
   * - E7
     - The dump time left out the updates of the halt and the last shift,
       and the copy's load on the macros' read data was outside the ECO's
       timing check.
     - low
     - A dump takes at least 130 x 520 + 504 ``ring_clk`` cycles, about
       0.68 ms. The ECO's timing covers every path from a macro's read data
       to a register.
     - bench ``halt_rb`` (updates of a whole dump) and the ECO's
       timing run
   * - E8
     - The bench never reached the refused answer of D3. Every read of
       ``READBACK_DATA`` in the update that first showed ``halted`` came
       after the lanes' fetch and returned the word, so a lane that answered
       a read of a word not yet fetched with its stale copy and no ``err``
       would have passed.
     - low
     - None needed in the RTL. The bench places its poll across the halt,
       one cycle earlier on each of ten RBs, and fails unless at least one
       such read is refused with data 0 and ``READBACK_ADDR`` unchanged and
       the next read returns the word. A lane changed to return its stale
       copy there fails the run.
     - bench ``halt_count`` (cover line ``COVER refused read at the
       halt``)
   * - E9
     - An RB closed early by ``ch_last`` counted in ``RB_IN`` about 128
       cycles before the loader had written the bank's last zero word. A
       read-back of bank ``1-b`` fetched in that window kept the old word,
       although ``RB_IN`` already read ``n + 2``.
     - medium
     - ``RB_IN`` counts an RB once its channel bank holds the whole set: at
       ``ch_last`` on beat 127, at the last zero word after an early
       ``ch_last``, and at ``ch_last`` after dropped beats (release 1.5.1).
     - bench ``halt_rb``, eight one-beat RBs at idle halts (cover line
       ``COVER RB_IN ahead of a read``); fails on release 1.5's RTL
   * - E10
     - The lane held its stores' enables with its synchronized reset, which
       asserts asynchronously, so a ``rst_n`` falling between ``clk`` edges
       moved the register files' enable pins inside their 50 ps setup and
       hold window. Timing treats ``rst_n`` as synchronous and the
       simulations have no delays, so neither saw it.
     - high
     - The hold takes ``scan_en``, or ``test_mode`` with a low ``rst_n``, so
       in functional mode only the enable registers move the pins (release
       1.5.1). The coordinator's RAMs take ``scan_en`` alone.
     - bench ``reset_main``, ``rst_n`` falling 20 ps before three ``clk``
       edges, against the setup and hold window that both macro models
       check; fails on release 1.5's RTL
   * - P1
     - The scan twins add 16 to 22 ps of data setup at SS to all 90
       read-back flops. In the ECO's sign-off the worst setup endpoints
       were ``u_readback.copy[1]`` and ``copy[42]`` at 10.8 and 13.8 ps, so
       both would fall to about -5 ps. Most twins also have no room beside
       the old flop and must move.
     - high
     - The spare stage repairs setup and hold after the swap, with the
       ECO's own cells open to resizing and buffering (they are not cells of
       the frozen layout), and reroutes every net of a swapped or resized
       cell.
     - the spare stage's log (setup at the swapped flops before and after
       repair), sign-off ``slack`` of ``zfp_lane_eco`` and flat setup at SS
   * - P2
     - Sign-off's ``frozen`` check lists every cell with a clock pin in the
       clock tree, a tied one too, so every spare flop reads as an added
       clock-tree cell at all three levels.
     - high
     - Every spare is named ``spare_*``, and each ``[frozen]`` table lists
       that pattern under ``except`` with its reason. The lane's generated
       table adds it when the layout has spares.
     - sign-off ``frozen`` of ``zfp_lane_eco``, ``zfp_coord_eco`` and
       ``zfp_top_eco``
   * - P3
     - The scan shift check fails on every scan flop that is on no chain,
       so the spare flops would fail it, while the plan lists only the
       reset synchronizers as exceptions.
     - medium
     - Spare flops are a class of their own, read from each level's spare
       list and required to be on no chain. Functional flops on no chain
       must be exactly the kit exceptions.
     - ``make scan-shift`` on the three levels of the hand-off set
   * - P4
     - The top's chain file was copied from the frozen top (16,375, lane
       segments of 3,294), and the assembly and ``zfp_top_eco`` still named
       the frozen coordinator, so the new lane's chain and the coordinator's
       spares would never be judged at the top.
     - medium
     - The top's spare stage writes its chain file from the chain files of
       the partitions that it assembles. The assembly, the top's GDS merge
       and ``zfp_top_eco`` name ``zfp_coord_eco``.
     - ``make scan-shift`` at the top (chain 0 of 16,735), sign-off
       ``levels`` of ``zfp_top_eco``
   * - P5
     - Taking ``SE`` from the nearest chain flop put 54 of the 90 new loads
       on one ``scan_en`` buffer (30 to 84 loads).
     - low
     - No ``SE`` net takes more than eight new loads. The next nearest net
       takes the rest.
     - the spare stage's log, sign-off ``electrical`` and shift-mode timing
       of ``zfp_lane_eco``
   * - P6
     - The repair scaffolding clears every dont-touch mark, so marks set on
       the spares before a repair are lost.
     - low
     - The stage marks the spares and tie nets again after each repair. The
       spare report checks that no later stage resized, moved or removed a
       spare.
     - ``make spare-report``
   * - H1
     - Back-to-back RBs, ``halt_on_error`` at 1, step 191 of RB ``n`` issued
       at edge ``S`` saturates. The event is registered at ``S + 14``. A
       wait that only holds RB ``n + 1``'s first step until ``error_halt``
       is set lets step 0 issue at ``S + 16``, since ``step_go`` was
       registered from the older ``hold``. ``cb_release`` frees ``H(n)``'s
       bank, the loader writes ``H(n + 2)`` over it, and the dump no longer
       holds the RB that saturated. Steps up to 190 are caught in time.
     - high
     - The qualified event goes straight into ``hold``'s input in the cycle
       in which it is formed, and ``error_halt`` keeps ``hold`` high after
       it. The first step waits one step slot after the last step of the
       RB before. ``step_issue``, with about fifty loads, is not gated by a
       spare.
     - the design's assertion ``first_step_waits`` in every bench run, and
       the bench's ``halt_error`` run, which requires an interval of exactly
       1,544 cycles at every RB boundary with the bit at 1. No channel set
       saturates an RB's last step (specification, "First-step wait")
   * - H2
     - ``flow/eco.mk`` applies every ``eco/*.patch`` to one copy, which
       ``zfp_top_eco`` also reads. A coordinator patch there gives
       ``zfp_top_eco`` halt on error and ``ID`` 0x0101 in its RTL and bench
       while its coordinator netlist has neither, and the lane ECO reruns.
     - medium
     - The release's patches are kept in ``eco/halt/`` and applied in a
       second copy on top of the read-back patches, read only by
       ``zfp_coord_meco`` and ``zfp_top_meco``.
     - ``make signoff``: ``zfp_lane_eco``, ``zfp_coord_eco`` and
       ``zfp_top_eco`` unchanged from release 1.1, and the lane ECO not
       rerun
   * - H3
     - With the bit at 1 the wait moves each RB boundary by one step slot.
       A 273-RB slot then takes about 421,808 cycles against 419,758, so the
       breakpoint, armed on a loaded radio, overruns every slot by about
       2 us.
     - low
     - The specification states the interval with the bit at 1 and that
       427 us then holds 271 RBs. The slot target is for the bit at 0.
     - bench: the interval with the bit at 1, ``rb_cycles`` and
       ``slot_cycles`` unchanged with it at 0
   * - H4
     - The metal stage writes no spare list, and the hand-off copies each
       level's ``reports/spares.txt``. The hand-off then stops, or shows the
       used flops and gates as free, and a later fix could take the flop
       that holds ``error_halt``.
     - low
     - The stage writes the level's spare list with each spare marked used
       or free, the hand-off takes it, and the spare report runs on
       ``zfp_coord_meco`` with the used spares excepted.
     - ``make spare-report`` on ``zfp_coord_meco``, the hand-off's spare
       list
   * - H5
     - The held ring words now reach three ``clk`` flops that the
       coordinator's qualified crossing does not list: ``u_scheduler.hold``
       and the new ``error_halt`` through ``write_control``, and the new
       ``halt_on_error`` through ``held_data[2]``. Sign-off's ``crossings``
       check would fail on ``zfp_coord_meco``.
     - medium
     - ``zfp_coord_meco`` lists ``u_scheduler.hold``, ``spare_10_flop`` and
       ``spare_6_flop`` in the qualified crossing of the held words, since
       ``write_control`` carries the synchronized request and ``ack``.
     - sign-off ``crossings`` of ``zfp_coord_meco``
   * - H6
     - The ``[frozen]`` table of ``zfp_coord_meco`` must except the used
       spares, and ``clock_tree`` also counts the two new sinks on
       ``clknet_leaf_27_clk`` and ``clknet_leaf_22_clk``.
     - medium
     - ``except`` names the 17 used spares, each group's with its reason,
       and the two spare flops cover the new sinks.
     - sign-off ``frozen`` of ``zfp_coord_meco``
   * - H7
     - ``halt_on_error`` set in the 8 cycles before an RB's last step
       saturates: the first-step wait was decided with the bit at 0, so the
       next RB's first step issues and releases the channel bank before the
       stop.
     - low
     - The specification states that the bound holds for steps issued after
       the write that sets the bit, and gives this window. A fix in logic
       would need the bit as it stood at each step's issue.
     - none: no channel set saturates an RB's last step (specification,
       "First-step wait"), so no run reaches the window
   * - H8
     - A saturated error and a ``CONTROL`` write in one cycle: the rule
       that an event while ``error_halt`` is 1 only sets ``err_sat`` and the
       rule that a write clears ``error_halt`` give a resume, while the RTL
       keeps ``error_halt`` at 1. The interface note had no row for the
       meeting.
     - low
     - The event wins, qualified by ``halt_on_error`` before the write. The
       interface note's "Requests that meet" has the row, and the
       specification's rule names the exception.
     - the register block's unit bench (``make meco-unit``), which meets
       every written value with an event from each start state, since the
       top's ports cannot place the two in one cycle
   * - L1
     - One gate for each clock pin, the residual store's ``rclk`` gated by
       ``ren`` and ``wclk`` by ``wen``: the first residual read of a step,
       the gather reads and the k = 0 channel reads come without a write, so
       the register-file model's check that both clocks rise together fails
       every bench run of the ``_lp`` levels.
     - high
     - One gate for each register file, clocking both ports, enabled by the
       OR of the ``ren`` and ``wen`` flops; one gate for each output RAM,
       enabled by its ``ce`` flop. The model and its check stay. An
       assertion at each macro (``access_meets_edge``) fails on an access
       with the gate closed.
     - every bench run at the RTL and on both netlists of ``zfp_lane_lp``,
       ``zfp_coord_lp`` and ``zfp_top_lp`` (sign-off ``bench`` and
       ``gatesim``)
   * - L2
     - A bank gated by its write enable alone: ``halt_mode`` keeps mode 2
       across a main reset and the scheduler stays halted, and in the
       four-state run it stays unknown after reset. The same holds for any
       bank with a synchronous reset or a sticky bit.
     - medium
     - A gate's enable is the bank's whole next-state condition: load, OR
       synchronous reset, OR any sticky set. The read-back position's gate
       takes ``rst`` in its enable. The coordinator's register block stays
       ungated (integration notes, "Power recovery").
     - bench runs ``reset_main`` and ``halt_count`` at ``zfp_top_lp``; the
       four-state run on the ``_lp`` sources (``make lp-checks``)
   * - L3
     - Synthesis's own clock gating gates every enabled bank, the loop
       crossings' input registers among them. Their capture clock leaves the
       tree at the gate, tens of ps ahead of the bank, and flat setup, at
       +5.9 ps, fails.
     - medium
     - Gates are instantiated in the RTL with enables from flops; the input
       registers of ``ps_`` and ``er_`` are not gated. Synthesis's own
       gating is not used. Every gate's enable slack is reported
       (``reports/6_gating_SS.rpt`` and ``_FF.rpt`` of each partition) and
       counts in every slack figure.
     - flat setup at SS across both levels on the ``_lp`` set, gating checks
       included (``make lp-checks``)
   * - L4
     - The top's layout kept while the partitions' trees are rebuilt: a
       lane tree 20 ps faster than release 1.2's costs paths into the lane
       about 20 ps of setup at SS and paths out of it about 11 ps of hold at
       FF, which partition sign-off cannot see.
     - medium
     - Each ``_lp`` partition's mean flop arrival stays within 5 ps of the
       hand-off level's at SS and FF, with at most 35 ps of skew, checked
       before routing (``make lp-cts-<level>`` fails otherwise). The ring
       station is not gated, so the top's RTL and layout stay.
     - the tree check before routing; clock figures and flat setup and hold
       across both levels at SS, TT and FF (``make lp-checks``)
   * - L5
     - The tree check held each ``_lp`` partition to the frozen partition's
       tree before routing (lane 288.3 ps at SS), but the read-back ECO had
       moved the hand-off lane to 291.5 ps after routing, so a lane that
       passed could land 8 ps earlier than the lane that release 1.2's flat
       timing accepted. Nothing checked the mean after routing, or the port
       registers' mean, to which the trunk was balanced.
     - medium
     - The check runs again after routing against the hand-off level's
       routed tree (``zfp_lane_eco``, ``zfp_coord_meco``), before the top
       takes the partition, and ``make lp-checks`` holds the port
       registers' mean arrival from sign-off to the hand-off level's within
       5 ps at SS and FF.
     - ``reports/6_tree_means.rpt`` of each partition and the arrival check
       of ``make lp-checks``; flat setup and hold across both levels
   * - L6
     - The release 1.3 edits went into files that the levels of releases
       1.0 to 1.2 also read (the clock-tree procedures and the partitions'
       clock settings), so a rebuild of those levels could differ, and
       nothing compared them with release 1.2's outputs.
     - low
     - The gate cell, the tree target and the root's delay cells come from
       the environment that only the ``_lp`` stages set, and the partitions'
       clock settings stay as they were. The changed procedures take the
       old path where no gate drives a macro. The clean ``make signoff`` of
       release 1.3 is compared file by file with release 1.2's build.
     - checksums of the DEF, netlist, SPEF and Liberty views of every level
       of releases 1.0 to 1.2 in the record run against run R23
   * - C1
     - The partitions laid out again at 70% starting utilization, against
       the specification's 54%. At 54% the lane's 5,450 um2 goal leaves
       about 4,513 um2 of free core for 2,437 um2 of cells, against release
       1.3's 3,232 um2 placed, and the coordinator's 2,600 um2 holds 806 um2
       of cells against 1,131 um2.
     - high
     - The partitions stay release 1.3's, unchanged, and the area comes from
       the top alone: spine, channels and edges derived from what they
       carry (specification, "Floorplan").
     - the floorplan check with ``--outline`` and the comparison of the
       ``_lp`` partitions with release 1.3's build; ``die_area_um2`` at
       ``zfp_top_compact``
   * - C2
     - The partitions' goals, read as 70% outlines, fail inside the plan's
       own 68% to 72% window, since they leave too little for the 1.08 um
       margins.
     - medium
     - Withdrawn with C1.
     - none needed
   * - C3
     - The partitions' budget files are read by every lane and coordinator
       level of releases 1.0 to 1.3, and ``make budgets`` writes back into
       them. Budgets derived again from the compact top would rebuild every
       older level, or leave the partitions closed against another top's
       budgets.
     - medium
     - The budgets stay release 1.3's committed files. The compact
       assembly's flat timing must show that each still holds at the worst
       lane position (``--hold-committed``), and one that does not is fixed
       in the top's layout. No file that the older levels read is written.
     - flat timing of the compact assembly with each budget's two parts
       (``make compact-checks``); checksums of the older levels' outputs
       against release 1.3's build (``make level-checksums``)
   * - C4
     - The bump model places a bump only where its 16 um pad lies whole on
       the die, and it was generated from the frozen top's DEF for all four
       tops. A compact top loses the VDD row at 125 um, and below 108 um
       high the VSS row at 100 um too, while the area falls less.
     - medium
     - The compact top's bump model is generated from its own DEF into
       ``signoff/zfp_top_compact_bumps.toml``, which only it reads, and the
       outline stays over 108 um high. Wider M8 and M9 straps over the row's
       north part and the die's ends were kept ready for a sum over 3%.
     - sign-off's ``ir`` at ``zfp_top_compact``; the IR sum of the levels on
       each rail against 3% (``make compact-checks``)
   * - C5
     - The first compact layout's tree put the top's flops 40 ps later than
       the frozen top's. The top's constraints give the stream outputs a
       fixed hold lead over that mean arrival, so the outputs took about
       40 ps more hold delay than the neighbours' edge asks, and flat setup
       on ``wt_data`` failed by 12.7 ps.
     - high
     - The compact top has constraints of its own
       (``constraints/zfp_top_compact.sdc``) whose output leads are the
       neighbours' edge less its own tree's mean arrival, plus 10 ps. The
       project's neighbour check measures the real margins on every layout.
     - flat setup at SS and the neighbour check (``make compact-checks``)
   * - C6
     - The lane-to-coordinator and coordinator-to-lane crossings ran
       through weak repeaters that the placer crowded into the rows under
       the partitions' pin edge, and their wires ran in M2 and M3. Three
       committed budgets (lane ``ps_valid`` and ``gt_valid``, coordinator
       ``er_kind``) no longer left the top a quarter of the path's slack,
       and the flat check only reported them as moved.
     - high
     - A soft blockage keeps global placement out of the rows under the
       pin edge, and the loop crossings' and gather bus's repeaters are
       made ``BUFx4f`` on the global route. Flat timing fails a committed
       budget that the layout no longer holds.
     - flat timing with ``--hold-committed`` (``make compact-checks``)
   * - C7
     - The spine was sized from the smaller netlist count (306 wires), but
       the top's cells sit between the partitions and up to 573 nets can
       cross a cut. M2, which the derivation leaves to the cells, carries
       a quarter of the routed crossings.
     - medium
     - The routed layout is counted too, by layer, and the usage on M4 and
       M6 at the worst cut is held to the 50% that the derivation allows.
       Global route must end without overflow and no more crowded than
       release 1.3's top.
     - ``scripts/cut_wires.py --def`` on the routed top, and the global
       route's congestion report and picture

   * - G1
     - The stream inputs count their 460 ps from the neighbours' edge, 590 ps
       after the ``clk`` pin at SS. With release 1.4's input lead of 196 ps
       they start 656 ps after the port registers' mean arrival, 72.5% of
       904.22 ps, and leave about 218 ps from pin to register with setup.
       ``wt_ready`` (+104.2 ps in R06) would end at -8.8 ps and
       ``ch_data[31]`` at +1.7 ps. ``wt_ready`` steers the output registers
       in the transfer's own cycle, so it cannot be retimed.
     - medium
     - The stream paths join the measure-first table. ``wt_ready``'s fanout
       is mapped to SLVT by the repair and kept at the pin, and the top's
       own logic keeps release 1.3's synthesis margin, so that synthesis
       builds the output port's ready logic around the late input. The
       inputs' and outputs' leads are generated from the speed grade's own
       flat clock figures (``scripts/neighbor_leads.py``), and the port
       registers' mean arrival is planned: delay cells at the top's root put
       the top's flops at 500 ps at SS, and the inputs gain that time.
     - flat setup at SS on the speed grade's assembly, the neighbour check
       and the leads' check (``make fast-checks``)
   * - G2
     - Release 1.3's lane already starts at 56.1% of its free core at its
       first placement, so a faster netlist soon leaves the floorplan
       check's window. Synthesis with release 1.3's 100 ps margin and no
       SLVT gave 61.3%.
     - low
     - Synthesis aims 50 ps past the period and leaves the speed to the
       repair after placement. The first placement's utilization of each
       speed-grade partition is reported beside release 1.3's, and may add
       at most two points.
     - the floorplan check on both netlists (``make fast-macros-*``) and the
       speed-grade table in the specification
   * - G3
     - Fixed macro power of 3 and 4 mW, taken at 983.04 MHz, would give
       budgets of 19.5, 12.5 and 95.0 mW at the new clock, and a lane at
       20.25 mW would draw about 0.52% of IR drop against its 0.5% share.
     - low
     - The limits scale the macros' power with the clock (3.375 and
       4.5 mW) and the budgets follow (20.25, 13.5 and 99.0 mW). The
       partitions' IR share of 0.5% binds on its own.
     - sign-off ``power`` and ``ir`` at each speed-grade level, and the
       project's IR sum
   * - G4
     - A skew scheduled up to the 100 ps limit can pass that limit and still
       fail sign-off's window for port registers (5% of the period, 45.2 ps
       from their mean) and the partition's own 35 ps, and it takes slack
       from the crossing beside the stage it helps.
     - low
     - No skew is scheduled inside a level. The partitions' trees (40 ps
       later) and the top's root delay shift a whole level at once, port
       registers included, and the specification states what the shift
       takes from the port paths.
     - sign-off ``clocks`` at each speed-grade level, the project's clock
       figures across both levels, and flat setup of the crossings
   * - G5
     - The locked bench's ``halt_count`` test times its reads at the halt in
       ``ring_clk`` cycles (164 from an aligning edge to the ring update),
       calibrated for ``clk`` at 983.04 MHz. At 904.22 ps the same 1,640 ns
       are about 1,810 ``clk`` cycles, so in all ten of its delays the update
       comes after ``STATUS`` shows halted, every lane returns its word, and
       the bench's own cover of a refused read fails. Other tests timed in
       ring cycles may pass without reaching the case they were written for.
     - high
     - None in this project: the bench and the model are locked and may not
       change. The item stays open in ``signoff/pending`` at each
       speed-grade level, with its reason. The design's answers in those
       updates are the interface note's.
     - sign-off ``bench`` at each speed-grade level (R31, open)
   * - G6
     - The specification's stream-port figures and the measure-first table
       named an earlier layout's leads and synthesis aim, and the top's row
       came from a discarded trial.
     - medium
     - Every figure is taken from the clean run that the speed-grade table
       names, each measure-first row gives its synthesis aim, and the top is
       measured on its kept netlist.
     - ``make fast-path-classes`` and ``make fast-checks`` in the clean run
   * - G7
     - The neighbours' edge at TT and FF is 590 ps scaled by our own tree's
       ratio of latest arrivals, and the root delay of this release changes
       the tree. A shift of the ratio by 0.014 moves the FF edge by 8 ps.
     - medium
     - The specification's model stands, since the requirements give the
       neighbours' timing only as a fraction of our tree. The leads follow
       the ratio of each layout, and the neighbour check measures the
       outputs' FF hold against it.
     - the neighbour check and the leads' check in ``make fast-checks``
   * - G8
     - ``scan_out[0]`` keeps a ``clk`` budget in the functional mode, where
       ``scan_en`` is low, so the repair spends SLVT cells on a test path
       that needs only 100 MHz.
     - low
     - Left as in every release, because the partitions' constraints time
       every port in both modes. The SLVT share is reported for each level.
     - sign-off ``slack`` in both modes and the SLVT count
