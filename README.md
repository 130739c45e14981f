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

The routed layout of release 1.4 (run m01: banks in four mirrored pairs, lanes on the west edge,
engine port on the east, the 72 spare clusters outlined), drawn by `make picture` and copied to
`doc/layout.png`.

This is release 1.4, a new base layout for metal-only changes. Release 1.3 had no spare cell, so
any fix after it would have needed all masks. The layout now carries 72 clusters of spare cells
(two scan flops, two NAND2, two NOR2, two inverters, an AO22, an XOR2, a strong buffer and a tie
pair each, 122.8 um2 in all), placed after global placement by a cover of the placed cells and
of the places where later stages add cells, so that every functional cell has every spare type
within 25 um. The spare flops are on the trees and
the scan chains of their domains: one pair on each lane clock, one on `cfg_clk` and the rest on
`clk_core` (design review rows M1, M2 and M5). The low byte of `ID` is now a revision field of
eight tie pairs that metal can rewire, 0x01 in this release, which is the RTL's one change
(commit 753b835, row M6); its trace on the final netlist and a gate-level read of `ID` are
checked (`make revision`, row M3). The outline stays release 1.1's, with the functional netlist
starting at 52.003% and the spares adding 0.37% of the core. The integration notes say how a
metal-only change is made on this layout (row M4).

`make signoff` in a fresh clone of commit 83a0313, beside the lock and with an empty build
folder, rebuilt the layout of run m01 to the same final DEF (md5 e6f4a89b62c413e1bc0dfd13be41f186)
and gave `SIGNOFF PASS` with the release bars under `esc` (31 passed, every fault planted and
caught, the views rebuilt, the figures within the record) and under `esc_1250` (29 passed), and
every own check passed, `make spares`, `make revision` and `make seed-sweep` among them (run m02,
44 minutes). Release 1.4 is that commit; the commits after it change documents only. The one
target missed is power: 44.79 mW at 941.176 ps and 51.66 mW at 800 ps against this release's
44.68 and 51.53 (release 1.3: 44.24 and 51.02), listed in `signoff/pending`
(`runs/m01_m02_spares.rst`). CI (`.ci/run` with an empty HOME in a fresh clone of 83a0313) passed
8 of 8 steps in 13 minutes.

Release 1.3 still builds: `make release-1.3` extracts its commit (ccecf11) into
`build/releases/1.3`, runs its own Makefile there and checks the final DEF against release 1.3's
checksum (841d51d4...); a DEF with one cell moved does not match. It ran once for this release
and matched, in 6 minutes 29 seconds.

Release 1.2.1 builds the same way from commit aa01f87 (`make release-1.2`, checksum
4457a40e..., last run for release 1.3), and releases 1.0 and 1.1 from commit d29b0dc (`make
release-1.1`, checksums d45c3d1b... and 04d0389a..., last run for release 1.2). None of them is
part of `make signoff`.

Release 1.3 gated each SRAM's clock and put the hold cells at their cause, for 35% less power
(`runs/l04_l05_release.rst`).

Release 1.2 added the 1.25 GHz grade: one layout closed at 800 ps and signed off under `esc`
(941.176 ps) and `esc_1250` (800 ps), the ready flop on a clock buffer of its own, and the ECO
stage on the sign-off's extraction (`runs/g01_speed_grade.rst`). Release 1.2.1 made every bench
test drive the statement's clocks at either core period (`runs/g06_bench_at_grade.rst`).

The placed design has 32,914 cells (936 of them spares) against the statement's estimate of about 50,000, because the
complete RTL at its largest write buffer depth is smaller than the plan estimated (`doc/plan.rst`,
Trial synthesis and As built); no logic was added to reach a size. SRAM timing, power and IR drop
rest on typical-only views and the specification's macro powers, so they are estimates.

## Targets and results

Both columns are the same layout (run m01, rebuilt by the release run m02 to the same final DEF);
a figure that does not depend on the clock is given once. Release 1.3's figure (run l04) stands
beside release 1.4's in parentheses for power, cells, area, hold cells and the spares.

| target (statement of work; grade limits; release 1.4) | limit | 941.176 ps, `esc` | 800 ps, `esc_1250` | source |
|---|---|---|---|---|
| power at TT, workload run | at most 44.68 / 51.53 mW (1% above release 1.3) | 44.79 mW (44.24), pending | 51.66 mW (51.02), pending | sign-off, power |
| of which the spare cells' own | | 0.19 mW | 0.22 mW | `make power-groups` |
| spare clusters, cells, area | about 2% of the cell area, 100 to 150 um2 | 72, 936, 122.8 um2 (none) | same | `make spares` |
| spare reach from every functional cell, each type | 25 um | 24.9 um | same | `make spares` |
| spare flops on `clk_core`, `cfg_clk`, each lane clock | | 134, 2, 2 | same | `make spares` |
| hold cells | at most 1,200 | 413 (386) | same | `make cells` |
| hold cells by class: `vec_` outputs, scan hops, SRAM inputs, register to register, other ports | 100, 200, 582, 248, - | 2, 8, 118, 185, 100 (0, 10, 104, 177, 95) | same | `make cells` |
| placed cells, standard-cell area | about 50,000 | 32,914, 6,378.2 um2 (31,876, 6,250.5 um2) | same | sign-off, size; `make cells` |
| setup at SS, TT and FF, both modes, 5% OCV, 10% on the SRAMs' delays and checks | 0 ps | WNS +80.9 ps (lane input `lane2_data[3]`, func, SS; `vec_` outputs +190.3 ps) | WNS +12.3 ps (`vec_ready`, func, SS; `vec_` outputs +49.2 ps) | sign-off, slack |
| hold at SS, TT and FF, both modes | 0 ps | WNS +2.1 ps (func and shift, FF, an SRAM address); `vec_` outputs +18.2 ps | WNS +2.1 ps (func and shift, FF, an SRAM address); `vec_` outputs +18.2 ps | sign-off, slack |
| engine port delay, each way | 612 ps | 612 ps | 612 ps | sign-off, sdc |
| core clock skew at SS / FF, spares included | 80 ps | 72.4 / 52.4 ps (71.7 / 50.1 ps without the spares) | same | `make clock-targets` |
| SRAM clock lead on the median register at SS / FF, pin slew at SS | about 50 ps, 60 ps | 48.6 to 53.8 / 30.0 to 37.6 ps (bank 4: 35.7 / 17.6 ps), 37.0 to 38.7 ps | same | `make clock-targets` |
| clock pin slew at SS, func and shift | 60 ps | 57.3 ps (a lane 0 FIFO pointer flop) | same | `make clock-targets` |
| core insertion delay at SS | 350 ps | 310.5 ps | same | `make clock-targets` |
| lane clock insertion at SS / FF | 120 ps | 77.3 to 83.4 / 43.3 to 45.6 ps | same | `make clock-targets` |
| lane spread over the capture flops at SS / FF | 15 ps | 4.0 / 3.2 ps at most | same | `make clock-targets` |
| lane data-to-clock mismatch, every bit, SS / FF | 60 ps | 17.9 / 9.3 ps at most | same | `make clock-targets` |
| last report word at the pins to the slot's first vector | 20 cycles | 17 cycles (18 at worst over seeds 1 to 12) | 17 cycles (18 at worst) | bench workload; `make seed-sweep` |
| drain rate with ready high | 1 vector per cycle | 1.000 | 1.000 | bench workload |
| words dropped at full-rate ingress under half-duty ready | 0 | 0 | 0 | bench workload |
| `ID` and its revision on the final netlist | 0x45534301, revision 0x01 | 0x45534301, traced to the ties | same | `make revision` |
| SLVT share of cells | 28% | 9.5% (3,122 of 32,914) | same | `make vt-share` |
| starting utilization, aspect | 52%, 1.5:1 taller than wide | 52.0% (52.003%; 52.37% with the spares), 1.500 (149.4 x 224.1 um) | same | floorplan log; `make check-layout` |
| die area (outline goal of both limits) | 34,300 um2 | 34,283.8 um2 (151.5 x 226.3 um) | same | sign-off, goals |
| signal routing layers | M1 to M7 | M2 to M7 | same | sign-off, routing |
| static IR drop per rail, with the grade's SRAM powers | 2% | VDD 0.55%, VSS 0.52% | VDD 0.65%, VSS 0.61% | sign-off, ir |
| DRC, LVS | clean | pass | pass | sign-off, decks |
| full scan | 16 chains | 16 chains of 713 or 714 flops | same | `make scan-shift` |

## Open items

These are known and not closed.

- Power misses this release's target by 0.13 mW at 800 ps (51.66 mW against 51.53) and 0.11 mW
  at 941.176 ps (44.79 mW against 44.68), a pending row (`signoff/pending`; the sign-off's own
  power check passes against the limits). The spare flops' clock pins take 0.22 mW and the tree
  branches to 67 core pairs spread over the core about 0.4 mW. Of three attempts, hanging the
  pairs on existing leaves after the tree met the power (51.44 mW) but spread the core skew to
  102 ps or more against 80; the release layout keeps the tree built to every spare (run m01).
- Bank 4's SRAM clock leads the median register by 35.7 ps at SS (17.6 ps at FF) against about
  50 ps for the others: on this layout's tree no net within 130 um was early enough (bank 7,
  release 1.3's short one, now leads by 50.8 ps). Its inputs take a few more hold cells; the
  SRAM input class (118) stays under its budget of 582.
- The spare reach is 24.9 um at worst against 25 um (a lane 3 data delay cell to the nearest
  tie-low), and the core skew 72.4 ps against 80 and the worst clock pin slew 57.3 ps against 60
  at SS. All pass, with little room for a base change that moves them.
- The inputs of the SRAM clock gates, driven by a tap up to 130 um away, read up to 67 ps of slew
  at SS; `make clock-targets` reports them for information, since they are no register's clock
  pin. The gates' outputs and the SRAM clock pins read 38.7 ps at most.
- No simulation drives a spare gate, since nothing loads their outputs; `make spares` checks them
  by structure and the scan shift covers the spare flops.
- The ECO stage's hold margin is the largest gap between its own and the sign-off's hold slack on
  the sign-off's 35 worst hold paths a corner; ends outside them are taken to show no larger gap.
  Its repair round repeats while its own extraction shows a miss, up to three times.
- `scan_in`'s crossings into the lane and register port clocks keep the scan clock's 10 ns as
  their bound in `func`, since the sign-off requires a bound on every crossing; into `clk_core`
  registers `scan_in` is not timed.
- The sign-off's `rtl` check leaves 24 registers of the parser's CRC on random cycles. The scan
  ports' exception does not rest on it: the sign-off's `equiv` check proves those registers'
  next states against the synthesized netlist, and the project's proof covers the outputs
  (design review).
- A bank's clock gate is open in 6.4% of the workload's cycles at 941.176 ps against 5.2% with
  `ce_in` high (release 1.3, run l02): the enable leaves out the ready flop.
- The SRAM simulation models take the core period from `+period_ns`; without it (four-state and
  scan shift runs) they take the 10 ns scan clock. Verilator with a random reset value can fire
  the wrappers' gate assertion at time 0; the sign-off runs the RTL bench from zeros.
- The twelve bench runs took 55 to 71 s inside the sign-offs of runs m01 and m02, over the
  sign-off's 40 s guide (a note).
- The workload's slot latency depends on the lanes' random phases: 17 cycles at seed 1, 18 at
  worst over seeds 1 to 12 at both clocks (`make seed-sweep`), within the limit of 20.
- The `registers` sweeps that step a counter clear and a W1C write against the event that sets
  the same bit move the report 1 ns at a time, so the case of both in one core cycle is not
  certain to be met at either clock; the sweeps check that both outcomes come, in order.
- At 941.176 ps the lane reset sweep runs at four of the sixteen phases that the 16:17 ratio
  gives; at 800 ps it runs at all four. The timeout run tries one lane phase a run.
- In `shift` mode the reset wires keep the statement's 941.176 ps bound at both grades.
- The port budgets count from the register whose clock arrival is nearest the mean over the
  corners, so a change anywhere can move every port path's margin by about 1 ps.
- The ready flop is clocked ahead of the core registers at SS, listed under `[[timing.offset]]`.
- The project's own equivalence proof (mode replace, registers free) is slow to refute a wrong
  netlist, so its bad input is one changed gate.
- Releases 1.0 to 1.3, and the synthesis (which takes release 1.1's constraints from its commit),
  build only in a clone that has the release commits in its history; `.ci/run` fetches the
  history of a shallow clone.
- Mutants: 28 of 30 and 19 of 20 caught under `esc_1250` (one set aside by the sign-off's rule); the survivors are lane 3's clock inverted at its multiplexer, the unpacker's write-valid reset and the parser's return to idle after a report's last word, as in release 1.3. Protocol models (section Mutants that no port shows) gives the case tried
  for each survivor and why no port shows it.
- Hold repair after the clock tree uses the HB delay cells, which the flow's cell list otherwise
  bars; only that repair step allows them.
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
| `make synth-check` | that netlist compared with release 1.4's (md5 c674d67f...) |
| `make place` | the placed layout, timing summary and picture in `build/flow/place_report/` |
| `make route` | the routed layout in `build/flow/detail_route/` |
| `make parasitics` | the sign-off's extraction and timing of the routed layout under `esc_1250` (slack alone), which the ECO stage repairs on |
| `make final`, `make all` | the final layout, GDS and netlist in `build/flow/final/`, and the views |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC for `func` at both grades (`esc_func.sdc`, `esc_func_1250.sdc`) and `shift`; `make views-commit` copies the LEF and Liberty to `views/` |
| `make view-check` | the Liberty models against the block's own port timing at SS and FF |
| `make timing-compare` | the flow's worst slacks of the final layout on its own extraction beside the sign-off's |
| `make release-1.1` | releases 1.0 and 1.1 rebuilt from commit d29b0dc, their final DEFs checked against the releases' checksums |
| `make release-1.2` | release 1.2.1 rebuilt from commit aa01f87, its final DEF checked against release 1.2's checksum (4457a40e...) |
| `make release-1.3` | release 1.3 rebuilt from commit ccecf11, its final DEF checked against release 1.3's checksum (841d51d4...) |
| `make spares` | the spare clusters of the final layout against the spares stage's manifest: cells by type, ties, clocks, chains and reach, with two bad inputs |
| `make revision`, `make revision-pairs` | the trace of `ID`'s revision bits to their ties on the final netlist, gate-level reads of `ID`, and the pairs side by side, each with its bad inputs |
| `make seed-sweep` | the workload's slot latency at seeds 1 to 12 at both core periods, within 20 cycles |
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
Items left open stand in `signoff/pending` (this release: the power target) or `tb/pending`.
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
