Bench runs for the ready and timer repairs
==========================================

The two repairs of commit c3b258e are checked here against the RTL of
3893556, the commit before them.

* The AXI ready outputs and ``frag_ready`` no longer fall at once with
  ``rst_core_n``. The core reset reaches each of them through a synchronizer
  in the port's own clock domain (``u_csr.u_reset_sync_core_axi_hold`` and
  ``u_ingress.u_reset_sync_core_ing_hold``) and clears them at a rising edge of
  that clock. Before the repair the core reset cleared them asynchronously, so
  the fabric and the aggregator could see a ready fall between two edges, or
  near one.
* A ``TIMER`` write applies to running timers at once. The expiry compare is
  now "count + 1 at or past ``TIMEOUT``" instead of "equal". Before the repair
  a QP whose tick count had already passed a lowered ``TIMEOUT`` timed out only
  after its 8-bit count wrapped.

The rules checked are these. Every ``s_axi_*`` output changes only after a
rising edge of ``clk_axi`` and ``frag_ready`` only at a rising edge of
``clk_ing``, and only the port's own reset (``rst_axi_n`` or ``rst_ing_n``)
may act between edges. Under a core reset the readies fall at the third edge
of their own clock, and a transfer taken up to that edge completes. A
``TIMER`` write applies to running timers at once, so a QP whose count is at
or past the new ``TIMEOUT`` times out at the next tick. The rules are those of
*Interface of the fragment sender*, Resets, and Retransmit state and rules, as
commit 9698333 gives them.

New checks
----------

Both phases are added to existing runs, so the bench keeps its twelve runs.

=======================  =================  ================================================================
Phase                    Run                What fails the run
=======================  =================  ================================================================
core reset offsets       ``reset_core``     an ``s_axi_*`` output or ``frag_ready`` that changes at a time
                         (seed 9), both     other than a rising edge of its own clock while its own reset is
                         levels             high, a write or read on offer at the reset that is not answered,
                                            a ``TIMER`` write that is neither done nor absent, a fragment that
                                            starts after the reset and is not kept
TIMER written while a    ``timeout``        a replay that starts later than ``TIMEOUT`` x (``TICK`` + 1) cycles
timer runs               (seed 5), both     after the write's response plus 5 cycles, or one granted before
                         levels             the write could be in force
=======================  =================  ================================================================

**Edge rule.** The clock generators record the time of each rising edge of
``clk_axi`` and ``clk_ing``. A monitor on every ``s_axi_*`` output and on
``frag_ready`` fails the run when the output changes at any other time while
its own reset is high. The monitor is armed by the core reset phase and stays
armed to the end of the run, which in ``rtx_final`` includes the pacing phase
of ``reset_core``.

**Core reset offsets.** ``rst_core_n`` alone falls 18 times, each for 200 ns,
the specification's minimum. Ten assertions step through the ``clk_axi``
period from 0.2 ns after a rising edge in steps of 1.667 ns, with a ``TIMER``
write and an ``ID`` read put on offer 1 ns after the edge. Eight step through
the ``clk_ing`` period from 0.2 ns in steps of 1.5625 ns, with the requests put
on offer 0 to 3 ``clk_axi`` edges after the assertion, which reaches the last
edge at which the readies may still be high. Short fragments of absent QPs
flow on the ingress throughout. After each reset the phase waits for the flush
and for the fragment on the port to run out, then sends a probe fragment of an
absent QP, which *Interface of the fragment sender*, Resets, requires to be
kept. It must then be the one recorded in ``DISCARD_TAG`` and ``DISCARD_QP``,
with ``FRAGMENTS_DISCARDED`` at 1 or 2. A word with ``frag_last`` lost at the
last edge with ``frag_ready`` high would leave the ingress dropping the probe.
The written ``TIMER`` value differs from the reset value in every field, and
the register must read one of the two.

**Timer writes.** Only QP 2 stays enabled. In the first case ``TIMER`` is
0x07FA0008 (``TICK`` 8, ``TIMEOUT`` 250, ``RETRY_LIMIT`` 7), one 64-byte packet
stays unacknowledged, and 1,002 cycles after its grant (a count of 111)
0x07060008 is written. In the second case ``TIMER`` is 0x07000004 (timeouts
off) and 0x07030004 is written 531 cycles after the grant (a count of 106). The
5 cycles added to the bound are one edge from the rewind to the grant, because
eligibility uses the state held at the start of the cycle, and the grant lead
of 4.

**Reference model.** The model applied a ``TIMER`` write at the response and to
every cycle it had not yet stepped. It no longer does. A write is in force from
the second edge after the edge that took it at the earliest, and from the cycle
before its response at the latest. In that window a timeout may come from
either value and none is forced, and a changed ``RETRY_LIMIT`` gives both
outcomes. Once the write is in force, a running timer whose count is at or past
the new ``TIMEOUT`` is forced to time out within ``TICK`` + 1 cycles (plus the
model's slack of 3 cycles). A ``TICK`` change keeps the count, so the restart
window is moved to give the same count under the new period. The bench holds
the model back to the edge after a ``TIMER`` write was taken until its response
is seen, as it already did for the pacing writes in ``rtx_final``.

Changes to existing checks
--------------------------

The checks that a ready output is low during a reset counted edges from the
assertion of either reset and allowed one edge. The repaired RTL keeps the
readies up through two synchronizer flops after a core reset and clears them
at the third edge. For ``rst_core_n`` alone the checks now fail when a ready
sampled at the fourth edge of the port's clock or later is high, and for the
port's own reset from the second edge as before. With the old checks the
repaired RTL failed ``reset_ingress``, ``reset_core``, ``reset_all`` and
``priority`` with "AXI ready high during a reset" and "frag_ready high during
a reset".

Commands
--------

The RTL of 3893556 was taken into a folder outside the repository with ``git
archive 3893556 rtl``. Sign-off was run from the repository on the RTL of
c3b258e with

::

    signoff run signoff/rtx_base.toml --only lock,design,bench -j 2 --out OUT
    signoff run signoff/rtx_final.toml --only lock,design,bench -j 2 --out OUT

The bench on the old RTL was built by hand from the ``compile.log.cmd`` and
``build.log.cmd`` files that the first command leaves, with every ``rtl/`` file
and the ``-I`` path pointing at the copy, ``-DRTX_PACING`` added for
``rtx_final``, and ``make -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1``. Each run was
started as in its ``run.*.log.cmd``, with ``+verilator+seed+1`` and
``+period_ns=8.333``.

Results on the RTL of 3893556
-----------------------------

Both new phases fail on both levels, and the other ten runs of each level
pass. The twelve runs took 5.8 s (base) and 8.1 s (final) of simulation
together, ``timeout`` 0.19 s and 0.16 s, ``reset_core`` 0.30 s and 0.39 s. The
lines printed are the same on both levels, except that the model
adds its pacing fields to the state it prints in ``rtx_final``. ``timeout``
prints:

::

    BENCH ERROR 89498420: TIMER 0x07060008 written 1002 cycles after the grant of QP 2 PSN 32a71e: replay at 10726, 1345 cycles after the response at 9381, latest 9440
    BENCH ERROR 89506753: retransmit rules: no legal state left; QP 2 at cycle 10722: [en 1 st 1 O 32a71e N 32a71e L 32a71f C 32a71eu R 7 done 4 restart 9627..9734] next observed packet PSN 32a71e granted in 10722..10722
    BENCH ERROR 101072957: TIMER 0x07030004 written 532 cycles after the grant of QP 2 PSN 32a71f: replay at 12115, 756 cycles after the response at 11359, latest 11379
    BENCH ERROR 148797048: counter at 0x04c reads 8, model allows 5 to 5

The second line is the model, which forced the timeouts after the write up to
the retry limit and then met the late replay. The last is a consequence of the
first case. ``reset_core`` prints four lines for every reset. The first lines
are

::

    BENCH ERROR 231242950: s_axi_awready changed to 0x0 at 231242.950 ns, 0.200 ns after the last clk_axi rising edge (rst_core_n 0)
    BENCH ERROR 231242950: s_axi_arready changed to 0x0 at 231242.950 ns, 0.200 ns after the last clk_axi rising edge (rst_core_n 0)
    BENCH ERROR 231242950: s_axi_wready changed to 0x0 at 231242.950 ns, 0.200 ns after the last clk_axi rising edge (rst_core_n 0)
    BENCH ERROR 231242950: frag_ready changed to 0x0 at 231242.950 ns, 10.953 ns after the last clk_ing rising edge (rst_core_n 0)
    BENCH ERROR 232661227: s_axi_awready changed to 0x0 at 232661.227 ns, 1.867 ns after the last clk_axi rising edge (rst_core_n 0)

and the bench stops printing errors after 20. The phase sums up every reset:

::

    core reset offsets: 18 resets, 72 output changes between edges, 0 AXI transfers and 0 fragment words taken with rst_core_n low

Results on the repaired RTL
---------------------------

All twelve runs pass on both levels in the sign-off runs above (lock, design
and bench pass, 17 of 17 bench items). The bench check of each level, the
Verilator build included, took 104 s (base) and 174 s (final). The table gives
each run's simulation time from its log and the new phases' lines.

=============  ========  =========  ==============================================================
Run            Base (s)  Final (s)  New phase on the repaired RTL
=============  ========  =========  ==============================================================
workload       0.72      0.82
nak            0.16      0.34
acks           0.18      0.30
timeout        0.15      0.15       replays 4 cycles (limit 59) and 3 cycles (limit 20) after the
                                    response
ring           0.43      1.03
csr            0.16      0.23
reset_ingress  0.36      0.50
reset_core     0.33      0.38       18 resets, 0 output changes between edges, 47 AXI transfers and
                                    42 fragment words taken with ``rst_core_n`` low
reset_all      0.12      0.11
mix            0.49      1.17
all_qps        0.56      0.88
priority       1.27      1.45
total          4.93      7.36
=============  ========  =========  ==============================================================

Against the base's sign-off run before these changes, only ``timeout`` (16,575
to 17,873 cycles) and ``reset_core`` (28,479 to 33,779 cycles) grew, and every
other run printed the same figures. The sign-off figures are
``bench_throughput_pct`` 100, ``bench_nak_latency_cycles`` 5 and
``bench_cycles`` 86,311 on both levels, as in that run.

Before and after
----------------

==========================================  ============================  ==========================
Case                                        RTL of 3893556, both levels   Repaired RTL, both levels
==========================================  ============================  ==========================
TIMEOUT 250 to 6 at a count of 111          replay 1,345 cycles after     replay 4 cycles after
                                            the response, fail (59)       the response, pass
TIMEOUT 0 to 3 at a count of 106            756 cycles, fail (20)         3 cycles, pass
ready outputs over 18 core resets           72 changes between edges,     none, pass
                                            fail
requests and words taken during the reset   none                          47 transfers, all
                                                                          answered, 42 words, every
                                                                          probe kept
==========================================  ============================  ==========================

Mutants
-------

``signoff run signoff/rtx_base.toml --only mutants -j 2`` on the repaired RTL
passed in 355 s. It caught 29 of 30 mutants of the general draw (96.7%, one
more proved equivalent) and 18 of 20 in control logic (90%, two more proved
equivalent), the same counts as in *Mutants of rtx_base*. The survivors are
the three known there (``skip_flight`` without reset, QP 3 taking every ACK
word, the header fields latched every cycle). No mutant of this draw falls on
the lines of the two repairs, and the final was not drawn.

Open points
-----------

* A read taken in the first edges of a core reset returns undefined data, and
  a write taken then may be performed or not, so the bench judges only that
  each is answered and that the write is whole or absent. On the repaired RTL
  16 of the 18 ``ID`` reads were taken during the reset, and each was answered
  OKAY with 0x00000000. 15 of the 18 ``TIMER`` writes were answered OKAY and
  then cleared by the reset. The phase prints both counts.
* The ready checks fail when a ready is still high after the third edge of a
  core reset. *Interface of the fragment sender*, Resets, also allows the
  fourth edge to clear the readies when the assertion falls in the first synchronizer flop's setup
  window. A zero-delay simulation has no such window, so the bench does not
  allow it.
* The edge rule is judged only in ``reset_core``, from the new phase on. The
  other runs do not arm it.
* *Interface of the fragment sender* does not say that the tick count wraps
  at 256, which the table of changes in *Fragment sender specification*, RTL
  freeze, states. The model forces the timeout of a count at or past a lowered
  ``TIMEOUT``, which a count that wrapped while ``TIMEOUT`` was 0 would not
  meet. No run writes ``TIMER`` in that state.
* Gate-level simulation and coverage were not run on these changes.
