Full sign-off run of the rebuilt base
=====================================

``make signoff THREADS=8`` ran the project's checks and stopped in
``make checks-faults``: the reset check could not make its broken copy,
because the rebuild drives ``pkt_valid`` through a hold delay cell
(``sg13g2_dlygate4sd3_1``) that the copy script did not pass through. With
that fixed (commit 45eb87d), ``make checks-faults`` and
``signoff run signoff/rtx_base.toml -j 8 --record`` ran by hand on the routed
database and GDS of ``route_balance.rst`` (RTL ecdc75a, flow 5f5682e, outline 1034.4 x
4137.6 um). The verdict was ``SIGNOFF OPEN rtx_base (not signed off)``: 25
checks passed, and antenna, slack, clocks and electrical are open, each miss
under its row of ``signoff/pending``. The figures it recorded are in
``signoff.csv``.

Passed: lock, design, size, structure, equiv, crossings, placement, lvs,
power, ir, parasitics, corners, routing, grid, coverage, bench, constrained,
exceptions, sdc, macros, drc, gatesim, rtl, mutants and goals. Hold is met in
both modes at every corner, and the routing rules, DRC and the NAK latency
goal, which the freeze run missed, now pass. The misses, each a row of
``signoff/pending``:

=======================  ================================================  ================================================
item                     figure                                            cause
=======================  ================================================  ================================================
setup, func, slow        -0.175 ns, 11 of 15,448 endpoints, TNS -0.90 ns   repair at global route stopped at -0.53 ns,
                                                                           no repair after detailed routing
clock pin slew           178.6 ps at typical on 1 pin (limit 150)          a leaf lengthened after the tree
electrical slew          17 pins at slow, worst 2.989 ns (limit 2.507)     routed nets with no repair after routing
electrical capacitance   11 pins at slow, worst 467.8 fF (limit 300)       band-to-spine nets from sg13g2_sdfrbpq_1
antenna                  237 nets over the ratio (limit 200)               antenna rounds stopped on GRT-0232
=======================  ================================================  ================================================

Worst setup paths at slow (``timing/func/slow_1p08V_125C/setup.rpt``)::

  u_csr.reg_address[8]$_DFFE_PN0P_/Q to u_context.g_field[0].g_gate[9].u_gate.u_cell/GATE  -0.1755
  ... to u_scheduler.granted_psn[0]$_DFFE_PN0P_/D                                            -0.1576
  ... to u_context.g_field[0].g_gate[6].u_gate.u_cell/GATE                                   -0.1335
  ... to u_header.field_offset[20]$_DFFE_PN0P_/D                                             -0.1160

On the worst path the launching register is clocked at 2.32 ns and the clock
gate at 1.49 ns, and the gate's enable arrives with a 1.12 ns edge. The
flow's report of the same layout gave -0.175 ns and TNS -0.903 ns as well.

Figures of the run:

=============================  ====================  ====================
figure                         this run              freeze run
=============================  ====================  ====================
setup slack, func, slow        -0.175 ns             -2.191 ns
setup slack, func, typ / fast  +2.434 / +2.934 ns    +1.862 / +2.950 ns
setup slack, shift, slow       +3.838 ns             +3.767 ns
hold slack, func, slow / typ   +0.189 / +0.093 ns    +0.089 / -0.028 ns
hold slack, fast               +0.011 ns             -0.091 ns
clock skew, all register pairs 1.42 ns               1.31 ns
port register skew             0.458 ns              0.281 ns
clock pin slew, typical        178.6 ps              197 ps
utilization                    51.7%                 51.2%
cell area                      0.986 mm2             0.962 mm2
power, workload                70.7 mW               71.5 mW
static drop                    0.198% (2.4 mV)       0.256% (3.1 mV)
coverage, lines / branches     99.8% / 99.1%         99.8% / 99.0%
mutants, general / control     29 of 30 / 18 of 20   29 of 30 / 18 of 20
NAK latency, worst run         5 cycles              15 cycles (goals)
=============================  ====================  ====================

The project's checks ran first on the routed netlist and database
(``make checks``, ``make checks-faults``): all eight chains flush (1154 flops
on five ``clk_core`` chains, 1149 on the sixth, 366 on ``clk_ing``, 124 on
``clk_axi``, 7,409 in all), the eight control outputs are known after reset,
the outline, utilization, pins and chains pass, and both simulations fail on
their broken copies of the netlist. The hand-off views (``make -f
flow/flow.mk handoff``: GDS, netlists, LEF, SDC, SPEF and a Liberty model per
corner, each corner in a session of its own) were written from this layout.

The kit's stricter antenna deck (the copy given in ``signoff help closing``,
which counts no diode) ran by hand on the same GDS in 15 minutes and reported
3,131 markers: rule Ant.b 753 times on each of Metal4, Metal5, TopMetal1 and
TopMetal2, 93 on Metal3 and 26 on Metal2. They were not examined one by one.

Not run: any repair after detailed routing (``route_balance.rst``).
