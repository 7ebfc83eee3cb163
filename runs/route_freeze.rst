Routed base at RTL freeze
=========================

The run is ``make -f flow/flow.mk place grt gds route handoff`` on 8 threads,
RTL of commit 0f10ec5 (freeze), in the derived outline of 1034.4 x 4137.6 um,
with the flow of the commit that adds this record. Its layout and GDS are the
ones read by the full sign-off run (``signoff_freeze.rst``).

Stages
------

==================  ==========  ==========  ==========  ===========
stage               WNS ns      TNS ns      hold ns     utilization
==================  ==========  ==========  ==========  ===========
placement           -0.034      -0.034      -0.583      48.6%
clock tree          +0.26       0           +0.04       50.9%
global route        -0.83       -41.3       +0.08       51.2%
routed, extracted   -2.191      -85.0       -0.091     51.2%    
==================  ==========  ==========  ==========  ===========

WNS and TNS are clk_core in func at slow. Placement is with ideal clocks and
a setup margin of 0.8 ns in the repair, the clock tree stage on placement
estimates, global route on FastRoute's routes after repair, and the routed row
on extracted parasitics with capacitance scaled for each corner. Hold at
placement is the ideal-clock figure at the SRAM inputs, repaired after the
tree.

Clock tree
----------

The register tree of ``clk_core`` has a mean arrival of 2.58 ns at slow and
1.23 ns at fast, ``clk_axi`` is lengthened at its root to match it, and
``clk_ing`` arrives at 1.60 ns. After the tree, 4 buffers split clock nets
that drove more than 8 loads. The macro clock pins are taps placed off each
clock pin:

========================  ==============  ==============
macro clock pins          advance, slow   advance, fast
========================  ==============  ==============
banks 0 to 5, A_CLK       0.74 to 0.89    0.22 to 0.39
FIFO read, B_CLK          0.88 to 0.90    0.37 to 0.38
FIFO write, A_CLK         0.40 to 0.41    0.19 to 0.20
========================  ==============  ==============

The write port is on ``clk_ing``, whose whole tree arrives at 1.60 ns, so a
tap 1.0 ns ahead would sit nearly at the port. A trial of the bare tree
(placement estimates, slow) put the ``clk_core`` registers at 2.43 ns (10th
percentile), 2.51 (median), 2.64 (90th) and 3.12 ns (latest), with or without
obstruction awareness. On global routes the spread grew: the worst path there
ran from ``u_segmenter.head_valid`` clocked at 3.37 ns to
``u_retransmit.g_qp[4].qp_next[16]`` clocked at 2.10 ns.

Global route
------------

Global route ended with no overflow. Use of the CUGR map by region
(``freeze_congestion.png``):

=========  =====  =======
region     mean   highest
=========  =====  =======
spine      26.1%  78.0%
mouth 1    27.2%  68.1%
mouth 2    38.4%  60.7%
mouth 3    52.7%  69.0%
mouth 4    66.7%  one gcell of small capacity, 5 over 90%
=========  =====  =======

Detailed route
--------------

The router ended with 0 violations of its own after its optimization
iterations (4,002,804 um of wire, 426,197 vias), and the routing stage took
1,130 s. The antenna rounds stopped at once: ``check_antennas`` found 240 nets
over the ratio, and ``repair_antennas`` stopped with ``GRT-0232 Routing
congestion too high`` in its incremental global route, so no diode was placed.
The database had been written after ``extract_parasitics``, which drops the
router's minimum-area patches, so the sign-off checks found 13,786 Metal2
minimum-area markers (``signoff_freeze.rst``). The routing stage now writes
the database before anything extracts. That corrected stage was run again on
the same global route in ``build/rtx_fixroute`` and finished, but its layout
has not been read by the sign-off command.

After the run, ``flow/flow.mk`` (hand-off rule) and comments of
``flow/route.tcl`` changed, so ``make`` will rerun every stage.

Not run or not done
-------------------

* No timing repair after detailed routing. Each repair tried in the routing
  session (on global-route parasitics, which also stopped on RSZ-0074, and on
  placement estimates) was followed by a crash of the router in pin access
  (signal 11 in ``FlexPA::genInstRowPattern``) when the touched nets were
  routed again, so the misses stay for an ECO stage.
* Antenna repair (see above) and the kit's stricter antenna deck.
