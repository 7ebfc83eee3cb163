Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. Rows 1 to
12 are the findings of that review. Rows 13 to 16 are cases from a second
reading of the fixed plan. Every fix is in *Fragment sender specification* or
*Interface of the fragment sender*.

Bench runs are named as ``+test=NAME``. Each cover's status is that of the
last run named in ``runs/`` or of the bench on the committed RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - QP 0 has sent PSN 100 to 102. A NAK for 101 moved next back to 101,
       the window then looked empty, and fresh data took PSN 101 and its
       slot. The original 101 and 102 were never resent, and a late ACK for
       103 after a timeout rewind was dropped as stale.
     - serious
     - Three PSNs per QP (oldest, next, send limit with its ring offset).
       The rewind moves only next, fresh data goes only when next equals the
       limit, and ACKs are valid up to the limit.
     - Murphi message model (NAK the first of two outstanding; timeout then a
       late coalesced ACK). Bench runs ``nak`` and ``timeout``.
     - passed
   * - 2
     - A NAK sampled at word 3 of a 136-word packet waited 133 words against
       a limit of 6, and from an idle output the stages came to exactly 6.
     - serious
     - Latency counted from the end of the packet in progress. The rewound
       QP is granted first at the next boundary, from the registered NAK in
       parallel with the rewind, with the skid buffer off the path.
     - Bench run ``nak``: 5 cycles at an idle output, 1 after a packet in
       progress. ``workload`` prints the worst of its NAKs, 5.
     - passed
   * - 3
     - Ring offset 64,036 in a 64 KB ring and a 3,000-byte fragment give a
       476-byte second packet, so the third packet starts in the upper half
       of a FIFO word.
     - serious
     - The ring offset advances by each fragment's length rounded up to
       8 bytes.
     - Bench run ``ring``: ring ends reached by fragment lengths of 0 and 4
       modulo 8 and a 1,032-byte ring. An offset of 4 modulo 8 can no longer
       occur.
     - passed
   * - 4
     - A stopped QP, or a descriptor for QP 6 with ``NUM_QP`` = 6, held the
       FIFO head forever. A head QP with no credit and nothing outstanding
       never drew the ACK that would bring credit.
     - serious
     - Head fragments of stopped, disabled or absent QPs are discarded and
       counted. A QP with nothing outstanding may send one packet past its
       credit limit. The head-of-line wait is stated with the throughput.
     - Bench runs ``timeout`` (stopped, absent and disabled QPs at the head),
       ``acks`` (zero credit and a full window at the head) and ``ring``
       (fragments of 4,100 to 9,000 bytes on one QP).
     - passed
   * - 5
     - ``rst_ing_n`` at payload word 0 cleared the read pointer under the
       packet in progress, and the next fragment went out as its tail with a
       valid ICRC. For one cycle the read side could compute a count of 824.
     - serious
     - No pointer is cleared by one side. The write side freezes, the read
       side finishes the packet and discards the cut fragment, and both
       pointers are cleared by a request and acknowledge handshake.
     - Bench runs ``reset_ingress``, ``reset_core`` and ``reset_all``: each
       reset alone at 200 ns swept over a fragment's end and the flush, with
       an access in the first cycle after release; ``reset_ingress`` also
       holds whole fragments in the FIFO behind the head at the reset and
       reads ``FRAGMENTS_CUT`` after the flush.
     - passed
   * - 6
     - A core reset dropped ``pkt_valid`` at word 60 without ``pkt_last``, so
       the MAC joined the next packet to it, and credit pulses during the
       reset were lost or counted twice.
     - serious
     - The MAC's transmit side is reset with ``rst_core_n`` (integration
       rule), and the credit count reloads.
     - Bench run ``reset_core``: the MAC model drops the cut packet, and link
       credit is checked after release.
     - passed
   * - 7
     - QPN, PSN, syndrome and MSN need 80 bits on the 64-bit ``ack_data``.
     - serious
     - ``ack_data`` carries QPN[7:0], and local QPNs are numbered so that
       their low 8 bits are unique.
     - The word layout in *Interface of the fragment sender*. Every run's
       responder encodes ACKs in it.
     - passed
   * - 8
     - An outline sized from synthesized area put the final drop at 55.3 to
       56.2% once tree, repair, tie and hold cells were placed.
     - serious
     - The outline is sized at RTL freeze from the placed and routed base,
       which puts the final near 52.5%.
     - Outline derived at RTL freeze (*Fragment sender specification*,
       Outline). Routed base at the derived outline: 51.2%, 0.962 mm2 of cells and 1.202 mm2 of macros in a core of 4.230 mm2
       (runs/route_freeze.rst); the final drop at 52.8% is an estimate,
       since ``rtx_final`` is not run yet.
     - open
   * - 9
     - ``clk_axi`` comes through the chip's divider and its tree differed
       from ``clk_core``'s, so core-to-AXI hold had no budget. In shift the
       divided clock would have run at 80 ns.
     - serious
     - 250 ps inter-clock uncertainty, the ``clk_axi`` tree built to the
       ``clk_core`` insertion, and a 40 ns shift clock on every port.
     - Full sign-off run at the derived outline, both modes at both corners
       (runs/signoff_freeze.rst): no clk_axi path misses setup or hold in
       either mode at any corner; in the flow's report of the same layout
       clk_axi has +3.681 ns of setup at slow and +0.067 ns of hold at fast.
     - passed
   * - 10
     - The 2P read takes up to 6.86 ns, which leaves 0.55 ns to the capture
       flop, not 0.86. Macro input hold reaches 1.38 ns, not 1.03.
     - minor
     - Corrected figures, a macro clock advance of about 1.0 ns, and one
       delay cell a macro input counted in the area.
     - Macro clock advance after the tree (runs/route_freeze.rst): 0.74 to
       0.89 ns at slow and 0.22 to 0.39 ns at fast at the banks, 0.88 to
       0.90 ns at the FIFO read port, 0.40 to 0.41 ns at the FIFO write port.
       Bank reads and macro input hold at slow and fast in the full sign-off
       run (runs/signoff_freeze.rst): no bank read or macro input is among the
       failing paths. The advance is short of 1.0 ns at every macro.
     - open
   * - 11
     - With each bit's OR and register at its own pin, the worst gather bit
       ran about 2.2 mm, west, down the stack and back.
     - minor
     - The pair's two words are ORed at the pins, and the pair register sits
       at the band mouth.
     - Routed timing of the gather hops in the full sign-off run
       (runs/signoff_freeze.rst): the worst reported setup paths run from the
       scheduler to the header unit and from the segmenter to the retransmit
       control. The 189 failing endpoints were not all read, so no gather hop
       is shown clean.
     - open
   * - 12
     - A new destination IP written between header words 1 and 2 left a
       wrong IPv4 checksum, and a replay after an R_Key change went to the
       new target.
     - minor
     - Connection fields are writable only while the QP is disabled
       (SLVERR otherwise), and header fields are latched at the grant.
     - Bench run ``csr``: SLVERR on connection fields of an enabled QP.
     - passed

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 13
     - An idle QP sends PSN 100 past its credit limit, and the packet is
       lost. After the timeout one packet is outstanding, the replay needs
       credit that only an ACK can bring, and the QP stops at its retry
       limit.
     - serious
     - Replays need no end-to-end credit, because every PSN below the send
       limit was allowed once.
     - Bench run ``acks`` (a lost packet sent past the credit limit is
       replayed). Murphi models: with replays held by credit the pipeline
       model shows a liveness violation.
     - passed
   * - 14
     - ``rst_ing_n`` alone after 40 words of a 100-word fragment. The
       aggregator still offers word 41, and the ingress takes it as a
       descriptor, so payload bits choose a QP and a length and the words
       after it land in that QP's ring.
     - serious
     - Integration rule: the aggregator's sending side is reset with
       ``rst_ing_n``. The bench's aggregator follows it. The block itself
       cannot tell a payload word from a descriptor.
     - Bench runs ``reset_ingress`` and ``reset_all``: the aggregator model
       restarts with a descriptor after ``rst_ing_n``.
     - passed
   * - 15
     - An asynchronous ``rst_axi_n`` clears a write request just before a
       ``clk_core`` edge, and a ring base address loads in part. Likewise
       ``rst_ing_n`` can leave the frozen write pointer between 127 and 128,
       read as 255. Neither STA nor RTL simulation shows it.
     - serious
     - The assertion is synchronized where a domain feeds kept state and
       applied as a synchronous clear, within the minimum reset length.
     - Bench runs ``csr`` (AXI reset swept over a write, the register ends
       old or new) and ``reset_ingress``. No run shows a torn capture itself,
       and the sign-off crossing check does not judge reset-domain crossings.
       It would take a gate-level simulation with the routed delays (SDF) that
       asserts each reset port inside the capture window of the kept
       registers, or a reset-domain crossing check of the netlist. Neither has
       been written.
     - open
   * - 16
     - With no idle cycle between packets, the next packet is granted before
       the current one ends. A NAK in the last cycles finds a 136-word packet
       committed, and withdrawing it idles the output. A second NAK in the
       next cycle waits over 136 cycles.
     - serious
     - A packet is in progress from its grant, which is exactly 4 cycles
       before its first word. A second NAK is counted from the end of the
       first NAK's replay packet.
     - Bench run ``nak``: a NAK swept around a boundary where the next packet
       is already granted (1 to 5 cycles) and two NAKs for two QPs in
       successive cycles.
     - passed

Review of transmit pacing
-------------------------

The pacing rules of ``rtx_final`` (*Fragment sender specification*, Transmit
pacing in rtx_final, and *Interface of the fragment sender*, Pacing
registers) were read by one reviewer who had only the requirements and the
two documents. The reviewer found the five cases that had to be settled sound
(NAK with an empty bucket, a burst below one packet or a rate of 0, the
head-of-line wait as a behaviour, reset values, writes while enabled), and
the widths, the floor and the bounds correct. Rows 17 to 23 are the faults
found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 17
     - QP 0 at ``BURST`` 0 sends full packets with grants at G, G+136 and so
       on, and ``PACE_RATE_0`` is written from 0 to 1 near G. Landing one
       core cycle earlier or later moves the next grant from G+136 to about
       G+34,818, and the ports do not show which cycle the write landed in.
     - medium
     - The rules on pacing writes hold for grants decided from the write
       response on. A grant decided between the write's handshake and its
       response may use the old or the new value.
     - Bench run ``all_qps`` of ``rtx_final`` with ``+pace=writes``, which
       writes while the QP is enabled, near grants and replays, and checks
       the rules from the response on.
     - passed
   * - 18
     - At ``RATE`` 0x0100 and ``BURST`` 2 a QP sends at line rate but fails
       its test in 134 of 136 cycles, so the throughput figure has no window
       to measure, and a pacer that lost a cycle a packet would pass every
       stated rule.
     - medium
     - For a backlogged QP at ``BURST`` 0, fresh grant edges lie exactly
       max(W, 3 + ceil(256 x W / ``RATE``)) cycles apart (the charge lands two
       edges after the grant edge).
     - Bench run ``ring`` of ``rtx_final`` with ``+pace=spacing``.
     - passed
   * - 19
     - The aggregate bound ``RATE`` / (256 x f) counted f in FIFO words and
       the rate in packet words. A QP paced at 64 with 1,024-byte fragments,
       alternating with 128 four-byte fragments of an unpaced QP, gives a
       bound of 0.5 words a cycle where the output carries 1.0.
     - medium
     - f is the paced QP's share of the fresh words on ``pkt_*``, and the
       bound is in words on ``pkt_*``.
     - none (a system calculation)
     - fixed in text
   * - 20
     - Six QPs at ``RATE`` 42 (98.4% of the line) with the aggregator sending
       runs of 16 fragments of 8 KB per QP run at 16.4% of the line, since
       only the head QP's rate counts during its run.
     - medium
     - The specification states that the sum of the rates is approached only
       when every ``BURST`` covers the longest run of one QP's fragments, and
       that with any ``RATE`` other than 0 the final no longer meets one word
       a cycle for any mix of QPs.
     - none (a statement of the guarantee)
     - fixed in text
   * - 21
     - ``RATE`` counts words on ``pkt_*`` only. With 4-byte fragments the
       switch port also carries 38 bytes of framing a packet, and a QP loads
       it 59% above its programmed share.
     - low
     - *Interface of the fragment sender* says what ``RATE`` counts and gives
       the derating for the smallest packet.
     - none
     - fixed in text
   * - 22
     - A base register test that expects an error at every unmapped global
       address fails on the final at 0x080 to 0x0AC.
     - low
     - The base's runs apply to the final except for checks of unmapped
       addresses, which take the final's map.
     - Bench run ``csr`` on both levels.
     - passed
   * - 23
     - The reason given for every grant decision seeing the charge before it
       (the segmenter's lead and gap) does not hold for replays or the NAK
       grant.
     - low
     - The reason is the minimum packet of 8 words: grants are at least that
       many edges apart.
     - none
     - fixed in text
