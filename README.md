# Cherrystone-ESC: error-sample collector

`esc` is the error-sample collection and transpose unit of a G.fast vectoring engine for a
16-port distribution point (212 MHz profile, 4,096 tones). Four source-synchronous DDR lanes
from the modem die carry the clipped, decimated error reports of each downstream sync symbol,
one line at a time. The block checks and unpacks them, collects a sync symbol in eight SRAM
banks, and drains it transposed to the adaptation engine: one 512-bit vector of all 16 lines
per core cycle, tagged with the tone number, the sync count and each line's probe element.
It is laid out flat in ASAP7 at 1.0625 GHz, with nine SRAM macros.

![Layout](doc/layout.png)

The routed layout of run s02 (banks in four mirrored pairs, lanes on the west edge, engine port on
the east), drawn by `make picture` and copied to `doc/layout.png`.

The block is signed off: the whole sign-off runs s02 and s03 (`make signoff` from a fresh clone,
see `runs/`) ended in `SIGNOFF PASS`, and the project's own checks passed on the same layout. The RTL is frozen at commit 36976c5; a later RTL
change needs a reason from a report, a review or a failing test. The figures below come from
commit b22bb75 of the flow and run s02, except where the table names another source. The
placed design has 38,995 logic cells against the planned 50,000, because the complete RTL is
smaller than the plan estimated (`doc/plan.rst`, Trial synthesis); no logic was added to reach a
size. SRAM timing, power and IR drop rest on typical-only views and the specification's macro
powers, so they are estimates.

## Targets and results

| target (statement of work) | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV (10% on SRAMs), both modes, SS/TT/FF | 941.18 ps | WNS +70.9 ps | s02 sign-off, slack |
| hold at SS, TT and FF, both modes | 0 ps | WNS +5.6 ps | s02 sign-off, slack |
| uncertainty: setup 28 ps core, 20 ps lanes; hold 8 ps | in the SDC | as limited | s02 sign-off, sdc |
| core clock skew at SS / FF | 80 ps | 76.6 / 51.1 ps (34.5 ps among registers) | `make clock-targets`, s02 layout |
| core insertion delay at SS | 350 ps | 284 ps | `make clock-targets` |
| lane clock insertion at SS / FF | 120 ps | 80 to 83 / 44 to 45 ps | `make clock-targets` |
| lane spread over the capture flops at SS / FF | 15 ps | 4.0 / 2.7 ps at most | `make clock-targets` |
| lane data-to-clock mismatch, every bit, SS / FF | 60 ps | 15.1 / 7.7 ps at most | `make clock-targets` |
| last report word at the pins to the slot's first vector | 20 cycles | 17 cycles | bench workload, s02 |
| drain rate with ready high | 1 vector per cycle | 1.000 | bench workload, s02 |
| words dropped at full-rate ingress while a slot drains under half-duty ready | 0 | 0 | bench workload, s02 |
| SLVT share of cells | 28% | 4.8% | `make vt-share` |
| starting utilization, aspect | 52%, 1.5:1 taller than wide | 52.0%, 1.500 (149.4 x 224.1 um) | `make check-layout` |
| signal routing layers | M1 to M7 | M2 to M7 | s02 sign-off, routing |
| static IR drop per rail | 2% | VDD 1.37%, VSS 1.00% (estimate) | s02 sign-off, ir |
| placed cells | about 50,000 | 38,995 logic cells | `make vt-share` on the s02 layout |
| DRC, LVS | clean | pass | s02 sign-off, decks |
| full scan | 16 chains | 16 chains of 705 flops (last 691) | `make scan-shift` |

## Open items

These are known and not closed; none is a sign-off miss.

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
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes |
| `make signoff` | everything from a clean tree, then the whole sign-off and the project's own checks |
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
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `runs/` | the runs table and the records of runs that decided something |
