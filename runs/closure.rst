Rebuild of both levels from the shared sources
==============================================

Both levels were built from the sources of commit 88b58ef (the shared RTL
with the pacer under ``PACING``), the base as ``rtx_base`` and the final as
``rtx_final``, with ``make -f flow/flow.mk`` on 8 threads, and both ran the
ECO stage after detailed routing. The base's netlist is equivalent to the
one before pacing (``make base-equivalence``) but has 36,713 logic cells
instead of 36,361, so its layout is a new one and not the rebuild of
``eco.rst``. The two builds ran side by side, and the ECO stage was changed
four times during them, each time for a cause read in the reports below.

Stages before the ECO
---------------------

==========================  ====================  ====================
stage, clk_core at slow     rtx_base              rtx_final
==========================  ====================  ====================
placement, setup            +0.174 ns             +0.054 ns
clock tree, setup / hold    -0.19 / +0.12 ns      -0.17 / -0.21 ns
global route, before repair -2.73 / -0.56 ns      -1.60 / -0.62 ns
global route, after repair  -0.83 / -0.27 ns      -0.54 / -0.25 ns
global route, TNS           -211.1 ns             -15.9 ns
FastRoute overflow          5,444                 5,629
CUGR overflow, route stage  0                     0
router violations           0                     0
routed, stage's extraction  -2.530 ns, TNS -831   -2.415 ns, TNS -1,451
==========================  ====================  ====================

The global route stage repairs on FastRoute's routes with congestion
allowed, and the route stage routes again with CUGR, which detours around the
congestion that FastRoute left (5,444 and 5,629 overflow, mostly Metal4 over
the south logic). The routed figures are the ECO stage's round 0 check:

.. code-block:: text

   rtx_base   round 0  setup  -2.530 ns  tns -831.173 ns  hold slow  0.216 fast  0.034 ns  slew  18  cap  12  clock pin slew 0.360 ns  antenna nets 195
   rtx_final  round 0  setup  -2.415 ns  tns -1451.150 ns  hold slow -0.138 fast -0.173 ns  slew  62  cap  49  clock pin slew 0.585 ns  antenna nets 209

Causes in the routed paths
--------------------------

The worst routed path of the base runs from ``ack_data_q[57]`` to
``u_retransmit.g_qp[5].qp_next[14]``. Two stages take 3.4 ns of it:

.. code-block:: text

     2    0.33    2.08    2.17    5.22 ^ hold30146/X (sg13g2_dlygate4sd3_1)
     1    0.07    1.44    1.19   12.01 ^ _79841_/Y (sg13g2_a221oi_1)

* ``hold30146`` is a hold buffer of the clock tree stage. Hold repair puts
  its delay cell at the driver and hands it the loads, so once routed the
  1x delay cell drives the whole net to both loads (0.33 pF).
* ``_79841_`` has no stronger size, and its single load lies at the end of a
  route that CUGR took longer than the global route stage read.

The final's worst path (to ``u_scheduler.granted_psn[15]``) has the same
second kind, ``_48066_`` (sg13g2_o21ai_1) driving 0.24 pF with a 3.47 ns
edge and a delay of 2.70 ns. The launch and capture clocks of these paths
arrive 0.3 to 0.45 ns apart, and register clock arrivals of the base spread
from 2.06 to 3.03 ns at slow.

Changes to the ECO stage
------------------------

Four changes were made, in this order:

1. A delay cell on a setup path below the margin becomes an sg13g2_buf_4,
   and hold repair then puts back what its loads need. A stage on such a path
   with an edge over 0.5 ns gets a buffer at its driver (1f3e53a). In the
   repair's own view on the base's round 0, the swaps (60 cells) and sizing
   took the worst endpoint from -2.53 to -0.88 ns and TNS from -831 to
   -0.9 ns. That view reads the old parasitics of nets that changed, so it
   is a guide only.
2. The detailed router did not end on the first rounds with these changes.
   Routed alone, the 989 touched nets of the base stood at 93 violations
   after 21 iterations, the last ones single-threaded, and one iteration did
   not end in 20 minutes. The whole block routed again inside its guides
   stood at 146 to 155 violations (132 to 136 Metal4 shorts), and so did the
   final's whole block (142 to 219 after its 4,391 touched nets had stood at
   180 to 293 routed alone). The runs were stopped.
3. Trials on the base's routed database found the cause (afea151). Routing
   again every net of the ten SRAMs (2,771) with the access points cleared
   ended at 0 violations in 6 iterations. The round's 212 diodes alone (195
   nets) and its 60 delay cell swaps alone (120 nets) each ended at 0 in four
   iterations. What was left in the stuck rounds beyond those was sizing,
   hold buffers and the 25 buffers of ``repair_design``, which the last
   clean rounds in ``eco.rst`` did not have. ``repair_design`` was taken out
   of the round, and slew and capacitance are again mended by sizing up the
   driver. This removes the buffer that the SRAM output over its capacitance
   limit needed.

4. With ``repair_design`` gone, the second setup repair of each round, which
   may buffer, stopped both levels' round 0 on RSZ-0074 (no tree from the
   global routes for a net it had resized), after printing only RSZ-0075 (no
   buffered net built). It was taken out, and setup is repaired by sizing and
   pin swaps (ddf5feb).

ECO rounds
----------

The stage of ddf5feb ran three rounds on each level, each round's repair and
route in about 9 minutes on 8 threads with the other level's stage beside
it. The figures are each round's check (``reports/6_3_eco.txt``):

.. code-block:: text

   rtx_base
   round 0  setup  -2.530 ns  tns -831.173 ns  hold slow  0.216 fast  0.034 ns  slew  18  cap  12  clock pin slew 0.360 ns  antenna nets 195
   round 1  setup  -0.771 ns  tns -113.380 ns  hold slow  0.216 fast  0.042 ns  slew   2  cap   1  clock pin slew 0.273 ns  antenna nets   3
   round 2  setup  -0.656 ns  tns  -77.079 ns  hold slow  0.216 fast  0.054 ns  slew   2  cap   0  clock pin slew 0.273 ns  antenna nets   0
   round 3  setup  -0.648 ns  tns  -52.273 ns  hold slow  0.216 fast  0.054 ns  slew   2  cap   0  clock pin slew 0.273 ns  antenna nets   0

   rtx_final
   round 0  setup  -2.415 ns  tns -1451.150 ns  hold slow -0.138 fast -0.173 ns  slew  62  cap  49  clock pin slew 0.585 ns  antenna nets 209
   round 1  setup  -0.564 ns  tns  -22.385 ns  hold slow  0.050 fast  0.043 ns  slew  20  cap  20  clock pin slew 0.168 ns  antenna nets   6
   round 2  setup  -0.105 ns  tns   -0.190 ns  hold slow  0.050 fast  0.055 ns  slew  20  cap  20  clock pin slew 0.165 ns  antenna nets   3
   round 3  setup  -0.123 ns  tns   -0.210 ns  hold slow  0.115 fast  0.055 ns  slew  20  cap  20  clock pin slew 0.164 ns  antenna nets   2

===========================  =========================  =========================
round 0 of the stage         rtx_base                   rtx_final
===========================  =========================  =========================
cells sized up               71 (and 11 for slew)       1,105 (and 27 for slew)
delay cells made buffers     60                         29
slow stages buffered         5                          53
hold buffers                 18                         3
antenna diodes               212                        223
nets routed again            560, clean                 2,708, clean
===========================  =========================  =========================

Later rounds touched 103 and 47 nets in the base and 38 and 27 in the final.

What is left in the base after round 3 is setup on the ACK path. Its worst
path after round 1 runs from ``ack_data_q[33]`` to
``u_retransmit.g_qp[5].qp_next[14]`` through about 30 stages, on nets of
0.28 to 0.51 pF between the ACK registers at the south pins and the QP state,
with the capture clock 0.27 ns ahead of the launch. No stage of it is slow
any more, so the stage's sizing has nothing left to take, and it has no
buffering that routes clean. The final's placement put the same logic
differently and its last round reads -0.123 ns (-0.105 ns in round 2). Its
20 slew and 20 capacitance pins did not move after round 1: sizing has no stronger cell for
their drivers.

Antennas by the kit's stricter deck
-----------------------------------

The kit's antenna deck, changed as ``signoff help closing`` gives so that a
diode counts only on its own net, ran once on the GDS of the ECO layout of
``eco.rst`` (RTL eaa46cd, before this rebuild), in 12 minutes on 2 threads.
It reports 68 markers on 7 nets: each net is marked at two gates, and the
cumulative ratio repeats the net in every layer above the one that breaks
it.

================================  =====  ================  ===================
position of the gates (um)        ratio  layer             mended by
================================  =====  ================  ===================
80.0, 866 to 868                  369.5  Metal2            a diode
594.9, 870 to 872                 231.7  Metal2            a diode
82.2, 707 to 709                  205.5  Metal2            within 220, stands
312.6, 1898 to 1900               200.7  Metal4 (sum)      within 220, stands
420.0, 1380 to 1386 (two nets)    200.1  Metal4 (sum)      within 220, stands
454.0, 3289 to 3291               200.7  Metal4 (sum)      within 220, stands
================================  =====  ================  ===================

``signoff help closing`` allows a ratio up to 220 against the limit of 200.
Two nets are over that, both on Metal2 near the west edge and the middle of
the block, where a diode at the gate mends them since no higher layer is
involved.

The same deck on the GDS of this rebuild's base (after the ECO stage's round
3, the layout of ``signoff_base.rst``) ran in 12 minutes on 2 threads and
reports 10 markers, all on one net: two gates at x = 497 um, y = 2,100 to
2,105 um, with a cumulative ratio of 214.3 on Metal3. That is within the 220
allowed, so no net of the base needs a further diode by this deck.

On the final's GDS (after its round 3) the deck reports 58 markers on 6
nets. Two are over 220, both on Metal2: 353.3 at x = 416, y = 875 um and
221.1 at x = 212, y = 905 um, which a diode at the gate would mend. The other
four lie between 200.4 and 205.7 and stand. The flow's own check counts 2
antenna nets on the same layout.

