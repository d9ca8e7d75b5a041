==================================
Goshenite-RSE integration notes
==================================

The chip carries eight instances of ``rse``, one per ingress and egress
pipeline pair. Each is a flat hard block on the reduced ASAP7 stack (M1 to M7,
nothing above), placed under the top's inter-pipeline buses on M7. These notes
give what the top needs to place, clock, power and time the block. The ports
themselves are specified in the Goshenite-RSE interface specification, and
the design in the Goshenite-RSE block specification.

The figures on this page come from the routed database of run signoff-e2
(release 1.1) and from sign-off's power and IR run on it, except where a
run is named. Release 1.1 changes the clock tree and the hold buffers of
release 1.0 (signoff-c2) but not the outline, the pins or the grid. Every
figure that depends on the register files rests on their typical-only views
and is an estimate.


Hand-off views
==============

``make handoff`` writes the views from the routed database into
``build/handoff/``, with a ``manifest.txt`` that gives each file's size and
SHA-256 checksum. It takes the feed-point currents and the reference slacks
from sign-off's output folder of the same database (``build/signoff/rse``,
which ``make signoff`` writes before it makes the views). ``HANDOFF_IR`` and
``HANDOFF_SLACKS`` name another folder and report.

=============================  ==============================================================
File                           Contents
=============================  ==============================================================
``rse.gds``                    the routed block, with no shape above M7
``rse.lef``                    abstract on the reduced stack (see `Abstract`_)
``rse_slow.lib``               timing model at SS, 0.63 V, 100 C
``rse_typical.lib``            timing model at TT, 0.70 V, 25 C
``rse_fast.lib``               timing model at FF, 0.77 V, 0 C
``rse.v``                      final netlist, scan chains stitched
``rse_pg.v``                   the same netlist with VDD and VSS connected
``rse.spef``                   parasitics of the routed database, for every corner
``rse_func_CORNER.sdc``        constraints of the functional mode at one corner
``rse_shift_CORNER.sdc``       constraints of the scan shift mode at one corner
``rse_feed_sites.txt``         the M7 feed-point list with currents (see `Feed points`_)
=============================  ==============================================================

CORNER is ``slow``, ``typical`` or ``fast``. Each view is checked as the top
will read it, and each check was seen to fail on a broken copy:

==================  ==========================================  ==============================================
View                What the check reads and requires           Broken copy that it fails on
==================  ==========================================  ==============================================
``rse.lef``         the written file: CLASS BLOCK, the frozen   CLASS CORE, a wider SIZE, a pin on the wrong
                    SIZE, every port's pin on its side and      layer and one on the wrong edge, a VDD shape
                    layer, VDD and VSS shapes only inside the   off its site, an M8 obstruction and an M7
                    feed squares, no layer above M7, every      obstruction on a reserved track, each
                    reserved M7 track open                      reported
``*.lib``           each file: supplies, related pins, area,    a pin without its related_power_pin and
                    insertion arcs, corner, and OpenSTA reads   ``fab_clk`` without its late insertion arc
                    it without a warning
feed points         the list against the abstract's supply      one site moved 10 um east
                    pins, segments and currents
SDC, netlist, SPEF  OpenSTA alone at SS and FF in both modes,   the committed ``func`` constraints, which
                    slacks within 0.5 ps of sign-off's          call a procedure, and a constraint naming a
                                                                pin that does not exist
==================  ==========================================  ==============================================

``make handoff-bad`` runs the checks on the broken copies and passes only when
each of them fails. It needs the routed views, and CI builds only through
placement, so it is not part of CI. ``make signoff`` runs it after ``make
handoff``, as the last of its own checks, on every full build from a clean
checkout.

On signoff-e2 the timing check gave the same slacks as sign-off to the
tenth of a picosecond:

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      +53.1        +15.3
func   FF      +248.1       +1.1
shift  SS      +701.5       +15.3
shift  FF      +811.6       +1.1
=====  ======  ===========  ==========


Outline
=======

The outline is frozen at 180.63 x 120.42 um (21,751.46 um2), a 1.5:1
rectangle, long east-west, that was sized for 50% utilization at RTL freeze.
The abstract and the timing models carry this size.


Abstract
========

``rse.lef`` is one ``MACRO rse`` of ``CLASS BLOCK`` with its origin at the
die's lower-left corner. Signal pins sit on the sides and layers of the
interface specification, M4 on the west and east edges and M5 on the north and
south edges. VDD and VSS pins are the rail's M7 strap segments inside the feed
squares and nothing else (see `Feed points`_).

The abstract draws every M7 shape of the block as it is, 32 nm wide and at
least 48 nm from the centre of a reserved track, and leaves out the routing
blockages that kept our own router off those tracks, so the top can route its
32 nm wires on them at minimum spacing. Below M7, where the top never routes
over the block, the obstructions are the merged and bloated shapes of the
default ``write_abstract_lef`` bloat. Implant and Vt layers are left out, and
no layer above M7 appears.


Timing models
=============

Each model is written in a session of its own corner by ``write_timing_model``
from the functional constraints of that corner without their driving cells,
so the top adds its own drivers and the clock port's driver is not counted
into every arc. ``scripts/finish_timing_model.py`` then adds what the writer
leaves out, and the file says so in its header and its ``comment``:

* ``voltage_map`` for VDD (the corner's supply) and VSS (0 V),
* ``pg_pin`` groups VDD (``primary_power``) and VSS (``primary_ground``)
  in place of the two plain input pins that the writer gives them,
* ``related_power_pin : VDD`` and ``related_ground_pin : VSS`` on every
  signal pin,
* the outline's area, 21,751.46 um2, where the writer gives the cells' sum.

The clock pins carry the clock tree's insertion delay as the writer's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the earliest and
latest arrival at a register of that clock. They hold no derate (a model
written without the constraints' derates has the same values), so the top
applies its own on-chip variation to them.

========  ==========  ===================  ===================
Corner    Clock       Earliest, rise and   Latest, rise and
                      fall (ps)            fall (ps)
========  ==========  ===================  ===================
SS        core_clk    189.6, 203.4         302.6, 322.6
SS        fab_clk     135.0, 152.4         165.9, 185.5
TT        core_clk    141.5, 147.7         234.8, 249.2
TT        fab_clk     100.3, 106.7         123.2, 130.9
FF        core_clk    113.5, 116.7         194.9, 206.5
FF        fab_clk     80.5, 82.4           99.3, 101.8
========  ==========  ===================  ===================


Constraints
===========

There is one SDC file for each mode and corner. Each is written by
``write_sdc`` with the clock tree propagated, holds only plain SDC commands,
and loads in a plain OpenSTA session with the netlist, the SPEF and the kit's
Liberty. Its header names the mode, the corner and the reference pins.

Every port budget counts from the clock's arrival at a reference pin, the
register clock pin nearest the mean arrival of its clock at that corner, as
sign-off chooses it. The corners choose different pins, so each file must be
used at its own corner. On the routed database of attempt A of run pdn-3,
used at FF, the SS file's ``core_clk`` pin arrived 3.1 ps before the FF
file's and its ``fab_clk`` pin 5.6 ps before, which moved the FF setup slack
in ``func`` from +263.0 to +267.2 ps. At TT the differences were 2.0 and 7.4
ps.

The kit's clock gates (the ICG cells of ``asap7sc7p5t_SEQ``) carry a ``when``
condition on their ``combinational_fall`` arc. With it, OpenSTA passes no
rising clock edge through a gate whose SE or ENA is held at 1, so in the
``shift`` mode about 9,700 endpoints behind the gates go untimed and the mean
arrival leaves their registers out. Sign-off times the gates without that
condition. The hand-off files were written, and are checked, with a copy of
the gate views that lacks it, and the top must read the gates the same way
to reproduce the ``shift`` figures.


Clocks and resets at the boundary
=================================

Every clock and reset enters on the north edge near its centre. No port runs
on a divided clock, and no clock is generated inside the block.

===============  ============================================================================
Port             Requirement at the boundary
===============  ============================================================================
``core_clk``     941 ps (1.0625 GHz). Also clocks all 20 macros, ungated.
``fab_clk``      2.5 ns (400 MHz), asynchronous to ``core_clk``. Each frequency must be at
                 least 3/16 of the other, which the crossings' waits after reset need.
``core_rst_n``   active low, may change at any time, synchronized inside by two flops for
                 assertion and release alike, so the core reset, ``*_evt_ready`` and
                 ``rpt_valid`` change only at ``core_clk`` edges. ``core_clk`` must run for
                 at least four cycles while it is low. At power-up these outputs are
                 unknown until the second ``core_clk`` edge with ``core_rst_n`` low, so
                 the neighbours must be held in reset or ignore them until then.
``ahb_hresetn``  the AHB HRESETn, active low, released synchronously to ``fab_clk`` and
                 timed as an AHB input (1.25 ns). It has no synchronizer inside.
``scan_en``,     0 in functional use. In ``shift`` both clocks run at 10 ns with both at 1,
``test_mode``    and ``test_mode`` makes ``core_rst_n`` drive the core reset directly.
===============  ============================================================================

Each reset acts on its own domain alone. A core reset empties the pipeline and
clears the filter for 130 cycles while traffic waits, and the fabric registers
keep their values. A fabric reset returns the registers to their defaults
while traffic goes on. The two clocks meet only in crossings inside the block,
which its own constraints bound to one core period. There are eight scan
chains, ``scan_in[k]`` to ``scan_out[k]``. Chain 7 holds the ``fab_clk`` flops
alone and no chain crosses domains.


The M7 reservation
==================

The top reserves every third M7 track over the whole outline. M7 tracks lie at
x = 0.016 + 0.064k um from the die origin, and the tracks with k divisible by
3 are the top's. The block keeps every M7 shape, its straps included, at
least 48 nm from the centre of a reserved track, so the top can draw its 32 nm
wires there at minimum spacing. The routed-database check ``make
check-m7-reserved`` enforces the 48 nm band, and the abstract check holds the
written abstract to the same rule.


Feed points
===========

Power enters only on M7, at feed sites on a 35 um lattice for each rail. The
VDD lattice passes through the die centre, and the VSS sites lie in the same
columns, offset from the VDD sites by 17.5 um in y. A site's block pins are
the rail's M7 strap segments inside a 7 x 7 um square centred on it, 9 or 10
segments of 32 nm by 7 um on free tracks. The outline gives 15 VDD sites (5
columns by 3 rows) and 20 VSS sites (5 by 4).

``rse_feed_sites.txt`` is written by ``scripts/write_feed_points.tcl``. After a
header of comment lines it gives each site as

``site NET LAYER X Y SQUARE SEGMENTS CURRENT``

followed by one line for each of its strap segments,

``segment NET LAYER LEFT BOTTOM RIGHT TOP CURRENT``

with lengths in um from the die origin and currents in mA. A site's current
is the sum over sign-off's IR solution of the current that leaves the site's
segments into the rest of the grid, and a segment's current is its own share.
The sites of each rail add up to the block's 270.3 mA.

Currents per site (mA), VDD:

==========  ======  ======  ======  =======  =======
y (um)      x 20.3  x 55.3  x 90.3  x 125.3  x 160.3
==========  ======  ======  ======  =======  =======
95.21       10.4    27.2    27.7    26.4     10.3
60.21       11.4    26.8    27.3    26.1     10.6
25.21       15.2    12.1    12.5    12.1     14.2
==========  ======  ======  ======  =======  =======

Currents per site (mA), VSS:

==========  ======  ======  ======  =======  =======
y (um)      x 20.3  x 55.3  x 90.3  x 125.3  x 160.3
==========  ======  ======  ======  =======  =======
112.71      4.4     5.9     6.3     6.0      4.3
77.71       10.4    25.0    25.1    24.8     9.9
42.71       11.4    27.0    27.1    26.3     10.0
7.71        11.4    8.1     8.0     8.0      10.9
==========  ======  ======  ======  =======  =======

The sites over the filter array carry two to three times as much as those
near the edges of the outline. The worst site of each rail, per segment, against the
segment's 32 nm width:

==================  ============  ============  ==================  ============  ============
VDD at 90.315,      Current       Per width     VSS at 90.315,      Current       Per width
95.210, x (um)      (mA)          (mA/um)       42.710, x (um)      (mA)          (mA/um)
==================  ============  ============  ==================  ============  ============
86.848              4.05          127           86.912              4.55          142
87.616              3.40          106           87.680              3.54          110
88.384              2.40          75            88.448              2.46          77
89.152              2.08          65            89.216              2.08          65
89.920              1.93          60            89.984              2.24          70
90.688              1.87          58            90.752              2.23          70
91.456              2.30          72            91.520              2.85          89
92.224              2.39          75            92.288              3.04          95
92.992              3.16          99            93.056              4.12          129
93.760              4.14          129
Site                27.72                       Site                27.10
==================  ============  ============  ==================  ============  ============

The outer segments of a square carry the most, since they face the most
grid. On attempt A of run pdn-3, about 21 mA of the 28 mA at the worst VDD
site went down through the V6 cuts inside the square and about 7 mA along
the straps out of it, and no M7 wire outside a square carried more than 0.55
mA. The kit gives no
current-density rule, so these figures are stated without a limit.

Contacting a site
-----------------

Each square also holds the reserved tracks that pass through it, about 36 of
them, and every pin segment has a reserved track 64 nm from its centre on one
side. The top must contact a segment only within the segment's own 32 nm
width, centred on it, for example with one strap-width cut. A 32 nm contact
then keeps the minimum spacing of 32 nm to a 32 nm wire on the neighbouring
reserved track, and anything wider comes within 48 nm of that track's centre.
A pad or plate over the square would short the top's own wires on the
reserved tracks, so none may be drawn there. Where the top does not contact a
site it may route its reserved-track wires straight through the square.


Power
=====

The specification gives about 91 mW at full rate, 35 mW of logic, 3.0 mW
for each filter macro and 2.0 mW for each FIFO macro. The sign-off load adds
the specification's macro figures to the Liberty power of the kit's
register-file views, which charge every macro 5.84 mW at 1.0625 GHz whether
or not it is accessed. The macros therefore draw 172.9 mW in place of the
specification's 56 mW, and the block 189.2 mW in place of about 91 mW, so
the IR figures below are measured at about twice the specification's load.
Measured on the workload at TT:

=====================  ============  ======================================================
Part                   Power (mW)    Made of
=====================  ============  ======================================================
Logic                  12.5          combinational 6.3 mW, sequential 6.3 mW
Clock tree             3.8           buffers and clock gates of both trees
Filter macros (16)     141.5         93.5 mW of Liberty power and 48.0 mW of specification
FIFO macros (4)        31.4          23.4 mW of Liberty power and 8.0 mW of specification
Block                  189.2         270.3 mA at 0.70 V
=====================  ============  ======================================================

The macro figures and the block total are estimates.


IR drop between the levels
==========================

The IR limit is 2.5% of 0.70 V, 17.5 mV, for the drop from the chip's supply
to any cell. The block's drop counts from its feed sites with ideal sources
there, and the chip's own drop down to the sites adds to it, so the limit is
shared between the levels:

======  =====================  ===================  ==============================
Rail    Block, measured        Left to the chip     Worst point in the block
======  =====================  ===================  ==============================
VDD     12.7 mV (1.82%)        4.8 mV (0.68%)       ``clkbuf_macro_8``, 67.4, 69.9 um
VSS     12.3 mV (1.75%)        5.2 mV (0.75%)       FIFO macro 1, 68.0, 16.1 um
======  =====================  ===================  ==============================

Both block figures are estimates and are measured at about twice the
specification's load. The split needs the integrator's agreement.

Reaching the feed sites
-----------------------

The top owns only the reserved M7 tracks over the block and has no layer
above M7, so it cannot reach an interior site without a layer of its own
(finding R26, open for the customer). The nearest alternative is to meet the
block's M7 straps where they end on the north and south edges. Run ir-edge-1
solved that case with sign-off's per-instance powers and layer and cut
resistances in OpenROAD's static solver, the method of run pdn-2, after the
same script fed at the sites had given sign-off's figures exactly. It ran on
release 1.0's database (signoff-c2), whose grid and pins release 1.1 keeps and
whose load was 1% higher:

======  ===================  ======================================
Rail    Fed at the sites     Fed only at the strap ends, N and S
======  ===================  ======================================
VDD     13.5 mV (1.93%)      55.3 mV (7.90%)
VSS     12.5 mV (1.78%)      51.8 mV (7.40%)
======  ===================  ======================================

Fed from the edges the block alone drops three times the whole limit, before
the chip's wires to the strap ends are counted. These figures are estimates.


Port budgets
============

Every port is registered at the pin inside the block. A budget is the top's
share of the period: the input delay on every input and the output delay on
every output of the interface, counted from the clock's arrival at the
reference pin of `Constraints`_, so a ready signal gets the same share as the
data it answers. Minimum delays are zero. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF.

==================  ==================================  ======  =====  ======  ==========
Interface           Ports                               Clock   Side   Layer   Budget
==================  ==================================  ======  =====  ======  ==========
Ingress events      ``ig_evt_*``                        core    west   M4      425 ps
Egress events       ``eg_evt_*``                        core    east   M4      470 ps
Reports             ``rpt_*``                           core    south  M5      375 ps
AHB-Lite slave      ``ahb_*``, ``ahb_hresetn``          fabric  north  M5      1.25 ns
Reset and test      ``core_rst_n``, ``scan_en``,        none    north  M5      470 ps
                    ``test_mode``, ``scan_*``
==================  ==================================  ======  =====  ======  ==========

In ``shift`` every port has 3.0 ns of the 10 ns period. The block keeps the
rest of each period, for example 941 - 425 - 28 = 488 ps on the ingress side
after the 28 ps setup uncertainty. ``core_rst_n`` is bounded to one core
period and has no hold check.
