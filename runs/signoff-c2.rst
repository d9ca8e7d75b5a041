signoff-c2: make signoff from a clean checkout, grid on M1 rails
=================================================================

``make signoff THREADS=8`` in a fresh clone of commit 439e0d0 with an empty
``build/`` folder: the reduced stack, synthesis, floorplan with the grid on
M1 rails alone (runs/pdn-3.rst), scan, placement, clock trees with the leaf
buffers beside their flops, routing and GDS, then ``signoff run
signoff/rse.toml -j 8``, then ``make scan-shift``, ``make project-checks``,
``make handoff`` and ``make handoff-bad``. Wall time 1 hour 4 minutes 31 seconds
(shared with a CI run and two sign-off runs for part of it), peak memory 9.0 GB. ``runs/signoff.csv`` had been recorded beforehand from a run of
the same design (below), and this run compared against it.

Flow's final report::

    final slow func: setup WNS 30.9 ps TNS 0.0 ps, hold WNS 26.1 ps TNS 0.0 ps
    final slow func: cells 37479, cell area 5832.7 um2, SLVT 1.12% of cells, utilization 55.0%
    final slow shift: setup WNS 701.7 ps TNS 0.0 ps, hold WNS 35.8 ps TNS 0.0 ps
    final fast func: setup WNS 245.6 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps
    final fast shift: setup WNS 812.3 ps TNS 0.0 ps, hold WNS 13.8 ps TNS 0.0 ps
    final: global route resource, demand, usage, overflow (H / V / total): Total 2176210 413407 19.00% 0 / 0 / 0
    final: detailed route violations: 0

The command's verdict line, unedited::

    SIGNOFF PASS rse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone. ``make signoff``
exited with status 0, and every project check, the hand-off views and their
checks on broken copies passed.

Timing
------

Setup at SS, 5% OCV and 28 ps of uncertainty, worst first. The core clock's
five worst paths are the ones that set the block's slack. Every path that
passes through a macro is an estimate, since the macros have typical-only
views.

========  =========================================  ==========================================  ==========  ===============================================
Group     Start                                      End                                         Slack (ps)  What limits it
========  =========================================  ==========================================  ==========  ===============================================
core_clk  ``rpt_ready`` (port)                       ``u_fifo.fifo_count[6]``                    +30.9       port: 375 ps input budget, then the FIFO count
core_clk  ``u_eg_stage.head_event[48]``              ``u_ig_stage.u_h1_gate.u_icg`` (enable)     +35.7       merge grant: head compare into a clock-gate enable
core_clk  ``rpt_ready`` (port)                       ``u_fifo.fifo_count[5]``                    +35.9       port and FIFO count, as the first
core_clk  ``u_eg_stage.head_event[48]``              ``u_eg_stage.u_h1_gate.u_icg`` (enable)     +49.0       merge grant: head compare into a clock-gate enable
core_clk  ``u_eg_stage.head_tag[0]``                 ``u_merge.sel_event[138]``                  +50.7       merge grant: tag compare into the select
fab_clk   ``u_ahb.phase_index[1]``                   ``ahb_hrdata[16]`` (port)                   +513.8      port: 1.25 ns output budget
crossing  ``u_epoch.clear_busy``                     ``u_cdc.u_clear_sync.meta``                 +701.7      crossing bound of one core period (941 ps)
========  =========================================  ==========================================  ==========  ===============================================

No CRC path, macro read or counter carry is among the worst five. The
fabric clock's own worst path is the AHB read data to its port. Hold is +9.3
ps at FF, +18.6 ps at TT and +26.1 ps at SS, in both modes.

Sign-off figures
----------------

=====================================  =================================================
Check                                  Result
=====================================  =================================================
IR drop (estimate)                     VDD 1.93% (13.5 mV), VSS 1.78% (12.5 mV)
Power on the workload at TT            191.2 mW, of it 172.9 mW macros (estimate)
DRC                                    0 judged markers on 50 of 247 windows; 45,232
                                       markers in 15 rules that stock blocks break too
LVS, equivalence, gate simulation      pass
Slew and capacitance at SS             worst 248.2 ps of 320, 12.0 fF of 23.0
Clock slew at TT                       39.9 ps of 60
Port skew                              31.3 ps of 47.1 (command); 26.4 ps of 28
                                       (``check_port_clocks``)
Router                                 0 violations, global route overflow 0
Cells                                  29,765 synthesized, 37,479 placed, 5,832.7 um2
Utilization                            49.96% starting, 55.02% placed
SLVT                                   1.12% of cells (report and check agree)
Supply layers                          M1 rails, via metal on M2 to M4 at most 11 nm past
                                       its cuts, M5 to M7 straps
Reserved M7 tracks, layers above M7    0 shapes within 48 nm, 0 shapes
Scan shift                             8 chains, 7,152 flops, 0 wrong bits
Coverage                               100% lines, 99.4% branches
Mutants                                30 of 30, 17 of 20 (survivors 94, 103, 105)
Record                                 17 of 17 within 2% of ``runs/signoff.csv``
=====================================  =================================================

Record run and the figures that moved
-------------------------------------

Before this run the design of commit 439e0d0 was built in a work tree from
the floorplan and placement of attempt A of run pdn-3, with the same flow
files, at 8 threads, and ``signoff run signoff/rse.toml --record -j 8`` on
its results gave SIGNOFF PASS (28 passed) and wrote ``runs/signoff.csv``.
Two earlier tries of that run failed and changed the design:

- With only the first leaf-buffer rule, a second leaf of
  ``u_eg_stage.g_entry[1].entry_clk`` stood 58 um from its 12 flops behind
  one of the tree builder's dummy loads, which the rule had skipped, and gave
  71.2 ps of clock slew at TT at 11 pins. The rule now takes dummy loads
  along. That try also had 3 pins at 322.8 ps of signal slew against 320,
  on a net that a weak hold buffer (``HB4xp67``) drove 32 um each way.
- A step after detailed routing that extracted the wires and swapped such a
  driver to SLVT damaged the wires, because the extraction ran inside the
  routing stage (8,190 M2 minimum-area and 10,245 V1 enclosure markers, 11
  shapes missing from the GDS). The step was dropped, and that run's routing
  stage was run again without it.

This run's figures lay within the record's 2%, but several moved:

======================  ===============  =============
Figure                  Record run       signoff-c2
======================  ===============  =============
synth_cells             29,610           29,765
cell_area_um2           5,853.4          5,832.7
setup_slack_ns          0.0386           0.0309
hold_slack_ns           0.0070           0.0093
wire_length_um          237,915          238,727
======================  ===============  =============

The synthesized netlists differ. In the record run's work tree the source
files were newer than the copied results, so the flow scripts' own
dependency check ran synthesis again inside the floorplan step, under the
floorplan's list of excluded cells, which lets SLVT in. That netlist holds
2,973 SLVT cells, where synthesis under its own list gives none, and the
whole layout followed from it (5.68% SLVT against 1.12% here). The netlist of
a clean checkout is the same in both checkouts that were built here (this
clone and the main working copy, 29,765 cells, equal apart from source
paths). To remove the cause, ``runs/signoff.csv`` was recorded again from
this run's results (``signoff run signoff/rse.toml --record -j 6``, SIGNOFF
PASS, 28 passed). A second clean-checkout run against the new record was
not made.

The flow's final report now counts SLVT over the same cells as
``check_slvt_share``. In signoff-c1 the report gave 2.2% because it counted
the SLVT fill and decap cells against the logic cells, while the check gave
1.10% of the logic cells. Both give 1.12% of cells here.

Not checked: the command's DRC ran on 50 of the die's 247 windows. A second
draw on the record run's results, which have the same grid (``--only drc
--seed 2``), also found 0 judged markers. Current density at the feed sites
has no rule in the kit.
