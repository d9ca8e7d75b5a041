signoff-e2: release 1.1, clean-checkout sign-off and release run
================================================================

``make signoff THREADS=8`` from a clean clone of commit 42bbc8e with an
empty build folder and an empty HOME, then ``signoff run signoff/rse.toml
--release -j 8`` in the same clone on its results, with its own output
folder. The record it compared against is the one that run signoff-e1
renewed (``runs/signoff.csv`` at 42bbc8e). The whole ``make signoff`` took
76 min 51 s; a CI run shared the machine for its first 11 minutes.

Verdicts, unedited::

    make signoff:        SIGNOFF PASS rse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff --release:   SIGNOFF PASS rse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone, ``antenna`` because
the kit has no antenna rules, and the other four because the configuration
has no frozen design, rebuilt view, hardened block or planted fault. The
record check passed (its 18 items: 17 figures within 2%, none unlisted).
Every project check passed, among them ``check_release_targets`` (1,342
hold-repair cells, at most 1,500) and ``check_port_clocks`` (worst 26.7 ps
of 28); scan shift through the eight chains gave 0 wrong bits; ``make
handoff`` passed every check on the written views and ``make handoff-bad``
saw each of them fail on its broken copy.

Repeatability
-------------

The placed and the tree databases (``3_place.odb``, ``4_1_cts.odb``), the
routed netlist (``6_final.v``) and all fifteen hand-off views of this run
are identical by checksum to those of signoff-e1, which ran in the main
checkout on the placement of earlier runs (the views compared by
``build/handoff/manifest.txt``). Sign-off's figures are equal but for the RTL
simulation's run time, and so are the flow's final report, the feed-site
currents and the clock power report. The GDS and SPEF checksums therefore
reproduce from a clean checkout.

Figures against release 1.0
---------------------------

=====================================  ==============  ==============  ===========
Figure                                 1.0 signoff-c2  1.1 signoff-e2  1.1 target
=====================================  ==============  ==============  ===========
Cell area                              5,832.7 um2     5,217.1 um2     5,400
Clock power (TT, workload)             5.55 mW         3.83 mW         4.0
Power outside the register files       18.4 mW         16.37 mW        16.5
Hold-repair cells                      6,048           1,342           1,500
Setup slack at SS                      +30.9 ps        +53.1 ps        +20
Hold slack at FF                       +9.3 ps         +1.1 ps         0 (limit)
Hold slack at TT and SS                +18.6, +26.1    +6.5, +15.3     0 (limit)
Clock slew at TT                       39.9 ps         45.3 ps         60 (limit)
Port skew, command                     31.3 ps         28.5 ps         47.1 (limit)
Placed cells                           37,479          32,224
Total power (TT, workload)             191.2 mW        189.2 mW
Static IR drop, VDD and VSS            1.93%, 1.78%    1.82%, 1.75%    2.5 (limit)
DRC, judged windows                    0               0
=====================================  ==============  ==============  ===========

Power, IR and every slack through a register file rest on the register
files' typical-only views and are estimates. The hold and clock power report
lines of this database are those of runs/signoff-e1.rst, since the databases
are the same; ``make clock-power-report`` on this run::

    clock power: part                                cells  flops    pin fF   wire fF    int mW     sw mW
    clock power: clock gate ICGx1_ASAP7_75t_L           47      0      58.8       7.9     0.030     0.007
    clock power: leaf buffer BUFx12_ASAP7_75t_L         50    456     224.1     356.7     0.099     0.090
    clock power: leaf buffer BUFx5_ASAP7_75t_L         711   6730    3347.1    1412.5     0.805     1.009
    clock power: macro buffer BUFx12_ASAP7_75t_L        20      0    1000.0       3.7     0.121     0.522
    clock power: mixed buffer BUFx12_ASAP7_75t_L        15     25      80.7      47.6     0.093     0.067
    clock power: trunk buffer BUFx12_ASAP7_75t_L       177      0     704.8    1423.0     0.459     0.530
    clock power: total 3.830 mW

Not checked: current density at the feed sites (the kit has no rule), DRC
outside the 50 sampled windows of the die's 247, and the register files'
own layout, which the kit does not give.
