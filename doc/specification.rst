Isaacite-DCP specification
==========================

Isaacite-DCP dictionary-encodes the key stream of one LPDDR5X-8533 channel. It
is built on ASAP7 for a 1.067 GHz core clock (0.937 ns) as a top level,
``dcp_tile``, that places one hardened partition, ``dcp_slice``, eight times.
The tile has about 210,000 cells and 72 SRAM macros.

The scan engine sends a 512-bit beat of eight 64-bit key words per cycle. The
tile routes each key by its hash to one of the eight slices, and each slice owns
one eighth of the hash space. A slice counts the key in a counting Bloom
filter, adds it to a HyperLogLog sketch of its column and, once the key has been
seen often enough, looks it up in a two-way cuckoo table. A key that is held
returns its 12-bit code, a new key takes the next code of its column, and every
other key is returned plain. The top merges the results back into input order
and sends them to the column writer, eight words a beat. A column statistics
unit adds up the slices' distinct-count estimates and switches a column to plain
encoding when it has too many distinct keys to be worth a dictionary. Software
reaches the tile over AHB-Lite on the fabric clock.

The ports, word formats, registers and the outcome of requests that meet are
given in the interface description. This document gives the structure behind
them, its timing, floorplan, power and clocking, and the figures that the
testbench and the layout are held to.

Data flow
---------

A key beat passes these stages:

#. The key input register at the centre of the spine takes the beat.
#. The distributor computes H1 for the eight lanes and writes each key into the
   request FIFO of its slice, up to three keys per slice per cycle, and records
   the beat's lane-to-slice map in the route FIFO.
#. Each request FIFO sends one key per cycle over the spine to its slice, on
   credits for the slice's input queue.
#. The slice pipeline (I0 to I4) decides the kind and code and sends the
   result word back over the spine on credits for its result queue.
#. The merge reads up to three results per slice per cycle, rebuilds the head
   beat in lane order from the route record and sends it through the code output
   skid register.

The 513-bit pass-through bus (``pt_in_valid`` and ``pt_in_data``) is unrelated
to the keys. It crosses the tile from west to east through two register stages.

Levels and units
----------------

The storage column counts the flops that the parameters in ``dcp_pkg`` fix. The
figures are planned, and no synthesis has run yet.

.. list-table::
   :header-rows: 1
   :widths: 12 18 46 12 12

   * - level
     - unit
     - contents
     - storage (flops)
     - planned cells
   * - ``dcp_tile``
     - distributor
     - Key input register with skid entry, slice-select hash for eight lanes,
       eight request FIFOs (8 entries of 52 bits, three writes a cycle), route
       FIFO (32 beats of 32 bits)
     - 3,328 request, 1,024 route
     -
   * -
     - merge
     - Eight result queues (16 entries of 59 bits, three reads a cycle),
       in-order beat assembly, two-entry code output skid register
     - 7,552 result
     -
   * -
     - column statistics
     - Per-slice estimate, sum over slices, limit compare and mode per column
     -
     -
   * -
     - registers
     - AHB-Lite slave on ``fabric_clk``, configuration and status handshakes,
       counters
     -
     -
   * -
     - pass-through
     - Two register stages of 513 bits
     - 1,026
     -
   * -
     - spine stages
     - One flop stage in front of each slice for every slice port
     -
     -
   * -
     - total
     -
     -
     - 61,000, corrected after the first synthesis (18,000 in the requirements)
   * - ``dcp_slice`` (x8)
     - hash
     - H1 and H2 of the incoming key, H2 of the key being evicted, sketch mix
     -
     -
   * -
     - filter
     - Four 1R1W 128x64 banks of 16 four-bit counters a word, one probe per
       bank, forwarding
     -
     -
   * -
     - sketch
     - One 1R1W 128x64 (16 columns of 64 eight-bit registers), sum and zero
       count per column
     - 480 sums and counts
     -
   * -
     - cuckoo table
     - Two ways of 256 entries on four 128x64 single-ports, valid bits in flops
     - 512 valid
     -
   * -
     - eviction queue and stash
     - ``EVICT_QUEUE_DEPTH`` entries of 68 bits and 8 stash entries of 61 bits,
       all compared on every lookup
     - 1,088 queue (depth 16), 488 stash
     -
   * -
     - queues and codes
     - Input queue (6 entries), output FIFO (6 entries), code counter per column
     - 666 queues, 160 counters
     -
   * -
     - total
     -
     -
     - 17,800 at depth 16, corrected after the first synthesis (24,000 planned)

The requirements give the top as about 18,000 cells. The structures listed
above need more. The design review puts them at 23,000 to 30,000 cells, and the
request FIFOs, result queues and pass-through stages alone hold about 11,900
flops. The first synthesis of the tile gave 61,270 cells with 18,791 flops:
the result queues hold 7,880 flops and, with their three-read multiplexers and
the merge's lane selection, make up most of the logic. The planned top size is
corrected to that figure. No function is cut and no logic is added to meet a
planned size. Ignored flag bits and constant zero fields are never stored.
The whole tile comes to about 203,500 cells, near the 210,000 of the
requirements, so only the share between the top and the slices moved.

``EVICT_QUEUE_DEPTH`` is the slice's sizing parameter. It is 16 as planned and
may lie between 8 and 24. After the first synthesis of the slice it is set to
the value in that range that brings the slice nearest 24,000 cells. Throughput
holds across the range, and the depth changes only the insert stall rate. If
the slice is still far from 24,000 cells, the planned size is corrected here.
The first synthesis gave 15,493 cells at depth 8, 17,776 at 16 and 19,468 at
24, so every depth leaves the slice well below 24,000 and the planned size is
corrected to the measured one. Depth 24 is nearest, but the equivalence proof
of its placed netlist against the RTL ended undecided after 12 minutes, where
depth 16 is proved in seconds. The depth stays at 16 until that proof closes,
and the choice is listed as open.

Hashing
-------

Each key is hashed as the 52-bit tag ``{column, key}``. Two H3 hashes, H1 and
H2, are computed from it, and the sketch uses a nonlinear mix of H2. The rows, the
mix and the bit fields are given in the interface description, and the package
``dcp_hash_pkg`` holds the rows. H1 selects the slice and the four filter
probes. H2 gives the two cuckoo indices. The mix gives the sketch register and
the rank.

The slice field ``H1[63:61]`` is independent of every index used inside a
slice, so a slice's keys still spread evenly over its own banks. The mix is
needed because H3 is linear. Without it, sequential keys spread too evenly over
the sketch registers and ranks, and the estimate is wrong by about two times.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - I0
     - Input port register and input queue (6 entries, fed on credits from the
       top, bypassed when empty). Issue check.
   * - I1
     - H1, H2 and the sketch mix. Read addresses for the four filter banks, the
       sketch and one bank of each cuckoo way.
   * - I2
     - SRAM data. Bank select of each way. Compare of the tag against both
       ways, every eviction queue and stash entry and the key in I3. Filter
       counters with forwarding, increment and threshold. Sketch maximum with
       forwarding.
   * - I3
     - Decision (found, assigned or plain) in the order that the interface
       description gives. Next code and push into the eviction queue on an
       assignment. Filter and sketch write-back registers.
   * - I4
     - Output FIFO (6 entries, bypassed when empty), whose head is the
       ``rsp_word`` port register. Sends on credits from the top.

Issue rule
~~~~~~~~~~

A key leaves I0 only when both of these hold:

* the eviction queue has a free entry for it and for every older key in I1 to
  I3, or the table is marked full;
* the output FIFO has room for it and for every older key in I1 to I3.

Nothing stalls after the SRAM read. A long stop on ``code_ready`` therefore
backs up into I0, the request FIFOs and ``key_ready``, and no result is lost.
Checking the eviction queue alone is not enough, because a stalled output
would overflow the output FIFO with results from I3.

Filter and sketch forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A filter bank or the sketch is written two edges after it is read (read
address at I1, data at I2, write from the I3 register). I2 therefore forwards
from both writes in flight, the younger first, whenever their row matches.
Read during write on a 1R1W macro is undefined in the models and is never
relied on. The forwarding loop (compare, select, increment, threshold) is one
of the tight paths of the slice.

Cuckoo read
~~~~~~~~~~~

The cuckoo read is one cycle, because the next eviction step depends on it. The
SRAM access, the bank select and all the compares land in I2. The queue,
engine-entry and stash compares start from flops at the edge, so only the two
way compares wait for the SRAM. The I2 budget at the slow corner is an estimate, because it rests
on the typical-only SRAM view.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 937
   * - setup uncertainty
     - -28
   * - SRAM clock to data, 218 ps with the 10% derate
     - -240
   * - left for bank select, 52-bit compare, hit select and I3 setup
     - 669

Eviction
~~~~~~~~

The eviction queue holds new entries, each with its tag, its code and its way-0
index. The engine pops the head into its entry register when it is idle or has
just finished an entry. The entry register carries a target way and a kick
count: a new entry is placed first in way 0 with a count of 0 kicks, and each
displaced occupant is placed in its other way with one kick more. When the
target slot is empty (its valid flop is clear), the entry is written and the
engine is done with it. Otherwise the slot is read, and in the cycle that the
entry is written, the old occupant replaces it in the entry register with the
other way as its target. An entry is always in the table, the queue, the
engine's entry register or the stash, which is why every lookup compares all
four.

Lookups have priority on the single-port banks. An eviction step uses a bank
only in a cycle when no lookup needs it. Under full load it finds the bank free
about 60% of the time, and this sets the insert stall rate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - rule
   * - head reaches 32 kicks (``MAX_KICKS``)
     - The head moves to the stash.
   * - stash full (8 entries)
     - The head stays in the queue, the table is marked full and eviction
       stops. Later misses are returned plain. Entries in the table, queue and
       stash are still found.
   * - table marked full
     - Expected at about 310 to 370 entries a slice on random keys (5% to 95%
       of 1,000 tables of the insertion model ``scripts/models/cuckoo_fill.py``,
       median 344), about two thirds of the 512 buckets, because each bucket
       holds one entry.
   * - code exhaustion
     - Local codes of a column in a slice run from 0 to 511. The 513th new key of
       one column in one slice is returned plain. Random keys mark the table full
       first, so the testbench reaches this limit with keys chosen from the hash
       to fill both ways.

Distributor and merge
---------------------

The distributor takes a beat when its skid register has room. It writes up to
three keys per slice per cycle into the slice's request FIFO, in lane order,
and needs more cycles for a beat that sends more than three keys to one slice.
Each request FIFO feeds its slice at one key per cycle, on one credit per entry
of the slice's 6-entry input queue. ``req_credit`` returns one credit per
dequeue.

The merge keeps a 16-entry result queue per slice and reads up to three entries
of one queue per cycle. The slice holds one credit per result queue entry, and
``rsp_credit[1:0]`` returns 0 to 3 a cycle. Results of one slice are in order,
so the route record is enough to rebuild the beat. The beat leaves through a
two-entry skid register, so ``code_ready`` is read by flops only.

.. list-table::
   :header-rows: 1

   * - structure
     - entries
     - ports
   * - request FIFO, per slice
     - 8
     - 3 writes, 1 read a cycle
   * - slice input queue
     - 6
     - credit loop of about 6 cycles
   * - slice output FIFO
     - 6
     -
   * - result queue, per slice
     - 16
     - 1 write, 3 reads a cycle
   * - route FIFO
     - 32 beats
     -

A cycle model of this structure on uniformly hashed keys, with ``code_ready``
high and before insert stalls, gives 6.41 keys per cycle over 200,000 cycles.
The requirement is 6.0. With 4 request entries and 8 result entries the same
model gives 5.05, so the burst storage is placed at the three-wide points. The
model is the bench ``tb/dcp_cycle_model_tb.sv``, which the simulator runs by
hand (no make target runs it) and which fails below 6.0; the testbench's
workload run measures the rate on the RTL (``FIGURE keys_per_cycle``).

The requirement of 6.0 holds once no miss inserts, with the working set held or
every table full. While the tables fill, insert stalls lower the rate, and
fresh keys from an empty tile give about 4 keys a cycle over their first 10,000
cycles.

Latency
-------

Latency is counted in ``core_clk`` cycles from the edge at which a key beat is
taken on the key link to the first edge at which its result beat is valid on the
code link. The limit is 14 cycles without contention.

A beat is without contention when no slice receives more than one key of it and
every queue on its path is empty (skid registers, request FIFOs, input queues,
output FIFOs, result queues and the route FIFO holding no older beat), with
``code_ready`` high. Each key then passes every bypass.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - key input register
     - 1
   * - distributor
     - 1
   * - spine to slice
     - 1
   * - slice I0 to I4
     - 5
   * - spine to top
     - 1
   * - result queue
     - 1
   * - merge and code output register
     - 1
   * - total, against 14
     - 11

A beat that sends L keys to one slice takes L - 1 cycles more. That is
contention, and the testbench reports it as a separate figure beside
``FIGURE key_to_code_cycles``, which is the largest latency over a run without
contention.

Column statistics and commands
------------------------------

Each slice keeps, per column, the sum of ``2^-M`` over its 64 sketch registers
and the count of zero registers, and updates them when a register grows. The
``stat_*`` port steps through the 16 columns, one a cycle. The statistics unit
computes each slice's estimate, adds the eight and switches the column to plain
when the sum is above ``LIMIT``. The formulas and the refresh bound are given in
the interface description. The switch reaches the slices on ``cfg_plain``. A
key samples its column's plain bit in I2, in the same cycle as its threshold
compare, so that it never decides with a mix of old and new configuration, and
each word's kind shows what was applied.

Configuration crosses from ``fabric_clk`` to ``core_clk``, and status crosses
back, by four-phase request and acknowledge handshakes that run continuously on
held buses. Only the request and acknowledge flops are reset, never the held
buses, so a reset of one side cannot tear a bundle that the other side is
taking. Each of the four phases passes a synchronizer and a register, at most
four cycles of the receiving clock, so a round trip takes at most 8 core and 8
fabric cycles (about 27.5 ns). A register write therefore reaches the core
within two round trips, about 55 ns, against the bound of 200 ns.

A continuously copied bundle cannot carry a command that must act once. The
clear and the return of a column to dictionary mode (a 1 written to
``AUTO_PLAIN``) are therefore requests that are held in the bundle until the
core acknowledges them, and the core acts on each once. An ordinary bundle never
overwrites the automatic plain state of a column. Note that a returned column
keeps its estimate, so unless ``LIMIT`` is raised or the tile is cleared, the
column is switched to plain again by the next refresh.

Link stall counters
~~~~~~~~~~~~~~~~~~~

``KEY_STALLS`` and ``CODE_STALLS`` count the core cycles in which the key link
or the code link waits, so that a driver can tell whether the tile or the
column writer limits a scan, which the word counters alone cannot show. Each link has a
``dcp_tile_stall_counter`` in the core control. It registers the link's wait
condition (``valid`` high and ``ready`` low) and adds it a cycle later, as the
word counters do, and the core reset and the clear's zeroing cycle clear both
registers. The two counts travel above the older fields of the status bundle,
which grows from 474 to 538 bits while every older field keeps its bit
position, and the register decode maps word indices 0x0A and 0x0B.

The word counters count in the same way. ``KEYS`` adds the valid words of
each beat taken on the key link, counted in the key input register from the
lane valid bits of ``key_data`` where ``key_valid`` and ``key_ready`` are both
high, so a beat that waits in the key input register is already counted.
``FOUND``, ``ASSIGNED`` and ``PLAIN`` add the words of each beat taken on the
code link.

Both changes reach only the top's registers and the core state that they
copy, so they are made as engineering changes on the routed tile (see
*Engineering change*), with the slices and every placed cell of the top
unchanged. The frozen RTL and testbench stay in the checkout as they are, and
each change stands as a patch that the build applies to a copy.

Clear and resets
----------------

Software clear
~~~~~~~~~~~~~~

A clear stops the key link first and drains the whole tile, and only then sends
``cfg_clear`` to the slices:

#. The top lowers ``key_ready`` and keeps it low.
#. Every beat already taken runs to the code link with the old tables.
#. With no request in any slice, the top sends ``cfg_clear`` to all slices in
   the same cycle.
#. Each slice zeroes its filter and sketch banks (128 cycles), clears the
   valid flops, eviction queue, stash and code counters, and sets every
   column's sum to 64 and zero count to 64 in one cycle.
#. When every slice raises ``stat_ready``, the top reopens the key link.

Clearing each slice as soon as it is idle would split the accepted stream at a
different beat in each slice, and the merge would then wait forever for a
result. Draining first avoids this. Zeroing after the drain also keeps keys in
I3 from fighting the zeroing writes for the 1R1W write ports.

Resets
~~~~~~

Both resets are active-low asynchronous inputs. Each is synchronized in its own
domain and used synchronously, so every register is a plain flop that scan can
replace. What each reset does at the ports, and its minimum low time, are given
in the interface description. Inside the tile:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect inside the tile
   * - ``core_rst_n``
     - All core state is reset except the pass-through stages, which have no
       reset and keep running, and the held configuration and status buses.
       After release the slices zero their banks as after a clear, and the key
       link opens once the core has taken a configuration bundle after the
       release.
   * - ``fabric_rst_n``
     - The registers return to their reset values, and the slave's captured
       valid flag is cleared. No register is written while the synchronized
       reset is asserted. After release each sender on the fabric side waits
       only for its acknowledge to be low before it loads a bundle. A command
       sent while the core still carries out a clear taken before the reset is
       therefore acknowledged with that clear, and so merged into it. The core
       keeps its tables and takes the reset values with the next bundle.

The AHB address phase is captured in flops without reset. Its captured valid
flag is cleared in every cycle in which ``fabric_rst_n`` is low, and no phase is
captured then. Because the pin's release is synchronous to ``fabric_clk``, the
pin is read as data here. A random state at power-up therefore never performs
a write, and a transfer in the first cycle after the release is completed with
wait states once the synchronized reset is released. An asynchronous clear is
not used for this, because the scan flops have none.

The minimum low time of a reset covers a handshake that the other side is
completing when the reset falls. The other side must see the reset request or
acknowledge flop fall through its synchronizer, finish its capture, and send its
own flop back through the synchronizer of the reset side. Each synchronizer
takes two cycles of its clock, plus up to one more because the clocks are
asynchronous. The synchronized reset is as long as the reset at the pin to
within one cycle of its clock, and that cycle is counted as lost.

.. list-table::
   :header-rows: 1

   * - step
     - ``core_rst_n`` low
     - ``fabric_rst_n`` low
   * - other side's synchronizer, 2 cycles (+1)
     - 5.0 ns (7.5 ns)
     - 1.87 ns (2.81 ns)
   * - other side's capture, 1 cycle
     - 2.5 ns
     - 0.94 ns
   * - return synchronizer, 2 cycles (+1)
     - 1.87 ns (2.81 ns)
     - 5.0 ns (7.5 ns)
   * - total, nominal (worst)
     - 9.4 ns (12.8 ns)
     - 7.8 ns (11.2 ns)
   * - worst, with one cycle lost in the reset's synchronizer
     - 13.7 ns
     - 13.7 ns
   * - minimum low time
     - 16 core cycles, 15.0 ns
     - 8 fabric cycles, 20.0 ns

The worst case needs 15 core cycles or 6 fabric cycles. A core reset of 16
cycles therefore outlasts a fabric capture in progress and the return of its
acknowledge, with 1.2 ns to spare, and a fabric reset of 8 cycles leaves 6.3 ns.
After release each sender still waits for its acknowledge to be low before it
loads its bus, so a reset at the minimum length tears no bundle in any phase.

Limits
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - limit
     - what happens
   * - request FIFO full
     - The distributor holds the beat and finishes it in later cycles. When the
       skid register is full, ``key_ready`` falls.
   * - route FIFO full (32 beats)
     - The distributor takes no beat.
   * - slice input queue full
     - The top has no credit and holds the key in the request FIFO.
   * - eviction queue cannot take the keys in flight
     - I0 stops issuing (insert stall) until the queue drains.
   * - output FIFO, result queue or ``code_ready``
     - I0 stops issuing by the issue rule. Nothing after the SRAM read stalls
       and no result is lost.
   * - 32 kicks, stash full, table full, code exhaustion
     - As given under *Eviction*. A full table is shown in
       ``STATUS.TABLE_FULL`` and lasts until a clear or a core reset.
   * - filter counter at 15
     - Saturates.
   * - clear while ``code_ready`` is low
     - The drain waits, and the clear does not finish until the code link
       moves.
   * - column switched to plain
     - Sampled as a key leaves I2, where the filter takes the threshold. Keys
       already in I3 or later keep their kind. The column's
       entries stay in the tables and are found again after it returns to
       dictionary mode.
   * - column returned to dictionary mode
     - Acted on once. The estimate is kept (see *Column statistics and
       commands*).

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - type
     - use
     - per slice
     - size (um)
     - power budget
   * - ``fakeregfile_128x64``
     - 1R1W
     - filter banks 0 to 3, sketch
     - 5
     - 8.36 x 33.6
     - 3.0 mW
   * - ``fakeram7_128x64``
     - single-port
     - cuckoo way 0 banks 0 and 1, way 1 banks 0 and 1
     - 4
     - 16.72 x 21.6
     - 2.0 mW

That is nine macros a slice and 72 in the tile. Every memory clock pin runs on
``core_clk`` through a clock gate of its own. The macros are instantiated only
through the wrappers ``dcp_sram_rf`` and ``dcp_sram_sp``, and the project
supplies its own simulation models, in which read during write and a clock
edge without a read give random data.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

The macros' Liberty views charge 1.345 pJ on every edge of a clock pin,
whether or not the edge accesses anything. At Release 1.1 the nine macros drew
41.6 mW of the slice's 73.8 mW, nearly all of it on their clock pins, although
the filter's and sketch's ports are enabled in about 62% of cycles and each
cuckoo bank in 28% to 35%. That power report is the reason for this change
after RTL freeze, which is the only RTL change of Release 1.2.

Each memory clock pin is driven by a ``dcp_clock_gate`` inside its wrapper,
with the gate's test enable on ``scan_en``, so that shift clocks every memory
as before. A gated port sees no edge and holds its last read data. No
consumer uses a port's data after an edge whose read it did not enable (the
lookup compare is qualified by the I2 valid bit, the engine captures only
after its own read, and the filter and sketch use their data only in valid
stages).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - memory
     - clock pin
     - gate enable
   * - filter banks, sketch
     - read clock
     - the read enable (I1 or I2 valid bit)
   * - filter banks, sketch
     - write clock
     - the write enable (the I3 valid bit for a filter bank, I4 for the
       sketch, or the clear's zeroing)
   * - cuckoo banks
     - clock
     - the bank's lookup claim, or the engine in its swap step, or in its place
       step while the table is not full, with its entry in this bank

The cuckoo read is fixed to one cycle, and the engine's access decision
follows from the slot read of the cycle before. The cuckoo gates therefore
take the engine's state and entry registers instead of that decision. A
place step that moves its entry to the stash, or waits on a full stash, clocks
its bank without accessing it. A step that waits on a bank's lookup claim
costs nothing, since the claim clocks that bank anyway. Once the table is
marked full the engine's place step no longer enables a gate, because it then
holds until a clear. An assertion in ``dcp_cuckoo`` checks that a bank is
clocked whenever it is accessed. The
filter's and sketch's gate enables are their ports' own enables, which come
from registers, so neither forwarding loop is lengthened.

The withdrawn ``fakeram_256x64`` is not used. The flow's setup script removes it
from the run-time copy of the platform, and a project check fails if any
netlist, DEF, LEF list or GDS names it.

Both macros have only a typical timing view (0.7 V, 25 C). Their SS and FF
figures are therefore estimates, and sign-off derates them by 10%. Every timing
figure in this document that involves a macro is an estimate for this reason.
The macros need 50 ps of input hold at every corner, so every macro input
needs hold buffers. A slice has about 690 such inputs (80 on each 1R1W, 73 on
each single-port, with clocks and the tied write masks left out), and the slice
cell count allows for them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 0.937 ns
     - 10 ns
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.5 ns, asynchronous to ``core_clk``
     - 10 ns, asynchronous

In ``func`` mode ``scan_en`` is held at 0. In ``shift`` mode ``scan_en`` is
free and both clocks run at 10 ns. Uncertainty is 28 ps for setup and 8 ps for
hold in both modes, and on-chip variation is 5%. Setup is signed off at SS
(0.63 V, 100 C), and hold at SS and FF (0.77 V, 0 C).

The two clocks are asynchronous. Every path between them is a handshake
request, acknowledge or held bus, and is constrained by a maximum delay of one
core period (0.937 ns) with clock latency ignored and its hold check removed.
The bound keeps a held bus settled before the synchronized request that
qualifies it can be seen.

Port budgets
~~~~~~~~~~~~

Budgets are the delay outside the tile, each way, and count from the mean
clock arrival at the port registers. Every port register must lie within the
sign-off skew window of that mean, so the insertion delay of the tree does not
spend the budget but the skew at port registers does. The timing views assume
a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load at every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - left inside, after uncertainty
   * - key link
     - ``core_clk``
     - 375 ps
     - 534 ps
   * - code link
     - ``core_clk``
     - 420 ps
     - 489 ps
   * - pass-through in and out
     - ``core_clk``
     - 515 ps
     - 394 ps
   * - AHB-Lite
     - ``fabric_clk``
     - 1.0 ns
     - 1,472 ps
   * - other ports
     - ``core_clk``
     - 375 ps
     - 534 ps
   * - every port in ``shift``
     -
     - 2.0 ns
     - 7,972 ps

Test
----

Every flop is scanned. Each chain holds flops of one clock only, and no chain
ends on the first stage of a synchronizer. The chains are listed in the
interface description: four in each slice, seven on ``core_clk`` in the top and
one on ``fabric_clk``.

``scan_en`` reaches the slices through a buffer tree. ``scan_in`` and
``scan_out`` are wired straight to the slices' chains. No register may stand on
these paths, because in shift mode it would become a chain element, and the
slice would then see shifted data as its scan enable.

Clock gates are ICG cells behind the ``dcp_clock_gate`` wrapper, with SE on
``scan_en``, so every gated flop shifts. Synchronizers stand behind the
``dcp_sync`` wrapper.

Floorplan
---------

Slice
~~~~~

Utilization counts cells and macros over the core and is 52% in the slice.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - cells, 24,000 planned (estimate)
     - 3,000
   * - five 1R1W, 5 x 8.36 x 33.6
     - 1,405
   * - four single-ports, 4 x 16.72 x 21.6
     - 1,445
   * - cells and macros
     - 5,849
   * - slice core at 52%
     - 11,250

For a 2:1 tile the slices are wider than tall. With two rows of four slices,
8 um channels and a 50 um spine, a 2:1 core needs the slice width w and height h
to satisfy 4w + 24 = 2(2h + 50), that is w = h + 19. With w times h at
11,250 um2 this gives a slice of about 116 x 97 um.

The slice's pins are on its spine edge, its north edge as it is drawn. The
south row is placed unrotated and the north row is mirrored about the x axis,
so every slice has its pins facing the spine.

The SRAMs stand in columns along the west and east edges, with the outer
column flush with the slice's core edge. Each macro has its signal pins on M4 along one long side, and is placed
unrotated or mirrored about the y axis so that this side faces the logic. A
97 um slice holds two 1R1W macros in a column (67.2 um) but not three
(100.8 um), so the five 1R1W macros take three columns on the west edge:

* filter banks 0 and 1 in the outer column, flush with the edge;
* filter banks 2 and 3 in the second column;
* the sketch in the third column, nearest the logic.

The 1R1W macros are mirrored so that their pins face east, with a pin-access
channel between neighbouring columns. The channel wiring turns into the logic
through the 15 um left at each end of the columns. The channels start at 10 um
and are fixed by the slice's first global route. The four cuckoo banks (86.4 um)
stand in one column on the east edge, unrotated, with their pins facing west,
so they are nearest the compare logic. The west columns take about 45 um of the
slice's width and the cuckoo column 16.72 um, which leaves about 54 um for the
logic. Macros are kept off the far edge, where they would need R90.

Tile
~~~~

The slices stand in two rows of four with 8 um channels (12 um at most) and a
spine between the rows. The spine carries, across the cut beside its centre,
the pass-through bus and one registered request and one result per slice for
the four slices on that side:

.. list-table::
   :header-rows: 1

   * - wires across the cut beside the centre
     - count
   * - pass-through middle hop
     - 513
   * - per slice: request 54, result 67, statistics 36, clear 1
     - 4 x 158
   * - common threshold and plain columns, fanned out to the slices' stages
     - 20
   * - total
     - about 1,170

The horizontal layers M2, M4 and M6 give about 64 tracks per um, and about 60%
of them are usable. A 30 um spine has about 1,150 usable tracks, which leaves
no room. A 50 um spine has about 1,920, so the cut uses about 61% of it and
leaves room for the centre's own wiring. The spine is planned between 35 and
50 um and set from the tile's global route. The request FIFOs and result queues
sit at the centre so that the spine carries only one request and one result per
slice. With the three-wide buses in the spine the cut would need 1,720 to 2,030
wires.

The floorplan script snaps each size to the placement grid (0.054 um sites and
0.27 um rows), and the die adds a margin of 24 sites and 4 rows to the core.
The outline was fixed at RTL freeze from the measured slice and the tile's
global route. The synthesized slice has 5,696 um2 of cells and macros, so its
core at 52% is 10,942 um2, drawn as 114.48 x 95.58 um with 1.08 um of margin
on each side. The spine is 56.7 um, where the global route of the tile left
0.8% of the die over capacity against 2.1% at 49.95 um, because the top has
twice the cells that the planned 35 to 50 um was sized for.

.. list-table::
   :header-rows: 1

   * - item (um)
     - planned
     - at RTL freeze
   * - slice
     - 116 x 97
     - 116.64 x 97.74
   * - channel
     - 8
     - 8.208
   * - spine
     - 50
     - 56.7
   * - core, 4 slices and 3 channels by 2 slices and the spine
     - 488 x 244
     - 491.18 x 252.18
   * - die, with 1.296 and 1.08 margins
     -
     - 493.78 x 254.34, 1.94:1

Placement in the spine follows the data flow. Each slice's flop stage sits in
front of it. The key input register, hash, request FIFOs, route FIFO, result
queues and merge sit at the centre, under the key and code pins, and their
wires cross the north row on M7 and M6. Pass-through stage 1 sits against the
west pins and stage 2 against the east pins, and the middle hop between them has
a whole cycle. The AHB slave and its crossings sit at the centre of the spine,
and their wires cross the south row.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - placement
   * - ``key_*``, ``code_*`` (1,028)
     - north
     - Centred, on M7 at every second track (about 130 um), because only M6 and
       M7 may cross the north row.
   * - ``pt_in_*`` (513)
     - west
     - Within the spine's height, on M4 and M6.
   * - ``pt_out_*`` (513)
     - east
     - Within the spine's height, on M4 and M6.
   * - ``ahb_*``, clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - On M7, centred.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - power
   * - ``dcp_slice``
     - M1 to M5
     - rails on M1 and M2, straps and pins on M5
   * - ``dcp_tile``
     - M1 to M7, over the slices M6 and M7 only
     - M8 and M9, joined to the slices' M5 straps

Power plan
----------

The supply nets are VDD and VSS. The slice has rails on M1 and M2 and vertical
straps on M5 every 2.7 um for each net, which are its power pins. The macros'
M4 power pins join the M5 straps. The top has its own rails and M5 straps
every 5.4 um for each net in the spine and channels, horizontal 1.7 um straps
on M8 every 5.4 um for each net over the whole tile, 1.0 um apart, and a mesh
of both nets on M9. M8 reaches the M5 straps of the spine and of the slices
through via stacks whose cuts are split on M6 and M7 at a 0.16 um pitch. A
stack over a slice takes at most eight rows of cuts, and one in the spine
four.

Most of the spine's drop lies in its cell rails between the M5 straps. With
straps every 10.8 um the spine's cells read up to 20 mV, of which the rails
and the vias up to M5 took about 10 mV and M5 about 4 mV. Straps every 5.4 um
halve the rail's length.

A slice's current enters its 0.12 um M5 straps only at the stacks from the
top's M8, and runs along M5 between them. With M8 every 10.8 um for each net
that path, the stacks' cuts and the distance to the bumps gave the top 6.45%
of drop on VDD and 8.12% on VSS with the slices' current spread over their
straps. M8 every 5.4 um for each net doubles the stacks over the slices and
halves the runs along M5. In the spine the stacks keep four rows of cuts
each, so that the M6 tracks that they block stay as before.

The M9 mesh has straps of 1.5 um, 5 um apart for each net, VDD and VSS
alternating, so M8 carries the current only a few microns to M9. The tile is
fed from a regular array of power and ground micro-bumps on a 25 um pitch over
the whole tile, in a checkerboard. Positions are from the lower-left corner of
the die:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - columns
     - x = 9.39 + 25i um, i from 0 to 19
   * - rows
     - y = 14.67 + 25j um, j from 0 to 9
   * - net
     - VDD where i + j is even, VSS where it is odd
   * - count
     - 100 VDD and 100 VSS
   * - M9 straps
     - VDD centred at x = 4.39 + 5k um, VSS at x = 6.89 + 5k um

The array is centred on the die of 493.776 x 254.34 um, and its outer pads
end 1.4 um inside the die's left and right edges and 6.7 um inside its lower
and upper edges. On the earlier array of 50 um, whose pads ended 14 um or more
inside the edges, the slices' taps nearest the edges read the worst drop:
with the denser M8 still 3.52% on VDD and 4.39% on VSS. Each bump is a 16 um
pad, which lands only on the straps of its own net beneath it: three under a
VDD pad and four under a VSS pad, whose outer two reach 0.25 um past the
pad's edge. The sign-off configuration of the tile feeds each net at those
straps, at the pad's centre height and 5 um above and below (generated by
``scripts/gen_bump_sources.py``). The slice is fed over its M5 pins.

The requirement is a static drop of at most 3% of the supply on each rail.
The drops of the two levels add, so the budget is divided between them:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
   * - ``dcp_slice``
     - 1.0%
     - 7 mV
   * - ``dcp_tile``
     - 2.0%
     - 14 mV
   * - total
     - 3.0%
     - 21 mV

Macro power is budgeted at 2.0 mW per single-port and 3.0 mW per 1R1W, which is
23 mW a slice and 184 mW for the tile. Sign-off adds each macro's budget to
the power that the macro's Liberty view gives it at the workload's activity,
which is nearly all internal power at the clock pins. With each clock pin
gated by its accesses that is 22.9 mW a slice (41.6 mW with the pins on
``core_clk``), so a slice's memory power is 45.9 mW of its 54.3 mW. The
power goals are 60 mW a slice and 520 mW for the tile at TT on the
workload; Release 1.2 reads 54.3 mW and 474.2 mW, and each VDD bump carries
about 6.8 mA. The logic's share comes from the testbench's workload activity
on the final netlist.

With both clocks running and no keys offered (the key link idle after reset,
the AHB slave idle) the tile draws 47.8 mW at TT on Release 1.2's layout,
against 373.4 mW on Release 1.1's, of which 333.3 mW were the memories'
clock pins. These are the project's own figures from ``make power-idle`` (a
gate-level idle run of 3,000 core cycles of the routed netlists and the
router's power analysis), without the memories' locked budgets: Release
1.2's from its ``make signoff``, Release 1.1's from a clean-checkout rebuild
of commit ``4f93131``.

Clock plan
----------

Each clock has one tree. Every SRAM clock pin is behind a clock gate of its
own, and the gates are sinks of the core_clk register tree, so the tree
builder balances the memory pins with the registers. A memory pin straight on
the clock net would get a tree of its own. The slice's tree is bound to 15 ps
of skew. In the slice the tree is built with M5 wire
parasitics as its wire setting. The top's tree balances each slice by the
``max_clock_tree_path`` of its timing view, the latest register with the late
derate. The slice's views also give the mean insertion of its registers
(167.8 ps at SS), and after the tree, buffers before each slice's clock pin
bring that mean to the mean of the top's registers, so top and slice
registers see about the same arrival. Each of those buffers is sized, with
the one before it, for the arrival nearest that aim. From the tree on, the
tile's estimates are taken from the extraction rules, so that the tree is
balanced on the wire values that sign-off extracts. The top's tree is built
to 20 ps and evened out on the global routes to 15 ps, to leave room for the
slices' own 13 ps within the tile's 30 ps. ``fabric_clk`` has a small tree for the AHB slave and its
crossings at the centre of the spine.

The tree must hold every port register within the skew window that sign-off
timing states for ASAP7 (5% of the period, 47 ps, or 30 ps). The tree is built
to the tighter 30 ps, at every corner. Clock-pin slew at the typical corner must
stay within 60 ps, the sign-off limit for ASAP7. The tree is not built to that
limit at the slow corner, and the SDC sets no clock-path transition limit. In
the final layout the largest clock-pin slew of the top is 47.7 ps at TT and
64.0 ps at SS (``u_result_queue7.head[3]``), and that of the slices 49.4 ps at
SS, as measured in tile sign-off run 2026-12-26 keys a and by
``make check-clock-tree`` in the same ``make signoff``.

SLVT cells may make up at most 35% of the cells at each level. LVT is
unrestricted.

Engineering change
------------------

The link stall counters are patched into Release 1.2's routed tile. The flow
first rebuilds that tile from the frozen files, and its DEF must match Release
1.2's checksum. The change is then made in two steps, each saving a database:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - patch
     - Reads the patch netlist and adds its cells. The two counters come from
       the changed RTL's ``dcp_tile_stall_counter``. The patch's own glue adds
       64 status bus flops behind the bundle's send gate and 64 receive flops
       behind its receive gate. It ORs the two copies into the read data ahead
       of each ``ahb_hrdata`` output buffer, which is exact because the old
       read logic gives 0 at those two addresses. It clears ``phase_error``'s
       next state for a word transfer to 0x028 or 0x02C. The clear's zeroing
       cycle is rebuilt from the control's state and ``seen_low`` registers
       and the slice ports' ``ready`` registers. Every net that the patch only
       reads is tapped through a buffer beside its driver. The new cells take
       the sites of fill cells near their loads and are legalized with every
       other cell locked. Each new flop is a scan flop, clocked from the
       nearest leaf of its own clock that has taken fewer new sinks than a
       sixth of its own. The new flops of each clock are stitched into the
       chain of the nearest like register.
   * - route
     - Routes the touched nets incrementally, repairs hold below 5 ps and
       setup below 0 with every other cell and net held, refills the free
       sites, swaps threshold voltages where setup is below 5 ps, and trims
       the clock tree's tails as the flow's last step does.

The patch netlist is synthesized with the tile's libraries and cell choices,
and with 350 ps of clock uncertainty on ``core_clk``, so that the counters'
adders leave room for the wires and leaves of a tree that is not built again.
Its registers take the names that a fresh synthesis of the changed RTL gives
them, and that synthesis is what the final netlist is proved equal to.

The word count of ``KEYS`` is patched into that tile (Release 1.3) in the same
two steps, after the flow has rebuilt it and matched its DEF against Release
1.3's checksum. The patch step adds a 30-cell count of the eight lane valid
bits, cleared by the core reset and by the zeroing cycle, and moves the D pins
of the four ``keys_step`` registers onto it. Its inputs are the stall
counters' taps on ``key_valid``, ``key_ready`` and the control's registers, and
a new buffer beside the input buffer of each lane's valid bit. The 25 gates
of the old count, which took the words as they left the key input register,
then drive nothing and are removed. The route step is the first change's.
Both patches apply in order to one copy of the RTL and testbench, and a fresh
synthesis of that copy is what the final netlist is proved equal to.

Figures to come
---------------

The cell counts above are measured. These figures come from later runs, and
the README gives the latest of each with its run:

.. list-table::
   :header-rows: 1

   * - figure
     - run that gives it
   * - top cell count, corrected top size
     - first synthesis of the tile
   * - slice cell count, ``EVICT_QUEUE_DEPTH``
     - first synthesis of the slice
   * - keys per cycle
     - testbench workload run on RTL
   * - latency without contention, contention latency
     - testbench latency run
   * - spine height, congestion
     - global route of the tile
   * - pin-access channel width
     - global route of the slice
   * - outline
     - RTL freeze, from the measured slice area and the tile's global route
   * - timing, port skew, clock slew, hold buffers
     - sign-off of the routed slice and tile (macro figures are estimates)
   * - power and static IR drop
     - sign-off of the routed tile with the workload activity
