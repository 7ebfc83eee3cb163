Flow rework after the first full sign-off run
=============================================

The first full sign-off run (``signoff_first.rst``) missed setup by 0.743 ns
where the flow's own report gave 0.232 ns on the same path, and it found slew
of up to 5.6 ns on nets that the flow had repaired. These runs found the
causes. All are on the current RTL (commit c637029) in the outline of
1015.2 x 4060.8 um, on 4 or 8 threads, with the flow scripts of the commit
that adds this record unless a row says otherwise.

Timing correlation
------------------

Read again with the flow's own SPEF and SDC, in one session per corner and in
one session for both, the worst path gave -0.232 ns either way, so the order
of reads was not the cause. The sign-off SPEF files differ from the flow's
only in their header::

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The flow timed both corners with nominal capacitance. It now scales wire
capacitance by 1.12 at slow and 0.88 at fast, in its estimates and in a SPEF
copy per corner (``flow/rc.tcl``).

The post-route repair in ``flow/route.tcl`` printed ``EST-0027 no estimated
parasitics. Using wire load models`` twice: with only a SPEF loaded, every net
that the repair split or created was timed without wire, so it inserted 7
buffers for 40 slew and 64 capacitance violations and stopped. It now runs on
global-route parasitics.

Rebuild with the old flow
-------------------------

The rebuild on the current RTL with the flow of commit 8f9869f, routed and
reported by that flow (nominal capacitance), gave this, with the same worst
path as before (``u_segmenter.out_slot[10]`` to ``u_icrc.state``, a buf_2
driving 0.46 pF into an a22oi that took 1.70 ns)::

   func   slow   clk_core     -0.978   -123.960      0.174    14472
   func   fast   clk_core      2.889      0.000      0.044    14472

Trials at global route
----------------------

===================================================  ========  =========  ===========
trial                                                overflow  WNS ns     TNS ns
===================================================  ========  =========  ===========
max wire length 400 um in every repair_design        541       n/a        n/a
no maximum wire length, strips between pairs         0         -1.04      -295
blocked, repair on placement estimates (RSZ-0074)
same tree, repair on FastRoute routes                0         -0.41      -3.4
===================================================  ========  =========  ===========

WNS and TNS are clk_core at slow on CUGR routes with the scaled capacitance,
after the stage's repair. The maximum wire length put 326 repeaters on long
nets, and those over the macros were legalized into the 30 um strip between
the FIFO's low half and bank 5, whose wires then had only the strip to run
in. The bottleneck was Metal5 at (389, 2412) um
(``trial_overflow_congestion.png``). The floorplan now blocks placement in the
strips between the backs of two macros, and repair_design has no maximum wire
length.

CUGR's routes stopped the repair with ``RSZ-0074 Failed to build tree from
global routes for pin '_73592_/Y' and net '_34311_' ... found route to 1
pins, expected 2``, and the stage then repaired on placement estimates, which
left the design 1.04 ns short on its routes. Repairing on FastRoute's routes
(congestion allowed) instead left 0.41 ns, on the ICRC path again, now from
``u_replay.read_data[42]``, whose sg13g2_sdfrbpq_1 drove 0.245 pF with a
1.54 ns edge into the select mux, and a buf_2 drove 0.40 pF into the a22oi.
repair_design now keeps 60% slew margin and 20% capacitance margin, so edges
stay near 1 ns at slow. Hold on these routes was -0.64 ns at the inputs of
bank 1, whose clock is advanced; it is repaired after routing on extracted
parasitics.

Not run
-------

The trials were judged at global route only. None of them was routed in
detail or read by the sign-off command.
