signoff-j2: release 1.3, clean-checkout sign-off of releases 1.1, 1.2 and ECO 2
=============================================================================

``make signoff THREADS=8`` in a clean clone with an empty build folder and an
empty HOME. The clone was made of commit 02f1a76 and brought to 1bc2108 by a
fast-forward 45 minutes in, while the release flow was in clock-tree
synthesis; the commits between change only the README, the plan and ECO 2's
constraint patch (``eco/eco2/constraints.patch``), which nothing reads before
the ECO 2 part. The change followed from a failure of ``check_handoff_sta``
on ECO 2's views in the base clone (runs/eco2-1.rst): OpenSTA's
``check_setup`` counted the first synchronizer flop's D, reached only from
an unclocked input, as an unconstrained endpoint. A ``.ci/run`` of 1bc2108
shared the machine for 10 minutes. The whole ``make signoff`` took 148 min 18 s and exited 0.

Verdicts, unedited::

    make signoff, rse:        SIGNOFF PASS rse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff, rse_eco1:   SIGNOFF PASS rse_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    make signoff, rse_eco2:   SIGNOFF PASS rse_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone, ``antenna`` because
the kit has no antenna rules, and ``rebuilt``, ``levels`` and ``faults``
because no configuration lists a rebuilt view, a hardened block or a planted
fault; ``frozen`` applies to the ECOs alone.

Releases 1.1 and 1.2, rebuilt
-----------------------------

Release 1.1's fifteen hand-off views have the checksums of the README's
Release 1.1 section, and sign-off's figures equal those of signoff-e2 (SS
setup +53.1 ps, FF hold +1.1 ps, 5,217.1 um2). ECO 1's stage gave the same
netlist and views as in run signoff-i1 (README, Release 1.2): the fifteen view checksums are equal. Scan shift
gave 0 wrong bits on both netlists, every project check passed on both and
failed on its bad input, and ECO 1's abstract comparison failed as before
and was reported as OPEN through ``eco1:check_eco_lef``.

ECO 2
-----

The stage printed the same lines as in run eco2-1: three pins rewired,
three nets routed with 0 violations, no setup or hold miss, slack of
+33.6 ps at FF into the first flop. Sign-off compared 21 figures with the
rows that eco2-1's ``--record`` run wrote and found each within 2%. Its
figures: SS setup +31.2 ps, FF hold +1.0 ps, cell area 5,227.8 um2, clock
power 3.85 mW and 16.41 mW outside the register files (estimates), IR drop
1.82% (estimate), port skew 29.5 ps, ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 3, 100% of lines
and 99.4% of branches, the control mutants at 85% (17 of 20, survivors 94,
103 and 105).

Project checks on the ECO's database, netlist, patched RTL and patched
constraints (``make eco2-checks``): scan shift through the eight chains
with 0 wrong bits, ``project checks: PASS``, every check failed on its bad
input, the hand-off views passed their checks (``check_handoff_sta`` on all
four mode and corner pairs, with the new constraint) and failed on their
broken copies, and ``check_eco_lef`` passed: the abstract is equal to
release 1.2's byte for byte, so the judged parts (header, pins, M1, M7) are
equal; it failed on the copy with one M7 obstruction more. The abstract and
the feed-point list have release 1.2's checksums; the other thirteen views
are new (README, Release 1.3).

After it, in the same clone and on its results, ``signoff run
signoff/rse_eco2.toml --release -j 12`` (own output folder, 13 min)::

    SIGNOFF PASS rse_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not run: ``--release`` on ``rse`` and ``rse_eco1`` after this run (their
releases passed it in signoff-e2 and signoff-i1). Not checked: as in the
README's Release 1.3 section.
