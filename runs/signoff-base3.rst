signoff-base3: sign-off after the hold-margin change
====================================================

``make final THREADS=8`` in the flow's work folder with a 15 ps hold margin
and up to 35% buffers in the tree's repair (48 minutes 44 seconds, sharing
the machine), then ``signoff run signoff/rse.toml -j 7
-D results=build/signoff-base3`` on a copy of its results (14 minutes). This
run still had the grid without M2 rails.

The flow's own final report read SS setup +32.6 ps and FF hold +5.1 ps in
``func``, with 5,694 hold buffers at the tree and 349 at global route, 0
router violations and 37,447 cells (5,830 um2).

Sign-off: 24 checks passed, among them slack (setup +32.6 ps, hold +5.1 ps,
every mode and corner), rtl, equiv, gatesim, lvs, crossings and clocks. Open
items matched their pending rows (IR drop 4.21% and 3.96%, V1.S.3 with 121
markers, 43 slew pins up to 366 ps). Two failed::

    FAIL  slack   pending/hold/*: nothing fails under the pending row rse:slack:hold/*: remove the row
    FAIL  record  setup_slack_ns: 0.032583, recorded as 0.004604 (within 0.0188)

The hold row was removed. The record moved because setup improved by 28 ps;
it was not recorded again in this run and stands as a pending row.
