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

