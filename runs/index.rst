Runs
====

One row for each run that decided something. Slack is setup at the slow corner with the 5% derate, 30 ps of uncertainty, ideal clocks and placement parasitics. Hold, global-route overflow and DRC are not measured before the clock tree and routing, so those columns give "not run". The global route row is the spine check of the final record. Area is standard-cell area with taps, placed. The records beside this table are "First synthesis and the window depth", "Slice placement and the setup ready path", "Placement at window depth 32", "Placement of every level at window depth 32", "Clock trees and the first routing of every level", "Detailed routing and the partitions' first whole sign-off runs", "The top's detailed routing and the whole sign-off runs of every level", "The top placed over the whole spine against the routed partitions", "Every level at one commit, and the next build", "Slice routing and the hold buffers at its south corners", "Hold repair that keeps setup", "Repair after routing", "Repair with a whole reroute, and the revision's first repairs" "Rebuild from an empty build folder, the setup_ready hold skew and the descriptor budget in the base repair", "Threshold swaps after the repair, and the order of parasitics and constraints", "Tie cells, the shift session's clock gates, a slew step and a second repair round at the top" "Top clock leaves, long-wire margins and the clk-to-pclk shift hold", "A new machine, the rebuild of every level, and the top's clock leaves split", "The return framing repair, and the layout run that carries it", "Slew at the top's load pins, and the slice revision's beat gate enable" "The sustained throughput window, and the flat checks' order of parasitics and constraints", "The tube workloads as stated" and "Flat timing: the slices' input delay cells and the partitions' hold at the top".

=================== ============== ============ ============= ========== ======== ======= ======= ==========
Run                 Commit, depth  Level        Stage reached WNS (ps)   TNS (ps) Hold    DRC     Area (um2)
=================== ============== ============ ============= ========== ======== ======= ======= ==========
synthesis sweep     4111432, 32-96 all          synthesis     see record n/a      not run not run see record
first placement     4111432, 64    pa_slice     placement     -290.5     -49,021  not run not run 7,310
first placement     4111432, 64    pa_reorder   placement     0.0        0        not run not run 4,223
depth 32 (r1)       f5b3f73, 32    pa_slice     placement     -113.8     -6,124   not run not run n/a
depth 32 (r1)       f5b3f73, 32    pa_reorder   placement     -164.7     -6,152   not run not run n/a
depth 32 (r1)       f5b3f73, 32    germander_pa placement     0.0        0        not run not run 4,646
final               4531342, 32    pa_slice     placement     0.0        0        not run not run 6,718
final               4531342, 32    pa_reorder   placement     0.0        0        not run not run 3,316
final               4531342, 32    germander_pa placement     0.0        0        not run not run 4,639
final, global route 4531342, 32    germander_pa global route  n/a        n/a      not run not run overflow 0
tree, leaf memories before d22bc15 pa_slice     clock tree    n/a        n/a      failed  not run n/a
tree                d22bc15, 32    pa_slice     clock tree    +2.9       0        +3.9    not run 7,306
tree                d22bc15, 32    pa_reorder   clock tree    +5.3       0        +6.0    not run 3,696
tree                d22bc15, 32    germander_pa clock tree    -196.8     -516.7   -19.7   not run 4,851
global route        d22bc15, 32    pa_reorder   global route  +8.0       0        -8.0    running overflow 0
global route        d22bc15, 32    pa_slice     global route  -169.8     -1,320   -17.5   not run overflow 58
global route        d22bc15, 32    germander_pa global route  -655.8     -258,597 -97.4   not run overflow 0
global route        ea72c6e, 32    pa_reorder   global route  -23.9      -51.4    -5.0    not run overflow 0
global route        ea72c6e, 32    pa_slice     global route  -90.4      -226.6   -3.7    not run overflow 0
global route        ea72c6e, 32    germander_pa global route  -41.1      -277.6   +0.2    not run overflow 0
routed, sign-off    ea72c6e, 32    pa_reorder   GDS, sign-off -8.5       -8.5     -5.8    1       3,680
routed, sign-off    ea72c6e, 32    pa_slice     GDS, sign-off -13.9      -18.6    -9.7    2       7,306
routed, 2 passes    ea72c6e, 32    germander_pa detailed rte  not run    not run  not run 11,668  n/a
ECO trial, stopped  ea5ea24, 32    pa_slice     ECO reroute   +4.8       0        +4.0    1,799   n/a
ECO trial, stopped  ea5ea24, 32    pa_reorder   ECO reroute   +4.6       0        +4.0    not run n/a
routed, 5 passes    2ade122, 32    germander_pa GDS, sign-off -167.0     -55,356  -4.1    496     n/a
whole runs          2ade122, 32    pa_reorder   sign-off      -8.5       -8.5     -5.8    1       3,680
whole runs          2ade122, 32    pa_slice     sign-off      -13.9      -18.6    -9.7    2       7,306
spread top, tree    9cf9087, 32    germander_pa clock tree    +2.7       0        -5.3    not run 4,624
spread top, GRT     9cf9087, 32    germander_pa global route  -34.7      -202.8   -3.4    not run overflow 0
spread top, routed  9cf9087, 32    germander_pa GDS           -102.2     not run  -5.9    0       4,722
whole run           8066219, 32    germander_pa sign-off      -102.2     -5,300   -5.9    0       4,722
whole runs          8066219, 32    pa_reorder   sign-off      -8.5       -8.5     -5.8    1       3,680
whole runs          8066219, 32    pa_slice     sign-off      -13.9      -18.6    -9.7    2       7,306
GRT repair, 15 ps   bafb80b, 32    pa_slice     global route  +19.2      0        +1.0    stalled n/a
GRT repair, 15 ps   5990482, 32    pa_reorder   global route  -43.0      -162.0   +5.6    not run n/a
GRT repair, 2 pass  bafb80b, 32    pa_reorder   global route  +9.3       0        +5.6    0       n/a
routed, final       bafb80b, 32    pa_reorder   GDS           +27.5      0        +5.8    0       n/a
GRT repair, 8 ps    51d3d4e, 32    pa_slice     global route  +19.7      0        -1.2    9,291   n/a
whole run           897bcd4, 32    pa_reorder   sign-off      +33.5      0        +5.8    0       3,876
trial top, tree     8648a4b, 32    germander_pa clock tree    +37.6      0        -5.4    not run n/a
trial top, GRT      8648a4b, 32    germander_pa global route  +2.8       0        -8.2    not run overflow 0
delay cells, GRT    5972440, 32    pa_slice     global route  +8.3       0        -9.6    0       overflow 0
tree, hold breaks   cd65a0f, 32    pa_slice     clock tree    -100.9     -203.9   +4.6    not run n/a
tree, hold breaks   cd65a0f, 32    pa_reorder   clock tree    -47.7      -137.9   +5.9    not run n/a
tree, hold keeps    52f9b2f, 32    pa_slice     clock tree    -10.4      -10.8    +4.6    not run n/a
tree, hold keeps    52f9b2f, 32    pa_reorder   clock tree    +9.9       0        +5.9    not run n/a
GRT repair          52f9b2f, 32    pa_slice     global route  +7.4       0        +1.0    not run overflow 0
GRT repair          52f9b2f, 32    pa_reorder   global route  -10.4      -22.8    -25.9   running n/a
routed              52f9b2f, 32    pa_slice     detailed rte  +7.0       0        -2.5    0       n/a
repair after route  a748269, 32    pa_slice     final         +7.3       0        +5.8    300     n/a
repair, changed     cee54db, 32    pa_slice     final         +7.1       0        +4.6    246     n/a
repair, changed     cee54db, 32    pa_reorder   ECO reroute   +13.2      0        +6.2    1,723   n/a
whole run           b2a74c7, 32    pa_slice     sign-off      +4.5       0        +4.6    0       7,486
top placed          c77434d, 32    germander_pa placement     0.0        0        not run not run 4,670
top tree            c77434d, 32    germander_pa clock tree    +34.4      0        +6.2    not run n/a
top GRT             c77434d, 32    germander_pa global route  -10.0      -10.0    -1.2    running overflow 0
repair, whole       945d2eb, 32    pa_slice     final         +5.9       0        +4.5    0       n/a
repair, whole       945d2eb, 32    pa_reorder   final         +17.0      0        +5.5    0       n/a
whole run           8506d0e, 32    pa_slice     sign-off      +3.1       0        +4.6    0       7,486
whole run           8506d0e, 32    pa_reorder   sign-off      +26.0      0        +1.2    0       3,894
top routed          c77434d, 32    germander_pa detailed rte  -92.8      not read -10.9   0       n/a
top repair          c77434d, 32    germander_pa ECO reroute   +5.3       0        -5.2    17,694  n/a
revision, whole run b7de74c, 32    pa_slice ECO sign-off      +1.5       0        +1.7    0       7,490
rebuild GRT repair  a2b4be5, 32    pa_slice     global route  +8.5       0        -30.1   0       n/a
rebuild GRT repair  a2b4be5, 32    pa_reorder   global route  -10.4      not read -25.9   0       n/a
rebuild repair      a2b4be5, 32    pa_slice     final         +5.0       0        +2.3    0       n/a
rebuild repair      a2b4be5, 32    pa_reorder   final         +36.9      0        +4.7    0       n/a
whole run           09550f6, 32    pa_slice     sign-off      +3.7       0        +4.2    0       7,478
whole run           09550f6, 32    pa_reorder   sign-off      +36.9      0        +1.4    0       3,895
top GRT             a2b4be5, 32    germander_pa global route  -0.7       not read -30.4   stopped overflow 0
rebuild GRT repair  4a12859, 32    pa_slice     global route  +7.5       0        -30.0   0       n/a
rebuild GRT repair  4a12859, 32    pa_reorder   global route  +0.7       0        -24.2   0       n/a
repair, whole       4a12859, 32    pa_slice     ECO reroute   -15.6      not read 0.0     0       n/a
threshold swaps     8706199, 32    pa_slice     final         +12.8      0        0.0     0       n/a
whole run           546843b, 32    pa_slice     sign-off      +13.6      0        +0.0    0       7,477
threshold swaps     546843b, 32    pa_reorder   final         +50.4      0        +3.4    0       n/a
whole run           546843b, 32    pa_reorder   sign-off      +50.4      0        +3.4    0       3,866
top tree            546843b, 32    germander_pa clock tree    +26.6      0        -16.8   not run n/a
top routed          546843b, 32    germander_pa detailed rte  -95.7      not read -6.0    0       n/a
top repair          546843b, 32    germander_pa ECO, before rt +5.2      0        +2.1    0       n/a
top threshold swaps 6905fd5, 32    germander_pa final         +3.0       0        +1.0    0       n/a
top whole run       6905fd5, 32    germander_pa sign-off      met (func) 0        -17.2 sh see rec  n/a
revision, whole run 6905fd5, 32    pa_reorder ECO sign-off    met        0        met     0       3,867
threshold swaps     c94bc52, 32    pa_slice     final         +12.8      0        0.0     0       n/a
threshold swaps     c94bc52, 32    pa_reorder   final         +4.2       0        +3.4    0       n/a
top tree            3fa5f11, 32    germander_pa clock tree    +26.0      0        -16.7   not run n/a
top global route    3fa5f11, 32    germander_pa global route  +2.6       0        -12.8   not run n/a
top routed          3fa5f11, 32    germander_pa detailed rte  -62.7      not read +1.1    0       n/a
top repair          3fa5f11, 32    germander_pa ECO, before rt +6.2      0        +2.3    0       n/a
top threshold swaps 3fa5f11, 32    germander_pa final         +2.7       0        +2.3    0       n/a
top second round    d28d7cb, 32    germander_pa final         -71.0      not read +2.3    0       n/a
revision, whole run 3fa5f11, 32    pa_slice ECO sign-off      +3.4       0        +3.8    0       7,480
revision, whole run 3fa5f11, 32    pa_reorder ECO sign-off    +19.3      0        +4.6    0       3,867
whole run           d032aea, 32    pa_slice     sign-off      +13.6      0        +0.0    0       7,477
whole run           d032aea, 32    pa_reorder   sign-off      +50.4      0        +3.4    0       3,866
top whole run       d032aea, 32    germander_pa sign-off      +2.7       0        -10.4 sh 0       5,036
top tree            e6c4ae0, 32    germander_pa clock tree    +26.0      0        -16.7   not run n/a
top global route    e6c4ae0, 32    germander_pa global route  -4.4       -4.4     -12.7   not run n/a
top routed          e6c4ae0, 32    germander_pa detailed rte  -98.0      not read -0.8    0       n/a
top repair          e6c4ae0, 32    germander_pa ECO, before rt +5.0      0        +2.1    0       n/a
top threshold swaps e6c4ae0, 32    germander_pa final         +2.2       0        -1.0    0       n/a
whole run           e6c4ae0, 32    pa_slice     sign-off      +13.6      0        +0.0    0       7,477
whole run           e6c4ae0, 32    pa_reorder   sign-off      +50.4      0        +3.4    0       3,866
revision, whole run e6c4ae0, 32    pa_slice ECO sign-off      +3.4       0        +3.8    0       7,480
revision, whole run e6c4ae0, 32    pa_reorder ECO sign-off    +19.3      0        +4.6    0       3,867
top whole run       e6c4ae0, 32    germander_pa sign-off      +2.2       0        -1.0    0       5,214
new machine, routed 5d84c6b, 32    pa_slice     detailed rte  +6.1       0        -31.0   0       n/a
new machine, repair 5d84c6b, 32    pa_slice     ECO reroute   +8.5       0        +2.6    0       n/a
new machine, final  5d84c6b, 32    pa_slice     final         +8.2       0        +5.0    0       n/a
new machine, whole  5d84c6b, 32    pa_slice     sign-off      +9.8       0        +5.0    0       7,476
new machine, routed 5d84c6b, 32    pa_reorder   detailed rte  -10.4      -22.8    -25.9   0       n/a
new machine, tree   8b59f0b, 32    germander_pa clock tree    +24.4      0        -12.2   not run n/a
new machine, GRT    8b59f0b, 32    germander_pa global route  -5.7       -5.7     -6.5    running n/a
framing, routed     6554d1d, 32    pa_slice     detailed rte  +2.2       0        +3.5    0       n/a
framing, repair     6554d1d, 32    pa_slice     ECO reroute   +6.3       0        +6.0    0       n/a
framing, whole      6554d1d, 32    pa_slice     sign-off      +12.4      0        +4.5    0       7,397
framing, routed     6554d1d, 32    pa_reorder   detailed rte  +0.7       0        -24.2   0       n/a
framing, repair     6554d1d, 32    pa_reorder   ECO reroute   +12.3      0        +6.0    0       n/a
framing, whole      6554d1d, 32    pa_reorder   sign-off      +50.4      0        +3.4    0       3,866
framing, tree       6554d1d, 32    germander_pa clock tree    +1.9       0        -21.2   not run n/a
framing, GRT        6554d1d, 32    germander_pa global route  -64.8      -445.6   -10.2   not run n/a
framing, routed     6554d1d, 32    germander_pa detailed rte  -107.0     n/a      -22.3   0       n/a
framing, final      6554d1d, 32    germander_pa final         +2.4       0        +4.1    0       n/a
framing, whole      cc97a0a, 32    germander_pa sign-off      +2.4       0        +4.1    0       n/a
framing, revision   2a07f14, 32    pa_slice     sign-off      -2.6       -2.6     +3.7    0       7,399
framing, revision   ba0c24b, 32    pa_reorder   sign-off      +19.3      0        +4.6    0       3,867
gate, revision      fd2d182, 32    pa_slice     sign-off      +6.3       0        +3.3    0       n/a
slew, repair        886eaa8, 32    germander_pa ECO reroute   -2.7       n/a      +4.1    0       n/a
slew, sizing        886eaa8, 32    germander_pa slew step     +2.6       0        +3.9    0       n/a
slew, whole         886eaa8, 32    germander_pa sign-off      +2.6       0        +3.9    0       n/a
slew, revision      886eaa8, 32    germander_pa sign-off      +5.2       0        +4.2    0       n/a
window, whole       89ea47b, 32    germander_pa sign-off      +2.6       0        +3.9    0       n/a
window, revision    89ea47b, 32    germander_pa sign-off      +5.2       0        +4.2    0       n/a
window, whole       9cbceb4, 32    pa_slice     sign-off      +12.4      0        +4.5    0       n/a
window, whole       9cbceb4, 32    pa_reorder   sign-off      +50.4      0        +3.4    0       n/a
window, revision    9cbceb4, 32    pa_slice     sign-off      +6.3       0        +3.3    0       n/a
window, revision    9cbceb4, 32    pa_reorder   sign-off      +19.3      0        +4.6    0       n/a
stated, whole       3186f8e, 32    germander_pa sign-off      +2.6       0        +3.9    0       n/a
stated, revision    3186f8e, 32    germander_pa sign-off      +5.2       0        +4.2    0       n/a
stated, whole       3186f8e, 32    pa_reorder   sign-off      +50.4      0        +3.4    0       n/a
stated, revision    3186f8e, 32    pa_slice     sign-off      +6.3       0        +3.3    0       n/a
stated, revision    3186f8e, 32    pa_reorder   sign-off      +19.3      0        +4.6    0       n/a
flat, slice final   95b3a17, 32    pa_slice     final stage   +35.1      0        +4.0    0       n/a
flat, slew step     95b3a17, 32    germander_pa slew step     -2.7       n/a      +4.1    0       n/a
flat, final         95b3a17, 32    germander_pa final stage   +2.5       0        +4.2    0       n/a
flat, whole         d122bfc, 32    pa_slice     sign-off      +38.9      0        +4.5    0       n/a
flat, revision      7c56c7f, 32    pa_slice     sign-off      +6.6       0        +4.2    0       n/a
flat, whole         7c56c7f, 32    germander_pa sign-off      +2.5       0        +4.2    0       n/a
=================== ============== ============ ============= ========== ======== ======= ======= ==========

The rows from commit ``d22bc15`` on are from the record "Clock trees and the first routing of every level". Their slack is at the slow corner with the clocks propagated, and hold is the worst hold slack at the fast corner, after repair for the tree and reorder global route rows and before repair for the slice and top global route rows. The reorder's DRC column gives the state of detailed routing at landing (478 violations after three passes). The failed tree is the one whose hold repair ran out of buffers.

The rows from commit ``ea72c6e`` are from the record "Detailed routing and the partitions' first whole sign-off runs"; global route rows are before repair, routed rows are on extracted parasitics, and DRC counts the detailed router's violations left (the reorder's GDS passed sign-off's DRC deck). The partitions' routed rows are their sign-off runs.

The rows from commits ``ea5ea24`` and ``2ade122`` are from the record "The top's detailed routing and the whole sign-off runs of every level". The ECO trials' slack is after repair on the extracted parasitics, before the reroute that was stopped, and their DRC column is the violations after the reroute's first pass. The top's routed row is its final stage on extracted parasitics, with the router's violations after five passes. The whole runs' figures equal the earlier routed rows, because the partitions' layouts did not change.

The rows from commits ``9cf9087`` and ``8066219`` are from the record "The top placed over the whole spine against the routed partitions". The tree row is after the tree's repair, the global route row before any repair, and the routed row on the extracted parasitics of the ECO stage, which repairs nothing at the top. Its DRC column is the router's violations, and the whole run's is the DRC deck's count. The whole run's TNS is sign-off's total over the 214 missing endpoints.

The rows from commit ``8066219`` on are from the record "Every level at one commit, and the next build". The partitions' whole runs read the same layouts as at ``2ade122`` and give the same figures. The global route repair rows give slack after the repair on the global routes, and their DRC column the detailed router's state (the first slice run stalled at about 13,000 violations in its third pass and was stopped, and the second stood at 9,291 after its fourth pass, still running at landing). The reorder's routed row is its final stage on extracted parasitics, and its whole run at ``897bcd4`` ends SIGNOFF PASS. The trial top was placed against the partitions' views of ``2ade122`` and is outside the build.

The row from commit ``5972440`` is from the record "Slice routing and the hold buffers at its south corners": slack after the repair on the global routes, and the detailed router's violations at its end (seven passes). The rows from commit ``cd65a0f`` on are from the records "Hold repair that keeps setup" and "Repair after routing", on a new machine whose build folder started empty. The tree rows are after the tree stage's repair, with hold repair allowed to break setup (``cd65a0f``) and held to keep it (``52f9b2f``). The global route rows are after the repair on the global routes, the routed row is the extracted routed database before its repair, and the repair row is the final database after the repair and its reroute, whose router left 300 violations. The reorder's detailed routing was still running at landing.

The rows from commits ``cee54db`` and ``c77434d`` are from the record "Repair after routing" and the top's stage logs. The slice's repair row is its final database after the repair and the reroute of the changed nets, whose router reported 246 violations that sign-off's routing check did not find; its whole run (``runs/pa_slice_signoff_cee54db.txt``) ends SIGNOFF PASS, with sign-off's own slack and the DRC deck's count. The reorder's repair row gives slack after the repair, before the reroute, and the DRC column the router's violations after the first pass of its third start, where the run was stopped as diverging. The top's rows are built against the partitions' routed views: placement before the tree, the tree after its repair sessions, and the global routes before detailed routing, which was running at landing.

``runs/signoff.csv`` is written by ``signoff run --record`` and holds the figures of the partitions' whole runs at ``2ade122`` and of the top's at ``8066219``, against which later runs are compared.

The global placer stopped at an overflow of 0.19 to 0.20 in every run, its own target.

The rows from commits ``945d2eb`` and ``8506d0e`` are from the record "Repair with a whole reroute, and the revision's first repairs". The repair rows give the final databases after the repair and the whole reroute, with the router's violations left, and the whole runs (``runs/pa_slice_signoff_945d2eb.txt``, ``runs/pa_reorder_signoff_945d2eb.txt``) end SIGNOFF PASS with sign-off's own slack and the DRC deck's count. The reorder's hold is at the fast corner on ``desc_valid`` into ``u_intake/port_taken``, where the stage's own timing read +5.5 ps. The top's routed row is its route stage against the partitions' routed views, timed on the repair stage's extraction before repair, with the router's violations at the end of its seven passes. The top's repair row gives slack after the repair, before the reroute, and the DRC column the router's violations after the first pass of the whole reroute that followed the stop on a pin without access point; it was running at landing. The revision row is the slice's ECO revision's whole run (``runs/pa_slice_eco_signoff_945d2eb.txt``), SIGNOFF PASS with 0.47% of its base's cells changed.

The rows from commits ``a2b4be5`` and ``09550f6`` are from the record "Rebuild from an empty build folder, the setup_ready hold skew and the descriptor budget in the base repair", every stage built again from an empty build folder. The global route repair rows give slack after the repair on the global routes and the detailed router's violations at the end of the route stage; the repair rows give the final databases after the repair and the whole reroute; the whole runs (``runs/pa_slice_signoff_a2b4be5.txt``, ``runs/pa_reorder_signoff_a2b4be5.txt``) end SIGNOFF PASS with sign-off's own slack. The top's global route row is before any repair, against the partitions' routed views; its hold total is -114.1 ps, and its detailed routing was stopped.

The rows from commits ``4a12859`` to ``546843b`` are from the record "Threshold swaps after the repair, and the order of parasitics and constraints", built again from an empty build folder on a faster machine. The slice's repair row gives its final stage's timing of the repaired and rerouted database with the parasitics read first, before any swap; the threshold swap rows are the final stage after ``flow/eco_trim.tcl``. The whole runs' hold is sign-off's (the slice's is +0.005 ps). The top's tree row is after its tree stage against the partitions' routed views, whose only fast hold misses are the four ``u_sliceN/setup_ready`` pins; its routed row is the repair stage's timing of the routed top against the partitions' final views, and the repair row its figures after repair, before the reroute of its changed nets, whose router reached zero. The top's threshold swap row is its final stage's own timing; its whole run meets setup and hold in the functional mode and misses shift hold by 17.2 ps at the slow corner (its DRC figure is in its excerpt, where given). The revision row is the reorder's ECO revision, SIGNOFF FAIL on 0.3 ps of slew and a missing record row, with slack met.

The rows from commits ``c94bc52`` to ``d032aea`` are from the record "Tie cells, the shift session's clock gates, a slew step and a second repair round at the top". The partitions' threshold swap rows are their final stages run again with the slew step; the top's rows follow its rebuild from the tree stage, against the partitions' routed views up to its routing and their final views from its repair on. The top's routed row is the repair stage's timing before repair, its repair row after repair and before the reroute of its 292 changed nets, and its threshold swap row its final stage's own timing. The second round row is the final stage of ``d28d7cb``, taken back out at ``d032aea``. The whole runs give sign-off's own slack; the revisions' runs are at ``3fa5f11`` and the base runs at ``d032aea``, where ``runs/signoff.csv`` was renewed with ``--record``.

The rows from commit ``e6c4ae0`` are from the record "Top clock leaves, long-wire margins and the clk-to-pclk shift hold". Only the top was built again, from its tree stage, against the partitions' routed views up to its routing and their final views from its repair on; the partitions' and the partition revisions' databases are those of the rows above, and their whole runs were made again at ``e6c4ae0`` so that every level has a whole run at one commit, with the same figures. The top's global route row is before any repair, its routed row the repair stage's timing of the extracted routed top before repair, its repair row after repair and before the reroute of its 296 changed nets, and its threshold swap row its final stage's own timing, whose hold miss is at the fast corner. The whole runs give sign-off's own slack, with ``--record``.

The rows marked "new machine" are from the record "A new machine, the rebuild of every level, and the top's clock leaves split", built from an empty build folder after the machine of ``e6c4ae0`` was shut down. The routed rows of the partitions give slack after the repair on the global routes and the detailed router's violations at its end; the slice's repair row is after its repair, before the whole reroute; its final row is the final stage's own timing, and its whole run ends SIGNOFF PASS (``runs/pa_slice_signoff_5d84c6b.txt``). The top's tree row is after the tree stage's repair (its fast hold is the four ``u_sliceN/setup_ready`` pins) and its global route row before repair, with detailed routing running at landing.

The rows marked "framing" are from the record "The return framing repair, and the layout run that carries it": every level built from an empty build folder with the RTL of ``275185a`` and the flow of ``6554d1d``. The partitions' routed rows give slack after the repair on the global routes and the router's violations at its end, the repair rows the repair stage's figures before the whole reroute, and the whole runs sign-off's own slack. The top's tree row is after ``flow/cts_top_repair.tcl`` (its fast hold is the descriptor inputs, read against the flow's two-corner reference register), its global route row before any repair, its routed row the repair stage's timing of the extracted routed top before repair, and its final row the final stage's own timing. The revision rows are the ECO revisions' whole runs: the slice's SIGNOFF FAIL on one endpoint, the reorder's SIGNOFF PASS.

The rows marked "gate" and "slew" are from the record "Slew at the top's load pins, and the slice revision's beat gate enable". The gate row is the slice revision's whole run after the gate enable step. The top's slew rows are on the routed top of the build of ``6554d1d``, with the flow of ``886eaa8``: the repair row is the slew step's own timing of the repaired top after the repair's reroute of its changed nets (hold at the fast corner), the sizing row the final stage's timing after the slew step and two threshold swaps, the whole row sign-off's own slack, and the revision row the top's ECO revision's whole run, built at ``886eaa8`` on that top and the partitions' revisions.

The rows marked "window" are from the record "The sustained throughput window, and the flat checks' order of parasitics and constraints": the whole runs of the top and its revision on the layouts of ``886eaa8``, run again with the bench's new throughput window. The top's base and revision end SIGNOFF OPEN, both only on the ``tool:`` port buffer row and the list mesh goal (666). The partitions' whole runs at ``9cbceb4``, on their unchanged layouts, and those of their revisions end SIGNOFF PASS.

The rows marked "stated" are from the record "The tube workloads as stated": the whole runs at ``3186f8e``, whose bench sends the tube runs as the interface states them, on the layouts of the rows marked "window". The top's base and revision end SIGNOFF OPEN, both only on the ``tool:`` port buffer row and the list mesh goal (658); the reorder, its revision and the slice's revision end SIGNOFF PASS.

The rows marked "flat" are from the record "Flat timing: the slices' input delay cells and the partitions' hold at the top": the slice's final stage and the top's repair, slew step and final stage run again with the flow of ``95b3a17`` on the build of ``6554d1d``. The slice's final stage row is its input delay cell step's own timing (the slice alone, hold at its floor of 4 ps); the slew step row is the top's slew step after its hold repair against the partitions' arcs derated early by 0.90, before the reroute of its changed nets (hold at the fast corner with the constraints' derate); the final row is the final stage's own timing; the whole rows are sign-off's own slack. ``make checks`` at ``d122bfc`` reads flat setup -1.6 ps and flat hold +2.5 ps at the fast corner on this build.
