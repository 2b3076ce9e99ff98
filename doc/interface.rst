Chandalar-RXE interface
=======================

``chandalar_rxe`` has one clock, ``clk_core``, and six interfaces. The packet pipeline drives the
ingress stream on the west edge. The host bridge takes the AXI4 writes, the atomic requests and
the events on the east edge and returns the write responses there. Clock, reset and scan enter on
the north edge. Every handshake and payload port is sampled or driven by a register at the
rising edge of ``clk_core``, and no path runs through the block from an input port to an output
port. Formats, codes and the normative behaviour are defined in the Chandalar-RXE specification
and are not repeated here.

Port timing
-----------

Each budget is the delay outside the block, set against ``clk_core`` as it arrives at the port
registers (their mean arrival). Inputs have a maximum input delay for setup and a minimum of
20 ps for hold. Outputs have a maximum output delay for setup and a
minimum of 0 ps for hold. The ingress pins have 400 ps outside, which leaves 479 ps inside to the
I1 register after uncertainty at 909 ps. Every east-edge and north-edge port has 500 ps outside,
which leaves 379 ps inside. In the ``shift`` mode every port has 2,000 ps outside, against the 10 ns
scan clock.

Ports
-----

.. list-table:: Clock, reset and test (north edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - budget
     - function
   * - ``clk_core``
     - in
     - 1
     - clock, 909 ps (1.1 GHz)
     - the only clock; carries ``scan_clk`` (10 ns) in the ``shift`` mode
   * - ``rst_core_n``
     - in
     - 1
     - input, 500 ps
     - reset, active low, synchronous to ``clk_core``
   * - ``test_mode``
     - in
     - 1
     - constant 0 in ``func``
     - holds every macro's chip enable low and its clock gate open, and holds the reset sweep;
       changes only while ``clk_core`` is stopped, and rises only with no write outstanding
   * - ``scan_en``
     - in
     - 1
     - constant 0 in ``func``
     - selects the scan path of every flop and opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - input, 500 ps
     - heads of the sixteen scan chains
   * - ``scan_out``
     - out
     - 16
     - output, 500 ps
     - tails of the sixteen scan chains

.. list-table:: Ingress stream (west edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - budget
     - function
   * - ``ing_valid``
     - in
     - 1
     - input, 400 ps
     - a beat is offered
   * - ``ing_ready``
     - out
     - 1
     - output, 400 ps
     - the block takes the beat
   * - ``ing_first``
     - in
     - 1
     - input, 400 ps
     - first beat of a fragment or configuration packet
   * - ``ing_last``
     - in
     - 1
     - input, 400 ps
     - last beat
   * - ``ing_data``
     - in
     - 1,024
     - input, 400 ps
     - beat, byte ``n`` in bits ``8n+7:8n``

.. list-table:: AXI4 write address channel (east edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - budget
     - function
   * - ``axi_awvalid``
     - out
     - 1
     - output, 500 ps
     - a burst address is offered
   * - ``axi_awready``
     - in
     - 1
     - input, 500 ps
     - the host bridge takes it
   * - ``axi_awid``
     - out
     - 6
     - output, 500 ps
     - tag of the piece
   * - ``axi_awaddr``
     - out
     - 64
     - output, 500 ps
     - physical address of the piece's first byte, bits 63:52 zero
   * - ``axi_awlen``
     - out
     - 8
     - output, 500 ps
     - destination lines of the piece minus one (0 to 31)
   * - ``axi_awsize``
     - out
     - 3
     - output, 500 ps
     - always 7 (128-byte beats)
   * - ``axi_awburst``
     - out
     - 2
     - output, 500 ps
     - always 01 (INCR)
   * - ``axi_awcache``
     - out
     - 4
     - output, 500 ps
     - always 0011
   * - ``axi_awprot``
     - out
     - 3
     - output, 500 ps
     - always 010

.. list-table:: AXI4 write data channel (east edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - budget
     - function
   * - ``axi_wvalid``
     - out
     - 1
     - output, 500 ps
     - a data beat is offered
   * - ``axi_wready``
     - in
     - 1
     - input, 500 ps
     - the host bridge takes it
   * - ``axi_wdata``
     - out
     - 1,024
     - output, 500 ps
     - one destination line
   * - ``axi_wstrb``
     - out
     - 128
     - output, 500 ps
     - exactly the payload's bytes in the line
   * - ``axi_wlast``
     - out
     - 1
     - output, 500 ps
     - last beat of the burst

.. list-table:: AXI4 write response channel (east edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - budget
     - function
   * - ``axi_bvalid``
     - in
     - 1
     - input, 500 ps
     - a response is offered
   * - ``axi_bready``
     - out
     - 1
     - output, 500 ps
     - the block takes it
   * - ``axi_bid``
     - in
     - 6
     - input, 500 ps
     - tag of the piece answered
   * - ``axi_bresp``
     - in
     - 2
     - input, 500 ps
     - response, both bits from release 1.6 (bit 1 alone before)

.. list-table:: Atomic request channel (east edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - budget
     - function
   * - ``atom_valid``
     - out
     - 1
     - output, 500 ps
     - an atomic is offered
   * - ``atom_ready``
     - in
     - 1
     - input, 500 ps
     - the host bridge takes it
   * - ``atom_addr``
     - out
     - 64
     - output, 500 ps
     - flag physical address, bits 63:52 zero
   * - ``atom_operand``
     - out
     - 64
     - output, 500 ps
     - operand from the put-with-signal header
   * - ``atom_opcode``
     - out
     - 8
     - output, 500 ps
     - 0x01 set, 0x02 add, bits 7:2 zero

.. list-table:: Event channel (east edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - budget
     - function
   * - ``evt_valid``
     - out
     - 1
     - output, 500 ps
     - an event is offered
   * - ``evt_ready``
     - in
     - 1
     - input, 500 ps
     - the packet pipeline takes it
   * - ``evt_code``
     - out
     - 4
     - output, 500 ps
     - event code
   * - ``evt_conn``
     - out
     - 8
     - output, 500 ps
     - connection slot
   * - ``evt_psn``
     - out
     - 24
     - output, 500 ps
     - PSN, head or count, by code

The block is built with ``WINDOW_BITS`` at 64. The parameter changes no port, only the window
rule below.

Handshakes
----------

Every channel transfers on a rising edge of ``clk_core`` at which valid and ready are both high.
The same rules hold in both directions:

- Once valid is raised, it stays high and the payload stays unchanged until the transfer.
- Ready may rise and fall in any cycle, whether or not valid is high.

The block drives every valid, ready and payload output from a register. It never waits for a
ready before raising a valid, and it raises its readies without waiting for a valid. Its readies
do not depend on the valid of the same cycle, and its valids do not depend on the ready of the
same cycle, so the partner may use either in its own logic without forming a loop. The payload
outputs carry no meaning while their valid is low.

The packet pipeline may leave gaps in ``ing_valid`` inside a fragment. It must keep the framing
of the specification's section 'Fragment format' (exactly the stated number of beats between
``ing_first`` and ``ing_last``). The host bridge may hold ``axi_awready``, ``axi_wready``,
``atom_ready`` and ``evt_ready`` low for any number of cycles. It may take W beats before the AW
of their burst.

Ingress rate
------------

``ing_ready`` is high in every cycle in which the block can take a beat. A single-beat put is
aligned when it is one piece, needs no flag lookup and its last line is not completed late.
Aligned single-beat puts enter one per cycle, and a put of several beats enters at one beat per
cycle. The ingress takes ``ing_ready`` low in the following cases. Those decoded from the beat at
the pins leave no later beat waiting in the skid.

.. list-table::
   :header-rows: 1

   * - case
     - ``ing_ready`` low
   * - single-beat put that is split at 4 KiB, needs a flag lookup, or whose last line completes
       after it
     - one cycle after the beat
   * - single-beat put-with-signal that crosses a 64 KiB page and needs a flag lookup
     - two cycles after the beat
   * - put-with-signal of several beats that crosses a 64 KiB page and needs a flag lookup
     - one cycle after the first beat
   * - put of several beats whose last line completes after its last beat
     - one cycle after the last beat
   * - ``CFG_KEY``
     - one cycle after the beat
   * - ``CFG_OPEN``
     - from the beat until the scoreboard has applied the open and no ``HEAD`` event of its
       connection recorded before the open waits in the event unit
   * - a later ``CFG_OPEN`` while writes outstanding at the previous open are unanswered
     - from the open's beat, which is taken, until they are all answered
   * - a put that finds no free tag, which waits in the west register
     - after at most one more beat, taken into the skid, until a tag is free
   * - the ``OVERFLOW`` queue could not take every drop that accepted fragments can still cause
     - before the first beat of every new fragment, until there is room
   * - the stages held by ``axi_awready`` or ``axi_wready`` low, or by translation faults of six
       connections waiting for the scoreboard
     - once one more beat is in the skid, until the stages move
   * - reset and the sweep
     - throughout

A put needs a flag lookup when it is a put-with-signal whose flag address lies outside the
payload's first 64 KiB page. The last line of a put completes after its last beat when
``((length + 31) mod 128) + ((address - 32) mod 128) >= 128``, with the remote address of the
payload's first byte.

Without backpressure, a payload byte leaves on W at most 8 cycles after the ingress beat that
carries it. Single-beat aligned puts take 6 cycles, puts whose destination offset is below 32
take 7, and a put that needs three lookups takes 8.

AXI4 writes
-----------

The block uses a subset of AXI4 write transactions. Every burst is INCR with 128-byte beats, and
covers the destination lines of one piece of a put. A put is one piece, or two when it crosses a
4 KiB boundary, split at that boundary. ``axi_awaddr`` is the physical address of the piece's
first byte and need not be aligned to the line. ``axi_awlen`` is the number of lines minus one.
The strobes mark exactly the payload's bytes. No lock, QoS, region or user signals are driven, and
the host bridge must treat the bursts as normal, non-exclusive writes.

``axi_awid`` is the piece's tag, and the block never has two pieces outstanding under one ID. A
tag is free again when its response has been taken. The first piece of a put takes the lowest
free tag and a second piece the highest. The host bridge may return responses in any order, and
it must return exactly one response for each burst, with the burst's ID, after both the AW and
the last W beat of the burst have been taken.

Every AW is presented in an earlier cycle than the first W beat of its burst. W bursts follow the
AW order, and the beats of different bursts are never interleaved.

.. list-table:: Responses
   :header-rows: 1

   * - ``axi_bresp``
     - outcome
   * - 00 OKAY
     - the piece is written
   * - 01 EXOKAY, 10 SLVERR, 11 DECERR
     - ``AXI`` fault of the connection

A fragment completes when every piece has had a response. An error response on either piece of
a split put faults the connection at once. Every burst is a normal access, so an EXOKAY can only
come from a bridge that took it for an exclusive one, and the block takes it as an error from
release 1.6 on. Release 1.5 and earlier read ``axi_bresp[1]`` alone and take EXOKAY as success.
``axi_bresp`` is sampled only with the handshake, and may be unknown in every other cycle.

``axi_bready`` is high outside reset except for single cycles in which the scoreboard takes a
pipeline slot for other work. A notice (a fault found in translation or an open) that has waited
15 cycles for a free slot takes the next one with ``axi_bready`` low for one cycle, and is served
in its 17th cycle of waiting. A due release does the same after any waiting notice, and counts its
wait while the release ahead of it is in the pipeline, so it takes the slot as soon as that
release has left. A probe of a connection with an ``OVERFLOW`` drop does the same after any
waiting notice and release. A head report can also take a slot, as described under 'Head
reports'.

Atomic requests
---------------

A put-with-signal arms a signal when it is issued. The signal is released when the head of its
connection passes its PSN, that is when every PSN up to and including its own has completed. It
then leaves as one atomic request of 136 bits of payload:

.. list-table::
   :header-rows: 1

   * - port
     - content
   * - ``atom_addr``
     - translated flag address (52 bits), 8-byte aligned. Since release 1.2 a header flag address
       with any of bits 2:0 set is a ``FLAG`` fault, and release 1.1 passed those bits unchecked.
   * - ``atom_operand``
     - operand, header bits 255:192
   * - ``atom_opcode``
     - 0x01 set or 0x02 add, from header bit 112

A release reaches ``atom_valid`` 13 to 15 cycles after the response that moved the head across
the signal, when nothing else waits for the scoreboard pipeline. Releases go through the scoreboard pipeline one at a time. Under a response in every
cycle they leave at one per 18 cycles.

A signal becomes due only when the head crosses its PSN. A signal armed behind the head is never
released, and is discarded at its own response with a ``RESEND`` event. That response removes one
held signal of the same connection and PSN that is not yet due, the table entry first. When none
is found there is no event.

The atomic is applied after the writes of every PSN up to its own have had their responses. The
host bridge must therefore give a write response only when the data is visible to a later
atomic, so that a reader that sees the flag sees the payload.

Events
------

An event is one transfer of ``evt_code``, ``evt_conn`` and ``evt_psn``. The codes and the meaning
of ``evt_psn`` for each are given in the specification's section 'Events'. Codes 0 and 14 are
never sent. ``FORMAT`` carries header bits 15:8 in ``evt_conn`` and bits 39:16 in ``evt_psn``.
``LOST`` carries 0 in ``evt_conn`` and the count in ``evt_psn`` bits 7:0, saturating at 255, bits
23:8 zero.

The event queue holds four events, counting the two output registers. An event that finds it
full is counted, and the count leaves as one ``LOST`` event when there is room. ``OVERFLOW`` events
have a lossless queue of their own and leave ahead of every event that is not yet in the two
output registers. ``HEAD`` events are never counted as lost.

Events enter the queue in the order in which they are recorded. Within one cycle a ``LOST`` event
is recorded first, then events of the scoreboard, of the signal unit and of the datapath. The
scoreboard records ``KEY``, ``PAGE``, ``AXI``, ``WINDOW``, ``STALE`` and ``HEAD``, because a
translation fault reaches it as a notice and is reported when the notice is applied. The signal
unit records ``SIGNAL_DISCARD``, ``RESEND`` and ``DUPLICATE``. The datapath records ``DROPPED``,
``OVERFLOW``, ``FLAG`` and ``FORMAT``.

Faults
------

Faults and their events are listed in the specification's section 'Faults'. A fragment that
faults in translation presents no AW and no W beat. A missing signal right on a put-with-signal
is a ``FLAG`` fault, so the signal is discarded and the write goes on. Since release 1.2 so is a
flag address with any of bits 2:0 set.

A connection fault puts the connection in the error state. Its head no longer advances. Its
responses of the current generation are retired without an event (an older generation's give
``STALE``), and a response there that carries a signal discards every
signal still held for the connection, each with ``SIGNAL_DISCARD``. Every later fragment of the
connection is dropped unwritten with ``DROPPED``. The error state is cleared when an open of the
connection is applied.

Head reports
------------

The scoreboard reports the head of a connection as a ``HEAD`` event (code 13, ``evt_psn`` the new
head) under these rules:

- When a completion advances a head, its report is recorded in the cycle of the advance, if no
  other event is recorded in that cycle and the event queue holds nothing beyond its two output
  registers.
- Otherwise the connection is marked. A marked connection is reported in a scoreboard slot that
  no response, fault, open, release or probe uses, and only while the event queue is empty. The report
  carries the head at the time of the report, so one event can cover several advances.
- Once marked connections have waited 256 cycles without a report, the next report no longer
  waits for an empty queue and follows the first rule. When no slot is free it takes one with
  ``axi_bready`` low for one cycle.
- No report is made for a connection in the error state. Every advance is reported in the end.

After reset the head of every connection is 0, and after an open it is the open's PSN, in both
cases without a report. The open clears the connection's mark, so an advance made before the open
is not reported after it.

The packet pipeline must offer a put of PSN ``p`` on connection ``c`` only while
``(p - h) mod 2^24 < WINDOW_BITS``, where ``h`` is the last reported head of ``c`` (or 0 after reset,
or the PSN of the last open). After the beat of an open of ``c``, ``ing_ready`` stays low until the
open is applied and no ``HEAD`` event of ``c`` recorded before it waits in the event unit. A
``HEAD`` event of ``c`` transferred after the open's beat while ``ing_ready`` has stayed low since
that beat reports a head from before the open and does not count as reported. A resend behind the
head is always allowed. A put beyond this rule is written, and its response is a ``WINDOW`` fault.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - completions on one connection
     - Applied one per cycle, back to back, in any PSN order within the window. The head advances
       over every set bit in the cycle of the completion that fills the gap.
   * - completions of different connections
     - Applied one per cycle in the order taken. Connections ``2k`` and ``2k+1`` share a row of the
       head, window and pending memories, and an update of one leaves the other's half as it is.
   * - configuration write against lookups in flight
     - Stream order. A ``CFG_KEY`` or ``CFG_PAGE`` applies to every fragment behind it in the
       stream and to none ahead of it. When both page-cache ways hit, way 0 is used. The key's end
       address saturates at 2^64 - 1.
   * - arm against release on the signal table
     - The arm has the table's port first. A release reads it in a free cycle, so a completion
       never waits for either.
   * - open against outstanding writes
     - The open toggles the connection's generation. Responses of writes issued before it are
       discarded with ``STALE``. ``ing_ready`` stays low after the open's beat until the open is
       applied, so no later fragment is armed or retired against the old state. The open
       discards the connection's held signals without an event, and a release already decided
       before it still leaves. The writes outstanding when an open is applied are recorded, and
       any later open, on any connection, is taken and waits at the ingress until all of them
       have had their responses.
   * - error response from before an open
     - A response of a write issued before the open may be taken by the scoreboard ahead of the
       open or after it, and either order is allowed. Ahead of it, the response is applied to the
       connection as it was: an error response faults it with ``AXI`` and ``SIGNAL_DISCARD``
       events, and the open then clears the error state, so the fragments after the open are
       written. After it, the response is ``STALE``.
   * - fault found by the scoreboard against a fragment of its connection
     - A fragment whose AW has not been presented when the faulting response is taken, or whose
       first beat is taken up to two cycles after it, is either written or dropped. A written
       fragment's response is retired without effect, and a written put-with-signal gives one
       ``SIGNAL_DISCARD``. A dropped fragment gives one ``DROPPED``. The specification's section
       on faults gives the cycles.
   * - fault against a due signal of its connection
     - The signal leaves as an atomic or is discarded with ``SIGNAL_DISCARD``, exactly one of
       the two, so a ``HEAD`` past a PSN does not promise its atomic.
   * - put-with-signal armed while responses of its connection are in flight
     - The signal becomes due only when the head crosses its own PSN, wherever the responses
       are in the scoreboard pipeline when it is armed, so its atomic never leaves before the
       response of that PSN.
   * - put-with-signal against a full overflow queue
     - The put is dropped unwritten with ``OVERFLOW`` and its PSN is not retired, so the sender
       resends it. The ``OVERFLOW`` event is never lost, because the ingress waits while the
       event unit has no room for every drop still possible. A drop marks its connection's pair
       (connections ``2k`` and ``2k+1``) and sets its connection's drop bit, which the next arm of
       the connection's table entry clears. The scoreboard probes both connections of a marked
       pair within its scan of 128 cycles and the slot waits. A probe reserves the queue's spare
       entry for its connection and head PSN only if the connection's drop bit is set, it holds a
       signal in its table entry whose PSN lies beyond the head, it is not in the error state, and
       the spare entry is free and not reserved. The put at the head was then sent before that
       signal's put and must still come. A put-with-signal of that PSN that finds the shared
       entries full is then armed there and written. The reservation ends when that PSN is
       armed, when the head advances, and at an open or a fault of the connection. So the put
       that closes a PSN gap behind which signals fill the queue is written on a resend, and a
       connection that dropped nothing never holds the spare entry. A drop never holds the
       stages.
   * - put against all 64 tags in use
     - The put waits in the west register, and one more beat may be taken into the skid before
       ``ing_ready`` falls. The waiting put takes the first tag that is freed. A put reserves its
       one or two tags when its lookups start.
   * - response with a stale generation
     - Discarded with ``STALE``, without effect on the window or the signals. A split put reports
       ``STALE`` once, at its last piece, and a stale first piece is silent.
   * - two signals of one connection passed by the head
     - The lowest PSN leaves first, whether it is held in the table or in the overflow queue.
       Every other signal held for the same connection and PSN is discarded with ``DUPLICATE``,
       and on such a tie the table entry is the one that leaves. Between copies in the overflow
       queue, any one may leave. When the release meets an open of the connection, a copy that
       the open discards may get its ``DUPLICATE`` event or none, and which of the two is free.
   * - atomics of different connections
     - Order free.
   * - events
     - Order of recording, except that ``OVERFLOW`` events pass every event not yet in the two
       output registers. Several advances of one head may be reported by one ``HEAD`` event.
   * - writes of two puts to one address
     - AW and W follow stream order. Their IDs differ, so the order of completion in memory is
       free unless the host bridge orders the writes itself.

Reset
-----

``rst_core_n`` is synchronous to ``clk_core`` and must be held low for at least 16 cycles. The
block has one clock domain, so this reset is the only one, and it resets the whole block. The
minimum covers the three reset registers, the local copies in the scoreboard and the signal unit,
and one edge through every clock gate. A reset discards every outstanding write, response, signal
and event, and every table's valid bits are cleared by a sweep after release.

In the cycle counts below, edge 1 is the first rising edge of ``clk_core`` that samples
``rst_core_n`` at the new level.

.. list-table::
   :header-rows: 1

   * - phase
     - ports
   * - assertion, up to edge 3
     - The ports behave as before. A transfer at edges 1 to 3 is discarded with the rest.
   * - after edge 3 of assertion, until release
     - ``ing_ready``, ``axi_bready`` and every valid output are low. Ready inputs are ignored, and
       the payload outputs carry no meaning.
   * - release, then the sweep of 256 cycles
     - The same. The sweep takes one step at every edge from edge 4 after release at which
       ``test_mode`` is low, and stands still while ``test_mode`` is high.
   * - after the sweep
     - ``ing_ready`` and ``axi_bready`` rise at the edge after the last step, which is edge 260
       when ``test_mode`` is low throughout. Valid outputs stay low until traffic causes them.

The first fragment may be offered in the first cycle after the sweep, or earlier, and is
accepted at the first edge at which ``ing_ready`` is high. After reset every key, page entry and
signal is invalid, and every connection has head 0, an empty window and no error state.

The host bridge's AXI write port and atomic port must be reset with this block. A burst or
response that outlived the reset would otherwise be joined to new traffic under a reused ID, and
an atomic taken half-way would be applied twice or lost. The packet pipeline must restart the
ingress stream at a fragment boundary after reset. Events that it has not taken are discarded.

Scan
----

``test_mode`` and ``scan_en`` are 0 in the ``func`` mode. In the ``shift`` mode both are 1 and
the scan clock runs on ``clk_core`` at 10 ns. Every register is a scan flop on one of sixteen
chains from ``scan_in[k]`` to ``scan_out[k]``, stitched after placement, and every clock gate is
open while ``scan_en`` is high. ``test_mode`` holds every macro's chip enable low, so shifting
never writes a memory, and it must rise only while the block is idle. It also holds the memories'
clock gates open, so it must change only while ``clk_core`` is stopped. Functional outputs toggle
during shift and carry no meaning. A reset must follow scan before functional use, with
``test_mode`` low for the sweep.
