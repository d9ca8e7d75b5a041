signoff-d1: recovery flow, sign-off of the record candidate
============================================================

``make signoff THREADS=8`` in the main checkout at commit d87b429. Synthesis,
floorplan and placement were the previous run's, whose stage inputs are
unchanged since (their stamps were written and the results kept). The tree,
global route and detailed routing were the second routed run's
(runs/cts-b.rst, commit 524501b with the ECO of 37361ed). The timing ECO of
d87b429 ran by hand on that run's routed and filled database with the
commands of the route stage, and ``make signoff`` then ran the final report,
the GDS, the sign-off command and the project's checks. It was meant to give
the new record, and it does not sign off.

Flow's final report::

    final slow func: setup WNS 18.6 ps TNS 0.0 ps, hold WNS 13.5 ps TNS 0.0 ps
    final slow func: cells 32405, cell area 5241.3 um2, SLVT 0.38% of cells, utilization 52.2%
    final fast func: setup WNS 250.9 ps TNS 0.0 ps, hold WNS -0.1 ps TNS -0.1 ps
    final: detailed route violations: 0

The command's verdict line, unedited::

    SIGNOFF FAIL rse (not signed off): 25 passed; failed: slack, clocks, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The failures:

* ``slack``: hold at FF -0.15 ps on one endpoint of 16,801,
  ``u_eg_stage.g_entry[1].entry_event[171]`` to ``u_eg_stage.h1_event[171]``.
  The ECO repairs hold to 1 ps and then routes every net again, and that
  routing moved this endpoint by 1.15 ps.
* ``clocks``: 116.2 ps of slew at TT on 9 clock pins (limit 60), the flops
  of ``clknet_3_7_0_u_window.g_entry[6].entry_clk``. Its driver stands about
  30 um from its eight flops and was returned to ``BUFx12`` by the ECO, which
  changed the slew only from 121.5 ps, so the routed leaf wire sets it, not
  the buffer. The first routed run, whose ECO did not route every net again,
  had 57.0 ps of clock slew.
* ``goals``: setup slack 18.6 ps against the release target of 20 ps. The
  worst path is the tag compare from ``u_eg_stage.head_tag`` into
  ``u_merge.sel_event``. The ECO's setup repair did not run, since the
  routed database read 32.4 ps under the flow's constraints before the ECO.
* ``record``: cell area and wire length moved more than 2% against the
  release 1.0 record, which was expected and is why the run was made.

``check_release_targets`` failed on 1,527 hold-repair cells against 1,500
(789 after the tree, 376 at global route, the rest in the ECO). Every other
project check, scan shift through the eight chains (0 wrong bits) and the
synthesized netlist's Vt check passed.

Figures against release 1.0
---------------------------

=====================================  ==============  ==============  ===========
Figure                                 signoff-c2      signoff-d1      1.1 target
=====================================  ==============  ==============  ===========
Cell area                              5,832.7 um2     5,241.3 um2     5,400
Clock power (TT, workload)             5.55 mW         3.86 mW         4.0
Power outside the register files       18.4 mW         16.4 mW         16.5
Hold-repair cells                      6,048           1,527           1,500
Setup slack at SS                      +30.9 ps        +18.6 ps        +20
Hold slack at FF                       +9.3 ps         -0.15 ps        0 (limit)
Clock slew at TT                       39.9 ps         116.2 ps        60 (limit)
Placed cells                           37,479          32,405
Static IR drop, VDD                    1.93%           1.81%           2.5 (limit)
DRC, judged windows                    0               0
=====================================  ==============  ==============  ===========

Power and IR figures rest on the register files' typical-only views and are
estimates. The record (``runs/signoff.csv``) was not renewed from this run.

Clock power by part
-------------------

``make clock-power-report`` on signoff-c2 (release 1.0)::

    clock power: part                                cells  flops    pin fF   wire fF    int mW     sw mW
    clock power: clock gate ICGx1_ASAP7_75t_L           47      0      58.8       7.9     0.030     0.007
    clock power: dummy load                            630      0       0.0       0.0     0.210     0.000
    clock power: leaf buffer BUFx12_ASAP7_75t_L        758   7183    4684.3    1966.3     2.032     1.354
    clock power: macro buffer BUFx12_ASAP7_75t_L        20      0    1000.0       3.7     0.121     0.522
    clock power: mixed buffer BUFx12_ASAP7_75t_L        16     28      94.4      72.0     0.099     0.087
    clock power: trunk buffer BUFx12_ASAP7_75t_L       178      0    1248.9    1221.4     0.465     0.613
    clock power: total 5.538 mW

and on signoff-d1::

    clock power: part                                cells  flops    pin fF   wire fF    int mW     sw mW
    clock power: clock gate ICGx1_ASAP7_75t_L           47      0      58.8       8.0     0.030     0.007
    clock power: leaf buffer BUFx12_ASAP7_75t_L         98    857     421.2     683.9     0.132     0.123
    clock power: leaf buffer BUFx5_ASAP7_75t_L         661   6324    3138.7    1298.6     0.786     0.976
    clock power: macro buffer BUFx12_ASAP7_75t_L        20      0    1000.0       3.9     0.120     0.522
    clock power: mixed buffer BUFx12_ASAP7_75t_L        17     30      89.5      60.0     0.106     0.078
    clock power: trunk buffer BUFx12_ASAP7_75t_L       177      0     737.3    1309.9     0.459     0.524
    clock power: total 3.861 mW

The leaf buffers' internal power fell from 2.03 to 0.92 mW, the dummy loads'
0.21 mW went, and the trunk's pin load fell from 1,249 to 737 fF with the
smaller leaf inputs.

Next
----

The last level of a gated branch, which drives flops from up to 40 um away,
should be moved to its flops in the tree step as the leaves beyond 40 um
are, so that the long wire carries one buffer input on the trunk layers.
The hold ECO needs a second pass, or a margin that covers the movement of
its own routing, and the hold-cell count then needs about 30 fewer cells.
None of this was run.
