Tile clock-tree trim and the tile's views
=========================================

These runs followed Release 1.0 (commit ``c8f22f9``, run 2026-12-24 tile p),
on which two of the project's own checks still missed: the skew over all the
tile's registers (33.4 ps at SS against 30 ps) and the tile's Liberty views
against its layout's timing. Flow figures are the post-route ECO's own timing
at SS for setup and FF for hold; the other figures name their source.

Where the skew came from
------------------------

A timing session on the routed tile of run p with sign-off's SS parasitics
listed every top register's clock arrival, midway between early and late,
with the chain of clock cells above it (scratch script, not kept). The top's
18,175 registers spread from 409.0 to 442.4 ps around a mean of 425.6 ps; 1%
to 99% of them lie between 413.0 and 437.4 ps. The slices' registers lie from
413.4 to 437.8 ps, so the whole-tile figure came from two tails of the top's
tree alone:

- 85 registers under 8 leaves below 412 ps, the earliest 27 under one
  ``BUFx4f`` leaf (``clkbuf_leaf_123_core_clk``, 409.0 to 411.3 ps);
- 67 registers under 6 branches above 439 ps, the latest 32 behind the clock
  gate of ``u_route_fifo.g_entry[29]``, whose ``ICGx1`` drives a ``BUFx24``
  (441.5 to 442.4 ps).

The tree builder balances gated branches coarsely, and its balance at the
tree stage was undone by a few ps on some branches by the routed wires. Run
2026-12-24 tile o had trimmed leaves after the tree with inserted buffers,
and the routes then moved the spread the other way (41 ps).

The fix
-------

``flow/scripts/tile_skew_trim.tcl``, at the end of the post-route ECO, swaps
the threshold voltage of clock cells: a leaf or branch that comes early gets
the next slower flavour (L to R), one that comes late the next faster one (L
to SL). A swap keeps the footprint and the pins, so every route stands; the
routed DEF of the trimmed run differs from run p's in cell masters alone. Each
swap is judged on the extracted wires over every register under the cell, at
both corners against a window around each corner's mean, and taken back if
the distance outside the windows does not shrink, if the worst setup slack
(slow) or hold slack (fast) falls below its value before the trim, or if a
clock pin under the cell gets a slew above both the largest before the trim
and 72 ps at SS (sign-off's limit is 60 ps at TT; the routed tile read
63.7 ps at SS for 49.7 ps at TT). Cells with a macro below them are left
alone.

Each variant was first tried on run p's routed database in a timing session
with sign-off's parasitics of run p, then in the flow, and the flow's netlist
was timed by ``scripts/checks/clock_tree.tcl`` and ``flat_timing.tcl`` with
sign-off's parasitics of run p, which fit the trimmed routes unchanged.

.. list-table::
   :header-rows: 1

   * - variant
     - where judged
     - swaps
     - skew at SS
     - skew at FF
     - flat setup, hold
   * - none (run p)
     - release ``make signoff``, the project's checks
     - 0
     - 33.4 ps
     - 28.0 ps
     - +10.0 ps, +9.4 ps
   * - SS window +-13 ps, no guards
     - sign-off's parasitics, the trim's own figures (top 412.7 to 438.6 ps)
     - 22
     - 25.9 ps, from the slices' range of run p
     - 28.0 ps
     - setup at slow 9.8 to 7.7 ps, so guards were added
   * - SS window +-13 ps, setup, hold and FF-range guards
     - sign-off's parasitics, the project's checks
     - 21
     - 28.6 ps
     - 28.0 ps
     - +10.0 ps, +9.4 ps
   * - windows +-13 ps (SS) and +-11 ps (FF), slew guard 70 ps
     - flow (tile b), then the project's checks on sign-off's parasitics
     - 63
     - 30.6 ps (top 409.0 to 439.6)
     - 25.1 ps
     - +9.3 ps, +9.4 ps
   * - windows +-11 ps at both corners, slew guard 72 ps
     - flow (tile c, commit ``5f77cbc``), then the project's checks on sign-off's parasitics
     - 83
     - 27.8 ps (top 410.0 to 437.4)
     - 25.1 ps
     - +10.6 ps, +9.4 ps

The flow's extraction puts the top's mean 3.4 ps earlier than sign-off's and
differs by up to 5 ps on single branches, which is why the window that sufficed
on sign-off's parasitics (+-13 ps) left 30.6 ps in the flow's run; +-11 ps
leaves room for that difference.

Two swaps stay undone in every variant. The early leaf
``clkbuf_leaf_65_core_clk`` (9 registers at 410.0 to 411.5 ps, among them
``u_merge.code_valid`` and ``u_merge.assembly_complete``) would take 6 ps of
setup from the worst path at SS if made slower, and so sets the top's low
end; ``clkbuf_leaf_117_core_clk`` would take 3 ps of hold at FF.

Run 2026-12-25 tile a stopped in the post-route ECO: the trim's settings were
set at the script's level, which the flow sources inside a procedure, so its
procedures could not read them. They are global variables since.

The tile's Liberty views
------------------------

``make check-liberty`` had found the tile's ``fabric_rst_n`` hold arc 81.2 ps
above the layout's timing at SS. The crossings' constraints drop the hold
check at the fabric reset synchronizer's first stage and bound the path to it
by 937 ps, both with ``-to``; the timing model leaves such exceptions out and
held the pin to a plain register check at that stage. The views' constraints
(written by ``flow/scripts/tile_abstract.tcl``) now disable that check and
take that path out of the bound. On the release layout the hold arc then reads
71.40 ps at SS, the layout's own figure. Disabling the check alone left the
path under the bound as an endpoint with no register check, which the Liberty
check refuses, hence the false path as well.

Two arcs still differed by more than 2 ps after that: the ``fabric_rst_n``
setup arc (model 424.83 ps, layout 412.68 ps at ``u_registers.limit[5]`` at
SS; 8.0 ps at TT, 5.9 ps at FF) and the early clock-to-output of
``ahb_hreadyout`` (4.2 ps at SS, 2.35 ps at TT). Models written in scratch
sessions on the same layout and parasitics (7 s each) found the cause:

.. list-table::
   :header-rows: 1

   * - model written with
     - ``fabric_rst_n`` setup at zero slews (SS)
   * - the views' settings
     - 424.83 ps
   * - the input delay of ``fabric_rst_n`` raised to 1,000 ps
     - 424.83 ps
   * - no clock uncertainty
     - 424.83 ps
   * - the checks at ``u_registers.limit*`` disabled
     - 359.51 ps, so the model's worst register is the layout's
   * - no derates
     - 389.99 ps
   * - a gate's inputs that share a net timed one by one
     - 412.28 ps (layout 412.68 ps)

By default the router's timer, when it writes a timing model, takes the inputs
of a gate that share a net as switching together, and the layout's paths in
the check's session and sign-off's timer do not. With the inputs timed one by
one in the views' sessions and in the check's sessions of the tile (commits
``47bdec1`` and ``4f93131``), ``make check-liberty`` on the layout of tile c
passes at every level and corner: the tile within 0.98 ps at SS, 0.65 ps at
TT and 0.57 ps at FF, ``ahb_hreadyout`` included. The slice's views keep the
default setting, with which they were written and are checked (within
0.62 ps); changing them would change the tile's layout inputs.

The whole run
-------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``4f93131`` (Release 1.1), which rebuilt the tile's layout (the same DEF as
run 2026-12-25 tile c, byte for byte) and ran both sign-offs and every
project check. ``signoff run --only ir`` was part of it, on command version
1.6d: its voltage file still lists one M1 node for each slice
(``u_slice3,VDD,M1,433.9620,204.3900,0.684561``), so the two ``tool:`` rows
stay.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0 (run 2026-12-24 tile p)
     - Release 1.1 (run 2026-12-25 tile c)
   * - sign-off verdict, tile
     - SIGNOFF OPEN, 28 passed, ir open
     - SIGNOFF OPEN, 28 passed, ir open
   * - sign-off verdict, slice
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed
   * - setup at SS, hold at FF (sign-off)
     - +10.0 ps, +9.4 ps
     - +10.5 ps, +9.4 ps
   * - flat setup at SS, flat hold at FF
     - +10.5 ps, +9.4 ps
     - +10.6 ps, +9.4 ps
   * - skew over the top's registers (sign-off)
     - 33.5 ps
     - 27.4 ps
   * - skew over all registers at SS and FF (``check-clock-tree``)
     - 33.4 ps, 28.0 ps (fails)
     - 27.8 ps, 25.1 ps (passes)
   * - port skew at SS, clock-pin slew at TT
     - 15.7 ps, 49.7 ps
     - 15.6 ps, 49.7 ps
   * - power at TT
     - 629.4 mW
     - 629.5 mW
   * - sign-off's IR figure, VDD and VSS
     - 3.02%, 2.73%
     - 3.02%, 2.73%
   * - ``check-ir-tile``, top and sum
     - 1.85% and 1.93%, 2.22% and 2.30%
     - 1.85% and 1.93%, 2.22% and 2.30%
   * - spine cells in sign-off's voltage file
     - 0.53%, 0.47%
     - 0.54%, 0.49%
   * - ``check-liberty``
     - fails on the tile (81.2 ps)
     - passes, tile within 0.98 ps
   * - SLVT share of the tile
     - 2.9%
     - 3.0%
   * - RTL check compare points on random cycles
     - 3 of 58,098
     - 8 of 58,098

The tile's sign-off ended:

::

    OPEN  ir           0 of 2 items passed, 2132 s
            fail drop/VDD: 3.0174 % (at most 2), 21.1 mV at u_slice4 (59.418, 49.95) [open: tool: ...]
            fail drop/VSS: 2.7281 % (at most 2), 19.1 mV at u_slice0 (59.226, 204.388) [open: tool: ...]
    PASS  clocks       16 of 16 items passed, 4161 s
    PASS  drc          3 of 3 items passed, 5814 s
    SIGNOFF OPEN dcp_tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

With the record committed (``49c1e74``), ``signoff run --release`` on the same
build gave SIGNOFF PASS for the slice (28 checks) and for the tile:

::

    FAIL  ir           0 of 2 items passed, 1900 s
    PASS  drc          3 of 3 items passed, 5011 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL dcp_tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
