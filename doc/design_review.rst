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
