Memory clock gating
===================

Release 1.1 (commit ``4f93131``) read 629.5 mW for the tile and 73.8 mW for
the slice at TT on the workload. The nine memories of a slice drew 41.6 mW of
that by their Liberty views, nearly all of it internal power charged on every
edge of their clock pins, which were wired straight to ``core_clk``. These
runs gate each memory clock pin by its accesses (commits ``de90329`` and
``7cd3e33``), re-close the slice and the tile on the gated memories, and
measure the power before and after. Flow figures are the flow's own final
timing at SS for setup and FF for hold; the other figures name their source.

The change
----------

Each wrapper clocks its macro through a ``dcp_clock_gate`` with its test
enable on ``scan_en``: a 1R1W's read and write clocks by their own enables,
and a single-port's clock by an enable that the cuckoo table takes from the
lookup claim and the engine's state and entry registers, off the engine's
read-decide loop. The gating was reviewed case by case before the closure
runs (rows G1 to G8 of the design review). The review found the flow's first
way of clocking the gates too slow (G1), the mutant proofs stopped by the new
latches (G2) and a full table clocking one bank on every edge (G3); all three
are mended.

At placement, ideal clocks at SS (``flow/scripts/slice_loop_report.tcl``),
and on the routed slice with its SS SPEF, the tight loops keep their slack.
The routed figures compare Release 1.1's slice with slice run c, the first
routed slice on the final RTL:

.. list-table::
   :header-rows: 1

   * - endpoints
     - Release 1.1 routed
     - run c routed
   * - cuckoo gate enables
     - none
     - +112.5
   * - engine state
     - +123.7
     - +127.4
   * - engine entry registers
     - +76.8
     - +79.8
   * - engine victim capture
     - +256.5
     - +301.5
   * - cuckoo search compare
     - +52.0
     - +58.7
   * - filter forwarding
     - +83.0
     - +114.1
   * - filter threshold
     - +35.3
     - +39.8

Clocking the gates
------------------

The memory pins were taken off the clock net before the tree and hung on the
register tree after it, because the tree builder gives a memory pin on the
clock net a tree of its own. The first runs kept that and hung each gate
where the buffer had stood. The latest memory pin sets the slice view's
clock-tree path, by which the top's tree balances each slice, and the
registers' spread in the slice adds to the tile's skew over all registers.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - slice run
     - layout
     - memory pins at SS (ps)
     - registers at SS (ps)
     - flow setup, hold (ps)
   * - a
     - one-strength gates hung on the leaves' parents after the tree
       (``16c5e02``)
     - 264 to 356
     - mean 193
     - +37.4, +13.5
   * - b
     - four-strength gates (``802ba1f``)
     - 174 to 247
     - mean 191
     - +60.2, +10.5
   * - c
     - eight-strength gates, full-table fix (``3e456cf``)
     - 137 to 211
     - 171.5 to 198.8
     - +36.2, +15.3
   * - d
     - as c, each loaded parent's driver sized for its registers' mean (not
       kept)
     - not read
     - 171.9 to 196.2
     - +35.0, +13.4
   * - e
     - as d, tree bound to 15 ps of skew (not kept)
     - not read
     - 182.7 to 203.7
     - +28.2, +11.2
   * - f
     - eight-strength gates left on the clock net through the tree, tree
       bound to 15 ps (``8393a08``)
     - 196.4 to 204.5
     - 192.9 to 206.9
     - +34.8, +16.1

Memory pins are read from the flow's final timing report and registers from
a timing session of the routed slice with its views' SS SPEF, except run c's,
which come from ``make check-clock-tree`` on its sign-off parasitics. On runs
a to c the gates loaded the parents of the leaves beside them with 6 to 11 fF,
and those leaves' registers came 8 to 15 ps late; sizing the parents' drivers
(run d) gained little, since the delay lay in their wires. Left on the clock
net, the gates are sinks of the register tree like any clock gate, and the
tree builder balances the memory pins behind them with the registers.

Tile runs
---------

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - tile run
     - layout
     - top after the tree (ps)
     - post-route ECO setup, hold (ps)
     - final report WNS, TNS (ps)
   * - d
     - on slice b's views
     - 439.4
     - -8.8, +10.0
     - -9.4, -23.3
   * - e
     - on slice c's views
     - 407.5
     - -21.2, +9.9
     - -21.7, -31.1
   * - f
     - as e, the ECO ending with threshold swaps on the final wires
       (``5987321``)
     - 407.5
     - +6.1, +9.9
     - 0, 0
   * - g
     - as f, on slice f's views
     - 424.1
     - +8.2, +10.2
     - not kept
   * - h
     - as g, the slices' pins aimed with both threshold voltages
       (``78b59de``)
     - 424.1
     - +10.4, +11.3
     - 0, 0

On run e the ECO's last sizing took setup from +2.7 to +8.3 ps in its
estimate, and the routes of the resized cells and their moved neighbours
turned that into -21.2 ps on the merge's ``out_word`` path, through a long
net after an ``OAI21x1``. Threshold-voltage twins keep the footprint and the
pins, so the ECO now ends with swaps judged on the wires that the layout
keeps: four swaps took run f from -21.2 to +6.1 ps.

Run f failed the skew over all the tile's registers at SS, 33.3 ps against
30 ps (28.9 ps at FF), in ``make check-clock-tree`` on its sign-off
parasitics: the slices' registers spread over 27.3 ps by themselves. That
led to slice runs d to f.

On slice f's views (tile run g), ``make check-clock-tree`` on the parasitics
of a sign-off run of that layout (``--only`` the timing and power checks)
read 30.2 ps at SS and 29.1 ps at FF. The slices' registers now spread over
13.1 ps each, but two slices' clock pins came 7 ps after the aim (251.0 ps
against about 243.7 ps at SS): the fastest buffer before them added 21 ps
where 10 were short, and the slices' registers set the late end at 450.9 ps.
The buffers before the slices' pins now choose among both threshold voltages,
and a first buffer that overshoots by more than the pin missed without it is
taken out again. On tile run h the two pins came 7.3 and 6.0 ps after the aim
in the flow's estimate, against 11.4 and 9.9 ps, and the project's checks on
the same kind of sign-off run read:

.. list-table::
   :header-rows: 1

   * - check
     - tile run f
     - tile run g
     - tile run h
   * - skew over all registers, SS
     - 33.3 ps
     - 30.2 ps
     - 25.7 ps
   * - skew over all registers, FF
     - 28.9 ps
     - 29.1 ps
     - 29.2 ps
   * - slice registers alone, SS
     - 27.3 ps
     - 13.1 ps
     - 13.1 ps
   * - flat setup at SS, hold at FF
     - not run
     - not run
     - +13.7 ps, +9.8 ps

The skew at FF passes with 0.8 ps to spare. The post-route trim aims each
corner's window at the top's own mean, and at FF the slices' registers lie
5.7 ps after the top's, since the slices' pins are aimed at SS.

Power
-----

Sign-off's power at TT on the workload, for the slice from slice run f's
sign-off and for Release 1.1 from its ``make signoff`` (run 2026-12-25 tile
c). Each memory's figure is its Liberty power from ``power/instances.tsv``;
sign-off's ``macro_power_mw`` adds the locked budgets of 2.0 and 3.0 mW an
instance (23 mW a slice).

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1
     - slice run f
   * - slice ``power_mw``
     - 73.8
     - 54.3
   * - slice ``macro_power_mw``
     - 64.6
     - 45.9
   * - slice clock network
     - 1.8
     - 2.0
   * - one cuckoo bank (single-port)
     - 3.03 to 3.06
     - 0.93 to 1.16
   * - one filter bank or the sketch (1R1W)
     - 5.88 to 5.91
     - 3.73 to 3.74
   * - the nine memories
     - 41.6
     - 22.9
   * - the 14 memory clock gates
     - none
     - 0.11

The gates save 18.7 mW of the memories' own power in each slice.

Release 1.2
-----------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``7a0ee5f`` in 2 h 40 min. Its layouts equal those of slice run f and tile
run h byte for byte (the DEF files have the same checksums), and its last
lines read::

    signoff: dcp_slice SIGNOFF PASS, 28 checks passed, 6 with nothing to judge
    signoff: dcp_tile SIGNOFF OPEN, 28 checks passed, 5 with nothing to judge; not passed: ir open (drop/VDD pending, drop/VSS pending)
    signoff: 30 steps passed, 0 failed
    signoff: not signed off: dcp_tile

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1
     - Release 1.2
   * - tile ``power_mw`` at TT, workload
     - 629.5
     - 474.2 (goal 520)
   * - slice ``power_mw`` at TT, workload
     - 73.8
     - 54.3 (goal 60)
   * - tile with no keys offered, ``make power-idle``
     - 373.4 (333.3 in the memories)
     - 47.8 (9.3 in the memories)
   * - tile setup at SS, hold at FF
     - +10.5, +9.4
     - +14.2, +9.8
   * - skew over all registers, SS and FF
     - 27.8, 25.1
     - 25.7, 29.2
   * - sign-off's IR figure, VDD and VSS (open)
     - 3.02%, 2.73%
     - 2.22%, 2.01%

On the commit that holds the record (``d81d83f``), ``signoff run
--release`` gave SIGNOFF PASS for the slice (29 checks) and SIGNOFF FAIL for
the tile with 29 checks passed and only ir failed, on its ``tool:`` rows.
Sign-off's ir check, run again at version 1.6d, still places each slice's
current at one node, so its two rows stay pending as a fault of the command;
``make check-ir-tile`` reads 1.40% and 1.37% for the top. The idle figure of
Release 1.1 was measured by the same bench and script on the clean-checkout
build of ``4f93131``.
