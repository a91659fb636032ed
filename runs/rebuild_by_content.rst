Layout stages rebuilt by content
================================

The layout stages used to run by the flow's own make rules, which compare file
dates. A checkout writes every source anew, so the SDC is newer than the
results, the flow imports the netlist again and every stage after it follows
by date. With these rules, a fresh clone over a finished layout (variant
keys) reran all of them::

   echo 909 > .../results/asap7/pme/keys/clock_period.txt
   Running synth_odb.tcl, stage 1_synth
   Running floorplan.tcl, stage 2_1_floorplan
   ...
   Running final_report.tcl, stage 6_report

Most hook scripts, on the other hand, are no prerequisite of their stage at
all. The placement rules depend only on the floorplan's database and SDC, so
an edit to a placement hook is not seen by date.

Each stage is now keyed on the content of its inputs. ``flow/stage_key.py``
hashes the key of the stage before, the sections of ``flow/config.mk`` that
the stage owns (with any setting given on the make command line), and every
file that those settings name, together with the files that a hook sources.
The synthesis import adds the flow's scripts and platform settings and the
router executable. Before each stage, the layout targets of ``flow/flow.mk``
compare the key with the one stored after the stage last passed. When both
match and the stage's results exist, the stage is not handed to the flow, and
its results, logs and reports are given one new time, so that the flow's date
rules find them current for the stages after. Otherwise the stage's key and
the files of this stage and of every later one are removed, and the flow runs
the stage. The DEF and netlist written by ``make layout-def`` are keyed the
same way, on the key of their stage and the script that writes them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sections of config.mk
     - Files hashed besides the key before
   * - synth
     - Design to Timing corners
     - the netlist, the SDC and the file it sources, the flow's scripts, the
       router
   * - floorplan
     - Floorplan, Macros and keep-out, Power grid
     - floorplan.tcl, scan_swap.tcl, keepout.tcl, macros.tcl, pdn.tcl,
       bumps.tcl, scan_timing.tcl
   * - place
     - Placement and scan
     - pins.tcl, scan_stitch.tcl, place_repair.tcl, port_buffers.tcl
   * - cts
     - Clock tree
     - cts.tcl, cts_repair.tcl, scan_timing.tcl, the SDC of PME_CONSTRAINTS
   * - grt
     - Routing
     - global_route.tcl
   * - route
     - none
     -
   * - finish
     - Final report, Reports
     - final_report.tcl
   * - 6_final.def
     - none
     - write_def.tcl

A hook is keyed in the stage that runs it, which is taken from its name
(``PRE_`` or ``POST_`` and the flow's step). Note that ``pins.tcl`` is set in
the Floorplan section but runs at I/O placement, so it belongs to placement.
The stored keys are in ``build/layout/keys/asap7/pme/VARIANT/``, one file for
each stage, with one line for each input after the key, and a rerun prints
the inputs that changed.

Demonstration
-------------

The runs below used a second clone of the repository with a build folder of
its own, the netlist synthesized from commit ``a21c1c9``, variant keys and
four threads, on a machine shared with other runs. The layout from an empty
variant took 6 min 53 s. Touching a hook script without changing it then
reran nothing::

   $ touch flow/scan_stitch.tcl
   $ make layout LAYOUT_VARIANT=keys LAYOUT_THREADS=4
   layout: synth is current (key 28756a2b57c5), kept
   layout: floorplan is current (key 91c06cd9381a), kept
   layout: place is current (key 3e922f5431c5), kept
   layout: cts is current (key 725ae40e55b0), kept
   layout: grt is current (key 403eeb9f2507), kept
   layout: route is current (key 944c3fbb0cbe), kept
   layout: finish is current (key 1811cfca0ae4), kept
   make layout-def LAYOUT_STAGE=6_final
   layout: 6_final.def is current (key ab89fe80d813), kept
   real	0m8.956s

The same held after every file of the clone was touched, and the flow's own
question mode (``make -q``, with the options that keep the imported netlist)
then found its synth to route targets up to date.

Then the message of the last ``puts`` of ``flow/scan_stitch.tcl`` was changed,
and afterwards changed back. Each time floorplan was kept and placement onward
reran. The first of these runs printed::

   layout: synth is current (key 28756a2b57c5), kept
   layout: floorplan is current (key 91c06cd9381a), kept
   layout: place runs (changed: POST_GLOBAL_PLACE_SKIP_IO_TCL flow/scan_stitch.tcl)
   Scan stitch: 16 chains of 733 to 734 flops, 1 lockup latches in all
   layout: cts runs (changed: stage place)
   layout: grt runs (changed: stage cts)
   layout: route runs (changed: stage grt)
   layout: finish runs (changed: stage route)
   layout: 6_final.def runs (changed: stage finish)
   real	5m27.200s

Changed back, the script gave the keys of the first run again. The routed DEF
of every run had the same SHA-256 (``6865783a...``) as the layout that the
whole sign-off run full3 judged.

.. list-table::
   :header-rows: 1

   * - Change after a finished layout
     - By date
     - By content
   * - Fresh clone of the repository
     - every stage, 5 min 24 s
     - nothing, 9.1 s (every file of the clone touched)
   * - ``flow/scan_stitch.tcl`` touched
     - not measured
     - nothing, 9.0 s
   * - ``constraints/pme_func.sdc`` touched
     - netlist import due (``make -n synth``)
     - nothing, 8.0 s
   * - One line of ``flow/scan_stitch.tcl`` changed
     - not measured
     - placement to DEF, 5 min 27 s, and 4 min 50 s to change it back

Notes
-----

- The platform's LEF and Liberty files are not hashed, only its settings and
  scripts. A command-line setting that ``flow/config.mk`` does not name, such
  as the thread count, is not keyed either.
- A key hashes text, so a comment edited in a hook reruns its stage. A file
  named by an absolute path on the command line enters the key with its path.
- The flow's finish target is never up to date by its own rules, because the
  GDS merge depends on a phony target. A kept finish stage is therefore never
  handed to the flow, and the flow's question mode was not used on it.
- A stage is kept on its key and the presence of its results. Results edited
  by hand after the stage passed are not detected.
- A layout built before the keys has none stored, so the first ``make layout``
  of such a variant reruns every stage once.
- The hand-off views were not part of these runs.
