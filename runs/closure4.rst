Fourth closure pass: long nets routed again, hold room for the clock moves
==========================================================================

This pass starts from the base's one open item after ``closure3.rst``: setup
at -0.138 ns on 12 endpoints (TNS -0.495 ns) on the ACK path, in the sign-off
run of the rebuild at 76af83a. It reads the wires of the worst path and what
stopped the clock moves, changes the ECO stage (74c44ed), and reruns the ECO
stage of both levels from their routed databases, whose earlier stages
``closure3.rst`` showed to repeat byte for byte from an empty build folder.

The wires of the worst path
---------------------------

Read on the base's last ECO database of the rebuild (round 6, the stage's own
extraction, slow corner), the path from ``ack_data_q[33]`` to
``u_retransmit.g_qp[5].qp_next[14]`` crosses between the ACK registers (y
about 920 um) and the QP state (y about 1,450 to 1,500 um) three times, and
the three crossings hold most of its wire delay:

==============  ===================  ========  ========  ====================
net             driver               distance  wire      cell at its end
==============  ===================  ========  ========  ====================
``net24920``    ``place24920``       627 um    0.358 ns  buf_16, 0.316 ns
                (buf_16)
``net20184``    ``place20184``       540 um    0.262 ns  nand2_2, 0.213 ns
                (buf_8)
``net19746``    ``place19746``       627 um    0.196 ns  nand3_1, 0.287 ns
                (buf_8)
==============  ===================  ========  ========  ====================

Distance is from the driver's pin to the path's next pin; wire is the arrival
at that pin less the driver's output. The logic between the second and the
third crossing (``_42301_`` to ``_42330_``, at y about 945 um) joins the path
with inputs from cells beside it (``_42287_``, ``_42259_``, at -0.009 and
-0.011 ns), so moving it north would lengthen those instead. The first net's
guides (the route stage's global route) run west on Metal5 from x = 742 to
x = 50 um at y = 925 um, north on Metal4 along the core's west edge to
y = 1,210 um, and back east to x = 850 um at y = 1,450 um: the 2,173 um of
wire that ``closure3.rst`` measured for 633 um between its pins. The vertical
layers over the south logic are full, and the global route went round them.

What stopped the clock moves
----------------------------

The stage's own lines in round 5 of the rebuild name the rooms. The QP state
net under the worst endpoint, ``clknet_4_3_0_u_retransmit.g_qp[5].state_clk``,
read capture -0.140 ns, setup out of its registers +0.899 ns and hold into
them +0.115 ns, so that one buffer (at least 0.075 ns) and the 0.05 ns hold
margin did not fit. Read on round 6's database, its hold paths come from the
connection fields' ``field_initial_psn`` registers (+0.113 to +0.240 ns at
the worst corner), whose inner
pins have 2.0 to 6.8 ns of setup to spare: a hold buffer there costs nothing.
The QP 0 net ``clknet_4_5_0_u_retransmit.g_qp[0].state_clk`` read hold into it
+0.264 ns and setup out of it +0.094 ns, but its worst hold path (round 6)
runs from
``u_retransmit.g_qp[0].qp_retries[2]`` to itself, which a delay of the net does
not change: the name fault listed in ``closure3.rst``.

Changes to the ECO stage (74c44ed)
----------------------------------

* **Long nets routed again in their pins' box.** Before the round's other
  repairs, every net on a path below the setup margin whose wire from the
  driver to the path's next pin reads 0.1 ns or more, over 250 um or more, is
  chosen (``direct_long_nets``). Its wire is destroyed, it keeps none of its
  old guides, and it gets the box around its pins, in whole tiles, on Metal2
  to Metal5, so that the detailed router takes a short path or none. The other
  steps of the round still read the old wires; the next check extracts the
  new ones.
* **Hold room that the hold repair can take.** A clock gate or register clock
  net under a failing endpoint could be delayed only within the hold slack
  into its registers less the 0.05 ns margin. A hold path into them that has a
  pin with setup to spare now bounds the delay only beyond what that pin can
  take, up to 0.2 ns (``hold_room``), and the hold repair that ends the round
  mends it. The hold slack that a move leaves stays above the margin less
  0.2 ns, up to the error of the estimate of the next buffer's delay, since
  each pass reads the slack that the earlier ones left.
* **Buffers until the need is met.** The steps added buffers while the
  predicted total stayed within the smallest of the setup room out of the
  registers, the hold room into them and the need (capture slack less the
  margin), so a need under one buffer's delay was never met. They now add
  buffers until the need is met, the last one passing it if the rooms allow,
  and start only where the rooms hold one buffer of up to 0.125 ns.
* **Own registers by the timer's names.** ``delay_clock_leaves`` now keys its
  own registers by the names that it compares them with, so paths between
  them no longer count as paths to others (the fault listed in
  ``closure3.rst``).

Development rounds
------------------

Each round ran on a copy of a database in a build folder of its own, with a
copy of the stage's script (``ECO_ROUND=N make -f flow/flow.mk openroad
SCRIPT=...``), followed by the stage's own check:

=====  ==========================  ===========================================  ========  ========  ==========
round  from                        change                                       setup ns  TNS ns    hold fast
=====  ==========================  ===========================================  ========  ========  ==========
6      rebuild's round 6, -0.138   names, hold room (2 gates, 1 net, 5 hold     -0.054    -0.174    +0.046
                                   buffers)
7      round 7 of the row above    buffer half way on 7 long nets, routed in    -0.282    -6.109    +0.051
                                   the old guides (not kept)
7      round 7 of the first row    7 long nets in their pins' box, buffers      +0.079    0         +0.032
                                   until the need (3 gates, 4 nets, 6 hold
                                   buffers); clean
=====  ==========================  ===========================================  ========  ========  ==========

The buffer half way kept the detour: on ``net24920`` the first half alone read
0.352 ns over 315 um, and the new ``sg13g2_buf_8`` took 0.373 ns on that edge.
Routed in their pins' box, the seven nets read 0.035 to 0.106 ns of wire to
their farthest load, where they had read 0.101 to 0.358 ns to the path's pin
(``net24920`` 0.358 to 0.106, ``net20184`` 0.262 to 0.043, ``net19746``
0.191 to 0.062). The detailed router started at 314 violations in that round
and ended at 0 after four iterations.

ECO stage of the final
----------------------

In the project's checkout, ``make -f flow/flow.mk gds LEVEL=rtx_final`` at
74c44ed reran only the ECO stage from the final's routed database (every
earlier stage's input hash matched the rebuild of ``closure3.rst``), at
8 threads beside the base's stage. Its check, round by round (the stage's own
extraction, equal to sign-off's)::

   round 0  setup  -2.415 ns  tns -1451.150 ns  hold slow -0.138 fast -0.173 ns  slew  62  cap  49  clock pin slew 0.585 ns  antenna nets 210
   round 1  setup  -0.137 ns  tns   -0.282 ns  hold slow  0.007 fast -0.127 ns  slew   0  cap   3  clock pin slew 0.107 ns  antenna nets   8
   round 2  setup  -0.010 ns  tns   -0.015 ns  hold slow  0.066 fast  0.048 ns  slew   0  cap   0  clock pin slew 0.107 ns  antenna nets   1
   round 3  setup   0.061 ns  tns    0.000 ns  hold slow  0.066 fast  0.050 ns  slew   0  cap   0  clock pin slew 0.107 ns  antenna nets   0

Round 3's check was clean, one round later than at 76af83a (+0.004 ns after
two rounds), with 0.057 ns more setup slack. What the rounds did (counts from
the round logs):

=========================================  =======  =======  =======
repair                                     round 0  round 1  round 2
=========================================  =======  =======  =======
long nets routed in their pins' box        8        0        0
slow stages without a stronger size        30       2        0
clock gates delayed (buffers)              7 (24)   1 (2)    0
register clock nets delayed (buffers)      148      12 (18)  0
                                           (383)
slow stages buffered after the sizing      3        1        0
hold buffers                               151      73       2
nets routed again                          1,248    209      6
=========================================  =======  =======  =======

Every round routed to 0 violations. Round 0 took 41 minutes, round 1 14 and
round 2 9. The eight long nets of round 0 span at most 439 um, so the span
limit that 98f03d5 added (below) does not change the final's stage: in a
second build folder, ``make -f flow/flow.mk eco LEVEL=rtx_final`` at 98f03d5
read the same four rounds, and its ``6_final.odb`` and ``6_final.def`` are
byte-identical to those of 74c44ed (sha256 of the database 9db0fbdd5f26de82...).
The sign-off run of this layout is in ``signoff_final.rst``.

ECO stage of the base
---------------------

**74c44ed, stopped in round 0.** In the project's checkout, ``make
signoff-level LEVEL=rtx_base THREADS=4`` reran the base's ECO stage from its
routed database, at 8 threads beside the final's. Round 0 chose 21 long nets,
placed 148 hold buffers and 212 diodes, and routed 1,544 nets again. The
detailed router went from 5,510 violations to 69 in five iterations and then
stayed in its first guide-tile iteration, on one thread in its maze search
(``drt::FlexGridGraph::search``, read from the running process with gdb), for
over 30 minutes. The run was stopped. The one chosen net whose pins' box spans
more than 700 um (``net21794``, 107 x 1,002 um) was taken as the likely cause,
without a run that shows it, and 98f03d5 leaves such nets in their guides.

**98f03d5, stopped in round 1.** The same command at 98f03d5. Round 0 chose
20 long nets and took about 100 minutes, about 55 of them before its route.
The router went
from 5,194 violations to 3 and then moved between 3 and 16 through its
guide-tile and stubborn-tile iterations, ending the round at 12. All twelve are
shorts of ``access_bank[0]``, one of the 20 nets (pins' box 24 x 401 um), with
VDD and VSS, six on Metal4 and six on Metal5, between x = 580 and 607 um and
y = 1,901 and 2,115 um: over the FIFO's upper SRAM (``u_fifo.u_ram_high``, from y =
1,897.6 um), whose supply stripes the box guides do not keep the net away
from. The stage's checks read::

   round 0  setup  -2.530 ns  tns -831.173 ns  hold slow  0.216 fast  0.034 ns  slew  18  cap  12  clock pin slew 0.360 ns  antenna nets 195
   round 1  setup  -0.462 ns  tns  -13.910 ns  hold slow  0.083 fast -0.022 ns  slew   0  cap   1  clock pin slew 0.106 ns  antenna nets   6

against -0.792 ns (TNS -43.1 ns) after round 0 of the 76af83a rebuild. Round 1
chose five long nets, among them the three ACK crossings of the table above,
and routed 362 nets again; its router went from 1,161 violations to 15 in
four iterations and then moved between 8 and 31 up to its 60th, where it
stood at 17. A layout with router violations is not one for sign-off, and
the route did not converge, so the run was stopped there, in round 1's route,
and no sign-off run of the base was made at 98f03d5. The base's last full sign-off
run stays that of the 76af83a rebuild (``signoff_base.rst``, -0.138 ns).

Faults found in this pass
-------------------------

* ``direct_long_nets`` gives a net the box around its pins whatever lies in
  it; across an SRAM the router then shorts the net to the macro grid's supply
  stripes (``access_bank[0]`` above). Such a net should keep its guides, or
  get the box without the macros.
* The stage's check reads timing, electrical figures and antennas, not the
  router's violations, so a round whose route ended with violations could read
  clean and end the stage. In the final's rounds and the development rounds
  every route ended at 0; in the base's rounds of 98f03d5 they did not.
* The base's round 0 took about 55 minutes before its route (the final's
  round 0: 41 minutes in all). The hold room step, which enumerates up to 400
  hold paths for each clock net that it weighs, is the likely cause; the
  session was not profiled.
* The span limit of 98f03d5 rests on one stopped run; which net held the
  guide-tile iteration was not read.

Sign-off
--------

``signoff_final.rst`` records the final's full sign-off run at 74c44ed:
``SIGNOFF PASS rtx_final``, 29 checks passed, setup +0.061 ns, hold +0.050 ns
at fast, register clock pins 76.5 ps at typical, port register skew 0.376 ns,
utilization 54.5%. No sign-off run of the base was made in this pass.

The final's layout at 74c44ed, north up (SRAM stack on the east edge, main
logic in the south):

.. image:: closure4_final_final.png
   :width: 120

Stricter antenna deck
---------------------

The kit's antenna deck, changed as in ``closure3.rst``, ran on the final's
GDS of 74c44ed on 2 threads: 26 markers on the three nets of the 76af83a
layout, at 205.7 (Metal3, gates near 515, 2,274 um), 201.9 (Metal4, 614,
2,250 um) and 200.4 (Metal4, 454, 1,418 um); none over 220. It was not run on
a base layout in this pass, since none was finished.

CI
--

A clean clone of 98f03d5 ran ``.ci/run`` with an empty HOME at the default
8 threads, beside the base's ECO stage: 11 steps passed, 0 failed, in 20
minutes (the ECO stage is not part of CI).

Still open
----------

The base's setup (``signoff/pending``). The next run needs the two stage
faults above mended first: long nets whose pins' box crosses an SRAM keep
their guides (or get the box without the macros), and the stage's check
counts the router's violations of the round, so that a round with any is
not clean. Both change the stage's script, so both levels' ECO stages run
again after them.
