Marimba-STC interface
=====================

Marimba-STC keeps 16,384 counter pairs, each a 14-bit packet count and a
24-bit byte count. The link layer updates, reads and read-clears them through
a two-slot command port, and gets read data back on a response port. Every
field that wraps sends a spill record to the wide-counter store in the
bulk-memory partition. A slow register port on its own clock gives software
the status, the parity error log and error injection.

This document is what is seen at the ports and registers of release 2.2. It
is written to verify from. The implementation is described in the Marimba-STC
plan.

Ports
-----

All data ports are synchronous to the rising edge of their clock. Budgets are
given in the plan.

===============  ====  =====  =========  ============================================
port             dir   width  clock      function
===============  ====  =====  =========  ============================================
``clk``          in    1                 core clock, 1.0 GHz
``rst_n``        in    1      async      core reset, active low
``cmd_valid``    in    1      clk        command beat valid
``cmd_data``     in    68     clk        two command slots, slot 0 in bits 33:0
``cmd_ready``    out   1      clk        command beat can be taken
``resp_valid``   out   1      clk        response valid
``resp_data``    out   44     clk        response
``resp_ready``   in    1      clk        response can be taken
``spill_valid``  out   1      clk        spill record valid
``spill_data``   out   16     clk        spill record
``spill_ready``  in    1      clk        spill record can be taken
``reg_clk``      in    1                 register clock, 100 MHz, asynchronous to clk
``reg_rst_n``    in    1      async      register reset, active low
``reg_req``      in    1      reg_clk    register request
``reg_write``    in    1      reg_clk    1 for a write, 0 for a read
``reg_addr``     in    16     reg_clk    byte address
``reg_wdata``    in    32     reg_clk    write data
``reg_ack``      out   1      reg_clk    register acknowledge
``reg_rdata``    out   32     reg_clk    read data, valid while ``reg_ack`` is high
``scan_en``      in    1                 scan shift enable, 0 in functional mode
``scan_in``      in    9      see below  scan chain inputs
``scan_out``     out   9      see below  scan chain outputs
===============  ====  =====  =========  ============================================

Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``reg_clk``. The scan
outputs are driven low in the RTL and are connected when the chains are
stitched after placement.

Command port
------------

A beat is transferred on a rising edge of ``clk`` where ``cmd_valid`` and
``cmd_ready`` are both high. That edge is the acceptance edge of both slots.
``cmd_ready`` comes from a register and never depends on ``cmd_valid`` in the
same cycle. Until a beat is transferred, the link layer may drop ``cmd_valid``
or change ``cmd_data``. Slot 0 is older than slot 1.

Each 34-bit slot is laid out as follows.

=========  ===========  ==============================================
bits       field        meaning
=========  ===========  ==============================================
33:32      opcode       0 idle, 1 update (U), 2 read (R), 3 read-clear (RC)
31:28      tag          returned in the response
27:14      index        counter index; bits 13:11 select the bank
13:0       increment    byte increment of an update
=========  ===========  ==============================================

An idle slot is dropped. The tag and increment of a read or read-clear are
not used, except that the tag is returned. A beat with both slots idle is
accepted and has no effect.

``cmd_ready`` is low from reset until the clear sweep ends, which is 2,048 to
2,064 cycles after ``rst_n`` rises (see Resets). After that it is high unless some
bank queue has fewer than four free entries once the entries of the beat in
the ingress register are counted. Each bank queue holds 14 commands. With
uniform random indices at two updates every cycle it stays high.

Operations
----------

An update adds 1 to the packet count and the increment to the byte count of
its counter, each modulo its field width. A field that passes its largest
value and wraps produces a carry. An update produces no response.

A read returns the counter and leaves it unchanged. A read-clear returns the
counter and sets both fields to zero. Both produce exactly one response.

Operations to one counter take effect in acceptance order, slot 0 before
slot 1 within a beat. A read or read-clear returns the counter as it stands
after every update, read-clear and read accepted before it, and before any
accepted after it. This holds for every sequence of U, R and RC on one
counter, in one beat or across beats, whatever the timing. In particular a
read-clear followed by an update leaves the counter at (1, increment), and a
second read-clear right after a first one returns zero.

Each counter is independent. Operations to different counters, in the same
bank or in different banks, have no effect on each other apart from the
order of their responses.

Response port
-------------

A response is transferred on a rising edge of ``clk`` where ``resp_valid``
and ``resp_ready`` are both high. ``resp_valid`` and ``resp_data`` come from
registers. While ``resp_valid`` is low, ``resp_data`` holds the last response
transferred (zero after reset). Once ``resp_valid`` is high it stays high, and
``resp_data`` stays unchanged, until the transfer.

=========  ==============  ==========================================
bits       field           meaning
=========  ==============  ==========================================
43         parity_error    the stored word failed its parity check
42         read_clear      1 for a read-clear, 0 for a read
41:38      tag             the command's tag
37:24      packets         packet count before the operation
23:0       bytes           byte count before the operation
=========  ==============  ==========================================

Responses of one bank leave in acceptance order. Bank 0 holds indices 0 to
2047, bank 1 the next 2048, and so on. When responses of several banks wait,
the response unit sends the one that reached it first. Responses that reach
it in the same cycle leave in acceptance order when all of them were
accepted within three cycles of one another. Otherwise their order is free,
and the tag identifies each response. A read-clear at the head of its bank's
responses that waits for spill records of its bank (see Read-clear ordering)
takes no part while it waits, and the responses of other banks pass it. It
and the responses of its bank behind it count as reaching the unit on the
edge that ends its wait.

Latency. A read or read-clear into an idle bank is transferred 7 or 8 cycles
after its acceptance edge, and never later than 10, when ``resp_ready`` is
high and no earlier response waits until then. A read-clear of another bank
that waits for records of its bank counts as waiting only from the edge that
ends its wait. For a read-clear the bound also needs that no record of its
own bank waits in the block (see Read-clear ordering). A bank is idle when it
has no queued or in-flight operation, its spill queue is empty and every one
of its response credits has come back. Seen at the ports, a bank is idle once
every response and record of it has been transferred and 48 cycles have
passed since the last of them and since its last acceptance. Every bank is
idle once the block has been sent no command for 256 cycles with
``resp_ready`` and ``spill_ready`` high throughout, because it holds at most
128 waiting reads and sends one response a cycle. In every other case the
latency depends on the load and is not bounded by this document. The
response port sends at most one response a cycle, so reads that meet there
wait in turn.

A read or read-clear into an idle bank reaches the response unit before any
response accepted on a later edge, also while ``resp_ready`` is low, and
leaves before them unless it is a read-clear that waits for records of its
bank. Two sent in one beat to two idle banks, with no earlier response
waiting, reach it in the same cycle and leave in slot order, unless one of
them is a read-clear that waits for records of its bank.

Spill port
----------

A spill record is transferred on a rising edge of ``clk`` where
``spill_valid`` and ``spill_ready`` are both high. ``spill_valid`` and
``spill_data`` come from registers, with the same holding rules as the
response port.

=========  ==============  ==========================================
bits       field           meaning
=========  ==============  ==========================================
15         packet_carry    the packet count wrapped
14         byte_carry      the byte count wrapped
13:0       index           counter index
=========  ==============  ==========================================

An update that wraps one or both fields sends exactly one record, with a
carry bit set for each field that wrapped. No record has both carry bits
clear. Each update wraps a field at most once, because the increment is
smaller than the field. Records are never lost or repeated, whatever the
stall on ``spill_ready``. Records of one bank leave in the order of the
updates that made them. Records of different banks are interleaved
round-robin.

The spill path holds nine records of one bank: four in the bank's own queue,
four in the shared queue and one in the output register. If no record waits
when ``spill_ready`` falls and only one bank makes records, that bank
completes nine updates that wrap before an update at the head of its queue
has to wait, so a read sent to that bank right after the nine is answered
while ``spill_ready`` stays low. A read-clear sent there instead is answered
only after the nine records have been transferred.

For every counter, the wide value is the number of records with that carry
bit times 2^14 (packets) or 2^24 (bytes), plus the counter's current field.
This equals the sum of every update accepted since the block's reset.

When ``spill_ready`` is held low, the spill queues fill, the banks that would
produce a record stop issuing updates, their command queues fill and
``cmd_ready`` falls. Nothing is lost. Reads and read-clears of a stopped bank
wait behind its queued updates.

Read-clear ordering
-------------------

Within one bank, the spill port and the response port are ordered around
every read-clear:

- A read-clear's response is transferred on a later edge than every record
  of its bank made by an update accepted before the read-clear.
- A record made by an update accepted after a read-clear of its bank is
  transferred on a later edge than that read-clear's response.

A wide-counter store that adds each record to its copy of the counter and
clears the copy on a read-clear response therefore counts every update in
the period in which it was accepted. Reads are not ordered with records, and
records and responses of different banks are not ordered with each other.

While a read-clear's response waits, because ``resp_ready`` is low or because
earlier records of its bank have not been transferred, the later records of
that bank wait in the block. They fill the bank's spill queue, the bank
stops issuing updates and ``cmd_ready`` can fall, as when ``spill_ready`` is
held low. Nothing is lost. While the read-clear waits for earlier records
of its bank, the responses of other banks pass it (see Response port).

The device must keep ``spill_ready`` independent of ``resp_valid``, and
``resp_ready`` independent of ``spill_valid``. The ordering then cannot
deadlock, because a response never waits for a record that waits for a
response.

Latency. An update that wraps and a read-clear of the same counter, sent in
one beat (update in slot 0) to an idle bank with no record or response waiting
at the acceptance edge and with ``spill_ready`` and ``resp_ready`` high, leave
as follows. The record
is transferred first and the read-clear's response two cycles after it. The
response is transferred 10 cycles after the acceptance edge, with the
record at 8, and never later than 12. The 10-cycle bound of an idle bank
therefore becomes 12 for this case. The two extra cycles are taken when the
update waits for its read slot.

The read-clear is held only at the response port, not when it is issued.
The merge of Parity and the error log therefore still applies: a read-clear
right behind an update of the same counter takes the updated value in
flight, returns it without reading the stored word, and does not see an
injection armed at that index.

Release 1.0 does not order the two ports, so a record made before a
read-clear can leave after its response and one made after it can leave
before it.

Parity and the error log
------------------------

Each stored word holds the packet count in bits 37:24, the byte count in bits
23:0 and a parity bit in bit 38, which makes the XOR of all 39 bits zero.

- An update that finds a parity error adds to the stored value, writes it
  back with correct parity and logs the error.
- A read or read-clear that finds one returns the stored value with
  ``parity_error`` set and logs the error. A read leaves the word, and its
  error, unchanged. A read-clear writes zero with correct parity.
- An operation that follows another operation on the same counter closely
  enough to take its value in flight (the next operation of the same bank,
  issued within two cycles) does not read the word, checks nothing and logs
  nothing.

The second of two operations on one counter sent in one beat to an idle bank
always takes the first one's value in flight. An operation sent to an idle
bank always reads the word. In every other case it is free whether the later
operation takes the value in flight.

Error injection (register ``INJECT``) makes the next write of an update or
read-clear to the given index store inverted parity. The clear sweep never
takes an injection. If the next operation to that counter takes the value in
flight, as above, the injected error is not seen. An update or read-clear
that does so writes correct parity, so the error is gone, while a read that
does so leaves it in place for a later operation that reads the word.

The error log counts every logged error, up to 65,535, and holds the index of
the first error logged since the last clear. Errors logged by several banks in
one cycle all count, and the lowest bank number among them gives the first
index.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until it sees ``reg_ack`` high. The block raises ``reg_ack`` when the access is
done, with ``reg_rdata`` valid for a read, and holds both until it sees
``reg_req`` low. It drops ``reg_ack`` on the first edge at which ``reg_req`` is
low. The master may raise ``reg_req`` again once it has seen ``reg_ack`` low.
The block takes a request only after it has seen ``reg_req`` low since the
start of its reset or its last acknowledge, so a request raised during the
reset, or while the logic leaves it, is taken once the logic has left reset,
and a request held across a register reset is not taken twice.

An access to ``ID``, ``STATUS`` or an unmapped address, and a read of
``INJECT``, is acknowledged within 4 cycles of ``reg_clk`` after ``reg_req``
rises. A read or write of ``ERR_COUNT`` or ``ERR_FIRST`` and a write of
``INJECT`` cross into the core clock and back, and are acknowledged within 12
cycles of ``reg_clk``. While the core is in reset such an access waits
and completes after the reset.

The addresses are byte addresses. Bits 1:0 and 15:5 of ``reg_addr`` must be
zero for a mapped register. Reads of unmapped addresses return zero, writes to
them and to read-only registers are ignored, and every access is acknowledged.

=======  ===========  ======  ===================================================
address  name         access  contents
=======  ===========  ======  ===================================================
0x00     ID           R       0x5354_4301
0x04     STATUS       R       bit 0 sweep done, bit 1 spill backpressure
0x08     ERR_COUNT    R, W    bits 15:0 error count; a write of any value clears
                              the count and the first index
0x0C     ERR_FIRST    R, W    bit 31 valid, bits 13:0 first index; a write of any
                              value clears the count and the first index
0x10     INJECT       R, W    bits 13:0 index; a write arms an injection at that
                              index, replacing one not yet taken; a read returns
                              the last index written
=======  ===========  ======  ===================================================

Bits that the table does not name read as zero.

``STATUS`` bit 0 is 0 from a core reset until its clear sweep ends, and 1
after it. Bit 1 is 1 while the shared spill queue is full, with four records
behind the output register. Both are sampled through synchronizers, so they
show the core state of two to three ``reg_clk`` cycles before the read.

A read of ``ERR_COUNT`` or ``ERR_FIRST`` returns a snapshot of both fields that
the core takes when the request arrives, so the two are consistent with each
other and with every error logged before the snapshot.

Resets
------

Both resets are active low and may assert and release at any time. Each is
synchronized to its own clock, both on assertion and on release, so every port
changes only on an edge of its clock. Both clocks must run during a reset.
Outside a reset either clock may stop. While ``clk`` is stopped, accesses to
``ID``, ``STATUS``, unmapped addresses and reads of ``INJECT`` are still
answered, and a crossing completes once both clocks run.

Core reset, ``rst_n``. The minimum length is 64 cycles of ``clk``.

- Three to four edges after ``rst_n`` falls, ``cmd_ready``, ``resp_valid`` and
  ``spill_valid`` go low on one edge, and ``resp_data`` and ``spill_data``
  become zero on that edge. The logic behind them enters reset one cycle
  later.
- The reset discards every queued and in-flight command, every waiting
  response and spill record, the error log and an armed injection. The counter
  contents are lost.
- After ``rst_n`` rises, the logic leaves reset four to five cycles later and
  every bank writes zero with correct parity to all of its 2048 words, one word
  a cycle. ``cmd_ready`` rises on the cycle after the sweep ends and
  ``STATUS`` bit 0 becomes 1.
- The register domain keeps running. A register access that crosses into the
  core waits while the core is in reset, and the last snapshot stays in place
  until a new request arrives.

Register reset, ``reg_rst_n``. The minimum length is 4 cycles of ``reg_clk``.

- Three to four edges after ``reg_rst_n`` falls, ``reg_ack`` goes low, and the
  register logic enters reset one cycle later. An access in progress is
  abandoned and ``INJECT`` reads zero again.
- The core keeps running. The counters, the error log and an injection that
  has already crossed into the core are unaffected. A crossing that the
  register side had started is finished by the core side, and a new crossing
  starts only after the core side has answered the old one.
- After ``reg_rst_n`` rises, the register logic leaves reset four to five
  cycles later. No request is taken or acknowledged before then, and the
  next one is taken as section Register port describes.

Both resets together behave as each alone. The minimum core reset is longer
than the snapshot crossing, so a snapshot that is being captured when the core
reset asserts is captured whole before the core side can change it again.

A read of ``ERR_COUNT`` or ``ERR_FIRST`` that is requested before a core reset
and acknowledged after it returns either the log as it stood when the core
entered reset or the log after the reset, and both fields always come from
one snapshot. Which of the two depends on whether the acknowledge reached the
register side before the reset cleared it, so a read whose snapshot was taken
just before the reset is served again from the cleared log.
