Memory clock pins on the register tree
======================================

The memories' clock pins are taken off the clock before the tree is built
and hung on it afterwards, so that the tree builder does not give them a
tree of their own. The first script (run2) put each pin straight on the
nearest ungated leaf net. Those leaves lay up to 61 um away, and the
memories were clocked up to 94 ps after the register mean (placement
estimate, slow corner)::

   macro u_mark_bitmap.u_bitmap_odd.u_macro      595.2 ps,  +94.1 from the register mean
   macro u_window.g_bank[0].u_sram.u_macro       566.4 ps,  +65.3 from the register mean

A late memory clock takes setup slack from every read path and asks for more
hold on every input. Hold repair after the tree inserted 6,106 buffers.

Each memory now gets a twin of the nearest leaf buffer, on the same parent
net. In run3 the twin stood at the macro's pin, which put the long wire on
the parent net and delayed the leaf's siblings: register skew rose to 69 ps.
From run4 on, the twin stands beside its leaf buffer and drives the wire to
the pin itself, as a BUFx12f where that wire is over 30 um long.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin connection
     - Register skew (ps)
     - Macro offsets (ps)
     - Hold buffers after the tree
   * - run2
     - nearest leaf net
     - 57.6
     - +25 to +94
     - 6,106
   * - run3
     - twin at the pin
     - 68.7
     - +10 to +72
     - 3,885
   * - run4
     - twin at the leaf
     - 27.5
     - +11 to +71
     - 4,971
   * - run8, routed
     - twin at the leaf
     - 52.8
     - -9 to +29
     - 4,601

The first three rows are placement estimates, which price clock wires at the
platform's 51 ohm/um. The last row is from the extracted routed layout at the
slow corner (``tests/clock_report.tcl``), where every memory lies within
30 ps of the register mean. At the fast corner the registers spread over
37 ps, and the memories lie within 25 ps of their mean.
