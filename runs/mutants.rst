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
