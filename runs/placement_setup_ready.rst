Slice placement and the setup ready path
========================================

The first placement of the slice ran at window depth 64 with the RTL of commit ``4111432`` (``make place-pa_slice``, four threads). The reorder placed in the same session with no violation (worst slack +35.9 ps, 54.4% utilization).

The slice missed badly::

   level pa_slice, placed, slow corner, derate 0.95 early and 1.05 late
   wns -290.5 ps
   tns -49021.1 ps
   Startpoint: setup_ready (input port clocked by clk)
   Endpoint: u_assembler.u_vertices/reserved[3]_reg
     680.0  680.0 ^ input external delay
   ...
                            1218.3   data arrival time
                            -290.5   slack (VIOLATED)

The path starts at the die pin, so it has 320 ps inside the slice after the 680 ps budget outside it (the constraints document derives it). ``setup_ready`` decided the advance of the output register, and the advance reached the pops of the assembler's queues and the vertex buffer's reservation count, 228 endpoints in all. Before placement the same path already missed by 143 ps.

The fix was in the RTL (commit ``ddc9c7f``): a two-entry output stage, a port register and a skid register, with the stage above waiting on the skid register's valid flop alone. ``setup_ready`` now reaches 8 endpoints and the clock-gate enables of the two registers.

============================= ============ ============
Slice, slow corner            Before       After
============================= ============ ============
Worst slack from setup_ready  -143.2 ps    +102.5 ps
Endpoints from setup_ready    228          8
Cells after synthesis         37,314       39,490
============================= ============ ============

The figures after the fix are from synthesis, not from placement. The next placements are in the depth-32 record. The cost is one 512-bit register and its gate in each slice (532 flops).
