place-4: CI from a clean checkout with the whole flow
=====================================================

``.ci/run`` on a clean clone of commit 8f68de9 (the flow to GDS, the input
buffer gated by flops, M2 follow-pin rails), 8 threads: 9 minutes 44
seconds in all, exit 0. The function checks passed (design, bench,
coverage, mutants), the early run passed placement, constrained, exceptions
and sdc, the floorplan check passed and failed, as it must, on the copy
with one macro turned.

::

    synth: cells 29765 (no taps or macros), flops 7164 (0 scan), clock gates 47, macros 20
    place: cells 29796 (no taps or macros), flops 7164 (7152 scan), clock gates 47, macros 20
    place: die 180.630 x 120.420 um, core 20720.4 um2, utilization 50.6%
    worst slack max 93.4
    tns max 0.0

The worst endpoints are ``u_merge.accept_tag[3]`` (+93.4 ps) and the top
bits of the report counter (+98.8 ps). Against place-3 the slack fell by
23 ps. The input buffer's gating and the power grid's M2 rails changed in
between; the cause was not analysed, since the target is met.
