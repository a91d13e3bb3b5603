Placement of every level at window depth 32
===========================================

The three levels were built from a clean build folder with the RTL of commit ``ffa0683`` and the flow of commit ``4531342`` (``make BUILD=build/final abstract-pa_slice abstract-pa_reorder place-germander_pa``; three, two and six threads). The top read the partitions' views written from these placements, one corner a session.

================ =================== ============ ============== =========== ============================================================
Level            Die (um)            Cells        Utilization    Slack       Worst path
================ =================== ============ ============== =========== ============================================================
``pa_slice``     111.024 x 169.560   33,869       53.6% / 55.0%  +36.3 ps    ``setup_ready`` to the output stage's clock-gate enable
``pa_reorder``   46.656 x 169.560    19,424       54.0% / 54.7%  +82.0 ps    ``u_intake/region_slice`` to the ``alloc_region1`` port
``germander_pa`` 527.040 x 257.040   27,918       spine 10.4%    +55.8 ps    ``scan_in[9]`` to a crossbar destination flop
================ =================== ============ ============== =========== ============================================================

Cells are placed standard cells without taps (1,874, 1,561 and 4,285 taps). Utilization is at the floorplan and placed, as the floorplan check computes it, taps included. Slack is setup at the slow corner with 5% derates, 30 ps of uncertainty, ideal clocks and placement parasitics; WNS and TNS are 0 at every level. No cell is SLVT. The whole design holds 182,818 placed cells (four slices, the reorder and the top). The top's slack stops at the partition views, so paths inside the partitions are those of the partition runs.

The slow-corner report of the top (excerpt)::

   level germander_pa, placed, slow corner, derate 0.95 early and 1.05 late
   wns 0.0 ps
   tns 0.0 ps
   worst slack 55.8 ps
   Startpoint: scan_in[9] (input port clocked by clk)
   Endpoint: u_crossbar/vertex_data[2046]_reg

The scan input's path is a func-mode path through the chain's first flop, and the crossbar's own register paths meet with more margin. The floorplan check (``flow/check_floorplan.tcl``) passes at all three levels on these databases: partitions within 1.5 points of 53% at the floorplan, banks fixed in their corners and orientations, pins on their edges, channels blocked, routing layers set, two chains of 6,238 flops in each slice.

The spine's routability (review finding R12) was judged by a global route of the same placed top in a scratch session (``global_route`` on the placed database, four threads, 20 minutes): no overflow on any layer, with M2, M4 and M6 at 30%, 30% and 26% of their resources. That session's script is not yet part of the flow.

What was not run: clock trees, hold repair, detailed routing, extraction, the shift mode's timing after placement, power and drop analysis, DRC and LVS. The placed cell count is 52% over the required 120,000, as the synthesis record explains.
