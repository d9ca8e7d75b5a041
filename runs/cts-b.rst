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
