Second closure pass of both levels
==================================

This pass keeps the placed, clock tree and routed databases of
``closure.rst`` (sources of 88b58ef, flow ddf5feb up to detailed routing) and
changes only the ECO stage, which ran again from each level's routed database.
It starts from what the sign-off runs of that layout left open
(``signoff_base.rst``, ``signoff_final.rst``).

Causes read in the routed layouts
---------------------------------

**Base setup.** The worst path (``ack_data_q[33]`` to
``u_retransmit.g_qp[5].qp_next[14]``) crosses the QP state four times. The
ACK registers sit at y = 771 to 941 um and the six QPs' oldest and next
registers at y = 919 to 1,531 um, x = 553 to 1,013 um. The path goes from the
ACK register at (734, 922) to the window test at (675, 1,497), back south to
(762, 945) for the selected result, north again to (615, 1,380) where the NAK
request fans out, and through the next-PSN select at (766, 1,138). Its long
nets are the ones between those points:

.. code-block:: text

     6  492.8419    0.0644    0.1743    2.9234 v place24920/X (sg13g2_buf_16)
     2   12.4496    0.0569    0.6669    3.5903 v rebuffer27298/X (sg13g2_buf_16)
     2  353.3988    0.0793    0.1858    4.7665 ^ place20184/X (sg13g2_buf_16)
     1    8.1327    0.1094    0.4453    5.2119 v _42301_/Y (sg13g2_nand2_2)
     2  283.9912    0.2039    0.2804    5.9921 ^ place19746/X (sg13g2_buf_8)
     2    8.7880    0.1958    0.4930    6.4850 v _42369_/Y (sg13g2_nand3_1)
     4  313.5974    0.0809    0.1857    7.1361 v place19207/X (sg13g2_buf_16)

The retransmit state and its ACK logic fill about 460 x 600 um at the
placement density of 0.70, so these crossings are the size of the logic
itself, not a stray placement. The same endpoint is the worst one at the
global route stage as well (below).

**Clock arrivals.** Register clock arrivals of the base at slow, read with
placement estimates after the tree and with the routed parasitics, by height
in the block:

===============  =========  ===================  ===================
y (um)           registers  clock tree stage     routed
===============  =========  ===================  ===================
0 to 400         644        2.424 ns             2.185 ns
400 to 800       399        2.419 ns             2.185 ns
800 to 1,200     657        2.421 ns             2.211 ns
1,200 to 1,600   352        2.456 ns             2.274 ns
1,600 to 2,000   352        2.605 ns             2.727 ns
2,000 to 2,400   302        2.567 ns             2.875 ns
2,400 to 2,800   562        2.582 ns             2.717 ns
2,800 to 3,200   149        2.579 ns             2.714 ns
3,200 to 3,600   293        2.660 ns             3.012 ns
3,600 to 4,000   263        2.788 ns             3.206 ns
===============  =========  ===================  ===================

The register tree's spread grows from a standard deviation of 0.119 ns at
the tree stage to 0.363 ns once routed. The south arrives 0.24 ns earlier than
the estimate and the north up to 0.42 ns later, so the estimate of the clock
wires is off by distance from the root (the clock pin is on the west edge at
y = 1,810 um). The paths that miss setup lie in the south, where launch and
capture move together. Gated registers arrive 0.1 to 0.4 ns ahead of the
register tree's mean of 2.52 ns (``u_retransmit.g_qp[*].state_clk`` at 2.15
to 2.23 ns), which is the capture clock lead of the ACK path.

**Room for a later gate.** Delaying the clock of a QP's state registers
would help the ACK path and hurt the paths that those registers launch. In
the base, the paths from ``u_retransmit.g_qp[*].state_clk`` registers to other
registers have -0.029 ns (``qp_oldest[8]`` to ``u_scheduler.granted_psn[23]``),
so there is no room. In the final, QP 5's gate had 0.131 ns on that side and
0.269 ns of hold on its functional inputs against -0.123 ns of capture.

**Final's leftovers.** The 20 slew and 20 capacitance pins are loads and
outputs of hold delay cells that drive long nets and have no stronger size.
Two antenna nets kept their misses through three rounds although each round
put a diode beside the gate: ``check_antennas`` counts a diode only where the
router joins it to the gate's own lower-layer island, and one net's Metal2
ratio rose from 220 to 485 in a trial round with four diodes beside its gate.
The stage's check counted 2 antenna nets where the sign-off run counted 3,
because it ran after extraction, which drops the router's minimum-area
patches; ``check_antennas`` on the stored database finds the same 3 nets as
sign-off. The base's two clock pins over the target hung on
``clknet_4_0_0_u_retransmit.g_qp[0].state_clk``, a gated tree whose last
level is not named as leaves, so the stage found no net to move them to.

Changes to the ECO stage
------------------------

* Register clock pins below a clock gate move to a net of the same gate's
  tree, and a tree whose last level is not named as leaves offers its register
  nets (f5ef42b, f8ebb81). A leaf left without loads is removed with its
  branch, since the router stopped on DRT-0222 at such a buffer.
* A slew or capacitance driver with no stronger size gets an
  ``sg13g2_buf_8`` at its output that takes the net (f5ef42b).
* An antenna pin whose net already has a diode of an earlier round gets an
  ``sg13g2_buf_8`` beside the gate, whose input gate area takes the ratio
  (f5ef42b).
* A clock gate whose registers miss setup gets ``sg13g2_buf_2`` cells ahead of
  its clock pin, within the setup room (less the margin) of the paths its
  registers launch to other registers and the hold room of its functional
  inputs (f5ef42b).
* The round's check runs ``check_antennas`` before extraction (b1f380c).

A trial round on the final's last database (round 3 of ``closure.rst``, with
the first three changes and without the gate delay) routed its 66 touched
nets clean and read, in the stage's own check:

.. code-block:: text

   round 3  setup  -0.123 ns  tns   -0.210 ns  hold slow  0.115 fast  0.055 ns  slew  20  cap  20  clock pin slew 0.164 ns  antenna nets   2
   round 4  setup  -0.105 ns  tns   -0.202 ns  hold slow  0.115 fast  0.055 ns  slew   0  cap   1  clock pin slew 0.116 ns  antenna nets   2

A second trial round from there, with the antenna buffers and the gate delay
(QP 5's gate 0.075 ns later), routed its 22 nets to 0 violations in three
iterations (251, 145, 144, then 0); its session then stopped on a script error,
because the script was edited while it ran, and wrote no database, so it has
no figures.

ECO rounds
----------

The stage of b1f380c ran from each level's routed database on 8 threads, the
two levels side by side. The figures are each round's check
(``reports/6_3_eco.txt``):

.. code-block:: text

   rtx_base
   round 0  setup  -2.530 ns  tns -831.173 ns  hold slow  0.216 fast  0.034 ns  slew  18  cap  12  clock pin slew 0.360 ns  antenna nets 195
   round 1  setup  -0.679 ns  tns  -99.376 ns  hold slow  0.122 fast  0.045 ns  slew   2  cap   1  clock pin slew 0.110 ns  antenna nets   4
   round 2  setup  -0.663 ns  tns  -39.342 ns  hold slow  0.158 fast  0.050 ns  slew   0  cap   0  clock pin slew 0.110 ns  antenna nets   0
   round 3  setup  -0.617 ns  tns  -41.238 ns  hold slow  0.159 fast  0.049 ns  slew   0  cap   0  clock pin slew 0.110 ns  antenna nets   0

   rtx_final
   round 0  setup  -2.415 ns  tns -1451.150 ns  hold slow -0.138 fast -0.173 ns  slew  62  cap  49  clock pin slew 0.585 ns  antenna nets 210
   round 1  setup  -0.424 ns  tns  -12.495 ns  hold slow  0.048 fast  0.032 ns  slew   0  cap   3  clock pin slew 0.117 ns  antenna nets  32
   round 2  setup   0.007 ns  tns    0.000 ns  hold slow  0.088 fast  0.034 ns  slew   0  cap   0  clock pin slew 0.117 ns  antenna nets   0

The final's round 2 check was clean, so its stage ended there. The base ran
all three rounds and ends with setup as its only miss.

=================================  =======================  =======================
repair of the stage                rtx_base, rounds 0 to 2  rtx_final, rounds 0, 1
=================================  =======================  =======================
cells sized up, timing             102                      2,030
pin swaps                          116                      825
drivers sized up, electrical       12                       29
drivers buffered, electrical       3                        24
clock pins moved                   11                       10
clock gates delayed (buffers)      16 (31)                  15 (26)
delay cells made buffers           60                       24
slow stages buffered               4                        20
hold buffers                       19                       37
antenna diodes                     213                      253
antenna pins buffered at the gate  3                        3
nets routed again                  666, 106, 79             whole block, 91
=================================  =======================  =======================

The final's round 0 touched 4,380 nets, over the stage's limit of 3,000, so the
whole block was routed again inside its guides. It ended at 0 violations, as
did every other round. The gates that could be delayed were mostly those of
the slot and timer registers. The state gates of the base's QPs mostly had no
room (those of QP 2 and QP 4 took one buffer each in round 1), since the paths
that their registers launch to the scheduler miss or nearly miss as well. The base's worst path after round 3 still runs from the ACK
registers to ``u_retransmit.g_qp[*].qp_next``.

Sign-off and the stricter antenna deck
--------------------------------------

The full sign-off runs of these layouts are ``signoff_base.rst`` (SIGNOFF
OPEN, setup -0.617 ns, TNS -41.24 ns, the stage's own figure) and
``signoff_final.rst`` (SIGNOFF PASS, setup +0.007 ns and hold +0.034 ns, the
stage's own figures as well). The base's clock pins now read 76.5 ps at
typical, against 221.7 ps.

The kit's antenna deck, changed as ``signoff help closing`` gives, ran on both
GDS files on 2 threads each (about 12 minutes):

===========  =========  ===================================================  =================
level        markers    nets (position of the gates, ratio, layer)           over 220
===========  =========  ===================================================  =================
rtx_base     10         (497, 2,101), 214.3, Metal3                          none
rtx_final    28         (515, 2,274), 205.7, Metal3; (136, 1,036), 200.3,    none
                        Metal3; (93, 605), 200.3, Metal4
===========  =========  ===================================================  =================

Each net is marked at two gates and again at every layer above the one that
breaks it. The base's net is the one of ``closure.rst``. The final's two nets
over 220 of the earlier layout are gone.

Hand-off views
--------------

``make handoff`` built the views of both levels from these layouts (not
committed). Each timing model session loads one corner and reads the flow's
own extraction. The base's sessions read setup -0.60 ns at slow and hold
+0.04 ns at fast, the final's +0.02 ns and -0.00 ns. The final's fast figure
is the internal path from ``u_csr.response_data[5]`` (``clk_core``) to
``u_csr.s_axi_rdata[5]`` (``clk_axi``), which the sign-off run, with its own
extraction, reads at +0.056 ns. Internal paths are not part of the model's
arcs, so the model is not affected; the difference between the two
extractions on that path was not examined further.

Trials that were not kept
-------------------------

==============================================  =========================================================  ==============================
trial (base)                                    result                                                     kept
==============================================  =========================================================  ==============================
tree builder with ``-balance_levels``           same mean register arrival (2.465 ns) and the same leaves  no, no effect
                                                moved by the leaf balance as without it
global placement with                           global placement identical to the stock run, byte for      no, no effect
``-timing_driven_net_weight_max 5``             byte
setup repair with buffering at the global       -0.681 ns, TNS -108.2 ns after the buffered pass, against  no, stopped before its hold
route stage (FastRoute routes)                  -0.83 ns, TNS -211.1 ns after the stock stage; the worst   repair ended; too small a gain
                                                endpoint stays u_retransmit.g_qp[5].qp_next[14]            for a new route
``(* keep *)`` on the two next-PSN candidates   placement stage, worst path to a ``qp_next`` register      no, the RTL stays as it is
so that the NAK request selects last            7.37 ns (slack +0.34 ns) against 7.26 ns (+0.44 ns)
                                                without; synthesis still ends the path with four gates
                                                after the kept signals
==============================================  =========================================================  ==============================

The trials ran on copies of the base's databases outside the build folder, at
3 or 4 threads; the keep trial synthesised a changed copy of the RTL and placed
it with the same flow. The buffering trial's global route read hold at
-0.56 ns before repair against +0.12 ns after the tree and +0.034 ns once
routed, so the global route stage's hold repair works on clock parasitics that
the routed block does not have. It was not changed in this pass.
