Gretna-DEDUP specification
==========================

Gretna-DEDUP cuts the write streams of an all-flash array controller into
content-defined chunks and gives each chunk a SHA-256 fingerprint. The
controller holds two copies of the block, one per host port complex. This
document covers one copy, built in ASAP7 for 1.06 GHz at the slow corner
(SS, 0.63 V, 100 C) with memory BIST and scan.

The block is a top level, ``dedup_top``, with two kinds of hardened partition:
one ``chunker`` (``u_chunker``) and four copies of ``hash_lane`` (``u_lane0``
to ``u_lane3``). The ports and protocols between the levels are fixed in
*Partition interfaces*, and what is seen at the block's own ports and
registers in *Interface of dedup_top*. This document does not repeat them.

Every cell count, area and SRAM timing below is an estimate until the first
synthesis replaces it. The SRAM models have a typical view only, so every
SRAM timing figure stays an estimate and carries a 10% derate.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - memories
     - own cells (estimate)
     - units
   * - ``chunker``
     - ``u_chunker``
     - 2 x fakeram7_64x28
     - 18,000
     - gear table (eight copies), position hashes, boundary select, context
       state, mark output, BIST controller
   * - ``hash_lane``
     - ``u_lane0`` to ``u_lane3``
     - 4 x fakeram_256x128 each
     - 22,000
     - page staging with write packing, read registers and page select,
       engine scheduler, ``SHA_ENGINES`` SHA-256 engines with block aligner
       and padding, context port, descriptor queue, BIST controller
   * - ``dedup_top``
     - top
     - 4 x fakeram7_64x256
     - 12,000
     - ingest port, page dispatch, context store and exchange, descriptor
       merge, register block, BIST sequencer and controller, reset
       synchronizers

That makes about 118,000 cells and 22 SRAMs as placed. ``SHA_ENGINES`` is the
sizing parameter (planned 3, accepted 2 to 4). We set it once, after the first
synthesis, to bring the placed total nearest 118,000. The synthesized count is
scaled by the growth that the first placed lane shows, because about 3,300
hold buffers on the SRAM inputs, repair and the clock tree come after
synthesis.

The first synthesis gave 12,051 cells for the chunker, 40,941 for a lane with
three engines (one engine is about 10,400) and 16,426 for the top's own
logic. Three engines make about 192,000 cells before placement and two make
about 150,000, and placement only adds to both, so ``SHA_ENGINES`` is 2. The
block is therefore larger than the 118,000 planned, because the engine is
about twice the size that the plan assumed.

Data flow
---------

Ingest
~~~~~~

The gather DMA sends 64-bit AXI4-Stream beats. A page is 512 beats of one
context. The first register stage sits at the west pins, because the 613 ps
input delay leaves 330 ps. A skid buffer gives a registered ``s_axis_tready``.

The ingest port frames pages as *Interface of dedup_top*, section Ingest,
defines them. A malformed page is dropped whole. It still runs through the
chunker, which does not store its state, and through the lane that received
it, which releases the buffer unhashed. ``MALFORMED_COUNT`` and
``STATUS.INGEST_ERROR`` record it.

Chunking
~~~~~~~~

The chunker sees every beat. It loads the page's context state at the first
beat, runs the gear hash over eight bytes per cycle, marks chunk ends, and
stores the state after the last beat. Marks go to the top, which forwards them
to the lane holding the page. They reach the lane's pins nine cycles after the
beat was accepted at the ingest port, within the ten allowed (*Partition
interfaces*, section Mark bus). Sections Chunking rule and Chunker below
define the function and the state handling.

Dispatch
~~~~~~~~

Each lane reports its free staging buffers by credit. A page goes whole to the
next lane in round-robin order that has a credit, so all four lanes share the
load. If no lane has one, ``s_axis_tready`` falls at the page boundary. Beats
are broadcast to the lanes with a valid per lane. The top numbers each
context's good pages in order and sends the number with the last beat
(``page_seq``, modulo 32).

The top leaves at least two idle cycles on the page bus between the last beat
of a page and the first beat of the next. The chunker depends on this gap
(section Chunker).

Hash lane
~~~~~~~~~

Two beats are packed into one 128-bit write, so one 256x128 SRAM holds one
4 KiB page. A free engine claims a staged page once the top has granted the
page's context. It loads the 1,024-bit context record, hashes the page chunk
by chunk at one SHA-256 round per cycle, and stores the record. The round is
one of the two loops that must close in one cycle. Each chunk end gives one
descriptor into the lane's queue.

A lane sends a page's store only after the merge has taken every descriptor of
that page, and it sends a store for every granted page.

Context exchange
~~~~~~~~~~~~~~~~

Chunks span pages, so each context's SHA-256 midstate, byte counts and
unfinished block live at the top, in four 64x256 SRAMs with word k of every
record in SRAM k. Section Context store below gives the rules.

Descriptor merge and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge takes descriptors round-robin from the four lane queues into one
queue. The spine carries each descriptor to the east output stage as four
80-bit beats, which is ample for one descriptor every 128 cycles (1 KiB chunks
at 8 bytes per cycle). Descriptors of one context leave in offset order
because the next page of a context is granted only after the previous page's
store, and that store waits for the merge. The order between contexts is
free.

Chunking rule
-------------

Gear table
~~~~~~~~~~

The table has 256 entries of 32 bits:

.. code-block:: text

   G[i] = fmix32((i + 1) * 0x9E3779B1 mod 2^32)

``fmix32`` is the MurmurHash3 finalizer, with every product taken mod 2^32:

.. code-block:: text

   x ^= x >> 16;  x *= 0x85EBCA6B;  x ^= x >> 13;  x *= 0xC2B2AE35;  x ^= x >> 16

Both steps are bijections, so the 256 entries are distinct. For cross-checks,
G[0] = 0x11FD02EB, G[1] = 0xBB2AAFDE and G[255] = 0x11ED5D9B.

Chunk ends
~~~~~~~~~~

Each context's write is hashed byte by byte in stream order:

.. code-block:: text

   h = (h << 1) + G[byte]  mod 2^32

``h`` starts at zero with the first byte of a write and is never reset within
the write, neither at a chunk end nor at a page boundary. Let ``len`` be the
length of the open chunk including the current byte. The chunk ends after the
current byte when one of these holds:

- ``len`` = 16384 (forced end),
- 1024 <= ``len`` < 4096 and ``(h & 0xFFF00000) == 0``,
- ``len`` >= 4096 and ``(h & 0xFFE00000) == 0``.

A write ends with its close page. The lane ends the open chunk at the end of
that page if it is not empty, and the write's last descriptor carries the
close flag. If a content end falls on the last byte of the close page, that
chunk carries the close flag and no empty chunk follows. Reset and BIST end
every write without a descriptor for the open chunk.

Each byte's table entry moves up one bit per later byte, so after 32 more
bytes it has left the word. The hash at a position therefore depends only on
the last 32 bytes of the write. A content end is tested only from the
1,024th byte of a chunk on, so resetting ``h`` at a chunk end would give the
same hash wherever it is tested. Never resetting it is the
same function with one mux less in the loop. For the same reason bit 31 of a
stored hash never reaches a later position, and the chunker keeps 31 bits.

Bit k of ``h`` depends on the last k + 1 bytes only, so the masks test the top
bits, which depend on all 32.

Constant data is a useful corner. After 32 equal bytes ``b`` the hash settles
at ``-G[b] mod 2^32``. For ``b`` = 0xF1 this is 0x00058B55, which passes the
12-bit mask, so every chunk is exactly 1 KiB. Every other constant byte gives
a hash that fails both masks, so its chunks are the forced 16 KiB ones.

Mean chunk size
~~~~~~~~~~~~~~~

On random data each position's hash is uniform and the positions are
independent enough for a geometric model. With p1 = 2^-12 and q1 = 1 - p1
below 4096, p2 = 2^-11 and q2 = 1 - p2 from 4096 on, the mean is

.. code-block:: text

   E[len] = 1024 + sum(q1^j, j = 1..3072) + q1^3072 * sum(q2^j, j = 1..12288)
          = 1024 + 2160.8 + 964.5
          = 4149.3 bytes

A chunk passes 4 KiB with probability q1^3072 = 0.472, and 0.12% of chunks
reach the forced end. The standard deviation is about 2,420 bytes. A single
12-bit mask with the same minimum would give a mean near 5,120 bytes and a
longer tail. The stricter mask below 4 KiB and the looser one above pull the
sizes toward 4 KiB (normalized chunking).

The reference model measures the mean on random data:

.. code-block:: text

   $ python3 model/mean_chunk.py
   8147 chunks in 32 MiB (seed 1), mean 4118.3 bytes

That is 0.5% above 4,096 and 0.7% below the analytic mean, about one
standard error. The script fails if the mean is more than 5% from 4,096.

Chunker
-------

Pipeline
~~~~~~~~

A beat on ``page_*`` in port cycle n moves through the chunker as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - n + 1
     - pin flops, gear table lookup, context valid bit read
   * - n + 2
     - partial sums of the eight positions, which do not depend on ``h``, and
       the hash SRAM read for a first beat
   * - n + 3
     - eight position hashes with their mask matches, the running hash, and
       the length SRAM read for a first beat
   * - n + 4
     - boundary select and length update (the chunker's one-cycle loop), and
       the hash SRAM store for a last beat
   * - n + 5
     - mark on ``mark_*``, and the length SRAM store for a last beat

The boundary select compares the open length against constants for each
position, and the match bits are formed a stage earlier, so the loop holds
only the select and the length update. At most one chunk ends in a beat,
because chunks are at least 1 KiB long, and at most four content ends fall in
a page.

Context state
~~~~~~~~~~~~~

Each context's state is its 31-bit rolling hash and its 14-bit open-chunk
length (0 to 16,383), held in the two 64x28 SRAMs. The hash SRAM holds hash
bits 27:0. The length SRAM holds the length and hash bits 30:28.

A 64-bit valid vector in flops marks the entries that hold state. It is
cleared by reset, by the end of BIST and by a good close page. A page whose
context is clear loads the zero state (``h`` = 0, ``len`` = 0). A good page
that does not close sets its context's bit and stores its state after its last
beat. A malformed page changes nothing. It stores no state, and neither its
close flag nor its context's valid bit has any effect.

There is no forwarding path from a store to the next page's load. Instead the
top leaves two idle cycles between pages (*Partition interfaces*, section Page
bus), so every store reaches its SRAM before the next page's read. With the
last beat in cycle L, the next first beat comes in cycle L + 3 at the
earliest. The hash SRAM is then written in L + 4 and read in L + 5, and the
length SRAM is written in L + 5 and read in L + 6. The valid bit is written
at the end of L + 1 and read in L + 4.

We chose the gap over a forwarding path for two reasons:

- A malformed page can be one beat long. Without a gap, several pages would
  sit in the five-stage pipeline at once, and a forwarding path would have to
  pick the newest good page of the same context among them while skipping
  dropped ones. Case R2-2 of *Design review* shows two ways to get that wrong.
- Each SRAM has a single port and cannot be read and written in one cycle.
  With a one-cycle gap the store of a page and the read for the next page
  fall in the same cycle.

The second Murphi model (section Verification) checks this schedule.

Context store
-------------

The record layout is given in *Partition interfaces*, section Context record.
An all-zero record is the state of a context with no open chunk at offset 0.

A 64-bit valid vector at the top marks the records that hold data. It is
cleared by reset, by the end of BIST and by a store marked closing
(``ctx_st_close``). The top answers a load for a clear context with all-zero
words.

The top keeps three values per context: a granted flag, the sequence number
of the next page to dispatch, and the sequence number of the next page to
grant. A lane asks for a grant with the staged page's ``page_seq``. The top
grants it only when the context is not granted to any lane and the sequence
number equals the next one to grant, and then advances that number. A
context is thus granted to one lane at a time, only for its oldest unhashed
page, and only after the previous page's store has been written. Any other
request is refused (``grant_busy``) and the lane may ask again later. At most
16 pages can be staged, so the 5-bit sequence numbers never alias.

The granted flag is cleared only when the fourth word of the store has been
written. Clearing it at ``ctx_st_ack`` would let another lane load the record
before the store lands. The first Murphi model finds that case.

Close pages
~~~~~~~~~~~

``s_axis_tuser`` on the last beat of a good page closes its context's write.
The close travels to the lane as the page flag ``page_close``, not as a mark.
The chunker clears its valid bit for the context. The lane ends the open chunk
at the end of the page if it is not empty, puts the close flag on the write's
last descriptor, and sends a store marked closing. The top then clears the
context's valid bit and releases the grant, so the next page of the context
starts a new write at offset 0.

A close page can give five descriptors: four content ends and the close.
Content ends at page offsets 600, 1,624, 2,648 and 3,672 followed by the end
of the write are one example. Two ends can also fall in the last beat (a
content end at byte 4,091 and the close after byte 4,095). The lane's queue
therefore holds five descriptors.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - level
     - use
   * - fakeram7_64x28
     - 14.63 x 6.00
     - 2
     - ``chunker``
     - context hash and length
   * - fakeram_256x128
     - 16.72 x 84.00
     - 16
     - ``hash_lane``, four each
     - one staged page each
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 4
     - ``dedup_top``
     - context record word k in SRAM k

Performance
-----------

Ingest carries 8 bytes per cycle. The two idle cycles per 512-beat page bring
the ceiling to 8 x 512 / 514 = 7.97 bytes per cycle.

An engine runs one SHA-256 round per cycle, 64 rounds per 64-byte block plus
a few cycles to load the next block, so it hashes about 0.95 bytes per cycle.
The block sustains the lesser of 8 bytes per cycle and 0.95 times the engine
count. Four lanes of 2 engines give 7.6, which is below the ingest limit.

The throughput run sends random data on 16 contexts in strict rotation, each
once in every 16 pages, and must reach 95% of that limit, 7.22 bytes per
cycle. Round-robin dispatch gives a lane one page every 4 x 514 = 2,056
cycles while ingest runs at full rate. A page holds its buffer for about
4,900 cycles: the fill, the wait for an engine and the grant, and about 4,400
cycles of hashing with padding and the two exchanges. Two engines turn over
one page every 2,200 cycles or so, so the lanes set the rate and the four
buffers of each lane fill over the first 200 pages. The run therefore
measures the rate over the last 80 of 320 pages, once the buffers are full.

One context alone is hashed one page at a time, because its next page is
granted only after the previous store. It runs at 0.93 bytes per cycle or
more (4,096 / 4,400), whatever the engine count. Traffic in runs of one or two
pages per context lands between the two figures (6.9 bytes per cycle or more
for random runs).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func and mbist
     - scan
   * - ``clk``
     - port ``clk``
     - 943 ps, uncertainty 28 ps setup and 8 ps hold
     - 4 ns
   * - ``cfg_clk``
     - port ``cfg_clk``
     - 5 ns, asynchronous to ``clk``
     - 4 ns

Only the register port runs on ``cfg_clk``. Its signals cross to ``clk``
through ``sync_2ff`` wrappers, with the data held stable while a synchronized
request is pending. Each crossing is bounded by ``set_max_delay`` with
``-ignore_clock_latency`` rather than cut.

The clock root is at the south edge of the spine. Each partition's tree has a
fixed insertion-delay target, and the top balances its own leaves and the
SRAM clock pins to it. The top's tree came out about 60 ps later on global
routes than on the placement estimate, so the top's tree stage routes
globally before its timing repair and repairs on those estimates.

Every partition port but ``clk``, ``scan_en`` and ``test_mode`` has a flop
next to its pin on the partition side, and the top drives and captures it
with flops too. In the lane, whose west pins carry over 350 input bits, the
flow fences those input flops into a 6 um strip along the west edge through
global placement. A partition budget gives 30% of the period to the path inside
the partition and 40% to the top's wire. For hold, a partition pads each
input from 45 ps after the mean clock arrival, somewhat less than a scan
flop's clock to output with the inverter after it at the fast corner (58 ps
on the path read in the run record *Third size reduction*), and the top pads any
input that its register would reach earlier; ``rst_n`` and ``scan_in``, which
can come from the top's ports in scan mode, are padded from the mean itself.
Hold across the boundary is checked by the top's own timing against the
partitions' timing views and in flat timing (section Verification).

Resets
------

``rst_n`` and ``cfg_rst_n`` are each asserted asynchronously and released
through a ``reset_sync`` in their own domain, two edges after the pin rises.
All other flops use a synchronous reset or none, because ASAP7 has no scan
flop with an asynchronous reset.

The top flops the output of the ``rst_n`` synchronizer once more and drives
that flop to the partitions' ``rst_n``. Each partition flops it again at its
pin, so a partition's logic is reset from the third edge after the
synchronizer's output falls to the second edge after it rises. The top
repeats both flops and holds its own reset from the first edge after the
fall until the second of them rises too, so the top and the partitions leave
every reset after the same edge. A pulse that no ``clk`` edge falls inside
clears the top on four edges and the partitions on the last two of them.
Neither side can then answer a request line of the other from state that the
reset has cleared.

``s_axis_tready`` and ``desc_valid`` are gated at the pin by the output of
the ``rst_n`` synchronizer, and ``cfg_ack`` by that of the ``cfg_rst_n``
synchronizer. Each gate falls with its pin and opens two edges after it, and
the register behind it stays low until its own logic has left reset, which
in the core is two edges later. A registered output would still complete a
transfer on the first edge after the reset is asserted.

``cfg_ack`` is also gated by the core's ready level (``u_core_ready``). This
flop is cleared by ``rst_n`` directly and set on the first edge after the
core has left reset. It crosses to ``cfg_clk`` through two flops that
``rst_n`` clears as well. The register port acknowledges no access while the
level is low there. The core drops an answer that the port has not yet
acknowledged, and the port holds the request, so that access is served again
after the reset with post-reset values. An acknowledge that ``rst_n`` cuts at
the pin before its edge is handled in the same way.

The synchronizer's second stage rises on an edge only when the handshake
register behind the same gate has been held low by the synchronous reset,
so the pin cannot change on that path. The top's constraints make the three
paths false, and an assertion in the testbench checks the register at every
release. The synchronizers' stages and ``u_core_ready`` are kit flops with
an asynchronous clear, which acts on the level of the reset as in silicon.

What a reset alone does at the ports is defined in *Interface of dedup_top*,
section Resets. Inside, ``rst_n`` does the following:

- Chunker: the valid vector and the pipeline's valid bits are cleared.
- Lanes: every staging buffer is free, engines are idle and the descriptor
  queue is empty.
- Top: four credits per lane, no grant, sequence numbers at zero, the context
  valid vector clear, the merge and output empty, and counters, status bits
  and BIST results at zero. A register access that is in flight waits in the
  ``cfg_clk`` domain and is served after the release.
- Every BIST controller is idle with ``bist_done`` low.

``cfg_rst_n`` clears the register port's state machine and its side of the
synchronizers. The core keeps running.

Modes
-----

Every level's SDC has three modes:

- ``func``: ``test_mode`` = 0 and ``scan_en`` = 0 by case analysis, and the
  BIST muxes select the function.
- ``mbist``: as ``func``, with the BIST select registers held at 1 by case
  analysis, so the BIST paths into and out of every SRAM are timed at speed.
- ``scan``: ``test_mode`` = 1 and both clocks at 250 MHz. ``scan_en`` is left
  free, so both shift and capture paths are timed.

Setup is signed off at SS with maximum RC and hold at FF with minimum RC, with
5% OCV on cells and nets.

Test
----

Scan
~~~~

Every flop of both domains is a scan flop (SDFH, QN only, so chains invert),
except the four reset synchronizer flops and the three that carry the core's
ready level to the register port. Those need an asynchronous clear that no
ASAP7 scan flop has, so they are listed, and each reset synchronizer is
bypassed in test mode by one mux. Chains stay within one clock domain and one level, with at most 350
flops each.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops at most
   * - ``chunker``
     - 8
     - 2,800
   * - ``hash_lane``, each
     - 32
     - 11,200
   * - ``dedup_top``, ``clk``
     - 20
     - 7,000
   * - ``dedup_top``, ``cfg_clk``
     - 1
     - 350

The 157 chains come out to ``scan_in`` and ``scan_out`` on the south edge.
Scan ports stand in the RTL with outputs tied low, and the flow stitches them
by location after the first global placement. Once the clock tree is built,
each chain keeps its flops, its first and its last, and takes the others in
the order of the tree, so that a shift hop mostly joins two flops of one leaf
buffer (``flow/scan_order.tcl``). A hop between distant branches has the whole
branch below their common buffer outside the common clock path, where the
early and late derates both count, and on the lane such hops, under different
clock gates, had taken 2,141 of the 2,204 hold buffers on its chains.
``scan_en`` reaches every level unflopped, as a buffered tree timed in scan
mode. The flow builds that tree
itself once the flops are placed (``flow/fanout_tree.tcl``): the loads are
halved across their longer extent until each group fits one buffer (16 flops
on a leaf, 4 buffers on each buffer above, stronger cells towards the root),
so every flop of a lane or of the top sits five buffers from the pin, and
the tree's nets are marked do-not-touch. Left to timing repair, which sees
``scan_en`` untimed in the func constraints, the net became a chain of 14
buffers in a lane and 33 at the top, about 1.5 ns each, longer than the half
scan period that the tester leaves.

Memory BIST
~~~~~~~~~~~

Each level has one March C- controller (``mbist_march``, 10 operations a
word), which covers all of that level's SRAMs in parallel with a comparator
and sticky fail bit per SRAM. ``bist_start`` starts all six controllers.
The partitions register it at their pins, so their five controllers start
together, one cycle after the top's own. Each controller raises its SRAM select, waits eight cycles with every SRAM
enable low, runs the March, waits eight cycles, lowers the select and waits
eight more before ``bist_done``. A controller takes 10 x words + 16 cycles from
its first March operation to done, 2,576 for the lanes' 256-word SRAMs.
``BIST_CYCLES`` counts from the top's first March operation and reads 2,579,
because the partitions start one cycle later and their done reaches the top
through two flops. The block thus needs 2,579 of the 20,000 cycles allowed.

A write to ``CONTROL.BIST_START`` first stops ingest at the next page
boundary. The top then waits until every lane has returned all its credits
and no context is granted, which means every staged page has been hashed and
its descriptors have reached the merge. At the end of BIST the chunker and
the top clear their context valid vectors, so open chunks are lost.
``STATUS.CHUNK_LOST`` is set if one of them held at least one byte.

The drain before BIST is bounded by the staged pages, not by the 20,000
cycles, which count from the first March operation. In the worst case all 16
staging buffers hold pages of one context, which are hashed one at a time
(section Performance), so the drain takes at most 80,000 cycles while
``desc_ready`` is high. It takes longer while ``desc_ready`` holds
descriptors back, because no store is sent before the merge has taken the
page's descriptors.

SRAM test logic and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM sits in a wrapper (``sram_64x28_wrap``, ``sram_256x128_wrap``,
``sram_64x256_wrap``) with one 2-input mux on each input (function or BIST)
and one 2-input mux on the read data (memory, or the registered write data in
test mode). No other test logic sits between a flop and an SRAM pin. Hold
buffers may. The 256x128 read data is registered right after that mux, and
the page select comes in the next cycle.

The BIST select fans out to over 1,024 muxes at the top alone. Because every
SRAM enable is low for eight cycles before and after each select change, that
tree is bounded by the 4 ns scan timing and not by the core clock.

Clock gates use the ``clock_gate`` wrapper with its test enable tied to
``scan_en``. There is one on each SHA engine, on each staging buffer's read
registers, on each BIST controller, on each slot of a lane's descriptor
queue, and on each of the four beat registers and the output register of the
east output stage.

Floorplan
---------

Size
~~~~

We count utilization as standard cell and macro area over the partition's
core area, and take 0.16 um\ :sup:`2` as the mean cell area. Every figure in
this section is an estimate until the first synthesis.

.. list-table::
   :header-rows: 1

   * - level
     - macros (um\ :sup:`2`)
     - cells (um\ :sup:`2`)
     - area at 52% (um\ :sup:`2`)
   * - ``hash_lane``
     - 5,618
     - 3,520
     - 17,570
   * - ``chunker``
     - 176
     - 2,880
     - 5,880
   * - ``dedup_top``
     - 6,224
     - 1,920
     - 15,660

A lane must hold the 84 um height of its SRAMs plus rows and halos, which
gives 109 um. At 168 um wide it has 18,312 um\ :sup:`2`, about 4% over the
52% area. The four lanes sit at the corners with 12 um channels between them,
so the die is 2 x 109 + 12 = 230 um tall. A spine 90 um wide between the lane
columns holds the top's logic, its four 64x256 SRAMs in pairs side by side,
and ``u_chunker`` (about 90 x 65 um). The spine and the two vertical channels
give 90 + 2 x 12 = 114 um, and the east strip 10 um, so the die is
2 x 168 + 114 + 10 = 460 um wide, twice its height as required. The top owns
everything outside the partitions and fills it to about 31%, because its
share is set by the lanes' shape and not by its cell count.

The outline follows from the first synthesis's cell area and becomes a limit
at RTL freeze.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``541b729``. From then on an RTL change needs a
reason from a report, a review or a failing test. The synthesized cell areas
of that RTL set each partition's core at 52% utilization, with SRAMs and
cells counted together.

Changes since the freeze:

- ``5fa2625``: the reset synchronizer's two stages are kit flops
  (``DFFASRHQNx1``), the cell synthesis had chosen for them. The four-state
  reset check failed on the RTL, because a flop written in RTL is cleared
  only on an edge of a reset that is held low from time zero. Only the top
  uses the synchronizer, so the partitions' areas are unchanged.
- ``d24b8cb``: clock gates replace the hold muxes of the lane's descriptor
  queue slots and of the top's east output stage, the SHA core adds its
  chaining value two words a cycle, and the top's lane pin registers load
  every cycle. The reason is the size that sign-off's placement reports
  (12,554 + 4 x 43,254 + 46,425 cells against about 118,000). The lane's cell
  area fell from 5,009.1 to 4,551.5 um\ :sup:`2`, so its outline was derived
  again at 52% (run record *Cell count after RTL freeze*). At the freeze the
  lane was 175.770 x 119.880 um and the die 505.328 x 251.640 um.

Synthesis at high effort (commit ``8590665``, no change of the RTL) gave
smaller cell areas again, and the outlines were derived again at 52% (run
record *Third size reduction*); before it the chunker was 55.728 x 55.890 um,
the lane 171.018 x 117.990 um and the die 495.824 x 247.860 um.

The table gives the outlines of the current RTL and synthesis.

.. list-table::
   :header-rows: 1

   * - level
     - cells (um\ :sup:`2`)
     - SRAMs (um\ :sup:`2`)
     - core at 52% (um\ :sup:`2`)
     - die, width x height (um)
   * - ``chunker``
     - 1,263.3
     - 175.6
     - 2,767
     - 54.702 x 54.810
   * - ``hash_lane``
     - 4,499.7
     - 5,617.9
     - 19,457
     - 170.154 x 117.990
   * - ``dedup_top``
     - 2,963.7
     - 6,224.4
     - set by the partitions
     - 494.096 x 247.860

The engines came out about twice the planned size, so the lane needs about
19,500 um\ :sup:`2` instead of 17,570. The lane is made 117.99 um tall, so
that with a 120 um spine the die stays twice as wide as it is tall
(494.1 / 247.9 = 1.99, within the 1% that the outline check allows). The spine is wider than the 90 um planned because the
four lanes' context buses have only the corridors beside ``u_chunker`` and M7
above it (see the run record "Top routing and the spine width"). ``u_chunker`` stands on the
top's M5 strap pitch, so its south pins keep clear of the top's straps in the
channel below it.

Placement
~~~~~~~~~

.. code-block:: text

                     north: cfg_* pins over the spine
   +--------------+--+--------------------+--+--------------+---+
   | u_lane0      |  | register block     |  | u_lane1      | e |
   | (R180)       |  | BIST, ctx SRAM 0 1 |  | (MX)         | a |
   +--------------+  +--------------------+  +--------------+ s |
     s_axis_* ->     | u_chunker          |   descriptor      t |
     ingest stage    | dispatch, merge    |   beats ->          |
   +--------------+  +--------------------+  +--------------+ s |
   | u_lane2      |  | ctx SRAM 2 3       |  | u_lane3      | t |
   | (MY)         |  | clock root         |  | (R0)         | r |
   +--------------+--+--------------------+--+--------------+---+
                     south: clk, rst_n, test_mode, scan_en, scan_*

- Each lane is mirrored so that its bus edge faces the spine.
- Ingest (74 pins) enters on the west edge and runs through the channel
  between ``u_lane0`` and ``u_lane2``, with its first register stage at the
  pins and, where needed, one more in the channel.
- The 322 ``desc_*`` pins are spread along the east strip with the output
  stage. The channel between ``u_lane1`` and ``u_lane3`` has only about 440
  horizontal tracks on M4 and M6, about 218 pins at two-track spacing, so the
  descriptors cross it as 80-bit beats.
- The 81 ``cfg_*`` pins are on the north edge over the spine, and ``clk``,
  ``rst_n``, ``test_mode``, ``scan_en`` and the 314 scan pins on the south
  edge.
- SRAM pins are all on one side edge (M4). SRAMs are placed in R0 or MY only,
  facing logic, with room for the hold buffers that their 50 ps hold time
  needs.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M7 is vertical, so top
nets that run east to west stay in the spine or the channels.

The top grid is M8 and M9 straps fed from bumps on a 50 um pitch, with VDD
and VSS bumps in a checkerboard, so that every column carries straps of both
nets and no point lies more than 25 um across from a strap of either net.
Stacked vias join the grid to the partitions' M6 pins and to the spine. Each
lane draws about 77 mA through it, so each bump column has four 2 um M9
straps (VSS, VDD, VDD, VSS, 1.2 um apart, laid by one stripe command, since
the grid generator silently dropped straps of separate commands a few microns
apart), and M8 is nearly solid (2 um straps on a 6 um pitch), 2 um being the
widest that M8 and M9 allow. The spine's M5 straps stand at 2.7 um, half the
partitions' pitch, because the current of its dense logic runs along thin M1
and M2 rails. Sign-off feeds each bump's straps at three points under a 16 um
pad. Each partition has M1 rails, M5 straps and M6 straps, which are its
supply pins.

Sign-off feeds a partition's whole current into the middle of each of its M6
pins. From there it runs along the pin and climbs through the top's M7 to M8
before it can spread, so the partitions' M6 pins are 0.544 um wide, the
widest that M6 allows, and the top's M7 straps over the partitions stand on a
2.7 um pitch. M6 pins on a 3.6 um pitch as well took the lane's M6 to 56% use
on global routes and its setup to -78 ps, so they keep the 5.4 um pitch.
The 3% static IR drop is shared out as 2% for the top and 1% for each
partition, because the drops add. Sign-off adds 5 mW for each 256x128, 3 mW
for each 64x256 and 1 mW for each 64x28 SRAM.

The flow starts from RVT and LVT cells and lets repair use SLVT, which must
stay at most 25% of the cells at every level.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

``model/dedup_model`` is an untimed Python model of the descriptors that the
block gives for any ingest sequence. Input is a stream of beats (data,
``tid``, ``tlast``, ``tuser``), with resets and BIST starts as events between
beats. A BIST start that comes inside a page takes effect at the page's end,
as in the block. The model frames pages, drops malformed ones and counts
them, chunks each write and returns the descriptors in an order that keeps
each context's offset order. It also reports ``CHUNK_LOST``. It has no timing,
so it cannot say which descriptors a reset cuts off in flight.

``make model-check`` runs ``model/check_model.py``, which covers the cases
below, and then the mean chunk size script.

- The gear table's pinned entries and the 32-byte window of the hash.
- Constant data (0xF1 gives 1 KiB chunks, zero gives forced 16 KiB ones).
- A close page with four content ends and the close (five descriptors), a
  content end in the last beat with a close, and one on the last byte.
- Short, long, one-beat and ``tid``-changing pages, and a malformed page with
  ``tuser``, with good traffic around them.
- A reset and a BIST start in the middle of a page.
- Random traffic of four contexts with closes, where every closed write is
  covered exactly once with the right fingerprints.

Murphi models
~~~~~~~~~~~~~

Two models in ``model/murphi`` are checked with Rumur by ``make model``. Both
passed:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
   * - ``context_ownership``
     - 1,421,469
     - 4,361,490
     - about 30 s
   * - ``chunker_state``
     - 71,435
     - 282,533
     - under 1 s

``context_ownership`` holds the messages between the top and two lanes: grant
request, refusal, load, store request, acknowledge, store, and descriptors
into one merge queue that drains to the east port. Any message that arrives
in a state that does not expect it is an error. It checks that at most one
lane owns a context and only with the top's grant, that each loaded record
is the one its page must see in ingest order (which also shows that a
context's pages are hashed in order), that descriptors of a context leave in
order, and deadlock. A liveness property requires that the block can always
drain. The size is two lanes with two buffers each, two contexts, three pages
of one or two descriptors each, and queues of two. It leaves out:

- more than one engine per lane. Two engines per lane passed too but took
  over four minutes, too close to the limit for ``make model``,
- malformed pages, which never ask for a grant,
- reset, which clears every level at once,
- the four-beat transfers and the held request lines, which are single
  messages,
- the round-robin order of the merge, replaced by any order,
- sequence number wrap.

``chunker_state`` follows the chunker cycle by cycle: the page bus with its
two-cycle gap and pauses inside pages, both state SRAMs with their own read
and store cycles (section Chunker), the address held from the read to the
store, the valid vector, malformed pages from one beat up, close pages, reset
and BIST. It checks that every page loads the state left by the last good
page of its context, or the zero state, and that no SRAM is read and written
in one cycle. Reset and BIST fill the SRAMs with junk, so a load that trusts a
cleared entry is caught. It leaves out:

- the hash and length values, replaced by a token per page,
- the inside of BIST, which takes one step with the pipeline empty, because
  the top starts BIST only after every lane has drained,
- pages longer than the pipeline, which all behave alike,
- more than two contexts.

Writing the models settled these points, which the RTL follows:

- The top advances a context's next sequence number to grant when it grants.
  A request for the following page is then refused by the granted flag alone
  until the store lands.
- The granted flag is cleared only when the store's last word is written
  (section Context store).
- A lane returns the buffer's credit when it sends the store, before the top
  has written it. The model shows this is safe, because the grant still
  covers the context until the write.
- A malformed page stores nothing in the chunker, and each state SRAM keeps
  the address from the page's read for its store.

We took out one rule at a time to see each check fail. Every counterexample
is a testbench case.

.. list-table::
   :header-rows: 1

   * - rule taken out
     - counterexample
     - testbench run
   * - store only after the merge has taken the page's descriptors
     - a later page of context 1 in lane 0 overtakes the descriptors of its
       earlier page, still queued in lane 1 (DR-1)
     - ``backpressure``
   * - grant only for the next sequence number
     - lane 0 hashes the second staged page of context 0 before the first
     - ``single``
   * - grant released after the store's last word
     - released at the acknowledge, the top lets the context go while the
       lane still holds the record, so the next page can load it before the
       store lands
     - ``backpressure``
   * - close store clears the record
     - the page after a close loads the old record (R2-3)
     - ``close``
   * - store sent for a close page
     - the close page never releases its grant and the block deadlocks
     - ``close``
   * - two idle cycles between pages
     - with one, a good page's store and the next page's read meet
     - ``workload``
   * - hash store four cycles and length store five cycles after the last
       beat
     - one cycle later, or a length read one cycle earlier, puts a store and
       the next read in the same cycle
     - ``workload``
   * - malformed pages store nothing
     - a one-beat bad page of context 0 overwrites the state of the good page
       before it (R2-2)
     - ``malformed``
   * - malformed pages leave the valid bit alone
     - a one-beat bad page after reset marks its context valid, and the next
       page loads junk
     - ``malformed``
   * - good close clears the valid bit
     - the page after a close continues from stale state
     - ``close``
   * - BIST clears the valid vector
     - the context that ran before BIST loads what the March left in the SRAM
     - ``mbist``

Testbench
~~~~~~~~~

One self-checking testbench of ``dedup_top`` is written from this document and
*Interface of dedup_top*, by someone other than the RTL's author. It carries
its own SystemVerilog reference of the chunking rule and of SHA-256. Its runs
are ``workload`` (prints ``FIGURE bytes_per_cycle`` and ``FIGURE
sha_engines``), ``single``, ``backpressure``, ``close``, ``malformed``,
``reset_core``, ``reset_cfg``, ``mbist``, ``registers`` and ``random``.
*Design review* lists which run covers which finding, and its status.

Our own scripts add a scan shift simulation through every chain, a four-state
reset check, flat timing in all three modes across the hierarchy, and checks
of the placed layout against this floorplan (utilization, channels, SLVT
share, SRAM test muxes, chain lengths, pin sides, macro orientation and
routing layers).
