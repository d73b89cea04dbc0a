Integration notes
=================

``dcp_tile`` is the dictionary-encoding tile of one LPDDR5X-8533 channel. It
takes eight keys a cycle from the scan engine on the key link and returns eight
words a cycle to the column writer on the code link, carries the scan engine's
result bus from west to east, and is configured over AHB-Lite. The chip places
four tiles. The ports, formats and registers are given in the interface
description, and the structure, budgets and floorplan in the specification.

What you receive
----------------

The Makefile builds every view from a clean checkout.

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
     - ``dcp_tile`` and ``dcp_slice`` at the slow (SS, 0.63 V, 100 C), fast (FF,
       0.77 V, 0 C) and typical (TT, 0.7 V, 25 C) corners, one file a corner.
   * - netlists
     - ``dcp_tile`` with ``dcp_slice`` as a cell, and ``dcp_slice`` itself.
   * - parasitics (SPEF)
     - Each level at each corner.
   * - constraints (SDC)
     - Each level in ``func`` and ``shift`` mode.

Every figure in these views that involves an SRAM macro rests on a
typical-only macro view and is an estimate (see *Memories* in the
specification).

Connecting the tile
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - interface
     - edge
     - budget outside
     - connection
   * - key link
     - north
     - 375 ps
     - Valid and ready, from the scan engine. ``key_ready`` is driven from a
       flop.
   * - code link
     - north
     - 420 ps
     - Valid and ready, to the column writer. ``code_ready`` is read by flops
       only.
   * - pass-through
     - west in, east out
     - 515 ps
     - No handshake and no reset. Out equals in two ``core_clk`` cycles later,
       also during a core reset.
   * - AHB-Lite
     - south
     - 1.0 ns
     - Slave on ``fabric_clk``. OKAY transfers have zero wait states, and an
       error gets the two-cycle ERROR response.
   * - clocks
     - south
     -
     - ``core_clk`` at 1.067 GHz and ``fabric_clk`` at 400 MHz, asynchronous.
       Both run at 100 MHz in shift mode.
   * - scan
     - south
     - 375 ps, 2.0 ns in ``shift``
     - ``scan_en``, ``scan_in[39:0]`` and ``scan_out[39:0]``. Chains 0 to 31
       are the slices' and are wired straight through.

Budgets are the delay outside the tile and count from the mean clock arrival
at the tile's port registers. The timing models assume a ``BUFx4_ASAP7_75t_R``
driver and a 4 fF load at every port. Their arcs count from the tile's clock
pins and include the tile's clock insertion delay.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - release
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - At any time. It is synchronized inside the tile.
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles
     - Synchronous to ``fabric_clk``.

Both clocks must run during a reset. At power-up both resets must be low
together, each for at least its minimum time. Either reset may then be
asserted alone. A core reset keeps the register values and empties the
dictionaries, and a fabric reset returns the registers to their defaults and
keeps the dictionaries. After a core reset or a clear, ``STATUS.READY`` shows
when the key link is open again.

Power
-----

The tile's supply nets are VDD and VSS. The top's grid runs horizontally on M8
and vertically on M9 over the whole tile, and reaches the slices' M5 straps
through the layers below. You connect the tile at a regular array of power and
ground bumps on a 50 um pitch on M9, VDD and VSS alternating column by column.
The specification gives the 50 positions, which are the sources that the
tile's static IR drop is signed off with. The tile's share of the drop is 3% of
the supply (2.0% in the top and 1.0% in the slices), and the drop above M9 is
the chip's.

The macro budget is 184 mW for the tile. The tile's full power comes from the
workload run on the final netlist and is recorded with the sign-off results.

Sign-off state
--------------

The tile is not signed off yet. The README gives the current state, and every
open item stands in ``signoff/pending``. Use the views as estimates until the
README reports a passing sign-off at both levels.

Macro change
------------

The cuckoo table was first planned on two ``fakeram_256x64`` single-ports per
slice, one a way. That shape is withdrawn in the memory release that the tile
is closed on. Each way now uses two ``fakeram7_128x64`` single-ports, and bit 7
of the way's index selects the bank on the read path. That gives four
single-ports a slice, nine macros a slice with the five 1R1W, and 72 in the
tile.

.. list-table::
   :header-rows: 1

   * - per slice
     - before
     - now
   * - cuckoo macros
     - 2 x ``fakeram_256x64``
     - 4 x ``fakeram7_128x64``
   * - cuckoo macro area
     - 1,405 um2
     - 1,445 um2
   * - read path
     - one macro a way
     - one bank a way, bank select in I2

The bank select is placed in the one-cycle cuckoo read (I2), so no pipeline
stage was added. Because a lookup reads one bank of each way, an eviction step
can use the other bank in the same cycle. The flow's setup script removes the
withdrawn shape from the run-time platform copy, and a project check fails if
any netlist, DEF, LEF list or GDS names it.

The key-to-code latency on the new macros is measured by the testbench's
latency run against the limit of 14 cycles without contention, and is recorded
with the sign-off results. No figure exists yet.
