Placement of rtx_base
=====================

Each run goes from synthesis to detailed placement with ``make -f
flow/flow.mk place``, 8 threads, about four minutes from an empty folder.
Timing is the slow corner with 5% derates, placement parasitics and ideal
clocks. Hold is before the tree, so the SRAM data inputs show their full hold
need there.

First runs, 8 QPs, 1080 x 4320 um
---------------------------------

The first full RTL missed by 2.7 ns. The worst path ran from the ACK port
register through the rewind into the per-QP distance registers, 63 stages with
about 4.4 ns of logic and 4.2 ns of buffers::

  RTL of 00:47, density 0.55, repair_design only           clk_core WNS -2.711  TNS -3354
  same, with repair_timing after repair_design             clk_core WNS -1.204  TNS  -752
  same, density 0.70                                       clk_core WNS -0.984  TNS  -542
  same, density 0.70 and a second repair after legalizing  clk_core WNS -0.884  TNS  -447

The flow kept ``repair_timing``, the placement density of 0.70 and the second
repair. The RTL then moved the per-QP window comparison ahead of the rewind
mux, which removed the path. With the RTL of commit 67ead02 at 8 QPs the worst
path was the ACK word into the CSR's ignored-ACK counters::

  u_csr.naks_ignored[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.71    7.69    0.02 (MET)

Utilization was 54.4% (cells 1.006 mm2, macros 1.502 mm2).

Six QPs
-------

With ``NUM_QP`` at 6 (see ``synth_num_qp.rst``) the same outline gave::

  FAIL utilization: 44.1% (cells 0.832 mm2, macros 1.202 mm2, core 4.613 mm2), target 51% +/- 5

We re-derived the outline from that run. About 0.04 mm2 is added for the tree
and the hold cells at the macro inputs, so the core must hold
(1.202 + 0.87) / 0.51 = 4.06 mm2. With the core inset of 4.8 and 3.78 um a 1:4
die of 1015.2 x 4060.8 um gives a core of 4.075 mm2. The pin list was
generated again for the new edges (``flow/make_pins.tcl``). It is frozen from
RTL freeze on. The spine between the core's west edge and the macros is now
221 um wide.

============================  ===========  ===========  ===========  ===========
run                           clk_core     clk_ing      clk_axi      utilization
============================  ===========  ===========  ===========  ===========
6 QPs, 1080 x 4320            -0.033       +1.486       +3.921       44.1%
6 QPs, 1015.2 x 4060.8        +0.011       +3.507       +3.775       49.9%
============================  ===========  ===========  ===========  ===========

The figures are setup WNS in ns in func. In shift every clock has over 27 ns
of slack. Hold before the tree is -0.45 ns on clk_core and -0.39 ns on clk_ing,
all at the SRAM data inputs, which the macro clock advance and the hold repair
after the tree must cover. ``make -f flow/flow.mk check-floorplan`` passed on
the last run: 49.9% utilization, six banks and two FIFO halves flush east in
facing R0 and MX pairs, pins on their edges, eight scan chains (six on
clk_core of about 1,150 flops, 366 flops on clk_ing, 124 on clk_axi), each
within one clock. ``place_qp6.png`` is the placed layout.

Not run on these databases: the clock tree, routing and extraction, so the
slack above rests on estimated wires.
