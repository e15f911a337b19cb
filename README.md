# Frontage-IPF

Frontage-IPF is the instruction-footprint replay prefetcher that sits beside
the instruction fetch unit of each core. It packs the retire-order stream of
L1 instruction misses into spatial-footprint records, keeps them in a circular
history of eight SRAM banks, and when a later miss matches the start of a
recorded stream, replays that stream to the L2 as prefetches, paced by the
demand that the core has consumed. It is one flat block, `frontage_ipf`, in
ASAP7 at 1.1 GHz, built once and stamped 64 times on the server die.

![Routed RTL of `b972050` by unit after the third ECO round and the final stage: the ten SRAMs, each unit's cells in its own colour, and the M8 and M9 supply straps (`make final-picture`)](runs/port-reset-credit.png)

The specification is `doc/plan.rst` (function, microarchitecture, sizes,
floorplan, grid and clocking) with `doc/interface.rst` (ports, registers and
the outcome of every collision). `doc/design_review.rst` lists the faults found
in the plan and the run that covers each. `doc/integration.rst` gives chip
integration the hand-off files, pins, clocks and budgets, and `doc/grid.rst`
describes the power grid.

## RTL freeze

The RTL is frozen at commit `306fb71` (the filter decision over two cycles).
The outline derived from its synthesis at 52% starting utilization is a core
of 250.29 x 166.86 um in a die of 256.77 x 171.18 um (43,954 um2), and
`flow/floorplan.tcl` keeps that outline for later netlists. Later RTL changes
need a reason from a report, a review or a failing test.

Changes since the freeze, each with its report:

- `4bcddf0`, `5f894c0`: the contexts' and the recorder regions' clock gates
  take shallow enables formed from registers (DR-25), and a record's line
  counts come from a balanced tree (DR-26). Reason: after the clock trees
  the gates missed setup by up to 195 ps and the history read by 170 ps
  (`runs/clock-tree-filter-split.rst`). The new synthesis (110,868 cells,
  14,234.5 um2) still needs 618 rows, so the outline stands.
- `8a4cf02`: the history read stage. A footprint record's type gives its
  line count, the first-record check runs beside the banks, and the
  filter's mask of replaced entries comes from a register (DR-27 to
  DR-30, reviewed before the RTL). Reason: after global route the read
  into the contexts missed by 190 ps, with 933 ps of data path alone
  (`runs/clock-tree-shallow-enables.rst`). The synthesis (110,420 cells)
  keeps the outline.

- `cb78fa3`, `df7eb98`, `dfb5959`: the scheduler drops the grants of history
  ports 0 and 1 only for a trigger read, and their contexts sit out that
  cycle's arbitration (DR-24). Reason: the workload run's idle port cycles,
  counted by reason (`runs/workload-idle-reasons.rst`).
- `d187617`, taken back in `f2d8119`: the event counters added in log
  depth, because after the trees the PREFETCHES_ISSUED counter's adder was
  the worst path at -53.4 ps. It placed at +10.9 ps with ideal clocks, but
  after the tree the same flow gave -62.5 ps and TNS -41.8 ns, against
  -53.4 ps and -13.2 ns without it (`runs/clock-tree-leaf-balancing.rst`).
  The RTL stayed that of `dfb5959`.
- `b972050`: each L2 port's valid is gated by the synchronized core reset,
  so both valids fall as soon as `core_rst_n` is asserted, and the credit
  counter's full test counts the request in the output register, so an
  extra credit in the cycle of a send is dropped and sets CREDIT_ERROR.
  Reason: the `resets` and `credits` runs fail on the RTL before it, with a
  valid high during a core reset and a ninth request sent into an L2 queue
  of depth 8 (`runs/port-reset-credit.rst`). The synthesis (111,654 cells)
  keeps the outline.

The current RTL is that of `b972050`. Its layout has been built through the
detailed route, the threshold swaps, three ECO rounds and the final stage
with the flow of `8046827` (`runs/port-reset-credit.rst`), and `make
signoff` has not been run on it. The RTL before it (that of `dfb5959`) is
routed without violations and taken through the ECOs, the final stage and
the sign-off command with every group by `make signoff`
(`runs/eco-round-skew.rst`), and the routed figures below that name
`88dbc9b` are that layout's.

## Targets and results

The design is **not signed off**. Rows that name `88dbc9b` come from `make
signoff SIGNOFF_FLAGS=--record` at that commit: the RTL of `dfb5959`, with the stages up to the swap ECO from a build that started
empty at `d6dce19` (same scripts), the first ECO round of `56c4abf`, the
second round of `f5d86c5`, and the third round, the routing of open nets
and the final stage of `7262988` (`runs/eco-round-skew.rst`; `88dbc9b`
changed documents only). The sign-off command ran with every group in both
modes at the SS, TT and FF corners and ended SIGNOFF OPEN. 28 checks pass,
including routing, DRC, LVS, parasitics, electrical, clocks, the gate
simulation of the routed netlist, power and IR, and setup slack stays open
in `signoff/pending`. Every own check of `make signoff` passed. Rows that
name `f5d86c5`, `56c4abf` or `d6dce19` come from the runs before.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Records per 1,000 cycles | at least 1,000 | 1,000 | testbench `workload`, `runs/workload-every-context-busy.rst`, `b972050` |
| Prefetches per 1,000 cycles | at least 2,000 | 2,000 on the default seed with every context busy in 95.9% of the window; three of seeds 0 to 199 give 1,990 to 1,998 | testbench `workload`, `runs/workload-every-context-busy.rst`, `b972050` |
| Trigger-to-prefetch latency | at most 8 cycles | 8 | testbench `latency`, `5f894c0` |
| Core clock at SS with 5% OCV, placed, current RTL | 909 ps, within 45 ps at placement | WNS +5.1 ps, no failing endpoint, ideal clocks; -31.1 ps (TNS -0.37 ns) after the tree | `runs/port-reset-credit.rst`, `b972050` with the flow of `88dbc9b` |
| Core clock at SS after the tree and global route | no negative slack | current RTL: -31.1 ps (TNS -0.37 ns) after the tree, -126.2 ps (TNS -18.62 ns) after global route with the flow of `80a5bd6` (open); RTL of `dfb5959`: -53.4 ps after the tree and -131.7 ps (TNS -80.3 ns) after global route with its first flow, -45.2 ps (TNS -0.28 ns) after the tree with the SLVT tree and swaps | `runs/port-reset-credit.rst`, `b972050`; `runs/route-dr24.rst`, `dfb5959`; `runs/clock-tree-slvt-buffers.rst`, `cd9fc7c` |
| Core clock at SS, routed, current RTL | no negative slack | -149.9 ps (TNS -18.24 ns) after the detailed route, -127.9 ps (TNS -4.40 ns) after the threshold swaps, -155.3 ps (TNS -5.28 ns) after the first ECO round, -68.3 ps (TNS -1.81 ns) after the second, -43.0 ps (TNS -0.35 ns) in the final stage's report after the third, worst from context 3's `check_failed` to `lane_line[97]`; hold +3.8 ps worst, at FF (open) | `runs/port-reset-credit.rst`, `b972050` with the flow of `8046827` |
| Core clock at SS, routed, RTL of `dfb5959` | no negative slack | -130.8 ps (TNS -27.8 ns) after the route, -96.9 ps (TNS -8.48 ns, 496 endpoints) after the threshold swaps (`d6dce19`), -97.9 ps (TNS -5.22 ns, 285 endpoints) after the first ECO round (`56c4abf`), -36.5 ps (TNS -0.87 ns, 109 endpoints) after the second (`f5d86c5`), -17.4 ps (TNS -0.10 ns, 16 endpoints) after the third, which delays the clock of 92 capture registers; worst from context 10's `busy` to `lane_line[52]` (open) | `runs/route-rebuild.rst`, `runs/eco-setup-route.rst`, `runs/eco-rounds.rst`, `runs/eco-round-skew.rst`, `make signoff` at `88dbc9b` |
| Hold, routed, RTL of `dfb5959`, every corner | no negative slack | +5.8 ps worst over SS, TT and FF, both modes | `runs/eco-round-skew.rst`, `88dbc9b` |
| Slew, routed, RTL of `dfb5959` | at most 320 ps | no pin over at SS, TT and FF, worst 304.0 ps at SS (8 pins over after the first ECO round, 60, 37 and 66 before it) | `runs/eco-round-skew.rst`, `88dbc9b` |
| Clock port skew | at most 45.5 ps (core_clk) | 18.0 ps at SS; insertion 381.4 ps, skew 88.0 ps | `runs/eco-round-skew.rst`, `88dbc9b` |
| Detailed routing | no violations | current RTL: 0 router violations, no antenna violation (3 h 20 min on twelve threads, peak 45.9 GB, `a600b99`), 0 after the first ECO round's routing (a session of 2 h 9 min stopped by a pin without an access point, then one of 2 h 35 min), 0 after the second (2 h 1 min) and 0 after the third (1 h 30 min); RTL of `dfb5959`: 0 router violations, no antenna violation (1 h 59 min on twelve threads, peak 43.3 GB, `d6dce19`); each ECO round's routing 0 violations in 48 to 68 minutes; DRC and LVS pass after the third round | `runs/port-reset-credit.rst`, `runs/route-rebuild.rst`, `runs/eco-rounds.rst`, `runs/eco-round-skew.rst`, `88dbc9b` |
| Placed cells | about 110,000 at 12 contexts (first estimate 50,000, corrected); sign-off size check | 110,831 placed and 118,034 routed with the trees and hold buffers (`dfb5959`); 121,222 routed (freeze); size check passes at 111,928 synthesized cells (freeze) | `runs/route-dr24.rst`, `runs/route-eco-dr24.rst`, `runs/signoff-routed.rst` |
| Outline | 1.5:1 at 52% | core 250.29 x 166.86 um, die 256.77 x 171.18 um, 51.9% at the start | `make check-final`, `runs/signoff-routed.rst` |
| SLVT share | at most 25% | 17.2% of 119,093 standard cells after the third ECO round | `make check-final`, `88dbc9b` |
| Static IR drop | 2.4% per rail at the workload's power (3% at 1.25 times) | current RTL, workload with every context busy in 95.9% of its window, 79.8 mW: 1.02% VDD and 1.07% VSS at that power; 1.25% VDD and 1.33% VSS at 1.25 times with each SRAM at its stated power (sign-off's power and IR groups alone, no sign-off) | `runs/port-reset-credit.rst`, `make ir-maps`, `08c511c` |
| Hand-off views | the abstract's port timing equals the block's | 0.0 ps at SS and FF on 1,178 figures each, to the comparison's 0.1 ps; `core_rst_n` 27 ps pessimistic | `runs/eco-round-skew.rst`, `make handoff-check`, `88dbc9b` |
| Scan shift through every chain | every chain shifts | 16 chains of 13,707 flops on the routed netlist | `make scan-shift`, `88dbc9b` |
| Sign-off | SIGNOFF PASS | not reached: SIGNOFF OPEN, 28 checks passing and slack open (record written by the run) | `runs/eco-round-skew.rst`, `make signoff` at `88dbc9b` |

## Status

Closed: the specification, the interface specification, the review table
(DR-1 to DR-30), the integration notes and the grid note; the full RTL,
frozen at `306fb71` with its outline, and changed since with reasons from
the reports; the reference model and the testbench, with all 12 runs
passing with the RTL's assertions on, mutants and coverage in the test
command; the constraints of both modes; the flow from synthesis to GDS and
the hand-off views (`make handoff`) and their read-back, with scan stitching by location, both
clock trees with measured balancing, hold repair at three corners, detailed routing without
violations and fill; the slew and capacitance limits at every corner after
the second ECO round; `make signoff` on the routed RTL of `dfb5959` in both
modes (`88dbc9b`); our own checks, each seen to fail on its bad inputs, and each
run on the routed design.

Open (what the sign-off command judges as a miss is listed in
`signoff/pending`):

- Setup timing. The current RTL misses by 43.0 ps at SS (TNS -0.35 ns)
  in the final stage's report after three ECO rounds, from context 3's
  `check_failed` and `busy` into `lane_line` and `read_granted_two`
  registers. Hold is met at every corner (`runs/port-reset-credit.rst`).
  The routed RTL of
  `dfb5959` misses by 17.4 ps at SS (TNS
  -0.10 ns, 16 endpoints) after a third ECO round on the routed database
  (`runs/eco-round-skew.rst`). That round delays the clock of 92 registers
  that the tree clocked early and whose own outputs had slack to spare,
  with one or two buffers on their leaf nets, and swaps the cells of the
  paths that still miss to SLVT. It runs no setup repair, because the
  repair's placement estimate on the long nets it touches made the status
  counter's path fail in the session. The second round had left -36.5 ps
  (TNS -0.87 ns, 109 endpoints, `runs/eco-rounds.rst`). What remains are
  `lane_line` and `read_granted_two` registers with too little slack on
  their own outputs for a delay, behind the fan-out of context 10's `busy`,
  and the contexts' `check_failed`, read from history bank 7, which is
  clocked about 80 ps after them.
- Power and IR at the specified load. The workload keeps every context
  busy in 95.9% of its window, and sign-off takes its power over that window
  alone (`runs/workload-every-context-busy.rst`). On the final database of
  the current RTL a partial sign-off run gives 79.8 mW (68.0 mW with the
  earlier program) and a static drop of 1.02% on VDD and 1.07% on VSS at
  that power, 1.25% and 1.33% at 1.25 times with each SRAM at its stated
  power (`make ir-maps`, `runs/port-reset-credit.rst`). `make signoff` has
  not been run on it.
- The prefetch rate has little margin (DR-24, fixed in the scheduler at
  `dfb5959`). With the workload that keeps every context busy, the default
  seed gives 2,000 prefetches per 1,000 cycles, but three of seeds 0 to 199
  give 1,990 to 1,998 (`runs/workload-every-context-busy.rst`). The earlier
  program gave 1,997 or 1,999 on ten of seeds 1 to 400
  (`runs/workload-idle-reasons.rst`). The sign-off gate simulation, which
  runs the workload from three random starts and all ones, has not run the
  new program yet.
- Two mutants survive the sign-off command's bench because no port can show
  them (`doc/plan.rst`, Testbench): an ASID bit inverted at ingress (4 in
  the current draw) and a context's clock-gate enable stuck at 1 (109),
  which `make bench` catches with `tb/gate_checks.sv`. The three survivors
  of the second draw (`--seed 2`) show at no port either, and `make bench`
  catches them with `tb/internal_checks.sv` in the states run (the
  selection after a flush, a release in PAUSE) and in every run (bank 7's
  enable). On seeds 0 to 129 the PAUSE case reached contexts 0 and 1 every
  time, context 2 on about half the seeds and no higher context
  (`doc/plan.rst`, Mutants).
- The detailed route of the block needs 1 to 3 hours on twelve
  threads, depending on the host, and peaks at 43 to 46 GB of the
  machine's 48. The first iteration's violations are mostly on M2, where
  pin access in the dense rows starts them (`runs/route-dr24.rst`,
  `runs/route-rebuild.rst`).
- Hand-off: the LEF has not been routed to in a chip top, and the flow's own
  GDS (`make gds`, which sign-off reads) still carries the clock corridor's
  placement blockages on 31/0, a layer outside the platform's map. The
  hand-off GDS leaves them out (`runs/handoff-routed.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the testbench with the RTL's assertions and the clock-gate checks
(`make bench`), the sign-off command's lock, design, bench, mutant and
coverage checks on the RTL, the four-state reset simulation of the synthesized netlist
with its bad input, the flow from synthesis through placement, the sign-off
command's early checks on the placed database, and the placement check with
its bad inputs. The steps run four at a time, so the flow through
placement bounds the time. CI took 29 minutes at `f6836ee`, and a rehearsal
in a clean clone with an empty HOME 27 minutes at `56c4abf` (synthesis 462 s,
global placement 735 s, placement 196 s), 29.7 minutes at `f5d86c5` beside
`make signoff`, 26.2 minutes alone at `bd250d9` (synthesis 385 s, global
placement 766 s, placement 188 s), 27.3 minutes at `88dbc9b` beside
`make signoff`, and 37.4 minutes at `73eb7a2` beside the detailed route. On a
slower host it took 54.7 minutes at `d03f8e4` and 64.0 minutes at `5a56a58`,
each beside the flow's tree and global route stages, and 64.1 minutes at
`8c6294a` (synthesis 852 s, global placement 1,793 s, placement 604 s),
half of it beside the flow's swap and ECO setup stages. Under the test's parallel make,
ORFS ran its synthesis twice side by side, because its netlist and SDC share
one rule. Its make now runs serially, and synthesis alone then took 354 s
with the same netlist. CI stays above the 20 minutes aimed at, and global
placement, at 12 to 14 minutes, is most of the rest. Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator, with the RTL's assertions, the clock-gate checks of `tb/gate_checks.sv` and the count of idle L2 port cycles by reason of `tb/idle_reasons.sv` and the workload's count of cycles with every context busy of `tb/context_busy.sv` and the checks of `tb/internal_checks.sv` on the selection at a flush, releases outside REPLAY and the SRAM enables, and runs every run; `PLUSARGS=+seed=N` draws another stimulus and `POWERUP_SEED=N` starts the unreset flops and the SRAM models from random values |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the flow stages up to placement, each saving a database under `build/flow/` (placement is global placement with scan stitching, then repair and legalization) |
| `make cts`, `global-route`, `route`, `eco`, `final`, `gds` | the clock trees of SLVT buffers, balanced by measured arrival, with the chains regrouped by clock leaf; in a second session a bounded setup repair, threshold swaps on paths near failing and hold repair at SS, TT and FF; global routing on M2 to M7; detailed routing with antenna repair (on `ROUTE_THREADS`, default 12); the ECO on the routed database (threshold swaps to SLVT on paths near failing, which keep every wire), then setup and slew repair at SS alone (`flow/eco_setup.tcl`) and the routing ECO (`flow/eco_route.tcl`: slew and hold repair at SS, TT and FF, legalization and the changed nets routed again); a second round on the routed database in `build/flow/eco_round_2/` (`flow/eco_extract.tcl`, the setup repair with placement estimates for the nets it adds, `flow/eco_setup_round.tcl`, and the routing ECO); a third round in `build/flow/eco_round_3/` with clock delays at capture registers and threshold swaps in place of the setup repair (`flow/eco_setup_skew.tcl`); the nets that the rounds left without a wire routed on their own (`flow/eco_open_nets.tcl`); fill and the final database; and the GDS (`make final-picture` draws the unit map, `make final-wires-picture` the routed wires) |
| `make clock-report` | the clock arrival at SS by group (SRAMs, each kind of gated branch, free and port registers) on `CLOCK_DB` (default the tree stage's database), as the tree and global-route stages report it |
| `make setup-classes` | the failing setup endpoints at SS on `CLASS_DB` (default the tree stage's database; `CLASS_PARASITICS=global_routing` after global route), counted by launching and capturing register with their worst slack and mean clock skew |
| `make handoff` | the hand-off views under `build/handoff/` from `build/flow/6_final.*` alone: GDS, LEF, late and early Liberty at the slow and fast corners (each corner in sessions of its own), netlists with and without physical cells, SPEF of each corner and the SDC of each mode |
| `make handoff-check`, `handoff-check-bad` | reads each view back in a session of its own and compares the abstract's port timing in a one-instance top with the block's netlist and SPEF, with bad cases in `tests/cases/handoff_check/` |
| `make signoff` | every stage to GDS, then the full `signoff run` and every own check below, those that do not read the command's results beside it; it fails if any step fails |
| `make check-placed`, `check-placed-bad` | holds the placed design and the flow settings to the floorplan and scan targets, and shows that the check fails on each bad case in `tests/cases/placed_check/` |
| `make check-final`, `check-final-bad` | the SLVT share (at most 25%), the starting utilization against 52%, the outline's 1.5:1 ratio and a wire on every signal net of two or more pins on the final database, with bad cases in `tests/cases/final_check/` |
| `make wire-ratio` | the extraction's wire capacitance against the placement estimate's on every net of the final database, by net size |
| `make scan-shift`, `scan-shift-bad` | an Icarus simulation that shifts a pattern through every scan chain of the final netlist, with a broken and a shortened chain in `tests/cases/scan_shift/` |
| `make four-state`, `four-state-bad` | an Icarus simulation of the synthesized netlist in which no control output may be unknown after reset, with a bad case in `tests/cases/four_state/` |
| `make ir-maps`, `ir-maps-bad` | maps of each rail's static drop at 1.25 times the workload's power, with each SRAM at its stated power, from the sign-off run's voltage files, held to 3%, with bad cases in `tests/cases/ir_maps/` |
| `make activity` | the `workload` run with the counters of `tb/activity_probe.sv` bound into the RTL: records, prefetches, busy contexts and SRAM accesses per cycle |
| `make power-groups`, `power-groups-bad` | the sign-off run's power by group (SRAMs, clock, registers, logic, leakage), each held to sign-off's own figure, with a bad case in `tests/cases/power_groups/` |
| `make bump-sources` | writes the bump feed points from the power grid; `signoff/frontage_ipf.sources.toml` must equal the result |
| `make views` | the run-time SRAM views with internal and leakage power set to zero |
| `make early` | the sign-off command's constraint and tap checks on the placed database |

A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder outside the checkout.

## Tools

The project needs the machine's `signoff` command (the sign-off, whose
verdict alone counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog and KLayout. ORFS runs synthesis only, and every later stage is our
own Tcl under `flow/`. The checks under `scripts/` stand beside the sign-off
command for what it does not measure; they do not repeat its checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for kit cells and macros |
| `model/` | the reference model |
| `tb/` | the testbench and the SRAM simulation models |
| `constraints/` | the SDC of each mode |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/` | our own checks (placement, final database, scan shift, four-state, IR maps) and the SRAM view script |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | bad inputs for our own checks |
