<!-- ----------------------------------------------------------------------------
README.md    PUSCH layer mapper and precoder
----------------------------------------------------------------------------- -->

# PUSCH Layer Mapper and Precoder

This block maps modulated NR uplink PUSCH symbols onto one to four layers,
precodes every subcarrier with the 4-port codebook matrix that the scheduled
TPMI selects (3GPP TS 38.211, clause 6.3.1.5), and applies antenna
virtualisation: a port-to-antenna permutation and a 12-bit complex calibration
weight per antenna for each group of 16 subcarriers. It is built in ASAP7 for
a 1.0 GHz core clock. Eight hardened slices (`prec_slice`, five 256x128 SRAMs
each) sit under a top (`prec_top`) on an L-shaped outline, whose north-east
notch holds the IFFT engine. The block is delivered in a base and a
reduced-outline revision.

![Routed top, base outline](doc/images/prec_top_route.png)

The picture shows the routed top of run `signoff-full-1` (base outline):
row 2 of slices at the top, row 1 at the bottom, the spine between them, and
the notch at the north-east corner.

## Status

The design is **not signed off**. The RTL is frozen at commit f3d261c,
with two later assertion-only changes to the slice whose reasons their
commits name (see the specification, section 13); neither changes the
netlist.

The first `make signoff` from a clean checkout (`signoff-full-1`, commit
a0c3e80, `runs/signoff-full-1.rst`) rebuilt the slice and signed it off
(SIGNOFF PASS, 28 checks, setup +29.3 ps, hold +9.1 ps at FF). Both builds
of the top stopped in that run, the reduced outline on overflow in its first
global route and the base outline in its ECO, and each was resumed from the
stage that stopped after a fix (commits c05826e and 0499c1c). The figures of
the top below come from those resumed builds and their whole sign-off runs:

- prec_top base: SIGNOFF FAIL, 27 checks passed; setup misses by 1.0 ps at
  one endpoint, and the port registers lie 54.9 ps from the mean clock
  arrival against 50 ps.
- prec_top reduced: SIGNOFF FAIL, 27 checks passed; setup misses by 35.1 ps
  at 79 endpoints, and 33 pins exceed the 320 ps slew limit (up to
  369.6 ps).

Both misses trace to the top's clock after routing, whose spread grew from
51 ps on placement's estimates to 85 ps (base). A single `make signoff`
with SIGNOFF PASS at every level is therefore still open.

Closure work of this run, with a record for each class in `runs/`:

- Slice boundary: the slice's hold repair no longer puts delay cells between
  a pin and its input buffer, the minimum input delay is derived from the
  top, and the slice's timing views table each pin's checks over the input
  slew that the top presents (`slice-boundary-1`).
- Scan chains are reordered by clock leaf after the tree, at both levels
  (`scan-order-1`). In the full run the slice kept 3,759 hold delay cells
  against 4,195; a later flow change (route stage at 10 ps, a hold round on
  the extracted wires) brings that to 640 with +6.5 ps of hold
  (`scan-order-3`), and takes effect in the next full run.
- Top slew: the base outline passes the electrical check, against 10 pins
  over the limit in top-signoff-2; the reduced outline still has 33
  (`top-slew-1`).
- Port register skew: the reduced outline passes at 32.8 ps (54.4 ps
  before); the base outline is at 54.9 ps, which needs the clock nets
  routed first (`port-skew-1`).

The top's own logic is 29,909 cells (`top-signoff-2`), about 1.9 times its
original estimate of 16,000. The difference is in the dispatch FIFOs. Each
slice's FIFO holds eight 36-bit entries behind its `disp_` bus and takes up
to four writes a cycle. The specification now plans the top at about 30,000
cells (section 12). The synthesised top passes the sign-off size check, and
the block as a whole holds 202,533 logic cells against its estimate of
about 208,000.

Every open item stands in `signoff/pending` with its figure.

![Routed slice](doc/images/prec_slice_route.png)

The picture shows the routed slice of `signoff-full-1`, with its five SRAMs
along the south edge and its pins on the north edge.

## Targets and results

Each figure names the run that produced it; `runs/index.rst` and
`runs/top_backend.rst` hold the runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 1.0 GHz | no violation | slice +29.3 ps; top -1.0 ps at 1 endpoint (base), -35.1 ps at 79 (reduced) on the slice views; flat -1.0 ps (base, the same top path) | `signoff-full-1` |
| Hold at FF and SS | no violation | slice +9.1 ps (FF); top +10.6 ps (base), +14.5 ps (reduced), worst over modes and corners; flat -10.8 ps at 98 top input registers (base, FF) | `signoff-full-1` |
| Slew | at most 320 ps at every corner | slice and top base: no pin over; top reduced: 33 pins at SS, up to 369.6 ps | `signoff-full-1` |
| Cells per slice | about 24,000 | 21,578 logic cells, 27,021 placed (23,902 placed in `scan-order-3`, not yet signed off) | `signoff-full-1` |
| Cells at the top | about 30,000 (16,000 first estimated) | 29,909 logic cells; 36,428 placed (base), 36,200 (reduced) | `signoff-full-1` |
| Cells in the block | about 208,000 | 202,533 logic cells over both levels | `top-signoff-2` |
| SRAMs | 40 | 40 placed, 5 in each slice | `signoff-full-1` |
| Slice utilisation | 53% routed | 52.48% | `signoff-full-1` |
| Channels between slices | at most 12 um | 11.664 um (base), 6.480 to 11.664 um (reduced) | `signoff-full-1` |
| Notch | about a fifth | 18.13% (base), 18.73% (reduced) | `signoff-full-1` |
| Pin edges | west, notch edge, south | 293 west, 273 on the notch edge, 141 south, none elsewhere; 434 kept pins unchanged between the revisions | `signoff-full-1` |
| SLVT share | at most 28% | slice 0 of 27,021 cells; top 25 of 36,428 (base), 45 of 36,200 (reduced) | `signoff-full-1` |
| Static IR drop | 3% over the levels, 1.5% at the top | slice 0.45%; top 1.04% (base), 0.57% (reduced) | `signoff-full-1` |
| Read latency | at most 10 cycles | 9 cycles in every burst | bench `test=workload` |
| Throughput | at most 2,100 cycles per 4,096-bin four-layer symbol | 2,066 | bench `test=workload` |
| Clock at the top | port registers within 50 ps of the mean | latency 782.6 ps, skew 85.3 ps, port registers 54.9 ps from the mean (SS, base, over); reduced 806.4 ps, 64.2 ps and 32.8 ps | `signoff-full-1` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, four unreachable points excluded | `top-signoff-2` |
| Power | | slice 29.4 mW, block 254.6 mW with the SRAMs at 1.8 mW each (estimate) | `signoff-full-1` |
| DRC and LVS | clean beyond a stock block's classes | 0 violations, LVS clean: slice, top base, top reduced | `signoff-full-1` |

The own scripts ran on the netlists and parasitics of the sign-off runs of
`signoff-full-1`: scan shift through the chains of the slice and of both
outlines (pass), the four-state simulation of both outlines (pass), the
targets (pass, 17 targets) and the pin comparison of the revisions (pass,
434 kept pins unchanged). Flat timing fails on both outlines: the top's own
setup misses, hold at FF on 88 top input-port registers whose budget flat
counts from the mean arrival of every register, slices included, and on 10
registers behind slice outputs (`runs/signoff-full-1.rst`, section 4).
`signoff/pending` gives each miss with its figure. The sign-off command is
the project's sign-off; these scripts cover only what it does not measure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/`, `top/` |
| `tb/` | self-checking top-level testbench and the project's SRAM model |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/` | model and check tests (pytest), `tests/cases/` generated inputs |
| `constraints/` | SDC of each level, by mode |
| `flow/` | OpenROAD Tcl stages under make, Python on OpenDB |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design description of each level for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs OpenROAD, Yosys (with its built-in `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the machine's `signoff`
command, configured by `signoff/prec_slice.toml` and `signoff/prec_top.toml`;
only its SIGNOFF PASS counts as signed off. The project's own scripts in
`scripts/` cover only what the command does not measure: scan shift through
every chain, a four-state simulation of the final top, flat timing across
the hierarchy, and the targets below.

## Use

The test command, which CI runs, is

    make ci

It runs the model and check tests, compares the locked limits, runs the
design, bench, mutant and coverage checks of both levels, takes the slice
through placement, runs the early sign-off of both levels and checks the
placed slice against its floorplan and scan targets.

    make signoff

rebuilds the slice and both outlines of the top from a clean checkout to GDS,
runs the sign-off command on every level and then the project's own scripts,
and ends with a summary (`build/own_checks/signoff/summary.txt`). It takes
several hours. `make slice`, `make final-top TOP_REVISION=base` (or
`reduced`) build single levels; `THREADS` sets the thread count (8 by
default), and a run repeats exactly only at the same count.
