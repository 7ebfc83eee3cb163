Routed base with leaf balancing
===============================

The run is ``make -f flow/flow.mk gds`` on 8 threads, RTL of commit ecdc75a
(the grant-order fix after freeze), with the flow of commit 5f5682e, in the
outline of 1034.4 x 4137.6 um. Its layout and GDS are the ones read by the
sign-off run of ``signoff_balance.rst``. Against the freeze run
(``route_freeze.rst``) two things changed: the clock tree stage moves late
leaves up the tree, and hold is repaired with a margin of 0.15 ns in place of
0.08.

Stages
------

==================  ==========  ==========  ==========  ===========
stage               WNS ns      TNS ns      hold ns     utilization
==================  ==========  ==========  ==========  ===========
placement           +0.418      0           -0.588      n/a
clock tree          +0.07       0           +0.12       n/a
global route        -0.53       -17.93      -0.08       n/a
routed, extracted   -0.175      -0.903      +0.011      51.7%
==================  ==========  ==========  ==========  ===========

WNS and TNS are ``clk_core`` in func at slow, hold the worst of ``clk_core``
over both corners. Placement is with ideal clocks, the clock tree stage on
placement estimates, global route on FastRoute's routes after its repair, and
the routed row from ``flow/report.tcl`` on extracted parasitics (the sign-off
command read the same -0.175 ns). Utilization is the sign-off command's
(0.986 mm2 of cells and 1.202 mm2 of macros over a core of 4.230 mm2). Global
route's hold repair stopped at -0.081 ns (RSZ-0064, unable to repair all hold
checks within margin). After routing, hold is met at every corner.

Clock tree
----------

In the freeze run the worst path ran from a segmenter register clocked at
3.37 ns to a retransmit register clocked at 2.10 ns. Tracing the late leaves
back to the root showed the cause. The tree builder hung leaf buffers at
y = 1,800 um on a branch that runs north to y = 2,710 um and back (level 7 net
``clknet_7_73``, 900 um tall), so those leaves arrived about 0.7 ns after the
mean. ``flow/clock_balance.tcl`` now moves each leaf buffer that arrives more
than 0.10 ns after the mean to the tree net whose arrival, plus the wire to the
leaf and the leaf's own delay, lands nearest the mean, and removes branches
left without loads. Two passes moved 65 and 27 leaves. A third pass in a trial
made the spread worse again, because it moved leaves onto nets that the first
two had slowed.

``clk_core`` register arrivals at slow, after the whole clock tree stage, on
placement estimates:

====================================  =======  =======  =======  =======  =======
run                                   p10 ns   p50 ns   p90 ns   p99 ns   max ns
====================================  =======  =======  =======  =======  =======
flow of eac389f, RTL of 0f10ec5       2.313    2.395    2.725    2.979    3.141
this run                              2.292    2.396    2.587    2.756    2.816
====================================  =======  =======  =======  =======  =======

The sign-off command still reads a clock skew of 1.42 ns over all register
pairs, but the worst setup path is no longer a skew path (see
``signoff_balance.rst``). The macro clock taps gave these advances:

========================  ==============  ==============
macro clock pins          advance, slow   advance, fast
========================  ==============  ==============
banks 0 to 5, A_CLK       0.58 to 0.84    0.13 to 0.39
FIFO read, B_CLK          0.92 to 0.93    0.38 to 0.39
FIFO write, A_CLK         0.39 to 0.40    0.19
========================  ==============  ==============

Banks 0 and 1 have about 0.2 ns less advance than in the freeze run. The
cause was not examined, and the sign-off command's macro read and hold checks
pass.

Global route
------------

No overflow. Use of the CUGR map by region (``balance_congestion.png``):

=========  =====  ==================================
region     mean   highest
=========  =====  ==================================
spine      25.6%  88.6%
mouth 1    28.1%  66.4%
mouth 2    39.4%  67.5%
mouth 3    50.9%  65.3%
mouth 4    73.0%  6 gcells over 90%, one of small capacity
=========  =====  ==================================

Detailed route
--------------

The router ended with 0 violations of its own (3,964,524 um of wire, 429,279
vias), and the routing stage took 1,292 s. The antenna round after routing
found 237 nets and stopped on ``GRT-0232 Routing congestion too high`` in its
incremental global route before any diode was placed, as in the freeze run.
The routed layout is ``balance_final.png``.

Failed and abandoned trials
---------------------------

* Diodes on global routes. A first run of this rebuild called
  ``repair_antennas`` after the CUGR global route, ahead of detailed routing.
  It found 82 violations, inserted 95 diodes and stopped on GRT-0232, and the
  stage then failed with 47 nets left unrouted. Two trials on the same global
  route, one with ``-allow_congestion`` and one with every layer adjustment at
  0, stopped the same way. The routing stage was put back as it was.
* Repair on the routed database. A script read this layout, extracted it,
  repaired on the extracted parasitics (setup to +0.083 ns against a margin of
  0.10, 7 hold buffers, 242 slew and 7 capacitance misses on the flow's
  margins), took the wires off the 583 touched nets and routed again. The
  router first stopped on ``DRT-1010 Unsupported non-orthogonal wire`` on 63
  untouched nets: it cannot read back its own paths that end on an extended
  point at an off-grid pin (SRAM pins and ports). With the wires of all 3,054
  such nets removed as well, its first iterations stood at 539,005 and
  538,273 violations, so the run was stopped. No repair follows detailed
  routing. The script is kept as ``route_repair_trial.tcl`` (run as
  ``make -f flow/flow.mk openroad SCRIPT=runs/route_repair_trial.tcl`` with
  ``BUILD_DIR`` at a folder holding the routed database as ``6_2_route.odb``)
  and is not part of the flow.

Not run
-------

* The kit's stricter antenna deck.
* Hold and setup repair after detailed routing (see above).
