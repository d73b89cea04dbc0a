KEYS counted at the key link, as an engineering change
======================================================

``KEYS`` counted the valid words of a beat when the distributor recorded the
beat in the route FIFO, not when the beat was taken on the key link. With
``code_ready`` held low the tile takes beats until its route FIFO and the key
input register are full, and the beat in the key input register was then left
out of ``KEYS`` for as long as the code link stood still. The testbench's new
case (now part of the ``link_counters`` run) showed it on the RTL of Release
1.3::

    BENCH FAIL all lanes valid: KEYS read 1 at 730.8 ns reads 264, 272 valid words taken in 34 beats
    BENCH FAIL random lanes after a clear: KEYS read 1 at 3068.3 ns reads 144, 151 valid words taken in 36 beats
    BENCH FAIL random lanes after a core reset: KEYS read 1 at 5148.3 ns reads 140, 149 valid words taken in 36 beats

The fix counts the lane valid bits of ``key_data`` in the key input register
where ``key_valid`` and ``key_ready`` are both high, and the control's word
step takes that count; the distributor's own count is gone. A copy of the
changed RTL that counted eight words a beat passed the all-lanes phase and
failed the other two, so the run checks the lane bits too.

The change is patched into Release 1.3's routed tile (run 2026-12-25 eco g),
which ``make tile-eco`` rebuilds; the rebuild on this machine wrote the DEF
of Release 1.3 again (sha256 ``3fa3866c...``). ``eco/eco_keys.mk`` runs the
patch and route steps in the flow's ``eco_keys`` variant.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 38

   * - run
     - change
     - setup / hold (ps)
     - result
   * - keys a
     - 30-cell patch netlist (the count, the zeroing cycle rebuilt, the step's
       clear) on the stall counters' taps and eight new taps beside the lane
       valid bits' input buffers. D pins of the four ``keys_step`` registers
       moved to it, and the 25 gates that then drove nothing removed. The
       stall counters' route step.
     - -41.4 / 9.9 after the route, +1.1 / 9.7 after the repair, +10.7 / 9.7
       after the threshold swaps
     - Sign-off ``frozen``, ``equiv``, ``rtl``, ``slack``, ``clocks`` and
       ``electrical`` pass (setup +9.8 ps, hold +9.0 ps). 53 cells added, 25
       removed, 6 resized; the router's count 0 violations.

The -41.4 ps after the route was on the stall counters' rebuilt zeroing
cycle, from a slice port's ``ready`` flop through its tap, which the new
patch loads as well: the tap nets grew by the new patch's pins. The
repair buffered those nets and the threshold swaps took the rest. The worst
setup path of the tile is now the new count, from ``key_data[127]`` (the
valid bit of lane 1) through its input buffer, the tap and six gates to
``keys_step[2]``, at +9.8 ps, against +10.9 ps on the path from
``code_ready`` to the merge's output clock-gate enable, which was the worst
in Release 1.3.

The design check of sign-off allows twelve bench runs, so the new case runs
in the same run as the stall counters' test, renamed ``link_counters``.

Release 1.4
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``01441dc``
rebuilt Release 1.2's tile, the stall counters (Release 1.3's DEF again) and
this change (the DEF of run keys a again, sha256 ``bac8c3f7...``), and ran
both sign-offs and the project's checks. Its last lines read::

    signoff: dcp_slice SIGNOFF PASS, 28 checks passed, 6 with nothing to judge
    signoff: dcp_tile SIGNOFF OPEN, 29 checks passed, 4 with nothing to judge; not passed: ir open (drop/VDD pending, drop/VSS pending)
    signoff: 35 steps passed, 0 failed
    signoff: not signed off: dcp_tile

Its tile sign-off checks, in part::

    PASS  equiv        6 of 6 items passed, 316 s
    PASS  frozen       6 of 6 items passed, 332 s
            note: placement: frozen.except allows 25 changes
    PASS  rtl          7 of 7 items passed, 923 s
            note: not a full proof: 8 of 58680 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 1240 s
    OPEN  ir           0 of 2 items passed, 2149 s
    PASS  clocks       16 of 16 items passed, 4165 s

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.3 (eco g)
     - Release 1.4 (keys a)
     - source
   * - setup at SS, hold at FF
     - +11.0, +9.0 ps
     - +9.8, +9.0 ps
     - tile sign-off
   * - flat setup at SS, hold at FF
     - +12.3, +9.0 ps
     - +12.1, +9.0 ps
     - ``make check-flat-timing``
   * - skew over all registers, SS and FF
     - 25.6, 26.2 ps
     - 25.4, 26.2 ps
     - ``make check-clock-tree``
   * - largest clock-pin slew of the top, TT; SS
     - 47.7 ps; not measured
     - 47.7 ps; 64.0 ps
     - tile sign-off; ``make check-clock-tree``
   * - power at TT, workload; with no keys offered
     - 474.4; 48.0 mW
     - 474.4; 48.0 mW
     - tile sign-off ``power``; ``make power-idle``
   * - top cell area
     - 14,427 um2
     - 14,430 um2
     - tile sign-off
   * - static IR drop, spread; sign-off's figure
     - 1.40%, 1.37%; 2.22%, 2.01%
     - 1.40%, 1.37%; 2.22%, 2.01%
     - ``make check-ir-tile``; tile sign-off ``ir``

The same run was the first to check the routed tile's pin sides
(``make check-pin-sides``: 2,232 signal pins on their edges) and to report the
clock-pin slew at SS. The rtl check left 8 compare points on random cycles
against 4 in Release 1.3, all bits of the key hashes' slice select. What went
unchecked: the ``KEYS`` copy's 200 ns bound under moving traffic, and the
stall counters' upper bits (see the README's open items).
