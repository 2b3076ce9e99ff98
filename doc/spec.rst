Chandalar-RXE specification
===========================

Chandalar-RXE is the put-with-signal receive engine of an 800G NIC that is attached to a GPU.
It takes put and put-with-signal fragments from the packet pipeline, translates each remote
address through a key table and a page cache, places the payload at its destination byte offset
and writes it to GPU memory over a 1,024-bit AXI4 write port. A scoreboard retires every write on
its B response and advances the head PSN of its connection. A signal waits until the head has
passed its PSN and then leaves as a set or add atomic request.

The block is one flat level, ``chandalar_rxe``, clocked by ``clk_core`` at 1.1 GHz (909 ps). The
same layout serves a 1.0 GHz chip, since setup only gains at the longer period. It holds ten
SRAM macros and about 69,000 placed cells (taps and fill not counted).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - connections
     - 256 (8-bit slot)
   * - memory keys
     - 256
   * - page cache
     - two ways of 256 sets, 64 KiB pages
   * - outstanding writes
     - 64 AXI IDs (tags)
   * - window bits per connection (``WINDOW_BITS``)
     - 64; 32 and 128 are accepted
   * - PSN
     - 24 bits, serial arithmetic
   * - fragment length
     - 1 to 4,096 bytes
   * - remote address
     - 48 bits
   * - physical address
     - 52 bits, presented as 64 with the upper 12 bits zero

Units and memories
------------------

The top level holds two groups. The datapath group takes the stream, translates each put and
writes it. The completion group retires the writes, sends the atomics and reports the events.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - function
     - macros
   * - ``rxe_ingress``
     - datapath
     - west register bank and one-beat skid, header and configuration decode, slot count and
       ``ing_ready``
     - none
   * - ``rxe_translate``
     - datapath
     - key and page reads in parallel, bounds and rights checks, physical address
     - key table, page cache
   * - ``rxe_payload``
     - datapath
     - payload delay, copies of the rotate amount, byte rotator, carry-over merge, strobes
     - none
   * - ``rxe_write_issue``
     - datapath
     - fragment decision and arm, AW with the 4 KiB split, tag free list, AW queue of five slots,
       W skid and port registers, connection error and generation flops
     - none
   * - ``rxe_scoreboard``
     - completion
     - B register, source arbiter, tag memory and open-piece vector, head and window
       read-modify-write with its bypass, committed-run detect, generation check, head reports
     - write tags, window, heads
   * - ``rxe_signal``
     - completion
     - arm, valid and due flops, eight-entry overflow queue and its spare entry, release order,
       signal table reads, atomic queue
     - pending, signal table
   * - ``rxe_event``
     - completion
     - four-entry event queue, the lossless ``OVERFLOW`` queue and the lost-event count
     - none
   * - ``rxe_reset``
     - completion
     - reset pipeline and the table-clearing sweep
     - none

Macros, clock gates and the adders sit behind wrappers: ``rxe_sram_1rw`` (one port),
``rxe_sram_1r1w`` (one read port and one write port with a bit mask), ``rxe_clock_gate`` (the
kit's integrated clock gate) and ``rxe_cia_adder`` (a carry-increment adder, used for the key's
end address, the bounds compares and the burst address increment).

.. list-table:: Memories
   :header-rows: 1

   * - table
     - organisation
     - macro
     - ports
   * - key base and rights
     - 256 x 64
     - ``fakeram_256x64``
     - 1RW
   * - key end address
     - 256 x 64
     - ``fakeram_256x64``
     - 1RW
   * - page cache, way 0 and way 1
     - 256 sets x 64 each
     - ``fakeram_256x64``, two
     - 1RW
   * - write tags
     - 64 x 64
     - ``fakeregfile_64x64``
     - 1R1W
   * - window bits
     - 128 rows of two connections, ``WINDOW_BITS`` each
     - ``fakeregfile_128x64``, ``WINDOW_BITS / 32`` of them
     - 1R1W, written by mask
   * - head PSN, generation and error state
     - 128 rows of two connections
     - ``fakeregfile_128x64``
     - 1R1W, written by mask
   * - pending signal PSN and kind
     - 128 rows of two connections, written at arm
     - ``fakeregfile_128x64``
     - 1R1W, written by mask
   * - signal flag address and operand
     - 256 x 128
     - ``fakeram_256x128``
     - 1RW

With ``WINDOW_BITS`` at 64 the block has ten macros. The valid and due bits of the signal table
are flops, so that the pending macro is written only at arm and read only by the scoreboard. A
macro read on the edge that writes the same row returns the old word. A read port holds its word
until the macro's next read, and the pipeline uses it in the cycle after the read or, while a stall
holds that stage, in a later cycle before any other access to the macro. The kit gives the macros a typical timing view only, so every
figure that rests on them is an estimate.

Fragment format
---------------

A fragment is a run of beats on the ingress stream, with ``ing_first`` on its first beat and
``ing_last`` on its last. Byte ``n`` of a beat is ``ing_data[8n+7:8n]``. The header fills bytes 0 to
31 of the first beat, and the payload starts at byte 32 and continues in the following beats, 128
bytes a beat. A fragment of ``length`` bytes therefore has ``ceil((32 + length) / 128)`` beats, at
most 33.

.. list-table:: Header fields of a put (``PUT``) and put-with-signal (``PUT_SIGNAL``)
   :header-rows: 1

   * - bits of the first beat
     - field
   * - 7:0
     - opcode
   * - 15:8
     - connection slot
   * - 39:16
     - PSN
   * - 47:40
     - memory key
   * - 95:48
     - remote address
   * - 108:96
     - length in bytes (1 to 4,096)
   * - 112
     - atomic kind of a put-with-signal: 0 set, 1 add
   * - 175:128
     - flag remote address of a put-with-signal (same key; 8-byte aligned, bits 2:0 zero)
   * - 255:192
     - atomic operand of a put-with-signal

Other header bits are reserved and ignored. A put ignores bits 112 and 128 to 255.

.. list-table:: Opcodes
   :header-rows: 1

   * - value
     - name
     - beats
   * - 0x01
     - ``PUT``
     - ``ceil((32 + length) / 128)``
   * - 0x02
     - ``PUT_SIGNAL``
     - ``ceil((32 + length) / 128)``
   * - 0x10
     - ``CFG_KEY``
     - 1
   * - 0x11
     - ``CFG_PAGE``
     - 1
   * - 0x12
     - ``CFG_OPEN``
     - 1

The packet pipeline keeps the framing: every fragment has exactly the beat count above. A fragment
with another opcode, or a put whose length is 0 or above 4,096, is a format fault. It is dropped,
one ``FORMAT`` event is reported, and its connection is not changed. Its beats are consumed up to
the one that carries ``ing_last``.

Configuration packets
---------------------

Configuration packets are single beats (``ing_first`` and ``ing_last`` both set). They pass
through the same pipeline as fragments, so each one takes effect for every fragment behind it in
the stream and for none ahead of it.

.. list-table:: ``CFG_KEY`` (0x10): load or clear one key
   :header-rows: 1

   * - bits
     - field
   * - 47:40
     - key
   * - 48
     - write right
   * - 49
     - signal right
   * - 50
     - valid (0 clears the key)
   * - 111:64
     - base remote address (48 bits)
   * - 191:128
     - length of the region in bytes (64 bits)

The end address, base plus length, is computed when the key is loaded and stored beside the base.

.. list-table:: ``CFG_PAGE`` (0x11): load or clear one page-cache entry
   :header-rows: 1

   * - bits
     - field
   * - 40
     - way
   * - 41
     - valid (0 clears the entry)
   * - 95:48
     - remote address of the page (bits 15:0 ignored)
   * - 179:128
     - physical address of the page (bits 15:0 ignored)

The set is bits 23:16 of the remote address and the tag is bits 47:24. A lookup hits in a way when
the entry is valid and its tag equals the address's. When both ways hit, way 0 is used.

.. list-table:: ``CFG_OPEN`` (0x12): open or reopen one connection
   :header-rows: 1

   * - bits
     - field
   * - 15:8
     - connection slot
   * - 39:16
     - first PSN (the new head)

An open sets the head, clears the window and the error state, discards the connection's pending
signals (in the table and in the overflow queue) without an atomic or an event, and toggles the connection's
generation. A response that returns after the open for a write issued before it is discarded
with a ``STALE`` event. The ingress holds ``ing_ready`` low after accepting an open until the open
has been applied by the scoreboard, so no later fragment can be armed or retired against the old
state. A later open, of any connection, is taken and then held at the ingress until every write
that was outstanding when the previous open was applied has had its response, so a one-bit generation always tells the two
apart.

Translation
-----------

Every put reads the key table and the page cache in parallel. The write is allowed when all of
these hold:

- the key is valid and has the write right;
- ``base <= address`` and ``address + length <= end``, compared in 64 bits;
- ``address + length <= 2^48``: the remote address space ends there, whatever the key's end;
- every 64 KiB page that the payload touches hits in the page cache.

The physical address of a byte is the page's physical address with bits 15:0 of the remote
address. A put touches at most two pages. The flag address of a put-with-signal is checked the
same way for 8 bytes, and the key must also have the signal right. Since release 1.2 its bits 2:0
must also be zero, so that the flag's 8 bytes lie in the one page that its lookup translates. The
flag is translated by its own lookup unless it lies in the payload's first page.

Writes
------

The payload is written with AXI4 INCR bursts of 128-byte beats (``axi_awsize`` 7, ``axi_awburst``
1). Each burst covers the destination lines of one 4 KiB piece, so a put is one burst or, when it
crosses a 4 KiB boundary, two. ``axi_awaddr`` is the physical address of the piece's first byte,
``axi_awlen`` is its line count minus one, and the strobes of each beat mark exactly the payload's
bytes. ``axi_awcache`` is 0011 and ``axi_awprot`` is 010. ``axi_awid`` is the tag that identifies
the piece until its response. The W beats of the bursts follow the AW order, and a burst's first
W beat is presented only in a cycle after the one in which its AW was first presented.

A put whose payload needs more slots than it has beats (a page-crossing lookup, a flag lookup, a
second AW, or a final destination line that is completed after its last beat) lowers
``ing_ready`` for one cycle for each missing slot. The section on latency and throughput gives
the cycles. A single-beat put is aligned when it is one piece, needs no flag lookup and its last
line is not completed late. Aligned single-beat puts enter one per cycle. A single-beat put-with-signal whose
flag lies outside the payload's page enters at half rate.

A put that finds no free tag waits in the west register, and one more beat may be taken into the
skid before ``ing_ready`` falls. The waiting put takes the first tag that is freed.

Completion
----------

Each connection has a head PSN and a window of ``WINDOW_BITS`` bits for the PSNs from the head
onwards. A fragment is complete when every piece of it has had a B response. When a fragment of
PSN ``p`` completes on a connection with head ``h`` and ``d = (p - h) mod 2^24``:

- for ``d < WINDOW_BITS`` its window bit is set, and the head then advances over every set bit
  from the head onwards in the same cycle;
- for ``d >= 2^23`` (behind the head) the response has no effect on the window;
- otherwise the PSN is outside the window, which is a ``WINDOW`` fault.

A response whose tag was issued under another generation of its connection is discarded with a
``STALE`` event, also while the connection is in the error state. Completions of one connection can be applied one per cycle, back to back.

The two pieces of a split put complete it together, so the put has one outcome and reports at
most one event of its own, but for an open between its responses:

.. list-table::
   :header-rows: 1

   * - responses of the pieces
     - outcome
   * - both OKAY, current generation
     - the put completes at the later response
   * - EXOKAY, SLVERR or DECERR on either piece, current generation
     - an ``AXI`` fault at the first error response, with the put's PSN. The head does not move,
       the put's signal is discarded with the connection's other pending signals, and the other
       piece's response, earlier or later, changes nothing and reports nothing
   * - the later response after an open of the connection
     - one ``STALE`` event with the put's PSN, at the later response. The earlier response, from
       before or after the open, reports nothing
   * - an error response on a piece of a stale put
     - taken as stale, so no ``AXI`` fault
   * - an error response on one piece before an open of the connection, and the other piece's
       response after the open's application
     - the ``AXI`` fault at the error, then ``STALE`` at the later response. This is the one case
       with two events of the put's own, since the open starts a new generation between them

Head reports
------------

The head of every connection is reported to the packet pipeline on the event channel as
``HEAD`` events (code 13, ``evt_psn`` the new head). When a completion advances a head, its
``HEAD`` event is recorded in the cycle of the advance, provided that no other event is recorded
in that cycle and the event queue holds no events besides the two in its output registers.
Otherwise the connection is marked. A marked connection is reported in a scoreboard pipeline
slot that no response, fault, open, signal release or probe uses, and only when the event queue is
empty. A report carries the head as it is when the report is made, so several advances of one
connection can be reported by one event, and every advance is reported in the end. A ``HEAD``
event is never lost or counted as ``LOST``, and it is never reported for a connection in the
error state.

Reports use only free slots, so back-to-back responses of one connection complete one per cycle.
Once marked connections have waited 256 cycles without a report, the next report no longer
waits for an empty event queue and is recorded under the same rule as the report of an advance.
If no slot is free for it, it takes one with ``axi_bready`` low for one cycle.

The packet pipeline must offer a put only when its PSN lies below the last reported head of its
connection plus ``WINDOW_BITS``, in serial arithmetic. After reset the head of every connection is
0, and after an open it is the open's PSN, without a report. The open clears the connection's
mark, so an advance made before the open is not reported after it. A ``HEAD`` event recorded
before the open can still wait in the event unit, so after the open's beat ``ing_ready`` stays low
until the open is applied and no such event of the connection waits. A ``HEAD`` event of the
connection taken after the open's beat while ``ing_ready`` has stayed low since that beat reports
a head from before the open and does not count as reported. A PSN beyond the window is a
``WINDOW`` fault at its response.

Signals
-------

A put-with-signal arms a signal (flag physical address, operand, kind, PSN) when it is issued.
Each connection holds one signal in the signal table. A further signal on a connection whose
table entry is in use goes into a shared eight-entry overflow queue. When the queue is full the
put-with-signal is dropped unwritten and an ``OVERFLOW`` event is reported, so that the sender
resends it. Its PSN is not retired. No ``OVERFLOW`` event is ever lost: the ingress holds
``ing_ready`` low while the event unit could not take every drop that the fragments already
accepted could cause.

Signals held behind a PSN gap can fill every entry, and the put-with-signal that closes the gap
then finds no room. The queue therefore has a ninth, spare entry for that put alone. A drop sets
its connection's drop bit, which is kept in the pending macro beside the table signal's PSN and
cleared when the table entry is next armed. It also marks the connection's pair, the two
connections that share a row of the memories. The scoreboard scans the 128 pair marks one a
cycle, clears a mark when it reaches it and passes both connections of the pair through its
pipeline as probes, the even one first. A probe reserves the spare entry for its connection and
the connection's head PSN when all of these hold:

- the connection's drop bit is set
- the connection holds a signal in its table entry whose PSN lies beyond the head
- the connection is not in the error state
- the spare entry is free and not reserved

The put at the head was then sent before the table signal's put, which has arrived, so it must
still come. A connection that dropped nothing, or whose table signal is due or lies behind its
head, never takes the reservation. A connection that has sent all it had, or that waits behind a
gap of its own without a drop, therefore never holds the spare entry from another. A
put-with-signal of the reserved connection and PSN that finds the table entry in use and the eight
shared entries full is armed in the spare entry and written. The reservation ends when a signal of
that connection and PSN is armed, when the connection's head advances, and when the connection is
opened or faults. An armed spare entry is held, released and discarded as a shared entry is.

The put-with-signal that closes a gap is at its connection's head. A table signal that is due
leaves, and one that lies behind the head is discarded at its response, and either frees the table
entry for the resend. Otherwise the table signal lies beyond the head, and once a drop of the
connection has been probed while the spare entry is free, the resend is armed in the spare entry
at its next arrival. A connection whose gap is closed by a signal therefore completes in the end.
A drop never holds the stages of the datapath.

A signal is released when the head of its connection has passed its PSN, that is when every PSN
up to and including it has completed. Among the signals of one connection that the head has
passed, the one with the lowest PSN leaves first, whether it is held in the table or in the
overflow queue. When a signal is released, every other signal held for the same connection and
PSN is discarded with a ``DUPLICATE`` event, so a resent signal is applied once. When the release
meets an open of the connection, a copy that the open discards may get its ``DUPLICATE`` event or
none, and which of the two is free.

A put-with-signal whose PSN is already behind the head when its response arrives is a resend of
a committed put. A signal armed behind the head is never released. It is discarded at its own
response with a ``RESEND`` event, which removes one held signal of that connection and PSN that
is not yet due (the table entry first), and no event is reported when none is held.

The atomic request carries the flag physical address, the operand, and ``atom_opcode`` 0x01 for
set or 0x02 for add. Atomics of one connection leave in PSN order. Atomics of different
connections may leave in any order.

Scoreboard pipeline
-------------------

Responses, notices (translation faults and opens), signal releases, probes and head reports share
one pipeline. Each cycle a source arbiter passes one of them into S2: a response first, then a
notice, then a release, then a probe, and a head report only in a slot that nothing else takes. A
notice, a release or a probe that has waited 16 cycles behind responses takes the next slot, with
``axi_bready`` low for one cycle. A due release counts its wait while the release ahead of it is
still in the pipeline, and takes the slot as soon as that one has left.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - B1
     - B register at the east edge
   * - S2
     - tag memory read for a response; the tag is free again once its entry has been read
   * - S3
     - reads of the head row, the window row and the pending row of the connection
   * - S4
     - read data, with the updates now in S6 and S7 merged into it
   * - S5
     - update: the result of the previous update bypassed, bit set, committed-run detect and
       head advance, in one cycle
   * - S6
     - head and window written back; due marks, resend and duplicate discards, signal discards,
       events, and the open and error reports to the ingress

Every write to a row that lands on or after the edge on which an operation reads that row, and
before the operation uses the data, is merged into the operation's read data. The macros return
the old word on the edge of a write, so that edge counts. The head and window rows therefore take
the results of the three updates ahead (in S5, S6 and S7), and the pending row takes the arms
written on the edge of the read and on the two edges after it. The valid and due flops of the
signals are read where they are used. The head, window and pending rows hold two connections
each and are written by mask, so an update never writes its neighbour's half from read data. An
open passes through the pipeline like an update, and the operations behind it see its new
generation through the merge.

The two pieces of a split put each have a bit in the open-piece vector, set at issue, that says
the other piece has no response yet. The first response of the pair clears the bit of its
partner and changes nothing else. A response whose own bit is clear completes the fragment. The
bit is kept with the piece that is still outstanding, because the first piece's tag is free
again after its response and can be reused before the second response arrives.

Faults
------

.. list-table::
   :header-rows: 1

   * - fault
     - detected
     - outcome
   * - key invalid, missing right, or out of bounds
     - translation
     - ``KEY`` event, connection error
   * - page-cache miss on the payload
     - translation
     - ``PAGE`` event, connection error
   * - B response other than OKAY: EXOKAY (from release 1.6), SLVERR or DECERR
     - scoreboard
     - ``AXI`` event, connection error
   * - PSN outside the window
     - scoreboard
     - ``WINDOW`` event, connection error
   * - flag address out of bounds or with any of bits 2:0 set (release 1.2), missing signal right,
       or page miss
     - translation
     - ``FLAG`` event; the signal is discarded and the write goes on
   * - bad opcode or length
     - ingress
     - ``FORMAT`` event; the fragment is dropped

The block issues normal, non-exclusive writes only, and drives no lock signal. In AXI4 an EXOKAY
response answers an exclusive access alone, so an EXOKAY to one of the block's writes means that
the bridge has taken the write for another kind, and the data cannot be taken as written. From
release 1.6 every response other than OKAY is therefore an error with one outcome. Release 1.5 and
earlier take EXOKAY as success. The response is read only in a cycle in which ``axi_bvalid`` and
``axi_bready`` are both high, so ``axi_bresp`` may be unknown or change in any other cycle, in reset
and in the sweep after it, when ``axi_bready`` is low. An EXOKAY takes every path that a SLVERR
takes:

.. list-table::
   :header-rows: 1

   * - EXOKAY on
     - outcome
   * - the first piece of a split put, the second, or both
     - an ``AXI`` fault at the first error response, and the other piece's response, OKAY or not,
       changes nothing
   * - the response that would complete a put-with-signal and release its signal
     - an ``AXI`` fault. The put does not complete, the head does not move, and the signal is
       discarded with the connection's other pending signals, so no atomic request leaves
   * - a response of a connection in the error state
     - retired without effect, with no event of its own. A written put-with-signal whose signal
       was armed still gives its one ``SIGNAL_DISCARD``, as the rules below say
   * - a response of a piece issued before a ``CFG_OPEN`` of its connection
     - an ``AXI`` fault of the connection as it was, when the response is taken at or before the
       edge that takes the open's beat. ``STALE`` at the later response, and no ``AXI`` fault,
       when it is taken after the open is applied in the scoreboard, as for any response of an
       older generation. A response taken between the two can give either
   * - a response of the connection after another scoreboard fault of it, in the next cycle or
       any later one
     - one fault event only, that of the first. The scoreboard pipeline merges the error state
       into the operations behind it, so the later response always meets the error state
   * - a response that races a fragment of the connection on its way to its decision
     - the rules below for a fault that the scoreboard finds, with ``b`` the EXOKAY's handshake

A fragment reports one fault at most. A key fault comes before a page fault, and either one
before a flag fault, so a fragment with a key or page fault gives no ``FLAG`` event and arms no
signal. A fragment dropped with ``FORMAT`` or ``DROPPED`` is not translated at all. A flag fault
arms nothing, so the put is written with one ``FLAG`` event even when the signal table and the
overflow queue are full, and gives no ``OVERFLOW``. Its response is the response of a put: it
releases and discards nothing of its own, and a resent copy of the same PSN is judged on its own
flag.

A connection error writes nothing of the faulting fragment, discards the connection's pending
signals with one ``SIGNAL_DISCARD`` event each, and puts the connection in the error state. A
signal that is already due but has not left either leaves as an atomic or is discarded with
``SIGNAL_DISCARD``, exactly one of the two, so a ``HEAD`` event past its PSN does not promise its
atomic. In the error state, responses of the connection's current generation are retired without
effect (an older generation's give ``STALE``), and every later fragment of
the connection is dropped unwritten with a ``DROPPED`` event, until a ``CFG_OPEN`` opens it again.
A fragment counts as later when it reaches translation after the error has been recorded there. A
translation fault is recorded in the cycle of its own decision, so every fragment behind it on the
connection is dropped.

A fault that the scoreboard finds (an error response or a window fault) reaches translation four
cycles after the handshake of its response, and a fragment of the connection that is on its way
to its decision then can go either way. The outcome depends on the handshake cycle ``b`` of the
faulting response:

.. list-table::
   :header-rows: 1

   * - fragment of the same connection
     - outcome
   * - AW presented before cycle ``b``
     - written
   * - first beat taken up to cycle ``b + 2``, AW not presented before cycle ``b``
     - written or dropped
   * - first beat taken at cycle ``b + 3`` or later
     - dropped

A written fragment is issued in full, and its response is retired without effect. A written
put-with-signal whose signal was armed gives exactly one ``SIGNAL_DISCARD`` event for it, at the fault when the
signal was armed before the fault's discard, else at the put's last response. A dropped fragment
gives one ``DROPPED`` event, writes nothing and arms no signal. Without backpressure a fragment
with one lookup is written when its first beat is taken up to cycle ``b + 2``, and one with a
second lookup (a page crossing or a flag in another page) up to cycle ``b + 1``. A fragment that
waits before its decision, for example behind a full AW queue, is dropped when the fault arrives
first.

An error that the scoreboard finds between the acceptance of an open of the connection and its
application belongs to the connection as it was before the open, so the ingress clears its record
of the error state when the open is applied, not when the open passes it.

Events
------

.. list-table::
   :header-rows: 1

   * - ``evt_code``
     - name
     - ``evt_psn``
   * - 1
     - ``KEY``
     - PSN of the fragment
   * - 2
     - ``PAGE``
     - PSN of the fragment
   * - 3
     - ``AXI``
     - PSN of the fragment
   * - 4
     - ``WINDOW``
     - PSN of the fragment
   * - 5
     - ``DROPPED``
     - PSN of the fragment
   * - 6
     - ``SIGNAL_DISCARD``
     - PSN of the signal
   * - 7
     - ``OVERFLOW``
     - PSN of the fragment
   * - 8
     - ``FLAG``
     - PSN of the fragment
   * - 9
     - ``STALE``
     - PSN of the fragment
   * - 10
     - ``RESEND``
     - PSN of the signal
   * - 11
     - ``FORMAT``
     - bits 39:16 of the header
   * - 12
     - ``DUPLICATE``
     - PSN of the signal
   * - 13
     - ``HEAD``
     - the connection's head
   * - 15
     - ``LOST``
     - number of events lost, saturating

Events leave in the order in which they are recorded, except that ``OVERFLOW`` events have a queue
of their own and leave ahead of every event that is not yet in the two output registers. The event
queue holds four events, and an event that finds it full is counted instead. The count is reported
as one ``LOST`` event when there is room again, with ``evt_conn`` 0 and the count in ``evt_psn``
bits 7:0, saturating at 255, bits 23:8 zero. A ``FORMAT`` event carries header bits 15:8 as its
connection. ``OVERFLOW`` events are never lost.

Latency and throughput
----------------------

The payload of a beat is registered at six edges on its way from the west pins to the east pins.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
     - content
   * - 1
     - I1
     - west edge
     - ingress beat and header fields
   * - 2
     - P2
     - west third
     - beat, stream-order byte mask, 16 copies of the rotate amount
   * - 3
     - P3
     - centre
     - rotated by whole 16-byte granules
   * - 4
     - P4
     - centre
     - rotated by bytes, with the lanes that close the older line marked
   * - 5
     - P5
     - east third
     - merged with the carry-over register, strobes
   * - 6
     - W6
     - east edge
     - W port register and one skid entry

Pages are 64 KiB, so translation leaves the low 16 address bits alone. The rotate amount, the
strobes, the beat count and the 4 KiB split points are therefore decoded from the header in I1,
and only the AW address waits for the lookups (T2 read data, compares and rights, T3 hit and
fault, T4 physical address, split and tag, then the AW queue at the east edge). The AW is
presented at least one cycle before the first W beat of its burst. The AW queue never holds the
stages when the write port takes every AW and W beat, as 'Derived sizes and margins' shows.

The payload starts at byte 32 of the first beat, so a destination line whose offset is below 32
is completed by the next ingress beat, and its bytes wait one more edge in the carry-over
register. Without backpressure an aligned single-beat put reaches W in 6 cycles, a put whose
destination offset is below 32 in 7, and a put that needs three lookups in 8, which is the limit.

Each cycle offers one beat, one lookup, one AW and one W beat. A put lends the slots of its body
beats to its own lookups and pieces, and the ingress lowers ``ing_ready`` for one cycle for each
slot that it still lacks. These cycles follow the beat that lacks them at once:

.. list-table::
   :header-rows: 1

   * - beat taken
     - cycles of ``ing_ready`` low after it
   * - single-beat put that crosses a page and has its flag outside its first page
     - 2
   * - other single-beat put that crosses 4 KiB, has its flag outside its page, or whose last line
       is completed late
     - 1
   * - first beat of a longer put that crosses a page and has its flag outside its first page
     - 1
   * - last beat of a longer put whose last line is completed late
     - 1
   * - ``CFG_KEY``
     - 1
   * - any other beat
     - 0

A put's last destination line is completed late, in the beat after its last one, when
``((length + 31) mod 128) + ((address - 32) mod 128)`` is 128 or more. The other holds on
``ing_ready`` (reset and sweep, an open, the tag, overflow and second-open holds, backpressure
from the write port, and translation faults of six connections waiting for the scoreboard) come on
top of these cycles. This gives the following limits.

.. list-table::
   :header-rows: 1

   * - traffic
     - limit
   * - puts of several beats
     - one beat per cycle, 1,126 Gb/s at 1.1 GHz (1,024 Gb/s at 1.0 GHz)
   * - aligned single-beat puts
     - one per cycle
   * - single-beat put-with-signal whose flag lies outside the payload's page
     - one every two cycles (two lookups), one every three when the payload also crosses a page
   * - completions of one connection
     - one per cycle, back to back
   * - ``CFG_OPEN``
     - ``ing_ready`` low until the scoreboard has applied the open, which can wait 16 cycles
       behind responses for its slot, and until no ``HEAD`` event of its connection recorded
       before the open waits in the event unit
   * - a later ``CFG_OPEN``
     - held until the writes outstanding at the previous open have had their responses, up to one
       response round trip
   * - all 64 tags in use
     - held until a tag is free, so short puts run at no more than 64 pieces per response round
       trip
   * - puts of one connection
     - no more than ``WINDOW_BITS`` PSNs beyond the last reported head
   * - ``OVERFLOW`` queue without room for every drop still possible
     - held before the first beat of each new fragment
   * - atomics
     - one release in the pipeline at a time, one per 18 cycles while a response arrives in every
       cycle

Reset
-----

``rst_core_n`` is active low and synchronous to ``clk_core``. It must be held low for at least 16
cycles. It discards every outstanding write, response and signal. Through reset, and through a
sweep of 256 cycles after its release that clears every table's valid bits, ``ing_ready`` and
``axi_bready`` are low and every valid output is low. ``ing_ready`` rises in the
cycle after the sweep ends, 260 cycles after ``rst_core_n`` is first sampled high, and a fragment
offered then is accepted. The sweep does not advance while ``test_mode`` is high. The host
bridge's AXI write port and atomic port must be reset with this block.

The reset is registered twice and then fanned out in stages. The port handshake registers take
it at the third edge of assertion, one edge ahead of the logic behind them, so no handshake
completes into logic in reset. The other registers take it at the fourth edge, and those behind
the local copies in the scoreboard and the signal unit at the fifth. The reset is ORed into the enable of every
register clock gate, so a stalled stage takes it at the same edge. Five edges therefore reach every
register, and the 16-cycle minimum is that with margin. After release the sweep clears one row of
every table per cycle, 256 rows, which sets its length.

Clocking and test
-----------------

``clk_core`` is the only clock. Every register is a scan flop behind a clock gate whose test
enable is ``scan_en``. ``test_mode`` holds every macro's chip enable low, so while it is high the
macros are neither read nor written and each read port keeps the word it returned last. It must
therefore rise only while the block is idle, and it opens the memory clock gates, so it must
change only while ``clk_core`` is stopped. A response taken while it is high is handled with
the tag entry and the rows that the previous scoreboard operation read, and no table is written,
so its own completion is lost. After a completion that moved a head, such a response repeats that
head report. An error response taken then (EXOKAY too from release 1.6) raises an ``AXI`` fault
of the previous operation's connection, which is then dropped until an open. The host bridge
must therefore have no write outstanding when ``test_mode`` rises. In the ``func`` mode
``test_mode`` and ``scan_en`` are 0. In the ``shift`` mode both are 1 and the scan shift clock
``scan_clk`` (10 ns) runs on the ``clk_core`` port. ``scan_in[15:0]`` and ``scan_out[15:0]`` are the
heads and tails of sixteen chains that are stitched after placement.

The clock enters at the centre of the north edge on M7. A trunk of placed buffers runs down the
gap between the two macro groups to the core centre, where one buffer for each half drives the
spine on M6 to the west and to the east. Eight ribs on M7 leave the spine, each as two nets, one
to the north and one to the south, so that no driver carries more than a quarter of the core
height. Every memory clock pin has a clock gate of its own beside the pin, on a rib (see
'Memory clock gates' below). A register clock gate whose registers spread over more than 60 um
(width plus height) takes a copy for each group of them, so that no gated branch spans more than
two ribs. A group is cut across its longer side at the widest gap between neighbouring registers
where that gap is 30 um or more, and otherwise at the median. The tree builder
makes only the leaf nets below each clock gate, and delay cells ahead of the shorter branches
balance them on the mean of the slow corner's late arrival and the fast corner's early one, since
hold is checked at both. Clock nets above the leaf level use M6 and M7 only, and the router takes
them ahead of the signal nets.

Once the tree stands, each scan chain is stitched again over the same registers and ends, taking
the registers of one leaf net in a run, so that neighbours in a chain share their clock path down
to the leaf buffer and OCV does not open a hold gap between them. Hold is repaired on the
extracted routed layout with the kit's delay cells, and again if the rounds that take clock nets
off the lower layers move a clock arrival and leave an end below the hold margin. Every input port
takes a delay cell as its port buffer at placement, because scan shift gives the inputs a least delay of 0 ps, and the
repairs before the clock tree may resize it to a plain buffer where setup needs the time. While
hold is repaired, each input's nets up to its first fanout are held, so that hold cells go only
on the branches that miss hold and never on a long decode path that shares the input.

.. list-table::
   :header-rows: 1

   * - clock budget at SS
     - value
   * - insertion delay
     - at most 300 ps
   * - skew over the block
     - at most 50 ps
   * - port registers
     - within 30 ps of their mean arrival
   * - setup and hold uncertainty
     - 30 ps and 8 ps, with 5% OCV

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory clock pin is driven by a clock gate in its wrapper, so that a macro is clocked only in
a cycle that accesses it. ``clk`` of a one-port macro is gated by its chip enable, and ``rclk``
and ``wclk`` of a macro with a read and a write port by the read and the write chip enable. These
are the enables that the macro took before, and each already holds ``test_mode`` low.

.. list-table::
   :header-rows: 1

   * - condition
     - gate
     - macro
   * - ``func``, chip enable high
     - passes the edge
     - reads, or writes and returns the old word
   * - ``func``, chip enable low
     - holds its output low
     - no edge; the read port keeps its last word, as it did on an edge without enable
   * - ``rst_core_n`` low, and the sweep after it
     - follows the enable, as in ``func``
     - clocked only where the reset logic or the sweep accesses it
   * - ``test_mode`` high (scan shift and capture)
     - open, since its test enable is ``test_mode``
     - clocked with every enable low, so never read or written

The kit's macro models do nothing on an edge whose enable is low, so the gates change no state
and no cycle of the block's behaviour. The gate's latch holds the enable while the clock is high,
so a glitch on the enable in that phase cannot reach the macro. The enable must meet the gate's
setup at its clock pin, which the clock reaches one gate delay (about 25 ps at SS) before the
macro pin, so each enable path loses that much against the macro's own setup.

The two gates of a macro with two ports sit side by side on one rib net and take the same number
of delay cells, so a read and a write of one row in one cycle see one edge at both pins, and the
read returns the old word. Both gates hang on one net, and every delay cell ahead of them serves both. The write clock must
reach its pin no more than 2 ps before the read clock and no more than 10 ps after it, at every
corner, which the clock check reports. The clock tree stage clocks every memory pin at the
registers' mean arrival, on the same mean of the slow corner's late and the fast corner's early
arrival that balances the branches. Delay cells come in steps of about 14 ps, so a pin lands within
half a step of that, and the routed balance treats each memory's gate, or pair of gates, as one
more branch in the registers' window. Releases 1.0 to 1.4 asked for the memory pins 40 ps ahead of
the registers at the clock tree stage, but the routed balance padded them into the window, and
release 1.4 was signed off that way (261.6 to 277.8 ps against the registers' mean of 267.4 ps at
SS). The lead is not needed. On release 1.5's routed layout, with no lead, the paths out of the
memories have +90.2 ps of setup slack at SS and the paths into them +89.2 ps, against +42.4 and
+53.7 ps on release 1.4's layout, and hold into the memories is met by the routed hold repair
(+5.7 ps at FF, against +7.4). The memory pins' late arrival at SS is 279.1 to 293.1 ps against
the registers' mean of 287.4 ps (``make memory-paths``). The memory pins are outside the 50 ps
skew budget, which is taken over the registers.

Floorplan
---------

The outline is a 2:1 rectangle with its long axis from west to east, the direction in which the
data moves. The core was sized for a starting utilization of 48% of cells and macros, which leaves
room for the padding, the reserved tracks and the payload bus (1,024 data bits and 128 strobes):

.. math::

   W = \sqrt{2A / 0.48}, \qquad H = W / 2

where ``A`` is the area of the cells and macros, ``W`` is rounded to the site and ``H`` to the row.
At RTL freeze the netlist gave 8,966.7 um2 of cells and 5,571.1 um2 of macros, and the outline was
frozen from it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 248.292 by 125.28 um (31,106.0 um2)
   * - core
     - 246.132 by 123.12 um, 1.08 um inside the die on every side
   * - starting utilization
     - 48.0% at RTL freeze; 49.0% for release 1.7's netlist and 49.4% for release 1.8's, at most
       49.5% for a later one

The floorplan takes these numbers from its settings, and the floorplan check fails when a netlist
fills the core beyond 49.5%. The plan allowed 48.5% up to release 1.6. Release 1.7's repairs add
321 registers and fill the frozen core to 49.0%, above the 48% that the outline was sized for,
and the outline is kept so that the pins and the die stay those of the releases before it; the
layout still closed with every check passing (runs/22). Release 1.8's repairs add 153 registers and
fill it to 49.4% (runs/23).

The macros stand in one row along the north edge, as high as the pin grid allows. The four key
and page macros form the translation group west of a centre gap of 8 um, which takes the clock
trunk and the north pins. The tag memory, the four register files and the signal table form the
completion group east of it, with the signal table, the tallest macro, at the east end nearest
the atomic port. The macros stand in pairs. The west macro of each pair is mirrored, so that both
face a 10 um channel between them, and neighbouring pairs stand back to back 1.08 um apart. Every
macro has a halo of 1 um. The strips left at the west and east ends, at least 12 um and 14 um
wide, take the port registers over the full height, and the control logic sits between the macro
row and the payload band.

The payload band runs along the south of the core from the west strip to the east strip, with P2
to P5 from west to east. No region is fixed for it, because the pins and the macro row already
place it. The signal table is 84 um tall, 69% of the core height, and leaves 37.5 um south of it,
which holds about 780 M4 tracks and 470 free M6 tracks. After the kit's routing derate and the
table's pin escapes that is less than the band's 1,152 lanes, so part of the band crosses over the
table on M6, above the table's obstruction on M1 to M4. In natural bit order the granule rotate
between P2 and P3 needs about 1,800 vertical crossings against about 1,780 derated M3, M5 and M7
tracks, so the bus is laid across the band in an interleaved granule order, and P2 moves west if
the global route is still short there. The global route reports the demand at both places.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - layers
     - order
   * - west
     - ``ing_`` (1,028 pins)
     - M4 and M6 in turn
     - ``ing_data`` from bit 0 at the south, then ``ing_first``, ``ing_last``, ``ing_valid`` and
       ``ing_ready``, spread evenly over the core height
   * - east
     - ``axi_``, ``atom_``, ``evt_`` (1,433 pins)
     - M4 and M6 in turn
     - each ``axi_wdata`` byte beside its strobe from the south, then the W handshake, AW, B, the
       atomic channel and the event channel, spread evenly over the core height
   * - north
     - clock, reset, test and scan (36 pins)
     - M5, the clock on M7
     - the clock at the centre, ``rst_core_n`` and ``test_mode`` to its west, ``scan_en`` to its
       east, each chain's ``scan_in`` and ``scan_out`` side by side

Signals route on M1 to M7, and M8 and M9 carry power. The manufacturability rules are applied by
script when the floorplan is made:

- Every fifth M6 and M7 track, counting the tracks of each layer from the die origin as 1, 2, 3
  and so on (tracks 5, 10, 15 and every fifth after them), carries a routing obstruction across
  the whole die, and no pin stands on one.
- Flops, clock gates and cells with four or more signal inputs get one site of padding on each
  side before every placement step.
- Clock nets above the leaf level route on M6 and M7 only.

A script on the routed database reports the violations of each rule.

The power grid has M1 and M2 rails along the rows, M5 straps (0.12 um wide) that join them,
M8 straps (1.52 um wide, every 5.12 um) and M9 straps (1.6 um wide, every 20.48 um), which are the
block's supply pins. The M5 straps of each net stand every 5.76 um, VDD and VSS half a pitch
apart, and each strap moves by up to 0.64 um (two periods of the reserved M7 tracks) so that its
stacks lie inside one column of the router's 0.57 um gcells, because a stack across a gcell line
takes its tracks from the gcell edge there. Each macro has M5 straps of its own (0.216 um wide,
every 1.28 um, 1 um clear of its edges) over its M4 supply pins, since a macro draws several times
the current of the logic under the same area. At every crossing of a core M5 strap and an M8 strap
of one net, and of every second macro strap of each net, a stack of minimum-width wires passes M6
and M7 on the free tracks beside the reserved ones: two M7 wires 0.96 um long with twelve cuts up
to M8 each, and up to six short M6 wires from the M5 strap to both M7 wires. Over a macro M6 is the
only layer left for east-west routes, which is why only every second macro strap has stacks. M6
and M7 carry no straps, so they are left to the clock and the long bus.

Every route from the payload to the write port passes under the signal table or over it on M6. A
soft blockage keeps placement out from under the table, from 2 um west of it to 1 um east of it,
so that the tracks there serve those routes. Placement in each pin channel ends 16 um north of the
channel's mouth, so that every register there is within reach of a spare group (see 'Spare cells').

Spare cells
-----------

Releases 1.5 and 1.7 are base-layer spins. Once a spin's base layers are taped out, a functional
change can only alter the metal and via masks, so the block carries spare cells that are already placed, powered
and tied off. A metal-only ECO cuts a spare's inputs from its tie net and wires them, and its output,
into the logic. No spare can change its master, drive or threshold voltage in such an ECO, since
those are base layers.

**Group.** The spares come in identical groups. The mix of one group follows from the changes that
this block is likely to need:

.. list-table:: One spare group
   :header-rows: 1

   * - cell (kit name)
     - count
     - change it serves
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a decode or enable term, or a synchronous reset (release 1.2's flag fault took two gates)
   * - ``AND2x2``, ``AND3x1``, ``OR2x2``
     - 1 each
     - a decode or enable term without an inversion (release 1.2's were an AND3 and an AND2)
   * - ``AO22x1``
     - 1
     - a select on a datapath or status bit, with an inverter for the select's complement
   * - ``AO21x1``, ``OAI21x1``
     - 1 each
     - a register's hold-or-load term, or a reset or enable term on a select
   * - ``XOR2x1``
     - 1
     - a polarity under control, or a compare of two bits
   * - ``INVx2``
     - 2
     - an inverted polarity, the true output of a spare flop, a select's complement
   * - ``SDFHx1``
     - 2
     - one more register stage on a control or status bit
   * - ``BUFx2``
     - 1
     - drive for a longer wire, or a split load
   * - ``HB3xp67``
     - 1
     - a delay cell for a new path that misses hold at FF
   * - ``TIELOx1``
     - 3
     - the tie of every signal input of one row of the group

Every cell is from the kit's LVT library (``_ASAP7_75t_L``), like the block's flops and clock
buffers, and at the smallest drive that placement allows, since the fractional drives are barred
for pin access. The delay cell is the one that hold repair uses. A group is 17 spares and three
tie cells.

**Flops.** The spare flops are the block's own scan flop, ``SDFHx1``, which has no reset and only an
inverted output. A register with a reset takes it through a spare gate ahead of D, as every
register of the block does, and the group's inverters give the true output. Each spare flop's
clock pin is on the leaf net of its nearest register, so the tree builder balances it like any
other sink and an ECO adds no clock wire. The clock tree stage makes that connection before the tree
is built. A spare flop clocks only while its leaf's gate is open, so an ECO whose new stage must
load in other cycles moves the clock pin to another leaf net nearby, in metal. The other way, clock
pins tied off, would leave the spares unclocked, which the timing checks reject, and the ECO would
then have to join a leaf net and change its load anyway. The cost of the leaf nets is given under
'Derived sizes and margins'.

``SI`` and ``SE`` are tied low, and an unused spare flop is on no scan chain. The block has full
scan, so an ECO that uses a spare flop stitches it into the chain of its leaf net: ``SI`` from the
``QN`` of the chain's flop ahead of it, its own ``QN`` to the next flop's ``SI``, and ``SE`` on the
scan enable's nearest net. That chain then has one more flop and one more inversion, which the
scan check traces from the netlist. An ECO that cannot stitch it lists the flop as a register
that scan does not reach.

**Ties.** Each row of a group has one ``TIELOx1``, and its net ``spare_NN_tie_R`` holds every
signal input of that row and nothing else: 7, 15 and 15 inputs. The kit's tie cell has no
capacitance or fanout limit in its Liberty views and sign-off's constraints set none, so the flow
bounds a tie net at 16 inputs. Each tie net stays inside the group's footprint of 3.35 um by
0.81 um, which keeps its wire and antenna area to those of a short local net. Outputs are left
open. An ECO cuts the tie net's branch to a pin and routes the new net to it, on metal and vias
alone.

**Placement.** Every register of the block lies within 25 um (Manhattan, centre to centre) of the
centre of a complete group. The groups stand on a staggered lattice, a group every 36 um along a
line and the lines 18 um apart with every second line shifted by 18 um, which leaves no point more
than 18 um from a lattice point. A lattice point moves to the nearest place, within 12 um, where
the group stands clear of every macro and its halo by 0.5 um, of the pin channels, of the table
underpass, of the core's edges by 1 um and of the tap columns by 0.3 um. The floorplan then proves,
on a 1 um grid over every point where placement may put a cell, that a group's centre is within
23.5 um, and adds a group at any point left out. The 1.5 um kept in hand covers a register's centre
between grid points.

The memory pins face 10 um channels that reach up to 42 um north of their mouths, and no spare may
stand in them. A group stands south of each channel's mouth, on its axis, and placement in the
channel ends 16 um north of the mouth, so a register in the channel is at most about 2 + 16 + 4 =
22 um from that group. The rest of each channel is left to the routes to the memory pins. The
centre gap is no pin channel: it takes groups like the rest of the core.

Inside a group the cells stand on three rows with a free site between neighbours, two where both
are padded (the flops, and ``AO22x1`` with four inputs), and one at each end. Hard placement
blockages on each row's free sites at both ends keep every other cell a site away, so the padding
rule holds for the spares as for every other cell, and each spare's pins stay reachable for an
ECO's wires. The fill step releases these blockages, so that fill closes every row and the wells
of the groups' rows reach their taps.

**Flow.** The floorplan cuts the rows round the macros, removes the rows in the channels' northern
parts, and places the groups ahead of the taps, so that the taps, the placement and the fill come
after them. The cells are named ``spare_NN_KIND_I`` (``spare_07_nand2_1``, ``spare_07_sdfh_0``,
``spare_07_tielo_2``) and the tie nets ``spare_NN_tie_R``, with groups numbered from the south
and then from the west. Every spare is placed ``LOCKED`` and marked don't-touch, as are the tie
nets, so no repair, buffer removal or hold repair resizes, moves or buffers them, and the scan
stages pass them by. The spare flops alone are free while the clock tree is built, since the tree
builder moves sinks between the copies of a gate and its leaf buffers. ``make
checks`` runs the spare check on the routed layout: every group complete and placed, every
register within reach of a complete group, every spare input on its own row's tie net, every
spare output unloaded, and the count by master. ``make handoff`` writes the list of spares.

**ECO rule.** Once the base layers are taped out, ``rtl/``, ``tb/`` and the flow's stages stay as
they were, so that the base database still rebuilds from them. A functional change is held as an
RTL patch and a bench patch that make applies to copies, and as a stage that runs on the routed
base database. The stage finds the registers and the spares by query, takes the spares' inputs
off their tie nets, connects them and routes the touched nets incrementally. It adds, removes,
moves and resizes no instance, fill included, and a hold or drive fix is a spare too (the group's
``HB3xp67`` or ``BUFx2``). It stops on an open or a short, on a change to any other net's wires
and on slack below the flow's ECO margins. A spare that a change uses is listed, so that the spare
check takes it as used and holds every other spare to the rules above, and the hand-off's spare
list marks it. Sign-off of the change compares the result with the base layout: base layers,
clock tree, pins, their order, outline and ports unchanged, and the change no larger than its
plan. eco/README.rst holds each change's plan and record.

**Count.** The spares are not logic added to reach a size. The placed count gives them as a class
of their own, apart from the function's cells.

Derived sizes and margins
-------------------------

**Window.** One connection fills the link when its window covers every PSN in flight over a
response round trip. At 1,024 Gb/s and a round trip of 1 us, 128,000 bytes are in flight, which is
31.25 puts of 4 KiB. 32 window bits therefore let one connection of 4 KiB puts fill the link at
1.0 GHz, and 64 bits do so for puts down to 2,000 bytes. At 1.1 GHz the block takes 1,126 Gb/s,
140,800 bytes or 34.4 puts of 4 KiB in a round trip of 1 us. The link of 1,024 Gb/s still fills
with 32 bits, and 64 bits keep the block's own rate for puts down to 2,200 bytes. The window is far inside the 2^23 PSNs ahead of the
head that serial arithmetic allows.

**Tags.** A piece holds its tag for one response round trip. A 4 KiB put is 33 beats, so at the
full rate a put starts every 33 cycles, about 30 puts in a round trip of 1 us, which take at most
62 tags when every put is split at 4 KiB. 64 tags keep such traffic at the full rate up to a round
trip of about 1,050 cycles, which is 1.05 us at 1.0 GHz and 955 ns at 1.1 GHz. Short puts run out of tags first: single-beat puts at one per cycle
take one tag per cycle of round trip, so they are limited to 64 per round trip.

**Port budgets.** The period is 909 ps and the setup uncertainty 30 ps. The ingress has 400 ps
outside the block, which leaves 479 ps from the pins to I1. The east-edge ports have 500 ps
outside, which leaves 379 ps. The outside delays stand for the neighbours' logic and the wires
across the die, so they stayed at their 1.0 GHz values in picoseconds when the period fell from
1,000 ps. A port path shares only the clock trunk with the register that its budget counts from,
so OCV between that register's late arrival and the capture register's early one (about 37 ps at
SS) and the capture register's setup time (about 21 ps) come out of these figures as well. About
420 ps remain at the west edge and 320 ps at the east edge for the port cell, the logic and the
wire. The ingress ready decode takes about 380 ps of logic, so no hold cell may sit on it, and
neither may one sit on the late east-edge readies. Both count from the mean clock arrival at the port registers, so
every port register's clock must arrive within 30 ps of that mean. Every output comes from a
register. The ready decode from the beat at the west pins and the late east-edge readies only
select between values that registers have computed ahead, which keeps them inside these budgets.

**Speed grade.** Release 1.3's routed layout was timed at 909 ps with its own constraints,
only the period changed (``make budget``, func mode, SS). 25 ends failed and 774 were under
+50 ps. Grouped by path class, the worst path of each was:

.. list-table:: Release 1.3's layout at 909 ps (ps, SS)
   :header-rows: 1

   * - class
     - ends under +50
     - worst slack
     - stages of the worst path
     - fix
   * - west inputs to the ready decode (``ing_ready``, ``ready_hold``, ``i1_decode``)
     - 21
     - -77.1
     - port cell 45, a hold cell of 59 on the input's shared chain, 16 cells of logic 382,
       capture clock 37 ahead of the reference
     - hold repair pads only the branches behind the input's first fanout
   * - I1 data to the flag end adder in translation
     - 11
     - -17.0
     - clock-to-output 97, 20 cells of logic 712
     - setup repair aimed at the new period
   * - scoreboard update loop (``s6_head`` to ``s5_behind_borrow``)
     - 31
     - -9.9
     - clock-to-output 129, 19 cells of logic 716
     - setup repair aimed at the new period
   * - ``axi_wready`` to the W data clock-gate enables
     - 6
     - -9.7
     - port cell 30, 3 cells of logic 123, the gates clocked 157 ahead of the reference
     - setup repair aimed at the new period
   * - scoreboard to signal, ingress to ingress, signal to signal and scoreboard
     - 42
     - -8.7 to -2.3
     - 18 to 23 cells of logic, 700 to 775
     - setup repair aimed at the new period
   * - ``axi_awready`` to ``aw_slot`` and the AW gate enable
     - 376
     - +0.2
     - port cell 21, 9 cells of logic 264
     - setup repair aimed at the new period

No class needs a change of the RTL. The repairs after the clock tree and at global route aim at
+10 ps and the routed repair at +5 ps, in place of 0, and the routed hold repair holds each input's
nets up to its first fanout, so that its hold cells go only on the branches that miss hold.

**Latency.** Six registered edges and one more for the carry-over give 7 cycles. The eighth
cycle that the limit allows is taken only by a put that needs three lookups.

**AW queue.** A fragment decides in the cycle of its last lookup result, at P3 with one lookup and
at P4 otherwise, and pushes one or two pieces. Every stage moves on one registered enable, which
is computed a cycle ahead and so keeps room for two more pieces after each edge. A split
single-beat put costs a cycle of ``ing_ready`` low, so over any run of decisions the pieces pushed
exceed the cycles by at most the two of a late decision that follows an early one, and three
pieces can be queued after an edge while one AW leaves in each cycle. Five slots hold those three
and the two of the room, so the enable never falls without backpressure. With four slots a late
and an early split put that decide in adjacent cycles stopped every stage for one cycle.

**Clock.** OCV of 5% applies to the parts of the launch and capture branches that they do not
share, so a long insertion delay costs setup and hold margin. Holding the insertion to 300 ps at
SS keeps that cost near the size of the uncertainty. The skew budget is 50 ps over the block, and
the tree builder aims at 20 ps, so that the port registers stay within 30 ps of their mean.

**Size.** The plan counted about 50,000 placed cells, and RTL freeze found 60,442 from synthesis
with ``WINDOW_BITS`` at 64. The layout adds the port buffers, the clock tree, repairs and hold
cells, and the corrected size is about 69,000 placed cells without taps and fill. Release 1.3's
memory clock gates add 15 gates to the synthesized netlist, and its new layout counts:

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.2
     - release 1.3
   * - registers from synthesis
     - 16,369
     - 16,369
   * - other logic from synthesis, resized cells included
     - 43,874
     - 43,787
   * - port buffers (a delay cell on each input)
     - 2,451
     - 2,451
   * - clock tree: buffers, gates and their copies, delay cells
     - 2,039
     - 2,123
   * - setup and design repair
     - 3,000
     - 2,904
   * - hold delay cells
     - 1,453
     - 1,293
   * - tie cells
     - 156
     - 156
   * - total, without 4,788 taps and fill
     - 69,342
     - 69,083

Release 1.2's column is release 1.1's layout with the ECO's two gates counted as logic. In
release 1.3 the clock tree holds the 15 memory gates in place of the 10 memory clock drivers.

Release 1.5's layout counts 70,396 placed cells of the function, against release 1.4's 70,101,
and 1,160 spare cells apart from them (58 groups of 17 spares and three tie cells). The floorplan
places the groups before anything else, so the count follows from the reach rule and the core
alone: 49 lattice points and a group south of each of the five channel mouths, of which 10
lattice points fall too near another group or find no place, and 14 groups added where the proof
of reach found a point left out.

Release 1.7's repairs add 321 registers, most of them a fifth AW slot of 107 bits, a spare overflow
entry of 149 and its reservation of 33, and bring synthesis to 62,874 cells. Its layout counts
72,719 placed cells of the function, 2,452 of them port buffers, 2,225 clock tree cells, 4,120
setup and design repair cells and 1,370 hold cells, and the same 1,160 spares (``make
cell-breakdown``). Release 1.8's repairs add 153 registers, most of them the 128 pair marks and the
probe's scan, and bring synthesis to 63,786 cells. Its layout counts 73,746 placed cells of the
function, 2,452 of them port buffers, 2,279 clock tree cells, 4,204 setup and design repair cells
and 1,420 hold cells, and the same 1,160 spares. Release 1.9's repair adds two registers, the drop
bit's way to S6, and synthesis gives 63,548 cells. Its layout counts 73,246 placed cells of the
function, 2,452 of them port buffers, 2,227 clock tree cells (198 copies of clock gates among
them), 4,273 setup and design repair cells and 1,112 hold cells, and the same 1,160 spares.

**Spares.** The spares' cells cover 131.1 um2 and their footprints, free sites included,
157.3 um2, which is 0.5% of the core. The rows removed from the five pin channels north of 16 um
from their mouths held about 785 um2 of sites. The starting utilization is the synthesized
netlist's and does not change. The placed utilization, which counts the spares and the taps, is
56.3% against 55.9% in release 1.4 and a limit of 62%. From the kit's typical tables the spares
leak about 1.3 uW. The 116 spare flops add 116 clock pins of 0.49 fF each, about 57 fF, to the
leaf nets of the 16,369 registers, under 1% of the leaf load, and they toggle only while their
gates are open: at most about 0.2 mW at 1.1 GHz, under the 80 mW goal with room to spare.

The scan flops have only an inverted output, and synthesis keeps each register's polarity, so
11,248 of the synthesized inverters restore the true value behind a register. Every port takes a
buffer or delay cell of its own. The repair after the clock tree mends about 560 ends that miss setup
once the tree is built, the ingress ready decode and the enables of the clock gates' copies among
them, and the design repair on the legal placement mends the slews and loads of about 700 nets,
the scan enable's among them.

**Power.** Static IR drop is held to 3% per rail at the power of the ``workload`` run, counting
3 mW in each of the ten macros.

The ``workload`` run lasts 6,211 cycles. In release 1.2 it drew 110.82 mW at TT, 71.65 mW of it
in the memories: 30 mW added for IR and power (3 mW a macro, which no gating changes) and 41.7 mW
from the macros' own views. Of the latter, 40.4 mW is clock-pin energy, 1.345 pJ on each edge of
each of the 15 clock pins, which the views charge on every clock edge. A memory clock gate removes
it on every cycle in which its enable is low. ``make access-counts`` counts the enables of the
``workload`` run on the RTL, and each gated clock pin's edges, which must equal them:

.. list-table:: Memory accesses in the ``workload`` run and the clock-pin power they need (estimate)
   :header-rows: 1

   * - memory
     - clock pins
     - reads
     - writes
     - clocked edges
     - clock-pin power ungated (mW)
     - gated (mW)
   * - key base, key end (each)
     - 1
     - 160
     - 262
     - 422
     - 2.69
     - 0.18
   * - page cache way 0, way 1 (each)
     - 1
     - 160
     - 291
     - 451
     - 2.69
     - 0.20
   * - signal table
     - 1
     - 160
     - 160
     - 320
     - 2.69
     - 0.14
   * - write tags
     - 2
     - 160
     - 160
     - 320
     - 5.38
     - 0.14
   * - heads, window 0, window 1 (each)
     - 2
     - 336
     - 435
     - 771
     - 5.38
     - 0.33
   * - pending
     - 2
     - 336
     - 419
     - 755
     - 5.38
     - 0.33
   * - all ten
     - 15
     - 2,304
     - 3,150
     - 5,454
     - 40.35
     - 2.36

Reads and writes include the sweep after reset and the configuration packets. A clocked edge of a
two-port memory counts each port. The gates save 37.99 mW. A gate costs about 1.5 fJ in a cycle
when it is closed (its clock pin's 2.3 fF and its latch, from the kit's typical tables), under
0.03 mW for all fifteen. In a cycle when it is open it drives the macro pin, as the memory's clock
driver of release 1.2 did in every cycle, and the ten drivers leave the tree. The estimate for
release 1.3 is therefore 110.82 - 37.99 = 72.8 mW, and its goal is 75 mW, which leaves 2.2 mW for
the estimate's error and the clock tree's changes. This is tighter than the 80 mW asked for, so
the project's sign-off configuration held ``power_mw`` to 75 mW in release 1.3, which drew
73.04 mW.

At 1.1 GHz the ``workload`` run's 6,211 cycles take 5,646 ns. The 30 mW counted for the macros
does not follow the clock, and neither does leakage (1.40 mW in release 1.3). The other 41.64 mW is
energy in each cycle, which grows with the rate. The estimate for release 1.4 is therefore
30 + 1.40 + 1.1 x 41.64 = 77.2 mW, before what the repairs at the shorter period add. The goal is
80 mW, release 1.3's 73.04 mW scaled by 1.1 and rounded down. Since the 30 mW and leakage do not
scale, the goal leaves room for the repairs. Both figures are estimates, as the macros' power is.

Protocol models
---------------

The ordering rules of the completion protocol are checked by two Murphi models, run with
``make model`` outside CI (the model checker is the Debian package ``rumur``, and its verifier is
compiled with ``-O2 -mcx16``). Each model is cut to the smallest size at which requests still
collide, and each run must finish within five minutes. With three tags or a window of four the
message model did not finish within five minutes, so it has two tags and a window of two. The
spare entry of the overflow queue, the drop bits and the drop marks make the message model about
three times larger (390,828 states without them). Its fragment kinds repeat every three PSNs
instead of four, which halves the message run (2,460,449 states with four).

.. list-table::
   :header-rows: 1

   * - model
     - contents
     - size
   * - messages (``model/messages.m``)
     - the packet pipeline as sender, the write issue with its error record and the second-open
       hold, the tags with the open-piece vector, the host bridge answering in any order with
       OKAY or an error, the head words and windows, the signal table, the overflow queue with
       its spare entry and the reservation, the ``OVERFLOW`` drops with the drop bits, the pair
       marks and their probes, the release engine, the notice queue with translation faults and
       opens, and the scoreboard's replies to the ingress; one rule is one message taking effect
     - 2 connections, 2 tags, window of 2, overflow queue of 1 shared entry and the spare entry,
       notice queue of 2, resends one PSN behind the head, any number of opens. Run twice with at
       most one fault (translation or error response), the second time as the drain run
   * - pipeline (``model/pipeline.m``)
     - S3 to S5 cycle by cycle: the head, window and pending rows in macros that return the old
       word, the valid and due flops, the bypass, arms, releases, opens, faults and stale
       responses
     - 2 connections sharing one head row and one pending row, window of 2, PSNs modulo 6; run
       once for the head path (opens, stale responses, faults) and once for the signal path
       (arms, releases, opens, resends), because together they take far longer than five minutes

.. list-table:: Properties
   :header-rows: 1

   * - property
     - messages
     - pipeline
   * - ownership
     - a tag is issued only when free and freed once; the pieces of a pair point at each other;
       no response from before an open enters the new window; no fragment is dropped on a
       connection that the scoreboard holds healthy; the spare entry is free while it is
       reserved and holds the head of its connection or a PSN behind it
     - an update writes only its own connection's half of a row
   * - data
     - the head never passes a PSN whose pieces are not all in memory; once every response of a
       healthy connection is in, its head has reached the written data; an atomic leaves only
       after its data; a committed signal stays held until it leaves
     - every update works on the head word that all earlier updates left; the macros hold every
       update; due marks and resend discards are those that the current signal entry gives
   * - order
     - atomics of one connection leave in PSN order, each once
     - updates take effect in pipeline order
   * - deadlock
     - no state without a move; from every state the system can drain to no write, notice,
       drop mark or reply outstanding, no committed signal unsent and no window bit set above
       the head. In the drain run this must be reached without an open
     - no state without a move (the pipeline has no stall)

An open frees any connection, so a drain check that allows opens cannot see a connection that
only an open can free. In the drain run the sender can therefore stop opening at any point, and
from then on the system must drain without an open. An open that is already offered still
completes. The drain also needs every window bit above the head to be clear, so each PSN below
a written one must have been delivered. A dropped PSN with nothing written above it is not
counted, because once the rest has drained its resend is always taken. The sender resends a
dropped put-with-signal at any time and sends the PSNs of its window in any order. A fault can
come before the sender stops opening, and a connection left in the error state must drain as well.
A commit lost for good is caught by the check that the head reaches the written data.

The message model leaves out the lookups, the payload and the AW and W channels (a write is one
message from its issue to its response), the events (``OVERFLOW`` is taken as lossless and the
lost-event count is not kept), the head reports (the sender reads the head and keeps its PSNs in
the window), format and flag faults, and reset. Every PSN is held as its distance from its
connection's head, so PSN wrap is not exercised. An open keeps the head's PSN, which loses nothing
because every PSN of the connection is discarded or made stale by the open. Generations are held
relative to the scoreboard's generation. The kind of a fragment follows its PSN modulo 3 (put,
put-with-signal, split put-with-signal), so that a resend keeps its kind. The two connections are
one pair, so a drop marks both. A connection's drop bit is cleared when its table entry is cleared
or its table signal reaches the head, not at the next arm of the table entry, because no probe can
reserve with it from then on. For the same reason a drop marks the other connection only while
that connection's drop bit is set, and a mark is cleared with its drop bit, which loses no
behaviour because a probe of a connection whose drop bit is clear does nothing. The scan of the
pair marks, the order of a pair's two probes and their wait for a free scoreboard slot are not
modelled, so a marked connection can be probed at any time after the drop. A reservation takes
effect at the ingress as soon as its probe is applied, without the cycles of its way back.

The pipeline model leaves out B1, S2 and the arbiter (operations enter S3), the tag memory (a
response carries its entry), split pieces and the overflow queue (both in flops that are read
where they are used), the signal table's data and the atomics, and the head reports. Every arm is
the first copy of its PSN, since resent signals are checked in the message model, and responses
lie at most one PSN ahead of the head, so a window fault is represented by the fault operation.
The model follows the stages of the plan, with the write at the end of S5 and a bypass two
updates deep. The RTL writes back at S6, so it merges three updates and three edges of arms under
the same rule. That arrangement itself is not modelled. The drop bit in the pending row and the
probes are left out too. An arm written after a probe's read replaces the whole pending word in the
merge, drop bit included, and the merge is checked here for the PSN and the valid bit. A drop
written after the read is missed, which loses nothing because its pair mark is set after the
probe's pick and brings another probe. With drops and probes added, the signal path run had passed
100 million states after 411 s without finishing, against 25,624,912 states in all without them.

Writing the models settled these rules, which the sections above state:

- The open-piece bit of a split put is kept with the piece that is still outstanding. A check of
  whether the partner's tag is still out fails once the first piece's tag is reused.
- The ingress clears its record of a connection error when the open is applied, not when the
  open passes the ingress.
- A ``RESEND`` response removes only a held signal that is not yet due, so a release waiting for
  the table port is never lost.
- A signal becomes due only when the head crosses its PSN, so a signal armed behind the head is
  never released.
- The second-open hold covers the tags of every connection.
- Reads of the head, window and pending rows take every write that lands from the edge of the read
  to the use, and the rows are written by mask.
- A pending signal's valid bit is taken at the use, together with the PSN from the merged read.
- An ``OVERFLOW`` drop sets its connection's drop bit and marks its pair. A later probe of a
  marked connection reserves the spare entry for its head only if the connection's drop bit is set
  and its table signal lies beyond the head. Without the reservation, signals parked behind the
  gap lock the connection for good. The drain run still passes under these conditions.

.. list-table:: Results (two threads)
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - messages
     - 1,178,848
     - 48 s
     - no error
   * - messages, drain run
     - 2,089,379
     - 92 s
     - no error
   * - pipeline, head path
     - 10,230,960
     - 27 s
     - no error
   * - pipeline, signal path
     - 25,624,912
     - 101 s
     - no error

``make model-planted`` turns off one rule at a time, and every such run must end in a
counterexample. Each counterexample is a bench case.

.. list-table:: Planted faults
   :header-rows: 1

   * - rule turned off
     - counterexample
     - bench run
   * - second open held
     - two opens of a connection with a write outstanding, whose response then enters the new
       window
     - ``config``
   * - open-piece bit kept with the outstanding piece (the partner's tag checked instead)
     - the first piece of a split put-with-signal answers, its tag is reused by the next put, and
       the second piece's response then completes nothing, so the head stops short of the data
     - ``splits``
   * - error record cleared at the open's application (cleared as the open passes instead)
     - an error response from before an open is applied ahead of it, and the first put after the
       open is dropped on a healthy connection
     - ``config``
   * - lowest passed PSN released first (the table entry first instead)
     - PSN 1 is released from the table entry while PSN 2 waits in the overflow queue. PSN 4
       then takes the free table entry, both are passed, and the atomics leave as 4, 2
     - ``signals``
   * - ``DUPLICATE`` discard
     - a signal and its resend are both passed, and both atomics leave
     - ``signals``
   * - spare entry reserved by the probe of a marked connection (the put-with-signal dropped
       again instead)
     - PSN 1 of a connection, a put-with-signal, holds the table entry and its resend the
       shared entry, both written while PSN 0, also a put-with-signal, is missing. The sender
       stops opening, and every resend of PSN 0 is dropped, so the head never moves (drain run)
     - ``overflow_gap``
   * - bypass two updates deep (one instead)
     - a response two slots behind another of its connection reads the head row on the edge of
       that one's write and works on the head word from before it
     - ``completions``
   * - head row written by mask
     - the responses of the two connections of one head row in adjacent slots, and the second
       write restores the first connection's old head
     - ``completions``
   * - pending row merged up to the use (taken as read instead)
     - a resend behind the head decides its discard on a signal that was released after its read
     - ``signals``
   * - pending PSN merged, valid bit at the use (PSN as read instead)
     - a signal armed between a response's read and its update is marked due from an old PSN
       and released before its data
     - ``signals``

