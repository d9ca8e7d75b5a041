eco-1: first repair ECO on the routed database
==============================================

``make eco RESULTS=build/eco THREADS=8`` on a copy of the signoff-base1
database and its SPEF (``flow/rse_eco.tcl``): both corners loaded, the flow's
SDC, fill removed, incremental global route, ``repair_design`` and
``repair_timing -hold`` with a 5 ps margin, detailed placement, the wires of
every net whose pins changed destroyed, then detailed routing and fill
again. 13 minutes 55 seconds.

The first attempt stopped in detailed routing on a net the repair had not
touched::

    [ERROR DRT-1231] ... u_test.macro_lookup[66]$_DFF_P_/SE ... no access point

which is the case the router is known for after an ECO. The script now
destroys the named net's wires and routes again, up to eight times; the
third attempt needed one retry and ended clean::

    [INFO DRT-0199]   Number of violations = 0.

Figures under the flow's SDC (test ports free, so stricter than sign-off's
modes), parasitics extracted after routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slew violations
     - 40
     - 0
   * - Hold WNS, SS
     - -61.3 ps
     - +19.7 ps
   * - Hold WNS, FF
     - -41.4 ps
     - +5.1 ps
   * - Setup WNS, SS
     - -26.0 ps
     - -23.4 ps
   * - Router violations
     - 0
     - 0

One buffer cleared the 40 slew pins (one net) and 14 hold buffers fixed 15
endpoints. The flow SDC's setup miss at SS is not in sign-off's modes
(+4.6 ps there); it was not analysed. The sign-off command has not run on
the ECO's database yet, and the ECO is not yet a stage of ``make signoff``.
