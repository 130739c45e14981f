# Cherrystone-ESC: error-sample collector

`esc` is the error-sample collection and transpose unit of a G.fast vectoring engine for a
16-port distribution point (212 MHz profile, 4,096 tones). Four source-synchronous DDR lanes
from the modem die carry the clipped, decimated error reports of each downstream sync symbol,
one line at a time. The block checks and unpacks them, collects a sync symbol in eight SRAM
banks, and drains it transposed to the adaptation engine: one 512-bit vector of all 16 lines
per core cycle, tagged with the tone number, the sync count and each line's probe element.
It is laid out flat in ASAP7 with nine SRAM macros, and one layout is signed off at two core
clocks: the statement's 1.0625 GHz (941.176 ps) and a 1.25 GHz grade (800 ps) for chips whose
PLL runs faster.

![Layout](doc/layout.png)

Release 1.6's routed layout (run q01, `make picture`), lanes on the west edge and the engine port
on the east, with the spare clusters outlined and the six spare clock gates boxed.

This is release 1.6, a new base layout for later metal-only changes in place of release 1.4.
The sources carry release 1.5's function (`sf_strobe` counts once per rising edge of its sampled
level) and `ID` reads 0x45534303. The `clk_core` spare flops sit behind six spare clock gates
whose enables are tied low, and the clock trees hold every pin's slew and each SRAM's clock lead
to the targets below. In a fresh clone of
{{FIG commit_1_6}}, `make signoff` gave {{FIG signoff_941}} under `esc` and {{FIG signoff_800}}
under `esc_1250`, with final DEF md5 {{FIG def_md5_1_6}} (run q02). Every release's history is in
[Cherrystone-ESC releases](doc/releases.rst).

The complete RTL places {{FIG placed_cells}} cells against the statement's estimate of 50,000,
and no logic was added to reach a size. SRAM timing, power and IR drop rest on typical-only views
and the specification's macro powers, so they are estimates.

## Targets and results

Release 1.6's figures come from run q01 under `esc` and `esc_1250` and our own checks, release
1.5's from run n01 under `esc_eco` and `esc_eco_1250`. Pairs are 941.176 / 800 ps, or SS / FF.

| target | limit | release 1.6 | release 1.5 | `make` target or sign-off item |
|---|---|---|---|---|
| power at TT, workload | 44.68 / 51.53 mW | {{FIG power_941}} / {{FIG power_800}} | 44.79 / 51.66 | power |
| setup WNS, all corners and modes | 0 ps | {{FIG setup_wns_941}} / {{FIG setup_wns_800}} | +80.9 / +11.1 | slack |
| hold WNS, all corners and modes | 0 ps | {{FIG hold_wns}} | +2.1 | slack |
| hold cells | 1,200 | {{FIG hold_cells}} | 413 | cells |
| slew at every clock-tree pin, SS | 60 ps | {{FIG tree_pin_slew}} | 57.3 (67 at SRAM gate inputs) | clock-targets |
| SRAM clock lead, SS / FF | 45 to 55 ps at SS | {{FIG sram_lead_ss}} / {{FIG sram_lead_ff}} | 35.7 to 53.9 / 17.6 to 37.6 | clock-targets |
| core skew with the spares, SS / FF | 80 ps | {{FIG core_skew_ss}} / {{FIG core_skew_ff}} | 72.4 / 52.4 | clock-targets |
| core insertion delay, SS | 350 ps | {{FIG core_insertion}} | 310.5 | clock-targets |
| lane insertion, SS / FF | 120 ps | {{FIG lane_insertion}} | 77.3 to 83.4 / 43.3 to 45.6 | clock-targets |
| lane spread, SS / FF | 15 ps | {{FIG lane_spread}} | 4.0 / 3.2 | clock-targets |
| lane data-to-clock mismatch, SS / FF | 60 ps | {{FIG lane_mismatch}} | 17.9 / 9.3 | clock-targets |
| slot latency | 20 cycles | {{FIG slot_latency}} | 17 (18 over seeds 1 to 12) | bench |
| drain rate, words dropped | 1 vector a cycle, 0 | {{FIG drain_rate}}, {{FIG dropped_words}} | 1.000, 0 | bench |
| spare reach, every type | 25 um | {{FIG spare_reach}} | 24.9 | spares |
| `ID` on the final netlist | 0x45534303 | {{FIG id_read}} | 0x45534302 | revision |
| placed cells, cell area | about 50,000 | {{FIG placed_cells}}, {{FIG cell_area}} um2 | 32,914, 6,378.2 um2 | size |
| SLVT share | 28% | {{FIG slvt_share}}% | 9.5% | vt-share |
| start utilization, die area | 52.0%, 34,300 um2 | {{FIG start_utilization}}%, {{FIG die_area}} um2 | 52.003%, 34,283.8 um2 | floorplan, size |
| static IR drop, worst rail | 2% | {{FIG ir_drop_941}} / {{FIG ir_drop_800}}% | 0.55 / 0.65% | ir |
| DRC and LVS, signal layers | clean, M1 to M7 | {{FIG drc_lvs}}, {{FIG routing_layers}} | pass, M2 to M7 | decks, routing |
| full scan | 16 chains | {{FIG scan_chains}} flops each | 713 or 714 flops each | scan-shift |
| mutants, line and branch coverage | 26 of 30, 14 of 20, 90% | {{FIG mutants}}, {{FIG coverage}} | 27 of 30, 19 of 20, 98.75%, 97.75% | mutants, coverage |

## Open items

- Release 1.4's two power rows stay in `signoff/pending` until a release 1.6 sign-off meets
  44.68 and 51.53 mW.
- No simulation opens a spare clock gate or drives an unused spare gate. `make spares` checks
  them by structure, and the shift clocks every spare flop.
- The strobe test cannot see the cycle of a reservation or of a `TIMEOUT` write. It checks that
  each outcome changes once and that a held level counts once.
- The ECO stage's hold margin is the largest gap on the sign-off's 35 worst hold paths a corner.
- In `func`, `scan_in` keeps the scan clock's 10 ns into the lane and register port clocks and is
  not timed into `clk_core` (a proof covers it).
- The sign-off's `rtl` check leaves some registers of the parser's CRC on random cycles. Its
  `equiv` check and our own proof cover them.
- A bank's clock gate is open in 6.4% of the workload's cycles against 5.2% for `ce_in`, since
  the enable leaves out the ready flop.
- The SRAM models take the core period from `+period_ns`, else 10 ns. The RTL bench starts from
  zeros, since a random reset value can fire the wrappers' gate assertion at time 0.
- The bench runs took {{FIG bench_seconds}} s inside the sign-off, against its 40 s guide.
- The slot latency depends on the lanes' phases, {{FIG seed_sweep}} over seeds 1 to 12.
- The `registers` sweeps of a clear or W1C write against its setting event step 1 ns, so both in
  one core cycle is not certain.
- At 941.176 ps the lane reset sweep meets four of the sixteen phases (all four at 800 ps), and
  the timeout run tries one lane phase a run.
- In `shift` the reset wires keep the 941.176 ps bound at both grades.
- Port budgets count from the register nearest the mean clock arrival, so any change can move
  them by about 1 ps. The ready flop is clocked early (`[[timing.offset]]`).
- Our equivalence proof is slow to refute a wrong netlist, so its bad input is one changed gate.
- Synthesis and the older releases need the release commits in the clone (`.ci/run` fetches them).
- Mutant survivors: {{FIG mutant_survivors}}.
- Hold repair after the tree uses the HB delay cells, which the flow otherwise bars.
- The reader's B-read room check never holds a read back, and is kept as margin.

## Building and sign-off

`make` builds synthesis, the layout, the GDS and the hand-off views (GDS, LEF, Liberty, netlist,
SPEF, SDC) into `build/`. `make signoff` rebuilds them from a clean tree, runs the sign-off with
the release bars under `esc` and `esc_1250`, then our own checks, and fails if any step failed.
`make release-1.5` rebuilds release 1.5 from 954c794 and checks its final DEF (626bdb5f...) and
release 1.4's on the way, and `make release-1.4` rebuilds release 1.4 from 83a0313 (e6f4a89b...).
Neither is part of `make signoff`, and neither is signed off again from this tree.

CI is `.ci/run`, which runs `make ci`: the sign-off's function checks at both grades, the flow
through placement with its layout checks, equivalence of the synthesized netlist, the early
sign-off, the four-state reset check and the bench sweeps.

## Tools

The sign-off is the machine's `signoff` command, configured in `signoff/` (`esc.toml`,
`esc_1250.toml`). Only `SIGNOFF PASS` is signed off, and misses stand in `signoff/pending`.
`esc_eco.toml` and `esc_eco_1250.toml` are release 1.5's, run in a checkout of its commit.
Synthesis, place and route, simulation and equivalence run on the tools that
[tools/](tools/README.rst) names. Pictures come from OpenROAD, the GDS merge from KLayout, the
bench also runs in Verilator, and `make model` needs rumur.
