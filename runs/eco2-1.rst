eco2-1: ECO 2, the core reset synchronized on assertion
=======================================================

What was wrong
--------------

In release 1.2 ``core_rst_n`` cleared both flops of ``u_core_reset``
asynchronously. ``ig_evt_ready``, ``eg_evt_ready`` and ``rpt_valid`` are each
a flop ANDed with the synchronizer's output, so they fell one clear-to-Q and
one gate after ``core_rst_n``, at any moment of the cycle, into the
neighbours' own ``core_clk`` flops. The bench did not see it, since it sampled
the ports only before each edge, and the constraints timed ``core_rst_n`` by
a 941 ps maximum delay from the pin, not against the clock of the ports'
budgets.

The patched bench (below) on release 1.2's RTL, ``test=core_reset``::

    ERROR core edge 531 (500000): ig_evt_ready 0 eg_evt_ready 0 rpt_valid 0 changed 0.238 ns after core edge 531
    ERROR core edge 532 (501000): ingress ready is 0, expected 1 (input entries 1, clearing 0)
    ERROR core edge 1453 (1368000): rpt_valid is 0, expected 1

``test=crossing_reset`` and ``test=report_all``, which also reset the core,
fail the same way; the other nine runs pass. The monitor fired at every fall
offset that the new resets use (0.932, 0.235, 0.471, 0.706 and 0.001 ns
after an edge).

Fix
---

Both flops now sample ``core_rst_n`` through D, the first from the pin and
the second from the first, and neither has an asynchronous reset
(``eco/eco2/rtl.patch``). The ports fall after edge A1 + 1 and the core
logic is in reset from A1 + 2 to E1 + 1. The release path is as before, so
C = E1 + 130 still holds (measured in every core reset of the bench).

In the layout no cell changes (doc/plan.rst, ECO 2). The stage
(``make eco2``, in a clone of commit b055afd whose build held release 1.1's
and ECO 1's databases, rebuilt there from the same commit with the
README's checksums of ``rse.v``) printed::

    eco2 start: slow setup WNS 31.2 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps
    eco2 start: fast setup WNS 222.7 ps TNS 0.0 ps, hold WNS 1.0 ps TNS 0.0 ps
    eco2: u_core_reset.meta$_DFF_PN0_/D from net10 to net4160
    eco2: u_core_reset.meta$_DFF_PN0_/RESETN from net4160 to net10
    eco2: u_core_reset.synced$_DFF_PN0_/RESETN from net4160 to net12
    eco2: 3 rewired nets to route, 0 cells added, removed or moved
    eco_route_def: 34089 routed nets held as 775610 blockages (1465312 shapes), 3 changed nets to route
    eco2 route: 3 nets routed, 0 violations
    eco2: slow hold into the first flop: 74.2 ps at u_core_reset.meta$_DFF_PN0_/D
    eco2: fast hold into the first flop: 33.6 ps at u_core_reset.meta$_DFF_PN0_/D
    eco2: fast hold into the second flop: 15.1 ps at u_core_reset.synced$_DFF_PN0_/D
    eco2: slow setup from the second flop: 238.8 ps at eg_evt_ready
    eco2: no setup or hold miss at SS or FF

``net4160`` is the reset net behind the port's input buffer and two hold
buffers that release 1.1's flow added for the reset pins' removal check.
Those buffers stay, and now delay a path that has no hold check in the
functional mode. The whole stage, synthesis of the patched copy included,
took 7 min.

Sign-off
--------

``signoff run signoff/rse_eco2.toml -j 6`` on that database::

    SIGNOFF FAIL rse_eco2 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for rse_eco2: run once with --record, and commit it

Every check but ``record`` passed: ``frozen`` (7 items, base layers among
them), ``equiv`` and ``rtl`` (the tied-off ``DFFASRHQNx1`` cells against the
plain flops of the patched synthesis and RTL), ``crossings`` (``core_rst_n``
as a synchronizer input in the functional mode), ``slack``, ``goals`` (13 of
13) and the rest. The ``--record`` run that followed wrote the rows of
``rse_eco2`` to ``runs/signoff.csv``.
Release 1.2's figures below are those of run signoff-i1.

==================================  =================  =================
Figure                              Release 1.2        ECO 2
==================================  =================  =================
SS setup (func)                     +31.2 ps           +31.2 ps
FF hold                             +1.0 ps            +1.0 ps
Cell area                           5,227.8 um2        5,227.8 um2
Clock power, TT workload (estimate) 3.85 mW            3.85 mW
Outside the register files (est.)   16.41 mW           16.41 mW
M7 wire                             815.9 um           815.9 um
cells added, removed, resized,      (ECO 1: 531, 390,  0, 0, 0, 0
moved                               0, 0)
nets rerouted                       (ECO 1: 1,520)     3
==================================  =================  =================

Other checks
------------

* The four-state check (``check_x_after_reset``) with release 1.2's test
  bench failed on the ECO's RTL: ``X on ig_evt_ready at 1000 ps``, and the
  same on ``eg_evt_ready`` and ``rpt_valid``. With both resets low from time
  zero, the synchronizer holds X until its second edge, so the ports are
  unknown at the first falling edge. The interface description now says so
  (Core reset: unknown until edge A1 + 1 of the first core reset), and the
  ECO's copy of the check's bench starts sampling at the second falling edge
  (``eco/eco2/tests.patch``). Release 1.1's and 1.2's checks keep the old
  bench. The check still fails on its bad copy of the ECO's RTL.
* The command's bench, coverage and mutants on the patched copy: all twelve
  runs pass, 100% of lines and 99.4% of branches, 30 of 30 general and 17 of
  20 control mutants caught, the survivors 94, 103 and 105 as before.
* A first ``--only design`` run failed with ``bench/runs: 13 runs (at most
  12)``, because the phase resets stood as a run of their own. They now end
  ``test=core_reset``.

Review
------

The review of the change (doc/design_review.rst, R5) found the bench patch
still empty in the tree it read (it was added before the first stage run),
the four-state bench edited in place (moved into ``eco/eco2/tests.patch``),
the power-up unknowns missing from the integration notes (added), and
wording about which flop samples the pin. It reproduced the reset timing
cycle by cycle, the Liberty function of the tied-off flops and slack on the
path into the first flop.

Not checked here: a core reset pulse shorter than four cycles or repeated
during the clear, an AHB write between the fall of ``core_rst_n`` and A1 + 2,
and ``test_mode`` at 1 in simulation.
