# Cherrystone-ESC: error-sample collector

`esc` is the error-sample collection and transpose unit of a G.fast vectoring engine for a
16-port distribution point (212 MHz profile, 4,096 tones). Four source-synchronous DDR lanes
from the modem die carry the clipped, decimated error reports of each downstream sync symbol,
one line at a time. The block checks and unpacks them, collects a sync symbol in eight SRAM
banks, and drains it transposed to the adaptation engine: one 512-bit vector of all 16 lines
per core cycle, tagged with the tone number, the sync count and each line's probe element.
It is laid out flat in ASAP7 at 1.0625 GHz, with nine SRAM macros.

![Layout](doc/layout.png)

The routed layout of release 1.1 (run e01: banks in four mirrored pairs, lanes on the west edge,
engine port on the east), drawn by `make picture` and copied to `doc/layout.png`.

This is release 1.1: release 1.0's signed-off layout with one functional ECO, the lane-reset
counting fix (`eco/README.rst`). The flow rebuilds release 1.0 from its own commit (da8029e),
whose final DEF it gives byte for byte (`make release-1.0`), and patches the new RTL's change into
it: 7 cells added, 4 removed, 1 swapped to SLVT, no other cell moved, 25 nets routed again.
`make signoff` in a fresh clone of commit d29b0dc, beside the lock and with an empty build
folder, rebuilt both releases and gave `SIGNOFF PASS` with the release bars (32 passed, the lock
compared, every fault of `signoff/esc.toml` planted and caught, the frozen check against release
1.0's final layout judged, the figures within the record), and the project's own checks passed
on the same layout (run e03, see `runs/`). Release 1.1 is that commit; CI passed on it with an
empty HOME. Its layout is byte for byte that of run e01, which recorded `runs/signoff.csv`; the
figures below come from run e01. The RTL changed after
release 1.0's freeze in commit 5ef762a alone, for the failing bench test `+test=lane_reset_header`,
and is frozen there; a later RTL change needs a reason from a report, a review or a failing test.
The placed design has 32,183 cells against the statement's estimate of about 50,000, because the
complete RTL at its largest write buffer depth is smaller than the plan estimated (`doc/plan.rst`,
Trial synthesis and As built); no logic was added to reach a size. SRAM timing, power and IR drop
rest on typical-only views and the specification's macro powers, so they are estimates.

To build release 1.0 alone, `git checkout da8029e` and run `make signoff` there (run s06), or run
`make release-1.0` here, which stops at release 1.0's final layout and compares its DEF with the
release's checksum.

## Targets and results

| target (statement of work) | limit | measured (e01) | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV (10% on SRAMs), both modes, SS/TT/FF | 941.18 ps | WNS +61.8 ps (release 1.0: +58.5) | sign-off, slack |
| hold at SS, TT and FF, both modes | 0 ps | WNS +5.2 ps (shift, FF); +8.5 ps (func, FF) | sign-off, slack |
| uncertainty: setup 28 ps core, 20 ps lanes; hold 8 ps | in the SDC | as limited | sign-off, sdc |
| core clock skew at SS / FF | 80 ps | 75.1 / 50.2 ps (32.6 / 24.4 ps among registers) | `make clock-targets` |
| core insertion delay at SS | 350 ps | 283.9 ps | `make clock-targets` |
| lane clock insertion at SS / FF | 120 ps | 81.0 to 83.4 / 44.6 to 45.0 ps | `make clock-targets` |
| lane spread over the capture flops at SS / FF | 15 ps | 4.4 / 3.4 ps at most | `make clock-targets` |
| lane data-to-clock mismatch, every bit, SS / FF | 60 ps | 19.1 / 9.4 ps at most | `make clock-targets` |
| last report word at the pins to the slot's first vector | 20 cycles | 17 cycles | bench workload |
| drain rate with ready high | 1 vector per cycle | 1.000 | bench workload |
| words dropped at full-rate ingress while a slot drains under half-duty ready | 0 | 0 | bench workload |
| SLVT share of cells | 28% | 5.8% (1,852 of 32,183) | `make vt-share` |
| starting utilization, aspect | 52%, 1.5:1 taller than wide | 52.0%, 1.500 (149.4 x 224.1 um) | `make check-layout` |
| die area (outline goal of the limits) | 34,300 um2 | 34,283.8 um2 (151.5 x 226.3 um) | sign-off, goals |
| signal routing layers | M1 to M7 | M2 to M7 | sign-off, routing |
| static IR drop per rail | 2% | VDD 1.33%, VSS 0.93% (estimate) | sign-off, ir |
| placed cells | about 50,000 | 32,183, of which 951 hold cells (release 1.0: 32,180) | sign-off, size; `flow/report_cells.tcl` |
| DRC, LVS | clean | pass | sign-off, decks |
| full scan | 16 chains | 16 chains of 704 or 705 flops | `make scan-shift` |

## Open items

These are known and not closed; none is a sign-off miss.

- Hold at FF: the flow's own extraction leaves out the vias' resistance, and read +10.0 ps in
  both modes for release 1.0, where the sign-off reads +8.5 ps (func) and +5.2 ps (shift). On
  the sign-off's own extraction of the patched layout, the ECO's timing stage reads +8.2 and
  +5.8 ps (run e01). The earlier flow stages still repair on their own extraction.
- The port budgets count from the register whose clock arrival is nearest the mean over the
  corners. A change anywhere in the layout can move that choice, and with it every port path's
  margin by about 1 ps, with no path changed: the ECO did so (+57.6 ps against +58.5 ps on
  vec_ready before its timing stage swapped one buffer to SLVT; run e01, Trials).
- The project's own equivalence proof (mode replace, registers free) had not refuted release
  1.0's netlist against the new RTL after 37 minutes, so the fault that shows an unequal netlist
  failing uses the sign-off's equiv check, and the own proof's bad input is the one changed gate.
- The bench's resets run also runs `lane_reset_header` (`+test=resets,lane_reset_header`), since
  the sign-off takes at most 12 runs; the second test starts after a core and lane reset.
- Release 1.0, and with it release 1.1, builds only in a clone that has the release commit in its
  history (`git show` gives release 1.0's RTL); `.ci/run` fetches the history of a shallow clone.
- 619 of the 951 hold cells sit on SRAM inputs, which need 50 ps of hold at every corner. The
  SRAM clocks already lead the registers by what the 80 ps skew limit leaves (75.1 ps at SS).
- The timeout run's sweep reaches the cycle where a report's end meets its slot's timeout by
  stepping the strobe one core cycle at a time from a reference that assumes the lane
  receiver's pair timing (written in the bench). If that timing changes, the sweep can miss the
  cycle and fails, and the bench must be adjusted.
- Four mutants survive: lane 3's clock inverted at its multiplexer, the probe table's busy
  guard, the unpacker's write-valid reset and the parser's return to idle after a report's
  last word. Protocol models (section Mutants that no port shows) gives the case tried for
  each and why no port shows it. The mutants check passes with 27 of 30 and 19 of 20.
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
| `make synth` | release 1.0's synthesized netlist `build/flow/synth/esc.v` (its RTL comes from the release commit by `git show`) |
| `make place` | release 1.0's placed layout, timing summary and picture in `build/flow/place_report/` |
| `make final` | release 1.0's final layout in `build/flow/final/`, then the ECO of release 1.1 to `build/flow/eco_final/` |
| `make release-1.0` | release 1.0's final layout, with its DEF compared to the release's checksum |
| `make all` | release 1.1's routed layout, GDS and final netlist in `build/flow/eco_final/`, the views and the ECO record |
| `make eco-record` | the ECO's record in `build/eco/`; `make eco-record-commit` copies it to `eco/` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes; `make views-commit` copies the LEF and Liberty to `views/` |
| `make view-check` | the Liberty models against the block's own port timing at SS and FF |
| `make signoff` | everything from a clean tree, then the whole sign-off with the release bars and the project's own checks |
| `make model` | the Murphi protocol models (outside CI; needs the `rumur` package) |
| `make ci` | the checks of every landing (below) |

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the
sign-off command on the lock, design, bench, coverage and mutants, release 1.0's flow through
placement with its own checks of constraints, macros, supplies, floorplan and scan targets, the
equivalence proof of the current RTL's synthesized netlist against the RTL, the early sign-off of
the placed layout, and the four-state reset check. The clone needs its history, since release
1.0's RTL comes from its commit; `.ci/run` fetches it into a shallow clone.

## Tools

The sign-off is the machine's `signoff` command, configured in `signoff/esc.toml` with the
specification's limits in `signoff/esc.limits.toml`; only `SIGNOFF PASS` is signed off, and
open items stand in `signoff/pending`. Synthesis, place and route, simulation and the
equivalence check run on the tools named in `tools/README.rst`, with their versions and the
step each runs. Pictures come from OpenROAD, the GDS merge from KLayout, the bench also runs in
Verilator, and `make model` needs rumur.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/esc.v` is the top |
| `sim/` | simulation models of the SRAMs and of the kit cells used by the wrappers |
| `tb/`, `model/` | the self-checking testbench, the reference model and the Murphi models |
| `tests/` | the project's own checks and their bad inputs (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, and the ECO's patch, timing and record scripts |
| `tools/` | the tool include, synthesis script and tool notes |
| `signoff/` | sign-off configuration, limits and open items |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views` |
| `eco/` | the functional ECO of release 1.1: what it changed and why, and its generated record |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `runs/` | the runs table and the records of runs that decided something |
