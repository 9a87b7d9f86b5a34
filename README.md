# Dornie-DSB

Dornie-DSB is the dependency scoreboard of a dataflow training accelerator, in
ASAP7 at 1.1 GHz. Sixteen producer tiles post region-completion tokens, which
the block records in a flag store of sixteen two-port SRAM banks and broadcasts
to four slices. Each slice holds eight in-order consumer queues and releases a
descriptor on one of its two issue ports once every region that the descriptor
names has completed. The top level `dsb_top` holds the token ports, the flag
store, the lookups and the command steering; `dsb_slice` is a hardened
partition placed four times. There is one clock, `clk`, and a synchronous
reset, `rst_n`.

![Routed top level: four slices in the corners, the flag banks and the top's logic in the centre column](runs/images/top_final_r10.png)

**Status: signed off at both levels.** Both levels are routed to GDS at full
size, with no router violation and setup and hold met at every corner. The
whole `signoff run` gave SIGNOFF PASS on the slice (27 checks passed) and on
the top (30 checks passed) at commit a8bd939, and both runs are recorded in
`runs/signoff.csv` ([r10](runs/r10_drc_budgets.rst)). Sign-off's drc samples
windows: 245 of the top's 1,225, and four draws of 46 of the slice's 228,
met no marker. The RTL is frozen (see below). Open items of the project's
own checks stand in `signoff/pending`: flat timing's seven port budget
misses, each on a path that meets flat. The figures below come from the run named beside each.

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner (SS, 0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 909 ps | sign-off's slack passed at both levels (setup: slice +28.1 ps, top +22.2 ps); flow's extraction: slice +22.1 ps, top +6.3 ps | [r10](runs/r10_drc_budgets.rst) |
| hold at the fast corner, 8 ps uncertainty | met | sign-off: slice +16.3 ps, top +8.0 ps | [r10](runs/r10_drc_budgets.rst) |
| token port to issue port, no contention | at most 11 cycles | 7 cycles (`token_to_issue_cycles`) | bench, test=latency |
| tokens sustained | 1,990 per 1,000 cycles | 2,000 | bench, test=workload |
| commands sustained | 995 per 1,000 cycles | 1,000 | bench, test=workload |
| slice utilization | 62% | 61.9% at floorplan, 64% placed | [r02](runs/r02_slice_place.rst) |
| outline | 2:1 rectangle | 483.300 x 241.650 um | [r04](runs/r04_top_place.rst) |
| channels between partitions | at most 12 um | 11.988 um (both), south strip 8.064 um | [r04](runs/r04_top_place.rst) |
| clock insertion and skew across both levels | 650 ps and 120 ps | 581.5 ps and 71.6 ps at SS (flat timing) | [r10](runs/r10_drc_budgets.rst) |
| static IR drop | 3% in all (2.5% top, 0.5% slice) | sign-off's ir: top 2.036% + slice 0.333% = 2.369% on VDD, 2.224% + 0.348% = 2.572% on VSS | [r10](runs/r10_drc_budgets.rst) |
| SLVT share | at most 35% of cells | top 30.0%, slice 1.8% (`scripts/check_vt.py`) | [r10](runs/r10_drc_budgets.rst) |
| mutants caught (sign-off bars) | 26 of 30, and 14 of 20 in control | slice 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20; the survivor is the issue port's order after an idle cycle, which the specification leaves free | [r12](runs/r12_mutants.rst) |
| equivalence of the last netlist with the RTL | proved | both levels' routed netlists proved (free registers) | `make slice-equiv top-equiv`, [tools/README.rst](tools/README.rst) |
| cells per slice | about 64,000 | 62,760 synthesized at `WINDOW_DEPTH` 13 | [r10](runs/r10_drc_budgets.rst) |
| top's own cells | about 26,000 | 37,928 synthesized | [r10](runs/r10_drc_budgets.rst) |

Open items, each with its figure, stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 44cd275. From there `rtl/` and `macros/` change
only with a reason from a report, a review or a failing test, and CI runs
sign-off's coverage check as well as the bench and mutants. One change has
been made since, to the assertions alone: commit 61b36c1 arms them after five
low reset cycles in a row instead of the first, because the reset pipelines'
random start values fired one in sign-off's gate-level runs of the top (r09).
The slice's synthesized netlist is unchanged by it (doc/plan.rst, RTL
freeze). The outline that goes with the frozen
RTL is the one above: a die of 483.300 x 241.650 um, the slice at its own
outline, the slice 186.624 x 110.700 um, signals up to M7 at the top and M6 in
the slice, supplies up to M9 at the top.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dsb_pkg.sv` holds `WINDOW_DEPTH` |
| `macros/` | our behavioural model of the `fakeregfile_128x64` macro |
| `tb/` | self-checking top-level testbench and its transaction-level reference model |
| `tests/` | the bench at window depths 6 and 14; the floorplan check's bad input |
| `formal/` | Murphi models of the token, flag-store and lookup protocol (`make model`, results in `doc/models.rst`) |
| `constraints/` | SDC of both levels, with the mode taken from `SIGNOFF_MODE` |
| `flow/` | floorplan, power grid, scan, placement and view scripts of both levels |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | CI driver and the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | plan, interface specification, design review, integration notes, model results |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's sign-off command, `signoff`, which judges
both levels; only its verdict SIGNOFF PASS is signed off. Synthesis, place and
route, simulation and equivalence run on the tools listed, with their versions
and the step each runs, in [tools/README.rst](tools/README.rst). OpenROAD draws
the pictures, Verilator runs the bench outside sign-off, and `rumur` (Debian
package) checks the protocol models. The ASAP7 platform is taken from
`$FLOW_HOME/platforms/asap7`; none of its files is copied here.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the bench at depths 6 and 14, both levels' flow at full size through
detailed routing and GDS, `signoff run --early` on each placed DEF, the
floorplan, slack, router, SLVT and equivalence checks, scan shift and
four-state simulation of the final netlists,
flat timing across both levels, and the probes that show each own check
failing on a bad input. It ends with a count of passed and failed steps.

Other targets: `make slice` and `make top-place` (layout stages, redone when
their inputs' content changes), `make top-candidates` (the bank arrangement
comparison), `make model` (protocol models, outside CI), `make test-depth`,
`make slice-final-image` (the routed slice's picture). Build output goes to
`build/`.

`make handoff` builds the package for integration into `build/handoff/` from
the routed databases: each level's GDS, abstract, Liberty views of the three
corners, netlist, SPEF, standalone SDCs of both modes, pin order, budgets and
scan chains, the top's feed points, and the flat timing reports, with a
manifest of checksums, how each file was made and the commit
([doc/integration.rst](doc/integration.rst), section Hand-off package).
`make handoff-probe` shows its checks stopping on bad inputs. `make signoff`
rebuilds both levels in a fresh clone of the commit, beside the working tree, runs `signoff run` at
each level and the project's own checks, and ends non-zero unless every step
passed. It takes hours and runs outside CI.
