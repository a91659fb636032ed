.. Generated file: the ECO note of release run rel9, written by make eco2-note
   (eco2/note.py) into the hand-off as pme_eco_note.rst and copied here unchanged.

Release 1.4 ECO note: limit-hit flag
=====================================

Release 1.4 is the release 1.3 layout with one function change made in the
metal and via layers alone. STATUS bit 6, LIMIT_HIT, reads 1 once the match
limit has dropped a match record since the last core reset or CLEAR_COUNTERS
write (interface specification, Match limit). The ports, pins, abstract and
every cell of release 1.3 are unchanged; the base layers are reused as they are.

Cells
-----

Two spare cells of the 1.3 field are connected. No cell is added, removed,
resized or moved (0 cells added, 0 removed, 0 resized, 0 moved, 10 nets touched).

.. list-table::
   :header-rows: 1

   * - Spare
     - Master
     - Role
     - Pins
   * - ``spare_g029_sdf0``
     - SDFHx1_ASAP7_75t_L
     - limit-hit register
     - ``CLK=clknet_leaf_1_u_axil_slave__0325_``, ``D=u_axil_slave._0629_``, ``QN=eco2_limit_hit_n``, ``SE=scan_en_leaf_9_672_out``, ``SI=u_axil_slave._0076_``
   * - ``spare_g051_oa0``
     - OA21x2_ASAP7_75t_L
     - STATUS bit 6 read term
     - ``A1=u_axil_slave._0746_``, ``A2=eco2_limit_hit_n``, ``B=u_axil_slave._0889_``, ``Y=eco2_status_6_n``

Nets
----

The stage routed these 10 nets again:

- ``clknet_leaf_1_u_axil_slave__0325_``
- ``eco2_limit_hit_n``
- ``eco2_status_6_n``
- ``scan_en_leaf_9_672_out``
- ``spare_g029_lo``
- ``spare_g051_lo``
- ``u_axil_slave._0076_``
- ``u_axil_slave._0629_``
- ``u_axil_slave._0746_``
- ``u_axil_slave._0889_``

Masks
-----

::

   Mask layers of a metal-only change
   ==================================

   Before: ``/work/pme-rel9/build/layout/results/asap7/pme/g1200s/6_final.gds``

   After: ``/work/pme-rel9/build/layout/results/asap7/pme/eco2/6_final.gds``

   Layers
   ------

   ======  ================  ===========  =======  =======  =====  =======  =======  =======
   Layer   Name              Kind          Before    After  Added  Removed  XOR um2  Changed
   ======  ================  ===========  =======  =======  =====  =======  =======  =======
   1/0     well drawing      other         189381   189381      0        0        0
   1/251   well pin          other         183000   183000      0        0        0
   2/0     fin drawing       other        1895020  1895020      0        0        0
   3/251   P_SUB pin         other         183000   183000      0        0        0
   7/0     Gate drawing      other        2212804  2212804      0        0        0
   10/0    GCut drawing      other         744563   744563      0        0        0
   11/0    Active drawing    other         429824   429824      0        0        0
   12/0    Nselect drawing   other         189502   189502      0        0        0
   13/0    Pselect drawing   other         189502   189502      0        0        0
   16/0    LIG drawing       other         975237   975237      0        0        0
   17/0    LISD drawing      other        2469093  2469093      0        0        0
   18/0    V0 drawing        via          6114320  6114320      0        0        0
   19/0    M1 drawing        metal        1371949  1371949     22       22        0  yes
   19/251  M1 pin            metal pin     605394   605394      0        0        0
   20/0    M2 drawing        metal         909898   909913    108       93   0.3448  yes
   20/251  M2 pin            metal pin      42262    42262      0        0        0
   21/0    V1 drawing        via          3730950  3730950     22       22   0.0143  yes
   25/0    V2 drawing        via           344860   344874     40       26   0.0214  yes
   30/0    M3 drawing        metal         676926   676962    102       66   0.7108  yes
   31/0    PLACEMENT_BLK     other             11       11      0        0        0
   35/0    V3 drawing        via           147635   147645     22       12   0.0147  yes
   40/0    M4 drawing        metal         300575   300608     62       29   0.6355  yes
   40/2    M4 label          metal label      278      278      0        0        0
   40/251  M4 pin            metal pin        278      278      0        0        0
   45/0    V4 drawing        via           111240   111251     17        6   0.0132  yes
   50/0    M5 drawing        metal         170567   170588     41       20   2.8908  yes
   50/2    M5 label          metal label       37       37      0        0        0
   50/251  M5 pin            metal pin         37       37      0        0        0
   55/0    V5 drawing        via            31450    31452      6        4   0.0077  yes
   60/0    M6 drawing        metal          69811    69816     12        7   0.2043  yes
   65/0    V6 drawing        via            70196    70198      2        0   0.0020  yes
   70/0    M7 drawing        metal          29468    29471      3        0   0.3356  yes
   75/0    V7 drawing        via           150675   150675      0        0        0
   80/0    M8 drawing        metal           3150     3150      0        0        0
   85/0    V8 drawing        via           376636   376636      0        0        0
   88/0    SDT drawing       other        2520704  2520704      0        0        0
   90/0    M9 drawing        metal           2290     2290      0        0        0
   97/0    SLVT drawing      other          20162    20162      0        0        0
   98/0    LVT drawing       other          20348    20348      0        0        0
   100/0   BOUNDARY drawing  other         189381   189381      0        0        0
   235/0   DIEAREA           other              1        1      0        0        0
   ======  ================  ===========  =======  =======  =====  =======  =======  =======

   Routing layers changed, the mask list: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0).

   Pin and label layers changed: none.

   Other layers changed: none.

   Cells
   -----

   =======================================  ======  ======  ===========  ==========
   Item                                     Before   After  Only before  Only after
   =======================================  ======  ======  ===========  ==========
   Cell instances in pme (not vias)         189370  189370            0           0
   Via instances in pme                     783564  783603           70         109
   Cell definitions referenced                 306     306            0           0
   Cell definitions that differ (not vias)       0
   Via definitions that differ                   0
   =======================================  ======  ======  ===========  ==========

   Verdict
   -------

   PASS

   Run time: 30 s with 4 threads (read before 4 s, read after 3 s, hierarchy 22 s, XOR 0 s).

Timing at the changed pins
--------------------------

Setup and hold slack in ps of each mode, on release 1.3 and on release 1.4
(a dash where the pin was not timed, as on a tied spare)::

   func   worst                                                              2.8      -2.1       2.8      -2.1
   func   u_axil_slave._2580_/C2                                           290.5     117.0     263.7      78.1
   func   spare_g051_oa0/A1                                                    -         -     555.9     239.6
   func   spare_g051_oa0/A2                                                    -         -     463.6      78.1
   func   spare_g051_oa0/B                                                     -         -     263.7     128.6
   func   spare_g029_sdf0/D                                                    -         -     579.3      34.8
   func   spare_g029_sdf0/SI                                                   -         -     653.6      20.6
   func   spare_g029_sdf0/SE                                                   -         -         -         -
   func   u_axil_slave.g_counter\[1\].count_q\[10\]$_SDFF_PP0_/SI          658.2      32.2     673.3      11.2
   shift  worst                                                            469.1       1.0     469.1       1.0
   shift  u_axil_slave._2580_/C2                                          3701.7     117.0    3677.8      78.1
   shift  spare_g051_oa0/A1                                                    -         -    3889.9     239.6
   shift  spare_g051_oa0/A2                                                    -         -    4630.6      78.1
   shift  spare_g051_oa0/B                                                     -         -    3677.8     128.6
   shift  spare_g029_sdf0/D                                                    -         -    4746.3      34.8
   shift  spare_g029_sdf0/SI                                                   -         -    4820.6      20.6
   shift  spare_g029_sdf0/SE                                                   -         -         -         -
   shift  u_axil_slave.g_counter\[1\].count_q\[10\]$_SDFF_PP0_/SI         4825.2      32.2    4840.3      11.2
