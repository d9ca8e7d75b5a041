ir-edge-1: static drop with the block fed at the M7 strap ends
===============================================================

Finding R26 of the design review asks how the chip reaches an interior feed
site when it owns only the reserved M7 tracks over the block and has no layer
above M7. The nearest thing the chip can do without a layer of its own is to
meet the block's M7 straps where they end, at the north and south edges of
the outline. This run measures the block's own drop in that case.

``make ir-edge-feed`` runs ``scripts/ir_edge_feed.tcl`` once per rail and
feed, on the routed database of run signoff-c2, with the per-instance powers, the
0.70 V supply and the layer and cut resistances (M7 0.401 ohm/sq, V6 8.2 ohm
a cut) that sign-off's power and IR run on that database gave its solver.
Attempt A of run pdn-3, with the same grid, gave 54.1 and 51.4 mV fed at the
edges. The solver is OpenROAD's static
``analyze_power_grid``, as in run pdn-2. With ``sites`` the sources are the
block's M7 pins at the feed sites, as in sign-off. With ``edges`` they are the
last 1 um of every M7 strap of the rail at its north and south ends, 232
straps and 464 source shapes per rail, and the feed sites are ordinary strap.

The ``sites`` run gives sign-off's own figures to the tenth of a millivolt,
so the script reads the grid and the load as sign-off does::

    ir_edge_feed: sites VDD: worst drop 13.5 mV (1.93% of 0.7 V) at clkbuf_macro_8 (67.3920, 69.9300)
    ir_edge_feed: sites VSS: worst drop 12.5 mV (1.78% of 0.7 V) at u_fifo.g_bank[1].u_mem.u_macro (68.0080, 16.0800)
    ir_edge_feed: edges VDD: worst drop 55.3 mV (7.90% of 0.7 V) at clkbuf_macro_8 (67.3920, 69.9300)
    ir_edge_feed: edges VSS: worst drop 51.8 mV (7.40% of 0.7 V) at clkbuf_macro_12 (100.3320, 70.2000)

======  ==================  ==================  =================
Rail    Fed at the sites    Fed at strap ends   Limit
======  ==================  ==================  =================
VDD     13.5 mV (1.93%)     55.3 mV (7.90%)     17.5 mV (2.5%)
VSS     12.5 mV (1.78%)     51.8 mV (7.40%)     17.5 mV (2.5%)
======  ==================  ==================  =================

Fed from the edges, each rail's 273 mA runs about 55 um along the vertical
M5 and M7 straps to the middle of the outline, and the worst point moves to
the clock buffer of the filter macros near the centre of the array. The drop
is three times the whole 2.5% before the chip's own wires to the strap ends
are counted, so feeding the block from the edges alone is not an answer to
R26. The finding stays open for the customer.

The load rests on the register files' typical-only views and the kit's
placeholder macro power, so every figure here is an estimate. The chip's
drop along its own wires to the strap ends was not modelled, and no other
feed pattern was tried.
