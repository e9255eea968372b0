Marimba-STC plan
================

Marimba-STC is the statistics counter engine of one quarter of the lookup
memory device. It keeps 16,384 packet and byte counter pairs in eight
single-port SRAM banks of 2048 words (``fakeram7_2048x39``) and takes two
commands a cycle at 1.0 GHz. Each bank runs a read-modify-write pipeline that
takes one operation every two cycles, so the eight banks give four operations
a cycle of raw capacity against the two that the link layer sends. The block
is one flat level, ``marimba_stc``, on ASAP7. What the ports and registers
show is given in the Marimba-STC interface document. This document is the
implementation.

Units
-----

===================  ================================================================
module               function
===================  ================================================================
``marimba_stc``      top level: reset synchronizers, hub, eight banks, registers
``stc_pkg``          sizes, opcodes and record layouts
``stc_ingress``      command capture, bank decode, queue credits, ``cmd_ready``
``stc_bank``         one bank: queue, pipeline, clock gate and SRAM
``stc_bank_queue``   command FIFO of ``QUEUE_DEPTH`` entries with two write ports
``stc_bank_pipe``    slot schedule, hazard window, parity, dual add, write-back, sweep
``stc_spill``        spill queue of each bank, hub FIFO and spill output register
``stc_response``     response queue of each bank, oldest-first select, output register
``stc_errlog``       parity error count and first index in the core domain
``stc_regs``         register port, crossings to and from the core domain
``stc_sram``         wrapper of ``fakeram7_2048x39``
``stc_clock_gate``   wrapper of the ASAP7 integrated clock gate, test enable on ``scan_en``
``stc_sync``         two-flop synchronizer
``stc_reset_sync``   reset synchronizer
===================  ================================================================

Sizes
-----

=====================  =====  ==================================================
parameter              value  reason
=====================  =====  ==================================================
``QUEUE_DEPTH``        14     bank command queue, see Sizing
``RESP_DEPTH``         4      response queue of a bank, covers the credit loop
``SPILL_DEPTH``        4      spill queue of a bank, covers the local stop
``SPILL_HUB_DEPTH``    4      hub spill FIFO
=====================  =====  ==================================================

A bank queue entry is 35 bits wide: opcode, tag, word address (11 bits),
increment and a 4-bit acceptance stamp. The stamp is the ingress cycle count
modulo 8 and the slot number, and orders responses that reach the hub in the
same cycle.

Bank pipeline
-------------

The SRAM port alternates between a read slot and a write slot. A phase flop
in each bank toggles on every edge of the bank clock. On a read edge the bank
may issue the operation at the head of its queue. On a write edge the SRAM
writes the result of the operation issued three edges earlier. Because the
write lands three edges after the read, and the next read of the bank is two
edges after it, an issuing operation can only meet the write of the operation
issued just before it. The hazard window is that one comparison.

The schedule of operation X issued on read edge E0, with Y issued on E2:

=====  ===================================================================
edge   what happens
=====  ===================================================================
E0     SRAM reads X's word; X enters stage 1
E1     SRAM write slot (the operation issued on E-2); X's read data and
       operation enter stage 2
E1-E2  add stage of X: select the SRAM word or the forwarded write value,
       dual add with carries, parity check of the SRAM word
E2     X's results enter stage 3; Y is issued and compared with X
E2-E3  parity generation of X's write value, write data at the SRAM pins
E3     SRAM writes X's word; X's response enters the hub response queue and
       its spill record enters the bank's spill queue
E3-E4  add stage of Y, which takes X's write value if the words match
=====  ===================================================================

Stage 3 loads only when stage 2 holds an operation, so it keeps the last
write value for the next operation's add stage. Each operation carries two
values: the response value (the counter before it) and the write value (the
sum after an update, zero after a read-clear, the response value after a
read). Only the write value is forwarded. A read does not write the SRAM.

An operation issues on a read edge when its bank is not sweeping and

- a read or read-clear holds a response credit;
- an update finds room in the bank's spill queue for its own record and for
  one from every update already in flight (stages 1, 2 and 3).

The updates in flight are those in stage 1, stage 2 and stage 3 before its
write edge. On a read edge that is at most the operation in stage 2. The stop
uses the spill queue's occupancy before the edge, so a record that leaves on
the same edge does not free a place in time. An entry written into an empty
queue on an edge issues on the next read edge at the earliest, which is the
queue bypass.

The bank holds ``RESP_DEPTH`` response credits. It spends one on issuing a
read or read-clear and gets it back one cycle after the hub sends a response
of the bank. The loop from issue to the credit's return is six cycles, so
three credits sustain a read every two cycles, and four leave a spare.

Latency of a read into an idle bank:

===================================================  ======
step                                                 cycles
===================================================  ======
acceptance edge, ingress register                    0
decode, transport and bank queue write               1
wait for the read slot                               0 or 1
SRAM read                                            1
stage 2 register                                     1
stage 3 register                                     1
transport to the hub response queue                  1
response output register                             1
transfer                                             1
acceptance to transfer                               7 or 8
===================================================  ======

Ingress and credits
-------------------

The ingress register sits beside the north pins and takes both slots on the
acceptance edge. In the next cycle it decodes the bank of each slot and
drives the entries to the bank queues, which write them on the following
edge. The ingress keeps a free count for each bank queue, lowered by the
entries of the beat in the ingress register and raised by the credits that
the banks return when an entry issues. ``cmd_ready`` is a register, set when
every bank has at least four free entries after the beat in the ingress
register: two for the beat that may be taken on the next edge, and two for the
beat that the register may take on this one.

Spill path
----------

Each bank has a spill queue of ``SPILL_DEPTH`` records beside its pipeline.
The hub moves one record a cycle from the bank queues, chosen round-robin,
into the hub FIFO, and from there into the spill output register. A bank stops
issuing updates while its spill queue could not take a record from each of
its in-flight updates and the one being issued. Reads and read-clears make no
record and are not stopped, but they wait in the queue behind a stopped
update.

Response path
-------------

Each bank has a response queue of ``RESP_DEPTH`` entries at the hub. The hub
counts the cycles in which at least one response arrives, and stamps every
arriving response with that count. The oldest waiting head leaves first, by
its arrival count, compared as section Order among banks describes. Ties are
broken by the acceptance stamp. The response output register loads whenever
it is empty or being transferred.

Error log and registers
-----------------------

Every bank sends its parity errors to the error log in the core domain, one
cycle after stage 3. The log adds the number of errors of the cycle to a
saturating 16-bit count and keeps the first index.

The register block runs on ``reg_clk``. Accesses to the core domain (the
snapshot of the error log, its clear, and an injection) use one four-phase
request and acknowledge crossing. The register side raises the request with
its command and index held, the core side sees it through a two-flop
synchronizer, acts once, raises the acknowledge and holds it until the
request falls. The register side sees the acknowledge through a two-flop
synchronizer, captures the snapshot, which is held stable from before the
acknowledge rose until after the request falls, and then drops the request.
The snapshot flops have no reset, so they change only on a new request.
``STATUS`` bits cross through two-flop synchronizers. An injection arms the
bank that the index selects. The bank disarms itself on the write that takes
it, so two writes close together cannot both take it.

Resets
------

The kit has no scan flop with an asynchronous clear, so every register that
needs a reset has a synchronous one. Each domain has a synchronizer of two
plain flops that stay out of the scan chains. Its output resets the port
registers (``cmd_ready``, ``resp_valid``, ``spill_valid``, ``reg_ack``) on an
edge of their own clock. One register stage more gives the reset of the logic
behind the ports: one register at the hub and one for each bank pair, all at
the same depth. The ports therefore close one cycle before the logic behind
them enters reset, and no port changes between edges.

Minimum lengths:

- Core: two synchronizer edges, the logic stage, one edge through the bank
  clock gate, and one reset edge in the gated pipeline make 5 cycles. The
  snapshot crossing needs the core reset to outlast a capture on the register
  side, which is two synchronizer cycles and one capture cycle of ``reg_clk``
  (30 ns). We set 64 cycles of ``clk``.
- Register: two synchronizer edges, the logic stage and one reset edge make 4
  cycles of ``reg_clk``.

A bank's clock gate is enabled during its reset, so its gated registers see
the reset. The sweep counter starts when the bank's reset is released and
writes one word each cycle for 2,048 cycles.

Clocking
--------

``clk`` enters at the west edge and runs on M5 and M6 to the centre of the
core. The tree serves the hub, the eight bank channels and the SRAM clock
pins, which hang on the register tree. Every clock net above the last buffer
level is routed on M5 and M6. Each bank's clock gate serves its pipeline and
SRAM and is enabled while the bank has a queued, in-flight or sweep
operation, or is in reset. The queue, credits, spill queue and response
handshakes stay on the free-running clock. ``reg_clk`` serves only the
register block at the west end.

Timing budget at SS, 0.63 V, 100 C
----------------------------------

The period is 1000 ps, less 30 ps of setup uncertainty and 5% derate on each
path. The SRAM has only a typical view, which is derated by 10%, so its
figures are estimates.

====================================================  ============
path                                                  estimate
====================================================  ============
SRAM clock to read data (218 ps, derated)             240 ps
stage 2 to stage 3: forward select and 24-bit add     300 ps
parity check over 39 bits, in parallel with the add   240 to 310 ps
stage 3 to the SRAM pins: parity generation, 50 ps    350 ps
setup
transport over 200 um with repeaters                  150 ps
====================================================  ============

The SRAM needs 50 ps of hold at every corner, against about 35 ps of clock to
output from a flop at FF, so its inputs need hold buffers in front of its
pins.

Floorplan
---------

The outline is 12:1 with the long edges north and south. The SRAMs are 20.33
by 166.6 um, and all 92 signal pins are 24 nm M4 squares on one long side. M4
runs horizontally only, so a pin is reached only by an M4 wire that crosses
the macro's vertical edge. The SRAMs therefore stand upright (R0 or MY), and
the core is one SRAM high: 618 rows of 0.27 um, 166.86 um. With a margin for
the power grid the die is about 170 um high, and at 12:1 about 2,040 um long.

The core is sized at 52% utilization (cells and SRAMs over the core, at the
floorplan) and placed at the west end. With 27,100 um2 of SRAM and about
7,000 um2 of cells it is about 390 um wide. The rest of the outline has no
rows and carries only the power grid and the reserved tracks.

- The SRAMs form four facing pairs. In each pair the left SRAM is mirrored
  (MY) so that both pin edges face a shared channel, which holds the
  pipelines of both banks.
- From west to east: the register block and reset synchronizers, banks 0
  and 1, banks 2 and 3, the hub, banks 4 and 5, banks 6 and 7.
- The reset register of each bank pair stands in that pair's channel, and
  the hub's in the hub.
- The link layer pins are on the north edge above the hub, the spill pins on
  the south edge below it, on M5. The register port, clocks, resets and scan
  pins are on the west edge, on M4. No pin lies on a reserved track.
- Buses between the hub and the channels cross the SRAMs on M6 and M7.
- Every fourth track of M6 and M7 is blocked over the whole outline.
- Cells with five or more signal pins get one site of padding on each side.

Scan and power
--------------

Full scan with muxed flops (SDFH). Chains 0 to 7 hold the ``clk`` flops,
stitched by location and balanced within 10%. Chain 8 holds the ``reg_clk``
flops. The reset synchronizer flops are left out. In ``shift`` both clocks run
at 100 MHz, ``scan_en`` is 1 and both resets are inactive. ``scan_en`` gets a
buffer tree.

Power straps are on M8 and M9 only, joined to the M1 and M2 rails and to the
SRAMs' M4 supply pins. The supply pins are on M9. Static drop is within 2.5%
on each rail, with each SRAM counted at 3 mW.

The M9 straps run north to south over the whole die on a 10.24 um pitch for
each net, and the chip's straps on the same pitch join them at the north and
south edges. Sign-off therefore feeds each strap at both of its ends. Every
rail has a one-cut stack up to each M9 strap of its net that crosses it. The
M8 straps, 0.12 um wide every 40 rows for each net, lie between two rails and
only tie the M9 straps together, because a rail under an M8 strap gets no
stack to M9. The
via stacks keep their metal clear of the reserved tracks by the spacing that
its width needs (72 nm on M6 and M7 for metal wider than a wire), and a
stack that would meet a reserved M6 track is jogged above its lowest via.

Sizing
------

The queue depth sets most of the area. A queueing estimate gives 2.0 updates
a cycle at 12 entries, 1.985 to 2.0 at 10 and 1.78 to 1.99 at 8. The depth is
chosen from the placed cell count, nearest 48,000 placed instances, and no
lower than the depth at which the workload run reaches 2.0. We count placed
instances without taps, as the sign-off's placement figure does, because the
tap count follows the row pieces beside the macros and not the logic.

We placed the design at three depths with the same flow (runs/ gives the
record). Each entry of the eight queues costs about 1,300 placed cells.

=====  ================  ==============  ====================  ================
depth  synthesis cells   placed cells    placed func slack     workload figure
=====  ================  ==============  ====================  ================
12     32,326            45,242          +73.5 ps              2.000
14     34,656            47,858          +55.5 ps              2.000
16     37,032            50,360          -138.6 ps             not run
=====  ================  ==============  ====================  ================

Depth 14 comes nearest 48,000 and sustains 2.0, so ``QUEUE_DEPTH`` is 14.
These placed counts include a tie cell on every scan input, which stitching
removes: the routed layout has 42,418 cells without taps and 52,620 with
them.

Hand-off views
--------------

``make views`` writes the abstract LEF, a Liberty model and a SPEF at each
corner, the netlist and the SDCs. The ``views-readback`` check of ``make
checks`` reads each of them back in a session of its own and holds the
models at SS and FF to flat timing of the netlist with its SPEF.

Abstract
~~~~~~~~

The chip routes over the block on the reserved tracks (every fourth track of
M6 and M7) and on every layer that the block leaves empty east of its rows.
The abstract's obstructions are therefore drawn from the block's own shapes,
layer by layer, and not over the whole outline:

- On M1 to M7 the shapes are merged and every gap narrower than 10 um
  (``ABSTRACT_CLOSING`` of 5 um on each side) is closed, so the logic area is
  covered in one piece and no chip wire threads between the block's wires.
- On M6 and M7 each reserved track is cut out again over its wire width and
  the layer's spacing on either side (48 nm from the centre line), so a
  minimum-width chip wire on the track meets no obstruction within spacing.
- M8 and M9 are written shape by shape. The M9 straps are the supply pins.

On the final layout this gives 22,003 rectangles. M1 to M5 cover 96 to 99%
of the core's box, M6 and M7 61% (the reserved tracks take 37.5%), and east
of the rows only M8 carries obstructions. Part (d) of the rule report reads
the written LEF and fails on an obstruction within a wire and its spacing of
a reserved track, or east of the rows on a layer that the block does not use
there.

Model tolerance
~~~~~~~~~~~~~~~

The models are written by the layout tool, which also times the flat netlist
for the comparison, so both sides share one delay calculator and one reading
of the SPEF. The model's checks are compared at 0 ps slew on the clock and
data ports, which are index points of its tables, because the model SDC has
no driving cell. Its clock-to-output delays are read at the net load of each
port (5.2 to 5.6 fF on the link and spill ports, 10.2 fF on the register
port), which lies between the first two load points of the tables, so a
straight line stands for a curved delay there. The written values are rounded
to 0.01 ps. The tolerance (``VIEWS_TOLERANCE``) is 2.0 ps: the load
interpolation, worst on the clock-to-output arcs, plus the rounding.

The net load holds the block's own wire to the pin, which the model also
carries as the pin's capacitance, and a top's timer adds that capacitance
to the net that the block drives. Up to b15acf1 the check read each arc at
the net load plus the model pin's capacitance, so it counted that wire
twice. The release 1.x outputs carry at most 0.66 fF of it; release 2.0's
carry up to 8.43 fF (``spill_data[14]``, 13.43 fF of net load), and 217
of its output arcs at SS and FF, on 46 ports, failed on that reading, up to
24.48 ps off. Read at the net load, every arc lies within 1.03 ps
(runs/views_readback_2_0.rst).

The worst differences (model less flat, in ps) on the views of the final
layout in the working tree at commit 87cc51a, whose layout equals that of
the clean-checkout run at 009b84e:

=======================  ==========  ==========  ==========  ==========
group                    setup       hold        late        early
                         SS / FF     SS / FF     SS / FF     SS / FF
=======================  ==========  ==========  ==========  ==========
``cmd_*``                -0.0/+0.0   +0.0/-0.0   +1.0/+0.6   +0.5/+0.3
``reg_*``                +0.7/+0.6   +0.0/-0.0   +0.7/+0.4   +0.5/+0.3
``resp_*``               +0.0/-0.0   +0.0/+0.0   +1.8/+0.9   +1.3/+0.7
``spill_*``              -0.0/+0.0   -0.0/+0.0   +1.1/+0.7   +0.7/+0.4
=======================  ==========  ==========  ==========  ==========

Late and early are the clock-to-output delays. The reset inputs ``rst_n``
and ``reg_rst_n`` are not compared, because their constraint is a maximum
delay that ignores clock latency, which a check arc of the model cannot
express. The open timer, on the same netlist and SPEF, computes some stage
delays differently (4.4 ps on one AO32x1 stage of the ``reg_addr`` path). One
run of the same comparison with the open timer on those views found the model is up to 5.6 ps pessimistic at the
setup of ``reg_addr`` (SS) and 5.2 ps at the hold of ``cmd_valid`` (SS), and
up to 1.3 ps optimistic on the early clock-to-output delays. The chip should
allow 2 ps of hold margin at the block's outputs for this.

Release 1.1: read-clear ordering
--------------------------------

Release 1.1 orders the spill port and the response port around every
read-clear, bank by bank, as the Marimba-STC interface states in section
Read-clear ordering. We hold the response at the hub and leave the issue
alone, so the bank pipelines, their clock gates and the in-flight merge are
those of release 1.0. The change adds ``stc_rc_order`` (instance
``u_rc_order``) at the hub and touches ``stc_spill``, ``stc_response`` and
``marimba_stc``.

Where the rules are enforced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Rule A is enforced at the response queues. A read-clear's response waits
  at the head of its bank's queue until every earlier record of the bank has
  been transferred. ``response_hold[b]`` masks ``head_valid[b]`` in
  ``stc_response``, and the responses of other banks pass the held
  read-clear (see Order among banks). A plain read is never held.
- Rule B is enforced at the spill queues. A record made after a read-clear
  of its bank that is still outstanding waits at the head of the bank's spill
  queue until that response has been transferred. ``record_hold[b]`` masks
  ``bank_nonempty[b]`` in ``stc_spill``, so the hub round robin skips the
  bank.

Records in the hub FIFO and the spill output register are never held. They
left their spill queue with no read-clear ahead of them, so they are older
than every outstanding read-clear of their bank.

Accounting
~~~~~~~~~~

=====================  =========  ==================================================
register               flops      contents
=====================  =========  ==================================================
``outstanding[b]``     8 x 3      read-clears of bank b at the hub: +1 when one
                                  enters the bank's response queue (stage 3,
                                  ``bank_resp_valid[b]`` with ``read_clear``), -1
                                  when one is transferred at the response port
``ahead[b][s]``        8 x 4 x 3  ``outstanding[b]`` after this cycle's transfer,
                                  taken when a record enters slot s of the bank's
                                  spill queue, then -1 at every transfer of a
                                  read-clear of bank b, not below 0
``waiting[b][s]``      8 x 4      ``ahead[b][s]`` above 0, kept in a flop of its
                                  own so that the round robin reads it without a
                                  compare
``earlier[b]``         8 x 4      records of bank b in the block made before its
                                  oldest outstanding read-clear (every record of
                                  the bank when none is outstanding): +1 for a
                                  record made with ``outstanding`` at 0, -1 for a
                                  record of the bank transferred at the spill
                                  port, and the number of its records with
                                  ``ahead`` at 1 when the oldest read-clear is
                                  transferred
``out_read_clear[b]``  8          the response output register holds a read-clear
                                  of bank b, loaded with the register
=====================  =========  ==================================================

The holds are combinational on these registers and on release 1.0 registers:

- ``record_hold[b]`` is high while the head record of bank b's spill queue
  has ``ahead`` above 0 (``waiting`` of the head slot).
- ``response_hold[b]`` is high while a read-clear is at the head of bank b's
  response queue (the queue's count is not zero, since an empty queue's head
  slot still holds an old response) and ``earlier[b]`` is above 0.

While the output register holds a read-clear of bank b and the next
read-clear of the bank is at the head of its queue, ``stc_response`` stops
every queue for that cycle. ``earlier[b]`` still counts for the read-clear
in the output register and is reloaded for the next one on the edge that
transfers it. Stopping every queue keeps the next read-clear's place among
the banks, and it costs one cycle between two read-clears of one bank that
leave back to back.

``earlier`` keeps the hold off the hub FIFO. A first patch scanned the FIFO
and the spill queue for records of the bank on every cycle, and its routed
trial missed setup by 193 ps on the path from ``resp_credit`` through the
hold and the oldest-first select to ``resp_data``. ``earlier`` is updated
with ``spill_ready``, which only reaches its own flops, never the response
output register.

Three bits are enough for each read-clear count. At most five read-clears of one bank
are outstanding, four in its response queue (``RESP_DEPTH``) and one in the
output register. ``earlier`` reaches at most nine, the records that the
spill path holds for one bank.

All the accounting runs on the free-running ``clk`` and is reset by the hub
reset. A flop on a bank's gated clock would miss the transfer that ends a
read-clear when the bank has gone to sleep, which is the normal case when
``resp_ready`` is low. Its count would then never fall, and the bank's
records would be held for good.

Transport
~~~~~~~~~

The bank's stage-3 outputs reach the hub queues as in release 1.0. A bank's
stage 3 holds one operation and loads at most every other cycle, and an
operation makes either a record or a response, so a record and a response of
one bank never arrive in the same cycle. A record that enters its spill
queue therefore takes ``outstanding`` after this cycle's transfer and needs
no term for a read-clear arriving with it.

Timing of the hold
~~~~~~~~~~~~~~~~~~

The holds do not use ``spill_ready``. A record transferred at edge t lets
the read-clear leave its queue at t+1, and the response is transferred at
t+2 with ``resp_ready`` high. An update that wraps and a read-clear of the
same counter in one beat to an idle bank, with both ready inputs high, run
as follows (A is the acceptance edge):

=====  ==============================================================
edge   what happens
=====  ==============================================================
A      beat accepted, update in slot 0, read-clear in slot 1
A+2    update issues (A+3 when it waits for its read slot)
A+4    read-clear issues and takes the update's value in flight
A+5    record enters the bank's spill queue
A+6    record enters the hub FIFO
A+7    record enters the spill output register, read-clear's response
       enters the response queue and is held
A+8    record transferred
A+9    read-clear leaves its queue
A+10   read-clear's response transferred
=====  ==============================================================

Release 1.0 would transfer this response at A+9, so the ordering costs one
cycle here. A read-clear into an idle bank with no record of its bank in
the block is never held and keeps its 7 or 8 cycles. Holding the issue
instead would have returned the response at about A+15 and lost the merge.

Order among banks
~~~~~~~~~~~~~~~~~

The response unit picks the oldest waiting head by its arrival count, which
is compared modulo 128 and is only valid while the waiting heads lie within
64 counts of each other. A read-clear held for records takes no part in the
select, and the responses of other banks pass it. With the count it was
stamped with, it would fall more than 64 counts behind while
``spill_ready`` is low, and three waiting heads could then form a cycle with
no oldest one. The fallback would find no earliest head either, and the
output register would load a response of zeros without popping a queue.

The held bank's responses therefore take a fresh count. While
``response_hold[b]`` is high, ``fresh[b]`` takes the count given to the
responses that arrive on that edge, and ``covered[b]`` the number of
responses in the bank's queue after it. Once the hold ends, the first
``covered[b]`` responses of the queue use ``fresh[b]`` in the compare
instead of their stored count, and ``covered[b]`` falls by one at each pop.
The read-clear and the responses behind it thus count as arriving on the
edge that ends the wait, together with the responses that arrive on that
edge. When a hold ends after an edge on which no response arrived, the
count steps once more, so that later responses do not tie with the
released ones.

The counts of the waiting heads then lie within 40 of each other. A valid
head is passed only by older ones, so between two valid heads lie at most
31 arrival edges of younger waiting responses and one extra step for each
bank whose read-clear was released, eight at most. A 6-bit count is valid
only within 32 counts and is not enough, so the count has seven bits.

============================  =====  ===========================================
register                      flops  contents
============================  =====  ===========================================
``fresh[b]``                  8 x 7  count of the last edge of the bank's hold
``covered[b]``                8 x 3  responses of the bank that take ``fresh[b]``
``held[b]``, ``arrived``      9      hold and arrival of the last edge, for the
                                     extra step
============================  =====  ===========================================

Cost
~~~~

The figures are from the trial ECOs on the routed release 1.0 database
(runs/eco_1_1.rst): run 6 at a09a644, on which the bounds below were set,
and run 7 at 3a171e4, whose patch also gates the read-clear bit of an empty
response queue (design review, finding 30).

=================================  ==================  ==================
item                               run 6               run 7
=================================  ==================  ==================
new flops, all on ``clk``          187                 187
patch cells, flops included        1,560               1,583
cells added (patch and repair)     2,223               2,349
cells removed, resized, moved      0, 0, 0             0, 0, 0
nets rerouted (sign-off count)     2,655               in runs/release_1_1.rst
=================================  ==================  ==================

Each bank has 3 + 12 + 4 + 4 new flops (``outstanding``, ``ahead``,
``waiting``, ``earlier``) and ``out_bank_q`` adds 3, so 187 in all. The
scan chains of ``clk`` hold 8,382 flops in release 1.0 and 8,569 with the
change. A read-clear behind a wrapping update of the same counter in one
beat is transferred 10 cycles after acceptance, with the record at 8 (bench
run ``read_meet``).

The configuration ``marimba_stc_eco1`` bounds the final run at 2,450 cells
added and 2,920 nets rerouted, 10% above run 6. A run above either bound
has grown the patch or its repair, and is read before it is accepted.

ECO
~~~

The change is made as an ECO on the routed and filled release 1.0 database,
by ``make eco`` (flow/eco1.tcl), not by a new run of the flow:

- The patch logic (``stc_rc_order`` and the two holds) is synthesized on its
  own, with the outputs of release 1.0 registers, the buffered
  ``resp_ready`` and ``spill_ready`` and the empty nets of the queues as its
  inputs (eco/stc_rc_order_eco.sv). eco/patch_edits.py hooks it to the
  routed netlist. The only existing pins that move are the loads of the
  eight response empty nets and those loads of the eight spill empty nets
  that choose the hub's bank; the spill stop of the banks reads the same
  nets and keeps them. Whole fan-in cones are not replaced, so the queue
  head multiplexers and the signed-off worst path (bank 7's queue read
  pointer to its count) keep their cells.
- New cells are placed at the mean of the pins they connect to and
  legalized with every release 1.0 cell fixed. The fill is lifted for that
  and put back in its old places, except where a new cell now stands (10,122
  fill cells in run 7).
- The new flops are scan flops, each clocked from the nearest leaf net of
  the free-running ``clk`` tree (a leaf reached from the ``clk`` port
  through buffers and inverters only, four new flops a leaf at most), and
  each joins the ``clk`` chain whose flop is nearest, with a share of 24
  flops a chain. The chains then hold 1,066 to 1,072 flops.
- Repair of slew, load, setup and hold works with every release 1.0 cell
  and every untouched net held and fixed, so it buffers the touched nets
  and sizes only new cells. The router shifts cells that stand in its way,
  so every release 1.0 cell is fixed while it runs too.
- Routing is incremental: the wires of every net whose pins changed are
  taken out and routed again, with no router violation in the trial.
- Equivalence of the ECO netlist with the synthesis of the patched RTL,
  clocks and clock gates included, proves the patch (sign-off ``equiv`` and
  ``rtl``, and the project's equivalence step). The full sign-off then runs
  on the ECO database.

Release 1.2: static drop margin
-------------------------------

Budget
~~~~~~

The chip's grid drop up to the block's M9 straps adds to the block's own, and
the two share one bound of 2.5% on each rail. Release 1.1 uses 2.44% on VDD
(17.07 mV) and 1.90% on VSS (13.33 mV) in its sign-off run, which leaves the
chip 0.06 points on VDD. Release 1.2 keeps the block within 2.0% on each rail
(14.0 mV of the 0.7 V that the drop check uses), so that the chip keeps 0.5
points. The sign-off configuration ``marimba_stc_eco2`` holds the block to
2.0% as a goal, since the locked limit stays at 2.5%.

Release 1.2 is a metal-only ECO on the routed release 1.1 database, as a
grid fix is made once the base masks are out: every cell, fill and tap cell
keeps its master, orientation, place and connections, the netlist is
release 1.1's, and only wires and vias are added.

Cause
~~~~~

The drop map (runs/, drop map of release 1.1) reads the 1.1 sign-off run's
own ``ir`` results. On VDD 5,446 pins (801 of them on logic cells) are above
2.0%, all in the hub and the bank-pair channels beside it, between x 100 and
277 um, and all above the first M8 VDD strap at y 13.4 um. The worst pin is
the hub clock buffer ``clkbuf_4_10__f_clk`` at (154.386, 17.010), 17.07 mV.
Of that, 1.64 mV lie in its rail, 2.23 mV in the one-cut stack of its rail at
x 158.48 and 13.20 mV in the straps and feed. In the solver's network the
VDD strap there carries 0.38 mA just below the first M8 strap and 0.02 mA
just above it, and its nodes above that strap join the south feed only
through one resistor 151 um long, so the hub rows hang on the north feed,
155 um away. The layout's strap is one M9 rectangle from edge to edge; the
step is in the solver's network of it, and it is what sign-off measures.

VSS is within 2.0% (13.33 mV at a fill cell in the channel of banks 4 and
5, 5.5 mV of it in a rail that reaches 6.45 um from its stack), and its
straps carry current from both ends. Release 1.2 adds no VSS metal.

The new metal
~~~~~~~~~~~~~

Rails and stacks hold 3.9 of the 17.1 mV, so more stacks or rails would not
bring the hub under 14.0 mV. The change adds vertical M9 conductance from
both die edges to every M8 VDD strap over the core:

- A second VDD strap on M9 beside each of the 36 VDD straps over the core
  (centres from 2.16 to 373.46 um), 1.44 um wide, centred 2.56 um east of
  the old strap's centre. It keeps 1.04 um from the old VDD strap and from
  the VSS strap east of it, above the deck's 1.0 um for M9 edges of 1 um and
  longer (M9.S.8), and stays under the 2.0 um maximum width (M9.W.5).
- It runs from 1.6 um above the south die edge to 1.6 um below the north
  one, the ends of the feed squares of the supply pins, so it stops short of
  both die edges.
- An M9 bridge 1.8 um tall joins it to the old strap at each end, next to
  the feed square, so it is fed through the old strap and nothing else. The
  joined shape stays under 2.0 um wide everywhere.
- A via of 12 cuts joins it to each of the 16 VDD M8 straps that it crosses
  (576 vias). The cuts are 40 nm on the 114 nm pitch of release 1.0's M8 to
  M9 vias; the via is a new definition of the same rule, 12 cuts wide for
  the 1.44 um strap where release 1.0's has 14 for 1.6 um.

In the layout this more than doubles the M9 width of each VDD column over
the core (1.6 to 3.04 um), and every M8 VDD strap gets a second path from
both feeds. In the solver's network the new strap is a shape of its own,
whose nodes join its vias at the M8 crossings, so the hub rows reach the
south feed through it and the M8 straps.

Rules kept
~~~~~~~~~~

- Every M9 supply pin of release 1.1 stays as it is. The new metal is a
  special wire of VDD, not part of a pin, so the feed points of sign-off
  (signoff/marimba_stc.power.toml) stay those of release 1.1, and
  ``[frozen]`` pins covers it. The ECO stage compares the supply pin boxes
  before and after, and stops on a difference.
- Power straps stay on M8 and M9. The change adds no stack, so no metal
  below M8 and nothing near the reserved M6 and M7 tracks or the SRAM pins;
  the jog of finding 20 does not arise.
- Clock trunks stay on M5 and M6 and signals on M2 to M7. No signal wire is
  on M8 or M9, so the new metal meets no signal net, and the ECO stage finds
  none to reroute (it would reroute any it found, incrementally).
- The rule report (trunks, padding, reserved tracks and the abstract) runs on
  every trial and on the release 1.2 database.

Estimate
~~~~~~~~

Written before the first trial. A VDD column in the hub carries about 1.7 mA
(0.22 mA from the south end and 1.51 mA from the north end at x 158.48 in
the map). With both feeds and 3.04 um of M9, a uniformly loaded column drops
1.7 mA x (0.401 ohm x 171 um / 3.04 um) / 8, about 4.8 mV, at mid-height.
With about 0.5 mV in the M8 ties between the two straps, 2.2 mV in the stack
and 1.6 mV in the rail, the hub rows come to about 9 mV. If the solver's
network of the old strap still joins the hub rows to the new strap only at
the M8 crossings, a few mV more: 9 to 12 mV (1.3 to 1.7%) on VDD, from
17.07 mV. VSS stays at 13.33 mV (1.90%): its net and the power are
unchanged.

===========================  ====================================================
item                         estimate
===========================  ====================================================
worst drop, VDD / VSS        9 to 12 mV (1.3 to 1.7%) / 13.33 mV (1.90%)
cells added, removed,        none
resized, moved
supply pins                  unchanged
nets rerouted                none: no signal wire on M8 or M9
setup, hold                  as release 1.1 (+37.9 ps, +8.4 ps at FF): no cell
                             or signal wire changes; M8 lies between the new
                             metal and the M7 wires
new metal                    36 straps of 1.44 x 167.98 um and 72 bridges on
                             M9, about 8,840 um2; 576 vias
===========================  ====================================================

The goal on nets rerouted is the figure of the trial that passes sign-off's
``ir``, plus 10%. Each trial database is judged by sign-off's own ``power``
and ``ir`` checks (``--only power,ir,routing,frozen`` with its own
``--out``), since the flow has no drop analysis calibrated against
sign-off's resistances and currents. If three different, well-founded
attempts leave a rail above 2.0%, that rail's best figure goes into the
pending list with its cause, and the integration notes say what a base-layer
change would need.

Trial and goal
~~~~~~~~~~~~~~

The first trial (runs/, ECO of release 1.2, trial 1) passed sign-off's
``power``, ``ir``, ``routing`` and ``frozen`` checks: 11.64 mV (1.66%) on
VDD and 13.32 mV (1.90%) on VSS, inside the estimate above, with no cell
added, removed, resized or moved. Sign-off counted one net rerouted. The
``NETS``, ``COMPONENTS`` and ``PINS`` sections of the release 1.1 and 1.2
DEFs are the same byte for byte, so that net is VDD, the only net whose
wiring changed. The goal on nets rerouted is that figure plus 10%, rounded
down to whole nets: at most 1.

Release 2.0: dynamic power recovery
-----------------------------------

Release 1.2 draws 61.33 mW at TT on the sign-off workload. The eight SRAMs
take 41.39 mW of it (an estimate, from their typical view and sign-off's
3 mW adder each), and the block's own logic and clock the other 19.94 mW.
More than half of that is the clock of storage registers that hold their
value. Release 2.0 gates the clock of those registers and builds the block
again on all layers, as is done at the next base-layer spin. The RTL and
testbench are those of release 1.1, so the function, the ports,
``QUEUE_DEPTH`` and the bench results do not change. The outline, the pins
and their order are those of release 1.2, so the chip keeps the 1.2
abstract and gets new timing and power views.

Power split
~~~~~~~~~~~

The power map of release 1.2 (runs/, power map of release 1.2) groups the
1.2 sign-off run's own instance power. In mW of the 19.94 mW:

==============================================  ======  ======
group                                           mW      share
==============================================  ======  ======
storage flops (6,128)                           7.34    36.8%
their leaf clock nets                           2.00    10.0%
their leaf clock drivers                        1.23     6.1%
other flops (2,522)                             2.92    14.6%
rest of the clock tree                          2.21    11.1%
combinational cells                             4.25    21.3%
==============================================  ======  ======

The storage flops' data toggle in 0.6% (queue) and 0.14% (response) of
the cycles, and never for the spill FIFOs in this workload, so their
internal power is their clock pin: 1.16 to 1.26 fJ a cycle each. Gating
them can recover at most 10.5 mW.

Groups gated
~~~~~~~~~~~~

One gate serves each entry of the four storage arrays, enabled by the
entry's write:

=====================  ========  =======  =====  ============================
array                  entries   bits     gates  written (1.2 sign-off run)
=====================  ========  =======  =====  ============================
bank queues            8 x 14    35       112    once in 69 cycles
response queues        8 x 4     54       32     once in 190 cycles
spill bank FIFOs       8 x 4     13       32     never
spill hub FIFO         4         16       4      never
total                            6,128    180
=====================  ========  =======  =====  ============================

A queue entry's enable is the OR of its two write ports. Nothing else is
gated: the pointers, counts and pipeline registers write most cycles or
have no enable, the register clock domain holds 78 flops (0.01 mW), and no
gate goes on a synchronizer, a reset synchronizer or the SRAM wrapper. The
RTL's own per-bank gates stay, so the crossing check sees the schemes of
release 1.1.

On energy a gate pays from two flops: its clock pin and its load on the
leaf net cost about 1.65 fJ a cycle, against 1.81 fJ for each flop's
clock pin and its share of the leaf (power map, minimum group width). The
minimum group width is set at 8 bits instead, so that a gate never holds
fewer sinks than a small cluster of the tree. Every entry above is 13 bits
or wider, so the limit only guards against a group that synthesis splits.

Synthesis
~~~~~~~~~

The gates are inferred by synthesis on the named arrays, under the register
settings that sign-off's rtl check needs: registers keep their names and
polarity, and constant or equal registers stay. The synthesis manual says
that the enable of a kept register keeps its multiplexer, so those settings
were tried with gating before this section was written: synthesis of the
1.1 RTL inferred 180 gates for the 6,128 bits, with no multiplexer left, and
the project's equivalence step proved that netlist equal to the RTL with the
gating hints. No gating patch of the RTL is needed. The gate is the kit's
integrated clock gate ``ICGx4_ASAP7_75t_L`` (enable ``ENA``, test enable
``SE``).

Gate, enable and tree
~~~~~~~~~~~~~~~~~~~~~

- The gate's clock pin is 2.13 fF, as much as 4.6 flop clock pins. At SS
  the ICGx4 drives 23 fF with a 72 ps edge, and a 35-bit entry is 17 fF of
  pins before wire, so the tree builder puts cluster buffers (20 sinks) below
  each gate, two for a queue entry and three for a response entry, and the
  gate drives their inputs. The clock-pin slew must stay within 60 ps at TT.
- The enable is the entry's write decode from flops of the same clock. It
  must reach the gate's latch before the gate's clock, which arrives earlier
  than the flops' clock by the insertion below the gate (the gate and one
  buffer level). The gate's setup and hold are timed at both corners in both
  modes, with no exception.
- The gates are placed by the placer beside their flops (the gated net pulls
  them there). The tree builder balances the branches behind the gates
  against the rest of the tree, so skew is measured over every sink of
  ``clk``, through the gates, and must stay within 80 ps (the tree is built to
  40 ps, and the stage stops above 80).
- The trunk rule holds through the gates: a gate output that drives buffers
  is a trunk and is kept to M5 and M6.
- Synthesis ties every inferred gate's test enable low. The scan swap stage
  puts it on ``scan_en`` and stops if one is left elsewhere, so shift mode
  clocks every flop and the nine chains shift as in release 1.2. The flow
  leaves ``scan_en`` free in both modes, so the gated flops' shift paths get
  hold repair too (a gate whose test enable is held at 1 passes no edge in
  the flow's timer).
- An entry's enable decodes pointers and valid bits that the reset clears,
  so every enable is known after reset, which the four-state reset check
  tests.

Floorplan and grid
~~~~~~~~~~~~~~~~~~

The floorplan stage would size the core from the 2.0 netlist, and the SRAMs
and pins would move with it. The 2.0 build therefore takes the 1.2 core width
(6,876 sites, 371.304 um) and the eight SRAM positions as fixed settings,
read once from the 1.2 final DEF by scripts/floorplan_settings.py into
flow/gated_floorplan.mk. The build does not read that DEF. The regions
follow from the SRAM positions as in release 1.0 (channels 10.80 um west,
10.83 um for each pair and 126.77 um for the hub), and padding, reserved
tracks and pin order are unchanged.

The grid stage draws the 1.2 second VDD straps, bridges and vias itself
when ``PDN_VDD_SECOND_STRAPS`` is set, and makes supply pins only of M9
straps that run the full die height. The new metal is then no pin, and the
2.0 grid has the 201 VDD and 200 VSS pin boxes of release 1.2, so the feed
points of sign-off stay as they are. With the setting off, release 1.0's
stage DEFs are unchanged byte for byte.

Over the fixed core, the trial netlist of 28,123 cells (gates on three
arrays) comes to 51.2% utilization with the SRAMs, against 52% in release
1.0. The SRAMs are 27,096 of the 31,700 um2, so the smaller netlist moves
the figure little. The floorplan check holds the 2.0 build to a
utilization between 51% and 52% and to the fixed core width.

Size
~~~~

Synthesis of the 1.1 RTL gives 27,026 cells with the gates against 35,757
without them: the 6,128 feedback multiplexers go, and with them the
write-select logic that fed them. From synthesis to the final layout
release 1.0 added about 7,700 cells (scan ties, port and repair buffers,
hold buffers, the tree). The corrected planned size of release 2.0 is
therefore about 34,000 to 36,000 placed instances without the 10,202 tap
cells, below the 38,000 to 41,000 first planned, which assumed about 6,000
cells fewer. Nothing is added to reach a size.

Cost and estimate
~~~~~~~~~~~~~~~~~

Written before the first 2.0 build. On disabled cycles the gated flops'
clock pins save about 7.2 mW. The leaf nets and drivers now hang on 180
gate pins of 2.13 fF in place of 6,128 flop pins of 0.49 fF, which saves
most of their 3.2 mW. The gates cost about 0.3 mW (180 x 1.65 fJ a cycle),
and the buffers below them switch only on enabled cycles.

===========================  ====================================================
item                         estimate
===========================  ====================================================
logic power                  10.5 to 12.5 mW, from 19.94 mW (goal 16.0 mW)
total power                  52 to 54 mW, from 61.33 mW (SRAMs an estimate)
gates                        180 ICGx4 and about 400 cluster buffers below them
placed instances             about 34,000 to 36,000 without taps, from 44,767
utilization                  about 51% of the 1.2 core, from 52%
setup, hold                  closed again at SS and FF, the gate enables included
drop                         stated after the drop map of the first routed trial
===========================  ====================================================

The worst drop nodes of release 1.2 lie in the channels of banks 2 and 3
(VDD) and banks 4 and 5 (VSS), away from the hub where gating removes most
current, VSS keeps only 0.67 mV of its 2.0% goal, and the 2.0 build places
every cell anew, so no drop estimate is given before a routed trial.

Trials and goals
~~~~~~~~~~~~~~~~

Every routed trial is judged by sign-off's own ``power`` and ``ir`` checks
(``--only power,ir``, with ``slack`` and ``routing`` where needed, each with
its own ``--out``), because the flow's power report does not run sign-off's
workload. Each trial record gives logic and total power, the drop on each
rail with its worst node, WNS, TNS, hold and the cell count. The sign-off
configuration ``marimba_stc_gated`` holds the block to a logic power
(``power_mw - macro_power_mw``) of at most 16.0 mW, about 20% under
release 1.2, and to a drop of at most 2.0% on each rail. If three
different, well-founded attempts cannot reach either goal, the best figure
goes into the pending list under the goal's key with what limits it, and
the release goes on.

Drop estimate, after the drop map of the first routed trial (runs/, release
2.0 builds and trials, trial 1): 12.3 mV (1.76%) on VDD at bank 4's own gate
in the channel of banks 4 and 5, with 4.8 mV in its rail, and 11.6 mV
(1.65%) on VSS at an SRAM clock buffer in the channel of banks 6 and 7. The
gating lowered the hub and channel currents, so VSS fell by 1.8 mV, while the
VDD worst node moved from the hub to a channel rail. As long as the
placement of the gates and the tree stays, we expect both rails within
about 1 mV of these figures, inside the 2.0% goal.

Before this section was written, synthesis was run three times on the 1.1
RTL to read its gating report, the equivalence step once on one of those
netlists, and the floorplan stages up to the track stage once with a trial
netlist to test the fixed settings. No 2.0 placement had run.


Release 2.1: hold and area recovery
-----------------------------------

Release 2.0 holds 7,725 hold delay cells, 19% of its 40,886 placed cells,
against 1,220 in release 1.2, and its hold at FF is +5.7 ps. Release 2.1
builds 2.0 again with the scan chains ordered by clock gate and hold
repaired to margins taken from measurement. RTL, bench, gates, floorplan,
grid, pins and pin order are those of release 2.0, so the function, the
ports and the chip's abstract do not change. The timing and power views do.

Why 2.0 needed the cells
~~~~~~~~~~~~~~~~~~~~~~~~

The measurement on the 2.0 tree database before repair (runs/, hold slack
of release 2.0 by class of path) shows two causes. The 2.0 chains follow
place only, so 4,662 of the 8,642 shift hops cross from one branch of the
tree to another, and 4,397 of them were under 20 ps before repair (worst
-15.8 ps). And the 20 ps margin padded the hops that needed nothing: 2,136
of the 3,051 hops within one leaf net were between +12.8 and +20 ps. The
chains' first hops, from ``scan_in``, lost 33 ps after the tree because
their input budget counts from the mean clock arrival, and the ECO stage,
which started a round only under 0 ps, left the worst of them at +5.7 ps.

Stitch rule
~~~~~~~~~~~

``SCAN_ORDER_BY_GATE = 1`` (flow/stitch_groups.tcl) stitches the clk
chains as follows. Chain 8 (``reg_clk``) is stitched as in 2.0.

- A group is the net on a flop's clock pin at the stitch: one for each of
  the 180 inferred gates, one for each of the 8 bank gates, and the
  free-running clock (913 scan flops).
- Each gate's group goes whole into one chain and is stitched in one run.
  Its flops lie among those of the other gates of the same array, so the
  run follows a short path (nearest neighbour from the flop closest to the
  chain's last one, then 2-opt), not a snake.
- The eight groups larger than a tenth of a chain (the bank gates, 191
  flops each) are spread one to a chain, from the south. The other groups
  go to the chain whose band of equal count holds the middle of their share,
  from the south.
- The free-running flops fill every chain to 1,071 or 1,072 flops, in order
  from the south, in two runs to each of the chain's two strips
  (``SCAN_FREE_RUNS``).
- Each chain is a snake over two strips, east then west, and starts and
  ends on the west edge beside its 2.0 scan pins.

The stitch of the 2.1 settings gives these crossings, hops between two
clock nets, which ``SCAN_CROSSINGS`` holds as limits in the chain check:

==========  ====  ====  ====  ====  ====  ====  ====  ====  =====
chain       0     1     2     3     4     5     6     7     total
==========  ====  ====  ====  ====  ====  ====  ====  ====  =====
crossings   16    20    19    23    26    36    32    24    196
==========  ====  ====  ====  ====  ====  ====  ====  ====  =====

After the tree, a crossing also appears where a run of free-running flops
passes from one leaf to another. The chain check (``make check-floorplan``
on a build with ``SCAN_ORDER_BY_GATE = 1``) traces every chain from its
scan input in the stitched DEF and fails on a chain that does not reach
its scan output, lengths beyond 10%, a group split over runs or chains, or
a chain over its limit.

Hold margins
~~~~~~~~~~~~

The repair takes one margin for every endpoint. We set it to the goal plus
the worst change plus the worst gap to sign-off, both read on the endpoints
that the 2.0 repair left within 5 ps of its margin (within 15 ps for the
gap). For the hops within a leaf or a gate's branch, the functional paths
and the SRAM pins the change is at most 3.4 ps and the gap at most 4.2 ps,
so the margin is 8 + 3.4 + 4.2 = 15.6, rounded to 16 ps
(``HOLD_SLACK_MARGIN``). The hops between branches, between leaves of the
free-running clock and from ``scan_in`` lost up to 9.0 ps and read up to
8.9 ps worse in sign-off, which gives 8 + 9.0 + 8.9 = 25.9, or 26 ps.

A single margin of 26 ps would pad most hops within a leaf again, so these
crossing hops get 10 ps more by a mechanism of their own
(``HOLD_CROSSING_MARGIN``). During each hold repair, and only there, the
flow sets the clock pin of every flop whose SI is fed from another branch,
another free-running leaf or a scan input to a hold uncertainty of the
SDC's 8 ps plus 10 ps, and takes it off after. Shown on the 2.0 tree
database before repair: the rule picks 5,024 flops (the 4,662, 353 and 9
of the classes above), an SI at +6.2 ps reads -3.8 ps with it and +6.2 ps
again after it, and the flop's D pin moves by the same 10 ps. A D pin of
such a flop is therefore repaired to 26 ps as well, which costs little,
because only 81 functional endpoints of the whole block are under 26 ps
before repair. The SDC files that sign-off and the views read are not
changed.

Revised after trial 2 (runs/, release 2.1 builds and trials). The rule
above adds the worst change and the worst gap, which come from different
endpoints, so it counts the loss twice. Taken endpoint by endpoint from the
repaired tree to sign-off, the endpoints within 5 ps of the margin lost at
most 4.6 ps within a leaf, 4.1 ps within a gate's branch and 2.5 ps on
functional paths in trial 2, and the SRAM pins gained; the crossing hops of
the 2.0 tree lost at most 7.6 ps. The goal then needs 12.6 ps at the tree
within a gate and 15.6 ps on the crossing hops. From trial 3 on, the margin
is 14 ps (the 2.0 tree had 2 hops within a leaf under 14 ps, so the extra
1.4 ps costs almost no cell) and the crossing margin 2 ps more, 16 ps in
all.

The ECO stage after extraction starts a round when hold is under
``ECO_HOLD_TRIGGER`` and repairs to ``ECO_HOLD_MARGIN``, both 8 ps for 2.1
(0 and 5 ps for every earlier build), and repeats while a violation is
left, up to ``ECO_ROUNDS``. It catches the first hops, whose loss after the
tree no margin at the tree covers.

Size, cost and goals
~~~~~~~~~~~~~~~~~~~~

Without its hold delay cells release 2.0 has 33,161 placed cells, so 2,500
cells left give at most 35,661, which sets the size limit of 36,000. With
the 2.0 slack before repair, the 16 ps margin pads about 13% of the hops
within a leaf (411 of 3,051 were under 16 ps) and half of those within a
gate's branch, and the crossing hops need about one or two cells each. The
chains add wire only at 196 crossings, and the crossing flops pay 10 ps
of margin on their D paths. A tree stage at 14 and 24 ps, started while this
section was being written and stopped before routing, inserted 903 delay
cells; it is not one of the trials.

Trial 1 (runs/, release 2.1 builds and trials) stitched each gate's run as
a snake over its span, as 2.0 stitches a band. It met hold (+13.8 ps),
size (35,497 cells, 2,330 hold delay cells) and drop, but routed 650 mm of
wire against 625 mm in release 2.0, overflowed more before global-route
repair, read -585 ps of setup on global routes in bank 2's pipe, and left
11.59 mW of logic power, over the 11.44 mW goal. The run of each gate now
follows the short path above, whose flop-to-flop distance is 25.0 mm for
all chains, against 26.1 mm for the 2.0 chains by place.

===========================  ==============================================
item                         estimate
===========================  ==============================================
hold delay cells             1,500 to 2,500, from 7,725
placed cells                 34,700 to 35,700, from 40,886
cell area                    5,900 to 6,050 um2, from 6,306.55
hops between gate branches   196 at the stitch, from 4,662
hold, FF                     at least +8 ps, from +5.7 ps
setup, logic power, drop     within a few ps, no rise, within 0.5 mV
===========================  ==============================================

Sign-off configuration ``marimba_stc_chains`` includes the locked limits and
the unchanged power and base files, uses the release 1.1 RTL and bench,
keeps the 2.0 ports, pins, pin order and outline (``[frozen]`` from the
final 2.0 DEF) and sets these goals: ``cell_area_um2`` at most 6,050,
``hold_slack_ns`` at least 0.008, ``logic_power_mw``
(``power_mw - macro_power_mw``) at most 11.44 and ``ir_drop_pct`` at most
2.0. The project's size check adds at most 2,500 hold delay cells and at
most 36,000 placed cells. Every routed trial is judged by sign-off's
``slack``, ``power``, ``ir`` and ``electrical`` checks with its own
``--out``, and its record gives the hold delay cells by class, the worst
hold path in each mode at FF, cells and area, logic and total power, drop
per rail and setup. If three different, well-founded attempts miss a goal,
its best figure goes into the pending list under the goal's key with what
limits it, and the release goes on.


Release 2.2: per-bank read-clear hold
-------------------------------------

Release 1.1 made a read-clear that waits for records of its bank stop every
response queue, and held a read-clear while the output register held a
read-clear of any bank. Both broke the interface's latency promises. A read
into an idle bank waited for another bank's records, for as long as
``spill_ready`` stayed low, and update and read-clear pairs sent to several
banks back to back came back two cycles apart each, up to 20 cycles after
acceptance against a bound of 12. The register port also acknowledged a
request while its logic was still in reset. Release 2.2 mends the three
causes in the RTL and builds the block again with the settings of release
2.1.

RTL changes
~~~~~~~~~~~

- ``stc_response`` gates each head with its own bank's hold and gives the
  responses of a held bank a fresh arrival count (see Order among banks).
  The arrival count has 7 bits.
- ``stc_response`` keeps ``out_read_clear``, the bank of a read-clear in the
  output register, loaded with the register. ``stc_rc_order`` takes the
  transfer of a bank's read-clear from it, in place of the bank decoded
  from ``resp_credit``, and its hold counts records only. The response unit
  stops every queue for the one cycle in which a read-clear waits behind one
  of its own bank in the output register, as described under the holds.
- ``stc_regs`` takes a request only when its logic is out of reset. The
  port register ``reg_ack`` leaves reset one edge before that logic, and a
  take on that edge was acknowledged and then taken again. The port
  registers of the core load only from queues and counts that the logic
  reset holds empty, so they need no change.

The change is a new build and not an ECO on the 2.1 database. It touches
the oldest-first select, whose logic spreads over the hub, and adds about
700 cells and 130 flops there. The 2.1 flow rebuilds its own DEF byte for
byte, so a full run costs about 20 minutes and keeps every check of 2.1.
The scripts of the release 1.1 and 1.2 ECOs stay in the tree for their own
releases.

Build and goals
~~~~~~~~~~~~~~~

``make holds`` builds release 2.2 in build/holds from the release 1.1
sources with eco/rtl_2_2.patch, eco/tb_2_2.patch and eco/murphi_2_2.patch,
with the settings of release 2.1 (flow/chains_settings.mk) and those of
its own that holds.mk sets:

- ``SCAN_CROSSINGS`` 21, 20, 20, 28, 25, 49, 29 and 34, the crossings of
  the first stitch of these settings. The new gates and cells change the
  placement and with it the runs of each chain.
- ``VIEW_CHECK_ARCS = 2``. In the first build the measurement of
  ``spill_ready``'s setup followed the data slew up to 1.22 ps apart from
  the model writer's tables, with and without the output-to-output arcs
  alike, so the views stage adds the arcs' change to the written tables
  instead of replacing them (design review, finding 51).
- The four layout settings below.

The sign-off configuration ``marimba_stc_holds`` keeps the goals of release
2.1 (``cell_area_um2`` at most 6,050, ``hold_slack_ns`` at least 0.008,
``logic_power_mw`` at most 11.44, ``ir_drop_pct`` at most 2.0) and freezes
the ports, pins, pin order and outline against the final 2.1 DEF. The
project's size check keeps 36,000 cells and 2,500 hold delay cells.

Layout
~~~~~~

The first 2.2 build, with the settings of release 2.1 alone, missed two
goals of release 2.1 and left the final netlist unproved (runs/, release
2.2 builds, trial 1). Each setting below answers one of its causes:

- Clock gates on four more register groups, ``u_errlog.event_word`` (8 of
  11 bits), ``u_errlog.first_index`` (14 bits), each bank's
  ``u_pipe.armed_word`` (11 bits) and ``u_response.fresh`` (8 of 7 bits),
  with ``CLOCK_GATE_MIN_BITS`` at 7 so that the fresh counts qualify. They
  load only on an error, an arm, or while a read-clear of their bank is
  held, and their 246 flops' clock pins drew 0.31 mW of the first build's
  11.64 mW. Synthesis then makes 205 gates for 6,406 bits, 25 gates more
  than the first build. The registers loaded from the register clock's
  side (the error log's command index and arm word, the snapshots) stay as
  they are, and so do the banks' sweep addresses, which lie behind the
  bank's own gate already.
- ``CTS_SRAM_GATE_COPIES = 0``. The tree stage clocked the SRAMs of banks
  2, 3 and 4 of the first build through copies of their bank's gate,
  which the proof of the final netlist cannot pair with the RTL gate. It
  now takes only taps behind the bank's own gate, as release 2.1 happened
  to. The cost is an SRAM clock further from the flops' median arrival
  where the bank's gated tree has no tap at the right delay: bank 4's SRAM
  at 376.5 ps against a median of 350.9 ps at SS in the second build,
  the other seven within 9 ps of it.
- ``PDN_VSS_SECOND_STRAPS = 1``. Each VSS M9 strap over the core gets a
  second strap 2.56 um east of it, 1.44 um wide, joined by a bridge at each
  end and by vias to every VSS M8 strap, as VDD has had since release 1.2.
  In the first build 6.37 mV of the 15.93 mV worst VSS drop lay in the
  straps and their feed. The new metal ends 1.6 um short of the die edges,
  so supply pins and feed points do not change.
- ``CTS_SRAM_FIRST_STEP = 0.5``. An SRAM branch's first buffer stands half
  a step from the tap's driver instead of beside it. At the first build's
  worst VSS node the bank gate, the first buffer of its gated tree and the
  SRAM branch's first buffer stood side by side on one rail.

The ECO stage's trunk repair also changed (finding 56 of the design
review): a trunk load that cannot move toward the wire below M5, since its
row ends there, moves 1.0 um the other way (``ECO_TRUNK_AWAY``).

Cost
~~~~

The release 2.2 run (runs/, release 2.2 runs, at f27d43f) against the
first 2.2 build and the rebuild of release 2.1 on the same machine:

===========================  =============  =============  =============
item                         release 2.1    first 2.2      release 2.2
===========================  =============  =============  =============
synthesized cells            27,026         27,723         27,326
flops                        8,650          8,777          8,777
clock gates                  180            180            205
placed cells                 34,150         34,443         33,887
hold delay cells             1,030          1,046          943
logic power, TT              11.201 mW      11.635 mW      11.169 mW
drop, VDD and VSS            1.92%, 1.76%   1.71%, 2.28%   1.72%, 1.32%
===========================  =============  =============  =============

Against the first build, summed from both runs' ``power/instances.tsv``,
the newly gated registers' flops draw 0.30 mW less, the clock buffers 0.16
mW less, and all clock gates together 0.01 mW less. Against release 2.1 the
block now draws 0.03 mW less logic power, with the 127 flops of the mend
included. The second VSS straps took the VSS worst node from 15.93 to
9.21 mV, and the straps' share of it from 6.37 to 2.29 mV. The power and
drop figures rest on the typical-only SRAM view and are estimates.
