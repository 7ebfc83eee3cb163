Pacing bench of rtx_final
=========================

The final keeps the base's twelve bench runs and adds a pacing phase to seven
of them, chosen by ``+pace=NAME`` in ``designs/rtx_final.json``. A phase runs
after the base test of its run. It starts from a quiet block, configures every
QP again and leaves every ``RATE`` at 0, so the base part of each run keeps its
meaning. The pacing code of the bench is compiled only under ``RTX_PACING``,
which the final's design file passes to the bench. The base bench is built
without it and runs unchanged, except for one step that both levels run: the
register page 0x080 to 0x0BC at the end of the ``csr`` test, where the model
expects SLVERR on the base and the pacing registers on the final.

Reference model
---------------

The model carries each QP's bucket as a range, stepped at every edge with the
rules of *Fragment sender specification*, Bucket rules, and charged two edges
after each grant. A fresh grant needs a ``RATE`` of 0 or a bucket of 0 or more.
The ports do not show the cycle in which a pacing write lands, so the model
takes the new value as possible from two edges after the write's handshake and
as certain from the cycle before its response.

Two checks replay a QP's bucket from the packets seen on ``pkt_*``:

* The bucket replay starts where the QP's ``RATE`` is 0, steps the bucket over
  the QP's grant edges and every landing of its writes, and needs one landing
  in which each fresh grant passes its test and comes at the first edge at
  which its grant point, its data and the test were all there. This makes the
  grant edge exact, not only bounded.
* The rate bound (``BURST`` + 136 + (T + 2) x ``RATE`` / 256 words over spans
  with no replay and no write) and the spacing bound at ``BURST`` 0 run over
  every paced packet of a phase.

Phases
------

==========================  ==============================================  ==============================================
Run                         Phase                                           Checks
==========================  ==============================================  ==============================================
``nak +pace=nak``           NAK with an empty bucket, at an idle output     NAK latency (5 idle, 6 behind a packet), the
                            and behind a packet; three rewinds of a full    fresh packet after the floor within
                            window down to the floor; a timeout rewind      3 + ceil(262,144 / ``RATE``) of the last
                                                                            replay's grant, bucket replay with the
                                                                            replays charged
``acks +pace=hol``          a held head fragment with another QP's          nothing sent for 1,500 cycles, replay latency
                            fragments behind it, a replay during the        during the wait, the QP behind follows back to
                            wait, ``RATE`` written to 0, one paced QP       back, the released grant between the write's
                            among unpaced ones                              handshake and its response, fresh words of
                                                                            all QPs within the bound with f of 1/2
``ring +pace=spacing``      twelve rounds: ``BURST`` 0 at ``RATE`` 0x100,   exact spacing max(W, 3 + ceil(256 W /
                            43, 3, 0x1FF and 1, ``BURST`` 2, 3, 100, 300    ``RATE``)) at ``BURST`` 0, bucket replay of every
                            and 4,095, a bucket filled through ``RATE`` 0   round, the other QP's fragment behind is sent
``csr +pace=registers``     both registers of every QP while enabled,       values and responses against the model, the
                            bits above the fields, partial strobes,         read beside a write returns the new value, a
                            0x0B0 to 0x0BC, unaligned addresses, a read     write cut by the AXI reset is whole or absent
                            beside a write, AXI resets around writes
``reset_core +pace=reset``  core reset with every QP paced                  registers read 0, an unpaced QP's full
                                                                            packets follow back to back, bucket replay
                                                                            of the first paced packets
``mix +pace=mix``           mixed traffic with losses, random ``RATE``      rate bound, spacing bound, model
                            and ``BURST`` writes while enabled, QP
                            restarts, NAKs, ``pkt_ready`` and credit holds
``all_qps +pace=writes``    ``RATE`` set to 0 and back from 12 cycles       bucket replay over every landing of the
                            before to 12 after a held packet may go,        writes, NAK latency
                            ``BURST`` lowered from 200 to 0 near a grant,
                            ``RATE`` 0 near a NAK grant, ``ENABLE``
                            written with a negative bucket
==========================  ==============================================  ==============================================

Results
-------

Both levels were run with ``signoff run CONFIG --only lock,design,bench -j
4`` on commit 6da5c10. The lock check has nothing to compare on this machine
and reads N/A. Design and bench pass on both levels, and the twelve runs of a
level take 8.2 s (final) and 5.1 s (base) of simulation together. A dash means
that the run prints no such figure.

=============  ============  ====  =====  ==============  ==================
Run            Pacing phase  Base  Final  throughput_pct  nak_latency_cycles
                                          base, final     base, final
=============  ============  ====  =====  ==============  ==================
workload       none          pass  pass   100, 100        5, 5
nak            nak           pass  pass   100, 100        5, 5
acks           hol           pass  pass   100, 100        5, 5
timeout        none          pass  pass   100, 100        5, 5
ring           spacing       pass  pass   100, 100        \-
csr            registers     pass  pass   \-              \-
reset_ingress  none          pass  pass   \-              \-
reset_core     reset         pass  pass   \-              \-
reset_all      none          pass  pass   \-              \-
mix            mix           pass  pass   100, 100        1, 5
all_qps        writes        pass  pass   100, 100        5, 5
priority       none          pass  pass   100, 100        5, 5
=============  ============  ====  =====  ==============  ==================

The sign-off figures are the same on both levels: ``bench_throughput_pct``
100 and ``bench_nak_latency_cycles`` 5. On the final the throughput windows
count a QP held by its bucket as unable to send, as *Fragment sender
specification*, Pacing and the head-of-line wait, allows. With every ``RATE``
at 0 the base runs reach 100% on the final, the ``workload`` run with its mix
of QPs included.

Bad inputs
----------

Each check was run against copies of the RTL with one fault each, made
outside the repository and never committed. In a copy every fault is switched
on by a plusarg of its own, so one build covers several, and each copy passed
every run with its faults off. The table gives the runs on the bench of
commit b9c524e. The two faults marked (1) were run on the bench of commit
0c14907 only, whose rate and spacing bounds differ from the committed ones
only for inexact grant edges. The base's register page was tried on a base
build of its own.

====================  ================================================  =====================  =============================================
Fault                 Change in the copy                                Runs that failed       Checks that fired
====================  ================================================  =====================  =============================================
replays held          replays, the registered NAK and the priority      nak, all_qps           NAK with an empty bucket not replayed, model
                      grant of a QP wait while its bucket is negative
NAK grant held        only the grant from the registered NAK waits      nak, all_qps           NAK not replayed, model
                      while the bucket is negative
late test             test taken from the bucket held a cycle earlier   nak, acks, ring,       exact spacing (140 for 139), bucket replay,
                                                                        reset_core, all_qps    floor bound
early charge          charge taken at the edge after the grant          the same six           spacing bound, exact spacing, bucket replay
short charge          a packet charged 7 + P / 8 words                  the same six           spacing bound, exact spacing, rate bound,
                                                                                               bucket replay
no floor              debt kept below -1,024 words                      nak                    floor bound, bucket replay
RATE 0 keeps bucket   ``RATE`` 0 leaves the bucket as it is instead of  acks, ring, all_qps    bucket replay (grant later than the bucket
                      setting it to ``BURST``                                                  allowed)
cap ignored           the cap is 4,095 words whatever ``BURST`` is      the same six           rate bound, bucket replay, head-of-line share
never held            the test always passes                            the same six           rate bound, spacing bound, exact spacing,
                                                                                               head-of-line wait, share and release
replays free          replays are not charged                           nak, all_qps           bucket replay (replays charged, floor), model
write while enabled   a pacing write is dropped while any QP is         every run with a       readback, head-of-line release, rate bound,
ignored               enabled                                           phase                  bucket replay
BURST bit 11 lost     ``BURST`` reads back with bit 11 at 0             csr                    readback, read beside a write
BURST reset to 1      ``BURST`` resets to 1                             csr, reset_core        readback after the resets
index 6 and 7 mapped  0x0B0 to 0x0BC answer OKAY                        csr                    responses of the register page
RATE kept in reset    ``RATE`` keeps its value through a core reset     reset_core, reset_all  readback, unpaced QP not back to back after
(1)                                                                                            the reset, model
every QP held (1)     every QP's fresh data waits while any bucket is   nak, acks, ring,       QP behind not back to back, head-of-line
                      negative                                          reset_core, all_qps    release, bucket replay
bucket cleared at     the bucket is set to 0 when ``ENABLE`` is set     all_qps                bucket replay of the ``ENABLE`` rounds
enable
page mapped on base   the base answers OKAY at 0x080 to 0x0BC           csr (base)             responses of the register page
====================  ================================================  =====================  =============================================

"The same six" are ``nak``, ``acks``, ``ring``, ``reset_core``, ``mix`` and
``all_qps``.

Two findings came from these runs. On the bench of commit 0c14907 the late
test and every QP held also failed ``mix`` with a span of -310 and -1,209
cycles in the rate bound: the bound took an inexact grant edge at the end of
its window that tightens it, so a wide window could fail a correct pacer.
Commit b9c524e takes the loosening end, and the faults still fail ``mix``
where they break the rules (early charge, short charge, cap ignored, never
held, write while enabled ignored). The NAK checks were seen to fail only by a replay that never
comes. No fault made a replay late by a few cycles, so the latency limit of
the pacing phases (5 at an idle output, 6 behind a packet) has not been seen
to fail on its own. The check of a pacing write cut by an AXI reset (whole or
absent) was not seen to fail either.

Mutants
-------

The sign-off's draw on commit 6da5c10 (``signoff run
signoff/rtx_final.toml --only mutants -j 4``) passes both bars, with the same
figures as on commit b9c524e:

===============  =============  ===================  ========  ====
Draw             Caught         Proved equivalent    Survived  Bar
===============  =============  ===================  ========  ====
all modules      29 of 30       1                    1         85%
                 (96.7%)
control logic    18 of 20       2                    2         70%
                 (90%)
===============  =============  ===================  ========  ====

Three mutants of the draw sit in the pacing logic, and each is caught:
``u_csr.pace_write`` stuck at 0 (run ``csr`` with ``+pace=registers``, which
survived an earlier draw before the pacing runs existed), an inverted bit of
the floor test in QP 0's bucket (run ``nak``) and QP 4's fresh request stuck
at 1 ahead of the pacing test (run ``csr``). The survivors are the three of
the base, ``u_segmenter.skip_flight`` without reset, QP 3's ACK word enable
and the header fields latched at every cycle. Why no port shows them is given
in *Mutants of rtx_base*.

A second draw (``--seed 2``) missed the general bar on commit 6da5c10:

===============  =============  ===================  ========  ====
Draw, seed 2     Caught         Proved equivalent    Survived  Bar
===============  =============  ===================  ========  ====
all modules      25 of 30       1, and 1 set aside   5         85%
                 (83.3%)
control logic    19 of 20       0                    1         70%
                 (95%)
===============  =============  ===================  ========  ====

On commit b9c524e it caught 24 of 30. The one pacing survivor, QP 1's bucket
bit 1 inverted, is caught from commit 6da5c10 by the ``ring`` round at
``RATE`` 3. The five left lie outside the pacer. Commit 482e9a0 adds a
``pkt_valid`` check at the assertion of the core reset, a core reset with
``scan_mode`` high and retry exhaustion by NAKs inside the window, which
catch four of them. The draw then catches 29 of 30 (96.7%) and 19 of 20
(95%). The two left, the flush acknowledge's stage 1 without reset and
``u_ingress.run_ing`` stuck at 1 ahead of ``emit``, and the reasons that we
found no port that shows them, are given in *Mutants of rtx_base*, Seed-2
draw of rtx_final.

Limits
------

* The ports do not show the cycle in which a pacing write lands, so the
  bench accepts every landing from two edges after the handshake to the
  cycle before the response. The same-cycle outcomes of a write (old values
  in the write's own cycle, a charge dropped when ``RATE`` goes to 0, the
  bucket cut to a lowered ``BURST``) are checked only within that window.
* The exact spacing is judged in the BURST 0 rounds of the ``ring`` run. The
  other phases check the spacing bound and the bucket replay.
* The head-of-line share is checked with f of 1/2, from fragments of one size
  that alternate between the paced QP and an unpaced one.
* The deadlock bound is run at ``RATE`` 1 with ``BURST`` 0 (34,819 cycles
  between full packets) and from the floor at ``RATE`` 32. The worst case,
  the floor at ``RATE`` 1 (262,146 cycles), is not run, to keep the runs
  short.
* The NAK latency limit of the pacing phases and the check of a write cut by
  an AXI reset were not seen to fail on a bad input (see Bad inputs).
* Coverage of the final was run on commit b9c524e only: 99.8% of lines (1,164
  of 1,166) and 99.5% of branches (552 of 555), with every line and branch of
  the pacer reached.

Floor clamp on every QP
-----------------------

The sign-off draw of ``rtx_final`` left one mutant in the pacer: bit 4 of the
constant in QP 4's floor test (``spent_filled[22:18] == 5'h1E``) inverted, so
that QP 4's bucket is never clamped to the floor. The ``nak`` phase took only
QP 0 down to the floor, and no other phase gives a QP more than 1,024 words
of debt.

The floor rounds of the ``nak`` phase now run on every QP. Each QP sends a
full window of four 1,024-byte packets unpaced, is set to ``BURST`` 0 and is
rewound by NAKs of the whole window, QP 0 three times at ``RATE`` 32 and
every other QP four times at ``RATE`` 64. A 64-byte fragment is then queued
behind the last replay. The round checks that the fresh packet is granted no
later than 3 + ceil(262,144 / ``RATE``) edges after the last replay's grant,
and the bucket replay of *Reference model* requires it at exactly the edge
at which the clamped bucket is back at 0. The phase budget goes from 120,000
to 200,000 cycles.

We built the bench with ``verilator`` against the sign-off's mutated netlist
(``-O0``) and ran ``+test=nak +seed=3 +pace=nak +signoff_mutant=30``. The run
fails on QP 4 and passes with no mutant selected:

.. code-block:: text

   floor: QP 3 at RATE 64, last replay granted at 54004, fresh packet at 58103, at the latest 58103
   floor: QP 4 at RATE 64, last replay granted at 61456, fresh packet at 67985, at the latest 65555
   BENCH ERROR 567004319: floor: QP 4 fresh packet granted at 67985, later than 2 + ceil(262144 / RATE) after the replay at 61456
   BENCH ERROR 567513632: rewinds to the floor, QP 4: QP 4, no landing of 4 pacing writes fits the 5 fresh grants: fresh grant at 67985, after the bucket test passed from a later edge than 61705
   BENCH FAIL

In the same run the QPs that the mutant leaves alone get their fresh packet
exactly at the bound (4,099 edges after the last replay at ``RATE`` 64, 8,195
at ``RATE`` 32). The same build with no mutant selected passes the ``nak``
run in 4.4 s.

The twelve runs of ``rtx_base``, built against the RTL of the repository,
pass in 4.1 s of simulation together. The pacing code of the bench is not
compiled for the base, so the new rounds do not run there. The twelve runs of
``rtx_final`` on the RTL of the repository passed in the bench check of the
final's sign-off run (``signoff_final.rst``, layout of 634da95).
