Verwood-PCE interface specification
===================================

Verwood-PCE classifies one packet key per cycle of ``clk`` (1.0 GHz). A key is a 5-tuple with the
TCP flags and DSCP field, and the engine returns the action and priority of the best matching rule
29 cycles later, with the handle that came with the key. The rule tables are loaded by software
through a 32-bit register port on ``reg_clk`` (100 MHz), and the engine writes them into its memories
in cycles in which no key arrives. There is no backpressure anywhere.

This document gives what is seen at the ports and registers of ``pce_top`` and of the rule slice
``pce_slice``, and the memory formats that the rule compiler must produce. The memory formats are
part of the interface, because software loads the memories word by word.

Top-level ports
---------------

All signal ports are synchronous to the clock given in the table. ``rst_n`` and ``reg_rst_n`` are
asynchronous and are synchronized inside.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.0 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``key_valid``
     - 1
     - in
     - ``clk``
     - a key is presented in this cycle
   * - ``key_src_addr``, ``key_dst_addr``
     - 32 each
     - in
     - ``clk``
     - IPv4 source and destination address
   * - ``key_src_port``, ``key_dst_port``
     - 16 each
     - in
     - ``clk``
     - transport source and destination port
   * - ``key_protocol``
     - 8
     - in
     - ``clk``
     - IP protocol
   * - ``key_tcp_flags``
     - 8
     - in
     - ``clk``
     - TCP flags
   * - ``key_dscp``
     - 6
     - in
     - ``clk``
     - DSCP
   * - ``key_handle``
     - 16
     - in
     - ``clk``
     - returned unchanged with the verdict
   * - ``verdict_valid``
     - 1
     - out
     - ``clk``
     - a verdict is given in this cycle
   * - ``verdict_hit``
     - 1
     - out
     - ``clk``
     - some rule matched
   * - ``verdict_priority``
     - 12
     - out
     - ``clk``
     - rank of the winning rule
   * - ``verdict_action``
     - 16
     - out
     - ``clk``
     - action of the winning rule
   * - ``verdict_handle``
     - 16
     - out
     - ``clk``
     - ``key_handle`` of the key
   * - ``reg_clk``
     - 1
     - in
     -
     - register-port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - register-port reset, active low
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - access request
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - access done, one cycle
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 34 each
     - in, out
     - see below
     - scan chains

Scan chains 0 to 31 belong to the slices (chain ``4*i + j`` is chain ``j`` of ``u_slice<i>``), chain
32 holds the top's ``clk`` flip-flops and chain 33 the ``reg_clk`` flip-flops. In ``shift`` mode each
chain shifts on its own clock. ``scan_en`` must be 0 in functional operation.

Lookups
-------

Key and verdict timing
~~~~~~~~~~~~~~~~~~~~~~

A key is sampled at a rising edge of ``clk`` at which ``key_valid`` is 1. Its verdict is driven
after the 28th following rising edge, so a testbench that samples the key at edge *t* sees
``verdict_valid`` at edge *t* + 29. The latency is exactly 29 cycles and one key can be sampled at
every edge. Verdicts leave in the order in which the keys arrived.

``verdict_valid`` is 1 for one cycle per key. While it is 0, ``verdict_hit``, ``verdict_priority``,
``verdict_action`` and ``verdict_handle`` are all 0. A miss gives ``verdict_hit`` = 0 with priority
and action 0 and the key's handle.

What a lookup computes
~~~~~~~~~~~~~~~~~~~~~~

The rule list is spread over eight slices, and each slice holds its own tables. Each slice computes
its own best match as follows, and the top picks the best slice.

1. The source trie gives the longest source prefix of the slice that covers ``key_src_addr``, as a
   result index. The destination trie does the same for ``key_dst_addr``. A field may have no
   matching prefix.
2. Each result index reads the field's result table, which gives an 8-bit prefix identifier and
   an optional wildcard set.
3. If both fields matched, the pair of identifiers is looked up in the two-way cross-product table.
4. The rule set is the pair's set if the pair was found, else the source prefix's wildcard set if
   the source matched and has one, else the destination prefix's wildcard set if the destination
   matched and has one, else set 0.
5. Every entry of that set is compared with the key in its own lane. The slice's verdict is the
   matching entry with the lowest rank, and of equal ranks the lowest lane.

The top's verdict is the slice verdict with the lowest rank, and of equal ranks the lowest slice
number. The verdict's priority is that rank and its action that entry's action. The exact lookup,
bit for bit, is given by the memory formats below and by the reference model (``model/``).

Memory formats
--------------

Every slice holds the memories below. ``ENTRIES_PER_SET`` (``pce_pkg``, 10 as built, legal 6, 8 and
10) sets the number of rule-set memories to ``ENTRIES_PER_SET / 2``.

.. list-table::
   :header-rows: 1

   * - Memory number
     - Memory
     - Words x bits
   * - 0
     - source trie level 0
     - 256 x 64
   * - 1 to 4
     - source trie levels 1 to 4
     - 64 x 256
   * - 5
     - source result table
     - 256 x 32
   * - 6
     - destination trie level 0
     - 256 x 64
   * - 7 to 10
     - destination trie levels 1 to 4
     - 64 x 256
   * - 11
     - destination result table
     - 256 x 32
   * - 12
     - cross-product table
     - 256 x 64
   * - 16 + *m*
     - rule-set memory *m* (*m* = 0 to ``ENTRIES_PER_SET / 2`` - 1)
     - 64 x 256

A write to another memory number is carried out on no memory. A memory of *W* bits takes bits
*W*-1 to 0 of the 256-bit write word. A 64-word memory takes bits 5 to 0 of the address. Fields
marked zero below must be written as zero, and the hardware ignores them.

Trie walk
~~~~~~~~~

Both tries have the same format, and each walks its own address *a* (bit 31 is the most significant).
Level 0 is indexed by ``a[31:24]``. Levels 1 to 4 have a 6-bit stride *s*, which is ``a[23:18]``,
``a[17:12]``, ``a[11:6]`` and ``a[5:0]``. Level 0 covers prefix lengths 0 to 8, level *L* covers
lengths 8 + 6(*L* - 1) to 13 + 6(*L* - 1) in its internal bitmap, and the external bitmap of level 4
holds the /32 prefixes.

Level-0 entry (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - best result index among prefixes of length 0 to 8
   * - 8
     - best result valid
   * - 14:9
     - child node at level 1
   * - 15
     - child valid
   * - 63:16
     - zero

Node of levels 1 to 4 (256 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 62:0
     - internal bitmap: bit 2\ :sup:`l` - 1 + *v* stands for the prefix of relative length *l* (0 to 5)
       whose *l* bits, from the top of the stride, equal *v*
   * - 63
     - zero
   * - 127:64
     - external bitmap: bit 64 + *s* stands for child *s* (levels 1 to 3) or for the /32 prefix
       whose last six bits are *s* (level 4)
   * - 133:128
     - child base (levels 1 to 3)
   * - 135:134
     - zero
   * - 143:136
     - result base
   * - 144 + 7\ *g* + 6 : 144 + 7\ *g*
     - internal count *g* (*g* = 0 to 3): the number of set bits in internal bitmap bits 16\ *g* - 1
       to 0
   * - 172 + 7\ *g* + 6 : 172 + 7\ *g*
     - external count *g* (*g* = 0 to 3): the number of set bits in external bitmap bits 16\ *g* - 1
       to 0; at level 4 the number of set bits of the whole internal bitmap is added
   * - 255:200
     - zero

The walk of one field, using the stored counts as written:

1. Read level 0 at ``a[31:24]``. The best result is its best result if valid, else none. If its
   child is valid, go on at that node of level 1, else stop.
2. At level *L* with stride *s*, take the longest *l* from 5 down to 0 for which internal bit
   *p* = 2\ :sup:`l` - 1 + (*s* >> (6 - *l*)) is set. If there is one, the best result becomes
   result base + internal count[*p* >> 4] + (set bits of the internal bitmap from bit
   16(*p* >> 4) up to bit *p* - 1), modulo 256.
3. At level 4, if external bit *s* is set, the best result becomes result base + external
   count[*s* >> 4] + (set bits of the external bitmap from bit 16(*s* >> 4) up to bit *s* - 1),
   modulo 256. This overrides step 2, because a /32 is longer.
4. At levels 1 to 3, if external bit *s* is set, go on at node child base + external
   count[*s* >> 4] + (set bits of the external bitmap from bit 16(*s* >> 4) up to bit *s* - 1),
   modulo 64, of the next level. Otherwise stop.

For example, with only 10.0.0.0/8 and 10.1.0.0/16 as source prefixes, level-0 entry 10 holds the /8
as its best result and points to a level-1 node. That node has external bit 0 set (``a[23:18]`` = 0
for 10.1.x.x), and child 0 at level 2 has internal bit 2\ :sup:`2` - 1 + 1 = 4 set, since the /16 is
relative length 2 with bits ``01`` at level 2 (``a[17:16]`` = 01).

Result entry (32 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - prefix identifier
   * - 8
     - wildcard set valid
   * - 14:9
     - wildcard set index
   * - 31:15
     - zero

A field whose walk ends without a best result has no identifier and no wildcard set.

Cross-product table
~~~~~~~~~~~~~~~~~~~

The bucket of a pair is source identifier XOR the destination identifier with its nibbles swapped,
``src_id ^ {dst_id[3:0], dst_id[7:4]}``. Each 64-bit word holds way 0 in bits 31:0 and way 1 in bits
63:32.

.. list-table::
   :header-rows: 1

   * - Bits of a way
     - Field
   * - 0
     - valid
   * - 8:1
     - source identifier
   * - 16:9
     - destination identifier
   * - 22:17
     - set index
   * - 31:23
     - zero

The pair is found when a valid way holds both identifiers. If both ways do, way 0 is taken.

Rule sets
~~~~~~~~~

Set *k* (0 to 63) is word *k* of every rule-set memory. Rule-set memory *m* holds entry 2\ *m* in
bits 127:0 and entry 2\ *m* + 1 in bits 255:128, and entry *e* is compared in lane *e*.

.. list-table::
   :header-rows: 1

   * - Bits of an entry
     - Field
   * - 0
     - valid
   * - 16:1
     - source port low
   * - 32:17
     - source port high
   * - 48:33
     - destination port low
   * - 64:49
     - destination port high
   * - 72:65
     - protocol
   * - 73
     - protocol wildcard
   * - 79:74
     - DSCP
   * - 80
     - DSCP wildcard
   * - 88:81
     - TCP flags value
   * - 96:89
     - TCP flags mask
   * - 108:97
     - rank
   * - 124:109
     - action
   * - 127:125
     - zero

An entry matches when it is valid, low <= port <= high for both ports, the protocol is wildcard or
equal, the DSCP is wildcard or equal, and ``(key_tcp_flags ^ value) & mask`` is zero.

Register port
-------------

Access protocol
~~~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until it samples ``reg_ack`` = 1. The port carries out the access at the first rising edge of
``reg_clk`` at which it samples ``reg_req`` = 1 while ``reg_ack`` is 0, and drives ``reg_ack`` = 1
(with ``reg_rdata`` for a read) for exactly one cycle after that edge. The master may keep
``reg_req`` high for the next access after the cycle in which it saw ``reg_ack``, so one access
takes two cycles. ``reg_rdata`` is 0 while ``reg_ack`` is 0 and when ``reg_ack`` answers a write.
Every access is acknowledged, including one that is refused or that hits an unused address.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x5043_4501
     - identification
   * - 0x01
     - ``PARAM``
     - read
     - 0x0000_080A
     - [3:0] entries per set, [7:4] zero, [11:8] slices
   * - 0x02
     - ``STATUS``
     - read, write 1 to clear
     - 0x0000_0001
     - [0] busy, [1] refused, [2] aborted, [3] core reset seen; bits 1 to 3 are sticky
   * - 0x03
     - ``START``
     - write
     - 0
     - any write starts the staged table write; reads 0
   * - 0x04
     - ``TARGET``
     - read, write
     - 0
     - [2:0] slice, [3] all slices, [12:8] memory number
   * - 0x05
     - ``ADDRESS``
     - read, write
     - 0
     - [7:0] first word address
   * - 0x06
     - ``COUNT``
     - read, write
     - 0
     - [7:0] number of words minus 1
   * - 0x08 to 0x0F
     - ``DATA0`` to ``DATA7``
     - read, write
     - 0
     - ``DATA``\ *i* is bits 32\ *i* + 31 to 32\ *i* of the write word

Unused bits read 0. A read of an unused address returns 0 and a write to one does nothing. Writing 1
to ``STATUS.busy`` has no effect. The power-on reset of the core counts as a core reset, so after
power-up ``STATUS`` may read 0x1 in the first four cycles of ``reg_clk`` after the register side
leaves reset, then 0x9 until it has seen the core leave reset, and 0x8 after. ``PARAM`` gives
``ENTRIES_PER_SET`` as built.

Table writes
~~~~~~~~~~~~

Software stages ``TARGET``, ``ADDRESS``, ``COUNT`` and ``DATA0`` to ``DATA7``, then writes
``START``. The engine writes the same word to ``COUNT`` + 1 consecutive addresses (the address
wraps from 255 to 0) of the target memory in the target slice, or in all slices when ``TARGET[3]``
is 1. ``STATUS.busy`` rises with the start and falls only when every word has been written in every
targeted slice.

While ``STATUS.busy`` is 1, a write to ``TARGET``, ``ADDRESS``, ``COUNT``, ``DATA0`` to ``DATA7`` or
``START`` is acknowledged, changes nothing and sets ``STATUS.refused``. Writes to ``STATUS`` and all
reads are always carried out. The staged fields can therefore never change under a running write,
and a second start never overtakes the first. Software should poll ``STATUS`` until busy is 0
before it stages the next write.

Inside the core, each word is written in an idle slot, a rising edge of ``clk`` at which no key is
sampled (``key_valid`` = 0). Every memory of the slice is written as that idle slot passes the
memory's read stage. With all slices targeted, a word is written in every slice in the same idle
slot. For one word, there is one idle slot such that every key sampled before it sees the old word
and every key sampled after it sees the new one. The first word takes an idle slot no later than the
first one from the sixth rising edge of ``clk`` after ``START`` is carried out, and each later word
no later than the first idle slot that comes *d* + 4 or more edges after the previous word's, where
*t* + *d* is its memory's write edge under Rule slice ports (*d* = 15 for a number that writes no
memory). A word waits as long as keys arrive at every edge. The words of a repeat write take effect
one after the other in address order, and a key sampled between them sees some words new and the
rest old. A multi-word update is not atomic, so the rule compiler must leave the tables consistent
after every single word.

Resets
------

Each reset may be asserted and released at any time independently of the other, and must be held
low for at least 40 ns. The memories are never cleared by a reset; the tables keep their contents.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

The core enters reset at the second or third rising edge of ``clk`` after ``rst_n`` falls. Keys
sampled after ``rst_n`` falls are dropped, and while the core is in reset ``verdict_valid`` is 0. A
key sampled in the 30 cycles before ``rst_n`` falls may be lost, but every verdict that is given is
correct. The core leaves reset at the third rising edge of ``clk`` after ``rst_n`` rises: a key
sampled at that edge is the first one classified, unless ``rst_n`` has fallen again by then, and
keys sampled at the two edges before it are dropped.

A table write that is running when the core is reset is cut off. Some of its words may have been
written and the rest not. The register side then sets ``STATUS.aborted`` and ``STATUS.core reset
seen`` and ends the write. Every core reset sets ``STATUS.core reset seen`` from the sixth rising
edge of ``reg_clk`` after ``rst_n`` falls, even with no write running. From that edge until the
register side has seen the core leave reset, writing 1 to it has no effect. ``STATUS.busy`` reads 1
from the fifth rising edge of ``reg_clk`` after ``rst_n`` falls until the register side has seen the
core leave reset, and a start in that time is refused. A start carried out at one of the four edges
before may be refused. If it is not, it is not run and sets ``STATUS.aborted``. A write is never
carried out twice: the core accepts a new start only after it has seen the register side's request
low. If the reset falls between the end of the write and the moment the register side sees it end,
``STATUS.aborted`` may be set although every word was written. The staging registers are not cleared
by a core reset, so a write staged beforehand can be started as soon as busy falls.

Register-port reset (``reg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side enters reset at the second or third rising edge of ``reg_clk`` after ``reg_rst_n``
falls, and an access that ends in that time may be lost. While the register side is in reset,
``reg_ack`` and ``reg_rdata`` are 0 and no request is taken. The register side leaves reset at the
third rising edge of ``reg_clk`` after ``reg_rst_n`` rises: a request sampled at that edge is the
first one carried out. The reset clears the staging registers and the sticky status bits. A table
write that is running in the core is not stopped, and completes normally. If a core reset then cuts
it off, only ``STATUS.core reset seen`` is set. ``STATUS.busy`` reads 1 from the end of the reset
until the register side has seen the core idle (at least until the core's write has finished, and
for the first two cycles of ``reg_clk`` when no write is running), and starts and staging writes are
refused until then, so a write staged after the reset cannot be lost or taken as done by the earlier
write.

Rule slice ports (``pce_slice``)
--------------------------------

The slice is hardened once and placed eight times. Every port is synchronous to ``clk`` and is
registered inside the slice next to its pin. ``rst_n`` is a synchronous reset from the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - gated core clock from the top
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low
   * - ``lk_valid``
     - 1
     - in
     - a key is presented
   * - ``lk_src_addr``, ``lk_dst_addr``
     - 32 each
     - in
     - key addresses
   * - ``lk_src_port``, ``lk_dst_port``
     - 16 each
     - in
     - key ports
   * - ``lk_protocol``, ``lk_tcp_flags``
     - 8 each
     - in
     - key protocol and flags
   * - ``lk_dscp``
     - 6
     - in
     - key DSCP
   * - ``wr_load``
     - 1
     - in
     - load the write holder from ``wr_mem``, ``wr_addr`` and ``wr_data``
   * - ``wr_commit``
     - 1
     - in
     - write the held word, in an idle slot (``lk_valid`` = 0)
   * - ``wr_mem``
     - 5
     - in
     - memory number
   * - ``wr_addr``
     - 8
     - in
     - word address
   * - ``wr_data``
     - 256
     - in
     - write word
   * - ``sv_valid``
     - 1
     - out
     - slice verdict valid
   * - ``sv_hit``
     - 1
     - out
     - some entry of the slice matched
   * - ``sv_priority``
     - 12
     - out
     - rank of the slice's best entry
   * - ``sv_action``
     - 16
     - out
     - action of the slice's best entry
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - the slice's four scan chains

A key sampled with ``lk_valid`` = 1 at edge *t* gives ``sv_valid`` = 1 after edge *t* + 19. While
``sv_valid`` is 0, the other ``sv_`` outputs are 0. The slice registers ``rst_n`` at its pin like
every other input, so a key or write can be sent from the first edge after the one at which the
slice first samples ``rst_n`` high.

``wr_load`` sampled at edge *t* loads the write holder at edge *t*; nothing else changes the holder,
and a reset does not clear it. ``wr_commit`` sampled at edge *t* (with ``lk_valid`` = 0) writes the
held word into the held memory at the edge given below, at which that memory samples its address.

.. list-table::
   :header-rows: 1

   * - Memories
     - Write edge
   * - trie level 0 (0, 6)
     - *t* + 1
   * - trie level *L* (1 to 4, 7 to 10)
     - *t* + 1 + 2\ *L*
   * - result tables (5, 11)
     - *t* + 11
   * - cross-product table (12)
     - *t* + 13
   * - rule-set memories (16 and up)
     - *t* + 15

The top must keep the holding rule on which the two-cycle timing of the holder's paths rests: no
write edge of any memory falls on the edge at which ``wr_load`` is sampled or on the edge after it.
The engine therefore samples ``wr_commit`` at least two edges after ``wr_load``, and the next
``wr_load`` only after the previous write edge.
