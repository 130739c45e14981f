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

The routed layout of release 1.3 (run l04: banks in four mirrored pairs, lanes on the west edge,
engine port on the east), drawn by `make picture` and copied to `doc/layout.png`.

This is release 1.3, power and area recovery on one new layout. Release 1.2.1's sign-off put
25.7 mW of its 68.49 mW at 941.176 ps in the SRAMs' clock pins, which the kit's views charge on
every edge while a bank is accessed in about 5% of the cycles (run l01). Each of the nine SRAMs
now has a clock gate of its own, opened by one register per SRAM that holds a superset of the
next cycle's access and leaves out `vec_ready` and the resets (design review rows P1 and P2). This
is the RTL's one change since release 1.1 (commit aac2d40); the ports, registers, bank schedule
and latency are unchanged. The hold cells now go where hold is missed: the repairs before routing
mend only real misses, and the ECO stage on the sign-off's extraction takes its margin from the
gap that it measures between its own and the sign-off's hold timing (row P4). The outline stays
release 1.1's as numbers, with the new netlist starting at 52.009% (row P5). `scan_in` and
`scan_out` are not timed in the functional mode, on the equivalence proof of the final netlist
under `scan_en` = `test_mode` = 0 (design review, the paragraph on the scan ports).

`make signoff` in a fresh clone of commit ccecf11, beside the lock and with an empty build
folder, rebuilt the layout of run l04 to the same final DEF (md5 841d51d4...) and gave `SIGNOFF
PASS` with the release bars under `esc` (31 passed, every fault planted and caught, the views
rebuilt, the figures within the record) and under `esc_1250` (29 passed), and every own check
passed, the equivalence proof on the final netlist included (run l05, 43 minutes). Release 1.3
is that commit; the commits after it change documents only. Power at TT on the workload run is
44.24 mW at 941.176 ps and 51.02 mW at 800 ps, 35.4% and 36.1% below release 1.2.1, and the
layout has 386 hold cells against 1,919 (`runs/l04_l05_release.rst`). CI (`.ci/run` with an empty
HOME in a fresh clone of 81b9197) passed 8 of 8 steps in 14 minutes.

Release 1.2 still builds: `make release-1.2` extracts release 1.2.1's commit (aa01f87) into
`build/releases/1.2`, runs its own Makefile there and checks the final DEF against release 1.2's
checksum (4457a40e...); a DEF with one cell moved does not match. It ran once for this release
and matched, in 4 minutes 17 seconds. Releases 1.0 and 1.1 build the same way from commit
d29b0dc (`make release-1.1`, checksums d45c3d1b... and 04d0389a..., last run for release 1.2).
Neither is part of `make signoff`.

Release 1.2 added the 1.25 GHz grade: one layout closed at 800 ps and signed off under `esc`
(941.176 ps) and `esc_1250` (800 ps), the ready flop on a clock buffer of its own, and the ECO
stage on the sign-off's extraction (`runs/g01_speed_grade.rst`). Release 1.2.1 made every bench
test drive the statement's clocks at either core period (`runs/g06_bench_at_grade.rst`).

The placed design has 31,876 cells against the statement's estimate of about 50,000, because the
complete RTL at its largest write buffer depth is smaller than the plan estimated (`doc/plan.rst`,
Trial synthesis and As built); no logic was added to reach a size. SRAM timing, power and IR drop
rest on typical-only views and the specification's macro powers, so they are estimates.

## Targets and results

Both columns are the same layout (run l04, rebuilt by the release run l05 to the same final DEF);
a figure that does not depend on the clock is given once. Release 1.2.1's figure (run g07, same
layout as g03) stands beside release 1.3's where this release set out to move it.

| target (statement of work; grade limits) | limit | 941.176 ps, `esc` | 800 ps, `esc_1250` | source |
|---|---|---|---|---|
| power at TT, workload run | at most 51.4 / 59.9 mW (25% below release 1.2.1) | 44.24 mW (release 1.2.1: 68.49) | 51.02 mW (release 1.2.1: 79.80) | sign-off, power |
| of which the SRAMs' clock pins | | 1.46 mW (25.72) | 1.47 mW (30.26) | `make power-groups` |
| hold cells | at most 1,200 | 386 (release 1.2.1: 1,919) | same | `make cells` |
| hold cells by class: `vec_` outputs, scan hops, SRAM inputs, register to register, other ports | 100, 200, 582, 248, - | 0, 10, 104, 177, 95 (504, 490, 582, 248, 95) | same | `make cells` |
| placed cells, standard-cell area | about 50,000 | 31,876, 6,250.5 um2 (33,256, 6,334.0 um2) | same | sign-off, size; `make cells` |
| setup at SS, TT and FF, both modes, 5% OCV, 10% on the SRAMs' delays and checks | 0 ps | WNS +81.0 ps (lane input `lane3_data[3]`, func, SS; `vec_ready` +159.2 ps; `vec_` outputs +182.3 ps) | WNS +18.1 ps (`vec_ready`, func, SS; `vec_` outputs +41.1 ps) | sign-off, slack |
| hold at SS, TT and FF, both modes | 0 ps | WNS +2.1 ps (func and shift, FF); `vec_` outputs +26.6 ps | WNS +2.1 ps (func and shift, FF); `vec_` outputs +26.6 ps | sign-off, slack |
| engine port delay, each way | 612 ps | 612 ps | 612 ps | sign-off, sdc |
| core clock skew at SS / FF | 80 ps | 70.9 / 53.9 ps (68.2 / 53.9 ps among registers) | same | `make clock-targets` |
| SRAM clock lead on the median register at SS / FF, pin slew at SS | about 50 ps, 60 ps | 50.3 to 56.0 / 29.7 to 37.7 ps (bank 7: 38.2 / 24.9 ps), 37.1 to 38.1 ps | same | `make clock-targets` |
| clock pin slew at SS (the sign-off holds it at TT) | 60 ps | 53.6 ps (`scan_lockup_0`) | same | `make clock-targets` |
| core insertion delay at SS | 350 ps | 305.3 ps | same | `make clock-targets` |
| lane clock insertion at SS / FF | 120 ps | 76.7 to 81.9 / 42.8 to 45.1 ps | same | `make clock-targets` |
| lane spread over the capture flops at SS / FF | 15 ps | 4.4 / 3.4 ps at most | same | `make clock-targets` |
| lane data-to-clock mismatch, every bit, SS / FF | 60 ps | 15.7 / 8.1 ps at most | same | `make clock-targets` |
| last report word at the pins to the slot's first vector | 20 cycles | 17 cycles | 17 cycles | bench workload, seed 1 |
| drain rate with ready high | 1 vector per cycle | 1.000 | 1.000 | bench workload |
| words dropped at full-rate ingress under half-duty ready | 0 | 0 | 0 | bench workload |
| SLVT share of cells | 28% | 10.0% (3,196 of 31,876) | same | `make vt-share` |
| starting utilization, aspect | 52%, 1.5:1 taller than wide | 52.0% (52.009%), 1.500 (149.4 x 224.1 um) | same | floorplan log; `make check-layout` |
| die area (outline goal of both limits) | 34,300 um2 | 34,283.8 um2 (151.5 x 226.3 um) | same | sign-off, goals |
| signal routing layers | M1 to M7 | M2 to M7 | same | sign-off, routing |
| static IR drop per rail, with the grade's SRAM powers | 2% | VDD 0.63%, VSS 0.72% | VDD 0.74%, VSS 0.84% | sign-off, ir |
| DRC, LVS | clean | pass | pass | sign-off, decks |
| full scan | 16 chains | 16 chains of 704 or 705 flops | same | `make scan-shift` |
| flow against sign-off, final layout: setup at SS / hold at FF (func) | | | 16.1 / 4.2 ps against 16.3 / 4.2 ps | `make timing-compare` |

## Open items

These are known and not closed; none is a sign-off miss.

- Bank 7's SRAM clock leads the median register by 38.2 ps at SS (24.9 ps at FF) against about
  50 ps for the other SRAMs: the best of the twelve tap and delay buffer candidates that the
  tree stage tried for it came no nearer (run l03). Its inputs take a few more hold cells; the
  SRAM input class (104) stays under release 1.2's 582.
- The ECO stage's hold margin (2.5 ps in l04) is the largest gap between its own and the
  sign-off's hold slack on the sign-off's worst hold paths of the routed layout, 35 a corner;
  ends outside them are taken to show no larger gap. Hold at sign-off ends at +2.1 ps (FF),
  against +9.1 ps in release 1.2 with its 10 ps margin.
- A bank's clock gate is open in 6.4% of the workload's cycles at 941.176 ps against 5.2% with
  `ce_in` high: the enable leaves out the ready flop, so a read waiting for ready keeps the gate
  open, and an offered slot opens it without the room check (run l02).
- The output clock step of the tree stage (a delay buffer on a `vec_` output gate's clock where
  setup at SS and hold at FF gain) chose no buffer in l04: every gate's worst output missed setup
  on estimated wires before repair, and a later clock would have been later than the latest
  register. The `vec_` outputs took no hold cell because the repairs before routing no longer pad
  ends that meet hold.
- `scan_in`'s crossings into the lane and register port clocks (where chains 0 to 3 and the
  register port's chain start) keep the scan clock's 10 ns as their bound in `func`, since the
  sign-off requires a bound on every crossing; into `clk_core` registers `scan_in` is not timed.
  The sign-off records the bounds as `max_delays_ns` 11.74 under `esc_1250`.
- The sign-off's `rtl` check leaves 25 registers of the parser's CRC on random cycles (24 in
  release 1.2). The scan ports' exception does not rest on it: the sign-off's `equiv` check proves
  those registers' next states against the synthesized netlist, and the project's proof covers
  the outputs (design review).
- The SRAM simulation models take the core period from `+period_ns`; without it (four-state and
  scan shift runs) they take the 10 ns scan clock, which loosens their access check there. Built
  with `--x-initial unique` and run with a random reset value, Verilator can fire the wrappers'
  gate assertion at time 0 (one of three seeds), before any rising edge; the sign-off runs the RTL
  bench from zeros and has no wrapper at gate level.
- The twelve bench runs took 59 s under `esc` and 48 s under `esc_1250` inside the release run's
  sign-off (run l05; 50 and 44 s in l04), over its 40 s guide; the SRAM models' checks added
  about 15% of CPU time on a quiet machine (30.4 s against 26.5 s at 941.176 ps). The sign-off
  notes it.
- The layout of commit 3b44ee7 (run l03, t4) passed both sign-offs but had 62.1 ps of clock pin
  slew at SS behind one RTL clock gate; the tree stage now buffers such a gate (53.6 ps worst
  in l04). The sign-off holds the 60 ps at TT only, `make clock-targets` reports SS and FF for
  information and does not fail on it.
- The workload run's slot latency depends on where the lanes' random phases put a slot's last
  byte against the core edge. The sign-off's run (seed 1) prints 17 cycles at both clocks; over
  seeds 1 to 12 release 1.2.1's workload gave 18 at 7 seeds at 800 ps and at 1 seed at 941.176 ps
  (run g06), so 18 is the worst seen, within the limit of 20. The gates do not touch the data
  path, and the seed sweep was not repeated for release 1.3.
- The `registers` sweeps that step a counter clear and a W1C write against the event that sets
  the same bit move the report 1 ns at a time, while the event moves with the lane receiver's
  pair writes (2.125 or 2.5 core cycles). The case of both in the same core cycle is therefore
  not certain to be met at either clock; the sweeps check that both outcomes come, in order.
- At 941.176 ps the lane reset sweep runs at four of the sixteen phases that the 16:17 ratio
  gives, a quarter cycle apart, as its reset steps are; at 800 ps it runs at all four.
- The timeout run tries the cycles around a report's end with the last byte on a rising edge,
  at the one phase against the core edge that the run's lanes happen to have.
- In `shift` mode the reset wires keep the statement's 941.176 ps bound at both grades
  (`constraints/shift.sdc`), since no core clock runs there.
- The port budgets count from the register whose clock arrival is nearest the mean over the
  corners, so a change anywhere in the layout can move every port path's margin by about 1 ps
  with no path changed.
- The ready flop is clocked ahead of the core registers at SS, listed under
  `[[timing.offset]]`; its tap is chosen at the tree stage by the flow.
- The project's own equivalence proof (mode replace, registers free) is slow to refute a wrong
  netlist (no answer on release 1.0's netlist against the new RTL after 37 minutes in release
  1.1), so its bad input is one changed gate.
- Releases 1.0, 1.1 and 1.2, and the synthesis (which takes release 1.1's constraints from its
  commit), build only in a clone that has the release commits in its history; `.ci/run` fetches
  the history of a shallow clone.
- Three mutants survive at both grades: lane 3's clock inverted at its multiplexer, the
  unpacker's write-valid reset and the parser's return to idle after a report's last word.
  Protocol models (section Mutants that no port shows) gives the case tried for each and why no
  port shows it. The mutants check passes with 28 of 30 and 19 of 20 (one set aside by the
  sign-off's rule: a bank's `ce_in` stuck at 1). A mutant that keeps an SRAM clock gate open
  more often would change power alone, which no test sees.
- Spare cells for metal-only changes are left for a later release (design review row P3).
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
| `make synth-check` | that netlist compared with release 1.3's (md5 1eaf8af9...) |
| `make place` | the placed layout, timing summary and picture in `build/flow/place_report/` |
| `make route` | the routed layout in `build/flow/detail_route/` |
| `make parasitics` | the sign-off's extraction and timing of the routed layout under `esc_1250` (slack alone), which the ECO stage repairs on |
| `make final`, `make all` | the final layout, GDS and netlist in `build/flow/final/`, and the views |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC for `func` at both grades (`esc_func.sdc`, `esc_func_1250.sdc`) and `shift`; `make views-commit` copies the LEF and Liberty to `views/` |
| `make view-check` | the Liberty models against the block's own port timing at SS and FF |
| `make timing-compare` | the flow's worst slacks of the final layout on its own extraction beside the sign-off's |
| `make release-1.1` | releases 1.0 and 1.1 rebuilt from commit d29b0dc, their final DEFs checked against the releases' checksums |
| `make release-1.2` | release 1.2.1 rebuilt from commit aa01f87, its final DEF checked against release 1.2's checksum (4457a40e...) |
| `make cells` | placed cells by class and hold cells by class on the final layout (`flow/report_cells.tcl`) |
| `make power-groups` | the sign-off's power by group and each SRAM's `ce_in` duty and clock activity, for both configurations (after `make signoff`) |
| `make bench-cases` | the bench's lane reset and timeout sweeps and its stalls run in the simulator at both core periods, on the RTL and on a bad input each (`tests/cases/`) that must fail them |
| `make signoff` | everything from a clean tree, then the whole sign-off with the release bars under `esc` and `esc_1250`, and the project's own checks |
| `make model` | the Murphi protocol models, the SRAM clock gates' rule among them (outside CI; needs the `rumur` package) |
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
