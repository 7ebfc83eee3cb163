Full sign-off runs of the base
==============================

Same layout on the bench of 3980679
-----------------------------------

The build folder started empty. At 3980679 (the RTL of c3b258e, the flow and
ECO stage of 634da95, the bench with the new ``reset_ingress`` rounds of
runs/mutants.rst), ``make -f flow/flow.mk build/rtx_base/6_2_route.odb
NUM_CORES=8`` and then ``make -f flow/flow.mk gds route NUM_CORES=8`` built the
base again: ECO rounds -0.749, +0.054, +0.055 ns, clean at round 2, and a
``6_final.odb`` byte-identical to the one of 180b455 (sha256
7dd3496c782e7926...); the layout picture is ``closure5_base_final.png``, also
byte-identical. ``make signoff-level LEVEL=rtx_base THREADS=6`` then ran the
project's checks and their bad inputs (each failed as it should) and ``signoff
run signoff/rtx_base.toml -j 6 --record``::

  SIGNOFF PASS rtx_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure is that of the run below: setup +0.055 ns and hold +0.054 ns
(fast), clock pins 63.7 ps, port register skew 0.438 ns, 73.06 mW, static drop
0.172% (VDD) and 0.157% (VSS), utilization 52.5%, coverage 99.8% of lines
(1,130 of 1,132) and 99.6% of branches (531 of 533), mutants 29 of 30 and 18 of
20. The figures it wrote to ``signoff.csv`` are unchanged. The bench's twelve
runs passed, ``reset_ingress`` with its two new rounds among them.

Layout of the repairs (180b455)
-------------------------------

The base laid out again from an empty build folder on the RTL of c3b258e
(``closure5.rst``), with the ECO stage of 180b455 (clean at round 2). ``make
signoff-level LEVEL=rtx_base THREADS=4`` in the project's checkout, on the bench
of 4a6a600, ran the project's checks and their bad inputs and then ``signoff
run signoff/rtx_base.toml -j 4 --record``. The project's checks passed: scan
flush of 7,607 flops, reset to known outputs, and the floorplan check
(utilization 52.5%, 1.018 mm2 of cells, 1.202 mm2 of macros, core
4.230 mm2). Each bad input failed as it should. The verdict was::

  SIGNOFF PASS rtx_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This is the first layout of the base that meets setup. The worst path is
still an ACK path, now into the ACK counters::

  pass setup/func/slow_1p08V_125C : 0.055409 ns (at least 0), ack_data_q[33]$_DFF_PN0_/Q to u_csr.naks_ignored[14]$_DFF_PN0_/D

=============================  ====================  =========================
figure                         this run              76af83a run
=============================  ====================  =========================
setup slack, func, slow        +0.055 ns             -0.138 ns (12)
setup TNS, func, slow          0                     -0.495 ns
setup slack, func, typ / fast  +2.450 / +2.938 ns    +2.455 / +2.974 ns
setup slack, shift, slow       +3.459 ns             +3.925 ns
hold slack, slow / typ / fast  +0.158 / +0.095 /     +0.186 / +0.102 /
                               +0.054 ns             +0.051 ns
register clock pin slew, typ   63.7 ps               76.5 ps
port register skew, slow       0.438 ns (limit 0.5)  0.362 ns
antenna nets                   0                     0
cell area                      1.018 mm2             1.029 mm2
power, workload                73.06 mW              74.94 mW
static drop, VDD / VSS         0.172% / 0.157%       0.201%
coverage, lines / branches     99.8% / 99.6%         99.8% / 99.6%
mutants, all / control         29 of 30 / 18 of 20   29 of 30 / 18 of 20
logic cells (size check)       36,989                36,991
=============================  ====================  =========================

Bench (all twelve runs, throughput 100%, NAK latency 5), gate-level
simulation (24 of 24, from three random starts and all ones), equivalence,
LVS, DRC, routing rules and crossings passed. The figures are in
``signoff.csv``. The kit's stricter antenna deck finds two places at 200.5
and 202.0 (``closure5.rst``).

An earlier full run of this layout, on the bench of 0ab5f7b, ended ``SIGNOFF
FAIL`` on coverage alone: the run ``reset_core`` failed in the line-coverage
build (``AXI read data at 0x000 before the address was taken``), because the
new core reset phase started an AXI task less than the task's 6 ns of
delayed assignments before a ``clk_axi`` edge. 4a6a600 mends the phase, and
the run above is the one after it.

Rebuild from an empty build folder (76af83a)
--------------------------------------------

In a clone of 76af83a with an empty build folder, ``make signoff-level
LEVEL=rtx_base THREADS=4`` built the base to GDS (``closure3.rst``: the stages
before the ECO stage repeated the earlier runs byte for byte, the ECO stage ran
six rounds), ran the project's checks and their bad inputs, and then
``signoff run signoff/rtx_base.toml -j 4 --record``. The project's checks
passed: scan flush of 7,607 flops on 8 chains, reset to known outputs, and the
floorplan check (utilization 52.7%, 1.029 mm2 of cells, 1.202 mm2 of macros,
core 4.230 mm2). Each bad input failed as it should. The verdict was::

  SIGNOFF OPEN rtx_base (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads ``N/A`` in a clone outside the project's folder; in the
project's checkout it passes (28 passed in the run below). The one open item
is setup at the slow corner::

  fail setup/func/slow_1p08V_125C: -0.13815 ns (at least 0), ack_data_q[33]$_DFF_PN0_/Q to u_retransmit.g_qp[5].qp_next[14]$_DFFE_PN0P_/D; 12 of 15844 endpoints miss, by 0.4947 ns in all

The path is the one of the run below, now launched at 2.233 ns (the ACK
register hangs on ``eco_port_clock_0_131079``) and captured at 2.704 ns
behind six ``eco_leaf_delay`` buffers, so the capture clock trails by
0.47 ns where it led by 0.27 ns; the data path reads 8.34 ns. Its row in
``signoff/pending`` lists the attempts.

=============================  ====================  =========================
figure                         this run              4b58e2f run
=============================  ====================  =========================
setup slack, func, slow        -0.138 ns (12)        -0.617 ns (259)
setup TNS, func, slow          -0.495 ns             -41.24 ns
setup slack, func, typ / fast  +2.455 / +2.974 ns    +2.460 / +2.981 ns
setup slack, shift, slow       +3.925 ns             +3.922 ns
hold slack, slow / typ / fast  +0.186 / +0.102 /     +0.159 / +0.095 /
                               +0.051 ns             +0.049 ns
register clock pin slew, typ   76.5 ps               76.5 ps
port register skew, slow       0.362 ns (limit 0.5)  0.326 ns
antenna nets                   0                     0
cell area                      1.029 mm2             1.024 mm2
power, workload                74.94 mW              74.34 mW
static drop, VDD               0.201%                0.201%
coverage, lines / branches     99.8% / 99.6%         99.8% / 99.6%
mutants, all / control         29 of 30 / 18 of 20   29 of 30 / 18 of 20
=============================  ====================  =========================

Bench (all twelve runs, throughput 100%, NAK latency 5), gate-level
simulation (24 of 24), equivalence, LVS, DRC (0), routing rules and crossings
passed. The figures are in ``signoff.csv``. The kit's stricter antenna deck
finds the same one net at 214.3 as before (``closure3.rst``).

Run at 4b58e2f
--------------

``make signoff-level LEVEL=rtx_base THREADS=8`` ran at commit 4b58e2f on the
base's layout from the ECO stage of b1f380c (``closure2.rst``; routed database
of ``closure.rst``, sources of 88b58ef): the project's checks and their bad
inputs, then ``signoff run signoff/rtx_base.toml -j 8 --record``. The
project's checks passed: scan flush of 7,607 flops on 8 chains, reset to
known outputs, and the floorplan check (utilization 52.6%, 1.024 mm2 of cells,
1.202 mm2 of macros, core 4.230 mm2). Each bad input failed as it should. The
verdict was::

  SIGNOFF OPEN rtx_base (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

An earlier run on the same layout at 015f9ac ended ``SIGNOFF FAIL`` only
because the base's rows for clock pin slew and slew in ``signoff/pending``
had nothing left under them. 4b58e2f removed them.

The one open item is setup at the slow corner::

  fail setup/func/slow_1p08V_125C: -0.61723 ns (at least 0), ack_data_q[33]$_DFF_PN0_/Q to u_retransmit.g_qp[5].qp_next[14]$_DFFE_PN0P_/D; 259 of 15844 endpoints miss, by 41.24 ns in all

Its path and cause are those of ``closure2.rst``: about 30 stages from the ACK
registers to each QP's next PSN, crossing the QP state four times on nets of
0.28 to 0.48 pF. Its row in ``signoff/pending`` lists the attempts that missed.

=============================  ====================  =========================
figure                         this run              ddf5feb run
=============================  ====================  =========================
setup slack, func, slow        -0.617 ns (259)       -0.648 ns (278)
setup TNS, func, slow          -41.24 ns             -52.27 ns
setup slack, func, typ / fast  +2.460 / +2.981 ns    +2.492 / +3.013 ns
setup slack, shift, slow       +3.922 ns             +3.923 ns
hold slack, slow / typ / fast  +0.159 / +0.095 /     +0.216 / +0.139 /
                               +0.049 ns             +0.054 ns
register clock pin slew, typ   76.5 ps               221.7 ps (2 pins over)
worst slew, slow               2.455 ns (limit       2.537 ns (2 pins over)
                               2.507)
worst capacitance, slow        595.7 fF at           met
                               place24009/X (limit
                               600)
port register skew, slow       0.326 ns              0.306 ns
antenna nets                   0                     0
cell area                      1.024 mm2             1.023 mm2
power, workload                74.34 mW              74.25 mW
static drop, VDD / VSS         0.201% / 0.157%       0.201% / 0.157%
coverage, lines / branches     99.8% / 99.6%         99.8% / 99.6%
mutants, all / control         29 of 30 / 18 of 20   29 of 30 / 18 of 20
=============================  ====================  =========================

Bench (all twelve runs, throughput 100%, NAK latency 5), gate-level
simulation (24 of 24), equivalence, LVS, DRC, routing rules and crossings
passed. The figures of the run are in ``signoff.csv``. The kit's stricter
antenna deck (``closure2.rst``) finds one net at 214.3, within the 220 that
``signoff help closing`` allows, the same net as before the pass.
