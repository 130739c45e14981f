# Cherrystone-ESC: error-sample collector

`esc` is the error-sample collection and transpose unit of a G.fast vectoring engine for a
16-port distribution point (212 MHz profile, 4,096 tones). Four source-synchronous DDR lanes
from the modem die carry the clipped, decimated error reports of each downstream sync symbol,
one line at a time. The block checks and unpacks them, collects a sync symbol in eight SRAM
banks, and drains it transposed to the adaptation engine: one 512-bit vector of all 16 lines
per core cycle, tagged with the tone number, the sync count and each line's probe element.
It is laid out flat in ASAP7 at 1.0625 GHz, with nine SRAM macros.

![Layout](doc/layout.png)

The routed layout of release 1.0 (run s06: banks in four mirrored pairs, lanes on the west edge,
engine port on the east), drawn by `make picture` and copied to `doc/layout.png`.

This is release 1.0. `make signoff` in a fresh clone of commit da8029e rebuilt everything
and gave `SIGNOFF PASS` with the release bars (`signoff run signoff/esc.toml --release`, every
fault of `signoff/esc.toml` planted and caught), and the project's own checks passed on the same
layout (run s06, see `runs/`). The RTL is frozen at commit 36976c5; a later RTL change needs a
reason from a report, a review or a failing test. The figures below come from run s06. The
placed design has 32,180 cells against the statement's estimate of about 50,000, because the
complete RTL at its largest write buffer depth is smaller than the plan estimated (`doc/plan.rst`,
Trial synthesis and As built); no logic was added to reach a size. SRAM timing, power and IR drop
rest on typical-only views and the specification's macro powers, so they are estimates.

## Targets and results

| target (statement of work) | limit | measured (s06) | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV (10% on SRAMs), both modes, SS/TT/FF | 941.18 ps | WNS +58.5 ps | sign-off, slack |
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
| SLVT share of cells | 28% | 5.8% | `make vt-share` |
| starting utilization, aspect | 52%, 1.5:1 taller than wide | 52.0%, 1.500 (149.4 x 224.1 um) | `make check-layout` |
| die area (outline goal of the limits) | 34,300 um2 | 34,283.8 um2 (151.5 x 226.3 um) | sign-off, goals |
| signal routing layers | M1 to M7 | M2 to M7 | sign-off, routing |
| static IR drop per rail | 2% | VDD 1.33%, VSS 0.93% (estimate) | sign-off, ir |
| placed cells | about 50,000 | 32,180, of which 951 hold cells | sign-off, size; `flow/report_cells.tcl` |
| DRC, LVS | clean | pass | sign-off, decks |
| full scan | 16 chains | 16 chains of 704 or 705 flops | `make scan-shift` |

## Open items

These are known and not closed; none is a sign-off miss.

- A report closed by `rst_lane_n` in the cycle right after its header word 1 reaches the parser
  is lost without being counted, where the specification counts it under counter 8 (length
  error). Resets a little earlier or later are counted. The slot tracker discards the header in
  that cycle, and the parser's end is never armed. `make known-misses` runs the bench's
  `+test=lane_reset_header`, which fails on it; the sign-off's bench does not run that test.
  The RTL is frozen and the outline goal rests on its netlist, so the fix waits for an RTL change
  of its own.
- Hold at FF reads +10.0 ps in the layout tool's extracted timing in both modes, the margin that
  every hold repair keeps, but +8.5 ps (func) and +5.2 ps (shift) at sign-off. The sign-off times
  the core clock multiplexer about 3 ps slower at FF, and 59 ends are under 10 ps there (run c02).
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
| `make synth` | synthesized netlist `build/flow/synth/esc.v` |
| `make place` | placed layout, timing summary and picture in `build/flow/place_report/` |
| `make all` | the routed layout, GDS and final netlist in `build/flow/final/` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes; `make views-commit` copies the LEF and Liberty to `views/` |
| `make view-check` | the Liberty models against the block's own port timing at SS and FF |
| `make signoff` | everything from a clean tree, then the whole sign-off with the release bars and the project's own checks |
| `make known-misses` | the bench's tests of known RTL misses, which fail (Open items) |
| `make model` | the Murphi protocol models (outside CI; needs the `rumur` package) |
| `make ci` | the checks of every landing (below) |

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the
sign-off command on the lock, design, bench, coverage and mutants, the flow through placement with its
own checks of constraints, macros, supplies, floorplan and scan targets, the equivalence proof
of the placed netlist against the RTL, the early sign-off of the placed layout, and the
four-state reset check.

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
| `flow/` | one Tcl script per layout stage |
| `tools/` | the tool include, synthesis script and tool notes |
| `signoff/` | sign-off configuration, limits and open items |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views` |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `runs/` | the runs table and the records of runs that decided something |
