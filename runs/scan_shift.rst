=========================
Scan shift on the netlist
=========================

The 16 chains of the routed netlist of commit 2d5e5da hold 1,116 or 1,117 flops each (ratio
1.001), with two lockup latches where chains 9 and 10 pass from ``clk_ring`` to ``clk`` flops. The shift
simulation (``make scan-shift``) holds ``scan_mode`` and ``scan_en`` at 1, runs both clocks in
phase at 10 ns, shifts a pattern through every chain and checks each ``scan_out`` after the
chain's length, with the chain's inversion::

    scan test: 580581 cells, 17871 scan flops, 17871 chained
    scan shift: chain  0  length  1117  inverted 1  checked   65  mismatches    0  ok
    scan shift: PASS

To see the test fail, one scan input in chain 3 of the routed netlist of commit edd079d
(``u_snap_store.g_bank[0].stage_data[5]``, position 500) was rewired to the flop's own output
in a copy of the netlist. Only that chain failed, and the run exited with status 1::

    scan shift: chain  3  length  1117  inverted 1  checked   65  mismatches   65  FAIL
    FATAL: .../tests/scan/scan_shift_tb.sv:94: scan shift: FAIL, 65 mismatches
    scan test: FAIL: simulation ended with status 1 and no PASS line

The simulation has no cell delays, so shift hold is left to the sign-off timing in shift mode,
which passed in S3 with 12.0 ps of hold slack at the fast corner.
