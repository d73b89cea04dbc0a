Slice clock tree and routing
============================

These runs took ``dcp_slice`` from the placement of run c in *Slice placement,
first runs* through the clock tree, routing and GDS with ``make slice-route``,
wrote its abstract with ``make slice-views`` and signed it off in full with
``make signoff-slice``. The flow from the synthesized netlist to GDS takes about
two minutes on 4 threads, and every step keeps its own database in
``build/dcp_slice/results/asap7/dcp_slice/base``.

You can read the timing of each step in ``build/dcp_slice/4_cts_timing.rpt``,
``5_1_grt_timing.rpt`` and ``6_final_timing.rpt``. The last one is timed on
extracted parasitics, read at both corners.

Clock tree
----------

The tree is built with M5 wire parasitics, a skew limit of 30 ps and a clock-pin
slew aim of 60 ps at the slow corner. The memory clock pins are taken off
``core_clk`` before the tree is built, because the tree builder would otherwise
put them on a tree of their own. After the tree, the constraints are read
again, so that the port delays count from the mean arrival at the registers,
and setup and hold are repaired with a hold margin of 10 ps.

::

    [INFO CTS-0901]  Latency 181.5 - 195.5 ps, skew 14.0 ps, largest slew at a register 58.4 ps, wire 12106 um
    [INFO RSZ-0046] Found 2305 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3750 hold buffers.

Most hold buffers sit on the memory inputs, which need 50 ps of hold, and on
the scan paths from ``QN`` to ``SI``. Another 556 were added after global
route, for 4,306 in all.

Memory pins off the track grid
------------------------------

The first global route stopped before routing with DRT-0073: none of the 1,320
memory signal pins had an access point. The macro script placed the memories on
the 0.27 um row grid, which leaves their M4 pins between the M4 tracks (0.048 um
pitch). The script now raises each memory by less than one track so that its
pins lie on tracks, by 0.024 um at most. The outer columns stay flush with
the west and east core edges, and ``make check-floorplan`` still passes.

Memories on the register tree
-----------------------------

In the first routed run each memory clock pin was connected to the nearest
register leaf net. A filter bank's two clock pins on one leaf slowed that
leaf's buffer from about 28 ps to 75 ps, so its registers came 45 ps late. One
of them, ``gen_filter[0].u_logic.newer_data[13]``, is on a port path, and the
port registers then spread to 36.8 ps from their mean at the slow corner,
against a window of 30 ps.

Each memory now gets a buffer of its own (``clkbuf_memory_1`` to ``_9``),
driven from the parent net of the nearest register leaf and placed beside its
clock pins. The leaves keep their load, and the memories are clocked at the
arrival of the registers around them.

.. list-table::
   :header-rows: 1

   * - corner
     - registers, mean (ps)
     - registers, range (ps)
     - port registers, farthest from mean (ps)
     - memory clock pins (ps)
   * - SS
     - 174.0
     - 134.1 to 217.2
     - 9.7
     - 134.1 to 217.3
   * - FF
     - 102.8
     - 78.4 to 143.7
     - 7.6
     - 78.4 to 143.8

Routing
-------

Global route after the last repair left one M4 edge one track over its
adjusted capacity, with free tracks under it, at (50.7, 75.2) um in the
densest logic, where the via stacks of an M5 strap pair take M4 tracks.
Detailed routing started from this state and ended with no violation::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 160064 um.

Runs a and b, synthesized before the latest change to the filter and sketch
write-back logic, had no edge over capacity.

Results
-------

Slack is in ps, setup at SS and hold at FF unless stated. Placement figures use
ideal clocks, the others propagated clocks.

.. list-table::
   :header-rows: 1

   * - run
     - step
     - setup
     - hold FF
     - hold SS
     - port window SS
     - overflow
     - router DRC
     - area (um2)
   * - placement
     - ``3_place``
     - +19.0
     - -11.3
     -
     -
     -
     -
     - 6,218
   * - a, memory pins on register leaves
     - ``6_final``
     - +42.5
     - +8.0
     - +11.7
     - 36.8
     - none
     - 0
     - 6,703
   * - b, a memory buffer each
     - ``6_final``
     - +33.3
     - +8.7
     - +25.8
     - 8.2
     - none
     - 0
     - 6,649
   * - c, as b, resynthesized
     - ``4_cts``
     - +23.2
     - +9.7
     - +15.2
     - 8.5
     -
     -
     - 6,601
   * - c
     - ``5_1_grt``
     - +24.6
     - +10.0
     - +25.4
     - 10.0
     - 1 edge, 1 track
     -
     - 6,649
   * - c
     - ``6_final``
     - +42.7
     - +5.6
     - +24.0
     - 9.7
     - 1 edge, 1 track
     - 0
     - 6,649

Run c is the current layout. Its cells and macros fill 61% of the core, and no
setup or hold endpoint fails at either corner in the flow's own timing.

Abstract
--------

``make slice-views`` writes ``dcp_slice.lef`` and one Liberty view for each of
SS, TT and FF into ``build/dcp_slice/views``, each in a session with that
corner's libraries alone. The views are timed from the flow constraints without
``set_driving_cell``, because the port driver would be counted into every arc.
The clock-to-output of ``rsp_valid`` at the smallest load is 256 ps at SS,
187 ps at TT and 148 ps at FF.

Sign-off
--------

The full sign-off of run c took 75 minutes on 4 threads. Every check passed
but ``record``, because ``runs/signoff.csv`` has no row for ``dcp_slice`` yet,
and that item stands in ``signoff/pending``. Frozen, antenna, rebuilt, levels,
goals and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, TT, FF
     - +63.3, +202.0, +234.5 ps
   * - hold slack, SS, TT, FF
     - +22.2, +11.6, +3.3 ps
   * - clock skew, latency
     - 17.6 ps, 173.0 ps
   * - port register skew
     - 8.9 ps
   * - clock-pin slew at TT
     - 39.0 ps
   * - router and DRC violations
     - 0 and 0 (12,167 markers in rules that stock blocks break)
   * - utilisation, placed cells
     - 60.8%, 24,030
   * - power, of it the memories
     - 73.4 mW, 64.6 mW
   * - static IR drop
     - 4.7 mV (0.67%)

The hold slack at FF is 3.3 ps at sign-off, against 5.6 ps in the flow's own
extraction. Two survivors of the mutation run are noted, in the sketch rank and
the eviction kick count. Memory power is 64.6 mW, against the specification's
budget of 23 mW a slice, and where the difference comes from has not been
traced yet.

Not checked
-----------

The memory timing and power rest on their typical-only views, so their
figures are estimates. The global route overflow of one track was not
removed before detailed routing. The tile has not yet been built on the new
views, and the flat timing of tile and slice together is not checked.
