Tile clock tree, routing and GDS
================================

These runs took ``dcp_tile`` from placement to GDS with ``make tile-route``,
on the slice's own views (``make slice-views``) in place of the estimated
abstract. Each paragraph below is one cause and the fix that followed; the
figures are the flow's own timing reports (``tools/tile_timing.sh``) at SS for
setup and FF for hold.

Clock tree
----------

On the slice's views the tree balances the top's registers to the slices'
inner registers, which the views place about 175 ps behind the clock pin at
SS. With the RVT buffers that the tree builder picks by itself, the slices'
pins were reached after 316 ps and the top's registers after 570 ps. The 5%
derates then cost every port path about 10% of that latency, because an input
delay has no common clock path to credit::

    clock network delay (propagated)     612.79   reference pin, late
    u_merge.u_out_gate.u_icg/CLK         354.14   capture, early
    slack (VIOLATED)                     -67.10   code_ready to the gate

The tree is now built from LVT buffers (``tools/tile_flow.mk``). The slices'
pins are reached after 221 to 233 ps and the top's registers after 450 ps
(438 to 459) at SS.

Repair after the tree
---------------------

Setup repair with buffering reached +17 ps by its own timing, but the whole
repair was taken back every time, because the full timing after it was 160 to
440 ps worse. This held with and without cell moves, pin swaps and the delay
cells. Hold repair first and then setup repair by sizing alone keeps what it
gains:

.. list-table::
   :header-rows: 1

   * - repair after the tree
     - setup (ps)
     - hold (ps)
     - hold cells
   * - one call, setup and hold
     - -52.5
     - +7.7
     - 4,804
   * - hold, then setup by sizing
     - +17.6
     - +5.3
     - 4,829

The pass-through inputs need about 40 ps of hold delay at FF, for the same
reason as above. The strip between the west pins and the stage's fence is
8.64 um wide, and the platform's barred HB delay cells are freed for repair.

Global route
------------

With the platform's 25% reserve on every layer, 6,504 tracks on 5,884 gcell
edges were over capacity, all on edges with free tracks, mostly on M4 (2,985)
and M6 (1,965). The spine's cells have no pins above M3, so M4 to M7 keep
10%. That left 19 to 61 tracks over, at the north slices' pin edges.

On the global routes the tree reached the registers about 50 ps later than
its estimate and unevenly (478 to 531 ps), and timing fell to -70.6 ps setup
and -30.7 ps hold. The step after global route evens out the tree
(``repair_clock_tree``), repairs hold and then setup by sizing, which gave
+4.4 ps and +7.0 ps.

Detailed route
--------------

The first detailed routes ended with 3 to 5 markers on M6, and the marker
repair's second route found 617,790 more on M6 and M7, all on the supply
nets. pdngen split the cuts of each M5 to M8 stack at 0.078 um, and the
metal pieces of neighbouring cuts stood 8 nm apart. The router's checker on
the grid alone::

    split pitch   markers    M5 to M8 stacks on VDD
    0.078 um      617,785    62,480
    none          0          212 (the slices left unjoined)
    0.16 um       0          31,240

The stacks are now split at 0.16 um. The routes then ended with 5 to 8
markers on M6, and at the next draw with two shorts, always at the same two
spots of the north slices' pin rows (x = 306.3 and 425.1 um, y = 155.52 um).
A spine M5 strap ran up to the pin row there, so the pins beside it could be
reached only on M6. Moving the drivers in front of the pins and routing the
marked nets again did not clear them, nor did keeping the second route off
the marked spots (26 markers). The spine's M5 straps now stop 0.9 um short
of the slices' pin edges, still crossing the last rail of the spine's rows,
and the route ends with no marker.

Placement draw
--------------

The RTL of RTL freeze and the timed ``fabric_rst_n`` changed the synthesized
netlist a little, and the placed slack fell from +7.5 ps to -29.4 ps, with
-73.9 ps after repair on the global route. The slack moves by 40 ps and more
with such changes, so three placement draws were taken to global route with
the same settings (-34.7, -27.7 and -27.3 ps), and draw 13 was kept. With the
straps stopped short of the pin rows the same draw gave -14.8 ps there.

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - clock mean at SS (ps)
   * - placed, ideal clocks
     - +16.1
     - +3.0
     -
   * - after the tree and repair
     - +17.6
     - +5.3
     - 450
   * - global route, after repair
     - +4.4
     - +7.0
     - 502 before repair
   * - routed, extracted (draw of the first sign-off run)
     - +18.9
     - +0.1
     - 406
   * - placed, draw 13, straps short of the pin rows
     - -29.0
     - +4.1
     -
   * - global route, after repair
     - -14.8
     - +9.5
     -
   * - routed, extracted (current layout)
     - -10.3
     - -0.7
     - 425

Not checked
-----------

These are the flow's figures. The sign-off run of the routed tile is recorded
in the runs table, with every miss in ``signoff/pending``.
