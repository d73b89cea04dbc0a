Integration notes
=================

``dcp_tile`` is the dictionary-encoding tile of one LPDDR5X-8533 channel. It
takes eight keys a cycle from the scan engine on the key link and returns eight
words a cycle to the column writer on the code link, carries the scan engine's
result bus from west to east, and is configured over AHB-Lite. The chip places
four tiles. The ports, formats and registers are given in the interface
description, and the structure, budgets and floorplan in the specification.
These notes give what you need to place the tile from its hand-off views.

Every figure below names the run that made it. The runs are these:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it is
   * - tile sign-off run 2
     - The second whole sign-off run of the tile with ``--record``, on the
       layout of commit ``c07cc26``. It wrote the tile's rows of
       ``runs/signoff.csv`` and is described in
       ``runs/2026-12-24-tile-route.rst``. Verdict SIGNOFF FAIL.
   * - tile sign-off run h
     - The whole sign-off run of the tile with ``--record`` on the layout of
       commit ``4ab994e`` (run 2026-12-24 tile h, described in
       ``runs/2026-12-24-tile-closure.rst``). Verdict SIGNOFF FAIL: one slew
       pin, and the IR drop open.
   * - tile sign-off run p
     - The whole sign-off run of the tile with ``--record`` in
       ``make signoff`` from a clean checkout of commit ``c8f22f9``, Release
       1.0 (run 2026-12-24 tile p, described in
       ``runs/2026-12-24-tile-grid-clock.rst``), which wrote the tile's rows
       of ``runs/signoff.csv`` then. Verdict SIGNOFF OPEN: only the IR drop,
       on the command's ``tool:`` rows.
   * - tile sign-off run 2026-12-25 c
     - The whole sign-off run of the tile with ``--record`` in
       ``make signoff`` from a clean checkout of commit ``4f93131``, Release
       1.1 (run 2026-12-25 tile c, described in
       ``runs/2026-12-25-tile-skew-trim.rst``), which wrote the tile's rows
       of ``runs/signoff.csv``. Its layout keeps the routes of run p and
       trims the clock tree by threshold swaps. Verdict SIGNOFF OPEN: only
       the IR drop, on the command's ``tool:`` rows.
   * - tile sign-off run 2026-12-25 h
     - The whole sign-off run of the tile with ``--record`` in
       ``make signoff`` from a clean checkout of commit ``7a0ee5f``, Release
       1.2 (run 2026-12-25 tile h, described in
       ``runs/2026-12-25-memory-clock-gating.rst``), which wrote the tile's
       rows of ``runs/signoff.csv``. Its slices gate each memory clock pin by
       its accesses. Verdict SIGNOFF OPEN: only the IR drop, on the command's
       ``tool:`` rows.
   * - tile sign-off run 2026-12-25 eco g
     - The whole sign-off run of the tile with ``--record`` in
       ``make signoff`` from a clean checkout of commit ``e82ade9``,
       Release 1.3, on the layout of run 2026-12-25 tile h with the link stall
       counters patched in (run 2026-12-25 eco g, described in
       ``runs/2026-12-25-link-stall-eco.rst``), which wrote the tile's rows of
       ``runs/signoff.csv``. Verdict SIGNOFF OPEN: only the IR drop, on the
       command's ``tool:`` rows.
   * - tile sign-off run 2026-12-26 keys a
     - The whole sign-off run of the tile with ``--record`` in
       ``make signoff`` from a clean checkout of commit ``01441dc``, on the
       layout of run 2026-12-25 eco g with the word count of ``KEYS``
       patched in (run 2026-12-26 keys a, described in
       ``runs/2026-12-26-keys-taken-eco.rst``), which wrote the tile's rows of
       ``runs/signoff.csv``. Verdict SIGNOFF OPEN: only the IR drop, on the
       command's ``tool:`` rows. The hand-off views come from this layout.
   * - slice sign-off run
     - The whole sign-off run of the slice with ``--record`` in the same
       ``make signoff``, on the layout of run 2026-12-25 slice f
       (``runs/README.rst``). Verdict SIGNOFF PASS.
   * - tile timing session
     - A timing session at SS on the routed DEF of the layout of commit
       ``c07cc26``, with the SS parasitics of tile sign-off run 2 and
       ``constraints/dcp_tile_func.sdc``. On every path that it shares with
       tile sign-off run 2 it reads the same slack.
   * - release timing session
     - A timing session at SS on the routed layout of tile sign-off run
       2026-12-25 eco g, with that run's SS parasitics and
       ``constraints/dcp_tile_func.sdc``.
   * - slice timing session
     - A timing session at SS on the routed DEF of run 2026-12-24 e, with the
       SS parasitics of the slice sign-off run and
       ``constraints/dcp_slice_func.sdc``. Its worst slack is the run's
       +49.5 ps.

What you receive
----------------

The Makefile builds every view from a clean checkout. ``make tile-views``
writes the tile's views from its routed layout, and ``make slice-views`` those
of the slice.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - ``dcp_tile`` with the eight ``dcp_slice`` copies and the 72 SRAM macros
       merged in.
   * - abstracts (LEF)
     - ``dcp_tile`` for the chip, and ``dcp_slice`` for reading the tile
       hierarchically.
   * - timing models (Liberty)
     - ``dcp_tile`` and ``dcp_slice`` at each corner below, one file a corner,
       each written in a session with that corner alone and timed from the
       functional SDC without its ``set_driving_cell`` lines. The tile's are
       timed with the inputs of a gate that share a net switching one by one,
       as sign-off's timer does; the slice's with them switching together,
       which reads the slice at most about 4 ps slower. In the tile's views
       the check at the first stage of the fabric reset's synchronizer is
       disabled, since a timing model cannot hold the crossing's ``-to``
       exceptions that waive it (see *Resets*).
   * - netlists
     - ``dcp_tile`` with ``dcp_slice`` as a cell, and ``dcp_slice`` itself.
   * - parasitics (SPEF)
     - Each level at each corner.
   * - constraints (SDC)
     - Each level in ``func`` and ``shift`` mode at each corner, one file a
       mode and corner (``dcp_tile_func_ss.sdc`` to
       ``dcp_slice_shift_ff.sdc``), which reads without any other file (see
       *Hand-off SDC*).

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - signed off for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - TT
     - 0.70 V
     - 25 C
     - power and clock-pin slew
   * - FF
     - 0.77 V
     - 0 C
     - hold

One set of extraction rules serves all three corners, so the SPEF files of a
level hold the same parasitics (260.3 pF of wire capacitance in the tile at
every corner in tile sign-off run 2). Both SRAM macros have only a typical
view, and the slice's constraints derate them by 10%. Every figure in these
views that involves an SRAM macro is therefore an estimate.

Pins
----

The die is 493.776 x 254.34 um. The table gives the signal pins of the routed
layout of tile sign-off run 2026-12-25 h by edge, read from its
DEF, with each pin's placed position from the die's lower-left corner. The
engineering changes keep every pin (sign-off's ``frozen``), and
``make check-pin-sides`` holds every signal pin of the final layout to its
edge in the same ``make signoff`` (2,232 pins).

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 10 32

   * - edge
     - ports
     - pins
     - layer
     - extent (um)
   * - north
     - ``key_valid``, ``key_ready``, ``key_data[511:0]``
     - 514
     - M7
     - x 162.96 to 246.80
   * - north
     - ``code_valid``, ``code_ready``, ``code_data[511:0]``
     - 514
     - M7
     - x 246.93 to 330.77
   * - west
     - ``pt_in_valid``, ``pt_in_data[511:0]``
     - 513
     - M4, M6
     - y 101.48 to 153.13
   * - east
     - ``pt_out_valid``, ``pt_out_data[511:0]``
     - 513
     - M4, M6
     - y 101.58 to 153.04
   * - south
     - ``ahb_*``
     - 93
     - M7
     - x 189.97 to 245.26
   * - south
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
     - 4
     - M7
     - x 228.75 to 242.58
   * - south
     - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - 81
     - M7
     - x 186.90 to 306.83

That is 2,232 signal pins. The clock pins are at x = 230.67 um
(``core_clk``) and 228.75 um (``fabric_clk``), and the resets at 242.45 um
(``core_rst_n``) and 242.58 um (``fabric_rst_n``). ``key_valid`` and
``key_ready`` stand at x = 214.03 and 214.16 um in the middle of the key
pins, and ``code_valid`` and ``code_ready`` at x = 267.41 and 267.28 um among
the code pins. The supply pins are given under *Power*.

Connecting the tile
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - interface
     - edge
     - connection
   * - key link
     - north
     - Valid and ready, from the scan engine. ``key_ready`` is driven from a
       flop.
   * - code link
     - north
     - Valid and ready, to the column writer. ``code_valid`` and
       ``code_data`` are driven from flops. ``code_ready`` reaches
       clock-gate enables through logic (see *The code link's ready*).
   * - pass-through
     - west in, east out
     - No handshake and no reset. Out equals in two ``core_clk`` cycles later,
       also during a core reset.
   * - AHB-Lite
     - south
     - Slave on ``fabric_clk``. OKAY transfers have zero wait states, and an
       error gets the two-cycle ERROR response.
   * - clocks
     - south
     - ``core_clk`` at 1.067 GHz and ``fabric_clk`` at 400 MHz, asynchronous.
       Both run at 100 MHz in shift mode.
   * - scan
     - south
     - ``scan_en``, ``scan_in[39:0]`` and ``scan_out[39:0]``. Chains 0 to 31
       are the slices' and are wired straight through.

Hand-off SDC
~~~~~~~~~~~~

Each hand-off SDC was written by ``scripts/handoff/resolve_sdc.tcl`` in a
timing session of the routed layout, which read the level's hand-off SPEF at
that corner and the project's own constraints after the clock tree, and wrote
the constraints out as the timer held them. The files source no other file,
and the tile's clock-crossing bounds are written out in its own files. To read
one, load the ASAP7 Liberty of that corner, then ``dcp_slice_<corner>.lib``
from the hand-off for the tile, or the two memories' Liberty for the slice,
link the level's hand-off netlist and read the SDC. Times are in ps and loads
in fF, and each file sets its clocks propagated.

Every port delay counts from its clock's arrival at a reference pin, given
with ``-reference_pin``. That pin is the clock pin of the register whose
arrival at that corner lies nearest the mean arrival of all the level's
registers on that clock, macros and clock gates left out, and the header of
each file names it with the mean. Because the register differs between
corners, each corner has its own file. Read this way, your timer places each
port budget where the project's sign-off placed it, with the derates on that
register's arrival. A mean arrival written as a plain number was tried
first, and timed the slice's input paths 16.4 ps looser than the project's
constraints at SS, since it loses the derates. ``make check-handoff-sdc``
reads every file in OpenSTA on the hand-off netlist and compares each port
delay with a session of the project's own SDC.

Port budgets
~~~~~~~~~~~~

A budget is the delay outside the tile. It counts from the mean clock arrival
at the top's registers, which the constraints take from the register nearest
that mean. Every port has a minimum delay of 0 in both modes, is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. Uncertainty is 28 ps for setup
and 8 ps for hold, and on-chip variation is 5%. The budgets of the functional
mode, from ``constraints/dcp_tile_func.sdc``, are these:

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - ports
     - clock
     - budget outside
   * - ``key_valid``, ``key_data``, ``key_ready``
     - ``core_clk``
     - 375 ps
   * - ``code_ready``, ``code_valid``, ``code_data``
     - ``core_clk``
     - 420 ps
   * - ``pt_in_*``, ``pt_out_*``
     - ``core_clk``
     - 515 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 1,000 ps
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 375 ps
   * - ``scan_en``, ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``core_clk``
     - 375 ps
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``fabric_clk``
     - 375 ps
   * - ``core_rst_n``
     -
     - None. Every path from it is bound to 937 ps, with clock latency
       ignored and no hold check.

``scan_en`` is held at 0 in the functional mode. In shift mode, from
``constraints/dcp_tile_shift.sdc``, both clocks have a 10 ns period:

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - ports
     - clock
     - budget outside
   * - key, code and pass-through ports, ``scan_en``, chains 0 to 38
     - ``core_clk``
     - 2,000 ps
   * - ``ahb_*``, chain 39
     - ``fabric_clk``
     - 2,000 ps
   * - ``core_rst_n``, ``fabric_rst_n``
     -
     - None. Every path from each is bound to 937 ps, with clock latency
       ignored.

The shift-mode entry of ``fabric_rst_n`` is that of commit ``07d2e0a``, and
tile sign-off runs h and p pass their ``sdc`` and ``crossings`` checks with it.

Every path between the two clocks is a handshake request, acknowledge or held
bus, and is bound to one core period (937 ps) with its hold check removed.

The code link's ready
~~~~~~~~~~~~~~~~~~~~~

``code_ready`` is not read by flops alone. In ``dcp_tile_merge`` it forms,
with ``code_valid``, the signal that the two-entry output register is free.
That signal enables the clock gate of the output register
(``u_merge.u_out_gate``), and its inverse parks a finished beat, which enters
the enable of each lane's assembly clock gate (``u_merge.g_assembly[l].u_gate``)
beside that lane's take. Beyond the gates, ``code_ready`` also reaches the
flops of ``code_valid``, of the parked-beat flag and of the counters' step
registers. You should therefore treat ``code_ready`` as a setup input of nine
clock-gate enables and keep its delay outside the tile within the 420 ps
budget. In the tile's first clock-tree runs, on an RVT tree, the worst path
ran from ``code_ready`` to the output gate's enable at -67.1 ps
(``runs/2026-12-24-tile-route.rst``).

The release timing session gives these paths at SS with the full 420 ps
outside. The arrival at the port includes the modelled ``BUFx4_ASAP7_75t_R``
driver, which adds 19 to 22 ps after the 420 ps. Each gate drives a clock
tree of its own, so the capture clock reaches a gate earlier than the
registers (306.2 ps after the edge at lane 1's gate and 274.6 ps at the
output gate, early arrival), against the late arrival at the reference of the
port delay, which the clocks below give.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 14 18

   * - clock gate
     - cells from the port
     - port to enable (ps)
     - gate setup (ps)
     - budget left (ps)
   * - ``u_merge.u_out_gate``
     - 5
     - 173.8
     - 79.3
     - 11.0
   * - ``u_merge.g_assembly[0].u_gate``
     - 6
     - 199.7
     - 52.5
     - 46.7
   * - ``u_merge.g_assembly[1].u_gate``
     - 8
     - 202.8
     - 51.5
     - 44.8
   * - ``u_merge.g_assembly[2].u_gate``
     - 7
     - 209.4
     - 51.7
     - 38.0
   * - ``u_merge.g_assembly[3].u_gate``
     - 7
     - 207.6
     - 51.5
     - 40.2
   * - ``u_merge.g_assembly[4].u_gate``
     - 8
     - 209.0
     - 52.1
     - 38.0
   * - ``u_merge.g_assembly[5].u_gate``
     - 7
     - 208.9
     - 51.9
     - 37.5
   * - ``u_merge.g_assembly[6].u_gate``
     - 7
     - 210.5
     - 52.3
     - 35.6
   * - ``u_merge.g_assembly[7].u_gate``
     - 6
     - 210.7
     - 54.5
     - 33.1

The budget left is the setup slack, so ``code_ready`` may arrive at most
11.0 ps later than its budget allows before a gate fails, at the output
gate, whose setup time grows to 79.3 ps with the slew at its enable; this is
the tile's worst setup path. On Release 1.2's layout the least was 14.2 ps;
the engineering change's tap on this net for ``CODE_STALLS`` took about 3 ps
from every gate.

Clocks
------

Tile sign-off run 2026-12-26 keys a measured the insertion delay of each clock as the mean
arrival at the top's registers, and the port skew as the largest distance of
a port register from that mean. The window is 5% of the period.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay (ps)
     - port skew (ps)
     - window (ps)
   * - ``core_clk``
     - SS
     - 431.1
     - 9.2
     - 46.85
   * - ``core_clk``
     - TT
     - 325.9
     - 8.7
     - 46.85
   * - ``core_clk``
     - FF
     - 266.9
     - 10.5
     - 46.85
   * - ``fabric_clk``
     - SS
     - 243.0
     - 5.8
     - 125
   * - ``fabric_clk``
     - TT
     - 178.9
     - 5.1
     - 125
   * - ``fabric_clk``
     - FF
     - 144.2
     - 5.1
     - 125

The functional mode has 2,452 port registers on ``core_clk`` and 607 on
``fabric_clk``. In shift mode every register on a chain counts as a port
register, and the port skew is at most 11.7 ps on ``core_clk`` and 5.8 ps on
``fabric_clk`` against a 500 ps window. The largest clock-pin slew is
47.7 ps at TT, against 60 ps. The tree is not built to that limit at SS,
where the top's largest clock-pin slew is 64.0 ps and the slices' 49.4 ps
(``make check-clock-tree``). The Liberty arcs of the tile count from its
clock pins and include the insertion delay. Inside each slice, the mean of
the registers is 188.4 ps after the slice's clock pin at SS in the slice's own
views, and the tile delays each slice's pin so that this mean meets the
top's registers. Over the top's and the slices' registers together the skew
is 25.4 ps at SS and 26.2 ps at FF, and the two means lie 0.7 ps apart at SS
and 5.5 ps at FF (``make check-clock-tree`` in the same ``make signoff``),
against the specification's 30 ps. Each memory clock pin sits behind its own
clock gate, which the slice's tree balances with the registers.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum low time
     - what it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Core logic returns to its reset state, the dictionaries and statistics
       are emptied, and ``AUTO_PLAIN`` and the counters return to 0.
       ``key_ready`` and ``code_valid`` are low from at most 3 cycles after
       the fall. After the rise the slices zero their tables, the core takes
       a new configuration from the registers, and ``key_ready`` rises within
       400 cycles. The register values are kept, and the pass-through keeps
       running.
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles
     - The registers return to their reset values. The core takes them with
       the next configuration transfer, within 200 ns, and keeps its tables.
       ``AUTO_PLAIN`` and the status copies read 0 until the core sends a new
       copy, within 200 ns of the release while ``core_clk`` runs, or of
       ``core_clk`` starting again. The slave stays idle with ``ahb_hreadyout`` high until two
       ``fabric_clk`` cycles after the release, and a transfer taken in that
       time completes with wait states.

``core_rst_n`` may be asserted and released at any time, and is synchronized
inside the tile. The release of ``fabric_rst_n`` must be synchronous to
``fabric_clk``. The tile's SDC times ``fabric_rst_n`` as a ``fabric_clk``
input of 375 ps at the registers that read it as data, and bounds its path to
the first stage of its synchronizer by 937 ps without a hold check. The
tile's Liberty views hold the first kind only; the bound, far above the
pin's setup at those registers, is met inside the tile. Both clocks must run during a reset. At power-up both resets
must be low together, each for at least its minimum time. Either reset may
then be asserted alone.

Power
-----

The supply nets are VDD and VSS. The top's grid runs horizontally on M8 and
vertically on M9 over the whole tile, and reaches the slices' M5 straps
through the layers below. Both nets alternate on M9, 1.5 um wide, VDD centred
at x = 4.39 + 5k um and VSS at x = 6.89 + 5k um, from y = 1.07 to 253.27 um;
these straps are the tile's supply pins.

You connect the tile at a regular array of power and ground micro-bumps on a
25 um pitch, in a checkerboard of the nets, centred on the die. Each bump is a
16 um pad, which lands only on its own net's straps beneath it: three under a
VDD pad and four under a VSS pad. Sign-off feeds each net at those straps at
the pad's centre height and 5 um above and below
(``signoff/dcp_tile.bumps.toml``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - columns
     - x = 9.39 + 25i um, i from 0 to 19
   * - rows
     - y = 14.67 + 25j um, j from 0 to 9
   * - VDD
     - where i + j is even, 100 bumps
   * - VSS
     - where i + j is odd, 100 bumps

The current is the power of tile sign-off run 2026-12-26 keys a divided by 0.7 V. The run
took its activity from the testbench's workload run at TT, and counted each
slice at the power of the slice sign-off run. The same current flows in
through VDD and out through VSS.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - current a net (mA)
   * - one ``dcp_slice``
     - 54.3
     - 77.6
   * - eight slices
     - 434.7
     - 621.1
   * - the top's cells
     - 39.7
     - 56.7
   * - the tile
     - 474.4
     - 677.8
   * - one bump, on average over the net's 100
     -
     - 6.8
   * - the tile with no keys offered (``make power-idle``, own figure,
       without the memories' locked budgets)
     - 48.0
     - 68.5

The static drop that the tile may add is 2.0% of the supply in the top and
1.0% in the slices, and the drop above M9 is the chip's.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``dcp_slice``
     - 1.0%
     - 0.18% (1.26 mV)
     - 0.27% (1.86 mV)
     - slice sign-off run of Release 1.2, passes
   * - ``dcp_tile``, slices' current spread
     - 2.0%
     - 1.40% (9.82 mV)
     - 1.37% (9.60 mV)
     - ``make check-ir-tile`` on the layout of run 2026-12-26 keys a, passes
   * - ``dcp_tile`` with ``dcp_slice``
     - 3.0%
     - 1.67%
     - 1.64%
     - ``make check-ir-tile``, which adds the slice's larger figure
   * - ``dcp_tile``, the spine's cells
     - 2.0%
     - 0.54% (3.75 mV)
     - 0.52% (3.65 mV)
     - ``make check-ir-tile`` on the layout of run 2026-12-26 keys a
   * - ``dcp_tile``, sign-off's figure
     - 2.0%
     - 2.22% (15.6 mV)
     - 2.01% (14.1 mV)
     - tile sign-off run 2026-12-26 keys a, open

Tile sign-off run 2026-12-26 keys a places each slice's whole current at one node
at the slice's centre, and its worst drop lies there, which no buildable grid
shows. ``make check-ir-tile`` spreads each slice's current over its M5 straps
in proportion to the slice's own current map. Its worst points are the
slices' taps nearest the die's edges, 1.40% on VDD and 1.37% on VSS, both in
``u_slice4`` at the west edge. These figures hold only with the bump array
above, whose outer pads end 1.4 um inside the die's west and east edges. On a
50 um array the drop over the slices was 3.5% and 4.4% with the same grid, at
Release 1.0's power.

What is not signed off
----------------------

The tile is not signed off. The open items stand in ``signoff/pending``. The
figures are those of tile sign-off run 2026-12-26 keys a and of the project's
checks in the same ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - state
   * - static IR drop
     - Sign-off's own figure, at the slices' single nodes, is open as a fault
       of the command. The project's check with the slices' current spread
       passes, as above.

Every other project check in that ``make signoff`` passes, the clock tree
and the Liberty views against the layout's timing among them. Flat timing of
the tile with each slice's netlist and SPEF passes: setup +12.1 ps at SS and
hold +9.0 ps at FF (``make check-flat-timing``). Use the
views as estimates until the README reports a passing sign-off at both
levels.

Memory change
-------------

The architecture planned the cuckoo table of each slice on two
``fakeram_256x64`` single-ports, one a way. The memory release that the tile
is closed on withdraws that shape. Each way now uses two ``fakeram7_128x64``
single-ports, and bit 7 of the way's index selects the bank. That gives four
single-ports a slice, nine macros a slice with the five 1R1W, and 72 in the
tile. The bank select is a two-way multiplexer of each way's read data, placed
in the one-cycle cuckoo read (I2), so no pipeline stage was added. A lookup
reads one bank of each way, so an eviction step can use the other bank in the
same cycle.

The sizes come from the macros' LEF views and the slice's from its own LEF and
the slice sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - per slice
     - planned
     - built
   * - cuckoo macros
     - 2 x ``fakeram_256x64``
     - 4 x ``fakeram7_128x64``
   * - macro size
     - 16.72 x 42.0 um
     - 16.72 x 21.6 um
   * - cuckoo macro area
     - 1,404.5 um2
     - 1,444.6 um2
   * - height of the cuckoo column
     - 84.0 um
     - 86.4 um
   * - cuckoo macro inputs, without the clock
     - 148
     - 292
   * - all macros of the slice
     -
     - 2,849.1 um2
   * - slice outline
     -
     - 116.64 x 97.74 um (11,400.4 um2)
   * - slice core, utilization
     -
     - 114.48 x 95.58 um, 63.3% routed
   * - slice setup slack at SS
     -
     - +49.5 ps

The change cost 40.1 um2 of macro area a slice (2.9% of the cuckoo macros),
2.4 um of column height inside the 95.58 um core, and 292 macro inputs that
need hold buffers instead of 148. The slice's worst path is in the filter forwarding
loop, not in the cuckoo read.

The slice timing session gives the I2 paths into the decision registers at
SS. The SRAM data arrives 239.8 ps after the macro's clock, with the 10%
derate, and the bank select comes from a flop of its own. The queue, stash and
in-flight compares start from flops at the edge and join the way compares in
the hit select.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - start of the path
     - end
     - slack (ps)
   * - bank select, ``u_cuckoo.search_bank[0]``
     - ``i3_lookup_code[3]``
     - +71.3
   * - search tag, ``u_cuckoo.search_tag``
     - ``i3_lookup_code[4]``
     - +126.3
   * - SRAM data, way 0 bank 1
     - ``i3_lookup_code[3]``
     - +179.7
   * - SRAM data, way 0 bank 0
     - ``i3_lookup_code[3]``
     - +186.8
   * - SRAM data, way 1 bank 1
     - ``i3_lookup_code[3]``
     - +217.7
   * - SRAM data, way 1 bank 0
     - ``i3_lookup_code[3]``
     - +287.0
   * - entry in flight, ``u_cuckoo.u_engine``
     - ``i3_lookup_code[0]``
     - +193.3
   * - stash entries
     - ``i3_lookup_code[0]``
     - +241.6
   * - eviction queue entries
     - ``i3_lookup_code[4]``
     - +277.4

On the slice of Release 1.2 (run 2026-12-25 slice f, with its sign-off SS
parasitics), whose memory clocks are gated, the same starts read: bank
select +117.2 ps, search tag +100.7 ps, SRAM data +204.7 to +221.5 ps, the
entry in flight +157.4 ps, the stash +252.3 ps and the eviction queue
+217.3 ps.

The worst cuckoo read path therefore has +71.3 ps. From the SRAM data of way 0
bank 1 to the I3 flop takes 436.9 ps, inside the 669 ps that the
specification leaves for the bank select, the compare, the hit select and the
I3 setup.

The latency and throughput meet their limits on the new memories. The
testbench's latency run
(``+test=latency``) and workload run (``+test=workload``) of
``tb/bench_runs.txt`` give the same figures in tile sign-off run 2 and in the
slice sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - key-in to code-out without contention
     - 14 cycles
     - 11 cycles
   * - key-in to code-out with eight keys of a beat in one slice
     -
     - 18 cycles
   * - keys per cycle, uniform keys, from 656.1 to 9,575.4 ns
     - 6.0
     - 6.38

The flow's setup script removes the withdrawn shape from the run-time copy of
the platform. ``make check-withdrawn-all`` passes on the results of the
layout of commit ``4ab994e``: no netlist of either level (synthesized and
routed), no routed DEF, no GDS (332 cells in the tile's), no LEF list of
either flow and no LEF file of the platform copy names ``fakeram_256x64``.
``make check-withdrawn-handoff`` passes on all 25 files of the hand-off
manifest (GDS, LEF, Liberty, netlists, SPEF and SDC of both levels).

Engineering change of Release 1.3
---------------------------------

Release 1.3 adds the link stall counters ``KEY_STALLS`` (0x028) and
``CODE_STALLS`` (0x02C), described in the interface description. They were
made as an engineering change on Release 1.2's routed tile, so the ports,
pins, pin order, outline and every placed cell of the top are those of
Release 1.2, and the slices are Release 1.2's byte for byte. The tile's LEF
keeps every pin. Its Liberty views change only in the arcs of the paths that
the patch touched, above all ``ahb_hrdata`` and the setup of ``ahb_haddr``,
``ahb_hsize``, ``ahb_htrans``, ``ahb_hsel``, ``ahb_hready``, ``key_valid`` and
``code_ready``.

The build rebuilds Release 1.2's routed tile from the frozen files and checks
that its DEF is Release 1.2's (sha256 ``bfb85495...``), then runs the
patch and route steps of the specification's *Engineering change*. The
change, as sign-off's ``frozen`` check counts it against that start, and the
timing after it:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - Release 1.2
     - Release 1.3
   * - cells added, removed, moved, resized
     -
     - 763, 0, 0, 38
   * - nets rerouted
     -
     - 1,883
   * - setup at SS, hold at FF
     - +14.2 ps, +9.8 ps
     - +11.0 ps, +9.0 ps
   * - flat setup at SS, hold at FF
     - +13.7 ps, +9.8 ps
     - +12.3 ps, +9.0 ps
   * - skew over all registers, SS and FF
     - 25.7 ps, 29.2 ps
     - 25.6 ps, 26.2 ps
   * - port skew of ``core_clk`` at SS, ``func``
     - 10.0 ps
     - 9.3 ps
   * - power at TT, workload
     - 474.2 mW
     - 474.4 mW
   * - top cell area
     - 14,314 um2
     - 14,427 um2

The figures of Release 1.2 come from tile sign-off run 2026-12-25 h and its
``make signoff``, those of Release 1.3 from tile sign-off run 2026-12-25 eco g
and its ``make signoff`` (``make check-flat-timing``, ``make check-clock-tree``).
The 763 cells are the patch netlist's 618 (194 of them scan flops), 48
buffers that tap the start's nets beside their drivers, and 97 repair
buffers on the patch's nets. The 38 resized cells are clock buffers whose
threshold voltage the tree's trim swapped, each in its own footprint. The
nets rerouted include the start's nets that the incremental route moved to
make room. The new flops lengthen top chain 34 by 130 (to 2,727) and chain 39
by 64 (to 680), and ``make sim-scan-tile`` shifts all 40 chains.

Engineering change of Release 1.4
---------------------------------

``KEYS`` counts the valid words of each beat where ``key_valid`` and
``key_ready`` are both high (interface description, *Registers*). The change
is patched into Release 1.3's routed tile in the same way as the stall
counters (specification, *Engineering change*), so the ports, pins, pin order,
outline and every kept cell of the top are those of Release 1.3, and the
slices are Release 1.2's byte for byte. The build rebuilds Release 1.3's tile
and checks that its DEF is Release 1.3's (sha256 ``3fa3866c...``). The Liberty
views change in the setup arcs of ``key_valid`` and of the lane valid bits
``key_data[64i+63]``, which now reach the word step registers. Take the views
and SDC from the hand-off of this layout.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - Release 1.3
     - Release 1.4
   * - cells added, removed, moved, resized
     -
     - 53, 25, 0, 6
   * - nets rerouted
     -
     - 561
   * - setup at SS, hold at FF
     - +11.0 ps, +9.0 ps
     - +9.8 ps, +9.0 ps
   * - flat setup at SS, hold at FF
     - +12.3 ps, +9.0 ps
     - +12.1 ps, +9.0 ps
   * - skew over all registers, SS and FF
     - 25.6 ps, 26.2 ps
     - 25.4 ps, 26.2 ps
   * - power at TT, workload
     - 474.4 mW
     - 474.4 mW
   * - top cell area
     - 14,427 um2
     - 14,430 um2

The figures of Release 1.4 come from tile sign-off run 2026-12-26 keys a
and its ``make signoff``. The 53 cells are the patch netlist's 30, eight
buffers that tap the lane valid bits beside their input buffers, and 15
repair buffers. The 25 removed cells are the gates of the old count, which
sign-off's ``frozen`` lists by name. The six resized cells are threshold
swaps in their own footprints. The worst setup path of the tile is now the
new count, from ``key_data[127]`` to a word step register.
