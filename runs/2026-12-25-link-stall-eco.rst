Link stall counters as an engineering change
============================================

These runs patch ``KEY_STALLS`` and ``CODE_STALLS`` into Release 1.2's routed
tile (commit ``7a0ee5f``, tile run 2026-12-25 h) with every start cell in
place. Each starts from the tile that ``make tile-route`` rebuilds from the
frozen files, whose DEF has Release 1.2's checksum (sha256 ``bfb85495...``).
The same DEF came out of a rebuild of commit ``7a0ee5f`` in a tree of its own.
Flow figures are the route step's own timing on its extracted wires, setup at
SS and hold at FF. Runs a to f were made from the working tree in the
``eco`` variant of the tile's build, run g in a variant of its own.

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
     - See below.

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
