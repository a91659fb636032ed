Release runs
============

``make release`` was run from a fresh clone with an empty build folder, as a
release must be.

The first run, ``rel1`` (commit ``b3b1e89``), built the layout and then
stopped at sign-off::

   + signoff run signoff/pme.toml -D variant=base --release --record -j 8
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The target passed ``--record`` to the release as well. A release holds its
figures to ``runs/signoff.csv``, which run ``full4`` had written, so the
release now records nothing (commit ``4bec18e``). The own checks of rel1 ran
and passed except the hand-off, which had no sign-off figures to read.

The second run, ``rel2`` (commit ``4bec18e``), passed in 52 minutes on eight
cores::

   SIGNOFF PASS pme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   step           result  seconds
   synthesis      PASS         24
   layout         PASS        317
   signoff        PASS       2507
   equivalence    PASS         53
   scan-shift     PASS         10
   bist-fault     PASS         10
   xcheck         PASS          1
   vt-mix         PASS          1
   layout-check   PASS         35
   layout-clock   PASS         25
   handoff        PASS        148
   release: PASS

Its routed database and DEF are the same, byte for byte, as those of run
``full4``, and its figures equal full4's record (setup +26.4 ps, hold
+12.4 ps, power 61.93 mW, 51,530 cells), which the record check compared.
The GDS files differ only in their headers' dates.

The lock check was not applicable in rel2, because the clone stood in a
folder with no copy of the locked limits beside it. It passed in run
``full4`` and in CI on the same locked file.

Release run rel3
----------------

After the decoder's set check changed and hold repair moved after global
routing, ``make release`` was run again from a fresh clone of commit
``46eadfc`` with an empty build folder (run ``rel3``). The clone stood beside
the locked limits this time, so the lock check ran. It passed in 50.5 minutes
on eight cores::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   step           result  seconds
   synthesis      PASS         19
   layout         PASS        308
   signoff        PASS       2398
   equivalence    PASS         56
   scan-shift     PASS          9
   bist-fault     PASS         19
   xcheck         PASS          1
   vt-mix         PASS          2
   layout-check   PASS         40
   layout-clock   PASS         29
   handoff        PASS        148
   release: PASS

Its DEF is the same, byte for byte, as that of run ``full6``, and its figures
equal full6's record (setup +28.7 ps, hold +12.6 ps, power 61.93 mW, 51,232
cells), which the record check compared. The hand-off report record holds the
excerpts of its reports. Release 1.0 is this run. Run ``rel2`` is superseded.

Release runs of 1.1
-------------------

``make release`` of release 1.1 builds the 1.0 layout, the ECO on it, both
sign-off configurations with ``--release`` and every own check on both
routed layouts, one steps table for all.

The first run, ``rel4``, from a fresh clone of commit ``1c3e2ed`` with an
empty build folder and twelve sign-off jobs, was cut off when the machine was
shut down during the ECO's sign-off, and its build folder was lost with it.
Up to then, synthesis, the layout, the ECO stage (2,234 cells added, 346
removed, none resized, 3,285 nets rerouted), the sign-off of ``pme`` (SIGNOFF
PASS, 29 checks, lock and record included) and every own check of 1.0 had
passed. Its ECO sign-off and the ECO's own checks did not finish, so rel4
gives no result for 1.1.

The second run, ``rel5``, was started again from a fresh clone of the same
commit with an empty build folder and twelve sign-off jobs. It took
78 minutes::

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   handoff: hold       366 arcs, largest difference   -11.5 ps at s_axis_tvalid fall, 1 over the limit
   handoff: FAIL 1 hold arcs differ from the flat timing by more than 10 ps

   step             result  seconds
   synthesis        PASS         26
   layout           PASS        355
   eco              PASS        318
   signoff          PASS       1688
   equivalence      PASS         53
   scan-shift       PASS         11
   bist-fault       PASS         19
   xcheck           PASS          2
   vt-mix           PASS          1
   layout-check     PASS         28
   layout-clock     PASS         39
   handoff          PASS        170
   eco-signoff      PASS       1647
   eco-equivalence  PASS         57
   eco-scan-shift   PASS         11
   eco-bist-fault   PASS         18
   eco-xcheck       PASS          2
   eco-vt-mix       PASS          1
   eco-layout-check PASS         34
   eco-layout-clock PASS         36
   eco-handoff      FAIL        160
   release: FAIL

Both sign-off configurations passed under the release bars, the lock and
record checks included: the ECO's figures equal the record of sign-off run
``eco1-s1`` (setup +15.0 ps, hold +11.0 ps, power 62.05 mW, 51,898 cells),
and its frozen table and own goals passed (2,234 cells added, 346 removed,
none resized or moved, 4,148 nets rerouted). The ECO stage reported the same
summary as in eco1-s1's layout. 1.0's routed database has the same sha256
as the copy of rel3's build that the earlier hand-off excerpts were written
from, and its figures equal full6's record.

Every own check passed on both routed layouts but one: the ECO's hand-off
wrote every view and report and passed its view check, and its arc check at
SS failed on the hold arc of ``s_axis_tvalid``, whose model asks 11.5 ps
more hold than the block's own timing (limit 10 ps). make stopped there, so
the release gives FAIL for that step. The three arc checks that it did not
reach were run in the same build folder after the release (``make -k
handoff`` with the ECO's variables): FF of the functional model passed, and
both shift models failed on the same arc (17.2 ps at SS, 10.8 ps at FF). The
hand-off report record of the ECO holds the excerpts and the cause; the item
is listed as open.

Release 1.1 is this run, with that miss listed. CI (``.ci/run`` with an
empty home folder) passed on the same commit in 19 minutes.

Release 1.2: run rel6
---------------------

``make release`` of release 1.2 builds the 1.0 layout, the ECO on it and the
1.2 GHz grade from the 1.1 sources, with the grade's pins read from the
ECO's routed DEF, then runs the three sign-off configurations with
``--release`` and every own check on the three routed layouts, one steps
table for all. Run ``rel6`` started from a fresh clone of commit ``7b6cf08``
with an empty build folder and twelve sign-off jobs. It took 137 minutes::

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   handoff: hold       366 arcs, largest difference   -11.5 ps at s_axis_tvalid fall, 1 over the limit
   handoff: FAIL 1 hold arcs differ from the flat timing by more than 10 ps

   step             result  seconds
   synthesis        PASS         27
   layout           PASS        409
   eco              PASS        304
   grade            PASS        509
   signoff          PASS       1792
   equivalence      PASS         61
   scan-shift       PASS         13
   bist-fault       PASS         19
   xcheck           PASS          1
   vt-mix           PASS          1
   layout-check     PASS         41
   layout-clock     PASS         25
   handoff          PASS        230
   eco-signoff      PASS       2055
   eco-equivalence  PASS         69
   eco-scan-shift   PASS         24
   eco-bist-fault   PASS         20
   eco-xcheck       PASS          2
   eco-vt-mix       PASS          1
   eco-layout-check PASS         28
   eco-layout-clock PASS         32
   eco-handoff      FAIL        219
   grade-signoff    PASS       1946
   grade-equivalence PASS        50
   grade-scan-shift PASS         15
   grade-bist-fault PASS         12
   grade-xcheck     PASS          2
   grade-vt-mix     PASS          2
   grade-layout-check PASS       35
   grade-layout-clock PASS       45
   grade-handoff    PASS        251
   release: FAIL

All three configurations passed under the release bars, lock and record
included. The routed databases of 1.0 and of the ECO have the sha256 of
run ``rel5``'s (``029f6459e8d29915`` and ``88698cbaf3f2b6ad``), and the
grade's has that of the layout that sign-off run ``g1200-s1`` judged
(``75146cabb30b42fe``), so the three layouts were rebuilt exactly and their
figures equal the records: the grade's setup +6.3 ps, hold +0.47 ps, power
65.76 mW, drop 0.96% on the worst rail, 51,819 cells, frozen table and period
goal passed.

Every own check passed on the three layouts but the ECO's hand-off, whose arc
check failed again on the hold arc of ``s_axis_tvalid`` (11.5 ps over the
block's own timing at SS, limit 10 ps), the miss that release 1.1 lists and
``signoff/pending`` now holds (``pme_eco1-handoff-arcs``); make stops that
step at its first failed arc check, as in ``rel5``. The grade's own checks
all passed: equivalence against the 1.1 RTL, the scan shift of 16 chains of
749 or 750 flops, the BIST against injected faults, the four-state check, the
Vt mix (13.0% SLVT), the floorplan check with all 315 pins at the places of
the routed 1.1 DEF, the clock report at SS and FF against 55 ps (45.7 and
24.7 ps), and the hand-off with its view check, four arc checks (largest
hold difference 6.9 ps, in the shift model at SS) and the abstract check
(equal to 1.1's). ``runs/handoff_reports_g1200.rst`` holds the excerpts.

Scripts that 1.0 uses and that changed for the grade, none of which the 1.0
database reads: the Makefile's own-check macro takes the grade's variables as
an eighth argument, the floorplan check gained ``--pins-from`` (passed by
``make layout-check`` only when ``LAYOUT_PINS_FROM`` is set), and the
hand-off takes each mode's constraints from a variable instead of the fixed
file names, since the grade's functional constraints have a name of their
own. 1.0's layout settings, constraints and layout scripts did not change,
and the sha256 above shows that its database came out the same.

Release 1.2 is this run, with the 1.1 miss listed. CI (``.ci/run`` with an
empty home folder) passed on commit ``b2500ca`` in 32 minutes and on
``7b6cf08`` in 31 minutes, each beside sign-off runs on the same machine, and
on ``7b6cf08`` again in 29 minutes alone on the machine after the release:
21 minutes for the steps of 1.0 and the ECO and 9 for the grade's synthesis,
placement, early check and floorplan check.

Release 1.3: runs rel7-try1, rel7-try2 and rel7
-----------------------------------------------

``make release`` of release 1.3 builds 1.0 and the ECO on it, writes the
ECO's abstract, and then runs two lanes side by side: the sign-off and own
checks of 1.0 and of the ECO, and the layouts of the grade and of the base
with spares (built together) with their sign-off and own checks. Sign-off
runs with seven jobs in each lane.

Two attempts were stopped on faults of the release script, not of the
design, and the script was fixed after each:

- ``rel7-try1`` (commit ``4bdc0b8``): the grade's and the base's layouts
  failed at their floorplan within a minute, ``No rule to make target
  .../2_1_floorplan.sdc``. The two layouts ran under ``make -j2``, which
  reached the flow's own rules, and the flow makes that file as a side effect
  of another rule. The flow's rules now run one at a time (``make -j1``
  inside the layout stages), and the two layouts side by side in the build
  folder then came out with the grade's recorded sha256
  (``75146cabb30b42fe``).
- ``rel7-try2`` (commit ``37be040``): all four layouts came out with their
  recorded sha256 (1.0 ``029f6459e8d29915``, ECO ``88698cbaf3f2b6ad``, grade
  ``75146cabb30b42fe``, base ``4949e07ecfa055c2``), and sign-off of 1.0 and
  of the grade passed (48 and 52 minutes beside each other), but the grade's
  hand-off failed at once: its abstract check needs the ECO's abstract, which
  the other lane writes only in the ECO's hand-off, after the ECO's sign-off.
  The release now writes the ECO's abstract right after the ECO, before the
  lanes. The run was stopped after 82 minutes, during the sign-off of the
  ECO and of the base.

Run ``rel7`` started from a fresh clone of commit ``c79b1b3`` with an empty
build folder and took 132 minutes, CI running beside it for 28 of them::

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_g1200s: 30 passed; not applicable: antenna, rebuilt, levels, faults
   handoff: hold       366 arcs, largest difference   -11.5 ps at s_axis_tvalid fall, 1 over the limit
   handoff: FAIL 1 hold arcs differ from the flat timing by more than 10 ps

   step               result  seconds
   synthesis          PASS         19
   layout             PASS        283
   eco                PASS        267
   eco-abstract       PASS          7
   signoff            PASS       3179
   equivalence        PASS         95
   scan-shift         PASS         31
   bist-fault         PASS         44
   xcheck             PASS          3
   vt-mix             PASS          2
   layout-check       PASS         46
   layout-clock       PASS         39
   handoff            PASS        218
   eco-signoff        PASS       2906
   eco-equivalence    PASS         59
   eco-scan-shift     PASS         11
   eco-bist-fault     PASS         18
   eco-xcheck         PASS          1
   eco-vt-mix         PASS          2
   eco-layout-check   PASS         27
   eco-layout-clock   PASS         22
   eco-handoff        FAIL        116
   grade-spare        PASS        802
   grade-signoff      PASS       3266
   grade-equivalence  PASS         60
   grade-scan-shift   PASS         12
   grade-bist-fault   PASS         15
   grade-xcheck       PASS          1
   grade-vt-mix       PASS          2
   grade-layout-check PASS         40
   grade-layout-clock PASS         27
   grade-handoff      PASS        200
   spare-signoff      PASS       2763
   spare-equivalence  PASS         33
   spare-scan-shift   PASS          6
   spare-bist-fault   PASS          7
   spare-xcheck       PASS          1
   spare-vt-mix       PASS          1
   spare-layout-check PASS         25
   spare-layout-clock PASS         24
   spare-handoff      PASS         94
   spare-field        PASS         14

The steps of each lane follow one another, and the two lanes ran side by
side from minute 10: the 1.0 lane (sign-off 53 minutes, ECO sign-off 48)
and the grade's lane (the two layouts together 13 minutes, sign-off of the
grade 54 and of the base 46). Three configurations took 137 minutes in one
line in ``rel6``, four took 132 here.

All four configurations passed under the release bars, lock and record
included. The routed databases have the sha256 of the records: 1.0
``029f6459e8d29915`` and the ECO ``88698cbaf3f2b6ad`` as in ``rel5`` and
``rel6``, the grade ``75146cabb30b42fe`` as in ``rel6``, and the base
``4949e07ecfa055c2`` as judged by sign-off run ``g1200s-s1``. Every own check
passed on the four layouts but the ECO's hand-off arc check, the 1.1 miss in
``signoff/pending``. The base's own checks passed: equivalence against the
1.1 RTL with the spares in the netlist, the scan shift of 16 chains with 98
unused spare flops set apart, BIST, the four-state check, the Vt mix, the
floorplan check, the clock report, the hand-off with its arc checks (largest
difference 8.8 ps), abstract check and spare list check (861 rows), and the
spare check on the placed and routed DEF.

Scripts that earlier releases use and that changed for release 1.3, none of
which changes their databases (as the sha256 above show): the tree script
reads an optional floor drive for the memories' clock twins, which only the
base sets; the layout stages run the flow's own rules with ``-j1``; the scan
shift check, the floorplan check and the clock report set unused spare flops
apart (their outputs on 1.0, 1.1 and 1.2 did not change); the hand-off adds
the spare list only when asked; the hand-off step now counts the abstract
check of the grade as well; and the release script runs the lanes.

Release 1.4: run rel9
---------------------

Run ``rel9`` started from a fresh clone of commit ``3c1a635`` with an empty
build folder and took 168 minutes (peak resident memory of one process
12.6 GB). It builds 1.0, the ECO and its abstract, the grade's and the
base's layouts side by side, the base's views and the 1.4 change, then runs
three lanes side by side with five cores of sign-off each: 1.0 and the ECO,
the grade and the base, and the change::

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_g1200s: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_eco2: 31 passed; not applicable: antenna, rebuilt, levels

   step               result  seconds
   synthesis          PASS         26
   layout             PASS        351
   eco                PASS        307
   eco-abstract       PASS         11
   grade-spare        PASS        571
   spare-views        PASS         93
   eco2               PASS        101
   signoff            PASS       4043
   equivalence        PASS         66
   scan-shift         PASS         11
   bist-fault         PASS         25
   xcheck             PASS          2
   vt-mix             PASS          1
   layout-check       PASS         36
   layout-clock       PASS         31
   handoff            PASS        193
   eco-signoff        PASS       3825
   eco-equivalence    PASS         53
   eco-scan-shift     PASS          9
   eco-bist-fault     PASS         22
   eco-xcheck         PASS          1
   eco-vt-mix         PASS          2
   eco-layout-check   PASS         32
   eco-layout-clock   PASS         29
   eco-handoff        FAIL         89
   grade-signoff      PASS       4343
   grade-equivalence  PASS         49
   grade-scan-shift   PASS         12
   grade-bist-fault   PASS         17
   grade-xcheck       PASS          2
   grade-vt-mix       PASS          1
   grade-layout-check PASS         40
   grade-layout-clock PASS         35
   grade-handoff      PASS        198
   spare-signoff      PASS       3733
   spare-equivalence  PASS         53
   spare-scan-shift   PASS         11
   spare-bist-fault   PASS         12
   spare-xcheck       PASS          1
   spare-vt-mix       PASS          2
   spare-layout-check PASS         31
   spare-layout-clock PASS         24
   spare-handoff      PASS         36
   spare-field        PASS         15
   eco2-signoff       PASS       4751
   eco2-equivalence   PASS         64
   eco2-scan-shift    PASS         13
   eco2-bist-fault    PASS         26
   eco2-xcheck        PASS          2
   eco2-vt-mix        PASS          1
   eco2-layout-check  PASS         45
   eco2-layout-clock  PASS         34
   eco2-handoff       PASS        274
   eco2-hold          PASS         25
   eco2-spares        PASS         16
   eco2-masks         PASS         34
   eco2-slack         PASS         53
   eco2-note          PASS          5

The table's last line reads ``release: FAIL`` because of the ECO's hand-off
arc check, the 1.1 miss listed in ``signoff/pending``; every other step
passed. All five configurations passed under the release bars, lock and
record included. The routed databases of 1.0 (``029f6459e8d29915``), the
ECO (``88698cbaf3f2b6ad``), the grade (``75146cabb30b42fe``) and the base
(``4949e07ecfa055c2``) have the sha256 of run ``rel7``, and the change's DEF
(``0facf8c370c931cd``) that of sign-off run ``eco2-s1``. The change's lane
took 89 minutes: its sign-off 79 minutes, the longest of the five beside
the other lanes (its three planted faults took 6 of them), and its own
checks 10.

Release 1.5: runs rel10 and rel11
---------------------------------

Run ``rel10`` started from a fresh clone of commit ``4044418`` with an empty
build folder. It built 1.0, the ECO and its abstract, and layout ``r15``
with the sha256 of sign-off run ``r15-s1``, and gave SIGNOFF PASS on
``pme_r15`` under the release bars (31 checks, lock and record included),
but its own equivalence step failed::

   equivalence: reference from 0 RTL files
   ERROR: [SV-001] there is no module 'pme' to be a top

The 1.5 RTL list was read from the copy's design description when make
expanded the recipe, before the copy existed, so the step had no RTL file
and the four-state step fell back to the 1.0 RTL. Commit ``bb5f460`` takes
the list from the root's under ``build/r15/src``.

Run ``rel11`` started from a fresh clone of commit ``bb5f460`` with an empty
build folder and took 41 minutes, with CI running beside it for the first
14::

   SIGNOFF PASS pme_r15: 31 passed; not applicable: antenna, rebuilt, levels

   step                result  seconds
   synthesis           PASS         12
   layout              PASS        161
   eco                 PASS        152
   eco-abstract        PASS          7
   r15                 PASS        234
   databases           PASS          1
   r15-signoff         PASS       1610
   r15-equivalence     PASS         32
   r15-scan-shift      PASS          7
   r15-bist-fault      PASS          6
   r15-xcheck          PASS          1
   r15-vt-mix          PASS          1
   r15-layout-check    PASS         17
   r15-layout-clock    PASS         16
   r15-handoff         PASS        113
   r15-field           PASS          9
   r15-abstract-faults PASS         56
   release: PASS

Lock, record (18 of 18 figures), goals and the three faults passed. The
routed databases of 1.0 (``029f6459e8d29915``) and the ECO
(``88698cbaf3f2b6ad``) have the sha256 of run ``rel9``, and the 1.5 database
(``030b3f94acaec173``) and DEF (``8d58cd81de731c7e``) those of ``r15-s1``;
the hand-off's abstract equals that of ``r15-s1`` byte for byte. The
layouts of 1.2 to 1.4 were not built (release notes, Release 1.5).
