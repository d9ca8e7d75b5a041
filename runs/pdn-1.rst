pdn-1: power grid under the reserved M7 tracks
==============================================

The first floorplan run with the real RTL (``make floorplan``, 8 threads,
WINDOW_DEPTH 8) stopped in the power grid step. pdngen sat at "Inserting
grid: core" for half an hour and was stopped::

    [INFO PDN-0001] Inserting grid: core
    Command terminated by signal 15
    Elapsed time: 30:37.73  ...  Peak memory: 19959180KB.

The 937 routing blockages that stand for the top's wires on the reserved M7
tracks were in place before the grid was built. pdngen keeps its spacing
rules to every one of them, and with the blockages in place it dropped every
M7 strap, since no minimum-width strap on a free track clears a blockage by
pdngen's margin. Why the step took half an hour was not analysed further.

Fix: ``flow/rse_power.tcl`` lifts the blockages while pdngen runs, draws the
M7 straps on free tracks only (VDD and VSS on tracks 12m + 1 and 12m + 2),
then redraws the blockages and checks that every M7 strap is on a free track.
The floorplan stage with the grid then finished in about two minutes.
