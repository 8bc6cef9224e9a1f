ECO patches
===========

A change to the frozen lane is kept here as patches, and the frozen RTL,
scripts and layout stay as they are. ``make eco`` builds the changed lane
from the frozen routed database in ``build/zfp_lane``, which it only reads.

Applying the patches
--------------------

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``designs/`` to ``build/eco/src`` and applies every ``eco/*.patch`` there in
name order, with ``patch -p1 --forward``. A patch is therefore written from
the project root, as ``git diff`` or ``diff -ruN a b`` writes it, and its
name starts with its place in the order (``1_readback_rtl.patch``). A hunk
that does not apply fails the target, and so does an ``eco/`` without a
patch. Each stage reruns when the content of its inputs changes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-synth``
     - the patched lane, synthesized with the frozen lane's script and
       settings, in ``build/zfp_lane_eco/synth/zfp_lane.v``
   * - ``make eco-cones``
     - the changed cones as a patch for the layout, in
       ``build/zfp_lane_eco/eco/patch.tcl``, and the comparison in
       ``eco/cones.rpt`` beside it
   * - ``make eco-layout``
     - the edited, placed and routed database
       (``build/zfp_lane_eco/readback/5_2_route.odb``), and after the spare
       stage ``build/zfp_lane_eco/5_2_route.odb``
   * - ``make eco-final``
     - fill, final DEF, netlist, SPEF and timing reports at SS and FF, under
       the frozen lane's file names
   * - ``make eco-views``, ``make eco-gds``
     - LEF and Liberty for each corner, and the GDS
   * - ``make eco-report``
     - ``reports/eco.rpt``; fails unless outline, pins and macro placement
       equal the frozen layout's
   * - ``make eco`` (``eco-equiv``)
     - all of the above, and the equivalence of the patched netlist with the
       final one in functional mode (``scan_en`` and ``test_mode`` low)

How the change enters the layout
--------------------------------

The frozen and the patched netlist are compared endpoint by endpoint:
register and macro inputs and output ports, with registers paired by their
RTL names. Synthesis restructures logic that did not change, so equal
structure is not required. Random simulation separates most changed cones,
and SAT sweeping (ABC) proves the others equal. An endpoint that is not
proved equal is taken as changed, which costs cells but never function.

The layout script then:

- takes the fill out and copies the changed cones in, reusing every net of
  the frozen layout that has the same function;
- moves each changed endpoint to its new cone and removes the gates that no
  longer drive anything;
- locks every frozen cell, places the new cells from the spare regions of
  the floorplan outward, and gives new flops leaf buffers of their own
  beside the nearest leaves of their clock;
- repairs limits and timing on the new cells alone, with every other cell
  and net held, before and after the route;
- routes incrementally, with the wires of every net whose pins changed
  taken off.

The ECO routes into ``build/zfp_lane_eco/readback/``. The spare stage
(``flow/lib/run_spares.tcl``) then starts from that database. It replaces
the new flops by their scan twins and splices them into chain 0, adds the
lane's spare groups, repairs the changed paths and routes incrementally
(integration notes, sections "Spare cells" and "Scan"). The final steps
read its database. A flop that the ECO removes leaves its chain, and
``build/zfp_lane_eco/scan_chains.txt`` gives the chains as they stand after
both stages.

Metal-only fixes
----------------

A fix after tape-out rewires spares in the metal layers alone. ``make
metal-eco METAL_CHANGE=eco/metal/<fix>.tcl`` runs ``flow/lib/run_metal_eco.tcl``
on the changed lane's final database (``METAL_START``, by default
``build/zfp_lane_eco``) and writes the result to ``METAL_OUT``. The change
file lists the new nets, the spare pins that leave their tie net and the
load pins that move. No cell is added, moved or resized, and the fill
stays. ``eco/metal/trial_spare_buffer.tcl`` is the trial of the stage
(``make metal-trial``): it puts a spare buffer ahead of one load of a net,
and is never handed off. ``make eco-src`` ignores ``eco/metal/``.

Release 1.2: halt on error
--------------------------

The halt-on-error change of the coordinator is kept apart from the
read-back change, so that the levels of release 1.1 keep their sources.
``eco/halt/`` holds its RTL patch and its model and bench patch. ``make
meco-src`` copies ``build/eco/src`` after the read-back patches and applies
``eco/halt/*.patch`` there in name order (``build/meco/src``). Only
``zfp_coord_meco`` and ``zfp_top_meco`` read that copy, and ``make eco-src``
never sees the folder.

The change is made in metal alone: ``make meco-layout`` runs the metal-only
stage with ``eco/metal/halt_on_error.tcl`` on ``build/zfp_coord_eco`` and
writes ``build/zfp_coord_meco``. Beside the pins that move, the change file
lists in ``metal_chain_inserts`` each spare flop that joins a scan chain and
the flop that it follows. The stage then checks the splice against the
chain file and writes the new one, and it writes the level's spare list
with every spare marked ``used`` or ``free`` and adds the routed layers to
its report. ``make meco-paths`` gives the new paths' setup and hold at SS
and FF, planned on the start database before the stage and read on its
result. ``make meco-assembly`` adds the views, the GDS, the top with the
changed coordinator and the assembly for the own checks, and ``make
meco-signoff`` signs off both levels and runs those checks.
