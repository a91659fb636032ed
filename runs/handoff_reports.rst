Hand-off reports
================

These are excerpts of the reports that ``make handoff`` wrote from the routed database ``/work/pme-rel5/build/layout/results/asap7/pme/base/6_final.odb`` (sha256 ``029f6459e8d29915``), with power and supply drop from sign-off run ``pme``. The scripts were those of commit ``1c3e2ed``. ``make handoff-excerpts`` writes this part again from the reports in ``build/handoff/reports/``.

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
     - 24832
     - 0
     - 17.6
     - 0.0
   * - func
     - setup, SS
     - ``cfg_clk``
     - 795
     - 0
     - 184.0
     - 0.0
   * - func
     - setup, SS
     - ``none``
     - 2
     - 0
     - 705.9
     - 0.0
   * - func
     - hold, FF
     - ``clk``
     - 24830
     - 0
     - 13.2
     - 0.0
   * - func
     - hold, FF
     - ``cfg_clk``
     - 793
     - 0
     - 14.0
     - 0.0
   * - shift
     - setup, SS
     - ``clk``
     - 25628
     - 0
     - 515.2
     - 0.0
   * - shift
     - hold, FF
     - ``clk``
     - 25624
     - 0
     - 13.2
     - 0.0

Path groups, func, setup at SS:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2out                 7        0      382.6          0.0
   in2reg               192        0       92.8          0.0
   reg2out              127        0       85.2          0.0
   reg2reg            25174        0       17.6          0.0
   path delay             2        0      705.9          0.0
   cfg_clk               10        0      252.4          0.0
   clk                  137        0       40.7          0.0

Worst path, func, setup at SS:

.. code-block:: text

   Startpoint: u_scanner.copy_ptr[1]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scanner.fetched_to[26]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: reg2reg
   17.6   slack (MET)

Path groups, func, hold at FF:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2reg               186        0       13.9          0.0
   reg2out              127        0       38.7          0.0
   reg2reg            25174        0       13.2          0.0
   cfg_clk               10        0       87.0          0.0
   clk                  137        0       84.5          0.0

Worst path, func, hold at FF:

.. code-block:: text

   Startpoint: u_copy_engine.cur_extra[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_copy_engine.g_queue[1].entry[0]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: reg2reg
   13.2   slack (MET)

Ports
-----

The worst port of each bus in mode func, from ``ports_func_ss.rpt`` and ``ports_func_ff.rpt``, in ps. The budget is the input or output delay of the constraints, and the setup and hold columns give the pin time: the setup or hold time of an input, and the clock-to-output delay of an output.

.. code-block:: text

   bus              ports dir     budget   setup   slack    hold   slack
   cfg_phase            1 input    450.0  -156.1   180.3   150.3    37.6
   m_axis_tdata        64 output   450.0   627.7   159.8   263.1    38.7
   m_axis_tlast         1 output   450.0   681.9   113.7   301.4    77.0
   m_axis_tready        1 input    450.0   -40.1    67.0   154.9    32.1
   m_axis_tuser         1 output   450.0   681.7   113.9   301.3    77.0
   m_axis_tvalid        1 output   450.0   702.3    85.2   309.3    84.9
   mbist_done           1 output   450.0   668.9   140.2   292.0    67.6
   mbist_fail           1 output   450.0   676.4   132.7   295.1    70.7
   mbist_start          1 input    450.0  -109.3   136.6   137.9    49.0
   rst_n                1 input        -       -   382.6       -       -
   s_axil_araddr       16 input    820.0  -111.8   683.3   151.3    33.9
   s_axil_aresetn       1 input        -       -   622.8       -       -
   s_axil_arready       1 output   820.0   712.8   626.7   276.3    61.1
   s_axil_arvalid       1 input    820.0  -106.3   677.1   138.2    47.2
   s_axil_awaddr       16 input    820.0  -109.9   680.2   163.8    21.7
   s_axil_awready       1 output   820.0   710.3   629.2   273.4    58.2
   s_axil_awvalid       1 input    820.0  -137.2   707.9   150.9    34.6
   s_axil_bready        1 input    820.0  -158.6   728.9   162.1    23.4
   s_axil_bresp         2 output   820.0   802.8   536.6   341.9   128.8
   s_axil_bvalid        1 output   820.0   710.2   629.3   289.7    74.5
   s_axil_rdata        32 output   820.0   828.5   510.9   305.4    92.3
   s_axil_rready        1 input    820.0  -146.4   715.6   156.3    29.8
   s_axil_rresp         2 output   820.0   769.0   570.4   341.3   128.2
   s_axil_rvalid        1 output   820.0   717.9   621.6   292.5    77.3
   s_axil_wdata        32 input    820.0     9.0   560.3   151.4    34.1
   s_axil_wready        1 output   820.0   707.7   631.7   278.2    63.0
   s_axil_wstrb         4 input    820.0  -126.6   697.4   145.6    39.8
   s_axil_wvalid        1 input    820.0  -109.5   680.7   139.7    45.6
   s_axis_tdata        64 input    360.0   -24.9   139.7   163.3    24.4
   s_axis_tkeep         8 input    360.0   -53.5   168.3   154.5    33.2
   s_axis_tlast         1 input    360.0   -98.2   215.1   165.4    21.6
   s_axis_tready        1 output   360.0   743.7   133.8   337.8   113.4
   s_axis_tuser        17 input    360.0  -154.0   270.6   173.0    14.2
   s_axis_tvalid        1 input    360.0  -100.1   217.3   145.2    41.8
   scan_in             16 input    450.0  -101.0   128.5   172.9    13.9
   scan_out            16 output   450.0   692.4    95.1   279.5    55.1

In mode shift the least port slack is 515.2 ps for setup at SS (``rst_n``) and 13.6 ps for hold at FF (``scan_in``).

Clocks
------

Clock sinks at SS, from ``clocks_ss.rpt``:

.. code-block:: text

   clock: slow corner, wires from SPEF build/handoff/pme_ss.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        80     374.2     376.4     380.4       6.2
   cfg_clk  gated         293     368.0     380.1     387.9      19.9
   cfg_clk  gates          10     194.5     291.8     315.6     121.2
   clk      ungated      2144     367.1     379.6     403.1      36.0
   clk      gated        9360     363.2     382.2     400.9      37.7
   clk      gates         137     127.9     277.2     330.2     202.3
   clk      macros         10     335.6     359.8     401.9      66.4
   registers: insertion 363.2 to 403.1 ps, skew 39.9 ps (limit 60.0)
   PASS

Clock sinks at FF, from ``clocks_ff.rpt``:

.. code-block:: text

   clock: fast corner, wires from SPEF build/handoff/pme_ff.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        80     206.9     211.2     214.2       7.3
   cfg_clk  gated         293     204.8     214.6     219.2      14.4
   cfg_clk  gates          10     113.6     169.9     181.0      67.5
   clk      ungated      2144     204.7     214.8     229.7      25.0
   clk      gated        9360     200.0     215.1     223.2      23.2
   clk      gates         137      80.5     162.1     184.5     104.0
   clk      macros         10     196.5     210.1     241.7      45.2
   registers: insertion 200.0 to 229.7 ps, skew 29.7 ps (limit 60.0)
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
     - 34.38
     - 55.5%
   * - switching
     - 2.18
     - 3.5%
   * - leakage
     - 1.37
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
     - 2.87
     - 4.6%
   * - sequential
     - 3.53
     - 5.7%
   * - combinational
     - 0.58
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
     - 185590
     - 5.85
     - 0.836
     - 1.51
     - 2.81
   * - VSS
     - 185590
     - 6.31
     - 0.901
     - 2.08
     - 4.17

View checks
-----------

Abstract, timing views and netlists (view_check.rpt), passed:

.. code-block:: text

   View checks of /work/pme-rel5/build/layout/results/asap7/pme/base/6_final.odb
   DEF: 315 pins, 110 VDD and 94 VSS straps on M9
   LEF: 315 of 315 signal pins equal to the DEF's in layer, shape and direction
     210 pins on the west edge on M4
     68 pins on the east edge on M4
     37 pins on the south edge on M5
   LEF: VDD has 44 shapes, 44 of them on its own M9 straps in the DEF
   LEF: VSS has 36 shapes, 36 of them on its own M9 straps in the DEF
   Liberty ss: 315 pins, m_axis_tdata clock-to-output 547.2 ps
   Liberty tt: 315 pins, m_axis_tdata clock-to-output 380.9 ps
   Liberty ff: 315 pins, m_axis_tdata clock-to-output 287.2 ps
   Liberty shift_ss: 315 pins, m_axis_tdata clock-to-output 547.2 ps
   Liberty shift_ff: 315 pins, m_axis_tdata clock-to-output 287.2 ps
   Netlist: 59321 instances for the database's 59321, 0 of them missing or of another cell
     62767 signal nets for the database's 62767
   Physical netlist: 185590 instances for 185590, VDD and VSS declared
     62767 signal nets for the database's 62767
   PASS

Timing model at SS (arcs_ss.rpt), passed:

.. code-block:: text

   Timing model build/handoff/pme_ss.lib of mode func against /work/pme-rel5/build/layout/results/asap7/pme/base/6_final.odb at SS, limit 10 ps
   setup      366 arcs, largest difference    -0.0 ps at s_axis_tvalid fall, 0 over the limit
   hold       366 arcs, largest difference    -0.0 ps at s_axil_awaddr[7] rise, 0 over the limit
   late out   254 arcs, largest difference    -1.1 ps at s_axil_rdata[27] rise, 0 over the limit
   early out  254 arcs, largest difference    +1.3 ps at s_axil_rdata[0] rise, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       128 of 128 arcs of scan_in, scan_out, largest difference    -0.9 ps at scan_out[8] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axil_rdata[0]        rise     664.7     666.0      +1.3       0.7
   early out m_axis_tdata[0]        rise     525.4     526.5      +1.1       1.3
   late out  s_axil_rdata[27]       rise     764.6     763.5      -1.1       0.8
   late out  s_axil_rresp[1]        rise     703.5     702.5      -1.0       0.8

Timing model at FF (arcs_ff.rpt), passed:

.. code-block:: text

   Timing model build/handoff/pme_ff.lib of mode func against /work/pme-rel5/build/layout/results/asap7/pme/base/6_final.odb at FF, limit 10 ps
   setup      366 arcs, largest difference    -0.0 ps at s_axil_araddr[11] fall, 0 over the limit
   hold       366 arcs, largest difference    -0.0 ps at s_axil_araddr[9] rise, 0 over the limit
   late out   254 arcs, largest difference    -0.6 ps at s_axil_rdata[27] rise, 0 over the limit
   early out  254 arcs, largest difference    +0.6 ps at s_axil_rdata[0] fall, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       128 of 128 arcs of scan_in, scan_out, largest difference    -0.5 ps at scan_out[8] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axil_rdata[0]        fall     345.8     346.5      +0.6       0.7
   late out  s_axil_rdata[27]       rise     391.3     390.7      -0.6       0.8
   late out  s_axil_rdata[1]        rise     396.0     395.4      -0.6       0.8
   late out  s_axil_rdata[22]       rise     376.2     375.6      -0.6       0.8

Shift timing model at SS (arcs_shift_ss.rpt), passed:

.. code-block:: text

   Timing model build/handoff/pme_shift_ss.lib of mode shift against /work/pme-rel5/build/layout/results/asap7/pme/base/6_final.odb at SS, limit 10 ps
   setup      368 arcs, largest difference    -0.0 ps at s_axis_tvalid fall, 0 over the limit
   hold       368 arcs, largest difference    -0.0 ps at s_axil_awaddr[7] rise, 0 over the limit
   late out   254 arcs, largest difference    -1.1 ps at s_axil_rdata[27] rise, 0 over the limit
   early out  254 arcs, largest difference    +1.3 ps at s_axil_rdata[0] rise, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       132 of 132 arcs of scan_in, scan_out, scan_en, largest difference    -0.9 ps at scan_out[8] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axil_rdata[0]        rise     664.7     666.0      +1.3       0.7
   early out m_axis_tdata[0]        fall     502.4     503.5      +1.2       0.7
   early out m_axis_tdata[0]        rise     508.8     510.0      +1.1       0.7
   late out  s_axil_rdata[27]       rise     764.6     763.5      -1.1       0.8

Shift timing model at FF (arcs_shift_ff.rpt), passed:

.. code-block:: text

   Timing model build/handoff/pme_shift_ff.lib of mode shift against /work/pme-rel5/build/layout/results/asap7/pme/base/6_final.odb at FF, limit 10 ps
   setup      368 arcs, largest difference    +0.0 ps at s_axis_tdata[51] rise, 0 over the limit
   hold       368 arcs, largest difference    -0.0 ps at s_axil_araddr[9] rise, 0 over the limit
   late out   254 arcs, largest difference    -0.6 ps at s_axil_rdata[27] rise, 0 over the limit
   early out  254 arcs, largest difference    +1.5 ps at s_axis_tready rise, 0 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   scan       132 of 132 arcs of scan_in, scan_out, scan_en, largest difference    -0.5 ps at scan_out[8] late out fall
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axis_tready          rise     361.6     363.1      +1.5       4.1
   early out s_axil_rdata[0]        fall     345.8     346.5      +0.6       0.7
   late out  s_axil_rdata[27]       rise     391.3     390.7      -0.6       0.8
   late out  s_axil_rdata[1]        rise     396.0     395.4      -0.6       0.8

.. end of the excerpts

Notes on the scan outputs and the shift models
----------------------------------------------

The excerpts above are from release run ``rel5`` (commit ``1c3e2ed``),
whose 1.0 database has the same sha256 as the copy of release run
``rel3``'s build that the earlier excerpts came from, so they are the
hand-off of release 1.0 as the scripts now write it, with the
scan outputs back in the arc check and the shift models added. ``make
handoff`` took 170 seconds in that run, with one job and four threads, from
an empty stamp folder.

The scan output arcs were never short. The model writer gives each output
pin the capacitance of its port net as pin capacitance, and starts the pin's
delay tables at that capacitance. Before commit ``248e7ee`` the check read
those tables at the constraints' load alone, below their first index, and
the extrapolation came out short by roughly the delay of the port net. This
is where the 157 ps on layout ``pb1`` came from. The scan outputs had been
taken out of the check before that fix, so the fix never reached them. On
the 1.0 layout every ``scan_out`` is driven by its own port buffer at the
pin (port nets of 0.7 to 8.9 ps at SS), and no cell needs to be added.

Two runs that are not part of ``make handoff`` back this up. The first read
the 1.0 SS model with the old lookup. It found the scan outputs short again,
by an amount that follows the pin capacitance:

.. code-block:: text

   late out   254 arcs, largest difference   +14.2 ps at scan_out[1] rise, 4 over the limit
   early out scan_out[1]            rise     556.9     571.8     +14.9       8.9

In the second run, the port buffer of ``scan_out[1]`` was moved to the die's
centre, with wires estimated from placement, and the model was written and
timed in that session. The model then gave the pin 36.3 fF, and read at
5 fF plus that capacitance it gave 919.2 ps against a flat 918.8 ps, port net
131.3 ps included. Read at 5 fF alone, it gave 705.5 ps.

.. list-table::
   :header-rows: 1

   * - Arc check, 1.0 layout
     - Scan arcs compared
     - Largest scan difference, SS
     - Largest scan difference, FF
   * - Before, functional models
     - 64 scan_in, no scan_out
     - 0.0 ps
     - 0.0 ps
   * - After, functional models
     - 128 of 128
     - 0.9 ps (``scan_out[8]`` late fall)
     - 0.5 ps
   * - After, shift models
     - 132 of 132, ``scan_en`` included
     - 0.9 ps (``scan_out[8]`` late fall)
     - 0.5 ps

The check was seen to fail twice. In one run a copy of ``pme_shift_ss.lib``
had the late ``cell_rise`` table of ``scan_out[3]`` raised by 25 ps, and the
check reported ``late out 254 arcs, largest difference -25.4 ps at
scan_out[3] rise, 1 over the limit`` and FAIL. In the other, the functional
``pme_ss.lib`` was checked as a shift model and failed with ``4 scan arcs
not compared`` (``scan_en``). Neither run is part of ``make handoff``.

Not run: the TT model against the block's timing, a top-level timing run
with the shift models, a hand-off of a second layout with ``HANDOFF_DIR``
set (only ``make -n`` was run for it), and ``make -j handoff``.

Notes on release run rel3
-------------------------

Release run ``rel3`` (``make release`` from a clean checkout of commit
``46eadfc``) wrote the same figures from the same layout, but without the
scan outputs and the shift models. Its sign-off folder is named after
the level, ``pme``. Its layout is that of run ``full6``, DEF for DEF. In run
``full6`` the output arcs were read at the constraints' load alone, and the
check failed on ``s_axis_tready`` (12.1 ps late out, 13.0 ps early out at
SS). Read at that load plus the model pin's own capacitance, as a timer reads
them (commit ``248e7ee``), every output arc agrees within 1.3 ps at SS and
0.6 ps at FF, as above.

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
