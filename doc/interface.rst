Yotei-VAM interface
===================

This document specifies what is seen at the ports and registers of ``vam``,
fully enough to verify the block from. Where requests can meet on one LBA,
set, segment, count word or port, it gives the outcome or states that the
order is free.

Clocks and transfers
--------------------

``clk`` has a period of 1.176 ns. ``axi_clk`` has twice that period and is
derived from the same source, so every rising edge of ``axi_clk`` coincides
with a rising edge of ``clk``. All ports except the AXI4-Lite group are
sampled and driven on the rising edge of ``clk``.

Every interface with a ready uses valid/ready. A transfer happens on a
rising edge of the interface's clock at which valid and ready are both high.
Once valid is high it stays high, with its payload unchanged, until the
transfer. Every ready output is driven from registered state only and never
depends on an input in the same cycle.

Formats
-------

A location is ``{segment[11:0], page[13:0]}`` (26 bits). A segment holds
16,384 pages.

The hash ``h = H(lba)`` is a four-round Feistel network on the 16-bit halves
of the LBA. With ``L0 = lba[31:16]`` and ``R0 = lba[15:0]``, round ``i``
(``i`` = 0 to 3) computes ``L(i+1) = R(i)`` and
``R(i+1) = L(i) ^ F(R(i), K(i))``, and ``h = {L4, R4}``. The round function
is ``F(x, k) = (rol(x, 1) & rol(x, 8)) ^ rol(x, 2) ^ k`` on 16 bits, where
``rol`` rotates left. The round keys are ``K(0) = 16'h9E37``,
``K(1) = 16'h79B9``, ``K(2) = 16'h7F4A`` and ``K(3) = 16'h7C15``. The inverse
runs the rounds backwards: ``R(i) = L(i+1)`` and
``L(i) = R(i+1) ^ F(L(i+1), K(i))``.

The map bank of an LBA is ``h[1:0]``, its set ``h[9:2]`` and its map tag
``h[31:10]``. A segment's count bank is ``s[2:0]``.

North ports
-----------

Host write
~~~~~~~~~~

========== ===== ==============================================
port       dir   meaning
========== ===== ==============================================
host_valid in    a 4 KiB host write is offered
host_ready out   the block can take a host write
host_cmd   in    ``{tag[7:0], lba[31:0]}``
========== ===== ==============================================

``host_ready`` is high only when the core is out of reset and initialized,
``CTRL.INTAKE`` is set, no flush is pending or running, a segment is open or
buffered, the host completion queue has room, and every map bank queue has
room for the requests already in the hash and dispatch stages plus one.

At acceptance the write is given the location ``{open segment, next page}``.
Pages of the open segment are given in order from 0. The open segment's
count is incremented by one. The write that is given page 16,383 sets the
segment's closed flag. The edge that accepts it also opens the oldest buffered
segment at page 0, and when none is buffered, no segment is open until one is
supplied.

Relocation
~~~~~~~~~~

========== ===== =================================================
port       dir   meaning
========== ===== =================================================
rel_valid  in    a relocation from the garbage-collection copy engine
rel_ready  out   the block can take a relocation
rel_lba    in    LBA being moved
rel_old    in    location the data is copied from
rel_new    in    location the data is copied to
rel_tag    in    tag returned with its completion
========== ===== =================================================

``rel_ready`` has the conditions of ``host_ready`` except the open segment,
and it is low while 16 relocations are accepted and not yet completed.
Near a limit, a ready may be low for a cycle although the limit would allow
one more transfer, because it is computed a cycle ahead.
In a cycle in which both ``host_ready`` and ``rel_ready`` could be high, only
one of them is high: when both sources keep their valids high, the block
alternates between them. Garbage collection fills its destination segments
in page order. At acceptance the segment of ``rel_new`` is incremented by
one, and a ``rel_new`` with page 16,383 sets that segment's closed flag,
whatever the relocation's outcome.

The relocation commits only if the map still holds ``rel_old`` for the LBA.
It then maps the LBA to ``rel_new`` and decrements the segment of
``rel_old``, and completes with kind relocated. Otherwise it is dropped, the
segment of ``rel_new`` is decremented again, and it completes with kind
dropped. When the map bank holds the LBA, the bank decides, and a commit
rewrites the way with ``rel_new`` and marks it dirty. When it does not,
nothing is installed, a relocate request goes south, and the release
decides.

Segment supply
~~~~~~~~~~~~~~

========== ===== ==========================================
port       dir   meaning
========== ===== ==========================================
seg_valid  in    the free-space manager offers a free segment
seg_ready  out   the segment buffer has room
seg_id     in    segment number
========== ===== ==========================================

The block holds up to two buffered segments besides the open one. When no
segment is open, a supplied segment is opened at once, at page 0.
``seg_ready`` is high when a buffer entry is free and the core is out of
reset, also during initialization. Segments are opened in the order they
were supplied. A supplied segment must have a count of zero and a clear
closed flag. The manager never supplies a segment that is open, buffered or
still holds valid pages.

Completion
~~~~~~~~~~

========== ===== ===================================================
port       dir   meaning
========== ===== ===================================================
cpl_valid  out   a completion is offered
cpl_ready  in    the host side takes it
cpl_kind   out   0 host, 1 relocated, 2 dropped
cpl_tag    out   the tag of the host write or relocation
cpl_loc    out   host: the location given; relocation: its ``rel_new``
========== ===== ===================================================

Every accepted host write and relocation gets exactly one completion. Host
completions leave in acceptance order. A host completion is offered two
edges after acceptance, so with ``cpl_ready`` high and no relocation
completion waiting it transfers at most 4 cycles after acceptance
(measured from the acceptance edge to the completion edge). A relocation is
decided at the edge at which its map bank or its release hands its decrement
to the count store. Each bank, like the release path, holds one decrement at
a time and decides no further relocation until the count store has taken it,
so a busy count store delays the decision and the completion. Decided
relocation completions are queued one per cycle in a round-robin order over
the four banks and the releases and leave in that order, so a completion can
leave after one that was decided later. When a host and a relocation
completion are both waiting, the block alternates between the two kinds.
Without contention, a relocation decided in the map bank transfers 7 cycles
after acceptance, and one decided by the map-paging block 3 cycles after its
release.

Victim
~~~~~~

========== ===== ===============================================
port       dir   meaning
========== ===== ===============================================
vic_valid  out   a victim segment is offered
vic_ready  in    garbage collection takes it
vic_seg    out   the closed segment with the least count
vic_count  out   its count when it was scanned
========== ===== ===============================================

The victim picker scans every count word. Each count bank's part of a scan
advances only in that bank's idle read slots, the cycles in which it reads
no word for a count update or register access, so a scan has no bound in
time. Between two victims taken, the bench's victim measurement (run B5,
50,000 cycles, seeds 1 to 4) saw at most 148 cycles idle and 157 cycles
under uniform random host writes. With host writes that hit at full rate,
each write sends an increment and a decrement to the open segment's count
bank, and the longest wait was 16,452 to 16,469 cycles. It ended when the
open segment closed and the next one lay in another count bank, so a supply
of segments that share one count bank makes it longer. After a
full scan the picker offers the closed segment of least count, the lower
segment number winning a tie. No victim is offered when no segment is
closed, and the scan then starts again. ``vic_count`` is the count read
during the scan. Decrements that arrive after that read are not shown.
Accepting the victim clears the segment's closed flag. The next scan starts
only after that clear is written to the count store, so a segment is never
offered again before it is closed again.

Sensor sideband
~~~~~~~~~~~~~~~

========== ===== =====================================================
port       dir   meaning
========== ===== =====================================================
sns_valid  out   high for one ``clk`` cycle when a new reading arrives
sns_mode   out   0 thermal, 1 droop: the mode of the reading
sns_data   out   the 12-bit reading
========== ===== =====================================================

These are driven from ``clk`` registers. With ``CTRL.SENSE`` set, the sensor
gives one reading every ``sns_clk`` period (16 ``clk`` cycles). ``sns_data``
and ``sns_mode`` hold between readings. ``sns_valid`` stays low after a
core reset until the first reading that was started after the reset.

South ports
-----------

Miss request
~~~~~~~~~~~~

========== ===== ====================================================
port       dir   meaning
========== ===== ====================================================
miss_valid out   a request for the map-paging block
miss_ready in    the map-paging block takes it
miss_kind  out   0 lookup, 1 relocate
miss_lba   out   LBA
miss_old   out   relocate: the location to compare; lookup: zero
miss_new   out   relocate: the location to write; lookup: the location
                 the cache installed
miss_tag   out   the host write's or relocation's tag
========== ===== ====================================================

Writeback
~~~~~~~~~

========== ===== ==========================================
port       dir   meaning
========== ===== ==========================================
wb_valid   out   a dirty map entry leaves the cache
wb_ready   in    the map-paging block takes it
wb_lba     out   LBA, recovered with the inverse hash
wb_loc     out   its location
========== ===== ==========================================

Release
~~~~~~~

========== ===== ======================================================
port       dir   meaning
========== ===== ======================================================
rls_valid  in    the answer to one miss request
rls_ready  out   the block can take a release
rls_kind   in    0 mapped, 1 unmapped, 2 relocated, 3 dropped
rls_tag    in    ``miss_tag`` of the request answered
rls_old    in    mapped: the LBA's previous location; relocated and
                 dropped: ``miss_old`` of the request
rls_new    in    relocated and dropped: ``miss_new`` of the request
========== ===== ======================================================

A mapped release decrements the segment of ``rls_old``. An unmapped release
changes no count. A relocated release decrements the segment of ``rls_old``
and completes the relocation with kind relocated. A dropped release
decrements the segment of ``rls_new`` and completes the relocation with kind
dropped. Both relocation kinds give ``cpl_loc = rls_new``.

``rls_ready`` depends only on room in the count store input and in the
relocation completion buffer, and is low in reset and during initialization.

Contract of the map-paging block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- It applies the requests for one LBA in the order in which it accepts them
  on the two ports. The block never offers a request on one south port while
  an older request for the same LBA waits on the other, so that order is the
  order in which the cache made them. The rule holds both ways: a
  writeback waits for an older lookup or relocate request of its LBA, and a
  lookup or relocate request waits for an older writeback of its LBA.
- A lookup returns the location its map holds for the LBA (mapped) or
  unmapped, and leaves its map unchanged.
- A relocate request compares its map's location with ``miss_old``. If they
  are equal it writes ``miss_new`` and returns relocated, otherwise it
  returns dropped.
- A writeback writes ``wb_loc`` for ``wb_lba``. It has no release. A
  writeback can carry a location that a later update of the LBA has already
  replaced in the cache (the writeback of an evicted way that waits while the
  LBA is written again), so the map-paging block must accept it. The map in
  DRAM is exact only after a flush at quiescence.
- Each lookup and relocate request gets exactly one release, in any order and
  after any delay. At most 65,535 releases are outstanding. Once the releases
  outstanding and the request offered on the miss port number 65,535, the
  block offers no new lookup or relocate request until a release arrives,
  and a ``miss_valid`` already high stays high until its transfer.

Requests of different LBAs are independent, and their order is free.

West and east ports
-------------------

Pass-through bus
~~~~~~~~~~~~~~~~

============== ===== ================================
port           dir   meaning
============== ===== ================================
bus_in_valid   in    DMA write data beat
bus_in_data    in    288-bit beat
bus_out_valid  out   ``bus_in_valid`` one cycle later
bus_out_data   out   the last beat with valid high
============== ===== ================================

The bus stage has a fixed latency of one ``clk`` cycle and no ready. It has
no reset: ``bus_out_valid`` follows ``bus_in_valid`` one cycle later at all
times, also while ``rst_n`` is low, so no beat is lost in a core reset.
``bus_out_data`` changes only after a cycle with ``bus_in_valid`` high.

AXI4-Lite
~~~~~~~~~

The register slave is AXI4-Lite with 32-bit data and a 12-bit byte address,
without protection signals, on ``axi_clk``. Ports are ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

The slave takes one write (address and data, which may arrive in either order
or together) and one read at a time. ``axi_awready`` stays low from the
acceptance of a write address until its response transfers, and so do
``axi_wready`` and ``axi_arready`` for their channels. A write and a read
that are both pending are carried out in a free order. Software that needs
an order waits for the first response. Registers are 32-bit, write strobes
other than 4'b1111 make the write SLVERR with no effect, and addresses that
are not word-aligned or not in the map give SLVERR. Responses are OKAY (0) or
SLVERR (2).

Test
~~~~

========== ===== =================================================
port       dir   meaning
========== ===== =================================================
test_mode  in    0 in function; 1 selects the test clock for the
                 sensor registers
scan_en    in    scan shift enable
scan_in    in    8 chain inputs
scan_out   out   8 chain outputs
========== ===== =================================================

In function ``test_mode`` and ``scan_en`` are low. In scan shift both clock
ports carry a 100 MHz test clock with ``test_mode`` and ``scan_en`` high.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``axi_clk``.

Registers
---------

Every register lives on the ``clk`` side and is reset by ``rst_n``, except
the AXI4-Lite transfer logic. Every field is reset to zero, except ID and
STATUS.INIT, which is set during the initialization that follows a core
reset. RO fields ignore writes. WC fields are cleared by writing 1. Reads of
WO registers return zero.

======= ========= ==== ========================================================
offset  name      type fields
======= ========= ==== ========================================================
0x000   ID        RO   [31:0] 32'h5641_4D01
0x004   CTRL      RW   [0] INTAKE: host writes and relocations may be accepted;
                       [1] SENSE: the sensor takes readings; [2] MODE: sensor
                       mode (0 thermal, 1 droop)
0x008   COMMAND   WO   [0] FLUSH: start a flush
0x00C   STATUS    RO   [0] INIT: the core is initializing; [1] FLUSH_BUSY;
                       [2] FLUSH_DONE: a flush has finished since the last
                       FLUSH command; [3] QUEUED: a request is in the hash,
                       dispatch, bank queue, bank pipeline or south queue, a
                       completion is waiting, or a count update is pending;
                       [4] OUTSTANDING: a release is outstanding; [5]
                       COUNT_ERROR (WC): a count update was refused;
                       [6] OPEN: a segment is open; [9:8] BUFFERED: buffered
                       segments (0 to 2)
0x010   OPEN      RO   [25:0] ``{open segment, next page}``; zero when none
0x014   BUFFER    RO   [11:0] oldest buffered segment; [27:16] the other
0x018   PENDING   RO   [15:0] releases outstanding (at most 65,535); [31:16]
                       relocations accepted and not completed
0x01C   CLOSE     WO   [11:0] segment whose closed flag is set
0x020   COUNT_SEG RW   [11:0] segment for COUNT_DATA
0x024   COUNT_DAT RW   read: [15] closed flag and [14:0] count of segment
                       COUNT_SEG; write: replaces them
0x028   HOSTS     RO   host writes accepted
0x02C   RELOCS    RO   relocations accepted
0x030   HITS      RO   host writes and relocations that hit in a map bank
0x034   MISSES    RO   host writes and relocations that missed in a map bank
0x038   WBACKS    RO   writebacks transferred
0x03C   SENSOR    RO   [11:0] last reading; [12] its mode; [31] a reading has
                       arrived since the core reset
======= ========= ==== ========================================================

The counters are 32 bits and wrap.

Accesses to CLOSE and COUNT_DAT reach the count store and complete when the
store has carried them out. A COUNT_DAT write takes effect after every count
update already made, and the updates made after it apply on top. Every access
other than reads of ID and STATUS returns SLVERR with no effect while the
core is in reset or initializing, and so does an access that was passed to
the core when a core reset began.

Counts
------

A count word holds ``{closed, count[14:0]}`` for one segment. Counts change
only by increments and decrements. Each count bank collects its updates in a
queue of two entries, and an update that finds an entry of its segment there
is merged into it as one signed sum. A lone update is held in the queue for
16 cycles to collect merges, and no update stays there longer than 17, so
only updates of one segment that reach the queue at most 16 cycles apart
can be merged. An increment reaches the queue 2 cycles after its
acceptance. Decrements and register accesses reach it through one side lane,
at least 3 cycles after they are made. The store applies an update, or a
merged sum, 2 cycles after it leaves the queue, so an increment is applied
at most 21 cycles after its acceptance. These bounds are derived from the
RTL.

The side lane waits while the queue is full, and the queue stays full while
its bank takes an increment of another segment in every cycle (host writes
and relocations alternating into two segments of one count bank). That wait
has no bound, and a decrement can then take effect after increments of its
segment that were made later. Increments of one segment take effect in the
order in which they were made, and so do its decrements from one source.

An update (or merged sum) that would take a count below zero or above 16,384
leaves the count unchanged. It sets ``STATUS.COUNT_ERROR`` when the store
applies it, not when the update is made, and the bit reads set 2 cycles
after that, at most 23 cycles after the acceptance of a refused increment.
A write of 1 clears the bit, and an update refused after that sets it
again, even one made before the write. In correct traffic no update is
refused: every increment is made at acceptance, before any decrement that
it pairs with, and a count never exceeds the pages given to its segment.

When a map update hits, the old location's segment is decremented when the
bank decides. When it misses, the old location's segment is decremented by
the release.

Map cache
---------

Each of the four map banks holds 256 sets of 8 ways. A way holds a map tag,
a location, a valid bit and a dirty bit. A host write that hits rewrites the
way with the new location and marks it dirty. A host write that misses
installs the entry, dirty, in the lowest invalid way of the set, else the
lowest clean way, else the way under the bank's round-robin pointer, which
then advances. Each bank's pointer is 0 after a core reset. An evicted
dirty way goes to the writeback port, and a lookup for the new LBA goes to
the miss port with ``miss_new`` set to the location installed. A relocation
that misses installs nothing and sends a relocate request. Updates of one
bank take effect in acceptance order, so back-to-back updates of one set or
one LBA behave as if serial.

Every map update is written to its set at most 7 cycles after acceptance
when its bank queue is empty, the south ports are ready and the count store
has taken the bank's last decrement.

The order between the miss and writeback ports follows the rule of the
contract above. Between different LBAs it is free, and so is the order in
which the four banks' requests reach the south ports.

Flush
-----

Writing COMMAND.FLUSH sets STATUS.FLUSH_BUSY and clears STATUS.FLUSH_DONE.
The flush waits until ``CTRL.INTAKE`` is clear and no request is in the hash,
dispatch, bank queue or bank pipeline stages, so every write accepted
before it is flushed. It then visits every set of every bank, sends every
valid dirty way to the writeback port and marks it clean. When the last
writeback has transferred, FLUSH_BUSY clears and FLUSH_DONE sets. A FLUSH
written while a flush runs is ignored.

Resets
------

Both resets are synchronous and active low. No port accepts a transfer while
the logic behind it is in reset. Every ready is low from the edge that first
samples the reset low, so the last transfer can happen at that edge, and it
rises only after the logic behind the port has left reset.

``rst_n`` resets the core: the front end, the map banks, the south queue, the
count store, the victim picker, the registers and the sensor domain. Its
minimum length is 48 ``clk`` cycles, which covers the port register and
reset tree and two ``sns_clk`` edges for the sensor registers. The core
runs on until the reset reaches its units, so a valid output can still be
high, and transfer, up to the third edge after the one that first samples
``rst_n`` low. The reset then discards the cache, the counts, the open and
buffered segments and every request in flight, so software first clears
``CTRL.INTAKE``, flushes, and waits until STATUS shows FLUSH_DONE, no QUEUED
and no OUTSTANDING. After the reset, the block clears every map and count
word (256 cycles) with STATUS.INIT set, and ``CTRL.INTAKE`` is clear.
Software may restore counts and closed flags through COUNT_DAT before it
sets INTAKE. ``rst_n`` does not reset the bus stage or the AXI4-Lite
transfer logic.

``axi_rst_n`` resets the AXI4-Lite side and, through a register onto
``clk``, the ``clk`` side of the register transfer. Its minimum length is 4
``axi_clk`` cycles. ``axi_bvalid`` and ``axi_rvalid`` are low, like the
readys, from the edge that first samples ``axi_rst_n`` low, so no response
transfers in an AXI reset. The accesses in flight are lost without a
response, and a write among them may already have taken effect. The
registers on ``clk`` keep their values. If a lost access had been passed to
the count store, its answer is discarded when it arrives, and no later
access is passed to the count store before that, so a stale answer never
completes a later access.
