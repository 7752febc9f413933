Interface of dedup_top
======================

Gretna-DEDUP takes interleaved 4 KiB pages of up to 64 write contexts on an
AXI4-Stream input, cuts each context's write into content-defined chunks and
gives one descriptor per chunk, with its SHA-256 fingerprint, on a
valid/ready output. A request/acknowledge register port on its own clock
starts memory BIST and reads results and counters.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, asserted asynchronously
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - ingest beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - ingest ready, low while ``rst_n`` is asserted
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - eight bytes, byte j in bits 8j+7:8j, byte 0 first
   * - ``s_axis_tid``
     - in
     - 6
     - clk
     - write context
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a page
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - on the last beat of a page: the page closes the context's write;
       ignored on every other beat
   * - ``desc_valid``
     - out
     - 1
     - clk
     - descriptor valid, low while ``rst_n`` is asserted
   * - ``desc_ready``
     - in
     - 1
     - clk
     - descriptor accepted when high with ``desc_valid``
   * - ``desc_data``
     - out
     - 320
     - clk
     - descriptor
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - register request, held until ``cfg_ack``
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - write when high, held with ``cfg_req``
   * - ``cfg_addr``
     - in
     - 12
     - cfg_clk
     - byte address, held with ``cfg_req``
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data, held with ``cfg_req``
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - high for one cycle to end the access, low while ``cfg_rst_n`` is
       asserted
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid with ``cfg_ack``
   * - ``test_mode``
     - in
     - 1
     -
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 157
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 157
     -
     - scan chain outputs

Ingest
------

Both ports follow the AXI4-Stream handshake: a beat moves on a rising edge of
``clk`` where valid and ready are both high, and the source holds valid and
the data until then. ``s_axis_tready`` comes from a flop, so a beat can be
accepted in the cycle after the design decides to stop. While a lane has a
free staging buffer and no BIST is pending, it is low for at most two cycles
at each page boundary. It stays low at a page boundary while no lane has a
free staging buffer and while BIST runs.

A page is 512 beats of one context with ``s_axis_tlast`` on the 512th. A page
ends at ``s_axis_tlast`` or at its 512th beat, whichever comes first. A page
that ends at ``s_axis_tlast`` before its 512th beat, ends at the 512th without
``s_axis_tlast``, or whose ``s_axis_tid`` changes within it, is malformed. A
malformed page is dropped whole: it gives no descriptor, does not advance its
context's chunking, offsets or sequence, and its ``s_axis_tuser`` is ignored.
The counter ``MALFORMED_COUNT`` counts it and ``STATUS.INGEST_ERROR`` is set.
After a page that ended without ``s_axis_tlast``, the beats up to the next
``s_axis_tlast`` form the next page, so the stream realigns at that
``s_axis_tlast``.

A write is the sequence of good pages of a context, from the first after
reset, after BIST or after the previous close, to the next page that has
``s_axis_tuser`` on its last beat.

Chunking
--------

Each context's write is cut into chunks by a gear rolling hash over its bytes,
as the specification defines (gear table, masks, limits). A chunk is at least
1,024 bytes and at most 16,384 bytes, except the last chunk of a write, which
ends with the write and can be shorter. A chunk can span pages.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:0
     - fingerprint: SHA-256 of the chunk's bytes, H0 in bits 255:224
   * - 270:256
     - length in bytes (1 to 16,384)
   * - 310:271
     - offset of the chunk's first byte in its write
   * - 316:311
     - context
   * - 317
     - close: the last chunk of its write
   * - 319:318
     - zero

Descriptors of one context leave in offset order. The order between contexts
is free. Every byte of a closed write is in exactly one descriptor of that
write. Chunks of a write that is still open leave when they end. While
``desc_ready`` is high, a descriptor leaves within 80,000 cycles of the last
beat of the page in which its chunk ends. The chunk that is open when the
write is closed ends at the end of the close page and carries the close flag.
When a content end falls on the last byte of a close page, that chunk carries
the close flag and no empty chunk follows.

Register port
-------------

``cfg_req`` is raised with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and held
until ``cfg_ack``. ``cfg_ack`` is high for one ``cfg_clk`` cycle and carries
``cfg_rdata`` (zero for a write). ``cfg_req`` must be low for at least one
cycle between accesses. An access takes at most eight ``cfg_clk`` cycles
while ``rst_n`` is high, because every register is in the core clock domain
and the request and answer cross through synchronizers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44454450
     - fixed identifier
   * - 0x004
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``BIST_START``: a write of 1 starts BIST. It reads 0, and a
       write while BIST runs is ignored.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BIST_BUSY``; bit 1 ``BIST_DONE`` (set at the end of BIST,
       cleared by a start); bit 2 ``BIST_FAIL`` (any bit of ``BIST_RESULT``);
       bit 3 ``INGEST_ERROR`` (W1C, a page was dropped); bit 4
       ``CHUNK_LOST`` (W1C, BIST discarded an open chunk holding at least
       one byte)
   * - 0x00C
     - ``BIST_RESULT``
     - RO
     - 0
     - one fail bit per SRAM: 1:0 ``u_chunker``; 5:2 ``u_lane0``; 9:6
       ``u_lane1``; 13:10 ``u_lane2``; 17:14 ``u_lane3``; 21:18 the top's
       context SRAMs 0 to 3
   * - 0x010
     - ``MALFORMED_COUNT``
     - RO
     - 0
     - dropped pages, saturating at 0xFFFFFFFF
   * - 0x014
     - ``PAGE_COUNT``
     - RO
     - 0
     - good pages accepted, wrapping
   * - 0x018
     - ``DESC_COUNT``
     - RO
     - 0
     - descriptors sent, wrapping
   * - 0x01C
     - ``BIST_CYCLES``
     - RO
     - 0
     - core cycles of the last BIST, from its first March operation to
       done. It is cleared when the March starts and reads the count so far
       during it.
   * - 0x020
     - ``ENGINES``
     - RO
     - 8
     - number of SHA-256 engines in the block
   * - 0x024 + 4i
     - ``LANE_PAGES[i]``
     - RO
     - 0
     - good pages dispatched to lane i (i = 0 to 3), wrapping

Other addresses read zero and ignore writes. Every access is acknowledged.

BIST
----

A write of 1 to ``CONTROL.BIST_START`` sets ``BIST_BUSY``. Ingest stops at the
next page boundary, and BIST waits until every staged page has been hashed and
its descriptors have reached the merge. This drain is bounded by the staged
pages, up to 16 pages of one context hashed in turn, and takes at most 80,000
cycles while ``desc_ready`` is high. It is longer while ``desc_ready`` holds
descriptors back. Then March C- runs on all 22 SRAMs at once, which takes
under 3,000 cycles for the 256-word SRAMs and is bounded by 20,000 cycles
from the first March operation. At the end every context's state is
cleared: an open chunk is lost without a descriptor, ``CHUNK_LOST`` is set if
one held at least one byte, and every context starts a new write at offset 0.
Then ``BIST_DONE`` is set and ``BIST_BUSY`` cleared in the same cycle, and
ingest resumes. A page whose first beat is accepted as ingest stops is hashed
after BIST, in a new write.

Resets
------

``rst_n`` alone clears the core domain: staged pages, open chunks, context
records and queued descriptors are lost, counters and BIST results read 0, and
every context starts a new write at offset 0. ``s_axis_tready`` and
``desc_valid`` fall as soon as ``rst_n`` is asserted and stay low until at
least the fifth ``clk`` edge after its release, so no transfer completes on
an edge while it is asserted, however short the pulse. A register access that is in
flight or starts while ``rst_n`` is asserted is held and completes, with
post-reset values, after ``rst_n`` is released. The register port keeps
working.

``cfg_rst_n`` alone clears the register port's own state. ``cfg_ack`` falls as
soon as ``cfg_rst_n`` is asserted and stays low until the second ``cfg_clk``
edge after its release. A pulse shorter than a ``cfg_clk`` cycle therefore
also ends an acknowledge that was already high. A write in flight when
``cfg_rst_n`` is asserted takes effect completely or not at all. A request
still held when ``cfg_rst_n`` is released is then served. The core domain
keeps running.

``cfg_clk`` must run from power-up. After the port has left reset it may stop
while no access is in flight, and the core works without it.

Requests that meet
------------------

- Pages of one context are hashed one at a time in their ingest order, so its
  descriptors leave in offset order. Contexts interleave freely.
- A context's record is loaded for a page only after the store of its previous
  page has been written.
- A BIST start in traffic waits for the page boundary and the drain above.
  Beats presented during BIST wait with ``s_axis_tready`` low.
- A second BIST start while BIST runs is ignored.
- A W1C write in the cycle in which the same status bit is set again leaves
  it set.
- A counter read while it counts returns the value before or after the
  increment.
- A counter or status bit shows an event within 20 core cycles of the event
  at the port.
