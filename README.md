# Isaacite-DCP

Isaacite-DCP is the dictionary-encoding tile of an analytics accelerator, for
one LPDDR5X-8533 channel, on ASAP7 at 1.067 GHz (0.937 ns). It takes eight
64-bit key words a cycle on a 512-bit valid/ready link and returns, lane for
lane and in order, a 12-bit dictionary code or the plain key for each. The top
level `dcp_tile` routes keys by hash to eight copies of one hardened partition,
`dcp_slice`. Each slice keeps a counting Bloom filter, a HyperLogLog sketch and
a two-way cuckoo table with an eviction queue and a stash in nine SRAM macros
(72 in the tile). The top also merges the results, switches each of 16 columns
between dictionary and plain encoding from the merged distinct-count estimates,
carries a 513-bit pass-through bus in two register stages and holds the
AHB-Lite registers on the fabric clock.

The design is **not signed off**. The slice `dcp_slice` gives SIGNOFF PASS
(28 checks) on the RTL of commit `f338905`. The tile `dcp_tile` is routed to
GDS with no router marker (commit `47bd852`), but its layout has not had a
whole sign-off run yet; the items known to fail stand in `signoff/pending`
and in the open items below.

The RTL is frozen at commit `f338905`. Later RTL changes need a reason from a
report, a review or a failing test.

![Routed dcp_tile](doc/images/tile_routed.png)

## Targets and results

Slice figures come from its full sign-off run on commit `f338905` (SIGNOFF
PASS, recorded in `runs/signoff.csv`). Tile timing comes from the flow's own
extraction of the layout of commit `47bd852`, and the tile's other figures
from its first full sign-off run on the layout before it (commit `fb04ec5`),
as `runs/2026-12-24-tile-route.rst` records; they are not signed off. Memory timing and power rest on the
SRAMs' typical-only views and are estimates.

| target | specification | measured | where |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 0.937 ns | slice +49.5 ps; tile -3.4 ps (flow, after post-route repair; +22.4 ps at sign-off of the earlier layout) | sign-off |
| hold at SS and FF, 8 ps uncertainty | met | slice +15.9 ps at FF; tile +9.9 ps at FF (flow; -2.7 ps at one endpoint at sign-off of the earlier layout) | sign-off |
| keys per cycle, uniform keys | 6.0 or more | 6.38 (workload run); cycle model 6.41 | bench `keys_per_cycle` |
| key-in to code-out without contention | 14 cycles or fewer | 11 cycles; 18 with eight keys of a beat in one slice | bench `key_to_code_cycles`, `contention_cycles` |
| SRAM macros | 72, no 256x64 single-port | 72 (9 a slice); the withdrawn shape named in no result | `make check-withdrawn`, `make check-withdrawn-all` |
| slice cells | about 24,000 | 17,807 synthesized at an eviction-queue depth of 16, 27,455 placed | slice sign-off |
| top cells | 18,000 (requirements), 36,000 (locked plan) | 61,023 (miss, in `signoff/pending`) | tile sign-off `size` |
| whole tile | about 210,000 cells | about 203,500 synthesized (61,262 + 8 x 17,807) | synthesis |
| outline | about 2:1 | 493.78 x 254.34 um, 1.94:1 | tile floorplan, specification (Floorplan) |
| channels between slices | 12 um at most | 8.208 um; spine 56.7 um | tile floorplan |
| slice utilization | 52% at RTL freeze | 52.1% synthesized, 63.3% routed | slice floorplan, sign-off |
| SLVT share | 35% of cells at most | slice 1.4%; tile none (LVT and RVT only) | `make check-slvt` |
| layers | slices M1 to M5, top to M7, power M8 and M9 | as specified | sign-off `routing` |
| pins | key and code north, pass-through west and east, AHB south | as specified | `make check-floorplan`, tile floorplan |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.37%; tile not judged yet (the earlier run's bump sources missed the straps) | sign-off `ir` |
| clock skew, port skew, clock-pin slew | 30 ps, 47 ps window, 60 ps | slice 13.3 ps, 7.4 ps, 35.4 ps; tile passed on the earlier layout, not yet run on the current one | sign-off `clocks` |
| scan | full scan, one clock a chain | slice 4 chains (1,234 or 1,235 flops) shift in simulation on the routed netlist; tile 8 top chains and 32 through the slices shift on the placed netlist | `make sim-scan-slice sim-scan-tile` |
| equivalence, RTL | final netlist equal to RTL | slice passes `equiv` and `rtl`; the tile passed both on the earlier layout | sign-off |
| coverage, mutants | 90% lines and branches, 85% of mutants | tile 99.7% and 99.5%, 29 of 30 (the last proved equivalent by reasoning); slice 100%, 28 of 30 | sign-off, CI |
| sign-off | SIGNOFF PASS at every level | slice PASS; tile not yet run on its current layout | `make signoff` |

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, pipeline, floorplan, clocks, power, test |
| `doc/interface.rst` | ports, registers, formats, resets and the outcome where requests meet |
| `doc/design_review.rst` | the review table: failing cases, fixes and the tests that cover them |
| `doc/integration.rst` | integration notes and the record of the memory change |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common` | package, hash rows (generated by `scripts/gen_hash_pkg.py`), SRAM, clock-gate and synchronizer wrappers |
| `rtl/slice`, `rtl/tile` | the partition and the top level |
| `models` | simulation models of the two SRAM macros and of the clock-gate cell |
| `tb` | the top-level testbench and its reference model, the cycle model of the distributor and merge |
| `tests/unit` | unit testbenches of the cuckoo table, the slice and the top |
| `constraints` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow` | flow settings and hook scripts for both levels |
| `signoff` | sign-off configuration, the locked limits and the pending list |
| `tools` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

You need the machine's EDA tools (OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, KLayout, the ASAP7 kit) and the `signoff` command,
which is the project's sign-off. The tools that `tools/README.rst` names must be
on `PATH`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench` at both levels, with the
coverage and mutant checks at the tile level (their draw covers the slice's
modules too), the slice flow through global placement, the equivalence check
of the placed slice netlist against the RTL, `signoff run --early` at both
levels, the floorplan and scan check, and the check that no result names the
withdrawn memory.

`make signoff` rebuilds every level from the checkout to GDS, runs the full
sign-off of the slice and then the tile, and the project's own checks: flat
timing of the tile with each slice's netlist and SPEF under its instance
(`check-flat-timing`), the clock tree (`check-clock-tree`), the SLVT share,
outline and channels, slice utilization, the withdrawn memory in every
result, the scan shift simulation through every chain of both routed
netlists and the four-state simulation in which no control output is unknown
after reset (`sim-scan-slice`, `sim-scan-tile`, `sim-xcheck`), and the
self-tests that show each of these checks failing on a bad input
(`gatesim-selftest`, `checks-selftest`). It takes about two hours.

Other targets: `make slice-route slice-views` (the slice to GDS and its LEF,
Liberty and SPEF for each corner), `make tile-route tile-views` (the tile to
GDS and its hand-off views), `make setup` (the run-time platform copy without
the withdrawn `fakeram_256x64`). Results go to `build/`, which you can make a
link to a scratch disk. Every stage runs again when the content of its inputs
changes.

## Open items

These are not met or not yet run. Each known failing sign-off item also
stands in `signoff/pending` with its figure.

- The tile's current layout (commit `47bd852`) needs its whole sign-off run
  with `--record` (about an hour), and then `make signoff`'s own checks on
  it: flat timing, the clock tree, the withdrawn memory in every result and
  the shift simulation of the routed netlist. Its first run, on the layout
  before the last three fixes, failed gatesim (fixed in the RTL's
  assertions), structure and crossings (fixed in the configuration and the
  SDC), ir (bump sources off the M9 straps, fixed), routing and drc (two
  spots of M6 markers at the north slices' pin rows, fixed), one hold
  endpoint by 2.7 ps and 8 pins over the slew limit (repaired after the
  route since), levels and record.
- The tile's own timing after its post-route repair misses setup by 3.4 ps
  at the merge's clock-gate enables from `code_ready`, whose gates see the
  clock about 100 ps before their registers. The placement's slack moves by
  40 ps and more between draws (`runs/2026-12-24-tile-route.rst`).
- The top is 61,023 cells against the 36,000 of the locked plan (54,000
  allowed by the size check) and the 18,000 of the requirements. The
  three-wide request FIFOs and result queues, the merge and the pass-through
  need them, so the locked planned size misstates what the required
  structures take. No function was cut.
- The top's registers see the clock 400 to 449 ps after the pin at SS in the
  flow's reading, wider than the 30 ps that the specification's tree is
  built to; sign-off's port-skew window passed on the earlier layout.
- The memories' instances draw 41.6 mW of the slice's 73.8 mW (2.9 mW a
  single-port, 5.9 mW a 1R1W, nearly all internal power at the clock pin)
  against the budget of 2.0 and 3.0 mW; the rest of sign-off's 64.6 mW
  memory figure is not traced. The slice's IR drop (0.37%) passes with them.
- The eviction-queue depth stays at 16. Depth 24 is nearest the slice's
  planned 24,000 cells, but the equivalence proof of its placed netlist ended
  undecided (`runs/2026-12-23-slice-depth.rst`).
- Two mutants survive in the tile's draw, and are equivalent by reasoning
  (`tests/cases/faults/README.rst`): no specified output can see them.
