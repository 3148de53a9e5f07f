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

<img src="doc/images/prec_top_route.png" alt="Routed top, base outline" width="560">

The routed top of run `signoff-full-3` (base outline): row 2 of slices at
the top, row 1 at the bottom, the spine between them, and the notch for the
IFFT engine at the north-east corner.

## Release 1.0

Release 1.0 is signed off. One `make signoff` from a clean checkout of
commit c8c62be (run `signoff-full-3`, `runs/signoff-full-3.rst`) built the
slice and both outlines of the top to GDS and gave

    SIGNOFF PASS prec_slice: 28 passed
    SIGNOFF PASS prec_top-base: 29 passed
    SIGNOFF PASS prec_top-reduced: 29 passed

and the project's own scripts all passed. The release bars (`signoff run
--release`) on the same databases gave SIGNOFF PASS on every level and
revision (run `release-1`). The release notes (`doc/release.rst`) list the
deliverables, the verdicts and every open item with its figure; the
integration notes (`doc/integration.rst`) give chip integration what it
needs. The RTL is frozen at commit f3d261c, with two later assertion-only
changes to the slice (Specification, section 13).

## Release 1.1, in progress

Release 1.1 sizes the slice for its planned 53% routed utilisation and makes
the slice's views and the top's timing models carry the block's 5% OCV. It
is not declared. The flow and the checks for it are committed. The latest
run (`signoff-full-6`, `runs/signoff-full-6.rst`) ran `make signoff` on the
build of `signoff-full-5` (`runs/signoff-full-5.rst`), whose stages were
built from an empty folder with the flow inputs of the current commit and
found up to date, and every step passed:

    SIGNOFF PASS prec_slice: 28 passed
    SIGNOFF PASS prec_top-base: 29 passed
    SIGNOFF PASS prec_top-reduced: 29 passed
    signoff: every level passed sign-off and the project's checks

with the slice at 53.01% routed on 20,902 um² (21,714 um² in release 1.0),
setup +20.7 ps and hold +1.8 ps at FF; the base outline at setup +28.8 ps,
hold +14.1 ps, port registers within 28.4 ps of their mean, IR drop 1.43%
and 0 DRC violations; the reduced outline at +44.3 ps, +12.4 ps, 28.7 ps,
1.14% and 0. Flat timing, the view comparisons at SS and FF, scan shift,
the four-state simulation, the targets and the pin comparison of the
revisions passed on both outlines. The release bars and the hand-off
views were not run on these databases. Release 1.0 (commit c8c62be)
remains the signed-off release. The figures below and the hand-off views
are still those of release 1.0. What is done and what is
open for release 1.1 is listed under Status.

## Targets and results

Every figure below is from `signoff-full-3` at commit c8c62be unless the
row says otherwise; `runs/index.rst` lists the runs and `runs/signoff.csv`
holds the sign-off figures.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 1.0 GHz | no violation | slice +30.8 ps; top +17.8 ps (base), +44.3 ps (reduced) on the slice views; flat +17.8 ps (base), +30.8 ps (reduced) | `signoff-full-3`, c8c62be |
| Hold at FF and SS | no violation | slice +6.7 ps (FF); top +7.0 ps (base), +3.8 ps (reduced), worst over modes and corners; flat +6.8 ps (base), +5.1 ps (reduced) | `signoff-full-3`, c8c62be |
| Slew | at most 320 ps at every corner | no pin over at any level; worst 279.2 ps (slice), 282.2 ps (base), 287.4 ps (reduced) at SS | `signoff-full-3`, c8c62be |
| Clock at the top | port registers within 50 ps of the mean | 18.5 ps (base), 33.6 ps (reduced): sign-off's `port_skew_ns`, the worst `port_skew` item of its clocks check over modes and corners (SS for base, FF for reduced); mean arrival at SS 835.9 ps (base), 840.2 ps (reduced) | `signoff-full-3`, c8c62be |
| Function of the final netlist | equal to the RTL | equivalence, RTL comparison and gate-level simulation pass at every level and revision | `signoff-full-3`, c8c62be |
| Read latency | at most 10 cycles | 9 cycles in every burst | `signoff-full-3` (bench `test=workload`), c8c62be |
| Throughput | at most 2,100 cycles per 4,096-bin four-layer symbol | 2,066 | `signoff-full-3` (bench `test=workload`), c8c62be |
| Cells per slice | about 24,000 | 21,578 logic cells, 23,903 placed | `signoff-full-3`, c8c62be |
| Cells at the top | about 30,000 (16,000 first estimated) | 29,909 logic cells; 37,907 placed (base), 38,022 (reduced) | `signoff-full-3`, c8c62be |
| Cells in the block | about 208,000 | 202,533 logic cells over both levels, 229,131 placed (base) | `signoff-full-3`, c8c62be |
| SRAMs | 40 | 40 placed, 5 in each slice | `signoff-full-3`, c8c62be |
| Slice utilisation | 53% routed | 51.0% (outline not resized, open) | `signoff-full-3`, c8c62be |
| Channels between slices | at most 12 um | 11.664 um (base), 6.480 to 11.664 um (reduced) | `signoff-full-3`, c8c62be |
| Notch | about a fifth | 18.13% (base), 18.73% (reduced) | `signoff-full-3`, c8c62be |
| Pin edges | west, notch edge, south | 293 west, 273 on the notch edge, 141 south, none elsewhere; 434 kept pins unchanged between the revisions | `signoff-full-3`, c8c62be |
| SLVT share | at most 28% | slice 0 of 23,903 cells; top 3 of 37,907 (base), 0 of 38,022 (reduced) | `signoff-full-3`, c8c62be |
| Static IR drop | 3% over the levels, 1.5% at the top | slice 0.44%; top 0.73% (base), 0.78% (reduced) | `signoff-full-3`, c8c62be |
| Power | | slice 29.4 mW; block 254.4 mW (base), 254.4 mW (reduced), TT workload, SRAMs at 1.8 mW each (estimate) | `signoff-full-3`, c8c62be |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, with the unreachable points excluded by reason | `signoff-full-3`, c8c62be |
| DRC and LVS | clean beyond a stock block's classes | 0 violations, LVS clean: slice, top base, top reduced | `signoff-full-3`, c8c62be |

The top's own logic is 29,909 cells, about 1.9 times its original estimate
of 16,000. The difference is in the dispatch FIFOs: each slice's FIFO holds
eight 36-bit entries behind its `disp_` bus and takes up to four writes a
cycle. The specification now plans the top at about 30,000 cells (section
12). The block as a whole holds 202,533 logic cells against its estimate of
about 208,000.

## Status

Release 1.0, closed: SIGNOFF PASS on `prec_slice` and on both outlines of
`prec_top` in one `make signoff` from a clean checkout of c8c62be, with the release bars met too;
flat timing passes at every mode and corner on both outlines; scan shift
through every chain, the four-state simulation, the targets and the pin
comparison of the revisions pass; the hand-off views of both revisions are
built and read back (`handoff-2`).

Release 1.1, done at the current commit:

- The floorplan check holds the slice to 53.0 ± 0.5% utilisation, routed,
  or placed with the 4.6% growth to routing, and fails on the release 1.0
  slice (50.97%). The outline is sized from the 6.0% growth measured on
  release 1.0 (Specification, section 12), and the slice of
  `signoff-full-4` routed at 53.01% and passed sign-off
  (`slice-outline-1`).
- The slice's views carry the slice's 5% OCV in their setup and hold checks
  and have a latest and an earliest arc at every output. On the release 1.0
  databases they agree with flat timing within 3.6 ps at SS, TT and FF on
  both outlines, against 21 to 26 ps before (`boundary-4`), and on the
  reduced outline of `signoff-full-4` within 3.3 ps at SS and FF. The top's SDC no
  longer derates the slice models by 0.85, and the top's sign-off
  configuration gives the reason for their derate of 1.0. `make signoff`
  now runs the comparison at SS and FF on both outlines.
- The top's timing models are built from derated flat timing, with an early
  arc at every output, and agree with flat timing within 0.8 ps at every
  port in func and shift mode at SS, TT and FF on the release 1.0 databases,
  against up to 71 ps before (`handoff-3`). The read-back fails beyond 5 ps.
- The top's clock padding goes inside a group's chain, the global route
  balances in rounds, the ECO repairs to 10 ps of setup and 5 ps of hold,
  and a hold round follows the ECO route (`eco-clock-2`).
- A moved scan-chain head is fed from its port (`signoff-full-4`, section
  3).
- `make signoff` passes every step with the 53% slice: SIGNOFF PASS on the
  slice and both outlines, and every project check (`signoff-full-6`).
- Both outlines keep back 0.10 of the tracks of M3 to M7 from the global
  router. The base outline's first global route with the 53% slice then
  clears in 18 rounds; with 0.15 it ended with 2,310 overflow, 2,223 of it
  on M4 and M6 (`signoff-full-5`).

Open for release 1.1:

- On the base outline of `signoff-full-5`, after detailed routing, the
  paths from `u_input.arranged_layers[0]_reg` to dispatch FIFO slots of
  `u_input.g_slice[2]` read -12.4 ps (flow, extracted), and the ECO's
  first setup repair took `scan_in[16]` to the head of chain 16,
  `u_read.u_rotate.return_data[25]_reg`, from -16.4 to -130.2 ps (flow,
  SS) before it came back. The ECO route closed both (sign-off setup
  +28.8 ps); their causes are not traced.
- On both outlines the ECO route stopped on a pin without access point
  (DRT-1231) and the flow routed every net again from its guides, which
  took the ECO route to 4,612 s on the reduced outline and 7,264 s on the
  base outline (`signoff-full-5`). A `make signoff` from an empty folder
  takes about seven hours on 15 cores, two of them in this fallback.
- The release bars and the hand-off views of release 1.1 were not run.
- The slice's hold at FF is +1.8 ps, under the flow's target of 5 ps (the
  bar is 0). The ECO read +6.4 ps; the difference is not traced.
- The ECO's clock balance pads in steps of one BUFx4 (27.6 ps), coarser than
  the spread it closes: on the reduced outline it raised the port
  registers' offset from 29.7 to 38.2 ps.
- The top's models were checked on the release 1.0 databases only; the
  slice views also on the reduced outline of `signoff-full-4` and
  `signoff-full-5`. The pin lists, integration notes and release notes are
  those of release 1.0.

`signoff/pending` is empty.

## Handed over

`make handoff TOP_REVISION=base` (or `reduced`) writes, for each revision,
the GDS of the top with the slices merged in, a LEF abstract that describes
the L, Liberty models in func mode at SS, TT and FF and in shift mode at SS
and FF, the final netlists of top and slice, their SPEF under each corner's
name, the flat SDC of each mode and the pin list. The pin lists are
committed as `doc/pins_base.csv` and `doc/pins_reduced.csv`. The views and
their read-back are listed in the integration notes, section 6.

Pictures of the routed slice and of both outlines, of release 1.0 and of the 53% slice, are in
`doc/images/`.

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

    make handoff TOP_REVISION=base

writes the hand-off views of a revision from its final files to
`build/handoff/base/` and reads each of them back in OpenROAD; `make
pin-list` copies the revision's pin list into `doc/`.
