Partition interfaces
====================

The top (``dedup_top``) holds one ``chunker`` (``u_chunker``) and four copies
of ``hash_lane`` (``u_lane0`` to ``u_lane3``). All three levels run on ``clk``.
Only the register block at the top runs on ``cfg_clk``. This note fixes the
ports between the levels and the protocols on them, so that each level can be
designed, verified and hardened on its own.

Conventions
-----------

- Every partition input except ``clk``, ``scan_en``, ``test_mode`` and
  ``scan_in`` is captured by a flop next to its pin inside the partition.
  Every partition output is driven by a flop next to its pin. The top drives every partition
  input from a flop and captures every partition output in a flop. A value
  therefore takes exactly one cycle from a flop on one side to the pin flop on
  the other.
- A *port cycle* is the cycle in which a value is present on a port. Latencies
  below count port cycles.
- ``rst_n`` of a partition is the top's synchronized core reset after one
  more flop, active low. Inside the partition it is used as a synchronous
  reset after its pin flop.
- A *pulse* is high for exactly one port cycle.
- A *request* (``grant_req``, ``ctx_st_req``, ``desc_req``) is a level that the
  lane holds, with its fields stable, until it sees the answer. The lane lowers
  it in its next output cycle and keeps it low for at least one cycle. The top
  answers each request once and then ignores that request line until it has
  seen it low. This makes the stale cycles of the flop pipeline harmless.
- Byte j of a 64-bit beat is ``data[8j+7:8j]``. Byte offset in a page is
  ``8 * beat + j``.

Page bus (top to chunker and lanes)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``page_valid``
     - 1
     - a beat is present. Each lane gets its own, high only for beats of
       pages dispatched to it. The chunker sees every beat.
   * - ``page_data``
     - 64
     - the beat's eight bytes
   * - ``page_ctx``
     - 6
     - the page's context (the first beat's ``s_axis_tid``), on every beat of
       the page, also when the tid changes within it
   * - ``page_first``
     - 1
     - first beat of a page
   * - ``page_last``
     - 1
     - last beat of a page (``s_axis_tlast`` or the 512th beat)
   * - ``page_close``
     - 1
     - with ``page_last``: the page closes its context's write
   * - ``page_bad``
     - 1
     - with ``page_last``: the page is malformed and is dropped
   * - ``page_seq``
     - 5
     - lanes only, with ``page_last`` of a good page: its sequence number
       within its context, modulo 32

Rules:

- Beats of one page may have gaps (``page_valid`` low) while the source
  pauses.
- Between the last beat of a page and the first beat of the next there are at
  least two cycles with ``page_valid`` low on the chunker's bus. The chunker
  relies on this: a page's state store always reaches its SRAM before the next
  page's load is issued (see the specification, section Chunker).
- A good page is exactly 512 beats. A bad page can have 1 to 512 beats.
- ``page_close`` is ``s_axis_tuser[0]`` of the page's last beat.
- The chunker stores nothing for a bad page and ignores its close, so the
  context's state and valid bit stay as they were. A good close page clears
  the context's valid bit.
- The two idle cycles leave exactly one cycle between each state SRAM's store
  and the next page's read. A further store-side stage in the chunker would
  need a wider gap.

Mark bus (chunker to top, top to lane)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``mark_valid``
     - 1
     - a chunk ends in this beat
   * - ``mark_offset``
     - 12
     - offset in the page of the chunk's last byte
   * - ``mark_page_end``
     - 1
     - the page's last beat has passed the boundary select, and no more
       marks of that page follow

The chunker presents the mark and page end of a beat exactly five port cycles
after the beat's port cycle on ``page_*``. The top forwards them one cycle
later to the lane that received the page only (per-lane ``mark_valid`` and
``mark_page_end``, shared ``mark_offset``). At most one chunk ends in a beat.
The chunker marks content ends and the forced end at 16 KiB. It does not mark
the end of a write at a close page: the lane makes that end itself. Marks of a
bad page are produced as for a good page and ignored by the lane.

Latency from the ingest port: a beat accepted on ``s_axis_*`` in cycle 0 is
presented on ``page_*`` in cycle 3, its mark leaves the chunker in cycle 8 and
reaches the lane's pins in cycle 9, within the 10 cycles allowed.

Staging credits (lane to top)
-----------------------------

``page_free`` (lane output) is a pulse for each staging buffer that the lane
releases. After reset every lane holds four free buffers, and the top starts
with four credits for it. The top spends a credit when it dispatches a page to
the lane (at the page's first beat), and adds one for each ``page_free``. A
bad page is released after its ``mark_page_end``. A good page is released
after the fourth beat of its context store has been sent.

Context grant and load (lane and top)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir at lane
     - width
     - meaning
   * - ``grant_req``
     - out
     - 1
     - request for a context grant (a request, see Conventions)
   * - ``grant_ctx``
     - out
     - 6
     - context of the staged page
   * - ``grant_seq``
     - out
     - 5
     - the page's ``page_seq``
   * - ``grant_busy``
     - in
     - 1
     - pulse: request refused. The lane may ask again later, for this or
       another staged page.
   * - ``ctx_ld_valid``
     - in
     - 1
     - high for exactly four consecutive cycles: the granted context's record,
       words 0 to 3 in order
   * - ``ctx_ld_data``
     - in
     - 256
     - one record word

The top grants a request when the context is not granted to any lane and
``grant_seq`` equals the context's next sequence number to grant, so a context
is granted only for its oldest unhashed page and only after the previous
page's store has been written. The answer to a granted request is the load
itself. The top keeps, per context, a granted flag, the sequence number of the
next page to dispatch and the sequence number of the next page to grant.

Context store (lane to top)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir at lane
     - width
     - meaning
   * - ``ctx_st_req``
     - out
     - 1
     - request to store a record (a request)
   * - ``ctx_st_ctx``
     - out
     - 6
     - the record's context
   * - ``ctx_st_close``
     - out
     - 1
     - the page closed the write: the top clears the context's valid bit
       instead of writing the record
   * - ``ctx_st_ack``
     - in
     - 1
     - pulse: the top has reserved its context SRAMs for this store
   * - ``ctx_st_valid``
     - out
     - 1
     - high for exactly four consecutive cycles after the lane sees
       ``ctx_st_ack``: record words 0 to 3 in order
   * - ``ctx_st_data``
     - out
     - 256
     - one record word

The lane lowers ``ctx_st_req`` with the first word. The top writes word k into
context SRAM k as it arrives and then clears the context's granted flag. The
lane sends a page's store only after the merge has taken every descriptor of
that page. It always sends a store for a granted page, a close page too.

Context record
--------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 255:0
     - SHA-256 midstate, H0 in bits 255:224 down to H7 in 31:0
   * - 1
     - 255:0
     - unfinished block bytes 0 to 31, byte k in bits 8k+7:8k
   * - 2
     - 255:0
     - unfinished block bytes 32 to 63, byte k in bits 8(k-32)+7:8(k-32)
   * - 3
     - 14:0
     - ``chunk_len``: bytes of the open chunk so far (0 to 16,383)
   * - 3
     - 54:15
     - ``chunk_start``: offset in the write of the open chunk's first byte
   * - 3
     - 255:55
     - zero

The unfinished block holds ``chunk_len mod 64`` bytes. The midstate is used
only when ``chunk_len`` is 64 or more, otherwise the lane starts from the
SHA-256 initial value. An all-zero record is therefore the state of a context
with no open chunk at offset 0, and the top sends all-zero words for a context
whose valid bit is clear.

Descriptors (lane to top)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir at lane
     - width
     - meaning
   * - ``desc_req``
     - out
     - 1
     - the lane's queue holds a descriptor (a request)
   * - ``desc_grant``
     - in
     - 1
     - pulse: send one descriptor
   * - ``desc_valid``
     - out
     - 1
     - high for exactly four consecutive cycles after the lane sees
       ``desc_grant``
   * - ``desc_data``
     - out
     - 80
     - beat k carries bits 80k+79:80k of the 320-bit descriptor

The lane lowers ``desc_req`` with the first beat. A descriptor counts as taken
by the merge once its fourth beat has been sent. The descriptor layout is the
one of the east output (``desc_data`` of ``dedup_top``): fingerprint in
255:0, length in 270:256, offset in 310:271, context in 316:311, close in 317,
zero in 319:318. The lane's queue holds five descriptors.

BIST and test ports (every partition)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``bist_start``
     - in
     - 1
     - pulse: run March C- on every SRAM of the level
   * - ``bist_done``
     - out
     - 1
     - falls within three port cycles of ``bist_start``, so the top reads it
       only from the eighth cycle after the pulse; rises when the level's
       March is complete and stays high until the next start; low after
       reset
   * - ``bist_fail``
     - out
     - 2 (chunker), 4 (lane)
     - sticky fail bit of each SRAM, cleared by ``bist_start``, read with
       ``bist_done``
   * - ``test_mode``
     - in
     - 1
     - scan test, not flopped
   * - ``scan_en``
     - in
     - 1
     - scan shift, not flopped, a buffered tree
   * - ``scan_in``
     - in
     - 8 (chunker), 32 (lane)
     - chain inputs, stitched after the first global placement and ordered along the clock tree
   * - ``scan_out``
     - out
     - 8 (chunker), 32 (lane)
     - chain outputs, tied low in the RTL

The top starts BIST only once every lane has returned all its credits and no
context is granted, and sends no page during BIST. Each level's controller
raises its SRAM select, waits eight cycles with every SRAM enable low, runs
March C-, waits eight cycles with the enables low, lowers the select, waits
eight more cycles and then raises ``bist_done``. No SRAM enable of either
side is high within eight cycles of a select change, so the select tree is
bounded by the 4 ns scan timing and not by the core clock. At the end of BIST
the chunker clears its context valid vector, and the top clears its own.

Shared modules
--------------

These sit in ``rtl/common`` and are used at every level.

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``sram_64x28_wrap``, ``sram_256x128_wrap``, ``sram_64x256_wrap``
     - ``clk``, ``test_mode``, ``bist_sel``, ``fn_ce``, ``fn_we``,
       ``fn_addr``, ``fn_wdata``, ``bist_ce``, ``bist_we``, ``bist_addr``,
       ``bist_wdata``, ``rdata``
     - one 2-input mux on each SRAM input (``bist_sel``), the macro
       ``u_ram``, a register of the muxed write data, and one 2-input mux on
       the read data (``test_mode`` selects the registered write data).
       The bench binds an assertion (``sram_select_check``) to each wrapper
       that fails when an enable is high within eight cycles of a select
       change
   * - ``mbist_march``
     - parameters ``RAMS``, ``ADDR_BITS``, ``DATA_BITS``, ``READ_LATENCY``;
       ``clk``, ``rst``, ``start``, ``done``, ``fail[RAMS-1:0]``,
       ``bist_sel``, ``ram_ce``, ``ram_we``, ``ram_addr``, ``ram_wdata``,
       ``ram_rdata[RAMS*DATA_BITS-1:0]``, ``busy``, ``march_active``
     - March C- over all the level's SRAMs at once, one comparator and sticky
       fail bit per SRAM, with the select timing above. ``busy`` is high from
       the start to done, ``march_active`` while a March operation is at the
       SRAM pins
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - the kit's integrated clock gate, with ``test_enable`` tied to
       ``scan_en``
   * - ``sync_2ff``
     - parameter ``WIDTH``; ``clk``, ``d``, ``q``
     - two-flop synchronizer for a level or a held bus qualified by one
   * - ``sync_2ff_clear``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two-flop synchronizer of kit flops that ``rst_n`` clears at once, for
       the core's ready level in the ``cfg_clk`` domain
   * - ``reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
     - asserts asynchronously and releases after two edges. In test mode the
       output is ``rst_in_n`` through one mux, a kit AO22 cell that synthesis
       keeps, so that no consensus term carries the pin outside test mode
