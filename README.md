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

![Placed top, base outline](doc/images/prec_top_place.png)

The picture shows the placed top of run `top-place-2`: row 2 of slices at the
top, row 1 at the bottom, the spine between them, and the notch at the
north-east corner.

## Status

The design is **not signed off**. The slice is routed to GDS and its first
whole sign-off run (`slice-signoff-1`) passed 25 checks: timing at every
corner and mode, equivalence, structure, crossings, DRC, LVS, routing, power,
IR drop, coverage and mutants. It failed on the gate-level runs (the reset
pipeline's unknown state after power-up, fixed in the RTL, and a bench lookup,
fixed in the bench; not yet rerun in a whole run), on six pins 1.6 ps over the 320 ps slew limit, and on the
missing run record. The top is placed with scan; its clock tree, routing and
sign-off are the next work. Every open item stands in `signoff/pending`.

![Routed slice](doc/images/prec_slice_route.png)

## Targets and results

Each figure names the run that produced it; `runs/index.rst` holds the runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +33.9 ps routed and extracted; top 0 ps TNS at placement | `slice-signoff-1`, `top-place-3` |
| Hold at FF and SS | no violation | slice +11.3 ps at FF, +17.8 ps at SS; top not routed | `slice-signoff-1` |
| Cells per slice | about 24,000 | 21,577 logic cells (CAL_MULTIPLIERS = 2) | `slice-signoff-1` |
| Cells at the top | about 16,000 (ceiling 32,000) | 32,043 at synthesis | `top-place-2` |
| SRAMs | 40 | 40 (5 per slice) | `slice-signoff-1` |
| Slice utilisation | 53% routed | 52.8% | `slice-signoff-1` |
| Channels between slices | at most 12 um | 11.988 um, all six | `top-place-2` |
| Notch | about a fifth | 18.95% | `top-place-2` |
| SLVT share | at most 28% | 0% (LVT only) | `slice-signoff-1` |
| Static IR drop | 3% in total, 1.5% per level | slice 0.40%; top not measured | `slice-signoff-1` |
| Read latency | at most 10 cycles | 9 cycles in every burst | bench `test=workload` |
| Throughput | at most 2,100 cycles per 4,096-bin four-layer symbol | 2,066 | bench `test=workload` |
| Slice power | | 29.4 mW, 23.1 mW of it in the SRAMs at 1.8 mW each (estimate) | `slice-signoff-1` |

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
only its SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs the model tests, compares the locked limits, runs the design, bench
and mutant checks of both levels, takes the slice through placement, runs the
early sign-off of both levels and checks the placed slice against its
floorplan and scan targets. `make place-slice` and `make place-top` build the
levels through placement; `THREADS` sets the thread count (8 by default).
