cts-a1: first clock trees
=========================

The first clock-tree run (``make cts``, 8 threads, WINDOW_DEPTH 8 RTL)
stitched eight chains after global placement (seven of 943 or 944 flops on
``core_clk``, one of 313 on ``fab_clk``), built both trees with BUFx12 and
clock wires estimated on M5, and stopped in repair::

    [INFO RSZ-0046] Found 5122 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

Before repair the tree gave SS setup WNS -200.4 ps (TNS -54,431 ps) and FF
hold WNS -95.1 ps. A rerun of the tree alone showed three causes:

* The worst setup paths started at ``test_mode`` and ``scan_en``, which the
  flow leaves free so that shift paths get hold repair. Sign-off holds both
  constant, so these paths are not real. The flow's own SDC (``flow/rse.sdc``)
  now drops setup from those two ports, with its reason.
* 1,469 hold misses at FF were macro inputs. Each macro clock pin had been
  hung on the nearest leaf net, gated ones included, and the FIFO macros were
  clocked 60 to 85 ps after the registers that write them. The macro clock
  pins now hang on ungated tree nets chosen by arrival (``flow/rse_clock.tcl``).
* The event valid inputs reached the input buffer's clock gates 76 ps late,
  because the gates sit early in the tree. The RTL now gates those entries by
  flops alone (commit "Input buffer entries gated by flops only").
