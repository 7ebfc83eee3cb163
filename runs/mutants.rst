Mutants of rtx_base
===================

The sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and each bench run must catch them. With the ten runs of commit
8ae651a the general draw caught 25 of 30, one short of its bar of 26. The two
runs added in commit 2cc9fb6 (a reset run from a random start and a mixed run)
raised it to 27 of 30 (90%) and the control draw to 16 of 20 (80%), both over
their bars (run of ``make ci`` on commit c637029).

Two runs written against the seven survivors and three more that an earlier
draw had shown (``all_qps`` and ``priority``, commit cdaf513) replaced the
zero-start ``reset_all`` run, which the random-start one covers, and the
``stalls`` run, whose long ``pkt_ready`` stalls ``ring``, ``all_qps`` and
``priority`` also apply. With them the draws catch 29 of 30 (96.7%) and 18 of 20
(90%) (``signoff run signoff/rtx_base.toml --only design,bench,mutants``). The
new runs were also checked against hand-made copies of the RTL with each
survivor patched in: they catch seven of ten.

These three still survive:

==================================================================  ===============================================
mutant                                                              why no run catches it yet
==================================================================  ===============================================
``rtx_segmenter.sv`` ``skip_flight`` not reset                      stale returns after release land only in the
                                                                    drain after the reset, where nothing is counted
``rtx_retransmit.sv`` QP 3 takes every ACK word                     it changes only the clock-gate enable of QP 3's
                                                                    state; the proof that no output sees it did not
                                                                    finish, so it stays a survivor
``rtx_header_gen.sv`` header fields latched every cycle             the latched fields come from registers that
                                                                    change only while their QP is disabled
==================================================================  ===============================================

The reasons in the right column are reasoning from the RTL, not proofs. None of
the survivors was removed by a change to the design or the draw.

The grant-order fix of commit ecdc75a changed the RTL, and with it the draw.
Its run (``signoff run signoff/rtx_base.toml --only coverage,mutants``, before
commit ba01c2b) caught 29 of 30 (96.7%) and 17 of 20 (85%). The three known
survivors above came back, and one new control survivor: QP 1's parallel NAK
grant (``priority_here``) with ``nak_request`` tied high. That mutant only
changes QP 1's priority flag at a grant edge where the ACK register holds QP 1's
index and the scheduler grants another QP. The ``priority`` run now holds a
flagged QP against an ignored duplicate ACK and against a NAK of its own QP that
waits behind another flagged QP, with the word swept from 3 cycles before to 3
cycles after the grant edge (commit ba01c2b). A copy of the RTL with the mutant
patched in fails that run, with the replay order error and a NAK latency of 41.


From commit b0ae130 the ``priority`` run fails on the RTL, because the RTL
clears a priority flag on every ACK it takes (*Pozzallo-RTX fragment sender*,
Known weaknesses). The mutation check then stops with an error before the
draw, since every run must pass with no mutant on, and the coverage check
stops the same way. To see what the rest of the bench catches, we ran both
checks on a copy of commit 0409251 whose ``priority`` run leaves out the new
rounds with the ACK that leaves replays owed. The RTL of the copy is
unchanged. These figures belong to the copy, not to a commit:

=====================  =====================================================
check                  result on the copy
=====================  =====================================================
mutants, all modules   29 of 30 caught (96.7%), 1 more proved equivalent
mutants, control       18 of 20 caught (90%), 2 more proved equivalent
coverage               99.8% of lines (1,116 of 1,118), 99.1% of branches
                       (524 of 529)
=====================  =====================================================

The three survivors of the table above came back, and we wrote no test for
them, because our reading of the RTL finds none that a legal input reaches:

* ``skip_flight`` sees no skip pop while the core is in reset, so it shifts to
  zero within three of the 24 cycles that the shortest allowed reset lasts.
* With no ACK word, grant point or tick, every state register of QP 3 loads
  its own value, so clocking them in every cycle changes nothing.
* The header reads the latched fields in the seven cycles after the grant. A
  field of the granted QP can change only after the write that disables the
  QP, and at the AXI port's fastest pace the next write lands at least ten core
  cycles later.

This is reasoning, not a proof. A copy of the same commit with the flag kept
until the grant or until no replay is owed passes all twelve runs, and its
coverage reaches 99.8% of lines and 99.2% of branches: the new rounds also
reach the merged next of a replay grant met by an ACK beyond the replayed PSN.

Draw on the RTL after the flag fix
----------------------------------

The flag fix (commit c87d9e5) made the ``priority`` run pass again, and the
draws below ran with every run passing. The first, on c87d9e5 at commit
d198d9b, caught 28 of 30 (93.3%) and 18 of 20 control mutants (90%). Its new
survivor 1 drops ``& !enable_set[q]`` from the ACK's sendable test
(``rtl/rtx_retransmit.sv``, line 211). We added a case to the ``acks`` run
that enables QP 1 again under an ACK or a NAK of its old window, swept over
the enable write (commit d43daef). It passes on the RTL and fails on a copy
whose test reads ``qp_sendable[q] | enable_set[q]``, but the mutant copy passes
all twelve runs. ``enable_set`` is high only while ``qp_enable`` is low, and
``qp_sendable`` only while it is high, both from the same net at the top, so
we read the mutant as having no effect at the ports. That is reasoning and a
simulation, not a proof.

The draw on the current RTL (commit 48f4685, RTL of eaa46cd) ran with the
``acks`` case in:

=====================  =====================================================
check                  result
=====================  =====================================================
mutants, all modules   29 of 30 caught (96.7%)
mutants, control       18 of 20 caught (90%)
coverage               99.8% of lines (1,124 of 1,126), 99.2% of branches
                       (527 of 531)
=====================  =====================================================

Its survivors are the three of the earlier draws (``skip_flight`` without
reset, QP 3 taking every ACK word, the header fields latched every cycle),
with the reasons given above.

Seed-2 draw of rtx_final
------------------------

A second draw of the final (``signoff run signoff/rtx_final.toml --only
mutants --seed 2 -j 4``) caught 25 of 30 on commit 88b58ef, under the bar of
85%. We reran it first on the unchanged bench and got the same five survivors
of the general draw and one of the control draw, and each mutant passed all
twelve runs when rerun alone. Four of them change what the ports show, and
commit 482e9a0 adds a check or a stimulus for each:

==========================================  ==========================================  ========================
Survivor                                    Added to the bench                          Caught by
==========================================  ==========================================  ========================
``u_output.pkt_valid`` never reset          ``pkt_valid`` judged 0.5 ns after every     ``reset_all``, BENCH
                                            assertion of ``rst_core_n`` except the      ERROR "pkt_valid still
                                            power-up one                                high after the core
                                                                                        reset was asserted"
core reset synchronizer's ``rst_n`` stuck   a core reset in mid-packet with             ``reset_core``, the same
at 1 in ``scan_mode ? rst_n : stage2``      ``scan_mode`` high, its edges clear of      error, then ``pkt_valid``
(every core flop keeps its state in scan    every clock edge, then every register read  high during the reset
mode)                                       back
QP 2: ``!exhaust`` inverted in              retry exhaustion by NAKs inside the window  ``all_qps``, STATUS and
``nak_here & !exhaust`` (``qp_oldest``)     of each QP, with the registers read after   ``PSN_OLDEST`` after the
                                            every NAK, and the model's exact O, N and   first NAK
                                            L - O after a refused rewind
QP 0: ``!exhaust`` stuck at 1 in the NAK    the same                                    ``all_qps``, ``PSN_NEXT``
branch of ``next_without_request``                                                      after the refused rewind
==========================================  ==========================================  ========================

Why they survived:

* ``pkt_valid`` must fall with the assertion of ``rst_core_n`` (*Fragment
  sender specification*, Resets). The old check started at the second core
  edge of a reset, and by then the unreset flop had reloaded 0 whenever
  ``pkt_ready`` was high at the first edge.
* No run drove ``scan_mode``. The specification has it bypass every reset
  synchronizer, so a core reset in scan mode must clear the core as in
  function. The round holds ``scan_mode`` high for eight core cycles after
  the release, since the synchronizers' outputs would assert the reset again
  if it fell before they had released.
* The model accepted any O and N after a rewind refused at the retry limit,
  and ignored L - O in STATUS. The specification keeps O, N and L of a
  stopped QP unchanged, and the RTL does so, so the model now expects exact
  values. The base's NAK exhaustion used a NAK at O with N at O, where the
  mutants change nothing.

Two survive, and we wrote no test for them. This is reasoning from the RTL,
not a proof:

* ``u_fifo.u_sync_flush_acknowledge`` stage 1 without reset. Stage 2 stays
  cleared during the core reset, so the mutant shows only if the
  acknowledge is high at the edge that releases ``read_hold_n``. The write
  side drops the acknowledge at the first ``clk_ing`` edge of a core reset,
  which a reset of 200 ns passes many times. In ``scan_mode`` both resets
  follow the pin, and the difference needs a core reset shorter than one
  ``clk_ing`` period during the acknowledge phase of a flush. It would then
  move the end of the flush by one core cycle, which the ports do not define.
* ``u_ingress.run_ing`` stuck at 1 in ``if (!run_ing)``, which reaches only
  ``emit``. The extra words are emitted only while ``run_ing`` is low. They
  reach the FIFO two ``clk_ing`` edges later, and only if the write side is
  running. ``run_ing`` trails ``write_run`` by one edge, and after two cycles
  with ``run_ing`` low the port register is empty and the check state is
  back at the descriptor, so nothing is emitted in the cycles whose words
  could still be written.

The same short scan-mode core reset may also leave the flush handshake of
the unmutated RTL waiting for an acknowledge that the write side no longer
sends, if ``clk_ing`` samples the cleared request. We did not simulate it.
*Fragment sender specification*, Resets, says that no minimum length applies
in ``scan_mode``, so this needs an answer before a scan-mode reset shorter
than 12.5 ns is relied on.

Draws on commit 482e9a0 (each ``signoff run CONFIG --only mutants -j 4``,
with ``--seed 2`` where marked):

===============  ============  ==============  ========================  ===========================
Level, draw      All modules   Control logic   Survivors                 Before
===============  ============  ==============  ========================  ===========================
final, default   29 of 30      18 of 20        the three of the base     the same (commit 6da5c10)
                 (96.7%)       (90%)
final, seed 2    29 of 30      19 of 20        flush acknowledge         25 of 30, 19 of 20
                 (96.7%)       (95%)           stage 1, ``run_ing``      (commit 88b58ef)
base, default    29 of 30      18 of 20        the three of the base     the same (commit 48f4685)
                 (96.7%)       (90%)
base, seed 2     29 of 30      19 of 20        flush acknowledge         not run
                 (96.7%)       (95%)           stage 1, ``run_ing``
===============  ============  ==============  ========================  ===========================

The bench of both levels passes all twelve runs on commit 482e9a0
(``signoff run CONFIG --only lock,design,bench -j 4``, lock N/A because
there is nothing to compare on this machine). Coverage and gate-level
simulation were not run on it. The new checks were seen to fail only on the
mutants above.

Flush accept taken at once
--------------------------

A one-line fault of ``rtl/rtx_segmenter.sv`` passed every run:

::

  old: assign flush_accept = draining & !accepted & (fifo_count == 10'd0) & (skip_flight == '0) & !lead_pops_in_flight;
  new: assign flush_accept = draining | !accepted & (fifo_count == 10'd0) & (skip_flight == '0) & !lead_pops_in_flight;

With it the segmenter accepts a flush in its first draining cycle, before it
has popped the words left in the FIFO, so the fragments behind the head are
cleared with the pointers and never reach ``FRAGMENTS_CUT``. *Interface of the
fragment sender*, Resets, has each fragment discarded by the flush counted
there. The runs missed it for two reasons. The output is faster than the
ingress, so with ``pkt_ready`` high the FIFO seldom holds a whole fragment
behind the head at an ingress reset. And the counter was read only at the end
of ``reset_ingress``, after the sweeps, each of whose fragments still being
written at its reset may be counted or not: in the faulty copy's run of the
new bench that end-of-run range is 9 to 30.

``reset_ingress`` now starts with two rounds that hold ``pkt_ready`` low,
queue four and then six fragments of 4 to 256 bytes, wait 60 core cycles after
the aggregator has emptied, assert ``rst_ing_n`` for 200 ns, release
``pkt_ready`` 0 to 40 cycles later, and read ``FRAGMENTS_CUT`` once the output
is quiet. No fragment is then still being written, so the model's range is
exact.

Bench built by hand with the signoff command's Verilator options, run
``+test=reset_ingress``:

=========================  ======================  ====================================================
RTL                        seeds 1 to 30           seed 8 (the sign-off run's)
=========================  ======================  ====================================================
rtx_base, as committed     30 pass                 pass
rtx_base, with the fault   30 fail                 ``counter at 0x064 reads 0, model allows 3 to 3``,
                                                   then reads 0 for 8 to 8, and 6 for 9 to 30 at the end
rtx_final, as committed    30 pass                 pass
rtx_final, with the fault  30 fail                 the same three errors
=========================  ======================  ====================================================

The third error is the end-of-run read that the bench had before: it fails
now only because the two new rounds' eight counts are missing from it.

On the new bench, ``signoff run signoff/rtx_base.toml --only
lock,design,bench,mutants,coverage -j 3`` passed: twelve runs, coverage 99.8%
of lines (1,130 of 1,132) and 99.6% of branches (531 of 533), mutants 29 of 30
and 18 of 20, with the three survivors of the base listed above. The same
groups of ``signoff/rtx_final.toml`` passed too: coverage 99.8% of lines (1,170
of 1,172) and 99.8% of branches (556 of 557), mutants 29 of 30 and 18 of 20,
with the same three survivors.
