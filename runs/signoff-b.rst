signoff-b: first whole sign-off run
===================================

``signoff run signoff/rse.toml -j 6 -D results=build/signoff-b/results/asap7/rse/b``
on the route-b database, about 12 minutes. 23 checks passed, among them
equiv, lvs, placement, grid, crossings, macros, routing, power, gatesim,
parasitics, electrical, corners, clocks, constrained and sdc. Six failed::

    FAIL  slack   removal/shift/SS: -0.055039 ns, core_rst_n to u_core_reset.meta$_DFF_PN0_/RESETN
    FAIL  ir      drop/VDD: 4.1174 % (at most 2.5), 28.8 mV at clkbuf_macro_8 (67.392, 69.93)
                  drop/VSS: 3.9504 % (at most 2.5), 27.7 mV at u_array.g_hash[2].g_gen[1].u_part.u_mem_lo.u_macro
    FAIL  drc     rule/V1.S.3: 141 of 'Min. corner-to-corner spacing between two V1 instances ...'
    FAIL  rtl     784 of 7325 registers' next states differ from the RTL: u_eg_stage.g_entry[0].entry_event[0] ...
    FAIL  exceptions  2 of 14 exceptions have no reason
    ERROR record  runs/signoff.csv has no row for rse

Figures: setup slack +19.0 ps, power 189.5 mW (an estimate: the register
files count only their stated 3.0 and 2.0 mW), wire 238,040 um.

Diagnosis and what followed:

* slack: in shift mode ``test_mode`` takes ``core_rst_n`` around the reset
  synchronizer, so the synchronizer's flops feed only the unselected input of
  the test-mode mux. ``constraints/shift.sdc`` now drops their removal check,
  with its reason. ``--only slack,exceptions,sdc`` on the same database then
  passed all three (hold slack +3.1 ps).
* exceptions: the two unreasoned exceptions were an artifact of editing
  ``shift.sdc`` while the run read it; the rerun above passed.
* rtl: the database predates the input-buffer change, so the input buffer
  registers differ from the RTL. Expected; a new layout clears it.
* ir: the grid was derived for about 91 mW; the workload draws 189.5 mW, so
  the drop over the array is 1.6 times the limit. Not fixed yet.
* drc: the V1 corner spacing markers are not understood yet. They lie in 50
  of the die's 247 windows that the deck ran on.
* record: no run has been recorded yet.
