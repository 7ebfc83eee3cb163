Third closure pass: clock moves in the ECO stage
=================================================

This pass starts from the base's one open item after ``closure2.rst``: setup
at -0.617 ns (TNS -41.24 ns) on the ACK path in the sign-off run of
``signoff_base.rst``. It reads the clock side of that path, tries one
placement change, adds clock moves to the ECO stage (76af83a), and then
rebuilds both levels from an empty build folder with that flow.

The clock side of the ACK path
------------------------------

The worst path of the sign-off run launches at ``ack_data_q[33]`` at 2.339 ns
and captures at ``u_retransmit.g_qp[5].qp_next[14]`` at 2.068 ns (slow corner,
sign-off's report), so the capture clock leads by 0.27 ns. The capture
register hangs below the QP state gate ``u_retransmit.g_qp[5].u_gate_state``;
the launch register is a port register on the register tree. Read per
register clock net on the sign-off layout (slow corner, the stage's own
extraction), the QP state nets that collect the failing endpoints have room on
the other side:

====================================================  ======  ====  ==========  ==========  =========  =========
register clock net                                    misses  regs  arrival ns  setup into  setup out  hold into
====================================================  ======  ====  ==========  ==========  =========  =========
``clknet_4_4_0_u_retransmit.g_qp[5].state_clk``       6       7     2.173       -0.503      +0.526     +0.204
``clknet_4_0_0_u_retransmit.g_qp[5].state_clk``       6       7     2.181       -0.454      +0.507     +0.200
``clknet_4_12_0_u_retransmit.g_qp[4].state_clk``      1       7     2.284       -0.451      +0.705     +0.122
``clknet_4_10__leaf_u_retransmit.g_qp[2].state_clk``  7       7     2.250       -0.363      +0.389     +0.190
``clknet_4_0__leaf_u_retransmit.g_qp[3].state_clk``   5       7     2.234       -0.412      -0.086     +0.182
``clknet_4_0__leaf_u_retransmit.g_qp[1].state_clk``   6       7     2.249       -0.262      -0.175     +0.165
====================================================  ======  ====  ==========  ==========  =========  =========

A whole gate has no room (``closure2.rst``: its other registers launch to the
scheduler at -0.029 ns), but many of its last-level nets have 0.3 to 0.7 ns.
Nets whose registers also launch failing paths (the last two rows) gain only
once the registers that they launch into are moved too.

The ACK registers launch every failing path but one; their port inputs have
2.0 ns of setup to spare. Sign-off's clocks check allows a register on a port
path 0.5 ns from the mean register arrival at each corner, and the sign-off run
read the worst at 0.326 ns (``u_output.pkt_data[4]``, mean 2.43 ns at slow), so
the ACK registers, at 2.34 ns, may be clocked up to about 0.3 ns earlier.

One path of the 259 is not an ACK path: ``u_header.word_select[2]`` to
``u_header.remote_address[62]``, launched and captured on the same clock net,
where an ``sg13g2_xnor2_1`` (the kit has no stronger size) drives 0.18 pF with
a 2.3 ns edge, 1.9 ns of the path.

The long nets of the path are long because they detour: ``net24920``
(``place24920``, 6 loads, 58 x 575 um between its pins) has 2,173 um of wire
(1,513 um of Metal5, 497 um of Metal4, 99 um of Metal2, 64 um of Metal3), so
its 0.48 pF come from a route about 3.5 times its pins' half perimeter,
through the south logic where the global route reads Metal4 and Metal2 full.

A register stage on the ACK path, listed as the last candidate in
``closure2.rst``, is not one: the pipeline keeps at least one cycle in hand
against the 6-cycle NAK target (*RoCEv2 fragment sender: architecture*, Units
and pipeline), and the design gives 5, so a stage would spend that cycle.

Placement trial: routability-driven global placement
----------------------------------------------------

The congestion (5,444 of global route overflow, mostly Metal4) and the empty
south-east quarter suggested letting the placer spread the crowded logic.
``global_placement ... -routability_driven`` ran on the base (flow of 529619a
with that one change, 8 threads, outside the build folder):

=====================================  =====================  ==============================
figure                                 routability-driven     stock (``closure.rst`` layout)
=====================================  =====================  ==============================
cell inflation per routability pass    +0.08%, then +0.04%,   n/a
                                       +0.02%, +0.02%
placed wire length (HPWL)              3,021,773 um           3,030,331 um
tree stage setup, TNS                  -0.17 ns, -0.44 ns     -0.19 ns, -0.92 ns
global route overflow (Metal4/Metal2)  5,444 (5,004 / 440)    5,444 (4,791 / 652)
global route stage setup, TNS          -0.96 ns, -351.6 ns    -0.83 ns, -211.1 ns
=====================================  =====================  ==============================

The placer inflated almost nothing and went back to its snapshot after each
pass, so the placement stayed that of the stock run, and the global route read
worse setup on the same overflow. The trial was stopped at detailed routing
and not kept.

Changes to the ECO stage (76af83a)
----------------------------------

* ``advance_port_registers``: registers that only the ports feed (through
  buffers and delay cells) and whose launches miss setup move, per clock net,
  to a new buffer of the leaf's own cell, hung on the highest net up the
  register tree whose arrival keeps them at least 0.4 ns after the mean
  register arrival at slow (sign-off's 0.5 ns less a margin of 0.1 ns), and
  within the setup room of their inputs.
* ``delay_clock_leaves``: a register clock net whose registers miss setup gets
  ``sg13g2_buf_2`` cells ahead of its driver's input, within the setup room of
  what its registers launch to other registers, the hold room of their
  functional inputs and, for a port register, sign-off's 0.5 ns less the
  margin. The tree builder's dummy loads and antenna diodes on the net ride
  along; a net that drives anything else is left alone. The step runs up to
  three passes, since a delay gives room to the registers that launch into the
  delayed ones.
* Both run with the clock gate delays, before the sizing and again after it.
* Slow stages whose cell has no stronger size are buffered before the sizing
  too. After the sizing, whose pin swaps made the ``remote_address`` path read
  +0.032 ns in the resizer's report, no stage on it was buffered, and the next
  extraction read -0.34 ns again.
* The stage allows six rounds instead of three.

Development rounds
------------------

The changes were developed in rounds on copies of the base's last stage
database (round 3 of ``closure2.rst``), each routed and checked like a round of
the stage. The first two rounds ran earlier forms of the steps:

===========  ===================================================  =========  ==========  =========
round        what ran                                             setup ns   TNS ns      hold fast
===========  ===================================================  =========  ==========  =========
3 (start)    ``closure2.rst``, stage of b1f380c                   -0.617     -41.238     +0.049
3 to 4       port step finding only worst-path starts (1 net),    -0.538     -12.586     +0.024
             leaf step in one pass, nets with dummy loads
             skipped: 21 clock nets delayed
4 to 5       every failing port register (5 nets), 3 gates,       -0.341     -2.119      +0.039
             30 clock nets in two passes
5 to 6       as 76af83a, but slow stages of any cell buffered     -0.106     -0.288      +0.044
             before the sizing (21), 2 gates, 24 clock nets
===========  ===================================================  =========  ==========  =========

Every round routed its touched nets (92, 111, 172) to 0 violations; slew,
capacitance, clock pin slew (0.110 ns at slow) and antennas stayed clean.

Rebuild of both levels from an empty build folder
-------------------------------------------------

A clone of 76af83a with an empty build folder ran both levels side by side on
8 threads each: ``make signoff-level LEVEL=rtx_base THREADS=4``, and for the
final ``make -f flow/flow.mk gds LEVEL=rtx_final`` then its checks and
``signoff run signoff/rtx_final.toml -j 4 --record`` (the pin comparison
waits for the base's layout, see below). Synthesis, placement, the tree and
both routes repeated the earlier runs exactly: both ``1_synth.v`` and both
``6_2_route.odb`` are byte-identical to those of the flow of ddf5feb
(``closure.rst``), and the stage logs read the same figures (tree stage
-0.19 ns, TNS -0.92 ns for the base; -0.17 ns, TNS -2.17 ns for the final).
Only the ECO stage differs.

ECO rounds (``reports/6_3_eco.txt``):

.. code-block:: text

   rtx_base
   round 0  setup  -2.530 ns  tns -831.173 ns  hold slow  0.216 fast  0.034 ns  slew  18  cap  12  clock pin slew 0.360 ns  antenna nets 195
   round 1  setup  -0.792 ns  tns  -43.105 ns  hold slow -0.120 fast -0.095 ns  slew   2  cap   1  clock pin slew 0.110 ns  antenna nets   4
   round 2  setup  -0.240 ns  tns   -4.869 ns  hold slow  0.135 fast  0.028 ns  slew   0  cap   0  clock pin slew 0.110 ns  antenna nets   0
   round 3  setup  -0.173 ns  tns   -1.564 ns  hold slow  0.188 fast  0.044 ns  slew   0  cap   0  clock pin slew 0.110 ns  antenna nets   0
   round 4  setup  -0.170 ns  tns   -1.465 ns  hold slow  0.200 fast  0.051 ns  slew   0  cap   0  clock pin slew 0.110 ns  antenna nets   0
   round 5  setup  -0.140 ns  tns   -0.499 ns  hold slow  0.187 fast  0.051 ns  slew   0  cap   0  clock pin slew 0.110 ns  antenna nets   0
   round 6  setup  -0.138 ns  tns   -0.495 ns  hold slow  0.186 fast  0.051 ns  slew   0  cap   0  clock pin slew 0.110 ns  antenna nets   0

   rtx_final
   round 0  setup  -2.415 ns  tns -1451.150 ns  hold slow -0.138 fast -0.173 ns  slew  62  cap  49  clock pin slew 0.585 ns  antenna nets 210
   round 1  setup  -0.000 ns  tns   -0.000 ns  hold slow -0.327 fast -0.227 ns  slew   0  cap   2  clock pin slew 0.123 ns  antenna nets   7
   round 2  setup   0.004 ns  tns    0.000 ns  hold slow  0.115 fast  0.052 ns  slew   0  cap   0  clock pin slew 0.097 ns  antenna nets   0

The final's round 2 check was clean, so its stage ended there; the base ran
all six rounds. What the rounds did (counts from the round logs):

=========================================  ==========================  ==================
repair                                     rtx_base, rounds 0 to 5     rtx_final, 0 and 1
=========================================  ==========================  ==================
slow stages without a stronger size        39                          32
slow stages after the sizing               12                          4
port register clock nets hung earlier      7 (round 0)                 0
clock gates delayed (buffers)              11 (21)                     7 (13)
register clock nets delayed (buffers)      265 (352)                   229 (302)
hold buffers                               118                         107
nets routed again                          1,124, 272, 57, 15, 26, 6   1,001, 126
=========================================  ==========================  ==================

Every round routed to 0 violations. In round 0, on timing before any sizing,
the leaf step stacked up to ten buffers on one net: ``clkbuf_leaf_393`` of the
final, under ``u_context.credit_limit``, took 1.7 ns. The scan inputs of its
registers, which the step leaves to the hold repair, then missed hold by
0.33 ns at slow in round 1's check, although round 0's hold repair had run
after the delays. Why round 0's repair left them was not examined. Round 1's
hold repair mended them (round 2: hold +0.115 ns slow, +0.052 ns fast). The base's rounds 3 to 5 delayed 3 clock
nets and one gate in all: on round 3's database the step's own code read the
nets under the failing endpoints with hold into their registers of 0.08 to
0.11 ns, or setup out of them under 0.06 ns, so that one buffer (0.075 ns)
plus the margin did not fit. From round 3 on mostly the sizing acted, and the
base stayed at -0.17 to -0.14 ns.

Sign-off of the rebuilt layouts
-------------------------------

``signoff_base.rst`` and ``signoff_final.rst`` record the full runs. The final
ends ``SIGNOFF PASS`` (setup +0.004 ns, hold +0.052 ns at fast, register clock
pins 59.3 ps at typical, port register skew 0.350 ns). The base ends ``SIGNOFF OPEN`` on
setup only, -0.138 ns on 12 endpoints (TNS -0.495 ns), the stage's own figure;
hold +0.051 ns at fast, clock pins 76.5 ps, port register skew 0.362 ns. Its
worst path is still ``ack_data_q[33]`` to ``u_retransmit.g_qp[5].qp_next[14]``,
now launched at 2.233 ns and captured at 2.704 ns (slow, sign-off's report):
the clock moves turned a 0.27 ns capture lead into a 0.47 ns lag, and the
inserted buffers lengthened the data path from 8.08 to 8.34 ns. Both runs read
the lock check as ``N/A``, since the clone lies outside the project's folder.
``make handoff`` then built both levels' views in the clone (not committed);
its timing model sessions, one corner each on the flow's own extraction, read
the base at -0.12 ns setup (slow) and +0.03 ns hold (fast), the final at
+0.00 ns and +0.05 ns.

The rebuilt layouts, north up (base left, final right; SRAM stack on the east
edge, main logic in the south):

.. image:: closure3_base_final.png
   :width: 120

.. image:: closure3_final_final.png
   :width: 120

Stricter antenna deck
---------------------

The kit's antenna deck, changed as ``signoff help closing`` gives, ran on both
rebuilt GDS files on 2 threads each:

===========  =========  ===================================================  =================
level        markers    nets (position of the gates, ratio, first layer)     over 220
===========  =========  ===================================================  =================
rtx_base     10         (497, 2,101), 214.3, Metal3                          none
rtx_final    26         (515, 2,274), 205.7, Metal3; (614, 2,250), 201.9,    none
                        Metal4; (454, 1,418), 200.4, Metal4
===========  =========  ===================================================  =================

Each net is marked at two gates and again at every layer above the one that
breaks it. The base's net is the one of ``closure.rst`` and ``closure2.rst``;
the final's first net is that of ``closure2.rst``, and its other two are new
(the earlier 200.3 nets are gone).

Faults of the clock moves found in this pass
--------------------------------------------

* ``delay_clock_leaves`` keys its own registers by their database names and
  looks the others up by the timer's names, which differ wherever a name has
  brackets, so paths between two registers of the same net count among the
  paths that they launch to others. Such paths do not change with the delay,
  so the fault only narrows the room (``u_header.remote_address`` read
  "launch to others -0.282" from its own net). Not changed in this pass.
* In round 0 the steps run on timing before any sizing, where the capture
  side reads far worse than after it, and one net took ten buffers (above).
* The step's smallest move is one ``sg13g2_buf_2`` (about 0.075 to 0.13 ns at
  slow); where the room is smaller the net is left alone.
