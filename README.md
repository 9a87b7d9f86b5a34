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

![Routed top level of release 1.2: four slices in the corners, the flag banks and the top's logic in the centre column](runs/images/top_final_r17.png)

**Status: release 1.2 is signed off at both levels; the head works towards
release 1.3, the 1.2 GHz grade, which is not signed off yet.** Release 1.2 is
commit 44f183c. It moves `cmd_full` from two free places to three, so that a
command processor that reads the flag two cycles late still finds a place for
every descriptor (doc/interface.rst, Places and `cmd_full`). It was release
1.1's slice and release 1.1's routed top after a metal-only ECO
([r17](runs/r17_cmd_full_eco.rst)), with the RTL and bench changes kept as
patches. The head holds that change in `rtl/` and `tb/` themselves, and the
ECO's scripts, configuration and record rows are gone from it: `make signoff`
and `make handoff` build both levels from the head's RTL and sign off
`dsb_slice` and `dsb_top`. `tb/pending` is empty.

| release | commit | what it is | how it stands |
|---|---|---|---|
| 1.2 | 44f183c | `cmd_full` at three free places, ECO on 1.1's routed top | signed off by its release run ([r17](runs/r17_cmd_full_eco.rst)) |
| 1.1 | 6a14d6c | clock gating of the memories, the empty entries and the command register | signed off by its release run ([r16](runs/r16_release.rst)) |
| 1.0 | 7a9cc54 | first signed-off release | signed off by its release run ([r13](runs/r13_release.rst)) |

Each old release stands on its recorded release run. A rebuild from its own
commit (`make signoff` on a checkout of it) reproduces its layouts and
hand-off, but the commits of releases 1.0 to 1.2 carry release 1.1's bench in
`tb/`, while the specification's locked bench is now release 1.2's. Against
today's lock their `lock` check therefore fails, and such a rebuild is checked
with every group of `signoff run` but `lock`.

Release 1.1 was signed off at both levels by `make signoff` on a clean
checkout of 6a14d6c in 9,162 s ([r16](runs/r16_release.rst)). Sign-off's drc
samples windows, and not every window of either level has been drawn (below).
The figures come from the run named beside each.

| power on sign-off's workload | release 1.0 (7a9cc54) | release 1.1 (6a14d6c) | release 1.2 |
|---|---|---|---|
| `dsb_top` `power_mw`, four slices included | 366.9 mW ([r13](runs/r13_release.rst)) | 160.78 mW ([r16](runs/r16_release.rst)) | 160.78 mW ([r17](runs/r17_cmd_full_eco.rst)) |
| `dsb_slice` `power_mw` | 54.1 mW ([r13](runs/r13_release.rst)) | 22.44 mW ([r16](runs/r16_release.rst)) | 22.44 mW, the same slice ([r17](runs/r17_cmd_full_eco.rst)) |

The targets below hold release 1.2's figures at 909 ps, from its runs.

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner (SS, 0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 909 ps | sign-off's setup slack: slice +24.9 ps, top +29.5 ps (release 1.1: the same); flat timing +25.1 ps | [r17](runs/r17_cmd_full_eco.rst) |
| hold at the fast corner, 8 ps uncertainty | met | sign-off: slice +14.9 ps, top +5.4 ps (release 1.1: the same); flat timing +6.2 ps | [r17](runs/r17_cmd_full_eco.rst) |
| slice port budgets in all four placements | met, with margin | every group met, by 17.1 ps at least late and 24.3 ps early (flat timing) | [r17](runs/r17_cmd_full_eco.rst) |
| token port to issue port, no contention | at most 11 cycles | 7 cycles (`token_to_issue_cycles`) | patched bench, test=latency, [r17](runs/r17_cmd_full_eco.rst) |
| tokens sustained | 1,990 per 1,000 cycles | 2,000 | patched bench, test=workload, [r17](runs/r17_cmd_full_eco.rst) |
| commands sustained | 995 per 1,000 cycles | 1,000 | patched bench, test=workload, [r17](runs/r17_cmd_full_eco.rst) |
| power on sign-off's workload | at most 257 mW at the top, four slices included (30% below release 1.0) | 160.78 mW, with each slice at 22.44 mW (release 1.1: the same; release 1.0: 366.9 mW and 54.1 mW) | [r17](runs/r17_cmd_full_eco.rst), [r14](runs/r14_power_breakdown.rst) |
| slice utilization | 62% | 62.2% of the core at floorplan (cells, taps and macros), 70.7% routed | [r16](runs/r16_release.rst) |
| outline (goal of the locked limits) | 2:1 rectangle, top at most 116,790 um2, slice 20,660 um2 | 483.300 x 241.650 um (116,789 um2), slice 186.624 x 110.700 um (20,659 um2) | [r17](runs/r17_cmd_full_eco.rst) |
| channels between partitions | at most 12 um | 11.988 um (both), south strip 8.064 um | [r04](runs/r04_top_place.rst) |
| clock insertion and skew across both levels | 650 ps and 120 ps | 623.4 ps and 55.6 ps at SS (flat timing) | [r17](runs/r17_cmd_full_eco.rst) |
| static IR drop | 3% in all (2.5% top, 0.5% slice) | sign-off's ir: top 0.847% + slice 0.193% = 1.040% on VDD, 0.925% + 0.192% = 1.117% on VSS | [r17](runs/r17_cmd_full_eco.rst) |
| SLVT share | at most 35% of cells | top 30.0%, slice 2.4% (`scripts/check_vt.py`) | [r17](runs/r17_cmd_full_eco.rst), slice [r16](runs/r16_release.rst) |
| mutants caught (sign-off bars) | 26 of 30, and 14 of 20 in control | slice 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20; the survivor (99 here, 97 in r12) is `\|held` stuck at 1 in `dsb_issue.sv`, the issue port's order after an idle cycle, which the specification leaves free; the ECO's top with the patched RTL and bench: 30 of 30 and 19 of 20, the same survivor | [r16](runs/r16_release.rst), [r17](runs/r17_cmd_full_eco.rst), [r12](runs/r12_mutants.rst) |
| equivalence of the last netlist with the RTL | proved | both levels' routed netlists proved (free registers); the ECO's top proved equal to the patched RTL, and not equal to release 1.1's | `make slice-equiv top-equiv eco-equiv eco-equiv-probe`, [r17](runs/r17_cmd_full_eco.rst) |
| ECO of release 1.2 (goals of `signoff/dsb_top_eco.toml`) | no cell moved; cells added, removed and nets routed again within the ECO's own count | 0 moved, 0 added, 0 removed, 0 resized, 64 nets routed again; frozen: ports, pins, pin order, outline, clock tree, placement, base layers and M5 to M9 unchanged | [r17](runs/r17_cmd_full_eco.rst) |
| cells per slice | about 64,000 | 63,372 synthesized at `WINDOW_DEPTH` 13 | [r16](runs/r16_release.rst) |
| top's own cells | about 26,000 | 37,952 synthesized, the layout of release 1.1 and 1.2; 38,013 in the patched RTL's synthesis, sign-off's reference | [r16](runs/r16_release.rst), [r17](runs/r17_cmd_full_eco.rst) |

Release 1.1 closes the power recovery of the memories' clocks
([r14](runs/r14_power_breakdown.rst), [r15](runs/r15_memory_clock_gating.rst),
[r16](runs/r16_release.rst)). Open and listed as weaknesses, not as pending
items: drc is drawn on sampled windows (245 of the top's 1,225 windows and 46 of the slice's 228 in each run, each with no marker), LVS traces
metal without devices because the kit has no LVS deck, the macro clock pins
moved by up to 53 ps against release 1.0 where a few ps were aimed at, the
slices' clock trees and the window entries' write-data selection are the
next power items and each is above 2% of the total, the
top's hold at FF is +5.4 ps at sign-off and +6.2 ps in flat timing, and top
control mutant 99 survives (r12 gives the reason). Of release 1.2
([r17](runs/r17_cmd_full_eco.rst)): the bench's senders all work at the limit
of the new rule, and one that reads only the flag of two cycles before is not
run alone; only the reset and credits runs fill a queue to its last place;
the protocol models run far below the real 45 places; and the ECO leaves the
gates of the old comparator term in place where they still feed the cone.

The hand-off package of release 1.2 (`make handoff` at 44f183c,
[doc/integration.rst](doc/integration.rst)) holds the unchanged slice and the
ECO's top; the head's `make handoff` builds the same files from the head's
routed levels: for each level the GDS, LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF, standalone SDCs of `func` and `shift`, pin order and scan
order, with the slice's budgets and pin places in all four placements, the
top's feed points, and the flat timing reports, under a manifest of checksums,
the release and the commit. The slice's SS Liberty view carries its input budgets (doc/integration.rst, Port budgets).

## RTL freeze

The RTL is frozen at commit 44cd275. From there `rtl/` and `macros/` change
only with a reason from a report, a review or a failing test, and CI runs
sign-off's coverage check as well as the bench and mutants. Commit 61b36c1
arms the assertions after five low reset cycles in a row instead of the
first, because the reset pipelines' random start values fired one in
sign-off's gate-level runs of the top (r09). Release 1.1 adds three clock
gates, each for a reason from sign-off's power report: commit 9544658 gates
each register-file macro's read and write clocks by the enables that the
macro samples, commit a63b40c an empty window entry's pending bits and
lookup flag, and commit 484f412 the slice's command register by `cmd_valid`
(doc/plan.rst, RTL freeze). None of them changes what is seen at the ports.
The outline that goes with the frozen RTL is the one above: a die of 483.300
x 241.650 um, the slice at its own outline, 186.624 x 110.700 um, which the
slice's floorplan takes as given, signals up to M7 at the top and M6 in the
slice, supplies up to M9 at the top.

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
failing on a bad input. The function checks and the depth test run beside
the layout, and the slice's checks beside the top's layout, each lane at a
pinned thread count. It ends with a count of passed and failed steps (39 of
39 passed in 2,728 s on a fresh clone of fb75660 with an empty `HOME`, r17).

Other targets: `make slice` and `make top-place` (layout stages, redone when
their inputs' content changes), `make top-candidates` (the bank arrangement
comparison), `make model` (protocol models, outside CI), `make test-depth`,
`make slice-final-image` (the routed slice's picture). Build output goes to
`build/`.

`make handoff` builds the package for integration into `build/handoff/`,
from both levels' routed databases: each level's GDS, abstract, Liberty views of the three
corners, netlist, SPEF, standalone SDCs of both modes, pin order, budgets and
scan chains, the top's feed points, and the flat timing reports, with a
manifest of checksums, how each file was made, the release and the commit
([doc/integration.rst](doc/integration.rst), section Hand-off package).
`make handoff-probe` shows its checks stopping on bad inputs. `make signoff`
rebuilds both levels in a fresh clone of the commit, beside the working tree,
runs the project's own checks on both levels (floorplan, scan shift,
four-state simulation, flat timing, equivalence) and `signoff run` of
`dsb_slice` and `dsb_top`, with the release bars when `tb/pending` is empty, and ends non-zero unless every
step passed. It runs outside CI and took 4,252 s for release 1.2 (9,162 s for release
1.1, 7,384 s for release 1.0).
