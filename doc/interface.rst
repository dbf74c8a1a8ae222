Burlap-LPM interface
====================

Burlap-LPM takes lookup and configuration packets on one 128-bit valid/ready
stream from the parser and returns one result for every lookup on a 64-bit
valid stream to the next-hop resolver. Everything you need to drive the engine
and check its results is given here. Bit positions count from 0 at the least
significant bit.

Clock and reset
---------------

Every port is synchronous to the rising edge of ``clk`` (1.0 GHz). ``clk``
may stop between any two edges in either mode; every rule here counts edges.

``rst_n`` is active low and may be asserted and released at any time. It is
synchronized inside the engine, so the whole design enters reset on one edge
and leaves it on one edge. A reset has these effects:

* Every packet in flight is dropped. No result appears for a lookup that was
  accepted before the reset took effect and had not produced its result.
* Every staged configuration part is discarded (see `Staged writes and
  reset`_).
* The tables (root, node, leaf and result memories) keep their contents. No
  memory is enabled while the design is in reset, so a reset never commits a
  partial word.
* ``req_ready`` is low while any logic is in reset, so no transfer is accepted
  then. A transfer accepted in the cycle just before ``req_ready`` falls is
  taken into live logic and is dropped with the other packets in flight.

The reset timing counts rising edges of ``clk``. Let edge *R* be the first
rising edge after ``rst_n`` falls, however short the low pulse is.

* Transfers on edges *R* and *R* + 1 are accepted and then dropped.
  ``req_ready`` is low from edge *R* + 1 on.
* Every flop outside the reset synchronizer takes its reset value on edge
  *R* + 2 and on every later edge until the reset is released. Valid bits,
  staging present bits and ``res_data`` are cleared. The partition clock
  gates are held open, so that the partitions see the reset.
* A write accepted on edge *R* or *R* + 1 commits nothing, whatever its
  target.
* Results loaded on edges up to *R* + 1 are delivered normally, and
  ``res_valid`` is low from edge *R* + 2 on. A lookup accepted on edge *n*
  therefore returns its result when *n* + 36 ≤ *R* + 1, and is dropped
  otherwise.

Let edge *S* be the first rising edge at which ``rst_n`` is high again.
``req_ready`` rises on edge *S* + 3, and a transfer on edge *S* + 4, the first
edge at which ``req_ready`` is high, is accepted and processed normally.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - input
     - 1
     - Clock, 1.0 GHz in mission mode, 100 MHz in scan shift
   * - ``rst_n``
     - input
     - 1
     - Reset, active low, asynchronous to ``clk``
   * - ``req_valid``
     - input
     - 1
     - Request valid
   * - ``req_ready``
     - output
     - 1
     - Request ready; high in every cycle outside reset
   * - ``req_data``
     - input
     - 128
     - Request packet (lookup or write)
   * - ``res_valid``
     - output
     - 1
     - Result valid, high for exactly one cycle per result
   * - ``res_data``
     - output
     - 64
     - Result packet
   * - ``scan_en``
     - input
     - 1
     - Scan shift enable; 0 in mission mode
   * - ``test_mode``
     - input
     - 1
     - Test mode; 0 in mission mode
   * - ``scan_in``
     - input
     - 6
     - Scan chain inputs (chain 0 top, 1 to 4 tiles 0 to 3, 5 leaf)
   * - ``scan_out``
     - output
     - 6
     - Scan chain outputs, in the same order

A transfer takes place on a rising edge at which ``req_valid`` and
``req_ready`` are both high. ``req_ready`` never depends on ``req_valid``.
The result stream has no back-pressure, so the resolver must take a result in
every cycle in which ``res_valid`` is high. ``res_data`` holds the last
result while ``res_valid`` is low, and you must not read it then.

In test mode (``test_mode`` high) the reset synchronizer and the reset
pipeline are bypassed, so ``rst_n`` acts on the next edge. The reset timing
above holds in mission mode only. With ``scan_en`` low, test mode works as
mission mode except that ``rst_n`` acts on the next edge: every flop takes
its reset value, and every packet in flight is dropped, on each edge at which
``rst_n`` is low, and ``req_ready`` follows ``rst_n``, so it is low on each of
those edges and no transfer is accepted then. A transfer on the first edge at
which ``rst_n`` is high again is accepted and processed normally. ``test_mode``
may change while the clock is stopped once ``rst_n`` has been high for four
edges; packets in flight go on.

Request packet
--------------

The opcode in ``req_data[127:125]`` selects the packet type. Fields marked
reserved must be sent as zero and are ignored by the engine.

.. list-table:: Opcodes
   :header-rows: 1

   * - ``req_data[127:125]``
     - Packet
   * - 1
     - Lookup
   * - 2
     - Write
   * - 0, 3 to 7
     - Ignored: the packet is accepted and discarded, with no result and no
       effect on the tables

.. list-table:: Lookup packet
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:125
     - opcode
     - 1
   * - 124:88
     - reserved
     -
   * - 87:64
     - handle
     - Returned unchanged with the result
   * - 63:0
     - key
     - Search key; bit 63 is the first bit of every prefix

.. list-table:: Write packet
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:125
     - opcode
     - 2
   * - 124:81
     - reserved
     -
   * - 80:78
     - target
     - Table written (see below)
   * - 77:66
     - address
     - Word address within the target table
   * - 65:64
     - part
     - Which 64-bit part of the word this packet carries
   * - 63:0
     - data
     - Part data

Result packet
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:40
     - handle
     - Handle of the lookup
   * - 39:8
     - result
     - Next-hop result of the longest matching prefix; 0 on a miss
   * - 7:1
     - reserved
     - 0
   * - 0
     - hit
     - 1 if some prefix matched the key

Results leave in the order in which their lookups were accepted. Write packets
and ignored packets produce no result. A lookup accepted on edge *n* has its
result on ``res_*`` after edge *n* + 36, so the resolver samples it on edge
*n* + 37. The latency is fixed: it does not depend on the traffic, on the
node formats met on the way, or on how long the engine was idle before.

Tables and targets
------------------

A write changes one macro word, the unit of atomic update. Words wider than
64 bits are sent in 64-bit parts. Parts 0 to *n* − 2 are held in the target
stage's staging register, and the packet that carries the last part, *n* − 1,
commits the whole word at that packet's address.

.. list-table::
   :header-rows: 1

   * - Target
     - Table
     - Address bits used
     - Word
     - Parts
   * - 0
     - Root table, 4096 entries
     - 11:0, the root index
     - 39 bits, taken from data[38:0]
     - 1
   * - 1 to 4
     - Node memory of tile 0 to 3, 512 lines of 512 bits
     - 10:0 = {line[8:0], column[1:0]}
     - 128 bits, line bits 128c+127 to 128c of column c
     - 2
   * - 5
     - Leaf memory, 256 lines of 1024 bits
     - 10:0 = {line[7:0], column[2:0]}
     - 128 bits, line bits 128c+127 to 128c of column c
     - 2
   * - 6
     - Result table, 1024 lines of eight 32-bit results
     - 9:0, the line
     - 256 bits
     - 4
   * - 7
     - None: the packet is discarded
     -
     -
     -

Part *p* of a word supplies word bits 64p+63 to 64p. Address bits above the
ones listed are not part of the address and are ignored. A packet whose part
is above the last part of its target's word changes nothing, and neither
does an ignored packet (opcode or target) that arrives between the parts of
a staged word.

Ordering
--------

Writes travel down the pipeline in their own slot, in order with lookups, and
commit when they reach their target's memory. A lookup therefore sees every
write accepted before it and none accepted after it, whatever tables the two
touch. The outcomes where two requests meet on one word or register are these.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup accepted right after the last part of a write to a word that
       it reads
     - The lookup reads the new word
   * - Lookup accepted between the parts of a staged write
     - The lookup reads the old word. Staged parts never change a table
   * - Two writes to one word
     - The later one wins
   * - Part *p* sent twice before the last part
     - The later copy is used
   * - Last part with an earlier part of the same word missing
     - The last part is discarded and the word keeps its old value
   * - Parts of two words of one target interleaved
     - Not supported: staging holds one word per target, and the word
       committed is made of the latest parts. Send the parts of one word
       together. Writes to different targets may be interleaved freely
   * - A line that spans several macro words (tile and leaf)
     - Each word changes atomically, but a lookup may read a line with some
       words old and some new. To change a live node without such a window,
       write the new node to free lines and relink it by one word. The
       reference table compiler writes every new line before the word that
       links it, but its update between two prefix sets can still rewrite a
       live line across several words, so a lookup sent during such an
       update can see a mix of the two sets

Staged writes and reset
-----------------------

Each staging register keeps a present bit for every part that it holds. The
present bits are cleared by reset and by every last part, whether it commits
or is discarded. A last part commits only when all earlier parts of its word
are present. A word whose parts were split by a reset therefore keeps its old
value, and the parts sent after the reset are discarded.

Writes commit at different depths of the pipeline. A write accepted on edge
*n* commits on the edge given below.

.. list-table::
   :header-rows: 1

   * - Target
     - Commit edge
   * - Root table
     - *n* + 1
   * - Tile 0, 1, 2, 3
     - *n* + 5, *n* + 11, *n* + 17, *n* + 23
   * - Leaf
     - *n* + 29
   * - Result table
     - *n* + 34

No memory is enabled on edge *R* + 2 or later while the reset lasts. A reset can
therefore lose any write accepted in the 40 cycles before it, while a later
write that links to it has already committed; a write accepted on edge *R* or
*R* + 1 commits nothing, and a word split by the reset keeps its old value.
The configuration software must therefore follow this recovery rule, and send
these writes before any lookup that depends on them:

   After every reset, send again, from their first part and in their original
   order, every write accepted from 40 cycles before ``rst_n`` fell until
   ``req_ready`` fell, and every word whose last part had not been accepted by
   then.

Table formats
-------------

The key is consumed as 12 bits by the root, 7 bits by each tile (the stride)
and 24 bits by the leaf. Unused and reserved bits of table words are ignored;
the table compiler writes them as zero.

.. list-table::
   :header-rows: 1

   * - Stage
     - Key bits
     - Prefix lengths held
   * - Root
     - 63:52
     - 0 to 12, expanded to every index that they cover
   * - Tile 0
     - 51:45
     - 13 to 18
   * - Tile 1
     - 44:38
     - 19 to 25
   * - Tile 2
     - 37:31
     - 26 to 32
   * - Tile 3
     - 30:24
     - 33 to 39
   * - Leaf
     - 23:0
     - 40 to 64

Within a tile, the 7 key bits are the chunk *c* (0 to 127) and a prefix of
relative length *l* (0 to 6) and value *v* (its *l* bits that follow the
tile's start) matches when the top *l* bits of *c* equal *v*. A prefix of
relative length 7 is held by the child node as relative length 0. Tile 0
never holds relative length 0, because the root holds /12. Every stage
passes on the best result found so far (a valid bit and a 13-bit result
index). A matching result in a later stage always replaces the earlier one,
because it is longer.

Root entry
~~~~~~~~~~

The root entry is selected by key bits 63:52.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 38:24
     - reserved
   * - 23:11
     - result index
   * - 10
     - result valid
   * - 9:1
     - tile 0 line
   * - 0
     - node valid

Node line
~~~~~~~~~

A tile line is 512 bits, made of four 128-bit columns. Bits 2:0 of the line
give its format, which selects the layout of the other bits.

.. list-table:: Formats
   :header-rows: 1

   * - Bits 2:0
     - Format
   * - 0
     - None: no node. The lookup leaves with its best result and no further
       node
   * - 1
     - Dense
   * - 2
     - Bitmap
   * - 3
     - Key list
   * - 4
     - Skip
   * - 5 to 7
     - Treated as none

.. list-table:: Dense line
   :header-rows: 1

   * - Bits
     - Field
   * - 383:256
     - result valid, bit 256+c for chunk c
   * - 255:128
     - child valid, bit 128+c for chunk c
   * - 24:12
     - result base
   * - 11:3
     - child base
   * - 2:0
     - format, 1

A dense node is expanded: result valid bit *c* is set when some prefix of the
node covers chunk *c*. The result index is then result base + *c* (modulo
8192), and a set child valid bit gives the next line, child base + *c* (modulo
512).

.. list-table:: Bitmap line
   :header-rows: 1

   * - Bits
     - Field
   * - 382:256
     - internal bitmap, bit 256+p
   * - 255:128
     - external bitmap, bit 128+c for chunk c
   * - 24:12
     - result base
   * - 11:3
     - child base
   * - 2:0
     - format, 2

The internal bitmap has one bit for each prefix of relative length *l* from 0
to 6, at position *p* = 2\ :sup:`l` − 1 + *v*. The longest set position that
matches the chunk wins, and its result index is result base plus the number
of set internal bits below *p*. When external bit *c* is set, the next line is
child base plus the number of set external bits below *c*. Both sums are
modulo 8192 and 512.

.. list-table:: Key-list entry, 25 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 24
     - valid
   * - 23:11
     - pointer: result index, or child line in bits 8:0, bits 12:9 ignored
   * - 10
     - kind: 0 result, 1 child
   * - 9:7
     - length *l*, 0 to 7
   * - 6:0
     - value; bits below the top *l* are ignored

A key-list line holds 20 entries, five to a column. Entry *e* lies at line bits
128·(e div 5) + 3 + 25·(e mod 5) upwards, and bits 2:0 of the line hold format
3. An entry matches when it is valid and the top *l* bits of its value equal
the top *l* bits of the chunk. The first matching result entry, in entry
order, gives the result, and the first matching child entry gives the next
line. The two picks are independent, so a covering route is kept when a child
entry is taken. The table compiler sorts entries longest first, gives child
entries length 7, and gives result entries lengths 0 to 6.

.. list-table:: Skip line
   :header-rows: 1

   * - Bits
     - Field
   * - 60:48
     - result index
   * - 47:43
     - result length *r*, 0 to 28
   * - 42
     - result valid
   * - 41:33
     - target line
   * - 32:5
     - path, 28 bits; bit 32 is compared with the tile's first key bit
   * - 4:3
     - span *s*: the path is 7·(s + 1) bits long
   * - 2:0
     - format, 4

A skip node in tile *t* holds a single path of 7·(s + 1) key bits that starts
at the tile's chunk. When the key matches the first *r* bits of the path, the
node's result replaces the best result. A result length above 28 never
applies. The first *r* bits are taken from the 28-bit path field whatever the
span, so a result longer than the path compares key bits that the next tiles
also see. When the key matches the whole path,
the lookup goes on to the target line in the stage *s* + 1 tiles further on
(the leaf after tile 3), and the *s* tiles in between pass the lookup through
without a read. Otherwise the lookup leaves with its best result and no
further node. The table compiler only uses spans that end at or before the
leaf (*s* ≤ 3 − *t*). A span that would go past the leaf leaves the lookup
with its best result.

Leaf line
~~~~~~~~~

A leaf line is 1024 bits, made of eight 128-bit columns, and holds 16 entries
of 64 bits. Entry *i* lies at line bits 64i+63 to 64i, two to a column.

.. list-table:: Leaf entry
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - reserved
   * - 61:30
     - result, 32 bits
   * - 29:6
     - key, 24 bits; bit 29 is compared with key bit 23
   * - 5:1
     - length, 0 to 24
   * - 0
     - valid

An entry matches when it is valid, its length is at most 24, and its top
*length* bits equal key bits 23 down. The first matching entry wins, and its
result is final: the lookup reports a hit with that result. The table
compiler sorts entries longest first. A leaf line is read only when tile 3
passes a next line, and bit 8 of that line number is ignored.

Result table
~~~~~~~~~~~~

Result index *i* selects line *i* div 8 and word *i* mod 8, the 32 bits at
line bits 32·(i mod 8)+31 to 32·(i mod 8).

Result
~~~~~~

A lookup's result is the leaf's result when a leaf entry matched. Otherwise,
when the best result is valid, it is the result table's word at the best
result index, with hit set. Otherwise the lookup misses: hit and result are 0.

Partition ports
---------------

The four tiles share one set of ports, and the leaf's inputs are the same
hop. Every partition port is registered at the partition's boundary, on the
partition's own clock branch.

.. list-table:: Hop bus, ``in_*`` and ``out_*`` of a tile, ``in_*`` of the leaf
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``valid``
     - 1
     - Slot holds a packet
   * - ``write``
     - 1
     - Packet is a write, else a lookup
   * - ``data``
     - 88
     - Lookup: handle in 87:64 and the key bits not yet consumed in 63:0,
       aligned to bit 63 with zeros below. Write: zeros in 87:80, stage count in 79:77,
       address in 76:66, part in 65:64, data in 63:0
   * - ``node_valid``
     - 1
     - A next line is to be read
   * - ``node``
     - 9
     - Next line
   * - ``pass``
     - 2
     - Stages left to pass through before the line is read
   * - ``best_valid``
     - 1
     - Best result valid
   * - ``best``
     - 13
     - Best result index

A tile takes a write whose stage count is 0 as its own and passes any other
write on with the count lowered by one. The top sets the count to target − 1,
so tile 0 takes target 1, the leaf takes target 5 (count 0 after four tiles)
and the result stage takes target 6. The leaf's outputs are the hop bus
without ``node_valid``, ``node`` and ``pass``, plus ``out_leaf_hit`` and
``out_leaf_result[31:0]``. Every partition also has ``clk``, ``rst_n`` (a
synchronous reset from the top's reset pipeline), ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out``.
