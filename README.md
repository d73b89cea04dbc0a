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
checkout of commit `01441dc`, Release 1.4 (layout of run 2026-12-26 keys a,
tile sign-off run 2026-12-26 keys a in the integration notes): the sign-off
figures as recorded in `runs/signoff.csv` (commit `96eb53a`) and the
project's own checks in the same run. `runs/2026-12-26-keys-taken-eco.rst`
records the run that led to it. Memory timing and power rest on the SRAMs'
typical-only views and are estimates.

| target | specification | measured | where |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 0.937 ns | slice +49.3 ps; tile +9.8 ps (flat with the slices' netlists +12.1 ps) | sign-off, `make check-flat-timing` |
| hold at SS and FF, 8 ps uncertainty | met | slice +16.0 ps at FF; tile +9.0 ps at FF (flat +9.0 ps) | sign-off, `make check-flat-timing` |
| keys per cycle, uniform keys | 6.0 or more | 6.38 with a working set of 1,600 keys held (workload run, 5% of words fresh keys); cycle model 6.41 | bench `keys_per_cycle` |
| key-in to code-out without contention | 14 cycles or fewer | 11 cycles; 18 with eight keys of a beat in one slice | bench `key_to_code_cycles`, `contention_cycles` |
| SRAM macros | 72, no 256x64 single-port | 72 (9 a slice); the withdrawn shape named in no result | `make check-withdrawn`, `make check-withdrawn-all` |
| slice cells | about 24,000 | 17,821 at sign-off (17,836 cells and macros synthesized) at an eviction-queue depth of 16, 26,751 placed | slice sign-off, `make check-slice-utilization` |
| top cells | 18,000 (requirements), 122,000 (locked, twice the corrected size) | 61,402 at sign-off, in the changed RTL synthesized afresh, buffers and ties aside (Release 1.2's synthesis: 62,273); the routed top holds 791 cells more than Release 1.2's (763 added for the stall counters, 53 added and 25 removed for the word count) | tile sign-off `size` |
| whole tile | about 210,000 cells | 203,970 at sign-off (61,402 + 8 x 17,821) | tile sign-off `all_levels_cells` |
| outline | about 2:1, die at most 126,000 um2 | 493.78 x 254.34 um, 1.94:1, 125,587 um2 | tile floorplan, sign-off `goals` |
| channels between slices | 12 um at most | 8.208 um; spine 56.7 um | `make check-outline` |
| slice utilization | 52% at RTL freeze | 52.1% synthesized, 62.8% routed | `make check-slice-utilization`, slice sign-off |
| SLVT share | 35% of cells at most | slice 3.8%; tile 4.4% | `make check-slvt` |
| layers | slices M1 to M5, top to M7, power M8 and M9 | as specified | sign-off `routing` |
| pins | key and code north, pass-through west and east, AHB south | as specified: all 2,232 signal pins of the routed tile on their edges, and every pin as Release 1.2's | `make check-pin-sides`, sign-off `frozen` |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.27%; tile with the slices' current spread 1.40% VDD and 1.37% VSS, 1.67% and 1.64% with the slice's; sign-off's own figure 2.22% and 2.01% at the slices' single nodes (a fault of the command, in `signoff/pending`), the spine's cells 0.54% and 0.52% | `make check-ir-tile`, sign-off `ir` |
| clock skew, port skew, clock-pin slew | 30 ps, 47 ps window, 60 ps | slice 13.1 ps, 8.0 ps, 33.1 ps; tile port skew 9.3 ps in `func` and 11.7 ps in `shift` at SS (500 ps window in `shift`), clock-pin slew 47.7 ps at TT at sign-off, and 64.0 ps at SS in the top (not built to 60 ps at SS, see *Open items*), 49.4 ps in the slices; over the top's and the slices' registers 25.4 ps at SS and 26.2 ps at FF | sign-off `clocks`, `make check-clock-tree` |
| scan | full scan, one clock a chain | slice 4 chains (1,234 or 1,235 flops) shift in simulation on the routed netlist; tile 8 top chains and 32 through the slices shift on the routed netlist | `make sim-scan-slice sim-scan-tile` |
| resets | each alone and both together at their minimum lengths, from a random start | 24 runs on the RTL and the routed tile pass (3 orders, 4 seeds each) | `make sim-reset-random` |
| equivalence, RTL | final netlist equal to RTL | both levels pass `equiv` and `rtl`, the tile against the changed RTL; 3 of 15,953 compare points of the slice and 8 of 58,680 of the tile rest on 20,000 random cycles, not a proof (see *Open items*) | sign-off |
| coverage, mutants | 90% lines and branches, 85% of mutants | tile 99.7% and 99.5%, 29 of 30, its two survivors proved to change no output (`make prove-mutants`); slice 100% and 100%, 27 of 30, its three survivors caught by unit testbenches (`make sim-unit-mutants`) | sign-off, CI |
| power at TT on the workload | slice 60 mW, tile 520 mW at most (goals) | slice 54.3 mW; tile 474.4 mW | sign-off `power`, `goals` |
| power with no keys offered | reported | 48.0 mW at TT, both clocks running (own figure, without the memories' locked budgets) | `make power-idle` |
| engineering changes | start cells in place, slices unchanged | against Release 1.3's tile: 53 cells added, 25 removed (the old count's gates, listed), none moved, 6 resized, 561 nets rerouted; ports, pins, pin order and outline unchanged; Release 1.3's DEF rebuilt exactly; the slice's layout and views and Release 1.2's DEF and GDS as recorded, 12 of 12 files | sign-off `frozen`, `make tile-eco-keys`, `make check-frozen-files` |
| sign-off | SIGNOFF PASS at every level | slice PASS (with `--release` too); tile OPEN, only ir on its `tool:` rows (FAIL on them alone with `--release`), on Release 1.4 | `make signoff`, `signoff run --release` |

## Release 1.4

Release 1.4 is commit `01441dc`. `KEYS` counts the valid words of each beat
where `key_valid` and `key_ready` are both high, so a beat that waits in the
key input register while the code link stands still is counted. The change
reaches only the top's control, so it is made as a second engineering change,
on Release 1.3's routed tile, with the slices and every other placed cell of
the top unchanged. The specification gives it under *Engineering change*, the
design review in row K13, and the integration notes in *Engineering change of
Release 1.4*.

The frozen RTL, testbench and flow stay as Release 1.2 left them. `make
tile-eco` rebuilds Release 1.3's tile from them and `eco/link_stalls.patch`,
and `make tile-eco-keys` checks that its DEF is Release 1.3's (sha256
`3fa3866c...`), applies `eco/keys_taken.patch` after the first patch to a
second copy in `build/eco_keys/source`, which the tile's sign-off reads, and
patches the tile: a 30-cell count of the lane valid bits, eight buffers that
tap them, the D pins of the four word step registers moved to it, the 25
gates of the old count removed, and the first change's route step (15 repair
buffers, 6 threshold swaps). The testbench's `link_counters` run holds
`code_ready` low, fills the tile and reads `KEYS` against the words taken; it
fails on Release 1.3's RTL and passes now.

`make signoff SIGNOFF_ARGS=--record` from a clean checkout of `01441dc` gave
SIGNOFF PASS for `dcp_slice` (28 checks) and SIGNOFF OPEN for `dcp_tile`: 29
checks pass, `frozen`, `equiv` and `rtl` among them, and only the static IR
drop (ir) is open, on its two `tool:` rows (see *Open items*); every project
step passed (35), the new pin-side check among them. The design is therefore
not signed off at the tile. The record is commit `96eb53a`, which changes no
input of the layout. On that commit `signoff run --release` gives SIGNOFF
PASS for `dcp_slice` (29 checks, the record among them) and SIGNOFF FAIL for
`dcp_tile` with 30 checks passed, the record among them, and only ir failed,
on its two `tool:` rows, since the release bars allow no open item.

| figure | Release 1.3 | Release 1.4 | source |
|---|---|---|---|
| tile setup at SS, hold at FF | +11.0 ps, +9.0 ps | +9.8 ps, +9.0 ps | tile sign-off |
| flat setup at SS, hold at FF | +12.3 ps, +9.0 ps | +12.1 ps, +9.0 ps | `make check-flat-timing` |
| skew over all registers, SS and FF | 25.6 ps, 26.2 ps | 25.4 ps, 26.2 ps | `make check-clock-tree` |
| tile power at TT, workload | 474.4 mW | 474.4 mW | tile sign-off `power` |
| tile power with no keys offered, TT | 48.0 mW | 48.0 mW | `make power-idle` |
| cells: top, whole tile | 62,243, 204,811 | 61,402, 203,970 | sign-off `size`, `all_levels_cells` |
| top cell area | 14,427 um2 | 14,430 um2 | sign-off `cell_area_um2` |
| static IR drop, top with the slices spread, VDD and VSS | 1.40%, 1.37% | 1.40%, 1.37% | `make check-ir-tile` |
| static IR drop, sign-off's figure, VDD and VSS | 2.22%, 2.01% | 2.22%, 2.01% | tile sign-off `ir` (open) |
| cells added, removed, moved, resized; nets rerouted | 763, 0, 0, 38; 1,883 (against Release 1.2) | 53, 25, 0, 6; 561 (against Release 1.3) | tile sign-off `frozen` |

Both columns come from a `make signoff SIGNOFF_ARGS=--record` from a clean
checkout, of commit `e82ade9` (run 2026-12-25 eco g) and of commit `01441dc`
(run 2026-12-26 keys a). The top's cell count is that of a fresh synthesis of
each release's RTL, which sign-off counts; the routed top changed by 28 cells.

Release 1.3 (`e82ade9`, its record `bca9409`) added the read-only registers
`KEY_STALLS` (0x028) and `CODE_STALLS` (0x02C), which count the core cycles in
which the key link or the code link waits, as the first engineering change on
Release 1.2's routed tile (`runs/2026-12-25-link-stall-eco.rst`). Its scripts
and patch stay in use: Release 1.4's tile starts from it. Release 1.2
(`7a0ee5f`, its record `d81d83f`), Release 1.1 (`4f93131`) and Release 1.0
(`c8f22f9`) stay buildable from their commits.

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
  run again in the `make signoff` of Release 1.4 and on 2026-12-26 (`--only
  power,ir` on Release 1.4's layout, after a whole slice run with SIGNOFF
  PASS), still does so (its voltage file lists one M1 node for each slice).
  Without a whole slice run beside it, the same command gives each slice 0 W
  and passes: the tile's power read 39.7 mW and ir 0.52% after only a partial
  slice run, so the tile's power and ir are judged only in whole runs. No grid that a design can build is
  so, so the item is pending as a fault of the command (`tool:`), and
  `signoff run --release` of the tile fails on it. The project's check with
  each slice's current spread over its straps by the slice's own current map
  (`make check-ir-tile`) stands in and passes (1.40% on VDD and 1.37% on VSS
  for the top), and the spine's own cells read 0.54% and 0.52%. The grid that
  this rests on has M8 every 5.4 um for each net and 200 micro-bumps on a
  25 um pitch, centred on the die; chip integration must provide that bump
  array.
- The tile's hold margin is +9.0 ps at FF, and its setup margin +9.8 ps at
  SS, on the new word count's path from `key_data[127]` (lane 1's valid bit)
  through its tap and six gates to a word step register; the path from
  `code_ready` to the merge's output clock-gate enable, the worst in Release
  1.3, has +10.9 ps. Earlier layouts showed that the post-route ECO's results
  move with the placement draw by several ps; the engineering changes keep
  Release 1.2's placement, so they inherit that layout's margins rather than
  curing the sensitivity.
- The clock tree is not built to 60 ps of clock-pin slew at SS: the top's
  largest is 64.0 ps there (`u_result_queue7.head[3]`), against 47.7 ps at TT,
  where sign-off judges it; the slices' is 49.4 ps. The SDC sets no
  clock-path transition limit, and the specification's *Clock plan* states
  the figure.
- The `link_counters` run reads `KEYS` only once the tile has stopped taking
  beats, at least 300 ns after the last one, so it does not test the 200 ns
  bound of the copy tightly or `KEYS` under moving traffic (the `random` and
  `workload` runs compare it at their quiet points).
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
- The eviction-queue depth stays at 16. With the top at 61,402 cells, depth
  16 puts the tile at 203,970 cells and depth 24 at about 217,000 (8 x 19,468
  + the top, the slice of depth 24 measured at Release 1.1), so 16 is nearest
  the specification's 210,000. The equivalence proof of depth 24's placed
  netlist ended undecided (`runs/2026-12-23-slice-depth.rst`).
- Sign-off's RTL check leaves compare points on 20,000 random cycles, not a
  proof: 3 of 15,953 in the slice (`u_cuckoo.u_engine.entry_index[0]`, `[5]`
  and `[6]`) and 8 of 58,680 (`u_key_input.beat_slice[0]`, `beat_slice[13]`, `beat_slice[15]` and 5 more) in the tile, as the run names them. Each is a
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
| `doc/integration.rst` | integration notes, the record of the memory change and of the two engineering changes |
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
| `scripts` | the project's own checks, the hand-off assembly, the bump sources of the IR check, and the insertion model of the cuckoo table (`scripts/models/cuckoo_fill.py`, which gives the specification's fill figure) |
| `constraints` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow` | flow settings and hook scripts for both levels |
| `signoff` | sign-off configuration, the locked limits and the pending list |
| `eco` | the two engineering changes on the routed tile (the stall counters, and the word count of `KEYS`): their RTL and testbench patches, the patch netlists' sources and constraints, their layout scripts and make targets, and Release 1.2's checksums of the frozen files |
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
finishes the tile in the flow's `eco` variant, which is Release 1.3's tile.
`make tile-eco-keys` checks that this DEF is Release 1.3's, applies both
patches in order to a second copy (`make eco-keys-source`), synthesizes that
copy afresh and the word count patch alone (`make eco-keys-synth
eco-keys-patch-synth`), and patches and routes the tile again in the flow's
`eco_keys` variant (`build/tile_flow/results/asap7/dcp_tile/eco_keys/`),
which the tile's sign-off, the hand-off and the checks below read. The project's checks are: flat
timing of the tile with each slice's netlist and SPEF under its instance
(`check-flat-timing`), the clock tree (`check-clock-tree`), the tile's IR drop
with each slice's current spread over its M5 straps (`check-ir-tile`), the
SLVT share, outline and channels, the routed tile's pins on their edges
(`check-pin-sides`), slice utilization, the withdrawn memory in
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
`power-idle-selftest`, `check-frozen-files-selftest`). It takes three to four
hours. Its last lines give each
level's verdict as the command gave it, with what did not pass, and the
project steps that passed and failed. `SIGNOFF_ARGS` passes options to both
sign-off runs: `--record` writes their figures to `runs/signoff.csv`, and
`--release`, in a run of its own after the record, applies the release bars.

Other targets: `make slice-route slice-views` (the slice to GDS and its LEF,
Liberty and SPEF for each corner), `make tile-route` (Release 1.2's tile to
GDS), `make tile-eco` and `make tile-eco-keys` (the two engineering changes on it,
each with its GDS and pictures), `make doc-eco-picture` (the picture of the patched cells in
`doc/images/`), `make handoff` (both
levels' GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff/` with a
manifest), `make power-idle` (the tile's power with both clocks running and no
keys offered, from a gate-level idle run and the router's power analysis),
`make sim-unit` and `make sim-unit-mutants` (the unit testbenches, and the
slice's surviving mutants caught by them), `make setup` (the run-time
platform copy without the withdrawn `fakeram_256x64`). Results go to
`build/`, which you can make a link to a scratch disk. Every stage runs again when the content of its inputs changes.
