Layouts of the ready and timer repairs
======================================

Both levels carry the RTL repairs of c3b258e (the AXI readies and
``frag_ready`` cleared by a core reset on an edge of their own clock, and the
timer expiry at or past ``TIMEOUT``), so both were laid out again. The build
folder was empty at the start, so every stage ran from synthesis on: the flow
to the routed database on the sources of c3b258e, then the ECO stage. Two
changes went into the ECO stage on the way, each from what a run showed. The
base now meets setup, which it had missed in every earlier layout.

Flow to the routed database
---------------------------

``make -f flow/flow.mk build/<level>/6_2_route.odb``, the base at 8 threads
and the final at 4, side by side. Stage times from ``logs/times.txt``:

================  ==========  ===========
stage             base (s)    final (s)
================  ==========  ===========
synthesis         38          40
floorplan, grid   3           3
global placement  56          59
placement         125         117
clock tree        191         185
global route      395         366
detailed route    604         1,196
================  ==========  ===========

Global route (FastRoute's own parasitics) read setup at -0.55 ns (TNS -11.1)
on the base and -0.34 ns (TNS -9.23) on the final, with 4,765 and 5,702 of
FastRoute overflow over the south logic as in earlier runs. Both detailed
routes ended with 0 violations (``6_2_route_drc.rpt`` empty).

ECO stage, first run (d606f04)
------------------------------

Two faults listed after ``closure4.rst`` were mended first (d606f04):

* A long net whose pins' box overlaps a macro keeps its old guides. In round 0
  of 98f03d5, ``access_bank[0]``, whose box lay over the FIFO's upper SRAM,
  had ended with 12 shorts to the supply stripes there.
* The stage's check reads the router report of the route that made the
  round's database (``6_2_route_drc.rpt`` for round 0, ``6_3_eco_drc_N.rpt``
  after), prints the count as ``router violations`` and calls no round with
  any clean. A missing report stops the stage. On a copy of the base's routed
  database with a report holding one short the check printed ``router
  violations 1`` and wrote no clean flag.

The base's stage was clean at round 2:

::

    round 0  setup  -0.749 ns  tns   -4.900 ns  hold slow  0.184 fast  0.068 ns  slew   6  cap  12  clock pin slew 0.258 ns  antenna nets 204  router violations 0
    round 1  setup   0.067 ns  tns    0.000 ns  hold slow  0.144 fast  0.039 ns  slew   0  cap   0  clock pin slew 0.110 ns  antenna nets   4  router violations 0
    round 2  setup   0.066 ns  tns    0.000 ns  hold slow  0.144 fast  0.051 ns  slew   0  cap   0  clock pin slew 0.110 ns  antenna nets   0  router violations 0

Round 0 chose six long nets (0.13 to 0.19 ns of wire over 381 to 698 um),
hung one port register net earlier, delayed four QP state gates and eight
register clock nets, placed 213 diodes and routed 375 nets again (router 285
to 0). It took 8 minutes, against about 100 at 98f03d5, whose round 0 had
met a setup miss of -2.53 ns. A sign-off run of that layout with ``--only
timing,layout`` read setup +0.066 ns and hold +0.051 ns, and failed only on
the pending row, under which nothing failed any more.

The final's stage did not settle:

::

    round 0  setup  -0.355 ns  tns  -10.597 ns  hold slow  0.152 fast  0.043 ns  slew  19  cap  11  clock pin slew 0.436 ns  antenna nets 231  router violations 0
    round 1  setup   0.021 ns  tns    0.000 ns  hold slow  0.134 fast -0.009 ns  slew   0  cap   0  clock pin slew 0.331 ns  antenna nets   2  router violations 0
    round 2  setup   0.080 ns  tns    0.000 ns  hold slow  0.137 fast  0.032 ns  slew   0  cap   0  clock pin slew 0.207 ns  antenna nets   0  router violations 0
    round 3  setup   0.079 ns  tns    0.000 ns  hold slow  0.138 fast  0.032 ns  slew   0  cap   0  clock pin slew 0.299 ns  antenna nets   0  router violations 0

Everything but the clock pin slew (stage target 0.12 ns at slow, for sign-off's
150 ps at typical) was met from round 2. The pins over the target were the two
flops of the new synchronizer ``u_csr.u_reset_sync_core_axi_hold``. Placement
put them beside the other reset synchronizers near ``rst_core_n``, at
y = 2,049 um, while every ``clk_axi`` leaf driver lies between y = 556 and
1,074 um. Each round moved them to the nearest leaf with room
(``clknet_5_30__leaf_clk_axi``, then ``clknet_5_31__leaf_clk_axi``, about
1,000 um away), which left the same long last wire. The run was stopped after
round 3's check.

The clock pin step now gives a moved pin more than 250 um from its new leaf's
driver an ``sg13g2_buf_4`` of its own at the centre of such pins (180b455). A
development round from the final's round-3 database (4 threads) inserted one
buffer for the two flops, routed 5 nets again (159 to 0 violations), and the
next check read:

::

    round 4  setup   0.079 ns  tns    0.000 ns  hold slow  0.137 fast  0.052 ns  slew   0  cap   0  clock pin slew 0.117 ns  antenna nets   0  router violations 0

ECO stage of 180b455
--------------------

Both levels ran the stage again from their routed databases (base 8 threads,
final 4). In the base, the step also buffered five registers of QP 0's state
tree, a small gated tree whose register nets serve as its leaves, each moved
more than 250 um from its new net's driver; each got a buffer of its own.

Base, clean at round 2 (rounds of 549, 329 s):

::

    round 0  setup  -0.749 ns  tns   -4.900 ns  hold slow  0.184 fast  0.068 ns  slew   6  cap  12  clock pin slew 0.258 ns  antenna nets 204  router violations 0
    round 1  setup   0.054 ns  tns    0.000 ns  hold slow  0.158 fast  0.036 ns  slew   0  cap   0  clock pin slew 0.097 ns  antenna nets   3  router violations 0
    round 2  setup   0.055 ns  tns    0.000 ns  hold slow  0.158 fast  0.054 ns  slew   0  cap   0  clock pin slew 0.097 ns  antenna nets   0  router violations 0

Final, clean at round 2 (rounds of 1,302 and 525 s at 4 threads):

::

    round 0  setup  -0.355 ns  tns  -10.597 ns  hold slow  0.152 fast  0.043 ns  slew  19  cap  11  clock pin slew 0.436 ns  antenna nets 231  router violations 0
    round 1  setup   0.020 ns  tns    0.000 ns  hold slow  0.133 fast -0.009 ns  slew   0  cap   0  clock pin slew 0.115 ns  antenna nets   2  router violations 0
    round 2  setup   0.080 ns  tns    0.000 ns  hold slow  0.137 fast  0.032 ns  slew   0  cap   0  clock pin slew 0.115 ns  antenna nets   0  router violations 0

Round 0 gave the synchronizer's two flops their buffer, chose two long nets,
hung six port register nets earlier, delayed nine clock gates and 48 register
clock nets, and routed 609 nets again (3,237 violations at the first
iteration, 0 at the end). Round 1 made two delay cells on setup paths buffers
and routed 66 nets again; its hold repair mended the fast-corner miss of
-0.009 ns.

Fanout of the port register moves (634da95)
-------------------------------------------

The final's full sign-off run of the 180b455 layout failed on one item class
alone (``signoff_final.rst``)::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_6_29_0_clk_core_regs/X 11 (at most 8)

Round 0 had hung three port register groups (leaves 370 to 372) on
``clknet_6_29_0_clk_core_regs``, each through a buffer of its own, and the
stage's check reads slew and capacitance but not fanout. The climb up the
register tree now passes over a net that already has 8 loads (634da95), and
both levels ran the stage again at 8 threads.

Base, 8 threads: the stage chose as before, and its rounds read exactly the
figures of the 180b455 run above. Its ``6_final.odb`` is byte-identical to
that run's (sha256 7dd3496c782e7926...), so the base's sign-off run of
``signoff_base.rst`` stands for this layout. Rounds of 436 and 312 s.

Final, 8 threads, clean at round 2 (rounds of 907 and 309 s):

::

    round 0  setup  -0.355 ns  tns  -10.597 ns  hold slow  0.152 fast  0.043 ns  slew  19  cap  11  clock pin slew 0.436 ns  antenna nets 231  router violations 0
    round 1  setup   0.015 ns  tns    0.000 ns  hold slow  0.083 fast -0.010 ns  slew   0  cap   1  clock pin slew 0.115 ns  antenna nets   2  router violations 0
    round 2  setup   0.079 ns  tns    0.000 ns  hold slow  0.084 fast  0.034 ns  slew   0  cap   0  clock pin slew 0.115 ns  antenna nets   0  router violations 0

Round 0 hung three groups on ``clknet_5_13_0_clk_core_regs`` as before and
none on the full ``clknet_6_29_0_clk_core_regs``.

Stricter antenna deck
---------------------

The kit's antenna deck with diodes no longer counted for gates that a higher
metal joins (``signoff help closing``), 8 minutes on 2 threads a GDS. Values
are the deck's cumulative ratio, and each place is a pair of gate polygons.

=================  ==============================================================
GDS                places over 200
=================  ==============================================================
base, d606f04      200.5 (Metal2 and above, x = 101 um, y = 870 um) and 202.0
                   (Metal4 and above, x = 215 um, y = 1,108 um)
base, 180b455      the same two places and values
final, 180b455     200.0, 200.8, 201.9 and 220.5
final, 634da95     the same four places and values
=================  ==============================================================

Three of the final's four places lie within the 220 that may stand. The
fourth, at 220.5, is a pair of gates at x = 444.2 um, y = 2,274 um, inside
the layout of the FIFO's lower SRAM (``u_fifo.u_ram_low``), so its ratio
counts the block's routing to one of that macro's input pins. The pin was not
traced and the net was not mended; it stays listed.

Not run or not checked
----------------------

* The final's flow to the routed database ran at 4 threads and its ECO stage
  of 634da95 at 8. ``make signoff`` runs every stage at the flow's default of
  8, and the detailed router's result depends on its thread count, so a
  rebuild of the final by that command need not repeat this layout.
* ``make signoff`` did not run as one command. ``make handoff`` ran on both
  layouts after the release runs (views not committed); its timing model
  sessions read base +0.06 ns setup at slow and +0.05 ns hold at fast, final
  +0.08 ns and +0.03 ns.
* The five buffers on QP 0's state tree in the base were not needed for slew
  there (the run of d606f04 met the target without them); they come from the
  250 um rule, which counts from the driver of whatever net a pin moves to.
