# Huntsville-LDPC

Huntsville-LDPC is the read-channel LDPC decoder of a hard-disk SoC: eight
identical layered sum-product engines behind a top level that packs the
detector's LLRs, dispatches each 9,600-bit codeword to a free engine, and
returns the decoded 1,056-byte codewords in arrival order with a CRC-32C
check and a status word. It targets ASAP7 at 943 ps (SS, 0.63 V, 100 C) with
the product's approved cell list. Each engine holds 16 row units and 16 SRAM
macros, and the block holds 128 macros.

![routed top level with the eight routed engines merged (run R9)](doc/pictures/ldpc_top_layout.png)

The design is **not signed off**. Release 1.2 (section Release) is built by
the release run R9 from the present RTL and flow. Its engine reads
**SIGNOFF PASS**. Its top reads SIGNOFF FAIL, on three signal slew pins at
SS (0.351 ns worst against 0.32 ns) that no pending row covered when it ran;
that row is now on the pending list. Hold misses at FF by 13.3 ps on 24
endpoints, most of them engine 0's return words, and IR drop as sign-off
models it and the shift-mode reset bound against the locked limit stay open
(section Open). Every item that fails is in
[signoff/pending](signoff/pending) with its figure and cause. The RTL is
frozen at commit ab87280 (the plan's section RTL freeze), with the engine's
copies of the message-bank select and the mends to the top made since.

What is closed, from R9's sign-off: every check of the engine, and at the top
the bench, coverage, mutants, equivalence, gate-level simulation, crossings, power, constraints, setup at every corner, hold at TT and SS, the clock trees (port registers within 37.1 ps of their mean at SS against 47.15 ps, clock-pin slew 27.0 ps at TT against 60 ps), routing, DRC and LVS (on the merged GDS), the levels check, the approved cell list and the SLVT share. Scan shift, four-state simulation, flat timing and the floorplan
checks ran on the final files.

Every figure below names its run. The run records (the Runs document in
runs/) give every run, its commit and settings.

## Release

**Release 1.2 is commit 4cd375d**, built by the release run R9 (the Runs
document, section R9): `make signoff` on a clean clone with an empty build
folder, every step in one make, 4 h 09 min on this machine. Its verdicts:

    SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ldpc_top (not signed off): 24 passed; failed: electrical; open: ir, slack, sdc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The hand-off package (`make handoff`) was built from R9's final databases
and read back in fresh sessions (`make handoff-check`, all four sessions pass). The
block is not signed off, and `signoff run --release` was not run, since items
remain open at the top. The ECO stage at each level is a flow stage that runs
on that level's routed database; no layout-specific ECO script or metal patch
exists.

Earlier releases: release 1.1 is commit 50f3f2e (R5) and release 1.0 commit
419354c (R1). Their RTL has three defects that release 1.2 does not: a frame
leaves at 8 words in 10 cycles, so codewords are dropped at the slowest
`out_ready` that the interface allows; a start that truncates the next
codeword within a few cycles of a complete codeword's last LLR pair deletes
that codeword's last column and stops the output; and the resets'
asynchronous assertion reaches synchronous logic on `reg_clk`. Their
register port raises `reg_ack` within four `reg_clk` edges of the request;
release 1.2's takes the time that the interface note gives (section Register
port of the integration notes).

Trials stay off by default: `PORT_LEAVES`, `VIEW_NOMINAL` and the ECO stage's
reroute (`ECO_REROUTE=1` for the changed nets, `ECO_REROUTE=full` for the
whole level).

## Targets and results

The figures of R9 come from commit 4cd375d, those of R1 from commit 419354c,
those of T2 and M3 from the committed scripts of their day (the Runs
document).

| target | limit | result | run |
| --- | --- | --- | --- |
| core clock, engine | 943 ps at SS, 28 ps uncertainty, 5% OCV | setup WNS +1.8 ps, TNS 0, after the ECO stage (routed -16.2 ps) | R9 |
| core clock, top | 943 ps at SS | setup WNS +6.6 ps at SS, every corner met in both modes (routed -41.8 ps) | R9 |
| across the hierarchy | 943 ps at SS, no hold violation at FF, in both modes | flat, functional mode: setup +1.8 ps inside the engines and +4.6 ps through the engine boundaries, -61.5 ps on 19 endpoints from input ports, where the flat run counts the port budgets from a register inside an engine; hold at FF +1.6 ps inside the engines, -13.7 ps through the boundaries on 29 endpoints (engine 0's return words) and 27 misses at the top's own endpoints; shift mode: setup +732.5 ps, hold -1.6 ps on 1 endpoint through an engine boundary | R9 |
| hold at FF, engine | no violation | met at every corner (+3.0 ps at SS, +5.2 ps at TT, +1.6 ps at FF) | R9 |
| hold at FF, top | no violation | -13.3 ps at FF on 24 endpoints (90.7 ps in all), met at TT and SS; 20 are return words of engine 0 (release 1.1: -10.0 ps at FF on 6) | R9 |
| clock trees | clock-pin slew 60 ps at TT, port registers within 47.15 ps | engine 28.8 ps at TT, port registers within 25.2 ps; top 27.0 ps (0 of 4,642 pins over) at TT, port registers within 37.1 ps at SS (89 of them): met at both levels | R9 |
| clock balance, top | engines' registers balanced with the top's | engines' clock pins within -15.6 to +27.7 ps of the balance point at SS; their flops 93.6 ps after it, as the plan's section Timing budgets keeps | R9 |
| port budgets and clocks | LLR in 425 ps, buffer manager 470 ps, register port 1.6 ns at 250 MHz, shift 100 MHz | written in the SDC; every port meets its budget in the package's read-back, the tightest `out_ready` at +28.3 ps setup | R9 |
| sustained throughput | one codeword per 4,800 cycles; a frame in 133 consecutive cycles while its engine is idle, loading or waiting | 4,800 cycles, 0 codewords lost; every judged 133-cycle burst moved a whole frame over 38 starts at four burst phases, 0 dropped | R9, B1 |
| output stall | one stall of up to 38,000 cycles loses nothing | 38,000-cycle stall at 15 iterations, nothing dropped | M3 |
| bit-true decoding | model equals RTL | every frame of every bench run equal; gate-level runs equal | R9 |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (engine 100%; top 93.3%, control 100%) | R9 |
| coverage | 90% of lines and branches | passes at both levels | R9 |
| unapproved cells | 0 at each level | 0 unapproved and 0 clock drivers outside the clock list at both levels, final databases | R9 |
| SLVT share | at most 32% of instances per level | engine 12.68% (5,100 of 40,229), top 3.16% (763 of 24,110) | R9 |
| engine utilization | 53% | 54.8% ((cells + taps + macros) / core) at the fixed outline | R9 |
| plain channels | at most 12 um | 10.37 um between engine columns, 34.56 um central channel | T2 |
| free M6 tracks in the engine band | one third | 33.9% (1,054 of 3,105), final database | R1 |
| engine cells | about 22,000 | 32,016 synthesized with the select copies (44,000 locked bound), 40,229 routed with buffers | R9 |
| top cells | about 12,000 | 14,444 synthesized, 24,110 routed, 4,558 of them hold buffers | R9 |
| static IR drop | 2.5% per rail (1.5% top, 1.0% engine) | engine 0.92% at 114.0 mW; top 2.03% VDD, 2.02% VSS, worst over `g_engine[6]` and `g_engine[3]`, with each engine's current drawn at the middle of its straps (0.46% and 0.47% spread along them, `make ir-spread`) | R9 |
| sign-off, engine | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass | R9 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, clocks, DRC, LVS, routing, mutants and levels among them; slack (hold at FF), sdc and ir open; electrical failed on three slew pins with no pending row at the time of the run (the row is now listed) | R9 |
| scan chains | every flop on a chain, chains by clock | engine 2 chains of 2,233; top 10 chains over its 4,634 scan flops, chains 0 to 7 through both chains of one engine; all shifted clean on the final netlists | R9 |
| no unknown control output after reset | four-state simulation | out_valid, out_last, reg_ack known, final top netlist | R9 |
| routing, DRC, LVS | clean | engine and top: 0 router violations, DRC and LVS pass (the top on the merged GDS) | R9 |

The runs are listed in the Runs document ([runs/index.rst](runs/index.rst)),
with the release runs' own records. runs/signoff.csv holds the figures that
sign-off recorded from R9 at both levels (written by `signoff run --record`).

## Open

Closure is not finished, and every miss stays in signoff/pending with its
figure and cause.

- **Top hold at FF.** Hold misses by 13.3 ps at FF on 24 of 10,178 endpoints (90.7 ps in all), in both modes, and is met at TT (+10.4 ps) and SS (+24.4 ps) (R9). Twenty of the misses are return words of engine 0 into its return link (`g_engine[0].u_return_link/stage_data`, the worst `stage_data[54]`), the other four scan inputs behind clock gates. The return link's stage gate beside engine 0
  hangs from the leaf `clkbuf_3_2_1_clk`, 216 um east of it, through two
  wire buffers (`wire9596`, `wire9595`), so its registers are clocked late
  against the engine's data. On R9's final netlist the global route's
  estimate reads those paths 59 to 63 ps better than the routed extraction
  (`stage_data[54]`: +45.4 ps against -13.3 ps at FF), and the hold repair
  before routing gives them 70 ps of margin, 20 ps for the other registers
  behind clock gates, whose estimate is 14.6 ps better than the extraction
  at the 5th percentile (ungated 9.2 ps). The ECO stage swaps threshold
  voltages only, and the engine's ports drive those D pins directly, so no
  swap adds delay there. This is worse than release 1.1's -10.0 ps on 6
  endpoints (R5). Three attempts have not closed it: moving late gates to
  earlier taps after the tree (T16, dropped at the tree), 70 ps of margin on
  the return words (R8: -3.4 ps on them), and 20 ps more on every gated
  register (T19, R9). The flow does not yet keep a return link's stage gate
  near its leaf, which is the remaining mend of the cause.
- **Top signal slew.** Three pins exceed the 0.32 ns limit at SS (one at TT),
  the worst `g_engine[4].u_return_link/_233_/A` at 0.351 ns and
  `g_column[3].u_dispatch_stage/_139_/Y` at 0.335 ns, on long nets of the
  return link and a dispatch stage (R9; R8 met every slew limit). The
  global route's slew repair left them under the limit on its estimate,
  and the ECO stage swaps threshold voltages only; the cause of the
  estimate's shortfall on these nets was not traced.
- **Top power grid.** Sign-off draws each engine's current at the middle of
  its M6 straps, which reads 2.03% on VDD and 2.02% on VSS against 1.5% on R9, and M8 and M9 are
  already at the deck's widest straps (P1). This is a limit of the `signoff`
  command's model of a hardened block, and its pending row says so. The
  project's own stand-in, `make ir-spread` (`flow/ir_spread.py`), runs the
  same analysis with each engine's current spread along its straps and reads
  0.46% on VDD and 0.47% on VSS on R9 (PASS); it fails above 1.5% and is the release's last
  step. Sign-off's ir check still judges the top.
- **Shift-mode reset bound.** The resets' assertion path is bounded by one
  core period of each mode, 10 ns in the shift mode, which the locked
  max_delay_ns of 0.943 ns (stated for the crossings) does not allow; the
  crossings keep 0.943 ns in both modes.
- **Flat timing.** On R9 (`make flat-timing`, build/flow/flat_timing/summary.txt) hold inside
  the engines is met by 1.6 ps and setup by 1.8 ps. Through the engine
  boundaries setup is met by 4.6 ps and hold misses by 13.7 ps on 29
  endpoints, engine 0's return words, which sign-off reads through the
  engine's FF view at the same -13.3 ps; 27 more hold misses lie at the
  top's own endpoints. Flat setup misses by 61.5 ps on 19 paths from input
  ports, whose budgets the flat run counts from a register inside an engine.
  The shift mode meets setup (+732.5 ps) and misses hold by 1.6 ps on one
  endpoint through an engine boundary (not traced).
- **Bench.** The top bench's nine runs took 67.7 s together in R9's sign-off, beside the engine's sign-off, the hand-off package and the top's DRC (R8: 45 s), against the 40 s that sign-off asks; it passed with a note that over 40 s slows its gate-level and mutant checks. Statements of the interface note that the bench does
  not check exactly: the abort word's first edge (10; the bench requires it
  by edge 12) and a frame's rate while its engine decodes (the plan's about
  700 cycles; no run judges it). The bench times every register access
  outside resets against the note's rule (`reg_ack` at the fifth edge after
  the port takes the request); the first access after a reset is not timed,
  since the note gives no figure for it. At 12 row units the bench does not
  run as it stands (its first-word time is measured at 16 and it has no
  limit-11 vectors). A core reset that falls exactly on a rising `reg_clk`
  edge makes the bench's edge count and the synchronizer's differ by one,
  which no committed run hits.
- **CI time.** CI took 19 min 13 s on a clean clone of 4cd375d with an
  empty home folder, beside R9's early stages, against an aim of 20.
- **Release run time.** R9 took 4 h 09 min from a clean clone on this machine,
  against the aim of about five hours. `make release` resumes after the steps
  that ended well, and records a sign-off FAIL and goes on.
- **The top's scan outputs at global route.** `scan_out[0]`'s driver beside
  engine 0 drives a long wire to the die's bottom edge, which the global
  route reads 15 to 60 ps short of its budget and routing meets; the top's
  detailed route therefore starts from a setup gate of -90 ps.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the schedule, memory
  map, clocks, floorplan and power plan.
- [doc/interface.rst](doc/interface.rst): pins, registers and protocols.
- [doc/integration.rst](doc/integration.rst): what the SoC needs to place,
  clock, constrain, power and test the block, with every open item.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and
  what covers each finding.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/ldpc_code_pkg.sv is generated by model/construct_code.py |
| tb/ | the top-level testbench and behavioural models of the macros |
| model/ | code construction, the bit-true reference model and the vector generator |
| tests/cases/ | vectors and test inputs generated by the project |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, power grid, placement, clock tree and routing scripts, the approved-cell scripts in flow/cells/ |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | the run table and the records of deciding runs |

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, KLayout,
Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`, default /opt/orfs/flow) and the `signoff` command, which is the
project's sign-off. No other process kit is used.

## Use

The test command, which CI runs:

    make ci

It checks the code tables, the plan's base matrix and the model, tests the approved-cell scripts,
runs `signoff` on the bench, coverage and mutants (function checks) at both
levels, takes the engine through global placement with the floorplan and
constraint checks, and runs `signoff --early` at both levels. The steps run
side by side (`CI_JOBS`, default 8). CI took 19 min 13 s on a clean clone
of 4cd375d, most of it in sign-off's top mutant run (section Open, CI time).

Other targets:

| command | result |
| --- | --- |
| `make cells` | approved list, clock list and dont-use list in build/cells/ |
| `make synth floorplan pdn place` | one level (`LEVEL=ldpc_engine` or `ldpc_top`) through placement |
| `make abstract` | the placed engine's LEF and SS timing view for the top |
| `make tree cts grt route final gds views` | the back end of a level; the top takes the engine's views from `ENGINE_OUT` (default build/flow/ldpc_engine) |
| `make eco` | repairs setup, slew and hold on the routed database's own extraction by threshold-voltage swaps that keep every wire (dont_touch cells excepted), and at the top moves the engines' clock trunk to the routed engine's balance point; with `ECO_REROUTE=1` (a trial at the top) it also adds buffers, delay cells and clock-sink buffers and routes the changed nets again; `final` reads its database |
| `make signoff` | the release run: both levels from a clean checkout to GDS, the top's early stages on the engine's early views while the engine routes, then `signoff --record` at both levels, flat timing, scan shift, four-state and the floorplan checks on the final databases; a second `make release` in the same build passes over the steps that ended well (build/release/); R1 is its record |
| `make handoff`, `make handoff-check` | the hand-off package in build/handoff/ (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode, scan chains, the approved-cell script), and its read-back in fresh sessions |
| `make cell-report` | the cell-list report of a routed level: unapproved cells, clock-net cells outside the clock list, SLVT share |
| `make early-views` | the engine's LEF and SS, TT and FF views from its global route, one corner a session, in build/flow/ldpc_engine_early (`EARLY_OUT`), for a top run that starts while the engine is in detailed routing |
| `make flat-timing` | both routed netlists linked flat with the engine SPEF under all eight copies, setup at SS and hold at FF in both modes (reports only) |
| `make ir-spread` | the top's static drop on each rail with each engine's current lumped as sign-off draws it and spread along its M6 straps (OpenROAD's analyze_power_grid on the final top); fails above 1.5% spread, or on a missing input or figure |
| `LEVEL=ldpc_engine ODB=... WIRES=global openroad -no_init -exit flow/clock_pin_slew.tcl` | clock-pin slew of a built tree at SS on a fresh global route (or `WIRES=placement`); prints the worst pins and the counts over 50 and 60 ps (reports only) |
| `make layout-picture` | a picture of a level's GDS in doc/pictures/ |
| `make pictures` | layout pictures in doc/pictures/ |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist in Verilator and compares each chain with build/flow/LEVEL/reports/scan_chains.txt |
| `make four-state` | runs the placed top through reset in Icarus, with the placed engines, and fails if `out_valid`, `out_last` or `reg_ack` is X or Z |
| `python3 model/make_vectors.py` | regenerates tests/cases/ |

`build/` holds every output and is not committed.
