Design review
=============

The plan was reviewed before any design work against the requirements alone.
The review worked concrete cases through it (ordinary operation, limits,
errors and mode changes, and the budgets) and kept only faults it could show
with a failing case. The plan was changed for every finding but R9. Each row
names the test or run that covers it. Where that run needs a routed layout,
the row says so and the run is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The bus band over each engine had no engine M6, so its logic and the
       38 um of each macro column under it were fed sideways on M5 over up to
       65 um, about 20 to 33 mV against the engine's 6.3 mV share.
     - serious
     - Engine M6 straps continue through the band at their normal pitch. The
       band grows to about 79 um so the top still has one third of the M6
       tracks.
     - floorplan check in CI (free M6 tracks in the band, 33.9% in run E2,
       straps crossing it); engine ``ir`` in sign-off, first full pass
   * - R2
     - An approved list built from cell names kept three-high series stacks
       (O2A1O1Ixp5, A2O1A1O1Ixp25, AO211x2, OA31x2), and a report using the
       same rule would still count zero.
     - serious
     - Stack depth is computed from each cell's Liberty function. Every
       AND-OR compound cell with three devices in series in either network is
       excluded.
     - cell-list self-test (O2A1O1Ixp5 excluded); cell report on each final
       database
   * - R3
     - SLVT buffers and inverters were approved as combinational cells, so the
       tree builder could use them and a name-only report would not notice.
     - serious
     - A separate clock list with no SLVT cell for the tree, clock repair and
       clock ECOs. The report checks every cell that drives a clock net.
     - cell report, seen to fail on a netlist with one SLVT clock buffer
   * - R4
     - A start that cut a codeword short at the full iteration limit found no
       free engine, so the next good codeword was dropped too and the cut
       codeword's queue entry never completed.
     - serious
     - The new codeword restarts the same engine's load and reuses its queue
       entry.
     - bench run ``test=workload`` (a start cuts a codeword with every other
       engine busy, and the next codeword takes its engine and place)
   * - R5
     - The top left reset before the engines, whose reset is pipelined, so a
       start in the first cycle after reset went to an engine still in reset
       and the collector waited forever. A short ``rst_n`` pulse reset engines
       under live dispatches.
     - serious
     - Engines report free only out of reset. The top takes its reset through
       the same depth, and the synchronizer stretches any pulse to that depth.
     - bench run ``test=core_reset`` (reset with a frame part way out, one
       engine decoding and one loading; a start sampled at edge 8)
   * - R6
     - A core reset just after the core raised the acknowledge still completed
       the access on ``reg_clk``. The write was lost to the reset and a read
       returned reset data.
     - serious
     - A ``reg_clk`` copy of the core reset holds ``reg_ack`` low and the
       acknowledge synchronizer clear. The request stays pending and is served
       after the reset.
     - bench run ``test=core_reset`` (a read and a write pending across the
       reset)
   * - R7
     - At R = 12 the check-message store needs 96 passes x 25 words = 2,400
       words, 300 in each bank of 256.
     - serious
     - At R = 12 each pass is packed into 15 whole SRAM words written in
       reverse order, 180 words a bank. R = 16 stays planned.
     - memory-map check of model/construct_code.py at R = 12 and R = 16
   * - R8
     - Typical-only macro views ask 50 ps of hold on about 2,200 macro inputs
       per engine. At FF the driving flops are 13 to 28 ps short, which costs
       2,200 to 4,400 delay cells per engine.
     - serious
     - Macro clock pins hang on a tree branch about 35 ps ahead of their
       driving flops. Hold buffers are counted at the first tree run.
     - engine clock-tree run E3: no hold buffer at a macro input, worst FF
       hold slack there +5.6 ps
   * - R9
     - With ``clk`` on the west edge the east outputs seemed about 50 ps late
       against the clock edge at the pin.
     - not a fault
     - Port budgets count from the mean arrival at the port registers, which
       must lie within 5% of the period of their mean. The clock pin moves to
       the middle of the north edge to halve the longest trunk.
     - top sign-off ``clocks`` and port slack at SS, first full pass
   * - R10
     - The iteration-limit register had no range. A value of 0 or 16 ran 16
       iterations, 1,796 cycles over the engine period.
     - minor
     - The value is clamped to 1 to 15 (1 to 11 at R = 12) and reads back
       clamped.
     - bench run ``test=registers`` (writes 0 and 31)
   * - R11
     - A core reset in mid-output cut a frame with no marker, so a buffer
       manager counting 133 words merged two codewords.
     - minor
     - The first word after every core reset is a status word with
       ``out_last`` and abort set.
     - bench run ``test=core_reset``
   * - R12
     - A syndrome flag built from read parity can disagree with the delivered
       bits in the last iteration.
     - minor
     - The status reports converged, set only when the stop rule held before
       the limit.
     - every bench run, status word against the model
   * - R13
     - A bank table built only for decode conflicts can put a column's six
       words in one or two banks, and unload then takes 264 to 530 cycles
       against 200.
     - minor
     - Each data column is spread over the four banks as 2, 2, 1, 1 with
       column pairs complementary. The generator reports the unload cycles.
     - memory-map check of model/construct_code.py
   * - R14
     - With configuration on its own pipelined path, a table write near a
       start reached E0 and E3 on different sides of it, so the boundary
       codeword did not match the model.
     - minor
     - The top samples the table and limit in the start cycle and sends them
       with the first dispatch word.
     - bench run ``test=registers`` (table and limit rewritten in the middle
       of loads, frames checked bit for bit)
   * - R15
     - The 58-cycle pass holds 9 stages, not 7, and the last two ring entries
       of a pass are needed before a registered two-port read can return them.
     - minor
     - The plan states 9 stages. Ring entries 23 and 24 are bypassed from the
       pipeline registers.
     - model against RTL on every bench run; sequencer assertion on the pass
       length

Second review
-------------

A second reading of the plan against the requirements raised three more
cases. Each now has a bench run that failed on the design before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R16
     - At 15 iterations an engine finishes decoding 600 cycles before its
       next start. A buffer manager that holds ``out_ready`` low for 1,000
       cycles there keeps the decisions in the posterior store past that
       start, and the start is dropped although the port needs only 133
       words in 4,800 cycles.
     - serious
     - The engine copies its decisions into spare posterior words in 181
       cycles, reports itself free and sends the saved frame while it loads
       and decodes the next codeword. The top takes two codewords per
       engine with a 16-entry queue. One stall of up to 38,000 cycles loses
       nothing.
     - bench run ``test=output_stall`` with a 38,000-cycle stall
   * - R17
     - If the sequence number counted delivered frames, a dropped or
       truncated codeword would shift every later number and a sector
       would be assembled from the wrong codewords with every CRC correct.
     - serious
     - Already held: the number is the count of starts since the core reset,
       kept in the dispatch queue and overwritten by a truncating start.
       The interface note now says that delivered numbers skip exactly the
       codewords not delivered.
     - bench run ``test=sequence`` (a truncation and a drop, numbers
       0, 1, 3 to 16, 18)
   * - R18
     - A core reset while ``reg_req`` was still high after ``reg_ack``
       dropped the acknowledge. The core then repeated the write over the
       reset value, and its late acknowledge ended the next read with old
       data.
     - serious
     - ``reg_ack`` and ``reg_rdata`` hold until ``reg_req`` falls, also
       across a core reset, and the request level sent to the core falls as
       the acknowledge arrives, so the core never sees an acknowledged
       access again.
     - bench run ``test=register_reset``

