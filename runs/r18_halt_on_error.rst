R18: halt on error made in metal, on R16's build
================================================

The development run of release 1.2, in the project's checkout on a copy of
R16's build folder (release 1.1, commit ``dd1de87``'s layouts), at 8
layout threads. It covers the gate-level change, the metal-only stage, the
new paths' timing, the bench and the first sign-off of ``zfp_coord_meco``
and ``zfp_top_meco``. The clean run from a fresh clone is R19.

The change
----------

We synthesized the patched coordinator with the frozen script and compared
it with the routed netlist of ``zfp_coord_eco`` endpoint by endpoint. Seven
register inputs differ: ``hold``, ``step_go``, bits 0, 2 and 3 of the
station's ``result_data``, and the two new registers. Each was rebuilt from
nets of the routed netlist and 15 spare gates, and SAT sweeping proved all
seven equal to the patched synthesis before the change file was written.
The same comparison of the unchanged netlist failed on exactly those seven.
After the stage, all 1,791 endpoints of the patched synthesis were proved
equal to the stage's netlist, with the two spare flops paired to the new
registers.

.. code-block:: text

   METAL 66 pins moved, 46 nets changed, 24 cells touched
   METAL spare_10_flop spliced into chain 0 after u_registers.halt_mode[1]$_SDFFE_PP0P_
   METAL spare_6_flop spliced into chain 0 after u_station.result_data[3]$_DFFE_PP_
   METAL 0 routing violations
   METAL 0 other nets rewired by the router, 0 after DRT-1231
   METAL 17 spares used, 137 listed free or tie
   layers routed by the rewired nets: M1 M2 M3 M4 M5 M6; vias: VIA12 VIA23 VIA34 VIA45 VIA56

The stage takes two seconds, and ran twice with byte-equal DEF and netlist.
Two bad change files failed before any edit or at the splice check: one
without the next flop's scan input moved ("u_reduce.sat_event/SI is not on
spare_10_flop/QN"), and one that named a flop on no chain. The lane's
metal trial ran again through the reworked stage with the same result as
in R16 (one spare buffer, three nets rerouted, no violation).

Timing of the new paths is in the integration notes, section "Halt on error
in metal". The worst new path has +185.8 ps of setup at SS in the plan and
+196.9 ps after routing, and the least hold at FF is +29.6 ps in the plan
and +30.2 ps after routing, on the splice into ``result_data[14]``. The
coordinator's worst slack stayed at +19.6 ps setup (SS, flow report) and
+10.7 ps hold (FF).

Bench
-----

The first bench reached inside the design, for assertions on the step
commands and for a forced error event, and had 16 runs. Sign-off's
``design`` check refused both (twelve runs at most, nothing inside
``dut``). We moved the first-step wait and the stop into assertions of the
scheduler, merged the three halt-on-error runs into ``halt_error`` and both
backpressure seeds into one run, and moved the event that meets a
``CONTROL`` write into a unit bench of the register block. The twelve runs
take 26 s together in Verilator. ``halt_error_rate``'s count of waited first
steps had read 0 in Verilator, which runs no action of a cover property,
before this rework. Bench mutants of the scheduler and the register block
(the wait removed, the stop a cycle late, the write winning over the event,
the old ``ID`` revision and others) each failed a run.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL zfp_coord_meco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 597 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL zfp_top_meco (not signed off): 28 passed; failed: mutants, levels, record; not applicable: antenna, rebuilt, faults

``record`` failed because ``runs/signoff.csv`` had no rows for the new
configurations yet, and the top's ``levels`` because the coordinator's run
said FAIL for that reason. The top's survivors are those of
``zfp_top_eco``. The one mutant drawn in the new logic, ``!running``
stuck at 1 in the first-step wait, was caught at the coordinator's level
by ``halt_error``. The proofs of the survivors ran with the same command
line as before (``prlimit --cpu=20``) and left empty logs.

``frozen`` first failed on the two spare flops' new clock sinks, and
``crossings`` on the held ring words that now reach ``hold`` and the two
spare flops. Both were listed in ``zfp_coord_meco``'s configuration (design
review rows H5 and H6).

Left unchecked
--------------

- While the flow was wired up, a dry run of ``make signoff`` started the
  sign-off command on ``zfp_lane``, ``zfp_coord``, ``zfp_top`` and
  ``zfp_lane_eco`` in this build, since make runs recipes that call
  ``$(MAKE)``. Their folders were run again. R19 starts from an empty
  folder, so no figure of this release comes from them.
- No channel set saturates an RB's last step, so the first-step wait is
  held by the scheduler's assertion and the interval, not by a stop there.
