Synthesis size and the copy width
=================================

The first synthesis of the full RTL (commit ``8c50e58``, ``COPY_WIDTH`` = 32)
gave 46,454 cells against the plan's estimate of 50,000. The copy width is the
parameter that moves the size most, and 32 is the widest value accepted, so it
already comes nearest 50,000 and was kept. A width of 16 takes about 1,300
cells out of the copy engine and halves its copy rate.

The faster dynamic table build added about 5,600 cells to the decoder, and the
current RTL (commit ``f875055``) synthesizes to 52,438 cells. Both
counts are from ``make synth`` at the SS corner, before scan insertion and
repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - First synthesis
     - Current
   * - ``u_scanner``
     - 11,187
     - 10,279
   * - ``u_inflate``
     - 8,151
     - 13,835
   * - ``u_copy_engine``
     - 7,977
     - 8,205
   * - ``u_window``
     - 3,972
     - 3,993
   * - ``u_match_reporter``
     - 3,236
     - 3,252
   * - ``u_mark_bitmap``
     - 3,153
     - 3,090
   * - ``u_input_aligner``
     - 2,971
     - 3,158
   * - ``u_axil_slave``
     - 1,870
     - 1,881
   * - ``u_mbist``
     - 164
     - 169
   * - Top level and wrappers
     - 3,773
     - 4,586
   * - All cells
     - 46,454
     - 52,438

The first count of the scanner includes cells that synthesis later grouped
with the top level, so units do not compare one to one. The SLVT share is 0.8%
of cells after synthesis.
