Runs
====

Each row is one run of the slice flow on the RTL in the repository at the time.
Setup slack is at the SS corner and hold slack at the FF corner, both with
ideal clocks, 5% derates, 10% on the memories and 28 ps and 8 ps of
uncertainty. Hold is repaired only after the clock tree, so the hold figures of
placed runs show what that repair has to mend. Overflow is that of a global
route of the placed design. Area is that of the placed cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 9 8 8 14 7 10

   * - run
     - layout
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 2026-12-23 a
     - core 137.05 x 118.80, two west columns
     - placed
     - +20.7
     - 0
     - -4.0
     - not run
     - not run
     - 6,242
   * - 2026-12-23 b
     - core 101.09 x 106.92, two west columns
     - placed
     - +31.4
     - 0
     - -8.2
     - 8 edges, 8 tracks
     - not run
     - 6,210
   * - 2026-12-23 c
     - core 114.48 x 95.58, three west columns, 10 um channels
     - placed
     - +21.4
     - 0
     - -8.3
     - 3 edges, 3 tracks
     - not run
     - 6,230
   * - 2026-12-23 d
     - as c with 6 um channels
     - placed
     - +16.8
     - 0
     - -6.5
     - 33 edges, 33 tracks
     - not run
     - 6,212

   * - 2026-12-23 e
     - as c, core 117.50 x 98.55, ``EVICT_QUEUE_DEPTH`` 24
     - placed
     - +23.4
     - 0
     - -7.6
     - none
     - not run
     - 6,577

   * - 2026-12-23 tile
     - tile die 493.78 x 254.34, 56.7 um spine, slice abstract
     - placed, clock tree, global route
     - +13.0 placed, +12.5 after the tree
     - 0
     - -42 to -64 at pass-through stage 1
     - 3,405 tracks on 3,064 edges
     - not run
     - 10,226 of top cells (synthesis)

   * - 2026-12-24 a
     - as 2026-12-23 c, memory pins on the track grid and on register leaves
     - routed
     - +42.5
     - 0
     - +8.0
     - none
     - 0
     - 6,703
   * - 2026-12-24 b
     - as a, a clock buffer for each memory
     - routed
     - +33.3
     - 0
     - +8.7
     - none
     - 0
     - 6,649
   * - 2026-12-24 c
     - as b, resynthesized after a change to the filter and sketch RTL
     - routed
     - +42.7
     - 0
     - +5.6
     - 1 edge, 1 track
     - 0
     - 6,649
   * - 2026-12-24 d
     - as c, hold margin 20 ps, router markers repaired
     - routed, sign-off
     - +57.3 (sign-off)
     - 0
     - +15.3 (sign-off)
     - not kept
     - 0
     - 6,866
   * - 2026-12-24 e
     - as d, M5 straps every 2.7 um
     - routed, sign-off
     - +49.5 (sign-off)
     - 0
     - +15.9 (sign-off)
     - not kept
     - 0
     - 6,899
   * - 2026-12-24 tile a
     - tile on the slice's views, RVT clock tree
     - clock tree
     - -52.8
     - -1,562
     - +10.0
     - not run
     - not run
     - 15,018 of top cells
   * - 2026-12-24 tile b
     - as a, LVT tree, hold then setup by sizing, 10% reserve on M4 to M7
     - routed, sign-off
     - +22.4 (sign-off)
     - 0
     - -2.7 (sign-off)
     - 18 tracks
     - 8 (M6, two spots)
     - 15,018 of top cells
   * - 2026-12-24 tile c
     - as b on the RTL of RTL freeze, placement draw 13 (commit ``47bd852``)
     - routed, sign-off
     - +0.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 505 edges, 506 tracks
     - 0
     - 15,618 of top cells
   * - 2026-12-24 tile d
     - as c, post-route buffering and threshold swaps, core reset buffered (commit ``c07cc26``)
     - routed, sign-off
     - +5.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 505 edges, 506 tracks
     - 0
     - 15,618 of top cells
   * - 2026-12-24 tile e
     - as d, M5 every 5.4 um, M8 2.0 um, M9 mesh and bump checkerboard, slice clock pins delayed, slew and enable ECO
     - routed
     - +8.2
     - not run
     - +10.3
     - 84 edges, 84 tracks
     - 56,872 (V7 minimum cut)
     - not run
   * - 2026-12-24 tile f
     - as e, M8 1.8 um
     - routed
     - -19.4
     - not run
     - -6.0
     - 229 edges, 229 tracks
     - 0
     - not run
   * - 2026-12-24 tile g
     - as f, nets of the slew ECO judged on the placement estimate
     - routed
     - -14.5
     - -993.7
     - -6.0
     - 229 edges, 229 tracks
     - 0
     - not run
   * - 2026-12-24 tile h
     - as g, SLVT cells allowed (commit ``4ab994e``)
     - routed, sign-off
     - +7.3 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 454 edges, 455 tracks
     - 0
     - 15,135 of top cells
   * - 2026-12-24 tile i
     - as h, routed nets of the slew ECO judged on their wires (commit ``c4cf8e7``)
     - routed, electrical and slack signed off
     - +5.8 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 454 edges, 455 tracks
     - 0
     - not run
   * - 2026-12-24 tile j
     - as i, estimates from the extraction rules from the tree on, slice buffers sized
     - routed
     - +5.6
     - 0
     - +10.7
     - 213 edges, 213 tracks
     - 0
     - 14,195 of top cells
   * - 2026-12-24 tile k
     - as j, tree held to 20 and 15 ps, slice buffers sized in pairs
     - routed
     - -5.9
     - -7.2
     - +10.1
     - 165 edges, 165 tracks
     - 0
     - 13,915 of top cells
   * - 2026-12-24 tile l
     - as k, M8 every 5.4 um a net (placement drawn anew)
     - routed
     - -9.9
     - -14.7
     - +9.7
     - 305 edges, 305 tracks
     - 0
     - 14,348 of top cells
   * - 2026-12-24 tile m
     - as k, second sizing pass after buffering
     - routed
     - -5.9
     - -7.2
     - +10.1
     - 165 edges, 165 tracks
     - 0
     - 13,915 of top cells
   * - 2026-12-24 tile n
     - kept grid, 25 um bumps, sizing of failing paths' cells
     - routed
     - +2.8
     - not kept
     - +9.7
     - 256 edges, 256 tracks
     - 0
     - 14,478 of top cells
   * - 2026-12-24 tile o
     - as n, early leaves delayed after the tree (not kept)
     - routed
     - +8.3
     - 0
     - +9.8
     - 328 edges, 328 tracks
     - 0
     - 14,611 of top cells
   * - 2026-12-24 tile p
     - as n, last sizing aimed at 8 ps (commit ``c8f22f9``)
     - routed
     - +8.5
     - 0
     - +9.7
     - 256 edges, 256 tracks
     - 0
     - 14,478 of top cells
   * - 2026-12-25 tile a
     - as p, clock-tree trim by threshold swaps after the last route
     - stopped in the post-route ECO
     - +8.5
     - not run
     - +9.7
     - not kept
     - not kept
     - not run
   * - 2026-12-25 tile b
     - as a, the trim's settings global, windows +-13 ps (SS) and +-11 ps (FF)
     - routed
     - +8.5
     - not kept
     - +9.7
     - not kept
     - 0
     - not kept
   * - 2026-12-25 tile c
     - as b, windows +-11 ps, slew guard 72 ps (commit ``5f77cbc``)
     - routed
     - +8.5
     - 0
     - +9.7
     - 256 edges, 256 tracks
     - 0
     - 14,478 of top cells
   * - 2026-12-25 slice a
     - as 2026-12-24 e, memory clocks gated, one-strength gates hung on the leaves' parents (commit ``16c5e02``)
     - routed
     - +37.4
     - 0
     - +13.5
     - 21 edges, 21 tracks
     - 0
     - 7,096
   * - 2026-12-25 slice b
     - as a, four-strength gates (commit ``802ba1f``)
     - routed, sign-off
     - +60.2 (+78.8 sign-off)
     - 0
     - +10.5 (+11.5 sign-off)
     - 2 edges, 2 tracks
     - 0
     - 6,868
   * - 2026-12-25 slice c
     - as b, eight-strength gates, full-table fix (commit ``3e456cf``)
     - routed, sign-off
     - +36.2 (+52.9 sign-off)
     - 0
     - +15.3 (+15.1 sign-off)
     - 1 edge, 1 track
     - 0
     - 6,862
   * - 2026-12-25 slice d
     - as c, loaded parents' drivers sized (not kept)
     - routed
     - +35.0
     - 0
     - +13.4
     - 1 edge, 1 track
     - 0
     - 6,872
   * - 2026-12-25 slice e
     - as d, tree bound to 15 ps (not kept)
     - routed
     - +28.2
     - 0
     - +11.2
     - 2 edges, 2 tracks
     - 0
     - 6,902
   * - 2026-12-25 slice f
     - gates on the clock net through the tree, bound to 15 ps (commit ``8393a08``)
     - routed, sign-off
     - +34.8 (+49.3 sign-off)
     - 0
     - +16.1 (+16.0 sign-off)
     - 3 edges, 3 tracks
     - 0
     - 6,875
   * - 2026-12-25 tile d
     - as c, on slice b's views
     - routed
     - -8.8
     - -23.3
     - +10.0
     - 132 edges, 132 tracks
     - 0
     - 14,099 of top cells
   * - 2026-12-25 tile e
     - as c, on slice c's views
     - routed
     - -21.2
     - -31.1
     - +9.9
     - 252 edges, 252 tracks
     - 0
     - 14,417 of top cells
   * - 2026-12-25 tile f
     - as e, ECO ending with threshold swaps (commit ``5987321``)
     - routed
     - +6.1
     - 0
     - +9.9
     - 252 edges, 252 tracks
     - 0
     - 14,417 of top cells
   * - 2026-12-25 tile g
     - as f, on slice f's views
     - routed
     - +8.2
     - not kept
     - +10.2
     - 109 edges, 110 tracks
     - 0
     - 13,939 of top cells
   * - 2026-12-25 tile h
     - as g, slice pins aimed with both threshold voltages (commit ``78b59de``)
     - routed
     - +10.4
     - 0
     - +11.3
     - 334 edges, 334 tracks
     - 0
     - 14,313 of top cells
   * - 2026-12-26 keys a
     - Release 1.3's tile (eco g) with the word count of ``KEYS`` patched in
       (commit ``01441dc``)
     - routed
     - +10.7
     - 0
     - +9.7
     - incremental
     - 0
     - 14,430 of top cells

Run 2026-12-25 slice f is the slice's current layout, and 2026-12-23 c its
floorplan. Run 2026-12-25 tile h is Release 1.2's tile, and the tile of
Release 1.3 is that layout with the link stall counters patched in by the
engineering change, whose runs 2026-12-25 eco a to g are recorded in *Link
stall counters as an engineering change*. Run 2026-12-26 keys a patches the
word count of ``KEYS`` into run eco g and is recorded in *KEYS counted at the
key link, as an engineering change*; it is the tile's current layout. The runs of 2026-12-25 from
slice a and tile d on are recorded in *Memory clock gating*. Their figures
come from each run's flow log, kept in the build's log folder, and from its
final timing report, which the next run overwrote: tile run g's TNS was not
read before then. Their area is the flow's design area, less the eight
slices' 91,272 um2 for the tile, as for runs p and c. Runs 2026-12-23 a to e are recorded in *Slice placement, first
runs*, runs 2026-12-24 a to c in *Slice clock tree and routing*, runs d and e
in the commit messages that made them and in ``runs/signoff.csv``, and the
tile runs in *Tile clock tree, routing and GDS*, from tile e on in *Tile
closure by class*, from tile j on in *Tile grid, bumps and clock
balance*, and the runs of 2026-12-25 in *Tile clock-tree trim and the tile's
views*. Tile runs from j on are timed by the flow's last extraction.
Routed runs are timed on
extracted parasitics with propagated clocks. Their overflow is that of the
flow's global route after its last repair, DRC is the router's count, and area
includes the clock tree and the repair buffers.
The figures of tile runs j to p and of the runs of 2026-12-25 were read from
each run's own flow log and reports. Their TNS is that of the flow's final
report, and their area is that of the top's cells without the slices, taps and
fill, the cell area that sign-off records. Runs j to m and o were read from
their work folders and run n from its flow log. Run p was read from a rebuild
of commit ``c8f22f9`` from a clean checkout, which repeated the run exactly,
with +8.5 ps and +9.7 ps after its post-route ECO. Each stage's database has
the checksum given in the run's own log and in the rebuild for Release 1.0,
and the cell area, die area and SLVT count equal Release 1.0's record. Run c
was read from the rebuild of Release 1.1, whose DEF is that of run c byte for
byte. The final report of run n, in the folder where run p ran next, and the
logs and reports of runs a and b are no longer kept, so those cells read "not
kept". Run a stopped before the final report, so it has no TNS or area.
