.. ==========================================================================
.. interface.rst  Cutbank-CTU ports, registers and results
.. ==========================================================================

=================================
Cutbank-CTU interface datasheet
=================================

Cutbank-CTU takes connection-tracking requests on two lanes, applies each one
to a 4,096-line direct-mapped flow cache, and returns one 64-bit result per
request on the lane that sent it, in the order in which that lane's requests
were accepted. This document states everything that is seen at the ports and
registers. It is the reference for the testbench and for the Python model in
``model/``.

1. Conventions
==============

Every port is sampled on the rising edge of its clock. A transfer on a
valid/ready port takes place at an edge at which both valid and ready are
high. A master holds valid and data stable until the transfer. Bit 0 is the
least significant bit of every field. A count "after edge N" means the value
seen in the cycle that edge N starts.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has one clock input. The AXI4-Lite clock is divided from it inside
the block.

.. table:: Clocks

   ==========  ======================  =========  =====================================
   Clock       Source                  Period     Use
   ==========  ======================  =========  =====================================
   core_clk    port ``clk``            833 ps     lanes, crossbars, shards (mode func)
   axi_clk     every second core_clk   1,666 ps   AXI4-Lite slave (mode func)
               pulse, at the root
   scan_clk    port ``clk``            10 ns      every flop (mode shift)
   ==========  ======================  =========  =====================================

Each rising edge of ``axi_clk`` coincides with a rising edge of ``core_clk``.
The output ``axi_phase`` is high in each ``core_clk`` cycle that ends with an
``axi_clk`` rising edge, so an AXI master clocked from ``clk`` launches and
samples the ``s_axi_`` ports only at the ``core_clk`` edges that end a cycle
in which ``axi_phase`` is high. The divider runs from the first ``clk`` edges,
and its phase is kept through a reset of either domain alone. It is reset only
while ``rst_n`` and ``axi_rst_n`` are both low.

2.2 Resets
----------

Both resets are active low. ``rst_n`` is sampled on ``core_clk`` and
``axi_rst_n`` on ``axi_clk``. Each domain is in reset from the first edge of
its clock at which its reset input is sampled low until its release has passed
the domain's synchronizer and distribution registers.

.. table:: Resets

   ===============  ==========  ===========================  ================================
   Reset            Domain      Minimum length               Ready and valid outputs low from
   ===============  ==========  ===========================  ================================
   ``rst_n``        core        16 ``core_clk`` cycles       the second edge that
                                                             samples it low
   ``axi_rst_n``    AXI slave   16 ``core_clk`` cycles       the second ``axi_clk``
                                (8 ``axi_clk`` cycles)       edge that samples it low
   ===============  ==========  ===========================  ================================

A master keeps its valid outputs low while the reset of its port's domain is
low, as AMBA masters do. A request or an AXI transfer that is presented at an
edge at which its domain's reset is low is not a transfer, even where the
ready output is still high at that edge, and it has no result or response.
A result that is presented at the first edge that samples ``rst_n`` low is
transferred if ``rsp_ready`` is high there, and NET_RESULTS or HOST_RESULTS
counts it.
The ready outputs stay low until the reset has ended and the domain is ready
again (section 2.3 for the lanes).

A core reset alone drops every request in flight and every result not yet
transferred, clears every counter and configuration register, and starts the
line sweep (section 2.3). It leaves the AXI slave and the divider running. An
AXI reset alone clears only the AXI slave. It leaves the lanes, the shards,
the counters and the configuration as they are. Both resets together clear
everything, including the divider.

2.3 Line sweep after a core reset
---------------------------------

When the core reset ends, every shard writes zero to all 1,024 of its lines,
one row of all four banks in each cycle, in 256 cycles. ``net_req_ready`` and
``host_req_ready`` stay low until every shard has finished. They rise at most
300 cycles after ``rst_n`` is first sampled high. STATUS.READY rises with
them, and core registers answer OKAY from then on. The lanes then accept a
request in the first cycle that ``req_ready`` is high.

2.4 Modes
---------

.. table:: Modes

   =======  ===============  ===========  ========================================
   Mode     ``test_mode``    ``scan_en``  Behaviour
   =======  ===============  ===========  ========================================
   func     0                0            normal operation
   shift    1                1            every clock gate passes every pulse,
                                          flops shift from ``scan_in`` to
                                          ``scan_out`` at ``scan_clk``
   =======  ===============  ===========  ========================================

3. Ports
========

3.1 Top ports
-------------

The top ``ctu_top`` has the following ports. The ``host_`` lane has exactly
the ports of the ``net_`` lane.

.. table:: Ports of ctu_top

   =====================  =====  ========  ===========================================
   Port                   Dir    Width     Function
   =====================  =====  ========  ===========================================
   ``clk``                in     1         core clock, and scan clock in mode shift
   ``rst_n``              in     1         core reset, active low
   ``axi_rst_n``          in     1         AXI slave reset, active low
   ``axi_phase``          out    1         high in the core cycle before each
                                           ``axi_clk`` rising edge
   ``net_req_valid``      in     1         network request valid
   ``net_req_ready``      out    1         network request ready
   ``net_req_data``       in     176       request (section 4)
   ``net_rsp_valid``      out    1         network result valid
   ``net_rsp_ready``      in     1         network result ready
   ``net_rsp_data``       out    64        result (section 6)
   ``host_*``             ...    ...       the same six ports for the host lane
   ``s_axi_awvalid``      in     1         AXI4-Lite write address channel
   ``s_axi_awready``      out    1
   ``s_axi_awaddr``       in     12
   ``s_axi_awprot``       in     3         ignored
   ``s_axi_wvalid``       in     1         AXI4-Lite write data channel
   ``s_axi_wready``       out    1
   ``s_axi_wdata``        in     32
   ``s_axi_wstrb``        in     4
   ``s_axi_bvalid``       out    1         AXI4-Lite write response channel
   ``s_axi_bready``       in     1
   ``s_axi_bresp``        out    2
   ``s_axi_arvalid``      in     1         AXI4-Lite read address channel
   ``s_axi_arready``      out    1
   ``s_axi_araddr``       in     12
   ``s_axi_arprot``       in     3         ignored
   ``s_axi_rvalid``       out    1         AXI4-Lite read data channel
   ``s_axi_rready``       in     1
   ``s_axi_rdata``        out    32
   ``s_axi_rresp``        out    2
   ``scan_en``            in     1         scan shift enable
   ``test_mode``          in     1         clock gates transparent, test mode
   ``scan_in``            in     20        chain inputs (4 top, 4 per shard)
   ``scan_out``           out    20        chain outputs
   =====================  =====  ========  ===========================================

The lane ports and ``axi_phase`` are timed against ``core_clk``, the
``s_axi_`` ports against ``axi_clk``.

3.2 Shard partition ports
-------------------------

The hardened partition ``ctu_shard`` is placed four times. Every input is
registered inside the shard and every output comes from a shard register.

.. table:: Ports of ctu_shard

   ==================  =====  ======  ==============================================
   Port                Dir    Width   Function
   ==================  =====  ======  ==============================================
   ``clk``             in     1       gated core clock of this shard
   ``rst_n``           in     1       core reset from a top register, active low
   ``req_valid``       in     1       request in this cycle
   ``req_data``        in     195     shard request word (section 5)
   ``req_ready``       out    1       room for the requests of this cycle and
                                      the next
   ``rsp_valid``       out    1       result in this cycle
   ``rsp_data``        out    64      result, line field bits [25:24] zero
   ``rsp_tag``         out    7       reorder-buffer tag of the request
   ``rsp_lane``        out    1       lane of the request (0 network, 1 host)
   ``busy``            out    1       reset, sweep, a request or a buffered write
                                      in the shard
   ``reg_valid``       in     1       register access in this cycle
   ``reg_write``       in     1       1 write, 0 read
   ``reg_addr``        in     4       word index (section 7.3)
   ``reg_wdata``       in     2       write data bits [1:0]
   ``reg_rsp_valid``   out    1       access done in this cycle
   ``reg_rdata``       out    32      read data, with ``reg_rsp_valid``
   ``scan_en``         in     1       scan shift enable
   ``test_mode``       in     1       test mode
   ``scan_in``         in     4       chain inputs
   ``scan_out``        out    4       chain outputs
   ==================  =====  ======  ==============================================

The request port has no ready handshake in the cycle of the transfer. The top
drives ``req_valid`` high in cycle t only if ``req_ready`` was high in cycle
t-1, and the shard accepts every request so sent. The shard has a two-entry
skid buffer at its input for this. The result port has no back-pressure,
because the top reserves a result-station entry for every request it sends.
``rsp_valid`` is high for one cycle for each request.

The register bus carries one access at a time. ``reg_valid`` is high for one
cycle. The shard raises ``reg_rsp_valid`` for one cycle, between 1 and 4
cycles later, and the top issues no other access before that. ``busy`` is high
while the shard is in reset or sweeping, while any request is in its skid
buffer or pipeline, and while its write-back buffer holds an entry. The top
keeps a shard's clock running while ``busy`` is high, while a request is on
its way to the shard, and from a register access through the edge that ends
its response. A request is on its way until the edge at which the shard
samples it, and ``busy`` is high from the cycle that this edge starts.

4. Request
==========

Each lane carries 176-bit requests with the following fields.

.. table:: Request fields (``net_req_data``, ``host_req_data``)

   ===========  =======  =================================================
   Bits         Field    Meaning
   ===========  =======  =================================================
   [31:0]       saddr    IPv4 source address
   [63:32]      daddr    IPv4 destination address
   [79:64]      sport    source port
   [95:80]      dport    destination port
   [103:96]     proto    IP protocol (6 is TCP)
   [119:104]    zone     connection-tracking zone
   [127:120]    flags    TCP flags: FIN [0], SYN [1], RST [2], PSH [3],
                         ACK [4], URG [5], ECE [6], CWR [7]
   [143:128]    length   packet length in bytes; for insert, the NAT index
   [173:144]    time     timestamp, 30 bits
   [175:174]    opcode   0 update, 1 insert, 2 delete, 3 query
   ===========  =======  =================================================

4.1 Canonical key and direction
-------------------------------

The two endpoints are compared as 48-bit numbers ``{addr, port}``. The lower
one is the low endpoint. The direction is 0 (forward) when the source is the
low endpoint or the two are equal, and 1 (reverse) otherwise. The canonical
key has 120 bits.

.. table:: Canonical key

   ===========  ==============================================
   Bits         Field
   ===========  ==============================================
   [31:0]       address of the low endpoint
   [63:32]      address of the high endpoint
   [79:64]      port of the low endpoint
   [95:80]      port of the high endpoint
   [103:96]     proto
   [119:104]    zone
   ===========  ==============================================

Both directions of one flow therefore give the same key, and the forward
direction is the one from the low endpoint.

4.2 Hash and placement
----------------------

The hash is the 32-bit CRC of the key with the polynomial 0x04C11DB7. The
register starts at 0xFFFFFFFF, key bits are shifted in from bit 119 down to
bit 0, each step shifts the register left by one and XORs the polynomial in
when the bit shifted out of bit 31 differs from the key bit, and there is no
reflection and no final inversion. The line number is the low 12 bits of the
result.

.. table:: Line number fields

   ========  ==============================
   Bits      Selects
   ========  ==============================
   [1:0]     shard (0 to 3)
   [3:2]     bank within the shard
   [11:4]    row within the bank
   ========  ==============================

The line index inside a shard is bits [11:2] of the line number.

5. Shard request word
=====================

The top sends each shard a 195-bit word.

.. table:: Shard request word (``req_data`` of ctu_shard)

   ===========  ===========================================
   Bits         Field
   ===========  ===========================================
   [119:0]      canonical key
   [127:120]    flags
   [143:128]    length
   [173:144]    time
   [175:174]    opcode
   [185:176]    line index (line number bits [11:2])
   [186]        direction
   [193:187]    reorder-buffer tag
   [194]        lane (0 network, 1 host)
   ===========  ===========================================

6. Lines and results
====================

6.1 Line format
---------------

Each line holds 256 bits, stored as two 128-bit halves (bits [127:0] in the
``lo`` SRAM of its bank and [255:128] in the ``hi`` SRAM). A line of all
zeros is empty.

.. table:: Line fields

   ===========  ============  ==========================================
   Bits         Field         Meaning
   ===========  ============  ==========================================
   [0]          valid         the line holds a flow
   [120:1]      key           canonical key
   [124:121]    fwd_state     TCP state of the forward direction
   [128:125]    rev_state     TCP state of the reverse direction
   [152:129]    fwd_packets   forward packets, saturating at 0xFFFFFF
   [176:153]    rev_packets   reverse packets, saturating at 0xFFFFFF
   [206:177]    last_seen     time of the last update or of the insert
   [222:207]    nat_index     NAT index given at insert
   [255:223]    (zero)        written as zero
   ===========  ============  ==========================================

A line hits a request when valid is 1 and its key equals the request's
canonical key.

6.2 TCP state per direction
---------------------------

Each direction has its own state.

.. table:: State codes

   ======  ============  ======================================
   Code    State         Meaning
   ======  ============  ======================================
   0       IDLE          nothing seen in this direction
   1       SYN_SENT      SYN without ACK seen
   2       SYNACK_SENT   SYN with ACK seen
   3       ESTABLISHED   ACK seen, or any packet of another
                         protocol
   4       FIN_SENT      FIN seen
   5       RESET         RST seen in either direction
   ======  ============  ======================================

An update that hits changes the states as follows, where "own" is the state of
the request's direction and "other" that of the opposite one. The first row
that applies is taken.

.. table:: State update on an update hit

   ====  ====================================  ================================
   Row   Condition                             New states
   ====  ====================================  ================================
   1     proto is not 6                        own = ESTABLISHED
   2     RST set                               own = RESET, other = RESET
   3     own is RESET                          unchanged
   4     FIN set                               own = FIN_SENT
   5     own is FIN_SENT                       unchanged
   6     SYN and ACK set                       own = SYNACK_SENT
   7     SYN set                               own = SYN_SENT
   8     ACK set                               own = ESTABLISHED
   9     otherwise                             unchanged
   ====  ====================================  ================================

6.3 Operations
--------------

The outcome of each opcode depends on whether the line is empty, holds the
request's key, or holds another key.

.. table:: Operations

   ========  =================  ===========  =====================================
   Opcode    Line               Status       Line afterwards
   ========  =================  ===========  =====================================
   update    same key           UPDATED      own packets + 1 (saturating), states
                                             by section 6.2, last_seen = time
   update    empty or other     MISS         unchanged
   insert    empty              INSERTED     valid, key, states IDLE, packets 0,
                                             last_seen = time, nat_index = length
   insert    same key           EXISTS       unchanged
   insert    other key          CONFLICT     unchanged
   delete    same key           DELETED      empty (all zeros)
   delete    empty or other     MISS         unchanged
   query     same key           QUERIED      unchanged
   query     empty or other     MISS         unchanged
   ========  =================  ===========  =====================================

An insert never replaces another flow. Firmware that wants line L for a new
flow deletes the old one first, and the DELETED result gives that flow's final
states and packet counts. A QUERIED result gives its last_seen, for ageing.

6.4 Result format
-----------------

The result has 64 bits. The status codes are below.

.. table:: Status codes

   ======  ==========
   Code    Status
   ======  ==========
   0       UPDATED
   1       MISS
   2       INSERTED
   3       EXISTS
   4       CONFLICT
   5       DELETED
   6       QUERIED
   ======  ==========


Bits [63:52] are common to every status: status in [63:61], the request's
direction in [60], fwd_state in [59:56] and rev_state in [55:52]. The states
are those of the line after the operation, except for DELETED, which gives
the line as it was before. MISS and CONFLICT give zero states. The low 52
bits depend on the status.

.. table:: Result bits [51:0]

   ==========================  ==============  ==============  ===============
   Status                      [51:36]         [35:24]         [23:0]
   ==========================  ==============  ==============  ===============
   UPDATED, INSERTED, EXISTS   nat_index       line number     packets of the
                                                               request's
                                                               direction
   QUERIED                     nat_index       [35:30] zero,   last_seen [23:0]
                                               [29:24]
                                               last_seen
                                               [29:24]
   DELETED                     [51:48] zero,   fwd_packets     rev_packets
                               [47:36]         [11:0]
                               fwd_packets
                               [23:12]
   MISS, CONFLICT              zero            line number     zero
   ==========================  ==============  ==============  ===============

Put plainly, a QUERIED result carries last_seen in bits [29:0], and a DELETED
result carries fwd_packets in bits [47:24] and rev_packets in [23:0]. Bits
[25:24] of the line number are the shard number, which the top inserts into
every result that carries a line number.

7. Registers
============

7.1 AXI4-Lite slave
-------------------

The slave serves one access at a time. It takes a write once it has both the
address and the data, which may come in either order or together, and answers
on the B channel. It takes a read from the AR channel and answers on the R
channel. When a write and a read could both start in the same cycle, the write
is served first. Address bits [1:0] are ignored, and ``awprot`` and
``arprot`` are not used. Each access is answered within 16 ``axi_clk`` cycles
of being taken, when the master holds ``bready`` or ``rready`` high.

.. table:: Responses

   =========  ======  ==================================================
   Response   Code    When
   =========  ======  ==================================================
   OKAY       0b00    a mapped register, or a core register while the
                      core is ready
   SLVERR     0b10    a core register while the core is in reset or
                      sweeping (STATUS.READY is 0)
   DECERR     0b11    an address that maps to no register
   =========  ======  ==================================================

An access that gets SLVERR or DECERR has no effect, and its read data is zero.
A write to a read-only register gets OKAY and has no effect. A write changes
only the bytes whose ``wstrb`` bit is 1, and every writable bit here is in
byte 0. Bits that the tables do not name read as zero.

7.2 Register map
----------------

ID and STATUS belong to the AXI slave and answer in every state of the core.
A STATUS read whose address is taken less than 2 core cycles after the first
edge that samples ``rst_n`` low can still return READY as it was before the
reset.
All other registers are core registers, cleared by a core reset.

.. table:: Register map

   =============================  ===============  ======  ========================================
   Address                        Name             Access  Contents
   =============================  ===============  ======  ========================================
   0x000                          ID               RO      0x43545531
   0x004                          STATUS           RO      [0] READY: core out of reset and every
                                                           sweep finished
   0x008                          LANE_CONTROL     RW      [0] NET_ENABLE, [1] HOST_ENABLE, reset
                                                           value 0x3
   0x010                          NET_ACCEPTED     RO      requests accepted on the network lane
   0x014                          NET_RESULTS      RO      results transferred on ``net_rsp``
   0x018                          HOST_ACCEPTED    RO      requests accepted on the host lane
   0x01C                          HOST_RESULTS     RO      results transferred on ``host_rsp``
   0x100 + 0x40 s + 4 w           shard s, word w  ...     section 7.3, s = 0 to 3, w = 0 to 8
   =============================  ===============  ======  ========================================

Every other address is unmapped. A lane whose enable bit is 0 keeps its
``req_ready`` low. Its requests already accepted complete and return their
results. A change of LANE_CONTROL takes effect within 4 core cycles after
``s_axi_bvalid`` rises with the write's response.

7.3 Shard registers
-------------------

Each shard has one control word and eight counters, reached over its register
bus with ``reg_addr`` equal to the word number w.

.. table:: Shard registers

   ====  ===============  ======  ==================================================
   w     Name             Access  Contents
   ====  ===============  ======  ==================================================
   0     SHARD_CONTROL    RW      [0] FREEZE: the counters hold while 1;
                                  [1] CLEAR: writing 1 sets every counter of the
                                  shard to 0, reads as 0
   1     REQUESTS         RO      requests taken by the shard
   2     UPDATES          RO      UPDATED results
   3     MISSES           RO      MISS results
   4     INSERTS          RO      INSERTED results
   5     CONFLICTS        RO      CONFLICT results
   6     DELETES          RO      DELETED results
   7     BYTES            RO      sum of length over UPDATED results
   8     HOLDS            RO      cycles in which a request waited in stage S1
                                  because its bank's write-back group was full
   ====  ===============  ======  ==================================================

Counters have 32 bits and wrap. Read when no request is in flight, each
counter equals the number of its events since the last CLEAR or core reset,
less those that happened while FREEZE was 1. The lane counters at 0x010 to
0x01C also have 32 bits and wrap, and are cleared only by a core reset.

8. Ordering and contention
==========================

The table gives the outcome wherever two requests or accesses can meet on one
line, bank, queue, reorder-buffer entry or register.

.. table:: Where requests meet

   ===============================  ============================================
   Case                             Outcome
   ===============================  ============================================
   two requests of one lane, any    results return in acceptance order
   lines
   two requests of one lane, one    applied in acceptance order, each result
   line                             reflects every earlier one
   requests of both lanes, one      applied in an order that the shard chooses,
   line                             which keeps each lane's own order. Each
                                    result reflects exactly the requests
                                    applied before it. The order between lanes
                                    is free.
   requests on one bank or one      no visible effect but throughput
   shard
   two flows on one line            the second insert gets CONFLICT, and the
                                    first flow's line is unchanged
   result port held not ready       results wait in the reorder buffer, and the
                                    lane keeps accepting until 128 of its
                                    requests are awaiting transfer
   reorder buffer full              ``req_ready`` low until a result is
                                    transferred
   AXI write and read together      the write is served first
   register access during traffic   no effect on requests; a counter read in
                                    traffic gives a value between those before
                                    and after the access
   core reset during an AXI access  the access completes with OKAY (done before
   to a core register               the reset, read data correct) or SLVERR
                                    (not done), and never hangs
   AXI reset during an access       the access is abandoned, and a write in
                                    flight may or may not take effect. The
                                    first access after the reset is served
                                    normally.
   ===============================  ============================================

9. Latency and throughput
=========================

A request accepted at edge 0 with no other traffic has its result valid on
its lane's result port after edge 16, a latency of 16 cycles against the
specification's limit of 18. With flows spread over the four shards each lane
sustains one request per cycle. When both lanes send to one shard, with lines
spread over its banks, the shard sustains one request per cycle in total.
Its arbiter then grants the two lanes in turn, so that each lane gets half
of the shard's requests (at least 45% of them over 700 cycles).
When every request goes to one bank, throughput falls to one request in two
cycles, for which there is no target.

10. Scan
========

In mode shift, ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's four
chains, and ``scan_in[4s+7:4s+4]`` and ``scan_out[4s+7:4s+4]`` are the four
chains of shard s. The chain lengths and inversions are written by the flow
into its scan report.
