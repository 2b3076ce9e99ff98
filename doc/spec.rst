Chandalar-RXE specification
===========================

Chandalar-RXE is the put-with-signal receive engine of an 800G NIC that is attached to a GPU.
It takes put and put-with-signal fragments from the packet pipeline, translates each remote
address through a key table and a page cache, places the payload at its destination byte offset
and writes it to GPU memory over a 1,024-bit AXI4 write port. A scoreboard retires every write on
its B response and advances the head PSN of its connection. A signal waits until the head has
passed its PSN and then leaves as a set or add atomic request.

The block is one flat level, ``chandalar_rxe``, clocked by ``clk_core`` at 1.0 GHz. It holds ten
SRAM macros and about 63,000 placed cells (taps and fill not counted).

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
     - flag remote address of a put-with-signal (same key; 8-byte aligned)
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
state. A later open, of any connection, is held at the ingress until every write that was outstanding when the
previous open was applied has had its response, so a one-bit generation always tells the two
apart.

Translation
-----------

Every put reads the key table and the page cache in parallel. The write is allowed when all of
these hold:

- the key is valid and has the write right;
- ``base <= address`` and ``address + length <= end``, compared in 64 bits;
- every 64 KiB page that the payload touches hits in the page cache.

The physical address of a byte is the page's physical address with bits 15:0 of the remote
address. A put touches at most two pages. The flag address of a put-with-signal is checked the
same way for 8 bytes, and the key must also have the signal right. The flag is translated by its
own lookup unless it lies in the payload's first page.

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
``ing_ready`` for one cycle for each missing slot. Aligned single-beat puts enter one per cycle.
A single-beat put-with-signal whose flag lies outside the payload's page enters at half rate.

A put for which all 64 tags are in use waits at the ingress, with ``ing_ready`` low, until a
tag is free.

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
``STALE`` event. Completions of one connection can be applied one per cycle, back to back.

Head reports
------------

The head of every connection is reported to the packet pipeline on the event channel as
``HEAD`` events (code 13, ``evt_psn`` the new head). When a completion advances a head, its
``HEAD`` event is recorded in the cycle of the advance, provided that no other event is recorded
in that cycle and the event queue holds no events besides the two in its output registers.
Otherwise the connection is marked. A marked connection is reported in a scoreboard pipeline
slot that no response, fault, open or signal release uses, and only when the event queue is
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
0, and after an open it is the open's PSN, without a report. A PSN beyond the window is a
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

A signal is released when the head of its connection has passed its PSN, that is when every PSN
up to and including it has completed. Among the signals of one connection that the head has
passed, the one with the lowest PSN leaves first, whether it is held in the table or in the
overflow queue. When a signal is released, every other signal held for the same connection and
PSN is discarded with a ``DUPLICATE`` event, so a resent signal is applied once.

A put-with-signal whose PSN is already behind the head when its response arrives is a resend of
a committed put. A signal armed behind the head is never released. It is discarded at its own
response with a ``RESEND`` event, which removes one held signal of that connection and PSN (the
table entry first), and no event is reported when none is held.

The atomic request carries the flag physical address, the operand, and ``atom_opcode`` 0x01 for
set or 0x02 for add. Atomics of one connection leave in PSN order. Atomics of different
connections may leave in any order.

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
   * - B response SLVERR or DECERR (OKAY and EXOKAY are success)
     - scoreboard
     - ``AXI`` event, connection error
   * - PSN outside the window
     - scoreboard
     - ``WINDOW`` event, connection error
   * - flag address out of bounds, missing signal right, or page miss
     - translation
     - ``FLAG`` event; the signal is discarded and the write goes on
   * - bad opcode or length
     - ingress
     - ``FORMAT`` event; the fragment is dropped

A connection error writes nothing of the faulting fragment, discards the connection's pending
signals with one ``SIGNAL_DISCARD`` event each, and puts the connection in the error state. In the
error state, responses of the connection are retired without effect, and every later fragment of
the connection is dropped unwritten with a ``DROPPED`` event, until a ``CFG_OPEN`` opens it again.
A fragment counts as later when it reaches translation after the error has been recorded there.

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

Events leave in the order in which they are recorded, except that ``OVERFLOW`` events have a
queue of their own and may pass other events. The event queue holds four events, and an event that
finds it full is counted instead. The count is reported as one ``LOST`` event when there is room
again, with ``evt_conn`` 0 and the count in ``evt_psn`` (eight bits, saturating at 255). A
``FORMAT`` event carries header bits 15:8 as its connection. ``OVERFLOW`` events are never lost.

Reset
-----

``rst_core_n`` is active low and synchronous to ``clk_core``. It must be held low for at least 16
cycles. It discards every outstanding write, response and signal. Through reset, and through a
sweep of 256 cycles after its release that clears every table's valid bits, ``ing_ready`` and
``axi_bready`` are low and every valid output is low. ``ing_ready`` rises in the
cycle after the sweep ends, 260 cycles after ``rst_core_n`` is first sampled high, and a fragment
offered then is accepted. The sweep does not advance while ``test_mode`` is high. The host
bridge's AXI write port and atomic port must be reset with this block.

Clocking and test
-----------------

``clk_core`` is the only clock. Every register is a scan flop behind a clock gate whose test
enable is ``scan_en``. ``test_mode`` holds every macro's chip enable low. In the ``func`` mode
``test_mode`` and ``scan_en`` are 0. In the ``shift`` mode both are 1 and the scan shift clock
``scan_clk`` (10 ns) runs on the ``clk_core`` port. ``scan_in[15:0]`` and ``scan_out[15:0]`` are the
heads and tails of sixteen chains that are stitched after placement.
