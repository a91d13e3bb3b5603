Every level at one commit, and the next build
=============================================

This pass did two things. It repeated the partitions' whole runs and the project's own checks at commit ``8066219``, so that every level has a GDS and a whole report from one commit. It then rebuilt the partitions from synthesis at the newer flow, and tried the top's new tree-stage repairs and grid on a top placed against the earlier partition views.

One commit
----------

The build stamps of commit ``8066219`` match every stage of all three levels (``make -n`` redoes nothing), so the partitions' routed databases of ``2ade122`` are that commit's as well. Their whole runs were repeated there on four jobs each, side by side, in about an hour. Both end SIGNOFF OPEN, with the figures of their earlier runs, and the record check, which compares the main figures with ``runs/signoff.csv``, now passes at both.

.. code-block:: text

   SIGNOFF OPEN pa_slice (not signed off): 24 passed; open: rtl, routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN pa_reorder (not signed off): 23 passed; open: rtl, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's whole run at the same commit is the one in the record "The top placed over the whole spine against the routed partitions" (SIGNOFF FAIL). ``make checks`` and ``make checks-faults`` ran in full at this commit. The checks fail on flat timing (-168.6 ps setup at the slow corner, -6.6 ps hold at the fast corner) and on core skew at the slow corner (104.0 ps), and pass the rest; every check failed on its spoiled input.

The electrical check was run again at the top (``--only electrical``) in the same version of the command. The port buffer item still counts the 2,754 link ports as meeting logic with no buffer, so its ``tool:`` row stands.

The next build
--------------

Synthesis changed at ``65cebd6``, so every level starts again from its netlist. These changes went in before the partitions were routed and before the top's stages:

* The partitions repair their global routes with 15 ps of setup margin, and with hold margin (15 ps in the reorder, 8 ps in the slice), then repair setup once more behind the hold buffers. Their routed runs had missed by a few picoseconds with margins of 0 and 5 ps.
* The top's tree stage runs two more sessions. The first gives the tree's strongest buffer to every leaf whose registers spread over 60 um, buffers every wire over 150 um and repairs setup with 50 ps of margin. The second reads the ``shift`` constraints with 60 ps more hold uncertainty from ``clk`` to ``pclk`` and repairs hold.
* The top's M8 and M9 straps are 10.8 um apart instead of 21.6, and the M9 straps are aligned with the bump columns, so that each 16 um pad covers two straps of its own rail (300 feed points a rail, against 150).

Partition repair on the global routes
-------------------------------------

=========================== ============================= =============================
Figure                      ``pa_slice``                  ``pa_reorder``
=========================== ============================= =============================
Before repair, slow setup   -89.7 ps                      -67.7 ps
Before repair, fast hold    -4.9 ps (5,379 endpoints)     -22.5 ps (2,722 endpoints)
After repair (15 ps hold)   +19.2 / +1.0 ps, 5,476 bufs   -43.0 / +5.6 ps, 3,014 bufs
Second setup pass           not run                       +9.3 / +5.6 ps
Router, passes 0 to 2       24,730, 13,191, 13,560        7,015, 776, 525
After repair (8 ps hold)    +19.7 / -1.2 ps, 694 bufs     not run
Router after 8 ps repair    23,284, 12,064, 11,553        not run
=========================== ============================= =============================

Slack pairs are slow setup and fast hold on the global routes. The reorder's router reached zero violations in its seventh pass (16, 1, 1 and 0 after the first three), in 3 h 25 min on four threads. Its final stage reads +27.5 ps of setup at the slow corner and +5.8 ps of hold at the fast corner on extracted parasitics, against -8.5 and -5.8 ps at ``8066219``. The first reorder repair, with 15 ps of hold margin and no second setup pass, put 3,014 hold buffers on scan links and lost 60 ps of setup to them, so the second setup pass was added and the reorder was routed again from its saved global routes. The slice's hold buffers raised its cell count by 13%, and its detailed router stalled at about 13,000 violations. On the slice's global routes 41 endpoints lie below 0 ps of hold, 194 below 5, 692 below 8, 1,693 below 10 and 5,377 below 15, so the slice now takes 8 ps of margin and was routed again.

The slice with 8 ps of hold margin took 694 hold buffers and ended its repair at +19.7 ps of setup and -1.2 ps of hold (fast). Its router still went from 23,284 to 12,064, 11,553 and 9,291 violations in its first four passes, against 14,764, 3,671 and 3,205 in the first three at ``2ade122``, and it was still in its fifth pass at landing. Its cells grew by about 3% over the earlier slice (41,654 against 40,970 after the tree, 6,887 hold buffers against 6,198), so the hold buffers alone do not explain the router's trouble. The banks' 0.192 um gap and the scan enable and scan mode repair at placement are the other changes, and the router's violation report of its fifth pass, which would show where they lie, had not been written.

The reorder's whole run
-----------------------

The reorder's rows in ``signoff/pending`` were checked first with ``--only slack,electrical,clocks,routing`` on the rebuilt reorder: every item passed except the rows themselves, which had nothing left under them. With its rows removed, the reorder's whole run at commit ``897bcd4`` (eight jobs, 15 minutes, ``--record``) ends SIGNOFF PASS, the first level of the design to pass.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 127 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  rtl          6 of 6 items passed, 411 s
   PASS  routing      6 of 6 items passed, 487 s
   PASS  clocks       10 of 10 items passed, 502 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  drc          3 of 3 items passed, 825 s
   SIGNOFF PASS pa_reorder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================= ====================== ======================
Figure                    ``8066219``            ``897bcd4``
========================= ====================== ======================
Setup, func, SS           -8.5 ps                +33.5 ps
Hold, func, FF            -5.8 ps                +5.8 ps
Scan enable slew, SS      552 ps                 under 320 ps
Clock slew, TT            79.3 ps at 5 pins      49.0 ps
Routing                   one M4 spacing fault   pass, 0
rtl                       4,992 registers differ pass
IR drop, worst rail       0.40%                  0.32%
Placed cells              22,711                 25,358
========================= ====================== ======================

The worst setup path is now ``desc_valid`` into ``u_intake/beats_left[7]_inverted_reg``, and the worst hold at FF a connectivity-bank address register into a window entry's scan input.

The top's new stages on a trial build
-------------------------------------

The top cannot be built at this flow until both partitions have their views. To judge the top's new stages early, its netlist of this flow was placed and routed globally against the routed partitions' views of ``2ade122``, whose pins and outline are the same. That trial is outside the build and only its figures are kept.

=============================== ============================ ============================
Figure                          Flow ``9cf9087``             This flow, trial
=============================== ============================ ============================
After the tree, slow setup      +2.7 ps                      +37.6 ps
After the tree, fast hold       -5.3 ps                      -5.4 ps
Shift hold, slow / fast         not repaired                 +35.9 / +8.1 ps
Global route, overflow          0                            0
Global route, slow setup        -34.7 ps                     +2.8 ps
Global route, fast hold         -3.4 ps                      -8.2 ps
=============================== ============================ ============================

The tree stage took 13 minutes on three threads, with 13 leaf drivers upsized, 414 buffers on 326 long wires (the ``alloc_tag`` nets into ``u_slice3`` fell from about 300 um to 150 um), 25 setup buffers, about 600 resized cells and 98 hold buffers in the two modes. Shift hold before its repair was -96.4 ps (slow), the figure that sign-off had read on the routed top as -89.4 ps. Global routing took 17 minutes. The trial was stopped before detailed routing.

What did not run
----------------

The slice's rebuild did not finish routing, so it has no final database, views or whole run at this flow, and the top, whose every stage reads the partitions' routed views, was not built at this flow at all. The trial top was stopped before detailed routing, and none of its figures stands for the design. The new grid's drop was not measured, because sign-off measures it only on a routed top. ``make checks`` needs every level's final data and was not run at this flow. The reorder's whole run was made at a commit whose reorder stages match its build stamps; later commits change only documents, the pending list and the top's rows.

A stage script that a running stage reads must not be edited: OpenROAD read the reorder's route script on from an offset that an edit had moved, and stopped with an error after writing its detailed routes. The stage was finished from those routes (``ROUTE_FROM=drt``).
