Run r003: first routed layout and first whole sign-off
======================================================

The flow ran for the first time through the clock tree, global and detailed routing, fill, extraction and the GDS,
with the scripts of commit ``9353dc8``, and ``signoff run signoff/usb3_adapter.toml`` ran whole on the result from a
clean worktree of that commit. The run failed, and it decided the next pass.

The netlist of this layout is not the RTL of any commit. A restructure of the tunnel builder's lane select was in
the working tree while the stages ran, and an upstream stage rebuilt synthesis from it. It was not kept, since
placement gave no gain after repair. Sign-off's ``rtl`` check therefore failed on 227 registers of the builder,
and its timing figures stand for a netlist that no longer exists. The layout findings below do not depend on it.

Verdict
-------

``SIGNOFF FAIL``: 22 checks passed; ``rtl``, ``ir``, ``drc``, ``electrical`` and ``record`` failed; ``goals`` open
(``bench_down_gbps`` 159.9, listed). Lines from the report::

    FAIL  rtl          4 of 6 items passed
          fail macros: only in the final netlist: u_up_headers.u_sram.u_macro (fakeram_256x128)
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 12 ports meet logic with no buffer or pad between: east_rx_valid, east_tx_credit, ring_in[0], ...
    FAIL  drc          3 of 5 items passed
          fail rule/V8.S.1-2: 2075 of 'Min. spacing between V8 : 57.nm' ...
          fail rule/V8.W.1: 124 of 'Exact width of a V8 instance' ...
    FAIL  ir           1 of 3 items passed
          fail drop/VDD: 19.728 % (at most 2), 124 mV at u_down_headers.u_sram.u_macro (33.2, 134.208)
          fail drop/VSS: 10.372 % (at most 2), 65.3 mV at u_down_buffer.bank0_high.u_macro (61.928, 155.088)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed

Figures: setup slack +11.6 ps at SS and hold +1.9 ps at FF (``func``; ``shift`` the same for hold), clock skew
48.9 ps, port skew 35.9 ps, clock-pin slew 31.6 ps, power 177.2 mW of which 152.8 mW in the macros, utilization
56.4%, 67,393 placed cells, 2,199 DRC markers, router markers 0 on signal nets.

Diagnosis and fixes
-------------------

- **IR.** The SRAMs hung on the M9 straps above them alone, since the SRAM grid kept M8 off the macros, and the
  header stores had no bump on their straps. M8 now runs over the macros, the SRAM stacks are built after it and
  widened, and each bump is one pin with 16 um pieces on three straps (commit ``8c52744``).
- **DRC.** Every marker was a V8 cut of a rail's via stack beside the via array of an M8 strap of its own net; those
  cuts are removed (same commit). The router's own check had shown the same 7,757 V8 markers after detailed routing.
- **Port buffers.** ``buffer_ports`` now runs before repair (commit ``0f32127``).
- **SRAM clock lead.** The SRAMs were clocked only 2 to 3 ps ahead of their flops; their buffers now take the clock
  two levels above the leaf (same commit).
- **rtl, macros.** The upstream header store is written and never read, because upstream replays are off, so the
  RTL reader drops the macro. This stays open (see the pass after this one).
- **record.** There was no ``runs/signoff.csv`` yet.

What did not run or was not judged: the ``lock`` check (the worktree has no lock folder beside it), and the
project's own checks, which came in the next commit.
