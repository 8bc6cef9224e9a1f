Runs
====

One row for each run that decided something. Placement figures are at SS
with 5% derates and estimated wires; hold, overflow and DRC come with the
clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Level
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - ``9a4e8ba``
     - synthesis
     - lane / coord / top
     - +4 / +2 / +8 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 2,954 / 1,519 / 991
   * - R02
     - ``f6563c6``
     - placement
     - lane / coord / top
     - -100.4 / -221.4 / -12.3
     - -8,522 / -1,123 / -22
     - not run
     - not run
     - not run
     - 3,413 / 1,725 / \-
   * - R03
     - ``e2abaa9``
     - placement
     - lane / coord / top
     - +20.0 / +43.9 / +195.3
     - 0 / 0 / 0
     - not run
     - not run
     - not run
     - 3,489 / 1,743 / \-

   * - R04
     - ``899ff4b``
     - GDS and first sign-off
     - lane / coord / top
     - routed at SS: +15.5 / +22.6 / +99.4
     - 0 / 0 / 0
     - sign-off: +10.2 / +9.1 / +14.4
     - 0 / 0 / 0
     - 0 / 0 / 984 (M4.W.3)
     - 3,122 / 1,113 / 1,483
   * - R05
     - ``de3bb63``
     - sign-off of every level
     - lane / coord / top
     - +28.2 / +20.8 / +42.1 (flat +12.3)
     - 0 / 0 / 0
     - +10.0 / +9.2 / +13.4 (flat +9.1 at FF)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,127 / 1,113 / 1,517
   * - R06
     - ``19de6ea``
     - budgets from flat timing, neighbours' clock, sign-off of every level
     - lane / coord / top
     - +21.7 / +18.8 / +45.4 (flat +8.3)
     - 0 / 0 / 0
     - +9.8 / +9.6 / +10.4 (flat +10.3 at FF)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,090 / 1,103 / 1,536
   * - R07
     - ``a58cb8c``
     - stores held in scan shift, sign-off of every level
     - lane / coord / top
     - +18.7 / +33.8 / +51.7 (flat +6.4)
     - 0 / 0 / 0
     - +12.2 / +8.5 / +12.6 (flat +10.7 at FF)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,097 / 1,125 / 1,543
   * - R08
     - ``44aab0c``
     - read-back ECO on R07's lane, sign-off of the changed lane and top
     - changed lane / top with it
     - +10.8 / \- (flat +5.4)
     - 0 / 0
     - +10.4 / \- (flat +10.7 at FF)
     - 0 / 0
     - 0 / 0
     - 3,176 / \-
   * - R09
     - ``f27e668`` (``ea58b60``)
     - clean ``make signoff``: every level, the ECO and both assemblies
     - lane / coord / top / changed lane
     - +18.7 / +33.8 / +51.7 / +10.8 (flat +6.4; +5.4 changed)
     - 0 / 0 / 0 / 0
     - +12.2 / +8.5 / +12.6 / +10.4 (flat +10.7 at FF)
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 3,097 / 1,125 / 1,543 / 3,176
   * - R10
     - ``715fb47``
     - release runs: changed lane, coordinator, top with the changed lane
     - changed lane / coord / top
     - +10.8 / +33.8 / +51.7
     - 0 / 0 / 0
     - +10.4 / +8.5 / +12.6
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,176 / 1,125 / 1,543
   * - R11
     - ``e2559f8``, ``2d3a1bd``
     - the tops' mutant survivors traced one by one, on R09's and R12's builds
     - top / top with the changed lane
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R12
     - ``4d23f78``
     - clean ``make signoff`` with the refused read-back answer in the bench
     - lane / coord / top / changed lane
     - +18.7 / +33.8 / +51.7 / +10.8 (flat +6.4; +5.4 changed)
     - 0 / 0 / 0 / 0
     - +12.2 / +8.5 / +12.6 / +10.4 (flat +10.7 at FF)
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 3,097 / 1,125 / 1,543 / 3,176
   * - R13
     - ``2d3a1bd``
     - release runs of release 1.0.1: changed lane, coordinator, top with
       the changed lane
     - changed lane / coord / top
     - +10.8 / +33.8 / +51.7
     - 0 / 0 / 0
     - +10.4 / +8.5 / +12.6
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,176 / 1,125 / 1,543
   * - R14
     - ``af65874``
     - the spare stage on the three levels of the hand-off set, and the
       read-back flops on chain 0
     - changed lane / coord with spares / top with spares
     - +2.0, then +5.9 (flow); sign-off +18.4 / +33.8 / +51.7
     - 0
     - +10.4 / +8.7 / +12.6
     - 0
     - 0
     - 3,230 / 1,143 / 1,575
   * - R15
     - ``2e28386``
     - clean ``make signoff`` with spares at every level; clock figures
       failed on the spare flops' tied clocks
     - lane / coord / top / changed lane / coord with spares / top with
       spares
     - +18.7 / +33.8 / +51.7 / +18.4 / +33.8 / +51.7 (flat +6.4; +5.9)
     - 0
     - +12.2 / +8.5 / +12.6 / +10.4 / +8.7 / +12.6 (flat +10.7 at FF)
     - 0
     - 0
     - 3,097 / 1,125 / 1,543 / 3,230 / 1,143 / 1,575
   * - R16
     - ``dd1de87``
     - clean ``make signoff`` of release 1.1, every own check passing; the
       metal-only trial on its build
     - lane / coord / top / changed lane / coord with spares / top with
       spares
     - +18.7 / +33.8 / +51.7 / +18.4 / +33.8 / +51.7 (flat +6.4; +5.9)
     - 0
     - +12.2 / +8.5 / +12.6 / +10.4 / +8.7 / +12.6 (flat +10.7 at FF)
     - 0
     - 0
     - 3,097 / 1,125 / 1,543 / 3,230 / 1,143 / 1,575
   * - R17
     - ``d34ed66``
     - release runs of release 1.1 and ``make handoff`` on R16's build;
       release 1.0.1 rebuilt from ``2d3a1bd``
     - changed lane / coord with spares / top with spares
     - +18.4 / +33.8 / +51.7
     - 0
     - +10.4 / +8.7 / +12.6
     - 0
     - 0
     - 3,230 / 1,143 / 1,575

   * - R18
     - ``d85271b``
     - halt on error made in metal on R16's build: the stage, its path
       timing, the bench's rework and the first sign-off of the new
       configurations
     - coord after the change / its top
     - +33.8 / +51.7
     - 0
     - +8.5 / +12.6
     - 0
     - 0
     - 1,143 / 1,575
   * - R19
     - ``840f48c``
     - clean ``make signoff`` of release 1.2, every own check passing
     - lane / coord / top / changed lane / coord with spares / top with
       spares / coord after the change / its top
     - +18.7 / +33.8 / +51.7 / +18.4 / +33.8 / +51.7 / +33.8 / +51.7 (flat
       +6.4; +5.9; +5.9)
     - 0
     - +12.2 / +8.5 / +12.6 / +10.4 / +8.7 / +12.6 / +8.5 / +12.6 (flat
       +10.7 at FF)
     - 0
     - 0
     - 3,097 / 1,125 / 1,543 / 3,230 / 1,143 / 1,575 / 1,143 / 1,575

   * - R20
     - ``37d8df9``
     - release runs of release 1.2 and ``make handoff`` on R19's build;
       release 1.1 rebuilt from ``d34ed66``
     - changed lane / coord after the change / its top
     - +18.4 / +33.8 / +51.7
     - 0
     - +10.4 / +8.5 / +12.6
     - 0
     - 0
     - 3,230 / 1,143 / 1,575
   * - R21
     - ``157451e``
     - clean ``make signoff`` on a new machine; figures equal R19's
     - changed lane / coord after the change / its top
     - +18.4 / +33.8 / +51.7
     - 0
     - +10.4 / +8.5 / +12.6
     - 0
     - 0
     - 3,230 / 1,143 / 1,575
   * - R22
     - ``157451e``
     - release runs on R21's build, stopped before any verdict
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R23
     - ``d77049d``
     - ``make signoff`` of release 1.2 before release 1.3: lock fails on the
       new limits files; power by class
     - changed lane / coord after the change / its top
     - +18.4 / +33.8 / +51.7
     - 0
     - +10.4 / +8.5 / +12.6
     - 0
     - 0
     - 3,230 / 1,143 / 1,575
   * - R24
     - ``a9c6c01`` to ``83e69c4``
     - trials of the low-power partitions: macro gates, register gates,
       tree targets, netlist runs from any start
     - low-power lane / coord / top
     - +24.9 / +47.3 / +51.7
     - 0
     - +10.5 / +10.7 / +12.6
     - 0
     - 0
     - 3,232 / 1,131 / 1,575
   * - R25
     - ``83e69c4`` and ``75f9068``
     - clean ``make signoff`` of release 1.3; older levels byte for byte
       as R23
     - low-power lane / coord / top
     - +24.9 / +47.3 / +51.7 (flat +13.4)
     - 0
     - +10.5 / +10.7 / +12.6 (flat +11.0 at FF)
     - 0
     - 0
     - 3,232 / 1,131 / 1,575
   * - R26
     - ``75f9068``
     - release runs of release 1.3 and ``make handoff`` on R25's build;
       lock at ``37d8df9``
     - low-power lane / coord / top
     - +24.9 / +47.3 / +51.7
     - 0
     - +10.5 / +10.7 / +12.6
     - 0
     - 0
     - 3,232 / 1,131 / 1,575
   * - R27
     - ``df4ac4a`` (hand-off at ``39871f1``)
     - clean ``make signoff`` on a new machine: every figure as R25; the
       views' corner order; ``make handoff``
     - low-power lane / coord / top
     - +24.9 / +47.3 / +51.7 (flat +13.4)
     - 0
     - +10.5 / +10.7 / +12.6 (flat +11.0 at FF)
     - 0
     - 0
     - 3,232 / 1,131 / 1,575
   * - R28
     - ``c947f6a`` to ``b2ad288``
     - trial layouts of the compact top on R27's build, to sign-off and
       flat timing
     - compact top
     - +57.4 (flat +13.4)
     - 0
     - +13.4 at FF (flat +11.0 at FF)
     - 0
     - 0
     - 1,559
   * - R29
     - ``8c24ce2``
     - clean ``make signoff`` of release 1.4: the compact top open on its
       mutants alone, the older levels as R27's
     - compact top
     - +55.2 (flat +13.4)
     - 0
     - +12.0 (flat +11.0 at FF)
     - 0
     - 0
     - 1,559
   * - R30
     - ``043863e``
     - release runs and ``make handoff`` of release 1.4
     - low-power lane / coord / compact top
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R31
     - ``4693638`` to ``2f18f3e``
     - measure-first and trial layouts of the speed grade on R29's build,
       fifteen assemblies to flat timing, sign-off of the partitions and top
     - fast lane / coord / top
     - +11.9 / +11.1 / +18.2 (flat +0.5)
     - 0
     - +10.7 / +11.1 / +14.6 (flat +10.9 at FF)
     - 0
     - 0
     - 3,332 / 1,141 / 1,567
   * - R32
     - ``2f18f3e`` (``06c2a49``)
     - clean ``make signoff`` of release 1.5: the speed grade open on its
       bench's ``halt_count`` and the items that need it, the older levels
       as R29's
     - fast lane / coord / top
     - +11.9 / +11.1 / +18.2 (flat +0.5)
     - 0
     - +10.7 / +11.1 / +14.6 (flat +10.9 at FF)
     - 0
     - 0
     - 3,332 / 1,141 / 1,567
   * - R33
     - ``74f8822``
     - release runs and ``make handoff`` of release 1.5
     - fast lane / coord / top
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R34
     - ``73af4e0`` to ``0ff3f27``
     - ``make`` and every sign-off run of release 1.5.1 on one empty build
       folder: the speed grade laid out again with the RB_IN and store-hold
       corrections, open on its bench's ``halt_count`` and the items that
       need it, the older levels as R32's
     - fast lane / coord / top
     - +12.6 / +12.8 / +17.2 (flat +8.5)
     - 0
     - +9.4 / +10.2 / +15.3 (flat +10.3 at FF)
     - 0
     - 0
     - 3,332.5 / 1,133.6 / 1,564.7
   * - R35
     - ``0ff3f27``
     - release runs and ``make handoff`` of release 1.5.1
     - fast lane / coord / top
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

Each run has a short record in this folder under its number.
