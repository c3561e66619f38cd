Huntsville-LDPC integration notes
=================================

Huntsville-LDPC reaches the SoC as one hard macro, ``ldpc_top``, of
881.280 x 440.640 um. It holds eight copies of the decoding engine
``ldpc_engine`` (210.384 x 198.720 um), which the SoC never sees on its own.
The detector feeds LLRs in on the west edge, decoded codewords leave for the
buffer manager on the east edge, the control bridge reaches the registers on
the north edge, and the test port sits on the south edge. What the pins and
registers do is specified in the interface note. These notes give what the SoC
needs to place, clock, constrain, power and test the block, and the figures
behind it.

The block is **not signed off**. Release 1.2 comes from the release run R9,
a clean ``make signoff`` of commit 4cd375d, which builds the present RTL and
flow. The engine reads SIGNOFF PASS. The top's open items are hold at FF,
IR drop as sign-off models it and the shift-mode reset bound; each is on the
pending list and at the end of these notes with its figure. The hand-off
views come from the final databases of R9. Run names (R1, R9, E11, T4e and so
on) are those of the run records. Figures measured for these notes name the
make target and the log or report that gave them.

Releases 1.0 and 1.1 (runs R1 and R5) carry an earlier RTL. With it a frame
leaves at 8 words in 10 cycles, so codewords can be dropped when
``out_ready`` is high for only 133 cycles of every 4,800; a start within a
few cycles of a complete codeword's last LLR pair that is itself truncated
stops the output until a core reset; the resets reach the ``reg_clk`` logic
asynchronously; and ``reg_ack`` rises within four ``reg_clk`` edges and
stays 0 from the assertion of either reset. An integrator who holds one of
those releases needs release 1.2.

Outline, pins and layers
------------------------

The block is placed as delivered (R0). Its signal pins sit in the middle of
their edges, so the SoC can reach each interface from one side.

.. list-table:: Pins of ldpc_top (package LEF)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - M6
     - ``llr_valid``, ``llr_start``, ``llr_data[9:0]``
     - y 219.6 to 221.0
   * - east
     - M6
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data[63:0]``
     - y 216.1 to 224.6
   * - north
     - M7
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``,
       ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - x 435.3 to 560.6 (``clk`` at 444.6)
   * - south
     - M7
     - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - x 219.4 to 662.2
   * - top face
     - M9
     - ``VDD``, ``VSS``: vertical straps 2 um wide on a 6 um pitch, 146 and
       147 shapes
     - across the die

The top routes signals on M2 to M7 and carries its supply mesh on M8 and M9.
Its LEF therefore blocks M1 to M9 over the whole outline, and the SoC may not
route on any of them across the block. Only the layers above M9 (V9 and Pad in
ASAP7) are free, and the SoC uses them to land its bumps or its own supply on
the M9 straps. Inside the block the engines keep to M1 to M6 and leave one
third of their M6 tracks, over a band of 82.1 um, to the top's buses.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode
     - shift mode
     - registers
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - the engines and the top's core logic
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
     - the register port's ``reg_clk`` side

The SDC assumes 28 ps of setup and 8 ps of hold uncertainty on each clock,
which must cover the SoC's jitter. Every crossing between the two clocks is
synchronized inside the block.

The clock arrival at every register of R9's routed databases was measured, one
corner a session on their extraction, midway between early and late arrival as
the port budgets count it (make handoff,
build/handoff/reports/clock_arrival_LEVEL_CORNER.txt). The engine figures are
those of one engine from its own ``clk`` pin. Engines at the top add each
engine's ``clk`` pin arrival in the top to that mean.

.. list-table:: Clock arrival from the block's pin (ps)
   :header-rows: 1

   * - corner
     - ``clk``, top registers (mean, range)
     - ``reg_clk``, top registers (mean)
     - engines' registers at the top
     - engine alone, flops / SRAM clock pins (mean)
   * - SS
     - 765.3 (700.1 to 885.7)
     - 114.6
     - 839.2 to 880.6
     - 358.3 / 259.4
   * - TT
     - 580.8 (532.3 to 688.7)
     - 86.6
     - 640.8 to 674.1
     - 268.3 / 200.7
   * - FF
     - 475.5 (435.6 to 573.3)
     - 70.8
     - 524.5 to 552.9
     - 217.9 / 167.7

The port budgets count from the mean arrival at the block's registers, not
from the pin. The SoC tree must therefore treat the block's ``clk`` pin as a
sink with 765.3 ps of insertion delay at SS (580.8 at TT, 475.5 at FF) and its
``reg_clk`` pin as one with 114.6 ps (86.6, 70.8), and balance its own
registers on the block's ports to those arrivals at each corner. Any skew left
between them comes out of the budgets below. The delay scales by 1.61 from FF
to SS on ``clk`` and by 1.62 on ``reg_clk``, so a SoC tree that scales
differently must be balanced at both ends of that range.

The top's own registers spread over 186 ps at SS, the latest those behind
engine 0's return-link stage gate, and the engines' registers lie 74 to
115 ps after the top's mean (R9). Inside the block these figures are covered
by the top's sign-off and by flat timing, which ran in both modes at SS and
FF on R9's final netlists (R9, ``make flat-timing``).

Port budgets and interface slack
--------------------------------

Every budget is an input or output delay on the port's clock, counted from the
mean register arrival above. The SoC's side of each path must fit in it. The
block was timed with every input driven by ``BUFx2_ASAP7_75t_R`` and every
output loaded with 5 fF. A weaker driver or a heavier load comes out of the
SoC's share.

The slack is what the block leaves on its side of each budget, read back from
R9's package in the functional mode, and in the shift mode for the scan ports
(make handoff-check, build/handoff/check/ldpc_top_func/timing.txt and
ldpc_top_shift/timing.txt). Setup is taken at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget (max / min)
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - detector
     - ``llr_valid``, ``llr_start``, ``llr_data`` in
     - 425 ps / 0
     - 64.8
     - 30.4
   * - buffer manager
     - ``out_ready`` in
     - 470 ps / 0
     - 28.3
     - 27.8
   * - buffer manager
     - ``out_valid``, ``out_last``, ``out_data`` out
     - 470 ps / 0
     - 119.4
     - 44.2
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in
     - 1.6 ns / 0 on ``reg_clk``
     - 2,107.3
     - 26.3
   * - register port
     - ``reg_ack``, ``reg_rdata`` out
     - 1.6 ns / 0 on ``reg_clk``
     - 2,161.0
     - 56.4
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - asynchronous, assertion bounded at 943 ps
     - 54.2
     - no hold check
   * - scan, shift mode
     - ``scan_in`` in, ``scan_out`` out
     - 3.0 ns / 0 (30% of 10 ns)
     - 6,632.8 in, 6,625.0 out (partial, see Read-back of the package)
     - 155.5 in, 219.2 out

The tightest setup is ``out_ready`` at 28.3 ps. Every port meets hold at FF,
the tightest the register port's inputs at 26.3 ps, and the scan inputs meet
it in the functional mode as well (18.7 ps at FF). The port registers that
capture them lie within sign-off's 5% of the period of their mean arrival at
every corner (R9's sign-off, clocks check), so the SoC needs no hold margin
on these inputs beyond the budgets.
``scan_en`` and ``test_mode`` are static in both modes and have no budget.
The request fields of the register port are held while ``reg_req`` is 1, and
``reg_rdata`` while ``reg_ack`` is 1, as the four-phase protocol requires, so
the SoC side only has to meet the 1.6 ns budgets on ``reg_clk``.

Resets and sequencing
---------------------

The block has two asynchronous, active-low resets, each with its own
synchronizer, asserted at once and released in its own clock domain.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - released
   * - ``rst_n``
     - the whole ``clk`` domain: engines, dispatcher, collector, registers and
       counters, and it holds the register port's requests off
     - at the eighth rising ``clk`` edge at which it is sampled high, for the
       whole domain at once
   * - ``reg_rst_n``
     - the ``reg_clk`` flops of the register port only
     - at the fourth rising ``reg_clk`` edge at which it is sampled high

The SoC must:

- assert both resets at power-up, because ``reg_ack`` has no defined value
  until ``reg_rst_n`` has been low, and the core takes its reset on ``clk``
  edges, so it is reset only once ``clk`` runs
- keep ``test_mode`` and ``scan_en`` at 0 in the functional mode, since
  ``test_mode`` bypasses both synchronizers
- start no codeword before the eighth ``clk`` edge after ``rst_n`` is sampled
  high (earlier starts are ignored), and take the abort word that the output
  offers first after every core reset
- raise no register request while ``reg_ack`` is 1, and repeat an access that
  a register-side reset cut short

The two resets may be asserted and released in any order and each may be used
alone. A core reset alone loses the codewords in flight, keeps a register
access that was already acknowledged, and carries out a pending one after the
reset on the reset state. A register-side reset alone leaves the traffic and
the registers untouched. No port takes a transfer while the logic behind it is
in reset, except that ``reg_ack`` can still rise at the first two ``reg_clk``
edges of a core reset for an access that the core performed before the reset,
which the reset then undoes. The interface note gives the edge-by-edge behaviour and the outcome
of every reset that meets a request.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk`` with
a 16-bit byte address and 32-bit data. The requester sets ``reg_write``,
``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and holds them unchanged
while ``reg_req`` is 1. The block synchronizes the request into ``clk``, performs
the access in one core cycle and synchronizes the acknowledge back. At the
rated clocks ``reg_ack`` rises five rising ``reg_clk`` edges after the edge
that takes the request. That is the first edge that samples ``reg_req`` at 1,
or ten edges after the previous request was taken if that is later, so a
request that follows the previous one at once is acknowledged at most eight
edges after it is first sampled. After a read
``reg_rdata`` is valid while ``reg_ack`` is 1. The requester then lowers
``reg_req``, and ``reg_ack`` falls at the first rising ``reg_clk`` edge at
which ``reg_req`` is 0.

Across a core reset, a ``reg_ack`` already at 1 holds with its ``reg_rdata``
until ``reg_req`` falls, and the access is not repeated. A request that has
not been acknowledged by the second rising ``reg_clk`` edge at which ``rst_n``
is sampled low waits, with ``reg_ack`` at 0, until the fourth rising
``reg_clk`` edge at which ``rst_n`` is sampled high, and is then carried out
on the reset state, so a write is not lost and a read returns reset values.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the top's mesh, 2 um wide at a
6 um pitch for each net. The mesh drops through M8 to M5 in the channels
and through via stacks from M9 onto the engines' M6 straps. There is one supply
domain, and the block needs no power sequencing beyond the resets above.

The analysis assumes the plan's bump array, with VDD and VSS bumps each on a 50 um grid
starting 25 um from the die corner, the VSS grid shifted 25 um along x, so
that every row alternates the two nets. That gives 153 bumps on each net, each
landed on the nearest M9 strap of its net. The SoC's real bump map must give
each strap at least that feed.

Static IR drop is limited to 2.5% of the supply on each rail for the block as
a whole, from the bumps down to its cells. Since the drops of the levels add,
the plan gives 1.5% to the top and 1.0% to each engine, which leaves no share
to the SoC. The SoC must therefore hold each bump at the nominal supply, or
count its own drop against a budget of its own.

.. list-table:: Static IR drop at the workload's power, TT
   :header-rows: 1

   * - level
     - share of the 2.5%
     - VDD
     - VSS
     - run
   * - engine
     - 1.0%
     - 0.92%
     - 0.86%
     - R9
   * - top
     - 1.5%
     - 2.03%
     - 2.02%
     - R9, open
   * - block, the sum
     - 2.5%
     - 2.95%
     - 2.88%
     -
   * - left for the SoC
     - 0
     - -0.45 points
     - -0.38 points
     -

The engine draws 114.0 mW on the workload at TT (R9), and its drop leaves
0.08 and 0.14 points of its share unused. The top's grid (M8 and M9 at 2 um
on a 6 um pitch, M7 pairs over each engine) reads 2.03% and 2.02% in R9's
sign-off, worst over ``g_engine[6]`` and ``g_engine[3]``. Sign-off
draws each engine's current at the middle of its M6 straps, and M8 and M9 are
already at the deck's widest straps, so under that model the block exceeds its
budget by 0.45 points on VDD and 0.38 on VSS, and nothing is left for the SoC.
The engine's cells draw their current along the straps, through the engine's
M5 straps every 4.32 um. With the current spread so, the project's own check
(``make ir-spread``, the last step of the release run) reads 0.46% on VDD and
0.47% on VSS on R9's final top, and 2.03% and 2.01% with the current lumped
as sign-off draws it (R9). The top's row stays open against sign-off's figure.
With the spread figure the block's sum is 1.37% on VDD and 1.32% on VSS, which
would leave about 1.1 points to the SoC.

Scan and test mode
------------------

In the shift mode both ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 100 MHz. ``test_mode`` routes both resets around their synchronizers, so
the tester controls them directly. Chains never mix clocks, and the reset
synchronizers are on no chain. Every scan flop is an ``SDFH``, whose only
output inverts, and each chain's ``scan_out`` driver restores the polarity.
The chains were traced through R9's package netlists in the order of the
chain reports (make handoff, build/handoff/scan/scan_chains.txt).

.. list-table:: Scan chains of ldpc_top
   :header-rows: 1

   * - chain
     - clock
     - flops
     - of which top
     - route
     - inverters
     - ``scan_out`` against ``scan_in``
   * - 0 to 7
     - ``clk``
     - 4,971 each
     - 505
     - top flops, then engine n's chain 0 and chain 1 (2,233 flops each)
     - 3
     - true
   * - 8
     - ``clk``
     - 505
     - 505
     - top flops nearest the middle of the die
     - 1
     - true
   * - 9
     - ``reg_clk``
     - 89
     - 89
     - the register port's ``reg_clk`` flops
     - 1
     - true

A full load takes 4,971 shift cycles. Each chain port leaves 30% of the shift
period (3.0 ns) to the tester and the SoC's wiring. The capture mode is
neither constrained nor signed off. The chains were shifted in simulation on
R9's final netlists (``make scan-shift``, 2 chains at the engine and 10 at the
top), and the trace confirms their order and polarity in the package's
netlists. The package's scan/ldpc_top_chain_order.txt gives every flop
of every chain with its polarity, for pattern generation.

Approved cell list
------------------

The product's approved list is derived from the installed kit at build time by
``approved_cells.py``, shipped in cells/ with its command line:

::

    python3 approved_cells.py --kit $FLOW_HOME/platforms/asap7/lib/NLDM \
      --gds $FLOW_HOME/platforms/asap7/gds --lef $FLOW_HOME/platforms/asap7/lef --out lists

On the installed kit it approves 347 of 835 cells (130 LVT, 130 RVT, 87 SLVT)
and keeps a clock list of 84 (24 buffers, 40 inverters, 20 clock gates), as
``make cells`` reports in build/cells/summary.txt. The cell report of each
routed level (make cell-report, build/flow/LEVEL/reports/6_cells.txt) found 0
unapproved cells and 0 clock drivers outside the clock list, with 12.68% SLVT
in the engine (5,100 of 40,229) and 3.16% in the top (763 of 24,110) (R9).
Any cell the SoC adds around the block, and any ECO inside it, must come from
the same lists.

Hand-off package
----------------

``make handoff`` writes the package into build/handoff from the final
databases of both levels, and reads nothing but them, the kit and the
project's constraints. ``make handoff-check`` then reads the package back in
fresh ``sta`` sessions. The package's own README.txt lists the files, and
SHA256SUMS checks them.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
     - made by
   * - gds/
     - ``ldpc_top.gds`` with the routed engine merged under its eight
       instances, and ``ldpc_engine.gds``
     - copies of the flow's GDS
   * - lef/
     - abstracts with pins, supply pins and obstructions
     - ``write_abstract_lef``, with the engine's M6 band opened as in the flow
   * - lib/
     - timing models of both levels at SS, TT and FF
     - ``write_timing_model``, one corner a session, from the base SDC with
       no driving cell, the top linking the engine by the model of the same
       corner
   * - netlist/
     - routed netlists with scan, taps and fillers
     - copies of ``6_final.v``
   * - spef/
     - parasitics of both levels at SS, TT and FF
     - one extraction per level under three names (see below)
   * - sdc/
     - the functional and the shift mode of both levels
     - the project's SDC read in OpenROAD with ``SIGNOFF_MODE`` set, then
       ``write_sdc`` (see below)
   * - scan/
     - chain table, and each chain's order with the polarity at every flop
     - traced in the package's netlists by flow/handoff_scan.py
   * - cells/
     - the approved-cell script and its command line
     - copy of flow/cells/approved_cells.py

Sign-off extracts each level once with the kit's single set of extraction
rules and times that one extraction at SS, TT and FF. The flow's extraction
gives the same resistances and capacitances (only the name escaping and the
divider differ from sign-off's copy), so the three SPEF files of a level are
hard links of the flow's file. The engine's SPEF must be read under each engine
instance (``read_spef -path``).

Each mode's SDC was written after ``constraints/LEVEL.sdc``, the driver file and
the mode file had been read on the routed database, with the parasitics of all
three corners loaded and the clock tree taken as built, as sign-off reads them.
Every budget is then a plain number in ps, with ``-reference_pin`` naming the
register whose clock arrival is nearest the mean at all three corners. The
files hold no variable and need no script of the project. Each begins with a
comment that names the script and the sources it came from.

.. list-table:: Reference registers of the port budgets (make handoff, build/handoff/reports/clock_arrival_LEVEL_CORNER.txt)
   :header-rows: 1

   * - level and clock
     - register
     - off the mean at SS / TT / FF (ps)
   * - ``ldpc_top``, ``clk``
     - ``u_llr_packer/g_half[0].g_row[2].row_data[51]``
     - -0.1 / -0.2 / +0.2
   * - ``ldpc_top``, ``reg_clk``
     - ``u_reg_bridge/ack_delay[0]``
     - -2.5 / -0.6 / +0.6
   * - ``ldpc_engine``, ``clk``
     - ``g_row[13].u_row/back_x[1]``
     - -0.4 / +0.2 / +0.4

Sign-off picks the reference register of each corner alone, so its budgets and
ours count from points a few picoseconds apart.

The timing models carry ``VDD`` and ``VSS`` as input pins with no capacitance
and no arc, because ``write_timing_model`` has no supply pins. The netlists
leave them open. The LEF gives them as the supply pins they are.

Read-back of the package
------------------------

``make handoff-check`` first checks every file against SHA256SUMS. It then
runs one ``sta`` session for each level and mode that reads only the package
and the kit's Liberty files. The session links the netlist (the top with the
engine's timing model of each corner), reads the SPEF of SS, TT and FF and
then the mode's SDC. Every message of a read step, other than three known
warnings of the kit's own libraries, fails the check, as does a missing or
empty file, a loaded net without parasitics or an unconnected input pin.
Slack is reported, not judged.

.. list-table:: Read-back of the package (make handoff-check, build/handoff/check/LEVEL_MODE/timing.txt)
   :header-rows: 1

   * - level, mode
     - timed endpoints
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - unconnected pins
     - result
   * - ``ldpc_top``, func
     - 10,379
     - +6.6
     - -13.3 (24 endpoints, TNS -90.7), +10.4 at TT, +23.8 at SS
     - no input, the engines' ``VDD`` and ``VSS`` (16), 418 outputs
     - pass
   * - ``ldpc_top``, shift
     - 529, with 8,336 unconstrained
     - +732.5
     - +1.2
     - as above
     - pass, partial
   * - ``ldpc_engine``, func
     - 10,784
     - +1.8
     - +1.6
     - no input, 317 outputs
     - pass
   * - ``ldpc_engine``, shift
     - 1,861, with 5,423 unconstrained
     - +9,073.0
     - +6.4
     - as above
     - pass, partial

These are the read-back of R9's package, and all four sessions passed. In the
functional mode the top's hold at FF is -13.3 ps on 24 endpoints (90.7 ps in
all) both in R9's sign-off and in the read-back, and it is met at TT and SS
in both. Setup at SS is +6.6 ps at the top and +1.8 ps at the engine in both,
and the engine's hold at FF is +1.6 ps in both, so the package carries the
timing that sign-off judged. The shift mode is partial. With the
kit's Liberty, OpenSTA passes no clock through a clock gate whose ``SE`` is held at
1, so every register behind a gate is unconstrained there. Sign-off times those registers, and a SoC
timer that honours the gate's function will too.

The check was seen to fail on bad copies of an earlier package (logs in
build/handoff_dev), and these cases were not run again on R9's package.
With sdc/ldpc_top_func.sdc removed it stopped at the checksums. With the
engine's SS SPEF cut in half and the checksums renewed, ``read_spef`` stopped
it at a syntax error. With a port of the engine's functional SDC renamed, the
three warnings of ``read_sdc`` stopped it, and with no ``sta`` at the given
path it failed as well.

What the figures rest on
------------------------

- The SRAM and register-file views are typical-only, derated 10% each way in
  the engine's SDC. Every slack that involves a macro, and the macros' power,
  are estimates.
- The top was placed on the placed engine's abstract and its tree and routes
  built on the views of the engine after its global route, whose LEF equals
  the routed engine's. Its ECO stage, final files, the package and its
  read-back use the routed engine's views, as sign-off did (R9).
- One extraction serves all three corners, since the kit has one set of
  extraction rules.
- The top's timing model and these notes time the engine only through its
  model. Paths inside the engines are covered by the engine's sign-off and by
  flat timing (R9). On R1's netlists flat timing read the engines' return
  words 30.6 ps worse in hold at FF than the top's sign-off did through the
  engine's FF view (-61.2 against -30.6 ps, R1). The cause is the view.
  ``write_timing_model`` writes one arc from the clock to each output, the
  late one, and the early arrival is 0.84 to 0.91 of it at every corner
  (T10). The top's SDC therefore gives the engine views' early cell delays
  0.86 in place of the global 0.95. R9 and the package's top SDC carry that
  derate, and on R9 flat timing reads hold through the engine boundaries at
  -13.7 ps on 29 endpoints, engine 0's return words, which sign-off reads at -13.3 ps through the view. The package's timing models of
  both levels are written the same way, so an integrator who times hold
  through them needs an early derate of the same kind on them.
- The read-back uses the kit's Liberty files as shipped. Sign-off reads a
  copy of the sequential libraries whose clock-gate arcs carry no condition,
  so it also times the registers behind the gates in the shift mode.
- The package was made from the constraints that sign-off read and the final
  databases of the release run, which were not rebuilt (R9).
- IR drop assumes the plan's bump array and the workload's activity at TT.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - top IR drop
     - 2.03% on VDD and 2.02% on VSS against 1.5%, worst over ``g_engine[6]``
       and ``g_engine[3]``, with each engine's current drawn at the middle of
       its M6 straps. With the current spread along the straps the project's
       own check (``make ir-spread``) reads 0.46% and 0.47% and passes.
     - R9
   * - top hold
     - -13.3 ps at FF on 24 of 10,178 endpoints (90.7 ps in all), in both
       modes, met at TT and SS. Twenty are return words of engine 0 into its
       return link (``g_engine[0].u_return_link/stage_data``, the worst
       ``stage_data[54]``), whose stage gate hangs from a leaf 216 um away
       through two wire buffers; the other four are scan inputs behind clock
       gates. Every port meets hold. The repair before routing gives those
       registers 70 ps of hold margin, and the routed extraction reads those
       paths 59 to 63 ps worse than the estimate that the repair works from.
     - R9
   * - engines' clock balance
     - the engines' flops lie 93.6 ps after the top registers' balance point
       at SS and their clock pins within -15.6 to +27.7 ps of it (make final,
       build/flow/ldpc_top/reports/6_engine_clock.txt), kept on purpose (the
       plan's section Timing budgets)
     - R9
   * - flat timing
     - in the functional mode (make flat-timing,
       build/flow/flat_timing/summary.txt) setup is +1.8 ps inside the
       engines and +4.6 ps through their boundaries, and -61.5 ps on 19
       endpoints from input ports, where the flat run counts the port
       budgets from a register inside an engine. Hold at FF is +1.6 ps inside
       the engines, -13.7 ps on 29 endpoints through the boundaries (engine
       0's return words) and misses on 27 of the top's own endpoints. The
       shift mode meets setup (+732.5 ps) and misses hold by 1.6 ps on one
       endpoint through an engine boundary.
     - R9
   * - post-route repair
     - the release's ECO stage swaps threshold voltages only (157 swaps at
       the top in R9, all for setup), so misses that need a buffer or a
       delay cell stay. The top's ECO with buffers and a reroute is a trial,
       whose router swept the whole top for an hour in its first iteration
       and left 1,254 violations. At the engine a reroute of the changed nets
       took about 15 minutes an iteration and stopped twice on a kept net's
       pin. The flow therefore repairs before routing instead.
     - R9, T5e, T10e, E20
   * - shift-mode reset bound
     - the resets' assertion path is bounded at 10 ns in the shift mode, which
       the locked 0.943 ns for the crossings does not allow
     - R9

R9 meets every other item: the engine signs off (routes with 0 violations,
passes LVS, meets hold at every corner, +1.6 ps at FF, and the clock-pin slew
limit, 28.8 ps at TT), and the top routes with 0 violations, passes DRC and
LVS on the merged GDS, meets every slew, capacitance and clock-pin slew limit,
and its port registers lie within 37.1 ps of their mean at SS against
47.15 ps.
