Hand-off reports
================

These are excerpts of the reports that ``make handoff`` wrote from the routed database ``/work/pme-rel6/build/layout/results/asap7/pme/g1200/6_final.odb`` (sha256 ``75146cabb30b42fe``), with power and supply drop from sign-off run ``pme_g1200``. The scripts were those of commit ``7b6cf08``. ``make handoff-excerpts`` writes this part again from the reports in ``build/handoff_g1200/reports/``.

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
     - 0.5
     - 0.0
   * - func
     - setup, SS
     - ``cfg_clk``
     - 827
     - 0
     - 99.2
     - 0.0
   * - func
     - setup, SS
     - ``none``
     - 2
     - 0
     - 534.3
     - 0.0
   * - func
     - hold, FF
     - ``cfg_clk``
     - 825
     - 0
     - 4.1
     - 0.0
   * - func
     - hold, FF
     - ``clk``
     - 25043
     - 0
     - 14.3
     - 0.0
   * - shift
     - setup, SS
     - ``clk``
     - 25873
     - 0
     - 451.1
     - 0.0
   * - shift
     - hold, FF
     - ``clk``
     - 25869
     - 0
     - 5.5
     - 0.0

Path groups, func, setup at SS:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2out                 7        0      244.4          0.0
   in2reg               208        0        4.4          0.0
   reg2out              127        0       51.6          0.0
   reg2reg            25416        0        0.5          0.0
   path delay             2        0      534.3          0.0
   cfg_clk               10        0      253.7          0.0
   clk                  140        0       14.9          0.0

Worst path, func, setup at SS:

.. code-block:: text

   Startpoint: u_mark_bitmap.frontier[20]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_mark_bitmap.mark_ready$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: reg2reg
   0.5   slack (MET)

Path groups, func, hold at FF:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2reg               202        0        4.1          0.0
   reg2out              127        0       38.5          0.0
   reg2reg            25416        0       14.5          0.0
   cfg_clk               10        0       78.0          0.0
   clk                  140        0       71.9          0.0

Worst path, func, hold at FF:

.. code-block:: text

   Startpoint: s_axil_awaddr[5] (input port clocked by cfg_clk)
   Endpoint: u_axil_slave.awaddr_q[5]$_DFF_P_
             (rising edge-triggered flip-flop clocked by cfg_clk)
   Path Group: in2reg
   4.1   slack (MET)

Ports
-----

The worst port of each bus in mode func, from ``ports_func_ss.rpt`` and ``ports_func_ff.rpt``, in ps. The budget is the input or output delay of the constraints, and the setup and hold columns give the pin time: the setup or hold time of an input, and the clock-to-output delay of an output.

.. code-block:: text

   bus              ports dir     budget   setup   slack    hold   slack
   cfg_phase            1 input    450.0  -139.3    80.3   138.5    48.3
   m_axis_tdata        64 output   450.0   643.3    80.1   262.1    39.7
   m_axis_tlast         1 output   450.0   561.6   161.8   260.8    38.5
   m_axis_tready        1 input    450.0   -67.2    14.9   151.5    33.2
   m_axis_tuser         1 output   450.0   561.7   161.7   260.8    38.5
   m_axis_tvalid        1 output   450.0   655.4    67.9   289.8    67.5
   mbist_done           1 output   450.0   628.7    94.7   283.8    61.5
   mbist_fail           1 output   450.0   629.6    93.8   285.2    62.9
   mbist_start          1 input    450.0  -111.0    58.1   140.4    44.3
   rst_n                1 input        -       -   244.4       -       -
   s_axil_araddr       16 input    820.0   -85.5   489.4   164.8    18.4
   s_axil_aresetn       1 input        -       -   342.4       -       -
   s_axil_arready       1 output   820.0   842.6   365.8   293.1    81.8
   s_axil_arvalid       1 input    820.0  -157.8   561.7   150.7    32.7
   s_axil_awaddr       16 input    820.0  -143.8   548.2   179.4     4.1
   s_axil_awready       1 output   820.0   855.3   353.0   294.7    83.4
   s_axil_awvalid       1 input    820.0  -155.5   559.4   148.8    34.5
   s_axil_bready        1 input    820.0  -153.7   556.9   148.2    35.7
   s_axil_bresp         2 output   820.0   900.1   308.2   313.1   105.6
   s_axil_bvalid        1 output   820.0   818.0   390.4   283.8    72.5
   s_axil_rdata        32 output   820.0   816.3   392.1   312.5   105.1
   s_axil_rready        1 input    820.0  -166.5   570.5   150.0    33.5
   s_axil_rresp         2 output   820.0   756.0   452.4   326.0   118.5
   s_axil_rvalid        1 output   820.0   839.2   369.2   306.6    95.3
   s_axil_wdata        32 input    820.0    23.2   380.4   151.6    32.1
   s_axil_wready        1 output   820.0   870.3   338.0   305.6    94.4
   s_axil_wstrb         4 input    820.0  -165.1   568.4   174.0     9.6
   s_axil_wvalid        1 input    820.0  -155.2   559.2   149.1    34.2
   s_axis_tdata        64 input    360.0   -97.2   134.5   148.0    36.7
   s_axis_tkeep         8 input    360.0   -95.6   132.4   144.5    40.3
   s_axis_tlast         1 input    360.0   -98.9   136.2   148.2    36.6
   s_axis_tready        1 output   360.0   699.4   114.0   289.7    76.5
   s_axis_tuser        17 input    360.0  -104.7   142.4   152.2    32.5
   s_axis_tvalid        1 input    360.0    14.0    22.8   159.3    25.6
   scan_in             16 input    450.0   -57.2     4.4   170.5    14.3
   scan_out            16 output   450.0   663.1    51.6   278.9    56.6

In mode shift the least port slack is 451.1 ps for setup at SS (``rst_n``) and 5.5 ps for hold at FF (``s_axil_awaddr``).

Clocks
------

Clock sinks at SS, from ``clocks_ss.rpt``:

.. code-block:: text

   clock: slow corner, wires from SPEF build/handoff_g1200/pme_ss.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        97     376.4     385.7     388.8      12.3
   cfg_clk  gated         292     382.6     392.7     399.1      16.5
   cfg_clk  gates          10     235.1     312.3     336.9     101.7
   clk      ungated      2167     368.5     383.3     414.1      45.7
   clk      gated        9442     372.9     385.5     404.8      31.8
   clk      gates         140     158.5     281.7     334.3     175.8
   clk      macros         10     357.4     373.1     387.8      30.4
   registers: insertion 368.5 to 414.1 ps, skew 45.7 ps (limit 55.0)
   PASS

Clock sinks at FF, from ``clocks_ff.rpt``:

.. code-block:: text

   clock: fast corner, wires from SPEF build/handoff_g1200/pme_ff.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        97     199.0     207.4     210.8      11.8
   cfg_clk  gated         292     200.6     212.4     215.8      15.2
   cfg_clk  gates          10     128.6     171.0     179.0      50.4
   clk      ungated      2167     202.8     212.2     223.7      20.9
   clk      gated        9442     202.4     212.5     222.9      20.6
   clk      gates         140      90.1     161.2     187.3      97.2
   clk      macros         10     199.2     209.1     223.0      23.8
   registers: insertion 199.0 to 223.7 ps, skew 24.7 ps (limit 55.0)
   PASS

Power and supply drop
---------------------

Sign-off run ``pme_g1200``: 65.76 mW on the run test=workload, mode func, corner TT.

.. list-table::
   :header-rows: 1

   * - Component
     - Power (mW)
     - Share
   * - internal
     - 37.84
     - 57.5%
   * - switching
     - 2.52
     - 3.8%
   * - leakage
     - 1.40
     - 2.1%
   * - added to the memories
     - 24.00
     - 36.5%
   * - total
     - 65.76
     - 100%

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - clock
     - 3.46
     - 5.3%
   * - sequential
     - 3.92
     - 6.0%
   * - combinational
     - 0.72
     - 1.1%
   * - macro
     - 57.66
     - 87.7%
   * - pad
     - 0.00
     - 0.0%

Static drop from sign-off run ``pme_g1200``:

.. list-table::
   :header-rows: 1

   * - Rail
     - Cell pins
     - Worst (mV)
     - Worst (%)
     - Mean (mV)
     - 99th percentile (mV)
   * - VDD
     - 188312
     - 6.42
     - 0.917
     - 1.65
     - 3.08
   * - VSS
     - 188312
     - 6.70
     - 0.956
     - 2.23
     - 4.26

View checks
-----------

Abstract, timing views and netlists (view_check.rpt), passed:

.. code-block:: text

   View checks of /work/pme-rel6/build/layout/results/asap7/pme/g1200/6_final.odb
   DEF: 315 pins, 110 VDD and 94 VSS straps on M9
   LEF: 315 of 315 signal pins equal to the DEF's in layer, shape and direction
     210 pins on the west edge on M4
     68 pins on the east edge on M4
     37 pins on the south edge on M5
   LEF: VDD has 44 shapes, 44 of them on its own M9 straps in the DEF
   LEF: VSS has 36 shapes, 36 of them on its own M9 straps in the DEF
   Liberty ss: 315 pins, m_axis_tdata clock-to-output 562.2 ps
   Liberty tt: 315 pins, m_axis_tdata clock-to-output 390.7 ps
   Liberty ff: 315 pins, m_axis_tdata clock-to-output 293.8 ps
   Liberty shift_ss: 315 pins, m_axis_tdata clock-to-output 562.2 ps
   Liberty shift_ff: 315 pins, m_axis_tdata clock-to-output 293.8 ps
   Netlist: 61526 instances for the database's 61526, 0 of them missing or of another cell
     64962 signal nets for the database's 64962
   Physical netlist: 188312 instances for 188312, VDD and VSS declared
     64962 signal nets for the database's 64962
   PASS

Timing model at SS (arcs_ss.rpt), passed:

.. code-block:: text

   Timing model build/handoff_g1200/pme_ss.lib of mode func against /work/pme-rel6/build/layout/results/asap7/pme/g1200/6_final.odb at SS, limit 10 ps
   setup      366 arcs, largest difference    -0.0 ps at s_axil_wdata[25] rise, 0 over the limit
   hold       366 arcs, largest difference    +0.0 ps at s_axis_tdata[54] rise, 0 over the limit
   late out   254 arcs, largest difference    -1.1 ps at s_axil_awready fall, 0 over the limit
   early out  254 arcs, largest difference    +1.3 ps at s_axil_rresp[0] fall, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       128 of 128 arcs of scan_in, scan_out, largest difference    -0.9 ps at scan_out[1] late out rise
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axil_rresp[0]        fall     633.5     634.8      +1.3       0.8
   early out s_axil_rresp[0]        rise     642.6     643.8      +1.3       0.8
   early out m_axis_tdata[0]        rise     536.0     537.2      +1.2       1.3
   early out s_axil_rdata[0]        rise     719.1     720.2      +1.1       0.6

Timing model at FF (arcs_ff.rpt), passed:

.. code-block:: text

   Timing model build/handoff_g1200/pme_ff.lib of mode func against /work/pme-rel6/build/layout/results/asap7/pme/g1200/6_final.odb at FF, limit 10 ps
   setup      366 arcs, largest difference    +0.0 ps at s_axis_tdata[11] rise, 0 over the limit
   hold       366 arcs, largest difference    -0.0 ps at s_axil_araddr[3] rise, 0 over the limit
   late out   254 arcs, largest difference    -0.6 ps at s_axil_rvalid fall, 0 over the limit
   early out  254 arcs, largest difference    +0.7 ps at s_axil_rresp[0] rise, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       128 of 128 arcs of scan_in, scan_out, largest difference    -0.5 ps at scan_out[2] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axil_rresp[0]        rise     336.0     336.7      +0.7       0.8
   early out s_axil_rresp[0]        fall     338.0     338.7      +0.7       0.8
   late out  s_axil_rvalid          fall     394.6     394.0      -0.6       0.9
   late out  s_axil_rdata[15]       rise     371.7     371.0      -0.6       0.7

Shift timing model at SS (arcs_shift_ss.rpt), passed:

.. code-block:: text

   Timing model build/handoff_g1200/pme_shift_ss.lib of mode shift against /work/pme-rel6/build/layout/results/asap7/pme/g1200/6_final.odb at SS, limit 10 ps
   setup      368 arcs, largest difference    +0.0 ps at s_axis_tkeep[5] fall, 0 over the limit
   hold       368 arcs, largest difference    -6.9 ps at s_axis_tvalid fall, 0 over the limit
   late out   254 arcs, largest difference    -1.1 ps at s_axil_awready fall, 0 over the limit
   early out  254 arcs, largest difference    +1.3 ps at s_axil_rresp[0] fall, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       132 of 132 arcs of scan_in, scan_out, scan_en, largest difference    -0.9 ps at scan_out[1] late out rise
   kind      port                   edge  model ps   flat ps   diff ps  port net
   hold      s_axis_tvalid          fall     285.5     278.6      -6.9         -
   hold      s_axis_tvalid          rise     261.9     254.9      -6.9         -
   early out s_axil_rresp[0]        fall     633.5     634.8      +1.3       0.8
   early out m_axis_tdata[0]        fall     510.1     511.4      +1.3       0.7

Shift timing model at FF (arcs_shift_ff.rpt), passed:

.. code-block:: text

   Timing model build/handoff_g1200/pme_shift_ff.lib of mode shift against /work/pme-rel6/build/layout/results/asap7/pme/g1200/6_final.odb at FF, limit 10 ps
   setup      368 arcs, largest difference    +0.0 ps at s_axil_wdata[9] rise, 0 over the limit
   hold       368 arcs, largest difference    -4.5 ps at s_axis_tvalid fall, 0 over the limit
   late out   254 arcs, largest difference    -0.6 ps at s_axil_rvalid fall, 0 over the limit
   early out  254 arcs, largest difference    +0.7 ps at s_axil_rresp[0] rise, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       132 of 132 arcs of scan_in, scan_out, scan_en, largest difference    -0.5 ps at scan_out[2] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   hold      s_axis_tvalid          fall     152.4     147.8      -4.5         -
   hold      s_axis_tvalid          rise     143.1     140.9      -2.2         -
   early out s_axil_rresp[0]        rise     336.0     336.7      +0.7       0.8
   early out s_axil_rresp[0]        fall     338.0     338.7      +0.7       0.8

.. end of the excerpts

Notes
-----

These excerpts come from the hand-off of the 1.2 GHz grade in release run
``rel6``. The excerpt script does not read the abstract check, which the
grade's hand-off adds; its report (``abstract_check.rpt``) passed::

   abstract: 2695 lines, 317 pins, 445 rectangles; reference 2695 lines
   abstract: equal to the reference, line for line
   PASS

The reference is the abstract of release 1.1 in ``build/handoff_eco1``, so
the grade's abstract equals 1.1's, and 1.0's, line for line.

The hand-off's own timing gives +0.5 ps of setup in ``func`` at SS on
``clk`` (the mark bitmap's ``mark_ready``), against +6.3 ps in sign-off,
which extracts the wires again with its own rules and finds the decoder's
token queue worst. Both meet; the run record of the grade gives the two
paths.
