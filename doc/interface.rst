Corbina-PME interface
=====================

Corbina-PME takes one gzip or raw DEFLATE body at a time on its stream input,
inflates it, scans the inflated bytes with a 512-state automaton and returns a
record for every match and one record at the end of every body. This document
gives what you see at the ports and registers. It is complete enough to write a
testbench or a driver from.

Ports
-----

Every input meets a register before any logic, and every output leaves a
register. The only gates after a register are the ones that force ready and
valid outputs low while their domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.1 GHz (0.909 ns); 1.2 GHz (0.833 ns) in the 1.2 GHz
       grade (release 1.2). In scan shift, 200 MHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low. Also the reset of both stream
       interfaces.
   * - ``cfg_phase``
     - in
     - 1
     - High in each core cycle that begins at a rising edge of the
       configuration clock, 550 MHz (600 MHz in the 1.2 GHz grade). Toggles
       whenever ``s_axil_aresetn`` is high.
   * - ``test_mode``
     - in
     - 1
     - 0 in functional mode. 1 in test: reset synchronizers are bypassed and
       every clock gate is forced open.
   * - ``s_axis_tdata``
     - in
     - 64
     - Body bytes, first byte in bits 7:0.
   * - ``s_axis_tkeep``
     - in
     - 8
     - Byte enables, contiguous from bit 0 (``8'h00``, ``8'h01``, ``8'h03`` up
       to ``8'hFF``).
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of the body.
   * - ``s_axis_tuser``
     - in
     - 17
     - Bits 15:0 flow tag, bit 16 set for gzip, clear for raw DEFLATE. Taken
       from the first beat of a body only.
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake.
   * - ``m_axis_tdata``
     - out
     - 64
     - Match or end-of-body record (see `Records`_).
   * - ``m_axis_tuser``
     - out
     - 1
     - 1 on the end-of-body record.
   * - ``m_axis_tlast``
     - out
     - 1
     - 1 on the end-of-body record.
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake.
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave on the configuration clock: ``awaddr[15:0]``,
       ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``,
       ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[15:0]``,
       ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``,
       ``rready``. No ``prot`` signals.
   * - ``s_axil_aresetn``
     - in
     - 1
     - Configuration reset, asynchronous, active low.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate but the
       configuration gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains.
   * - ``mbist_start``
     - in
     - 1
     - Starts the memory test while ``test_mode`` is 1. Ignored otherwise.
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - Memory test finished, and at least one macro failed it.

Clocks
------

The configuration clock ``cfg_clk`` is ``clk`` passed through a clock gate
whose enable is ``cfg_phase`` delayed by one register. It therefore rises on
every second rising edge of ``clk``, on the same edges as the chip's 550 MHz
clock, and its high phase lasts half a core cycle. The phase register and the
gate have no reset, so ``cfg_clk`` keeps running while the core is in reset.
Paths between the two clocks are synchronous and need no synchronizer.

The 1.2 GHz grade (release 1.2) has the same ports, registers and timing in
cycles. Its core clock runs at 1.2 GHz (0.833 ns), so ``cfg_clk`` runs at
600 MHz (1.666 ns), and the AXI4-Lite master runs on the chip's 600 MHz clock,
divided from ``clk`` and in phase with it. ``cfg_phase`` is high in each core
cycle that begins at a rising edge of that 600 MHz clock. The port budgets
outside the block are the same in nanoseconds as in releases 1.0 and 1.1.

Stream input
------------

A body is a sequence of beats that ends with ``s_axis_tlast``. A beat carries
the bytes that ``s_axis_tkeep`` enables, and any beat may be partial or empty.
With ``s_axis_tuser[16]`` set on the first beat, the body is a gzip member
(RFC 1952): the header with its optional fields, a raw DEFLATE stream, and the
trailer. Otherwise it is a raw DEFLATE stream (RFC 1951). Stored, fixed and
dynamic Huffman blocks are all accepted.

A new body is accepted only while ``CTRL.ENABLE`` is set and no memory test is
running. A body that has started is taken to its end even if ``ENABLE`` is
cleared. ``s_axis_tready`` can fall at any beat when the engine is busy, and
it stays low between the last beat of a body and the point at which the
decoder has finished that body.

The trailer's ISIZE field is compared with the inflated length. Its CRC-32
field is read and not checked. Bytes between the end of the DEFLATE stream
(raw) or of the trailer (gzip) and ``tlast`` are dropped without an error,
whatever their ``tkeep``. Length symbol 284 with extra bits 31 is taken as a
length of 258.

Records
-------

Every record is one 64-bit beat on the match output.

.. list-table::
   :header-rows: 1

   * - Record
     - ``tdata[63:48]``
     - ``tdata[47:32]``
     - ``tdata[31:0]``
     - ``tuser``
     - ``tlast``
   * - Match
     - flow tag
     - pattern ID
     - offset of the match's last byte in the inflated body
     - 0
     - 0
   * - End of body
     - flow tag
     - status half-word (below)
     - inflated length in bytes
     - 1
     - 1

The records of a body come in order of offset. Matches that end at the same
offset come in the order of the pattern list of the state (see `Tables`_,
pattern table). The end-of-body record follows the last match of its body, and the
records of one body are all sent before any of the next. In release 1.1 a
body's match records can be cut short by its match limit (see `Match
limit`_).

The offset and the inflated length count bytes from the start of the
inflated body. Both are 32 bits wide, as are the engine's byte positions. A
body of up to 2\ :sup:`32` - 1 inflated bytes is supported, and within it
every offset and length is exact. Past 2\ :sup:`32` bytes the positions
wrap, so an offset or length would read as its value modulo
2\ :sup:`32`, as ISIZE and the counters do. Such a body is not supported,
though. The scanner's fetch, the window's write release and the mark
bitmap's range check compare byte positions as plain unsigned numbers, and
these compares fail once a position wraps, so the body is not scanned
correctly and may never end. Do not send one.

The status half-word of the end-of-body record is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - 7:0
     - Status code (below).
   * - 14:8
     - 0.
   * - 15
     - DROPPED (release 1.1): set when the match limit dropped at least one
       match record of this body. Always 0 in release 1.0.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     - The body inflated without error.
   * - 1
     - BAD_HEADER
     - gzip magic bytes other than 1F 8B, a method other than 8, or a reserved
       flag bit (FLG bits 7:5) set.
   * - 2
     - BAD_BLOCK
     - Block type 3.
   * - 3
     - BAD_STORED
     - A stored block whose NLEN is not the complement of LEN.
   * - 4
     - BAD_CODE
     - A code-length set that is over-subscribed or incomplete (a
       literal/length or distance set of one code of one bit is allowed, and
       a distance set of no code at all; the code-length code must be
       complete), a literal/length set without the end-of-block code, a
       repeat code with no previous length, more lengths than HLIT + HDIST,
       a literal/length symbol of 286 or 287, a distance symbol of 30 or 31,
       or a code that is not in the table. HLIT up to 288 and HDIST up to 32
       are accepted; symbols 286, 287, 30 and 31 are errors only where they
       occur. A block that declares no distance code holds literals only,
       and a length code in it ends the body with this status.
   * - 5
     - BAD_DISTANCE
     - A distance larger than the number of bytes inflated so far.
   * - 6
     - TRUNCATED
     - ``tlast`` before the end of the DEFLATE stream or of the gzip trailer.
   * - 7
     - BAD_TRAILER
     - A gzip ISIZE that differs from the inflated length modulo 2\ :sup:`32`.
   * - 8
     - BAD_KEEP
     - A beat whose ``tkeep`` is not contiguous from bit 0.

On an error the decoder stops at the faulty element, drops the rest of the
body up to ``tlast``, and the end-of-body record carries the status and the
number of bytes inflated before the error. Those bytes are scanned and their
matches reported. When several errors apply, the first in stream order is
reported. When ``tlast`` cuts the extra bits of a code that is already an
error, either that error or TRUNCATED is reported. The two code sets of a
dynamic header are checked once all HLIT + HDIST lengths have been read, as
zlib does, so a body that ends inside the lengths reports TRUNCATED even where
the lengths read so far already over-subscribe the literal/length set. A
stored block that ``tlast`` cuts short has the bytes that arrived inflated and
scanned.

Matching
--------

Every inflated byte is mapped to one of 24 classes by the class table, and the
automaton steps once per byte from state 0 at the start of the body. A state
reports matches when its output-valid bit is set. Its output pointer then
selects the first entry of its pattern list in the pattern table. Software
builds the automaton (for example an Aho-Corasick automaton whose failure
links are folded into the next states) from patterns of 1 to 32 bytes.

The depth of a state is the length of the longest pattern prefix that ends at
the current byte, 0 to 32. The engine skips parts of long LZ77 copies whose
source holds no state of depth ``MARK_DEPTH`` or more. A skip never changes
the records, provided that the following holds for the loaded tables.

- ``MARK_DEPTH`` is no larger than the length of the shortest pattern.
- Every state's depth is the length of its longest pattern prefix, and its
  next states are those of a deterministic automaton over the class sequence.

The records are those of a scan of every byte when these hold. What is skipped
can be read from the counters, and ``CTRL.NO_SKIP`` turns skipping off.

A copy of L bytes at position q with distance d is decided as follows. The
scanner always scans the copy's head, which ends after the first h bytes
(h from 0 to 32) at which the depth is no larger than h. The copy is skipped
when all of these hold:

- L is 32 or more, and ``CTRL.NO_SKIP`` is clear when the scanner starts the
  body;
- no mark lies over the copy's source bytes before q (positions q - d up to
  q - d + L, or up to q when d is less than L);
- when d is less than L, the head set no mark at an offset below L - d;
- h is at most L - 31.

A skipped copy's bytes from the point where the scanner stands when the
decision arrives, up to offset L - 32, get mark 0 and are not scanned, and its
last 31 bytes are scanned from state 0. The decision takes a few cycles, and
the scanner goes on scanning the copy meanwhile, so how many bytes are skipped
depends on timing. Every other copy is scanned whole. A byte's mark is set when
the depth after it is at least ``MARK_DEPTH``.

Match limit
-----------

Release 1.1 adds a limit on the number of match records sent for each body.
The limit is set in ``MATCH_LIMIT``, and 0 there means no limit. With
``MATCH_LIMIT`` at 0, its reset value, release 1.1 behaves exactly as release
1.0: the same records, register values and status codes, DROPPED always 0,
and ``MATCHES_DROPPED`` always 0. The ports are the same in both releases.

A body takes as its limit L the value of ``MATCH_LIMIT`` in the core cycle in
which its first beat is accepted (``s_axis_tvalid`` and ``s_axis_tready``
both high). The limit stays with the body until its end-of-body record has
been sent. A later write to ``MATCH_LIMIT`` or a configuration reset changes
neither this body's limit nor that of any body accepted before it.

Number the match records of a body from 1 in the order in which they are sent
without a limit, that is by offset and, among matches that end at the same
offset, in pattern-list order. With L greater than 0, records 1 to L are sent
unchanged and every later match record of the body is dropped. A body with N
matches therefore sends exactly min(N, L) match records. N counts only the
records of each pattern list within its first 256 entries, because the engine
cuts a list there (see `Tables`_). Each dropped record adds 1 to
``MATCHES_DROPPED``. The end-of-body record is always sent, except when a core
reset drops the body. Its DROPPED bit is set when L is greater than 0 and
N > L, and clear otherwise, also when N equals L.

Apart from the records it drops, the limit changes only timing, as an output
stall does. A dropped record frees the match reporter sooner than a sent one
(see `Throughput`_), so the scanner is held back less, and how much of a copy
is skipped depends on timing (see `Matching`_). The records that are sent,
the status code, the inflated length and ``BYTES_INFLATED`` are those of the
same body without a limit. ``SCANNER_BUSY``, ``UNMARKED_COPY_MAX``,
``BYTES_SCANNED``, ``BYTES_SKIPPED`` and ``COPIES_SKIPPED`` depend on timing
and can differ from those of the same body without a limit.

Any limit from 1 to 65535 can be set. A short body reaches the highest limit
when its states have long pattern lists. A list can hold 256 entries of three
IDs, so a single inflated byte can give 768 match records, and 86 such bytes
give more than 65535.

Release 1.4 adds the sticky flag ``STATUS.LIMIT_HIT`` (bit 6). It reads 1
when the match limit has dropped at least one match record since the last
core reset or ``CLEAR_COUNTERS`` write, and 0 otherwise. It is set at the
same core clock edge at which ``MATCHES_DROPPED`` adds the dropped records,
so a record dropped in core cycle t sets it at the end of cycle t + 2, and a
read sees it from cycle t + 3 on. It stays set when ``MATCHES_DROPPED``
wraps to 0. The flag and ``MATCHES_DROPPED`` are cleared at the same edge by
the same events. Once a dropped record has been counted, ``LIMIT_HIT``
therefore reads 1 exactly when ``MATCHES_DROPPED`` has counted a record since
the clear, that is when it is not 0 or has wrapped. With ``MATCH_LIMIT`` at
0 no record is dropped, so the flag stays 0 and release 1.4 behaves exactly
as release 1.3. In releases 1.0 to 1.3 bit 6 reads 0.

The cases below are those in which the limit meets other requests. Each
outcome is given for a body with N matches and limit L.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - The limit is reached among several matches that end at the same
       offset
     - The first matches of that offset in pattern-list order are sent up
       to record L. The rest of that offset and every later match are
       dropped. DROPPED is set and ``MATCHES_DROPPED`` grows by N - L.
   * - L = 1
     - Only the first match record of each body is sent. DROPPED is set
       when N is 2 or more.
   * - L = 65535
     - Up to 65535 match records are sent, and the rest are dropped as
       above.
   * - ``MATCH_LIMIT`` written while a body is in flight
     - The write gets OKAY. The body in flight keeps the limit it started
       with, also while its records still drain. A body whose first beat is
       offered after the write's response has been received takes the new
       value. A body whose first beat is accepted before the write is
       offered (``awvalid`` or ``wvalid`` raised) takes the old value. A body
       whose first beat is accepted between these points can take either.
   * - ``CTRL.CLEAR_COUNTERS`` written while records are being dropped
     - The clear wins, as for the other counters. A dropped record that
       reaches the counter in the core cycle in which the clear takes
       effect is not counted, and records that reach it later are (see
       `Registers`_ for the delay). After the clear, ``MATCHES_DROPPED``
       counts no more than the records dropped after the write was offered,
       and no fewer than those dropped after its response was received.
       ``LIMIT_HIT`` (1.4) clears with it. After the clear it reads 1 if a
       record was dropped after the write's response was received, and 0 if
       none was dropped after the write was offered. If the only drops fell
       between these points, it can read either value.
   * - Match output stalled (``m_axis_tready`` low) when the limit is
       reached
     - Records 1 to L wait as usual in the output queue, which holds 18
       records (16 in the queue, one in the skid register and one in the
       output register), and beyond it as list entries in the match
       reporter's two-entry queue. While entries within the limit wait in
       that queue, the list walk is paced as without a limit. It stops while
       two wait, so no drop is counted and the scanner and then the input
       are held, and it reads an entry every second cycle while one waits.
       Once records 1 to L have all found room in the output queue, dropped
       records take no place, the walk goes on through the body and counts
       its drops while the output is stalled, and only the end-of-body
       record waits for room. Stalls change the timing only, never which
       records are sent, their order, DROPPED or the final
       ``MATCHES_DROPPED``.
   * - Core reset alone in mid-body while records are being dropped
     - As in release 1.0, ``s_axis_tready`` and ``m_axis_tvalid`` fall at
       once, and the body and all queued records are dropped with no
       end-of-body record. ``MATCHES_DROPPED`` clears. ``MATCH_LIMIT`` is
       a setting and is kept, and the first body accepted after the reset
       takes its value. ``LIMIT_HIT`` (1.4) clears at the same edge as
       ``MATCHES_DROPPED``, one core edge after ``STATUS.CORE_RESET`` has
       become 1, so one read of STATUS can return both bits set. Every
       later read during the reset returns ``LIMIT_HIT`` 0, and after the
       reset it stays 0 until a record is dropped.
   * - Configuration reset alone in mid-body while records are being
       dropped
     - The body in flight finishes with the limit it started with, and its
       records, DROPPED and drop count are those without the reset.
       ``MATCH_LIMIT`` reads 0 afterwards, so later bodies have no limit
       until it is written again. ``MATCHES_DROPPED`` is not cleared, and
       ``LIMIT_HIT`` (1.4) is kept.
       ``CTRL.ENABLE`` clears as well, so no body starts until you set it
       again.

Throughput
----------

The scanner takes one byte a cycle when bytes are ready and the match output
is not stalled. An unmarked copy of 32 bytes or more costs the scanner at most
70 cycles from the cycle in which its first byte would be scanned to the cycle
in which its last byte is scanned, both counted. When every byte of a skipped
copy is in the window before the scanner reaches it, the scanner misses
cycles only at the jump to the copy's tail, at most four, so
``UNMARKED_COPY_MAX`` for that copy is at most its scanned bytes plus four.

The match reporter reads one pattern-list entry a cycle, whether the entry's
records are sent or dropped, and sends at most one record a cycle. Its queues
are short, so a body whose states have long pattern lists holds back the
scanner and the input even after its match limit has been reached. A list of
256 entries of three IDs takes 256 cycles once the limit has been reached,
and 768 cycles while its records are sent.

Registers
---------

All registers are 32 bits wide at 4-byte aligned addresses. Every write must
set all four strobes. A write with any strobe clear gets SLVERR and changes
nothing. An address that is not listed gets DECERR, whatever its strobes, and
reads there return 0. Read-only fields ignore writes, which get OKAY. Bits
that a register or table entry does not list read 0 and ignore writes.

Release 1.1 adds ``MATCH_LIMIT`` and ``MATCHES_DROPPED``, marked (1.1) in the
table. In release 1.0 their addresses are not listed and get DECERR. This is
the only difference that a 1.0 driver can see, and only if it accesses
addresses that release 1.0 does not list. Release 1.4 adds
``STATUS.LIMIT_HIT``, marked (1.4), which reads 0 in releases 1.0 to 1.3.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Address
     - Register
     - Fields
   * - 0x0000
     - CTRL
     - Bit 0 ENABLE (rw, reset 0): accept new bodies. Bit 1 NO_SKIP (rw,
       reset 0): scan every copy whole. Bit 4 MBIST_START (write 1, reads 0).
       Bit 8 CLEAR_COUNTERS (write 1, reads 0). A CTRL write that gets
       SLVERR changes nothing. MBIST_START is refused when ENABLE is set
       before the write or in its data.
   * - 0x0004
     - STATUS
     - Read only. Bit 0 BUSY: a body is in the engine, until its
       end-of-body record has been sent. Bit 1 TABLES_VALID. Bit 2
       MBIST_BUSY. Bit 3 MBIST_DONE: the last memory test has finished. A
       core reset and the start of a test clear it. Bit 4 MBIST_FAIL. Bit 5
       CORE_RESET: the core is in reset. Bit 6 LIMIT_HIT (1.4): the match
       limit has dropped a record since the last core reset or
       ``CLEAR_COUNTERS`` write (see `Match limit`_). Bits 31:7 read 0.
       Writes are ignored.
   * - 0x0008
     - MARK_DEPTH
     - Bits 5:0 (rw, reset 1). Copied, with ``CTRL.NO_SKIP``, when the
       scanner starts each body. A body accepted while an earlier one is
       still scanned takes the values of that later moment, configuration
       resets included.
   * - 0x000C
     - TABLES
     - Write 1 to bit 0 to declare the tables loaded. It sets
       ``STATUS.TABLES_VALID``. Reads 0.
   * - 0x0010
     - MBIST_RESULT
     - Read only. Bits 9:0, one per macro (below), set when that macro failed
       the last test.
   * - 0x0014
     - MATCH_LIMIT (1.1)
     - Bits 15:0 (rw, reset 0): the most match records sent for one body, 0
       for no limit (see `Match limit`_). Bits 31:16 read 0 and ignore
       writes. A write gets OKAY at any time, also while a body is in flight.
   * - 0x0020
     - BYTES_INFLATED
     - Read only. Bytes written to the window.
   * - 0x0024
     - BYTES_SCANNED
     - Read only. Bytes stepped through the automaton.
   * - 0x0028
     - BYTES_SKIPPED
     - Read only. Bytes of skipped copies that were not scanned.
   * - 0x002C
     - COPIES_SKIPPED
     - Read only. Copies that were skipped.
   * - 0x0030
     - SCANNER_BUSY
     - Read only. Cycles from the scanner's start of a body until it hands
       the body's end to the match reporter.
   * - 0x0034
     - UNMARKED_COPY_MAX
     - Read only. The longest scanner time, in cycles, of one copy of 32 bytes
       or more whose decision found no mark, counting every cycle from the
       copy's first scanned byte to its last, cycles held by the match
       reporter or the output included (saturates at 255).
   * - 0x0038
     - MATCHES_DROPPED (1.1)
     - Read only. Counter of the match records dropped by the match limit.
   * - 0x1000 to 0x13FC
     - Class table
     - Entry b at 0x1000 + 4b, bits 4:0, the class of byte value b.
   * - 0x2000 to 0x27FC
     - Pattern table
     - Entry e at 0x2000 + 8e. The word at +0 is staged, the word at +4
       writes the entry.
   * - 0x4000 to 0x7FFC
     - Automaton
     - Row r (state r) at 0x4000 + 32r, word w at +4w. Words 0 to 6 are
       staged, word 7 writes the row.

The counters count from the last core reset or ``CLEAR_COUNTERS`` write, and
wrap at 2\ :sup:`32`. A read returns the value in the core cycle before the
read's response is registered. Each counter adds an event a fixed number of
core cycles after it happens. A match record that the match reporter drops in
core cycle t is added to ``MATCHES_DROPPED`` at the end of cycle t + 2, so a
read can see it from cycle t + 3 on. Every inflated byte is either stepped
through the automaton or skipped, so once the engine is idle
``BYTES_SCANNED`` plus ``BYTES_SKIPPED`` equals ``BYTES_INFLATED``.

The macro indexes of ``MBIST_RESULT`` are 0 to 3 for window banks 0 to 3, 4
and 5 for automaton banks 0 and 1, 6 and 7 for the even and odd bitmap words,
8 for the pattern table and 9 for the Huffman symbol table.

Tables
------

Class table
   256 entries of five bits, one per byte value, in flip-flops. A class of 24
   to 31 steps the automaton to state 0.

Automaton
   512 rows of 256 bits, one per state. Bits 9c + 8 to 9c hold the next state
   for class c (c from 0 to 23). Bits 221:216 hold the depth, bits 229:222
   the output pointer, and bit 230 the output-valid bit. Bits 255:231 are
   unused and should be written as 0.

Pattern table
   256 entries of 64 bits. Bits 15:0, 31:16 and 47:32 hold up to three
   pattern IDs, bits 49:48 the number of valid IDs (0 to 3), and bit 63 is
   set when the list goes on in the next entry (entry 255 goes on in entry
   0). Bits 62:50 are unused. A state's pattern list starts at its output
   pointer. The engine ends a list after 256 entries even if bit 63 is set
   there, as release 1.0 does, so a list is read at most once round the
   table. The records of entries past that point are neither sent nor
   counted in ``MATCHES_DROPPED``.

A row or entry is written whole. Words 0 to 6 of an automaton row, and word 0
of a pattern entry, go to a staging register, and the write of the last word
commits the staged words together with it to the table. The staging register
has no reset and is shared by both tables, so you write all words of a row or
entry in order, last word last. Write the words of one row or entry with no
other table write between them. A read returns the addressed word of the
table, not of the staging register.

Table access
------------

A table is written or read only while the engine is idle (``STATUS.BUSY``
clear), ``CTRL.ENABLE`` is clear and no memory test runs. Otherwise the access
gets SLVERR, a write changes nothing and a read returns 0. A table access is
not accepted while the core is in reset: its address handshake waits until
the core reset has ended. An access whose address handshake comes in the
first six core cycles after ``rst_n`` falls counts as accepted before the
reset. A table access that was accepted and that a core reset interrupts ends
at once with SLVERR, and the addressed row or entry must be written again.

``STATUS.TABLES_VALID`` is cleared by a configuration reset and by the start
of a memory test, and set by a write of 1 to ``TABLES``. That write gets
SLVERR and changes nothing if the engine is busy or a memory test runs. A
write of 1 to ``CTRL.ENABLE`` while the tables are not valid gets SLVERR. A
core reset leaves ``TABLES_VALID`` as it is.

Access order
------------

The slave serves one access at a time, in the order of their address
handshakes, and can take the next access's handshakes while a response waits.
When a whole write (address and data) and a read are first offered in the same
configuration cycle, or the write first, the write is served first, so the
read returns the written value. Write address and write data can come in
either order.

``s_axil_rdata`` changes only while a read is served, from its address
handshake to its response. At all other times it holds the data of the last
read, through writes, table accesses and configuration resets.

A table load never meets traffic, because it is refused while the engine is
busy. A memory test never meets traffic or a table access, for the same
reason, and it invalidates the tables.

Inside the engine, the scanner's fetch has priority over the copy engine's
reads and writes of the window, and a copy beat that meets a bank conflict
waits a cycle. A window word is overwritten only after the scanner has passed
or skipped every byte of the word it replaces, so the copy engine stalls when
it runs 32 KB ahead of the scanner. A bitmap range read returns marks that are
complete for every byte the scanner has passed, because the decision waits for
the scanner and takes marks from the write buffer and accumulator when they
hold the same word. None of this is visible at the ports except as timing.

Memory test
-----------

A write of 1 to ``CTRL.MBIST_START`` starts the memory test when the engine is
idle, ``CTRL.ENABLE`` is clear and no memory test runs. Otherwise the write
gets SLVERR. While ``test_mode`` is 1, a high ``mbist_start`` starts it too.
The test runs March C- on all ten macros at once, takes about 2,600 cycles,
and destroys the tables. ``s_axis_tready`` stays low while it runs.
``MBIST_RESULT``, ``STATUS.MBIST_FAIL`` and ``mbist_fail`` give the result,
and ``STATUS.MBIST_DONE`` and ``mbist_done`` rise when the test ends. A new
test clears the result. A core reset ends a running test, and the tables stay
invalid.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Core reset alone (``rst_n``)
     - Configuration reset alone (``s_axil_aresetn``)
   * - Stream input and match output
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. The body in
       flight and all queued records are dropped.
     - Not affected. A body in flight finishes with the settings it started
       with.
   * - AXI4-Lite
     - Register accesses go on. A table access waits or ends with SLVERR (see
       `Table access`_). ``STATUS.CORE_RESET`` reads 1.
     - Every ready and valid output falls at once. An access in flight is
       dropped without a response.
   * - Registers
     - Counters and ``MBIST_DONE`` clear. Settings are kept.
     - CTRL, MARK_DEPTH and TABLES_VALID return to their reset values.
       Counters are kept.
   * - Match limit (1.1)
     - ``MATCHES_DROPPED`` clears. ``MATCH_LIMIT`` is kept, and the first
       body accepted after the reset takes its value.
     - ``MATCH_LIMIT`` returns to 0. The body in flight keeps its limit, and
       its drops, DROPPED and count are those without the reset.
       ``MATCHES_DROPPED`` is kept.
   * - Limit hit flag (1.4)
     - ``STATUS.LIMIT_HIT`` clears with ``MATCHES_DROPPED``.
     - ``STATUS.LIMIT_HIT`` is kept.
   * - Tables
     - Kept, unless a memory test was running.
     - Kept. ``TABLES_VALID`` clears.

Both resets are synchronized inside the engine, and each domain leaves reset
four cycles of its own clock after its reset input rises. In test mode the
synchronizers are bypassed, so each domain leaves reset two cycles of its own
clock after its reset input rises. A configuration reset reaches the settings
at the third rising edge of the configuration clock after ``s_axil_aresetn``
falls, in functional and test mode alike, while the AXI4-Lite ready and valid
outputs fall at once. Until that edge ``CTRL``, ``MARK_DEPTH`` and
``MATCH_LIMIT`` keep their old values, so a first beat accepted meanwhile
starts a body with the old limit. The first beat accepted after a core reset
starts a new body. The first AXI4-Lite access after a configuration reset sees
the reset values above. The flow manager and the aggregator share ``rst_n``
with the engine, so both stream interfaces restart together.
