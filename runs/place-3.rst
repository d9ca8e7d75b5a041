place-3: placement at WINDOW_DEPTH 12
=====================================

``make ci`` from a clean checkout (commit "README with targets, results and
status", 8 threads), the first placement with the window pushed at ``dec``
and WINDOW_DEPTH 12. The whole CI target took 7 minutes 15 seconds.

Synthesis and placement::

    synth: cells 29921 (no taps or macros), flops 7164 (0 scan), clock gates 47, macros 20
    place: cells 29763 (no taps or macros), flops 7164 (7162 scan), clock gates 47, macros 20
    place: SLVT 102 of 29763 cells (0.3%)
    place: die 180.630 x 120.420 um, core 20720.4 um2, utilization 50.6%
    worst slack max 116.7
    tns max 0.0

The outline grew with the synthesized area, from 179.82 x 119.88 um to
180.63 x 120.42 um. The worst endpoint is still ``u_merge.accept_tag[3]``,
now at +116.7 ps; the next are CRC partials in ``h1`` (+140.7 ps) and the
counters (+148.9 ps). The early sign-off run on this database passed its
placement (taps), sdc, constrained and exceptions checks, and the floorplan
check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2 (depth 8)
     - place-3 (depth 12)
   * - Synthesized cells
     - 29,376
     - 29,921
   * - Placed cells
     - 29,308
     - 29,763
   * - WNS at SS
     - +90.3 ps
     - +116.7 ps
   * - Utilization
     - 50.5%
     - 50.6%

The picture ``rse_place.png`` in this folder is this placement, reduced.
The egress input stage is placed near the centre rather than in the east
band; timing is met, so no region was drawn for it. Hold, routing and the
shift mode were not judged in this run.
