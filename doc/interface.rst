Interface
=========

This page gives what is seen at the ports and registers of ``dcp_tile`` and of
its partition ``dcp_slice``. It is written so that you can verify the tile from
it. Clocks, timing budgets and the floorplan are in the specification.

Tile ports
----------

All ports except the AHB-Lite group, ``fabric_clk`` and ``fabric_rst_n`` are
timed on ``core_clk``. Every transfer is sampled on the rising edge. In
functional mode both clocks run at their rated frequencies, with any phase
between them. The minimum reset lengths and every bound given in ns rest on
those frequencies.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - side
     - description
   * - ``core_clk``
     - in
     - south
     - Core clock, 1.067 GHz (0.937 ns).
   * - ``core_rst_n``
     - in
     - south
     - Core reset, active low, asynchronous to ``core_clk``.
   * - ``fabric_clk``
     - in
     - south
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``.
   * - ``fabric_rst_n``
     - in
     - south
     - AHB-Lite reset, active low. Its release must be synchronous to
       ``fabric_clk``, as on any AHB-Lite system.
   * - ``key_valid``
     - in
     - north
     - A key beat is offered.
   * - ``key_ready``
     - out
     - north
     - The tile takes the beat at this edge. Driven from a flop.
   * - ``key_data[511:0]``
     - in
     - north
     - Eight input words; lane ``l`` is bits ``64l+63:64l``.
   * - ``code_valid``
     - out
     - north
     - A result beat is offered. Driven from a flop.
   * - ``code_ready``
     - in
     - north
     - The receiver takes the beat at this edge. Read by flops and clock gates
       only.
   * - ``code_data[511:0]``
     - out
     - north
     - Eight output words, lane for lane with the input beat.
   * - ``pt_in_valid``
     - in
     - west
     - Pass-through beat valid.
   * - ``pt_in_data[511:0]``
     - in
     - west
     - Pass-through data.
   * - ``pt_out_valid``
     - out
     - east
     - ``pt_in_valid`` two ``core_clk`` cycles later.
   * - ``pt_out_data[511:0]``
     - out
     - east
     - ``pt_in_data`` of a valid beat, two ``core_clk`` cycles later. Holds
       its value between beats.
   * - ``ahb_hsel``
     - in
     - south
     - Slave select.
   * - ``ahb_haddr[11:0]``
     - in
     - south
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - south
     - Transfer type. NONSEQ and SEQ start a transfer; IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - south
     - Write when high.
   * - ``ahb_hsize[2:0]``
     - in
     - south
     - Must be 3'b010 (word).
   * - ``ahb_hburst[2:0]``
     - in
     - south
     - Ignored. A burst is served as a sequence of single transfers.
   * - ``ahb_hprot[3:0]``
     - in
     - south
     - Ignored.
   * - ``ahb_hwdata[31:0]``
     - in
     - south
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - south
     - Previous transfer complete on the bus.
   * - ``ahb_hreadyout``
     - out
     - south
     - This slave's data phase completes at this edge.
   * - ``ahb_hresp``
     - out
     - south
     - 0 OKAY, 1 ERROR.
   * - ``ahb_hrdata[31:0]``
     - out
     - south
     - Read data, valid when ``ahb_hreadyout`` is high in a read data phase.
   * - ``scan_en``
     - in
     - south
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[39:0]``
     - in
     - south
     - Scan chain inputs (see below).
   * - ``scan_out[39:0]``
     - out
     - south
     - Scan chain outputs.

Key and code links
------------------

Both links transfer a beat at a rising edge of ``core_clk`` where valid and
ready are both high. ``key_valid`` and ``key_data`` must be held until the beat
is taken. ``code_valid`` and ``code_data`` are held by the tile until the beat
is taken.

An input word has this format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - valid
     - The lane holds a key.
   * - 62:52
     - flags
     - Ignored.
   * - 51:48
     - column
     - Column of the key, 0 to 15.
   * - 47:0
     - key
     - The key.

An output word has this format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - kind
     - 00 empty lane, 01 plain key, 10 code found, 11 code assigned to this key.
   * - 61:60
     - zero
     - Always 0.
   * - 59:48
     - code
     - ``{slice[2:0], local[8:0]}`` for kinds 10 and 11, else 0.
   * - 47:0
     - key
     - The key for kinds 01, 10 and 11, else 0.

Output beat *n* answers input beat *n*, lane for lane. An empty input lane gives
an empty output lane, and a beat with no valid lane still gives one output beat.
The column of an output word is the column of the input word in that position.

The tile keeps the beats in order. Inside one beat the keys of one slice are
handled in lane order, so the same key in several lanes behaves as if it came
in successive beats (see *Requests that meet* below).

Encoding of a key
-----------------

Each key is routed to one slice by its hash, ``H1[63:61]`` of ``{column, key}``.
That slice decides the kind, in this order, at the moment the key reaches its
decision stage:

#. The column is plain (forced by ``FORCE_PLAIN`` or switched by the
   statistics unit): kind 01.
#. The filter count of the key is below ``THRESHOLD``: kind 01.
#. The key is held in the slice's dictionary: kind 10 with its code.
#. The slice's table is full, or the column has used all 512 local codes of
   this slice: kind 01.
#. Otherwise the key takes the column's next local code in this slice: kind 11.
   Local codes of a column in a slice start at 0 and count up by one.

The filter count of a key is the least of its four counters, taken after this
key's own increment. Every valid key increments its four filter counters
(saturating at 15) and updates the column's sketch, whatever its kind. With
``THRESHOLD`` at 2, a new key is therefore plain the first time, is assigned a
code the second time and is found from the third time on. A ``THRESHOLD`` of 0
acts as 1.

Hashes and the sketch
---------------------

Two H3 hashes, ``H1`` and ``H2``, of the 52-bit tag ``{column, key}`` are used.
Bit *i* of the tag, when set, XORs row *i* into the 64-bit hash. Row *i* of each
hash is the *i*-th output (from 0) of the splitmix64 generator started from the
seed ``0x44435031`` for H1 and ``0x44435032`` for H2.

.. list-table::
   :header-rows: 1

   * - bits
     - use
   * - ``H1[63:61]``
     - slice
   * - ``H1[11b+10:11b]``
     - filter bank *b* (0 to 3): row ``[10:4]``, counter ``[3:0]``
   * - ``H2[7:0]``
     - way 0 index (bit 7 selects the bank, bits 6:0 the row)
   * - ``H2[15:8]``
     - way 1 index
   * - ``S[21:16]``
     - sketch register of the column, where ``S = mix(H2)``
   * - ``S[63:22]``
     - rank, one plus the number of leading zeros of these 42 bits (1 to 43)

``mix`` breaks the linearity of H3, without which sequential keys give the
sketch a biased estimate. With ``rotl`` a 64-bit rotation to the left it is
two rounds of::

    x = x ^ (~rotl(x, a) & rotl(x, b))
    x = x ^ rotl(x, 13) ^ rotl(x, 41)

with ``(a, b) = (1, 2)`` in the first round and ``(5, 11)`` in the second.

Each slice keeps, for every column, 64 registers of 8 bits, the sum of
``2^-M`` over them and the number of registers that are 0. A key's register
takes the larger of its value and the key's rank. The sum has 16 fraction bits
and each term is truncated, so a register with ``M`` above 16 adds nothing.
After reset or a clear every register is 0, the sum is 64.0 and the count is 64.

Column statistics
-----------------

For each column the tile adds the eight slice estimates. With ``S`` the sum in
units of ``2^-16`` and ``Z`` the count of zero registers of one slice:

* ``raw = floor(2904 * 2^16 / S)``, saturated at ``2^20 - 1``, and
  ``2^20 - 1`` when ``S`` is 0;
* the slice estimate is ``LINEAR[Z]`` when ``raw`` is at most 160 and ``Z`` is
  above 0, else ``raw``;
* ``LINEAR[Z] = round(64 * ln(64 / Z))`` for ``Z`` from 1 to 64.

The column estimate is the sum of the eight slice estimates, saturated at
``2^20 - 1``. When it is above ``LIMIT`` the column is switched to plain. The
estimates are refreshed continuously by one shared divider, so an estimate
can trail the slices' sketches by up to 4,096 core cycles, and a column is
switched at most 4,096 core cycles after its estimate passes the limit. A switched column stays plain
until software writes 1 to its bit of ``AUTO_PLAIN``, or until a clear or a
core reset. Which keys near the switch are plain is free: each word's kind
shows what was applied, and every key of the column after the switch is plain.

Registers
---------

All registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. A transfer to an address not in this table, or with
``ahb_hsize`` other than word, or with ``ahb_haddr[1:0]`` not 0, gets the
two-cycle ERROR response and changes nothing. Every other transfer completes
with OKAY and zero wait states, except after a reset (see *Resets*).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - [0] ``CLEAR``: write 1 to start a software clear. Reads 1 until the clear
       has finished, and 0 within 200 ns after ``key_ready`` rises again, or
       at once after a fabric reset.
       Writing 0 has no effect.
   * - 0x004
     - ``THRESHOLD``
     - RW
     - 2
     - [3:0] filter count at which a key is looked up.
   * - 0x008
     - ``LIMIT``
     - RW
     - 3072
     - [19:0] distinct-count limit of each column.
   * - 0x00C
     - ``FORCE_PLAIN``
     - RW
     - 0
     - [15:0] bit *c* forces column *c* to plain.
   * - 0x010
     - ``AUTO_PLAIN``
     - R/W1C
     - 0
     - [15:0] bit *c* reads 1 when the statistics unit has switched column *c*
       to plain. Writing 1 returns the column to dictionary mode once.
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - [0] ``READY``: the key link is open, that is, no clear or core reset
       holds ``key_ready`` low. Backpressure leaves it 1. [1] ``CLEAR_BUSY``.
       [15:8] ``TABLE_FULL``, one bit a slice.
   * - 0x018
     - ``KEYS``
     - RO
     - 0
     - [31:0] valid input words taken on the key link, wrapping.
   * - 0x01C
     - ``FOUND``
     - RO
     - 0
     - [31:0] output words of kind 10, wrapping.
   * - 0x020
     - ``ASSIGNED``
     - RO
     - 0
     - [31:0] output words of kind 11, wrapping.
   * - 0x024
     - ``PLAIN``
     - RO
     - 0
     - [31:0] output words of kind 01, wrapping.
   * - 0x028
     - ``KEY_STALLS``
     - RO
     - 0
     - [31:0] ``core_clk`` cycles in which ``key_valid`` is high and
       ``key_ready`` low, wrapping.
   * - 0x02C
     - ``CODE_STALLS``
     - RO
     - 0
     - [31:0] ``core_clk`` cycles in which ``code_valid`` is high and
       ``code_ready`` low, wrapping.
   * - 0x040 + 4c
     - ``ESTIMATE[c]``
     - RO
     - 0
     - [19:0] column estimate of column *c* (*c* from 0 to 15).

``KEYS`` counts every valid word of a beat at the edge where the beat is taken
on the key link, whatever ``code_ready`` does. ``FOUND``, ``ASSIGNED`` and
``PLAIN`` count the words of beats taken on the code link.

``STATUS``, ``AUTO_PLAIN``, the counters and the estimates are copies of core
state. They are refreshed continuously, each copy at most 200 ns old while
``core_clk`` runs and ``core_rst_n`` is high. All of them come from one copy, so
a read never returns a value that is half old and half new, but two reads can
come from different copies. A value written to ``THRESHOLD``, ``LIMIT`` or
``FORCE_PLAIN`` reaches the slices within 200 ns. A ``CLEAR`` or an
``AUTO_PLAIN`` write is a command that the core carries out once (for a core
reset at its end, see *Resets*). A write of the
same command made while an earlier one waits to start is merged with it (see
*Requests that meet*). The counters and the estimates return to 0 on a core
reset and on a clear. A write to a read-only register completes with OKAY and
changes nothing.

``KEY_STALLS`` and ``CODE_STALLS`` tell you which side limits a stream: the
first grows while the tile refuses keys, the second while the receiver refuses
codes. They count from the cycle after a clear has zeroed them, so a source
that holds ``key_valid`` high through a clear leaves exactly 2 in
``KEY_STALLS``, the two cycles before ``key_ready`` rises again. The wait of a
clear itself is not kept, and ``CODE_STALLS`` reads 0 after every clear, since
the clear waits for the code link to drain. After a core reset they count from
the cycle that begins at the second ``core_clk`` edge after ``core_rst_n``
rises, so a source that holds ``key_valid`` high then adds every cycle from
there until ``key_ready`` rises. At
1.067 GHz a counter wraps after 4.03 s, so read it more often than that to
account for every wrap.

Software clear
--------------

A write of 1 to ``CONTROL.CLEAR`` empties the dictionary of every slice. Within
200 ns ``key_ready`` falls and stays low. Every beat taken before it falls is
answered with the old tables. When every such beat has left on the code link,
the slices zero their filters and sketches (128 cycles) and empty their tables,
queues, stashes and code counters. ``AUTO_PLAIN``, the counters and the
estimates return to 0, and ``FORCE_PLAIN``, ``THRESHOLD`` and ``LIMIT`` are
kept. ``key_ready`` then rises and ``CLEAR`` reads 0. A clear waits for the
code link: while ``code_ready`` is low it does not finish.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Core logic returns to its reset state, dictionaries and statistics are
       emptied, ``AUTO_PLAIN`` and the counters return to 0. ``key_ready`` and
       ``code_valid`` are low from at most 3 cycles after the fall. After the
       rise the slices zero their tables, the core takes a new configuration
       from the registers, and ``key_ready`` rises within 400 cycles. Register
       values are kept.
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles
     - The registers return to their reset values. The core takes them with the
       next configuration transfer, within 200 ns, and keeps its tables.
       ``AUTO_PLAIN`` and the status copies read 0 until the core sends a new
       copy, within 200 ns of the release while ``core_clk`` runs, or of
       ``core_clk`` starting again.

Both clocks must run during a reset. At power-up both resets must be low
together, each for at least its minimum time. ``core_clk`` may stop while no
beat is in flight and no clear is under way. The slave keeps answering, and
writes and commands take effect once ``core_clk`` runs again. The pass-through
stages have no reset and keep running during a core reset, so ``pt_out_valid``
always equals ``pt_in_valid`` of two cycles earlier once the clock has run two
cycles, and no beat is lost across a core reset.

A command that the core has not finished when the reset takes hold, at the
third ``core_clk`` edge after ``core_rst_n`` falls, is carried out after the
reset. One that it finishes at the first or second edge after the fall may be
carried out again as the core starts after the reset, before ``key_ready``
rises. A clear that the core has taken still runs to its end after a fabric
reset (``STATUS.CLEAR_BUSY`` shows it, not ``CONTROL``). A command written
meanwhile is merged into it if it is written at least 10 ns before
``key_ready`` rises at that end, and is otherwise carried out after it. A
command still crossing when ``fabric_rst_n`` falls is carried out at most once.

While ``fabric_rst_n`` is low, and until its synchronised copy is released two
``fabric_clk`` cycles later, the slave is idle with ``ahb_hreadyout`` high. A
transfer whose address phase is taken in that time, such as one in the first
cycle after the rise, is completed with wait states after the release, not
dropped. No address phase left over from before or during the reset is ever
carried out.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - The same new key in several lanes of one beat
     - Handled in lane order as successive keys: with ``THRESHOLD`` at 2 the
       first is plain, the second is assigned a code and the rest find it.
   * - A lookup of a key that is moving between ways, in the eviction queue or
       in the stash
     - Found with its code, as if it were in the table.
   * - A miss of a key that an older key of the same slice has just been
       assigned
     - Found with that code.
   * - A column switched to plain with keys in flight
     - Each key is plain or encoded as its kind shows. Every key that reaches the
       decision stage after the switch is plain.
   * - A register write while a configuration transfer is under way
     - The new value reaches the core with a later transfer. The core never
       takes a mix of old and new fields.
   * - ``CLEAR`` or an ``AUTO_PLAIN`` write while the previous command is still
       being carried out
     - Both are carried out, in order. A ``CLEAR`` written while another waits
       to start is merged with it. Two writes to the same ``AUTO_PLAIN`` bit
       before the core acts may be carried out once.
   * - A clear with keys in flight
     - Every beat taken before ``key_ready`` fell uses the old tables.
   * - A key beat offered in the first cycle after ``core_rst_n`` rises
     - Not taken: ``key_ready`` is low until the slices have zeroed their tables.
   * - An AHB transfer in the first cycle after ``fabric_rst_n`` rises
     - Completed, with wait states.
   * - The table marked full
     - Keys already held are still found. Every later miss is plain, until a
       clear or a core reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - bits
     - chains
   * - ``scan_in[4s+c]``, ``scan_out[4s+c]``
     - Chain *c* (0 to 3) of slice *s* (0 to 7), wired straight to the slice.
   * - ``scan_in[38:32]``, ``scan_out[38:32]``
     - Top-level chains on ``core_clk``.
   * - ``scan_in[39]``, ``scan_out[39]``
     - Top-level chain on ``fabric_clk``.

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. Each chain
holds flops of one clock only, and the SDFH flops give inverted data, so a
chain inverts the bits that pass an odd number of flops.

Slice ports
-----------

``dcp_slice`` is hardened once and placed eight times. Every port except
``scan_en``, ``scan_in`` and ``scan_out`` is registered inside the slice and
driven from a flop in the top, so that each path between the two is one
flop-to-flop hop.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - Core clock.
   * - ``core_rst``
     - in
     - Synchronous reset, active high, from the top's reset synchronizer.
   * - ``req_valid``
     - in
     - A request is sent. The top sends only with a credit.
   * - ``req_key[47:0]``, ``req_column[3:0]``
     - in
     - The request's key and column.
   * - ``req_credit``
     - out
     - One credit returned, for one dequeue of the 6-entry input queue. The top
       holds 6 credits after reset.
   * - ``rsp_valid``
     - out
     - A result is sent. The slice sends only with a credit.
   * - ``rsp_word[63:0]``
     - out
     - The output word, with ``code[11:9]`` 0. The top fills in the slice
       number.
   * - ``rsp_credit[1:0]``
     - in
     - 0 to 3 credits returned this cycle. The slice holds 16 credits after
       reset.
   * - ``cfg_threshold[3:0]``
     - in
     - Filter threshold.
   * - ``cfg_plain[15:0]``
     - in
     - Columns to encode as plain, applied at the decision stage.
   * - ``cfg_clear``
     - in
     - One-cycle clear. The top sends it only when the slice holds no request.
   * - ``stat_column[3:0]``
     - out
     - Column of the statistics below. Steps through all 16 columns, one a
       cycle.
   * - ``stat_sum[22:0]``
     - out
     - Sum of ``2^-M`` of that column, 7 integer and 16 fraction bits.
   * - ``stat_zeros[6:0]``
     - out
     - Number of zero registers of that column, 0 to 64.
   * - ``stat_table_full``
     - out
     - The table is marked full.
   * - ``stat_ready``
     - out
     - Low from reset or ``cfg_clear`` until zeroing has finished.
   * - ``scan_en``
     - in
     - Scan shift enable, from the top's buffer tree.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan chains, wired straight to the top's scan ports.
