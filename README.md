# Huntsville-LDPC

Huntsville-LDPC is the read-channel LDPC decoder of a hard-disk SoC: eight
identical layered sum-product engines behind a top level that packs the
detector's LLRs, dispatches each 9,600-bit codeword to a free engine, and
returns the decoded 1,056-byte codewords in arrival order with a CRC-32C
check and a status word. It targets ASAP7 at 943 ps (SS, 0.63 V, 100 C) with
the product's approved cell list. Each engine holds 16 row units and 16 SRAM
macros, and the block holds 128 macros.

![routed top level with the eight routed engines merged (run R8)](doc/pictures/ldpc_top_layout.png)

The design is **not signed off**. The last declared release is release 1.1
(section Release), built by the release run R5. Three defects of the top's
RTL were mended since (commits 17f7cd1 and 2bcee55): a frame left at 8 words
in 10 cycles, so codewords were dropped at the slowest `out_ready` that the
interface allows; a start that truncated the next codeword within a few
cycles of a complete codeword's last LLR pair deleted that codeword's last
column and stopped the output; and the resets' asynchronous assertion reached
synchronous logic on `reg_clk`. The top's tree now balances the engines to the
mean of its `clk` registers only. Release 1.1's RTL carries those defects.
The mend of the `reg_clk` resets brought a fourth defect, mended in commit
bda5e79: a request lowered at the start of a register-side reset could still
get `reg_ack`. Release 1.1's RTL does not have that one.

The release run R8 built both levels from a clean clone of commit fe9a149,
which holds every mend, its bench checks, and a top flow that leaves 70 ps
of hold margin on the registers that take an engine output. The engine
reads **SIGNOFF PASS**, as in R7. The top reads SIGNOFF FAIL: its slew pins
are all met now, so the slew row had nothing left under it, and the
port-register skew, met in R7, failed with no pending row. Both rows are
corrected, and every item that fails is in [signoff/pending](signoff/pending)
with its figure and cause. Hold at FF is -17.2 ps on 47 endpoints, better
than R7's -45.5 ps but worse than R5's -10.0 ps, so no release is declared
from R8 (section Open). The RTL is frozen at commit ab87280 (the plan's
section RTL freeze), with the engine's copies of the message-bank select
(E10) and the four mends in the top since.

What is closed, from R8's sign-off: every check of the engine, and at the top
the bench, coverage, mutants, equivalence, gate-level simulation, crossings,
power, constraints, setup at every corner, slew, routing, DRC and LVS (on the
merged GDS), the levels check, the approved cell list and the SLVT share,
with scan shift and four-state simulation on the final netlists. What is
open at the top: hold at FF and TT (and at the engine boundary in flat
timing), the port-register skew, clock-pin slew, IR drop as sign-off models
it, and the shift-mode reset bound against the locked limit (section Open).

Every figure below names its run.

## Release

**Release 1.1 is commit 50f3f2e**, built by the release run R5
(runs/index.rst, R5): `make signoff` on a clean clone with an empty build
folder, every step in one make, 3 h 36 min on this machine. The hand-off
package (`make handoff`) was built from R5's final databases and read back
in fresh sessions (`make handoff-check`, all four sessions pass). The block
is not signed off, and `signoff run --release` was not run, since items
remain open at both levels. R5's verdicts:

    SIGNOFF OPEN ldpc_engine (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ldpc_top (not signed off): 22 passed; failed: clocks; open: ir, slack, electrical, sdc, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The engine passes every check but electrical, open under its row on one
slew pin (0.323 ns against 0.32 ns). The top's only failure is the pending
row of the port registers, which had nothing left under it: the port
registers now lie within 45.4 ps against 47.15 ps. That row is removed, so
every item that fails at either level is on the pending list with R5's
figure: at the top hold at FF (-10.0 ps on 6 endpoints), two slew pins,
clock-pin slew on 14 pins, IR drop as sign-off models it, the shift-mode
reset bound, and levels, which stays open while the engine is. Scan shift,
four-state simulation, flat timing in both modes, the floorplan checks and
the drop check with spread engine currents ran on R5's final files.

R6 (runs/index.rst, R6), `make signoff` on a clean clone of cd0b0cd, whose
stages are R5's, repeated R5 at both levels figure for figure in 3 h 39 min;
with the port-register row gone, both verdicts read OPEN:

    SIGNOFF OPEN ldpc_engine (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ldpc_top (not signed off): 22 passed; open: ir, slack, clocks, electrical, sdc, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

R7 (runs/index.rst, R7) is `make signoff` on a clean clone of commit
266b548, which holds the three mends of the top's RTL, the top bench's two
new runs and the engine's long-net buffers (`LONG_NET_SLEW`, commit 9cd8d6f,
E23). Its engine repeats E23 stage by stage and signs off; its top misses
hold at every corner in one return link:

    SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ldpc_top (not signed off): 23 passed; open: ir, slack, clocks, electrical, sdc; not applicable: lock, frozen, antenna, rebuilt, faults, record

R8 (runs/index.rst, R8) is `make signoff` on a clean clone of commit
fe9a149, which adds the register bridge's mend and the return words' hold
margin (T18). Its engine repeats R7. Its top misses hold at FF and TT on
gated registers, and fails two checks on pending rows that the run showed
out of date (slew met, the port-register skew missed):

    SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ldpc_top (not signed off): 23 passed; failed: clocks, electrical; open: ir, slack, sdc; not applicable: lock, frozen, antenna, rebuilt, faults, record

No release is declared from R7 or R8, and no hand-off package was built from
either. The hand-off package of release 1.1 is R5's, with the defects that
the mends remove. The ECO stage at each level is a flow stage that runs on that level's
routed database, and there is no layout-specific ECO script or patch.

Release 1.0 was commit 419354c, built by R1, with SIGNOFF FAIL at both
levels. Release 1.1 carries these changes since then:
- the release steps' marks that let a second `make release` pass over steps
  that ended well, and a release that records a sign-off FAIL and goes on to
  the other level and the project's checks (43adba2);
- the top's SDC gives the engine views' early cell delays 0.86, since the
  views carry only the late clock-to-output arc (fb0d4ab, T10);
- the stages after the tree read the SDC after the wire parasitics
  (`REFERENCE_ON_WIRES`, both levels), registers leave the trunk nets
  (`TRUNK_LEAVES`) and, at the top only, the clock gates cluster near their
  leaves (`GATE_CLUSTERS`); slew repair after the tree lifts the test
  ports' case analysis, which had kept the resizer off the scan-enable
  trees (5370838, E16);
- the top's global-route estimate is scaled class by class to its own
  routed extraction, and the top's clock wires are capped at 100 um
  (b204a6a, T11g, T11b); each engine's clock branch at the top has a spur
  buffer of its own (011edd3, T11c);
- the engine's clock leaf buffers stand at their registers' centre and
  leaves wider than 25 um are split (9acd4ea, E18);
- an M5 blockage 1 um wide along each memory's pin edge in the engine
  (a0529ab, E19);
- the ECO stage ends each swap step in a full timing update (43adba2).

Trials stay off by default: `PORT_LEAVES`, `VIEW_NOMINAL`, the top's clock
leaf split (`LEAF_SPAN_UM` at the top) and the ECO stage's reroute
(`ECO_REROUTE=1` for the changed nets, `ECO_REROUTE=full` for the whole
level).

## Targets and results

The figures of R8 come from commit fe9a149, those of R7 from commit 266b548, those of R5 from commit 50f3f2e, those of R6 from commit cd0b0cd (the same stages), those of E23 from commit 9cd8d6f's engine global route on R5's tree, those of R3 from commit 8cb1630 (sign-off at 43adba2), those of
R1 from commit 419354c; older runs were made on the committed scripts of
their day (runs/index.rst).

| target | limit | result | run |
| --- | --- | --- | --- |
| core clock, engine | 943 ps at SS, 28 ps uncertainty, 5% OCV | setup WNS +1.8 ps, TNS 0, after the ECO stage (routed -16.2 ps) | R8 (as R7 and E23) |
| core clock, top | 943 ps at SS | setup WNS +1.9 ps at SS, every corner met in both modes (routed -16.8 ps); R7 +0.8 ps | R8 |
| across the hierarchy | 943 ps at SS, no hold violation at FF, in both modes | flat, functional mode: setup +1.8 ps inside the engines and +1.6 ps through the engine boundaries, -63.3 ps on 21 endpoints from input ports (`out_ready`, `llr_data`, `rst_n`), where the flat run counts the port budgets from a register inside an engine; hold at FF +1.6 ps inside the engines, -1.8 ps through the boundaries on 1 endpoint (R7: -47.0 ps on 55) and -17.2 ps on 46 at the top's own endpoints; shift mode met (setup +692.2 ps, hold +6.4 ps) | R8 |
| hold at FF, engine | no violation | met at every corner (+3.0 ps at SS, +5.2 ps at TT, +1.6 ps at FF) | R8 (as R7 and E23) |
| hold at FF, top | no violation | -17.2 ps at FF on 47 endpoints (0.291 ns in all) and -7.8 ps at TT on 4, met at SS, every one behind a clock gate; engine 0's return words -3.4 ps (R7: -45.5 ps at FF on 67, all return words of engine 0; R5: -10.0 ps at FF on 6) | R8 |
| clock trees | clock-pin slew 60 ps at TT, port registers within 47.2 ps | engine 28.8 ps at TT, port registers within 25.2 ps, met; top 103.1 ps on 22 of 4,642 pins (R7: 67.7 ps on 14), port registers within 63.96 ps at SS, 3 of 89 over (R7: 28.3 ps, met) | R8 |
| clock balance, top | engines' registers balanced with the top's | engines' clock pins within -8.1 to +11.1 ps of the balance point at SS; their flops 100.9 ps after it, as the plan's section Timing budgets keeps | R1 |
| port budgets and clocks | LLR in 425 ps, buffer manager 470 ps, register port 1.6 ns at 250 MHz, shift 100 MHz | written in the SDC; the sign-off checks of constraints pass at the engine | R1 |
| sustained throughput | one codeword per 4,800 cycles; a frame in 133 consecutive cycles while its engine is idle, loading or waiting | 4,800 cycles, 0 codewords lost; every judged 133-cycle burst moved a whole frame over 38 starts at four burst phases, 0 dropped | R8, B1 |
| output stall | one stall of up to 38,000 cycles loses nothing | 38,000-cycle stall at 15 iterations, nothing dropped | M3 |
| bit-true decoding | model equals RTL | every frame of every bench run equal; gate-level runs equal | R8 |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels (engine 100%; top 93.3%, control 100%, the two survivors those of M9) | R8, M9 |
| coverage | 90% of lines and branches | passes at both levels | R8 |
| unapproved cells | 0 at each level | 0 unapproved and 0 clock drivers outside the clock list at both levels, final databases | R8 |
| SLVT share | at most 32% of instances per level | engine 12.68% (5,100 of 40,229), top 3.21% (712 of 22,166) | R8 |
| engine utilization | 53% | 54.8% ((cells + taps + macros) / core) at the fixed outline | R8 (as R7) |
| plain channels | at most 12 um | 10.37 um between engine columns, 34.56 um central channel | T2 |
| free M6 tracks in the engine band | one third | 33.9% (1,054 of 3,105), final database | R1 |
| engine cells | about 22,000 | 32,016 synthesized with the select copies (44,000 locked bound), 40,229 routed with buffers | R8 (as R7) |
| top cells | about 12,000 | 14,444 synthesized, 22,166 routed (R7: 20,975; the return words' hold margin took 1,131 more hold buffers) | R8 |
| static IR drop | 2.5% per rail (1.5% top, 1.0% engine) | engine 0.92% at 114.0 mW; top 2.03% VDD, 2.02% VSS, worst over `g_engine[6]` and `g_engine[3]`, with each engine's current drawn at the middle of its straps (0.46% and 0.47% spread along them, `make ir-spread`) | R8 |
| sign-off, engine | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, as in R7 (R5 and R6: OPEN on one slew pin, 0.323 ns, which the long-net buffers of E23 removed) | R8 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass, DRC, LVS, routing, mutants and levels among them; slack (hold), sdc and ir open; clocks failed on the port-register skew and electrical on a slew row with nothing left under it, both rows now corrected (R7: OPEN) | R8 |
| scan chains | every flop on a chain, chains by clock | engine 2 chains of 2,233; top 10 chains over its 4,642 flops, chains 0 to 7 through both chains of one engine; all shifted clean on the final netlists | R8 |
| no unknown control output after reset | four-state simulation | out_valid, out_last, reg_ack known, final top netlist | R8 |
| routing, DRC, LVS | clean | engine and top: 0 router violations, DRC and LVS pass (the top on the merged GDS) | R8 |

The runs are listed in [runs/index.rst](runs/index.rst), with the release
runs' own records under R1, R3, R5, R6, R7 and R8. runs/signoff.csv holds the
figures that sign-off recorded from R8 at both levels (written by `signoff run
--record`).

## Open

Closure is not finished, and every miss stays in signoff/pending with its
figure and cause.

- **Top hold behind the clock gates (R8).** R7's top missed hold by
  45.5 ps at FF on 67 endpoints, every one a return word of engine 0 into
  its return link, whose stage gate hangs 216 um from its leaf
  (`clkbuf_3_2_1_clk`, through two wire buffers); the global route read
  those paths met and the routed extraction 62 ps worse. Moving late gates
  to earlier taps after the tree (T16) was tried on R7's tree and dropped at
  the tree: no tap near that gate is early enough, a gate moved to a far
  tap gets the long leg again, and the collector's slot gates went back and
  forth between two taps. The flow now gives the registers that take an
  engine output 70 ps more hold margin in the repairs before routing (T17,
  T18, commit fe9a149). In R8 the return words read -3.4 ps (their estimate
  61 ps better than the extraction), and hold misses by 17.2 ps at FF on 47
  endpoints and by 7.8 ps at TT on 4, the worst
  `u_reg_file/iter_limit[3]` into `u_dispatcher/config_limit[3]`. Every
  one of them is clocked behind a clock gate. The tree builder grows the
  gates' tree apart from the ungated registers' tree below `wire9587`, and
  on R8's final netlist the estimate reads the hold of gated endpoints
  21 ps better than the extraction at the 5th percentile (39.5 ps at the
  1st), against 9 ps for ungated ones, while the repairs before routing
  leave gated registers the same 6 ps of margin as the rest. This is worse
  than release 1.1's -10.0 ps on 6 endpoints (R5). The third attempt, T19,
  gave every gated register 20 ps more margin at global route on R8's tree
  (a scratch copy of the flow, not committed): routed with 0 violations, its
  final stage reads setup +2.4 ps and hold -4.7 ps at FF (TNS -12.6 ps), for
  2,084 more hold buffers and 7.5% more cell area. T19 was not signed off,
  and the flow does not carry its margin yet.
- **Top clock tree on R8's placement.** The port registers, met in R7 at
  28.3 ps, lie within 63.96 ps at SS in R8 (3 of 89 over 47.15 ps, the
  worst `g_engine[2].u_return_link/link_data[42]` 64 ps before the mean),
  and the clock-pin slew reads 103.1 ps at TT on 22 of 4,642 pins (R7:
  67.7 ps on 14). The tree step balances the 80 port registers that it
  traces from the ports and delays only early leaves; why engine 2's link
  registers came out early on R8's placement has not been traced. Six slew
  pins of R7 are all met in R8.
- **Engine slew, closed.** R5's and R6's engines met every check but the
  slew limit on one pin (0.323 ns against 0.32 ns), whose long net routes
  up to 1.8 times slower than its global-route estimate. After three failed
  attempts (E20, E21, E22), a buffer at the driver of each net over 40 um
  whose slowest sink reads over 178 ps after the global route's repair
  (`LONG_NET_SLEW`, E23, the engine's default from commit 9cd8d6f) closed
  it: R7's engine repeats E23 and reads SIGNOFF PASS (worst slew 0.283 ns,
  setup +1.8 ps, hold +1.6 ps at FF).
- **Top hold and clock tree.** Seven causes have been found since R1, and
  the flow carries a fix for each; R3 is the first release run with all of
  them. The stages after the tree chose the port budgets' reference
  register without wires (T8); registers on trunk nets made those nets
  signals on M2 and M3 (T7); the tree builder clustered the clock gates
  within 420.8 um, which hung the return link's stage gate 260 um from its
  leaf (T10); the engine views carry the late clock-to-output arc only
  (T10); the global route's estimate read the double-spacing clock trunk 1.5
  times heavy, and the engines' clock pins 38 ps late at FF, which hid the
  return words' hold misses from the repair before routing (T11g); a 192 um
  wire into that gate routed 27 ps slower than its estimate (T11b); and the
  engines' trunk forks were split unequally by repair, 38 to 74 ps between
  engines (T11c). T10, with the first four fixes, routed with hold at FF
  -18.0 ps on 42 endpoints (R1 -38.7 ps on 90), all at engine 0's return
  link. T11b, with the estimate scaled and the clock wires capped, routed
  with 0 violations and, in sign-off's timing checks, gives setup +8.3 ps,
  hold at FF -15.2 ps on 3 endpoints (23.0 ps in all, against T10's 143 ps
  on 42) and -2.9 ps on 1 at TT, clock-pin slew 76.2 ps on 17 pins and the
  port registers within 45.8 ps: the return words now meet
  hold, and the worst is a scan input of the same return link, whose
  credit register on a trunk leaf is clocked 110 ps before the gated stage
  registers. The top's gated groups still spread over 81 ps after the tree.
  T11c, with the spur buffers, was taken to global route only (-14.7 ps on
  `scan_out[0]`, hold +6.1 ps). T10 and T11b ran on R1's placement and
  engine (runs/index.rst). R3's top, signed off, misses hold at FF by
  7.0 ps on 6 endpoints (29.0 ps in all) and at TT by 2.1 ps on 1, the worst
  a dispatch stage's table register into the register file's scan input;
  14 of 4,375 clock pins are over 60 ps at TT (worst 67.7 ps on
  `u_dispatcher/disp_data[50]`), and the port registers lie within 47.4 ps
  against 47.15 ps (one of 89 over). Splitting the top's wide clock leaves
  as at the engine (T12) meets the clock-pin slew limit, but spreads the
  port registers to 70.9 ps and takes hold at FF to -12.3 ps on 12
  endpoints; leaving the port registers' leaves as built (T13, global
  route only) still leaves the latest port leaf 52.7 ps after their mean,
  since the split copies load the nets above it. The top therefore keeps
  its leaves as built. R5's top, on R4's engine, meets the port-register
  bar (45.4 ps) and setup (+0.9 ps), and misses hold at FF by 10.0 ps on 6
  endpoints (32.3 ps in all), the worst a scan path from engine 6's return
  link into engine 7's, and clock-pin slew on 14 pins (72.9 ps at TT). Its
  global route ends at +0.7 ps of hold after three repair rounds, each of
  which routes the whole top again and moves hold by 4 to 6 ps either way;
  a 15 ps margin there ended no better (-0.6 ps) for 695 more hold buffers
  and 16 ps of setup (T14).
- **Repairs that need buffers after routing.** The release's ECO stage
  swaps threshold voltages and keeps every wire. A reroute after adding
  buffers (`ECO_REROUTE=1`) repaired T10's hold on its estimate, but the
  router's first iteration swept the whole top for an hour and left 1,254
  violations (T10e), so the flow puts its fixes in before detailed routing:
  slew repair now reaches the scan-enable trees, which case analysis had
  kept from the resizer (R1's engine: 13 pins up to 352 ps; E16, routed with the release's
  settings, has none, and meets hold at FF by 1.0 ps). The ECO stage's
  own readings were stale after a batch of swaps (R3's top read -1,391.5 ps
  of setup that the same netlist did not have), so that its later setup and
  slew rounds worked on a path that did not exist; each swap step now ends
  in a full timing update.
- **Top power grid.** 2.03% and 2.01% against 1.5% (R1, as S-T4e); sign-off
  draws each engine's current at the middle of its M6 straps, and M8 and M9
  are already at the deck's widest straps (P1). This is a limit of the
  `signoff` command's model of a hardened block, and its pending row says
  so. The project's own stand-in, `make ir-spread` (`flow/ir_spread.py`),
  runs the same analysis with each engine's current spread along its
  straps: on R1's final top it gives 0.44% on VDD and 0.46% on VSS, and
  2.03% and 2.01% with the engine drawn as sign-off draws it (IR1). It
  fails above 1.5% and is the release's last step; sign-off's ir check
  still judges the top. Tried again on R3's top with signoff 1.6d, and
  signed off on R5's, R7's and R8's, sign-off's check draws the current as
  before (2.03% on VDD, 2.02% on VSS on R8, signoff 1.6d); `make ir-spread`
  on R8 gives 0.46% and 0.47%.
- **Shift-mode reset bound.** The resets' assertion path is bounded by one
  core period of each mode, 10 ns in the shift mode, which the locked
  max_delay_ns of 0.943 ns (stated for the crossings) does not allow; the
  crossings keep 0.943 ns in both modes.
- **Flat timing.** On R8 hold inside the engines is met by 1.6 ps and setup
  inside them by 1.8 ps. Through the engine boundaries setup is met by
  1.6 ps, and hold misses by 1.8 ps on 1 endpoint (R7: 47.0 ps on 55, engine
  0's return words); the other 46 hold misses lie at the top's own
  endpoints, the ones that sign-off names. Flat setup misses by 63.3 ps on 21
  paths from input ports (`out_ready`, `llr_data`, `rst_n`), whose budgets
  the flat run counts from a register inside an engine (R7: 41.9 ps on 17).
  The shift mode meets both (setup +692.2 ps, hold +6.4 ps).
- **Bench.** The top bench's nine runs took 45 s together in R8's sign-off
  (R7: 53 s), beside the engine's sign-off and the top's DRC, against the
  40 s that sign-off asks; it passed with a note that over 40 s slows its
  gate-level and mutant checks. The two new runs add about 7.4 s (`output_rate` 4.7 s,
  `truncate_tail` 2.6 s), and `output_rate` cannot be much shorter, since a
  frame must wait eight loads for its engine to load again. Statements of
  the interface note that the bench does not check exactly: the abort word's
  first edge (10; the bench requires it by edge 12) and a frame's rate while
  its engine decodes (the plan's about 700 cycles; no run judges it). The
  bench times every register access outside resets against the note's rule
  (`reg_ack` at the fifth edge after the port takes the request, 283
  accesses in all); the first access after a reset is not timed, since the
  note gives no figure for it. The note said until commit bda5e79 that
  `reg_ack` rises within six edges of the edge that first samples `reg_req`.
  That holds only from an idle port: a request raised as soon as `reg_ack`
  falls waits for the previous acknowledge to clear and takes up to eight
  edges, which a first version of the bench's check found in every run. At 12 row
  units the bench does not run as it stands (its first-word time is measured
  at 16 and it has no limit-11 vectors); `truncate_tail` and the frame span
  were run there once in a scratch copy (B1). A core reset that falls exactly
  on a rising `reg_clk` edge makes the bench's edge count and the
  synchronizer's differ by one, which no committed run hits.
- **CI time.** CI took 20 min 11 s on a clean clone of fe9a149 with an
  empty home folder, beside R8's early stages, against an aim of 20
  (266b548: 19 min 35 s).
- **Release run time.** R8 took 3 h 36 min from a clean clone on this
  machine (R7 3 h 37 min, R5 3 h 36 min), against the aim of about five
  hours. The engine's detailed route took 59 minutes and the top's 1 h 14 min,
  side by side, and the top's sign-off about an hour. `make release` resumes
  after the steps that ended well, and records a sign-off FAIL and goes on.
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
side by side (`CI_JOBS`, default 8). CI took 20 min 11 s on a clean clone
of fe9a149, most of it in sign-off's top mutant run (section Open, CI time).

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
