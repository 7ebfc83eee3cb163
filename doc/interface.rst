Interface of the fragment sender
================================

``rtx_sender`` takes event fragments from the fragment aggregator and sends
each one to the event builder as one or more RoCEv2 RDMA WRITE Only packets on
one of ``NUM_QP`` reliable-connection queue pairs (6). This page gives
what is seen at the ports and registers. It is the reference for the testbench
and its reference model.

Bit and byte order
------------------

Every 64-bit word on ``frag_data``, ``pkt_data`` and ``ack_data`` carries its
first byte on the wire in bits [63:56] and its last in bits [7:0]. A 4-byte
half word uses bits [63:32]. All multi-byte fields are big-endian, as on the
wire, except the ICRC (see below).

Ports
-----

================  ====  =====  ========  ==============================================
Port              Dir   Width  Clock     Function
================  ====  =====  ========  ==============================================
clk_core          in    1                core clock, 120 MHz
clk_ing           in    1                ingress clock, 80 MHz, asynchronous to core
clk_axi           in    1                AXI4-Lite clock, clk_core divided by two
rst_core_n        in    1      async     core reset, active low
rst_ing_n         in    1      async     ingress reset, active low
rst_axi_n         in    1      async     AXI reset, active low
frag_valid        in    1      clk_ing   fragment word valid
frag_ready        out   1      clk_ing   fragment word accepted when high with valid
frag_data         in    64     clk_ing   descriptor, then payload
frag_last         in    1      clk_ing   last word of the fragment
pkt_valid         out   1      clk_core  packet word valid
pkt_ready         in    1      clk_core  packet word accepted when high with valid
pkt_data          out   64     clk_core  packet word
pkt_last          out   1      clk_core  last word of the packet
pkt_bytes         out   4      clk_core  valid bytes in the word: 8, or 4 on a last word
ack_valid         in    1      clk_core  one decoded ACK or NAK
ack_data          in    64     clk_core  QPN[7:0], PSN, AETH syndrome, MSN
link_credit       in    1      clk_core  each cycle high returns one MAC packet buffer
s_axi_*           both         clk_axi   AXI4-Lite, 12-bit address, 32-bit data
scan_en           in    1      test      scan shift enable
scan_mode         in    1      test      scan test only; register writes and traffic are
                                         not specified while it is high
scan_in           in    8      test      scan chain inputs
scan_out          out   8      test      scan chain outputs
================  ====  =====  ========  ==============================================

The AXI4-Lite signals are ``awvalid awready awaddr[11:0] wvalid wready
wdata[31:0] wstrb[3:0] bvalid bready bresp[1:0] arvalid arready araddr[11:0]
rvalid rready rdata[31:0] rresp[1:0]``, each with the prefix ``s_axi_``.
There are no protection signals. Every port except the clocks, resets and
scan inputs is registered inside the block.

Fragment ingress
----------------

A fragment is a descriptor word followed by its payload words. ``frag_last``
marks the last word of the fragment. The descriptor is:

===========  ================================================
Bits         Field
===========  ================================================
[63:32]      tag (kept only for the discard report)
[31:16]      length in bytes; bits [17:16] are ignored (taken as 0)
[15:8]       reserved, ignored
[7:0]        QP index
===========  ================================================

The payload has ceil(length / 8) words. If the length is 4 modulo 8, only bits
[63:32] of the last word are payload and bits [31:0] are ignored.

The ingress checks each fragment against its descriptor:

* A fragment that ends (``frag_last``) before its last payload word is padded
  with zero words up to its length and counted in ``INGRESS_PADDED``.
* Words after the last payload word, up to and including the one with
  ``frag_last``, are dropped and the fragment is counted in
  ``INGRESS_TRUNCATED``. The fragment is still forwarded at its length.
* A descriptor with length 0 is dropped with every word up to ``frag_last``,
  and counted in ``INGRESS_TRUNCATED``. If the descriptor itself carries
  ``frag_last`` only the descriptor is dropped.
* A descriptor that carries ``frag_last`` with a nonzero length is a short
  fragment and is padded.

``frag_ready`` is low while ``rst_ing_n`` is asserted and, after
``rst_core_n`` is asserted, from the ``clk_ing`` edge given in Resets. It stays
low until the FIFO flush that follows either reset has finished. It also falls
when the FIFO space does not cover the words in flight, and while the ingress
writes the zero words of a short fragment, for one ``clk_ing`` cycle a word
whatever the FIFO space. There is no other backpressure rule, and the
aggregator may hold ``frag_valid`` low at any time.

Segmentation and ring addressing
--------------------------------

Each QP writes into a ring of ``RING_SIZE`` bytes at ``RING_BASE`` in the
remote memory. The QP keeps a ring offset, which is 0 after the QP is enabled.

A fragment of length F is sent as packets of payload length

    P = min(1024, bytes of the fragment not yet sent, RING_SIZE - offset)

Each packet is written to ``RING_BASE + offset`` (64-bit sum). The offset then
advances by P, and by 4 more bytes after the last packet of a fragment whose
length F is 4 modulo 8, so that every fragment starts on an 8-byte boundary of
the ring. When the offset reaches ``RING_SIZE`` it wraps to 0.
``RING_SIZE`` must be a multiple of 8 and at least 1,024; other values give
undefined addresses.

The segmenter starts a packet only when its whole payload is in the FIFO, so
a first transmission never runs dry. A packet can be granted at most 16 core
cycles after the ``clk_ing`` edge that takes the last word of its payload, or
17 when the FIFO write pointer's synchronizer resolves the change a cycle
late. The zero words of a short fragment count as taken one ``clk_ing`` cycle
apart after its ``frag_last`` word. A fragment whose ``frag_last`` word is
taken while the zero words of the short fragment before it are still being
written waits for them: its own zero words count as taken from two
``clk_ing`` cycles after the last of those.

A head fragment whose QP is disabled, stopped, or has an index of ``NUM_QP``
or more is read out of the FIFO and discarded. It is counted in
``FRAGMENTS_DISCARDED`` and its tag and QP index are kept in ``DISCARD_TAG``
and ``DISCARD_QP``. A discard reads the fragment out of the FIFO at one word a
cycle, after the reads of the packet before it, and the output may idle
meanwhile. The discard starts at the edge that counts it. When a discarded
fragment of F bytes and the fragment after it are whole in the FIFO, the next
fragment can be granted at most ceil(F / 8) + 10 core cycles after the discard
starts. A head fragment whose QP is enabled again before its discard starts
may be sent or discarded.

Fragments are taken from the FIFO strictly in order, so a fragment whose QP
is enabled but may not send yet (full window or no end-to-end credit) waits at
the head and holds back every fragment behind it. This is the head-of-line
wait of the single FIFO.

Packet output
-------------

A packet is seven header words, ceil(P / 8) payload words and the ICRC. Its
total size is 60 + P bytes. If P is 0 modulo 8 the ICRC forms a last word of
its own in bits [63:32] (``pkt_bytes`` = 4). If P is 4 modulo 8 the ICRC sits
in bits [31:0] of the last payload word (``pkt_bytes`` = 8). ``pkt_bytes`` is
8 on every other word. A full packet (P = 1,024) is 136 words.

====  =======  ==============================================================
Word  Bits     Field
====  =======  ==============================================================
0     [63:56]  IPv4 version 4, IHL 5 (0x45)
0     [55:48]  TOS, from ``IP_CONFIG``
0     [47:32]  total length, 60 + P
0     [31:16]  identification, 0
0     [15:0]   flags DF, fragment offset 0 (0x4000)
1     [63:56]  TTL, from ``IP_CONFIG``
1     [55:48]  protocol, 17
1     [47:32]  IPv4 header checksum
1     [31:0]   source address, ``SOURCE_IP``
2     [63:32]  destination address, the QP's ``DEST_IP``
2     [31:16]  UDP source port, the QP's ``UDP_SOURCE_PORT``
2     [15:0]   UDP destination port, 4791
3     [63:48]  UDP length, 40 + P
3     [47:32]  UDP checksum, 0
3     [31:24]  BTH opcode, 0x0A (RC RDMA WRITE Only)
3     [23:16]  SE 0, MigReq 0, pad count 0, TVer 0
3     [15:0]   partition key, from ``IP_CONFIG``
4     [63:56]  reserved, 0
4     [55:32]  destination QP, the QP's ``REMOTE_QPN``
4     [31:24]  AckReq 1, reserved 0 (0x80)
4     [23:0]   PSN
5     [63:0]   RETH virtual address, ``RING_BASE`` + offset of this packet
6     [63:32]  RETH R_Key, the QP's ``RKEY``
6     [31:0]   RETH DMA length, P
7...  payload  the fragment's bytes in order
====  =======  ==============================================================

The ICRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, result inverted) over 8 bytes of 0xFF followed by every byte
of the packet from word 0 up to the last payload byte, with these bytes replaced
by 0xFF: the TOS, the TTL, both bytes of the IPv4 header checksum, both bytes of
the UDP checksum, and the reserved byte of word 4. The four ICRC bytes go out
least significant byte first: the CRC's bits [7:0] take the first (highest)
byte lane of the ICRC half word.

A replay of a PSN carries the same header and payload as its first
transmission. Header fields come from registers that can be written only while
the QP (or, for global fields, every QP) is disabled, and they are latched when
the packet is granted.

``pkt_valid`` stays high from the first to the last word of a packet whenever
the block has the words, and a stall on ``pkt_ready`` costs no extra cycle.
``pkt_data``, ``pkt_last`` and ``pkt_bytes`` are held while ``pkt_valid`` is
high and ``pkt_ready`` is low.

ACK and NAK
-----------

One word arrives on ``ack_data`` in each cycle with ``ack_valid`` high. There
is no backpressure.

========  ==========================================================
Bits      Field
========  ==========================================================
[63:56]   QPN[7:0] of the local QP that the ACK or NAK is for
[55:32]   PSN
[31:24]   AETH syndrome
[23:0]    MSN (not used by the block)
========  ==========================================================

Local QPNs are assigned so that QPN[7:0] of QP i equals ``{ACK_QPN[7:3], i}``.
A word whose QPN[7:3] differs from ``ACK_QPN[7:3]``, or whose QPN[2:0] is
``NUM_QP`` or more, is counted in ``ACKS_UNKNOWN_QP`` and ignored.

Syndrome bits [6:5] give the kind: 00 ACK with a credit code in bits [4:0];
11 NAK with a code in bits [4:0]; 01 RNR NAK; 10 reserved. Bit 7 is ignored.
RNR NAKs, reserved syndromes and NAK codes 5 to 31 are counted in
``SYNDROMES_UNEXPECTED`` whatever the QP's state, and have no other effect.

The credit code is the AETH credit count: codes 0 to 30 give 0, 1, 2, 3, 4, 6,
8, 12, 16, 24, 32, 48, 64, 96, 128, 192, 256, 384, 512, 768, 1024, 1536, 2048,
3072, 4096, 6144, 8192, 12288, 16384, 24576 and 32768 packets. Code 31 means
no end-to-end flow control (unlimited credit).

Retransmit state and rules
--------------------------

PSN arithmetic is modulo 2^24. "a is before b" means that (b - a) mod 2^24
lies in [1, 2^23). Each QP keeps:

==============  ================================================================
State           Meaning
==============  ================================================================
oldest (O)      oldest unacknowledged PSN
next (N)        replay cursor: the next PSN to send
limit (L)       one past the highest PSN ever sent; carries the ring offset
credit (C)      PSN that fresh data may not reach, or unlimited
retries (R)     rewinds since the last ACK that advanced oldest
stopped (S)     sticky; set by retry exhaustion or a fatal NAK
==============  ================================================================

O, N and L always satisfy O <= N <= L within the window, and the window
L - O is at most 4. PSN p uses replay slot p[1:0], which holds the packet's
payload and its ring offset and length. The rules:

* **Eligibility.** A QP owes a replay while N differs from L, and may then be
  granted with link credit alone: replays need no end-to-end credit, because
  each PSN below L was already allowed once. A QP takes fresh data only when
  N equals L, L - O is less than 4, and L is before C (or C is unlimited, or
  O equals L: a QP with nothing outstanding may send one packet past its
  credit limit). In ``rtx_final`` fresh data also needs the QP's pacing
  test (*Fragment sender specification*, Transmit pacing in rtx_final).
* **Grant.** A replay sends PSN N and sets N to N + 1. Fresh data sends PSN L
  and sets L and N to L + 1.
* **ACK** with PSN a. It is taken when (a - O) mod 2^24 < (L - O) mod 2^24,
  that is when it acknowledges at least one outstanding PSN. Then O = a + 1,
  N = a + 1 if N is before a + 1, C = a + 1 + credit (or unlimited), R = 0,
  and the timer restarts. Any other ACK (stale, duplicate or beyond L) is
  counted in ``ACKS_IGNORED`` and has no effect, credit included.
* **NAK, PSN sequence error** (code 0) with PSN n. It is taken when
  (n - O) mod 2^24 <= (L - O) mod 2^24. Then O = n and N = n (the rewind, which
  never touches L), and the timer restarts. R counts the rewind (see below).
  Any other sequence error NAK is counted in ``NAKS_IGNORED``.
* **Fatal NAK** (codes 1 to 4: invalid request, remote access error, remote
  operational error, invalid RD request) with n in [O, L): the QP stops and
  ``STATUS`` keeps the code. Outside that range it is counted in
  ``NAKS_IGNORED``.
* **Timeout.** The timer runs while O differs from L and the QP is enabled and
  not stopped. When it expires, N = O (a rewind) and the timer restarts.
* **Retry limit.** Each rewind (sequence error NAK or timeout) adds one to R.
  A rewind that finds R equal to ``RETRY_LIMIT`` stops the QP instead, with
  ``STATUS.RETRY_EXHAUSTED``. A stopped QP keeps its PSNs for reading. R
  counts modulo 8, so a ``RETRY_LIMIT`` written below a QP's R stops the QP
  only when R comes round to it.
* **Stopped or disabled QPs** are never granted. ACKs, sequence error NAKs
  and fatal NAKs for them are counted in ``ACKS_IGNORED`` or ``NAKS_IGNORED``.
  Their head fragments are discarded.
* **Enable.** Writing ``CONTROL.ENABLE`` from 0 to 1 sets O, N, L and C to
  ``INITIAL_PSN``, R to 0, clears ``STATUS``, and sets the ring offset to 0.
  Writing it to 0 stops new grants. A packet already granted is sent whole.

Same-cycle events on one QP are combined as follows:

* NAK and timeout: the NAK wins and the timer restarts.
* ACK and timeout: the ACK wins.
* Rewind and grant of the same QP: the rewind sets N. A fresh grant still
  advances L. A grant of the rewound QP made from the NAK itself sends PSN n and
  leaves N = n + 1.
* ACK and grant: N becomes the later of its value after the grant and a + 1.

The timer counts ticks of a global prescaler that gives one tick every
``TIMER.TICK`` + 1 core cycles. The tick count is 0 when the timer starts to
run. The count is 8 bits wide and wraps at 256, which it can reach only
while ``TIMEOUT`` is 0. A QP times out when its tick count reaches
``TIMER.TIMEOUT``, so between (TIMEOUT - 1) x (TICK + 1) and TIMEOUT x
(TICK + 1) cycles after the restart.
``TIMEOUT`` of 0 disables timeouts. A ``TIMER`` write applies to running
timers at once. A QP whose count is at or past the new ``TIMEOUT`` times out
at the next tick, and after a ``TICK`` write the next tick comes within
``TICK`` + 1 cycles.

Scheduling, latency and throughput
----------------------------------

The scheduler grants one packet at a time, at packet boundaries, round-robin
over the QPs that can send: a QP that owes a replay, or the head fragment's QP
when it may take fresh data and the whole packet is in the FIFO. Every grant
needs link credit. A packet is granted exactly 4 core cycles before its first
word can be transferred: with ``pkt_ready`` high, the first word is transferred
at the fourth rising edge after the grant edge. A packet is in progress from its
grant.

A QP whose sequence error NAK was taken is granted at the next packet boundary
ahead of the round-robin order. The grant is made from the registered NAK, at
the same edge as the rewind, when the grant point is free then. Like every
grant it needs link credit. Eligibility and the window test in a cycle use the
QP state held at the start of that cycle.

A grant made from the registered NAK is not a round-robin turn and leaves the
round-robin order where it was, so after its replay the order continues as if
that grant had not been made. A NAK that waits for a later packet boundary is
granted there ahead of the order, and the next round-robin search starts after
that NAK's QP.

**NAK latency** (figure ``nak_latency_cycles``, at most 6) is the number of
cycles from the later of (a) the edge that samples the NAK and (b) the edge that
transfers the last word of each packet in progress at that edge, to the edge
that transfers the first word of the replayed packet. With ``pkt_ready`` high,
a packet is in progress at edge E if its first word is transferred no later
than E + 4. NAKs that wait for the same packet boundary are replayed in
round-robin order, which need not be the order in which they were taken.
The one replayed later counts from the later of its own (a) and (b) and the
last word of the other's replayed packet. A NAK granted from its register in
the cycle after it is sampled never passes a waiting one, so this allowance
never applies to it. The bench prints the worst NAK of the run. The design
gives 5 cycles at an idle output and 1 cycle after a packet in progress. The
figure is measured with ``pkt_ready`` high and MAC buffers free from the NAK to
the replayed word.

**Throughput** (figure ``throughput_pct``, at least 100) is one word per core
cycle. Whenever some QP can send at a grant point, the next packet's first word
follows the previous packet's last word with no idle cycle, at header, payload,
QP and replay boundaries. The bench prints the lowest ratio of transferred words
to cycles over the run's backlogged windows, in which ``pkt_ready`` is high and
some QP can send in every cycle.

Link credit
-----------

The block keeps a count of free MAC packet buffers, which a core reset loads
with ``LINK_BUFFERS``, a parameter of ``rtx_sender`` (8 by default). Each
grant takes one buffer. Each core cycle in which ``link_credit`` is high
returns one buffer. A grant needs a count above 0. A buffer returned in the
cycle of a grant leaves the count unchanged, and returns beyond
``LINK_BUFFERS`` are ignored. The MAC's transmit side is reset with
``rst_core_n``.

Resets
------

Each reset pin is asynchronous. Inside the block each reset is released
synchronously in its own domain. Flops that feed state kept through another
domain's reset (the FIFO pointers, the AXI request into the core registers, the
ingress count handshake, and under a core reset the AXI readies and
``frag_ready``) see a synchronized assertion, applied as a synchronous clear,
so that kept state never sees an asynchronous change near a clock edge. Each
must be held low for at least 200 ns (24 core, 16 ingress or 12 AXI cycles),
which covers every two-flop synchronizer and the pipelines that the reset
clears. A reset of one domain alone does the following.

* ``rst_core_n`` clears every core register: QP state and configuration (all
  QPs disabled), counters, the scheduler and the output pipeline, and the link
  credit count, which reloads ``LINK_BUFFERS``. ``pkt_valid`` is low during the
  reset, and ``ack_valid`` and ``link_credit`` are ignored. The FIFO is emptied
  through the flush handshake.

  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` and ``frag_ready``
  are cleared at the third rising edge of their own clock after the assertion,
  or at the fourth when the assertion falls in the setup window of the first
  flop of that clock's reset synchronizer. Up to and including that edge they
  take transfers as usual, and after it they take none while the reset lasts.
  An AXI request taken before the readies fall and not yet answered is
  answered. A write among them may be performed or not, also after the
  release, and a read returns undefined data. The AXI readies rise again
  after the release.

  Every word that the ingress takes up to that edge is part of the fragment
  stream. If a fragment was in progress at the ingress when ``frag_ready``
  fell (its descriptor taken and its ``frag_last`` not yet), the flush cuts
  it. The ingress then drops its remaining words up to and including
  ``frag_last`` and takes the next word as a descriptor. A fragment that
  starts after the reset is kept.
* ``rst_ing_n`` clears the ingress registers. The FIFO write pointer is frozen
  and ``frag_ready`` is held low. The core side sends the packet in progress to
  its end, discards every other word in the FIFO and counts each fragment that
  it discards this way in ``FRAGMENTS_CUT``, with three exceptions. A fragment
  still in the ingress stages at the assertion (its descriptor taken at one of
  the last 3 ``clk_ing`` edges before it, or waiting in the port register
  behind the zero words of a short fragment) is lost without a count; one
  whose descriptor was taken at the fourth-last edge may be counted or not. A
  fragment whose head discard has begun is counted in ``FRAGMENTS_DISCARDED``
  only. An ingress reset before the flush that follows a core reset has ended
  counts no fragment. Both FIFO pointers are then cleared together through a
  request and acknowledge handshake, and ``frag_ready`` may rise again. The
  aggregator's sending side is reset with ``rst_ing_n`` (an integration rule),
  so it restarts with a descriptor.
* ``rst_axi_n`` returns the AXI interface to idle. A transfer in progress is
  dropped without a response, so the fabric's AXI port must be reset with
  ``rst_axi_n`` (an integration rule). The registers keep their values. Its assertion is
  synchronized inside the block, so a register write is either done whole or
  not at all.

From the edge at which a reset takes effect at a port, the port accepts no
transfer while the logic behind it is in reset or flushing: ``frag_ready`` is
low, ``pkt_valid`` is low, and ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low.

Registers
---------

Global registers (RW: read and write, RO: read only, RWD: writable only while
every QP is disabled). Reset values apply after ``rst_core_n``.

=======  =====================  ====  ==========  =====================================
Offset   Name                   Type  Reset       Fields
=======  =====================  ====  ==========  =====================================
0x000    ID                     RO    0x525401nn  [31:16] 0x5254, [15:8] version 1, [7:0] NUM_QP
0x004    SOURCE_IP              RWD   0           source IPv4 address
0x008    IP_CONFIG              RWD   0xFFFF0040  [7:0] TTL, [15:8] TOS, [31:16] partition key
0x00C    ACK_QPN                RWD   0           [7:3] QPN[7:3] of the local QPs, others read 0
0x010    TIMER                  RW    0x0710FFFF  [15:0] TICK, [23:16] TIMEOUT, [26:24] RETRY_LIMIT
0x014    LINK_CREDIT            RO    8           [3:0] free MAC buffers
0x040    FRAGMENTS_DISCARDED    RO    0           [15:0] count
0x044    DISCARD_TAG            RO    0           tag of the last discarded fragment
0x048    DISCARD_QP             RO    0           [7:0] QP index of the last discarded fragment
0x04C    ACKS_IGNORED           RO    0           [15:0] count
0x050    NAKS_IGNORED           RO    0           [15:0] count
0x054    ACKS_UNKNOWN_QP        RO    0           [15:0] count
0x058    SYNDROMES_UNEXPECTED   RO    0           [15:0] count
0x05C    INGRESS_PADDED         RO    0           [15:0] count
0x060    INGRESS_TRUNCATED      RO    0           [15:0] count
0x064    FRAGMENTS_CUT          RO    0           [15:0] count
=======  =====================  ====  ==========  =====================================

The ID register's low byte reads ``NUM_QP`` (0x52540106 with 6 QPs). Counters wrap at 2^16.

Per-QP registers lie at 0x100 + 0x40 x i for QP i (RWC: writable only while the
QP's ``CONTROL.ENABLE`` is 0).

======  ================  ====  =====  ==============================================
Offset  Name              Type  Reset  Fields
======  ================  ====  =====  ==============================================
0x00    CONTROL           RW    0      [0] ENABLE
0x04    STATUS            RO    0      [0] STOPPED, [1] RETRY_EXHAUSTED, [2] FATAL_NAK,
                                       [12:8] NAK code, [19:16] R, [22:20] L - O
0x08    DEST_IP           RWC   0      destination IPv4 address
0x0C    REMOTE_QPN        RWC   0      [23:0] destination QP number
0x10    UDP_SOURCE_PORT   RWC   0      [15:0]
0x14    RKEY              RWC   0      R_Key
0x18    RING_BASE_LOW     RWC   0      ring virtual address [31:0]
0x1C    RING_BASE_HIGH    RWC   0      ring virtual address [63:32]
0x20    RING_SIZE         RWC   0      ring size in bytes; [2:0] read 0
0x24    INITIAL_PSN       RWC   0      [23:0]
0x28    PSN_OLDEST        RO    0      [23:0] O
0x2C    PSN_NEXT          RO    0      [23:0] N
0x30    PSN_LIMIT         RO    0      [23:0] L
0x34    CREDIT_LIMIT      RO    0      [23:0] C, [31] unlimited, one cycle behind.
                                       [23:0] has no meaning while [31] is set
0x38    RING_OFFSET       RO    0      ring offset of the next fresh packet
======  ================  ====  =====  ==============================================

Access rules:

* A write with ``wstrb`` other than 0xF, a write to an RO register, a write to
  an RWD register while any QP is enabled, a write to an RWC register while its
  QP is enabled, and any access to an unmapped offset or to a QP index of
  ``NUM_QP`` or more get SLVERR and change nothing. An address whose bits
  [1:0] are not 0 is unmapped. A read that gets SLVERR
  returns 0.
* Reads have no side effects. Unused bits read 0.
* The block takes one write and one read at a time. A write's address and data
  may arrive in either order or together. When a read and a write are both
  ready in the same ``clk_axi`` cycle, the write is performed first and the
  read returns the new value.
* A write to ``CONTROL`` takes effect between packets of that QP: a packet
  already granted is sent whole.

Pacing registers
~~~~~~~~~~~~~~~~

``rtx_final`` adds two registers for each QP in the global page. In
``rtx_base`` every address from 0x080 to 0x0BC is unmapped, and a read of
``PACE_RATE_0`` that gets SLVERR tells software that it talks to the base.
Every register of the base keeps its address in the final.

=============  ============  ====  =====  ===================================================
Offset         Name          Type  Reset  Fields
=============  ============  ====  =====  ===================================================
0x080 + 8 x i  PACE_RATE_i   RW    0      [8:0] RATE, words per core cycle with 8 fraction
                                          bits, 0 for a QP that is not paced
0x084 + 8 x i  PACE_BURST_i  RW    0      [11:0] BURST, bucket limit in words
=============  ============  ====  =====  ===================================================

A word is 8 bytes of a packet on ``pkt_*``, headers and ICRC included.
``RATE`` 0x0100 is one word a cycle, the full output rate of 7.68 Gb/s, and
each step of ``RATE`` is 30 Mb/s. ``RATE`` counts only these words. The MAC
adds 38 bytes a packet on the link (Ethernet header, FCS, preamble and the
gap), so a QP loads a switch port above its ``RATE`` by (W x 8 + 38) / (W x 8)
for packets of W words: 3% for full packets and 59% for packets of 8 words
(4-byte fragments). Software that paces small packets lowers ``RATE`` by that
factor. Values above 0x0100 refill faster than the
output can send. ``BURST`` reaches 4,095 words (32 KB), 30 full packets. The
bucket and its rules are given in *Fragment sender specification*, Transmit
pacing in rtx_final.

Both registers may be written at any time, also while the QP or any other QP
is enabled. Bits above each field are ignored on a write and read 0. An offset
for a QP index of ``NUM_QP`` or more is unmapped (0x0B0 to 0x0BC with 6 QPs),
and the other access rules above apply. A write is performed in one core
cycle, and the new value is held from the next cycle and before the write
response. The ports do not show that cycle, so the pacing rules on writes
hold from the write response on.

Where requests meet
-------------------

============================================  ====================================================
Case                                          Outcome
============================================  ====================================================
ACK and NAK for one QP back to back           each is taken against the state left by the one before
ACK and NAK in one cycle                      cannot happen: one word a cycle
NAK and timeout in one cycle                  the NAK wins, the timer restarts
rewind and grant on one QP                    see the same-cycle rules above
credit pulse in the grant cycle               the count is unchanged
AXI read and write of one register together   the write first, the read returns the new value
write to an enabled QP's connection field     SLVERR, no change
disable while a packet of the QP is granted   the packet is sent whole, no new grant
ACK for a stopped or disabled QP              counted in ACKS_IGNORED, no effect
ENABLE set in the cycle of an ACK or NAK      the enable loads the initial state, the word is ignored and counted
ENABLE cleared in the cycle of an ACK or NAK  the word is taken against the state before the write, then the QP is disabled
============================================  ====================================================

In ``rtx_final`` the pacer adds these cases. A cycle's grant decision uses the
pacing test as held in that cycle, and the bucket update at the edge that ends
the cycle uses the ``RATE``, ``BURST`` and bucket held in it.

============================================  ====================================================
Case                                          Outcome
============================================  ====================================================
``RATE`` or ``BURST`` written with a grant    the grant and the bucket update of the write's
                                              cycle use the old values, the new ones count from
                                              the next cycle
``RATE`` written to 0                         the QP passes its test from the next cycle, the
                                              bucket is set to ``BURST`` at the edge after, and a
                                              charge due at that edge is dropped
``RATE`` written from 0 to another value      the bucket starts full, at ``BURST``
``BURST`` written below the bucket            the bucket drops to the new ``BURST`` at the first
                                              update that uses it
``BURST`` raised                              no tokens are added, the bucket fills at ``RATE``
refill and charge at one edge                 the refill is capped at ``BURST`` first, then the
                                              charge is taken, then the floor is applied
NAK for a QP with a negative bucket           the replay is granted as in ``rtx_base``, with the
                                              same NAK latency, and is charged
rewind of a QP with a negative bucket         its replays are granted and charged, down to the
                                              floor
fresh packet with a negative bucket           not granted, the head fragment waits, and replays
                                              of any QP may go
``CONTROL.ENABLE`` written                    the bucket is unchanged
============================================  ====================================================
