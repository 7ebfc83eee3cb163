Runs of rtx_base
================

==========================  ==========  ==========  =========  ===============  ========  ========  ====  ===========
run                         commit      stage       WNS ns     TNS ns           hold ns   overflow  DRC   utilization
==========================  ==========  ==========  =========  ===============  ========  ========  ====  ===========
first RTL, 8 QPs            before      placement   -2.711     -3354            n/a       n/a       n/a   n/a
8 QPs, repair and density   before      placement   -0.884     -447             n/a       n/a       n/a   n/a
8 QPs                       67ead02     placement   +0.022     0                -0.458    n/a       n/a   54.4%
6 QPs, 1080 x 4320          67ead02     placement   -0.033     -0.041           -0.457    n/a       n/a   44.1%
6 QPs, 1015.2 x 4060.8      1c99973     placement   +0.011     0                -0.452    n/a       n/a   49.9%
6 QPs, band 100, FastRoute  1c99973+    global rt   n/a        n/a              n/a       5155      n/a   49.9%
band 140, pin edges moved   1c99973+    routed      -1.103     -11.1            -0.203    0         0     49.9%
repair in route session     1c99973+    GDS         -0.232     -0.778           +0.016    0         0     49.9%
first full sign-off         9c0f735     sign-off    -0.743     -20.1            +0.016    0         0     52.4%
max wire length trial       f7b815f     global rt   n/a        n/a              n/a       541       n/a   52.5%
repair on FastRoute trial   a7d74b1-    global rt   -0.41      -3.4             -0.64     0         n/a   52.5%
freeze, 1034.4 x 4137.6     e436891     sign-off    -2.191     -85.0            -0.091    0         0     51.2%
diodes on global routes     5f5682e-    routed      n/a        n/a              n/a       0         n/a   n/a
leaf balance, grant fix     5f5682e     sign-off    -0.175     -0.90            +0.011    0         0     51.7%
repair on routed database   5f5682e+    routed      n/a        n/a              n/a       0         538k  n/a
density 0.55 trial          c458c57-    global rt   -1.62      n/a              n/a       5451      n/a   n/a
whole-block reroute ECO     562635e-    routed      -0.502     -18.4            +0.061    0         0     n/a
ECO rounds on that reroute  48f4685     routed      +0.134     0                +0.062    0         0     n/a
rebuild, ECO stage          a2a883a     routed      -0.130     -0.153           +0.075    0         0     n/a
shared sources, ECO stage   ddf5feb     routed      -0.648     -52.3            +0.054    0         0     52.6%
shared sources, sign-off    ddf5feb     sign-off    -0.648     -52.27           +0.054    0         0     52.6%
GRT repair with buffering   b1f380c-    global rt   -0.681     -108.2           n/a       n/a       n/a   n/a
keep on next-PSN inputs     b1f380c-    placement   +0.34      n/a              n/a       n/a       n/a   n/a
second ECO pass             b1f380c     routed      -0.617     -41.2            +0.049    0         0     52.6%
second ECO pass, sign-off   4b58e2f     sign-off    -0.617     -41.24           +0.049    0         0     52.6%
routability-driven trial    529619a+    global rt   -0.96      -351.6           n/a       5444      n/a   n/a
clock moves, dev rounds     76af83a-    routed      -0.106     -0.288           +0.044    0         0     n/a
rebuild, clock moves        76af83a     routed      -0.138     -0.495           +0.051    0         0     52.7%
rebuild, sign-off           76af83a     sign-off    -0.138     -0.495           +0.051    0         0     52.7%
repeater trial              74c44ed-    routed      -0.282     -6.109           +0.051    0         0     n/a
long nets, dev rounds       74c44ed-    routed      +0.079     0                +0.032    0         0     n/a
ECO stage, stopped round 0  74c44ed     routed      n/a        n/a              n/a       0         69    n/a
ECO stage, stopped round 1  98f03d5     routed      -0.462     -13.91           -0.022    0         12    n/a
repairs, global route       c3b258e     global rt   -0.55      -11.10           n/a       4765      n/a   n/a
repairs, ECO stage          d606f04     routed      +0.066     0                +0.051    0         0     n/a
repairs, ECO stage          180b455     routed      +0.055     0                +0.054    0         0     52.5%
repairs, sign-off           180b455     sign-off    +0.055     0                +0.054    0         0     52.5%
repairs, ECO stage again    634da95     routed      +0.055     0                +0.054    0         0     52.5%
==========================  ==========  ==========  =========  ===============  ========  ========  ====  ===========

WNS and TNS are clk_core in func at the slow corner. Hold is the worst of
clk_core in func: before the tree it is the ideal-clock figure at the SRAM
inputs, after routing the fast corner with extracted parasitics. DRC is the
router's count. "1c99973+" marks flow scripts that were not committed yet at
the time of the run (they are in the commit that adds ``route.rst``).
Records: ``synth_num_qp.rst`` (the choice of ``NUM_QP``), ``place.rst``
(placement), ``route.rst`` (clock tree, routing and GDS), ``signoff_first.rst``
(the first full sign-off run, whose slack is sign-off's own extraction with
maximum RC), ``flow_rework.rst`` (the trials behind the reworked flow),
``route_freeze.rst`` and ``signoff_freeze.rst`` (the routed base at RTL freeze
and its full sign-off run), ``route_balance.rst`` and ``signoff_balance.rst``
(the rebuild with leaf balancing after the grant-order fix, and its full
sign-off run). "a7d74b1-" and "5f5682e-" mark trials with flow scripts between
two commits, and "5f5682e+" a trial script that is not part of the flow; each
is described in its record. The two 5f5682e trials stopped: the first left 47
nets unrouted, and the second stopped in detailed routing with 538,273
violations. ``eco.rst`` records the ECO stage: its trials on the balance layout
(``562635e-`` and ``c458c57-`` mark scripts between commits), and the rebuild
of RTL eaa46cd through three ECO rounds, whose routed figures are the stage's
own (no sign-off run was made of it). The overflow of the density trial is
FastRoute's at the global route stage. ``closure3.rst`` records the third
closure pass: "529619a+" marks the routability-driven placement trial (the
flow of 529619a with one option added, stopped at detailed routing), and
"76af83a-" the development rounds of the clock moves on copies of the second
pass's last database, run with earlier forms of the stage's steps; the rebuild
rows come from a clone of 76af83a with an empty build folder.
``closure4.rst`` records the fourth closure pass: "74c44ed-" marks the
development rounds on copies of the last base database of the 76af83a
rebuild, run with earlier forms of the stage's steps (a buffer half way on
the long nets, not kept; then the long nets in their pins' box), whose rows
give the last round's check. The two stopped base runs give the router's
violations when they were stopped (74c44ed, in round 0's route) or at the end
of round 0's route (98f03d5, with the figures of round 1's check; that run was
stopped in round 1's route at 17 violations). The
final's ECO stage of 98f03d5 wrote a database byte-identical to that of
74c44ed.
``closure5.rst`` records the layouts of the RTL repairs of c3b258e from an
empty build folder: the global route rows are the stage's own report, the ECO
rows the last round's check, and the base's ECO stage of 634da95 wrote a
database byte-identical to that of 180b455. ``signoff_base.rst`` and
``signoff_final.rst`` give the sign-off runs.

``pacing_bench.rst`` records the pacing bench of ``rtx_final``, its bad
inputs and its mutants.

``closure.rst`` records the rebuild of both levels from the shared sources
(88b58ef) with the ECO stage of ddf5feb. ``closure2.rst`` records the second
ECO pass on the same routed databases (stage of b1f380c) and the trials
beside it ("b1f380c-" marks trials on copies of the databases; the keep
trial's WNS is the worst path to a ``qp_next`` register), and
``signoff_base.rst`` the base's full sign-off run of it (SIGNOFF OPEN: setup
only).

Runs of rtx_final
=================

==========================  ==========  ==========  =========  ===============  ========  ========  ====  ===========
run                         commit      stage       WNS ns     TNS ns           hold ns   overflow  DRC   utilization
==========================  ==========  ==========  =========  ===============  ========  ========  ====  ===========
shared sources              88b58ef     placement   +0.054     0                -0.596    n/a       n/a   n/a
shared sources              88b58ef     global rt   -0.54      -15.9            -0.25     5629      n/a   n/a
shared sources, ECO stage   ddf5feb     routed      -0.123     -0.210           +0.055    0         0     54.5%
shared sources, sign-off    ddf5feb     sign-off    -0.123     -0.21            +0.055    0         0     54.5%
second ECO pass             b1f380c     routed      +0.007     0                +0.034    0         0     54.7%
second ECO pass, sign-off   4b58e2f     sign-off    +0.007     0                +0.034    0         0     54.7%
rebuild, clock moves        76af83a     routed      +0.004     0                +0.052    0         0     54.4%
rebuild, sign-off           76af83a     sign-off    +0.004     0                +0.052    0         0     54.4%
long nets, ECO stage        74c44ed     routed      +0.061     0                +0.050    0         0     54.5%
long nets, sign-off         74c44ed     sign-off    +0.061     0                +0.050    0         0     54.5%
same stage again            98f03d5     routed      +0.061     0                +0.050    0         0     54.5%
repairs, global route       c3b258e     global rt   -0.34      -9.23            n/a       5702      n/a   n/a
repairs, ECO stage stopped  d606f04     routed      +0.079     0                +0.032    0         0     n/a
repairs, ECO stage          180b455     routed      +0.080     0                +0.032    0         0     53.8%
repairs, sign-off (fanout)  180b455     sign-off    +0.080     0                +0.032    0         0     53.8%
repairs, ECO stage          634da95     routed      +0.079     0                +0.034    0         0     53.8%
repairs, sign-off           634da95     sign-off    +0.079     0                +0.034    0         0     53.8%
==========================  ==========  ==========  =========  ===============  ========  ========  ====  ===========

Overflow at global route is FastRoute's; the route stage's CUGR route had
none. ``signoff_final.rst`` records the final's full sign-off runs, the last
of which ended SIGNOFF PASS.

