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

The design is **not signed off**. Release 1.1 is commit `4f93131`; its
figures come from `make signoff` with `--record` from a clean checkout of that
commit (run 2026-12-25 tile c). The slice `dcp_slice` gives SIGNOFF PASS. The
tile `dcp_tile` gives SIGNOFF OPEN: 28 checks pass, DRC, LVS, timing and the
rest among them, and only the static IR drop (ir) is open, as a fault of the
command, which places each hardened slice's current at one node
(`signoff/pending`, rows starting with `tool:`). The project's own IR check
with the slices' current spread over their straps (`make check-ir-tile`)
stands in for it and passes. Every project check in the same `make signoff`
passes, the skew over all the tile's registers (27.8 ps at SS) and the tile's
Liberty views against its layout among them. Release 1.0 was commit
`c8f22f9` (run 2026-12-24 tile p).

The RTL is frozen at commit `f338905`. Later RTL changes need a reason from a
report, a review or a failing test.

![Routed dcp_tile](doc/images/tile_routed.png)

## Targets and results

Slice and tile figures come from the whole sign-off runs with `--record` in
`make signoff` from a clean checkout of commit `4f93131` (run 2026-12-25
tile c), recorded in `runs/signoff.csv` and
`runs/2026-12-25-tile-skew-trim.rst`, and from the project's own checks in
the same `make signoff`. Memory timing and power rest
on the SRAMs' typical-only views and are estimates.

| target | specification | measured | where |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 0.937 ns | slice +49.5 ps; tile +10.5 ps (flat with the slices' netlists +10.6 ps) | sign-off, `make check-flat-timing` |
| hold at SS and FF, 8 ps uncertainty | met | slice +15.9 ps at FF; tile +9.4 ps at FF (flat +9.4 ps) | sign-off, `make check-flat-timing` |
| keys per cycle, uniform keys | 6.0 or more | 6.38 (workload run); cycle model 6.41 | bench `keys_per_cycle` |
| key-in to code-out without contention | 14 cycles or fewer | 11 cycles; 18 with eight keys of a beat in one slice | bench `key_to_code_cycles`, `contention_cycles` |
| SRAM macros | 72, no 256x64 single-port | 72 (9 a slice); the withdrawn shape named in no result | `make check-withdrawn`, `make check-withdrawn-all` |
| slice cells | about 24,000 | 17,807 synthesized at an eviction-queue depth of 16, 27,455 placed | slice sign-off |
| top cells | 18,000 (requirements), 122,000 (locked, twice the corrected size) | 62,273 at sign-off | tile sign-off `size` |
| whole tile | about 210,000 cells | 204,681 at sign-off (62,273 + 8 x 17,801) | tile sign-off `all_levels_cells` |
| outline | about 2:1, die at most 126,000 um2 | 493.78 x 254.34 um, 1.94:1, 125,587 um2 | tile floorplan, sign-off `goals` |
| channels between slices | 12 um at most | 8.208 um; spine 56.7 um | `make check-outline` |
| slice utilization | 52% at RTL freeze | 52.1% synthesized, 63.1% routed | `make check-slice-utilization` |
| SLVT share | 35% of cells at most | slice 1.4%; tile 3.0% | `make check-slvt` |
| layers | slices M1 to M5, top to M7, power M8 and M9 | as specified | sign-off `routing` |
| pins | key and code north, pass-through west and east, AHB south | as specified | `make check-floorplan`, tile floorplan |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.37%; tile with the slices' current spread 1.85% VDD and 1.93% VSS, 2.22% and 2.30% with the slice's; sign-off's own figure 3.02% and 2.73% at the slices' single nodes (a fault of the command, in `signoff/pending`), its spine cells 0.54% and 0.49% | `make check-ir-tile`, sign-off `ir` |
| clock skew, port skew, clock-pin slew | 30 ps, 47 ps window, 60 ps | slice 13.3 ps, 7.4 ps, 35.4 ps; tile port skew 15.6 ps in `func` and in `shift` at SS (500 ps window in `shift`) and clock-pin slew 49.7 ps pass at sign-off, which also records 27.4 ps of skew over the top's registers; over the top's and the slices' registers 27.8 ps at SS and 25.1 ps at FF | sign-off `clocks`, `make check-clock-tree` |
| scan | full scan, one clock a chain | slice 4 chains (1,234 or 1,235 flops) shift in simulation on the routed netlist; tile 8 top chains and 32 through the slices shift on the routed netlist | `make sim-scan-slice sim-scan-tile` |
| resets | each alone and both together at their minimum lengths, from a random start | 24 runs on the RTL and the routed tile pass (3 orders, 4 seeds each) | `make sim-reset-random` |
| equivalence, RTL | final netlist equal to RTL | both levels pass `equiv` and `rtl`; at the tile, 8 of 58,098 compare points rest on 20,000 random cycles, not a proof | sign-off |
| coverage, mutants | 90% lines and branches, 85% of mutants | tile 99.7% and 99.5%, 29 of 30; slice 100%, 28 of 30; the two tile survivors proved to change no output (`make prove-mutants`) | sign-off, CI |
| power | reported | tile 629.5 mW at TT on the workload (590.3 mW in the slices) | sign-off `power` |
| sign-off | SIGNOFF PASS at every level | slice PASS (with `--release` too); tile OPEN, only ir on its `tool:` rows (FAIL on them alone with `--release`) | `make signoff` |

## Release 1.1

Release 1.1 is commit `4f93131`. Its figures above come from one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of that commit
(run 2026-12-25 tile c, tile sign-off run 2026-12-25 c in the integration
notes). It changes two things against Release 1.0 (`c8f22f9`):

- The post-route ECO ends by trimming the tails of the top's clock tree with
  threshold-voltage swaps of 83 clock cells, which keep every route
  (`flow/scripts/tile_skew_trim.tcl`). The skew over all the tile's
  registers falls from 33.4 to 27.8 ps at SS and from 28.0 to 25.1 ps at FF;
  flat setup is +10.6 ps and hold +9.4 ps.
- The tile's Liberty views are written, and checked, with the inputs of a gate
  that share a net timed one by one, as sign-off's timer does, and without the
  check at the fabric reset synchronizer's first stage, whose `-to`
  exceptions a timing model cannot hold. `make check-liberty` now passes at
  both levels and all three corners (the tile within 0.98 ps).

SIGNOFF PASS for `dcp_slice` (27 checks) and SIGNOFF OPEN for `dcp_tile`
(28 checks passed, only ir open on its `tool:` rows). The record is in
`runs/signoff.csv`, committed as `49c1e74`, which changes no input of the
layout. On that commit `signoff run --release` gives SIGNOFF PASS for
`dcp_slice` (28 checks, the record among them). For `dcp_tile` it gives
SIGNOFF FAIL with 29 checks passed, the record among them, and only ir
failed, on the two `tool:` rows, since the release bars allow no open item. Every project step of that `make signoff` passed: flat
timing, the clock tree, the IR drop with the slices' current spread, SLVT
share, outline, slice utilization, the withdrawn memory in every result and
hand-off file, the hand-off views and their Liberty check, scan shift through
all 40 of the tile's chains, the four-state check, the 24 random-start reset
runs, the mutant proofs and the self-tests.

`make handoff` builds what chip integration receives into `build/handoff/`,
with a manifest that lists each file with its level, corner or mode, the
target that made it and the commit: the GDS of the tile (slices merged, the
memories as the kit's empty stubs) and of the slice, the LEF abstract of each
level, Liberty views of each level at SS, TT and FF, each written in a session
with one corner loaded from an SDC without `set_driving_cell`, the netlists
(`dcp_tile` with `dcp_slice` as a cell, and `dcp_slice`), SPEF of each level
at each corner, and the SDC of each level in `func` and `shift`.
`doc/integration.rst` describes them.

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
(`check-flat-timing`), the clock tree (`check-clock-tree`), the tile's IR drop
with each slice's current spread over its M5 straps (`check-ir-tile`), the
SLVT share, outline and channels, slice utilization, the withdrawn memory in
every result and every hand-off file, the hand-off views and their Liberty
against each layout's own timing, the hand-off SDC read in a plain timer
(`handoff`, `check-liberty`, `check-withdrawn-handoff`, `check-handoff-sdc`),
the scan shift simulation through every chain of both routed netlists, the
four-state simulation in which no control output is unknown after reset, the
resets from a random start (`sim-scan-slice`, `sim-scan-tile`, `sim-xcheck`,
`sim-reset-random`), the proofs of the two surviving mutants
(`prove-mutants`), the tile's power with no keys offered (`power-idle`), and
the self-tests that show each of these checks failing on a bad input
(`gatesim-selftest`, `checks-selftest`, `check-ir-selftest`,
`check-liberty-selftest`, `check-withdrawn-handoff-selftest`,
`check-handoff-sdc-selftest`, `sim-reset-random-selftest`,
`power-idle-selftest`). It takes about three hours. Its last lines give each
level's verdict as the command gave it, with what did not pass, and the
project steps that passed and failed. `SIGNOFF_ARGS` passes options to both
sign-off runs: `--record` writes their figures to `runs/signoff.csv`, and
`--release`, in a run of its own after the record, applies the release bars.

Other targets: `make slice-route slice-views` (the slice to GDS and its LEF,
Liberty and SPEF for each corner), `make tile-route tile-views` (the tile to
GDS and its LEF, Liberty and SPEF for each corner), `make handoff` (both
levels' GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff/` with a
manifest), `make power-idle` (the tile's power with both clocks running and no
keys offered, from a gate-level idle run and the router's power analysis), `make setup` (the run-time platform copy without the withdrawn
`fakeram_256x64`). Results go to `build/`, which you can make a link to a
scratch disk. Every stage runs again when the content of its inputs changes.

## Open items

These are not met or not yet run. Each known failing item also stands in
`signoff/pending` with its figure.

- Static IR drop of the tile, sign-off's figure. The ir check places each
  hardened slice's whole current at one node at the slice's centre, from
  which it runs along the slice's 0.12 um M5 pin straps, and reads 3.02% on
  VDD and 2.73% on VSS there. Command version 1.6d, run again in the
  `make signoff` of Release 1.1, still does so (its voltage file lists one M1
  node for each slice). No grid that a design can build is so, so the item is
  pending as a fault of the command (`tool:`), and `signoff run --release` of
  the tile fails on it. The project's check with each slice's current spread
  over its straps by the slice's own current map (`make check-ir-tile`)
  stands in and passes (1.85% on VDD and 1.93% on VSS for the top), and the
  spine's own cells read 0.54% and 0.49% in the command's own voltage file.
  The grid that this rests on has M8 every 5.4 um for each net and 200
  micro-bumps on a 25 um pitch, centred on the die; chip integration must
  provide that bump array.
- The skew over all the tile's registers passes with 2.2 ps to spare at SS
  (27.8 ps against 30 ps). The top's earliest registers, 9 under one leaf at
  410.0 ps, set the low end: a slower leaf would take 6 ps from the worst
  setup path, so the trim leaves it (`runs/2026-12-25-tile-skew-trim.rst`).
  The flow's extraction reads single branches up to 5 ps apart from
  sign-off's, so the trim aims at a window 22 ps wide.
- The setup margin of the tile is +10.5 ps at SS. Before the post-route
  ECO sized the failing paths' cells, the flow's setup ranged from -9.9 to
  +5.6 ps over runs 2026-12-24 j to n, which differ in placement draw and
  repair. That sizing recovers such a spread, but the draw sensitivity itself
  is not cured.
- The slice's Liberty views are written with the inputs of a gate that share
  a net switching together, the timer's default, with which they also feed
  the tile's layout; sign-off's timer takes them one by one, which read the
  slice up to about 4 ps faster. The slice's views agree with its layout's
  timing under the same setting within 0.62 ps.
- The memories' instances draw 41.6 mW of the slice's 73.8 mW at the
  workload's activity (2.9 mW a single-port, 5.9 mW a 1R1W, nearly all
  internal power at the clock pin). Sign-off adds the locked budgets of
  2.0 and 3.0 mW (23 mW a slice) to each instance's Liberty power, so the
  slice's memory figure is 64.6 mW. The slice's IR drop (0.37%) passes with
  it.
- The hand-off GDS holds the 72 memories as the kit's empty stubs; the chip
  merges the memories' own layout.
- The eviction-queue depth stays at 16. Depth 24 is nearest the slice's
  planned 24,000 cells, but the equivalence proof of its placed netlist ended
  undecided (`runs/2026-12-23-slice-depth.rst`).
- At the tile, 8 of 58,098 compare points of the RTL check rest on 20,000
  random cycles, not a proof (`u_key_input.beat_slice[0]`, `beat_slice[1]`,
  `beat_slice[21]` and 5 more, as the run names them); at Release 1.0 it was
  3.
