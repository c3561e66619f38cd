Huntsville-LDPC plan
====================

Huntsville-LDPC is the read-channel LDPC decoder of a hard-disk SoC. The
detector streams channel LLRs in from the west, the top packs each codeword
and hands it to one of eight identical decoding engines, and the top collects
the decoded codewords in arrival order, checks their CRC and passes them east
to the buffer manager. The SoC control bridge reaches the registers from the
north over a request/acknowledge port on its own clock. The target is ASAP7 at
943 ps (SS, 0.63 V, 100 C) with the product's approved cell list, about
188,000 placed cells and 128 SRAM macros.

The pins, registers and their protocols are in the interface note. This note is
the specification of the design behind them.

Code
----

The code is a regular quasi-cyclic LDPC code with 96x96 circulant
permutations. Its base matrix has 12 layers and 100 block columns. Every layer
holds 25 circulants and every block column 3, so n = 9,600, m = 1,152 and
k = 8,448. Block columns 0 to 87 carry the 1,056 data bytes (1,024 user bytes,
28 metadata bytes and a CRC-32C over the first 1,052 bytes in the last 4) and
block columns 88 to 99 carry parity. The circulant structure, which lets a
whole group of check rows run at once, follows Morello and Mignone, "Il
sistema DVB-S2 di seconda generazione per la trasmissione via satellite e
Unicast", Elettronica e Telecomunicazioni, December 2003, section 1. The CRC
is the outer check against error floors.

Row t of the circulant with shift s joins bit (t + s) mod 96 of its block
column, and codeword bit 96j + i is bit i of block column j. The shifts are
built once by model/construct_code.py, which rejects 4-cycles and requires the
1,152 x 1,152 parity part to be invertible over GF(2). The script writes
rtl/ldpc_code_pkg.sv with the shift table, each layer's circulant order and
the bank offsets below, and checks every memory property stated in this note
at R = 16 and at R = 12.

The base matrix below gives one row per layer. Each entry is a block column
and the shift of its circulant, in the order in which the engine processes the
layer's circulants (its circulant order). The table is written by the same
script.

.. base matrix, written by model/construct_code.py from model/code_tables.json

.. list-table:: Base matrix (block column/shift, in circulant order)
   :header-rows: 1
   :widths: 1 12

   * - layer
     - circulants
   * - 0
     - 0/9 7/0 11/18 13/58 16/87 20/60 25/14 28/45 35/2 37/58 41/59 47/42 48/33
       54/67 59/84 61/81 67/55 69/93 74/94 78/94 81/2 86/93 88/33 97/94 99/92
   * - 1
     - 3/50 5/91 10/18 14/12 18/35 22/40 26/77 31/74 35/13 37/86 42/72 45/25
       49/40 53/56 58/44 62/71 66/43 70/80 73/5 78/83 81/21 84/78 88/69 89/64
       98/84
   * - 2
     - 2/41 6/82 10/20 12/22 16/87 23/84 27/42 29/87 32/95 36/33 42/35 46/58
       51/12 54/75 56/47 61/33 63/9 68/43 73/35 80/10 83/54 87/23 89/37 90/45
       99/91
   * - 3
     - 1/25 5/9 8/3 15/0 17/51 21/19 27/17 28/49 33/15 38/17 43/58 47/95 49/73
       52/11 56/83 61/72 64/41 70/80 74/80 77/9 79/14 83/85 88/87 90/47 91/45
   * - 4
     - 0/48 6/22 9/51 13/73 18/86 23/7 24/60 30/78 33/92 37/5 40/10 44/94 50/66
       55/50 56/30 60/73 66/5 71/5 74/85 79/65 82/26 87/7 89/29 91/79 92/79
   * - 5
     - 3/7 4/5 11/1 14/0 16/93 21/93 24/89 30/95 34/70 36/24 43/40 45/84 48/33
       52/88 58/48 63/2 65/40 71/85 72/33 76/32 81/46 85/53 90/82 92/91 93/76
   * - 6
     - 2/0 7/71 9/23 14/67 17/34 20/29 26/61 29/20 34/24 39/92 41/73 47/28
       49/72 51/17 57/70 60/18 66/51 68/78 75/95 76/81 83/82 84/69 91/62 93/40
       94/32
   * - 7
     - 1/13 7/82 10/7 15/50 19/69 22/1 25/82 29/59 33/13 36/8 40/15 45/65 50/75
       54/37 57/23 59/82 65/53 70/57 76/59 77/23 80/2 87/84 92/83 94/54 95/26
   * - 8
     - 0/13 5/12 11/21 12/85 19/56 23/1 26/20 28/79 32/39 38/83 43/82 44/21
       51/18 53/37 57/14 62/93 65/7 69/70 75/15 78/76 82/94 85/22 93/62 95/22
       96/22
   * - 9
     - 3/68 6/75 8/23 15/94 19/23 20/11 27/23 30/86 31/31 39/34 42/20 44/90
       48/70 55/32 59/26 62/35 67/91 68/58 72/61 79/3 84/3 85/29 94/46 96/9
       97/46
   * - 10
     - 2/13 4/43 8/16 13/38 17/3 22/76 24/75 32/72 35/94 39/82 40/68 46/55
       52/55 53/23 60/60 63/12 64/37 69/9 72/46 77/25 82/69 86/0 95/70 97/44
       98/13
   * - 11
     - 1/68 4/62 9/36 12/12 18/19 21/68 25/68 31/22 34/27 38/95 41/0 46/25
       50/74 55/34 58/29 64/47 67/81 71/26 73/4 75/53 80/15 86/60 96/72 98/38
       99/41

.. end of base matrix

Arithmetic
----------

All values are fixed point in units of one channel LLR step.

.. list-table::
   :header-rows: 1

   * - value
     - format
   * - channel LLR
     - 5-bit two's complement
   * - posterior P
     - 8-bit two's complement, loaded as the sign-extended channel LLR
   * - check message c2v
     - 6-bit sign-magnitude (sign, 5-bit magnitude)
   * - variable message v2c
     - 8-bit two's complement, and 6-bit sign-magnitude in the recursion

A row of a layer is updated from its 25 posteriors in the layer's circulant
order k = 0 to 24:

- v2c(k) = sat8(P(k) - c2v_old(k)). The first iteration of a codeword takes
  every c2v_old as 0, so nothing is cleared between codewords.
- The recursion input x(k) has the sign of v2c(k) (1 when negative) and the
  magnitude min(abs(v2c(k)), 31).
- a ⊞ b has sign sa XOR sb and magnitude
  clamp(m + T[min(s, 7)] - T[min(d, 7)], 0, 31), where m = min(ma, mb),
  s = ma + mb, d = abs(ma - mb) and T is the 8-entry correction table of 3-bit
  entries. The sign is kept when the magnitude is 0.
- Forward: F(0) = x(0), F(k) = F(k-1) ⊞ x(k). Backward: B(24) = x(24),
  B(k) = B(k+1) ⊞ x(k).
- New messages: c2v(0) = B(1), c2v(24) = F(23), and
  c2v(k) = F(k-1) ⊞ B(k+1) otherwise. The operator is not associative, so
  this order is part of the specification.
- P_new(k) = sat8(v2c(k) + c2v(k)), and c2v(k) is stored for the next
  iteration.

The hard decision of a posterior is 1 when it is negative. An iteration runs
the 12 layers in order 0 to 11. It holds the stop rule when every row parity
seen at the reads (the XOR of the 25 hard decisions as read) was even and no
posterior changed sign between its read and its write-back. The hard
decisions are then constant over the iteration and satisfy every check. After
iteration i the engine stops when the rule held or when i equals the limit.
The status reports i iterations, and converged only when the rule held with
i below the limit. A word that first satisfies the rule in its last allowed
iteration is reported as not converged and relies on the CRC.

The default correction table is 3, 2, 2, 2, 1, 1, 1, 1 for entries 0 to 7
(register value 0x249493), close to ln(1 + exp(-x/4)) in quarter steps. It
assumes an LLR step of about a quarter of a natural unit. A detector that
scales its LLRs otherwise should load a table scaled to match, or zeros for
plain min-sum.

Schedule
--------

Each engine has R row units, R = 16 (12 is the accepted alternative). The
first synthesis gave 30,816 cells at R = 16 and 28,882 at R = 12. R = 16
is kept, because R = 12 cuts the iteration limit to 11 and spends most of its
saving on the packed check-message store. Both sizes build from the same RTL
(``ROW_UNITS`` in ``ldpc_pkg``). R must
divide 96, so D = 96/R is 6 (or 8). Value i = Dq + r of a block column is
held in group word r (0 to D-1) at lane q (0 to R-1). A pass processes row
group g of one layer, rows Dq + g for q = 0 to R-1, row unit q taking row
Dq + g. With s = D s_q + s_r, the circulant maps row group g onto group word
w = (g + s_r) mod D of its column, and row unit q needs lane
(q + s_q + c) mod R of that word, where c is 1 when g + s_r wraps past D.
Every access is therefore one aligned word and one R-lane rotation.

A pass reads the layer's 25 posterior words one a cycle in circulant order
and writes them back in reverse order. Taking t0 as the cycle in which the
read address of circulant 0 is presented, circulant k is read at t0 + k and
written back at t0 + 57 - k. The pass spans 58 cycles: 24 of reads, 25 of
backward recursion and 9 pipeline stages.

.. list-table:: Pass pipeline
   :header-rows: 1

   * - stage
     - read side
     - write side
   * - 1
     - SRAM read
     - posterior add
   * - 2
     - read register
     - rotator stage 1
   * - 3
     - rotator stage 1
     - rotator stage 2
   * - 4
     - rotator stage 2
     - SRAM write
   * - 5
     - v2c
     -

A layer is D passes started 25 cycles apart and then a gap of 33 cycles, so
that the last pass has written back before the next layer reads those columns.
Passes of one layer touch disjoint words, because each column appears once in
a layer.

.. list-table:: Cycle budget of one engine (R = 16)
   :header-rows: 1

   * - item
     - cycles
   * - layer, 6 x 25 + 33
     - 183
   * - iteration, 12 layers
     - 2,196
   * - codeword period per engine, 8 x 4,800
     - 38,400
   * - load at the input rate, with packing latency
     - 4,860
   * - 15 iterations
     - 32,940
   * - copy into the save area, stop decision to ``sts_free``
     - 181
   * - margin
     - 419

At R = 12 a layer takes 8 x 25 + 33 = 233 cycles and an iteration 2,796, so
the iteration limit is 11. The copy then takes 225 cycles.

The frame of a codeword leaves from the save area while the engine already
loads and decodes the next one, and it must have left before that decode ends
and its own copy can start. Take a start every 4,800 cycles at 15 iterations,
and out_ready low from the end of decoding of codeword n. Engine e holds the
frame of n, takes codeword n + 8 at 38,400 and codeword n + 16 at 76,800, both
counted from the start of n. Codeword n + 8 stops decoding at 76,200, and the
engine then waits, so that only the read-back uses the posterior store.

.. list-table:: Output stall limit (R = 16, 15 iterations)
   :header-rows: 1

   * - item
     - cycles
   * - next start of the engine, 2 x 38,400
     - 76,800
   * - end of decoding of codeword n, 4,860 + 32,940
     - 37,800
   * - rest of the frame after the stall, 125 words and the credit loop
     - about 135
   * - copy of codeword n + 8
     - 181
   * - ``sts_free`` through the link flops to the dispatcher
     - about 4
   * - longest stall counted from the end of decoding, 76,800 - 37,800 - 135 - 181 - 4
     - about 38,680
   * - first word of the frame offered at the port, after the end of decoding
     - about 204
   * - longest stall counted from the first word offered
     - about 38,470

The block is specified so that one stall of up to 38,000 cycles, with out_ready high
afterwards, loses no codeword. The later frames, which wait in other engines,
leave at the rate of a decoding engine (below) and have 4,800 cycles more each.
Fewer iterations only lengthen the limit. The top-level testbench holds
out_ready low for 38,000 cycles from the end of the first decode and checks
that no start is dropped.

Memory map
----------

Posterior store: 4 banks of ``fakeram_256x128``, 600 words of R x 8 bits. Word
w of block column j is in bank (w + C[j]) mod 4 at address 2j + (w >= 4 ? 1 :
0). C is a 2-bit offset per column from the code package. It is chosen with
the layer circulant orders so that no cycle reads and writes one bank, taking
the pass overlap above into account. At R = 16 the data columns 2m and 2m + 1
have offsets 2 apart, so each pair puts exactly 3 of its 12 words in every
bank and the copy reads four useful words a cycle: 3 cycles per pair of
columns, 132 cycles for the 88 data columns, 192 bits or three output words per
pair.

Save area: addresses 224 to 245 of every posterior bank, unused at both sizes.
Pair word u of pair m is group word u of column 2m for u < D and group word
u - D of column 2m + 1 otherwise. The signs of pair m are kept as two words at
address 224 + floor(m/2), in the order in which the unload buffer collects
them, not in the output bit order.

.. list-table:: Save words of pair m
   :header-rows: 1

   * - word
     - bank
     - contents
   * - lower
     - m mod 2
     - signs of pair words 0 to 7
   * - upper
     - 2 + m mod 2
     - signs of pair words 8 to 2D - 1 (64 bits at R = 16, 96 at R = 12)

The 88 words hold 8,448 decisions. At R = 16 bits 64 to 127 of an upper word
are unused. The iterations and the converged flag of the saved frame are held
in five flops of the sequencer.

Check-message store: 8 banks of ``fakeram_256x128``. Pass p = 6 x layer + g
(0 to 71) lives in bank p mod 8 at addresses 25 (p div 8) + k, one word of
R x 6 bits per circulant, 225 words a bank. A pass's write-backs overlap only
the next two passes' reads, which are in other banks. At R = 12 the 96 passes
would need 2,400 words, more than the 2,048 available, so each pass of 25 x 72
bits is packed into 15 whole SRAM words, read through a two-word holding
register and written whole in reverse order. Each bank then holds 180 words.

Ring store: 4 ``fakeregfile_64x64`` two-port files as a 64-entry ring. Two
hold v2c (R x 8 bits) and two the forward results with each lane's posterior
sign as read (R x 6 + R bits). An entry lives about 50 cycles. The last two
entries of a pass (circulants 23 and 24) are needed before a registered
read could return them, so they are bypassed from the pipeline registers.

Engine
------

The partition ``ldpc_engine`` is hardened once and placed eight times. It
holds about 22,000 cells besides its 16 macros.

- ``row_unit``, R of them. A forward and a backward boxplus step and the
  output combine, each in one cycle, plus the v2c subtraction, the posterior
  add and the parity and sign-change flags of its row. The step is a
  magnitude compare-select, two lookups in the correction table and a
  saturating add, built without adder, majority or three-high AOI/OAI cells.
- ``rotator``. The R-lane read rotator and the inverse write-back rotator, two
  pipeline stages each.
- ``layer_sequencer``. Pass and layer counters, the shift and bank tables, the
  parity and sign-change accumulation, the iteration count and the stop
  decision, and the load, copy and save-area address generation.
- Load writes the 80-bit dispatch words into the posterior store, each 5-bit
  lane sign-extended to 8 bits. The copy reads the signs of the 88 data
  columns four banks at a time into two unload buffers and writes each full
  buffer into the save area. The return port reads the save area back into
  the same buffers and sends 132 words of 64 bits in natural bit order, then
  the status word.
- Memories sit behind wrappers: ``sram_256x128`` around ``fakeram_256x128`` and
  ``regfile_64x64`` around ``fakeregfile_64x64``. The SRAM has no write mask,
  so every write is a whole word. Its output is registered before any logic.

The engine reports itself free only when it is out of reset and idle, from
the third edge after its own ``rst_n`` is sampled high. It samples the
correction table and the iteration limit with the first dispatch word of a
codeword. The top reaches ``sts_free`` through link flops, so its dispatcher
takes every engine as free for the first four cycles after the core leaves
reset. That is exact, because every engine leaves reset on the same edge
idle.

.. list-table:: Engine ports (R = 16)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two scan chains
   * - ``disp_valid``
     - in
     - 1
     - a dispatch word this cycle
   * - ``disp_first``
     - in
     - 1
     - word 0 of a codeword, with the configuration
   * - ``disp_data``
     - in
     - 80
     - 16 lanes of 5 bits, lane q in [5q+4:5q]
   * - ``disp_corr_table``
     - in
     - 24
     - correction table, valid with ``disp_first``
   * - ``disp_iter_limit``
     - in
     - 4
     - iteration limit, valid with ``disp_first``
   * - ``ret_valid``
     - out
     - 1
     - a return word this cycle
   * - ``ret_last``
     - out
     - 1
     - the engine status word
   * - ``ret_data``
     - out
     - 64
     - data or engine status
   * - ``ret_credit``
     - in
     - 1
     - one more word may be sent
   * - ``sts_free``
     - out
     - 1
     - out of reset, no codeword loading, decoding or waiting for the copy
   * - ``sts_done``
     - out
     - 1
     - a saved frame is not yet sent

Dispatch words come at most one a cycle, in the order column 0 group word 0,
column 0 group word 1, and so on to column 99 group word 5 (600 words). Lane q
of group word r of column j holds LLR 96j + 6q + r. A word with
``disp_first`` restarts the load from word 0, whether the engine was free or
loading. After word 599 the engine decodes, then copies its decisions into the
save area.

The engine sends a return word only against a credit. Its credit count is 0
after reset, each ``ret_credit`` pulse adds one and each word sent takes one.
The top never has more than 12 credits outstanding at one engine. A credit
comes back to the top as a free slot in its return buffer 10 cycles after it
is granted, so 12 credits let a frame leave at one word a cycle. The frame is
132 data words and then the engine status word with ``ret_last``: iterations
used in [3:0], converged in [4], zeros above. ``sts_free`` and ``sts_done``
rise together in the cycle after a copy ends, and ``sts_done`` falls in the
cycle after the status word is sent.

When the decode stops, the engine saves its frame and reports itself free, so
that the next codeword can load and decode while the frame waits for credits.

- Copy. A pair of data columns is read in 3 cycles (4 at R = 12) into a free
  unload buffer. A full buffer is written into its two save words in one
  cycle in which no bank is read, and is then free again. A pair therefore
  takes 4 cycles in steady state, and the copy takes 181 cycles from the stop
  decision to ``sts_free`` (225 at R = 12).
- Read-back. A save word is read in a cycle in which the registered lookup
  stage of the sequencer holds no decode read and the registered write stage
  writes another bank. The choice therefore never waits for the decode's bank
  computation. The word passes the decode read mux, whose select comes from
  its own flop, into groups 0 and 1 or the groups above of an unload buffer, and
  leaves through the unchanged credit and output logic. The lower word of a
  pair is read only when an unload buffer is free.
- Rate. A frame leaves in 133 cycles, one word a cycle, while the engine is
  idle, loading or waiting, because load writes take at most one bank a cycle.
  While it decodes, only the 33 gap cycles of each 183-cycle layer can read,
  and a frame takes about 700 cycles.
- One saved frame. A decode that stops while the saved frame is unsent keeps
  its posteriors and leaves the engine busy. Its copy starts in the cycle after
  the status word is sent.

Top
---

The top level ``ldpc_top`` holds about 12,000 cells and no SRAMs.

- ``llr_packer``. Input registers at the west pins, a double-buffered
  96-value column buffer, and six packed words of 16 x 5 bits per column,
  sent on the dispatch bus while the next column fills.
- ``dispatcher``. At a start it chooses the engine as the interface note
  describes and records it in the dispatch-order queue (16 entries of engine
  and sequence number). The sequence number is the low half of STARTED before
  the start counts, so dropped and truncated codewords use up numbers, and a
  truncating start overwrites the number in the entry it takes over. It
  samples ITER_LIMIT and CORR_TABLE in the start cycle and sends them with
  word 0. An engine is free for dispatch when it reports ``sts_free``, is not
  claimed and has fewer than two codewords in the queue.
- ``collector``. Drains the engines in dispatch order, so two consecutive
  frames can come from one engine. It grants credits only to the engine at
  the head of the queue, into a 12-word return buffer, computes the CRC-32C
  over the 132 data words (64 bits a cycle), builds the status word and feeds
  an output skid buffer whose registers drive the east pins. After a core
  reset it first offers the abort word.
- ``reg_bridge``. Input registers on the ``reg_clk`` side, the request level
  synchronized into ``clk`` by ``sync_2ff``, address, data and direction taken
  as qualified data, the access performed in one core cycle, the acknowledge
  synchronized back and delayed by two more flops, and read data captured into
  ``reg_clk`` flops on the edge at which ``reg_ack`` rises. The delay equals
  the two flops through which a core reset's assertion reaches the port's
  logic, so a core reset that falls before the acknowledge would have been
  taken still holds it back. The request level rises only while the
  synchronized acknowledge is low and falls as ``reg_ack`` rises, so a late
  acknowledge never answers the next request. ``reg_ack`` then holds until
  ``reg_req`` falls, and only the register-side reset clears it. A ``reg_clk``
  copy of the core reset holds the request level low and keeps ``reg_ack``
  from rising while the core is in reset, so the core never sees again an
  access that has been acknowledged.
- ``reg_file``. The two configuration registers and the counters, in the core
  domain.
- ``reset_sync``, ``clock_gate`` and ``sync_2ff`` wrappers.

The dispatch bus (data, first, per-engine valid and the configuration) and the
eight return buses are pipelined in the channels between engine columns. No
ready signal crosses the array combinationally: credits pace the returns.

Dispatch rule. An engine keeps ``sts_free`` high until its first dispatch
word arrives, about 50 cycles after the start, and the link adds two flops.
The dispatcher therefore claims an engine at dispatch and clears the claim
once it sees ``sts_free`` low, so one engine never takes two starts in that
window. An engine holds at most one saved frame and one codeword loading or
decoding, so two entries per engine give the 16 entries of the queue. The top
may still hold a frame whose status word the engine has already sent, and an
engine with two codewords in the queue is not chosen, so the queue never
overflows. With ``out_ready`` at 1 that frame leaves the collector within
about 15 cycles of its status word, well inside the 181-cycle copy that
precedes ``sts_free``, so the limit costs no start at the stall limit derived
under Schedule.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.943 ns (func), 10 ns (shift)
     - engines and top
   * - ``reg_clk``
     - 4.0 ns (func), 10 ns (shift)
     - register port, ``reg_clk`` side only

``reg_clk`` is asynchronous to ``clk``. Every crossing between them passes a
``sync_2ff`` or is qualified data behind one, and is bounded at one core
period.

``rst_n`` and ``reg_rst_n`` enter four-flop synchronizers with synchronous
release, so any pulse lasts at least four cycles inside. In the ``clk``
synchronizer all four flops assert at once, and the first pipeline flop behind
it synchronizes the assertion. In the two ``reg_clk`` synchronizers only the
first two flops have the asynchronous reset and the last two pass the
assertion on in step with ``reg_clk``, because their output goes straight into
synchronous logic of the register port. The flops with the asynchronous reset
are the only ones in the design, and they are left off the scan chains.
``test_mode`` bypasses the synchronizers. The core reset then travels as a
synchronous reset through four pipeline flops to every core flop: two in the
top and two in each engine. The top's own logic takes its reset through an
equal pipeline, so the whole core domain enters and leaves reset on one edge,
and a start at the first cycle after reset finds every engine free. Every
other flop has a synchronous reset or none, because the kit's scan flops have
none. Flops that are always written before they are read (datapath pipelines,
memories) have no reset.

Clock trees
~~~~~~~~~~~

An engine has 4,466 clock sinks on ``clk``: about 770 ungated registers, 72
clock gates with 21 to 143 registers each, and the clock pins of its 16
macros. With 5% OCV on each side, a setup path loses about 10% of the clock
latency that its launch and capture do not share, so the tree is kept short
and the gated and ungated registers are made to arrive together:

- The tree builder makes an H-tree for the ungated registers and one for the
  gates, with leaf clusters of at most 12 sinks within 25 um. Leaves of that
  size keep the clock-pin slew near 40 ps at SS, against the 60 ps limit at TT.
- The builder leaves some leaf buffers beside their clock gates, up to 38 um
  from their registers, and some leaves spread over 59 to 74 um, which gave
  R1's 66.5 ps at TT. After the builder each leaf buffer moves to the centre
  of its registers, and a leaf whose registers span more than 25 um is split
  in two, each half with a buffer of its own. On R1's placement that took the
  worst register clock pin from 61.4 to 32.5 ps at SS after the tree, and
  from 63.5 to 35.8 ps at global route (E18).
- The builder's own latency balancing is removed. It sizes its delay buffers
  before the long trunk wire from the clock pin is buffered, and left the gated
  groups 130 to 180 ps behind the ungated registers (E11).
- The ungated tree then gets delay buffers at its root until its mean meets the
  median of the gated groups, and each gate whose group is still early gets
  delay cells ahead of it, until every group lies within 6 ps of the ungated
  mean.
- The macros hang from the ungated tree 35 ps ahead of the registers' mean
  (section Timing budgets).

The intended figures at SS after the tree are a mean insertion delay of about
450 ps, 35 ps from the 5th to the 95th percentile of the registers, no group
more than 20 ps off the mean, and no clock-pin slew over 60 ps at TT. The top's
tree is built the same way. Its engines hang from a trunk of their own from the
clock pin, and delay buffers ahead of the top's tree bring the mean of its
``clk`` registers to the engines' registers, an insertion delay behind the
engines' pins. The ``reg_clk`` registers have a tree of their own and do not
count in that mean. The top's port registers then get delay cells of their own
until each lies within 15 ps of their mean, against the 47 ps (5% of the
period) that sign-off allows. The runs record the figures each tree met.

Three rules of the top's tree come from its runs (T10, T11b, T11c):

- The clock gates are clustered in fours within 25 um, and no tree net has
  more than 8 sinks, so that a gate hangs near a leaf of its own tree and not
  at the end of a wire across the die.
- No clock wire is longer than 100 um after repair. A long wire's delay grows
  with the square of its length, and the router takes a clock net without
  the spacing rule onto lower layers than the global route's estimate: on
  T10 the 192 um wire into the return link's stage gate beside engine 0 read
  77 ps at FF with the gate at global route and 104 ps routed.
- Each fork of the engines' trunk drives each branch through a spur buffer of
  its own, so that every trunk wire is a net of two pins and matching
  branches are repaired alike. With both branches on one net, repair split
  them unequally, and the engines' clock pins spread over 38 to 74 ps at SS.

The cap and the spurs cost insertion delay: the top registers' mean rose from
771 ps (T10) to 835 ps (T11b, T11c) at SS after the tree, and the engines'
pins came within 3 ps of each other (T11c).

Modes and test
--------------

The functional mode has ``scan_en`` and ``test_mode`` at 0 and the shift mode
both at 1. Every flop but the reset synchronizers' asynchronous-reset flops is
a scan flop (SDFH, inverted output only). Chains never mix clocks. Clock gates
are ICG cells behind the ``clock_gate`` wrapper, with their test enable driven
by ``scan_en``, and gate every register group that has a common enable.

Floorplan
---------

The block is a 2:1 landscape rectangle. Engines E0 to E3 form the north row,
mirrored about x, and E4 to E7 the south row, west to east. A horizontal
channel between the rows holds the top logic: the packer at the west end
beside the LLR pins, the register bridge and register file in the middle under
the north-edge register pins, and the collector, CRC and output stage at the
east end beside the output pins. Narrow channels between engine columns hold
the repeaters and pipeline flops of the buses. The clock enters at the middle
of the north edge, so that the trunks to the west and east port registers are
equal.

Each engine leaves the top a horizontal band on the side facing the central
channel, in which it routes no M6 signal wiring. Its M6 power straps continue
through the band at their normal pitch. The band is sized so that the tracks
left free there are one third of the engine's M6 tracks. The bands of a row
line up into one east-west corridor that carries the dispatch bus from the
west and the eight return buses to the collector. The engine's ``disp_`` pins
sit on its west edge and its ``ret_`` pins on its east edge, inside the band.
Its other pins sit on the edge facing the channel.

Inside the engine the twelve 256x128 SRAMs stand in six columns of two. Their
pins are on one vertical edge, so each pair stands back to back with pins
facing outward, and every pin edge faces a logic column. The posterior pair
is in the middle with the rotators and row units on either side. The
check-message pairs are outside and the two-port files sit beside the row
units. SRAM obstructions stop at M4, so engine wiring crosses the macro columns
on M5 and M6.

.. list-table:: Main sizes (estimates before the first layout)
   :header-rows: 1

   * - figure
     - value
   * - engine macros, 12 x 1,404.5 + 4 x 234.1
     - 17,790 um2
   * - engine standard cells after scan, tree and repair
     - about 3,450 um2
   * - engine core at 53%, (17,790 + 3,450) / 0.53
     - about 40,000 um2, near 205 x 195 um
   * - block die, 4 engine columns and channels by 2 rows and the channel
     - about 866 x 430 um

The outline is fixed at RTL freeze from the measured cell area (section RTL
freeze). The trial netlist had given an engine of 209.95 x 198.72 um and a die
of 877.8 x 438.5 um. The frozen RTL gives 210.384 x 198.720 um with the same
82.1 um band, which leaves 1,054 of its 3,105 M6 tracks (33.9%) free.

Power
-----

Engines route M1 to M6 and keep their supply at or below M6. The top routes
signals to M7 and carries power on M8 and M9, dropping to the engines' M6
straps through via stacks. Power enters on M9 from the SoC bump array,
assumed as VDD and VSS bumps each on a 50 um grid, offset 25 um. The static
drop limit of 2.5% per rail is shared as 1.5% for the top and 1.0% for each
engine, because the drops add. For IR, a 256x128 SRAM draws 3.0 mW and a
64x64 file 1.2 mW at full activity: 40.8 mW of macros per engine and about
0.33 W for the block, with about 0.2 W of logic. The workload measured
113.6 mW an engine, 100.2 mW of it in the macros (S-E10), so the grid below is
sized from the measured figure.

Power grid
~~~~~~~~~~

The bumps feed a mesh of M8 and M9 straps over the whole core. Over each
engine, pairs of M7 straps drop from M8 onto the engine's M6 straps, and one
pair stands astride the middle of those straps. The top's own cells take
their supply from the M1 and M2 rails and the M5 straps in the channels, which
reach M8 through stacked vias.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - direction
     - width, spacing, pitch of a VDD and VSS pair (um)
     - extent
   * - M9
     - vertical
     - 2.0, 1.0, 6.0
     - core
   * - M8
     - horizontal
     - 2.0, 1.0, 6.0
     - core
   * - M7
     - vertical
     - 0.544, 0.072, 4.32
     - each engine
   * - M5
     - vertical
     - 0.12, 0.072, 4.32
     - channels
   * - M1, M2
     - horizontal
     - 0.018 rails
     - rows

Every crossing of two straps of one net on adjacent layers carries a via
array. For one engine and one net that makes 2,254 V6 arrays of 28 cuts,
1,666 V7 arrays of about 180 cuts and 1,188 V8 arrays of 306 cuts. A stack
from M5 to M8 has four rows of cuts, so that its M6 and M7 pads are 0.288 um
tall.

The deck limits M6 and M7 shapes to 0.64 um across, and no grid shape or pad
is wider. M8 and M9 are at their maximum width of 2.0 um, and 1.0 um is the
least spacing the technology allows between straps that wide, so each of the
two layers is two thirds covered.

Budget
^^^^^^

- The top's share of the drop is 1.5% of 0.7 V, or 10.5 mV a rail at TT.
- An engine draws 113.6 mW in the workload, which is 162 mA a rail.
  The eight engines draw 1.30 A and the top's own cells 5 mA.
- Each rail has 153 bumps, at 8.5 mA each on average.
- The grid from the bumps to one engine may therefore present at most
  10.5 mV / 162 mA = 65 mOhm.

Drop at the engines
^^^^^^^^^^^^^^^^^^^

An engine's supply pins are its 46 M6 straps a net, each 209.5 um long. The
static analysis draws the whole engine current through one node that is tied
to the middle of every pin strap, so all 162 mA must reach the engine's centre
line, 105.19 um from its west edge. Of the top's layers only M8 runs east to
west.

- M8 has 0.401 Ohm/sq and covers two thirds of the area, shared by two nets,
  which gives 1.2 Ohm/sq for one net. The engine's own M6 straps add
  5.7 Ohm/sq in parallel, 1.0 Ohm/sq together.
- A net's bump columns are 50 um apart, so the centre line can lie up to
  25 um from the nearest column on either side. In E2 and E6 the VDD columns
  lie 26 um west and 24 um east of it.
- With half the current from each side, across the 199 um height of the
  engine, that crossing presents 1.0 x 25 / 199 / 2 = 62 mOhm, or 10 mV.

The crossing to the centre line alone takes nearly the whole share, before
any drop in M9 or in the vias. Under this analysis and with the bump array of
the plan, wider straps cannot bring the drop to 1.5%, since M8 and M9 are at
the deck's limits already. The table shows how much each part of the path holds,
with that part made ideal in turn on the worst VDD engine.

.. list-table:: Drop at E6 on VDD with one part of the path ideal (P1)
   :header-rows: 1

   * - ideal
     - drop
   * - none
     - 2.02%
   * - M9
     - 1.28%
   * - M8
     - 0.47%
   * - M7
     - 1.60%
   * - V6, V7 and V8
     - 1.43%
   * - M6 (the engine's straps)
     - 0.35%

The engine's cells draw their current along the straps, through the engine's
M5 straps every 4.32 um, and not at the middle. With the engine's current
spread evenly along its straps (each strap cut into 48 pieces in a copy of the
abstract), the same grid drops 0.44% on VDD and 0.45% on VSS, and the grid it
replaces 0.86% and 0.83% (P1). The project's own check, ``make ir-spread``,
draws the current this way on the final top and judges it against the 1.5%
share: on R1's final top it reads 0.44% on VDD and 0.46% on VSS spread, and
2.03% and 2.01% lumped (IR1). Sign-off's ir check draws the current lumped,
so its figure stays open.

Results
^^^^^^^

.. list-table:: Static drop at the top, routed T3 database (S-T3 and P1)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M8 and M9 1.6 um at 21.6 um, stacks from M9 to M6
     - 9.81% at ``g_engine[3]``
     - 11.92% at ``g_engine[4]``
   * - this grid
     - 2.02% at ``g_engine[6]``
     - 2.01% at ``g_engine[3]``

The top's own cells drop at most 1.21% on VDD and 1.19% on VSS (P1). Both rows use
the workload's instance power, sign-off's layer resistances (M7 to M9 at
0.401 Ohm/sq) and one source a bump on the M9 strap of its net.

.. figure:: pictures/ldpc_top_ir.png

   Static drop of this grid on T4, VDD above and VSS below, as sign-off's ir
   check left it (S-T4b), drawn by ``make ir-picture``. The analysis takes each
   engine as one node, so an engine shows a single figure.

Timing budgets
--------------

- The forward and backward steps are single-cycle loops and set the
  datapath's logic depth.
- An SRAM read takes 218 ps in its typical-only view, 240 ps after the 10%
  derate. Every SRAM output is registered before the rotator.
- The 58-cycle pass holds exactly 9 pipeline stages. A wire stage added later
  must come out of the rotators or the v2c stage.
- Input pins feed flops at the west edge and output pins come from flops at
  the east edge. Port budgets count from the mean clock arrival at the port
  registers, which must lie within 5% of the period of their mean.
- The register port's 1.6 ns budgets are met with the bridge 200 um from its
  pins.
- Hold at FF at the macro inputs is met by hanging the macro clock pins on a
  tree branch about 35 ps ahead of the flops that drive them.
- Crossings between ``reg_clk`` and ``clk`` are bounded at one core period.
- Repair after detailed routing first changes cells to a twin of another
  threshold voltage, which keeps every wire. That is the whole stage in the
  release. A second step, run as a trial at the top (``ECO_REROUTE=1``) and
  not in the release because its detailed route has not been seen to finish
  (T5e: 3,803 violations after the first iteration; T10e: 1,254 after a first
  iteration of 1 h 00 min on six threads, and 994 half-way through the
  second), gives what the swaps leave new cells: slew
  buffers, hold delay cells with 5 ps of margin, a buffer halfway along each
  clock wire that leaves a register's clock pin over 55 ps at SS, and clock
  moves for the port registers more than 30 ps from their mean. Only the nets
  whose pins changed are routed again. On the engine the router's first
  iterations sweep the whole die however few nets are open (about 20 minutes
  each on six threads, 75 minutes in all, E12e), so the engine's ECO keeps to
  the swaps, and its slew and hold must close before detailed routing: its
  global-route repair keeps a 20% slew margin, since E11 routed 12 pins up to
  14% over the limit that its global route had met. A margin in proportion
  to the limit does not follow long nets, whose routed slew reached 1.73 to
  1.81 times the global route's at the 99th percentile from 40 um on R5
  (1.24 under 20 um), so after the repair each engine net over 40 um whose
  slowest sink reads over 178 ps (320 ps over 1.8) gets a buffer at its
  driver, and the repair runs again (E23: 175 buffers, no pin over the
  limit at sign-off). The top's global-route repair keeps 35%, since T4
  routed 227 pins up to 50% over on the long channel wires of the dispatch
  stages.
- The top's tree is balanced on a balance point taken from the engine's view:
  the mean of its shortest and longest clock tree path, 287.7 ps at SS for the
  routed E11. The engine's flops themselves average 394.3 ps after its pin
  (late arrival at SS, written beside each view), and its boundary registers
  394.3 ps (capture) and 409.7 ps (launch). Balanced on the view's figure, the
  engines' registers therefore lag the top's by about 100 ps, and that is
  kept: on T4e the worst setup from the engines into the top was +72.8 ps and
  from the top into the engines +148.1 ps (S-T4e), so aligning the two would
  leave the second at about +48 ps and move the return words' hold 100 ps
  further down, while the setup of the first gains slack it does not need.
  The early views' figure is 38 ps longer than the routed engine's (E11b), and
  the ECO stage moves engine-only trunk buffers to the slower threshold
  voltage until the engines sit within 5 ps of the balance point again.

Verification
------------

A bit-true Python model (model/) decodes exactly as this note specifies and
writes the testbench vectors into tests/cases/. The self-checking top-level
testbench is written from this note and the interface note. Its sustained run
sends codewords back to back at 4,800 cycles, every one at the full iteration
limit, and reports the codeword interval and the lost codewords. The engine is
tested where it stands, inside the top.

RTL freeze
----------

The RTL is frozen at commit ab87280 (the decision save area, the 16-entry
dispatch queue and the register acknowledge held across a core reset). Any
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

Since then the RTL has changed twice. In the engine, E10's worst setup path
(-58.0 ps) ran from the sequencer's one-hot message-bank select, one register
fanning out to every bit of the message word across the engine. Each row unit
now registers its own copy of the select from the bank number that the
sequencer holds a cycle earlier (``bank_select``), which changes no cycle at
the engine's ports and adds 120 flops (commit a8ddb3b).

In the top, three defects were mended (commits 17f7cd1 and 2bcee55), which
leaves the engine as it was:

- 12 credits and a 12-word return buffer in place of 8.
- A truncating start clears the packer's column in flight only when that
  column belongs to the truncated codeword.
- The ``reg_clk`` reset synchronizers assert through two plain flops, and the
  acknowledge into ``reg_clk`` is delayed by as many flops.

The outline follows from the engine at 53% utilization ((cells + macros) /
core) with that RTL.

.. list-table:: Block outline
   :header-rows: 1

   * - item
     - size
   * - engine
     - 210.384 x 198.720 um
   * - die, a 2:1 rectangle
     - 881.280 x 440.640 um
   * - die area
     - 0.3883 mm2
   * - channels between engine columns
     - 10.368 um
   * - central channel
     - 34.560 um
