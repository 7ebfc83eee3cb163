Runs of rtx_base
================

==========================  ==========  ==========  =========  ===============  ========  ========  ===  ===========
run                         commit      stage       WNS ns     TNS ns           hold ns   overflow  DRC  utilization
==========================  ==========  ==========  =========  ===============  ========  ========  ===  ===========
first RTL, 8 QPs            before      placement   -2.711     -3354            n/a       n/a       n/a  n/a
8 QPs, repair and density   before      placement   -0.884     -447             n/a       n/a       n/a  n/a
8 QPs                       67ead02     placement   +0.022     0                -0.458    n/a       n/a  54.4%
6 QPs, 1080 x 4320          67ead02     placement   -0.033     -0.041           -0.457    n/a       n/a  44.1%
6 QPs, 1015.2 x 4060.8      1c99973     placement   +0.011     0                -0.452    n/a       n/a  49.9%
==========================  ==========  ==========  =========  ===============  ========  ========  ===  ===========

WNS, TNS and hold are clk_core in func at the slow corner, before the clock
tree, so hold is the ideal-clock figure at the SRAM inputs. Records:
``synth_num_qp.rst`` (the choice of ``NUM_QP``), ``place.rst`` (placement).
