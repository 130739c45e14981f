# Cherrystone-ESC: error-sample collector

`esc` is the error-sample collection and transpose unit of a G.fast vectoring engine for a
16-port distribution point (212 MHz profile, 4,096 tones). Four source-synchronous DDR lanes
from the modem die carry the clipped, decimated error reports of each downstream sync symbol,
one line at a time. The block checks and unpacks them, collects a sync symbol in eight SRAM
banks, and drains it transposed to the adaptation engine: one 512-bit vector of all 16 lines
per core cycle, tagged with the tone number, the sync count and each line's probe element.
It is laid out flat in ASAP7 with nine SRAM macros, and one layout is signed off at two core
clocks: the statement's 1.0625 GHz (941.176 ps, configuration `esc`) and a 1.25 GHz grade
(800 ps, configuration `esc_1250`) for chips whose PLL runs faster.

![Layout](doc/layout.png)

The routed layout of release 1.2 (run g03: banks in four mirrored pairs, lanes on the west edge,
engine port on the east), drawn by `make picture` and copied to `doc/layout.png`.

This is release 1.2.1. It changes only the testbench, so that every test drives the statement's
clocks at either core period: the lanes at 500 MHz DDR with data valid 150 ps either side of
each edge, `cfg_clk` and `scan_clk` at 100 MHz, and `clk_core` from the run's period. Under
`esc_1250` all twelve runs now run at 800 ps, and the lane reset sweep of design review row E1
runs at the grade's ratio of 4 lane bytes to 5 core cycles, at all four phases that this ratio
gives (row G2 closed). The timeout run finds the cycle of a report's end from its own coarse
sweep. The bench's changes, the sweeps' outcomes at both clocks and the bad inputs that fail
them are in `runs/g06_bench_at_grade.rst`. `make signoff` in a fresh clone of commit aa01f87,
beside the lock and with an empty build folder, rebuilt release 1.2's layout to the same final
DEF (md5 4457a40e...) and gave `SIGNOFF PASS` with the release bars under `esc` (31 passed,
faults 8 of 8) and under `esc_1250` (29 passed), and every own check passed, `make
bench-cases` included (run g07, 42 minutes). Release 1.2.1 is that commit; the commits after
it change documents only, and CI (`.ci/run` with an empty HOME in a fresh clone of c1f9643)
passed 8 of 8 steps in 11 minutes.

Release 1.2 made a new layout, closed at 800 ps, from release 1.1's netlist. Synthesis keeps
release 1.1's constraints at the statement's clock, so the netlist (`make synth-check`), the
outline, the 52% start and the floorplan, pins, power grid and clock structure are release
1.1's; the grade is closed in placement, the clock tree and repair. The ready flop now has a
clock buffer of its own, so that `vec_ready` meets hold at FF with no delay cell on its D path
and setup within the 160 ps that the engine port leaves at 800 ps. The timing repair after
routing reads the sign-off's own extraction of the routed layout. `make signoff` in a fresh
clone of commit 6e5fd1a, beside the lock and with an empty build folder, gave `SIGNOFF PASS` with
the release bars under `esc` (31 passed, every fault of `signoff/esc.toml` planted and caught,
the views rebuilt, the figures within the record) and under `esc_1250` (29 passed), and every
own check passed on the same layout (run g05, 43 minutes). Release 1.2 is that commit; the
commits after it change documents and one message of `.ci/run`, and CI (`.ci/run` with an empty
HOME in a fresh clone of cf0d7fa) passed 7 of 7 steps in 12 minutes. Its final DEF is byte for byte
that of run g03 (md5 4457a40e...), whose figures are given below and which recorded
`runs/signoff.csv` for both configurations (`runs/g01_speed_grade.rst`). The RTL is release 1.1's, frozen since commit 5ef762a; a later RTL
change needs a reason from a report, a review or a failing test.

The placed design has 33,256 cells against the statement's estimate of about 50,000, because the
complete RTL at its largest write buffer depth is smaller than the plan estimated (`doc/plan.rst`,
Trial synthesis and As built); no logic was added to reach a size. SRAM timing, power and IR drop
rest on typical-only views and the specification's macro powers, so they are estimates.

Releases 1.0 and 1.1 still build from their own commits: `make release-1.1` extracts commit
d29b0dc into `build/releases/1.1` and runs its own Makefile there, which builds release 1.0 and
the functional ECO of release 1.1 on it, and then compares both final DEFs with the releases'
checksums (release 1.0 d45c3d1b..., release 1.1 04d0389a...). It is not part of `make signoff`;
it ran once for release 1.2, at commit 049955a, and both DEFs and the ECO record matched.

## Targets and results

Both columns are the same layout (run g03); a figure that does not depend on the clock is given
once. Run g07 rebuilt the same final DEF and gave the same sign-off figures, but for power, whose
activity comes from the new bench's workload run.

| target (statement of work; grade limits) | limit | 941.176 ps, `esc` | 800 ps, `esc_1250` | source |
|---|---|---|---|---|
| setup at SS, TT and FF, both modes, 5% OCV, 10% on the SRAMs' delays and checks | 0 ps | WNS +83.3 ps (`vec_ready` +159.5 ps) | WNS +6.4 ps (`vec_ready` +18.3 ps) | sign-off, slack |
| hold at SS, TT and FF, both modes | 0 ps | WNS +9.1 ps (shift, FF); +9.9 ps (func, FF) | WNS +9.1 ps (shift, FF); +9.9 ps (func, FF) | sign-off, slack |
| engine port delay, each way | 612 ps | 612 ps | 612 ps | sign-off, sdc |
| core clock skew at SS / FF | 80 ps | 75.5 / 50.2 ps (63.8 / 50.2 ps among registers) | same | `make clock-targets` |
| core insertion delay at SS | 350 ps | 288.2 ps | same | `make clock-targets` |
| lane clock insertion at SS / FF | 120 ps | 79.6 to 84.9 / 44.0 to 46.4 ps | same | `make clock-targets` |
| lane spread over the capture flops at SS / FF | 15 ps | 3.8 / 2.6 ps at most | same | `make clock-targets` |
| lane data-to-clock mismatch, every bit, SS / FF | 60 ps | 20.7 / 10.8 ps at most | same | `make clock-targets` |
| last report word at the pins to the slot's first vector | 20 cycles | 17 cycles (18 at 1 of 12 seeds) | 17 cycles (18 at 7 of 12 seeds) | bench workload, seed 1 (seeds 1 to 12 in run g06) |
| drain rate with ready high | 1 vector per cycle | 1.000 | 1.000 | bench workload |
| words dropped at full-rate ingress under half-duty ready | 0 | 0 | 0 | bench workload |
| SLVT share of cells | 28% | 10.8% (3,593 of 33,256) | same | `make vt-share` |
| starting utilization, aspect | 52%, 1.5:1 taller than wide | 52.0%, 1.500 (149.4 x 224.1 um) | same | `make check-layout` |
| die area (outline goal of both limits) | 34,300 um2 | 34,283.8 um2 (151.5 x 226.3 um) | same | sign-off, goals |
| signal routing layers | M1 to M7 | M2 to M7 | same | sign-off, routing |
| power at TT, workload run | (report) | 68.49 mW in g07 (68.43 mW in g03, 60.42 mW of it in the SRAMs) | 79.80 mW in g07 (79.74 mW in g03) | sign-off, power |
| static IR drop per rail, with the grade's SRAM powers | 2% | VDD 1.33%, VSS 0.93% | VDD 1.56%, VSS 1.09% | sign-off, ir |
| placed cells | about 50,000 | 33,256, of which 1,919 hold cells (release 1.1: 32,183 and 951) | same | sign-off, size; `flow/report_cells.tcl` |
| DRC, LVS | clean | pass | pass | sign-off, decks |
| full scan | 16 chains | 16 chains of 704 or 705 flops | same | `make scan-shift` |
| flow against sign-off, final layout: setup at SS / hold at FF (func) | | | 5.5 / 10.2 ps against 6.4 / 9.9 ps | `make timing-compare` |

## Open items

These are known and not closed; none is a sign-off miss.

- The workload run's slot latency depends on where the lanes' random phases put a slot's last
  byte against the core edge. The sign-off's run (seed 1) prints 17 cycles at both clocks; over
  seeds 1 to 12 the workload gave 18 at 7 seeds at 800 ps and at 1 seed at 941.176 ps (run g06),
  so 18 is the worst seen, within the limit of 20. The plan expected 18 at 800 ps (16.5 to 17.8
  from its budget). The bench does not yet steer the last byte to its worst phase.
- The `registers` sweeps that step a counter clear and a W1C write against the event that sets
  the same bit move the report 1 ns at a time, while the event moves with the lane receiver's
  pair writes (2.125 or 2.5 core cycles). The case of both in the same core cycle is therefore
  not certain to be met at either clock; the sweeps check that both outcomes come, in order.
- At 941.176 ps the lane reset sweep runs at four of the sixteen phases that the 16:17 ratio
  gives, a quarter cycle apart, as its reset steps are; at 800 ps it runs at all four.
- The timeout run tries the cycles around a report's end with the last byte on a rising edge,
  at the one phase against the core edge that the run's lanes happen to have.
- The twelve bench runs take about 28 s together on a quiet machine (`registers` 15 s). Inside
  the sign-off they took 50.8 s under `esc` and 38.4 s under `esc_1250` in run g07, where the
  sign-off's guide is 40 s (release 1.2: 38.9 and 37.8 s); the sign-off notes it, and gate
  simulation and mutants take longer.
- The thinnest setup margin at 800 ps (+6.4 ps) is not a functional path: `scan_in[11]` into the
  SI pin of `u_reg_port.wdata_q[31]` in `func` mode, a core-clock input at 45% of the period
  that crosses into `cfg_clk` under one core period, after five delay cells that hold in shift
  mode needs.
- The hold cells doubled against release 1.1 (1,919 against 951): 599 sit on the `vec_` outputs,
  whose clock-to-pin paths repair at 800 ps made fast enough that the zero minimum output delay
  needs one per pin, and 490 on scan hops, padded to 10 ps on the sign-off's own parasitics.
  A later clock on the output flops would save most of the first kind for setup margin that the
  outputs have (+35.8 ps at sign-off); it was not tried.
- The flow's own timer reads the output ports' setup about 23 ps worse than the sign-off (+12.6
  against +35.8 ps), because it times both corners in one session and so counts the port budgets
  from another reference register. The one-corner comparison of `make timing-compare` agrees
  within 1 ps on setup at SS and 1.1 ps on hold at FF.
- In `shift` mode the reset wires keep the statement's 941.176 ps bound at both grades
  (`constraints/shift.sdc`), since no core clock runs there; the sign-off records the two bounds
  of `esc_1250` together as `max_delays_ns` 1.74.
- The port budgets count from the register whose clock arrival is nearest the mean over the
  corners, so a change anywhere in the layout can move every port path's margin by about 1 ps
  with no path changed.
- The ready flop is clocked about 40 ps ahead of the core registers at SS, listed under
  `[[timing.offset]]`; its tap is chosen at the tree stage by the flow.
- The project's own equivalence proof (mode replace, registers free) is slow to refute a wrong
  netlist (no answer on release 1.0's netlist against the new RTL after 37 minutes in release
  1.1), so its bad input is one changed gate.
- Releases 1.0 and 1.1, and the synthesis of release 1.2 (which takes release 1.1's constraints
  from its commit), build only in a clone that has the release commits in its history;
  `.ci/run` fetches the history of a shallow clone.
- Four mutants survive: lane 3's clock inverted at its multiplexer, the probe table's busy
  guard, the unpacker's write-valid reset and the parser's return to idle after a report's
  last word. Protocol models (section Mutants that no port shows) gives the case tried for
  each and why no port shows it. The mutants check passes with 27 of 30 and 19 of 20 at both
  grades, with every run at its grade's period (run g06 at 800 ps); no other mutant survives
  at 800 ps. The case tried for the unpacker's survivor (a core reset swept over a report's
  end) ran at 941.176 ps only.
- Hold repair after the clock tree uses the HB delay cells, which the flow's cell list otherwise
  bars because the smallest drives crowd the routes; only that repair step allows them.
- The B-read room check in the transpose reader never holds a read back (the read-pipeline model
  shows it); it is kept as margin.
- SRAM timing, power and IR drop rest on the kit's typical-only views and the specification's
  macro powers.

## Building

`make` rebuilds every result from the committed files into `build/` (which may be a link to a
cache folder):

| target | result |
|---|---|
| `make synth` | the synthesized netlist `build/flow/synth/esc.v` (release 1.1's constraints from its commit by `git show`) |
| `make synth-check` | that netlist compared with release 1.1's (md5 a9d1f8cf...) |
| `make place` | the placed layout, timing summary and picture in `build/flow/place_report/` |
| `make route` | the routed layout in `build/flow/detail_route/` |
| `make parasitics` | the sign-off's extraction and timing of the routed layout under `esc_1250` (slack alone), which the ECO stage repairs on |
| `make final`, `make all` | the final layout, GDS and netlist in `build/flow/final/`, and the views |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC for `func` at both grades (`esc_func.sdc`, `esc_func_1250.sdc`) and `shift`; `make views-commit` copies the LEF and Liberty to `views/` |
| `make view-check` | the Liberty models against the block's own port timing at SS and FF |
| `make timing-compare` | the flow's worst slacks of the final layout on its own extraction beside the sign-off's |
| `make release-1.1` | releases 1.0 and 1.1 rebuilt from commit d29b0dc, their final DEFs checked against the releases' checksums |
| `make bench-cases` | the bench's lane reset and timeout sweeps in the simulator at both core periods, on the RTL and on a bad input each (`tests/cases/`) that must fail them |
| `make signoff` | everything from a clean tree, then the whole sign-off with the release bars under `esc` and `esc_1250`, and the project's own checks |
| `make model` | the Murphi protocol models (outside CI; needs the `rumur` package) |
| `make ci` | the checks of every landing (below) |

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the
sign-off command on the lock, design, bench, coverage and mutants under `esc`, and on the design
and bench under `esc_1250`, the flow through placement with its own checks of constraints (both
grades and shift), macros, supplies, floorplan and scan targets, the equivalence proof of the
synthesized netlist against the RTL, the early sign-off of the placed layout, the four-state
reset check and the bench sweeps against their bad inputs. The clone needs its history, since
synthesis takes release 1.1's constraints from its commit; `.ci/run` fetches it into a shallow
clone.

## Tools

The sign-off is the machine's `signoff` command. `signoff/esc.toml` signs the layout off at
941.176 ps with the specification's limits in `signoff/esc.limits.toml`, and
`signoff/esc_1250.toml` at 800 ps with the grade's limits in `signoff/esc_1250.limits.toml`;
both include `signoff/block.toml`, the part that they share. Only `SIGNOFF PASS` is signed off.
An item left open would stand in `signoff/pending` or `tb/pending`; this release has none.
Synthesis, place and route, simulation and the equivalence check run on the tools named in `tools/README.rst`, with their versions and the
step each runs. Pictures come from OpenROAD, the GDS merge from KLayout, the bench also runs in
Verilator, and `make model` needs rumur.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/esc.v` is the top |
| `sim/` | simulation models of the SRAMs and of the kit cells used by the wrappers |
| `tb/`, `model/` | the self-checking testbench, the reference model and the Murphi models |
| `tests/` | the project's own checks and their bad inputs (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes, and the core period of each grade (`grade_1062.sdc`, `grade_1250.sdc`) |
| `flow/` | one Tcl script per layout stage, and the reports of cells, path classes and flow against sign-off |
| `tools/` | the tool include, synthesis script and tool notes |
| `signoff/` | sign-off configuration, limits and open items |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views` |
| `eco/` | the functional ECO of release 1.1: what it changed and why, and its generated record (rebuilt by `make release-1.1`) |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `runs/` | the runs table and the records of runs that decided something |
