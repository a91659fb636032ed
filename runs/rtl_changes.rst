RTL changes after the freeze
============================

The RTL was frozen at commit ``f875055``. Four changes followed, each with a
reason from a report, a review or a failing test. The specification's RTL
freeze section lists them. Cell counts are from ``make synth`` at SS.

Parity flags read past their end
--------------------------------

The project's equivalence job reported that the reference held an unknown at
two reads in the decoder: the code-length parity flags are declared for
lengths 1 to 15, and the applied run's value, which is 0 for a zero run,
indexed them. Simulation gives an unknown there and synthesis any value, so
the job had let the reference's unknowns take the netlist's value, a weaker
claim. The flags are now read through 16-bit views whose bit 0 is 0, and an
assertion checks that a run of length 0 is never applied, which shows that the
value read at index 0 was never used.

The change gave the same netlist, bit for bit (52,438 cells), and the same
layout. The equivalence job now treats the reference's unknowns as free, and
proves the synthesized, placed and routed netlists equal to the RTL (commit
``033812b``).

Dynamic blocks without distance codes
-------------------------------------

The review of the decoder's table build (design review, D-1) found that a
block of literals whose distance lengths are all 0 ended with BAD_CODE. RFC
1951 allows it. The set check now accepts an empty distance set (commit
``b771a8a``). The malformed case gained three bodies, and it fails on the
previous RTL::

   BENCH FAIL record 953: got e062000400000000 tuser 1, expected e062060200000005 tuser 0

Synthesis gave 52,036 cells.

Marks held back by a long clear
-------------------------------

The case ``heads`` (64 unmarked 258-byte copies with 32-byte heads, one at
each offset of a bitmap word) failed ``test=unmarked``::

   BENCH FAIL UNMARKED_COPY_MAX is 71 cycles with 32-byte heads, above 70

A trace of the worst copy, whose skipped range starts at offset 63 of a
bitmap word, showed five marks already queued from earlier copies when its
head ended. The bitmap takes no mark while it zeroes the skipped range, which
took five cycles over five words, and the jump drained only four queue
entries, so the tail stopped twice for queue room. A deeper queue alone only
moved the backlog, and the copy still took 71 cycles. The bitmap now takes the
first mark after a range in the cycle in which the clear ends, and the
scanner's mark queue holds eight entries (commit ``850b15a``).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``heads``, longest copy
     - ``unmarked_copy_cycles``
     - ``scan_rate_pct``
     - Cells
   * - Before
     - 71
     - 49
     - 99.39
     - 52,036
   * - Eight-entry queue alone
     - 71
     - 49
     - 99.39
     - not synthesized
   * - Clear ends with a mark alone
     - 70
     - 44
     - 99.39
     - not synthesized
   * - Both
     - 69
     - 44
     - 99.39
     - 51,530

Every bench run passes with both changes, also when built with assertions
on, and the test for mutant 99 still fails on that mutant.

Code sets without an end-of-block code
--------------------------------------

The review's finding D-5 was a literal/length set in which code 256 has no
length. The decoder accepted it, and since the block could never end, the
body ended TRUNCATED at ``tlast``. zlib rejects such a set once the lengths
are read ("invalid code -- missing end-of-block"). The same comparison showed
that zlib inflates a literal/length set of one one-bit code, which the decoder
rejected as incomplete. The set check now requires a length for code 256 and
accepts a single one-bit literal/length code, as it already did for distances
(commit ``671b3bf``). The reference model changed with it, and its tests hold
both rules against zlib. The malformed case gained four bodies, which fail on
the previous RTL::

   BENCH FAIL record 1004: got e067060200000041 tuser 0, expected e06700040000003c tuser 1

Synthesis gave 51,242 cells against 51,540 before. A layout of that netlist
with the scripts of that commit (run eob1) met setup by 19.0 ps and hold by
14.0 ps in sign-off's timing alone.

