Protocol models
===============

The host-link read protocol and the request engine's slot pipeline are
checked with two Murphi models before their RTL is written. Both run under
rumur as explicit-state searches. ``make model`` runs ``murphi/run.sh``, which
makes five runs. A run takes a model, changes some of its constants in a
copy, generates C with rumur, compiles it with ``gcc -O2 -mcx16`` and runs the
verifier with a limit of 1,200 s (``MURPHI_LIMIT``). Run names given to
``murphi/run.sh`` select other runs.

.. list-table:: Runs of the protocol models
   :header-rows: 1

   * - Run
     - Model and constants
     - Expected result
     - In ``make model``
   * - ``link_protocol``
     - host-link model as written
     - no error
     - yes
   * - ``link_protocol_gen1``
     - host-link model, ``GENS`` 2 (1-bit generation), no link loss and no
       core reset
     - the error "consumed word from another issue"
     - yes
   * - ``link_protocol_gen2``
     - host-link model, ``GENS`` 4 (2-bit generation)
     - no error
     - no
   * - ``link_protocol_drops``
     - host-link model with the issue queue and aborts (see Dropped
       requests), one slot, six commands, five aborts, one faulty piece, no
       link loss and no core reset, ``DROPS_IN_ROW`` 5
     - no error, and the cover of five drops in a row is hit
     - yes
   * - ``link_protocol_drops_old``
     - as ``link_protocol_drops``, with each issue counted on from the slot
       table (``GEN_FROM_SENT`` false)
     - the age property fails
     - yes
   * - ``slot_pipeline``
     - slot-pipeline model as written
     - no error
     - yes

A run that expects no error passes only when the verifier exits cleanly,
prints its "No error found." line and exactly one line of state and rule
counts, and prints no error trace and no cover that was not hit. A run that
expects an error passes only when the verifier exits with an error, reports
exactly one error with one trace and one count line, and that error is the
expected one. Such a run uses
one thread, so the search is breadth-first in a fixed order and finds the
same, shortest trace every time. The other runs use ``MURPHI_THREADS``
threads, or every hardware thread when it is unset. A constant that is not
found exactly once in the model, a missing tool, a failed compile or a
timeout fails the run. Build products are placed in ``build/murphi/``.

Deadlock detection is set to ``stuck``, so a state from which no rule can
fire is an error. The host-link model also has a liveness property, which
rumur checks as "from every reachable state a state with the property can be
reached".

Host-link model
---------------

``murphi/link_protocol.m`` models one port of the request engine, the link
receiver with its copy of the tag table and its reorder RAM, the read-request
and piece channels of the link, the event FIFO and the shelf controller. Every
channel is a FIFO.

.. list-table:: Size of the host-link model
   :header-rows: 1

   * - Item
     - Modelled
     - Device
   * - slots per port
     - 2
     - 64
   * - words per chunk
     - 2, last chunk of a command 1
     - 40
   * - piece size
     - 1 or 2 words
     - 1 to 40 words
   * - generation
     - 3 bits (2 and 1 in the narrow runs)
     - 3 bits
   * - epoch
     - 2 bits
     - 2 bits
   * - commands
     - 2 (2 chunks and 1 chunk)
     - 32 open per port
   * - issues per chunk
     - 3
     - 3
   * - read requests in flight, shelf reads, pieces in flight, events
     - 2, 2, 1, 1
     - FIFO depths of the link
   * - faulty pieces (bad CRC, bad header, lost)
     - 2 per run
     - unbounded
   * - link losses, core resets
     - 1 and 4 per run
     - unbounded

The engine allocates chunks to slots in order, issues each with the next
generation, takes events, reissues on the first bad CRC of the current issue
and on a timeout, and ends a command with RETRIES after its third failed
issue. A link loss ends every open command with PATH_DOWN, increments the
epoch and clears the receiver's table, the channels and the shelf
controller's reads. A core reset increments the epoch, ends every open
command and frees every slot, and the engine keeps its generations. The
receiver clears its table in one step at some point after the reset and
takes no issue until then. Pieces that arrive in between are looked up in
the old table. The link, the shelf controller's reads and the event FIFO keep
their contents across a core reset. The device flushes the event crossing,
and keeping the events is the harder case for the checks. Four core resets,
or three and the link loss, bring the 2-bit epoch back to its value while the
shelf controller still holds a read. The shelf controller splits every read
into pieces in any order and may corrupt a payload, corrupt a header or lose
a piece.

Two constants select the core-reset rule. ``CLEAR_TABLE_AT_RESET`` clears
the receiver's table and holds the issues until the clear, and
``CLEAR_GEN_AT_RESET`` clears the generations. Rule L8 has the first set and
the second clear. The earlier rule, with the generations cleared and the
table kept, is the opposite setting.

Every RAM word carries the chunk and the issue that wrote it, and a piece
with a bad CRC writes a garbage marker. An event that a state does not expect
is an explicit error. The events that the protocol drops are a stale epoch, a
stale generation, and any event for a free or void slot.

.. list-table:: Properties of the host-link model
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - the busy slots are exactly the chunks between the head and the
       allocation pointer, a slot is freed only by consumption, an open slot
       belongs to an open command
   * - data
     - every word of a consumed chunk was written by the current issue of
       that chunk with a good CRC
   * - order
     - chunks are consumed in allocation order
   * - status
     - no command ends twice, and every command can always still end
       (liveness)
   * - protocol errors
     - no event for a complete chunk, no word marked twice, no request
       channel overflow, no open slot while the table clear is pending
   * - age
     - a piece in the link or an event in the event FIFO of the current
       epoch is at most two issues older than its slot
   * - deadlock
     - stuck states are errors

Dropped requests
~~~~~~~~~~~~~~~~

In the RTL an issue waits in the request queue and the issue builder before
its read leaves, and the builder drops it when its chunk has been consumed or
lost, or its command aborted, in the meantime. With ``ISSUE_QUEUE`` set, the
model puts every issue into a queue of two entries in front of the request
channel. The rule "request leaves" takes the oldest entry while its chunk is
still allocated to the slot with the same issue and the epoch is unchanged,
writes the receiver's table and sends the request. The rule "request dropped"
removes it when that no longer holds, or when its command has ended, in
which case either rule may fire. The rule "abort" ends the command of the
head chunk with ABORTED and voids its open slots, as the
protection-information engine does, up to ``ABORTS`` times per run. The
timer is armed only when a request leaves, so a timeout also waits for an
empty queue. Every command after the first has one chunk, so the drop runs
can have enough commands for several aborts in a row.

``GEN_FROM_SENT`` selects how an issue numbers its read. When set, the issue
takes the generation of the last request of the slot that left, plus one,
which is the rule of the RTL (rule L9). When clear, it takes the slot
table's generation plus one, which was the earlier rule and counts dropped
issues too. Without the queue both rules give the same states, because every
issue leaves at once. The committed model has it set.
``link_protocol_drops_old`` clears it only in its own copy of the model
(``build/murphi/link_protocol_drops_old.m``), which ``murphi/run.sh`` writes
before every run, so the earlier rule is never committed as the model.

The model counts the drops of each slot since a request of the slot last
left, up to ``DROPS_IN_ROW``. A cover asks for a state in which a slot has
had that many drops in a row and a piece of the slot, of the current epoch,
is in the link. No request of the slot has left since the drops began, so
the piece belongs to an older read that the shelf controller still holds.
rumur reports a cover that no state reaches as an error, so the drop run
fails if the search never meets the case. A copy with ``ABORTS`` 2 reports
the cover as not hit after 2,396,099 states and fails. The constant is 0 in
the other runs, where the counter stays at zero and adds no state.

An abort waits, like a timeout, until the requests, older pieces and their
events of its slots have gone through (``ABORT_AFTER_ROUND_TRIP``). The
model has no clock, and in the RTL a slot is allocated again only after the
port's other 63 slots (731 ns). Without the wait, the model issues a slot
three times while the shelf controller still holds an older read, with no
request dropped. A copy of ``link_protocol_drops`` with
``ABORT_AFTER_ROUND_TRIP`` false, run on one thread at commit 6f64fc7,
reports the age property after 44,177 states. The wait
does not stop an abort from meeting a queued request, which is the case that
the drop runs are for.

Slot-pipeline model
-------------------

``murphi/slot_pipeline.m`` models the core-side table of slot state (state,
generation, retry count, word bitmap) as a RAM with one read and one write
port and two cycles of read latency (the block RAM's register and a second
register behind it), and the read-modify-write pipeline that updates it, one
rule per core_clk cycle. Every writer of the table goes through the same
pipeline, so the table has one write port. The operation that a rule brings
is in stage 1 in that cycle, and the RAM reads its slot at the clock edge
that ends the rule.

.. list-table:: Slot pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - RAM read address is the slot of the operation
   * - read
     - RAM data is registered, the slot is compared with the operations in
       stage 2, stage 3 and the first write-behind register, and the results
       are registered
   * - 2
     - the forwarding mux selects the newest copy of the slot by the
       registered compares, then the new state is computed
   * - 3
     - RAM write, ready or free flag raised, request issued

Stage 2 takes the slot from the stage 3 write data, else from the first
write-behind register (the write of the previous cycle), else from the second
(the write of the cycle before that), else from the RAM output register. The
second write-behind register covers the read made in the cycle of a write to
the same slot. The model's RAM returns the old contents then, but that data is
left undefined because the bypass replaces it, and the verifier would stop on
a read of it, so its value does not matter.

Four operations use the pipeline: a piece event, a timeout from the timer
table, the consumption of the head chunk (slot free) and a new issue on the
allocation slot. The consumer sees a slot through a ready flag raised in
stage 3, and the allocator sees a slot through a free flag raised in stage 3.
Each flag is cleared when its operation enters stage 1.

A reference copy of the table applies every operation whole, in arrival
order, and the rule guards read it. A second copy applies the same operations
in the same order as they leave stage 2, and the model checks that every
stage 2 result, which stage 3 writes, equals it. This covers lost marks, stale
marks counted, and a missed or doubled reissue. The model also checks that a
chunk is never reported complete with an unmarked word, that a ready flag
stands only for a complete or void slot and that a free flag stands only for
a free slot. An idle cycle is always possible, and no operation waits on
another, so the pipeline cannot deadlock.

The model has 2 slots, 2 words per chunk, a 1-bit generation (an event is of
the current or of the previous issue), and 2 issues per chunk. Events are
drawn only for open slots. Timeouts are drawn for any slot that is not free,
because the timer table is separate and can name a slot whose completion is
still in the pipeline. Fields that no later step reads are left undefined, so
that they do not multiply the states: the RAM data of an operation whose slot
a bypass will replace, the word of an event with a bad trailer, and in stage 3
the kind of operation other than a consumption.

Results
-------

The runs below were made with ``MURPHI_THREADS=3 make model`` on the models
of commit 35bebdf, on a 15-thread host that carried other jobs (load about
15), and ``link_protocol_gen2`` with ``MURPHI_THREADS=3 bash murphi/run.sh
build/murphi link_protocol_gen2`` on the same host afterwards. The whole of
``make model`` took 451 s. Earlier runs of the two models, before the age
property was added, took 153 s and 53 s with every hardware thread at a load
of about 12. The times of a model varied by about a fifth between runs, and
by a factor of three under heavier load. A second ``MURPHI_THREADS=3 make
model`` at 35bebdf (load about 16) failed, because ``link_protocol`` gave no
result within what was then a 300 s limit. The limit is now 1,200 s, because
a release runs the models beside the rate runs and coverage.

.. list-table:: Final runs
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - link_protocol
     - no error
     - 18,204,680
     - 81,140,645
     - 257 s
   * - link_protocol_gen1
     - the expected error
     - 135,517
     - 426,287
     - 3 s
   * - link_protocol_gen2
     - no error
     - 18,164,452
     - 80,993,301
     - 259 s
   * - slot_pipeline
     - no error
     - 5,221,600
     - 71,553,208
     - 166 s

The drop runs were added later. ``MURPHI_THREADS=3 make model`` on commit
dad4846, on the same host at a load of about 15, took 514 s and gave the
figures below. The three runs that were there before give the same state
counts as in the table above, because without the issue queue the model's
states are unchanged. The cover of ``link_protocol_drops`` was hit in 744
states.

.. list-table:: Runs with the drop runs
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - link_protocol
     - no error
     - 18,204,680
     - 81,140,645
     - 235 s
   * - link_protocol_gen1
     - the expected error
     - 135,517
     - 426,287
     - 3 s
   * - link_protocol_drops
     - no error, cover hit
     - 4,268,004
     - 11,301,947
     - 65 s
   * - link_protocol_drops_old
     - the expected error
     - 29,088
     - 82,831
     - 0 s
   * - slot_pipeline
     - no error
     - 5,221,600
     - 71,553,208
     - 165 s

The first version of the host-link model, with two pieces and two events in
flight, two chunks per command and no fault budget, explored more than 200
million states in 300 s without finishing and was cut to the size above.
The slot pipeline with 3 issues per chunk explored 60 million states in
280 s without finishing and was cut to 2 issues, which still reaches the
void path after the last issue. With the read latency of one the model had
3,461,352 states. The second cycle of latency first gave more than 46 million
states in 300 s without finishing. Checking the result in stage 2 instead of
carrying the expected entry to stage 3, and taking the operation of a rule as
the stage 1 contents of that cycle instead of holding it in a register for
one more cycle, gave 16,921,992 states (561 s at a load of about 45). Leaving
the unread fields undefined brought it to the 5,221,600 states above, which
took 178 s at that load.

Raising the core resets from one to four took the host-link model from
1,549,086 to 18,204,680 states and from about 20 s to between 150 s and
180 s. The epoch keeps its device width of 2 bits. Should the model have to
grow, a 1-bit epoch with two core resets also wraps and needs 5,220,105
states (54 s).

The runs below were made on copies of the model with one constant or one
line changed. Each error found shows that the property named bites.

.. list-table:: Variants of the core-reset rule
   :header-rows: 1

   * - Change
     - Result
   * - earlier rule (generations cleared, table kept)
     - data error, word from another issue (536,001 states, 2 s). The
       shelf controller holds the read of chunk 0 on slot 0 (generation 1,
       epoch 0), and four core resets bring the epoch back to 0. The first
       issue of slot 0 afterwards is generation 1 in epoch 0 again, and a
       piece of the held read, sent before the shelf controller takes the
       new request, is written and completes chunk 2.
   * - earlier rule, one core reset
     - no error, 1,549,086 states
   * - earlier rule, three core resets
     - data error, word never written. An event of the held read waits in
       the event FIFO across the link loss and three core resets and marks
       the new chunk.
   * - table cleared, generations cleared
     - data error, word from another issue. It fails in the same way when
       the core reset also flushes the event FIFO.
   * - table kept, generations kept
     - no error, 10,064,763 states
   * - engine ignores the event epoch
     - no error, 18,204,680 states
   * - core reset leaves the request channel, issues do not wait for room
     - request channel overflow
   * - epoch 1 bit, two core resets
     - no error, 5,220,105 states
   * - epoch 1 bit, two core resets, earlier rule
     - data error, word from another issue

The model needs the kept generations. With them, a piece that still
matches a kept table entry before its tag is issued again writes only a free
slot, whose event is dropped, and the first issue after the reset writes a
new generation into the table before its request leaves. So the model does
not show that the table clear is needed once the generations are kept. Without the engine's epoch check the state count is the same, so that
check decides no case of the model either.

The runs below were made on the version of the model with one core reset
and the earlier rule, and were not repeated.

.. list-table:: Variants of the host-link model
   :header-rows: 1

   * - Change
     - Result
   * - generation 2 bits
     - no error, 1,546,464 states
   * - generation 1 bit
     - data error: a new chunk is issued on a freed slot while a piece of
       the last issue of its voided chunk is in flight
   * - shelf controller keeps superseded reads, generation 1 bit
     - data error, word from another issue
   * - timeouts without the round-trip rule, generation 1 bit
     - data error, word from another issue
   * - timeout rule without the event FIFO clause, generation 1 bit
     - data error: an event waits in the event FIFO while two timeouts bring
       the generation back to its value
   * - shelf controller keeps superseded reads, 3 shelf reads
     - deadlock (see rule L6)
   * - engine ignores the event epoch
     - data error after a core reset
   * - engine ignores the event generation
     - data error after a timeout
   * - receiver ignores the generation, superseding shelf controller
     - no error, 8,635,752 states
   * - receiver ignores the generation, shelf controller keeps old reads
     - data error, word from another issue

.. list-table:: Variants of the slot-pipeline model
   :header-rows: 1

   * - Change
     - Result
   * - no stage 3 forwarding (``FORWARD_WRITE``)
     - write differs (107 states): an event in the cycle after an issue of
       the same slot reads the free state and its mark is lost
   * - no forwarding of the first write-behind register
       (``FORWARD_BEHIND_1``)
     - write differs (1,568 states): an issue of slot 0, an issue of slot 1,
       then a stale event of slot 0, which reads the RAM before the first
       issue is written and writes the free state back
   * - no forwarding of the second write-behind register
       (``FORWARD_BEHIND_2``)
     - write differs (5,089 states): an issue, a piece of word 0 in the next
       cycle, three idle cycles, the piece of word 1 that completes the
       chunk, two idle cycles and a timeout of the slot. The timeout reads
       the RAM in the cycle in which the completing piece is written, gets
       the open state and reissues a complete chunk
   * - ready raised on every write of a complete or void state
     - invariant "ready only for a complete or void slot" fails (79,678
       states): the third failure voids the slot, a timeout writes the void
       state again after the consumer has taken the slot, and the slot is
       handed over a second time

Rules of the protocol
---------------------

The models hold with the following rules. They are part of the
specification.

.. list-table:: Host-link rules
   :header-rows: 1

   * - Rule
     - Text
   * - L1
     - The request engine writes the receiver's table entry (generation,
       epoch, chunk length, open) before the read request can leave, at
       every issue.
   * - L2
     - The receiver drops a piece with a bad header check, a tag that is not
       open, a generation or epoch that differs from its table, or a word
       range outside the chunk. A passing piece is written at once and its
       event enters the event FIFO with the last RAM write.
   * - L3
     - The engine acts on an event only when its epoch equals the engine's
       epoch, the slot is open and its generation equals the slot's
       generation. Events for a free or void slot, or of an old generation
       or epoch, are dropped and counted (STALE_PIECES). An event with a
       matching generation for a complete slot, or a mark of a word that is
       already marked, is a shelf-controller fault.
   * - L4
     - Once the shelf controller has received a read request for a tag, it
       never starts a piece of an earlier request for that tag. At a link
       retrain it drops every read received before the training.
   * - L5
     - A tag timeout fires only after the read request, every piece sent
       before the shelf controller received it and every event of those
       pieces have gone through. Because TAG_TIMEOUT is at least 2 us, the
       request FIFO wait, the link transit both ways and the event FIFO wait
       together must stay below 2 us (assumed figure), and the timer must
       never expire early (a timeout of N us waits at least N whole
       microseconds).
   * - L6
     - The shelf controller accepts every read request without waiting for
       its return path, because it holds at most one read per tag (rule L4).
       The engine may then hold an event while the request FIFO is full, and
       the loop through the request FIFO, the shelf controller, the piece
       channel and the event FIFO cannot stop. A shelf controller that waits
       for room on its return path can deadlock this loop.
   * - L7
     - A void slot takes no events and no timeouts. When a command ends
       with RETRIES or PATH_DOWN, its open slots become void at once and its
       chunks not yet allocated are allocated void.
   * - L8
     - A core reset increments the epoch and clears the receiver's table
       (every entry not open) before the receiver takes a new issue.
       The request engine keeps its generations across a core reset, and
       the first issue of a slot after the reset carries the next
       generation. Pieces of reads issued before the reset, including those
       that arrive during the clear, are dropped as not open until their tag
       is issued again, and by their generation after that (rule L4).
   * - L9
     - Every issue of a slot, new chunk or reissue, carries the generation
       of the last read that left for the slot, plus one. A request that is
       dropped before it leaves uses no generation, so the reads of a slot
       that leave the engine step by exactly one generation.

.. list-table:: Slot-pipeline rules
   :header-rows: 1

   * - Rule
     - Text
   * - P1
     - Every write of the slot table (event, timeout, free, issue) passes
       through the one read-modify-write pipeline (stage 1, read stage,
       stage 2, stage 3), and no stage ever waits.
   * - P2
     - Stage 2 takes the slot state from the stage 3 write data when stage 3
       holds the same slot, else from the write of the previous cycle when it
       was the same slot, else from the write of the cycle before that when
       it was the same slot, else from the RAM. A RAM read latency of N
       cycles needs N write-behind registers.
   * - P3
     - The ready flag of a slot is raised only by a write that changes the
       state from open to complete or void, and cleared when the consumption
       enters stage 1. The free flag is raised by the write of the
       consumption and cleared when the new issue enters stage 1.
   * - P4
     - A timeout is checked against the forwarded state in stage 2 and does
       nothing unless the slot is open.

Generation wrap
---------------

A late piece or event is called k issues old when its slot has been issued
k times since the issue that it belongs to. With a b-bit generation it
matches the table again when k is a multiple of 2^b. The model has no clock,
so it shows which sequences of issues let a late piece match, and the timing
of the RTL bounds how many issues fit into the time in which a late piece
can still be in flight.

In the model a piece or event of the current epoch is never more than two
issues old (the age property). With the bound lowered to one in a copy of the
model of commit 35bebdf, the verifier run on one thread reports the property
after 106,297 states. A piece is therefore never old enough for a 2-bit
generation to match it, and every generation compare of the 2-bit model gives
the same result as in the 3-bit one. ``link_protocol_gen2`` confirms this
with no error in 18,164,452 states, a few less than the 3-bit run because
generations that differ by four are the same state. It is left out of ``make
model``, because it doubles the time and decides nothing new. A 1-bit
generation does not hold. ``link_protocol_gen1`` leaves out the link loss and
the core resets, so that the epoch never changes, and finds the following
trace.

1. Command 0 has chunk 0 on slot 0 and chunk 1 on slot 1. The shelf
   controller takes the read of chunk 0 (generation 1), the tag times out,
   and chunk 0 is issued again with generation 0.
2. Before the shelf controller takes the new request, it sends a good
   one-word piece of the first read.
3. Chunk 1 fails three times by timeout, command 0 ends with RETRIES and both
   slots become void. Chunk 0 is consumed and chunk 2 of command 1 is
   allocated on slot 0 with generation 1.
4. The piece of the first read reaches the receiver, matches the table, and
   completes chunk 2 with the data of chunk 0.

The same sequence fits the RTL. The third failure of another chunk of the
command can fall within the link round trip after the timeout, and the
allocation follows at once when the slot is the oldest of a port whose other
63 slots are allocated. One bit is therefore too few in the device as well.
The directed test ``reuse_after_retries`` sends a late piece after its slot
has been allocated again in this way, and the device drops it.

In the RTL only reads that leave the request engine count as issues, because
a request that is dropped before it leaves uses no generation (rule L9). Let
issue g+1 of a slot leave at time t0. A piece of issue g that the shelf
controller started before it received the request of issue g+1, and the
event of such a piece, are looked up before t0 + 2 us, because the request
wait in the sender, the link transit both ways and the event wait stay below
2 us (an assumed figure in "Interface", section "Shelf controller
obligations"). After t0 the slot can be issued again only as follows.

.. list-table:: Issues of a slot after t0
   :header-rows: 1

   * - Cause
     - Earliest time
     - Reason
   * - retry after a bad trailer
     - not before the late piece is looked up
     - the pieces of a younger issue follow the late piece on the link and
       in the event FIFO (rule L4)
   * - timeout
     - 2 us after the issue that it fails
     - TAG_TIMEOUT is at least 2 us, is counted from when the request
       leaves, and never expires early
   * - allocation of a new chunk
     - 731 ns after the previous allocation of the slot
     - the 63 allocations of the port's other slots and the consumption of
       the slot's chunk each take one slot-pipeline cycle (64 cycles of
       11.43 ns)

Within 2 us after t0 the slot is issued at most three times more, by an
allocation at once and by two more 731 ns apart, so a late piece is at most
four issues old. A 2-bit generation is therefore too narrow for the device.
A timeout adds no issue in the window, because it fails an issue at least
2 us old. Allocations are the fastest way to eight issues, and the seventh
after t0 comes 6 x 731 ns = 4.39 us after t0. The 3-bit generation is
therefore safe while the window stays below 4.39 us, about twice the
obligation.

The bound holds for any number of requests dropped in a row. Such a request
reaches neither the receiver's table nor the shelf controller and does not
supersede a read that the shelf controller still holds. Before rule L9 it
still advanced the slot's generation and so aged that read's pieces. After
k drops the next read that leaves is k + 1 issues younger than the held
read, and the three issues of the window bring the age to k + 4, so four
drops in a row were enough for a piece of the held read to match.
``link_protocol_drops_old`` shows the ageing with the earlier rule:

1. Chunk 0 is issued on the only slot with generation 1, and the shelf
   controller takes the read and holds it.
2. The tag times out, and the reissue with generation 2 waits in the queue.
3. Command 0 is aborted, chunk 0 is consumed, and the void chunk 1 is
   allocated and consumed.
4. Chunk 2 is allocated with generation 3, and the reissue of chunk 0 is
   dropped. Command 1 is aborted and chunk 2 is consumed.
5. Chunk 3 is allocated with generation 4 while the request of chunk 2
   still waits, and the shelf controller sends a piece of the held read,
   which is now three issues old.

With rule L9, chunks 2 and 3 are issued with generation 2.
``link_protocol_drops`` reaches five drops of the slot in a row with a piece
of the held read in the link, and keeps every piece at most two issues old.

A read that has left the engine can still be flushed from the issue crossing
by a core reset, and it keeps the generation that it used. It belongs to the
old epoch, so a held read of the slot can match again only after four core
resets have brought the epoch back. One such flush at each of the four
resets and three issues in the window after the next read that reaches the
shelf controller add up to exactly eight, so that case is excluded only by
its timing, which no model or test covers.

Not modelled
------------

The models leave out the following, which the testbench has to cover.

- More than one port, the other 62 slots, chunks longer than 2 words and the
  32-read shuffle window. The window is never the limit at 2 slots.
- Time. The model cannot show that the 3-bit generation is enough, which
  rests on the timing argument of the section on the generation wrap.
- Dropped requests and aborts together with link losses, core resets or a
  second slot. Only the drop runs have the issue queue and aborts, and they
  have neither resets nor a second slot.
- Reads flushed from the issue crossing by a core reset after they left the
  engine.
- More than one link loss and four core resets per run. The 2-bit epoch
  wraps once in the model, and a second wrap is not reached.
- The timing of the table clear. The table is cleared in one step, and the
  sweep, which drops every piece looked up while it runs, is not modelled.
- The flush of the issue and event crossings at a core reset. The model
  keeps both.
- The link monitor's link-down time after a core reset. Commands can arrive
  at once.
- More than two faulty pieces per run, and a corrupt header that passes its
  check.
- The event overtaking its data when the link clock stops. The model writes
  the RAM and posts the event in one step, which is the fix.
- The crossing of the receiver's table update. Rule L1 is taken as atomic.
- The status sent when a core reset ends a command. The framer is reset too,
  so the model only checks that every command ends once.
- In the slot-pipeline model, 3 issues per chunk, a generation wider than
  1 bit, the request queue with its room rule, and the table of sent
  generations. The model's issues count on from the slot table, which gives
  the same generations while every issue leaves.

Directed tests
--------------

Every counterexample above becomes a directed top-level test. The stimulus is
given on the host link. Each test expects the checks of the reference model
to pass and the named counters to change as stated.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected result
   * - stale_after_bad_crc
     - Insert mode. A two-piece chunk. Piece 0 with a bad trailer, then the
       stale piece 1 of the same generation with a good trailer, then both
       pieces of the reissue.
     - The chunk is sent once with the data of the reissue and a good
       guard. RETRIES +1.
   * - burst_over_three_pieces
     - Three pieces of one issue with bad trailers, back to back.
     - One reissue only (RETRIES +1), and the command ends GOOD.
   * - late_piece_after_timeout
     - TAG_TIMEOUT 2. Hold a read until its timeout, then send its pieces
       before the pieces of the reissue.
     - Old pieces dropped, the command ends GOOD. TAG_TIMEOUTS +1.
   * - piece_waits_in_event_fifo
     - TAG_TIMEOUT 2. Stall the core side of the event FIFO for just under
       2 us with a good piece of a read in it, while the read times out.
     - The late event is dropped, no chunk completes from it.
   * - reuse_after_retries
     - A command whose second chunk fails three issues, followed by a
       second command on the same slots, with the last piece of the third
       issue sent after the new read.
     - First command ends RETRIES, second ends GOOD with its own data.
   * - core_reset_in_flight
     - One read open and held. Core reset through SOFT_RESET. A piece of the
       old read after the table clear, then a new command whose first chunk
       reuses the slot, then the rest of the old read and the new pieces.
     - The old piece before the new issue is dropped by the receiver as not
       open, and the later ones by their generation, all as EV_STALE with no
       RAM write. The new command ends GOOD with its own data.
   * - core_reset_epoch_wrap
     - One read open and held. Four core resets through SOFT_RESET. A new
       command whose first chunk reuses the slot, with pieces of the held
       read before and after its read request, then the new pieces.
     - Every piece of the held read is dropped as EV_STALE. The new command
       ends GOOD with its own data.
   * - link_loss_in_flight
     - Stop the link clock with reads and events in flight. Retrain, then
       the shelf controller sends pieces of the old reads.
     - Every open command ends PATH_DOWN once. Old pieces dropped.
   * - back_to_back_marks
     - Two one-word pieces of one chunk in consecutive words of the link,
       and again with one idle word between them.
     - Both words marked, the chunk completes and is sent.
   * - stale_event_after_bad_crc
     - A piece with a bad trailer immediately followed by a stale piece of
       the same issue with a good trailer.
     - The stale piece is not counted. One reissue.
   * - timeout_at_completion
     - TAG_TIMEOUT set so that the timeout falls in the cycle in which the
       last piece of the chunk is counted.
     - The chunk is sent once. No reissue, no second hand-over of the slot.
   * - request_path_full
     - Hold the link transmitter so the read-request FIFO fills, while
       pieces with bad trailers arrive for several tags.
     - Events keep being taken, every command ends.
