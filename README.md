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
(27 checks) on its layout rebuilt from commit `c07cc26`, with the figures of
its recorded row. The tile `dcp_tile` is routed to GDS with no router marker
and had its whole sign-off run on the layout of commit `c07cc26`: SIGNOFF
FAIL, with the supply drop, 5 pins over the slew limit, the top's size and a
shift-mode port budget failing (the last mended in the SDC of commit
`07d2e0a`). Every failing item stands in `signoff/pending` and in the open
items below.

The RTL is frozen at commit `f338905`. Later RTL changes need a reason from a
report, a review or a failing test.

![Routed dcp_tile](doc/images/tile_routed.png)

## Targets and results

Slice figures come from its full sign-off run on the layout rebuilt from
commit `c07cc26` (SIGNOFF PASS, the same figures as on commit `f338905`), tile
figures from the tile's full sign-off run with `--record` on the layout of
commit `c07cc26`, both recorded in `runs/signoff.csv` and
`runs/2026-12-24-tile-route.rst`. The tile's figures are not signed off. Memory timing and power rest on the
SRAMs' typical-only views and are estimates.

| target | specification | measured | where |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 0.937 ns | slice +49.5 ps; tile +5.1 ps (flow +2.1 ps; flat with the slices' netlists +3.1 ps) | sign-off |
| hold at SS and FF, 8 ps uncertainty | met | slice +15.9 ps at FF; tile +9.3 ps at FF (flow +10.2 ps; flat -8.4 ps at one port path, in `signoff/pending`) | sign-off |
| keys per cycle, uniform keys | 6.0 or more | 6.38 (workload run); cycle model 6.41 | bench `keys_per_cycle` |
| key-in to code-out without contention | 14 cycles or fewer | 11 cycles; 18 with eight keys of a beat in one slice | bench `key_to_code_cycles`, `contention_cycles` |
| SRAM macros | 72, no 256x64 single-port | 72 (9 a slice); the withdrawn shape named in no result | `make check-withdrawn`, `make check-withdrawn-all` |
| slice cells | about 24,000 | 17,807 synthesized at an eviction-queue depth of 16, 27,455 placed | slice sign-off |
| top cells | 18,000 (requirements), 36,000 (locked plan) | 62,273 at sign-off (miss, in `signoff/pending`) | tile sign-off `size` |
| whole tile | about 210,000 cells | about 203,500 synthesized (61,262 + 8 x 17,807) | synthesis |
| outline | about 2:1 | 493.78 x 254.34 um, 1.94:1 | tile floorplan, specification (Floorplan) |
| channels between slices | 12 um at most | 8.208 um; spine 56.7 um | tile floorplan |
| slice utilization | 52% at RTL freeze | 52.1% synthesized, 63.3% routed | slice floorplan, sign-off |
| SLVT share | 35% of cells at most | slice 1.4%; tile none (LVT and RVT only) | `make check-slvt` |
| layers | slices M1 to M5, top to M7, power M8 and M9 | as specified | sign-off `routing` |
| pins | key and code north, pass-through west and east, AHB south | as specified | `make check-floorplan`, tile floorplan |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.37%; tile 11.3% VDD and 11.8% VSS at the slices' single current nodes, up to 2.9% in the spine (miss, in `signoff/pending`) | sign-off `ir` |
| clock skew, port skew, clock-pin slew | 30 ps, 47 ps window, 60 ps | slice 13.3 ps, 7.4 ps, 35.4 ps; tile port skew 21.6 (window 46.9) ps and clock-pin slew 51.6 ps pass at sign-off, while the skew over the top's and the slices' registers is 87.3 ps at SS (`make check-clock-tree`, miss) | sign-off `clocks` |
| scan | full scan, one clock a chain | slice 4 chains (1,234 or 1,235 flops) shift in simulation on the routed netlist; tile 8 top chains and 32 through the slices shift on the routed netlist | `make sim-scan-slice sim-scan-tile` |
| equivalence, RTL | final netlist equal to RTL | both levels pass `equiv` and `rtl`; at the tile, 5 of 58,098 compare points rest on 20,000 random cycles, not a proof | sign-off |
| coverage, mutants | 90% lines and branches, 85% of mutants | tile 99.7% and 99.5%, 29 of 30 (the last proved equivalent by reasoning); slice 100%, 28 of 30 | sign-off, CI |
| sign-off | SIGNOFF PASS at every level | slice PASS; tile FAIL (ir, electrical slew, size open; sdc's shift-mode budget mended after the run) | `make signoff` |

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

- The tile's supply drop: sign-off reads 11.3% on VDD and 11.8% on VSS at
  the slices' centres, where its IR check places each slice's whole current
  (73.8 mW, from the slice's own run) at one node, and up to 20 mV (2.9%)
  in the spine's cells, against 2% for the top. The spine's drop is about
  7 to 10 mV from the cells' rails through the M5 straps to M8, and up to
  9 mV more along M8 to the bump columns of each net, 100 um apart. A grid
  twice as dense on M5 and M8 left the spine unroutable (1,382 gcell edges
  over, setup -88.5 ps after the route) and was not kept; the next step is
  a grid that adds metal on M8 and M9 without more M5 to M8 stacks in the
  spine, judged with `signoff run --only ir`.
- 5 pins of the tile exceed the 320 ps slew limit at SS (worst 337.3 ps) and
  1 at TT and FF (340.7 ps). A slew repair on the routed tile rebuilt about
  22,000 nets and cost 105 to 350 ps of setup, so they wait for a repair of
  their drivers alone.
- The whole sign-off run found the shift-mode budget of `fabric_rst_n`
  (2,000 ps) inside its 937 ps crossing bound. The SDC of commit `07d2e0a`
  times it by the bound alone, as the core reset; the early sign-off run
  passes sdc, constrained and exceptions with it, and the whole run has not
  been repeated.
- Flat timing of the tile with each slice's netlist and SPEF under its
  instance (`make check-flat-timing`) reads -8.4 ps of hold at FF on one
  port path (`key_data[475]`), which sign-off's timing with the slices'
  Liberty views passes; setup over all is +3.1 ps at SS.
- The skew over all registers of the top and the slices is 87.3 ps at SS and
  63.8 ps at FF against the specification's 30 ps, and the top's registers
  are clocked 48.5 ps later than the slices' at SS (`make check-clock-tree`).
  Sign-off's port-skew windows and clock-pin slews pass.
- The top is 62,273 cells at sign-off against the 36,000 of the locked plan (54,000
  allowed by the size check) and the 18,000 of the requirements. The
  three-wide request FIFOs and result queues, the merge and the pass-through
  need them, so the locked planned size misstates what the required
  structures take. No function was cut.
- The memories' instances draw 41.6 mW of the slice's 73.8 mW (2.9 mW a
  single-port, 5.9 mW a 1R1W, nearly all internal power at the clock pin)
  against the budget of 2.0 and 3.0 mW; the rest of sign-off's 64.6 mW
  memory figure is not traced. The slice's IR drop (0.37%) passes with them.
- The eviction-queue depth stays at 16. Depth 24 is nearest the slice's
  planned 24,000 cells, but the equivalence proof of its placed netlist ended
  undecided (`runs/2026-12-23-slice-depth.rst`).
- Two mutants survive in the tile's draw, and are equivalent by reasoning
  (`tests/cases/faults/README.rst`): no specified output can see them.
