First full sign-off run of rtx_base
===================================

``signoff run signoff/rtx_base.toml`` ran on the routed database and GDS of
``route.rst`` (RTL of commit b22e2a7, flow of 9c0f735) with 8 cores. The
verdict was ``SIGNOFF FAIL``.

Passed: lock, design, bench, coverage, gatesim, size, equiv, structure,
crossings, placement, macros, grid, routing, antenna, drc, lvs, corners,
parasitics, sdc, constrained, exceptions and goals. Some lines of the report::

  lines | 99.537 % (at least 90), 1075 of 1080 covered
  branches | 98.814 % (at least 90), 500 of 506 covered
  registers | 7422 of 7422 registers' next states proved equal to the synthesised netlist
  top/rtx_sender | compared 208330 instances, 51367 nets and 336 ports
  cells | 36327 cells (at most 87000), buffers and ties aside; 58000 planned
  bench_min_throughput_pct | 100 (at least 100)
  bench_max_nak_latency_cycles | 5 (at most 6)

Failed, each now a row of ``signoff/pending``:

=====================================  ============================================  ==========================================
item                                   figure                                        cause
=====================================  ============================================  ==========================================
slack setup, func, slow                -0.743 ns, 148 endpoints, TNS -20.1 ns        select mux at the FIFO mouth drives a 1 mm
                                                                                     net to the ICRC, 0.58 ns of leaf skew
slack output_hold, both modes          -0.048 ns at slow, -0.086 ns at fast          the flow does not repair output hold
                                                                                     against sign-off's reference register
clocks port_skew, clk_core             0.884 ns at slow (limit 0.5)                  a scan-chain end flop on a late leaf
clocks slew, typical                   381 ps (limit 150)                            one leaf driving a long wire
electrical fanout                      32 (limit 8)                                  clk_axi root and gated slot clocks, tree
                                                                                     buffer distance 300 um
electrical slew and capacitance        103 pins, 5.57 ns; 85 pins, 766 fF at slow    band-to-spine nets left unbuffered
rtl registers                          2,187 registers differ                        layout older than the per-QP decode fix
power, ir                              not run                                       workload named without its seed
mutants all                            25 of 30 (bar 26)                             survivors need better tests
record                                 no row                                        run without ``--record``
=====================================  ============================================  ==========================================

The power and drop checks were run again on their own with the workload's
full run name: 69.4 mW, 0.165% static drop. The stricter antenna deck of the
kit was not run. The shift mode has no reset crossing entry, because the
crossing check does not search that mode.
