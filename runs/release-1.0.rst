release-1.0: release run on signoff-c2
======================================

``signoff run signoff/rse.toml --release -j 6`` in the clean clone of commit
439e0d0, on the results of run signoff-c2, with its own output folder. The
release bars leave nothing open::

    SIGNOFF PASS rse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone, ``antenna`` because
the kit has no antenna rules, and the other four because the configuration
has no frozen design, rebuilt view, hardened block or planted fault. Notes
of the run that say what it left out:

- the register files are black boxes, taken as their LEF pins, in DRC and
  LVS, and their timing and power rest on typical-only views (estimates);
- the kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted;
- the ``shift`` mode only shifts the scan chains and was not searched for
  crossings;
- the reset crossing of ``core_rst_n`` in ``shift`` is listed with its
  reason and not verified.

Hand-off views
--------------

``make handoff`` in the same ``make signoff`` wrote the views and passed
every check: the abstract check on the written LEF, the feed-point check
with per-site currents, the Liberty check of each corner, and OpenSTA on
the hand-off netlist, SPEF and SDC at SS and FF in both modes, equal to
sign-off's slacks to the tenth of a picosecond (tolerance 0.5 ps). ``make handoff-bad`` then saw every check
fail on its broken copy. SHA-256 of the views (``build/handoff/manifest.txt``):

=====================  ================================================================
View                   SHA-256
=====================  ================================================================
rse.gds                6e8d15b59233fb1585ba2f5edf734496ac0db5bd9401c4efcc2b805cee4729e3
rse.lef                533eed971a0e8e1f2388f7e2795d2dad77e76b31d27c3563163ad089cf2a01ca
rse.v                  ddad732d0de1775d99810c99fc652acb525f1029b92745fc9fda323b4a9995f9
rse_pg.v               df1ad7ac098b6e91e593cf615b5d308c6c89ff8627f8148837bece29e1b16d3b
rse.spef               ead472afec822b58d6f566db0f24c317e8e7911ac6935f322ecb639ac55defc2
rse_feed_sites.txt     837698910dc4d5f517d37f74df43c6c0712207c8d539eb2a1371d3368f4f9c88
rse_slow.lib           3dcc625c8389e4d46eadb2de5644764e08beb6a001286e1798f5f6ed3da0b7e4
rse_typical.lib        aaad8d0992fcd0eaa6fbfb2bf1edb86055224cc33b7d5745a10e3ce5d65bee0f
rse_fast.lib           26262bd0cc2662004af8db86c62093e5a05fd4aced5ca9432afd3244bb3b15d0
rse_func_slow.sdc      994752ce62d2ca5e0c3a3e9ee475e96f26731a039cde036cd553eede4a231b4e
rse_func_typical.sdc   3b0c8ed2377834434e3afa4feca1afbb3b0f119f855ae78120d5953efb06edef
rse_func_fast.sdc      0b81fa4aff51b04872b3d0d422cc3a077196e5785dba5ec19b59a78d4b3370f6
rse_shift_slow.sdc     b03e794952510fc4f4b0a05751d249cfe23f4a28f8f007e80bfefc27a3581e75
rse_shift_typical.sdc  36a9ace8a18d58efa955b1e7d7e7bf4c21c88aff4a70faf625ac126055f0bbc7
rse_shift_fast.sdc     42d44ba0f47e88d2dad42c5a1563911b33d518348cdf2d89fbabffc876f94220
=====================  ================================================================

Not checked: current density (the kit has no rule), DRC outside the 50
sampled windows, and the register files' own layout. Every figure that
rests on the register files' typical-only views is an estimate.
