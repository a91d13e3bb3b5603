Ordering models
===============

Two Murphi models check the ordering rules of the specification (Batches and tags, Ordering rules) at the smallest sizes where requests still collide. The message model covers the messages between the reorder, the slices, the clusters and the assemblers, each on its own link. The pipeline model follows one slice and the reorder's release and freeing logic cycle by cycle. Both were written from the specification and the interface document, not from the RTL.

Running the models
------------------

The models are checked with Rumur (Debian package ``rumur``) and are not part of CI. From the repository root, run:

.. code-block:: sh

   apt-get install -y rumur
   make model
   make model-broken

``make model`` generates a C verifier for each model, compiles it with ``cc -O2 -mcx16``, runs it on two threads with a time-out of 300 s and fails unless the verifier ends with ``No error found``. Logs and verifiers go to ``build/model/``.

Each model has a constant ``FAULT`` that injects one fault and is 0 in the checked models. ``make model-broken`` changes ``FAULT`` or ``REGIONS`` in a copy of a model, checks the copy and passes only if the verifier reports the expected error. Every check that the models rely on is thereby seen to fail at least once. The variants are listed in the counterexample table below.

========================= ========== ============== ===========
Run                       States     Rules fired    Time
========================= ========== ============== ===========
Message model             2,395,098  17,721,462     about 100 s
Pipeline model            862,074    8,144,510      about 55 s
Both, with compilation                              about 3 min
========================= ========== ============== ===========

Message model
-------------

The message model (``model/pa_messages.m``) contains the front end, the clusters, the reorder's intake, window, release, retired batches and free-region masks, the slices' tag tables and banks, and the assemblers. Every message travels on its own link, modelled as a FIFO of two entries, so a link keeps its order and the links are independent of each other.

========================== ===== =====================================================
Constant                   Value Meaning
========================== ===== =====================================================
``BATCHES``                4     Descriptors offered after reset
``TAGS``                   2     Window depth
``SLICES``                 2     Slices and clusters (symmetric)
``ASSEMBLERS``             2     Assemblers, dealt in turn
``REGIONS``                4     Regions per slice, one slot each
``VERTICES``               2     Most vertices per batch, so a batch takes one or two regions
``DEPTH``                  2     Entries on every link
``STRAYS``                 1     Repeated or unknown-tag returns in one run
========================== ===== =====================================================

With one slot per region, vertex ``v`` of a batch lives in ``region[v]``, which is the specification's slot formula with eight slots replaced by one.

The following messages are modelled:

* the descriptor, offered with any slice, vertex count and ``refs_prev``,
* the allocation to the slice and its acknowledge, after which the last beat is taken,
* vertex returns, in any order, from the cycle after the last beat, including one repeat of a returned vertex or one return for a tag with no batch,
* ``complete`` with its tag,
* release into the dispatch link of the next assembler in turn,
* ``done`` without a tag, matched to the oldest retired batch of that assembler,
* region freeing under the ``refs_prev`` rule.

A receiver that gets a message it does not expect reports an error. Examples are an acknowledge with no allocation outstanding, a ``complete`` for a free or already complete window entry, an allocation for a tag that is still open, and a ``done`` with no retired batch.

The model checks the following:

* A tag is given to one batch at a time, and it is the descriptor count modulo the window depth.
* A region has one owner from allocation until it is freed, and the free masks match the owners.
* A slot is written only while its batch is open and only inside its batch's regions.
* Every vertex that an assembler reads, back references included, is the vertex its batch returned and sits in a region that the batch still owns.
* Batches are released in API order, and every assembler gets its batches in order.
* From every state, a state can be reached in which every batch is done and every region is free except those of the last batch. This is a Rumur ``liveness`` property. Stuck states are reported too.

The model leaves out the connectivity store and its room, the window limit, the sequence check, triangles and the beat level of the links. The last connectivity word is taken as written with the last beat, because the write staging register only adds a cycle, which the pipeline model covers.

Pipeline model
--------------

The pipeline model (``model/pa_pipeline.m``) advances every register of one slice, the top's arbiter for that slice and the reorder's release logic by one clock cycle in each step. The inputs of a cycle are chosen freely: a descriptor offer, a vertex return (a batch's vertex, a stray tag, or none), the connectivity write of the oldest batch, and an assembler held by setup.

========================== ===== =====================================================
Constant                   Value Meaning
========================== ===== =====================================================
``BATCHES``                3     Descriptors offered after reset
``TAGS``                   2     Window depth
``ASSEMBLERS``             2     Assemblers, dealt in turn
``REGIONS``                4     Regions of the one slice, one slot each
``VERTICES``               2     Most vertices per batch
``STRAYS``                 1     Repeated or unknown-tag returns in one run
``STAGING``                2     Staging registers of the return writer
``HEADERS``                2     Headers in each dispatch queue
``REQUESTS``               2     Entries of each request queue (8 in the design)
``RETIRED``                3     Entries of each retired queue
========================== ===== =====================================================

The model contains these registers and rules:

* The window with its completion bits, written flags and head pointer. A completion passes a source and a destination register and is seen by release in the cycle after it is recorded.
* The release step, which needs the head batch complete and written and a free header in the next assembler's dispatch queue. It writes the batch into that queue and into the assembler's retired queue in the same cycle.
* The retired queues. A ``done`` passes two registers and marks the oldest unmarked batch of its assembler.
* The free pointer, which walks the batches in API order and frees the one it points at when that batch is done and the next batch is either done or released with ``refs_prev`` clear.
* The free-region mask. Allocation takes the lowest free regions from the mask as it stood at the start of the cycle.
* The return writer. A valid vertex takes a staging register and sends one ``write_request`` pulse, which crosses two registers into the arbiter's pending count. The vertex that completes its batch is marked, and the tag is closed and ``complete`` sent when that vertex is written.
* The arbiter. A pending write wins the cycle, and otherwise the two requesters take turns. The forwarded operation is registered at edge 1, the slice's read register at edge 2, and the bank acts at edge 3. A write stores the oldest staged vertex and frees its staging register.
* The assemblers. Each takes a header, issues one fetch a cycle for its own vertices and then for every vertex of the batch before when ``refs_prev`` is set, and pulses ``done`` when every fetch has returned.

Besides the checks of the message model, this model checks that a write grant never reaches the bank without a staged vertex, and that the pending count and the pulses and writes in flight always add up to the number of staged vertices. A bank cycle carries exactly one operation by construction, because edges 1 and 2 are single registers. Deadlock is found by Rumur's stuttering check, which reports a state in which every choice of inputs leaves the state unchanged. When every batch is finished the model toggles a flag, so the end of a run is not reported.

The pipeline model leaves out the following:

* The allocation and its acknowledge. The slice's tag opens in the cycle of the allocation, and the vertices may return from the next cycle.
* The beats and the ``ret_ready`` loop. A whole vertex arrives at the tag check, and only when a staging register was free at the start of the cycle.
* Edges 4 to 8. A fetch counts as returned in its bank cycle. This makes ``done``, and so the freeing, earlier than in the design, which can only expose more hazards.
* The overlap of two batches in one assembler. An assembler takes its next header only after its ``done``.
* A fourth batch. With four batches the liveness proof alone took more than five minutes, and the run with three still reuses a tag and a region and gives each assembler a back reference.

Modelling decisions
-------------------

The specification leaves the following open. The models take the choices given here.

Repeats and stray returns
   A cluster cannot see when a tag is free again. The models let a cluster repeat a vertex only until the descriptor that reuses the tag is offered, and send a return for an unknown tag only when no batch of that cluster can hold the tag. In the message model a return is checked against the tag table when it is taken. The slice's return path is a few cycles long, and a tag is given again only ``WINDOW_DEPTH`` allocations later.

Freeing in API order
   The specification says that the reorder pops the oldest retired entry for each ``done``. A popped entry would no longer hold the region set that the freeing rule needs, so ``done`` only marks the entry, and the entry leaves its queue when its regions are freed. The pipeline model frees in API order with one pointer, because the batch after the pointer is then always at the head of the next queue. The next batch's ``done`` or its release are read there.

Regions held at the end of a stream
   The last batch's regions are freed only when another batch is done or released. Every state can still reach one in which all regions are free except those of the last batch, and that is the condition that the liveness check and the end of a run use.

Retired queue depth
   The specification gives no depth. The pipeline model reports an overflow as an error, but with three batches no queue holds more than two entries, so the model does not bound the depth that the design needs.

Counterexamples
---------------

Every row can be reproduced with ``make model-broken``. The variant name is the constant and the value that the run sets.

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 22

   * - Variant
     - Rule broken
     - Trace
     - What the specification says now
   * - Message, ``FAULT`` 1
     - Regions are freed only after the next batch can no longer read them
     - Batch 1 sets ``refs_prev``. Batch 0's region is freed at its ``done``, and batch 1 then reads the freed region.
     - Freed when the batch is done and the next batch is done or released with ``refs_prev`` clear
   * - Message, ``FAULT`` 2
     - Same
     - Batch 1 sets ``refs_prev``. Batch 0's region is freed when batch 0 is done and batch 1 is released, and batch 1 reads the freed region.
     - Same, so ``refs_prev`` must be checked
   * - Message, ``FAULT`` 3
     - A slot is written only while its batch is open
     - Batch 0 is returned and released, and batch 2 gets tag 0 in the same slice. A repeat of batch 0's vertex 0 is then written as batch 2's vertex 0.
     - Not stated, see the open points
   * - Message, ``FAULT`` 4
     - A slot is read only after its batch is released
     - Batch 1 has ``refs_prev`` clear but an entry that names the batch before. Batch 0's region is freed at its ``done`` and given to batch 2, which is still open when batch 1 reads it.
     - The vertex is unspecified, and such a read and write cannot occur, see the open points
   * - Message, ``REGIONS`` 3
     - Every batch is released and done
     - Batch 2 holds two of the three regions of slice 0 and batch 3 needs two. Batch 2 is freed only after batch 3 is released, and batch 3 waits for regions.
     - 32 regions a slice and at most two a batch, the minimum is not stated
   * - Pipeline, ``FAULT`` 1
     - Regions are freed only after the next batch can no longer read them
     - Batch 1 sets ``refs_prev``. Batch 0's ``done`` frees its region before batch 1's back reference reaches the bank.
     - As for the message model
   * - Pipeline, ``FAULT`` 2
     - A write grant never comes without a staged vertex
     - The staging register is freed at the grant, so the write reaches the bank with no staged vertex left.
     - Staging register freed after the write
   * - Pipeline, ``FAULT`` 3
     - Regions are freed only after the next batch can no longer read them
     - ``done`` is pulsed once every fetch is issued, so batch 0's region is freed while a fetch that names it still waits for the bank.
     - ``done`` when every fetch has returned
   * - Pipeline, ``REGIONS`` 3
     - Every batch is released and done
     - As in the message model, found by the stuttering check.
     - As for the message model

Open points in the specification
--------------------------------

Late repeats
   The interface drops a repeat only while its tag has no other open batch. A repeat that arrives after the tag has been given to a new batch of the same cluster is written as that batch's vertex, and the real vertex is later dropped as a repeat. The interface should require every return of a batch to be offered before the descriptor that reuses its tag (``WINDOW_DEPTH`` descriptors later).

Back references with ``refs_prev`` clear
   The dispatch header does not carry ``refs_prev``, so an assembler fetches a back reference whatever its batch's ``refs_prev``. The slot can then belong to a batch that is still open. The data is unspecified, as the interface says, but the interface's table of colliding requests and the specification's rule that a slot is read only after its batch is released do not hold for such entries. Either the header carries ``refs_prev`` (bit 63 is free) and the assembler drops such fetches, or the two documents limit the rule to valid entries.

Retired queues
   The depth of the retired queues, and whether release waits for space in them, are not given. Popping an entry at ``done`` conflicts with the freeing rule, as described under modelling decisions.

Regions per slice
   The freeing rule holds a batch's regions until the next batch is done or released, so a slice needs at least twice the regions of the largest batch (4 of 32). The design meets this, but the rule is not written down.

``done`` without fetches
   A batch whose entries are all restarts, or that has none, makes no fetch. The assembler must still pulse ``done`` once for it, or its regions and those of the batch before are never freed. Both models fetch every vertex of every batch, so they do not cover this case.
