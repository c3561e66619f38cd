# Huntsville-LDPC

Huntsville-LDPC is the read-channel LDPC decoder of a hard-disk SoC: eight
identical layered sum-product engines behind a top level that packs the
detector's LLRs, dispatches each 9,600-bit codeword to a free engine, and
returns the decoded 1,056-byte codewords in arrival order with a CRC-32C
check and a status word. It targets ASAP7 at 943 ps (SS, 0.63 V, 100 C) with
the product's approved cell list. Each engine holds 16 row units and 16 SRAM
macros, and the block holds 128 macros.

![routed top level with the routed engines merged, T4e](doc/pictures/ldpc_top_layout.png)

![routed engine, E11](doc/pictures/ldpc_engine_layout.png)

The design is **not signed off**. The RTL is frozen at commit ab87280 (see
the plan's section RTL freeze, with the block outline), with one change since
that run E10 called for: each row unit registers its own copy of the
message-bank select. The latest pair of routed levels is the closure pass,
E11 and T4e:

- E11 routed with 3 router shorts at the pin edge of one SRAM
  (`g_post[3]`), and after the ECO stage it meets setup (+2.4 ps) and hold
  (+0.7 ps) at every corner of sign-off. Sign-off passes every check on it
  but routing and LVS (that short), 12 slew pins and 5 clock pins at
  61.2 ps against 60 ps (S-E11).
- T4e is T4's routed top taken through the ECO stage on E11's routed views:
  setup +4.6 ps, hold -38.1 ps at FF (TNS -648 ps) on its own extraction.
  Its sign-off (S-T4e) passes LVS, routing and DRC on the merged GDS; hold,
  IR drop, slew and the top's clock findings stay open.
- The ECO stage swaps cells between threshold voltages and keeps every wire,
  because a reroute costs about as much as the first route (E11b).
- The release run (`make signoff`) is written but has not been run yet.

Every figure below names its run.

## Targets and results

| target | limit | result | run |
| --- | --- | --- | --- |
| core clock, engine | 943 ps at SS, 28 ps uncertainty, 5% OCV | routed and after the ECO stage: setup WNS +2.4 ps, TNS 0 (E10: -58.0 ps, TNS -3,172 ps) | E11b, S-E11 |
| core clock, top | 943 ps at SS | on the routed engine's views, after the ECO stage: setup WNS +4.6 ps, TNS 0 (T3: -24.1 ps) | T4e, S-T4e |
| across the hierarchy | 943 ps at SS | flat (E11 in T4e): +2.4 ps inside the engines, +35.3 ps through the engine boundaries; -76.5 ps on `out_ready` and `llr_data`, because the flat run counts the port budgets from a register inside an engine | F2 |
| hold at FF, engine | no violation | routed and after the ECO stage: +0.7 ps at FF, every corner met (E10: -2.9 ps) | E11b, S-E11 |
| hold at FF, top | no violation | -38.0 ps at FF on 38 endpoints (TNS -642 ps), -11.6 ps at TT, the engines' return words into their return links; flat: -67.8 ps on the same paths | T4e, S-T4e, F2 |
| clock tree, engine | registers balanced, clock-pin slew 60 ps at TT | 5% to 95% of the registers within 445 to 479 ps at SS after the tree (E10: 450 to 518), 142 delay cells; slew at TT 61.2 ps routed on 5 of 4,466 pins (E10: 147 ps) | E11, S-E11 |
| clock balance, top | engines' registers at the top registers' mean | engines' registers 62 to 103 ps after the top's mean of 708.4 ps at SS, measured on the flops; the tree and the ECO stage balance on the view's insertion delay, which is 80 ps short of the engine flops' mean | H2, T4e |
| port budgets and clocks | LLR in 425 ps, buffer manager 470 ps, register port 1.6 ns at 250 MHz, shift 100 MHz | written in the SDC; the sign-off checks of constraints pass at the engine | S-E10 |
| sustained throughput | one codeword per 4,800 cycles | 4,800 cycles, 0 codewords lost | M3, S-E10 |
| output stall | one stall of up to 38,000 cycles loses nothing | 38,000-cycle stall at 15 iterations, nothing dropped | M3 |
| bit-true decoding | model equals RTL | every frame of every bench run equal; gate-level runs of the engine equal after the bench fix | M3, S-E10b |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 20 of 20, the two survivors equivalent at the rated clocks (one proved); engine 30 of 30, 20 of 20 | M8, M9, S-E11 |
| coverage | 90% of lines and branches | engine 98.9% of lines, 98.5% of branches; top 99.3% and 98.6% | S-E11, M8 |
| unapproved cells | 0 at each level | 0 unapproved and 0 clock drivers outside the clock list at both levels, final databases | E11b, T4e |
| SLVT share | at most 32% of instances per level | engine 12.75% (5,103 of 40,011), top 3.82% (732 of 19,160), final databases | E11b, T4e |
| engine utilization | 53% | 54.5% routed ((cells + macros) / core) at the fixed outline (E10); 53.5% after global placement (M8) | E10, M8 |
| plain channels | at most 12 um | 10.37 um between engine columns, 34.56 um central channel | T2 |
| free M6 tracks in the engine band | one third | 33.9% (1,054 of 3,105), no engine M6 signal wire in the band | E10 |
| engine cells | about 22,000 | 32,016 synthesized with the select copies (44,000 locked bound), 40,011 routed with buffers | E11, E11b |
| top cells | about 12,000 | 13,578 synthesized | T3 |
| static IR drop | 2.5% per rail (1.5% top, 1.0% engine) | engine 0.92% VDD, 0.86% VSS at 113.9 mW (TT, workload); top 2.03% VDD, 2.01% VSS with the new grid (9.81% and 11.92% with the old grid, S-T3) | S-E11, S-T4e |
| sign-off, engine | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, slack among them; routing and LVS open on the router short at `g_post[3]`, electrical on 12 slew pins, clocks on 5 pins at 61.2 ps, each listed in signoff/pending | S-E11, S-E11b |
| sign-off, top | SIGNOFF PASS | 21 checks pass, LVS, routing, power (914.7 mW), mutants and gate-level simulation among them, and DRC finds nothing beyond the stock blocks' rules in 801 windows; hold, IR, slew, clock slew and port skew stay open and the shift-mode reset bound against the locked limit, each listed in signoff/pending | S-T4e |
| scan chains | every flop on a chain, chains by clock | 10 top chains, chains 0 to 7 through both engine chains (4,819 to 4,822 flops), shifted clean | D3 |
| no unknown control output after reset | four-state simulation | out_valid, out_last, reg_ack known | D3 |
| routing, DRC, LVS | clean | engine 3 router shorts at one SRAM's pin edge, one of them in LVS; engine DRC passes; top 0 router violations, LVS passes on the merged GDS, DRC clean in 801 of 4,005 windows with the new grid | S-E11, S-T4e |

The runs are listed in [runs/index.rst](runs/index.rst). Open items stand in
[signoff/pending](signoff/pending).

## Open

Closure is not finished, and every miss stays in signoff/pending with its
figure and cause.

- **Engine routing.** The router leaves 3 M4 shorts at the pin edge of
  `g_post[3]` (E10 and E11 alike), one of them to VSS, which LVS reports.
  The strips beside the pin edges did not remove them. Detailed routing takes
  about two hours at 18 GB on eight threads, 70 minutes of it in the first
  four iterations on M2 and M3 in the logic band (E11b).
- **Repairs that need buffers.** The ECO stage keeps every wire, so the misses
  that need a new cell stay: 12 engine slew pins and 5 engine clock pins at
  61.2 ps (S-E11), and at the top the hold misses at FF (-38.0 ps, the
  engines' return words into their return links), 227 slew pins on the
  dispatch stages' channel wires, 24 clock pins at up to 208.7 ps and the
  port registers' 75.6 ps of skew (S-T4e). They must be closed before
  detailed routing in the next top build, with margin for the step to the
  routed engine's views (T4e).
- **Engine clock balance at the top.** The top's tree and the ECO stage
  count the engine's registers by its view's mean of the shortest and longest
  clock path, 287.7 ps at SS, while the routed engine's flops average
  368.0 ps from its pin (H2). The engines' registers therefore sit 62 to
  103 ps after the top's mean on T4e, and the next build must balance on the
  flops' mean.
- **Top power grid.** The new grid gives 2.03% and 2.01% against 1.5% (S-T4e);
  sign-off draws each engine's current at the middle of its M6 straps, and M8
  and M9 are already at the deck's widest straps (P1).
- **Shift-mode reset bound.** The resets' assertion path is bounded by one
  core period of each mode, 10 ns in the shift mode, which the locked
  max_delay_ns of 0.943 ns (stated for the crossings) does not allow; the
  crossings keep 0.943 ns in both modes.
- **Bench and CI time.** The bench's runs take 40 to 56 s against the tool's
  40 s, and CI takes about 31 to 39 minutes on three cores, held up by
  sign-off's top mutant run (M7, M8, M9).
- **Release run.** `make signoff` is written and has not run yet, so no
  release figures exist, and release 1.0 is not declared.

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
| `make eco` | repairs setup, slew and hold on the routed database's own extraction by threshold-voltage swaps that keep every wire, and at the top moves the engines' clock trunk to the routed engine's insertion delay; `final` reads its database |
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
