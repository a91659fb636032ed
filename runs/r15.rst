Repaired sources laid out afresh (release 1.5)
==============================================

Release 1.5 repairs three faults of the 1.4 RTL and the abstract's
obstructions over the thermal sensor's keep-out. The RTL repairs touch the
AXI4-Lite slave, the stream aligner's first-beat enable and the gzip header
check, which no group of spare cells within reach could make by metal alone,
so the repaired sources are synthesized at the grade's period and laid out
afresh on the settings of release 1.3, spare field included (layout ``r15``).
Pins, outline, bumps and the abstract's pins are those of release 1.1, as for
1.2 and 1.3.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault of 1.4
     - Cause
     - Repair
   * - An AXI4-Lite access whose valids were up but that no ready had
       answered at the ports was carried out when ``s_axil_aresetn`` fell:
       a ``CLEAR_COUNTERS`` write, an automaton row commit, a
       ``MATCH_LIMIT`` write, and a read that changed ``s_axil_rdata``
     - The ports gate the readies off from the synchronizer's output at
       once, while the slave turned its registered readies into holds and
       served them until its delayed reset at the third configuration edge
     - The slave serves nothing, and loads no table read data, once the
       reset has reached the first plain stage (``cfg_rst_stage_n[0]``)
   * - A first beat was taken in the core cycle in which ENABLE had just
       cleared, and the body ran with the reset value of ``MATCH_LIMIT``
       (no limit)
     - The aligner registers its ready from the enable of the cycle before
       and takes the limit in the cycle of the beat
     - The enable falls one configuration cycle ahead of every source that
       clears it: the delayed configuration reset, a CTRL write that clears
       ENABLE, and the start of a memory test from the register or the pin
   * - A gzip member with FLG bit 5, 6 or 7 set was inflated with status OK
     - The header state kept only the four defined flags
     - Reserved bits give BAD_HEADER after 0 bytes, as bad magic or method do
   * - The abstract blocked the keep-out on every layer and the sensor's
       landing on M9, and hid the M8 straps that cross the keep-out
     - The abstract was written with every used layer bloated over the
       outline, and M9 blocked outside the grid's landings only
     - The hand-off opens the keep-out below M8, shows M8 there as drawn,
       opens the landing on M9, and checks the result
       (``abstract_keepout.rpt``)

The first version of the slave's repair took each hold from the ready as the
port gate showed it (``awready_q & cfg_port_enable``). On its layout ``r15``
a1, sign-off's crossing check (run ``r15-q2``) refused it, because the three
hold registers then sample the asynchronous reset directly::

   fail reset/rst_n: s_axil_aresetn to u_axil_slave.ar_hold_q: stage 1 of 2
   (u_axil_slave.ar_hold_q) must feed one flip-flop of its own clock and
   nothing else, and feeds u_axil_slave.ar_hold_q, u_axil_slave.arready_q,
   u_axil_slave.aw_hold_q and 92 more

The holds therefore stay on the registered readies, and only serving waits
for the first plain stage, which already passed the check. A hold taken at
the edge at which the reset reaches that stage is never served and is cleared
by the delayed reset. The ports show the same behaviour in both versions: a
directed probe of 44 cases, run outside the repository on both, gave
identical results.

The bench
---------

The 1.5 bench is the 1.4 bench with these checks; runs ``malformed``,
``registers``, ``bist`` and ``cfg_reset`` hold them.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
   * - ``cfg_reset``
     - 40 accesses cut by the configuration reset before any ready was seen:
       a CTRL write of ENABLE with ``CLEAR_COUNTERS``, a STATUS read, an
       automaton row's word 7 with ENABLE clear, and a ``MATCH_LIMIT`` write
       of 1 at limit 0; writes offered with address and data together and in
       either order, the read alone; the reset 0.75 or 1.75 cycles after the
       first or second configuration edge. Then a first beat offered in each
       core cycle from the first to the sixth after the fall: one accepted
       after the third configuration edge fails, one accepted earlier must
       take limit 1
   * - ``registers``
     - A first beat offered in the cycle of the response of a CTRL write that
       clears ENABLE waits until ENABLE is set again
   * - ``bist``
     - ``s_axis_tready`` is low from the first cycle of a memory test started
       from the pin
   * - ``malformed``
     - The first gzip body sent again with FLG 0x20, 0x40 and 0x80 ends with
       BAD_HEADER, length 0 and no match record

The bodies of the last check are built in the bench from a committed case,
because the bench reads the committed case files, which the repair does not
change. The model's rule is tested by ``tests/model/test_header.py`` (every
reserved bit alone and with each defined flag, against zlib), which fails on
the 1.4 model with 27 checks.

``make r15-bench-on-1.4`` runs the 1.5 bench on the 1.4 RTL::

   r15 bench on 1.4: runs failed ['bist', 'cfg_reset', 'malformed', 'registers'] expected ['bist', 'cfg_reset', 'malformed', 'registers']
   r15 bench on 1.4: PASS, the runs with the new checks fail on the 1.4 RTL

Each of the three planted faults (``tests/faults/handshake_hold.patch``,
``enable_lag.patch``, ``reserved_flags.patch``) undoes part of one repair and
makes the bench fail at its check; sign-off's ``faults`` check runs them.

Layout
------

The synthesized netlist has 51,979 cells (1.4's resynthesis 52,035, 1.3's
51,819). Both layouts ran with the 1.3 settings and four threads.

.. list-table::
   :header-rows: 1

   * - Stage (setup WNS at SS)
     - 1.3 (``g1200s`` a2)
     - ``r15`` a1 (first slave repair)
     - ``r15`` a2 (released)
   * - Placement, after repair
     - +8.5 ps
     - -67.2 ps
     - -115.0 ps
   * - Clock tree, after repair
     - -15.7 ps
     - not kept
     - -16.3 ps (``m_axis_tready`` into the skid buffer's clock gate)
   * - Global route, after repair
     - -5.7 ps
     - +1.7 ps
     - +7.6 ps
   * - Detailed route, the flow's final
     - +2.8 ps
     - +8.2 ps
     - +9.0 ps
   * - Sign-off setup and hold (``--only slack``)
     - +10.2, +7.7 ps
     - +16.4, +13.6 ps (run ``r15-q1``)
     - +23.6, +8.9 ps (run ``r15-q3``)

Placement of both ``r15`` layouts read worse than the 1.3 base's, and which
paths set its WNS was not traced; the tree's repair and global routing closed
them. The detailed route ended with no violation and no antenna violation.

Sign-off
--------

The whole run ``r15-s1`` (``make signoff`` at commit ``14d4ded``, 26 minutes
for sign-off with eight jobs) judged layout ``r15`` a2 under the locked
limits with the frozen ports, pins, pin order and outline of the routed 1.1
DEF, the period goal of 0.833 ns and the three planted faults, and wrote the
first rows of ``pme_r15`` in ``runs/signoff.csv``::

   PASS  crossings    4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  faults       3 of 3 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme_r15: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run ``rel9``)
     - 1.5 (run ``r15-s1``)
   * - Setup slack, worst (``func`` at SS)
     - +10.2 ps
     - +23.6 ps
   * - Hold slack, worst
     - +7.7 ps (``shift`` at SS)
     - +8.9 ps (``func`` and ``shift`` at FF)
   * - Static drop, VDD and VSS
     - 0.92%, 0.97%
     - 0.91%, 0.93%
   * - Power on the peak workload
     - 65.65 mW
     - 65.67 mW
   * - Cells of the synthesis, cell area
     - 51,819, 9,532.7 um2
     - 51,979, 9,535.1 um2
   * - Line and branch coverage
     - 97.7%, 96.8%
     - 97.7%, 96.8%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Scan rate, longest unmarked copy
     - 99.39%, 44 cycles
     - 99.39%, 44 cycles

The same run printed the sha256 of the routed 1.0 and 1.1 databases
(``029f6459e8d29915``, ``88698cbaf3f2b6ad``), those of run ``rel9``, and of
the 1.5 database ``030b3f94acaec173`` and DEF ``8d58cd81de731c7e``.

Own checks
----------

Every own check of the run passed on the routed 1.5 layout: equivalence
with the 1.5 RTL, the scan shift through 16 chains of 749 or 750 flops with
the 98 spare flops set apart, the BIST fault runs (10 of 10 macros flagged
by register and by pin start), the four-state check, the Vt mix (SLVT 18.8%
of 62,555 logic cells, spares and buffers counted, limit 32%), the floorplan
and scan targets, the spare check on the placed and routed DEF, and the
abstract's keep-out check on its six faulty copies.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.5
   * - Register skew, SS and FF (own limit 55 ps)
     - 44.7 ps, 28.0 ps
   * - Memories against the register mean, SS and FF
     - -26.8 to +27.9 ps, -12.2 to +19.7 ps
   * - Spare field (53 groups, 861 cells, 98 flip-flops, 105.9 um2)
     - reach 29.7 um at worst (limit 35 um), none in the keep-out or a halo,
       place and master equal in the placed and routed DEF
   * - Hold buffers by class (``make r15-hold LAYOUT_STAGE=6_final``)
     - 1,859: ports 403, into macros 891, scan shift 242, functional 323;
       294 on paths that meet the margin without them (1.3: 2,860 and 583)
   * - Hand-off: views, abstract against 1.1's, keep-out, spare list, model arcs
     - all pass; abstract equal to 1.1's line for line, keep-out check
       passes, every model arc within 5.7 ps of the block's own timing
       (hold of ``s_axis_tvalid`` in the shift model at SS)
   * - Hand-off's own timing, worst slack
     - setup +9.0 ps (``clk``, SS), hold +10.0 ps (shift, FF); no endpoint
       fails

CI (``.ci/run`` with an empty home folder, in a clone of ``14d4ded``) passed
in 15 minutes while the whole run was going on beside it.

Release
-------

Release run ``rel11`` (``make release`` from a clean clone of ``bb5f460``,
41 minutes) rebuilt the same databases, gave SIGNOFF PASS on ``pme_r15``
under the release bars with lock and record (18 of 18 figures), and every own
check passed. The run before it, ``rel10`` on ``4044418``, passed sign-off
but found no RTL file for the own equivalence step, whose RTL list make had
read before the copy existed (``runs/release.rst``). CI passed on
``bb5f460`` in 14 minutes beside ``rel11``.

Open points
-----------

- Holds that the slave takes at the edge at which the configuration reset
  reaches the first plain stage are never served, but the hold registers
  keep them until the delayed reset clears them. The ports never show them.
- The first-beat enable falls one configuration cycle before ENABLE clears,
  so a first beat offered in that cycle waits until ENABLE is set again.
  The interface allows it, since a ready may fall at any time.
- A memory test started from the pin does not wait for the engine to be
  idle. A body accepted after ``mbist_start`` rises but before the test
  starts, two core cycles later, runs beside the test, as in 1.4; the
  directed probe showed it on both the 1.4 and the 1.5 RTL. No bench run
  covers it.
- Staging words 0 to 6 that an access cut by the configuration reset could
  load are not checked by the bench; only the commit word is.
- The bench reads the committed case files, so the gzip bodies with reserved
  flag bits are built in the bench, and the case files of 1.5 are those of
  1.4.
