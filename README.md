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
AHB-Lite registers on the fabric clock, among them two counters of the cycles
in which each link waits. Every memory clock pin is behind a clock gate that
its own accesses enable.

![Routed dcp_tile](doc/images/tile_routed.png)

## Targets and results

The figures come from one `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit `e82ade9`, Release 1.3 (layout of run 2026-12-25 eco g,
tile sign-off run 2026-12-25 eco g in the integration notes): the sign-off
figures as recorded in `runs/signoff.csv` (commit `bca9409`) and the
project's own checks in the same run. `runs/2026-12-25-link-stall-eco.rst`
records the runs that led to it. Memory timing and power rest on the SRAMs'
typical-only views and are estimates.

| target | specification | measured | where |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 0.937 ns | slice +49.3 ps; tile +11.0 ps (flat with the slices' netlists +12.3 ps) | sign-off, `make check-flat-timing` |
| hold at SS and FF, 8 ps uncertainty | met | slice +16.0 ps at FF; tile +9.0 ps at FF (flat +9.0 ps) | sign-off, `make check-flat-timing` |
| keys per cycle, uniform keys | 6.0 or more | 6.38 with a working set of 1,600 keys held (workload run, 5% of words fresh keys); cycle model 6.41 | bench `keys_per_cycle` |
| key-in to code-out without contention | 14 cycles or fewer | 11 cycles; 18 with eight keys of a beat in one slice | bench `key_to_code_cycles`, `contention_cycles` |
| SRAM macros | 72, no 256x64 single-port | 72 (9 a slice); the withdrawn shape named in no result | `make check-withdrawn`, `make check-withdrawn-all` |
| slice cells | about 24,000 | 17,821 at sign-off (17,836 cells and macros synthesized) at an eviction-queue depth of 16, 26,751 placed | slice sign-off, `make check-slice-utilization` |
| top cells | 18,000 (requirements), 122,000 (locked, twice the corrected size) | 62,243 at sign-off, in the changed RTL synthesized afresh, buffers and ties aside (Release 1.2's synthesis: 62,273); the routed top holds 763 cells more than Release 1.2's | tile sign-off `size` |
| whole tile | about 210,000 cells | 204,811 at sign-off (62,243 + 8 x 17,821) | tile sign-off `all_levels_cells` |
| outline | about 2:1, die at most 126,000 um2 | 493.78 x 254.34 um, 1.94:1, 125,587 um2 | tile floorplan, sign-off `goals` |
| channels between slices | 12 um at most | 8.208 um; spine 56.7 um | `make check-outline` |
| slice utilization | 52% at RTL freeze | 52.1% synthesized, 62.8% routed | `make check-slice-utilization`, slice sign-off |
| SLVT share | 35% of cells at most | slice 3.8%; tile 4.4% | `make check-slvt` |
| layers | slices M1 to M5, top to M7, power M8 and M9 | as specified | sign-off `routing` |
| pins | key and code north, pass-through west and east, AHB south | as specified, and as Release 1.2's | `make check-floorplan`, sign-off `frozen` |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.27%; tile with the slices' current spread 1.40% VDD and 1.37% VSS, 1.67% and 1.64% with the slice's; sign-off's own figure 2.22% and 2.01% at the slices' single nodes (a fault of the command, in `signoff/pending`), the spine's cells 0.54% and 0.52% | `make check-ir-tile`, sign-off `ir` |
| clock skew, port skew, clock-pin slew | 30 ps, 47 ps window, 60 ps | slice 13.1 ps, 8.0 ps, 33.1 ps; tile port skew 9.3 ps in `func` and 11.7 ps in `shift` at SS (500 ps window in `shift`), clock-pin slew 47.7 ps at sign-off, which also records 22.6 ps of skew over the top's registers; over the top's and the slices' registers 25.6 ps at SS and 26.2 ps at FF | sign-off `clocks`, `make check-clock-tree` |
| scan | full scan, one clock a chain | slice 4 chains (1,234 or 1,235 flops) shift in simulation on the routed netlist; tile 8 top chains and 32 through the slices shift on the routed netlist | `make sim-scan-slice sim-scan-tile` |
| resets | each alone and both together at their minimum lengths, from a random start | 24 runs on the RTL and the routed tile pass (3 orders, 4 seeds each) | `make sim-reset-random` |
| equivalence, RTL | final netlist equal to RTL | both levels pass `equiv` and `rtl`, the tile against the changed RTL; 3 of 15,953 compare points of the slice and 4 of 58,680 of the tile rest on 20,000 random cycles, not a proof (see *Open items*) | sign-off |
| coverage, mutants | 90% lines and branches, 85% of mutants | tile 99.7% and 99.5%, 29 of 30, its two survivors proved to change no output (`make prove-mutants`), and both mutants drawn in the new logic caught; slice 100% and 100%, 27 of 30, its three survivors caught by unit testbenches (`make sim-unit-mutants`) | sign-off, CI |
| power at TT on the workload | slice 60 mW, tile 520 mW at most (goals) | slice 54.3 mW; tile 474.4 mW | sign-off `power`, `goals` |
| power with no keys offered | reported | 48.0 mW at TT, both clocks running (own figure, without the memories' locked budgets) | `make power-idle` |
| engineering change | start cells in place, slices unchanged | 763 cells added, none removed or moved, 38 resized, 1,883 nets rerouted; ports, pins, pin order and outline unchanged; the slice's layout and views and the start's DEF and GDS as Release 1.2's, 12 of 12 files | sign-off `frozen`, `make check-frozen-files` |
| sign-off | SIGNOFF PASS at every level | slice PASS (with `--release` too); tile OPEN, only ir on its `tool:` rows (FAIL on them alone with `--release`) | `make signoff`, `signoff run --release` |

## Release 1.3

Release 1.3 is commit `e82ade9`. It adds two read-only registers,
`KEY_STALLS` (0x028) and `CODE_STALLS` (0x02C), which count the core cycles
in which the key link or the code link waits. Without them a driver could see
how many words the tile took and returned but not whether the tile or the
column writer limited a scan. This is the second RTL change after RTL freeze.
It reaches only the top's registers and the core state that they copy, so it
was made as an engineering change on Release 1.2's routed tile, with the
slices and every placed cell of the top unchanged. The interface description
gives the registers, the specification the change (*Link stall counters* and
*Engineering change*), the design review the reviewer's cases (rows K1 to
K12), and the integration notes the record of the change.

The frozen RTL, testbench and flow stay as Release 1.2 left them, so that
the flow rebuilds its routed tile, and `make tile-eco` checks that the
rebuilt DEF is Release 1.2's (sha256 `bfb85495...`). The RTL and testbench
change is `eco/link_stalls.patch`, which the build applies to a copy in
`build/eco/source`; the tile's sign-off reads that copy. The patch step adds
618 cells from the patch netlist (194 of them scan flops) and 48 buffers that
tap the start's nets beside their drivers; the route step adds 97 repair
buffers and swaps the threshold voltage of 38 clock buffers in the tree's
trim. `make signoff SIGNOFF_ARGS=--record` from a clean checkout of `e82ade9`
gave SIGNOFF PASS for `dcp_slice` (28 checks) and SIGNOFF OPEN for `dcp_tile`:
29 checks pass, `frozen`, `equiv` and `rtl` among them, and only the static
IR drop (ir) is open, on its two `tool:` rows (see *Open items*); every
project step passed (33). The design is therefore not signed off at the tile.
The record is commit `bca9409`, which changes no input of the layout.
On that commit `signoff run --release` gives SIGNOFF PASS for `dcp_slice`
(29 checks, the record among them) and SIGNOFF FAIL for `dcp_tile` with 30
checks passed, the record among them, and only ir failed, on its two `tool:`
rows, since the release bars allow no open item.

| figure | Release 1.2 | Release 1.3 | source |
|---|---|---|---|
| tile setup at SS, hold at FF | +14.2 ps, +9.8 ps | +11.0 ps, +9.0 ps | tile sign-off |
| flat setup at SS, hold at FF | +13.7 ps, +9.8 ps | +12.3 ps, +9.0 ps | `make check-flat-timing` |
| skew over all registers, SS and FF | 25.7 ps, 29.2 ps | 25.6 ps, 26.2 ps | `make check-clock-tree` |
| tile power at TT, workload | 474.2 mW | 474.4 mW | tile sign-off `power` |
| tile power with no keys offered, TT | 47.8 mW | 48.0 mW | `make power-idle` |
| cells: top, whole tile | 62,273, 204,841 | 62,243, 204,811 | sign-off `size`, `all_levels_cells` |
| top cell area | 14,314 um2 | 14,427 um2 | sign-off `cell_area_um2` |
| static IR drop, top with the slices spread, VDD and VSS | 1.40%, 1.37% | 1.40%, 1.37% | `make check-ir-tile` |
| static IR drop, sign-off's figure, VDD and VSS | 2.22%, 2.01% | 2.22%, 2.01% | tile sign-off `ir` (open) |
| cells added, removed, moved, resized; nets rerouted | | 763, 0, 0, 38; 1,883 | tile sign-off `frozen` |

Both columns come from a `make signoff SIGNOFF_ARGS=--record` from a clean
checkout, of commit `7a0ee5f` (run 2026-12-25 tile h) and of commit
`e82ade9` (run 2026-12-25 eco g). Release 1.2 (`7a0ee5f`, its record
`d81d83f`), Release 1.1 (`4f93131`) and Release 1.0 (`c8f22f9`) stay
buildable from their commits.

Release 1.2 gated every memory clock pin by its accesses, the first RTL
change after RTL freeze (commits `de90329` and `7cd3e33`), since Release
1.1's sign-off power put 41.6 mW of the slice's 73.8 mW in the nine memories'
clock pins; it cut the tile's power from 629.5 mW to 474.2 mW
(`runs/2026-12-25-memory-clock-gating.rst`).

`make handoff` builds what chip integration receives into `build/handoff/`,
with a manifest that lists each file with its level, corner or mode, the
target that made it and the commit: the GDS of the tile (slices merged, the
memories as the kit's empty stubs) and of the slice, the LEF abstract of each
level, Liberty views of each level at SS, TT and FF, each written in a session
with one corner loaded from an SDC without `set_driving_cell`, the netlists
(`dcp_tile` with `dcp_slice` as a cell, and `dcp_slice`), SPEF of each level
at each corner, and the SDC of each level in `func` and `shift` at each
corner, written from the routed layout with every port delay on its reference
pin, so that it reads without the sign-off installation. The same
`make signoff` rebuilt them from the patched tile and passed their checks.
`doc/integration.rst` describes them.

## Open items

These are not met, not yet run or known weak. Each failing sign-off item
also stands in `signoff/pending` with its reason.

- Static IR drop of the tile, sign-off's figure. The ir check places each
  hardened slice's whole current at one node at the slice's centre, from
  which it runs along the slice's 0.12 um M5 pin straps, and reads 2.22% on
  VDD and 2.01% on VSS there, against the top's 2.0%. Command version 1.6d,
  run again in the `make signoff` of Release 1.3, still does so (its voltage
  file lists one M1 node for each slice). No grid that a design can build is
  so, so the item is pending as a fault of the command (`tool:`), and
  `signoff run --release` of the tile fails on it. The project's check with
  each slice's current spread over its straps by the slice's own current map
  (`make check-ir-tile`) stands in and passes (1.40% on VDD and 1.37% on VSS
  for the top), and the spine's own cells read 0.54% and 0.52%. The grid that
  this rests on has M8 every 5.4 um for each net and 200 micro-bumps on a
  25 um pitch, centred on the die; chip integration must provide that bump
  array.
- The tile's hold margin is +9.0 ps at FF, and its setup margin +11.0 ps at
  SS, on the path from `code_ready` to the merge's output clock-gate enable,
  which the patch's tap on that net took 1.1 ps from. Earlier layouts showed
  that the post-route ECO's results move with the placement draw by several
  ps; the engineering change keeps Release 1.2's placement, so it inherits
  that layout's margins rather than curing the sensitivity.
- The stall counters' upper bits are checked by no test: the testbench's
  counts reach a few hundred, and the wrap at 2^32 cycles (4.03 s) is far
  beyond a run, so a high bit stuck at 0 would pass. The equivalence proofs
  of the patched netlist against the changed RTL cover the adders.
- The slice's Liberty views are written with the inputs of a gate that share
  a net switching together, the timer's default, with which they also feed
  the tile's layout; sign-off's timer takes them one by one, which read the
  slice up to about 4 ps faster.
- Memory power is an estimate. The memories' views charge 1.345 pJ on every
  clock-pin edge and nothing for an access, and sign-off adds the locked
  budgets of 2.0 and 3.0 mW an instance (23 mW a slice, 184 mW a tile) to
  their Liberty power at every activity.
- A 1R1W port now sees no clock edge without a read, so the models' random
  data on an idle edge can no longer expose logic that reads a port a cycle
  late. No test covers that (design review, row G7).
- The hand-off GDS holds the 72 memories as the kit's empty stubs; the chip
  merges the memories' own layout.
- The eviction-queue depth stays at 16. With the top at 62,243 cells, depth
  16 puts the tile at 204,811 cells and depth 24 at about 219,000 (8 x 19,468
  + the top, the slice of depth 24 measured at Release 1.1), so 16 is nearest
  the specification's 210,000. The equivalence proof of depth 24's placed
  netlist ended undecided (`runs/2026-12-23-slice-depth.rst`).
- Sign-off's RTL check leaves compare points on 20,000 random cycles, not a
  proof: 3 of 15,953 in the slice (`u_cuckoo.u_engine.entry_index[0]`, `[5]`
  and `[6]`) and 4 of 58,680 (`u_key_input.beat_slice[0]`, `beat_slice[23]`, `beat_slice[2]` and 1 more) in the tile, as the run names them. Each is a
  bit of a key hash (the engine's next index, or the slice that a key goes
  to), an XOR network that such solvers decide slowly. The project's
  equivalence job proves the placed slice netlist equal to the RTL in full
  (`make slice-equiv`, in CI), which covers the slice's three points; no such
  job runs on the tile, where sign-off's `equiv` against the changed RTL
  synthesized afresh passes.
- One slice mutant (a kick counter that counts in another order) changes no
  output of the cuckoo table, since the count still reaches its limit after
  32 kicks; the unit testbench catches it only through the engine's internal
  count.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, pipeline, floorplan, clocks, power, test |
| `doc/interface.rst` | ports, registers, formats, resets and the outcome where requests meet |
| `doc/design_review.rst` | the review table: failing cases, fixes and the tests that cover them |
| `doc/integration.rst` | integration notes, the record of the memory change and of Release 1.3's engineering change |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common` | package, hash rows (generated by `scripts/gen_hash_pkg.py`), SRAM, clock-gate and synchronizer wrappers |
| `rtl/slice`, `rtl/tile` | the partition and the top level |
| `models` | simulation models of the two SRAM macros and of the clock-gate cell |
| `tb` | the top-level testbench and its reference model, the cycle model of the distributor and merge |
| `tests/unit` | unit testbenches of the cuckoo table, the sketch, the slice and the top |
| `tests/idle` | the idle run of the routed tile and its power analysis |
| `tests/formal` | the proofs of the tile's two surviving mutants |
| `constraints` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow` | flow settings and hook scripts for both levels |
| `signoff` | sign-off configuration, the locked limits and the pending list |
| `eco` | the engineering change of Release 1.3: the RTL and testbench patch, the patch's glue and constraints, its layout scripts and make targets, and Release 1.2's checksums of the frozen files |
| `tools` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

You need the machine's EDA tools (OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, KLayout, the ASAP7 kit) and the `signoff` command,
which is the project's sign-off. The tools that `tools/README.rst` names must be
on `PATH`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench` at both levels, the tile's on
the patched copy of the RTL and testbench, with the coverage and mutant
checks at the tile level (their draw covers the slice's modules too), the
unit testbenches and the slice mutants that they catch, the slice flow
through global placement, the equivalence check of the placed slice netlist
against the RTL, the synthesis of the changed RTL, `signoff run --early` at
both levels, the floorplan and scan check, and the check that no result names
the withdrawn memory.

`make signoff` rebuilds every level from the checkout to GDS, the
engineering change included, runs the full sign-off of the slice and then the
tile, and the project's own checks. The tile is built in two parts.
`make tile-route` rebuilds Release 1.2's routed tile from the frozen RTL and
scripts, exactly as Release 1.2 built it. `make tile-eco` checks that its DEF
is Release 1.2's, applies `eco/link_stalls.patch` to a copy of the RTL and
testbench (`make eco-source`), synthesizes the changed RTL afresh and the
patch alone (`make eco-synth eco-patch-synth`), and patches, routes and
finishes the tile in the flow's `eco` variant
(`build/tile_flow/results/asap7/dcp_tile/eco/`), which the tile's sign-off,
the hand-off and the checks below read. The project's checks are: flat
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
(`prove-mutants`), the tile's power with no keys offered (`power-idle`), the
slice's layout and views and the change's start against Release 1.2's
checksums (`check-frozen-files`), and
the self-tests that show each of these checks failing on a bad input
(`gatesim-selftest`, `checks-selftest`, `check-ir-selftest`,
`check-liberty-selftest`, `check-withdrawn-handoff-selftest`,
`check-handoff-sdc-selftest`, `sim-reset-random-selftest`,
`power-idle-selftest`, `check-frozen-files-selftest`). It takes about three
hours. Its last lines give each
level's verdict as the command gave it, with what did not pass, and the
project steps that passed and failed. `SIGNOFF_ARGS` passes options to both
sign-off runs: `--record` writes their figures to `runs/signoff.csv`, and
`--release`, in a run of its own after the record, applies the release bars.

Other targets: `make slice-route slice-views` (the slice to GDS and its LEF,
Liberty and SPEF for each corner), `make tile-route` (Release 1.2's tile to
GDS), `make tile-eco` (the engineering change on it, with its GDS and
pictures), `make doc-eco-picture` (the picture of the patched cells in
`doc/images/`), `make handoff` (both
levels' GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff/` with a
manifest), `make power-idle` (the tile's power with both clocks running and no
keys offered, from a gate-level idle run and the router's power analysis),
`make sim-unit` and `make sim-unit-mutants` (the unit testbenches, and the
slice's surviving mutants caught by them), `make setup` (the run-time
platform copy without the withdrawn `fakeram_256x64`). Results go to
`build/`, which you can make a link to a scratch disk. Every stage runs again when the content of its inputs changes.
