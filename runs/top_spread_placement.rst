The top placed over the whole spine against the routed partitions
==================================================================

This pass rebuilt the top from its floorplan to GDS with four changes, kept the partitions' routed databases of commit ``2ade122``, and ran the top's whole ``signoff run`` at commit ``8066219``. The top's stages ran on eight threads, beside other runs.

Cause and fix
-------------

The previous top was placed at a target density of 0.70. Its cells fill about a tenth of the spine's rows, and the placer packed the crossbar at 50 to 60% (in 20 by 10 um bins) into the upper 35 um of the spine, under the slices' pins, and left the lower 50 um empty. The detailed router then spent five passes in that cluster and left 496 violations, and the detours cost the crossbar 125 ps of setup between global routing and the extracted result. At a target of 0.35 the same cells spread to 25 to 30% over the upper 55 um.

The other three changes:

* Every stage of the top now reads the routed partitions' views. The views from the partitions' clock-tree stage had different implant-layer obstructions, which failed sign-off's macro check, and a clock latency some tens of picoseconds off.
* The tree stage delays the ``pclk`` tree until its 56 registers see the clock with the ``clk`` registers. Shift drives both clocks from one source, and with ``pclk`` about 600 ps early every shift path from a ``pclk`` register into a ``clk`` register missed hold, by up to 526 ps.
* The scan enable's case is lifted at the top for the port buffer and the slew repair after placement (40 buffers on 15 nets), and the tied ``scan_in`` gets a bound of one ``pclk`` period into ``pclk`` registers instead of a false path, which had left it unbounded.

.. code-block:: text

   cts germander_pa: round 6, 5646 clk registers at 713.9 / 366.9 ps, 56 pclk registers at 723.6 / 365.7 ps (slow / fast), pclk early by -4.3 ps
   cts germander_pa: 23 delay buffers in front of pclk's tree

Results
-------

============================= ================================== =================================
Stage                         ``2ade122`` (density 0.70)         ``9cf9087`` (density 0.35)
============================= ================================== =================================
Placement, functional WNS     +55.8 ps                           +2.1 ps
After the tree and its repair -30.2 / +6.4 ps                    +2.7 / -5.3 ps
Global route, overflow        0                                  0
Global route, slow setup      -41.1 ps (tns -277.6)              -34.7 ps (tns -202.8)
Router violations by pass     25,897, 11,668, 11,941, 1,626, 496 16,101, 3,353, 2,791, 60, 3, 3, 0
Detailed route time           2 h 25 min, 10 threads             2 h 11 min, 8 threads
Extracted, slow setup         -167.0 ps (tns -55,356)            -102.2 ps
Extracted, fast hold          -4.1 ps                            -5.9 ps
============================= ================================== =================================

The placement row leaves out the scan outputs (-124.7 ps in the new run), which the tree stage buffers. The second pair of the tree row is slow setup and fast hold. Slack is on the stage's own parasitics, and the extracted rows are the ECO stage's report, which no repair follows at the top. The router reached zero violations in its seventh pass, peaking at 19.2 GB.

The worst paths are still the crossbar's, from the requester registers through the select logic into ``vertex_data`` (-102.2 ps at ``u_crossbar/vertex_data[366]_reg``) and into two destination clock-gate enables (-73.6 ps). The tree's repair met them on placement parasitics, and global routing lost 37 ps of it, so the top needs repair on its routed or global routes. The flat check finds a worse path that the top's own timing cannot see: ``slice_alloc_tag[2]_reg`` reaches ``u_slice3`` over a net of 117.7 fF with 1.44 ns of slew, -168.6 ps.

Own checks on this build (``make checks``): SLVT share, utilization, channels and the new port buffer check pass; flat timing fails at -168.6 ps (slow, setup) and -6.6 ps (fast, hold); core skew is 104.0 ps at the slow corner (limit 100 ps) and 86.6 ps at the fast one.

Whole run
---------

A whole run of the previous top at commit ``93ef049`` was stopped by the kernel's out-of-memory killer after 55 minutes, with its grid check done, while the new top's router (19 GB) and an ECO trial (17 GB) ran beside it. It left no report, and its IR log, written before the kill, read 2.69% on VDD.

The new top's whole run at commit ``8066219`` ran alone on 14 jobs and took 103 minutes, most of it in DRC (276 windows). It ends SIGNOFF FAIL. The checks that fail on the design are slack, electrical, clocks, IR, rtl and levels, each with its row in ``signoff/pending`` now. Macros, routing, DRC, LVS and constrained pass on the design, and failed only because their rows, written for the previous top, had nothing left under them.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 4118 s
           fail drop/VDD: 2.6666 % (at most 2), 18.7 mV at u_slice1 (223.128, 171.537)
           fail drop/VSS: 2.9756 % (at most 2), 20.8 mV at u_slice1 (223.128, 171.153)
   FAIL  drc          3 of 4 items passed, 6181 s
           fail pending/*: nothing fails under the pending row germander_pa:drc: remove the row
   SIGNOFF FAIL germander_pa (not signed off): 18 passed; failed: macros, routing, ir, drc, lvs, constrained; open: rtl, slack, clocks, electrical, levels

=============================== ====================== ======================
Check                           ``2ade122`` (old top)  ``8066219`` (new top)
=============================== ====================== ======================
setup, func, SS                 -167.0 ps, 1,011 ends  -102.2 ps, 214 ends
hold, shift, SS                 -525.9 ps, 171 ends    -89.4 ps, 35 ends
scan enable slew                3.11 ns                0.38 ns at 44 pins
clock slew at TT                99.6 ps at 116 pins    92.4 ps at 70 pins
macros                          fail                   pass
constrained                     fail                   pass
LVS                             62 shorts              pass
routing, DRC                    496 router violations  pass, 0
IR drop, VDD / VSS              1.02% / 0.95%          2.67% / 2.98%
=============================== ====================== ======================

The IR figures are not comparable. The earlier run used an earlier version of the command, and version 1.6d read 2.69% on the earlier top's grid as well. The drop peaks at ``u_slice1``'s supply pins, between the bump columns at 202.9 and 246.1 um.

The electrical check still counts 2,754 ports as unbuffered. They are the links that pass the top straight to a partition pin, and the command reads a partition as a macro, so it cannot see the partition's own port buffer behind each of them. The new ``checks/port_buffers.tcl`` reads the partitions' databases and finds exactly one buffer on each such pin (2,754 of 2,754), and it fails when one of them is swapped for an inverter. The item stands in ``signoff/pending`` with a reason that starts with ``tool:``.

In shift, hold now misses by 89.4 ps instead of 525.9 ps. The ``pclk`` registers were balanced to within 10 ps of the ``clk`` registers' mean on placement parasitics, and after routing they see the clock about 40 ps after it (668.4 against 629.2 ps at SS). The scan input's budget counts from the ``clk`` mean, and the flow repairs hold in ``func`` alone, where those paths are excepted, so nothing repaired them.

The rtl check
-------------

The cause of the ``rtl`` failures is now found. Synthesis stores some registers inverted (the D pin fed through an inverter, the register's value on ``QN``) under the register's own name, and the check reads a flop named after a register as holding it in its D pin's polarity. That is 10,182 of the slice's 12,476 flops, 1,237 of the reorder's and 2,939 of the top's. The reorder also has two register arrays whose merged write ports rename their words (72 registers without a partner). On a small case built for it, the comparison failed in the same way, and it passed once the inverted flops were renamed (``x_inverted_reg``) and arrays were mapped a word at a time (``memory -nowiden``). With both changes ``rtl`` passed by proof on freshly synthesized netlists of all three levels. The earlier two-register case had passed only because the check matched its registers by behaviour, which it cannot do at a partition's size.

ECO reroute
-----------

The ECO stage was tried again on the slice, with unchanged cells locked around legalization and only the nets of new or moved cells rerouted. The repair took 4 minutes and brought slow setup from -16.6 to +13.5 ps and fast hold from -9.7 to +4.0 ps, with 73 cells new or moved and 141 nets to route. The router still took 17.5 minutes for pin access over the whole partition and 50 minutes for its first pass (317 violations, against 1,799 before), and the run was stopped in its second pass. In OpenROAD the router's first three passes build every window however few nets are open, so a slice ECO costs about two and a half hours on three threads. That change is not in the repository.

What did not run
----------------

The partitions were not rebuilt, so their rows in ``signoff/pending`` stand as before. The top has no repair after routing. DRC of the new top was part of the whole run and is given there.
