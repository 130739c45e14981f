# Cherrystone-ESC: error-sample collector

`esc` is the error-sample collection and transpose unit of a G.fast vectoring engine for a
16-port distribution point (212 MHz profile, 4,096 tones). Four source-synchronous DDR lanes
from the modem die carry the clipped, decimated error reports of each downstream sync symbol,
one line at a time. The block checks and unpacks them, collects a sync symbol in eight SRAM
banks, and drains it transposed to the adaptation engine: one 512-bit vector of all 16 lines
per core cycle, tagged with the tone number, the sync count and each line's probe element.
It is laid out flat in ASAP7 with nine SRAM macros, and each layout is signed off at two core
clocks: the statement's 1.0625 GHz (941.176 ps) and a 1.25 GHz grade (800 ps) for chips whose
PLL runs faster.

![Layout](doc/layout.png)

Release 1.6's routed layout in the statement's tall outline (run q01, `make picture`), lanes on
the west edge and the engine port on the east, with the spare clusters outlined and the six spare
clock gates boxed.

This is release 1.7. It keeps release 1.6's tall layout exactly (final DEF md5
258d49a158672a77917ab4bb23419288, rebuilt stage by stage from the same netlist) and adds a
derivative for a second chip floorplan: the same netlist laid out in a wide outline, 1.5:1 wider
than tall, with every interface on the same edge. The wide layout has the eight banks in one row,
the reader's control above its middle and the probe SRAM beside it, and is signed off under
`esc_wide` and `esc_wide_1250`. Its picture and pin map are in the
[integration notes](doc/integration.rst). Function, registers and `ID` (0x45534303) are release
1.6's in both. In a fresh clone of ddd0def, `make signoff` gave `SIGNOFF PASS` with the release bars under
`esc`, `esc_1250`, `esc_wide` and `esc_wide_1250`, rebuilt both final DEFs (tall 258d49a1..., wide
e0d6219f...) and passed every own check on both (run w05). The history of every release is in
[Cherrystone-ESC releases](doc/releases.rst).

The complete RTL places about 32,900 cells against the statement's estimate of 50,000, and no
logic was added to reach a size. SRAM timing, power and IR drop rest on typical-only views and the
specification's macro powers, so they are estimates.

## Targets and results

The tall layout's figures come from run q01 under `esc` and `esc_1250` and our own checks (the
release run w05 rebuilt the same layout and read the same sign-off figures), the wide layout's
from run w04 (rebuilt in run w05) under `esc_wide` and
`esc_wide_1250` and our own checks. Pairs are 941.176 / 800 ps, or SS / FF. The wide layout's
power target is 2% over the tall one's, since its write bus and tone vectors are longer.

| target | limit | tall (release 1.6) | wide (release 1.7) | `make` target or sign-off item |
|---|---|---|---|---|
| power at TT, workload | 44.68 / 51.53 mW (wide 45.52 / 52.51) | 44.63 / 51.48 | 44.54 / 51.35 | power |
| setup WNS, all corners and modes | 0 ps | +80.4 / +7.4 | +80.3 / +3.8 | slack |
| hold WNS, all corners and modes | 0 ps | +2.0 | +4.3 | slack |
| hold cells | 1,200 | 393 | 370 | cells |
| slew at every clock-tree pin, SS | 60 ps | 58.7 | 58.2 | clock-targets |
| SRAM clock lead, SS / FF | 45 to 55 ps at SS | 46.5 to 52.7 / 33.7 to 36.3 | 47.6 to 53.3 / 34.1 to 37.5 | clock-targets |
| core skew with the spares, SS / FF | 80 ps | 69.9 / 46.2 | 61.1 / 45.8 | clock-targets |
| core insertion delay, SS | 350 ps | 308.8 | 307.6 | clock-targets |
| lane insertion, SS / FF | 120 ps | 73.6 to 83.6 / 41.7 to 45.9 | 71.6 to 82.7 / 40.6 to 45.4 | clock-targets |
| lane spread, SS / FF | 15 ps | 4.4 / 3.1 | 3.7 / 2.8 | clock-targets |
| lane data-to-clock mismatch, SS / FF | 60 ps | 18.1 / 9.7 | 18.8 / 9.6 | clock-targets |
| slot latency | 20 cycles | 17 (18 over seeds 1 to 12) | 17 | bench |
| drain rate, words dropped | 1 vector a cycle, 0 | 1.000, 0 | 1.000, 0 | bench |
| spare reach, every type | 25 um | 24.89 | 21.52 | spares |
| `ID` on the final netlist | 0x45534303 | 0x45534303 | 0x45534303 | revision |
| placed cells, cell area | about 50,000 | 32,926, 6,392.5 um2 | 32,794, 6,418.7 um2 | size |
| SLVT share | 28% | 10.3% | 10.7% | vt-share |
| start utilization, die area | 52.0%, 34,300 um2 | 52.023%, 34,283.8 um2 | 52.042%, 34,271.6 um2 | floorplan, size |
| static IR drop, worst rail | 2% | 0.55 / 0.64% | 0.68 / 0.79% | ir |
| DRC and LVS, signal layers | clean, M1 to M7 | pass, M2 to M7 | pass, M2 to M7 | decks, routing |
| full scan | 16 chains | 714 flops each | 715 or 716 flops each | scan-shift |
| mutants, line and branch coverage | 26 of 30, 14 of 20, 90% | 28 of 30, 19 of 20, 98.75%, 97.75% | 28 of 30, 19 of 20, 98.75%, 97.75% | mutants, coverage |

## Open items

- The wide layout's setup slack at 800 ps is thin (+3.8 ps, `vec_ready` into the ready flop), and
  its spare cover takes 86 clusters (148.8 um2) against the tall layout's 74, since it also covers
  the ways of long nets. Its SRAM lead step's extra pin buffer sizes have not yet been needed.
- The tall flow keeps two rules that only release 1.6's outline needs (spare places counted by
  row segment, the spare regions' nominal strips), so that it rebuilds release 1.6 exactly.
- The sign-off's timing and equivalence judge the spare clock gates open (enables held at 1).
  Only our own proof compares them closed, and no simulation opens one. `make spares` checks
  them by structure.
- Thin margins: power at 800 ps meets its target by 0.05 mW, the worst clock-tree pin reads
  58.7 ps at SS, and the spare reach is 24.89 um. The buffers that drive the long wires to the
  spare and SRAM gates take 0.19 mW.
- The strobe test cannot see the cycle of a reservation or of a `TIMEOUT` write. It checks that
  each outcome changes once and that a held level counts once.
- The ECO stage's hold margin is the largest gap on the sign-off's 35 worst hold paths a corner.
- In `func`, `scan_in` keeps the scan clock's 10 ns into the lane and register port clocks and is
  not timed into `clk_core` (a proof covers it).
- The sign-off's `rtl` check leaves some registers of the parser's CRC on random cycles. Its
  `equiv` check and our own proof cover them.
- A bank's clock gate is open in 6.4% of the workload's cycles against 5.2% for `ce_in`, since
  the enable leaves out the ready flop.
- The RTL bench starts from zeros, since a random reset value can fire the SRAM wrappers' gate
  assertion at time 0.
- The bench runs took 54 to 64 s inside the sign-off, against its 40 s guide.
- The slot latency depends on the lanes' phases, 17 or 18 cycles over seeds 1 to 12.
- The `registers` sweeps of a clear or W1C write against its setting event step 1 ns, so both in
  one core cycle is not certain.
- At 941.176 ps the lane reset sweep meets four of the sixteen phases (all four at 800 ps), and
  the timeout run tries one lane phase a run.
- In `shift` the reset wires keep the 941.176 ps bound at both grades.
- Port budgets count from the register nearest the mean clock arrival, so any change can move
  them by about 1 ps. The ready flop is clocked early (`[[timing.offset]]`).
- Our equivalence proof is slow to refute a wrong netlist, so its bad input is one changed gate.
- Synthesis and the older releases need the release commits in the clone (`.ci/run` fetches them).
- Mutant survivors: the three of earlier releases (lane 3's clock multiplexer input inverted,
  the core reset synchronizer stuck at 1 in the unpacker's write valid, the deskew's last-word
  flag stuck at 0 in the parser's state).
- Hold repair after the tree uses the HB delay cells, which the flow otherwise bars.
- The reader's B-read room check never holds a read back, and is kept as margin.

## Building and sign-off

`make` builds synthesis, the tall layout, the GDS and the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC) into `build/`, and `make OUTLINE=wide` builds the wide layout from the same
netlist into `build/wide/` (views in `views/wide/`). The outlines' figures are in `flow/outline/`.
`make signoff` rebuilds both from a clean tree, runs the sign-off with the release bars under
`esc` and `esc_1250` for the tall layout and `esc_wide` and `esc_wide_1250` for the wide one, then
our own checks on each, including the comparison of every layout stage with its recorded
checksum (`make stage-compare`; `make stage-table` records release 1.6's from its commit), and
fails if any step failed. `make release-1.5` rebuilds release 1.5 from 954c794 and checks its
final DEF (626bdb5f...) and release 1.4's on the way, and `make release-1.4` rebuilds release 1.4
from 83a0313 (e6f4a89b...). Neither is part of `make signoff`, and neither is signed off again
from this tree.

CI is `.ci/run`, which runs `make ci`: the sign-off's function checks at both grades, the tall
flow through placement with its layout checks and its stages through scan stitching held to
release 1.6's, the wide flow through placement with its layout checks, equivalence of the
synthesized netlist, the early sign-off, the four-state reset check and the bench sweeps.

## Tools

The sign-off is the machine's `signoff` command, configured in `signoff/` (`esc.toml`,
`esc_1250.toml`, `esc_wide.toml`, `esc_wide_1250.toml`, with each layout's supply bumps in
`bumps_tall.toml` and `bumps_wide.toml`). Only `SIGNOFF PASS` is signed off, and misses stand in
`signoff/pending`. `esc_eco.toml` and `esc_eco_1250.toml` are release 1.5's, run in a checkout of
its commit. Synthesis, place and route, simulation and equivalence run on the tools that
[tools/](tools/README.rst) names. Pictures come from OpenROAD, the GDS merge from KLayout, the
bench also runs in Verilator, and `make model` needs rumur.
