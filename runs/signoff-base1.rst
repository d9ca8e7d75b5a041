signoff-base1: sign-off on the first end-to-end flow run
========================================================

``make final THREADS=8`` in the flow's own work folder (variant base) took
the RTL of commit "Input buffer entries gated by flops only" from synthesis
to GDS in 37 minutes 54 seconds: 29,765 synthesized cells, 7,152 scan flops
on eight chains (seven of 977 flops on ``core_clk``, one of 313 on
``fab_clk``), detailed routing in 22 minutes with no violation left. The
flow's hold margin was then 10 ps. The sign-off command ran on a copy of
its results (``signoff run signoff/rse.toml -j 7 -D results=build/signoff-base1``,
10 minutes).

24 checks passed, among them rtl, equiv, gatesim (20 runs), lvs, crossings,
clocks, routing, grid, placement, macros, power, constrained, sdc,
exceptions, bench, coverage, mutants and goals. Five did not::

    FAIL  electrical  slew/func/SS: 40 pins over; worst place3154/A 0.3843 ns (at most 0.32)
    FAIL  slack       hold/func/SS: -0.005268 ns, scan_in[7] to u_ahb.phase_index[5]$_SDFFE_PN0P_/SI
                      hold/func/FF: -0.008458 ns, 2 of 16801 endpoints miss
    FAIL  drc         rule/V1.S.3: 124 of 'Min. corner-to-corner spacing between two V1 instances ...'
    FAIL  ir          drop/VDD: 4.2113 % (at most 2.5), 29.5 mV at clkbuf_macro_8 (67.392, 69.93)
                      drop/VSS: 3.9606 % (at most 2.5), 27.7 mV at u_array.g_hash[2].g_gen[1].u_part.u_mem_lo.u_macro
    ERROR record      runs/signoff.csv has no row for rse

Figures: setup slack +4.6 ps at SS, hold -8.5 ps, power 191.2 mW, cell
area 5,719 um2, wire 237,460 um. Power and every path through a register
file are estimates, since the macros have typical views only.

Diagnosis:

* hold: the scan input of the first ``fab_clk`` chain flop lost 15 ps of hold
  slack in routing. The flow's hold margin goes from 10 to 15 ps (20 ps ran
  out of the buffer budget at the tree), and the tree's repair may now add up
  to 35% buffers.
* slew: 40 pins, all in the logic, a little over the Liberty limit after
  routing. The flow runs no repair after routing yet; an ECO stage is the
  place for it.
* ir: the grid was derived for about 91 mW, and the workload draws 191 mW.
  The strap share over the array must grow by about 1.7 times.
* drc: the V1 corner-to-corner markers are not understood yet.

The four misses stand in ``signoff/pending`` with these figures. The record
check was answered by a second run of the same database with ``--record``.
