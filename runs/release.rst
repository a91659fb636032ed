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
