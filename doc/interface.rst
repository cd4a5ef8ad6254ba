Interface of the flow-inspection slice
======================================

The slice takes one parsed TCP header per core cycle, looks its flow up in one
of four flow-cache banks, and returns one verdict per header in header order.
Misses, evicted flows and flows whose counters are about to overflow leave on
the export link. This page gives everything that is seen at the ports and in
the registers, so that you can build a model or a testbench from it alone.

Bit ranges are written ``[msb:lsb]``. All multi-bit fields are unsigned unless
stated, and all sequence arithmetic is modulo 2^32.

Ports of ``fis_slice``
----------------------

Every link uses valid/ready: a transfer completes at a rising ``core_clk`` edge
at which both valid and ready are high. A valid output, once high, stays high
with stable data until its transfer completes, except when the core reset
takes it down (see Resets). ``hdr_valid`` and ``hdr_data`` may change at any
edge without a transfer, and only transfers count.

=====================  =====  =====  ==========  ===========================================
Port                   Dir    Width  Clock       Use
=====================  =====  =====  ==========  ===========================================
``core_clk``           in     1                  core clock, 893 MHz
``core_rst_n``         in     1      async       core reset, active low
``hdr_valid``          in     1      core_clk    header offered
``hdr_ready``          out    1      core_clk    header accepted when high
``hdr_data``           in     256    core_clk    header word
``vrd_valid``          out    1      core_clk    verdict offered
``vrd_ready``          in     1      core_clk    verdict taken when high
``vrd_data``           out    64     core_clk    verdict word, zero while ``vrd_valid`` is low
``exp_valid``          out    1      core_clk    export record offered
``exp_ready``          in     1      core_clk    export record taken when high
``exp_data``           out    384    core_clk    export record, zero while ``exp_valid`` is low
``pt_in_data``         in     512    core_clk    pass-through data from the west neighbour
``pt_in_side``         in     64     core_clk    pass-through sideband
``pt_out_data``        out    512    core_clk    pass-through data to the east neighbour
``pt_out_side``        out    64     core_clk    pass-through sideband
``apb_pclk``           in     1                  APB clock, 100 MHz, asynchronous to ``core_clk``
``apb_presetn``        in     1      async       APB reset, active low
``apb_psel``           in     1      apb_pclk    APB select
``apb_penable``        in     1      apb_pclk    APB access phase
``apb_pwrite``         in     1      apb_pclk    write when high
``apb_paddr``          in     12     apb_pclk    byte address, bits [1:0] ignored
``apb_pwdata``         in     32     apb_pclk    write data
``apb_prdata``         out    32     apb_pclk    read data, zero outside a read access phase
``apb_pready``         out    1      apb_pclk    transfer done
``apb_pslverr``        out    1      apb_pclk    error response, valid with ``apb_pready``
``scan_en``            in     1      either      scan shift enable, 0 in functional mode
``test_mode``          in     1      either      test mode, opens every clock gate, 0 in functional mode
``scan_in``            in     48     either      scan chain inputs
``scan_out``           out    48     either      scan chain outputs
=====================  =====  =====  ==========  ===========================================

Scan chains ``[31:0]`` belong to the banks (bank *k* owns ``[8k+7:8k]``),
``[46:32]`` to the top's core domain and ``[47]`` to the APB domain. In
functional mode ``scan_en`` and ``test_mode`` must be 0, and ``scan_out`` is
not specified.

Header word
-----------

=============  =======================================================
Bits           Field
=============  =======================================================
``[127:0]``    flow key (below)
``[159:128]``  TCP sequence number
``[191:160]``  TCP acknowledge number
``[207:192]``  payload length in bytes
``[215:208]``  TCP flags: bit 0 FIN, 1 SYN, 2 RST, 3 PSH, 4 ACK, 5 URG, 6 ECE, 7 CWR
``[216]``      direction: 0 forward (initiator to responder), 1 reverse
``[232:217]``  coarse time, 16 bits, wraps
``[248:233]``  tag, returned in the verdict
``[255:249]``  reserved, ignored
=============  =======================================================

=============  =====================================
Key bits       Field
=============  =====================================
``[127:96]``   source address handle
``[95:64]``    destination address handle
``[63:48]``    source port
``[47:32]``    destination port
``[31:24]``    protocol
``[23:0]``     zone
=============  =====================================

The parser presents both directions of a flow with the same key and sets the
direction bit. The slice does not check the key's contents.

Steering
--------

The slice computes the CRC-32 of the key (the IEEE 802.3 polynomial, reflected,
initial value and final XOR ``0xFFFFFFFF``, as zlib's ``crc32``) over the 16
bytes ``key[7:0]``, ``key[15:8]``, ..., ``key[127:120]`` in that order. The
header goes to bank ``crc[1:0]`` and set ``crc[8:2]`` of that bank.

The destination group is ``d[6:0] ^ d[13:7] ^ d[20:14] ^ d[27:21] ^ {3'b000, d[31:28]}``
with ``d = key[95:64]``.

Flow record
-----------

Each bank holds ``WAYS`` ways of 128 sets (``WAYS`` = 2 as shipped). A record
has three 128-bit words. The key word is the flow key. The counter word is
``{rev_bytes, rev_packets, fwd_bytes, fwd_packets}``, 32 bits each, from the
top. The state word is:

=============  ============================================================
Bits           Field
=============  ============================================================
``[0]``        valid
``[2:1]``      forward TCP state
``[4:3]``      reverse TCP state
``[36:5]``     forward expected sequence number
``[68:37]``    reverse expected sequence number
``[84:69]``    forward window in bytes
``[100:85]``   reverse window in bytes
``[116:101]``  last-seen coarse time
``[124:117]``  OR of the flags of every accepted packet
``[127:125]``  zero in the table, export cause in an export record
=============  ============================================================

A direction's TCP state is 0 NONE (nothing seen), 1 SYN, 2 DATA or 3 CLOSED.
After reset every record is invalid and every word is zero.

Header processing
-----------------

Each header is processed against its set as left by every earlier header, in
header order. This holds for any mix of flows and sets, back to back included:
the same flow on consecutive cycles, different flows in one set one, two or
three cycles apart, a packet of a flow evicted by the header before it, and two
SYN installs into one set on consecutive cycles all give exactly what
processing one header at a time gives.

Let ``d`` be the header's direction and ``e`` the other one.

1. Flags. The flags are illegal when ``SYN & (FIN | RST)``, when
   ``flags[5:0] == 0``, or when ``FIN & PSH & URG``. A header with illegal
   flags gets verdict BAD_FLAGS and changes nothing. No export.
2. Lookup. A valid way whose key equals the header's key is a hit. Keys are
   unique within a set, so at most one way hits.
3. Hit. Let ``off`` be ``(seq - exp[d])`` read as a signed 32-bit number and
   ``W`` the direction's window. The packet is in the window when state[d] is
   NONE, or when ``-W <= off <= W``. Outside the window the verdict is
   OUT_OF_WINDOW and only the last-seen time is updated, because the packet
   still shows that the flow is alive. Inside it the verdict is PASS and the
   record is updated:

   - ``exp[d] = seq + length + SYN + FIN`` when state[d] was NONE or
     ``off >= 0``; otherwise (a retransmission) ``exp[d]`` is kept;
   - state: on RST both directions become CLOSED; otherwise on FIN state[d]
     becomes CLOSED; otherwise on SYN state[d] becomes SYN if it was NONE and
     is kept if not; otherwise state[d] becomes DATA unless it was CLOSED;
   - last-seen time = header time, ``flags seen |= header flags``;
   - ``packets[d] += 1``, ``bytes[d] += length``.

   If bit 31 of any of the four counters is set after this update, the
   updated record, counters included, is exported with cause OVERFLOW, and
   the stored record keeps everything but has all four counters zero.
4. Miss with SYN. The header installs a new flow (verdict NEW). The way is the
   lowest-numbered invalid way, or if every way is valid the way with the
   largest age ``(time - last_seen) mod 2^16``, the lowest-numbered on a tie.
   A valid record in that way is exported, unchanged, with cause EVICT. The
   new record has key = header key, valid, state[d] = SYN, state[e] = NONE,
   ``exp[d] = seq + length + 1``, ``exp[e] = 0``, both windows = the WINDOW
   register, last-seen = time, flags seen = flags, ``packets[d] = 1``,
   ``bytes[d] = length`` and zero counters for ``e``.
5. Miss without SYN. Verdict MISS, nothing changes, and a miss record is
   exported.

Each header thus gives exactly one verdict and at most one export record. A
flow's window is taken from the WINDOW register when it is installed, and
never changes while the flow stays in the table.

Verdict word
------------

=============  ==============================================================
Bits           Field
=============  ==============================================================
``[15:0]``     tag from the header
``[18:16]``    code: 0 PASS, 1 NEW, 2 MISS, 3 OUT_OF_WINDOW, 4 BAD_FLAGS
``[19]``       alarm bit of the header's group (see CUSUM)
``[20]``       1 when this header produced an export record
``[22:21]``    bank
``[24:23]``    way: the hit way (PASS, OUT_OF_WINDOW, BAD_FLAGS on a hit), the
               installed way (NEW), else 0
``[31:25]``    set
``[33:32]``    forward TCP state of the record after the header, 0 on a miss
``[35:34]``    reverse TCP state of the record after the header, 0 on a miss
``[42:36]``    destination group
``[63:43]``    zero
=============  ==============================================================

Export record
-------------

==============  ============================================================
Bits            Field
==============  ============================================================
``[127:0]``     key
``[255:128]``   state word, or the miss word for cause MISS
``[383:256]``   counter word, zero for cause MISS
``[255:253]``   cause: 1 MISS, 2 EVICT, 3 OVERFLOW
==============  ============================================================

The miss word carries the header: ``[31:0]`` sequence, ``[63:32]``
acknowledge, ``[79:64]`` length, ``[87:80]`` flags, ``[88]`` direction,
``[104:89]`` time, ``[124:105]`` zero, ``[127:125]`` cause.

Export records leave in header order.

Throughput, latency and backpressure
------------------------------------

With ``vrd_ready`` and ``exp_ready`` high, ``hdr_ready`` stays high after the
initial table clear, so one header is accepted every cycle. Each queue offers
an entry from the later of the eighth edge after its header's accepting edge
and the edge that transfers the entry ahead of it. With both readies high, a
header's verdict and its export record, if any, are therefore offered from
the eighth edge after the accepting edge, and the verdict transfer completes
at the ninth (latency 9).

Each queue holds 12 entries, so at most 12 verdicts and at most 12 export
records are held or offered at a time. ``hdr_ready`` is high in the cycle
after an edge exactly when the tables are clear and, after that edge, fewer
than 12 accepted headers are without their verdict's transfer and fewer than
12 without their export record's transfer. A header without an export record
counts in the second figure until its verdict enters the queue, at the eighth
edge after its accepting edge. No verdict or export record is therefore ever
lost, and headers are never dropped while the slice is out of reset.

``hdr_ready`` is driven from registers, so it never depends on ``vrd_ready``,
``exp_ready`` or ``hdr_valid`` in the same cycle. ``vrd_valid`` and
``exp_valid`` do not depend on their readies in the same cycle.

Pass-through
------------

``pt_in_data`` and ``pt_in_side`` sampled at one edge appear on
``pt_out_data`` and ``pt_out_side`` after the next edge (two register stages).
The pass-through has no valid, is not reset, and keeps running while the core
reset is asserted, so the neighbour's bus is unaffected by the slice's resets.

CUSUM detector
--------------

Intervals are timed by a free-running counter of core cycles, so an interval
ends on time whether or not headers arrive. The counter is 0 in the first
cycle in which ``hdr_ready`` is high after the core reset, and interval *k*
covers counter values ``k*P`` to ``(k+1)*P - 1`` with ``P = 1024 * L``, where
``L`` is the CUSUM_INTERVAL register (0 is taken as 1). A header belongs to the
interval of the cycle in which it is accepted. The rules below count
intervals in full, and the INTERVAL register shows the low 16 bits of the
interval number.

A header is counted when it has SYN, FIN or RST set, whatever its flags'
legality and its bank outcome. Its net contribution is ``+1`` for SYN, minus
1 when FIN or RST is set (so SYN with FIN counts 0).

Each group has a word ``(tag, net, y)``: ``tag`` the interval that ``net``
belongs to, ``net`` a signed count saturating at +/-8,388,607, and ``y`` the
statistic at the start of interval ``tag``, saturating at 16,777,215. After
reset every word is zero.

A counted header of interval ``c`` on a word ``(tag, net, y)``:

- when ``tag == c``: ``net = sat(net + delta)``;
- otherwise, with ``gap = c - tag``: ``y = clamp(y + net - gap * DRIFT, 0, 2^24 - 1)``,
  ``net = delta``, ``tag = c``.

This closes the interval ``tag`` and accounts for the idle intervals since.
The gap is counted in full, so the statistic of an idle group only decays,
however long the group stays idle and whatever headers the other groups
receive. The largest L (8,191) gives 8,387,584 cycles, so ``net`` cannot
saturate within one interval.

At the end of interval ``n`` (counter value ``(n+1)*P``) a sweep reads every
group and computes the statistic at the end of ``n``: ``y`` itself when
``tag == n + 1``, else ``clamp(y + net - gap * DRIFT, 0, 2^24 - 1)`` with
``gap = n - tag + 1``, as for a header.
A group whose statistic exceeds CUSUM_THRESHOLD raises its alarm bit. The
sweep reads group ``g`` at counter value ``(n+1)*P + 16 + g``, and all alarm
bits that it finds are set at the edge that ends the cycle with counter value
``(n+1)*P + 160``. A DRIFT or THRESHOLD change that arrives during a sweep may
apply to some of its groups and not to others. Headers of interval ``n + 1``
may close ``n`` for a group before or after the sweep reads it; both give the
same statistic, so the order is free.

The alarm map has 128 sticky bits, cleared only by reset and by
CTRL.ALARM_CLEAR. A verdict's alarm bit is its group's map bit including
every update made at or before the edge that ends the sixth cycle after the
header's accepting cycle. Around a clear the alarm bit of a verdict is free
(the clear's arrival in the core domain is not tied to a core cycle).

After a write to CUSUM_INTERVAL, the end of the running interval is free.
An interval whose counter already exceeds the new length ends within two
cycles of the change reaching the core domain.

APB registers
-------------

APB3, 32-bit. ``apb_pready`` is high in every access phase (no wait states),
but for a read of a status register while the status copy is not fresh (see
Status copy below), and it is low while the APB domain is in reset. ``apb_pslverr`` is 1 for an
unmapped address and for a write to a read-only register, which then has no
effect.

==========  =====================  ====  ============  ==============================================
Offset      Name                   Type  Reset         Content
==========  =====================  ====  ============  ==============================================
``0x000``   ID                     RO    0x46495301    identification
``0x004``   CTRL                   RW    0             bit 0 ALARM_CLEAR: write 1 to clear the whole
                                                       alarm map; reads 1 until the clear has reached
                                                       the core domain, at most 20 APB cycles after
                                                       the write or, for a write during a core reset,
                                                       in the 20 APB cycles before one, or while
                                                       ``core_clk`` is stopped, after the core's
                                                       release or the clock's restart. Other bits
                                                       read 0.
``0x008``   STATUS                 RO    0             bit 0 INIT_DONE: the core domain is out of reset
                                                       and has cleared its tables. It is 1 in every
                                                       word taken from the edge at which
                                                       ``hdr_ready`` rises after the reset.
``0x010``   WINDOW                 RW    0xFFFF        ``[15:0]`` window given to new flows, in bytes
``0x014``   CUSUM_DRIFT            RW    0x0040        ``[15:0]`` drift per interval
``0x018``   CUSUM_THRESHOLD        RW    0x001000      ``[23:0]`` alarm threshold
``0x01C``   CUSUM_INTERVAL         RW    0x03D1        ``[12:0]`` interval length in units of 1,024
                                                       core cycles (0x3D1 is about 1.12 ms)
``0x020``   ALARM0                 RO    0             alarm map bits ``[31:0]``
``0x024``   ALARM1                 RO    0             alarm map bits ``[63:32]``
``0x028``   ALARM2                 RO    0             alarm map bits ``[95:64]``
``0x02C``   ALARM3                 RO    0             alarm map bits ``[127:96]``
``0x030``   HEADERS                RO    0             headers accepted, wraps at 2^32
``0x034``   EXPORTS                RO    0             export records transferred, wraps at 2^32
``0x038``   INTERVAL               RO    0             ``[15:0]`` current interval number
==========  =====================  ====  ============  ==============================================

Unused bits of RW registers read 0 and ignore writes.

The RW registers live in the APB domain. The core domain uses a copy that a
four-phase handshake refreshes continuously, so a write takes effect in the
core domain within 10 APB cycles of its transfer, or of the restart of
``core_clk`` for a write made while it is stopped. The copy is taken whole,
so every header sees either all the old values or all the new ones. Which
header first sees a new value is free. The RO registers STATUS, ALARM0 to
ALARM3, HEADERS, EXPORTS and INTERVAL are a copy that the same kind of
handshake refreshes from the core domain. A read returns a value at most 10
APB cycles old, and the 128-bit alarm map, the counters
and INTERVAL are all taken in the same core cycle.

Status copy
-----------

The status registers are STATUS, ALARM0 to ALARM3, HEADERS, EXPORTS and
INTERVAL. Their copy in the APB domain is in one of three states:

- fresh: the copy has taken at least two words since the APB domain left
  reset, and a word arrived within the last 20 APB cycles. A read returns
  the copy at once, a value at most 10 APB cycles old.
- waiting: fewer than two words have arrived since the APB domain left
  reset, and a word arrived within the last 20 APB cycles or the count of
  20 is still running. The first word after an APB reset may have been
  held by the core domain all through that reset, so it is not returned. A
  read of a status register holds ``apb_pready`` low until the copy is
  fresh or down, and then completes with that state's value. Reads and
  writes of other registers do not wait.
- down: no word has arrived for 20 APB cycles, so the core domain is in
  reset or its clock is stopped. A read returns the reset value of each
  status register (0, so INIT_DONE reads 0) at once.

Ages and counts of the status copy are in ``apb_pclk`` cycles, so the first
reads after a stop of ``apb_pclk`` may return the word taken before it.

The copy leaves the down state with the next word. A read therefore waits
at most 20 APB cycles after the later of the rise of ``apb_pready`` and the
copy's last word: at most 40 APB cycles after ``apb_pready`` rises at the
end of an APB reset if the core domain is running, and after the core's
release from a reset, or the restart of ``core_clk`` after a stop, that had
taken the copy down, up to 20 APB cycles after the first word that follows.
With the core domain running at 893 MHz and ``apb_pclk`` at 100 MHz, a word
arrives about every 7 APB cycles, so the copy is never down and a read after
an APB reset waits about 8 APB cycles.

Resets
------

Both resets are active low and may assert at any time, independently. Each
passes through a synchronizer of its own domain, on assertion as well as on
release. The handshake outputs of a domain (``hdr_ready``, ``vrd_valid``,
``exp_valid`` for the core domain, ``apb_pready`` for the APB domain) fall
just after the second rising edge that samples the reset input low, so a
transfer can still complete at that edge. The logic behind them is reset
one or two edges later. The same delay applies on release, and the outputs rise no
earlier than the logic leaves reset. An APB access that starts while
``apb_pready`` is held low by the reset waits until it rises. So no output changes between clock
edges, and no port completes a transfer on the edge at which its logic is
reset.

Each reset must stay low for at least 8 cycles of its own clock, with that
clock running. The core reset is then seen by every register of the core
domain, the banks included.

Core reset alone:

- headers accepted but not yet given a verdict are dropped, with no verdict
  and no export record; ``vrd_valid`` and ``exp_valid`` fall and the queues
  are emptied;
- the flow tables, the CUSUM table and the alarm map are cleared, and the
  interval counter restarts;
- ``hdr_ready`` stays low until the tables are clear (128 cycles to write
  every set, plus the synchronizers and pipeline). It rises at most 160 core
  cycles after the first edge that samples ``core_rst_n`` high;
- the APB registers keep their values and APB transfers go on. Reads of
  STATUS, ALARM0 to ALARM3, HEADERS, EXPORTS and INTERVAL return the last
  word taken before the core reset for up to 20 APB cycles, and then the
  reset values, with no wait, for as long as the core domain is held in
  reset (the copy is down). After the core's release the first word
  brings the core domain's values; the core's first word is sent 32 core
  cycles after its logic leaves reset. The core takes the RW registers
  up again within 10 APB cycles of its release, which is before ``hdr_ready``
  rises when ``apb_pclk`` runs at 100 MHz;
- the pass-through is unaffected.

APB reset alone:

- every RW register returns to its reset value and a pending ALARM_CLEAR is
  dropped, and traffic goes on. While the APB domain is in reset the core
  domain keeps the values it has. It takes the reset values up within 10 APB
  cycles after ``apb_pready`` rises again. The copy may start in the first or
  a later APB cycle after the release, so nothing may rely on an earlier
  point: the design takes the values about 12 ns after the rise, and a copy
  that started one APB cycle later would take them about 22 ns after it;
- ``apb_pready`` is low during the reset and ``apb_prdata`` is zero;
- after the release, a read of a status register waits until the copy has
  taken a word that the core domain loaded after the APB reset, about 8 APB
  cycles with the core domain running (see Status copy). With the core
  domain held in reset as well, such a read waits until the copy is down,
  20 APB cycles after ``apb_pready`` rises, and returns the reset values.

Both resets together give the sum of the above.

Ports of ``fis_bank``
---------------------

The bank sits behind the top. Its ports are registered inside the bank. Result
outputs are zero while ``rsp_valid`` is low, so that the top can OR the results
of several banks. After a core reset the bank's outputs do not depend on what
its register files read while the reset was asserted: every result comes from
the read that its own request issued, and ``rsp_valid`` stays low until such
a result. What a register file reads during the reset is therefore left free,
and it cannot be seen at the bank's ports or at the top's.

=================  =====  =====  ===============================================
Port               Dir    Width  Use
=================  =====  =====  ===============================================
``core_clk``       in     1      core clock
``core_rst_n``     in     1      the top's synchronized core reset, synchronous
``req_valid``      in     1      request
``req_data``       in     240    request word
``cfg_window``     in     16     window for new flows
``init_done``      out    1      set once the table is cleared after reset
``rsp_valid``      out    1      result
``rsp_verdict``    out    9      ``[2:0]`` code, ``[4:3]`` way, ``[6:5]`` forward
                                 state, ``[8:7]`` reverse state
``rsp_exp_valid``  out    1      the result carries an export record
``rsp_exp_data``   out    384    export record
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ===============================================

The request word is ``[127:0]`` key, ``[134:128]`` set, ``[166:135]``
sequence, ``[198:167]`` acknowledge, ``[214:199]`` length, ``[222:215]``
flags, ``[223]`` direction and ``[239:224]`` time. A request sampled at edge
*E* gives its result at edge *E* + 4, and the bank takes one request every
cycle without stalling. ``init_done`` falls with the reset and rises 128
cycles or more after its release. The bank ignores ``req_valid`` until
``init_done`` is high, and ``cfg_window`` must be stable for a cycle before a
request that uses it.
