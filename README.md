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

The picture shows the routed top of run `top-eco-1` (base outline): row 2 of
slices at the top, row 1 at the bottom, the spine between them, and the notch
at the north-east corner.

## Status

The design is **not signed off**. The RTL is frozen at commit f3d261c
(see the specification, section 13).

Both levels are routed to GDS, and the sign-off command has run whole on
the slice and on both outlines of the top, in the functional and the scan
shift mode at SS, TT and FF. The slice is signed off (`slice-signoff-3`,
SIGNOFF PASS, 28 checks). The top is not: in `top-signoff-1` the base
outline passed 25 checks and the reduced outline 24, among them DRC, LVS,
equivalence, crossings, clocks, coverage and mutants. The misses are slew
on the repeater nets that the top's ECO added (up to 577 ps against 320 ps)
and five ports without a buffer, hold at FF on three input paths of the
base outline (-1.4 ps), setup on the core reset into `u_slice_4` in the
reduced outline (-20.7 ps), the reduced outline's IR drop (1.88% against the
top's 1.5%), a slice assertion that fires from one of the three random
gate-level starts, and a random-run mismatch of the rtl check downstream of
the codebook ROM. Flat timing across the hierarchy, the project's own check,
misses setup by 163.5 ps on table and descriptor bits into the slices' pin
registers, which the slice's timing view does not show. The top holds
38,276 placed cells against about 16,000 planned.

Every open item stands in `signoff/pending` with its figure.

![Routed slice](doc/images/prec_slice_route.png)

## Targets and results

Each figure names the run that produced it; `runs/index.rst` and
`runs/top_backend.rst` hold the runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 1.0 GHz | no violation | slice +33.9 ps; top +5.9 ps (base), -20.7 ps (reduced) on the slice views; flat -163.5 ps (base) | `slice-signoff-3`, `top-signoff-1`, `flat-timing-1` |
| Hold at FF and SS | no violation | slice +11.3 ps (FF); top -1.4 ps (base), +3.4 ps (reduced) at FF; flat -13.4 ps (base, FF) | `slice-signoff-3`, `top-signoff-1`, `flat-timing-1` |
| Cells per slice | about 24,000 | 21,577 logic cells, 27,551 placed | `slice-signoff-3` |
| Cells at the top | about 16,000 (ceiling 32,000) | 29,187 logic cells, 38,276 placed (base) | `top-signoff-1`, `targets-1` |
| Cells in the block | about 208,000 | 201,803 logic cells over both levels | `top-signoff-1` |
| SRAMs | 40 | 40 placed, 5 in each slice | `targets-1` |
| Slice utilisation | 53% routed | 52.77% | `targets-1` |
| Channels between slices | at most 12 um | 11.664 um (base), 6.480 to 11.664 um (reduced) | `targets-1` |
| Notch | about a fifth | 18.13% (base), 18.73% (reduced) | `targets-1` |
| Pin edges | west, notch edge, south | 293 west, 273 on the notch edge, 141 south, none elsewhere | `targets-1` |
| SLVT share | at most 28% | slice 1 of 27,551 cells; top 31 of 38,276 (base) | `targets-1` |
| Static IR drop | 3% over the levels, 1.5% at the top | 1.77% (slice 0.40% and top 1.37%, base); 2.28% (top 1.88%, reduced) | `targets-1` |
| Read latency | at most 10 cycles | 9 cycles in every burst | bench `test=workload` |
| Throughput | at most 2,100 cycles per 4,096-bin four-layer symbol | 2,066 | bench `test=workload` |
| Clock at the top | | latency 802 ps, skew 74.7 ps, port registers 46.6 ps from the mean (SS, base) | `top-signoff-1` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, four unreachable points excluded | `top-signoff-1` |
| Power | | slice 29.4 mW, block 255.6 mW with the SRAMs at 1.8 mW each (estimate) | `slice-signoff-3`, `top-signoff-1` |
| DRC and LVS | clean beyond a stock block's classes | 0 violations, LVS clean, at both levels | `slice-signoff-3`, `top-signoff-1` |

The own scripts ran on the netlists and parasitics that `top-signoff-1` and
`slice-signoff-3` wrote: scan shift through all 20 chains of both outlines
and the two of the slice (pass), the four-state simulation of both outlines
(pass), flat timing (fail, as above) and the targets (`targets-1`, the top's
placed cell count fails). `signoff/pending` says the same for each.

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
