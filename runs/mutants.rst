Mutants of rtx_base
===================

The sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and each bench run must catch them. With the ten runs of commit
8ae651a the general draw caught 25 of 30, one short of its bar of 26. The two
runs added in commit 2cc9fb6 (a reset run from a random start and a mixed run)
raised it to 27 of 30 (90%) and the control draw to 16 of 20 (80%), both over
their bars (run of ``make ci`` on commit c637029).

These survive, each with the test that should catch it:

==================================================================  ===============================================
mutant                                                              test that should catch it
==================================================================  ===============================================
``rtx_csr.sv`` global decode, address bit 1 stuck at 0              SLVERR on unaligned offsets with every QP off
``rtx_segmenter.sv`` ``skip_flight`` not reset                      core reset during a head discard
``rtx_retransmit.sv`` QP 5 priority flag stuck at 1                 NAK on one QP while QP 5 owes a timeout replay
``rtx_retransmit.sv`` QP 3 takes every ACK word                     all QPs on one initial PSN, with losses
``rtx_retransmit.sv`` QP 2 state enable inverted at enable          re-enable with a new initial PSN on every QP
``rtx_header_gen.sv`` header fields latched every cycle             tiny fragments alternating between QPs
``rtx_retransmit.sv`` QP 1 exhaust inverted                         retry exhaustion on every QP
==================================================================  ===============================================

The first three survived in the general draw and the other four in the control
draw. None of them was removed by a change to the design or the draw.
