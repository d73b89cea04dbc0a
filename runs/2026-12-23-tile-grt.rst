Tile placement and global route, first runs
===========================================

These runs took ``dcp_tile`` from synthesis through placement, the clock tree
and a global route with ``make tile-synth tile-place tile-grt``, on the tile RTL
of 2026-12-23. Each ``dcp_slice`` is a hardened cell given by an abstract of the
slice's floorplan (pins on the north edge, M5 straps), whose timing arcs are
estimates. The runs set the spine width. The router's own lines behind the
figures are kept in the tools folder.

Synthesis
---------

The top came out at 61,262 cells and 18,791 flops, with 10,226 um2 of cells,
against 23,000 to 30,000 cells planned in the specification (Levels and units)
and 18,000 in the requirements. The
result queues hold 7,880 flops, the request FIFOs 3,584, the route FIFO 1,180,
the merge 1,043, the pass-through stages 1,028 and the slice port stages 1,408.
The three-read muxes of the result queues and the merge make up most of the
logic. After the scan swap the spine's cells take 11,608 um2, and placement
repair and taps bring them to 77,251.

Spine width
-----------

Runs 1 and 2 used an abstract of an older slice outline (113.94 x 105.84 um).
The later runs use the slice's floorplan of 116.64 x 97.74 um. Run 1 also
mapped the key hash to full adders, whose path from ``key_data`` to
``u_key_input.beat_slice`` set the worst slack (-50.3 ps); from run 2 on,
synthesis keeps full adders out and that path meets.

.. list-table::
   :header-rows: 1

   * - run
     - slice (um)
     - spine (um)
     - placed WNS (ps)
     - placed TNS (ps)
     - overflow (tracks on edges)
     - die over capacity
     - busiest cut
   * - 1
     - 113.94 x 105.84
     - 49.95
     - -50.3
     - -1,137
     - 4,099 on 3,855
     - 1.1%
     - 90%
   * - 2
     - 113.94 x 105.84
     - 56.7
     - -18.9
     - -111
     - 3,348 on 3,132
     - 0.6%
     - 89%
   * - 3a
     - 116.64 x 97.74
     - 49.95
     - not measured
     - not measured
     - 6,409 on 6,049
     - 2.1%
     - 102%
   * - 3b
     - 116.64 x 97.74
     - 56.7
     - -44.0
     - -87.4
     - 3,904 on 3,429
     - 1.3%
     - 90%
   * - 4a
     - 116.64 x 97.74
     - 49.95, cells swollen at 90% routing use
     - not measured
     - not measured
     - 8,749 on 7,927
     - 2.8%
     - 101%
   * - 4b
     - 116.64 x 97.74
     - 56.7, cells swollen at 90% routing use
     - -48.6
     - -1,442
     - 3,912 on 3,626
     - 0.6%
     - 88%
   * - final
     - 116.64 x 97.74
     - 56.7, buffer strip at the pass-through pins
     - +13.0
     - 0
     - 3,405 on 3,064
     - 0.8%
     - 88%

Overflow is counted against the router's capacity less its 25% layer margin,
and every edge over it still has free tracks. The busiest cut is the largest
share of the M2, M4 and M6 tracks of the spine that wires use where an upright
line crosses it. These are the cuts of the final run::

    cut_um     layer     wires   tracks    use
    186.9      all        2119     3641    58%
    306.9      all        3112     3641    85%
    366.9      all        3189     3641    88%

The overflow gathers at x = 280 to 400 um, where the result queues and the
merge stand, and at x = 120 to 200 um among the request FIFOs. The cut beside
the centre carries 2,119 wires at 58% of the tracks: the 1,170 wires of through
traffic counted in the specification (Floorplan, Tile) and the local nets. The
spine is short of room for its own logic, not for the traffic that crosses it.
At 49.95 um the cells fill 49% of the spine rows, 2.1% of the die is over the
capacity that detailed routing can fill and the busiest cut needs 102% of the
tracks. The spine is therefore 56.7 um (210 rows), where the cells fill 43% of
the rows, 0.8% of the die is over capacity and the busiest cut uses 88%. This is
wider than the 35 to 50 um of the specification (Floorplan, Tile), because the
top has twice the cells that the spine was sized for there. The tile is then
493.78 x 254.34 um, about 1.94:1.

Swelling the cells at 90% routing use, not 100% (runs 4a and 4b), halved the
die share over capacity at 56.7 um but left the overflow as it was, raised it at
49.95 um and cost 4.6 ps of placed slack, so it was not kept. Note that run 3b
and the final run differ only in where the pass-through fences stand, yet their
placed slack differs by 57 ps: the worst placed paths (route FIFO selects into
the merge assembly) move with small changes, and one run does not rank two
floorplans by slack.

Placement
---------

The pass-through stages are fenced against the west and east pins, and each
slice's port stage in a band in front of its pins. The other modules are not
fenced, because a fence keeps every other cell out and they are most of the
spine. They settle by their connections: the request FIFOs between x = 27 and
148 um, the route FIFO, control, statistics and the AHB-Lite registers with
their crossings at x = 180 to 235 um, near the middle (246.9 um), and the merge
and result queues between 252 and 460 um. The request FIFOs and result queues
do not sit under the link pins as the specification (Data flow) has them,
because together they need about 160 um of spine at the centre.

After the clock tree the repair reached +12.5 ps of setup slack (flow
constraints, placement wires). Hold at the pass-through stage 1 stays up to
64 ps short at the fast corner::

    clkbuf_leaf_3_core_clk/Y (BUFx6f_ASAP7_75t_R)           177.03
    u_pt_stage1.u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)  192.81
    u_pt_stage1.out_data[109]$_DFF_P_/CLK                   252.07
    u_request_fifo1...value[43]$_DFF_P_/CLK (reference pin) 210.12
    slack (VIOLATED)                                        -42.51

The stage's gated branch reaches its flops 42 ps after the register that the
port delays count from, so the clock tree must bring it to the mean arrival.
A buffer strip between the pins and the fence did not mend it.

Not checked
-----------

Detailed routing, DRC of the grid's vias above M6, IR drop, the crossings check
and every timing figure with the slice's own views were not run. Every figure
rests on the slice abstract and is an estimate.
