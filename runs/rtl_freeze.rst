RTL freeze
==========

The RTL is frozen at commit fe39b0b. The first full pass through both levels called for three last
changes, each from a report:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Report that called for it
   * - 8dd81b0
     - a trie level registers the stride and decodes its masks in the read cycle
     - the slice's rtl check (1,466 registers unmatched) and 77 slew misses on a shared tie
   * - a3633ec
     - each root clock gate's enable is registered, one stage behind the broadcast register
     - a trial clock tree of the top: enable paths missed by up to 367 ps
   * - fe39b0b
     - a reducer stage carries both pair nodes to the final pick; latency 28 of 30
     - the top's placement: the final pick missed by 429 ps

From here on, an RTL change needs a reason from a report, a review finding or a failing test, and the
run that gives it is recorded here.

Function at freeze
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught
     - Mutants caught in control logic
     - Run
   * - top
     - 99.6% (509 of 511)
     - 99.6% (234 of 235)
     - 27 of 30
     - 19 of 20
     - ``signoff run --only coverage,mutants``, build/signoff_mut_top
   * - slice
     - 100% (255 of 255)
     - 100% (113 of 113)
     - 30 of 30
     - 20 of 20
     - whole run of route-3, build/signoff/pce_slice

The bars are 90% for lines and branches, 85% for mutants and 70% for those in control logic. The
bench's twelve runs pass at both levels on the frozen RTL, with a latency of 28 cycles and 1.000
lookups per cycle.

The top's surviving mutants are treated under Surviving mutants below.

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Report that called for it
   * - the reducer registers each slice's verdict under its slice before the column pairs;
       latency 29 of 30
     - the top's first route (runs/top_route_1.rst): every setup miss at SS, down to -618 ps, lay
       in the column comparison right behind the slice pins
   * - the pipeline reset is eight copies of one register, one for each region of the spine (the
       broadcast register and stage valids, each column's registers, the reducer, the verdict
       output and the write engine); every copy holds the same value at every edge
     - the fourth top's global route (runs/top_route_4.rst): 46 of its 90 setup misses at SS,
       down to -95.7 ps, ran from the one pipeline reset register across the spine to the verdict
       output registers

The bench waits one more cycle for each verdict, and it switches the design's assertions off until
the power-up reset is released. From random starts the top's gate-level simulation had failed at
the first clock edge on the slices' write assertion, which judged registers that the reset had not
yet reached. After the change, ``signoff run --only design,bench,coverage,mutants`` on the top
gave lines 99.6% (514 of 516), branches 99.6% (238 of 239), mutants 27 of 30 and 19 of 20 in
control logic, with the same four survivors as above, and every bench run passed with a latency of
29 cycles.

After the pipeline reset's copies, the same command (``signoff run signoff/pce_top.toml --only
lock,design,bench,mutants,coverage -j 6``, signoff 1.6d) passes all five: the bench's twelve runs
pass with a latency of 29 cycles and 1.000 lookups per cycle, lines 99.6% (515 of 517), branches
99.6% (238 of 239), mutants 28 of 30 and 19 of 20 in control logic. The survivors are the three
below: 30 and 111 as numbered there, and 19 drawn now as number 20 (the same change to
``hold_q[2]`` of slice 6). Synthesis keeps the copies apart with the rule that keeps the column
registers apart, which now matches every wire named ``pipeline_rst_n*``; the slice's netlist from
the changed rule is byte for byte the one before.

Surviving mutants
-----------------

The top's mutant check on the frozen RTL left four survivors: 5, 19 and 30 of the 30 drawn over all
modules, and 111 of the 20 drawn in control logic. Each was traced to its place in the check's own
mutated netlist (``mutants/mutated.v``, where mutant *n* is bit *n* of ``signoff_select``). One gets
a new bench check and is now caught. Two are equivalent at every port, and one cannot be told
apart from the design by the simulator that the check uses.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change, as the check gives it
     - What it does
     - Outcome
   * - 5
     - ``rtl/pce_write_engine.sv:57``, bit 0 of ``level`` after the destination branch of
       ``write_edge`` inverted
     - the drain counts from write edge *w* xor 2 for every memory but the two level-0 ones: two
       cycles short at trie levels 1 and 3, the result tables and the rule-set memories, two
       cycles long at levels 2 and 4 and the cross-product table
     - caught by the ``decode`` run's write-spacing check
   * - 19
     - ``rtl/pce_slice_clock_control.sv:46``, ``hold_q[2]`` of slice 6 stuck at 1 inside
       ``hold_q != '0``
     - the comparison that feeds ``enable_q`` is always true, so slice 6's root gate passes every
       edge (the counter itself uses the unmutated comparison of line 37)
     - equivalent at the ports
   * - 111
     - ``rtl/pce_slice_clock_control.sv:46``, ``hold_q != '0`` of slice 4 stuck at 1
     - the same for slice 4
     - equivalent at the ports
   * - 30
     - ``rtl/pce_trie_level.sv:139``, bit 6 of a constant inverted in the group select of source
       level 2, relative length 5 (/19), in slice 1
     - the select's offset becomes 16\ *g* - 64, below bit 0 of the 64-bit bitmap
     - not visible in the check's simulator

Note that mutant 5 does not shorten the drain by one cycle for destination words only, and mutants
19 and 111 do not hold the gate open a few cycles longer: the gate never closes again.

Mutant 5: drain too short for the holding rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Yosys folds every odd return of ``write_edge`` into one ``{level, 1'b1}``, with ``level`` set to 5
for the result tables, 6 for the cross-product table and 7 for the rest, and the mutant inverts bit
0 of ``level`` on the way there. Only the level-0 memories, whose ``level`` is forced to 0 after the
mutated bit, keep their drain. Where the drain is two cycles short (levels 1 and 3, result tables,
rule-set memories), the engine's next ``wr_load`` reaches the slice on the edge at which the
previous word is written. That breaks the holding rule of the slice port
(no write edge on the edge that samples ``wr_load`` or on the one after it), on which the two-cycle
paths from the write holder to the macros rest. The RTL still writes every word correctly, because
a zero-delay macro samples the old holder at that edge, and the slice's assertions on the rule are
not part of the mutant check, which reads the RTL without assertions.

The holding rule gives the top a pace that can be seen at its ports. A slice takes its next
``wr_load`` only after the previous write edge *w* and its next ``wr_commit`` two edges after that,
so its commits lie at least *w* + 3 edges apart, and a repeat write of *N* words cannot end sooner
than (*N* - 1)(*w* + 3) + *w* cycles after its start. The ``decode`` run now writes 256 words of zeros
into each trie level (6, 1 to 4, 7 to 10) and the cross-product table (12) with no keys, in tables
that no walk reaches, and fails if busy falls sooner. The time is taken from the START access to the
first STATUS read with busy 0, which can only be longer than the core's own time.

.. list-table::
   :header-rows: 1

   * - Memory
     - Write edge *w*
     - Least time by the rule
     - Design
     - Mutant 5
   * - 6 (destination level 0)
     - 1
     - 1,021 ns
     - 1,340 ns
     - 1,340 ns
   * - 1, 7 (level 1)
     - 3
     - 1,533 ns
     - 1,860 ns
     - 1,340 ns, fails
   * - 2, 8 (level 2)
     - 5
     - 2,045 ns
     - 2,360 ns
     - 2,880 ns
   * - 3, 9 (level 3)
     - 7
     - 2,557 ns
     - 2,880 ns
     - 2,360 ns, fails
   * - 4, 10 (level 4)
     - 9
     - 3,069 ns
     - 3,400 ns
     - 3,900 ns
   * - 12 (cross-product)
     - 13
     - 4,093 ns
     - 4,420 ns
     - 4,920 ns

The engine leaves one cycle of margin per word (*w* + 4 edges), so a drain shortened by one cycle
still keeps the rule and is not an error. The result tables and rule-set memories are not timed,
because ``decode`` uses words in all of them and a repeat write puts one word everywhere; the
mutant is caught at levels 1 and 3 without them. The check adds 27 us of simulated time to
``decode`` (33 to 60 us, 0.96 to 1.07 s of wall time in the bench check).

Mutants 19 and 111: equivalent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With either mutant the slice's ``enable_q`` is 1 after every edge, so its root gate passes every
edge of ``clk``. We show that the gated slice is then in the same state as the always-clocked one
at every edge after the first core reset has reached the gate, so no port can differ.

Let the top see activity in cycle *a* (a key on ``lookup_valid``, a ``wr_load`` or ``wr_commit`` of
that slice, or ``core_rst_n`` low) and none after it. ``hold_q`` is loaded with 21 at edge *a*, and
the registered enable keeps the gate open up to edge *a* + 22. The original gate first blocks edge
*a* + 23. The column register passes the last activity on at edge *a*, so the slice samples it at
edge *a* + 1. From edge *a* + 2 on, the slice samples ``lk_valid``, ``wr_load`` and ``wr_commit`` at
0 and its ``rst_n`` at 1, and its data inputs (``lk_*``, ``wr_mem``, ``wr_addr``, ``wr_data``) are
constant, because the column registers load them only with a key or a load. Edges *a* + 2 to
*a* + 22, 21 in all, are clocked in both designs with those idle inputs.

The slice is a pipeline without feedback, apart from registers that load only under an enable.
Under idle inputs every valid, strobe, marker and found bit is 0 within 20 edges: ``sv_hit`` of a
key sampled at *a* + 1 is set at *a* + 20, and ``sv_priority`` and ``sv_action`` are reloaded to 0
at *a* + 21. A commit sampled at *a* + 1 writes its last memory at *a* + 16. A reset sampled at
*a* + 1 has cleared every reset flop by *a* + 3. Once those bits are 0, every data register's
enable, every macro's ``ce_in`` and the holder's load are 0, so each further edge leaves every
register and macro unchanged. The state at edge *a* + 22 is therefore a fixed point of the idle
slice, and the edges that only the mutant's gate passes change nothing. When activity comes
back, the original gate opens at exactly the edge at which the slice samples it (that is what the
registered enable is timed for), and both designs go on from equal states with equal inputs. By
induction over the edges, ``sv_*`` of that slice, and so every top port, are equal in every cycle.

Two cases lie outside that induction. Before the power-up reset reaches ``u_core_reset_sync`` (the
first two or three edges), ``enable_q``, ``hold_q`` and the slice start from arbitrary values in
both designs, so the mutant's extra edges give a state that the design can also start in. Flops
without a reset are written before they are read under a valid, and a macro word that changes there
is one that software has not written yet, whose content the interface leaves open. With ``scan_en``
at 1 both gates are open through the test enable, so both designs clock the slice alike.

What the mutants change is power: the slice's clock tree runs while the engine is idle, which the
idle target (15% of full-rate standard-cell power) forbids. That is judged by ``make idle-power``,
not by a bench. The bench cannot check the gate itself, because the gated clocks are not ports, the
check's bench may not reach inside ``dut``, and the mutant check drops assertions. The direction that
matters for function, a gate that closes too early, changes verdicts and writes, and the bench
catches it (``core_reset`` sends keys and writes at the first edges after a reset and after an idle
gap).

Mutant 30: not visible in the simulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Yosys builds the select ``internal_bitmap[GROUP_BITS * internal_group[length] +: GROUP_BITS]`` as a
``$shiftx`` whose 7-bit signed offset is ``{1'b0, internal_group[length], 4'h0}``. The mutant inverts
that constant top bit, so the offset becomes 16\ *g* - 64 and the 16 selected bits lie below bit 0 of
the vector. In the language they read x. Verilator, which runs the mutant check, cuts the offset to
the six bits that address a 64-bit vector and reads ``internal_bitmap[16*g +: 16]``, the same bits as
the design. A stand-alone test of the mutated expression, ``v[$signed({m, g, 4'h0}) +: 16]``, gave
equal values for *m* = 0 and 1 in Verilator 5.046 and ``xxxx`` for *m* = 1 in Icarus. So every bench
run is bit for bit the same with and without the mutant, and no bench can catch it. The mutant is
not equivalent in the four-state sense, but the x it creates comes from a constant that only the
width extension adds, and has no counterpart in the written RTL. The deep cases already give every
slice, for both tries and every prefix length from 0 to 32, a key whose verdict depends on that
prefix (81bbfd8), so a lost /19 in slice 1 that the simulator could show would be caught.

Result
~~~~~~

``signoff run signoff/pce_top.toml --only design,bench,mutants -j 2`` with the new check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1332 s
   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   5,all,caught,test=decode,"rtl/pce_write_engine.sv:57: bit 0 of the value after 'if (memory >= MEM_DST_LEVEL1 && memory < MEM_DST_RESULT) begin' inverted, ..."
   19,all,survived,,"rtl/pce_slice_clock_control.sv:46: u_slice_clock_control.gen_slice[6].hold_q[2] stuck at 1 in 'hold_q != '0', ..."
   30,all,survived,,"rtl/pce_trie_level.sv:139: bit 6 of a constant inverted in 'internal_bitmap[GROUP_BITS * internal_group[length] +: GROUP_BITS]', ..."
   111,control,survived,,"rtl/pce_slice_clock_control.sv:46: 'hold_q != '0' stuck at 1, in the logic of u_slice_clock_control.gen_slice[4].enable_q"

Before, the same check gave 27 of 30 and 19 of 20. The failing run of mutant 5 prints:

.. code-block:: text

   decode: 256 words of memory 1 in 1340.0 ns, the holding rule allows no less than 1533 cycles
   BENCH FAIL decode: 4 errors, the first: 256 words of memory 1 written in 1340.0 ns, fewer than the 1533 cycles that the holding rule allows

``signoff run signoff/pce_slice.toml --only design,bench -j 2`` passes, 15 of 15 items, with every
run of the bench. The slice's mutant check was not run again: it draws its mutants in ``u_slice0``
only, none of them lies in the write engine or the clock control, and the change adds a check
without removing one.

Slice mutant 105: a lost reset that only a one-cycle reset shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's whole sign-off run of slice-rebuild-3 (signoff 1.6d, runs/release_1_0.rst) passes its
mutant check with 30 of 30 caught over all modules (7 others proved equivalent) and 19 of 20 in
control logic, where the table above, from route-3's run, has 20 of 20. The survivor:

.. code-block:: text

   105,control,survived,,"rtl/pce_trie_level.sv:61: u_destination_trie.g_level[1].u_level.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_source_trie.g_level[2].u_level.read_best_valid"

The check's proof finds the mutant not equivalent (a miter output asserted in frame 94), and every
bench run passes with it. The runs of the slice between route-3 and this one were not read for
their mutant counts, so when the draw first took this mutant is not known.

In the check's mutated netlist (``mutants/mutated.v``, bit 105 of ``signoff_select``) the mutant
turns ``read_best_valid <= rst_n & best_valid_in`` of one trie level into ``read_best_valid <=
best_valid_in``. The register has two uses: the next stage's flag, ``rst_n & read_best_valid``, and
the load enable of the next stage's index, which only that flag makes valid and which is loaded
again at every edge that sets the flag. The register differs from the design only at the first clock
edge of a reset, and only if a result was valid upstream at that edge; at the next edge of the reset
the upstream flags, which the same ``rst_n`` clears, are 0, and the register takes 0 as in the
design. A difference reaches the slice's outputs only if the slice leaves reset at that next edge,
that is after a reset of one cycle at its ``rst_n`` pin. The top cannot give one: ``rst_n`` must be
held low for at least 40 ns (interface specification, Resets), the top's two-flop synchronizer
(``rtl/pce_reset_sync.sv``) passes it to ``core_rst_n`` for at least 39 cycles, and the reset copies
and the slice's own input register keep that length. So the mutant is not visible at the top's ports
under the specification, and no bench of the top can catch it without breaking the reset rule. This
is read from the netlist and the RTL; it was neither proved nor simulated. The bar of 14 of 20 in
control logic is met.
