Marimba-STC models
==================

The bank pipeline and the credit protocol of Marimba-STC are model-checked in
Murphi with Rumur before their RTL is written. There are two models in
``model/murphi``. ``stc_bank_pipe.m`` is one bank, edge by edge, with its data
path. ``stc_messages.m`` is the ingress, two banks and the hub at the level of
the messages between them. Both are run at the smallest sizes at which
requests collide, with two counters or two banks and queues of one to four
entries.

``make model`` (that is, ``make -C model/murphi``) generates each verifier
with ``rumur --threads 4``, compiles it with ``cc -O2 -mcx16 -pthread`` and
runs it under a time-out of 300 s. Outputs go to ``build/murphi``. The target
fails if a run that must pass finds an error, if a run that must find a given
error does not find it, or if a run times out.

Bank pipeline model
-------------------

The model follows the bank pipeline of the Marimba-STC plan, one rule firing
for each edge of the bank clock:

- the phase flop, with issue from the queue head on a read edge and the SRAM
  write of the operation issued three edges earlier on a write edge;
- stage 1, stage 2, the add stage with the forward select, and stage 3,
  which loads only when stage 2 holds an operation;
- the hazard compare of the issuing operation with the operation in stage 2,
  which is the only one whose write is still to come;
- forwarding of the write value, read-clear writing zero, reads not writing,
  and the parity check skipped on a forwarded operation;
- the spill queue with its local stop, and the response credits with their
  return one cycle after the response leaves.

Each edge the environment writes up to two entries into the bank queue (U,
R or RC to either counter), and drives ``spill_ready`` and the response drain
of the bank. An injection can be armed between two edges. The bank starts
after the sweep, with every word zero and correct parity.

==============================  ========  ======================================
constant                        main run  meaning
==============================  ========  ======================================
``COUNTERS``                    2         counters, symmetric (a scalarset)
``PACKET_FIELD``                4         2-bit packet field
``BYTE_FIELD``                  4         2-bit byte field
``INC_MIN``, ``INC_MAX``        0, 1      byte increments of an update
``QUEUE_DEPTH``                 2         bank command queue
``SPILL_DEPTH``                 2         bank spill queue
``RESP_DEPTH``                  2         response credits and response queue
``WAIT_LIMIT``                  4         bound of the wait check below
``INJECTION``                   false     parity injection, on in the parity run
==============================  ========  ======================================

A reference is stepped when an operation issues. A bank issues in queue order,
so this is acceptance order. It holds each counter's fields and whether its
stored word has bad parity, and it gives each operation its expected response
value, parity outcome and carries. We check:

- every response entering the hub response queue against the reference value
  at that point in acceptance order, so a read sees every earlier update and
  no later one;
- the carries of every update against the reference, so exactly one record is
  made for each wrap and none without one, and no record arrives at a full
  spill queue;
- the stored word against the reference whenever no write to it is in flight;
- the parity outcome of every operation: an error is seen and logged exactly
  when the word is bad and the operation does not take the value in flight;
- response credits conserved (held, spent in flight, queued and returning add
  up to ``RESP_DEPTH``), and never above the limit or below zero;
- that the second of two entries to one counter, written on one edge into an
  idle bank, takes the first one's value in flight (see the counterexamples
  for what idle has to mean);
- a bounded wait: an entry at the head of the queue issues within three edges
  of every stretch in which neither the spill queue nor the response queue is
  held by its port.

Together the record check and the field check give the wide-value rule of the
Marimba-STC interface (records times the field size plus the field equals the
sum of updates since the last read-clear), with each record counted for the
update that made it. The wait bound stands for the deadlock check. Rumur's
own deadlock detection stays on, but the phase flop changes on every edge, so
no state of this model ever stutters.

The model leaves out:

- the clear sweep, both resets and the clock gate;
- the ingress, its credits and tags. The environment writes any entries that
  fit in the queue, which covers every pattern the ingress can send;
- the hub. A record or response leaves the bank's queue on any edge the
  environment chooses, and the hub is in the message model;
- the data of a response or record once it is queued, which is checked on
  entry;
- the error log count and first index. Each logged error is checked as it
  occurs;
- the register crossing, and more than one bad word at a time.

Message model
-------------

The message model contains the ingress register with the per-bank free counts
and the ``cmd_ready`` rule of the plan, two banks with their queues, the
queue credit return, the response credits, the hub response queues with the
oldest-first select by arrival stamp, the response output register, the bank
spill queues, the hub spill FIFO with its round-robin, the spill output
register and the stall of both ports.

The ingress is clocked. One rule is one edge of it, which writes the beat in
the ingress register into the bank queues, lowers the free counts by its
entries, may accept a new beat while ``cmd_ready`` is high, and registers
``cmd_ready`` from the counts before the edge. Every other message is a rule
of its own that can fire at any time: a bank issuing, a bank writing an
operation (with or without a wrap), a queue credit reaching the ingress, a
response or record moving to the next register, a transfer at a port and a
response credit reaching its bank. A port stall is a transfer rule that does
not fire.

A message that the state does not expect is an error: an entry arriving at a
full queue, a free count below zero, a queue or response credit returned that
was never spent, a response or record arriving at a full queue. We also check
that queue and response credits are conserved, that ``cmd_ready`` is high
only with room for two beats in every bank, that the response output register
always takes the response that reached the hub first (against a list of the
waiting responses in arrival order, which also gives per-bank response order),
and deadlock freedom with Rumur's stuttering detection. That detection does
find a stuck state here: with the response credit return removed, it reports
a deadlock.

====================  =========  ===============  ===========================
constant              spill run  responses run    meaning
====================  =========  ===============  ===========================
``BANKS``             2          2                banks
``QUEUE_DEPTH``       4          4                bank command queue
``READY_FREE``        4          4                free entries for cmd_ready
``IN_FLIGHT``         1          1                issued and not yet written
``RESP_DEPTH``        1          2                response credits
``SPILL_DEPTH``       1          1                bank spill queue
``SPILL_HUB_DEPTH``   1          1                hub spill FIFO
``STAMP_MOD``         4          8                hub arrival count
``WRAPS``             true       false            updates may send a record
====================  =========  ===============  ===========================

The ready rule reserves four entries, two for each of two beats, so a queue
of two or three entries never raises ``cmd_ready``. The model therefore runs
at four. It leaves out the data, read-clears (which travel as reads), a second
operation in flight in a bank (the pipeline model has it), and the tie-break
by acceptance stamp, because no two responses reach the hub at once in this
model. A spill run with a bank spill queue of two entries did not finish in
five minutes on two threads.

Results
-------

Measured with ``make -C model/murphi`` on 4 threads, with other jobs on the
machine.

====================  ==========  ===================================  =========  ======  ============================
run                   model       constants changed                    states     time    result
====================  ==========  ===================================  =========  ======  ============================
``pipe_main``         pipeline                                         3,231,842  147 s   no error
``pipe_parity``       pipeline    1-bit fields, injection on           1,155,142  52 s    no error
``msg_spill``         messages                                         8,216,320  75 s    no error
``msg_responses``     messages    no wraps, 2 credits, stamps mod 8    4,661,504  44 s    no error
``pipe_old_stop``     pipeline    1-bit packets, old spill stop        351,127    10 s    spill record lost
``pipe_store_clear``  pipeline    1-bit packets, store-clear check     95,069     2 s     read-clear overtakes record
``pipe_idle_pair``    pipeline    1-bit packets, idle without ports    156,762    4 s     pair reads the word
``msg_old_stop``      messages    old spill stop                       1,660      0 s     spill record lost
``msg_stamp``         messages    no wraps, 2 credits, stamps mod 4    81,351     0 s     response out of order
====================  ==========  ===================================  =========  ======  ============================

The whole target took 6.5 minutes. A run that stops at an error explores a
number of states that changes from one run to the next with the thread
schedule.

Decisions
---------

The specification left these open. Each is written so that it can be taken
into it as it stands.

- A bank counts the updates in stage 1, in stage 2 and in stage 3 before its
  write edge as in flight for the spill stop. On a read edge that is only the
  operation issued on the previous read edge.
- The spill stop compares the occupancy of the spill queue before the edge, so
  a record that leaves on the issuing edge does not count as a free place.
- An entry written into a bank queue on an edge issues on the next read edge
  at the earliest. There is no queue bypass.
- The hazard compare is made on the read edge against the operation in stage
  2. When the previous read edge issued nothing, there is no hazard.
- Stage 3 keeps its write value until it loads again, and only an operation
  whose hazard bit is set takes it.
- A response credit returns to its bank one cycle after the response leaves
  on the response port, which gives the six-cycle loop of the Marimba-STC
  plan, section Bank pipeline.
- An injection is taken by the first write edge of an update or read-clear to
  its index after it is armed. A read never takes it.
- The ingress lowers a bank's free count on the edge that writes the beat's
  entries into the bank queue. ``cmd_ready`` is registered on every edge from
  the free counts before that edge, less the entries of the beat in the
  ingress register.
- A beat with slot 0 idle and slot 1 valid is taken like any other.
- The hub arrival count must have more values than the hub can hold waiting
  responses. With exactly as many, the oldest response looks the newest.

Counterexamples
---------------

Each case below is found by the run named with it and is a case for the
testbench. In the pipeline model an entry is written into the bank queue one
cycle after the acceptance edge of its beat.

Spill stop without the issuing update (``OLD_SPILL_STOP``, runs
``pipe_old_stop`` and ``msg_old_stop``). With the stop asking only for room
for the updates already in flight, a record is lost:

- bring one counter of a bank next to a packet wrap and send it two updates in
  one beat, so that the second wraps and its record waits in the spill queue;
- hold ``spill_ready`` low from then on;
- send updates to that bank, one every two cycles, so that one of them wraps
  while the spill queue has one free place and the next one, issued two
  cycles later, wraps as well.

The second record has no place. With the stop of the plan the second update
waits. At full size the testbench holds ``spill_ready`` low until the hub FIFO,
the spill output register and the bank's spill queue are one short of full,
and then sends wrapping updates to one bank. Every record must appear, in
order, once ``spill_ready`` rises.

Read-clear ahead of an earlier record (``CHECK_STORE_CLEAR``, run
``pipe_store_clear``). The Marimba-STC interface, section Spill port, says
that the wide value equals the sum of the updates since the last read-clear
as long as the wide-counter store clears its copy when it sees the
read-clear response. That does not hold:

- send an update that wraps a counter, then a read-clear of the same counter;
- hold ``spill_ready`` low from the cycle the record is made, with
  ``resp_ready`` high.

The read-clear response is transferred while the record of the earlier update
still waits. A store that clears on the response then adds the record to the
new count, one field size too many. Records of other banks ahead of it in the
hub can delay it in the same way with ``spill_ready`` high. This needs a
change to the design or to the statement. The design could hold a
read-clear response until every record that its bank made before it has been
transferred, or the statement could be limited to a spill path that is empty
when the read-clear is sent.

Pair to an idle bank that does not forward (``IDLE_WITHOUT_PORTS``, run
``pipe_idle_pair``). The Marimba-STC interface, section Parity and the error
log, says that the second of two operations on one counter sent in one beat to
an idle bank always takes the first one's value in flight, where idle means
no queued or in-flight operation. That does not hold when the bank is short of
response credits or of spill places:

- with ``resp_ready`` low, leave responses of the bank waiting at the hub so
  that it holds one response credit (three waiting responses at full size);
- send two reads of one counter in one beat.

The first read takes the last credit, and the second waits for a credit and
reads the word. The same happens to two updates when the spill queue has
room for only one record. The outcome differs only with an injected error,
which the second operation then sees and logs a second time. The statement
holds when idle also means an empty spill queue and every response credit
home, which the model checks in every run. A bank that meets the interface's
rule of 32 cycles with ``resp_ready`` and ``spill_ready`` high should meet
both conditions, and the testbench can confirm it.

Arrival count too small (``STAMP_MOD`` set to 4, run ``msg_stamp``). With two
banks of two responses each waiting at the hub and a count of only four
values, the oldest response has age zero and the output register takes a
newer one. This is the reason for the decision on the count above. At full
size the testbench fills the response queues of all eight banks with
``resp_ready`` low, then raises it and checks that responses leave in the
order in which they reached the hub.
Release 1.1 read-clear order
----------------------------

For release 1.1 the message model is extended with read-clears and with the
hub's read-clear accounting of the release 1.1 RTL. The extension is the patch
``eco/murphi.patch``, which ``make eco-sources`` applies to a copy of
``model/murphi`` under ``build/eco``. ``make model`` runs the release 1.0 runs
and then the patched ones, with outputs in ``build/eco/murphi``.

The model keeps the accounting of the RTL on the free-running clock:

- ``outstanding`` per bank, raised when a read-clear's response enters the
  bank's hub response queue and lowered when a read-clear of the bank is
  transferred;
- ``ahead`` per spill-queue entry, set from ``outstanding`` when the record is
  made and lowered at every transfer of a read-clear of its bank;
- ``earlier`` per bank, the records of the bank made before its oldest
  outstanding read-clear (every record of the bank when none is
  outstanding). It rises for a record made with ``outstanding`` at zero,
  falls for every record of the bank transferred at the spill port, and is
  reloaded with the number of spill-queue entries with ``ahead`` equal to 1
  when the oldest read-clear is transferred.

The hub skips a bank whose head record has ``ahead`` above zero (rule B). A
read-clear at the head of its response queue is held while ``earlier`` of its
bank is not zero, or while the output register holds a read-clear of any
bank (rule A). While any bank holds, no response of any bank leaves. A
response and the next one move on one edge only if the next one is not held
before that edge, as in the RTL.

Two reference counts are kept next to the accounting and are not read by
the holds. Each waiting read-clear counts the records of its bank made before
it that are not yet transferred, and each record counts the read-clears of
its bank that were at the hub when it was made and are not yet transferred.
We check:

- at the response port, that a read-clear leaves with no earlier record of
  its bank left, and at the spill port, that a record leaves with no earlier
  read-clear of its bank left;
- that a record never waits for more read-clears than were at the hub when it
  was made;
- that ``earlier`` equals the number of records of the bank with no
  read-clear ahead of them, and never falls below zero;
- that a hold for records, which stops every response, comes from a
  read-clear still in its queue;
- with the oldest-first select, that the output register takes the response
  that reached the hub first;
- deadlock freedom, with Rumur's own detection.

The order runs write entries straight into the bank queues (``INGRESS`` set
to false), one at a time into any queue with a free entry, which covers every
order in which the ingress can fill a queue. The main run lets the output
register take any response that may leave. That covers the oldest-first
select without its stamps. A second run, ``order_held_stamp``, uses the
oldest-first select with five arrival stamps, the fewest above the four
responses that can wait. Each run must hit these covers, or it fails:

- two read-clears of a bank outstanding with a record between them;
- a read-clear held behind a read-clear of its bank in the output register;
- a read held behind a read-clear of the other bank;
- a read-clear at the port of an idle bank with a later record waiting.

=====================  ==========  ==========  ===========================
constant               main run    stamp run   meaning
=====================  ==========  ==========  ===========================
``BANKS``              2           2           banks
``QUEUE_DEPTH``        1           1           bank command queue
``IN_FLIGHT``          1           1           issued and not yet written
``RESP_DEPTH``         2           2           response credits
``SPILL_DEPTH``        2           1           bank spill queue
``SPILL_HUB_DEPTH``    1           1           hub spill FIFO
``OLDEST_FIRST``       false       true        oldest-first select
``STAMP_MOD``          4 (unused)  5           hub arrival count
=====================  ==========  ==========  ===========================

Results
~~~~~~~

Measured with ``make model`` on 4 threads, with other jobs on the machine
(load average about 20 on 15 cores), so the times are high.

=============================  ==============================  =========  =====  ===========================================
run                            constants changed               states     time   result
=============================  ==============================  =========  =====  ===========================================
``order_main``                 main run                        3,520,000  47 s   no error
``order_held_stamp``           stamp run                       8,579,200  90 s   no error
``order_old_earlier``          main run, holds off             4,391      0 s    read-clear ahead of an earlier record
``order_old_later``            main run, holds off             6,122      0 s    later record ahead of a read-clear
``order_bank_clock``           counts on the bank clock        2,884      0 s    record held with no read-clear ahead
``order_shallow``              one response credit             216,000    2 s    cover not hit
``order_own_hold``             stamp run, own queue held only  2,283,552  13 s   response ahead of an older one
``order_no_reload``            no reload of ``earlier``        2,600      0 s    count check fails
``order_no_reload_underflow``  same, count check off           16,371     0 s    count below zero
``order_stale_head``           head read from an empty queue   13,874     0 s    responses stopped with no read-clear queued
=============================  ==============================  =========  =====  ===========================================

The release 1.0 runs of the patched copy gave the same verdicts as the
release 1.0 models. The patched runs took 9.3 minutes in all (the release 1.0
runs were up to date and not run again). As for release 1.0,
a run that stops at an error explores a number of states that changes from
one run to the next.

With one response credit (``order_shallow``) the first cover is never hit, so
the main run needs two. A run with a spill queue of two entries and the
oldest-first select at eight stamps did not finish in five minutes.

Counterexamples
~~~~~~~~~~~~~~~

Release 1.0 order (``order_old_earlier``, ``order_old_later``). With the
holds off, the model finds both cases of the Marimba-STC interface, section
Spill port: a read-clear's response transferred while a record of an earlier
update of its bank waits behind a stalled spill port, and a record of a later
update transferred while the read-clear's response waits behind a stalled
response port.

Counts on the bank clock (``order_bank_clock``). A bank that is idle has its
clock stopped, so a read-clear transferred then is missed by counts on that
clock. The next record of the bank waits for a read-clear that has already
left. This is why every count is on the free-running clock.

Hold on its own queue (``order_own_hold``). If a held read-clear stopped only
its own queue, the responses of the other bank would pass it while its
arrival stamp ages. In the trace a read-clear is held behind a read-clear of
its bank in the output register while reads of the other bank pass it, and
once the count has wrapped the oldest-first select takes a newer read first.
No width of the arrival count is enough, because the hold has no time limit.
The release 1.1 RTL therefore gates ``head_valid`` of every bank with the OR
of the eight holds. Release 2.2 gives the held bank a fresh count instead
(see Release 2.2 per-bank hold).

No reload of ``earlier`` (``order_no_reload``, ``order_no_reload_underflow``).
Without the reload at the transfer of the oldest read-clear, the records made
between it and the next read-clear are not counted. The count check finds
that first, and with the count check off the count falls below zero when
such a record is transferred. A second read-clear of the bank could then leave
ahead of that record.

Stale head of an empty queue (``order_stale_head``). The RTL reads
``head_read_clear`` from the head slot of the bank's response queue whether
or not the queue holds an entry. When the queue is empty that slot still
holds the entry written ``RESP_DEPTH`` responses earlier. If that was a
read-clear, ``response_hold`` of the bank is high whenever ``earlier`` of the
bank is not zero, that is, whenever a record of the bank waits in the block.
In the trace one bank sends a read-clear, an update that wraps and a read. The
read-clear is transferred, the read moves to the output register, and the
record of the update then holds every response of every bank. At full size
it takes a read-clear, three more responses of the same bank and any record
of that bank waiting at the spill port. While ``spill_ready`` stays low,
reads of every bank then wait, which breaks the interface's promise for
reads. After reset the same path reads a slot that was never written. The
main runs read the head only from a queue that holds an entry, as the
release 1.1 RTL now does (``head_read_clear`` gated with a non-zero count).
The bench has a directed case for it in the patched ``spill_stall`` or
``read_meet`` run.

The model has no cycle timing, so it checks the order and not the latencies
of the release 1.1 plan. It also leaves out the full sizes (eight banks and
queues of four), the tie-break by acceptance stamp, and more than one
operation in flight in a bank.


Release 2.2 per-bank hold
-------------------------

In release 2.2 a read-clear held for records of its bank stops only the
response queue of its own bank. A read-clear at the head of its queue is held
while ``earlier`` of its bank is not zero (``response_hold``). The heads of
the other banks stay valid and pass it.

A read-clear at the head of its queue while the output register holds a
read-clear of the same bank (``out_read_clear``) is not held. The response
unit stops every queue for that cycle instead (``behind_read_clear``). No
response of any bank moves into the output register then, nothing passes the
read-clear and its bank takes no new count, because it waits for no record.
On the edge that transfers the read-clear in the output register, ``earlier``
is reloaded. If records lie between the two read-clears, the second one is
then held for records like any other.

A response that passes a held read-clear leaves it with an arrival count that
keeps ageing, and release 1.1 stopped every bank for that reason. Release 2.2
gives the held bank a new count instead:

- while bank b is held, ``fresh[b]`` takes the count given to the responses
  that arrive on each edge, and ``covered[b]`` takes the number of entries in
  the bank's queue after the edge;
- once the hold has ended, the oldest-first select uses ``fresh[b]`` for the
  head of the bank while ``covered[b]`` is not zero, and ``covered[b]`` falls
  by one at each pop of the bank;
- when a hold ends and no response arrived on the previous edge, the count
  steps once more, so later arrivals do not tie with the released responses.

A held read-clear and the responses behind it therefore count as reaching the
hub on the edge that ends its wait for records. Nothing else may pass an
older response. This is the order of the Marimba-STC interface, section
Response port. The arrival count is 7 bits wide.

Model
~~~~~

The patch ``eco/murphi_2_2.patch`` applies with ``patch -p1`` to the
release 1.1 copy of ``model/murphi`` and makes the release 2.2 hold the
default. ``make holds-model`` applies it with the other release 2.2 patches
and runs the table below. Each part can be taken out with a constant, and
``HOLD_1_1`` in the Makefile sets the six constants that give back the
release 1.1 hold.

============================  =====  =====  ==============================================================
constant                      2.2    1.1    meaning
============================  =====  =====  ==============================================================
``HOLD_OWN_QUEUE_ONLY``       true   false  a hold for records stops only its own queue
``OUTPUT_STOPS_EVERY_QUEUE``  true   false  a wait for the output register stops every queue for the step
``OUTPUT_HOLD_OWN_BANK``      true   false  that wait asks for a read-clear of its own bank
``FRESH_COUNTS``              true   false  responses of a released bank take the count then
``COVER_QUEUE``               true   true   the count at release covers the whole queue
``RELEASE_BUMP``              true   false  the count steps at the end of a hold
``ARRIVAL_AT_RELEASE``        true   false  the order check moves a released bank last
``LOOSE_ORDER_CHECK``         false  false  flag only what is wrong by either order
============================  =====  =====  ==============================================================

With ``OUTPUT_STOPS_EVERY_QUEUE`` set to false, the wait for the output
register is a term of the bank's hold, as in release 1.1, and the other
banks pass it.

The model has no edges. A hold for records ends in the step that transfers
the record it waits for, and in that step the bank's waiting responses take
the current count and the count steps once. No response reaches the hub in
such a step, so the step is always taken.

The stop for the output register is a guard on the two rules that load the
register. While a read-clear at the head of a queue has a read-clear of its
bank in the register, the register can only be emptied, as in the RTL, which
loads nothing on the edge that transfers the first read-clear. The waiting
read-clear takes no count and keeps its place.

The arrival count is kept as an age for each waiting response, the steps of
the count since it reached the hub, modulo ``STAMP_MOD``. The select compares
ages as it compared counts before. States that differ only in the value of
the count are one state, and so are states that differ only in ages that are
never read again (those of a held bank and those covered by the count at
release). The release 1.0 runs keep their verdicts, with 2,054,080 states for
``msg_spill`` and 582,688 for ``msg_responses``.

The order check keeps the waiting responses in a list in arrival order. When
a hold for records ends, the bank's responses move to the end of the list,
because they count as reaching the hub then. The output register must take
the first response in the list among those that may leave. A read-clear that
waits only for one of its bank in the output register is counted with them,
so a response that passes it is flagged. We also keep a second list in plain
arrival order for the loose check, which flags a response only when it is
taken ahead of one that came first in both lists. The runs that take out a
part of the count use the loose check, so each error they find is an error
by either reading of the order.

We check in addition that ``covered`` never exceeds the responses waiting in
the bank's queue. The cover of release 1.1 for a read held behind a
read-clear of the other bank no longer describes the design. It is replaced
by three covers that each passing run must hit:

- a read taken from its queue while a read-clear of the other bank is held
  for records;
- a response taken ahead of a released read-clear that was held when the
  response reached the hub;
- a response of the other bank waiting while every queue stops behind a
  read-clear in the output register.

The other three covers of release 1.1 stay. One of them is a read-clear
behind one of its bank in the output register with a record between the two,
which turns into a hold for records at the transfer. The main run and the
stamp run keep the constants of release 1.1, except that the stamp run uses
six arrival counts instead of five.

Results
~~~~~~~

Measured with ``make`` in the patched copy on 4 threads, with other jobs on
the machine (load average 10 to 15 on 15 cores). The whole table, release
1.0 runs and compiles included, took 16 minutes. Each run that must fail
changes the stamp run, except the last four.

=====================  ===================================  ==========  =====  =========================================
run                    constants changed                    states      time   result
=====================  ===================================  ==========  =====  =========================================
``order_main``         main run                             6,987,168   109 s  no error
``order_held_stamp``   stamp run, six counts                10,885,568  167 s  no error
``order_stamp_small``  five counts                          429,839     5 s    response ahead of an older one
``order_no_fresh``     no count at release, loose check     1,934,014   24 s   response ahead of an older one
``order_head_fresh``   count at release for the head only   2,956,322   40 s   response ahead of an older one
``order_no_bump``      no step at release, loose check      43,661      0 s    response ahead of an older one
``order_output_hold``  output wait held with its own queue  34,236      0 s    response ahead of an older one
``order_hold_1_1``     release 1.1 hold, five counts        2,480,512   32 s   new cover not hit
``order_shallow``      one response credit                  249,600     3 s    cover not hit
``order_bank_clock``   counts on the bank clock             945         0 s    record held with no read-clear ahead
``order_no_reload``    no reload of ``earlier``             1,305       0 s    count check fails
``order_stale_head``   head read from an empty queue, 1.1   12,430      0 s    responses stopped with no read-clear queued
=====================  ===================================  ==========  =====  =========================================

``order_old_earlier``, ``order_old_later`` and ``order_no_reload_underflow``
give the verdicts of release 1.1. As before, a run that stops at an error
explores a number of states that changes from one run to the next.

The stamp run passes with six counts and fails with five. With two banks of
two responses, the oldest head can be older than three younger waiting
responses and one step at the end of a hold of each bank, which makes five
steps. The stop for the output register adds no step. At full size the same
count gives 31 arrival edges and 8 steps, 39 in all. The hub compares counts
modulo 128 and takes a difference in the upper half as older, so 39 is
within the 63 it can tell apart. The 6-bit count of release 1.1 could tell
apart 31 and would not be enough.

``order_hold_1_1`` runs the release 1.1 hold in this model. It passes every
order check with five counts, and the first of the new covers is never hit
because no read passes a held read-clear. The run must fail with that cover
not hit.

Counterexamples
~~~~~~~~~~~~~~~

Five counts (``order_stamp_small``). Bank 0 sends a read-clear and a read.
Bank 1 sends an update that wraps, a read-clear held for its record, and a
read. When the record is transferred the count steps, so the read-clear of
bank 0 is five steps old and looks the newest. The select takes the released
read-clear of bank 1 ahead of it.

No count at release (``order_no_fresh``, which replaces ``order_own_hold`` of
release 1.1). Bank 0 sends an update that wraps, a read-clear held for its
record and a read. A read-clear and a read of bank 1 pass them and leave.
After the record is transferred and one more read of bank 1 arrives, the
stored count of the read-clear of bank 0 is six steps old and has wrapped.
The select takes the new read of bank 1, which came after it by arrival and
by release. A wider count does not help, because a hold for records lasts as
long as the spill port stalls.

Count at release for the head only (``order_head_fresh``). Bank 1 sends an
update that wraps, a read-clear held for its record and a read behind it. A
read of bank 0 passes them. When the record is transferred only the
read-clear takes the new count, and the read keeps its stored count, which
has aged through the hold. After two more reads of bank 0 and one of bank 1
that count wraps, and the select takes a later read of bank 0 ahead of it.
The count at release must cover every response in the queue.

No step at release (``order_no_bump``). Bank 1 sends an update that wraps and
a read-clear held for its record. When the record is transferred, the
read-clear takes the count of that step. A read-clear of bank 0 that arrives
next takes the same count, and the tie goes to bank 0, ahead of the
read-clear of bank 1 that reached the hub and was released before it. The
model breaks ties by bank. The hub breaks them by acceptance stamp, which
goes wrong in the same way when the later response was accepted first and
was delayed in its bank.

Output wait held with its own queue (``order_output_hold``). Here a
read-clear of the same bank in the output register is a term of
``response_hold``, and the other banks pass it. Bank 1 sends two
read-clears and bank 0 then sends a read. The first read-clear enters the
output register and holds the second, which waits for no record. On the edge
that transfers the first, the second is still held and the register takes
the read of bank 0, which reached the hub after it. The second read-clear has
lost its place, which the interface does not allow. The RTL therefore stops
every queue on that edge.

Stale head of an empty queue (``order_stale_head``). With the release 2.2
hold, a stale read-clear bit would hold only its own empty queue and stop no
response. The run keeps the release 1.1 hold, so it still shows why the RTL
gates ``head_read_clear`` with a non-zero count, which release 2.2 keeps. The
same gate keeps ``behind_read_clear`` to read-clears still in a queue.

The model gives every arrival a count of its own and never ends a hold in a
step where a response arrives. It therefore does not check the case in which
the step is left out because a response arrived on the edge that ended the
hold, ties of responses that reach the hub on one edge, or the tie-break by
acceptance stamp. Two holds do not end on one edge in the RTL, because only
the transfer of a record ends a hold and the spill port transfers one record
an edge.

The model has no cycle timing. The stop for the output register lasts as
long as the read-clear there is not transferred, and the register stays
empty on the edge that transfers it, so two read-clears of a bank back to
back cost one cycle at the port. We check the order and not that cycle or
the latency of the interface. The select compares ages with the current
count, and the bound above for the hub's compare of two heads is derived by
hand.
