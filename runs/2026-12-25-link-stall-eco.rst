Link stall counters as an engineering change
============================================

These runs patch ``KEY_STALLS`` and ``CODE_STALLS`` into Release 1.2's routed
tile (commit ``7a0ee5f``, tile run 2026-12-25 h) with every start cell in
place. Each starts from the tile that ``make tile-route`` rebuilds from the
frozen files, whose DEF has Release 1.2's checksum (sha256 ``bfb85495...``).
The same DEF came out of a rebuild of commit ``7a0ee5f`` in a tree of its own.
Flow figures are the route step's own timing on its extracted wires, setup at
SS and hold at FF. Runs eco a to f were made from the working tree in the
``eco`` variant of the tile's build. Run eco g was made first in a variant of
its own, then by ``make tile-eco`` at commit ``cdebf72`` and again in the
``make signoff`` of Release 1.3 from a clean checkout of ``e82ade9``; all three
wrote the same DEF (sha256 ``3fa3866c...``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 42

   * - run
     - change
     - setup / hold (ps)
     - result
   * - a
     - First patch. The patch netlist was synthesized with the status copy's
       crossing timed, so its core clock was judged against the fabric clock
       and the counters' adders became 1.1 ns ripple chains. Clocks from the
       nearest like register, with no bound per leaf.
     - -352.3 / 7.0 after the route
     - One leaf of the receive gate took 32 new flops. The chain stitch found
       no successor after a flop whose scan link is buffered. Its repair, not
       yet held to the patch, put 518 hold buffers and 656 setup buffers over
       the whole tile and resized 337 cells. Rejected.
   * - b
     - Crossing set false in the patch's synthesis and 350 ps of clock
       uncertainty (the adders fell to about 570 ps). A leaf takes at most a
       sixth more sinks. New flops stitched ahead of a like register. Every
       start cell and untouched net held during the repair.
     - -14.8 / 8.8 after the route
     - The patch read ``code_ready`` past its input buffer, and its long wire
       took the merge's output clock-gate enable to -14.8 ps. The reroute
       after the repair stopped on ODB-0370, joining pins of held nets.
   * - c
     - Every net that the patch only reads tapped through a buffer beside its
       driver (48 taps). Nets freed before the reroute.
     - +5.4 / 9.9
     - Sign-off's ``frozen`` could not read the layout: a tap cell and its net
       had one name.
   * - d
     - Patch nets prefixed ``eco_stall_net_``. The taps of input ports moved
       to the ports' own nets.
     - +3.4 / 9.1 after the route, +9.9 / 9.9 after one threshold swap
     - That tap cost the ``code_ready`` path 3.1 ps against 1.1 ps past the
       input buffer. Taken back.
   * - e
     - Taps past the input buffers again.
     - +5.4 / 9.9
     - Sign-off ``frozen``, ``slack``, ``equiv`` and ``rtl`` pass.
       ``electrical`` fails: 35 pins over the slew limit at SS, up to 0.413
       ns, on the patch's long nets from the slice ports' ``ready`` flops.
   * - f
     - ``repair_design`` on the patch's nets before the hold repair.
     - +11.1 / 9.9
     - Sign-off: ``electrical`` and ``slack`` pass. ``frozen`` fails on one
       start cell moved by 0.108 um, which the repair's own legalization
       moved. ``parasitics``, ``power`` and ``ir`` fail: the new registers
       were named without the escaped brackets that the database gives the
       others, so the parasitics named nets that the layout lacks.
   * - g
     - Register names escaped. Start cells locked during the repair as well.
     - +5.3 / 9.9
     - Tile sign-off of Release 1.3: SIGNOFF OPEN, 29 checks passed, only
       ir open on its ``tool:`` rows. ``frozen``: 763 cells added, none
       removed or moved, 38 resized, 1,883 nets rerouted.

Cause and fix
-------------

The patch is small (618 cells from synthesis, 48 taps, 98 cells from the
repair), but it lands in the middle of the spine, beside the status bundle's
registers, where the tile has the least free area: legalization took new
cells up to 17.2 um from their first places. Three causes needed fixing in
the flow rather than in the layout. The patch's synthesis must not see the
status crossing as a timed path, or it spends its effort there. The route
step's repair must be held to the patch, or the tile's own near-critical
endpoints attract hundreds of buffers. And the patch may only add a pin to a
start net, never a wire, because the start's critical port paths have a few
ps to spare.

Release 1.3
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``e82ade9``
ran the start's rebuild, the change and both sign-offs, and its last lines
read::

    signoff: dcp_slice SIGNOFF PASS, 28 checks passed, 6 with nothing to judge
    signoff: dcp_tile SIGNOFF OPEN, 29 checks passed, 4 with nothing to judge; not passed: ir open (drop/VDD pending, drop/VSS pending)
    signoff: 33 steps passed, 0 failed
    signoff: not signed off: dcp_tile

Its tile sign-off checks, in part::

    PASS  frozen       5 of 5 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  slack        36 of 36 items passed, 989 s
    PASS  clocks       16 of 16 items passed, 2985 s
    PASS  power        4 of 4 items passed, 1193 s
    OPEN  ir           0 of 2 items passed, 1443 s

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.2 (tile h)
     - Release 1.3 (eco g)
     - source
   * - setup at SS, hold at FF
     - +14.2, +9.8 ps
     - +11.0, +9.0 ps
     - tile sign-off
   * - flat setup at SS, hold at FF
     - +13.7, +9.8 ps
     - +12.3, +9.0 ps
     - ``make check-flat-timing``
   * - skew over all registers, SS and FF
     - 25.7, 29.2 ps
     - 25.6, 26.2 ps
     - ``make check-clock-tree``
   * - power at TT, workload; with no keys offered
     - 474.2; 47.8 mW
     - 474.4; 48.0 mW
     - tile sign-off ``power``; ``make power-idle``
   * - top cell area
     - 14,314 um2
     - 14,427 um2
     - tile sign-off
   * - static IR drop, spread; sign-off's figure
     - 1.40%, 1.37%; 2.22%, 2.01%
     - 1.40%, 1.37%; 2.22%, 2.01%
     - ``make check-ir-tile``; tile sign-off ``ir``

Setup lost 3.2 ps on the path from ``code_ready`` to the merge's output
clock-gate enable, which the tap on that net loads (the same path in both
releases). Hold lost 0.8 ps; its worst path in Release 1.3 is a scan link
inside the merge, outside the patch, and why it moved was not traced. The
skew at FF fell by 3.0 ps, also not traced to a cause. What went unchecked: no
test reaches the counters' upper bits (see the README's open items).
