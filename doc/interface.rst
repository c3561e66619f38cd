Huntsville-LDPC interface
=========================

Huntsville-LDPC has four interfaces: the detector input on the west edge, the
buffer-manager output on the east edge, the register port of the SoC control
bridge on the north edge, and the test port on the south edge. Everything but
the register port runs on ``clk``. The register port runs on ``reg_clk``,
which is asynchronous to ``clk``. This note gives what is seen at the pins and
registers, with the outcome wherever two requests can meet on one address or
resource. It is written to be verified against.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``llr_valid``
     - in
     - 1
     - clk
     - two LLRs on ``llr_data`` this cycle
   * - ``llr_start``
     - in
     - 1
     - clk
     - with ``llr_valid``, the first two LLRs of a codeword
   * - ``llr_data``
     - in
     - 10
     - clk
     - LLR 2i in [4:0], LLR 2i+1 in [9:5]
   * - ``out_valid``
     - out
     - 1
     - clk
     - ``out_data`` holds a word
   * - ``out_ready``
     - in
     - 1
     - clk
     - the buffer manager takes the word
   * - ``out_data``
     - out
     - 64
     - clk
     - data or status word
   * - ``out_last``
     - out
     - 1
     - clk
     - marks the status word that ends a frame
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 4.0 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - byte address, 32-bit aligned
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in the functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in the functional mode
   * - ``scan_in``
     - in
     - 10
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - per chain
     - scan chain outputs

Detector input
--------------

A codeword is 9,600 channel LLRs in codeword bit order, two per valid cycle,
so it takes 4,800 cycles with ``llr_valid`` at 1. Each LLR is a 5-bit two's
complement value (-16 to 15); a positive value favours a 0 bit. The cycle with
``llr_valid`` and ``llr_start`` both at 1 carries LLRs 0 and 1 of a new
codeword. ``llr_start`` is ignored without ``llr_valid``. Cycles with
``llr_valid`` at 0 may appear anywhere and are skipped. The port has no
back-pressure.

Every start is counted and gets the next sequence number (the count of starts
since the core reset, modulo 65,536, beginning at 0). Dropped and truncated
codewords use up their numbers, so the sequence numbers at the output skip
exactly the codewords that are not delivered. At a start:

- If the previous codeword is still incomplete (fewer than 9,600 LLRs), it is
  truncated and counted as such. The new codeword restarts the load of the
  same engine and takes over the truncated codeword's place in the output
  order, with its own sequence number. Nothing is delivered for the truncated
  codeword.
- Otherwise the next free engine in round-robin order takes the codeword. The
  search starts at the engine after the one last dispatched (engine 0 first
  after a core reset).
- If no engine is free, the codeword is dropped and counted. Its LLRs are
  ignored. A dropped codeword is never truncated.

LLRs after the 9,600th and before the next start, and valid cycles before the
first start after a core reset, are ignored.

An engine is free when it has saved the frame of its last codeword for output
and holds no other codeword, even if that frame has not yet been sent. A
codeword counts as held by its engine until its status word has passed into
the two-word output buffer that drives the pins, and an engine that holds two
codewords is busy. An engine can therefore hold two codewords: one saved frame waiting for the
output and one codeword loading or decoding. It is busy from the start that
chooses it until that codeword has been decoded and saved, and a decode that
ends while the earlier frame is still unsent keeps it busy until that frame
has left.

At the full iteration limit the block sustains one codeword every 4,800 cycles
indefinitely with nothing dropped, provided ``out_ready`` keeps up (one word a
cycle for at least 133 of every 4,800 cycles). In that traffic one stall of
``out_ready`` lasting up to 38,000 consecutive cycles, with ``out_ready`` at 1
otherwise, loses no codeword.

Buffer-manager output
---------------------

Words move under the usual valid/ready rules. A word is transferred on a
rising edge of ``clk`` at which ``out_valid`` and ``out_ready`` are both 1.
Once ``out_valid`` is 1 it stays 1, and ``out_data`` and ``out_last`` stay
unchanged, until the word is transferred. ``out_ready`` may change at any
time and has no effect while ``out_valid`` is 0.

Each decoded codeword is a frame of 133 words, in the order the codewords
started. Words 0 to 131 carry bits 0 to 8,447 of the decoded codeword (the
1,056 data bytes), bit 0 of the codeword in bit 0 of word 0. Byte b is bits
8b to 8b+7 with bit 8b its least significant bit. Word 132 is the status word,
with ``out_last`` at 1.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - iterations
     - iterations used, 1 to the limit
   * - [4]
     - converged
     - the stop rule held before the iteration limit
   * - [5]
     - crc_pass
     - CRC-32C of bytes 0 to 1,051 equals bytes 1,052 to 1,055
   * - [6]
     - abort
     - 1 only in the abort word after a core reset
   * - [7]
     - reserved
     - 0
   * - [10:8]
     - engine
     - engine that decoded the codeword
   * - [15:11]
     - reserved
     - 0
   * - [31:16]
     - sequence
     - sequence number of the codeword
   * - [63:32]
     - crc
     - CRC-32C computed over the decoded bytes 0 to 1,051

The CRC is CRC-32C (Castagnoli polynomial 0x1EDC6F41, reflected, initial value
and final XOR 0xFFFFFFFF). Byte 1,052 holds its least significant byte.

``out_valid`` is 0 while the core is in reset. After every core reset the
first word offered is the abort word, 0x0000_0000_0000_0040 with ``out_last``
at 1. It closes a frame that the reset may have cut. A buffer manager with no
frame open discards it.

Output back-pressure never loses data. With ``out_ready`` held low each engine
saves one frame, decodes one more codeword and then stops with it. Later
starts are dropped once no engine is free.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req`` on the same or a later edge. They stay unchanged while
   ``reg_req`` is 1.
2. The block performs the access in the core domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` is valid from the first cycle in which
   ``reg_ack`` is 1 until ``reg_ack`` falls.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the first rising ``reg_clk`` edge at which
   ``reg_req`` is 0. The next request may be raised once ``reg_ack`` is seen
   at 0.

Once ``reg_ack`` is 1, it and ``reg_rdata`` hold until ``reg_req`` falls, also
across a core reset. Outside resets and at the rated clocks, the block takes
a request at the first rising ``reg_clk`` edge that samples ``reg_req`` at 1,
or ten edges after it took the previous request if that is later, since the
previous acknowledge must clear first. ``reg_ack`` rises at the fifth edge
after the request is taken. A request raised as soon as ``reg_ack`` is seen
at 0 is therefore acknowledged at most eight edges after the edge that first
samples it, and one raised five or more edges after the previous ``reg_ack``
rose is acknowledged at the fifth. Addresses are byte addresses.
Bits [1:0] of ``reg_addr`` are ignored. A read of an unmapped address returns
0, and a write to it or to a read-only register has no effect.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x4C44_5043
     - block identifier
   * - 0x0004
     - ITER_LIMIT
     - RW
     - 15 (11 at 12 row units)
     - [3:0] iteration limit, [31:4] read as 0
   * - 0x0008
     - CORR_TABLE
     - RW
     - 0x0024_9493
     - [23:0] correction table, entry i in [3i+2:3i], [31:24] read as 0
   * - 0x000C
     - ENGINE_STATE
     - RO
     - 0x0000_00FF
     - [7:0] engine free for the next start, [15:8] engine holding at least
       one codeword (held as defined under Detector input), [31:16] read as 0
   * - 0x0010
     - STARTED
     - RO
     - 0
     - codewords started
   * - 0x0014
     - DROPPED
     - RO
     - 0
     - codewords dropped with no engine free
   * - 0x0018
     - TRUNCATED
     - RO
     - 0
     - codewords truncated by an early start
   * - 0x001C
     - DELIVERED
     - RO
     - 0
     - status words transferred, abort words excluded
   * - 0x0020
     - CRC_FAILED
     - RO
     - 0
     - status words transferred with crc_pass at 0
   * - 0x0024
     - NOT_CONVERGED
     - RO
     - 0
     - status words transferred with converged at 0
   * - 0x0028
     - ITERATIONS
     - RO
     - 0
     - sum of the iterations of the status words transferred

The counters are 32 bits wide, wrap at 2^32 and are cleared only by a core
reset. A written ITER_LIMIT value (all 32 bits, unsigned) is clamped to 1 to
15 and reads back clamped, so 0 reads back as 1 and 31 as 15. At 12 row units
the range is 1 to 11. Bits of CORR_TABLE above 23 are ignored. A read returns
all 32 bits of a counter as they stood in one core cycle, so a carry into the
upper half is never seen half done.

Both configuration registers are sampled in the cycle in which a start is
accepted and travel with the codeword to its engine. A write therefore applies
from the next start on, whichever engine takes it, and never changes a
codeword already started.

ITER_LIMIT and CORR_TABLE are written by two accesses, and a start accepted
between their core cycles takes one new and one old value. To give one
codeword both new values, both writes must fall between two starts, for
example early in the 4,800-cycle load of a codeword, since the two accesses
take well under 100 core cycles. The core cycle in which an access is
performed cannot be seen from the register port, so the first start after the
second write's ``reg_ack`` is the first one certain to use both values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write and start in the same core cycle
     - the codeword uses the value from before the write
   * - register write in the core cycle before a start
     - the codeword uses the written value
   * - configuration write while a codeword loads, is dispatched or decodes
     - that codeword keeps the values of its own start, which its engine took
       with its first dispatch word
   * - truncating start after a configuration write
     - the new codeword uses the values at its own start, whatever the
       truncated one had
   * - ITER_LIMIT and CORR_TABLE written by two accesses with a start between
       their core cycles
     - that codeword has one new and one old value
   * - write to a read-only or unmapped address during traffic
     - no effect, and the access is acknowledged as usual
   * - counter read in a cycle in which it counts
     - the value from before that cycle's increment (DROPPED and TRUNCATED
       count one cycle after the start, the delivery counters one cycle
       after the transfer)
   * - ENGINE_STATE read during a dispatch
     - either the old or the new state, each bit exact for one core cycle
   * - start while an engine decodes, waits in a layer gap or saves its frame
     - the engine is busy and is not chosen, the start goes to a free engine
   * - start while an engine sends its saved frame and holds no other codeword
     - the engine is free and can be chosen, and its two frames leave in start
       order
   * - start while the previous codeword's last column is still being
       dispatched
     - the column completes to its own engine, the new codeword goes to the
       next free engine
   * - two starts less than 4,800 valid cycles apart
     - the first codeword is truncated
   * - start when every engine is busy
     - dropped and counted, its LLRs ignored
   * - output back-pressure while engines finish
     - frames stay in start order, each engine saves one frame and decodes one
       more codeword before it waits
   * - core reset while ``reg_ack`` is 1
     - ``reg_ack`` and ``reg_rdata`` hold until ``reg_req`` falls, and the
       access is not performed again
   * - core reset while a request waits for ``reg_ack``
     - the access is performed after the reset, on the reset state, unless
       ``reg_ack`` rises at the first or second edge of the reset (see
       Resets)
   * - register-side reset while ``reg_ack`` is 1
     - ``reg_ack`` falls at the third rising ``reg_clk`` edge at which
       ``reg_rst_n`` is sampled low, and a request still high after the reset
       starts the access again
   * - register-side reset while a request waits for ``reg_ack``
     - the access may or may not have been performed, and a request still
       high after the reset starts it again
   * - register-side reset during traffic
     - no effect on the detector input, the engines, the output or the
       registers
   * - core reset while a word waits at the output
     - the word is transferred if ``out_ready`` is 1 at an edge up to edge 5
       of the reset entry (see Resets), and is lost otherwise, and the abort
       word follows

Resets
------

Each reset is asserted asynchronously into its synchronizers and released
synchronously in each clock domain that it resets. The synchronizers stretch a
reset pulse of any width to at least four cycles of their clock, and
``test_mode`` bypasses them. On ``reg_clk`` the assertion is synchronized too,
so the register port's logic sees a reset from the third rising ``reg_clk``
edge at which it is sampled low.

The core reset (``rst_n`` at 0) returns the whole ``clk`` domain to its reset
state: the engines, the dispatcher, the collector, the registers and the
counters. The core domain enters and leaves reset on one edge. Counting the
first rising ``clk`` edge at which ``rst_n`` is sampled high as edge 1, the
detector input is ignored up to edge 7 and accepted from edge 8 (an
``llr_start`` sampled at edge 8 starts a codeword). ``out_valid`` rises with
the abort word after edge 9, so the abort word is first sampled at edge 10.
Codewords in flight are lost.

Entering reset is delayed too. The synchronizer asserts at once, and the reset
then passes four pipeline flops. Counting the first rising ``clk`` edge at
which ``rst_n`` is sampled low as edge 1, the core runs normally up to edge 3,
detector input sampled at edge 4 or later is ignored, and every core flop
takes its reset value at edge 5, so ``out_valid`` is 0 from there on. A word
transferred up to edge 5 has left the block, and a codeword whose start was
sampled by edge 3 is lost with the reset.

.. list-table:: Outputs under each reset
   :header-rows: 1

   * - output
     - core reset
     - register-side reset
   * - ``out_valid``
     - 0 from edge 5 of the reset entry until the abort word is offered
     - not affected
   * - ``out_data``, ``out_last``
     - no meaning while ``out_valid`` is 0
     - not affected
   * - ``reg_ack``
     - holds 1 until ``reg_req`` falls if it was 1, else may rise at the first
       or second ``reg_clk`` edge at which ``rst_n`` is sampled low and is 0
       from the third until the fourth at which ``rst_n`` is sampled high
     - 0 from the third rising ``reg_clk`` edge at which ``reg_rst_n`` is
       sampled low
   * - ``reg_rdata``
     - holds
     - holds, with no meaning until the next read is acknowledged
   * - ``scan_out``
     - follows the chains
     - follows the chains

The core reset does not reset the ``reg_clk`` side of the register port. If
``reg_ack`` is already 1 when the core reset comes, ``reg_ack`` and
``reg_rdata`` hold until ``reg_req`` falls, and the access is not performed
again after the reset. Otherwise ``reg_ack`` can still rise at the first or
second rising ``reg_clk`` edge at which ``rst_n`` is sampled low. It then
acknowledges an access that the core performed before ``rst_n`` fell and that
the reset undoes. From the third such edge up to the fourth rising ``reg_clk``
edge at which ``rst_n`` is sampled high, ``reg_ack`` stays 0. A request that
is pending then, or raised then, is carried out after that edge on the reset
state, so a write is not lost and a read returns the reset values. The core
may also have performed such an access just before the reset, which the reset
undoes.

The register-side reset (``reg_rst_n`` at 0) resets only the ``reg_clk``
flops of the register port. From the third rising ``reg_clk`` edge at which
``reg_rst_n`` is sampled low until the fourth at which it is sampled high,
``reg_ack`` is 0 and ``reg_req`` is ignored. An access in progress when the
reset is asserted, or requested at its first two edges, may or may not have
been carried out in the core and must be repeated. A requester that keeps
``reg_req`` at 1 through the reset gets the access carried out again after
that edge, so a write may take effect twice. The core domain, the registers
and the traffic through the block are not affected.

Test port
---------

In the shift mode (``scan_en`` and ``test_mode`` at 1) both clocks run at
100 MHz and shift the ten scan chains. Chains 0 to 7 each pass through one
engine (its chain 0, then its chain 1), chain 8 holds the top's ``clk`` flops
and chain 9 its ``reg_clk`` flops. The scan flops have only an inverted
output, so a chain inverts wherever the number of flops behind a point is odd.
Reset synchronizers are not on the chains. In the functional mode both inputs
must be 0.
