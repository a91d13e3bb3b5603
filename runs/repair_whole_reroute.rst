Repair with a whole reroute, and the revision's first repairs
=============================================================

From flow commit ``945d2eb`` a partition's repair stage takes the wires off every signal net after its repair and routes the whole partition again from its guides (``ECO_ROUTE=whole``). The record "Repair after routing" gives the reason: a reroute of the changed nets alone cost the same passes over the whole partition and stopped on scan enable pins without access point (DRT-1231). This record gives both partitions' repairs at that flow, which have not changed since, and the first repairs of the late change's revision on their final databases.

The two partitions were built side by side from their saved routed databases, the slice on seven threads (``make abstract-pa_slice THREADS=7``) and the reorder on eight (``make abstract-pa_reorder THREADS=8``).

Base repair
-----------

.. code-block:: text

   eco pa_slice: routed slow: setup 7.0 ps, hold -0.3 ps
   eco pa_slice: routed fast: setup 168.3 ps, hold -2.5 ps
   eco pa_slice: cells: 42686 before, 232 added, 0 removed, 0 resized, 0 moved; nets routed again: 464
   eco pa_slice: the whole reroute left 0 violations
   routing took 79.0 minutes on 7 threads; every signal net routed again (whole); nets routed again: 42178
   final pa_slice: slow setup 5.9 ps, hold 7.8 ps
   final pa_slice: fast setup 166.9 ps, hold 4.5 ps

   eco pa_reorder: routed slow: setup 40.2 ps, hold 28.4 ps
   eco pa_reorder: routed fast: setup 275.4 ps, hold -14.5 ps
   eco pa_reorder: cells: 27123 before, 49 added, 0 removed, 0 resized, 0 moved; nets routed again: 98
   eco pa_reorder: the whole reroute left 0 violations
   routing took 87.2 minutes on 8 threads; every signal net routed again (whole); nets routed again: 25549
   final pa_reorder: slow setup 17.0 ps, hold 33.2 ps
   final pa_reorder: fast setup 276.1 ps, hold 5.5 ps

Both reroutes reached zero without a pin access fault. The router's violations after each pass:

================== ======== ======= ======= ===== ===== ===== ===== =====
Level              Pass 1   Pass 2  Pass 3  4     5     6     7     8
================== ======== ======= ======= ===== ===== ===== ===== =====
``pa_slice``       13,099   2,091   1,399   42    7     1     1     0
``pa_reorder``     6,567    695     325     11    0
================== ======== ======= ======= ===== ===== ===== ===== =====

The slice's peak was 18.4 GB and the reorder's 11.7 GB. Their route stages had taken 81 minutes on eight threads and 4 hours 3 minutes on four, so the whole reroute costs about as much as the route stage's detailed routing. The reroute moved setup by -1.1 ps (slice) and +3.8 ps (reorder) and fast hold by -1.6 and -0.7 ps from the repaired figures on the routed database's parasitics.

=============== ========================== ========================== ==========================
Level           Routed, slow setup / fast  Repaired, before reroute   Final database
                hold (ps)
=============== ========================== ========================== ==========================
``pa_slice``    +7.0 / -2.5                +7.0 / +6.1                +5.9 / +4.5
``pa_reorder``  +40.2 / -14.5              +13.2 / +6.2               +17.0 / +5.5
=============== ========================== ========================== ==========================

The reorder's repair spent 27 ps of setup on its hold repair. One of its hold cells is on the descriptor path (below).

The revision's port margins
---------------------------

The revision's constraints were read on both final databases before any revision stage ran, and its repair was tried in memory (``flow/eco.tcl`` up to its repair, on the final parasitics, nothing saved).

In the slice, 124 endpoints of the return link miss setup under the revision's 640 ps:

.. code-block:: text

   eco pa_slice: routed slow: setup -104.1 ps, hold 7.8 ps
    640.0 1049.1 v input external delay
     19.1 1068.2 v ret_data[36] (in)
    121.3 1189.5 v hold4699/Y (HB4xp67_ASAP7_75t_R)
     43.8 1233.3 v input2731/Y (BUFx2_ASAP7_75t_L)
    148.9 1382.2 v hold4700/Y (HB4xp67_ASAP7_75t_R)
       -103.0   slack (VIOLATED)

Both delay cells are in the clock tree stage's database, so they come from its hold repair, which found 5,476 endpoints missing hold by up to 70.4 ps. On the routed database the same path holds by 65.7 ps at the fast corner, so most of the 270 ps is no longer needed. The trial repair sized them down and added a few cells: setup +4.6 ps (slow), hold +0.3 ps (fast), 38 cells added and 127 resized.

In the reorder the descriptor path misses by 33.0 ps under the revision's 500 ps. On the routed database, before the base repair, it held +5.5 ps under the same budget. One hold cell of the base repair sits on a net that this path shares with a short hold path:

.. code-block:: text

     2    2.5   24.8   23.6 1126.3 v u_intake/_1378_/Y (NAND2x2_ASAP7_75t_R)
     3    3.8   82.7  142.4 1268.7 v u_intake/hold7099/Y (HB4xp67_ASAP7_75t_R)
                             -33.0   slack (VIOLATED)

The trial repair met it again (+16.8 ps setup, +6.1 ps hold) with 5 cells added and one resized. The base repair holds setup only to zero while it repairs hold, so it does not keep the late change's 50 ps on the descriptor inputs. Holding it would need the revision's budget in the base's hold repair, which changes the repair stage and makes both partitions' repairs run again (about 80 minutes each).

The top against the partitions' routed views
--------------------------------------------

The top's detailed routing (flow commit ``c77434d``, seven threads, from its saved global routes) reached zero violations in seven passes, in 2 hours 4 minutes with a peak of 21.3 GB:

================== ======== ======= ======= ===== ===== ===== =====
Level              Pass 1   Pass 2  Pass 3  4     5     6     7
================== ======== ======= ======= ===== ===== ===== =====
``germander_pa``   15,971   3,646   3,294   85    8     8     0
================== ======== ======= ======= ===== ===== ===== =====

After the third pass, 2,107 of the 3,294 violations lay between 200 and 350 um east and 40 and 80 um north, where the crossbar's cells are, and 2,070 named a crossbar net. Its repair stage then read the partitions' final views:

.. code-block:: text

   eco germander_pa: routed slow: setup -92.8 ps, hold -8.1 ps
   eco germander_pa: routed fast: setup 206.0 ps, hold -10.9 ps
   eco germander_pa: 517 clock cells held
   eco germander_pa: hold -5.2 ps left, repaired again with setup allowed to suffer
   eco germander_pa: repaired slow: setup 5.3 ps, hold 18.0 ps
   eco germander_pa: repaired fast: setup 206.0 ps, hold -5.2 ps
   eco germander_pa: cells: 35890 before, 220 added, 0 removed, 109 resized, 2 moved; nets routed again: 497
   eco germander_pa: the changed nets' reroute stopped on g_link\[2\].u_dispatch_link.g_payload.near_payload\[51\]_reg/SE without access point; the whole level is routed again

Setup was -10.0 ps on the global routes. On the detailed routes the worst paths end at the crossbar's destination registers (``u_crossbar/vertex_data[405]_inverted_reg/D``, -92.8 ps, and the next nineteen between -82.3 and -46.4 ps), and the repair met them by sizing and buffering. Before repair the two worst hold endpoints at the fast corner after the scan paths were ``u_slice3/setup_ready`` (-5.2 ps) and ``u_slice0/setup_ready`` (-3.2 ps), and the hold left after repair is the same -5.2 ps. Those nets run from the top's north pins straight into the slices' pins across the 1.08 um margin between the partition row and the die edge, outside the core rows, so no delay cell can go on them, and the margin has to come from the slice's budget for ``setup_ready`` (30 ps before its mean clock arrival), which the top's tree exceeds at these two slices.

As on the partitions, the reroute of the changed nets stopped on a scan enable pin without access point, and the stage went on to route the whole top again. That reroute was running at landing, so the top has no final database at this flow and no whole run.

The slice's revision
--------------------

The slice's revision (``make revision-abstract-pa_slice THREADS=6``) ran the same repair on the base's final database with the revision's constraints, then the whole reroute:

.. code-block:: text

   eco pa_slice: routed slow: setup -104.1 ps, hold 7.8 ps
   eco pa_slice: routed fast: setup 116.9 ps, hold 4.5 ps
   eco pa_slice: hold -4.4 ps left, repaired again with setup allowed to suffer
   eco pa_slice: repaired slow: setup 4.6 ps, hold 7.8 ps
   eco pa_slice: repaired fast: setup 116.9 ps, hold 0.3 ps
   eco pa_slice: cells: 42918 before, 38 added, 0 removed, 127 resized, 26 moved; nets routed again: 315
   routing took 85.8 minutes on 6 threads; every signal net routed again (whole); nets routed again: 42216
   final pa_slice: slow setup 4.3 ps, hold 6.6 ps
   final pa_slice: fast setup 118.0 ps, hold -0.2 ps

The router's violations went 12,945, 2,040, 1,427, 62 and 0 over five passes, with a peak of 18.1 GB. The repair changed 191 of the base's 42,918 cells (0.45%). The stage's own timing reads -0.2 ps of hold at the fast corner on the final database, and the revision's whole run reads +1.7 ps (below). The last hold pass repairs to zero margin, so the reroute's drift of a picosecond or two can take it either way.

The revision's whole run (``signoff run signoff/pa_slice_eco.toml``, at commit ``b7de74c``, ``runs/pa_slice_eco_signoff_945d2eb.txt``) ends SIGNOFF PASS with 29 checks, among them ``frozen`` (ports, logic, clock tree, pins, pin order and outline unchanged against the base's final database), ``equiv``, ``rtl``, slack (+1.5 ps setup at the slow corner, +1.7 ps hold at the fast corner), DRC, LVS and the goal on the changed cells. Its constraints give the return inputs 640 ps and the setup outputs 730 ps (``timing/func/SS/effective.sdc``), which are the revision's port budget file's figures, and the ``sdc`` check holds them at every corner. The changes against the base, as the repair stage counts them and as sign-off's ``frozen`` check counts them:

=================== ============ ============ ============ ============ ============ ============
Slice revision      Cells added  Removed      Resized      Moved        Nets routed  Changed share
=================== ============ ============ ============ ============ ============ ============
repair stage        38           0            127          26           42,216       0.45% of 42,918
sign-off ``frozen`` 38           0            127          26           20,360       0.47% of 41,078
=================== ============ ============ ============ ============ ============ ============

The stage counts every signal net that lost its wires; sign-off counts the nets whose routes differ from the base's. The stage's base counts every instance left after the fill is removed, taps among them; how sign-off counts its 41,078 placed cells was not read. The goal ``eco_changed_cells_pct`` read 0.4654% against its 3% limit.

Not run
-------

The reorder's revision was not started at landing, because the machine's 48 GB did not hold its reroute beside the top's detailed routing and the slice's revision. The in-memory trials saved nothing, and the revision's own repair runs the same commands on its own extraction.
