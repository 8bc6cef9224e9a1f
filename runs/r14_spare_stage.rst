R14: the spare stage and the read-back flops on the chain
=========================================================

The first runs of the spare stage (``flow/lib/run_spares.tcl``) on R12's
build, at 8 layout threads: after the lane's ECO, and on the frozen routed
coordinator and top. The plan was written into the integration notes
(section "Spare cells") and reviewed before the first run, which added
design review rows P1 to P6.

Coordinator and top
-------------------

Both stages ran through on the first attempt, in about two minutes each,
with 0 routing violations. Farthest-point selection gave 14 groups in the
coordinator (12 for the count) and 25 at the top (17 for the count), with
every placed cell within 10.9 and 19.7 um of a target centre. The
coordinator's timing after the final step equalled the frozen one's (setup
+19.6 ps at SS, hold +10.7 ps at FF in the flow's reports). A sign-off run
of ``zfp_coord_eco`` passed every check, ``frozen`` and ``equiv`` among
them, except ``record``, which has no row until a run with ``--record``.

The changed lane
----------------

The first attempt failed in the splice. The stage required the link that
it opens to be a direct net from one flop's ``QN`` to the next one's
``SI``, but the frozen flow's hold repair had put buffers on that link.

.. code-block:: text

   FLOW-FAIL: u_update.write_data\[59\]$_DFF_P_ is not fed by u_update.write_data\[21\]$_DFF_P_

The splice now takes the net at the next flop's ``SI``, so the buffers stay
ahead of the segment. The second attempt routed clean, but only the 90
flops and the nets whose pins changed were open to repair, and the
lane's setup at SS fell from +10.8 to +2.0 ps in the flow's report. The
worst path ran from the reset synchronizer through the read-back's copy
logic to ``u_readback.copy[32]``, now an ``SDFHx1``, as review row P1
predicted.

.. code-block:: text

   SPARE at placement: swapped flops' data setup -8.1 ps; changed nets hold 4.4 ps; 0 limit violations
   SPARE after repair: swapped flops' data setup 4.1 ps; changed nets hold 12.3 ps; 0 limit violations

The fix opens the 864 cells that the ECO added to resizing and moving in
the stage's first repair, since the frozen lane never held them, and sets
the repair's setup margin for the swapped flops to 15 ps
(``SPARE_SETUP_MARGIN``). Every opened cell that repair moved, resized or
removed has its nets rerouted. Two scratch attempts stopped on cells that
no longer existed: the open list held the flops that the swap had replaced,
and repair removed one opened buffer (``load_slew2530``). The list is now
read after the swap, and a cell that is gone must have been an opened one,
or the stage fails.

.. code-block:: text

   SPARE 864 cells of the earlier change open to repair
   SPARE at placement: swapped flops' data setup -8.1 ps; changed nets hold 4.4 ps; 0 limit violations
   SPARE repair added 29 cells and changed 340 opened cells
   SPARE after repair: swapped flops' data setup 42.4 ps; changed nets hold 13.1 ps; 0 limit violations
   ROUTE 0 violations

.. list-table::
   :header-rows: 1

   * - Changed lane
     - Release 1.0.1 (R12)
     - Second attempt
     - With the ECO's cells open
   * - Flow setup at SS, worst
     - +10.8 ps
     - +2.0 ps
     - +5.9 ps (a frozen path, as in the frozen lane's +6.4)
   * - Sign-off setup / hold
     - +10.8 / +10.4 ps
     - not run
     - +18.4 / +10.4 ps
   * - Flat setup at SS
     - +5.4 ps
     - not run
     - +5.9 ps
   * - Chain 0 of the lane
     - 3,294
     - 3,384
     - 3,384

With the ECO's cells open the changed lane gave ``SIGNOFF PASS`` (30
passed, ``frozen`` with the generated ``spare_*`` entry among them). The
ECO report counts 1,281 cells added against the frozen lane (864 in R12),
135 removed and none moved. Flat timing on the assembly of the three
levels with spares passed in both modes (hold +12.2, +13.7 and +10.7 ps at
SS, TT and FF). The spare report passed at every level, and so did the
scan shift with its exit sequence, with 0 functional flops on no chain
besides the four reset-synchronizer flops of each level.

The figures of the hand-off set are those of the clean run R15.
