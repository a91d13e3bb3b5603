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

============ ======== ======= ======= ===== ===== ===== ===== ===== =====
Level        Pass 1   Pass 2  Pass 3  4     5     6     7     8     9
============ ======== ======= ======= ===== ===== ===== ===== ===== =====
``pa_slice`` 13,099   2,091   1,399   42    7     1     1     0
``pa_reorder`` 6,567  695     325     11    0
============ ======== ======= ======= ===== ===== ===== ===== ===== =====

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

Not run
-------

The reorder's revision was not started at landing, because the machine's 48 GB did not hold its reroute beside the top's detailed routing and the slice's revision. The in-memory trials saved nothing, and the revision's own repair runs the same commands on its own extraction.
