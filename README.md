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

The picture shows the routed top of run `signoff-full-2` (base outline):
row 2 of slices at the top, row 1 at the bottom, the spine between them, and
the notch at the north-east corner.

## Status

The design is **not signed off** as a whole. The RTL is frozen at commit
f3d261c, with two later assertion-only changes to the slice whose reasons
their commits name (see the specification, section 13); neither changes
the netlist.

The second `make signoff` from a clean checkout (`signoff-full-2`, commit
a6346b6, `runs/signoff-full-2.rst`) built every level without a stop:

- prec_slice: **SIGNOFF PASS**, 28 checks; setup +30.8 ps, hold +6.7 ps
  (FF).
- prec_top reduced: **SIGNOFF PASS**, 29 checks, on a sign-off run of the
  run's databases with the stale pending rows removed (commit 29ffeab):
  setup +44.3 ps, hold +3.8 ps (FF), port registers 31.6 ps from the mean,
  no slew over the limit, IR drop 0.78%. In the run itself the checks slack
  and electrical had failed only because those rows had nothing left to
  cover.
- prec_top base: SIGNOFF FAIL on function. Timing, clocks and slews met
  their bars (setup +13.1 ps, hold +7.0 ps, port registers 18.9 ps from the
  mean), but one register's next state differs from the synthesised
  netlist, and every gate-level test fails. The top's scan reorder had moved
  a functional load together with a chain's output port to another flop.
  The stage is fixed (commit 2832f4a); the base outline is still to be
  rebuilt from its tree stage with it.

The project's own scripts on the same run: flat timing passes at every
mode and corner on both outlines (setup +13.1 and +30.8 ps, hold +6.8 and
+5.1 ps), scan shift and the four-state simulation pass on the slice and
both outlines, the pin comparison of the revisions passes, and the targets
pass on the reduced outline and fail on the base outline only for its
missing IR figure.

Closure work since `signoff-full-1`, each with its record in `runs/`:

- The slice views give every input pin the 320 ps slew limit, which the
  top had exceeded at slice pins (870 ps) without any check seeing it; the
  top's constraints give the slice models an early derate of 0.85, since a
  model's output delay is that of its latest path; flat timing takes the
  port budgets' reference registers from the top's own sign-off
  (`boundary-2`).
- The top's global-route estimates take each layer's capacitance fitted to
  a routed top; the ECO pads the clock's taps and slice branches again on
  the extracted wires; the post-route slew round also splits nets of
  several loads (`eco-clock-1`).
- Scan chains are reordered by clock leaf at both levels (`scan-order-1`);
  the slice keeps 641 hold delay cells (4,195 before).

The top's own logic is 29,909 cells, about 1.9 times its original estimate
of 16,000. The difference is in the dispatch FIFOs. Each slice's FIFO holds
eight 36-bit entries behind its `disp_` bus and takes up to four writes a
cycle. The specification now plans the top at about 30,000 cells (section
12). The synthesised top passes the sign-off size check, and the block as a
whole holds 202,533 logic cells against its estimate of about 208,000.

Open: the base outline's rebuild with the fixed scan reorder; the slice's
routed utilisation is 51.0% against the planned 53% and its outline was not
resized; the hand-off views are from pre-closure databases; release 1.0 is
not declared. Every open sign-off item stands in `signoff/pending` with its
figure.

![Routed slice](doc/images/prec_slice_route.png)

The picture shows the routed slice of `signoff-full-2`, with its five SRAMs
along the south edge and its pins on the north edge.

![Routed top, reduced outline](doc/images/prec_top_reduced_route.png)

The picture shows the routed top of `signoff-full-2`, reduced outline.

## Targets and results

Each figure names the run that produced it; `runs/index.rst` and
`runs/top_backend.rst` hold the runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 1.0 GHz | no violation | slice +30.8 ps; top +13.1 ps (base), +44.3 ps (reduced) on the slice views; flat +13.1 ps (base), +30.8 ps (reduced) | `signoff-full-2` |
| Hold at FF and SS | no violation | slice +6.7 ps (FF); top +7.0 ps (base), +3.8 ps (reduced), worst over modes and corners; flat +6.8 ps (base), +5.1 ps (reduced) | `signoff-full-2` |
| Slew | at most 320 ps at every corner | no pin over at any level; worst 279.2 ps (slice), 290.7 ps (base), 287.4 ps (reduced) at SS | `signoff-full-2` |
| Cells per slice | about 24,000 | 21,578 logic cells, 23,903 placed | `signoff-full-2` |
| Cells at the top | about 30,000 (16,000 first estimated) | 29,909 logic cells; 37,971 placed (base), 38,022 (reduced) | `signoff-full-2` |
| Cells in the block | about 208,000 | 202,533 logic cells over both levels, 229,195 placed (base) | `signoff-full-2` |
| SRAMs | 40 | 40 placed, 5 in each slice | `signoff-full-2` |
| Slice utilisation | 53% routed | 51.0% (outline not yet resized) | `signoff-full-2` |
| Channels between slices | at most 12 um | 11.664 um (base), 6.480 to 11.664 um (reduced) | `signoff-full-2` |
| Notch | about a fifth | 18.13% (base), 18.73% (reduced) | `signoff-full-2` |
| Pin edges | west, notch edge, south | 293 west, 273 on the notch edge, 141 south, none elsewhere; 434 kept pins unchanged between the revisions | `signoff-full-2` |
| SLVT share | at most 28% | slice 0 of 23,903 cells; top 16 of 37,971 (base), 0 of 38,022 (reduced) | `signoff-full-2` |
| Static IR drop | 3% over the levels, 1.5% at the top | slice 0.44%; top 0.78% (reduced); base not measured (its workload fails on the final netlist) | `signoff-full-2` |
| Read latency | at most 10 cycles | 9 cycles in every burst | bench `test=workload` |
| Throughput | at most 2,100 cycles per 4,096-bin four-layer symbol | 2,066 | bench `test=workload` |
| Clock at the top | port registers within 50 ps of the mean | 18.9 ps (base), 31.6 ps (reduced) at SS; the flow's report gives a mean of 825.3 ps and a spread of 43.4 ps (base) | `signoff-full-2` |
| Function of the final netlist | equal to the RTL | slice and reduced top: equivalence, RTL comparison and gate-level simulation pass; base top: one register differs (scan reorder fault, fixed in 2832f4a, not yet rebuilt) | `signoff-full-2` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, four unreachable points excluded | `signoff-full-2` |
| Power | | slice 29.4 mW; block 254.4 mW (reduced, TT workload) with the SRAMs at 1.8 mW each (estimate) | `signoff-full-2` |
| DRC and LVS | clean beyond a stock block's classes | 0 violations, LVS clean: slice, top base, top reduced | `signoff-full-2` |

`signoff/pending` gives each open miss with its figure. The sign-off command
is the project's sign-off; the own scripts cover only what it does not
measure.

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
