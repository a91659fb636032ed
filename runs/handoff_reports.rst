Hand-off reports
================

These are excerpts of the reports that ``make handoff`` wrote from the routed database ``/var/cache/pme-build/full3_layout/6_final.odb`` (sha256 ``c939227325ea9727``), with power and supply drop from sign-off run ``full3``. The scripts were those of commit ``309d11c`` with local changes. ``make handoff-excerpts`` writes this part again from the reports in ``build/handoff/reports/``.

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
     - 24546
     - 0
     - 21.1
     - 0.0
   * - func
     - setup, SS
     - ``cfg_clk``
     - 795
     - 0
     - 161.2
     - 0.0
   * - func
     - setup, SS
     - ``none``
     - 2
     - 0
     - 642.0
     - 0.0
   * - func
     - hold, FF
     - ``clk``
     - 24544
     - 0
     - 7.1
     - 0.0
   * - func
     - hold, FF
     - ``cfg_clk``
     - 793
     - 0
     - 14.6
     - 0.0
   * - shift
     - setup, SS
     - ``clk``
     - 25342
     - 0
     - 433.3
     - 0.0
   * - shift
     - hold, FF
     - ``clk``
     - 25338
     - 0
     - 7.1
     - 0.0

Path groups, func, setup at SS:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2out                 7        0      322.5          0.0
   in2reg               192        0       50.8          0.0
   reg2out              127        0       77.5          0.0
   reg2reg            24892        0       21.1          0.0
   path delay             2        0      642.0          0.0
   cfg_clk               10        0      267.6          0.0
   clk                  133        0       41.8          0.0

Worst path, func, setup at SS:

.. code-block:: text

   Startpoint: u_window.g_bank[2].u_sram.u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_copy_engine.stage_data[164]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: reg2reg
   21.1   slack (MET)

Path groups, func, hold at FF:

.. code-block:: text

                  endpoints  failing   worst ps total neg ps
   in2reg               186        0       14.7          0.0
   reg2out              127        0       27.1          0.0
   reg2reg            24892        0        7.1          0.0
   cfg_clk               10        0       75.0          0.0
   clk                  133        0       75.7          0.0

Worst path, func, hold at FF:

.. code-block:: text

   Startpoint: u_copy_engine.stage_data[705]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_window.fetch_data[142]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: reg2reg
   7.1   slack (MET)

Ports
-----

The worst port of each bus in mode func, from ``ports_func_ss.rpt`` and ``ports_func_ff.rpt``, in ps. The budget is the input or output delay of the constraints, and the setup and hold columns give the pin time: the setup or hold time of an input, and the clock-to-output delay of an output.

.. code-block:: text

   bus              ports dir     budget   setup   slack    hold   slack
   cfg_phase            1 input    450.0  -165.6   131.8   168.2    47.4
   m_axis_tdata        64 output   450.0   683.2   161.7   292.2    42.4
   m_axis_tlast         1 output   450.0   680.1   164.8   314.6    64.8
   m_axis_tready        1 input    450.0   -89.5    57.2   172.4    42.9
   m_axis_tuser         1 output   450.0   680.0   164.9   314.6    64.8
   m_axis_tvalid        1 output   450.0   767.4    77.5   322.9    73.1
   mbist_done           1 output   450.0   693.6   151.3   317.1    67.3
   mbist_fail           1 output   450.0   695.3   149.6   317.3    67.5
   mbist_start          1 input    450.0  -160.0   117.0   177.0    42.5
   rst_n                1 input        -       -   322.5       -       -
   s_axil_araddr       16 input    820.0   -86.2   588.8   165.1    46.8
   s_axil_aresetn       1 input        -       -   576.3       -       -
   s_axil_arready       1 output   820.0   880.9   534.1   352.3   112.7
   s_axil_arvalid       1 input    820.0   -86.5   588.9   141.3    70.5
   s_axil_awaddr       16 input    820.0   -60.7   562.5   163.5    48.2
   s_axil_awready       1 output   820.0   874.1   540.9   355.7   116.2
   s_axil_awvalid       1 input    820.0  -126.8   629.2   150.6    61.2
   s_axil_bready        1 input    820.0    36.1   466.3    96.3   115.8
   s_axil_bresp         2 output   820.0   789.7   625.3   376.5   141.6
   s_axil_bvalid        1 output   820.0   974.9   440.1   350.5   110.9
   s_axil_rdata        32 output   820.0   897.2   517.8   331.6    96.8
   s_axil_rready        1 input    820.0  -120.8   622.5   150.7    61.5
   s_axil_rresp         2 output   820.0   785.4   629.7   355.7   120.9
   s_axil_rvalid        1 output   820.0   919.1   495.9   354.5   115.0
   s_axil_wdata        32 input    820.0   -64.9   567.9   188.8    23.1
   s_axil_wready        1 output   820.0   910.5   504.5   351.3   111.7
   s_axil_wstrb         4 input    820.0   -44.3   546.3   181.0    31.1
   s_axil_wvalid        1 input    820.0  -128.0   630.5   161.0    50.8
   s_axis_tdata        64 input    360.0  -164.7   213.2   191.8    29.5
   s_axis_tkeep         8 input    360.0  -161.8   212.0   184.5    31.3
   s_axis_tlast         1 input    360.0  -174.0   224.5   191.9    26.4
   s_axis_tready        1 output   360.0   830.9   104.0   326.1    71.1
   s_axis_tuser        17 input    360.0  -191.5   238.9   186.0    30.8
   s_axis_tvalid        1 input    360.0  -149.9   201.1   180.3    37.9
   scan_in             16 input    450.0   -85.8    50.8   205.1    14.7
   scan_out            16 output   450.0   761.0   118.7   282.1    27.1

In mode shift the least port slack is 433.3 ps for setup at SS (``rst_n``) and 14.0 ps for hold at FF (``scan_in``).

Clocks
------

Clock sinks at SS, from ``clocks_ss.rpt``:

.. code-block:: text

   clock: slow corner, wires from SPEF /var/cache/pme-build/handoffwork/full3/handoff/pme_ss.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        80     434.6     439.9     443.6       9.0
   cfg_clk  gated         293     437.8     441.7     447.2       9.4
   cfg_clk  gates          10     335.7     354.0     383.5      47.8
   clk      ungated      2139     429.9     440.7     448.3      18.4
   clk      gated        9224     427.1     438.6     450.5      23.4
   clk      gates         133     226.9     327.3     386.8     159.9
   clk      macros         10     446.1     456.1     468.6      22.6
   registers: insertion 427.1 to 450.5 ps, skew 23.4 ps (limit 60.0)
   PASS

Clock sinks at FF, from ``clocks_ff.rpt``:

.. code-block:: text

   clock: fast corner, wires from SPEF /var/cache/pme-build/handoffwork/full3/handoff/pme_ff.spef
   clock    group       sinks    min ps   mean ps    max ps    spread
   cfg_clk  ungated        80     238.8     243.0     245.4       6.6
   cfg_clk  gated         293     239.4     242.4     244.2       4.8
   cfg_clk  gates          10     188.2     198.6     212.0      23.8
   clk      ungated      2139     240.1     245.9     253.9      13.9
   clk      gated        9224     235.0     244.1     250.6      15.5
   clk      gates         133     131.4     187.9     222.0      90.7
   clk      macros         10     255.9     260.6     268.8      12.8
   registers: insertion 235.0 to 253.9 ps, skew 18.9 ps (limit 60.0)
   PASS

Power and supply drop
---------------------

Sign-off run ``full3``: 62.18 mW on the run test=workload, mode func, corner TT.

.. list-table::
   :header-rows: 1

   * - Component
     - Power (mW)
     - Share
   * - internal
     - 34.61
     - 55.7%
   * - switching
     - 2.23
     - 3.6%
   * - leakage
     - 1.34
     - 2.2%
   * - added to the memories
     - 24.00
     - 38.6%
   * - total
     - 62.18
     - 100%

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - clock
     - 3.12
     - 5.0%
   * - sequential
     - 3.51
     - 5.6%
   * - combinational
     - 0.59
     - 1.0%
   * - macro
     - 54.95
     - 88.4%
   * - pad
     - 0.00
     - 0.0%

Static drop from sign-off run ``full3``:

.. list-table::
   :header-rows: 1

   * - Rail
     - Cell pins
     - Worst (mV)
     - Worst (%)
     - Mean (mV)
     - 99th percentile (mV)
   * - VDD
     - 194953
     - 5.89
     - 0.842
     - 1.52
     - 2.84
   * - VSS
     - 194953
     - 6.20
     - 0.886
     - 2.07
     - 3.91

View checks
-----------

Abstract, timing views and netlists (view_check.rpt), passed:

.. code-block:: text

   View checks of /var/cache/pme-build/full3_layout/6_final.odb
   DEF: 315 pins, 110 VDD and 94 VSS straps on M9
   LEF: 315 of 315 signal pins equal to the DEF's in layer, shape and direction
     210 pins on the west edge on M4
     68 pins on the east edge on M4
     37 pins on the south edge on M5
   LEF: VDD has 44 shapes, 44 of them on its own M9 straps in the DEF
   LEF: VSS has 36 shapes, 36 of them on its own M9 straps in the DEF
   Liberty ss: 315 pins, m_axis_tdata clock-to-output 583.0 ps
   Liberty tt: 315 pins, m_axis_tdata clock-to-output 412.2 ps
   Liberty ff: 315 pins, m_axis_tdata clock-to-output 314.6 ps
   Netlist: 67267 instances for the database's 67267, 0 of them missing or of another cell
     70565 signal nets for the database's 70565
   Physical netlist: 194953 instances for 194953, VDD and VSS declared
     70565 signal nets for the database's 70565
   PASS

Timing model at SS (arcs_ss.rpt), failed:

.. code-block:: text

   Timing model /var/cache/pme-build/handoffwork/full3/handoff/pme_ss.lib against /var/cache/pme-build/full3_layout/6_final.odb at SS, limit 10 ps
   setup      366 arcs, largest difference    +0.0 ps at s_axil_rready rise, 0 over the limit
   hold       366 arcs, largest difference    -0.0 ps at s_axis_tdata[8] fall, 0 over the limit
   late out   254 arcs, largest difference  +193.8 ps at s_axil_bresp[1] rise, 91 over the limit
   early out  254 arcs, largest difference  +194.3 ps at s_axil_bresp[1] rise, 93 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axil_bresp[1]        rise     495.9     690.2    +194.3     125.2
   late out  s_axil_bresp[1]        rise     524.5     718.3    +193.8     125.2
   early out s_axil_bresp[1]        fall     477.4     661.7    +184.3     122.0
   late out  s_axil_bresp[1]        fall     505.2     689.0    +183.8     122.0
   FAIL 91 late out arcs differ from the flat timing by more than 10 ps
   FAIL 93 early out arcs differ from the flat timing by more than 10 ps
   FAIL

Timing model at FF (arcs_ff.rpt), failed:

.. code-block:: text

   Timing model /var/cache/pme-build/handoffwork/full3/handoff/pme_ff.lib against /var/cache/pme-build/full3_layout/6_final.odb at FF, limit 10 ps
   setup      366 arcs, largest difference    -0.0 ps at s_axil_awaddr[5] fall, 0 over the limit
   hold       366 arcs, largest difference    -0.0 ps at s_axil_arvalid fall, 0 over the limit
   late out   254 arcs, largest difference  +169.3 ps at s_axil_bresp[1] rise, 81 over the limit
   early out  254 arcs, largest difference  +169.6 ps at s_axil_bresp[1] rise, 83 over the limit
   4 arcs skipped with no clocked path: {rst_n setup rise} {rst_n setup fall} {s_axil_aresetn setup rise} {s_axil_aresetn setup fall}
   kind      port                   edge  model ps   flat ps   diff ps  port net
   early out s_axil_bresp[1]        rise     236.3     405.9    +169.6     112.4
   late out  s_axil_bresp[1]        rise     250.1     419.4    +169.3     112.4
   early out s_axil_bresp[1]        fall     233.9     401.4    +167.5     110.7
   late out  s_axil_bresp[1]        fall     247.6     414.8    +167.2     110.8
   FAIL 81 late out arcs differ from the flat timing by more than 10 ps
   FAIL 83 early out arcs differ from the flat timing by more than 10 ps
   FAIL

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
