Scan enable tree removed by placement
=====================================

The scan stitch runs after the first global placement and builds the scan
enable tree itself: one trunk buffer per chain and one leaf buffer for every
24 flops, placed at the centre of their loads. In run try2 the timing-driven
global placement that follows began by removing buffers, and took the whole
tree with it::

   [INFO RSZ-0026] Removed 585 buffers.

Placement repair then rebuilt only what the slew limits asked for, so the
enable reached most flops through long, unbalanced nets, and the scan outputs
lost the buffers that the stitch had moved onto the chains.

The stitch now marks every cell it adds (trunk and leaf buffers, scan output
buffers and the lockup latch) do-not-touch. In run try3 the same step removed
only the netlist's own buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers removed at global placement
     - Scan enable tree
   * - try2
     - 585
     - lost
   * - try3
     - 41
     - 16 trunks, 504 leaves

Both runs stitched 16 chains of 756 or 757 flops, with one lockup latch where
chain 0 passes from the configuration clock to the core clock. Shift timing
was not run.
