Full sign-off run of the final
==============================

``make signoff-level LEVEL=rtx_final THREADS=8`` ran on the final's routed
database and GDS of ``closure.rst`` (sources of 88b58ef, flow ddf5feb): the
project's checks and their bad inputs, the pin comparison with the base's
routed layout and its bad input, and ``signoff run signoff/rtx_final.toml -j 8
--record``. The project's checks passed: scan flush of 7,882 flops on 8
chains, reset to known outputs, the floorplan check with utilization 54.5%
(1.105 mm2 of cells, 1.202 mm2 of macros, core 4.230 mm2, ceiling 55%), and
``make check-pins``::

  PASS pins and outline of build/rtx_final/6_final.odb against build/rtx_base/6_final.odb: 336 pins, 0 differences

Its bad input, ``pkt_data[5]`` moved by one track, failed as it should
(``FAIL pin pkt_data[5]: {Metal2 south 154890 0 155190 1000}, reference
{Metal2 south 154410 0 154710 1000}``), and so did the utilization case at
59.5%. The verdict was::

  SIGNOFF OPEN rtx_final (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed, among others: lvs, drc, routing, gatesim (24 of 24), equiv,
crossings, clocks (clock pin slew 122.1 ps at typical, port skew 0.317 ns),
hold in both modes at every corner (+0.055 ns at fast), bench (throughput
100%, NAK latency 5), coverage (99.8% of lines and branches), mutants, goals
(outline), power (77.69 mW) and ir (0.230%). The open items:

=========================  ==================================================  ==============================================
item                       figure of the run                                   cause
=========================  ==================================================  ==============================================
setup, func, slow          -0.123 ns, 2 of 16,394 endpoints, TNS -0.21 ns      the ECO stage sizes only, and its last round
                           (u_segmenter.candidate_qp[1] to                     moved it from -0.105 to -0.123 ns
                           u_retransmit.g_qp[5].qp_next[21])
slew, slow                 20 pins, worst 3.081 ns at u_replay.chain[104]/D    loads of hold delay cells on long nets
                           (limit 2.507)
capacitance, slow          20 pins, worst 476.9 fF at hold32454/X (limit 300)  hold delay cells (sg13g2_dlygate4sd3_1) that
                                                                               drive long nets, which sizing cannot mend
antenna                    3 nets: 352.6 and 219.8 on Metal2, 200.3 on Metal4  the last round's diodes and routes
=========================  ==================================================  ==============================================

The capacitance and slew misses are the case the ECO stage's delay cell swap
was written for, but the swap acts only on setup paths. Hold delay cells over
their capacitance limit are left to sizing, which has no stronger delay cell.
