The sustained throughput window, and the flat checks' order of parasitics and constraints
=========================================================================================

This record follows "Slew at the top's load pins, and the slice revision's beat gate enable". It carries two changes: the bench's throughput window (``84ab8d6``) and the order in which the flat checks read parasitics and constraints (``f7f5eba``). No RTL, flow or layout changed; every layout read here is the build of ``6554d1d`` with the top's repair after routing, slew step and final stage of ``886eaa8``, and the top's revision built at ``886eaa8``.

The throughput window
---------------------

The bench's ``run_tube`` counted triangles from the 16th batch that ends at setup to the (count - 8)th. The connectivity store holds 2,045 entries: 21 list batches of 96 entries, or 60 strip batches of 34. In the list mesh of 64 batches the last descriptor was taken when about 42 batches had ended. From then on no return write met the slices' reads, and the remaining batches ran at the setup links' rate. The figure of 731 therefore mixed the sustained rate with the drain.

The window now opens at the 16th batch end, as before, and closes at the last batch end before the first beat of the run's last descriptor is taken. The run fails when the window spans fewer than 24 batches, or when the window is never reached. The list mesh now runs 128 batches instead of 64. The tube workload keeps its 128 batches, so the stimulus of the power workload is unchanged, and so is ``bench_cycles`` (4,049).

.. code-block:: text

   bench at 84ab8d6 (signoff run --only bench --record, every level and revision):
     workload   2414 triangles in 2104 cycles between batch 16 and batch 91, last descriptor at cycle 2865
                FIGURE triangles_per_kcycle 1147          (1146 with the old window)
     list_mesh  2923 triangles in 4388 cycles between batch 16 and batch 106, last descriptor at cycle 5751
                FIGURE list_triangles_per_kcycle 666      (731 with the old window, 64 batches)

Trials on a copy of the bench, built with the same Verilator command, changing only the batch count:

.. code-block:: text

   list mesh,  64 batches: 664 over 26 batches (16 to 42)
   list mesh, 128 batches: 666 over 90 batches (16 to 106)      <- the bench's run
   list mesh, 240 batches: 666 over 202 batches
   workload,  128 batches: 1147 over 75 batches (16 to 91)      <- the bench's run
   workload,  256 batches: 1144 over 203 batches (16 to 219)
   list mesh,  48 batches: BENCH FAIL, "throughput window spans 10 batches, under 24, before the last descriptor"
   list mesh,  36 batches: BENCH FAIL, "throughput window was not reached (last descriptor taken at cycle 1335)"

The last two are the window check failing on bad input. The list mesh sustains 666 triangles per 1,000 cycles against 1,000 and stays a listed miss. The bench offers each batch's vertices on its return link from 30 cycles after the batch's last descriptor beat is taken, as fast as the link takes them. The interface description's condition is returns offered as fast as the links take them. A trial on the same copy with the returns offered from the cycle in which the last descriptor beat is taken gives 662 for the list mesh (batch 16 to 105) and 1,147 for the tube workload. The bench keeps its 30 cycles, so the power workload's stimulus stays as it was.

The whole runs of the top and its revision were run again at ``89ea47b``, on the layouts named above, with ``-j 7`` each and side by side, in 60 minutes:

.. code-block:: text

   germander_pa      SIGNOFF OPEN, 28 passed; open: electrical (tool: port buffer row), goals (list mesh 666)
                     setup +2.6 ps, hold +3.9 ps, power 154.15 mW, IR 1.58%, DRC clean, mutants 30 of 30 and 20 of 20
   germander_pa_eco  SIGNOFF OPEN, 29 passed; open: electrical (tool: port buffer row), goals (list mesh 666)
                     setup +5.2 ps, hold +4.2 ps, power 154.29 mW, 0.64% of cells changed

The partitions and their revisions were run again at ``9cbceb4`` on their unchanged layouts, side by side (``-j 4`` for the slices, ``-j 3`` for the reorders), in 21 to 26 minutes:

.. code-block:: text

   pa_slice        SIGNOFF PASS, 29 passed, +12.4 / +4.5 ps, IR 0.48%, 31.29 mW, record passes
   pa_reorder      SIGNOFF PASS, 29 passed, +50.4 / +3.4 ps, IR 0.33%, 12.75 mW
   pa_slice_eco    SIGNOFF PASS, 30 passed, +6.3 / +3.3 ps, 0.48% of cells changed
   pa_reorder_eco  SIGNOFF PASS, 30 passed, +19.3 / +4.6 ps, 0.02% of cells changed

The top's base run had ended SIGNOFF FAIL at ``886eaa8`` only on the slew row removed since. Gate-level simulation and mutants passed with the longer list mesh. The ``tool:`` port buffer rows list the same 2,194 ports as before.

The flat checks' order of parasitics and constraints
----------------------------------------------------

The worst flat setup path at ``886eaa8`` starts at ``ret3_data[109]``. Its input budget counted from ``u_slice0/read_data[0]_reg``, whose clock arrived at 660.8 ps at the slow corner, 50 ps after the design's mean of 610.3 ps. The SDC's port budgets choose the register nearest the clock's mean arrival when the SDC is read. The flat session read the SDC before the parasitics, so it chose that register from latencies without wire delay. Sign-off reads the parasitics, then the SDC, then the parasitics again. The flat session now does the same, and its report names the reference register.

.. code-block:: text

   make checks at f7f5eba on the layout of 886eaa8 (old order at 886eaa8 in brackets)
     reference for clk: u_slice0/u_assembler.u_output/hold0[144]_reg/CLK, 654.8 ps at SS
     flat setup, slow corner: -23.4 ps, TNS -390.3 ps   [-29.4 ps, TNS -786.5 ps]
       top -1.5, u_reorder +65.9, u_slice0 -21.9, u_slice1 -19.1, u_slice2 -13.8, u_slice3 -23.4
     flat hold, fast corner:  -8.3 ps, TNS -193.3 ps    [the same]
     revision, flat setup at SS: -8.0 ps, TNS -13.3 ps   [-10.1 ps, TNS -39.3 ps]
     revision, flat hold at FF:  -7.1 ps, TNS -155.4 ps  [the same]

The return inputs into the slices still miss setup in the flat design. The worst path crosses 94 ps of the top (port buffer and 42.9 ps of wire, 132.9 ps of slew at the slice's pin) and two of the slice's hold delay cells (160.5 and 132.0 ps). It is captured by a register of the slice's gated beat clock at 571.7 ps, 83 ps before the reference. The slice's own run sees its pin driven with a BUFx2's slew, and the top's run sees the slice's timing view, so neither shows the slew at the pin. Two trials in the flat session of ``f7f5eba`` (in memory, nothing written back) point to the fix:

.. code-block:: text

   slow corner, the top's 556 return port buffers (all BUFx6f) resized, wires as extracted:
     BUFx12f: setup WNS -20.3 ps, TNS -269.9 ps
     BUFx16f: setup WNS -23.6 ps, TNS -400.7 ps (the larger cell's input pin and its own delay take back what the sharper edge gains)
   fast corner, hold from every return port: worst +37.4 ps, ret3_tag[4] into u_slice3/u_writer/beat_tag[4]_reg, through one hold cell

A stronger driver does not help, because the 42.9 ps of wire sets the slew at the slice's pin. At the fast corner the return inputs hold by 37 ps or more in the flat design, so the slice's hold cells on them are more than the flat design needs there. The fix is not made here. The likely ones are a slice revision that takes the second hold cell off the return data inputs, under a hold budget drawn from the flat figures, or repeaters on the top's return nets.

``.ci/run`` from a fresh clone with an empty home folder ended without error at ``aa07281`` (11 minutes 19 seconds) and at ``c910273`` (10 minutes 42 seconds). The commit after it changes only this record.
