Full sign-off run of the base rebuild
=====================================

``make signoff-level LEVEL=rtx_base THREADS=8`` rebuilt the base from the
sources of 88b58ef through the ECO stage of ddf5feb (``closure.rst``), ran the
project's checks and their bad inputs, and then ``signoff run
signoff/rtx_base.toml -j 8 --record``. The project's checks passed: scan flush
of 7,607 flops on 8 chains, reset to known outputs, the floorplan check
(utilization 52.6%, 1.023 mm2 of cells, 1.202 mm2 of macros, core 4.230 mm2),
and each bad input failed as it should, the new utilization case at 57.6%
among them. The verdict was::

  SIGNOFF OPEN rtx_base (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed, among others: lvs, drc, antenna (0 nets), routing, gatesim (24 of
24), equiv, crossings, hold in both modes at every corner, bench (throughput
100%, NAK latency 5), coverage (99.8% lines, 99.6% branches), mutants, power
and ir. The open items, each under its row of ``signoff/pending``:

=========================  ==================================================  ==============================================
item                       figure of the run                                   cause
=========================  ==================================================  ==============================================
setup, func, slow          -0.648 ns, 278 of 15,844 endpoints, TNS -52.27 ns   ACK path from ack_data_q to each QP's next
                           (ack_data_q[33] to u_retransmit.g_qp[5].             PSN, about 30 stages on long nets; the ECO
                           qp_next[14])                                        stage sizes only
register clock pin slew    221.7 ps at typical (limit 150), 2 of 7,607 pins,   a leaf that the ECO stage found no leaf with
                           worst u_retransmit.g_qp[0].qp_next[22]/CLK          room near
slew, slow                 2 pins, 2.537 ns at _53736_/A1 (limit 2.507)        a driver without a stronger size
=========================  ==================================================  ==============================================

Figures of the run, against the last full run of the base
(``signoff_balance.rst``, RTL ecdc75a):

=============================  ====================  ====================
figure                         this run              balance run
=============================  ====================  ====================
setup slack, func, slow        -0.648 ns             -0.175 ns
setup slack, func, typ / fast  +2.492 / +3.013 ns    +2.434 / +2.934 ns
setup slack, shift, slow       +3.923 ns             +3.838 ns
hold slack, func, slow / typ   +0.216 / +0.139 ns    +0.189 / +0.093 ns
hold slack, fast               +0.054 ns             +0.011 ns
port register skew, slow       0.306 ns              0.458 ns
clock pin slew, typical        221.7 ps (2 pins)     178.6 ps (1 pin)
slew misses, slow              2                     17
capacitance misses, slow       0                     11
antenna nets                   0                     237
cell area                      1.023 mm2             0.986 mm2
power, workload                74.25 mW              70.7 mW
static drop, worst rail        0.201% (VDD)          0.198%
=============================  ====================  ====================

The ECO stage closed the capacitance and antenna classes and all but two
slew pins, and it kept hold positive at every corner. Setup is worse than in
the balance run because this netlist's placement routes the ACK logic across
the block (``closure.rst``), and the stage's sizing stops at -0.648 ns, the
figure that its own extraction gave as well.
