====
Runs
====

Each run that decided something is recorded here, failed ones too. Setup
slack is at SS, 0.63 V, 100 C with 5% OCV, 10% on the macros (typical-only
views, so every figure that passes through a macro is an estimate) and 28 ps
of uncertainty, with placement parasitics before routing. Area is standard
cells without macros, taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `pdn-1 <pdn-1.rst>`_
     - floorplan, stopped in the power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,283 (synthesis)
   * - `place-1 <place-1.rst>`_
     - placement, stopped at the stage gate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,792
   * - `place-2 <place-2.rst>`_
     - placement
     - +90.3
     - 0
     - not judged
     - 0 (global route probe)
     - not run
     - 4,792
   * - `place-3 <place-3.rst>`_
     - placement
     - +116.7
     - 0
     - not judged
     - not run
     - not run
     - 4,914
