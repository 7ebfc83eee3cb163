Full sign-off run at RTL freeze
===============================

``signoff run signoff/rtx_base.toml -j 8 --record`` read the routed database
and GDS of ``route_freeze.rst`` (RTL 0f10ec5, outline 1034.4 x 4137.6 um).
The verdict was ``SIGNOFF FAIL``: 19 checks passed, 11 failed. The figures it
recorded are in ``signoff.csv`` (power 71.5 mW, cell area 0.962 mm2, die area
4,279,930 um2, setup -2.191 ns, hold -0.091 ns).

Passed: lock, design, size, structure, crossings, equiv, parasitics, corners,
grid, bench, coverage, constrained, sdc, exceptions, placement, macros,
gatesim, lvs and mutants. Each of power, ir, rtl and record failed only on a
pending row under which nothing failed any more (static drop, power, the RTL
comparison, and the run record now pass). Failed items, each now a row of
``signoff/pending``:

=======================  ================================================  ================================================
item                     figure                                            cause
=======================  ================================================  ================================================
setup, func, slow        -2.191 ns, 189 endpoints, TNS -85.0 ns            clock arrivals about 1.3 ns apart on the worst
                                                                           path, no repair after detailed routing
hold, both modes         -0.091 ns at fast, -0.028 ns at typical,          shift paths in a replay band, no repair after
                         8 endpoints                                       detailed routing
clock pin slew           197 ps at typical on 2 pins (limit 150)           leaves lengthened after the tree
electrical slew, cap     13 pins, 3.14 ns; 12 pins, 493 fF, at slow        routed nets with no repair after routing
antenna                  240 nets, ratio up to 453 (limit 200)             antenna rounds stopped on GRT-0232
routing rules, drc       Min_Area 13,786 (Metal2) in routing,              database written after extraction, which
                         M2.d 55,399 in the deck; 3 M2.b                   drops the router's patches
goals                    bench_max_nak_latency_cycles 15 (at most 6)       not examined; the bench itself reports 5
=======================  ================================================  ================================================

Worst setup path at slow (``timing/func/slow_1p08V_125C/setup.rpt``)::

  u_segmenter.candidate_qp[2]$_DFF_PN0_/Q to u_retransmit.g_qp[4].qp_next[16]$_DFFE_PN0P_/D
  -2.1912 ns, 189 of 15448 endpoints miss, by 85.01 ns in all

The flow's own report of the same layout gave the same figure (-2.191 ns,
TNS -85.008 ns), so the flow and the sign-off command now time the corners
alike. Output hold, port skew and clock fanout, which the first full run
missed, pass.

The project's checks on the routed netlist and database (``make checks``,
run by hand on this layout) passed: all eight chains flush (1154 flops on five
``clk_core`` chains, 1149 on the sixth, 366 on ``clk_ing``, 124 on
``clk_axi``, 7,409 in all), the eight control outputs are known after
reset, and the outline, utilization (51.2%), pins and chains pass in
``scripts/check_floorplan.tcl``. The hand-off views (netlists, LEF, SDC, a
Liberty model per corner, SPEF) were written from this layout.

Not run: the kit's stricter antenna deck, and sign-off of the rerouted layout
in ``build/rtx_fixroute``.
