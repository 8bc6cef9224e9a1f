R19: make signoff from a clean clone for release 1.2
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``840f48c`` with an empty build folder, with the locked copy beside the
clone, at 8 layout threads. It took 80 minutes: synthesis and layout of
every level, the lane's ECO, the three spare stages, the metal-only change
of the coordinator, the sign-off command on eight configurations, and the
own checks on the three assemblies. ``--record`` added the rows of
``zfp_coord_meco`` and ``zfp_top_meco`` to ``runs/signoff.csv`` and left
the others as they were.

``make`` exited non-zero because the three tops are open, as expected, and
for no other reason: every own check passed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS zfp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zfp_coord: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN zfp_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS zfp_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zfp_coord_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN zfp_top_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS zfp_coord_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN zfp_top_meco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

``lock``, ``equiv`` and ``rtl`` passed at all eight levels, and ``frozen``
at the five levels of the hand-off sets. At ``zfp_coord_meco`` it kept pins,
pin order, outline, placement, clock tree and base layers, with 0 cells
added, removed, resized or moved and 46 nets rerouted, and the two spare
flops as the only exceptions. The mutants of ``zfp_coord_meco`` were 27 of
30 and 18 of 20, those of ``zfp_top_meco`` 25 of 30 and 19 of 20, with the
survivors of ``zfp_top_eco``. Their proofs left empty logs at
``prlimit --cpu=20`` again.

Release 1.1 unchanged
---------------------

The DEF, netlist, SPEF, chain file and spare list of ``zfp_lane``,
``zfp_coord``, ``zfp_top``, ``zfp_lane_eco``, ``zfp_coord_eco`` and
``zfp_top_eco``, and the Liberty views of the four partitions' levels, are
byte for byte those of R16 (``cmp`` of the two build folders). Their
verdicts and figures are R16's. In R18's build, ``make eco`` after the
release's patches and test changes applied the read-back patches to a new
copy and synthesized the lane again, to the same netlist, and ran no layout
stage of the lane's ECO.

Release 1.2
-----------

The stage's DEF, netlist and path reports are byte for byte R18's. Own
checks on the assembly of ``zfp_lane_eco``, ``zfp_coord_meco`` and
``zfp_top_meco``:

.. code-block:: text

   SS func setup WNS 5.9 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   FF func hold WNS 10.7 ps TNS 0.0 ps failing endpoints 0 limit 0 PASS
   SS func clk insertion 448.7 ps at u_lane3/u_readback.copy[54]$_DFFE_PP_/CLK (16772 pins, 18 on macros) limit 590 PASS
   zfp_coord alone SS func clk internal skew 14.2 ps (279.7 at u_output_buffer.queue[1][42]$_DFFE_PP_/CLK to 293.9 at u_output_buffer.g_ram[1].u_ram.u_macro/clk) limit 35 PASS
   VDD sum of levels 2.935% limit 3.0% PASS
   scan zfp_coord chain 0 clk length 1339 inversions 1339 (inverters 0 of 42 repeaters) output inverted PASS
   scan zfp_top chain 0 clk length 16737 inversions 16801 (inverters 0 of 195 repeaters) output inverted PASS
   unit bench zfp_coord_registers_tb passed
   used by the change 17, left 123 (1.59% of the placed cells)

The ``clk`` pins at the top grew from 16,770 to 16,772 with the two spare
flops, and the coordinator's internal skew went from 14.4 to 14.2 ps. Its
worst hold in sign-off is +8.5 ps, against +8.7 ps for ``zfp_coord_eco``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R16)
     - Release 1.2 (R19)
   * - coordinator setup / hold (sign-off)
     - +33.8 / +8.7 ps
     - +33.8 / +8.5 ps
   * - flat setup SS / hold FF
     - +5.9 / +10.7 ps
     - +5.9 / +10.7 ps
   * - ``clk`` insertion / skew at SS
     - 448.7 / 38.6 ps
     - 448.7 / 38.6 ps
   * - IR sum VDD / VSS
     - 2.935% / 2.389%
     - 2.935% / 2.389%
   * - top power
     - 117.5 mW
     - 117.5 mW
   * - coordinator's chain 0
     - 1,337
     - 1,339
