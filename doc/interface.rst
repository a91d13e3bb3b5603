Germander-PA interface
======================

Germander-PA takes vertex batches that four shader clusters shade out of order, releases the batches in API order and sends their triangles to setup on four links. This document gives what you see at the top-level ports and registers of ``germander_pa``. It is complete enough to build a testbench and a reference model from. The partitions' own ports are in the specification.

All sizes that depend on the reorder window are set by ``WINDOW_DEPTH`` in the package ``pa_pkg``. ``TAG_W`` is ``$clog2(WINDOW_DEPTH)``. The design uses ``WINDOW_DEPTH`` = 32, so ``TAG_W`` = 5. The choice is recorded with the first synthesis counts in the run records.

Clocks and resets
-----------------

=========== ====== ================================================================
Port        Dir    Description
=========== ====== ================================================================
``clk``     in     Core clock, 1.0 ns. Every port below except the APB ports is
                   sampled and driven on its rising edge.
``rst_n``   in     Core reset, active low. Asserted asynchronously, released
                   through a synchronizer in the ``clk`` domain.
``pclk``    in     APB clock, 5.0 ns, asynchronous to ``clk``.
``presetn`` in     APB reset, active low, asserted asynchronously and released
                   through a synchronizer in the ``pclk`` domain.
=========== ====== ================================================================

Both clocks must run while their reset is asserted. ``pclk`` may be stopped between accesses. A pulse of ``rst_n`` of any length resets the whole core, because the synchronizer is cleared asynchronously and the core then stays in reset for 32 ``clk`` cycles after the synchronizer releases it. That is more than four ``pclk`` periods, so the APB side always sees the core's reset. ``desc_ready`` and the ``retN_ready`` ports are low from the third ``clk`` edge after ``rst_n`` falls until at least 34 cycles after it rises, for a pulse of any length. The APB side needs 4 ``pclk`` cycles of ``presetn`` low.

Core reset alone
   Every batch, allocation, vertex, configuration register and counter of the core is cleared. No port of the ``clk`` domain accepts a transfer while the core is in reset: ``desc_ready``, ``ret0_ready`` to ``ret3_ready`` and ``setup0_valid`` to ``setup3_valid`` are low from the third ``clk`` edge after ``rst_n`` falls until the core leaves reset, because the reset reaches the partitions through two register stages. After reset the next descriptor gets tag 0 and its batch goes to assembler 0. The front end must restart its tag count at 0 with the core, and the front end, the clusters and setup must discard all outstanding work before ``rst_n`` rises, because a return of a batch from before the reset would be taken as a vertex of the new batch with the same tag. A return beat that arrives after the reset for a tag that has no open batch is dropped and counted in ``RETURN_ERRORS`` like any other unknown tag. The APB side is not reset. An APB access that is waiting for the core when ``rst_n`` falls, or that starts while the core is in reset, ends within 5 ``pclk`` cycles with ``apb_pslverr`` high and no effect. The core's reset state reaches the APB side through a two-stage synchronizer, so two windows follow. An access whose ``apb_pready`` would have risen within 4 ``pclk`` cycles after ``rst_n`` falls may instead complete normally: the core had already taken it, and the reset then clears its effect with the rest of the core. The APB side learns that the core has left reset up to 2 ``pclk`` cycles after the ``retN_ready`` ports rise (``desc_ready`` rises 2 cycles after them when a descriptor with entries is offered, later for one without entries), and an access that starts before then ends with ``apb_pslverr`` high and no effect. The core acts only on an access that starts after it has left reset.

APB reset alone
   The APB slave returns to idle. The core keeps running, and its configuration registers and counters keep their values. An access that the APB reset cuts off may or may not have taken effect in the core. After ``presetn`` rises, the first access completes normally (it may take a few more ``pclk`` cycles while the clock-crossing handshake settles). If ``presetn`` rises while the core is in reset, the first access after the rise is judged by the rules of a core reset when the slave has settled, up to 7 ``pclk`` cycles after the rise, instead of when it starts. It has its effect exactly when it ends normally.

Scan
   ``scan_en`` and ``scan_mode`` must be low in functional operation.

=============== ==== ======= =============================================================
Port            Dir  Width   Description
=============== ==== ======= =============================================================
``scan_mode``   in   1       Test mode. Holds every synchronized reset inactive
``scan_en``     in   1       Shift enable of every scan flop and clock gate
``scan_in``     in   10      Chain inputs
``scan_out``    out  10      Chain outputs. Chains ``2p`` and ``2p+1`` end in partition
                             ``p`` (0 ``u_reorder``, 1 to 4 ``u_slice0`` to ``u_slice3``)
=============== ==== ======= =============================================================

Descriptor link
---------------

On every valid/ready link of the core, a transfer is taken at a rising edge of its clock where valid and ready are both high. Once valid is high it stays high, with the data held, until the transfer is taken. Ready may fall at any time.

=============== ==== ======= ======================================================
Port            Dir  Width   Description
=============== ==== ======= ======================================================
``desc_valid``  in   1       A beat is offered
``desc_ready``  out  1       The beat is taken at this edge when both are high
``desc_data``   in   64      Descriptor beat or connectivity beat
=============== ==== ======= ======================================================

Each batch is one message: a descriptor beat followed by ``ceil(entries / 4)`` connectivity beats, with no beat of another batch in between. ``desc_valid`` may fall between beats. Once a beat is offered, ``desc_valid`` stays high and ``desc_data`` is held until the beat is taken, because the core reads a descriptor before it takes it.

Descriptor beat:

======== ================ ===============================================================
Bits     Field            Meaning
======== ================ ===============================================================
15:0     ``seq``          API sequence number, passed to setup unchanged
17:16    ``cluster``      Shader cluster that shades the batch. Its vertices return on
                          ``ret<cluster>`` and are stored in slice ``cluster``
21:18    ``vertices``     Vertex count minus one (1 to 16 vertices)
23:22    ``type``         0 list, 1 strip, 2 fan, 3 reserved (handled as a list)
32:24    ``entries``      Connectivity entry count, 0 to 256
33       ``refs_prev``    The batch's entries may name vertices of the batch before it
63:34    reserved         Ignored
======== ================ ===============================================================

Connectivity beat: entry ``i`` of the beat is in bits ``16*i+15 : 16*i``, and the batch's first entry is entry 0 of the first beat. Entries of the last beat beyond the entry count are ignored.

Connectivity entry:

============= =============================================================
Value         Meaning
============= =============================================================
``0xFFFF``    Restart. The current strip, fan or list triangle is ended
bit 4 = 0     Vertex ``bits 3:0`` of this batch
bit 4 = 1     Vertex ``bits 3:0`` of the batch before this one in API order
============= =============================================================

Bits 15:5 of an entry other than a restart must be zero. An entry that names a vertex at or above the vertex count of the batch that it names, or a vertex of the previous batch when ``refs_prev`` is clear or when no batch has gone before since reset, gives a vertex of unspecified value at setup. Triangles and flags are not affected.

Acceptance. The core takes a descriptor beat only when all of these hold: ``intake_enable`` is set, fewer than ``window_limit`` batches are in the window, the connectivity store has room for the batch's entries (2,045 of its 2,048 entries can be held, because the partly filled word at the end of a batch is always written whole), and slice ``cluster`` has enough free vertex regions (one region for up to 8 vertices, two for 9 to 16). A descriptor that waits for room blocks the link. The last beat of a batch (the descriptor itself when ``entries`` is 0) is taken only after the slice has recorded the batch's allocation. When that beat is taken, the batch has its tag, and its vertices may be returned from the next cycle on.

Tags. The tag of a batch is the number of descriptors taken since the core left reset, modulo ``WINDOW_DEPTH``. The front end keeps the same count and gives the tag to the cluster with the batch. Every return of a batch, including a repeated one, must be offered, up to its last beat, before the first beat of the descriptor that reuses its tag (``WINDOW_DEPTH`` descriptors later) is offered. A later one can be taken as a vertex of the new batch, because the slice opens the tag as soon as the allocation arrives, a few cycles after the descriptor is first offered and before its last beat is taken.

Sequence check. The core expects each descriptor's ``seq`` to be one more than the previous one's, modulo 65,536. The first descriptor after reset sets the expectation. A descriptor that breaks it, while ``seq_check_enable`` is set, increments ``SEQ_ERRORS`` and is still processed normally, and the expectation follows its ``seq``.

Shader return links
-------------------

There are four links, ``ret0_`` to ``ret3_``. Link N carries the vertices of the batches whose ``cluster`` is N.

================ ==== ========= ======================================================
Port             Dir  Width     Description
================ ==== ========= ======================================================
``retN_valid``   in   1         A beat is offered
``retN_ready``   out  1         The beat is taken at this edge when both are high
``retN_data``    in   128       One quarter of a vertex
``retN_tag``     in   ``TAG_W`` The batch's tag
``retN_vertex``  in   4         Vertex number within the batch
``retN_last``    in   1         Last beat of the vertex
================ ==== ========= ======================================================

A vertex is 512 bits (position and twelve FP32 varyings; the core never looks inside them). It is sent as four consecutive beats on its link, bits 127:0 first, with ``retN_last`` set on the fourth beat only and no beat of another vertex in between. ``retN_valid`` may fall between beats. Vertices of a batch may come in any order, and vertices of different batches may be mixed on a link and across links.

A vertex is dropped, and ``RETURN_ERRORS`` incremented by one, when any of these holds. The tag and vertex number are those of the fourth beat.

* its tag has no open batch in that slice (never allocated there, or all its vertices have already arrived),
* its vertex number is at or above the batch's vertex count,
* the same vertex of the batch has already arrived,
* ``retN_last`` is set on a beat that is not the fourth, or is clear on the fourth beat. The beat count starts again after every beat with ``retN_last`` set. The beats after a fourth beat with ``retN_last`` clear, up to the next beat with ``retN_last`` set, belong to that dropped vertex, which is counted once.

A batch is complete when each of its vertex numbers has arrived once. Its connectivity must also have been taken before it can be released.

``retN_ready`` is a registered output and may fall for a few cycles after every vertex while the slice writes it into its banks.

Setup links
-----------

There are four links, ``setup0_`` to ``setup3_``, one per assembler.

================== ==== ======= ======================================================
Port               Dir  Width   Description
================== ==== ======= ======================================================
``setupN_valid``   out  1       A transfer is offered
``setupN_ready``   in   1       The transfer is taken at this edge when both are high
``setupN_data``    out  512     Vertex, exactly as it was returned
``setupN_seq``     out  16      ``seq`` of the batch
``setupN_tri``     out  1       The transfer carries a vertex of a triangle
``setupN_end``     out  1       Last transfer of the batch
================== ==== ======= ======================================================

Batches are released in API order (the order in which their descriptors were taken) and dealt to the assemblers in turn: the k-th batch taken since reset (k = 0, 1, 2, ...) goes to assembler ``k mod 4``. Each link carries its batches in that order. Each link has its own flow control, and setup restores the overall order from ``setupN_seq``. Because release is in order, a link that stays stalled also stops the others. How many more batches they send first is free. Once offered, a transfer is held until it is taken.

Each triangle is three consecutive transfers with ``setupN_tri`` set, in the vertex order given below. ``setupN_end`` is set on the third transfer of the batch's last triangle. A batch that gives no triangle sends one transfer with ``setupN_tri`` clear and ``setupN_end`` set. Its ``setupN_data`` is unspecified.

Triangles are formed from the batch's entries in order. A restart ends the current primitive and the count below starts again from zero. Write ``v0, v1, v2, ...`` for the vertices named by the entries since the last restart.

================ =============================================================================
Type             Triangle ``i`` (i = 0, 1, ...) and its vertex order
================ =============================================================================
list             ``v(3i), v(3i+1), v(3i+2)``. One or two vertices left before a restart or the
                 end give no triangle
strip            ``v(i), v(i+1), v(i+2)`` for even ``i`` and ``v(i+1), v(i), v(i+2)`` for odd
                 ``i``, so that every triangle keeps the same winding
fan              ``v0, v(i+1), v(i+2)``
================ =============================================================================

Each assembler sends at most one transfer per cycle, so the peak is one triangle per three cycles per link.

Configuration and counters (APB3)
---------------------------------

================== ==== ======= ==================================================
Port               Dir  Width   Description
================== ==== ======= ==================================================
``apb_psel``       in   1       APB3 select
``apb_penable``    in   1       APB3 enable
``apb_pwrite``     in   1       APB3 write
``apb_paddr``      in   8       Byte address. Bits 1:0 are ignored
``apb_pwdata``     in   32      Write data
``apb_prdata``     out  32      Read data, valid with ``apb_pready``
``apb_pready``     out  1       Access complete
``apb_pslverr``    out  1       Access failed, valid with ``apb_pready``
================== ==== ======= ==================================================

All APB ports are in the ``pclk`` domain. Every access crosses into the ``clk`` domain, so it takes several ``pclk`` cycles: about 5 from idle, and up to 10 when accesses follow each other, counted from the setup cycle to the cycle in which ``apb_pready`` is high, because the handshake must also see the acknowledge fall. Accesses are taken one at a time, as APB3 requires. ``apb_pready`` is low while ``presetn`` is low.

====== ===================== ====== =========== =====================================================
Offset Register              Access Reset       Description
====== ===================== ====== =========== =====================================================
0x00   ``ID``                RO     0x4750_0020 Bits 31:16 are 0x4750, bits 15:0 are ``WINDOW_DEPTH``
0x04   ``CONTROL``           RW     0x0000_0003 Bit 0 ``intake_enable``: descriptors are taken.
                                                Bit 1 ``seq_check_enable``. Other bits read 0
0x08   ``WINDOW_LIMIT``      RW     ``WINDOW_   Bits 6:0: most batches held in the window. A value
                                    DEPTH``     of 0 or above ``WINDOW_DEPTH`` is stored as
                                                ``WINDOW_DEPTH``. Other bits read 0
0x0C   ``STATUS``            RO     0           Bits 6:0: batches in the window. Bit 8: the core is
                                                idle (no batch in the window, nothing dispatched and
                                                not yet done)
0x10   ``BATCHES``           RW0    0           Batches released since reset or the last clear
0x14   ``TRIANGLES``         RW0    0           Triangles taken by setup on all four links
0x18   ``RETURN_ERRORS``     RW0    0           Vertices dropped on all four return links
0x1C   ``SEQ_ERRORS``        RW0    0           Descriptors that broke the sequence check
====== ===================== ====== =========== =====================================================

RW0 counters are 32 bits, wrap at 2^32, and are cleared by a write of any value. A counter counts an event as it happens in the core, a few cycles after the port transfer that causes it. An access to any other offset reads 0, has no effect and ends with ``apb_pslverr`` high. A write to a read-only register has no effect and ends normally.

Where requests meet
-------------------

================================================ ===================================================
Case                                             Outcome
================================================ ===================================================
Two vertices with the same tag and vertex number The first is written, the second dropped and
                                                 counted
Beats on all four return links in one cycle      All taken. Each slice writes its own banks
Return write and vertex reads for one slice in   The write goes first. Reads wait in order. Only the
one bank cycle                                   timing shows it
Reads from several assemblers to one slice       Served one per cycle, in an order that is free.
                                                 Each assembler's own reads stay in its order
Read of a slot and write of the same slot        Cannot occur. A batch is read only after all its
                                                 vertices are written, and its regions are freed
                                                 only after it and the next batch are assembled
Descriptor waiting for a window entry, region or The descriptor waits. Resources freed in one cycle
connectivity room that is freed in that cycle    are used from the next
Connectivity write and read in one cycle         The write goes first. The read waits
APB write to a counter and an event in the       The write clears the counter and the event of that
same cycle                                       cycle is not counted
APB access and core reset                        See Clocks and resets: PSLVERR and no effect
Two completions and a release in one cycle       Completions are recorded. A completion is seen by
                                                 release from the next cycle
================================================ ===================================================

Throughput
----------

The peak is four triangles per three cycles over the four links. On a tube of 16-vertex rings, batch k shaded by cluster k mod 4, each batch a strip of 34 entries between the previous ring and its own (32 triangles and 16 new vertices), with all four ``setupN_ready`` high and returns offered as fast as the links take them, the core must sustain at least 1,000 triangles per 1,000 cycles. The same holds for the list mesh: the same tube written as triangle lists, each batch of 96 entries of type list with ``refs_prev`` set, holding the same 32 triangles in the strip's winding and 16 new vertices, under the same conditions, must sustain at least 1,000 triangles per 1,000 cycles.
