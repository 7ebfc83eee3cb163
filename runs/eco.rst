ECO stage after detailed routing
================================

Until this stage, nothing repaired the block after detailed routing, so the
misses that routing added stayed (``signoff_balance.rst``: setup -0.175 ns,
17 slew and 11 capacitance pins, a clock pin at 178.6 ps, 237 antenna nets).
The stage is ``flow/eco.tcl`` with ``flow/eco_check.tcl``, run by
``make -f flow/flow.mk eco`` after the route stage. All trials below ran on the
routed database of ``signoff_balance.rst`` (RTL ecdc75a, flow 5f5682e) or on
databases derived from it, at 6 threads.

Causes
------

The repair trial of ``route_balance.rst`` ended in the router at 538,273
violations, and the antenna repair stopped on GRT-0232. We found one cause
behind both: the detailed router leaves its pin access points in the database.
With them, the global routers read the routed block as congested.

=============================================  ==============================
global route of the routed placement           result
=============================================  ==============================
CUGR, from the global route stage's database   overflow 0, 4,977,928 um
CUGR, from the routed database, wires removed  overflow 1,327, 5,102,618 um
the same, access points cleared                overflow 0, 4,977,928 um
FastRoute incremental, access points kept      GRT-0232 (antenna repair)
FastRoute incremental, access points cleared   77 nets routed, no error
=============================================  ==============================

With the access points cleared, a round that put 80 diodes on the 77 nets left
over the antenna ratio routed those nets again and ended with 0 router
violations in 6 minutes 52 seconds. The antenna count fell from 77 to 6, and
DRT-1010 did not appear.

Trials
------

* Whole block routed again (CUGR and a full detailed route) after a repair on
  the routed block's extracted parasitics. The repair read +0.083 ns. The new
  route read -0.502 ns (TNS -18.4 ns), because every net took a new path: the
  slack of an endpoint moved by a standard deviation of 0.143 ns, and 124
  endpoints that had passed failed. Antenna nets fell from 237 to 77, but 72 of
  the 77 were new. Dropped: a route that moves every net cannot close on its
  own repair.
* Rounds that route only the touched nets, with guides from FastRoute's
  incremental route. A round of 213 nets stopped on GRT-0232. With congestion
  allowed, the router stood at 165 violations after 15 iterations, and at 45
  to 69 with the old guides added to FastRoute's.
* Rounds that route only the touched nets, inside the guides of the full
  route. A touched net gets the guides of every net that its pins were on
  before the round. Timing repair sizes cells and swaps pins, and adds hold
  buffers only. Slew and capacitance misses are mended by sizing up the driver
  of the net. This is the stage as committed.

A further trial lowered the placement density from 0.70 to 0.55 to use the
empty south-east quarter of the core (RTL 6442aa8, flow c458c57 with the
density changed). Judged at global route against the rebuild of
``route_balance.rst`` at 0.70 (RTL ecdc75a, which differs only in the clock
gate enables), it was worse on every figure, and 0.70 stays:

================================  ==========  ==========
figure                            0.70        0.55
================================  ==========  ==========
clock tree, setup at slow         +0.07 ns    -1.13 ns
FastRoute overflow                4,237       5,451
wire length                       4,859,928   5,224,024
global route, setup after repair  -0.53 ns    -1.62 ns
================================  ==========  ==========

The placer did not move cells into the south-east quarter at either density.

Base rebuild through the ECO stage
----------------------------------

The rebuild is ``make -f flow/flow.mk`` on 8 threads with the RTL of commit
eaa46cd (the connection-field gates, the flag rule and the registered credit
limit after freeze) and the flow of commit a2a883a. Its stages before the ECO:

==================  ==========  ==========  ==========
stage               WNS ns      TNS ns      hold ns
==================  ==========  ==========  ==========
placement           +0.280      0           -0.590
clock tree          -0.38       -1.56       +0.01
global route        -0.34       -4.08       +0.15
==================  ==========  ==========  ==========

WNS and TNS are ``clk_core`` in func at slow, as in ``route_balance.rst``.
The ECO rounds, from ``reports/6_3_eco.txt`` (extracted parasitics, setup
and TNS at slow, slew and capacitance counted over both corners):

.. code-block:: text

   round 0  setup  -1.082 ns  tns  -19.222 ns  hold slow  0.027 fast -0.075 ns  slew   2  cap   5  clock pin slew 0.391 ns  antenna nets 224
   round 1  setup  -0.107 ns  tns   -0.251 ns  hold slow  0.164 fast  0.075 ns  slew   0  cap   1  clock pin slew 0.107 ns  antenna nets   6
   round 2  setup  -0.112 ns  tns   -0.134 ns  hold slow  0.164 fast  0.075 ns  slew   0  cap   1  clock pin slew 0.107 ns  antenna nets   4
   round 3  setup  -0.130 ns  tns   -0.153 ns  hold slow  0.164 fast  0.075 ns  slew   0  cap   1  clock pin slew 0.107 ns  antenna nets   3

Round 0 moved three clock pins to leaf nets, sized up 4 drivers for slew and
capacitance and 12 cells for setup, added hold buffers to +0.074 ns, placed
234 diodes and routed 310 nets again in 580 s, its router ending at 0
violations after 5 minutes. Rounds 1 and 2 routed 26 nets or fewer each.

What is left after round 3:

* Setup at slow: two endpoints, ``u_retransmit.g_qp[0].qp_next[8]`` and
  ``g_qp[1].qp_next[6]``, on the ACK path into the next PSN. Sizing alone
  stopped there (round 2's repair read +0.033 ns on placement estimates for
  the touched nets, and the route read -0.112 ns).
* Capacitance: ``u_fifo.u_ram_low.u_macro/B_DOUT[30]``, 0.07 pF against the
  SRAM's 0.06 pF. The stage sizes up drivers only, and an SRAM output cannot be
  sized.
* Three antenna nets, each one that a round's diode did not cover or that its
  route lengthened.

The fix for the first two is in the stage as committed after this run:
``repair_design`` runs after the sizing passes, so an SRAM output gets a
buffer, and a second setup repair may buffer. A new net is routed in the
guides of the net it came from and in the box around its pins. That version
has not run yet.

The run did not end in ``make``. The round 2 session read ``flow/eco.tcl``
while the file was being replaced by the next version, and stopped with a Tcl
error after it had written its database. Round 3's check, the copy to
``6_final.odb``, the DEF, the GDS and the routed netlist were then made by the
same commands by hand. No sign-off run was made of this layout, and its flow
reports were not written; the figures above are the stage's own. A later
``make`` in the same folder started the base again from synthesis, because the
pacing merge changed the base's sources, and was stopped in detailed routing.
The routed database and GDS of the ECO stage were kept.

.. image:: eco_final.png
   :width: 150
