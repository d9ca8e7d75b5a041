place-2: first placed timing
============================

``make place`` on the RTL at WINDOW_DEPTH 8 (8 threads, about 5 minutes from
synthesis). Synthesis mapped 29,376 cells with 6,931 flops and 43 clock
gates, 4,283 um2 of cells. The outline came out at 179.82 x 119.88 um
(20,530 um2 of core, 49.8% at the floorplan), smaller than the 195 x 130 um
of the first estimate because synthesis found fewer cells than planned.

The gate first stopped on one finding::

    FAIL constraints: input_delay: core_rst_n
    FLOW FAIL: place gate: 1 problems

``core_rst_n`` is asynchronous and bounded by ``set_max_delay -from``, as
the crossing rules want, so it has no input delay on purpose. The gate now
exempts inputs that a ``set_max_delay -from [get_ports ...]`` bounds; the
early sign-off run judges the same port as constrained.

Placed result::

    place: cells 29308 (no taps or macros), flops 6931 (6929 scan), clock gates 43, macros 20
    place: SLVT 152 of 29308 cells (0.5%)
    place: die 179.820 x 119.880 um, core 20530.4 um2, utilization 50.5%
    worst slack max 90.3
    tns max 0.0

The worst endpoints are ``u_merge.accept_tag[3]`` (+90.3 ps) and
``u_fifo.fifo_count[6]`` (+94.6 ps). Both start at a port (the event valid
inputs with their 425 and 470 ps budgets, and ``rpt_ready`` with 375 ps) and
run through a few gates into a counter. A global-route probe on this
database showed no overflow and 15% use of M2 to M7, 0.1% on M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (target)
     - After
   * - Placed WNS at SS
     - -47 ps or better
     - +90.3 ps
   * - Placed cells
     - 50,000 planned
     - 29,308
   * - Utilization
     - 50%
     - 50.5%

Hold, routing, DRC and the shift mode were not judged in this run.
