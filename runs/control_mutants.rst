Surviving control mutants
=========================

The whole sign-off run ``full3`` caught 30 of 30 mutants over all modules and
16 of 20 in control logic. Four control mutants survived::

   survivor 95 (control): rtl/pme_axil_slave.sv:481: '!table_write_q' stuck at 1,
     in the logic of u_axil_slave.rdata_q
   survivor 99 (control): rtl/pme_scanner.sv:448: 'arrive_word == select_pos[31:5]'
     stuck at 0 in 'arrive_take & (arrive_word == select_pos[31:5])'
   survivor 100 (control): rtl/pme_reset_sync.sv:22: u_cfg_reset_sync.test_mode
     stuck at 0 as the condition of 'test_mode ? rst_in_n : stage_n[1]'
   survivor 105 (control): rtl/pme_scanner.sv:810: u_scanner.result_current stuck
     at 0 as the condition of 'if (result_current) begin'

Each got a test written from the specification. The design and the draw were
not changed. Each test was run on a copy of the RTL with exactly the mutant's
change, and on the RTL itself.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Mutant
     - Test
     - On the mutant
     - On the RTL
   * - 95
     - Every run checks that ``s_axil_rdata`` holds the last read's data
       outside a read (interface specification, Access order).
     - Six runs fail, for example ``s_axil_rdata changed to 00000000 outside
       a read, the last read returned 00000009``
     - Pass
   * - 99
     - ``test=unmarked`` runs the case ``skips``: 16 bodies of stored bytes
       and one unmarked copy whose bytes are all in the window when the
       scanner jumps. The scanner may miss at most four cycles in each
       (interface specification, Throughput).
     - ``the scanner stopped for 5 cycles in a skipped copy, at most 4 for
       its jump``, also after the mark bitmap change of commit ``850b15a``
     - At most 4 cycles in each of the 16 copies
   * - 100
     - ``test=cfg_reset`` times the configuration domain's release from its
       reset input with ``test_mode`` low and high. In test mode it must be
       exactly two clock edges earlier (interface specification, Resets).
     - 6 edges in both modes
     - 6 edges, and 4 in test mode
   * - 105
     - None kills it.
     - Every log equals the RTL's, cycle numbers included
     - Pass

Sign-off plants its mutants in the synthesized logic of one register, so
mutant 105 (numbered 106 in the draws since commit ``850b15a``) freezes only
``head_length``, while ``head_done`` and ``head_marked`` still follow the
bytes. A wider mutant in the source, which freezes all three, is caught by
``test=formats``. It skips a copy after "XY" in body 15 (flow F00F), and
the copy of body 24 (flow F016), whose two-byte head holds the only mark below
L - d::

   BENCH FAIL record 475: got f00f004600000244 tuser 0, expected f00f004600000172 tuser 0

Mutant 105 clears the head length that the scanner keeps for the current copy.
The length matters only in the jump condition, and by the time a head of
length h has ended, the scanner already stands past byte q + h, beyond the
jump target q + L - 31, so the condition is false wherever the cleared length
would change it. The two designs differ only where the 32-bit sum of the
position and the head length wraps, at byte 2\ :sup:`32` - 1 of a body. No
bench run can reach a body of 4 GiB, and the mutant is not equivalent to the
design, so the equivalence tool cannot prove it equal either. It stays a
survivor and is listed as open.

The heads case that was written beside the test for mutant 99 (258-byte copies
with the longest head at every offset of a bitmap word) gave
``UNMARKED_COPY_MAX`` 71 on the RTL, over the limit of 70. That miss was
fixed in the RTL (commit ``850b15a``, see the record of RTL changes after the
freeze) and the case now gives 69.

The next whole sign-off run gives the new counts. It was not run for this
record alone, because the mutants take 38 minutes of a whole run.

Release 1.1
-----------

The same mutant survives in the ECO's draw (number 106, sign-off run
``eco1-s1``), with the same note::

   survivor 106 (control): ...pme_scanner.sv:814: u_scanner.result_current stuck at 0
   as the condition of 'if (result_current) begin', in the logic of u_scanner.head_length

Sign-off plants it in the head length alone, so it changes the design only
where the 32-bit sum of the position and the head length wraps, at byte
2\ :sup:`32` - 1 of a body. The interface specification (Records) now states
what offsets and the inflated length do past 2\ :sup:`32` bytes: the fields
would read modulo 2\ :sup:`32`, but the engine's byte-position compares do
not wrap, so such a body is not supported. A body that reaches the mutant's
byte is therefore outside the specification, and the reference model's tests
of the patched sources (``tests/model/test_offsets.py``) check the record
fields near 2\ :sup:`32` without building such a body. The design and the
draw were not changed, and the mutant stays listed with this reason. The
counts are 30 of 30 and 19 of 20 in both releases.
