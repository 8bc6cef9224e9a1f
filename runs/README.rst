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

Each run has a short record in this folder under its number.
