Integration notes
=================

``rtx_sender`` is hardened as a flat block of 1:4 outline with its long axis
north to south. It is delivered in two revisions with the same outline, the
same pins at the same positions and the same budgets: ``rtx_base`` for chip
integration and ``rtx_final`` for tapeout. The final adds transmit pacing and
nothing else, so a chip laid out around the base takes the final unchanged. The fragment aggregator feeds it from the north and the MAC
takes its packets at the south. The control fabric, clocks, resets and scan
reach it from the west. The readout concentrator carries two senders, one per
uplink. These notes give what the chip must provide and what it receives.
Sizes and budgets are derived in *Fragment sender specification*, and the
ports and registers are specified in *Interface of the fragment sender*.

Clocks
------

The block takes three clock ports: ``clk_core`` (120 MHz), ``clk_ing``
(80 MHz, asynchronous) and ``clk_axi``. The chip derives ``clk_axi`` from
``clk_core`` in its own divider, and every ``clk_axi`` rising edge must
coincide with a ``clk_core`` rising edge. The two may arrive at the block's
pins up to 250 ps apart, which the block's SDC allows for. A larger offset
is not covered by the block's sign-off.

The ``s_axi_*`` ports are timed against ``clk_axi`` at the boundary, so the
fabric launches and captures them on ``clk_axi`` or a phase of it. In scan
shift each clock port takes a 25 MHz clock of its own.

The port budgets of *Interface of the fragment sender* count from the mean
arrival of each clock at the block's registers, not from the clock pin. The
SDC computes them from the routed layout, and the hand-off SDC holds the
resulting numbers. The timing models give each clock's insertion delay from
its pin (``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock
pin). The budgets assume that the chip's flops at the other end of each port
see the clock at the block's mean register arrival, so the chip's tree must
be balanced against that delay, and any skew between the two comes out of
the port budget.

Resets
------

The three resets ``rst_core_n``, ``rst_ing_n`` and ``rst_axi_n`` are active
low and may be asserted at any time. Each must be held for the minimum length
given in *Interface of the fragment sender*, section Resets. A reset of one
domain alone leaves the others running, so the neighbors must follow two
rules:

* The MAC's transmit side is reset with ``rst_core_n``. A packet cut by the
  reset is then discarded in the MAC, and its buffers are free when the block
  reloads its link credit count.
* The aggregator's sending side is reset with ``rst_ing_n``, so that it starts
  again with a descriptor word. A word held across the reset would otherwise
  be taken as a descriptor.

The AXI fabric and the aggregator keep running through a core reset. The
block's readies fall on an edge of their own clock (*Interface of the fragment
sender*, Resets), so both sides count the same transfers. The aggregator goes
on with a fragment in progress up to its ``frag_last`` word, and the block
drops the rest of that fragment.

``rst_axi_n`` drops a transfer in progress without a response. It must
therefore be the reset of the fabric's AXI4-Lite port as well, as the AXI
protocol expects of an interface reset.

The responder at the event builder must acknowledge a duplicate packet again
(an ACK for its expected PSN minus one). Otherwise a lost last ACK is never
recovered and the QP retries until it stops.

Local QP numbers
----------------

The MAC passes only QPN[7:0] of each ACK or NAK. The chip's connection setup
must therefore number the local QP ``i`` of a sender so that the low 8 bits of
its QPN are ``{ACK_QPN[7:3], i}``, with ``ACK_QPN`` as written into that
sender. We suggest a different ``ACK_QPN`` prefix for each of the two senders,
so that the chip's QPNs stay unique.

Supply
------

The block's supply pins are its TopMetal1 vertical straps, for supply and
ground. VSS straps stand at x = 18.4 um and VDD straps at x = 56.2 um, each net
repeating every 75.6 um (``flow/pdn.tcl``). TopMetal2 is free over the whole
block, and the chip's TopMetal2 straps feed the TopMetal1 straps through vias
where they cross. The block's sign-off models the chip's straps as horizontal,
VDD and VSS in turn 100 um apart, so that each net is fed every 200 um along
every TopMetal1 strap. With that feed, the sign-off runs of the release
layouts read these drops on the workload run:

==============  ==========  ===============  ===============
Revision        Power       Drop, VDD        Drop, VSS
==============  ==========  ===============  ===============
``rtx_base``    74.34 mW    0.201% (2.4 mV)  0.157% (1.9 mV)
``rtx_final``   77.78 mW    0.230% (2.8 mV)  0.198% (2.4 mV)
==============  ==========  ===============  ===============

The drop in the chip's grid adds to the block's, so the chip's 3% must be
shared between the two levels. A different feed, such as straps further
apart, needs its own drop analysis.

Pins
----

=========================================  ======  ================
Ports                                      Edge    Layers
=========================================  ======  ================
``frag_*``                                 north   Metal2, Metal4
``pkt_*``, ``ack_*``, ``link_*``           south   Metal2, Metal4
``s_axi_*``, clocks, resets, ``scan_*``    west    Metal3
=========================================  ======  ================

Every port except the clocks, resets and scan inputs is registered inside the
block. Signals use Metal1 to Metal5 and the grid uses Metal5 and TopMetal1, so
the chip may route over the block only on TopMetal2.

Two senders side by side
------------------------

The macro stack lies flush with the east edge and the west edge carries the
control pins. Two instances side by side in the same orientation put the
macro stack of the west instance against the pin edge of the east one, so a
channel must be left between them for the east instance's west pins. The
chip may instead mirror the east instance about the vertical axis (MY), which
puts the two macro stacks back to back and turns that instance's control pins
to the east. Under MY
the order of the north and south pins along the edge is reversed, which the
routing to the aggregator and the MAC must follow.

The final's pacing
------------------

``rtx_final`` adds ``PACE_RATE_i`` and ``PACE_BURST_i`` for each QP in the
global page (*Interface of the fragment sender*, Pacing registers). In the
base these offsets are unmapped, so a read of ``PACE_RATE_0`` that gets SLVERR
tells software that it talks to the base. With both registers at their reset
value of 0 the final sends as the base does. A paced QP whose fragment is at
the head of the ingress FIFO holds the fragments of the other QPs behind it,
so the aggregator should not interleave a paced QP's fragments with those of
unpaced QPs when their throughput matters (*Fragment sender specification*,
Pacing and the head-of-line wait).

Hand-off
--------

``make handoff LEVEL=rtx_base`` and ``make handoff LEVEL=rtx_final`` write
these views of each revision into ``build/<level>/handoff/``:

=========================  ==================================================
File                       Content
=========================  ==================================================
``rtx_sender.gds``         layout of the block
``rtx_sender.v``           routed gate-level netlist, with scan, without fill
``rtx_sender_pg.v``        the same with supply pins
``rtx_sender.lef``         abstract: outline, pins, obstructions, supply pins
``rtx_sender_<c>.lib``     timing model at corner ``<c>``: slow, typ, fast
``rtx_sender_<c>.spef``    extracted parasitics at corner ``<c>``
``rtx_sender_func.sdc``    constraints of the functional mode
``rtx_sender_shift.sdc``   constraints of scan shift
=========================  ==================================================

Each timing model is written in a session that loads its corner only, so
the fast model carries the fast corner's clock-to-output delays. The models
leave out the following, which the chip must cover by other means:

* Paths inside the block. They are signed off with the block and do not
  appear in the model.
* The driving cell of the block's SDC. The models are written without it, so
  the chip's own drivers set the input transitions.
* Scan. The models are of the functional mode (``scan_mode`` and ``scan_en``
  low), so ``scan_in`` and ``scan_out`` have no arcs. Shift is timed at the
  chip with the netlist, the SPEF and ``rtx_sender_shift.sdc``.
* Resets. The reset pins feed synchronizers only and have no arcs.
* Crosstalk and supply drop. Neither is in the block's sign-off timing.
* The relation of ``clk_axi`` to ``clk_core``. The chip's SDC must define
  ``clk_axi`` as divided from ``clk_core`` with the 250 ps given above.

The ``rtx_final`` delivery also contains a pin comparison of ``rtx_final``
against ``rtx_base`` (``make check-pins``), which shows the same outline and
every pin in the same position, layer, edge and size.
