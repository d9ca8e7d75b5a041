place-1: repair buffers without supplies
========================================

The first placement (``make place``) stopped at the stage gate that the flow
runs after placement::

    FAIL supply pin place2605/VSS is unconnected
    ...
    FLOW FAIL: place gate: 2931 problems

The placement-stage repair inserts buffers after the last ``global_connect``,
so their VDD and VSS pins were on no net. The gate caught it, as it should.

Fix: ``global_connect`` runs again after repair in ``flow/rse_place.tcl``.
