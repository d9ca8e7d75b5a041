eco1-1: the ECO 1 stage on the routed release 1.1 database
==========================================================

ECO 1 (CTRL.REPORT_ALL, doc/plan.rst, ECO 1) made by ``make eco1
THREADS=8`` on the release 1.1 database of run signoff-g1. Run signoff-g1 is
``make signoff THREADS=8`` from a clean clone of commit bd59433 with an empty
build folder and an empty HOME: it rebuilt release 1.1 in 73 minutes and gave
``SIGNOFF PASS rse: 28 passed`` (record 18 of 18), every project check and
hand-off check passed, and all fifteen hand-off views had the checksums of
the README's Release 1.1 section. That run's ECO part, from the scripts of
bd59433, was stopped and is not counted here.

Run signoff-h1 is the same command from a clean clone of commit 615afa8
with an empty build folder and HOME: its release part gave ``SIGNOFF PASS
rse: 28 passed`` again, every project check and hand-off check passed, and
all fifteen views had the checksums of the README's Release 1.1 section. Its
ECO part was stopped in its first routing round, since the scripts changed.

Attempts
--------

Each attempt is the same stage from the same database and the same
patched
synthesis (134 changed compare points, 494 cone cells, 3 registers). The
edit step gives the same result each time: 497 cells added, 390 removed by
the sweep, 38,779 fill cells taken out around the new cells, the three
registers stitched into chain 7 (``fab_clk``, 315 flops) and chain 0
(``core_clk``, 978 flops), and the start timing of release 1.1 (SS setup
+53.1 ps, FF hold +1.1 ps).

1. Previous checkout, five routing rounds, neighbours released only around
   violations against held wiring: 746 nets with 121 violations left, then
   1,000 with 19, 1,056 with 16 and 1,107 with 8. The machine was shut down
   in the fifth round.

2. Main checkout, on a copy of signoff-g1's release database, up to eight
   rounds, neighbours released around every violation (0.2 um of one
   against held wiring, 0.4 um of one between changed nets). The first
   routing ended clean in four rounds:

   =====  ============  ===============  ====================
   Round  Nets routed   Violations left  Held nets released
   =====  ============  ===============  ====================
   1      746           121              327
   2      1,073         10               61
   3      1,134         8                31
   4      1,165         0
   =====  ============  ===============  ====================

   Extracted in the repair step's own session, SS setup was -107.2 ps (5
   endpoints) and FF hold -3.7 ps (TNS -23.5 ps). The setup path runs from
   the new core copy ``u_cdc.core_ctrl[2]`` through ``dec_report``'s OA21 and
   a buffer into the REPORTS counter's carry chain (seven OR levels) to
   ``u_counters.reports[47]``: the counter's enable now passes two more gates.
   The hold misses lie on frozen paths whose nets the routing rounds
   released and routed again, eleven of them into ``wdata_in`` of FIFO bank
   3.

   ``repair_timing -setup`` then stopped with signal 11 in
   ``grt::GlobalRouter::getPinGridPositions`` (its buffering), with
   ``-skip_buffering`` in ``GRouteDbCbk::instItermsDirty`` on the first
   ``swapMaster`` (its Vt swap), and the same after ``estimate_parasitics
   -placement``; ``global_route`` in that session wrote no routing. The
   database has detailed wiring and no global routing, and the resizer
   takes the parasitics of each net it changes from the global router.

   The repair step now does its own, smaller repair with extracted
   parasitics: each new cell on a path below the 35 ps margin at SS takes
   the SLVT twin of its master (same footprint and pins), and each endpoint
   below zero at FF, or below 5 ps on a path through a new cell, gets an
   ``HB1xp67`` delay cell in front of its pin where setup leaves 60 ps. It
   swapped 36 cells, which took SS setup to +35.2 ps, and added 15 delay
   cells, which took FF hold to +0.1 ps before their two wires are
   extracted.

   The 30 nets of the delay cells were then routed alone around the held
   wiring of the first routing: 29 violations, 110 held nets released, 140
   nets with 177 violations, 816 released. The union with the first
   routing's nets was 2,062, over the target of 1,650, and the attempt was
   stopped.

3. A clean clone of commit e074ef4 with run signoff-g1's build folder
   (release stages reused by their content stamps), ``make eco1
   THREADS=8``: the delay cells' nets routed again together with every net
   of the first routing, 1,195 nets, from scratch. The edit step, the first
   routing and the repair gave the same figures as attempt 2, to the
   violation. The second routing's first round fell from 7,353 violations to
   1,828 in six iterations (the first routing's fourth round, with 1,165
   nets, fell from 5,021 to 8), and the attempt was stopped.

   The delay cells are the cause: eleven of the fifteen stand in one column
   at the west edge of FIFO bank 3, in front of its ``wdata_in`` pins, the
   densest pin field of the block, and every one of their misses came from
   a frozen net that the first routing had released and routed again.

4. Main checkout, the stage changed so that the misses do not arise: the
   edit step lists every net of every path with less than 10 ps of hold
   slack at FF in release 1.1's timing (1,941 nets on 793 paths, the
   ``fmt_data`` nets into the FIFO among them), and the routing rounds never
   release those nets. Commit 28a62fd, ``make eco1 THREADS=8`` on the same
   release database. The edit step gave the same figures; the first
   routing did not settle in seven rounds:

   =====  ============  ===============  ====================  ===============
   Round  Nets routed   Violations left  Held nets released    Kept, critical
   =====  ============  ===============  ====================  ===============
   1      746           121              303                   24
   2      1,049         10               51                    4
   3      1,100         9                32                    4
   4      1,132         14               42                    2
   5      1,174         9                25                    2
   6      1,199         17               15                    3
   7      1,214         10               19                    3
   =====  ============  ===============  ====================  ===============

   Every violation left was against held wiring, mostly corner and
   end-of-line spacing on M2. The eighth and last round, with 40 iterations
   in place of 10, fell from 5,814 violations to 11 in ten iterations and
   stood at 10 to 15 over the next eight; it was stopped there, so this
   attempt has no routed database, and its repair step did not run.

5. Main checkout, with its own rebuild of release 1.1 (``make final
   THREADS=8`` at commit a52b847, whose edit step gave the same figures as
   before), commit 615afa8: the rounds keep the wiring of every net that routed clean and
   route again only the nets next to a violation. The first routing stood
   at 131, 36 and 19 violations over three rounds, nearly all line-end
   keep-out and corner spacing on M2 against held wiring, and was stopped.
   The cause lay in the held wiring: each wire piece and via pad was its
   own blockage rectangle, and the router checks each rectangle on its own,
   so a via pad inside a straight wire showed it a line end and corners
   that the wire does not have (one such corner next to ``eco1_net_473``
   stayed from the first round to the third). Commit 5ed7b41 merges the
   pieces along each track (1,401,836 shapes held as 742,949 rectangles):
   the first routing then ended clean in three rounds (746 nets with 83
   violations, 521 with 1, 16 with 0; 1,098 nets). The same commit found
   two faults in the steps after it. The repair step's extraction ordered
   every net's wiring anew, and the DEF written after it had lost the
   router's patch rectangles on every net; extraction now runs in a
   session of its own. And wiring that ``write_def`` gives with vias inside
   a path was read on the path's first layer; it is now read layer by
   layer.

   Extracted, FF hold was -9.7 ps on the scan path from
   ``u_array.g_hash[3].g_gen[1].u_part.wq_bit[3]`` to ``wq_word[6]/SI``,
   whose net kept its wiring: the capture clock came 47 ps after the
   launch clock, since the rounds had released 18 frozen clock nets next
   to violations and routed them again. Commit 263b946 never releases a
   frozen clock net.

6. Commit 263b946, ``make eco1 THREADS=8``. The first complete ECO
   database:

   ============================  =======================================
   Step                          Result
   ============================  =======================================
   Edit                          497 added, 390 removed, as before
   First routing                 746 nets, 83 violations; 607, 1; 31, 0
                                 (1,174 nets, 25 frozen clock nets kept)
   Extracted, own session        SS setup -108.5 ps, FF hold -3.5 ps
   Setup repair                  38 new cells to SLVT, SS +33.2 ps
   Hold repair                   32 delay cells, FF 0.0 ps before their
                                 wires
   Second routing                64 nets, 1 violation; 31, 0 (93 nets)
   Fill                          40,212 fill cells
   ============================  =======================================

   ``make eco1-signoff`` then ran ``signoff run signoff/rse_eco1.toml`` on
   it. Every check passed except four:

   - ``slack``: FF hold -0.36 ps in ``func`` and ``shift``, five endpoints
     with 0.94 ps in all, worst from ``u_epoch.epoch[15]`` to
     ``u_cdc.snapshot_bundle[16]/D``, a frozen path that the stage's own
     timing had at zero or above.
   - ``frozen``: 526 exceptions matched no change. The command counts a
     new cell as a change only where a kept kind sees it: a removed cell
     (placement, 390) and a new register (clock tree, 3).
   - ``lvs`` and ``routing``: four shorts on M2. Two frozen nets
     (``_14191_``, ``_11081_``) kept wiring that crosses the M2 shapes of
     the new registers ``u_cdc.core_ctrl[2]`` and
     ``u_cdc.config_bundle[34]``, which the legalizer had put on free
     sites under it. Two ECO nets (``net3893``, ``net4778``) end in a via
     whose M2 pad lies on a held wire of ``net294`` and of
     ``clknet_leaf_22_core_clk_regs``; the router did not report either.
     All four held nets touch a new register's shapes.

   Commit 0b1f7ca: held nets whose M1 or M2 wiring touches a new cell's
   pins or obstructions (from the cell LEF) are routed with the changed
   nets (these four in the first routing); after each round, any shape of
   the round's nets that touches held wiring counts as a violation; frozen
   endpoints below 2 ps of hold at FF get a delay cell as well; and the
   frozen table lists only removed cells and new registers.

7. Commit 0b1f7ca, ``make eco1 THREADS=8``, then ``make eco1-frozen`` and
   ``make eco1-signoff THREADS=8``:

   ============================  =======================================
   Step                          Result
   ============================  =======================================
   First routing                 750 nets (the changed nets and the four
                                 held nets on new registers), 137
                                 violations (83 from the router, 54
                                 shapes on held wiring); 682, 1; 31, 0
                                 (1,234 nets)
   Extracted, own session        SS setup -112.2 ps, FF hold -2.4 ps
   Setup repair                  38 new cells to SLVT, SS +31.3 ps
   Hold repair                   96 delay cells (floor 2 ps)
   Second routing                187 nets, 0 violations in one round
   ============================  =======================================

   ``signoff run signoff/rse_eco1.toml``: ``SIGNOFF FAIL rse_eco1: 28
   passed; failed: goals, record``. Every check of the layout passed:
   slack (SS setup +31.3 ps, FF hold +2.0 ps), frozen, lvs, routing, drc,
   equiv, crossings, clocks, gatesim, bench and mutants among them. The
   command's figures: ``cells_added`` 593, ``cells_removed`` 390,
   ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 1,741, cell
   area 5,231.4 um2, clock power 3.85 mW, power outside the register files
   16.41 mW (an estimate, as the register files' views are typical only),
   M7 wire 742.3 um. ``goals`` failed on ``nets_rerouted`` (1,741, at most
   1,650), and ``record`` stops since ``runs/signoff.csv`` has no
   ``rse_eco1`` row yet.

   The floor of 2 ps gave delay cells to frozen paths that release 1.1
   signed off at 1.1 to 2 ps, 64 more than attempt 6 (32 delay cells,
   1,591 nets rerouted). Commit 47b76af sets the floor at 1 ps, under
   release 1.1's least slack, and the wider release margin next to kept
   nets at 0.4 um.

8. The clean clone of run signoff-h1, brought to commit 47b76af by ``git
   pull`` (release stages kept by their content stamps, since no frozen
   input changed), ``make eco1 THREADS=8``, ``make eco1-frozen``, then
   ``signoff run signoff/rse_eco1.toml -j 8 --record`` and ``make
   eco1-checks THREADS=8``:

   ============================  =======================================
   Step                          Result
   ============================  =======================================
   First routing                 750 nets, 137 violations; 514, 1; 11, 0
                                 (1,094 nets)
   Setup repair                  38 new cells to SLVT, SS +31.3 ps
   Hold repair                   38 delay cells (floor 1 ps)
   Second routing                76 nets, 0 violations in one round
   ============================  =======================================

   ``SIGNOFF PASS rse_eco1: 28 passed; not applicable: lock, antenna,
   rebuilt, levels, faults, record``. The record check wrote the run's 19
   figures to ``runs/signoff.csv`` (the first ``rse_eco1`` rows) and
   compared none; the lock check found no locked limits in that clone's
   folder. The command's figures against the targets of ECO 1:

   ============================  ============  ==============
   Figure                        Attempt 8     Target
   ============================  ============  ==============
   ``cells_moved``               0             0
   ``cells_added``               535           650
   ``cells_removed``             390
   ``cells_resized``             0
   ``nets_rerouted``             1,523         1,650
   SS setup                      +31.3 ps      +20 ps
   FF hold                       +1.0 ps       0
   Cell area                     5,228.0 um2   5,400 um2
   Clock power                   3.85 mW       4.0 mW
   Power outside register files  16.41 mW      16.5 mW (estimate)
   ============================  ============  ==============

   ``make eco1-checks``: the scan shift through all eight chains (0 wrong
   bits), every project check (each also failing on its broken input),
   ``check_eco_frozen`` and the hand-off view checks passed.
   ``check_eco_lef`` failed: the ECO's abstract has the same pin shapes in
   another order (VDD and VSS first), obstructions changed on M2 to M6
   with the wiring, and 7 of release 1.1's 585 M7 obstructions gone (no
   new one), from released nets whose M7 segments were routed again below
   M7. Next: hold every net that has M7 wiring, as the frozen clock nets
   are. The picture ``runs/rse_eco1.png`` is this database's.

9. The same clean clone brought to commit ff9c898 by ``git pull``: held nets
   with M7 wiring are never routed again, and the final DEF's pins stand in
   the start database's order. Same commands as attempt 8 (the first run of
   this attempt, from 7c813cb, stopped in ``eco_route_def.py covered`` on
   an index error, which ff9c898 mends):

   ============================  =======================================
   Step                          Result
   ============================  =======================================
   First routing                 750 nets, 137 violations; 520, 1; 11, 0
                                 (1,100 nets; in round 2, 28 frozen clock
                                 nets and 3 nets with M7 wiring kept)
   Extracted, own session        SS setup -107.4 ps, FF hold -2.0 ps
   Setup repair                  38 new cells to SLVT, SS +31.2 ps
   Hold repair                   34 delay cells (floor 1 ps)
   Second routing                68 nets, 0 violations in one round
   Fill                          41,589 fill cells
   ============================  =======================================

   ``SIGNOFF PASS rse_eco1: 28 passed; not applicable: lock, antenna,
   rebuilt, levels, faults, record`` (record wrote its rows; every figure
   lies within 1% of attempt 8's rows). ``make eco1-frozen`` wrote the
   same table as attempt 8's. The command's figures:

   ============================  ============  ============  ==============
   Figure                        Attempt 8     Attempt 9     Target
   ============================  ============  ============  ==============
   ``cells_moved``               0             0             0
   ``cells_added``               535           531           650
   ``cells_removed``             390           390
   ``cells_resized``             0             0
   ``nets_rerouted``             1,523         1,520         1,650
   SS setup                      +31.3 ps      +31.2 ps      +20 ps
   FF hold                       +1.0 ps       +1.0 ps       0
   Cell area                     5,228.0 um2   5,227.8 um2   5,400 um2
   Clock power                   3.85 mW       3.85 mW       4.0 mW
   Power outside register files  16.41 mW      16.41 mW      16.5 mW (estimate)
   M7 wire                       769 um        815.9 um      (release 1.1: 858.4 um)
   ============================  ============  ============  ==============

   ``make eco1-checks``: the scan shift through all eight chains, every
   project check (each also failing on its broken input; 1,376 hold-repair
   cells by ``check_release_targets``), ``check_eco_frozen`` and the
   hand-off view checks passed. ``check_eco_lef`` failed again, by part:

   ====================  ==============  ==============
   Part                  Attempt 8       Attempt 9
   ====================  ==============  ==============
   Header                equal           equal
   Pins, shapes          equal           equal
   Pins, order           differs         equal
   M1 obstructions       equal           equal
   M2 to M6              differ          differ (75 to 523 rectangles a
                                         layer only in the release's)
   M7 obstructions       578 of 585,     583 of 585,
                         none new        none new
   ====================  ==============  ==============

   The two M7 obstructions still gone belong to ``net4778`` (the scan
   enable of 20 flops, 42.4 um on M7) and ``net3661``, two nets whose pins
   the ECO changed (``u_cdc.core_ctrl[2]`` joins the first, ``_38052_``
   leaves the second), so that they lost their wiring and were routed
   again on M2 to M6. They are also the 42.5 um of M7 wire that the
   command's figure lacks against release 1.1, which attempt 8 left
   unexplained. On M2 to M6 the abstract draws every wire's own shape,
   bloated; the 390 removed cells' nets take their shapes with them, so no
   routing of the changed nets gives release 1.1's obstructions there. The
   miss stands in ``signoff/pending`` (``eco1:check_eco_lef``). The picture
   ``runs/rse_eco1.png`` is this database's.

After attempt 9, in its clone brought to ced8daf (the pending row only
changed), ``signoff run signoff/rse_eco1.toml --release -j 4`` on its
database gave ``SIGNOFF PASS rse_eco1: 29 passed``, the record check
comparing 21 items with attempt 8's rows. ``make signoff`` from a clean
checkout of ff9c898 in one piece is run signoff-i1 (runs/signoff-i1.rst),
whose ECO stage gave attempt 9's result again. The stage's own timing
figures (routing rounds, repair) come from its OpenROAD session with the
extraction rules of the flow; the figures of attempts 6 to 9 marked as
sign-off's come from the command. Every figure
through a register file is an estimate (typical-only views).
