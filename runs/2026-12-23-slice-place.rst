Slice placement, first runs
===========================

These runs took ``dcp_slice`` from synthesis through placement with
``make slice-place``, on the RTL of 2026-12-23 with ``EVICT_QUEUE_DEPTH`` at
16. Synthesis gave 17,776 to 18,099 cells as the RTL changed during the day,
4,920 to 4,936 of them flops. Runs b to e were then routed globally to judge
the channels. They set the slice outline, the power grid above the memory columns
and the width of the pin-access channels.

Outline
-------

Run a sized the core from synthesis's area figure (5,619 um2) plus the nine
macros (2,849 um2). The figure already holds the macros, so the core came out
at 34.5% utilization, and the placed design at 38%.

Run b sized the core from that figure alone. It had two west columns, with
three register files stacked in the outer one (100.8 um), so the core was
106.92 um tall and 101.09 um wide. Four such slices side by side and two rows
with a 50 um spine give a tile of about 1.6:1, where the specification asks
for 2:1. Run c follows the specification's three west columns (filter banks 0
and 1, banks 2 and 3, then the sketch), whose 67.2 um columns fit a core of
95.58 um. The die is 116.64 x 97.74 um, 19 um wider than tall, and the
synthesized cells and macros fill 52.1% of the core.

Power grid
----------

While run b was set up, its outer column first stood flush with both core edges
(a core of 103.68 um), so no row ran under its M5 straps, and the grid check
found the column's three macros cut off from the rest of VDD. M4 straps in the
gaps of that column did not mend it, because they cut the via stacks from the
M2 rails to M5 across the logic, and the grid generator could not repair the
two rows of channels that this left. Rows left above the column joined its
straps to the rails, and the three-column floorplan of run c keeps rows above
and below every west column for the same reason. Both nets are connected in
every run since.

Channels
--------

The channels between the west columns started at 10 um. A global route of run
c left 3 gcell edges one track over capacity, all with free tracks. With 6 um
channels (run d), 33 edges were over, in a line where wires crossed the 1.08 um
gap between filter banks 2 and 3, and setup slack fell by 4.6 ps. The channels
stay at 10 um.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - utilization, synthesized
     - WNS (ps)
     - hold (ps)
     - overflow
   * - a
     - 137.05 x 118.80
     - 34.5%
     - +20.7
     - -4.0
     - not run
   * - b
     - 101.09 x 106.92
     - 52.7%
     - +31.4
     - -8.2
     - 8 edges
   * - c
     - 114.48 x 95.58
     - 52.1%
     - +21.4
     - -8.3
     - 3 edges
   * - d
     - 114.48 x 95.58, 6 um channels
     - 52.1%
     - +16.8
     - -6.5
     - 33 edges

Timing of run c
---------------

Setup slack at SS is +21.4 ps, against a target of -47 ps at placement, with
scan flops, the RTL's clock gates, 5% derates and 28 ps of uncertainty. The
worst paths are these.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - stage
     - slack (ps)
   * - ``i2_h2[45]``
     - ``u_sketch.k3_rank[0]``
     - I2, sketch rank
     - +21.4
   * - ``i1_tag[19]``
     - ``u_cuckoo.search_slot_valid[0]``
     - I1, valid-bit search
     - +27.9
   * - ``scan_en``
     - ``gen_filter[1].u_logic.newer_data[8]`` (SE)
     - flow constraints only, since ``scan_en`` is held at 0 in the functional mode
     - +29.0
   * - ``u_cuckoo.u_way*`` read data
     - ``i3_lookup_code[2]``
     - I2, cuckoo read and compare
     - +236.8

The worst hold slack at FF is -8.3 ps, from ``u_cuckoo.u_engine.entry_code[4]``
into the 50 ps hold of ``u_cuckoo.u_way1_bank1.u_macro/wd_in[56]``. Hold is
repaired after the clock tree. SLVT cells are 5.5% of the placed cells.

Queue depth
-----------

Synthesis gave 15,493 cells at ``EVICT_QUEUE_DEPTH`` 8, 17,776 at 16 and
19,468 at 24, so 24 brings the slice nearest its planned 24,000 cells, still
19% short of them. Run e placed the slice at 24 from a copy of the package
outside the repository, with the core grown to 117.50 x 98.55 um (365 rows by
2,176 sites, die 119.664 x 100.71 um) to hold 52%. Its setup slack was
+23.4 ps, its hold slack -7.6 ps, SLVT cells 7.1%, and its global route had no
edge over capacity.

Scan and checks
---------------

The 4,936 flops form four chains of 1,234 on ``core_clk``, each from
``scan_in[c]`` to ``scan_out[c]``, and none ends on a synchronizer.
``make check-floorplan`` passed on run c. It failed, as it must, when the flow
was given ``MAX_ROUTING_LAYER=M7``::

    check_floorplan: FAIL  routing layers M2 to M7 (M2 to M5)

``make check-withdrawn`` passed on the platform copy and the flow's results,
and failed on a netlist that instantiated ``fakeram_256x64``. The placed
netlist was proved equal to the RTL with ``scan_en`` at 0 and the scan outputs
removed.

Not checked
-----------

The clock tree, hold repair, detailed routing, DRC and IR drop were not run.
The memory paths rest on typical-only views derated by 10%, so their figures
are estimates. The tools' messages behind these findings are kept with the
tool bindings in ``tools/``.
