# Huntsville-LDPC

Huntsville-LDPC is the read-channel LDPC decoder of a hard-disk SoC: eight
identical layered sum-product engines behind a top level that packs the
detector's LLRs, dispatches each 9,600-bit codeword to a free engine, and
returns the decoded 1,056-byte codewords in arrival order with a CRC-32C
check and a status word. It targets ASAP7 at 943 ps (SS, 0.63 V, 100 C) with
the product's approved cell list. Each engine holds 16 row units and 16 SRAM
macros, and the block holds 128 macros.

![routed top level, T3](doc/pictures/ldpc_top_layout.png)

![routed engine, E10](doc/pictures/ldpc_engine_layout.png)

The design is **not signed off**. The RTL is frozen at commit ab87280 (see
the plan's section RTL freeze, with the block outline), with one change since
that run E10 called for: each row unit registers its own copy of the
message-bank select. The latest complete pair of routed levels is still the
first full pass (E10, T3), on which full sign-off ran at both levels. The
closure pass rebuilt both levels with a new clock-tree balance, the register
copies, repair rounds at global route and a new top power grid (E11, T4):

- E11 met setup (+10.2 ps) and hold (+6.0 ps) at global route with no
  overflow, but its detailed route was lost at iteration 46 of 64, with 7
  violations left, when the machine ran out of memory. It has no routed
  database, views or GDS.
- T4 was built on E11's views from its global route, with the new grid and
  tree. It routed with 0 violations, at -39.8 ps setup and -29.8 ps hold,
  and sign-off's grid, routing and power pass on it, while its static drop is
  2.03% and 2.01% (S-T4, S-T4b).
- The release run (`make signoff`) is written but has not been run yet.

Every figure below names its run.

## Targets and results

| target | limit | result | run |
| --- | --- | --- | --- |
| core clock, engine | 943 ps at SS, 28 ps uncertainty, 5% OCV | routed: setup WNS -58.0 ps, TNS -3,172 ps (E10); closure pass: +22.8 ps after the tree, +10.2 ps at global route, not routed | E10, S-E10, E11 |
| core clock, top | 943 ps at SS | routed on the engine's early views: setup WNS -24.1 ps, TNS -93 ps (T3); -39.8 ps, TNS -87 ps (T4) | T3, T4 |
| across the hierarchy | 943 ps at SS | flat: -49.3 ps at SS, inside the engines; paths through the engine boundaries +25.3 ps | F1 |
| hold at FF, engine | no violation | routed: -2.9 ps at FF and -3.6 ps at SS, on scan inputs; +1.2 ps at the macro inputs (E10); closure pass: +3.4 ps after the tree, +6.0 ps at global route | E10, S-E10, E11 |
| hold at FF, top | no violation | -13.8 ps routed, 1,608 hold buffers; -4.9 ps on 3 paths through the engine boundaries (T3, F1); -29.8 ps on T4, engine 0's return words, with the engines 20 to 55 ps before the top's mean once routed | T3, F1, T4 |
| clock tree, engine | registers balanced, clock-pin slew 60 ps at TT | 5% to 95% of the registers within 445 to 479 ps at SS after the tree (E10: 450 to 518), 142 delay cells; slew at TT 147 ps routed on 7 pins (E10), not measured routed in the closure pass | E10, S-E10, E11 |
| clock balance, top | engines' registers at the top registers' mean | within 23.9 ps, mean arrival 821 ps at SS (T2: 935 ps, engines 120 to 185 ps off) | T3 |
| port budgets and clocks | LLR in 425 ps, buffer manager 470 ps, register port 1.6 ns at 250 MHz, shift 100 MHz | written in the SDC; the sign-off checks of constraints pass at the engine | S-E10 |
| sustained throughput | one codeword per 4,800 cycles | 4,800 cycles, 0 codewords lost | M3, S-E10 |
| output stall | one stall of up to 38,000 cycles loses nothing | 38,000-cycle stall at 15 iterations, nothing dropped | M3 |
| bit-true decoding | model equals RTL | every frame of every bench run equal; gate-level runs of the engine equal after the bench fix | M3, S-E10b |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 20 of 20; engine 30 of 30, 20 of 20 with the bench's first-word check (S-E10: 18 of 20) | M8, M7 |
| coverage | 90% of lines and branches | engine 98.9% of lines, 98.5% of branches; top 99.3% and 98.6% | M7, M8 |
| unapproved cells | 0 at each level | 0 unapproved and 0 clock drivers outside the clock list at both levels, routed | E10, T3 |
| SLVT share | at most 32% of instances per level | engine 13.45% (5,277 of 39,248), top 2.97% (561 of 18,900), routed | E10, T3 |
| engine utilization | 53% | 54.5% routed ((cells + macros) / core) at the fixed outline (E10); 53.5% after global placement (M8) | E10, M8 |
| plain channels | at most 12 um | 10.37 um between engine columns, 34.56 um central channel | T2 |
| free M6 tracks in the engine band | one third | 33.9% (1,054 of 3,105), no engine M6 signal wire in the band | E10 |
| engine cells | about 22,000 | 32,016 synthesized with the select copies (44,000 locked bound); 31,673 in E10 | E11 |
| top cells | about 12,000 | 13,578 synthesized | T3 |
| static IR drop | 2.5% per rail (1.5% top, 1.0% engine) | engine 0.92% VDD, 0.86% VSS at 113.6 mW (TT, workload); top 9.81% VDD, 11.92% VSS with the old grid (S-T3), 2.03% and 2.01% with the new grid on T4 | S-E10, S-T3, S-T4b |
| sign-off, engine | SIGNOFF PASS | 21 checks pass; routing, slack, clocks and electrical fail, each listed in signoff/pending; gate-level simulation passes after the bench fix | S-E10, S-E10b |
| sign-off, top | SIGNOFF PASS | lock, size, design, bench, placement, crossings, coverage, grid, corners, power, constrained, exceptions, sdc, LVS and routing pass, and structure, equiv, rtl and gatesim after the fixes; macros, electrical, slack, clocks and IR fail, and DRC fails on the top grid's via stacks (M6 and M7 pads wider than 0.64 um, 17 V7 enclosures); each is listed in signoff/pending | S-T3, S-T3b |
| scan chains | every flop on a chain, chains by clock | 10 top chains, chains 0 to 7 through both engine chains (4,819 to 4,822 flops), shifted clean | D3 |
| no unknown control output after reset | four-state simulation | out_valid, out_last, reg_ack known | D3 |
| routing, DRC, LVS | clean | engine 3 router violations at one SRAM's pin edge, top 0; engine DRC (sampled windows) and LVS pass; top LVS passes, top DRC fails on the power via stacks (801 of 4,005 windows) | E10, T3, S-E10, S-T3, S-T3c |

The runs are listed in [runs/index.rst](runs/index.rst). Open items stand in
[signoff/pending](signoff/pending).

## Open

Closure is not finished, and every miss stays in signoff/pending with its
figure and cause.

- **Engine detailed route.** E11's route was lost to the kernel's
  out-of-memory kill at iteration 46 (15.5 GB, with a second route and CI
  beside it), with 7 violations left after a stubborn-tile tail like E10's.
  The strips beside the macro pin edges did not shorten that tail. No routed
  figure of the closure pass exists for the engine.
- **Post-route ECO stage.** `flow/eco.tcl` and the `eco` rule are still being
  reworked outside the chain; `final` reads the routed database.
- **Top power grid.** The new grid (M8 and M9 at 2 um on a 6 um pitch, M7
  pairs over each engine) takes the top's drop from 9.81% and 11.92% to 2.02%
  and 2.01% in a design-time analysis (P1), and sign-off measured 2.03% and
  2.01% on T4 (S-T4b), against 1.5%. Sign-off draws each
  engine's current at the middle of its M6 straps, and carrying 162 mA there
  through M8 alone costs about 10 mV; M8 and M9 are already at the deck's
  widest straps. The grid's via pads are within the deck's widths in the
  1,003 windows checked (P1), and sign-off's `grid` passes on T4; its `drc`
  has not run on a top with this grid.
- **Top clocks on T4.** Port registers are 75.7 ps apart at SS against 47 ps
  (T3: 176 ps) and 18 clock pins have over 60 ps of slew at TT, 208.7 ps at
  worst (S-T4). No post-route repair ran.
- **Shift-mode reset bound.** The resets' assertion path is bounded by one
  core period of each mode, 10 ns in the shift mode, which the locked
  max_delay_ns of 0.943 ns (stated for the crossings) does not allow; the
  crossings keep 0.943 ns in both modes.
- **Bench and CI time.** The bench's runs take 40 to 52 s against the tool's
  40 s, with 2 to 3% of it in the bench itself, and CI takes about 39 minutes
  on three cores, held up by sign-off's top mutant run (M7, M8).
- **Release run.** `make signoff` is written and has not run yet, so no
  release figures exist.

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

It checks the code tables and the model, tests the approved-cell scripts,
runs `signoff` on the bench, coverage and mutants (function checks) at both
levels, takes the engine through global placement with the floorplan and
constraint checks, and runs `signoff --early` at both levels. The steps run
side by side (`CI_JOBS`, default 8). On three cores CI took 39 minutes (M8),
most of it in sign-off's top mutant run, and the bench's seven runs take 40 to
52 s against the tool's 40 s guidance, because the output-stall and drop runs
each need about 77,000 cycles at 15 iterations.

Other targets:

| command | result |
| --- | --- |
| `make cells` | approved list, clock list and dont-use list in build/cells/ |
| `make synth floorplan pdn place` | one level (`LEVEL=ldpc_engine` or `ldpc_top`) through placement |
| `make abstract` | the placed engine's LEF and SS timing view for the top |
| `make tree cts grt route final gds views` | the back end of a level; the top takes the engine's views from `ENGINE_OUT` (default build/flow/ldpc_engine) |
| `make eco` | repairs slew, setup and hold on the routed database's own extraction and routes the changed nets again; not in the chain to `final` yet (see Open) |
| `make signoff` | the release run: both levels from a clean checkout to GDS, the top's early stages on the engine's early views while the engine routes, then `signoff --record` at both levels, flat timing, scan shift, four-state and the floorplan checks on the final databases; not run yet |
| `make handoff`, `make handoff-check` | the hand-off package in build/handoff/ (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode, scan chains, the approved-cell script), and its read-back in fresh sessions |
| `make cell-report` | the cell-list report of a routed level: unapproved cells, clock-net cells outside the clock list, SLVT share |
| `make early-views` | the engine's LEF and SS, TT and FF views from its global route, one corner a session, in build/flow/ldpc_engine_early (`EARLY_OUT`), for a top run that starts while the engine is in detailed routing |
| `make flat-timing` | both routed netlists linked flat with the engine SPEF under all eight copies, setup at SS and hold at FF in both modes (reports only) |
| `make layout-picture` | a picture of a level's GDS in doc/pictures/ |
| `make pictures` | layout pictures in doc/pictures/ |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist in Verilator and compares each chain with build/flow/LEVEL/reports/scan_chains.txt |
| `make four-state` | runs the placed top through reset in Icarus, with the placed engines, and fails if `out_valid`, `out_last` or `reg_ack` is X or Z |
| `python3 model/make_vectors.py` | regenerates tests/cases/ |

`build/` holds every output and is not committed.
