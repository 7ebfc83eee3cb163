Full sign-off runs of the final
===============================

Same layout on the bench of 3980679
-----------------------------------

The build folder started empty. At 3980679 (the RTL of c3b258e, the flow and
ECO stage of 634da95, the bench with the new ``reset_ingress`` rounds of
runs/mutants.rst), ``make -f flow/flow.mk build/rtx_final/6_2_route.odb
LEVEL=rtx_final NUM_CORES=4`` and then ``make -f flow/flow.mk gds route
LEVEL=rtx_final NUM_CORES=8`` built the final again with the thread counts of
the run below: ECO rounds down to +0.079 ns setup and +0.034 ns hold at fast,
clean at round 2. Its ``6_final.odb`` has sha256 5f101af8ac065c5b...; the run
below recorded no hash, but the layout picture is byte-identical to
``closure5_final_final.png``. ``make signoff-level LEVEL=rtx_final THREADS=6``
then ran the project's checks and their bad inputs (each failed as it should),
the pin comparison against the base's layout (336 pins, 0 differences;
``pkt_data[5]`` moved by one track fails) and ``signoff run
signoff/rtx_final.toml -j 6 --record``::

  SIGNOFF PASS rtx_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure is that of the run below: setup +0.079 ns, hold +0.084 / +0.069 /
+0.034 ns (slow / typ / fast), clock pins 87.7 ps, port register skew
0.423 ns, 77.67 mW, static drop 0.236% (VDD) and 0.182% (VSS), utilization
53.8%, coverage 99.8% of lines (1,170 of 1,172) and 99.8% of branches (556 of
557), mutants 29 of 30 and 18 of 20. The figures it wrote to ``signoff.csv``
are unchanged. The bench's twelve runs passed, ``reset_ingress`` with its two
new rounds among them.

Layout of the repairs (634da95)
-------------------------------

The final laid out again from an empty build folder on the RTL of c3b258e
(``closure5.rst``), with the ECO stage of 634da95 (8 threads, clean at round
2). ``make signoff-level LEVEL=rtx_final THREADS=8`` in the project's checkout,
on the bench of 3e707ce (its floor rounds were in the working tree when the run
started and were committed unchanged during it), ran the project's checks and
their bad inputs, the pin comparison against the base's layout, and then
``signoff run signoff/rtx_final.toml -j 8 --record``. The project's checks
passed: scan flush of 7,882 flops on 8 chains, reset to known outputs, and the
floorplan check (utilization 53.8%, 1.075 mm2 of cells, 1.202 mm2 of macros,
core 4.230 mm2); ``make check-pins``: 336 pins, 0 differences, and
``pkt_data[5]`` moved by one track fails. Each bad input failed as it should.
The verdict was::

  SIGNOFF PASS rtx_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ====================  =========================
figure                         this run              180b455 run
=============================  ====================  =========================
setup slack, func, slow        +0.079 ns             +0.080 ns
setup slack, func, typ / fast  +2.474 / +2.948 ns    +2.475 / +2.948 ns
setup slack, shift, slow       +4.068 ns             +4.068 ns
hold slack, slow / typ / fast  +0.084 / +0.069 /     +0.137 / +0.086 /
                               +0.034 ns             +0.032 ns
fanout, slow                   met                   11 on one clock buffer
register clock pin slew, typ   87.7 ps               88.0 ps
port register skew, slow       0.423 ns (limit 0.5)  0.423 ns
cell area                      1.075 mm2             1.075 mm2
power, workload                77.67 mW              77.71 mW
static drop, VDD / VSS         0.236% / 0.182%       0.236% / 0.182%
coverage, lines / branches     99.8% / 99.8%         99.8% / 99.8%
mutants, all / control         29 of 30 / 18 of 20   28 of 30 / 18 of 20
logic cells (size check)       41,027                41,027
=============================  ====================  =========================

The worst setup path runs from ``u_scheduler.granted_qp[0]`` to
``u_header.field_offset[13]``, and the worst hold path at fast into the scan
input of ``u_header.field_udp_port[5]``. Bench (all twelve runs, throughput
100%, NAK latency 5), gate-level simulation (24 of 24), equivalence, LVS,
DRC, routing rules and crossings passed. The figures are in ``signoff.csv``.
The kit's stricter antenna deck finds four places, one of them at 220.5
inside the FIFO's lower SRAM (``closure5.rst``).

Run of the 180b455 layout
-------------------------

``make signoff-level LEVEL=rtx_final THREADS=4`` on the layout of the ECO stage
of 180b455 (bench of 4a6a600) ended::

  SIGNOFF FAIL rtx_final (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_6_29_0_clk_core_regs/X 11 (at most 8)

with the same item in both modes at every corner. Round 0 of the ECO stage
had hung three port register groups on that buffer's net; 634da95 mends the
step (``closure5.rst``). Its mutant draw left a new survivor in the pacer
(QP 4's floor test), which 3e707ce's floor rounds on every QP now catch
(``pacing_bench.rst``).

ECO stage of 74c44ed (run in the checkout)
------------------------------------------

In the project's checkout, ``make -f flow/flow.mk gds LEVEL=rtx_final`` reran
only the ECO stage (its inputs' hash changed; every earlier stage's hash
matched the rebuild of ``closure3.rst``) and the GDS, at 74c44ed. Then ``make
checks checks-faults check-floorplan-fault check-utilization-fault
LEVEL=rtx_final`` and ``signoff run signoff/rtx_final.toml -j 4 --record``
ran. The pin comparison's script (``scripts/compare_pins.tcl``, that of
``make check-pins``) ran by hand against the base's routed layout of the
76af83a rebuild, since the base's stage of this pass was still running (its
pins come from the same floorplan stage): ``PASS pins and outline of
build/rtx_final/6_final.odb against ...: 336 pins, 0 differences``, and with
``pkt_data[5]`` moved by one track it failed naming that pin. The verdict
was::

  SIGNOFF PASS rtx_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO stage of 98f03d5, run again in a second build folder, wrote a
database and DEF byte-identical to those of this run (``closure4.rst``), so
the verdict stands for 98f03d5.

The project's checks passed: scan flush of 7,882 flops on 8 chains, reset to
known outputs, and the floorplan check with utilization 54.5% (1.104 mm2 of
cells, 1.202 mm2 of macros, core 4.230 mm2, ceiling 55%). Each bad input
failed as it should (chain 3 cut, ``pkt_valid`` X after reset, four floorplan
cases, utilization case 59.5%).

=============================  =========================  =========================
figure                         this run                   76af83a rebuild
=============================  =========================  =========================
setup slack, func, slow        +0.061 ns                  +0.004 ns
setup slack, func, typ / fast  +2.319 / +2.806 ns         +2.336 / +2.816 ns
setup slack, shift, slow       +3.570 ns                  +3.509 ns
hold slack, slow / typ / fast  +0.066 / +0.070 /          +0.115 / +0.095 /
                               +0.050 ns                  +0.052 ns
register clock pin slew, typ   76.5 ps                    59.3 ps
port register skew, slow       0.376 ns (limit 0.5)       0.350 ns
utilization (project's check)  54.5%                      54.4%
power, workload                78.42 mW                   78.12 mW
static drop                    0.230%                     0.230%
coverage, lines / branches     99.8% / 99.8%              99.8% / 99.8%
mutants, all / control         29 of 30 / 18 of 20        29 of 30 / 18 of 20
=============================  =========================  =========================

The worst setup path now runs from ``u_retransmit.g_qp[0].qp_distance[16]``
to ``u_scheduler.granted_psn[3]``; the worst hold path at fast is a scan input
(``u_retransmit.g_qp[2].qp_oldest[14]`` to ``u_retransmit.g_qp[1].qp_oldest[4]``
SCD). Bench (throughput 100%, NAK latency 5), gate-level simulation (24 of
24), equivalence, LVS, DRC (0), routing rules, antennas (0 nets) and crossings
passed. The figures are in ``signoff.csv``. The kit's stricter antenna deck
(``closure4.rst``) marked the same three nets as on the 76af83a layout, at
205.7, 201.9 and 200.4, none over 220.

Rebuild from an empty build folder (76af83a)
--------------------------------------------

A clone of 76af83a with an empty build folder built the final with
``make -f flow/flow.mk gds LEVEL=rtx_final`` beside the base's rebuild
(``closure3.rst``), then ran the project's checks and their bad inputs and
``signoff run signoff/rtx_final.toml -j 4 --record``. The pin comparison and
its bad input (``make check-pins check-pins-fault``) ran once the base's
layout was done. The verdict was::

  SIGNOFF PASS rtx_final: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads ``N/A`` in a clone outside the project's folder, where the
locked limits are not found; in the project's checkout it passes (29 passed
in the run below). The project's checks passed: scan flush of 7,882 flops on
8 chains, reset to known outputs, floorplan check with utilization 54.4%
(1.101 mm2 of cells, 1.202 mm2 of macros, core 4.230 mm2, ceiling 55%), and
``PASS pins and outline of build/rtx_final/6_final.odb against
build/rtx_base/6_final.odb: 336 pins, 0 differences``. Each bad input failed
as it should (utilization case 59.4%, ``pkt_data[5]`` moved by one track).

=============================  =========================  =========================
figure                         this run                   4b58e2f run
=============================  =========================  =========================
setup slack, func, slow        +0.004 ns                  +0.007 ns
setup slack, func, typ / fast  +2.336 / +2.816 ns         +2.348 / +2.821 ns
setup slack, shift, slow       +3.509 ns                  +3.514 ns
hold slack, slow / typ / fast  +0.115 / +0.095 /          +0.088 / +0.070 /
                               +0.052 ns                  +0.034 ns
register clock pin slew, typ   59.3 ps                    88.3 ps
port register skew, slow       0.350 ns (limit 0.5)       n/a
utilization (project's check)  54.4%                      54.7%
power, workload                78.12 mW                   77.78 mW
static drop                    0.230%                     0.230%
coverage, lines / branches     99.8% / 99.8%              99.8% / 99.8%
mutants, all / control         29 of 30 / 18 of 20        29 of 30 / 18 of 20
=============================  =========================  =========================

Bench (throughput 100%, NAK latency 5), gate-level simulation (24 of 24),
equivalence, LVS, DRC (0), routing rules, antennas and crossings passed. The
figures are in ``signoff.csv``. The kit's stricter antenna deck was not run on
this GDS.

Run at 4b58e2f
--------------

``make signoff-level LEVEL=rtx_final THREADS=8`` ran at commit 4b58e2f on the
final's layout from the ECO stage of b1f380c (``closure2.rst``; routed
database of ``closure.rst``, sources of 88b58ef): the project's checks and
their bad inputs, the pin comparison with the base's routed layout and its bad
input, and ``signoff run signoff/rtx_final.toml -j 8 --record``. The verdict
was::

  SIGNOFF PASS rtx_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed: scan flush of 7,882 flops on 8 chains, reset to
known outputs, and the floorplan check with utilization 54.7% (1.112 mm2 of
cells, 1.202 mm2 of macros, core 4.230 mm2, ceiling 55%). The pin comparison
read::

  PASS pins and outline of build/rtx_final/6_final.odb against build/rtx_base/6_final.odb: 336 pins, 0 differences
  FAIL pin pkt_data[5]: {Metal2 south 154890 0 155190 1000}, reference {Metal2 south 154410 0 154710 1000}

The second line is the bad input (``pkt_data[5]`` moved by one track), which
failed as it should, and so did the utilization case at 59.7%.

An earlier run on the same layout at 015f9ac ended ``SIGNOFF FAIL`` with 26
passed, only because the final's four rows in ``signoff/pending`` (setup,
slew, capacitance, antenna) had nothing left under them::

  fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rtx_final:slack:setup/func/slow_1p08V_125C: remove the row

4b58e2f removed the rows, and the run above followed.

=============================  =========================  =========================
figure                         this run                   ddf5feb run
=============================  =========================  =========================
setup slack, func, slow        +0.007 ns                  -0.123 ns (2 endpoints)
setup slack, func, typ / fast  +2.348 / +2.821 ns         n/a
setup slack, shift, slow       +3.514 ns                  n/a
hold slack, slow / typ / fast  +0.088 / +0.070 /          n/a / n/a / +0.055 ns
                               +0.034 ns
register clock pin slew, typ   88.3 ps                    122.1 ps
slew and capacitance, slow     0 pins over                20 and 20 pins over
antenna nets                   0                          3
port register skew, slow       0.330 ns                   0.317 ns
cell area                      1.112 mm2                  1.105 mm2
power, workload                77.78 mW                   77.69 mW
static drop, VDD / VSS         0.230% / 0.198%            0.230% / 0.198%
coverage, lines / branches     99.8% / 99.8%              99.8% / 99.8%
mutants, all / control         29 of 30 / 18 of 20        29 of 30 / 18 of 20
=============================  =========================  =========================

The worst setup path now runs from ``u_retransmit.g_qp[3].qp_distance[2]`` to
``u_context.credit_limit[95]`` (+0.0068 ns): its launching registers sit below
QP 3's state gate, which the ECO stage delayed by 0.080 ns within the room of
exactly these paths. The worst hold path at fast (+0.034 ns) is a scan path
into ``u_retransmit.g_qp[3].qp_distance[12]/SCD``. Bench (all twelve runs,
throughput 100%, NAK latency 5), gate-level simulation (24 of 24),
equivalence, LVS, DRC, routing rules, crossings and the outline goal passed.
The figures of the run are in ``signoff.csv``.

The kit's stricter antenna deck on the same GDS (``closure2.rst``) marks three
nets, at 205.7 (Metal3), 200.3 (Metal3) and 200.3 (Metal4), all within the
220 that ``signoff help closing`` allows. The two nets over 220 of the
ddf5feb layout are gone.
