Clock trees and the first routing of every level
=================================================

Every level was taken from its placement through the clock tree, timing repair with the tree built, and global routing, with the flow of commits ``d22bc15`` to the README's commit on the RTL of commit ``2b43d95``. The partitions were run by ``make THREADS=4 final-<partition>`` (five and six threads in the routing stage). The top was run stage by stage against the partitions' clock-tree-stage views (``ABSTRACT_SOURCE=cts``), so that it could start before the partitions were routed. Detailed routing was still running at every level when this record was written, so no level has a GDS or a whole sign-off run yet.

Clock trees
-----------

The first trees hung each memory's clock pin on the nearest leaf of the register tree. The leaf then drove the memory pin's 25 fF through up to 58 um of wire, and the memories saw the clock 60 to 120 ps after the registers. The 50 ps hold of their 138 inputs took 6,514 buffers in the slice before the repair ran out of its buffer budget::

   [INFO RSZ-0046] Found 4943 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7328 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hanging the memories two levels higher left 122 of the reorder's write-data inputs short of hold at global route, because the connectivity banks' write registers sit behind a clock gate and see the clock about 45 ps before the register mean. The memories are now clocked from a buffer at the clock port, ahead of every register, and their inputs met hold before any repair (+30.9 ps at the fast corner on the reorder's worst write-data input).

That branch first ran unbuffered from the port to a buffer beside each memory. On the slice's global routes the 200 um to an upper bank took 245 ps at the fast corner, against 83 ps estimated on M5 at placement, and 512 write-data inputs missed hold by up to 78.8 ps (total -26,207 ps)::

   4   77.7   13.7   22.4   66.5 ^ clkbuf_memory_root/Y (BUFx12f_ASAP7_75t_L)
   1   25.6   30.9  244.6  311.1 ^ clkbuf_memory_0/Y (BUFx12f_ASAP7_75t_L)
                                  -78.8   slack (VIOLATED)

The branch now has a buffer every 60 um (two to five for each bank), and the slice was run again from its clock tree. The reorder's run kept the unbuffered branch, whose 150 um met hold on its global routes.

The tree stage also showed that the partitions' port budgets did not allow for clock gates. A clock gate sees the clock about 185 ps before the registers that set the budgets' reference, and ``setup_ready`` drives the output stage's gate enables through two gates::

   Startpoint: setup_ready (input port clocked by clk)
   Endpoint: u_assembler.u_output/u_setup_gate.u_icg
     680.0 1128.7 ^ input external delay
                       -203.1   slack (VIOLATED)

The spine inputs and the setup readies now get 400 ps outside (the constraints document derives it), and the slice met setup before repair.

=================== ====================== ====================== ============== =============
Level               Tree built, slow setup Repaired, slow setup   Repaired, fast Hold buffers
                    / fast hold (ps)       / hold (ps)            hold (ps)
=================== ====================== ====================== ============== =============
``pa_slice``        -5.1 / -30.3           +2.9 / +1.1            +3.9           5,639
``pa_reorder``      -76.9 / -41.4          +5.3 / +28.4           +6.0           1,787
``germander_pa``    -468.8 / -81.1         -196.8 / +14.2         -19.7          1,182
=================== ====================== ====================== ============== =============

Slack is from placement parasitics with the clocks propagated, 5% derates and 30 ps and 8 ps of uncertainty. The partitions' mean register latency is 277.3 ps (slow) and 172.8 ps (fast) in the slice and 256.3 ps and 159.6 ps in the reorder, measured without the clock port's driving cell as the views are written.

The slice's hold buffers are mostly on scan links between neighbouring flops of differently gated branches and on the vertex buffer's shift between its entries. On the first tree, 1,220 of the 2,001 endpoints below 8 ps of hold slack at the fast corner were scan inputs, 498 memory inputs and 283 data inputs. Every placed count stays under the partition limits (40,400 slice cells against 44,000, 22,326 reorder cells against 36,000).

The top
-------

The top's own tree reached its registers at a mean of 584 ps (slow), and the partitions' registers, behind a 19-buffer branch and their own trees, up to 91 ps later (mean of the two corners). The balancing loop put 17 delay buffers in and ended at round 8 with every partition within 15 ps of the top's mean latency of 750.5 ps, judged at the mean of the two corners. A first version of the loop balanced the slow corner only and oscillated between rounds, which left the partitions 67 ps late at the fast corner.

The flat timing check of the placed design showed that the slices' scan outputs crossed up to 450 um of spine to the west edge without a buffer (-452 ps), because placement keeps every link between a port and a partition pin unbuffered and repair does not buffer a net that a partition drives. The tree stage now lays a buffer every 60 um on those links (52 buffers), and ``scan_out`` keeps 10% of the period in ``func``, in which it carries no data. The top's worst setup path in this run is still that output at -196.8 ps, because the run read the constraints before that change. A path from ``scan_in`` into the APB flops' scan inputs was timed against the short ``pclk`` tree (-112.8 ps) and is now removed by a false path with its reason.

The top's worst hold miss is on the links that pass the top unbuffered into a slice (``setup3_ready`` into ``u_slice3``, -19.7 ps at the fast corner). The slice was repaired for an input delay of 0 ps against its own registers, while at the top the input arrives with the top's registers, which the balance places within 15 ps of the slice's at the mean of the corners. That miss belongs in the partition's budget: a partition input needs a negative minimum input delay of at least the skew between the levels, so that its own hold repair covers it.

The top's 30,066 placed cells exceed its limit of 28,000. Synthesis gave 24,100, and the tree, the hold buffers and the port and wire buffers added the rest.

Routing
-------

The first global route of the partitions used the platform's setting, a quarter of every layer's tracks held back. It put 57% of M3's tracks to use and left M6 almost empty, and the detailed router's first pass over the reorder took 50 minutes on four threads and ended with 7,553 violations, mostly end-of-line keep-outs and spacing on M2 and M3. Holding back 45% of M2 and M3 and 20% above moved wire up to M4 and M5 (the reorder's M5 use rose from 25% to 40%), with no overflow in the reorder and 84 overflowing edges of 1.6 million in the slice, which the router is left to take up. The first pass over the reorder then ended with 6,470 violations, a small gain. The top keeps the platform's quarter, because with 45% held back on M2 its spine's global route was still overflowing after twelve extra passes.

==================== ============== ================ ================ ========================================
Level                Global route   Before repair,   Repaired, slow   Detailed route
                     overflow       slow / fast (ps) / fast (ps)
==================== ============== ================ ================ ========================================
``pa_reorder``       0              -39.3 / +0.3     +8.0 / -8.0      6,470, 681 and 478 violations after
                                                                      the first three passes, running
``pa_slice``         58 edges       -169.8 / -17.5   running          not reached
``germander_pa``     0              -655.8 / -97.4   running          not reached
==================== ============== ================ ================ ========================================

The slow figure is the worst setup slack at the slow corner and the fast figure the worst hold slack at the fast corner, on the global routes. The slice's worst setup path before repair is its ``read_data`` output, whose gated port register drives a long wire through a small inverter (-169.8 ps), and the repair that follows global routing was working on it. The top's global route needed 34 extra passes to clear its overflow, and its timing on those routes is far from closure: the crossbar's paths from source to destination register miss setup by up to 655.8 ps at the slow corner (total -258,597 ps), and hold misses by up to 97.4 ps at the fast corner::

   Endpoint                               Delay   Delay   Slack
   u_crossbar/vertex_data[915]_reg/D (SDFHx1_ASAP7_75t_R) 1585.73 2241.56 -655.84 (VIOLATED)
   u_crossbar/vertex_data[923]_reg/D (SDFHx1_ASAP7_75t_R) 1594.51 2209.73 -615.21 (VIOLATED)

The placement's repeaters on the 512-bit broadcast buses were sized for the estimated wire of every layer, and the global routes carry many of those nets on M2 and M3 with detours around the congestion. The buses need their own layers, M4 to M7, before global routing, and the spine's congestion needs its cause found on the congestion map before the next run. The repair on these routes was still running when this record was written.

The scan shift and four-state simulations were run again on this pass's placed netlists, with the stretched core reset in the top: the scan shift passes all 14 chains (the top's chains hold 2,892 to 7,126 flops, two of them inverting), and in the four-state run every control output is known from ``clk`` edge 3 and ``pclk`` edge 1, with the return readies first high at ``clk`` edge 57.

Not run, or not finished: detailed routing at every level, extraction, GDS, the partitions' final views, every whole ``signoff run``, the flat timing and skew checks on routed data, power and drop analysis, DRC and LVS. The scan shift and four-state simulations have not been run on routed netlists.
