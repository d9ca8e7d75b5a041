signoff-i1: release 1.2, clean-checkout sign-off of release 1.1 and ECO 1
=========================================================================

``make signoff THREADS=8`` from a clean clone of commit ff9c898 with an
empty build folder and an empty HOME. It rebuilt release 1.1 to GDS, ran
``signoff run signoff/rse.toml``, the project checks, the hand-off views and
their checks on broken copies, then ECO 1 (``make eco1-signoff``): the
patched sources, their synthesis, the ECO stage on the rebuilt routed
database, ``signoff run signoff/rse_eco1.toml`` and every project check on
the ECO's database, netlist and views. The record it compared against is
``runs/signoff.csv`` at ff9c898 (release 1.1's rows from run signoff-e1,
ECO 1's from attempt 8 of run eco1-1). A CI run of commit ced8daf shared
the machine for 14 minutes during its release part. The whole ``make
signoff`` took 147 min 26 s.

After it, in the same clone and on its results, each with its own output
folder: ``signoff run signoff/rse.toml --release -j 8`` (11 min), and
``signoff run signoff/rse_eco1.toml -j 8 --record`` (14 min) followed by
``signoff run signoff/rse_eco1.toml --release -j 8`` (13 min). The
``--record`` run wrote ECO 1's 19 figures to ``runs/signoff.csv`` in place
of attempt 8's (each within 1% of them) and compared none; the
``--release`` run of ``rse_eco1`` then compared 21 items with those rows.
The row ``eco1:check_eco_lef`` of ``signoff/pending`` is the project's own
key and is not one of the command's checks, so ``--release`` did not count
it as open.

Verdicts, unedited::

    make signoff, rse:        SIGNOFF PASS rse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff, rse_eco1:   SIGNOFF PASS rse_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    --record, rse_eco1:       SIGNOFF PASS rse_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    --release, rse:           SIGNOFF PASS rse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    --release, rse_eco1:      SIGNOFF PASS rse_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone (no locked limits
beside it), ``antenna`` because the kit has no antenna rules, and
``rebuilt``, ``levels`` and ``faults`` because neither configuration lists a
rebuilt view, a hardened block or a planted fault; ``frozen`` applies to
ECO 1 alone. In ``make signoff`` the record check passed on both (18 of 18
items for ``rse``, 21 of 21 for ``rse_eco1``, each figure within 2%).

Release 1.1, rebuilt
--------------------

All fifteen hand-off views have the checksums of the README's Release 1.1
section (``build/handoff/manifest.txt``, equal to that of run signoff-h1).
Sign-off's figures equal those of signoff-e2: SS setup +53.1 ps, FF hold
+1.1 ps, cell area 5,217.1 um2, clock power 3.83 mW, 16.37 mW outside the
register files, 32,224 placed cells, M7 wire 858.4 um. Every project check
passed (``project checks: PASS``), scan shift through the eight chains gave
0 wrong bits, and ``make handoff-bad`` saw every view check fail on its
broken copy.

ECO 1
-----

The stage gave the same result as attempt 9 of run eco1-1, which ran the
same scripts in another clone: the same change list
(``eco1_changes.tsv``) and routed netlist (``6_final.v``) by checksum, and
the same fifteen hand-off view checksums (README, Release 1.2).

============================  =======================================
Step                          Result
============================  =======================================
Edit                          494 cone cells and 3 registers added,
                              390 cells swept, 746 changed nets
First routing                 750 nets, 137 violations; 520, 1; 11, 0
                              (1,100 nets)
Extracted, own session        SS setup -107.4 ps, FF hold -2.0 ps
Setup repair                  38 new cells to SLVT, SS +31.2 ps
Hold repair                   34 delay cells
Second routing                68 nets, 0 violations in one round
============================  =======================================

The command's figures, before (release 1.1, this run) and after:

=====================================  ==============  ==============  ====================
Figure                                 Release 1.1     ECO 1           Target of ECO 1
=====================================  ==============  ==============  ====================
``cells_added``                                        531             at most 650
``cells_removed``                                      390
``cells_resized``                                      0
``cells_moved``                                        0               0
``nets_rerouted``                                      1,520           at most 1,650
Setup slack at SS                      +53.1 ps        +31.2 ps        at least +20
Hold slack at FF, TT, SS               +1.1, +6.5,     +1.0, +5.5,     0 (limit)
                                       +15.3 ps        +13.8 ps
Cell area                              5,217.1 um2     5,227.8 um2     at most 5,400
Clock power (TT, workload)             3.83 mW         3.85 mW         at most 4.0
Power outside the register files       16.37 mW        16.41 mW        at most 16.5
Total power (TT, workload)             189.2 mW        189.3 mW
Placed cells                           32,224          32,365
Static IR drop, VDD                    1.82%           1.82%           2.5 (limit)
Clock slew at TT                       45.3 ps         45.3 ps         60 (limit)
M7 wire                                858.4 um        815.9 um
Hold-repair cells                      1,342           1,376           at most 1,500
=====================================  ==============  ==============  ====================

Power, IR and every slack through a register file rest on the register
files' typical-only views and are estimates. The bench on the patched RTL:
``test=report_all`` took 1000 reports per 1000 cycles at a latency of 9
cycles; lines 100%, branches 99.4%; mutants 100% and 85% (control),
survivors 94, 103 and 105 as in release 1.1.

``make eco1-checks``:

- Scan shift through the eight chains of the ECO's netlist (7,155 scan
  flops; chain 0 has 978 and chain 7 has 315 with the new registers): 0
  wrong bits.
- Every project check passed (``project checks: PASS``), among them
  ``check_release_targets`` (1,376 hold-repair cells), ``check_port_clocks``
  (worst 26.7 ps of 28), ``check_x_after_reset``, ``check_supply_layers``,
  ``check_m7_reserved`` and ``check_gds_layers`` (no shape above M7); and
  each failed on its broken input.
- ``check_eco_frozen``: the stage's change list gives the committed frozen
  table; it failed on a list with one instance more.
- ``make handoff`` on the ECO's database passed every view check, and
  ``make handoff-bad`` saw each fail on its broken copy.
- ``check_eco_lef`` failed, and was reported as open (the row
  ``eco1:check_eco_lef`` of ``signoff/pending``): header, pins (names,
  order, shapes) and M1 equal to release 1.1's abstract; M7 583 of 585
  obstructions, none new; M2 to M6 differ (75 to 523 rectangles a layer
  only in release 1.1's). It failed on a copy with one M7 obstruction
  more.

Not checked: current density at the feed sites (the kit has no rule), DRC
outside the sampled windows, and the register files' own layout, which the
kit does not give.
