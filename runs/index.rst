====
Runs
====

Each run that decided something is recorded here, failed ones too. Setup
slack is at SS, 0.63 V, 100 C with 5% OCV, 10% on the macros (typical-only
views, so every figure that passes through a macro is an estimate) and 28 ps
of uncertainty, with placement parasitics before routing. Area is standard
cells without macros, taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `pdn-1 <pdn-1.rst>`_
     - floorplan, stopped in the power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,283 (synthesis)
   * - `place-1 <place-1.rst>`_
     - placement, stopped at the stage gate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,792
   * - `place-2 <place-2.rst>`_
     - placement
     - +90.3
     - 0
     - not judged
     - 0 (global route probe)
     - not run
     - 4,792
   * - `place-3 <place-3.rst>`_
     - placement
     - +116.7
     - 0
     - not judged
     - not run
     - not run
     - 4,914
   * - `cts-a1 <cts-a1.rst>`_
     - clock tree, stopped in repair
     - -200.4 (before repair)
     - -54,431
     - -95.1 (FF)
     - n/a
     - n/a
     - n/a
   * - `route-b <route-b.rst>`_
     - routed, GDS
     - +2.1 (global route)
     - 0
     - +3.3 (FF, global route)
     - 0
     - 0 (router)
     - 5,829 after the tree, with hold buffers
   * - `signoff-b <signoff-b.rst>`_
     - sign-off on route-b
     - +19.0
     - 0
     - -55.0 (shift removal), then +3.1
     - 0
     - 141 (V1.S.3)
     - 5,736
   * - `signoff-base1 <signoff-base1.rst>`_
     - routed, GDS, whole sign-off
     - +4.6
     - 0
     - -8.5 (FF)
     - 0
     - 124 (V1.S.3)
     - 5,719
   * - `place-4 <place-4.rst>`_
     - placement (CI)
     - +93.4
     - 0
     - not judged
     - not run
     - not run
     - 4,925
   * - `eco-1 <eco-1.rst>`_
     - ECO on the routed database
     - -23.4 (flow SDC)
     - not read
     - +5.1 (FF)
     - n/a
     - 0 (router)
     - not read
   * - `signoff-base3 <signoff-base3.rst>`_
     - routed, GDS, whole sign-off
     - +32.6
     - 0
     - +5.1 (FF)
     - 0
     - 121 (V1.S.3)
     - 5,830
   * - `pdn-2 <pdn-2.rst>`_
     - power grid trials on the placed design, global route of each
     - n/a
     - n/a
     - n/a
     - 0 to 122 (by grid)
     - n/a
     - n/a
   * - `signoff-c1 <signoff-c1.rst>`_
     - make signoff from a clean checkout, whole sign-off
     - +26.6
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 5,850
   * - `pdn-3 <pdn-3.rst>`_
     - grid on M1 rails alone, two attempts to GDS
     - +22.1 (stack caps); keep-out not routed
     - 0
     - +2.1 (FF, stack caps)
     - 0 (both)
     - 0 (stack caps); 39 router violations (keep-out)
     - 5,854
   * - `ir-edge-1 <ir-edge-1.rst>`_
     - static drop fed at the M7 strap ends (finding R26)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-c2 <signoff-c2.rst>`_
     - make signoff from a clean checkout, whole sign-off (SIGNOFF PASS)
     - +30.9
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 5,833
   * - `release-1.0 <release-1.0.rst>`_
     - release run on signoff-c2 (SIGNOFF PASS)
     - +30.9
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 5,833
   * - `cts-b <cts-b.rst>`_
     - tree and global route from the released placement: scan chains in tree order, hold margin, leaf buffers (13 attempts); first routed run signoff-d0
     - +6.4 at the tree, -0.8 at global route (flow's constraints); +7.9 signoff-d0
     - 0
     - -2.2 (FF, signoff-d0)
     - 0
     - 0 judged; 374 router violations left by the ECO (signoff-d0)
     - 5,215 (signoff-d0)
   * - `signoff-d1 <signoff-d1.rst>`_
     - recovery flow to sign-off (SIGNOFF FAIL: hold, clock slew, setup goal, record)
     - +18.6
     - 0
     - -0.15 (FF)
     - 0
     - 0
     - 5,241
   * - `signoff-e1 <signoff-e1.rst>`_
     - recovery flow to sign-off with the register-file clocks hooked on measured delay (SIGNOFF FAIL on the 1.0 record only; renewed the record)
     - +53.1
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 5,217
   * - `signoff-e2 <signoff-e2.rst>`_
     - release 1.1: make signoff from a clean clone of 42bbc8e (SIGNOFF PASS) and the release run (SIGNOFF PASS)
     - +53.1
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 5,217
   * - `eco1-1 <eco1-1.rst>`_
     - ECO 1 stage on the release 1.1 database, nine attempts; attempts 8 (47b76af) and 9 (ff9c898) SIGNOFF PASS rse_eco1, abstract not equal to release 1.1's
     - +31.2 (attempt 9, sign-off)
     - 0
     - +1.0 (FF, attempt 9, sign-off)
     - n/a (no global routing)
     - 0 (attempt 9, sign-off's drc and routing)
     - 5,228
   * - `signoff-i1 <signoff-i1.rst>`_
     - release 1.2: make signoff from a clean clone of ff9c898, SIGNOFF PASS rse and rse_eco1; release 1.1's fifteen checksums equal; abstract comparison open
     - +53.1 (rse), +31.2 (rse_eco1)
     - 0
     - +1.1, +1.0 (FF)
     - n/a
     - 0
     - 5,217, 5,228
   * - `signoff-h1 <eco1-1.rst>`_
     - release 1.1 rebuilt by make signoff from a clean clone of 615afa8 (SIGNOFF PASS, fifteen checksums equal); ECO part stopped
     - +53.1
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 5,217
   * - `signoff-g1 <eco1-1.rst>`_
     - release 1.1 rebuilt by make signoff from a clean clone of bd59433 (SIGNOFF PASS, fifteen checksums equal)
     - +53.1
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 5,217
   * - `eco2-1 <eco2-1.rst>`_
     - ECO 2 on release 1.2's database (clone of b055afd): 3 nets rewired and routed, 0 cells changed; sign-off's every check passed but record, then --record
     - +31.2 (sign-off)
     - 0
     - +1.0 (FF, sign-off)
     - n/a (no global routing)
     - 0 (sign-off's drc and routing)
     - 5,228
   * - `signoff-j2 <signoff-j2.rst>`_
     - release 1.3: make signoff from a clean clone of 02f1a76, brought to 1bc2108 during the release flow; SIGNOFF PASS rse, rse_eco1 and rse_eco2, project checks pass but ECO 1's open abstract
     - +53.1 (rse), +31.2 (rse_eco1, rse_eco2)
     - 0
     - +1.1, +1.0, +1.0 (FF)
     - n/a
     - 0
     - 5,217, 5,228, 5,228
