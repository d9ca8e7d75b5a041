route-b: first routed database
==============================

A trial run in its own work folder (``FLOW_WORK=build/pd``, variant b) of
the clock-tree, routing and GDS stages, on the WINDOW_DEPTH 12 placement from
before the input-buffer change. Each macro got a BUFx12 beside its clock pins,
fed from the ungated tree net whose arrival is nearest the mean register
arrival less 100 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
   * - clock tree, before repair
     - -91.4 ps
     - -53.0 ps
     - n/a
     - -39.3 ps
   * - clock tree, after repair
     - +1.0 ps
     - +15.3 ps
     - +174.7 ps
     - +5.6 ps
   * - global route
     - +2.1 ps
     - +18.6 ps
     - +193.0 ps
     - +3.3 ps

``core_clk`` arrives at the registers 255 to 333 ps after the port at SS,
``fab_clk`` 163 to 181 ps. Hold repair inserted 4,639 buffers (+4.4% area).
Global route had no overflow (M2 27.6%, M3 28.7%, M7 0.5%). Detailed routing
took 20 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.

Wire 238,163 um, 510 um of it on M7, and 378,947 vias. The GDS was written,
with the register files as empty cells. ``make check-m7-reserved`` on the
routed database found no M7 shape within 48 nm of a reserved centre (941
tracks; the closest wire 48 nm away), and failed, as it must, on a copy with
one M7 wire planted 8 nm from a centre.
