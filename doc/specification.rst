Fragment sender specification
=============================

``rtx_sender`` takes event fragments from the fragment aggregator and sends
them to the event builder as RoCEv2 RDMA WRITE Only packets over one 5 Gb/s
uplink. It serves ``NUM_QP`` reliable-connection queue pairs (6, see Sizing), keeps
the last four packets of every QP for go-back-N replay, and runs its core at
120 MHz. We harden it flat in IHP SG13G2 as the level ``rtx_base``. The
revision with per-QP transmit pacing is hardened later as ``rtx_final`` in the
same outline and pins.

What is seen at the ports and registers, the retransmit rules included, is
given in *Interface of the fragment sender*. This document covers how the
block is built, clocked and laid out.

Data flow
---------

Fragments arrive on ``clk_ing`` (80 MHz), one 64-bit word a cycle. The
ingress checks each fragment against its descriptor and writes it into a
512-word FIFO built from two two-port 512x32 macros. The FIFO is also the
crossing into ``clk_core``.

On the core side the segmenter cuts the head fragment into packets of up to
1,024 bytes. It offers a packet only when the whole payload is in the FIFO, so
a first transmission never runs dry. The scheduler grants one packet at a
time. A fresh packet takes its payload words from the FIFO, and every word is
also written into the QP's replay bank, in slot ``PSN[1:0]``. A replayed
packet reads its payload back from the bank. Headers are never stored. The
header generator rebuilds the seven header words from the QP context latched
at the grant and from the slot's ring offset and length, so a replay carries
exactly the header of its first transmission.

The ICRC unit inserts the ICRC on the last word, and the output stage drives
``pkt_*``. ACK and NAK words come back on ``ack_*`` and go to the retransmit
control, which moves the QP's PSNs and rewinds on a NAK or a timeout.

Units
-----

==================  ============  =========  ===================================================
Module              Instance      Clock      Work
==================  ============  =========  ===================================================
rtx_ingress         u_ingress     clk_ing    port registers, descriptor check (pad, drop), push
                                             into the FIFO by credit
rtx_ingress_fifo    u_fifo        both       two 2P macros, Gray pointers, word count, flush
                                             handshake
rtx_segmenter       u_segmenter   clk_core   packet cuts, ring offset, PSN from the send limit,
                                             discards for dead QPs, flush discards
rtx_qp_context      u_context     clk_core   per-QP configuration and state in gated flops,
                                             per-QP register reads and writes
rtx_retransmit      u_retransmit  clk_core   oldest, next and limit PSNs, credit limit, timer,
                                             retries, one-cycle rewind
rtx_scheduler       u_scheduler   clk_core   round-robin grant at packet boundaries, NAK
                                             priority, link credit count
rtx_replay_store    u_replay      clk_core   one 1P bank per QP, access delay, OR gather
rtx_header_gen      u_header      clk_core   seven header words, IPv4 checksum
rtx_icrc            u_icrc        clk_core   CRC-32, 64 bits a cycle, with the RoCEv2 masks
rtx_tx_output       u_output      clk_core   output register, skid buffer
rtx_csr             u_csr         clk_axi,   AXI4-Lite slave, global registers and counters
                                  clk_core
rtx_pacer           u_pacer       clk_core   token bucket per QP, pacing registers (``rtx_final``
                                             only)
==================  ============  =========  ===================================================

Every SRAM, clock gate and synchronizer is instantiated through its wrapper
(``rtx_sram_sp512x64``, ``rtx_sram_tp512x32``, ``rtx_clock_gate``,
``rtx_sync``, ``rtx_reset_sync``). Synchronizer instances are named
``u_sync_*`` and reset synchronizers ``u_reset_sync_*``, because the
constraints find the crossings by these names.

The retransmit state of all QPs sits in one cluster with the context and the
scheduler, because the rewind reads it through an 8:1 mux in a single cycle.

Pipeline
--------

The output runs one word a cycle. A packet is granted exactly 4 cycles before
its first word, that is, with ``pkt_ready`` high the first word is transferred
at the fourth edge after the grant edge. The cycles in between cover the
header word, the ICRC stage and the output register. For
back-to-back packets the next grant is made 3 cycles before the last word of
the packet on the port, so the packets follow with no idle cycle. While
``pkt_ready`` stalls, the next grant can come as early as 5 words before the
end of the packet on the port, that is while its last 5 words, the one in the
output register included, are still to be transferred. The seven header words
of the new packet must fit in the 12 words that the output stage can hold. A
packet is in progress from its grant.

**Rewind.** The NAK is registered at the port. In the following cycle the
retransmit control selects the QP's state, takes the 24-bit modular
differences, checks the window, and loads the oldest and next PSNs, the bank
read address (slot ``n[1:0]``) and the remote address from the slot. The
scheduler takes the same registered NAK and grants that QP at the rewind edge
if the grant point is free, else at the first grant point after the packet
already granted. From an idle output the first replayed word is transferred 5
cycles after the edge that samples the NAK. Behind a packet in progress it
follows that packet's last word by one cycle.

**Header and bank latency.** The seven header words need no bank access, and
they cover the bank read latency. The first payload word reaches the ICRC
stage 9 edges after the grant edge. A read presented in the cycle after the
grant edge may therefore take up to 8 cycles, which bounds
``REPLAY_READ_LATENCY`` at 8.

**Bank accesses.** Every payload word on the output costs exactly one bank
access: a write for a first transmission, a read for a replay. Each kind is
presented a fixed number of cycles ahead of its word, so the accesses keep the
order of the output and there is at most one a cycle. Header words and a
separate ICRC word cost no access. Every packet therefore opens with seven
cycles free of accesses, and the lead of a write may differ from the lead of
a read by up to seven cycles. Fresh payload goes from the FIFO to the output
directly, and its write needs no read-back.

**Replay store.** Every access, read or write, reaches its bank's macro
``BANK_ACCESS_DELAY`` cycles after it is presented. Read data is captured at
the macro pins, the pair's two words are ORed in the band between them, and
the pair register sits at the band mouth. The pairs are gathered down the
stack by an OR chain with a register at each pair. A bank that returns no data
drives zeros, so the OR needs no select. The latency is the same from every
bank. The pairs nearest the main logic need the most added delay, which the
RTL places in the request path or in the data path.

**ICRC and output.** The ICRC unit is one stage and never stalls. Its
register holds the incoming word ahead of the XOR trees, so the word from the
FIFO mouth and the CRC step each get a cycle. The running CRC trails the words
by one cycle, and the output word is formed from the held word and that CRC.
The header unit sums the IPv4 checksum from the fields latched at the grant
in the following cycle, when header word 2 takes it, so the grant's QP select
does not reach the adder. The output
register drives ``pkt_*``, and ``pkt_ready`` is registered at the port. When
``pkt_ready`` falls, the skid buffer takes every word already in flight and
new issue stops until the buffer drains. With ``pkt_ready`` high the buffer is
empty and out of the path, so it adds nothing to the NAK latency.

The pipeline constants are set in the RTL. Their values are entered here from
the RTL.

=========================  =========================  ========================================
Constant                   Value                      Meaning
=========================  =========================  ========================================
FIFO_READ_LATENCY          3                          FIFO pop to data (request register,
                                                      macro, capture flop)
BANK_ACCESS_DELAY          1                          access presented to macro clock edge
REPLAY_READ_LATENCY        7 (8 at NUM_QP 8)          read presented to ``read_data``, at most 8
skid buffer depth          11 words (12 entries)      words in flight when ``pkt_ready`` falls,
                                                      beside the word in the output register
=========================  =========================  ========================================

Throughput and the head-of-line wait
------------------------------------

The block sends one word per core cycle (7.68 Gb/s) for any mix of QPs,
whenever some QP can send at a grant point: a QP that owes a replay and has
link credit, or the head fragment's QP with a free slot, end-to-end credit and
link credit. There is no idle cycle at header, payload, QP or replay
boundaries.

The FIFO is a single queue, and fragments leave it strictly in order. A head
fragment whose QP is enabled but has a full window or no end-to-end credit
waits at the head, and every fragment behind it waits too, even when their own
QPs could send. Only replays go during that wait. The wait ends with an ACK
for the head QP, or when the QP stops at its retry limit and its head fragment
is discarded. A head QP with nothing outstanding may send one packet past its
credit limit, so it can always draw the ACK that brings new credit. A head
fragment of a stopped, disabled or absent QP is read out of the FIFO and
discarded at one word a cycle, and the time this takes is given in *Interface
of the fragment sender*, Segmentation and ring addressing.

The bench reports two figures, ``throughput_pct`` and
``nak_latency_cycles``. Their exact definitions are in *Interface of the
fragment sender*, section Scheduling, latency and throughput.

Transmit pacing in rtx_final
----------------------------

``rtx_final`` gives every QP a token bucket, so that each connection can be
held to its share of the event builder's switch ports and the senders of a
crate do not overrun a port together (incast). ``rtx_base`` has no pacer.
The pacer counts tokens in 8-byte words with 8 fraction bits. A QP's bucket
fills by ``RATE`` every core cycle up to ``BURST`` words, and every packet
granted to the QP takes out its words. A QP whose bucket is negative takes no
fresh packet. Replays are never held. ``RATE`` and ``BURST`` are registers of
their own for each QP, listed in *Interface of the fragment sender*, section
Pacing registers.

Bucket rules
~~~~~~~~~~~~

The bucket B of a QP is a signed count in units of 1/256 word. A packet of P
payload bytes is W = 8 + floor(P / 8) words on ``pkt_*`` (seven header words,
the payload and the ICRC), so a full packet is 136 words. At every
``clk_core`` edge the bucket is updated from the values of ``RATE``, ``BURST``
and B held in the cycle before the edge:

* If ``RATE`` is 0, B becomes 256 x ``BURST``. The QP is not paced, and its
  packets are not charged.
* Otherwise B becomes min(B + ``RATE``, 256 x ``BURST``) - 256 x W, where W is
  the size of the QP's packet whose grant edge was two edges before, fresh or
  replayed, and 0 if there is none. The result is limited below at -262,144
  (-1,024 words). Debt beyond the floor is dropped.

In a cycle, a QP may be granted a fresh packet only when its ``RATE`` is 0 or
its B is 0 or more, both as held in that cycle. This test is added to the
conditions for fresh data in *Interface of the fragment sender*, Retransmit
state and rules. Replays, the grant from the registered NAK and the priority
order do not look at the bucket.

A core reset sets ``RATE``, ``BURST`` and B to 0. The bucket does not depend
on ``CONTROL.ENABLE``. Enabling or disabling a QP leaves it as it is, and a
disabled or stopped QP keeps filling up to ``BURST``.

With every ``RATE`` at its reset value the test always passes, so
``rtx_final`` grants the same packets in the same cycles as ``rtx_base``. The
throughput of 100% for any mix of QPs and the NAK latency are those of the
base, and the base's bench runs apply to the final, except that a check of an
unmapped address takes the final's map, in which 0x080 to 0x0AC are mapped.

Charging replays
~~~~~~~~~~~~~~~~

We charge replays like fresh packets. A replay loads the switch port as much
as a first transmission, and losses come when the port is congested, so a QP
that replays should send less fresh data rather than exceed its rate.
Replays are never held, which keeps the NAK latency, so they can take the
bucket below the charge of one packet:

* Fresh packets alone leave at most 136 words of debt, because a fresh packet
  starts only from B of 0 or more.
* One rewind replays at most a window of four packets, 544 words.
* Repeated rewinds are bounded by the floor of -1,024 words. From the floor
  the bucket is back at 0 after ceil(262,144 / ``RATE``) cycles.

Rules seen at the ports
~~~~~~~~~~~~~~~~~~~~~~~

Each rule below can be checked at the ports. A grant edge lies four edges
before the packet's first word while ``pkt_ready`` has been high since the
skid buffer last drained. A pacing write is in force from its write response
on. A grant decided between the write's handshake and its response may use
the old or the new value and may or may not be charged under it, since the
ports do not show the core cycle in which the write lands, so the rules on
writes hold from the response on.

* **NAK with an empty bucket.** The replay is granted exactly as in
  ``rtx_base``, so the NAK latency is at most 6 cycles (5 at an idle output)
  whatever the bucket holds. The replay is then charged.
* **Rate.** Take T consecutive cycles in which the QP's ``RATE`` is not 0 and
  the QP is granted no replay, with neither of its pacing registers written in
  them or in the cycle before. The packets whose grant edges fall in them hold
  at most ``BURST`` + 136 + (T + 2) x ``RATE`` / 256 words.
* **Spacing at BURST 0.** With ``BURST`` at 0, ``RATE`` unchanged and no
  replay of the QP, its fresh grant edges lie at least
  3 + ceil(256 x W / ``RATE``) cycles apart, where W is the size of the
  earlier packet. A QP whose next fragment waits complete at the head of the
  FIFO, with credit, link credit and a free grant point, is granted exactly
  max(W, 3 + ceil(256 x W / ``RATE``)) cycles after its earlier grant, so a
  pacer that loses cycles is seen. At ``RATE`` 0x0100 a QP sending full packets therefore gets
  136 words in 139 cycles. A ``BURST`` of 3 words or more gives it the line
  rate.
* **No deadlock.** The cap is never below 0, so a QP held by its bucket passes
  its test again at most 2 + ceil(262,144 / ``RATE``) cycles after its last
  grant edge while ``RATE`` is unchanged, whatever ``BURST`` is, even below
  one packet (136 words) or 0. At the smallest rate (``RATE`` of 1) this is
  262,146 cycles, about 2.2 ms.
* **RATE of 0.** The QP is not paced from the cycle after the write, and its
  test passes in every cycle.
* **Reset values.** With every ``RATE`` at 0, every base bench run passes on
  ``rtx_final``, with a throughput of 100% and the base's NAK latency.

Pacing and the head-of-line wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO stays a single queue. A head fragment whose QP fails its bucket test
waits at the head like one without credit, and every fragment behind it waits
too. The block does not reorder the FIFO or lend tokens. Only replays are sent
during the wait, and the wait ends when the bucket is back at 0, within the
bound above, or at once when ``RATE`` is written to 0.

The throughput rule of Throughput and the head-of-line wait still holds, with
the head fragment's QP counted as able to send only while it passes its
bucket test. While that QP is held and no QP owes a replay, the output idles.
Over a long run, if a fraction f of the fresh words on ``pkt_*`` belong to
one QP paced at ``RATE``, fresh data of all QPs together leaves at no more
than ``RATE`` / (256 x f) words on ``pkt_*`` per cycle, apart from debt
dropped at the floor. A single paced QP among unpaced ones holds their fresh
data behind its own fragments.

Pacing every QP does not by itself give the sum of the rates. While a run of
one QP's fragments stands at the head, the output carries that QP's rate
alone, and the other buckets stop at their caps. Six QPs at ``RATE`` 42
(98.4% of the line) with runs of 16 fragments of 8 KB per QP send at 16.4% of
the line. The sum of the rates is approached only when every QP's ``BURST``
covers the longest run of its fragments, or when the aggregator interleaves
the QPs finely, which works against small bursts at the builder's switches.
With any ``RATE`` other than 0 the final therefore does not meet one word per
cycle for any mix of QPs. That requirement holds with every ``RATE`` at 0.

Pacer design
~~~~~~~~~~~~

The grant path into ``u_scheduler.granted_psn`` is the slowest path of the
block, so the pacer keeps both of its links with the scheduler off it:

* Eligibility comes from one flop per QP (``fresh_allow``), loaded at every
  edge from the next values of ``RATE`` and B. The top ANDs it with the QP's
  fresh request from ``rtx_retransmit`` before the scheduler, which takes the
  result as its fresh request.
* The charge is taken from the grant registers (``granted``, ``granted_qp``,
  ``granted_length``) into a register of the pacer at the edge after the grant
  edge, and reaches the bucket one edge later. Every packet is at least 8 words (a 4-byte
  payload), and the next grant comes at least that many edges after a grant,
  so every grant decision, replays and the NAK grant included, sees the
  charge of the one before.

The bucket is updated in one cycle. The cap test (256 x ``BURST`` - B -
``RATE`` below 0), the refilled sum less the charge and the cap less the charge
are each a single adder from flops, and the floor is found from the top bits
of the sum, so only selects follow the adders. B is 22 bits, from -1,024 to
just under 4,096 words, and the sums take 23. ``RATE`` and ``BURST`` sit in
the pacer in plain enabled flops, written through the global page of
``rtx_csr`` and read back through its read mux. The rewind and NAK grant logic
of ``rtx_retransmit`` is not touched.

Both revisions share the sources. ``rtx_sender`` has a parameter ``PACING``,
0 by default. The final's design file defines ``RTX_PACING``, which sets it to
1 and is the only conditional in the RTL besides the simulation checks. With
``PACING`` at 0 the pacer is not instantiated, the fresh requests reach the
scheduler as they are and the pacing decode of ``rtx_csr`` is not built. The
top keeps its name and ports in both revisions.

The base therefore elaborates to the logic it had before pacing, but not to
the same netlist. ``make base-equivalence`` proves it equivalent to commit
eaa46cd, the last RTL before the pacing merge, with the RTL repairs made since
applied to that commit from ``scripts/base_equivalence_repairs.patch`` (Yosys,
flops matched by name, macros and clock gates cut out with their inputs
compared). The technology mapping depends on net names and cell order, which
the new ports and wires change, so the flow's synthesis maps the base to
36,713 logic cells instead of 36,361, with 0.45% more cell area. A rebuild of
``rtx_base`` from these sources is therefore a new netlist, and its sign-off
results do not carry over.

The flow's synthesis settings (ORFS, ``ABC_AREA = 1``, slow corner) give these
sizes, counted as in Sizing of NUM_QP. The cell area is that of the synthesized
netlist, before placement and repair.

======================  ============  =====  ===================  ==========================
Build                   Logic cells   Flops  Cell area mm2        Difference to the base
======================  ============  =====  ===================  ==========================
base before pacing      36,361        7,457  0.714
base, these sources     36,713        7,457  0.717                mapping only
final                   40,260        7,732  0.766                +10.7% cells, +7.3% area
======================  ============  =====  ===================  ==========================

Memories
--------

=====================  =================================  =====  ================  ==========================
Use                    Macro                              Count  Size (um)         Clocks
=====================  =================================  =====  ================  ==========================
replay bank, one a QP  RM_IHPSG13_1P_512x64_c2_bm_bist    8      784.48 x 191.34   clk_core
FIFO, low and high     RM_IHPSG13_2P_512x32_c2_bm_bist    2      685.49 x 219.77   A write ``clk_ing``,
halves                                                                             B read ``clk_core``
=====================  =================================  =====  ================  ==========================

Each replay bank holds four 1,024-byte slots (128 words each). Slot metadata
(ring offset and length) is kept in flops with the QP state.

The Liberty models give these figures at the slow corner:

* 1P read: 6.4 to 6.7 ns after the clock (6.73 ns worst).
* 2P read: 6.5 to 6.9 ns (6.86 ns worst).
* Input hold, both macros: up to 1.22 ns on data and 1.38 ns on address,
  about 0.42 ns at the fast corner.

Every signal pin lies on the bottom edge of the macro, and Metal1 to Metal4
are blocked over the pins. The BIST, bit mask and delay pins are tied off
(``A_DLY`` and ``B_DLY`` to 1). This takes 207 tied pins on each 1P macro and
256 on each 2P macro, 2,168 in all, so we count about 2,200 tie cells. The
arrays are outside the scan chains and their BIST is unused, so scan does not
test them.

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

==========  =========  ==============================================================
Clock       Period     Relation
==========  =========  ==============================================================
clk_core    8.333 ns   reference
clk_ing     12.5 ns    asynchronous to ``clk_core``
clk_axi     16.667 ns  ``clk_core`` divided by two, rising with a ``clk_core`` rising
                       edge, timed as a generated clock of ``clk_core``
==========  =========  ==============================================================

``clk_axi`` comes from the chip's divider as a port of its own. The chip may
deliver it up to 250 ps away from ``clk_core`` at the pins, so the SDC adds
250 ps of inter-clock uncertainty, for setup and hold, on top of each clock's
own. Inside the block the ``clk_axi`` tree is built to the insertion delay of
the ``clk_core`` tree. Core and AXI paths are timed together and need no
synchronizer.

Crossings
~~~~~~~~~

The asynchronous crossings are few. Each is bounded to one ``clk_core``
period by ``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold``.

====================================  ================  ===================================================
Signal                                Direction         Scheme
====================================  ================  ===================================================
FIFO write pointer                    ing to core       Gray code, ``rtx_sync``
FIFO read pointer                     core to ing       Gray code, ``rtx_sync``
FIFO words                            ing to core       held in the 2P macro, read only behind the pointer
ingress counts (padded, truncated)    ing to core       request and acknowledge, each through ``rtx_sync``,
                                                        no count lost
flush request and acknowledge         both ways         request and acknowledge through ``rtx_sync``
``rst_ing_n`` freeze                  ing to core       level through ``rtx_sync`` (flush pending)
``rst_core_n`` hold of the ingress    core to ing       ``rtx_reset_sync_hold`` on ``clk_ing``, a
                                                        synchronous clear of ``frag_ready`` and the
                                                        FIFO write side: ``frag_ready`` low from the
                                                        third edge, released after two edges
``rst_core_n`` hold of AXI readies    core to axi       ``rtx_reset_sync_hold`` on ``clk_axi``, a
                                                        synchronous clear: readies low from the
                                                        third edge, released after two edges
reset ports                           into own domain   ``rtx_reset_sync``, or its synchronously asserted
                                                        form where the domain feeds kept state
``clk_core`` and ``clk_axi``          both ways         synchronous, timed together
====================================  ================  ===================================================

Resets
~~~~~~

Each reset port has its own synchronizer in the top (``rst_core_sync_n``,
``rst_ing_sync_n``, ``rst_axi_sync_n``). A reset is asserted asynchronously
and released after two edges of its own clock. What each reset alone does at
the ports is given in *Interface of the fragment sender*, section Resets.
Here we give the mechanism.

Where a reset domain feeds state that another domain keeps through the reset,
an asynchronous clear could change a write enable inside the setup window of
the receiving flop, and that flop could load a mix of its old and new value.
We therefore synchronize the assertion as well for the flops that drive kept
state, and apply it to them as a synchronous clear. These flops are:

* The AXI request into the core registers (``rst_axi_n``), so a register
  write is done whole or not at all.
* The FIFO push and write pointer (``rst_ing_n``), so the frozen pointer never
  takes a value between two counts (127 and 128 must not read as 255).
* The ingress count request (``rst_ing_n``), so a count is never taken twice
  or half.
* The FIFO read enable and read pointer (``rst_core_n``), since the read
  pointer is kept until the flush handshake clears it.
* The AXI readies (``rst_core_n`` on ``clk_axi``, through
  ``u_csr.u_reset_sync_core_axi_hold``) and ``frag_ready`` (``rst_core_n`` on
  ``clk_ing``, through ``u_ingress.u_reset_sync_core_ing_hold``). The AXI
  fabric and the aggregator run on through a core reset, and so do the AXI
  request registers and the ingress port registers, which take a transfer
  from the same ready. A ready cleared between edges could let the neighbor
  count a transfer that the block did not take.

The other flops of a domain are cleared at once by its own reset, so
``pkt_valid`` and the AXI response valids fall with the assertion, and so do
the readies under the reset of their own interface.

A ready under a core reset falls on an edge of its own clock. The first flop
of the synchronizer takes the assertion at the first edge after it, the
second flop at the next, and the ready flop is cleared at the third. An
assertion inside the first flop's setup window may be taken one edge later,
and the ready then falls at the fourth. A transfer taken at that edge or an
earlier one completes as usual. An AXI request is answered, and an ingress
word is part of the stream, so a fragment in progress is cut by the flush.

**Flush handshake.** No FIFO pointer is ever cleared by one side alone. On
``rst_ing_n`` the write side freezes its pointer and holds ``frag_ready`` low,
and the freeze reaches the core as ``flush_pending``. The segmenter finishes
the packet in progress, reads out and discards every remaining word, counting
each fragment that it cuts or discards, and then accepts the flush with no
read in flight. The FIFO clears both pointers together through a request and
acknowledge handshake and drops ``flush_pending``, and ``frag_ready`` may rise
again. On ``rst_core_n`` the segmenter is itself in reset, so the FIFO runs
the same flush on its own after release. The write side then drops words up
to the next ``frag_last`` so that it restarts on a descriptor.

**Minimum length.** Every reset must be held low for at least 200 ns. We
derive it from the slowest functional clock (``clk_axi``, 16.667 ns), counting
every step at that clock as a bound:

=====================================================  ======  =========
Step                                                   Cycles  ns
=====================================================  ======  =========
assertion reaches the synchronous clear (one period
to the first edge, two flops)                          3       50.0
synchronous clear applied                              1       16.7
freeze or hold crosses to the other domain (two
flops, one period of arrival)                          3       50.0
acknowledge of a handshake in flight returns           3       50.0
total                                                  10      166.7
=====================================================  ======  =========

Twelve cycles (200 ns) leave two in hand. This is 24 ``clk_core`` or 16
``clk_ing`` cycles. The flush itself runs after release, with ``frag_ready``
low, so it does not lengthen the reset. The minimum holds in ``scan_mode`` as
well. The reset synchronizers are bypassed there, but the synchronous clears
still act only at edges of their clocks and the flush handshake still crosses
through ``rtx_sync``. A shorter core reset can clear the FIFO's read side and
miss its write side, and the flush that follows then never ends.

**Integration rules.** A reset of one domain leaves its neighbors running, so
two neighbors must be reset with the block:

* The MAC's transmit side is reset with ``rst_core_n``. A packet cut by the
  reset is then discarded in the MAC and not joined to the next one, and the
  MAC's buffers are free when the link credit count reloads.
* The aggregator's sending side is reset with ``rst_ing_n``, so it restarts
  with a descriptor. Without this rule a payload word held across the reset
  would be taken as a descriptor and its payload written into a ring.

Scan and clock gating
---------------------

The block is full scan with eight chains, each within one clock domain: six on
``clk_core``, one on ``clk_ing`` and one on ``clk_axi``. No chain crosses a
domain, so no lockup latch is needed. The RTL declares ``scan_in`` and
``scan_out`` (tied to 0), and the flow stitches the chains.

``scan_mode`` bypasses every reset synchronizer, so the tester drives the
resets directly, and opens every clock gate through its test enable. In the
``shift`` mode each clock port is a 40 ns clock of its own (25 MHz), so the
divided ``clk_axi`` does not slow the shift.

Per-QP configuration and state sit behind ``rtx_clock_gate`` instances
(``sg13g2_slgcp_1``), one a register group with its write enable.

Floorplan
---------

The block sits between the aggregator (north) and the MAC (south), and two
senders stand side by side, so we take the long axis north to south. The
outline is 1:4 (width to height). Utilization is standard cells without fill
plus macros, over the core area.

Outline
~~~~~~~

The outline was set at RTL freeze so that the routed base sits at 51%. The
cell area is that of the routed rebuild of the base before freeze (0.934 mm2,
``runs/flow_rework.rst``), with the repair that the reworked global-route stage
added in its trials (about 0.02 mm2):

=======================================  ==============  =============================
Item                                     Area (mm2)      Source
=======================================  ==============  =============================
replay banks, 6 x 784.5 x 191.3 um       0.901           macro size
FIFO, 2 x 685.5 x 219.8 um               0.301           macro size
macros                                   1.202
standard cells, routed                   0.955           routed base and trials
core at 51% utilization                  4.229           (1.202 + 0.955) / 0.51
=======================================  ==============  =============================

With a core inset of 4.8 um (ten sites) and 3.78 um (one row), a die of W x 4W
has a core of (W - 9.6) x (4W - 7.56). For 4.229 mm2 this gives W = 1034.0 um,
rounded up to whole sites:

* die 1034.4 x 4137.6 um, ``die_area_um2`` = 4,279,933
* core 1024.8 x 4130.0 um, 4.233 mm2
* base at (1.202 + 0.955) / 4.233 = 51.0%
* final drop with 8% more cell area, (1.202 + 1.031) / 4.233 = 52.8%, under
  the 55% limit

The routed figure of the base in this outline is in the table of targets in
the README and in ``runs/``. The outline and the pin list
(``flow/pins.csv``) are frozen from here on.

Macro stack
~~~~~~~~~~~

The macros form one stack flush with the east edge. Each pair faces a shared
band: the upper macro is R0 and the lower one MX, so both pin edges open onto
the band. The bands are 140 um, and each pair is shifted down by whole rows so
that its pin edge does not sit on a 7.2 um global-routing tile line, which left
the pins' tile wholly under the macro (``runs/route.rst``). From north to south:

=================  ==========================  ====================
Pair               Macros                      Height
=================  ==========================  ====================
replay pair 0      banks 0 and 1               about 523 um
replay pair 1      banks 2 and 3               about 523 um
replay pair 2      banks 4 and 5               about 523 um
FIFO pair          low and high halves         about 580 um
=================  ==========================  ====================

The FIFO pair lies next to the main logic. The main logic fills the region
south of the stack, about 1,000 x 1,900 um.

A band holds the capture flops at the pins, the OR of the pair's two read
words and the local write registers. It opens only west, into the spine, and
the pair's gather register sits at the band mouth. This keeps each gather hop
near 460 um and the mouth near 150 tracks (plan estimate).

The west spine is about 221 um wide (1005.6 - 784.5) and carries the vertical
buses and the ingress pipeline on Metal2 and Metal4. It widens by about 100 um
beside the narrower FIFO macros. The clock trunk of the first routed run ran
across the FIFO pair instead of in the spine (``runs/route.rst``).

Main logic and pins
~~~~~~~~~~~~~~~~~~~

The segmenter, context, retransmit, scheduler, header, ICRC, output and CSR
logic fill the south region, about 1,040 x 1,500 um (plan estimate), next to
the south pins. Each pin group sits opposite the logic it feeds:

=========================================  ======  ================
Ports                                      Edge    Layers
=========================================  ======  ================
``frag_*``                                 north   Metal2, Metal4
``pkt_*``, ``ack_*``, ``link_*``           south   Metal2, Metal4
``s_axi_*``, clocks, resets, ``scan_*``    west    Metal3
=========================================  ======  ================

Signals route on Metal1 to Metal5.

Power grid
~~~~~~~~~~

* Metal1 rails along the standard cell rows.
* Metal5 horizontal straps, which cross the macros' Metal4 ``VDD!``,
  ``VDDARRAY!`` and ``VSS!`` pins and connect to them.
* TopMetal1 vertical straps, which are the block's supply pins.

TopMetal2 is left to the chip, whose straps feed the TopMetal1 straps where
they cross. The block's sign-off holds the static drop on each net within 3%
of the supply, measured from the TopMetal1 pins. In the chip the drops of the
two levels add, so the chip's limit must be shared between its own grid and
the block.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% derate, and the
setup uncertainty is 250 ps.

==========================  ==================================================================
Path                        Budget
==========================  ==================================================================
2P read to capture flop     8.333 - 0.25 - 7.21 (6.86 x 1.05) - 0.32 setup = 0.55 ns at zero
                            skew, so no logic and the flop at the pin. 1P: 8.333 - 0.25 - 7.07
                            (6.73 x 1.05) - 0.32 = 0.69 ns
macro clock advance         the macro clock arrives about 1.0 ns ahead of the register tree at
                            slow and about 0.45 ns at fast (plan estimate). The read path gains
                            it. The input hold need drops to about 0.4 ns at slow (1.38 - 1.0)
                            and about 0.1 ns at fast, one delay cell a pin
macro input setup           8.333 - 0.25 - 0.92 setup - 1.0 advance = 6.16 ns from a local
                            register, over 5 ns after clock-to-Q and wire
rewind                      clock-to-Q, 8:1 state mux, 24-bit subtract and compare, load: under
                            6 ns with the state clustered (plan estimate)
gather hop, about 460 um    OR, wire and register, about 1 ns (plan estimate)
ICRC step                   seven XOR levels, about 3 ns (plan estimate)
``pkt_*`` out               8.333 - 3.3 - 0.25 = 4.78 ns from the clock to the pin, registered
``ack_*``, ``link_*`` in    8.333 - 4.2 - 0.25 = 3.88 ns to the port register
``pkt_ready`` in            3.88 ns to the port register, the skid buffer behind it
``frag_*``                  12.5 - 5.6 - 0.25 = 6.65 ns, registered at the port
``s_axi_*``                 16.667 - 9.2 - 0.25 = 7.22 ns, registered at the port
==========================  ==================================================================

Sizing of NUM_QP
----------------

``NUM_QP`` was planned at 8, and 6 to 8 is accepted after trial synthesis.
Each QP removed drops one 1P macro (0.150 mm2) and its QP state. We
synthesized the full RTL at each value with the flow's synthesis settings
(ORFS, ``ABC_AREA = 1``, slow corner) and counted logic cells, which leave out
buffers, tie cells and macros (``scripts/count_cells.py`` on the synthesis
statistics). Every value lies above the 29,000-cell estimate, and 6 comes
nearest, so ``NUM_QP`` is 6. The block then holds eight macros: six 1P banks
in three replay pairs and the two 2P FIFO halves.

======  ==========  ===============  ============  =====  =====================================
NUM_QP  1P macros   Macro area mm2   Logic cells   Flops  Run
======  ==========  ===============  ============  =====  =====================================
8       8           1.502            43,140        8,915  synthesis of commit 67ead02
7       7           1.352            40,265        8,333  synthesis of commit 67ead02
6       6           1.202            36,334        7,422  synthesis of commit 67ead02, chosen
======  ==========  ===============  ============  =====  =====================================

The count is 25% over the estimate at 6 QPs. The main contributors are the
per-QP window comparators that keep the rewind in one cycle, the 12-word skid
buffer of the output stage and the five-stage delay line of fresh payload
words. The outline is derived at RTL freeze from the placed and routed base at
this size.

Protocol model
--------------

The retransmit protocol was model-checked in Murphi before its RTL was
written. ``make model`` runs both models with rumur (two threads, a five-minute
limit each), and ``make model-fault`` runs four broken copies that must fail.
Neither runs in CI.

``model/gbn_messages.m`` covers the go-back-N messages at 2 QPs, a window of 2
and 3-bit PSNs. Each QP has its oldest, next and limit PSNs and a credit limit,
the packet and ACK channels lose messages but keep their order, the responder
accepts only its expected PSN and may coalesce ACKs, and timeouts fire at any
time while a PSN is outstanding. A message that a state does not expect is an
error. It checks PSN and slot ownership, delivery of each data item exactly
once and in order, and that every QP can always drain.

``model/gbn_pipeline.m`` covers the retransmit and scheduler pipeline cycle by
cycle: the per-QP PSNs and credit, the slot table, the registered ACK or NAK
word, the grant, the round-robin pointer and the priority flags, with the
same-cycle rules of *Interface of the fragment sender*. It checks O <= N <= L,
the window of four, that no slot is reused while its PSN is outstanding, that a
replay's header uses its own PSN's slot, and that every owed replay is sent once
inputs stop.

=========================  ================  ==========  ============
Run                        Result            States      Time
=========================  ================  ==========  ============
gbn_messages               no error          3,125,856   100 to 116 s
gbn_pipeline               no error          322,652     173 s
model-fault, four copies   all four caught               8 s
=========================  ================  ==========  ============

The models settled these rules, which the RTL follows:

* The grant taken from the registered NAK is made only when the NAK is taken
  and its PSN differs from the limit. A NAK for the limit moves oldest and next
  but has nothing to replay, and a grant for it would send a PSN that was never
  sent.
* A NAK that is not granted at once sets a priority flag for its QP, which
  clears at that QP's grant or when it owes no replay. At a packet boundary the
  flagged QPs go first in round-robin order, then a NAK of the same cycle, then
  the round-robin order. A priority grant is always a replay.
* ACK and NAK window tests use the oldest and limit PSNs held at the start of
  the cycle, before a fresh grant in the same cycle moves the limit.
* A rewind in the cycle of a grant of the same QP can send one PSN twice. This
  costs a duplicate packet and nothing else.
* Replays must not wait for end-to-end credit. With that wait, a packet sent
  past the credit limit and lost is never replayed and the QP stalls, which the
  pipeline model shows as a liveness violation.
* The responder must acknowledge duplicates again, or a lost last ACK is never
  recovered. This is a rule for the far end, stated in the integration notes.

Each counterexample that the models found on the way is a bench case: a NAK
that also moved the limit (fresh data then took a PSN owed a replay), replays
held back by credit after a past-limit packet was lost, and a parallel grant
for a NAK at the limit.

The models leave out retry counting and exhaustion, fatal and RNR NAKs,
disabled and absent QPs and head discards. The message model keeps one ACK or
NAK in flight and credit of 0, 1 or unlimited. The pipeline model shifts each
QP's PSNs so that oldest is 0 (PSN wrap is covered by the message model only),
uses two-cycle packets, takes at most one timeout a cycle, and leaves out the
payload reads and round-robin fairness. Like the RTL, its round-robin pointer
stays where it was at a grant from the registered NAK. A QP that is NAKed at
every boundary can hold off the others, and two NAKs within one packet time give the
second a full packet of latency. These are covered by bench runs or stated as
limits.

Project checks
--------------

The sign-off command judges timing, electrical limits, clock trees, power, the
layout and the bench. ``make checks`` runs what it does not judge, on the
routed netlist and database, and ``make signoff`` runs these checks before the
full sign-off run.

=============================  ====================================================================
Check                          What must hold
=============================  ====================================================================
scan flush                     a pattern shifts through each of the eight chains from ``scan_in`` to
                               ``scan_out`` with ``scan_mode`` and ``scan_en`` high, each chain's
                               length is measured, and the lengths add up to the scan flops of the
                               netlist (Verilator, kit cell models)
reset, four-state              after the three resets, ``pkt_valid``, ``pkt_last``,
                               ``frag_ready``, the AXI ready and valid outputs are 0 or 1 at every
                               edge of their clock (Icarus, all inputs and flops starting at X)
outline and pins               1:4 die, utilization, macro stack order and orientation, every pin on
                               its edge and layer, eight chains each in one clock domain and none
                               ending on a synchronizer's first stage (``scripts/check_floorplan.tcl``)
=============================  ====================================================================

Each check has a broken input on which it must fail: a chain with one scan
input tied low or one flop skipped, a ``pkt_valid`` flop left without reset,
and four bad floorplans. CI runs the scan flush and the reset check on the
placed netlist.

The block is flat, so its timing is the whole timing: there is no separate
flat-timing check. The SDC sets no slew limit of its own, so the clock pins'
slew is judged only by the sign-off command's 150 ps at the typical corner,
and the project has no clock slew script.

RTL freeze
----------

RTL freeze is declared at commit 0f10ec5, the last RTL change, which split
the ICRC and checksum paths that the first full sign-off run and the rebuilt
base missed. From here on an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit. The outline and the pin list
were set at freeze (see Outline) and are locked with the other targets for the
final drop.

Changes after freeze:

============  ============================================  =====================================
module        change                                        reason
============  ============================================  =====================================
retransmit    a NAK in the register at a packet boundary    bench run ``priority`` failed: the
              is granted in parallel with its rewind only   registered NAK went ahead of a flagged
              when no other QP's priority flag is set       QP (NAK latency 17 cycles, limit 6),
                                                            against the grant order above
context       each connection field's clock gate opens in   sign-off setup at slow missed by
              the cycle after the write, from a flop        0.175 ns on the gates' enables
              beside the gate                               (launched at ``u_csr.reg_address``,
                                                            gate clocked 0.83 ns earlier)
retransmit    a QP's priority flag clears at its grant, or  bench run ``priority`` failed: an ACK
              in the cycle after it owes no replay, and no  that left replays owed cleared the
              longer at every ACK                           flag, and the next QP in round-robin
                                                            order went first; a first form that
                                                            cleared it at the ACK missed setup by
                                                            3.88 ns in the routed rebuild
context       CREDIT_LIMIT is read from a register per QP   the rebuild missed setup at slow by
              that sums the send limit and the credit       1.93 ns at placement (1.08 ns after
              distance, one cycle behind them               the tree) from the register address
                                                            through the adder to the read data
top, csr      parameter ``PACING``, the pacer and its       ``rtx_final`` adds transmit pacing
              register decode, built only in ``rtx_final``  (Transmit pacing in rtx_final), and
                                                            ``rtx_base`` keeps equivalent logic
csr, ingress  the AXI readies and ``frag_ready`` are        a core reset cleared the AXI readies
              cleared at once only by their own             and ``frag_ready`` between edges of
              interface's reset, and by the core reset      their clock, so the neighbor could
              through ``rtx_reset_sync_hold`` on their own  count a transfer that the block did
              clock as a synchronous clear                  not take
retransmit    a QP times out when its tick count plus one   the 8-bit tick count runs on past
              is at or past ``TIMEOUT``, compared in 9      ``TIMEOUT`` and while ``TIMEOUT`` is
              bits                                          0 and wraps at 256, so a ``TIMER``
                                                            write that lowered ``TIMEOUT`` below
                                                            a running count or turned timeouts on
                                                            was met only after the wrap, up to
                                                            256 ticks late
============  ============================================  =====================================
