cts-b: clock tree and hold repair recovery
==========================================

Each attempt ran the tree stage (``do-cts``, four threads) from the placed
database of signoff-c2, which is the released placement, with the attempt's
hooks and settings in a copy of the flow. The later ones ran on to global
route. Hold figures are the flow's, under ``flow/rse.sdc`` (test ports free)
with placement parasitics. Clock power is the flow's ``report_power`` at FF
with placement parasitics and default activities, so it only ranks the
attempts. Sign-off measures 5.55 mW at TT for the released tree, which read
8.00 mW here.

The first attempt repeated the released tree and added the hold classes
report. It gave the released 5,694 hold buffers exactly, and the classes
showed that 3,825 of the 7,241 endpoints below the 15 ps margin were scan
links between leaves, while every link under one leaf had at least 10 ps::

    clock tree: class                        <-30    -30    -15    0-5   5-10  10-15  15-20  total
    clock tree: scan link, across leaves        0    131   1059    899    785    951    544   4369
    clock tree: scan link, one leaf             0      0      0      0      0     35   1845   1880

Stitching the chains again in tree order after the tree took the leaf changes
of a core chain from about 650 to about 100, at twice the chain wire (about
3,000 um a chain against 1,500)::

    scan: chain 0 before, 977 flops, 1661 um between flops, 674 leaf changes
    scan: chain 0 after, 977 flops, 2727 um between flops, 111 leaf changes

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Hold endpoints
     - Hold buffers, tree + global route
     - Clock power (mW)
     - SS setup WNS after repair (ps)
   * - base0
     - release 1.0 flow, 15 ps margin
     - 7,241
     - 5,694
     - 8.00
     - +5.2
   * - m0
     - 0 ps margin
     - 2,559
     - 2,076
     - 8.00
     - +5.8
   * - r1
     - chains in tree order, 15 ps margin
     - 3,839
     - 3,508
     - 8.00
     - +5.2
   * - r2
     - chains in tree order, 0 ps margin
     - 1,337
     - 1,076
     - 8.00
     - +5.8
   * - c1
     - r2 with ``BUFx4`` as the tree builder's sink buffer, no dummy loads
     - 1,662
     - about 1,445
     - 6.35
     - -10.2
   * - c2
     - r2 with ``BUFx5`` as sink buffer, no dummy loads
     - 1,444
     - 1,230
     - 6.56
     - -0.5
   * - c3
     - c2 with clusters of 10 within 50 um
     - 1,414
     - 1,255
     - 5.64
     - -2.2
   * - c4
     - c3 with ``BUFx4``
     - 1,620
     - 1,309
     - 5.45
     - -26.5
   * - c5
     - r2 without dummy loads
     - 1,148
     - 871
     - 7.32
     - +0.9
   * - g3
     - c5 to global route
     - 1,148
     - 871 + 409
     - 7.32
     - +0.9, -0.9 at global route
   * - g1
     - c5 with every leaf resized to ``BUFx5`` after the tree
     - 1,142
     - 852 + 350
     - 5.28
     - +6.4, -0.8 at global route
   * - g2
     - c5 with every leaf resized to ``BUFx4``
     - 1,105
     - 731 + 404
     - 5.01
     - +3.5, -32.6 at global route

A smaller sink buffer in the tree builder (c1 to c4) did not pay. It sizes
clusters by the buffer's load limit, so c1 had 1,064 leaves against 758, and
where the H-tree's last level drives the flops it kept ``BUFx12`` leaves for
about 3,100 flops even with the cluster size given. Its skew grew from 217 to
up to 259 ps (``report_clock_skew`` at SS, gated branches included), and the
hold buffers with it. Dropping the dummy loads alone (c5) saved hold buffers,
since they had been added to the leaves that the tree builder found light.
Resizing the finished tree's leaves kept its balance: ``BUFx5`` (g1) cost no
setup and 3 ps of skew, while ``BUFx4`` (g2) saved another 0.27 mW but lost
32 ps of setup at global route. The flow now runs g1.

Routed: signoff-d0
------------------

``make signoff THREADS=8`` on commit dc24305 (g1 with the hold ECO after
detailed routing) repeated g1 exactly up to global route and routed with 0
violations. After routing, 306 endpoints had dropped below zero hold slack,
down to -16.2 ps at FF and -28.0 ps at SS, mostly the event inputs into the
input-buffer entries, ``h1`` to ``head`` in the egress stage and the register
files' mask and data inputs::

    before: slow setup WNS 6.9 ps TNS 0.0 ps, hold WNS -28.0 ps TNS -226.8 ps
    before: fast setup WNS 230.1 ps TNS 0.0 ps, hold WNS -16.2 ps TNS -890.9 ps

The ECO placed 225 hold buffers and routed only the nets that had changed.
The router stopped twice on pins of untouched nets (DRT-1231 on scan-enable
pins) and, after each retry, kept 374 violations to the end, most of them
spacing against the M1 rails, a median of 14 um from any new or moved cell.
The ECO now routes every signal net again from its guides. On the same
database that took 28 minutes on seven threads and ended with 0 violations.

Sign-off on signoff-d0 (with the 374 router violations, which neither its
``routing`` check nor the sampled DRC windows caught) measured:

==================================  ===========  ===========
Figure                              signoff-c2   signoff-d0
==================================  ===========  ===========
``cell_area_um2``                   5,832.7      5,214.6
``clock_power_mw``                  5.55         3.77
Power outside the register files    18.4 mW      16.3 mW
Hold-repair cells                   6,048        1,427
``setup_slack_ns`` at SS            +0.0309      +0.0079
``hold_slack_ns``                   +0.0093      -0.0022
``clock_slew_ps`` at TT             39.9         57.0
==================================  ===========  ===========

The hold miss was one register-file data input, 3 ps below the ECO's own
figure, so the ECO gives the register files' clock pins 4 ps more hold
uncertainty. The setup miss was the tag compare from ``u_eg_stage.head_tag``
into ``u_merge.sel_event``, whose launch clock arrived 63 ps after its
capture clock (0.317 against 0.254 ns at SS). Its cause in the tree was not
analysed. Setup repair after the tree and at global route now aims at 20 ps.

Second routed run
-----------------

The next run (commit 524501b, then the ECO of 37361ed) repaired setup to
20 ps after the tree and at global route, and gave the register files' clock
pins 4 ps more hold uncertainty in the ECO. The flow's own figures did not
follow the margin: +8.2 ps after the tree and -8.3 ps at global route, on
``eg_evt_ready``, against +6.4 and -0.8 ps at 5 ps. The routed database read
+32.4 ps, so the ECO's setup repair had nothing to do, and it placed about
300 hold buffers for 352 endpoints. The final report gave +22.1 ps of setup
at SS and +0.2 ps of hold at FF, and 1,533 hold-repair cells. Sign-off's
``clocks`` check then failed: 9 clock pins behind one leaf reached 121.5 ps
of slew at TT against 60. That net's ``BUFx5`` stood 30 um from its eight
flops, since the tree builder had placed it as the last level of a gated
branch and the tree step moves only buffers more than 40 um away. The ECO now
returns such buffers to ``BUFx12`` when a flop lies more than 20 um away (98
on this database), and the record run (signoff-d1) repeated this run's ECO
with that change on the same routed database.
