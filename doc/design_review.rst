Design review
=============

The plan was reviewed before design work by readers who had no part in it and saw only the requirements and the plan. Each finding below was shown with a failing case. The specification carries every fix, and each finding names the bench run, assertion, model or flow run that covers it. Bench runs are named by their plusargs (``test=...``) and model checks by their model in the ordering-model document.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Setup taking the links in turn, one batch at a time, lets only one link move, so the tube reaches 333 triangles per 1,000 cycles and the peak falls to a third of a triangle per cycle.
     - Setup holds the four readies independently and restores the order from the sequence number on every transfer (interface, Setup links).
     - ``test=workload`` (all four readies high, prints the figure); ``test=random,seed=1`` and ``seed=2`` (independent stalls on each link).
   * - R2
     - serious
     - A batch that gives no triangle sends nothing, so the rotation slips for good or setup waits at the end of the stream.
     - Every batch ends with a transfer that has the end flag; a batch with no triangle sends one with ``tri`` clear.
     - ``test=empty`` (0, 1 and 2 entries, short lists, all-restart strips, mid-stream and last).
   * - R3
     - serious
     - A write announced ahead meets a read that the arbiter granted before it saw the announcement, both reach the single-port bank at one edge, and the write is lost.
     - The top's arbiter owns every bank cycle and answers a write request with a write grant in a forwarded slot.
     - Arbiter assertion (one grant per slice per cycle) and slice assertion (no write grant without a staged vertex); pipeline model; ``test=bank_stress``.
   * - R4
     - serious
     - With one staging register and a registered ready, a beat that arrives as the register fills has nowhere to go.
     - Two staging registers, and ``ret_ready`` falls while the free beat slots are no more than the ready loop's length.
     - ``test=bank_stress`` (back-to-back returns to one slice while its banks are busy, beat-count scoreboard).
   * - R5
     - serious
     - A tag taken from the sequence number skips tags at the 16-bit wrap for depths that do not divide 65,536.
     - The tag is the reorder's arrival count modulo the depth; the sequence number is only checked and passed on.
     - ``test=seq_wrap``.
   * - R6
     - serious
     - Slot ``region * 8 + vertex`` puts vertex 10 of a batch with regions 5 and 17 into region 6.
     - Slot ``region[vertex / 8] * 8 + vertex % 8`` in both the return writer and the assembler.
     - ``test=seq_wrap`` (out-of-order release leaves a batch's two regions apart); ``test=random,seed=1``.
   * - R7
     - serious
     - A batch with few vertices and many entries completes its vertices while its connectivity still arrives, is released, and the assembler reads stale words.
     - Release needs all vertices returned and all connectivity written.
     - ``test=slow_conn``; messages model.
   * - R8
     - serious
     - ``done`` with a tag arrives after the tag was reused and frees the new batch's regions.
     - ``done`` carries no tag; the reorder keeps released batches' region sets in release order, one queue per assembler.
     - Messages model and pipeline model; ``test=random,seed=2`` (full window, slow setup).
   * - R9
     - serious
     - A return beat reaches the slice before its allocation and is written through a stale region record.
     - The last descriptor beat is taken only after the slice acknowledges the allocation; unknown tags are dropped and counted.
     - ``test=errors`` (returns right after each handshake, unknown tags); messages model.
   * - R10
     - serious
     - An APB access during core reset waits for an acknowledge that never comes; a core reset during an access can apply a write twice.
     - The core's reset state is synchronized into ``pclk``; such an access ends at once with PSLVERR; the core acts only on a request that rises after its reset.
     - ``test=core_reset`` and ``test=apb_reset`` (each reset alone, in mid-traffic, with an access during it and in the first cycle after it).
   * - R11
     - minor
     - A duplicate vertex with another missing brings a count to the vertex count; an out-of-range vertex writes into the next region.
     - A 16-bit arrival mask per tag; duplicates and out-of-range vertices are dropped and counted.
     - ``test=errors``.
   * - R12
     - minor
     - About 2,100 crossbar and 400 control wires at 30 usable tracks per um need 83 um of spine, and the plan gave 80 um.
     - A spine of about 85 um, recomputed with the die after the first synthesis.
     - Global route of the placed top: no overflow on any layer, M2, M4 and M6 at 30%, 30% and 26% (run record of the final placement).
   * - R13
     - serious
     - A batch's completion is sent when its last vertex arrives, the bank write of that vertex waits behind reads, and the released batch's fetch of that vertex reads the slot's old contents.
     - Already in the design: the arbiter grants a write in the cycle its request arrives, ahead of every read, a slice writes its two staged vertices oldest first, and ``complete`` is sent in the cycle of the closing vertex's write grant (specification, Return writer).
     - ``test=bank_stress`` (the head batch's last vertex held back and returned while three setup links are in the middle of batches that read slice 0, reached 24 times, data hash checked).
   * - R14
     - serious
     - A core reset alone returns the reorder's tag count to 0 while the front end keeps counting, so returns carry tags that have no allocation and the block hangs; stale returns of the old tag 0 are taken as the new batch's vertices.
     - The interface now requires the front end to restart its count with the core and the clusters, front end and setup to drop all outstanding work before ``rst_n`` rises. A stale return that arrives afterwards for a tag with no open batch is dropped and counted.
     - ``test=core_reset`` (mid-traffic reset, 13 stale vertices replayed after it and counted in ``RETURN_ERRORS``, then a fresh stream from tag 0).
   * - R15
     - serious
     - The setup link's 350 ps counts from the slice's port register, but a clock that reaches slice 3 about 0.5 ns after the pin makes the output miss unless the chip's I/O clock is matched to the tree.
     - Every port budget counts from the mean clock arrival at the level's registers (``at_mean_arrival``), so the tree's insertion delay is inside the budget, and the integration notes give the latency at each corner that the chip's clock must match.
     - Sign-off timing of every level with the routed tree; the flat timing and skew scripts across the hierarchy.
   * - R16
     - serious
     - A ``rst_n`` pulse shorter than a ``pclk`` period resets the core without the ``pclk`` synchronizer seeing it, so a waiting APB access keeps its request high and PREADY never rises.
     - The core stays in reset for 32 ``clk`` cycles after its synchronizer releases it, more than four ``pclk`` periods, so the APB side always sees the reset and ends the access with PSLVERR.
     - ``test=core_reset`` (ten 1 ns pulses at five ``pclk`` phases with an access waiting, a PREADY watchdog, and an access in the first ``pclk`` cycle after the core is back).
