signoff-e1: recovery flow, register-file clocks hooked on measured delay
========================================================================

``make signoff THREADS=8`` in the main checkout at commit 62a9db0. Synthesis,
floorplan and placement were the earlier runs' (their stage stamps matched,
so they did not run again). The tree step, global route, detailed routing, the
timing ECO, the final report, the GDS, the sign-off command and the project's
checks all ran from the changed tree step. ``signoff run signoff/rse.toml
--record -j 8`` then ran on the same results and wrote ``runs/signoff.csv``.

What changed against signoff-d1
-------------------------------

* **Register-file clocks.** Each register file's clock buffer had been hooked
  on the tree net whose arrival came closest to 70 ps ahead of the mean
  register arrival, less 30 ps for the buffer. The buffer and its input wire
  took 55 to 65 ps, so at FF the clock pins came only about 16 ps ahead of
  the registers (160 ps against a mean of 176.5 ps in signoff-d1). The tree
  step now hooks each buffer again on the delay measured from the tree net's
  driver, in three rounds, and moves it only for a gain of at least 5 ps.
  The pins land 47.3 to 73.6 ps ahead at SS with placement parasitics.
* **Leaf buffers.** A leaf buffer whose flops' centre lies more than 12 um
  away (40 um before) is moved there: 79 moved, against 16.
* **Timing ECO margins.** Hold below 2 ps (1 ps before) and setup below 35 ps
  (22 ps before), since the ECO's own reroute moved one hold endpoint by
  1.2 ps and the tag compare by 14 ps in signoff-d1.
* **Power outside the register files** is now a goal of the sign-off command
  (``power_mw - macro_power_mw`` as ``logic_power_mw``). The earlier note that
  goals take only single figures was wrong: that test had named the formula
  as a figure.

Attempts at the tree
--------------------

Two tree-step runs on the released placement (the tree stage alone, with the
flow's settings) came first:

* m1 measured the delay from the buffer's own input and hooked again in two
  rounds. That leaves out the input wire, and the pins landed 44 to 67 ps
  ahead at SS. The register-file class had none below zero and 359 below
  20 ps, and the repair inserted 410 hold buffers.
* m2 measured from the tree net's driver, in three rounds. The buffers swung
  between nets from round to round (17 moved in the third round), and the
  pins landed 44 to 66 ps ahead at SS (241 register-file endpoints below
  20 ps, 410 hold buffers).
* This run adds the 5 ps gain that a move must promise; 13 buffers still
  moved in the third round. Its tree inserted 517 hold buffers, more than
  m1 and m2, with 105 port endpoints left at 0 to 5 ps after repair against
  43 and 44 there. The cause of that difference was not traced.

Hold endpoints at the tree
--------------------------

The tree step's class report, endpoints below 20 ps at FF before repair,
signoff-d1 first and then this run::

    clock tree: class                        <-30    -30    -15    0-5   5-10  10-15  15-20  total
    clock tree: register file                   0     36    236    217    170    251    237   1147
    clock tree: register file                   0      0      0      7     66     84     82    239

The other classes hardly moved (functional 2,052 and 2,053, ports 884 and
877, scan links across leaves 482 and 482). The logs report 517 hold buffers
inserted at the tree (789 in signoff-d1), 427 at global route (376) and 271
in the ECO (about 360).

Flow's final report::

    final slow func: setup WNS 53.1 ps TNS 0.0 ps, hold WNS 15.3 ps TNS 0.0 ps
    final slow func: cells 32224, cell area 5217.1 um2, SLVT 0.44% of cells, utilization 52.1%
    final slow shift: setup WNS 701.5 ps TNS 0.0 ps, hold WNS 20.6 ps TNS 0.0 ps
    final fast func: setup WNS 248.1 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps

The timing ECO found 317 hold endpoints below 2 ps (worst -16.3 ps at FF),
inserted 271 hold buffers, changed 623 nets, returned 50 far ``BUFx5`` leaves
to ``BUFx12`` and routed every signal net again to 0 router violations.
Setup before the ECO was +61.4 ps under the flow's constraints, so its setup
repair did not run.

Verdicts
--------

``make signoff``, unedited::

    SIGNOFF FAIL rse (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record failed on cell area, setup slack and wire length against the
release 1.0 record, and on ``logic_power_mw``, which that record lacks;
this run was made to renew it. Every project check passed, among them
``check_release_targets`` (1,342 hold-repair cells) and
``check_port_clocks`` (worst 26.7 ps of 28), and scan shift through the
eight chains gave 0 wrong bits.

Figures
-------

=====================================  ==============  ==============  ==============  ===========
Figure                                 signoff-c2      signoff-d1      signoff-e1      1.1 target
=====================================  ==============  ==============  ==============  ===========
Cell area                              5,832.7 um2     5,241.3 um2     5,217.1 um2     5,400
Clock power (TT, workload)             5.55 mW         3.86 mW         3.83 mW         4.0
Power outside the register files       18.4 mW         16.4 mW         16.37 mW        16.5
Hold-repair cells                      6,048           1,527           1,342           1,500
Setup slack at SS                      +30.9 ps        +18.6 ps        +53.1 ps        +20
Hold slack at FF                       +9.3 ps         -0.15 ps        +1.1 ps         0 (limit)
Clock slew at TT                       39.9 ps         116.2 ps        45.3 ps         60 (limit)
Port skew (command)                    31.3 ps        n/a             28.5 ps         47.1 (limit)
Placed cells                           37,479          32,405          32,224
Wire length                            238,730 um      n/a             247,672 um
Static IR drop, VDD                    1.93%           1.81%           1.82%           2.5 (limit)
DRC, judged windows                    0               0               0
=====================================  ==============  ==============  ==============  ===========

Power, IR and every slack through a register file rest on the register
files' typical-only views and are estimates.

Clock power by part
-------------------

``make clock-power-report`` on this run::

    clock power: part                                cells  flops    pin fF   wire fF    int mW     sw mW
    clock power: clock gate ICGx1_ASAP7_75t_L           47      0      58.8       7.9     0.030     0.007
    clock power: leaf buffer BUFx12_ASAP7_75t_L         50    456     224.1     356.7     0.099     0.090
    clock power: leaf buffer BUFx5_ASAP7_75t_L         711   6730    3347.1    1412.5     0.805     1.009
    clock power: macro buffer BUFx12_ASAP7_75t_L        20      0    1000.0       3.7     0.121     0.522
    clock power: mixed buffer BUFx12_ASAP7_75t_L        15     25      80.7      47.6     0.093     0.067
    clock power: trunk buffer BUFx12_ASAP7_75t_L       177      0     704.8    1423.0     0.459     0.530
    clock power: total 3.830 mW

Hold-repair cells
-----------------

``check_release_targets`` on the routed netlist::

    check_release_targets: HB4xp67_ASAP7_75t_L 1341
    check_release_targets: HB4xp67_ASAP7_75t_SL 1
    check_release_targets: 1342 hold-repair cells of 32244 instances, at most 1500
    check_release_targets: PASS

Counted in the stage databases, the tree left 644 hold cells, global route
1,071 and the ECO 1,342, so global route added 427 and the ECO 271, as their
logs say. The tree's log reports 517 inserted hold buffers for its 644
cells; why the tree's report counts fewer cells was not traced. Of the cells, 384 sit on the 192 bits of each
event input port, which the port budget's zero minimum delay needs against
the gated entry registers.

Open
----

* The power outside the register files, 16.37 mW, lies 0.13 mW under its
  target.
* ``check_port_clocks`` reads 26.7 ps of port skew against its 28 ps.
