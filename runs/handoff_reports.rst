Hand-off reports
================

These are excerpts of the reports that ``make handoff`` wrote from the routed database ``/work/main/build/layout/results/asap7/pme/base/6_final.odb`` (sha256 ``ee6aa0d439164e5a``), with power and supply drop from sign-off run ``pme``. The scripts were those of commit ``b36ce15``. ``make handoff-excerpts`` writes this part again from the reports in ``build/handoff/reports/``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Capture clock
     - Endpoints
     - Failing
     - Worst (ps)
     - Total negative (ps)
   * - func
     - setup, SS
     - ``clk``
     - 24830
     - 0
     - 19.1
     - 0.0
   * - func
     - setup, SS
     - ``cfg_clk``
     - 795
     - 0
     - 200.2
     - 0.0
   * - func
     - setup, SS
     - ``none``
     - 2
     - 0
     - 741.2
     - 0.0
   * - func
     - hold, FF
     - ``clk``
     - 24828
     - 0
     - 13.2
     - 0.0
   * - func
     - hold, FF
     - ``cfg_clk``
     - 793
     - 0
     - 16.0
     - 0.0
   * - shift
     - setup, SS
     - ``clk``
     - 25626
     - 0
     - 498.4
     - 0.0
   * - shift
     - hold, FF
     - ``clk``
     - 25622
     - 0
     - 13.2
     - 0.0

Path groups, func, setup at SS:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2out                 7        0      393.1          0.0
   in2reg               192        0       75.9          0.0
   reg2out              127        0       59.5          0.0
   reg2reg            25172        0       19.1          0.0
   path delay             2        0      741.2          0.0
   cfg_clk               10        0      278.1          0.0
   clk                  137        0       45.6          0.0

Worst path, func, setup at SS:

.. code-block:: text

   Startpoint: u_mark_bitmap.frontier[18]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_mark_bitmap.mark_ready$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: reg2reg
   19.1   slack (MET)

Path groups, func, hold at FF:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2reg               186        0       16.6          0.0
   reg2out              127        0       44.8          0.0
   reg2reg            25172        0       13.2          0.0
   cfg_clk               10        0      130.5          0.0
   clk                  137        0       85.8          0.0

Worst path, func, hold at FF:

.. code-block:: text

   Startpoint: u_match_reporter.g_event_slot[0].slot_q[29]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scanner.g_mark_queue[2].to[26]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: reg2reg
   13.2   slack (MET)

Ports
-----

The worst port of each bus in mode func, from ``ports_func_ss.rpt`` and ``ports_func_ff.rpt``, in ps. The budget is the input or output delay of the constraints, and the setup and hold columns give the pin time: the setup or hold time of an input, and the clock-to-output delay of an output.

.. code-block:: text

   bus              ports dir     budget   setup   slack    hold   slack
   cfg_phase            1 input    450.0  -161.9   197.2   157.5    21.6
   m_axis_tdata        64 output   450.0   638.9   148.4   258.9    44.8
   m_axis_tlast         1 output   450.0   654.6   117.9   288.7    87.2
   m_axis_tready        1 input    450.0    -9.7    51.5   147.3    29.7
   m_axis_tuser         1 output   450.0   654.9   117.6   288.9    87.4
   m_axis_tvalid        1 output   450.0   713.0    59.5   297.3    95.8
   mbist_done           1 output   450.0   646.6   133.4   290.3    76.2
   mbist_fail           1 output   450.0   636.3   143.7   282.2    68.1
   mbist_start          1 input    450.0  -135.7   177.4   149.4    27.5
   rst_n                1 input        -       -   393.1       -       -
   s_axil_araddr       16 input    820.0  -110.3   694.1   146.8    24.0
   s_axil_aresetn       1 input        -       -   526.2       -       -
   s_axil_arready       1 output   820.0       -   554.1   295.9    93.9
   s_axil_arvalid       1 input    820.0   -79.9   662.1   113.2    58.1
   s_axil_awaddr       16 input    820.0  -121.4   704.2   146.1    24.8
   s_axil_awready       1 output   820.0       -   555.3   282.6    80.6
   s_axil_awvalid       1 input    820.0  -160.9   743.4   150.2    20.9
   s_axil_bready        1 input    820.0    70.3   511.7    59.1   112.4
   s_axil_bresp         2 output   820.0   781.8   558.1   329.6   136.4
   s_axil_bvalid        1 output   820.0   838.0   488.6   318.9   117.0
   s_axil_rdata        32 output   820.0   786.4   540.2   292.5    92.4
   s_axil_rready        1 input    820.0   -18.2   601.1    91.4    79.8
   s_axil_rresp         2 output   820.0   734.6   592.0   306.8   113.6
   s_axil_rvalid        1 output   820.0   866.9   459.7   314.2   112.3
   s_axil_wdata        32 input    820.0    22.7   559.1   146.2    25.1
   s_axil_wready        1 output   820.0       -   544.8   289.1    87.1
   s_axil_wstrb         4 input    820.0  -141.0   724.5   149.8    21.4
   s_axil_wvalid        1 input    820.0  -132.0   714.6   143.7    27.4
   s_axis_tdata        64 input    360.0  -126.1   258.5   155.2    21.6
   s_axis_tkeep         8 input    360.0  -131.9   263.9   153.9    23.0
   s_axis_tlast         1 input    360.0  -131.0   263.2   154.0    22.8
   s_axis_tready        1 output   360.0   781.5    81.0   276.8    62.7
   s_axis_tuser        17 input    360.0  -145.2   276.9   156.9    20.0
   s_axis_tvalid        1 input    360.0  -135.2   267.5   153.7    23.0
   scan_in             16 input    450.0  -107.1   149.3   160.8    16.6
   scan_out            16 output   450.0   697.4    75.1   279.1    65.0

In mode shift the least port slack is 498.4 ps for setup at SS (``rst_n``) and 16.7 ps for hold at FF (``scan_in``).

Clocks
------

Clock sinks at SS, from ``clocks_ss.rpt``:

.. code-block:: text

   clock: slow corner, wires from SPEF build/handoff/pme_ss.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        81     355.6     363.6     370.4      14.9
   cfg_clk  gated         292     358.4     366.8     373.2      14.9
   cfg_clk  gates          10     178.7     273.8     300.1     121.3
   clk      ungated      2143     349.9     362.5     398.1      48.2
   clk      gated        9360     350.3     368.5     388.4      38.1
   clk      gates         137     112.9     265.3     322.3     209.4
   clk      macros         10     316.3     352.3     407.0      90.7
   registers: insertion 349.9 to 398.1 ps, skew 48.2 ps (limit 60.0)
   PASS

Clock sinks at FF, from ``clocks_ff.rpt``:

.. code-block:: text

   clock: fast corner, wires from SPEF build/handoff/pme_ff.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        81     191.1     197.0     200.8       9.7
   cfg_clk  gated         292     193.8     199.9     203.9      10.1
   cfg_clk  gates          10     101.3     153.8     168.8      67.6
   clk      ungated      2143     194.8     202.0     218.9      24.1
   clk      gated        9360     193.9     204.5     214.2      20.3
   clk      gates         137      68.9     153.9     182.8     113.9
   clk      macros         10     190.5     200.8     216.1      25.5
   registers: insertion 191.1 to 218.9 ps, skew 27.8 ps (limit 60.0)
   PASS

Power and supply drop
---------------------

Sign-off run ``pme``: 61.93 mW on the run test=workload, mode func, corner TT.

.. list-table::
   :header-rows: 1

   * - Component
     - Power (mW)
     - Share
   * - internal
     - 34.41
     - 55.6%
   * - switching
     - 2.17
     - 3.5%
   * - leakage
     - 1.35
     - 2.2%
   * - added to the memories
     - 24.00
     - 38.8%
   * - total
     - 61.93
     - 100%

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - clock
     - 2.88
     - 4.6%
   * - sequential
     - 3.53
     - 5.7%
   * - combinational
     - 0.57
     - 0.9%
   * - macro
     - 54.95
     - 88.7%
   * - pad
     - 0.00
     - 0.0%

Static drop from sign-off run ``pme``:

.. list-table::
   :header-rows: 1

   * - Rail
     - Cell pins
     - Worst (mV)
     - Worst (%)
     - Mean (mV)
     - 99th percentile (mV)
   * - VDD
     - 186041
     - 7.16
     - 1.022
     - 1.50
     - 2.80
   * - VSS
     - 186041
     - 7.63
     - 1.089
     - 2.08
     - 3.85

View checks
-----------

Abstract, timing views and netlists (view_check.rpt), passed:

.. code-block:: text

   View checks of /work/main/build/layout/results/asap7/pme/base/6_final.odb
   DEF: 315 pins, 110 VDD and 94 VSS straps on M9
   LEF: 315 of 315 signal pins equal to the DEF's in layer, shape and direction
     210 pins on the west edge on M4
     68 pins on the east edge on M4
     37 pins on the south edge on M5
   LEF: VDD has 44 shapes, 44 of them on its own M9 straps in the DEF
   LEF: VSS has 36 shapes, 36 of them on its own M9 straps in the DEF
   Liberty ss: 315 pins, m_axis_tdata clock-to-output 557.6 ps
   Liberty tt: 315 pins, m_axis_tdata clock-to-output 386.5 ps
   Liberty ff: 315 pins, m_axis_tdata clock-to-output 290.8 ps
   Netlist: 60178 instances for the database's 60178, 0 of them missing or of another cell
     63615 signal nets for the database's 63615
   Physical netlist: 186041 instances for 186041, VDD and VSS declared
     63615 signal nets for the database's 63615
   PASS

Timing model at SS (arcs_ss.rpt), passed:

.. code-block:: text

   Timing model build/handoff/pme_ss.lib against /work/main/build/layout/results/asap7/pme/base/6_final.odb at SS, limit 10 ps
   setup      366 arcs, largest difference    -0.0 ps at s_axis_tuser[15] rise, 0 over the limit
   hold       366 arcs, largest difference    -0.0 ps at s_axil_bready rise, 0 over the limit
   late out   222 arcs, largest difference    +6.7 ps at m_axis_tdata[53] rise, 0 over the limit
   early out  222 arcs, largest difference    +7.6 ps at m_axis_tdata[53] rise, 0 over the limit
   68 arcs skipped, scan outputs and ends with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall} {scan_out[15] rising_edge} {scan_out[15] rising_edge}
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out m_axis_tdata[53]       rise     519.1     526.7      +7.6       4.1
   early out m_axis_tdata[7]        rise     524.7     532.2      +7.5       4.0
   early out m_axis_tdata[15]       rise     524.2     531.3      +7.1       5.3
   early out m_axis_tdata[28]       rise     501.3     508.3      +7.0       4.4

Timing model at FF (arcs_ff.rpt), passed:

.. code-block:: text

   Timing model build/handoff/pme_ff.lib against /work/main/build/layout/results/asap7/pme/base/6_final.odb at FF, limit 10 ps
   setup      366 arcs, largest difference    -0.0 ps at scan_in[9] rise, 0 over the limit
   hold       366 arcs, largest difference    +0.0 ps at s_axil_wdata[13] rise, 0 over the limit
   late out   222 arcs, largest difference    +2.9 ps at m_axis_tdata[53] rise, 0 over the limit
   early out  222 arcs, largest difference    +3.4 ps at m_axis_tdata[53] rise, 0 over the limit
   68 arcs skipped, scan outputs and ends with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall} {scan_out[15] rising_edge} {scan_out[15] rising_edge}
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out m_axis_tdata[53]       rise     274.8     278.3      +3.4       4.1
   early out m_axis_tdata[7]        rise     277.4     280.8      +3.4       3.9
   early out m_axis_tdata[15]       rise     277.2     280.4      +3.2       5.1
   early out m_axis_tdata[28]       rise     266.4     269.5      +3.1       4.3

.. end of the excerpts

Notes on layout base4
---------------------

The abstract had no supply pins. Since the bump landings were left as their
net's straps (sign-off run ``full2``), M9 holds no square landings, and the
abstract's search for squares found none. VDD and VSS were written with empty
ports, and M9 was blocked over the whole block. The landings are now placed
from the bump pattern of the floorplan, and each net's M9 straps inside its
own landings become its pins. The comparison with the DEF fails on the old
abstract (``LEF pin VDD has no shape``) and passes on the new one.

.. list-table::
   :header-rows: 1

   * - Abstract of layout base4
     - Before
     - After
   * - VDD pin shapes
     - 0
     - 44, in 11 landings
   * - VSS pin shapes
     - 0
     - 36, in 12 landings
   * - M9 obstruction rectangles
     - 1, the whole block
     - 36, around the landings

The timing models fail their comparison with the block's own timing at the
outputs. At SS and FF the 366 setup and 366 hold arcs of the inputs agree
within 0.1 ps, but the clock-to-output arcs leave out most of the net from an
output's driver to its pin. The worst are the AXI4-Lite responses on the west
edge, whose port buffers sit far from their pins. The buffer of
``s_axil_bresp[1]`` stands at x = 199 um, and its 209 um of wire take 125 ps
at SS. In a single extra run, the SS model was compared once more with the
output nets left out of the SPEF. The worst difference then fell from 193.8 to
48.8 ps and the late arcs over 10 ps from 91 to 12, so the port net is most of
the difference. That run is not part of ``make handoff``. The check fails
until the port buffers sit at their pins or the models carry the port nets.

``make handoff`` took 4 minutes 8 seconds from an empty folder with one job
and two threads, and 23 seconds when only the two failed checks ran again.
The reports above were written from the copy of layout base4, because layout
run ``fix1`` wrote a ``6_final.def`` of the same content (sha256
``6865783ace72bee6``) and a later layout run was writing the base folder
again.

Not run: the equivalence proof of ``pme.v``, ``make -j handoff``, and the
reports from the default sign-off folder ``build/signoff/pme``, which holds
no power or drop results.
