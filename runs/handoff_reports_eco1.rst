Hand-off reports
================

These are excerpts of the reports that ``make handoff`` wrote from the routed database ``/work/pme-rel5/build/layout/results/asap7/pme/eco1/6_final.odb`` (sha256 ``88698cbaf3f2b6ad``), with power and supply drop from sign-off run ``pme_eco1``. The scripts were those of commit ``1c3e2ed``. ``make handoff-excerpts`` writes this part again from the reports in ``build/handoff_eco1/reports/``.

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
     - 4.5
     - 0.0
   * - func
     - setup, SS
     - ``cfg_clk``
     - 827
     - 0
     - 176.6
     - 0.0
   * - func
     - setup, SS
     - ``none``
     - 2
     - 0
     - 697.0
     - 0.0
   * - func
     - hold, FF
     - ``clk``
     - 25043
     - 0
     - 11.4
     - 0.0
   * - func
     - hold, FF
     - ``cfg_clk``
     - 825
     - 0
     - 14.1
     - 0.0
   * - shift
     - setup, SS
     - ``clk``
     - 25873
     - 0
     - 499.1
     - 0.0
   * - shift
     - hold, FF
     - ``clk``
     - 25869
     - 0
     - 11.4
     - 0.0

Path groups, func, setup at SS:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2out                 7        0      373.4          0.0
   in2reg               208        0       95.3          0.0
   reg2out              127        0       88.5          0.0
   reg2reg            25416        0        4.5          0.0
   path delay             2        0      697.0          0.0
   cfg_clk               10        0      176.6          0.0
   clk                  140        0       30.1          0.0

Worst path, func, setup at SS:

.. code-block:: text

   Startpoint: u_scanner.arrive_word[21]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scanner.byte_value[3]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: reg2reg
   4.5   slack (MET)

Path groups, func, hold at FF:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2reg               202        0       14.9          0.0
   reg2out              127        0       38.8          0.0
   reg2reg            25416        0       11.4          0.0
   cfg_clk               10        0      100.8          0.0
   clk                  140        0       83.5          0.0

Worst path, func, hold at FF:

.. code-block:: text

   Startpoint: u_match_reporter.g_event_slot[1].slot_q[45]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_match_reporter.stage_offset_q[29]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: reg2reg
   11.4   slack (MET)

Ports
-----

The worst port of each bus in mode func, from ``ports_func_ss.rpt`` and ``ports_func_ff.rpt``, in ps. The budget is the input or output delay of the constraints, and the setup and hold columns give the pin time: the setup or hold time of an input, and the clock-to-output delay of an output.

.. code-block:: text

   bus              ports dir     budget   setup   slack    hold   slack
   cfg_phase            1 input    450.0  -159.7   184.7   152.7    36.7
   m_axis_tdata        64 output   450.0   629.0   163.5   263.7    38.8
   m_axis_tlast         1 output   450.0   682.8   109.6   301.9    77.0
   m_axis_tready        1 input    450.0   -42.0    69.7   155.9    32.7
   m_axis_tuser         1 output   450.0   682.6   109.8   301.8    77.0
   m_axis_tvalid        1 output   450.0   703.9    88.5   311.7    86.8
   mbist_done           1 output   450.0   694.0    98.4   301.4    76.5
   mbist_fail           1 output   450.0   689.3   103.1   300.0    75.1
   mbist_start          1 input    450.0  -113.7   141.8   140.6    47.8
   rst_n                1 input        -       -   373.4       -       -
   s_axil_araddr       16 input    820.0  -113.2   673.8   152.2    36.5
   s_axil_aresetn       1 input        -       -   620.0       -       -
   s_axil_arready       1 output   820.0   723.3   621.3   277.9    58.1
   s_axil_arvalid       1 input    820.0  -108.1   668.1   139.2    49.7
   s_axil_awaddr       16 input    820.0  -112.0   671.4   164.2    24.7
   s_axil_awready       1 output   820.0   720.8   623.8   274.8    55.0
   s_axil_awvalid       1 input    820.0  -138.0   697.8   151.4    37.5
   s_axil_bready        1 input    820.0  -159.5   718.8   162.7    26.3
   s_axil_bresp         2 output   820.0   832.6   516.9   361.4   143.8
   s_axil_bvalid        1 output   820.0   771.2   573.4   301.9    82.1
   s_axil_rdata        32 output   820.0   891.9   457.6   314.7    97.0
   s_axil_rready        1 input    820.0  -146.3   704.7   156.5    33.0
   s_axil_rresp         2 output   820.0   860.5   489.0   362.4   144.8
   s_axil_rvalid        1 output   820.0   782.1   562.5   304.2    84.3
   s_axil_wdata        32 input    820.0    -3.1   561.4   156.1    32.8
   s_axil_wready        1 output   820.0   720.2   624.4   280.4    60.6
   s_axil_wstrb         4 input    820.0  -130.2   690.1   147.3    41.6
   s_axil_wvalid        1 input    820.0  -106.9   667.2   138.6    50.1
   s_axis_tdata        64 input    360.0   -25.9   141.5   163.9    25.3
   s_axis_tkeep         8 input    360.0   -54.5   170.1   155.1    34.1
   s_axis_tlast         1 input    360.0   -91.9   209.7   166.6    22.0
   s_axis_tready        1 output   360.0   790.4   100.0   342.0   117.1
   s_axis_tuser        17 input    360.0  -152.2   269.1   173.7    15.0
   s_axis_tvalid        1 input    360.0   -79.6   171.0   157.0    39.9
   scan_in             16 input    450.0   -94.9   118.7   173.5    14.9
   scan_out            16 output   450.0   709.6    98.2   280.7    55.8

In mode shift the least port slack is 499.1 ps for setup at SS (``rst_n``) and 15.2 ps for hold at FF (``scan_in``).

Clocks
------

Clock sinks at SS, from ``clocks_ss.rpt``:

.. code-block:: text

   clock: slow corner, wires from SPEF build/handoff_eco1/pme_ss.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        96     376.6     392.2     418.1      41.4
   cfg_clk  gated         293     373.5     385.5     397.2      23.7
   cfg_clk  gates          10     195.3     296.2     317.3     122.0
   clk      ungated      2167     371.8     382.7     422.3      50.5
   clk      gated        9442     366.9     384.0     408.4      41.4
   clk      gates         140     128.4     278.8     335.7     207.3
   clk      macros         10     337.9     362.2     404.1      66.2
   registers: insertion 366.9 to 422.3 ps, skew 55.4 ps (limit 60.0)
   PASS

Clock sinks at FF, from ``clocks_ff.rpt``:

.. code-block:: text

   clock: fast corner, wires from SPEF build/handoff_eco1/pme_ff.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        96     208.0     218.9     233.6      25.7
   cfg_clk  gated         293     206.7     217.3     222.5      15.8
   cfg_clk  gates          10     114.0     172.1     183.8      69.8
   clk      ungated      2167     205.9     216.3     240.4      34.5
   clk      gated        9442     200.7     216.0     226.0      25.3
   clk      gates         140      80.8     162.9     187.0     106.2
   clk      macros         10     197.2     211.3     243.1      45.9
   registers: insertion 200.7 to 240.4 ps, skew 39.7 ps (limit 60.0)
   PASS

Power and supply drop
---------------------

Sign-off run ``pme_eco1``: 62.05 mW on the run test=workload, mode func, corner TT.

.. list-table::
   :header-rows: 1

   * - Component
     - Power (mW)
     - Share
   * - internal
     - 34.43
     - 55.5%
   * - switching
     - 2.24
     - 3.6%
   * - leakage
     - 1.38
     - 2.2%
   * - added to the memories
     - 24.00
     - 38.7%
   * - total
     - 62.05
     - 100%

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - clock
     - 2.92
     - 4.7%
   * - sequential
     - 3.57
     - 5.8%
   * - combinational
     - 0.61
     - 1.0%
   * - macro
     - 54.95
     - 88.6%
   * - pad
     - 0.00
     - 0.0%

Static drop from sign-off run ``pme_eco1``:

.. list-table::
   :header-rows: 1

   * - Rail
     - Cell pins
     - Worst (mV)
     - Worst (%)
     - Mean (mV)
     - 99th percentile (mV)
   * - VDD
     - 187253
     - 5.85
     - 0.836
     - 1.52
     - 2.82
   * - VSS
     - 187253
     - 6.37
     - 0.910
     - 2.09
     - 4.18

View checks
-----------

Abstract, timing views and netlists (view_check.rpt), passed:

.. code-block:: text

   View checks of /work/pme-rel5/build/layout/results/asap7/pme/eco1/6_final.odb
   DEF: 315 pins, 110 VDD and 94 VSS straps on M9
   LEF: 315 of 315 signal pins equal to the DEF's in layer, shape and direction
     210 pins on the west edge on M4
     68 pins on the east edge on M4
     37 pins on the south edge on M5
   LEF: VDD has 44 shapes, 44 of them on its own M9 straps in the DEF
   LEF: VSS has 36 shapes, 36 of them on its own M9 straps in the DEF
   Liberty ss: 315 pins, m_axis_tdata clock-to-output 548.4 ps
   Liberty tt: 315 pins, m_axis_tdata clock-to-output 381.7 ps
   Liberty ff: 315 pins, m_axis_tdata clock-to-output 287.9 ps
   Liberty shift_ss: 315 pins, m_axis_tdata clock-to-output 548.4 ps
   Liberty shift_ff: 315 pins, m_axis_tdata clock-to-output 287.9 ps
   Netlist: 61209 instances for the database's 61209, 0 of them missing or of another cell
     64665 signal nets for the database's 64665
   Physical netlist: 187253 instances for 187253, VDD and VSS declared
     64665 signal nets for the database's 64665
   PASS

Timing model at SS (arcs_ss.rpt), failed:

.. code-block:: text

   Timing model build/handoff_eco1/pme_ss.lib of mode func against /work/pme-rel5/build/layout/results/asap7/pme/eco1/6_final.odb at SS, limit 10 ps
   setup      366 arcs, largest difference    -6.8 ps at s_axis_tvalid rise, 0 over the limit
   hold       366 arcs, largest difference   -11.5 ps at s_axis_tvalid fall, 1 over the limit
   late out   254 arcs, largest difference    -1.1 ps at s_axil_rdata[27] rise, 0 over the limit
   early out  254 arcs, largest difference    +1.3 ps at s_axil_rdata[0] rise, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       128 of 128 arcs of scan_in, scan_out, largest difference    -0.9 ps at scan_out[8] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   hold      s_axis_tvalid          fall     293.8     282.3     -11.5         -
   setup     s_axis_tvalid          rise     -70.1     -76.9      -6.8         -
   early out s_axil_rdata[0]        rise     675.3     676.6      +1.3       0.7
   early out m_axis_tdata[0]        rise     526.5     527.6      +1.1       1.3
   FAIL 1 hold arcs differ from the flat timing by more than 10 ps
   FAIL

Timing model at FF (arcs_ff.rpt), passed:

.. code-block:: text

   Timing model build/handoff_eco1/pme_ff.lib of mode func against /work/pme-rel5/build/layout/results/asap7/pme/eco1/6_final.odb at FF, limit 10 ps
   setup      366 arcs, largest difference    -3.8 ps at s_axis_tvalid rise, 0 over the limit
   hold       366 arcs, largest difference    -7.5 ps at s_axis_tvalid fall, 0 over the limit
   late out   254 arcs, largest difference    -0.6 ps at s_axil_rdata[1] rise, 0 over the limit
   early out  254 arcs, largest difference    +0.6 ps at s_axil_rdata[0] fall, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       128 of 128 arcs of scan_in, scan_out, largest difference    -0.5 ps at scan_out[8] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   hold      s_axis_tvalid          fall     161.0     153.5      -7.5         -
   setup     s_axis_tvalid          rise     -43.7     -47.6      -3.8         -
   early out s_axil_rdata[0]        fall     350.9     351.5      +0.6       0.7
   late out  s_axil_rdata[1]        rise     390.7     390.1      -0.6       0.8

Shift timing model at SS (arcs_shift_ss.rpt), failed:

.. code-block:: text

   Timing model build/handoff_eco1/pme_shift_ss.lib of mode shift against /work/pme-rel5/build/layout/results/asap7/pme/eco1/6_final.odb at SS, limit 10 ps
   setup      368 arcs, largest difference    -6.8 ps at s_axis_tvalid rise, 0 over the limit
   hold       368 arcs, largest difference   -17.2 ps at s_axis_tvalid fall, 1 over the limit
   late out   254 arcs, largest difference    -2.0 ps at m_axis_tvalid rise, 0 over the limit
   early out  254 arcs, largest difference    +1.3 ps at s_axil_rdata[0] rise, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       132 of 132 arcs of scan_in, scan_out, scan_en, largest difference    -0.9 ps at scan_out[8] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   hold      s_axis_tvalid          fall     293.8     276.6     -17.2         -
   setup     s_axis_tvalid          rise     -70.1     -76.9      -6.8         -
   hold      s_axis_tvalid          rise     275.1     269.4      -5.8         -
   late out  m_axis_tvalid          rise     631.2     629.3      -2.0       0.6
   FAIL 1 hold arcs differ from the flat timing by more than 10 ps
   FAIL

Shift timing model at FF (arcs_shift_ff.rpt), failed:

.. code-block:: text

   Timing model build/handoff_eco1/pme_shift_ff.lib of mode shift against /work/pme-rel5/build/layout/results/asap7/pme/eco1/6_final.odb at FF, limit 10 ps
   setup      368 arcs, largest difference    -3.8 ps at s_axis_tvalid rise, 0 over the limit
   hold       368 arcs, largest difference   -10.8 ps at s_axis_tvalid fall, 1 over the limit
   late out   254 arcs, largest difference    -0.6 ps at s_axil_rdata[1] rise, 0 over the limit
   early out  254 arcs, largest difference    +0.6 ps at s_axil_rdata[0] fall, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       132 of 132 arcs of scan_in, scan_out, scan_en, largest difference    -0.5 ps at scan_out[8] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   hold      s_axis_tvalid          fall     161.0     150.2     -10.8         -
   setup     s_axis_tvalid          rise     -43.7     -47.5      -3.8         -
   hold      s_axis_tvalid          rise     151.9     148.4      -3.4         -
   early out s_axil_rdata[0]        fall     350.9     351.5      +0.6       0.7
   FAIL 1 hold arcs differ from the flat timing by more than 10 ps
   FAIL

.. end of the excerpts

Notes on the ECO's hand-off
---------------------------

The excerpts above are from release run ``rel5`` (commit ``1c3e2ed``), whose
``make release`` wrote every view and report of the ECO's hand-off and ran
the view check (passed) and the arc check at SS. That check failed, so make
stopped before the other three; they were run in the same build folder right
after the release with ``make -k handoff LAYOUT_VARIANT=eco1
HANDOFF_DIR=build/handoff_eco1 HANDOFF_SIGNOFF=build/signoff/pme_eco1``, and
the FF check of the functional model passed while both shift checks failed.

Every arc of the four models lies within 10 ps of the block's own timing but
one: the hold arc of ``s_axis_tvalid``, which asks 11.5 ps (func, SS),
17.2 ps (shift, SS) and 10.8 ps (shift, FF) more hold than the flat timing
needs, and 7.5 ps (func, FF, within the limit). The models err on the safe
side there: a top that times the block from them adds hold delay that the
block does not need. In 1.0 the same arcs differ by less than 0.1 ps.

The cause is in the ECO's net of that port. The 1.0 flow buffers every input
at its pin, and in 1.0 ``s_axis_tvalid`` drives only its port buffer
(``input206``, 2.9 um from the pin). The cone script maps an input port of
the new synthesis to the port's own net, so the aligner's new logic hangs on
that net as well, through a repair buffer (``rebuffer12331``) 44 um from the
pin. In the flat timing at SS (hand-off SPEF, model constraints), the worst
hold path from the port runs through that branch: ``rebuffer12331``, then
four cells of the new logic to ``u_input_aligner.body_begin_match_limit[11]``,
155.3 ps of data against 424.7 ps of capture clock and 12.9 ps of library
hold, which gives the 282.3 ps in the table. The paths through ``input206``
have more slack. Why the model writer gives this branch 11.5 ps less data
delay was not traced. A cone script that maps an input port to its port buffer's
output was tried on a layout of its own; its register skew came out at
77.5 ps, over the own limit of 60 ps, so the released ECO keeps the first
mapping and the miss is listed (run record of the ECO, What failed on the
way).

All 128 arcs of ``scan_in`` and ``scan_out`` (132 with ``scan_en`` in the
shift models) lie within 1 ps of the block's own timing at both corners.
