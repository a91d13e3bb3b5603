First synthesis and the window depth
====================================

The three levels were synthesized at the slow corner with the project flow at commit ``4111432`` (``make synth-<level>``, in scratch build folders for 32 and 96), once for each window depth of 32, 64 and 96 (``WINDOW_DEPTH`` in ``pa_pkg``). The counts are standard cells after mapping, before placement, from ``synth_stat.txt``.

============ ============================= ============================= ============================= ==================
Depth        Slice cells / flops / um2     Reorder cells / flops / um2   Top cells / flops / um2       Whole design
============ ============================= ============================= ============================= ==================
32           31,331 / 11,888 / 5,356       18,999 / 5,357 / 2,829        23,876 / 5,700 / 3,690        168,199 cells
64           37,314 / 12,886 / 6,087       22,850 / 7,123 / 3,598        23,875 / 5,710 / 3,694        195,981 cells
96           42,979 / 13,884 / 6,801       27,357 / 8,889 / 4,414        23,892 / 5,720 / 3,695        223,165 cells
============ ============================= ============================= ============================= ==================

The whole design counts four slices, the reorder and the top. The required size is about 120,000 placed cells (slice 22,000, reorder 18,000, top 14,000). Every depth is above it, and 32 comes nearest, so ``WINDOW_DEPTH`` is set to 32. The window depth moves the slice as well as the reorder, because each slice keeps a tag table of ``WINDOW_DEPTH`` entries.

The slice is the reason for the excess. Its largest modules at depth 64 were the return writer (14,700 cells, with the two staging registers and the tag table) and the vertex buffer (12,500 cells, twelve 512-bit entries). Both are the function that the specification asks for (two staging registers, at least twelve buffer entries). The top is about 10,000 cells over its estimate, mostly in the crossbar (19,700 cells at depth 64), whose source and destination registers alone hold 4,100 flops. Nothing was padded and no function was cut.

The tube workload keeps its figure at depth 32: 1,146 triangles per 1,000 cycles, the same as at 64 (bench build of the depth-32 RTL, run ``test=workload``).

The placed total at depth 32 is 182,818 cells (see the record of the final placement). It grows further with the clock trees and hold buffers, which were not built yet.
