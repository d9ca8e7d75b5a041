pdn-3: a grid with M1 rails alone
=================================

The requirements put power on M1 rails and M5 to M7 straps. The grid of
signoff-c1 also drew M2 follow-pin rails, 26,045 um on VDD and 26,301 um on
VSS, about one M2 track in eight over the whole core. Without them
signoff-base3 had 121 V1.S.3 markers. That run's marker file was not kept,
so the cause was read from the stack geometry and the deck's rule text
instead.

Cause
-----

The deck counts a V1 cut edge as capped when M2 runs at least 5 nm past it.
Two uncapped edges must be 30 nm apart corner to corner (V1.S.3), one capped
and one uncapped 27 nm (V1.S.4), two capped 23 nm (V1.S.2). The router only
knows the technology LEF's plain 18 nm cut spacing.

Each strap crossing stacks vias from the M1 rail to the M5 strap. pdngen
builds the V1 part from the kit's ``M2_M1`` rule, whose M2 enclosure is
0.002 um, so an array under a full strap (``via1_2_216_18_1_6_36_36``) has
six 18 nm cuts at a 36 nm pitch with M2 only 2 nm past the outer two. Their
outer end edges are uncapped. The router's own ``VIA12`` carries 5 nm of M2
at both ends. With M2 rails the stack's cuts lie inside a continuous rail
and every end is capped, which is why the markers went away.

Two fixes were tried, each from the grid of signoff-c1 without the M2 rails
(``add_pdn_connect -layers {M1 M5}``), with the flow otherwise unchanged, in
separate work trees from the same synthesis.

========  ================================================================
Attempt   Change after pdngen (``flow/rse_power_pins.tcl``)
========  ================================================================
A         Every ``via1_2_*`` array gets 7 nm of M2 past its outer cuts
          (``setXTopEnclosure``), which keeps the extra metal inside the
          216 nm strap (``flow/rse_stack_caps.tcl``).
B         A V1 routing blockage 30 nm wider than each V1 array on every
          side, 27,187 of them, so that the router's cuts cannot come
          within 30 nm of a stack's uncapped edge.
========  ================================================================

Results
-------

``make final`` to GDS (A at 8 threads, B at 5), then ``signoff run
signoff/rse.toml --only drc,lvs,slack,electrical,power,ir,routing,grid,placement,clocks
-j 6`` on A's results.

==============================  ====================  ======================
Figure                          A (stack caps)        B (V1 keep-out)
==============================  ====================  ======================
Global route overflow           0                     0
Setup at global route, SS       -17.7 ps              -2.6 ps
Detailed route violations       0                     39 after 31 passes
Setup, SS, routed               +22.1 ps              not reached
Hold, FF, routed                +2.1 ps               not reached
DRC, judged markers             0 (50 windows)        not reached
IR drop VDD / VSS               1.85% / 2.12%         not reached
                                (12.9 / 14.8 mV)
Clock slew at TT                69.3 ps at 26 pins    not reached
                                (60 allowed)
==============================  ====================  ======================

B did not converge. The router came down from 24,749 violations to 39 by
the ninth pass and then stayed between 38 and 183 until the 31st, all on V1
against the blockages (27 cut spacing and 12 cut short in the 30th pass
report), for example::

    violation type: Cut Spacing
        srcs: obstruction:  net:_20297_
        bbox = (139.6290, 33.1710) - (139.6440, 33.1740) on Layer V1

These are pins whose only access points lie within 30 nm of a stack, so the
keep-out cannot be kept there. The run was stopped in the 32nd pass.

A routed clean and passed DRC, LVS, routing, slack, IR and electrical. The
drop rose from 1.75% and 1.73% (signoff-c1, with M2 rails) to 1.85% and
2.12%, because the rails no longer run in parallel on M2. Its one failure
was clock slew. The leaf buffer of ``u_eg_stage.g_entry[1].entry_clk`` stood
80 um from its 17 flops, which lie within 11 x 10 um, so its wire ran to
every flop. Four window entry clocks had the same fault at 40 to 67 um. The
clock tree step now moves each leaf buffer that lies more than 40 um from the
centre of its flops to that centre (``flow/rse_clock.tcl``), and the long
wire then drives one buffer input. Run signoff-c2 carries grid A with that
change.

The supply-layer check (``scripts/check_supply_layers.tcl``) on the
floorplan of the signoff-c1 grid failed, as it must::

    check_supply_layers: VDD M2 wire outside via stacks: 26044.6 um
    check_supply_layers: VSS M2 wire outside via stacks: 26301.0 um
    check_supply_layers: FAIL: VDD followpin M2 of 17.064 um at (162.486, 31.041), outside any via stack
    check_supply_layers: FAIL

On grid A it lists M1 rails, via metal on M2 to M4 at most 11 nm past its
cuts, pdngen's minimum-area pieces on M3 and M4 beside the stacks, and M5
to M7 straps, and passes.

Not checked: the DRC command judges 50 of the die's 247 windows, so a
marker in the other windows would not be seen.
