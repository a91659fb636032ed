Hand-off reports
================

These are excerpts of the reports that ``make handoff`` wrote from the routed database ``/work/main/build/layout/results/asap7/pme/g1200s/6_final.odb`` (sha256 ``4949e07ecfa055c2``), with power and supply drop from sign-off run ``pme_g1200s``. The scripts were those of commit ``4bdc0b8``. ``make handoff-excerpts`` writes this part again from the reports in ``build/handoff_g1200s/reports/``.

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
     - 25045
     - 0
     - 2.8
     - 0.0
   * - func
     - setup, SS
     - ``cfg_clk``
     - 827
     - 0
     - 106.3
     - 0.0
   * - func
     - setup, SS
     - ``none``
     - 2
     - 0
     - 554.3
     - 0.0
   * - func
     - hold, FF
     - ``cfg_clk``
     - 825
     - 1
     - -1.3
     - -1.3
   * - func
     - hold, FF
     - ``clk``
     - 25043
     - 0
     - 10.7
     - 0.0
   * - shift
     - setup, SS
     - ``clk``
     - 25873
     - 0
     - 469.1
     - 0.0
   * - shift
     - hold, FF
     - ``clk``
     - 25869
     - 0
     - 7.7
     - 0.0

Path groups, func, setup at SS:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2out                 7        0      255.8          0.0
   in2reg               208        0       32.9          0.0
   reg2out              127        0       45.1          0.0
   reg2reg            25416        0        5.7          0.0
   path delay             2        0      554.3          0.0
   cfg_clk               10        0      253.6          0.0
   clk                  140        0        2.8          0.0

Worst path, func, setup at SS:

.. code-block:: text

   Startpoint: u_inflate.u_symbol_table.u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_inflate.g_queue[1].u_entry_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   2.8   slack (MET)

Path groups, func, hold at FF:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2reg               202        1       -1.3         -1.3
   reg2out              127        0       43.5          0.0
   reg2reg            25416        0       10.7          0.0
   cfg_clk               10        0       87.9          0.0
   clk                  140        0       74.4          0.0

Worst path, func, hold at FF:

.. code-block:: text

   Startpoint: s_axil_awaddr[1] (input port clocked by cfg_clk)
   Endpoint: u_axil_slave.awaddr_q[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by cfg_clk)
   Path Group: in2reg
   -1.3   slack (VIOLATED)

Ports
-----

The worst port of each bus in mode func, from ``ports_func_ss.rpt`` and ``ports_func_ff.rpt``, in ps. The budget is the input or output delay of the constraints, and the setup and hold columns give the pin time: the setup or hold time of an input, and the clock-to-output delay of an output.

.. code-block:: text

   bus              ports dir     budget   setup   slack    hold   slack
   cfg_phase            1 input    450.0  -137.9    77.3   140.2    49.3
   m_axis_tdata        64 output   450.0   642.7    81.1   265.5    43.5
   m_axis_tlast         1 output   450.0   582.0   141.9   268.6    46.5
   m_axis_tready        1 input    450.0   -91.9    35.1   161.7    26.7
   m_axis_tuser         1 output   450.0   581.7   142.2   268.5    46.4
   m_axis_tvalid        1 output   450.0   678.7    45.1   297.7    75.7
   mbist_done           1 output   450.0   634.5    89.3   288.8    66.8
   mbist_fail           1 output   450.0   658.0    65.8   291.7    69.7
   mbist_start          1 input    450.0  -143.5    86.5   161.2    27.0
   rst_n                1 input        -       -   255.8       -       -
   s_axil_araddr       16 input    820.0  -129.5   532.3   162.0    16.7
   s_axil_aresetn       1 input        -       -   367.6       -       -
   s_axil_arready       1 output   820.0   887.2   328.6   300.5    94.7
   s_axil_arvalid       1 input    820.0  -179.3   582.4   155.6    23.4
   s_axil_awaddr       16 input    820.0  -126.0   529.5   180.3    -1.3
   s_axil_awready       1 output   820.0   892.8   323.0   295.5    89.8
   s_axil_awvalid       1 input    820.0  -162.4   566.0   148.4    30.4
   s_axil_bready        1 input    820.0  -162.5   564.5   149.4    30.3
   s_axil_bresp         2 output   820.0   845.9   369.9   324.2   118.4
   s_axil_bvalid        1 output   820.0   867.5   348.3   309.5   103.8
   s_axil_rdata        32 output   820.0   849.6   352.2   310.4   104.6
   s_axil_rready        1 input    820.0  -151.9   555.2   137.8    41.4
   s_axil_rresp         2 output   820.0   796.8   404.9   323.8   118.1
   s_axil_rvalid        1 output   820.0   874.0   341.8   297.8    92.0
   s_axil_wdata        32 input    820.0    14.1   390.0   148.3    30.9
   s_axil_wready        1 output   820.0   877.6   338.2   293.1    87.3
   s_axil_wstrb         4 input    820.0  -103.2   505.7   145.9    32.9
   s_axil_wvalid        1 input    820.0  -162.4   565.9   148.1    30.7
   s_axis_tdata        64 input    360.0   -72.6   105.5   138.1    50.3
   s_axis_tkeep         8 input    360.0   -78.6   111.7   129.4    59.0
   s_axis_tlast         1 input    360.0   -71.4   104.5   145.6    42.8
   s_axis_tready        1 output   360.0   716.5    97.4   293.3    66.6
   s_axis_tuser        17 input    360.0   -67.3    99.9   142.6    45.6
   s_axis_tvalid        1 input    360.0   -27.9    60.5   154.3    34.2
   scan_in             16 input    450.0   -89.8    32.9   170.6    17.7
   scan_out            16 output   450.0   662.4    61.5   275.0    53.0

In mode shift the least port slack is 469.1 ps for setup at SS (``rst_n``) and 7.7 ps for hold at FF (``s_axil_awaddr``).

Clocks
------

Clock sinks at SS, from ``clocks_ss.rpt``:

.. code-block:: text

   clock: slow corner, wires from SPEF build/handoff_g1200s/pme_ss.spef
   clock: 98 unused spare flops set apart
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        96     378.4     389.0     393.2      14.9
   cfg_clk  gated         293     384.0     393.2     403.2      19.2
   cfg_clk  gates          10     228.0     305.7     315.5      87.4
   clk      ungated      2167     374.8     390.6     425.8      51.1
   clk      gated        9442     378.1     393.7     414.8      36.7
   clk      gates         140     153.0     288.4     328.9     175.9
   clk      macros         10     364.7     396.8     428.8      64.1
   registers: insertion 374.8 to 425.8 ps, skew 51.1 ps (limit 55.0)
   PASS

Clock sinks at FF, from ``clocks_ff.rpt``:

.. code-block:: text

   clock: fast corner, wires from SPEF build/handoff_g1200s/pme_ff.spef
   clock: 98 unused spare flops set apart
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        96     195.1     203.6     207.5      12.5
   cfg_clk  gated         293     198.6     205.5     208.5       9.9
   cfg_clk  gates          10     120.2     161.6     167.6      47.4
   clk      ungated      2167     202.2     210.9     228.5      26.3
   clk      gated        9442     204.0     217.0     229.2      25.2
   clk      gates         140      84.0     163.2     185.1     101.2
   clk      macros         10     208.6     219.6     239.4      30.8
   registers: insertion 195.1 to 229.2 ps, skew 34.2 ps (limit 55.0)
   PASS

Power and supply drop
---------------------

Sign-off run ``pme_g1200s``: 65.65 mW on the run test=workload, mode func, corner TT.

.. list-table::
   :header-rows: 1

   * - Component
     - Power (mW)
     - Share
   * - internal
     - 37.80
     - 57.6%
   * - switching
     - 2.43
     - 3.7%
   * - leakage
     - 1.42
     - 2.2%
   * - added to the memories
     - 24.00
     - 36.6%
   * - total
     - 65.65
     - 100%

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - clock
     - 3.33
     - 5.1%
   * - sequential
     - 3.92
     - 6.0%
   * - combinational
     - 0.74
     - 1.1%
   * - macro
     - 57.66
     - 87.8%
   * - pad
     - 0.00
     - 0.0%

Static drop from sign-off run ``pme_g1200s``:

.. list-table::
   :header-rows: 1

   * - Rail
     - Cell pins
     - Worst (mV)
     - Worst (%)
     - Mean (mV)
     - 99th percentile (mV)
   * - VDD
     - 189370
     - 6.47
     - 0.924
     - 1.64
     - 3.13
   * - VSS
     - 189370
     - 6.80
     - 0.971
     - 2.22
     - 4.27

View checks
-----------

Abstract, timing views and netlists (view_check.rpt), passed:

.. code-block:: text

   View checks of /work/main/build/layout/results/asap7/pme/g1200s/6_final.odb
   DEF: 315 pins, 110 VDD and 94 VSS straps on M9
   LEF: 315 of 315 signal pins equal to the DEF's in layer, shape and direction
     210 pins on the west edge on M4
     68 pins on the east edge on M4
     37 pins on the south edge on M5
   LEF: VDD has 44 shapes, 44 of them on its own M9 straps in the DEF
   LEF: VSS has 36 shapes, 36 of them on its own M9 straps in the DEF
   Liberty ss: 315 pins, m_axis_tdata clock-to-output 561.6 ps
   Liberty tt: 315 pins, m_axis_tdata clock-to-output 391.7 ps
   Liberty ff: 315 pins, m_axis_tdata clock-to-output 294.5 ps
   Liberty shift_ss: 315 pins, m_axis_tdata clock-to-output 561.6 ps
   Liberty shift_ff: 315 pins, m_axis_tdata clock-to-output 294.5 ps
   Netlist: 62889 instances for the database's 62889, 0 of them missing or of another cell
     65513 signal nets for the database's 65513
   Physical netlist: 189370 instances for 189370, VDD and VSS declared
     65513 signal nets for the database's 65513
   PASS

Timing model at SS (arcs_ss.rpt), passed:

.. code-block:: text

   Timing model build/handoff_g1200s/pme_ss.lib of mode func against /work/main/build/layout/results/asap7/pme/g1200s/6_final.odb at SS, limit 10 ps
   setup      366 arcs, largest difference    -0.0 ps at s_axil_wdata[12] rise, 0 over the limit
   hold       366 arcs, largest difference    +0.0 ps at s_axis_tdata[38] rise, 0 over the limit
   late out   254 arcs, largest difference    -1.1 ps at s_axil_awready fall, 0 over the limit
   early out  254 arcs, largest difference    +1.5 ps at s_axil_bresp[0] rise, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       128 of 128 arcs of scan_in, scan_out, largest difference    -0.9 ps at scan_out[1] late out rise
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axil_bresp[0]        rise     664.9     666.4      +1.5       0.8
   early out s_axil_bresp[0]        fall     656.8     658.3      +1.5       0.8
   early out s_axil_rresp[0]        fall     637.5     638.8      +1.4       0.8
   early out s_axil_rresp[0]        rise     644.6     646.0      +1.3       0.8

Timing model at FF (arcs_ff.rpt), passed:

.. code-block:: text

   Timing model build/handoff_g1200s/pme_ff.lib of mode func against /work/main/build/layout/results/asap7/pme/g1200s/6_final.odb at FF, limit 10 ps
   setup      366 arcs, largest difference    -0.0 ps at scan_in[13] fall, 0 over the limit
   hold       366 arcs, largest difference    -0.0 ps at s_axil_awaddr[14] rise, 0 over the limit
   late out   254 arcs, largest difference    -0.6 ps at s_axil_awready fall, 0 over the limit
   early out  254 arcs, largest difference    +0.7 ps at s_axil_bresp[0] fall, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       128 of 128 arcs of scan_in, scan_out, largest difference    -0.5 ps at scan_out[9] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axil_bresp[0]        fall     334.0     334.8      +0.7       0.8
   early out s_axil_rresp[0]        fall     336.0     336.8      +0.7       0.8
   early out s_axil_rresp[0]        rise     333.7     334.5      +0.7       0.8
   early out s_axil_bresp[0]        rise     334.8     335.4      +0.7       0.8

Shift timing model at SS (arcs_shift_ss.rpt), passed:

.. code-block:: text

   Timing model build/handoff_g1200s/pme_shift_ss.lib of mode shift against /work/main/build/layout/results/asap7/pme/g1200s/6_final.odb at SS, limit 10 ps
   setup      368 arcs, largest difference    +0.0 ps at s_axil_wdata[30] fall, 0 over the limit
   hold       368 arcs, largest difference    -8.8 ps at s_axis_tvalid fall, 0 over the limit
   late out   254 arcs, largest difference    -1.1 ps at s_axil_awready fall, 0 over the limit
   early out  254 arcs, largest difference    +1.5 ps at s_axil_bresp[0] rise, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       132 of 132 arcs of scan_in, scan_out, scan_en, largest difference    -0.9 ps at scan_out[1] late out rise
   kind      port                   edge  model ps   flat ps   diff ps  port net
   hold      s_axis_tvalid          fall     259.1     250.3      -8.8         -
   hold      s_axis_tvalid          rise     277.0     270.0      -6.9         -
   early out s_axil_bresp[0]        rise     664.9     666.4      +1.5       0.8
   early out s_axil_bresp[0]        fall     656.8     658.3      +1.5       0.8

Shift timing model at FF (arcs_shift_ff.rpt), passed:

.. code-block:: text

   Timing model build/handoff_g1200s/pme_shift_ff.lib of mode shift against /work/main/build/layout/results/asap7/pme/g1200s/6_final.odb at FF, limit 10 ps
   setup      368 arcs, largest difference    +0.0 ps at scan_in[6] rise, 0 over the limit
   hold       368 arcs, largest difference    -4.6 ps at s_axis_tvalid rise, 0 over the limit
   late out   254 arcs, largest difference    -0.6 ps at s_axil_awready fall, 0 over the limit
   early out  254 arcs, largest difference    +0.7 ps at s_axil_bresp[0] fall, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       132 of 132 arcs of scan_in, scan_out, scan_en, largest difference    -0.5 ps at scan_out[9] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   hold      s_axis_tvalid          rise     147.2     142.6      -4.6         -
   hold      s_axis_tvalid          fall     133.4     128.9      -4.5         -
   early out s_axil_bresp[0]        fall     334.0     334.8      +0.7       0.8
   early out s_axil_rresp[0]        fall     336.0     336.8      +0.7       0.8

.. end of the excerpts
