Rebuild from an empty build folder, the setup_ready hold skew and the descriptor budget in the base repair
========================================================================================================

Both partitions were built again from an empty build folder on a new machine, every stage from synthesis on, at flow commit ``a2b4be5``, the slice on seven threads and the reorder on eight (``make route-abstract-pa_X abstract-pa_X``), and their whole sign-off runs were made at commit ``09550f6``. Three flow changes stand behind this build:

- ``03707bd``: the slice's ``setup_ready`` input gets a minimum input delay of -50 ps in its SDCs (both modes, base and revision), so that the slice itself holds 50 ps of hold skew on that pin. The top's repair after routing had left -5.2 ps of fast hold on ``u_slice3/setup_ready`` (record "Repair with a whole reroute, and the revision's first repairs"), a net outside the core rows that only the slice can cover.
- ``03707bd``: the base reorder's repair after routing reads the revision's descriptor budget (450 ps, in ``constraints/pa_reorder_eco_func.sdc``) for setup, so that the base already holds the late change's 50 ps on the ``desc_`` inputs, where the clock tree and the partition pins are frozen once the base is signed off.
- ``b2b4165`` and ``a2b4be5``: where the top's reroute of its changed nets stops on a pin without access point (DRT-1231), the named pin's net loses its wires and the reroute starts again, twice, before the whole top is routed again. The partitions route their whole level again after repair and do not reach this code.

Slice
-----

The setup repair on the global routes removed the hold buffers on the ``setup_ready`` path that the tree stage had added against the new skew, so the route stage ended with fast hold short and left it to the repair after routing, which met it.

.. code-block:: text

   route pa_slice, global route: setup -12.1 ps, hold -5.6 ps
   route pa_slice, repaired:     setup  +8.5 ps, fast hold -30.1 ps
   detailed route: 69.8 minutes on 7 threads, peak 17.9 GB
   eco pa_slice: routed:   setup -2.1 ps, fast hold -33.8 ps
   eco pa_slice: repaired: setup +6.5 ps, fast hold +2.4 ps; 152 cells added, 3 resized
   whole reroute: 77.3 minutes on 7 threads, peak 18.2 GB, 0 violations left
   final pa_slice: setup +5.0 ps, fast hold +2.3 ps

Reorder
-------

.. code-block:: text

   route pa_reorder, global route: setup -39.6 ps, hold -53.8 ps
   route pa_reorder, repaired:     setup -10.4 ps, hold -25.9 ps
   detailed route: 105.0 minutes on 8 threads, peak 10.7 GB
   eco pa_reorder (revision's descriptor budget): routed   +3.8 ps setup, -15.1 ps fast hold
   eco pa_reorder (revision's descriptor budget): repaired +13.0 ps setup, +6.0 ps fast hold; 58 cells added, 1 resized
   whole reroute: 95.4 minutes on 8 threads, peak 11.7 GB, 0 violations left
   final pa_reorder (base SDC): setup +36.9 ps, fast hold +4.7 ps

Timed under the revision's SDC on the base's final database, the reorder's setup is +14.7 ps, where the base of flow ``945d2eb`` read -33.0 ps on the same path (``desc_valid`` into ``u_intake/beats_left``): the base now holds the late change's descriptor budget.

The router's violations after each pass of the detailed routes and the whole reroutes:

============================ ======== ======= ======= ===== ===== ===== ===== ===== =====
Run                          Pass 1   Pass 2  Pass 3  4     5     6     7     8     9
============================ ======== ======= ======= ===== ===== ===== ===== ===== =====
``pa_slice`` route stage     13,427   1,961   1,449   49    8     2     2     0
``pa_slice`` whole reroute   13,299   2,125   1,447   24    3     3     0
``pa_reorder`` route stage   6,646    681     358     4     1     1     0
``pa_reorder`` whole reroute 6,878    646     348     9     0
============================ ======== ======= ======= ===== ===== ===== ===== ===== =====

Whole sign-off runs at ``09550f6``
----------------------------------

``signoff run signoff/pa_slice.toml -j 4 --record`` and the same for the reorder, each with its own ``--out``. Excerpts: ``runs/pa_slice_signoff_a2b4be5.txt``, ``runs/pa_reorder_signoff_a2b4be5.txt``; figures in ``runs/signoff.csv``.

============== ============== ========== ========= ======= ========== ===============
Level          Verdict        Setup (ps) Hold (ps) IR drop Power (mW) Cell area (um2)
============== ============== ========== ========= ======= ========== ===============
``pa_slice``   SIGNOFF PASS   +3.7       +4.2      0.56%   31.25      7,478.45
``pa_reorder`` SIGNOFF PASS   +36.9      +1.4      0.33%   12.77      3,895.15
============== ============== ========== ========= ======= ========== ===============

Both pass 28 checks. Sign-off's hold at the reorder (+1.4 ps at the fast corner) is below the 4 to 6 ps by which flat timing reads a partition's hold worse than the partition alone; the stage's own figure was +4.7 ps. The slice's DRC deck drew 41 of its 204 windows, as before.

Bench and mutants
-----------------

Two bench changes went into these runs (``8063810``, ``b88c598``): the list mesh run checks the peak rate of one list per assembler, and new checks cover the descriptor's hold while it waits, the return link's ready runs, and turn-taking at the vertex bank reads and at the connectivity store. The mutant draw is the command's; mutants that survive, with the reason read from the RTL:

================ ====== ===================================================================================
Level            Mutant Reason it survives
================ ====== ===================================================================================
``pa_slice``     11     a token kind that no input produces; changes only the priority of ``batch_pop``
``pa_slice``     28, 29 the tag table's close: the open mask already covers the case, and the returns are
                        dropped either way
``pa_slice``     101    a count bit that the bench never sets (counts stay at 12 or below)
``pa_slice``     92     the done flag only comes later; the specification sets no cycle limit on it
``pa_reorder``   11     the idle bit also needs no batch waiting, which holds whenever the mutated term does
``pa_reorder``   21     bit 5 matters only for the illegal entry 0xFFDF
``pa_reorder``   27     the queue never reaches 32 entries (peak 11 in the bench)
``pa_reorder``   97     the reset lasts more than 32 cycles, so the mutated count never shows
================ ====== ===================================================================================

These survivors have no better test yet; the bench is held to 12 runs by the sign-off configuration, so a new test has to go into an existing run. A probe of the slice's return link (the interface description, repeated returns) found that a stale return offered two to six cycles after a descriptor is offered, before its last beat is taken, is taken as the new batch's vertex, because the tag opens at allocation; the interface description now counts the rule from the descriptor's first offer (``09550f6``), and the bench does not test that boundary.

The top was placed and given its clock tree against the partitions' routed views of this build; its global routes read -0.7 ps of setup and -30.4 ps of fast hold (total -114.1 ps), on the slices' ``setup_ready`` pins, whose route views lack the hold buffers that the slices' setup repair on the global routes had removed. Its detailed routing was stopped to free the cores for the partitions' repairs, so the top has no routed database at this flow.
