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

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement of both levels are in place; clock trees, routing,
GDS and the full sign-off run are the next work. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

Each figure names the run that produced it; `runs/index.rst` holds the runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +30.5 ps, top +16.2 ps on the worst functional path, at placement with ideal clocks | `slice-place-3`, `top-place-2` |
| Hold at FF | no violation | not run yet | |
| Cells per slice | about 24,000 | 22,800 at synthesis (CAL_MULTIPLIERS = 2) | `slice-synth-2` |
| Cells at the top | about 16,000 (ceiling 32,000) | 32,043 at synthesis | `top-place-2` |
| SRAMs | 40 | 40 (5 per slice) | `slice-place-3` |
| Slice utilisation | 53% routed | 50.2% at placement | `slice-place-3` |
| Channels between slices | at most 12 um | 11.988 um, all six | `top-place-2` |
| Notch | about a fifth | 18.95% | `top-place-2` |
| SLVT share | at most 28% | 0% (LVT only) | `slice-place-3` |
| Static IR drop | 3% in total | not measured yet | |
| Read latency | at most 10 cycles | 9 cycles in every burst | bench `test=workload` |
| Throughput | at most 2,100 cycles per 4,096-bin four-layer symbol | 2,066 | bench `test=workload` |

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
