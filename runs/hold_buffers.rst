Hold buffers after the clock tree
=================================

The signed-off layout full3 (52,438 synthesized cells, ten memories) carries
9,622 hold buffers of 796.5 um2, one cell in seven of its 67,257 standard
cells (taps and fill aside). The flow's timing repair inserts them as
``holdN`` instances (BUFx2 and BUFx4), 7,411 after the clock tree and 2,265
after global routing. It aims at HOLD_SLACK_MARGIN (15 ps) on top of the 8 ps
hold uncertainty of the functional constraints, at both corners. The run
base, from the same netlist and scripts, inserted the same numbers.

Breakdown
---------

``flow/hold_breakdown.tcl`` groups the hold buffers into chains (a buffer
whose input comes from another cell, and every hold buffer that it feeds) and
times the worst hold path through each chain at one corner. The constraints
are read as the flow reads them after the tree, so the shift paths into the
SI pins are timed and the 5% derates and the uncertainty apply. The delay of
the chain's buffers is taken off the arrival, which gives the slack that the
path had without them. Skew is the capture clock's arrival less the launch
clock's after the pessimism credit, so it holds the derate on the clock
branches that launch and capture do not share. Each chain goes into the first
of these causes that explains it:

.. list-table::
   :header-rows: 1

   * - Cause
     - Path without its hold buffers
   * - met without buffers
     - meets the margin in the timing of the saved stage
   * - leaf skew
     - would meet the margin at zero skew
   * - macro clock tap
     - as leaf skew, on a path into or out of a memory
   * - repair margin
     - meets 0 ps, and would miss the margin even at zero skew
   * - skew and margin
     - misses 0 ps, would meet 0 ps but not the margin at zero skew
   * - short path
     - misses 0 ps even at zero skew

You run the script under the router, as the other layout reports, with the
flow's ``vars.tcl`` of the variant in PME_VARS, the database in PME_DB, the
constraints in PME_SDC and a report file in PME_REPORT. PME_SPEF names the
extracted wires (left empty, the global route or the placement is used),
PME_CORNER picks the corner (fast by default), PME_MARGIN replaces the
flow's HOLD_SLACK_MARGIN and PME_TABLE, if set, gets one line per chain. A
run takes about 20 seconds. On full3 at the FF corner with its SPEF it
reported::

   9622 hold buffers, 796.5 um2, in 6363 chains
   class                 chains  buffers   area um2 met 0 ps
   ports                    118      429       40.4       11
   into macros              892     2393      200.5      964
   scan shift              4845     6188      504.8     4282
   functional clk           502      595       49.4      585
   cause                 chains  buffers   area um2 met 0 ps
   leaf skew               4838     6200      506.2     4279
   macro clock tap          710     2057      172.7      655
   skew and margin          118      422       39.5        0
   repair margin              9        9        0.7        9
   short path                 4       18        1.6        0
   met without buffers      683      915       75.6      915
   scan links: 11715, 4455 with both flops on one clock leaf net
   scan links with hold buffers: 4865, 7 of them on one leaf net

The column ``met 0 ps`` counts the buffers on paths that met hold at 0 ps
without them. The classes not shown hold 17 buffers (9 between clk and
cfg_clk, 7 within cfg_clk, 1 on an untimed path). No buffer sits on a path
out of a memory.

Causes
------

Two thirds of the buffers sit on scan shift paths. The stitch orders each
chain by location after the first global placement, before the tree exists,
and the tree builder later clusters the flops in its own way. In full3 only
4,455 of the 11,715 links joined two flops on one leaf net. A link from QN to
the next SI has no logic, which meets hold and the margin where both flops
share a leaf, but not where the capture flop hangs on another branch. There
it is up to 41 ps later once the derate on the unshared branches is counted.
Of the 4,865 links with hold buffers, 7 joined flops on one leaf net.

A quarter of the buffers sit on the memory inputs. Each memory was clocked by
a twin of the nearest leaf buffer, which drives the wire to the macro (7 to
81 um). At the FF corner the memories were clocked 7 to 20 ps after the
registers under the same parent buffer, and 33 to 48 ps after the registers
that feed them, counting the derates. The memories also need 50 ps of hold
at their inputs.

The margin on its own explains 9 buffers. About half of all buffers (4,943)
are on paths that met 0 ps without them, but all other such paths would meet
the margin at zero skew too, so the skew is the cause to remove. The margin
also covers the difference between the flow's two-corner timing and
sign-off, which passed full3 with 6.1 ps of hold at FF. It stays at 15 ps.

Of the 422 buffers under skew and margin, 380 are on input ports (mostly
``s_axis_tdata`` and ``s_axis_tuser``, and 11 ``scan_in`` bits). Their 0 ps
minimum input delay counts from the mean clock arrival, while the capturing
flops lie 30 to 43 ps later. Only 18 buffers fix paths that are short at any
skew. The 915 buffers under met without buffers were inserted against the
timing that the repair saw at its step, and the routed layout does not need
them.

Changes
-------

``flow/cts_repair.tcl`` now stitches each chain again once the tree stands.
Every chain keeps its flops, domains, ports and lockup latch. Within a domain
the chain takes all flops of one leaf net, nearest first, and then moves to
the leaf that shares the most of the clock path with the current one. The
lockup latch is hung on the leaf of the last configuration flop and placed
beside it, the scan_out port buffers stay at their pins, and the stitch
record ``scan_chains.txt`` is written again. Buffers and inverters that the
placement repair had put on the old links and that drive nothing now are
removed (106 in hold5). Links across leaves fell from 7,260 to 1,394.

Two earlier orders were tried. Groups in the order of the old stitch (hold1)
left long links that loaded functional QN nets, and the tree's repair started
from 791 setup misses (worst 175 ps). A plain nearest-neighbour walk (hold3)
kept links short but needed twice the scan buffers of hold1, since a short
link between distant branches is the one that fails hold. In hold3, 6 of 273
links between sibling leaves had hold buffers, against 803 of 1,020 links
between distant branches.

The memory twin now copies the nearest buffer one level above the leaves
instead of the nearest leaf buffer, so the memory is clocked one stage
earlier. In hold5, memories within 25 um of that buffer lay 5 to 17 ps
(effective skew) after the registers that feed them. The four memories 72 to
97 um away still lagged by 21 to 33 ps and carried 917 of the 1,418 buffers
left on memory inputs, because their twin and its wire took about 50 ps at FF
against 28 ps for the near ones. A memory more than 60 um from its buffer therefore
takes its clock from the net one level higher, with the twin still beside
that buffer. Against hold7, which differs only in this rule, it cut the
buffers of the four far memories from 881 to 318 and all hold buffers by 360.

Results
-------

All runs took the full3 netlist. Hold1 to hold5 ran the working tree on top
of e90cc2f, in the states given. Hold7 and hold8 ran it on top of 920feb9,
whose only layout change is the port buffers placed at their pins, and hold6
on top of 850b15a with that change not yet committed. These three are
compared with each other and not with full3. Hold8 has the final
scripts. Slack is from ``flow/hold_breakdown.tcl`` at each corner alone, with
global-route wires or the routed SPEF, and from sign-off where given.

.. list-table::
   :header-rows: 1

   * - Run
     - Scripts
     - Stage
     - Hold buffers
     - Buffer area (um2)
     - Cells
     - WNS setup SS (ps)
     - Worst hold FF (ps)
   * - full3
     - e90cc2f
     - global route
     - 9,622
     - 796.5
     - 67,257
     - 26.5
     - 15.0
   * - hold1
     - chains by leaf in stitch order
     - global route
     - 4,160
     - 347.5
     - 62,126
     - 23.5
     - 15.1
   * - hold2
     - hold1 and memory twin one level up
     - global route
     - 2,971
     - 249.0
     - 60,929
     - 11.7
     - 15.2
   * - hold3
     - nearest-neighbour walk and memory twin
     - global route
     - 3,514
     - 290.8
     - 61,044
     - 18.5
     - 15.1
   * - hold5
     - walk along the clock path and memory twin
     - global route
     - 2,813
     - 234.3
     - 60,408
     - 15.7
     - 15.0
   * - full3
     - e90cc2f
     - routed
     - 9,622
     - 796.5
     - 67,257
     - 21.1 (sign-off 27.4)
     - 7.1 (sign-off 6.1)
   * - hold5
     - as above
     - routed
     - 2,813
     - 234.3
     - 60,408
     - 18.6 (sign-off 30.0)
     - 10.4 (sign-off 12.8)
   * - hold7
     - hold5 on 920feb9
     - routed
     - 2,742
     - 226.5
     - 60,270
     - 36.6
     - 14.2
   * - hold6
     - hold7 and far memories one level higher
     - routed
     - 2,382
     - 197.2
     - 60,037
     - 28.7
     - 13.1
   * - hold8
     - final (hold6, scan_out buffers left at their pins)
     - routed
     - 2,404
     - 199.5
     - 60,016
     - 20.7 (sign-off 27.2)
     - 13.6 (sign-off 13.0)

By class, on the routed layouts at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - full3
     - hold5
     - hold7
     - hold8
   * - scan shift
     - 6,188
     - 237
     - 257
     - 254
   * - into macros
     - 2,393
     - 1,418
     - 1,675
     - 1,339
   * - functional clk
     - 595
     - 680
     - 346
     - 299
   * - ports
     - 429
     - 468
     - 410
     - 450
   * - clk and cfg_clk
     - 9
     - 10
     - 51
     - 60
   * - functional cfg_clk and untimed
     - 8
     - 0
     - 3
     - 2

From full3 to hold5 the hold buffers fell by 6,809 (71%), their area by
562 um2 and the standard cells by 6,849, while setup at SS stayed positive
and sign-off's hold at FF rose from 6.1 to 12.8 ps. The rise under
functional clk in hold5 is in buffers that the routed layout does not need
(579 of 680). Hold8, with the final scripts, has 2,404 hold buffers, a
quarter of the number in full3, on the port buffer placement of 920feb9. The
50 to 60 buffers between clk and cfg_clk in hold6 to hold8 came with that
placement, since hold5 had 10 and hold7 differs from it in nothing else.

Checks and gaps
---------------

Sign-off ran on hold5 and hold8 with ``--only slack,clocks,electrical``, and
each passed all three checks (setup 30.0 and 27.2 ps at SS, hold 12.8 and
13.0 ps at FF). The sign-off run on hold6 was stopped when the scan_out
port buffers were left at their pins, which hold8 then covered. The scan
shift test passed on the routed netlists of hold5, hold6 and hold8 against
their new stitch records (16 chains, 11,731 flops). The router reported no
DRC violations on hold5 to hold8. The other sign-off checks, the equivalence
check and a whole sign-off run were not run on any of these layouts.

Hold4 took the netlist synthesized again from the current RTL, which
replaced the full3 netlist while it ran, so it has no baseline and is left
out. Later runs were given the full3 netlist explicitly. The current RTL
still needs its own layout with these scripts, and the scripts of 920feb9
have no run without these changes to compare with. A tap chosen by the clock
arrival that placement estimates was tried on saved layouts and dropped,
because it ranked the memories wrongly (early after placement, late after
global routing). The buffers under met without buffers were not traced to the
step that inserted them.

Final layout
------------

The layout that sign-off run ``full4`` judged (commit ``b36ce15``: the current
RTL of 51,530 cells, these scripts and the port buffers at their pins) holds
3,161 hold buffers of 259.0 um2 among 60,168 standard cells, against 9,622 in
full3. ``make layout-hold LAYOUT_STAGE=6_final`` reported::

   3161 hold buffers, 259.0 um2, in 1640 chains
   into macros          macro clock tap          343      945       80.5      301
   into macros          met without buffers      396      731       59.4      731
   scan shift           leaf skew                171      189       14.7      170

Sign-off gave setup +26.4 ps at SS and hold +12.4 ps, with the repair margin
still at 15 ps.

Repair after the tree
---------------------

The buffers under met without buffers were traced to the step that inserted
them on the layout of commit ``671b3bf`` (run eob1, the layout that sign-off
run full5 judged), by timing the tree step's and the global route step's
saved databases with the same script and matching the chains by their first
buffer. Of the 971 such buffers, 620 came from the repair after the tree,
584 of them on 282 paths into the memories. At the tree step those paths
missed hold by up to 36.7 ps without their buffers (4.8 ps on average), and
after global routing they met the margin by 40 ps on average.

The cause is the estimate of the memories' clock wires. Each memory's twin
drives a wire of up to 115 um, and the placement estimate prices that net as
a signal wire, because ``set_wire_rc -clock`` does not reach the twins' nets.
For bank 3 the tree step's timing gave that wire 99.7 ps and a 226 ps slew at
the clock pin, against 43.9 ps and 100 ps with global-route wires, so the
memory was clocked 57 ps later than it would be. The repair after the tree
now mends setup alone, and hold is repaired after global routing, where the
wires are known (run hold9). The router still mends about 77 hold ends at
the tree step.

The other 351 buffers were inserted after global routing, on paths that the
saved global-route database times 0.1 to 12.7 ps above the margin without
them. That repair times the paths before the legalization and incremental
route that follow it in the same step. Which of the two moved them was not
traced.

Eob1 also failed the own clock check: its placement put the pattern ID
memory and window bank 1 more than 60 um from their buffers, so both took
their clock one level higher and arrived 64.0 and 75.8 ps before the register
mean at SS, over the limit of 60 ps. That rule had been made to cut the hold
buffers that the tree step's repair put on far memories, which the estimate
above had inflated. With hold repaired after global routing, every memory now
takes its clock from the level above the leaves again (run hold10, which is
hold9 with that rule removed). All ten memories then lie between 46.1 ps
before and 20.3 ps after the register mean at SS, and the hold buffers on
memory inputs rise by about 200 over hold9.

The three runs took the same netlist (51,242 cells). Slack is from
sign-off's ``slack`` check alone, the counts from ``make layout-hold`` at FF,
and the memory offsets from ``make layout-clock`` at SS.

.. list-table::
   :header-rows: 1

   * - 
     - eob1
     - hold9
     - hold10
   * - Hold buffers inserted after the tree
     - 1,612
     - 229
     - 314
   * - Hold buffers inserted after global routing
     - 944
     - 1,753
     - 1,850
   * - Hold buffers in the routed layout
     - 2,452
     - 1,963
     - 2,164
   * - Their area (um2)
     - 198.0
     - 163.7
     - 181.0
   * - Standard cells, taps and fill aside
     - 59,783
     - 59,133
     - 59,311
   * - Into macros
     - 1,360
     - 932
     - 1,135
   * - Scan shift
     - 257
     - 237
     - 242
   * - Functional clk
     - 612
     - 518
     - 547
   * - Ports
     - 203
     - 262
     - 219
   * - Between clk and cfg_clk
     - 20
     - 14
     - 21
   * - On paths that meet the margin without them
     - 971
     - 566
     - 688
   * - Memory clocks against the register mean at SS (ps)
     - -75.8 to -1.7
     - -76.3 to -0.2
     - -46.1 to +20.3
   * - Setup at SS (ps)
     - +19.0
     - +19.4
     - +28.7
   * - Hold at FF (ps)
     - +14.0
     - +10.4
     - +12.6

In hold10, 688 buffers still sit on paths that meet the margin without them
in the routed timing. 292 of them are on memory inputs and come from the 77
ends that the router mends at the tree step even when asked for setup alone.
There the memories' clock is still priced late, and those paths missed by
11.5 ps on average without their buffers. The other 396 come from the
global route step, on paths that the saved global-route database times 2.1
ps above the margin on average, and the worst of them missed hold by 7.9 ps
without its buffers.

Hold10 has 288 fewer hold buffers than eob1 and passes the clock check. Its
worst hold at FF is 1.4 ps below eob1's. The repair margin stays at 15 ps
and the uncertainty at 8 ps, and hold closes with the 5% derates. The scripts
of hold10 are those of the next whole sign-off run.
