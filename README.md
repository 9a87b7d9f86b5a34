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

![Top level after placement: four slices in the corners, the flag banks in the centre column](runs/images/top_place.png)

**Status: not signed off.** Both levels are placed at full size, and the
slice is also routed to GDS; the top's clock tree and routing, flat timing and
a whole `signoff run` at either level have not been done yet. The figures
below come from commit 458397a and later, each from the run named beside it.

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner (SS, 0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 909 ps | slice routed, sign-off extraction: WNS +20.5 ps; top placed, ideal clock: WNS +13.3 ps | [r05](runs/r05_slice_route.rst), [r04](runs/r04_top_place.rst) |
| hold at the fast corner, 8 ps uncertainty | met | slice routed: +5.2 ps; top not run | [r05](runs/r05_slice_route.rst) |
| token port to issue port, no contention | at most 11 cycles | 7 cycles (`token_to_issue_cycles`) | bench, test=latency |
| tokens sustained | 1,990 per 1,000 cycles | 2,000 | bench, test=workload |
| commands sustained | 995 per 1,000 cycles | 1,000 | bench, test=workload |
| slice utilization | 62% | 61.9% at floorplan, 64% placed | [r02](runs/r02_slice_place.rst) |
| outline | 2:1 rectangle | 483.300 x 241.650 um | [r04](runs/r04_top_place.rst) |
| channels between partitions | at most 12 um | 11.988 um (both), south strip 8.064 um | [r04](runs/r04_top_place.rst) |
| clock insertion and skew across both levels | 650 ps and 120 ps | slice alone: 245 to 327 ps at SS; across both levels not run (no top tree yet) | [r05](runs/r05_slice_route.rst) |
| static IR drop | 3% in all (2.5% top, 0.5% slice) | top 1.21% VDD estimated at placement; slice not run | [r03](runs/r03_top_banks.rst) |
| SLVT share | at most 35% of cells | 0% at both levels (`scripts/check_vt.py`) | [r05](runs/r05_slice_route.rst), [r04](runs/r04_top_place.rst) |
| mutants caught (sign-off bars) | 26 of 30, and 14 of 20 in control | slice 30 of 30 and 19 of 20; top 27 of 30 and 17 of 20 | `signoff run --only mutants`, bench of commit 2aef532 |
| equivalence of the last netlist with the RTL | proved | slice's routed and top's placed netlist proved (free registers; one-to-one pairing undecided) | `make slice-equiv top-equiv`, [tools/README.rst](tools/README.rst) |
| cells per slice | about 64,000 | 62,889 at `WINDOW_DEPTH` 13 | [r01](runs/r01_slice_depth.rst) |
| top's own cells | about 26,000 | 37,991 | top synthesis, commit 458397a |

Open items, each with its figure, stand in `signoff/pending`.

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

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
bench at depths 6 and 14, both levels' flow at full size as far as each
goes (the slice through detailed routing and GDS, the top through
placement), `signoff run --early` on each placed DEF, the
floorplan check and the slack check, and ends with a count of passed and
failed steps.

Other targets: `make slice` and `make top-place` (layout stages, redone when
their inputs' content changes), `make top-candidates` (the bank arrangement
comparison), `make model` (protocol models, outside CI), `make test-depth`.
Build output goes to `build/`.

`make handoff` collects the routed top's GDS, abstract, Liberty views of the
three corners, both levels' netlists and SPEF, the SDC and a pin list into
`build/handoff/`, with a manifest of checksums and the commit
([doc/integration.rst](doc/integration.rst), section Hand-off). `make signoff`
rebuilds both levels in a fresh clone of the commit, runs `signoff run` at
each level and the project's own checks, and ends non-zero unless every step
passed. It takes hours and runs outside CI.
