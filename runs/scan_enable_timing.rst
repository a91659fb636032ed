Scan enable timed as a functional input
=======================================

Run run1 was the first placement of the synthesized netlist (46,454 cells and
ten macros, 11,111 flops swapped to SDFH). The floorplan came out at
281.88 x 187.92 um, as planned, but placed setup missed by 153 ps. The
report of ``make layout-paths`` read::

   max paths at slow: 2655 endpoints with slack under 0 ps
     total slack of these -76505.8 ps
     port -> u_inflate                    921 endpoints, worst   -153.4 ps
     u_inflate -> u_inflate               204 endpoints, worst   -127.8 ps
     u_input_aligner -> u_input_aligner   117 endpoints, worst   -126.9 ps

The flow removes the case analysis on ``scan_en`` so that the shift paths
into the SI pins get hold repair. That also made ``scan_en`` a data input with
a 450 ps budget outside, and its path through the enable tree to the SE pins
(75 ps of setup at SDFH) became the worst path of every unit. Sign-off never
times that path, because both modes hold ``scan_en`` constant.

The layout now also cuts every path that starts at the ``scan_en`` port
(``flow/scan_timing.tcl``, sourced after each read of the SDC). The SI checks
stay active. Placement also gained a setup repair before legal placement
(``flow/place_repair.tcl``), and the scan stitch now puts one root buffer at
the port, so that the port drives a single cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Failing endpoints
   * - run1
     - -153.4
     - -76,506
     - 2,655
   * - run2
     - +45.0
     - 0
     - 0

The worst RTL paths of run1 before any repair were ``u_inflate.limit_step``
to ``u_inflate.use_distance_set`` (-128 ps, 20 levels),
``u_input_aligner.count`` to ``u_input_aligner.buffer`` (-127 ps, a shifter
whose select fans out to 60 loads) and ``u_scanner.byte_value`` to
``u_scanner.class_onehot`` (-76 ps, the byte-class table). All three met
after the placement repair, mostly by threshold swaps (17,949 cells), so no
RTL change was needed. Slack is judged with ideal clocks at this stage. Shift
timing and hold were not judged in these two runs.
