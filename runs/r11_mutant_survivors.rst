R11: the tops' mutant survivors, one by one
===========================================

Both tops miss the mutant bar by one or two: ``zfp_top`` catches 24 of 30
and ``zfp_top_eco`` 25 of 30, against 26. We ran every survivor again from
sign-off's own mutant build to see where, if anywhere, it changes an output
of the top, and read each proof's command line and log. The draws are those
of R09 and of the clean run R12, which drew the same mutants with the same
verdicts.

How the survivors were run
--------------------------

``scripts/mutant_trace.py`` takes a finished sign-off run's mutant folder,
rebuilds its bench exactly as ``mutants/bench0/build.log.cmd`` does with a
monitor of every output of the top (``ch_ready``, ``wt_valid``, ``wt_last``,
``wt_data``, ``ring_so``, ``scan_out``) at each ``clk`` edge, and runs all
twelve bench runs with each mutant and with none (the number that
``mutated.v`` takes when no mutant is chosen). It prints the first trace
line in which a mutant differs. Caught mutant 0 differs in 12 of 12 runs,
and the script fails when a mutant given as caught changes nothing (tried
with mutant 4).

.. code-block:: text

   python3 scripts/mutant_trace.py build/signoff/zfp_top/mutants \
       --design designs/zfp_top.json --caught 0 --work build/trace/zfp_top
   python3 scripts/mutant_trace.py build/signoff/zfp_top_eco/mutants \
       --design build/eco/zfp_top_eco.json --caught 0 --work build/trace/zfp_top_eco

Results
-------

No survivor changes any output of either top in any ``clk`` cycle of any
of the twelve runs. The proofs' command lines
(``mutants/proofs/proofN.log.cmd``) all carry ``prlimit --cpu=20``, and
every survivor's proof log is empty: each was stopped at that limit before
it gave a result. ``patience = 20`` does not raise it.

.. list-table:: ``zfp_top``
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no output changes, and what was read
   * - 4, 30
     - ``stp_zero`` set on gather and norm commands
       (``zfp_scheduler.sv:166``, ``:172``)
     - A lane takes ``stp_zero`` into the step path only with a step
       command. Output-free under every input; the proof was cut short.
   * - 7
     - ``count`` cleared in IDLE instead of ALIGN (``zfp_recip.sv:128``)
     - DIVIDE is entered only from IDLE through FIND and ALIGN, so ``count``
       is 0 there in both. Output-free in every reachable state; the proof
       was cut short.
   * - 11
     - lane 0's ``chw_addr[5]`` set in cycles without a write
       (``zfp_channel_distribution.sv:201``)
     - The lane takes ``chw_addr`` only with ``chw_valid``. Output-free;
       the proof was cut short, and the set-aside analysis ended with a
       difference at frame 2 (``spread11.log``).
   * - 9
     - lane 3's residual store read while ``scan_en`` is high
       (``zfp_rf64x64.sv:18``)
     - See "The scan holds" below.
   * - 22
     - the coordinator's output RAM 0 enabled in every cycle
       (``zfp_ram128x64.sv:17``)
     - See "The scan holds" below.
   * - 92 (control)
     - lane 1's channel read enable stuck at 1
       (``zfp_lane_control.sv:254``)
     - The channel registers take read data only in the cycle after a read
       that the design makes too, at the same address, so the added reads
       are never used. The set-aside analysis ended with a difference at
       frame 0 (``spread92.log``).
   * - 109 (control)
     - ``gather_last_bank`` loaded in cycles without a gather while
       ``gather_col`` is 7 (``zfp_scheduler.sv:264``)
     - It loads the bank that the last gather of the RB then loads as well,
       and the release that reads it comes 15 cycles after that gather.
       Equivalent in every reachable state; the proof was cut short.

``zfp_top_eco`` has the same kinds: 4 (``stp_zero`` on gathers; the
read-back's ``READBACK_POSITION`` also takes it only with a step), 7, 13
(the address bit, as 11 above; the read-back's collision check also uses
the write address only with its enable), 11 and 23 (the scan holds of
lane 3's residual store and output RAM 0), and control 92 (as above; in
the changed lane a read-back collision with a loader write at that address
can only delay a residual fetch by a few cycles, which no ring access of the
runs meets).

The scan holds
--------------

Mutants 9 and 22 (11 and 23 in ``zfp_top_eco``) let a store read while
``scan_en`` is high, and 22 also lets RAM 0 read in every cycle without a
write. With ``scan_en`` low the added reads come at the address of the last
access, and no register takes their data: the output queue takes data-out
only in the cycle after a read that the design makes too, and the lane's
datapath and read-back copy likewise. With ``scan_en`` high the RTL, which
has no chains, keeps computing while the held stores return old data, so a
pulse changes the weights. A 20-cycle pulse of ``scan_en`` in the workload
(``--scan-pulse``) gave:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Pulse at 1,000 ns
     - Pulse at 1,800 ns
   * - 9 (``zfp_top``)
     - 10 of 12 runs change
     - 5 of 12
   * - 22 (``zfp_top``)
     - 0 of 12
     - 9 of 12
   * - 11 (``zfp_top_eco``)
     - 9 of 12
     - 5 of 12
   * - 23 (``zfp_top_eco``)
     - 0 of 12
     - 9 of 12

The block does not do this. In its netlist every flop on a chain shifts
while ``scan_en`` is high. We ran the same pulse on the top's final netlist
with the partitions' RTL, as sign-off's gate-level run assembles it (its
``gatesim/final/build.log.cmd`` with the pulsing bench, outside the
project): without the pulse the workload passes, and with the pulse at
1,000 ns the first wrong weight leaves at cycle 982 (``7917af02ce7be4aa``),
where the RTL with the same pulse gives its first wrong weight at cycle
1,721 (``ffe8ff7cfff6ffa8`` against ``ffe9ff7bfff6ffa8``). What the RTL
does with ``scan_en`` high is therefore not a property of the block, and
the interface note now says so (section "Top level"): ``scan_en`` is low in
functional operation, and the state and outputs are undefined from its rise
until the reset of the exit sequence. That reset clears every register
through which a data-out read in the window could reach an output
(``read_in_macro`` and the queue count in the output buffer, the step
pipeline and the read-back's ``copy_valid`` in the lane), and every use
after it follows a new read. No test can reach these four mutants, and the
bench keeps ``scan_en`` low, so they stay survivors. They are not marked as
limits of the command: for ``zfp_top_eco`` mutant 11 its set-aside analysis
answered (a difference at frame 68, ``spread11.log``), and with
``scan_en`` free it is right.

What stays open
---------------

- ``zfp_top_eco:mutants``: 25 of 30, one short of the bar. Three survivors
  (4, 7, 13) are output-free and only the proofs' CPU limit keeps them
  from being replaced by new draws; two (11, 23) no test can reach.
- ``zfp_top:mutants``: 24 of 30, two short, with four output-free survivors
  cut short by the same limit (4, 7, 11, 30) and two unreachable (9, 22).

Both rows in ``signoff/pending`` give this survivor by survivor. No test
was added for the survivors, because none changes an output in a use of the
block that the specification defines. The design, the draw and
``mutants.keep`` are unchanged.
