Design review
=============

The specification was reviewed against the requirements by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault shown by a failing case, with the fix that
the design now takes and the test or run that covers it. Rows R1 to R12 and L1
to L4 come from the review of the first plan, rows S1 to S6 from the review
of the design after those fixes, rows G1 to G8 from the review of the
memory clock gating of Release 1.2, and rows K1 to K12 from the review of the
link stall counters of Release 1.3 and their engineering change. For the last
two, the specification, the proposed change and the requirements went to a
reviewer who had not taken part in it.

A fault is serious when it can hang the tile, lose or corrupt data or miss a
target, moderate when it gives a wrong result in a corner case or leaves a
budget that binds, and minor when it changes no result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - ``code_ready`` is held low for 30 cycles under full traffic. A slice
       that checks only the eviction queue keeps issuing, its output FIFO fills,
       results leaving I3 are lost and the merge waits for them forever.
     - serious
     - A key issues only when the output FIFO also has room for it and for
       every older key in I1 to I3.
     - Testbench run with ``code_ready`` low for long random stretches under
       full traffic, every word checked. Assertion that no slice FIFO
       overflows.
   * - R2
     - Uniform keys with ``code_ready`` high. With 4 request entries and 8
       result entries per slice the cycle model gives 5.05 keys per cycle, because
       those are the only burst storage at the three-wide points.
     - serious
     - Request FIFOs of 8 and result queues of 16 entries at the three-wide
       points in the top. The cycle model then gives 6.41.
     - Reference model throughput before RTL freeze. Testbench workload run,
       keys per cycle at 6.0 or more.
   * - R3
     - The merge takes up to three results of a slice per cycle but returns one
       credit. About a quarter of beats lose a credit, and after about 30 beats
       a slice stops and the tile hangs.
     - moderate
     - ``rsp_credit[1:0]`` returns 0 to 3 credits a cycle.
     - Testbench assertion that each slice's credits and results in flight add
       up to 16. Testbench workload run.
   * - R4
     - ``scan_en`` and ``scan_in`` are registered at the slice boundary like the
       other ports. In shift mode those registers are chain elements, so the
       slice's scan enable becomes shifted data and every slice chain fails.
     - serious
     - ``scan_en`` reaches the slices through a buffer tree, and ``scan_in``
       and ``scan_out`` go straight to the slices' chains.
     - Scan shift simulation through every chain of the routed netlists.
   * - R5
     - Software sets the threshold to 6 and the core alone is reset. The core
       returns to 2 while the register reads 6, and nothing resends it. A
       fabric reset during a transfer resets the held bus while the core samples
       it, so the core can take a torn value such as a threshold of 0 or a
       clear.
     - serious
     - Four-phase handshakes that run continuously. Only the request and
       acknowledge flops are reset, never the held buses. ``key_ready`` stays
       low after a core reset until a bundle has completed.
     - Testbench run with each reset alone in mid-traffic, and a fabric reset
       in each cycle of a configuration transfer, checked against the register
       values.
   * - R6
     - The master writes in the first cycle after ``fabric_rst_n`` rises. The
       slave's synchronized reset still clears the address phase, the data
       phase ends OKAY and the write is lost.
     - serious
     - Address-phase flops without reset. The data phase waits while the
       synchronized reset is asserted.
     - Testbench run with a write and a read in the first cycle after each
       reset ends.
   * - R7
     - A clear arrives with about 14 keys past ``key_ready``. Keys in I3 compete
       with the zeroing writes for the 1R1W write ports, so rows keep old
       counts, or the sums and zero counts disagree with the banks until the
       next clear.
     - moderate
     - The pipeline drains before zeroing, and each column's sum and zero count
       are set in the same cycle. S1 extends the drain to the whole tile.
     - Testbench run clear in mid-traffic, filter decisions and estimates
       checked against the model.
   * - R8
     - A read of an unmapped address is followed by a pipelined write to
       ``CONTROL``. A one-cycle ERROR lets the slave take the write's address
       phase before the master can cancel it, so the clear runs.
     - moderate
     - Two-cycle ERROR response. OKAY transfers keep zero wait states.
     - Testbench run with an unmapped access followed by a pipelined write.
   * - R9
     - The cut through the spine beside its centre needs 1,720 to 2,030 wires
       (pass-through bus, three-wide request and result buses to four slices,
       control) against about 1,150 usable horizontal tracks in a 30 um spine.
     - serious
     - Request FIFOs and result queues at the centre, so the spine carries one
       registered request and one result per slice, about 1,170 wires. Spine
       of 35 to 50 um, with the slices shaped to keep 2:1.
     - Global route of the tile with its congestion map, recorded before RTL
       freeze.
   * - R10
     - Eight uniform keys in a beat put four on one slice in 8% of beats and
       five or more in 1%, so the worst latency over 1,000 beats is 15 cycles
       or more.
     - serious
     - The specification defines a beat without contention (no slice gets two
       of its keys, every queue on the path empty). Queues and FIFOs are
       bypassed when empty. Contention latency is a separate figure.
     - Testbench latency run, latency without contention at 14 cycles or
       less, with the contention figure beside it.
   * - R11
     - The top's listed structures need at least 23,000 cells and 27,000 to
       30,000 in practice, against the 18,000 planned. The sizing parameter
       acts only on the slice.
     - serious
     - The planned top size is corrected after the first synthesis, with no
       function cut and no padding. Ignored flag bits and constant zeros are
       not stored.
     - First synthesis of the tile, cell counts recorded in the run table and
       the specification.
   * - R12
     - The pass-through output and the code link seem to leave no room for
       300 to 450 ps of clock insertion delay. Port budgets count from the mean
       arrival at the port registers, so insertion does not spend them, but the
       skew window at the port registers binds.
     - moderate
     - Pass-through stages against the west and east pins, and every port
       register held within the skew window of its mean.
     - Sign-off timing of the routed tile, clocks and port skew.
   * - L1
     - Both macros have only a typical timing view, so their SS and FF figures
       are estimates, and their 50 ps input hold fails without buffers.
     - minor
     - Macro figures marked as estimates and derated by 10% at sign-off. Hold
       buffers on every macro input, allowed for in the slice's cell count.
     - Sign-off timing of the routed slice at the slow and fast corners.
   * - L2
     - The table is marked full near 310 to 370 entries a slice, long before a
       column uses 512 codes, so random keys never reach code exhaustion.
     - minor
     - The testbench chooses keys from the hash that fill both ways.
     - Testbench run code exhaustion.
   * - L3
     - An eviction step needs its single-port bank for a cycle that no lookup
       uses, and under full load finds it free about 60% of the time.
     - minor
     - None. Lookups keep priority and the wait delays only inserts, which the
       queue absorbs across its depth range.
     - Testbench workload run, keys per cycle.
   * - L4
     - Macros on the slice edge opposite the spine would need R90 to face the
       logic.
     - minor
     - The SRAMs stand in columns along the side edges, unrotated or
       mirrored.
     - Floorplan check of macro orientation and pin sides.
   * - S1
     - A software clear reaches each slice when that slice is idle, which splits
       the accepted stream at a different beat in each slice. The merge then
       waits for results that never come, and the tile hangs.
     - serious
     - ``key_ready`` falls first, and the whole tile drains before the slices
       get ``cfg_clear``, all in the same cycle.
     - Testbench run clear in mid-traffic with a stalled slice.
   * - S2
     - A configuration bundle that is copied continuously cannot carry a
       command that must act once, such as a clear or the return of a column to
       dictionary mode. The command is missed or repeated.
     - serious
     - Each command is a request held until the core acknowledges it, and is
       acted on once. Ordinary bundles never overwrite the automatic plain
       state.
     - Testbench run column switch and return.
   * - S3
     - H3 is linear, so sequential keys make the distinct-count estimate wrong
       by about two times, and a column switches at the wrong count.
     - moderate
     - A nonlinear mix of two rounds before the sketch index and rank, as given
       in the interface description.
     - Testbench run estimate, on sequential and strided keys.
   * - S4
     - Pass-through beats are lost during a core reset and just after it.
     - serious
     - Both pass-through stages have no reset and keep running.
     - Testbench run with continuous pass-through traffic across a core reset.
   * - S5
     - No minimum reset length was given, and a short reset can tear a bundle.
     - serious
     - Minimum low times of 16 core cycles and 8 fabric cycles, derived in the
       specification. After its reset each side waits for the handshake to come
       to rest.
     - Testbench run resets at those lengths, in every handshake phase.
   * - S6
     - The AHB address capture has no reset, so after power-up a random state
       can perform a write that no master sent.
     - serious
     - The captured-valid flag is cleared in every cycle in which
       ``fabric_rst_n`` is low, and no phase is captured then. The pin's
       release is specified as synchronous to ``fabric_clk``, so it is read as
       data. A phase taken after the release completes with wait states once
       the synchronized reset is released. An asynchronous clear was not taken,
       because the scan flops have none.
     - Testbench runs ahb and resets (reset values, access in the first cycle
       after the release); gate-level runs from random starts.

   * - G1
     - The post-tree step hangs each memory's clock gate where a clock buffer
       stood, but the wrapper's gate has one-strength drive. Into a 25 fF
       memory clock pin it takes 168 ps at SS with a 348 ps slew, against the
       60 ps clock-pin slew limit, and clocks the memories 80 to 160 ps after
       the registers.
     - serious
     - Each memory's gate is sized to the eight-strength cell before the
       tree and left on the clock net, so that the tree builder balances the
       memory pins behind the gates with the registers. A four-strength gate
       hung on the tree after it still left the memories up to 56 ps late,
       and hanging the gates on the leaves' parents spread the slice's
       registers over 24 ps.
     - Memory clock arrivals in the slice flow's final timing report (196.4
       to 204.5 ps at SS against registers from 192.9 to 206.9 ps), sign-off
       ``clocks`` and ``slack`` at both levels.
   * - G2
     - The mutant proofs turn clock gates into enables, which converts only
       flops, so a gate that clocks a memory keeps its latch and the proof
       script stops. The surviving mutant's source line also moved.
     - moderate
     - The memories are deleted first, so their gates go with them, and the
       mutant's line follows the RTL.
     - ``make prove-mutants``.
   * - G3
     - Once the table is marked full, the engine stays in its place step
       until a clear, so its gate term keeps one bank a slice clocked on every
       edge, about 2 mW a slice. The workload never fills the table, so
       sign-off's power would not show it.
     - minor
     - The place step enables a gate only while the table is not full.
     - Cuckoo unit testbench, which fills the table twice with the assertion
       that a bank is clocked whenever it is accessed.
   * - G4
     - The memories' 50 ps input hold now counts from the gated clock pin.
       With a slow gate the memory clock moves later by about 60 ps at FF,
       beyond what the hold repair can mend.
     - moderate
     - The gate is sized as in G1, and the flow's hold repair runs on the
       gated clocks.
     - Sign-off hold at FF of the slice and flat hold of the tile.
   * - G5
     - The latest memory clock pin sets the slice view's clock-tree path, by
       which the top's tree balances each slice, so a later gate moves the
       whole top's tree and the tile's skew over all registers.
     - moderate
     - The gate is sized and balanced as in G1, and the tile's tree, its
       post-route ECO and the skew trim run again on the new views.
     - ``make check-clock-tree`` and ``make check-flat-timing``, tile
       sign-off.
   * - G6
     - In four-state simulation a gated read port's data stays unknown until
       its first enabled read, where it used to become known at the first
       idle edge, and merged logic could pass the unknown on.
     - minor
     - None needed. Every consumer is qualified by a valid bit.
     - ``make sim-xcheck`` on the routed slice, which passes.
   * - G7
     - A 1R1W port now sees no edge without a read, so the models' random data
       on an idle edge can no longer expose logic that reads a port one cycle
       late. The tests are weaker there.
     - minor
     - None. The models stay as they are, and the weakness is listed.
     - Not covered. The mutant run of the testbench is the nearest check.
   * - G8
     - If synthesis merged the four filter read gates or write gates, which
       share one enable, the pre-tree step would find one gate for several
       memory pins.
     - minor
     - The pre-tree step stops with an error when a memory clock pin is not
       driven by a gate of its own, and logs the gate count.
     - The slice flow's log (14 memory clock gates sized).

   * - K1
     - The proposal grew the status bundle at its top end but left the
       fabric side reading ``READY``, ``CLEAR_BUSY``, ``TABLE_FULL`` and
       ``AUTO_PLAIN`` from the bundle's top bits, where the stall counts now
       lie.
     - serious
     - The older fields are indexed from the older width
       (``STATUS_CORE_BITS``), and the counts sit above them.
     - The testbench's status checks in every run, and sign-off ``rtl`` on
       the patched netlist.
   * - K2
     - A source holds ``key_valid`` high through a clear. The stalls of the
       drain and of the zeroing are discarded, and the two cycles before
       ``key_ready`` rises again are counted, so ``KEY_STALLS`` reads 2, not 0.
     - minor
     - None needed. The interface description states it.
     - The testbench's ``link_counters`` run.
   * - K3
     - ``code_ready`` is held low during a clear's drain. ``CODE_STALLS``
       grows while ``CLEAR`` reads 1 and is zeroed at the end, so it never
       shows why a clear was slow.
     - minor
     - None. A clear returns every counter to 0, and the interface
       description says so for this counter.
     - The testbench's ``link_counters`` run.
   * - K4
     - A core reset with ``key_valid`` held high. The copies are not
       refreshed while the reset is low, and after it the counter adds every
       cycle until ``key_ready`` rises, up to about 400.
     - minor
     - The 200 ns bound of the copies applies while ``core_rst_n`` is high,
       and the interface description says so.
     - The testbench's ``link_counters`` run, with ``key_valid`` held across
       the rise of ``core_rst_n`` and after a core reset alone.
   * - K5
     - A write to 0x028 or 0x02C, which the proposal left open.
     - minor
     - It completes with OKAY and changes nothing, as for every read-only
       register, and the interface description now says so for all of them.
     - The testbench's ``ahb`` run.
   * - K6
     - The read data is patched as the old value ORed with the copies at
       indices 0x0A and 0x0B. That is exact only if the old read logic gives 0
       there, whatever the error flag holds.
     - moderate
     - It does: index bit 4 is 0 there and the read case falls to its
       default. The patch taps the net ahead of each ``ahb_hrdata`` output
       buffer, which has no other load.
     - Sign-off ``equiv`` against the changed RTL synthesized afresh, and
       ``rtl``.
   * - K7
     - The error flag's next state is patched as the old one cleared for a
       word transfer to 0x028 or 0x02C. The flag is an enabled register, so
       the patch must leave its held value alone.
     - moderate
     - The clearing term includes the capture condition, so with no capture
       the flag's held value passes. The flag stores its true value.
     - Sign-off ``equiv`` and ``rtl``, and the testbench's ``ahb`` run over
       0x024 to 0x040 with every size and offset.
   * - K8
     - New sinks on a leaf raise its delay. With up to 30 new flops on one
       leaf of the status gates, the skew over all registers, which Release
       1.2 met with 0.8 ps to spare at FF, would be lost.
     - serious
     - A leaf takes new sinks only up to a sixth of its own, and the tree's
       tails are trimmed again after the route.
     - ``make check-clock-tree`` at SS and FF, sign-off ``clocks``.
   * - K9
     - The patch reads ``code_ready`` past its input buffer, on the net that
       feeds the merge's clock-gate enables, the port with the least margin.
       Its long wire took 21 ps there.
     - serious
     - Every net that the patch only reads is tapped through a buffer beside
       its driver, which costs that path 1.1 ps.
     - The route step's log, sign-off ``slack`` in both modes and ports.
   * - K10
     - The route step repaired hold with no margin, while sign-off reads hold
       a few ps below the flow.
     - moderate
     - Hold is repaired below 5 ps, on the patch's cells and touched nets
       alone.
     - Sign-off hold at FF in both modes, and ``make check-flat-timing``.
   * - K11
     - The new flops lengthen a core chain by 130 and the fabric chain by 64,
       and their links are short, so shift hold at FF could fail.
     - minor
     - The counts are even, so no chain's inversion changes, and the route
       step's hold repair covers the shift paths.
     - ``make sim-scan-tile`` on the patched netlist, sign-off hold in shift
       mode.
   * - K12
     - The proposal edited the frozen RTL and scripts in place, so the flow
       could no longer rebuild the routed tile that the change starts from.
     - moderate
     - The frozen RTL, testbench and scripts stay as they are. The change
       stands as a patch that the build applies to a copy, and the tile's
       sign-off reads the patched copy.
     - The rebuilt start's DEF checksum, and sign-off ``frozen``.
   * - K13
     - ``code_ready`` is held low and key beats are offered until the tile
       stops taking them. ``KEYS`` counted a beat's words when the beat left
       the key input register, so the beat waiting there was left out for as
       long as the code link stood still (264 read for 272 words taken).
     - moderate
     - ``KEYS`` counts the valid words of each beat where ``key_valid`` and
       ``key_ready`` are both high, patched into the routed tile as a second
       engineering change.
     - The testbench's ``link_counters`` run, which reads ``KEYS`` 300 ns to
       1.8 us after the last beat taken, with every lane valid and with lanes
       valid at random after a clear and after a core reset.

These cases were worked through and gave no failing case: repeats of one key in
successive beats, one key in several lanes of a beat, an entry that moves
between ways while it is looked up, and the filter and sketch forwarding
through the pipeline. For the memory clock gating: the paths to the gates'
enables and the two tight loops (the gates take no read data, and at SS on
the routed slice the engine's state loop has +127.4 ps, the filter's
forwarding +114.1 ps and its threshold +39.8 ps, against +123.7, +83.0 and
+35.3 ps in Release 1.1), the lookup compare, the engine's capture, the
filter and sketch consumers, a read in the first cycle after a long gated
stretch, scan shift and capture with the gates' test enable on ``scan_en``,
the clear's zeroing writes, a core reset in mid-traffic and power-up with the
gate latches unknown. For the link stall counters: a read while the
status copy is refreshed (every receive flop loads on one gated edge, so no
read is torn), the 200 ns bound and the read before the first copy after a
fabric reset (0), the decode of 0x024 to 0x080 with every size and offset, the
wrap at 2^32 (4.03 s), and the weight of the patch in power (about 200 flops).
