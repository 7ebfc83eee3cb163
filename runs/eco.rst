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
