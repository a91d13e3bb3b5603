Germander-PA specification
==========================

Germander-PA is the primitive assembler of one quarter of a desktop GPU. Four shader clusters shade vertex batches out of order and return their vertices to it. It stores the vertices, releases the batches in API order and builds triangles, which it sends to setup on four 512-bit links. The GPU carries eight of them, one for every four shader clusters. The design is implemented in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

What you see at the ports and registers is given in the interface document. This document gives the partitions, their units and links, the vertex fetch pipeline, the floorplan, clocking and power, and the budgets that the constraints use.

Levels
------

=================== ================ ========================================= ================================
Level               Module           Instances                                 Memories
=================== ================ ========================================= ================================
top                 ``germander_pa`` one                                       none
attribute slice     ``pa_slice``     ``u_slice0`` to ``u_slice3``, one         four ``fakeram_256x128`` vertex
                                     hardened partition placed four times      banks
reorder             ``pa_reorder``   ``u_reorder``, one hardened partition     two ``fakeram_256x64``
                                                                               connectivity banks
=================== ================ ========================================= ================================

The slice takes no parameter override. Its number comes from the two-bit input ``slice_id``, which the top ties off. The SRAMs are the ASAP7 platform's fakeram views, each behind a wrapper module (``pa_vertex_bank``, ``pa_conn_bank``). Clock gates are behind ``pa_clock_gate`` and synchronizers behind ``pa_sync`` and ``pa_reset_sync``.

The window depth ``WINDOW_DEPTH`` is the sizing parameter. It is set in ``pa_pkg`` and may lie between 32 and 96. The peak rate does not depend on it.

Clocks, resets and modes
------------------------

====== ====== ============== =============== =========================================================
Clock  Port   Period (func)  Period (shift)  Reset
====== ====== ============== =============== =========================================================
clk    clk    1.0 ns         10 ns           ``rst_n``, low, asserted asynchronously, released by
                                             ``pa_reset_sync`` in the top
pclk   pclk   5.0 ns, async  10 ns           ``presetn``, the same way
====== ====== ============== =============== =========================================================

There are two modes. In ``func`` both clocks run at their own periods and ``scan_en`` and ``scan_mode`` are low. In ``shift`` both clocks run at 10 ns, ``scan_mode`` and ``scan_en`` are high, and every flop except the reset synchronizers shifts. Every level has one SDC for each mode. Uncertainty is 30 ps for setup and 8 ps for hold in both.

ASAP7 scan flops have no asynchronous reset, so logic registers use a synchronous reset. The top synchronizes ``rst_n`` once and sends the synchronized reset through one register stage to each partition's ``rst_n`` input, where it is registered again before use. A partition's ``rst_n`` is therefore a synchronous input. Only the reset synchronizers use asynchronous-reset flops, and they are left out of the scan chains. In ``shift`` mode ``scan_mode`` forces every synchronized reset inactive, so that shifting does not clear the chains.

Batches and tags
----------------

A batch has 1 to 16 vertices, shaded by one cluster, and 0 to 256 connectivity entries. Its tag is its window index, which the reorder gives in arrival order (its tail counter modulo ``WINDOW_DEPTH``). The sequence number is only checked and passed on.

Vertex storage is 256 slots of 512 bits in each slice, in 32 regions of 8 slots. A batch takes one region for up to 8 vertices and two for 9 to 16, always in the slice of its cluster. Vertex ``v`` of a batch with regions ``r0`` and ``r1`` lives in slot ``region[v / 8] * 8 + v % 8``, where ``region[0] = r0`` and ``region[1] = r1``. The return writer and the assembler use the same formula.

The connectivity store is two 256x64 SRAMs, used as one circular buffer of 2,048 16-bit entries in API order. Word ``w`` (four entries) lives in bank ``w % 2`` at address ``w / 2``. Batches are packed entry by entry, not word by word. Three entries are kept spare, so at most 2,045 are held, because the write at a batch's end rewrites the rest of its last word and must never reach the oldest unread batch. The window that can fill is the smallest of ``WINDOW_DEPTH``, the free regions and the connectivity store (60 batches of the 34-entry workload).

Life of a batch
~~~~~~~~~~~~~~~

#. The descriptor is offered on the descriptor link. The reorder reads it while it is offered, before taking it.
#. When it has a window entry, room for the entries and enough free regions in slice ``cluster``, the reorder gives the batch its tag, records it in the window and sends the allocation (tag, regions, vertex count) to the slice.
#. The reorder takes the descriptor beat and the connectivity beats, writing entries into the store as they arrive. It holds the batch's last beat (the descriptor itself when there are no entries) until the slice has acknowledged the allocation, and only then takes it.
#. The slice's return writer stores the returned vertices and sends ``complete`` with the tag when every vertex has been written.
#. Release (retire): the head batch of the window leaves when it is complete and all its connectivity is written. The window entry is free again from the next cycle. The batch is written into the dispatch queue of the next assembler in turn, and its region set into that assembler's queue of retired batches. Release also waits while the next assembler's dispatch queue holds two batches.
#. The dispatch queue streams a header and the connectivity words to the assembler, which fetches the vertices, sends triangles to setup and reports ``done`` when every fetch of the batch has returned.
#. A batch's regions are freed when it is done and either the next batch is done, or the next batch has been released with ``refs_prev`` clear. The next batch may read the regions until then. Its connectivity room is freed, in API order, when its dispatch queue has read its last word.

``done`` carries no tag and is pulsed exactly once for every batch, also for a batch that fetches nothing. Each assembler handles its batches in order, so the reorder marks the oldest not-done entry of that assembler's retired queue for each ``done``. The entry stays in its queue, holding its regions, until a pointer that walks the queues in API order frees it under the rule above. Each retired queue holds 32 entries, and release waits while the next assembler's queue is full.

Because a batch's regions wait for the next batch, a slice must have at least twice the regions of the largest batch (4 of its 32). With fewer, both ordering models deadlock. The last batch before a pause keeps its regions until the next batch arrives.

Ordering rules
~~~~~~~~~~~~~~

These rules are checked by the two Murphi models (see the ordering-model document) and by the testbench. They apply to entries that the interface defines. An entry that names a vertex of the previous batch while ``refs_prev`` is clear may read a slot that another open batch owns. Its vertex is unspecified, and the bank stays safe because the top's arbiter orders every access.

* A tag is given to at most one batch at a time. It is reused only after its batch has been released.
* A region belongs to at most one batch at a time, from allocation until it is freed.
* A slot is written only while its batch is open in the slice, and read only after its batch has been released.
* Batches are released, dispatched and sent to setup in the order their descriptors were taken.
* A release needs both all vertices returned and all connectivity written.
* A batch's regions are freed only after it and the next batch in API order can no longer read them.
* Every bank cycle belongs to the top's arbiter. A bank never sees a read and a write in one cycle.

Attribute slice
---------------

Return writer
   Beats from ``ret_*`` are registered at the slice's south edge and collected into one of two 512-bit staging registers. When a fourth beat with ``ret_last`` arrives, the vertex's tag and vertex number are checked against the slice's tag table (``WINDOW_DEPTH`` entries of open flag, regions, vertex count and a 16-bit arrival mask). A valid vertex sets its mask bit and sends one ``write_request`` pulse to the top. An invalid one is dropped and ``return_error`` pulses. A vertex with broken framing ends at an early beat with ``ret_last`` or at a fourth beat without it; in the second case the beats after it, up to and including the next one with ``ret_last``, are neither staged nor counted, so the vertex pulses ``return_error`` once. Staged vertices are written in arrival order, each in the bank cycle that the top grants. When the mask covers the vertex count and the last of the batch's writes has been made, the tag is closed and ``complete`` is sent. ``ret_ready`` is a flop and falls while the free beat slots of the staging registers are no more than the ready loop's length (two beats).

Bank array
   Four ``fakeram_256x128`` banks, read and written together, so that one access covers a whole vertex. Bank ``b`` holds bits ``128*b+127 : 128*b``.

Read port
   The forwarded operation from the top is registered (edge 2 of the fetch pipeline) and drives the bank address and enables. For a read, the bank data and the requester and buffer index are registered at the slice's south edge at edge 4 and sent to the top's crossbar. For a write, the oldest staged vertex is written and its staging register freed.

Assembler
   Takes batches from the dispatch link into an 8-word buffer (credits back to the reorder), decodes the entries and issues at most one fetch a cycle for every entry that is not a restart. Each fetch reserves the next entry of a 12-entry vertex buffer, which is filled in order. An output stage takes vertices in entry order, holds the two vertices that a strip or fan reuses, swaps the first two vertices of every odd strip triangle, and sends one vertex a cycle to setup. The output stage has two entries, the port register and a skid register, so ``setup_ready`` reaches only those two, their clock gates and a few valid flops, and the stage above them waits on the skid register alone. The header's triangle count marks the last triangle for ``setup_end``. A batch with no triangle sends its one end transfer after all its entries have been decoded. The assembler pulses ``done`` when every fetch of its current batch has returned, and pulses ``triangle_sent`` when the third vertex of a triangle is taken by setup. Fetches hold credits for the top's request queue (8).

Reorder
-------

Intake
   Reads the offered descriptor, allocates the window entry, regions and connectivity room, and sends the allocation. It counts the batch's triangles as the entries pass (the same rules as the interface's triangle table), checks the sequence number and writes the entries into the connectivity store through a write staging register that holds the partly filled word, so that every write is a whole word. A beat that spans two words writes both banks in one cycle. The held last beat is taken after the slice's ``alloc_ack``.

Window
   ``WINDOW_DEPTH`` entries, each with the sequence number, cluster, vertex count, type, entry count, triangle count, connectivity start, ``refs_prev``, regions and the flags complete and written. Completion bits are flops, set by the four ``complete`` links.

Release
   In one cycle it checks the head batch (one-hot head pointer), advances the pointer and writes the batch into the next assembler's dispatch queue. This is the critical control path.

Free-region lists
   One 32-bit free mask per slice. Allocation takes the lowest free region or two. Regions return through the four retired queues under the freeing rule above.

Dispatch queues
   Four queues of two headers each. Each streams a header and its connectivity words to one assembler under credits. A word read takes both banks at once (words ``w`` and ``w + 1``), and the four entries are aligned to the batch's first entry. The write port has priority over reads, and reads take turns among the queues.

Top
---

Request network
   One 8-entry request queue for each assembler and one arbiter for each slice, in the middle of the spine. Each assembler's requests are forwarded in order, at most one a cycle, and each slice gets at most one read or write grant a cycle. A ``write_request`` pulse wins the cycle in which it reaches the arbiter, so it is granted at once and no count of waiting writes is needed. Reads take turns among the assemblers.

Read crossbar
   One source register under each slice drives a 512-bit bus along the spine. Under each slice a one-hot four-way select, driven by the requester field, feeds a destination register. The select never sees two sources for one requester, because every slice has the same read latency.

Completion routing
   Allocation, acknowledge, ``complete``, dispatch, credits and ``done`` between the reorder and the slices, each with one register near its source and one near its destination.

APB and configuration
   An APB3 slave in the ``pclk`` domain passes each access to the ``clk`` domain by a four-phase request and acknowledge handshake through ``pa_sync``. The core's reset state (a flop set one cycle after the core leaves reset) is synchronized into ``pclk``. An access that finds the core in reset, or that sees the core enter reset while it waits for the acknowledge, ends with PSLVERR within 5 ``pclk`` cycles. The interface gives the two windows that the synchronizer leaves around a core reset. The core's reset is stretched to 32 ``clk`` cycles after its synchronizer releases it, so that even a short ``rst_n`` pulse lasts long enough for the ``pclk`` side to see it. The ``clk`` side acts only on a request that rises after its own reset ends. After the APB reset the slave waits three cycles for its synchronizers to settle and then until it sees the acknowledge low, before it raises a new request. The synchronizers have no reset, so every side that reads one waits for it to settle after its own reset. Configuration registers and counters live in the ``clk`` domain.

Partition ports
---------------

Every link between levels is registered on both sides of each boundary, and flow control across the spine uses credits, so no ready signal crosses a partition boundary combinationally. The top's links to the ports (``desc_*``, ``retN_*``, ``setupN_*``) pass the top without registers, because each partition's port registers sit at the edge facing the die pin.

``pa_slice`` ports (one copy, instance ``u_sliceN`` with ``slice_id`` = N):

===================== ==== ============ ============================================================
Port                  Dir  Width        Description
===================== ==== ============ ============================================================
``clk``               in   1            Core clock
``rst_n``             in   1            Synchronous reset from the top, low
``slice_id``          in   2            Tied off by the top
``scan_en``           in   1            Scan shift enable
``scan_mode``         in   1            Scan mode, holds resets inactive
``scan_in``           in   2            Scan chain inputs
``scan_out``          out  2            Scan chain outputs
``ret_valid``         in   1            Return beat, from ``retN_valid``
``ret_ready``         out  1            To ``retN_ready``
``ret_data``          in   128          From ``retN_data``
``ret_tag``           in   ``TAG_W``    From ``retN_tag``
``ret_vertex``        in   4            From ``retN_vertex``
``ret_last``          in   1            From ``retN_last``
``alloc_valid``       in   1            Allocation for this slice
``alloc_tag``         in   ``TAG_W``    Its tag
``alloc_region0``     in   5            First region
``alloc_region1``     in   5            Second region, used for 9 to 16 vertices
``alloc_vertices``    in   4            Vertex count minus one
``alloc_ack``         out  1            One pulse for each allocation recorded
``complete_valid``    out  1            A batch of this slice has all its vertices written
``complete_tag``      out  ``TAG_W``    Its tag
``write_request``     out  1            One pulse for each staged vertex
``bank_valid``        in   1            Forwarded bank operation (fetch pipeline edge 1 to 2)
``bank_write``        in   1            1: write the oldest staged vertex. 0: read
``bank_slot``         in   8            Slot to read
``bank_requester``    in   2            Assembler that asked for the read
``bank_buffer``       in   4            Its vertex buffer index
``read_valid``        out  1            Read data (edge 4)
``read_requester``    out  2            Returned with the data
``read_buffer``       out  4            Returned with the data
``read_data``         out  512          Vertex read from the banks
``fetch_valid``       out  1            Fetch request of this slice's assembler (edge 0)
``fetch_slice``       out  2            Slice that holds the vertex
``fetch_slot``        out  8            Slot in that slice
``fetch_buffer``      out  4            Vertex buffer index reserved for it
``fetch_credit``      in   1            One request-queue entry freed
``vertex_valid``      in   1            Fetched vertex for this assembler (edge 7)
``vertex_buffer``     in   4            Its buffer index
``vertex_data``       in   512          The vertex
``dispatch_valid``    in   1            Dispatch beat from the reorder
``dispatch_header``   in   1            1: header beat, 0: connectivity word
``dispatch_data``     in   64           Header or four entries
``dispatch_credit``   out  1            One dispatch buffer word freed
``done``              out  1            Every fetch of the current batch has returned
``setup_valid``       out  1            To ``setupN_valid``
``setup_ready``       in   1            From ``setupN_ready``
``setup_data``        out  512          To ``setupN_data``
``setup_seq``         out  16           To ``setupN_seq``
``setup_tri``         out  1            To ``setupN_tri``
``setup_end``         out  1            To ``setupN_end``
``return_error``      out  1            One pulse for each dropped vertex
``triangle_sent``     out  1            One pulse for each triangle taken by setup
===================== ==== ============ ============================================================

``pa_reorder`` ports:

===================== ==== ============== ============================================================
Port                  Dir  Width          Description
===================== ==== ============== ============================================================
``clk``               in   1              Core clock
``rst_n``             in   1              Synchronous reset from the top, low
``scan_en``           in   1              Scan shift enable
``scan_mode``         in   1              Scan mode
``scan_in``           in   2              Scan chain inputs
``scan_out``          out  2              Scan chain outputs
``desc_valid``        in   1              From the top port
``desc_ready``        out  1              To the top port
``desc_data``         in   64             From the top port
``alloc_valid``       out  1              Allocation
``alloc_slice``       out  2              Slice that must record it
``alloc_tag``         out  ``TAG_W``      Tag
``alloc_region0``     out  5              First region
``alloc_region1``     out  5              Second region
``alloc_vertices``    out  4              Vertex count minus one
``alloc_ack``         in   4              One bit for each slice
``complete_valid``    in   4              One bit for each slice
``complete_tag``      in   4 x ``TAG_W``  Slice N's tag in bits ``N*TAG_W`` upward
``dispatch_valid``    out  4              One bit for each assembler
``dispatch_header``   out  4              One bit for each assembler
``dispatch_data``     out  4 x 64         Assembler N's beat in bits ``64*N+63 : 64*N``
``dispatch_credit``   in   4              One bit for each assembler
``done``              in   4              One bit for each assembler
``intake_enable``     in   1              From ``CONTROL``
``seq_check_enable``  in   1              From ``CONTROL``
``window_limit``      in   7              From ``WINDOW_LIMIT``
``window_count``      out  7              Batches in the window, for ``STATUS``
``idle``              out  1              For ``STATUS``
``batch_released``    out  1              One pulse for each release
``seq_error``         out  1              One pulse for each sequence break
===================== ==== ============== ============================================================

Dispatch header beat (``dispatch_header`` = 1):

======= ================== ======================================================
Bits    Field              Meaning
======= ================== ======================================================
15:0    ``seq``            Sequence number
17:16   ``type``           List, strip or fan (3 is sent as 0)
26:18   ``entries``        Entry count
30:27   ``vertices``       Vertex count minus one
32:31   ``slice``          Slice that holds the batch's vertices
37:33   ``region0``        First region
42:38   ``region1``        Second region
44:43   ``prev_slice``     Slice of the batch before it in API order
49:45   ``prev_region0``   Its first region
54:50   ``prev_region1``   Its second region
62:55   ``triangles``      Number of triangles the batch gives
63      reserved           0
======= ================== ======================================================

It is followed by ``ceil(entries / 4)`` connectivity words, entry 0 in bits 15:0, aligned to the batch's first entry.

Vertex fetch pipeline
---------------------

===== ===================================================== ==================================
Edge  Register                                              Place
===== ===================================================== ==================================
0     fetch request (``fetch_*``)                           requester slice, south edge
1     request queue and arbiter output (``bank_*``)         spine, middle
2     read register, drives bank address and enable         target slice
3     bank read, data about 0.24 ns after the edge          target slice
4     read-data port register (``read_*``)                  target slice, south edge
5     crossbar source register                              spine, under the target slice
6     crossbar destination register, after the select       spine, under the requester slice
7     fetch-data port register (``vertex_*``)               requester slice, south edge
8     vertex buffer written                                 requester slice
===== ===================================================== ==================================

The round trip is 8 cycles without a bank conflict, within the 10 allowed. A write grant takes the same path as a read from edge 1 to edge 3. The two spare cycles are kept for closure and are not spent on new spine stages.

Throughput
----------

Each assembler sends one vertex a cycle and a triangle needs three, so the peak is four triangles per three cycles. The workload is a closed tube of 16-vertex rings, one ring per batch. Each batch is a strip of 34 entries between the previous ring and its own, which gives 32 triangles and one new vertex per two triangles. It needs 75% of the links' peak (1,000 of 1,333 triangles per 1,000 cycles). A strip fetches one vertex a triangle, so a slice's read port is about one third busy, and its return link carries 64 beats for every batch of its cluster. The list mesh, the same tube written as lists of 96 entries, is held to the same figure. An assembler fetches every entry that is not a restart, so a list triangle costs three slice reads where a strip triangle costs one, and at one triangle a cycle the four single-port slices would carry about 3.5 accesses a cycle with the returns' writes. The design falls short of the figure on the list mesh for that reason.

Floorplan, power and budgets
----------------------------

Data moves from south to north. Returns enter each slice from the south, vertices cross between slices in the spine below the partition row, and each setup link leaves its slice to the north edge directly above it. The partitions stand in one row, ``u_reorder`` at the west end and ``u_slice0`` to ``u_slice3`` after it, all upright, with channels of 4.32 um between them. The spine is 85.32 um high, set by the 2,100 crossbar and 400 control wires that cross its middle. An east bay and the lowest 140 um of the east edge are kept free for the later move of cluster 3's return link. Each partition is sized for 53% utilization of its rows with scan flops in place. The floorplan document derives every size and gives the power grid (rails and M5/M6 straps in the partitions, M7 to M9 at the top, with the 3% static drop shared as 2% at the top and 1% in each partition).

The port budgets at the top are the limits above. The partitions' budgets follow from the top floorplan: a spine output keeps 400 ps inside its partition, a spine input 570 ps, and the links that pass the top without registers keep what the outside budget and the top's wire leave. The constraints document derives each of them and gives every exception with its reason.

The implementation is held to these targets beyond timing:

=============================== ==========================================================
Target                          Limit
=============================== ==========================================================
Core clock skew                 100 ps between any two registers of the whole design,
                                partitions included, at each corner
Clock latency at the ports      every port budget counts from the mean clock arrival at
                                the level's registers, and chip integration matches its
                                I/O clock to that latency (integration notes)
SLVT cells                      at most 25% of the placed logic cells of each level
Partition utilization           53% of the rows at the floorplan, with scan flops
Channels between partitions     at most 12 um
Static IR drop                  2% at the top and 1% in each partition, 3% in all
=============================== ==========================================================
