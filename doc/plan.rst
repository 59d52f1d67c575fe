Loblolly-FF plan
================

Loblolly-FF is the integer future file and reorder-buffer result store of one
out-of-order x86 core that runs two threads. It is built in ASAP7 for a core
clock of 900 MHz. For both threads it holds the future file (the latest
speculative value of each of the 16 integer registers), the architectural file
and every result in a 512-entry reorder buffer. It sustains, every cycle, 16
operand reads with bypass from 6 result buses, 6 result writes and 8
retirements. A mispredict restores one thread's future file from its
architectural file by bulk copy.

The datapath is cut into eight byte slices. Slice s holds byte s of every
register and every result, which also serves x86 partial-register writes. The
slice is hardened once as the partition ``lff_slice`` and placed eight times
under the top ``lff_top`` as ``u_slice0`` (byte 0, west) to ``u_slice7``
(byte 7, east). The top holds everything that is not a byte of data: producer
tags, the youngest-producer check, retire and recovery sequencing, the
register port, memory BIST and the test access port.

The ports, the protocol that the other side keeps and the outcome of every
collision are given in the interface specification. This plan describes how
the design produces them.

Registers and parameters
------------------------

A register has three fields because an x86 partial write covers byte 0 (AL),
byte 1 (AH), bytes 0 and 1 (AX) or the whole register (32-bit writes
zero-extend). Field 0 is byte 0, field 1 is byte 1 and field 2 is bytes 2 to 7.
Slice 0 therefore follows field 0, slice 1 field 1 and slices 2 to 7 field 2.

The package ``lff_pkg`` holds the widths and the sizing parameter
``BYPASS_DEPTH`` (D). D is the number of result ages forwarded to a read after
the future file has been read, and it may be 2, 3 or 4. The first synthesis of
both levels counted about 112,600 cells in all at D = 2, 119,300 at D = 3 and
124,000 at D = 4. D is therefore 4, the value nearest the planned 190,000
cells, and a read registered at Q0 forwards the results registered up to
V = Q0 + 2. Every module takes D from the package, so every slice copy is
identical.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Contents
   * - slice
     - result stages
     - four registers (stages 0 to 3) of each of the six result bytes, each
       with its own valid bit
   * - slice
     - future file
     - 2 threads x 16 registers x 8 bits, written by six result buses, the
       recovery copy and the register port
   * - slice
     - operand path
     - 16 read multiplexers of 32 entries, bypass multiplexers and the
       operand registers at the south edge
   * - slice
     - architectural file
     - 2 x 16 x 8 bits, with eight retire write ports and the register port,
       and the source of the recovery copy
   * - slice
     - ROB store
     - six ``lff_sram_64x64``, write mask, per-entry bus select and the BIST
       compare
   * - top
     - tag table
     - producer tag and pending bit of each thread, register and field, with
       the dispatch update, the youngest-producer check and the flush clear
   * - top
     - read control
     - group dependencies, operand status, bypass selects and future-file
       read addresses
   * - top
     - write control
     - result control pipeline, future-file and SRAM write enables
   * - top
     - retire control
     - retire and recovery sequencing, architectural-file write enables
   * - top
     - register port
     - ``rp_clk`` side, synchronizers and the core-side access
   * - top
     - BIST and TAP
     - March engine, TAP controller and its data registers, reset
       synchronizers

The SRAM is ``fakeregfile_64x64`` (64 rows of 64 bits, separate read and write
clocks, bit write mask), wrapped as ``lff_sram_64x64``. Both of its clocks are
``clk``. The kit's behavioural model has other ports and ORs its writes, so the
project keeps its own model, written from the pins of the macro's LEF and
Liberty. In that model a read and a masked write of one row at one edge return
the old row, and the read data are unknown after a rising ``rclk`` with
``ren_in`` low. Every BIST result rests on this model.

Clock gates (``ICGx1_ASAP7_75t_L``), synchronizers (two flip-flops), the SRAM
and the flip-flop with asynchronous clear (``DFFASRHQNx1_ASAP7_75t_L``) are
instantiated only through their wrappers.

Pipelines
---------

Edges are counted from the edge that registers an input. A dispatch group is
registered at Q0, a result at E0, a retire group at G0 and a flush at F0.

Producer tags
~~~~~~~~~~~~~

The tag table holds a 9-bit producer tag and a pending bit for each of 2 x 16
x 3 fields. A dispatch group registered at Q0 writes the table at Q1, the
youngest micro-op winning where several write one field. The result check
compares the result tag with the table as it stands after E1 and clears the
pending bit at E2 on a match. A dispatch that sets the same field at E2 keeps
its tag and pending bit, and the matching result still writes the future file.
A flush clears the pending bits of its thread at F0+3. ``rst_n`` clears every
pending bit.

Result write
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 42 43

   * - Cycle
     - Top
     - Slice
   * - edge E0
     - control fields (valid, thread, register, fields, tag) registered in the
       north strip
     - data byte registered in result stage 0 near the south edge
   * - E0 to E1
     - table lookup, corrected for the dispatch and flush updates that land
       at E1, and tag compare
     - stage 0 moves to stage 1 at E1
   * - E1 to E2
     - per-field matches drive ``ff_we``, ``ff_thread`` and ``ff_reg`` and the
       SRAM write (``sram_we`` by field cover, row ``tag[8:3]``, one-hot lane
       ``tag[2:0]``) from one register copy per slice column
     - stage 1 byte on the future-file and SRAM write data
   * - edge E2
     - pending clear, unless a dispatch sets the field at E2
     - future file and SRAM written

The SRAM write is not gated by the youngest-producer check, because the
reorder buffer must hold every result, superseded ones included. Both writes
land at E2, so the future file holds a result two cycles after it is
registered at the south edge, and bypass covers it until then.

Operand read
~~~~~~~~~~~~

A read registered at Q0 gives a registered operand at Q3.

.. list-table::
   :header-rows: 1
   :widths: 15 42 43

   * - Cycle
     - Top
     - Slice
   * - A (Q0 to Q1)
     - reads pending bits and tags of every source field, and finds producers
       among the older micro-ops of the same group
     - reads its byte of the future file into ``rd_byte``
   * - B (Q1 to Q2)
     - compares every pending tag with the result tags of ages Q0-1 to V
       (for D = 4, ages Q0-1 to Q1), and registers the selects at Q2, one copy
       per slice column. For D = 4 also qualifies the result that arrives at
       Q2 from the result ports
     - holds the byte
   * - C (Q2 to Q3)
     - for D = 4 compares the tag of the age Q2 result and drives the hits to
       the slices as ``byp_late``. Registers ``opnd_valid``, ``opnd_ready``,
       ``opnd_owed`` and ``opnd_tag`` at Q3
     - ``byp_sel`` picks the future-file byte or one result stage byte early
       in the cycle, a ``byp_late`` bit replaces it with a stage 0 byte, and
       the byte is registered at Q3 as ``opnd_data``

The future file read in cycle A holds every result registered at Q0-2 or
earlier. The read then forwards the results registered from Q0-1 up to the
visibility edge V = Q0 + D - 2, which is Q0 for D = 2, Q1 for D = 3 and Q2 for
D = 4. A field whose producer's result comes after V is returned as owed, and
the scheduler takes the value from the result bus.

The age Q0-1 is forwarded at every depth because its future-file write lands at
Q0+1, after the read. Forwarding also serves a reader that is older than a
writer of the same register in its own group. That writer's tag reaches the
table at Q1, so an older producer's result registered at Q0 or later fails the
check and never reaches the future file. The reader gets it by forwarding up
to V and from the result bus after that.

During cycle C result stage k holds the result registered at Q2-k, so the age
a (registered at Q0-1+a) is in stage 3-a. Four stages serve every depth. The
select ``byp_sel`` is ``1 + 6a + b`` for age a on bus b and 0 for the
future-file byte. At D = 4 it codes only the ages up to Q1, and the age Q2,
which is in stage 0, is selected by bit ``6i + b`` of ``byp_late`` for lane i.

At D = 4 the result of age Q2 is registered at Q2, the edge that starts cycle
C, so its compare cannot move into cycle B. Everything that does not depend on
its tag is prepared in cycle B instead: the owed bits left after the earlier
ages, and for each bus and field whether the arriving result is valid, has a
destination, belongs to the group's thread and writes the field. The tag is
registered at Q2 in one copy for each field class, beside that class's
compare logic, and cycle C compares only the 9-bit tag. The hits go to the
slices unregistered, field 0 to slice 0, field 1 to slice 1 and field 2 to
slices 2 to 7. In the slice ``byp_late`` passes only the and-or in front of
the operand register, while the early select from ``byp_sel`` is decoded at
the start of the cycle.

Each field has its own owed bit and producer tag. A reader of RAX whose field 0
is owed by a younger ``mov al`` and whose fields 1 and 2 are owed by an older
load gets both tags, and the scheduler collects each byte from the bus that
carries it.

Retire
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 42 43

   * - Cycle
     - Top
     - Slice
   * - edge G0
     - retire group registered
     -
   * - G0 to G1
     - drives ``sram_re`` and ``sram_raddr`` to all six SRAMs of every slice
       (shared with the BIST engine)
     -
   * - edge G1
     - registers ``ret_we`` per slice by field cover, ``ret_thread``,
       ``ret_reg`` and ``ret_bus``
     - the six SRAMs read the row
   * - G1 to G2
     -
     - entry e takes lane e of SRAM ``ret_bus[e]``, eight write ports into
       the architectural file, the youngest entry winning
   * - edge G2
     -
     - architectural file written

A retiring entry must have its result registered at least three edges before
the group (E0 + 3 <= G0), so its SRAM write is two edges ahead of the read.
Rows are reused, and a later result to the same tag overwrites only its lane.

Recovery
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Action
   * - F0
     - flush registered in the top
   * - F0+2
     - retire groups registered at or before F0 have written the
       architectural file. ``copy_valid`` and ``copy_thread`` are registered.
   * - F0+3
     - every future-file register of the thread takes its architectural
       value, and the thread's pending bits are cleared

A read registered at F0+3 sees the restored state, within the specification's
limit of five cycles from flush to the first read. Results of the flushed
thread registered at or before F0 complete as usual and are superseded by the
copy. Dispatch, results and retire of the other thread go on throughout.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Action
   * - ``rp_clk`` edge R
     - ``rp_req`` first registered high, with ``rp_write``, ``rp_thread``,
       ``rp_reg`` and ``rp_wdata``, which are then held
   * - ``clk`` edges 1 and 2 after R
     - the registered request passes the two-flop synchronizer
   * - ``clk`` edge 3 after R
     - the held request is copied into ``clk``-domain registers
   * - ``clk`` edge 4 after R (X)
     - the access is made, a write into both files, a read into ``rp_rbyte``
       of every slice
   * - X+1
     - read data copied into a ``clk``-domain register, done flag set
   * - ``rp_clk`` edges 1 and 2 after X+1
     - done passes the two-flop synchronizer into ``rp_clk``
   * - ``rp_clk`` edge 3 after X+1
     - ``rp_ack`` rises, ``rp_rdata`` loaded for a read

The request fields cross into ``clk`` as a bundle that is stable while the
synchronized request is high, and the read data cross back in the same way
while done is high. The core side clears done once the synchronized request is
low, and ``rp_ack`` follows it down.

Memory BIST
-----------

One engine in the top drives all 48 SRAMs in parallel through the slice ports,
at speed on ``clk``. It runs only with the core idle and leaves the ROB
contents undefined. Each step reads a row and writes the same row at one edge,
and the read returns the row as it was before the write. The read data are
compared in the cycle after the read edge (``bist_check``). The lanes are the
eight bytes of a row, and even lanes are 0, 2, 4 and 6.

.. list-table:: March elements
   :header-rows: 1
   :widths: 10 12 38 40

   * - Element
     - Rows
     - Read, expecting
     - Write
   * - M0
     - 0 to 63
     -
     - 0 to every lane
   * - M1
     - 0 to 63
     - every lane 0
     - 1 to even lanes (mask 8'h55)
   * - M2
     - 0 to 63
     - even lanes 1, odd lanes 0
     - 1 to odd lanes (mask 8'hAA)
   * - M3
     - 63 to 0
     - every lane 1
     - 0 to even lanes (mask 8'h55)
   * - M4
     - 63 to 0
     - even lanes 0, odd lanes 1
     - 0 to odd lanes (mask 8'hAA)
   * - M5
     - 0 to 63
     - every lane 0
     -

The six elements take 384 steps. The half-row masks exercise the write mask, so
a write that ignores its mask or ORs into the row fails M2 or M4.

The start bit lives in the ``tck`` domain and is cleared asynchronously by
``trst_n``. It is synchronized into ``clk``, and its rising edge sets the
``clk``-domain BIST enable, which ``rst_n`` resets. The functional mode
therefore never depends on ``tck``. The status is done, sticky until the next
start, and 48 sticky fail flags (slice s, SRAM b at index 6s + b). Done is
synchronized into ``tck``, and the fail flags are captured only while the
synchronized done is high, so they are stable when sampled.

Test access port
----------------

The TAP follows IEEE 1149.1 without a boundary-scan register. Its state
register on the rising edge of ``tck``, and its instruction register, the BIST
start bit and the TDO flip-flop on the falling edge, are ``lff_async_flop``
instances (the kit's ``DFFASRHQNx1`` with a scan multiplexer in front), cleared
by ``trst_n`` also with ``tck`` stopped. As IEEE 1149.1 requires, the
instruction register takes the shifted instruction on the falling edge in
Update-IR (and IDCODE on the falling edges in Test-Logic-Reset), and the start
bit takes the shifted bit on the falling edge in Update-DR, so a start bit set
before ``tck`` stops low starts BIST. The cleared TDO flip-flop holds ``tdo`` at 0.
``test_mode`` holds ``trst_n`` inactive during scan.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Instruction
     - Code
     - Register
   * - IDCODE
     - 4'b0001
     - 32'h14C46001 (version 1, part 16'h4C46, manufacturer left at 0 for
       chip integration)
   * - BIST_CTRL
     - 4'b0100
     - start bit
   * - BIST_STATUS
     - 4'b0101
     - done and the 48 fail flags
   * - BYPASS
     - 4'b1111
     - every other code also selects it

Resets
------

Each clock domain has its own active-low reset. ASAP7's scan flip-flops have no
asynchronous reset, so ``rst_n`` and ``rp_rst_n`` act synchronously after a
two-flop synchronizer in their own domain, with the clock running. The core
reset then passes a distribution register, with one copy for each slice
column. ``core_ready`` is loaded from the synchronizer in parallel with it. In
scan test, ``test_mode`` bypasses both synchronizers. The distribution
registers then load ``rst_n`` and ``rp_rst_n`` directly, so ``core_ready``
follows ``rst_n`` one ``clk`` edge later and ``rp_ack`` is cleared at the second
``rp_clk`` edge that samples ``rp_rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Other domains
   * - ``rst_n``
     - pending bits, both files, every valid bit, the core side of the
       register port and the BIST state. The SRAM contents stay but are dead.
     - The register port keeps its request and waits. The TAP runs.
   * - ``rp_rst_n``
     - the registered request, ``rp_ack`` and the ``rp_clk``-side state.
       ``rp_rdata`` keeps its value.
     - The core runs on and clears its done flag when it sees the request
       low.
   * - ``trst_n``
     - TAP state (Test-Logic-Reset), instruction register (IDCODE), the
       BIST start bit and the TDO flip-flop (``tdo`` at 0), asynchronously
     - The core and register port run on. A running BIST completes.

The outcome at the ports, mid-traffic and at the first access after each
reset, is given in the interface specification, section Resets.

Scan
----

Every flip-flop outside the SRAMs is on a scan chain, and chains are formed by
clock domain. The flow swaps the flip-flops for scan flip-flops after the
floorplan and stitches the chains by location after the first global
placement. The RTL of both levels ties ``scan_out`` low, and the stitch
replaces each tie by the last flip-flop of its chain. The chains of a slice
pass through the top unchanged, from ``scan_in[4s+c]`` to the slice's
``scan_in[c]`` and from its ``scan_out[c]`` to ``scan_out[4s+c]``.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 20 16

   * - Chains
     - Ports
     - Flip-flops
     - Shift cycles
     - Inverted
   * - slice s, ``clk``
     - 4s to 4s+3
     - 288
     - 288
     - no
   * - top, ``clk``
     - 32 to 34
     - 1,688
     - 1,688
     - no
   * - top, ``clk``
     - 35
     - 1,689
     - 1,689
     - yes
   * - top, ``rp_clk``
     - 36
     - 141
     - 141
     - yes
   * - top, ``tck``
     - 37
     - 65
     - 64
     - yes

The lengths are those of the design at D = 4, and the chains of one
clock must stay within one flip-flop of each other. Each clock's flip-flops
are split from west to east into as many regions of equal count as the clock
has chains, and each region is ordered in a serpentine of lanes along its
longer side.

The kit's scan flip-flop (``SDFH``) has only an inverted output, so every stage
inverts and a chain of odd length returns its input inverted. The TAP's
asynchronously cleared flip-flops (``DFFASRHQNx1``) have no scan twin. Each
gets a multiplexer in front of D, selected by ``scan_en``, and goes on the
``tck`` chain. The kit has no multiplexer cell, so it is an ``AO22`` fed with
``scan_en`` and its complement. The six flip-flops on the falling edge of
``tck`` (TDO, the start bit and the four instruction bits) stand last on its
chain. The first of them takes its bit in the same cycle as the rising-edge
flip-flop before it, so the six add an inversion each but only five shift
cycles. No chain may end on the first stage of a synchronizer, because the
crossing check would then see that stage drive a port.

In scan, ``test_mode`` holds the SRAM enables low and the TAP out of reset, and
every clock gate takes ``scan_en`` on its test enable. ``scan_en`` gets its own
buffer tree. Every chain is flushed in a gate-level simulation of the placed
netlists of both levels (``make scan-sim``) with ``scan_en`` and ``test_mode``
high, where a random pattern must come out after the chain's shift cycles with
the chain's polarity.

Clock gating
------------

Every register bank is gated by its stage valid or write enable, pipeline
stages and port input registers included. Only the valid bits and single-cycle
enables, the synchronizers, ``core_ready``, the TAP and a few control
flip-flops run free. This keeps an idle block (both threads stalled, clock
running, random data on the ports with valid low) within the specification's
limit of 15% of peak standard-cell power.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bank
     - Enable
   * - dispatch, retire and flush input registers
     - ``disp_valid``, ``ret_valid``, ``flush_valid``
   * - result control registers, bus b
     - ``res_valid[b]``
   * - result stage k of bus b (slice)
     - valid bit of stage k-1, or ``res_valid[b]`` for stage 0
   * - tag table entry
     - its own write enable
   * - future-file and architectural-file byte (slice)
     - any write to that register byte, or the core reset
   * - read, hold and operand registers of lane i (slice and top)
     - lane valid of that stage, or the core reset for the top's operand
       status
   * - BIST fail flags (slice)
     - ``bist_check``, ``bist_clear`` or the core reset
   * - per-column enables and valid bits (``ff_we``, ``sram_we``,
       ``sram_re``, ``ret_we``, ``copy_valid``, ``rd_valid``, ``rp_we``,
       ``rp_re``, ``bist_active``, ``bist_check``, ``bist_clear``)
     - none, they run free
   * - per-column data fields (threads, registers, rows, masks,
       ``byp_sel``)
     - the valid of the operation they carry
   * - register-port holding and read-data registers
     - request registered, read done
   * - BIST engine
     - BIST enable

An enable or valid bit behind a gate would keep its value after its cycle and
act again at every later edge, so these run free and fall in the cycle after
their operation. ``byp_late`` has no register of its own and acts only on
operand registers clocked by the lane valid of cycle C. Every bank with a reset
value also opens its gate while the core reset is asserted, because a bank
gated by its valid alone is never clocked between power-up and its first
operation and would stay unknown.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Clock
     - func
     - mbist
     - shift
     - Relation
   * - ``clk``
     - 1.111 ns
     - 1.111 ns
     - 10 ns
     - core clock, both SRAM clocks
   * - ``rp_clk``
     - 5 ns
     - 5 ns
     - 10 ns
     - asynchronous to ``clk``
   * - ``tck``
     - 20 ns
     - 20 ns
     - 10 ns
     - asynchronous to ``clk`` and ``rp_clk``

In func the BIST engine is idle and ``scan_en`` and ``test_mode`` are low. The
mbist mode is the same circuit with the engine driving the SRAMs at speed. In
shift ``scan_en`` and ``test_mode`` are high and the chains shift.

The three clocks are timed as asynchronous groups. Every crossing goes through
``lff_sync`` (the register-port request and done, the BIST start and the BIST
done), and the multi-bit values beside them are held stable by their
handshake. ``trst_n`` has its own reset-crossing entry. Scan shift runs at
100 MHz on every scan clock, ``tck`` included, whose chain holds the TAP's
own flip-flops; outside scan shift ``tck`` runs at 20 ns.

Setup uncertainty is 33 ps and hold uncertainty 8 ps on every clock. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. SLVT cells are
limited to 25% of the cells and LVT is unrestricted. The SRAM has only a
typical timing view. Its slow and fast views are made at build time by scaling
the typical delays and constraints by the SS/TT and FF/TT ratios measured on
the kit's standard cells, and a 10% derate is applied on top. Slack through an
SRAM is therefore an estimate.

Floorplan
---------

The die is a rectangle of about 3:1. The eight slices stand side by side as
columns, byte 0 at the west, with channels of at most 10 um between them
(8.64 um as built). The top logic fills a north strip across the whole width, so
that its fanout to the eight slices is short and the same for every column.
The register port sits at the east end of the strip and the TAP and BIST
control at its west end. The compare logic of each field class is placed above
its own columns (field 0 over slice 0, field 1 over slice 1, field 2 over
slices 2 to 7), which also shortens the strip's east-west wiring.

Inside a slice the data flow runs north to south. Control from the top enters
at the north edge. The six SRAMs sit in the northern part in two rows of three,
mirrored so that their pin edges (all pins on the west edge, on M4) face shared
pin channels. The architectural file lies between the SRAMs and the future
file. The future file, the read and bypass multiplexers and the operand
registers fill the southern part, next to the south pins where ``res_valid``,
``res_data`` and ``opnd_data`` enter and leave.

Slices route on M1 to M6 and have their supply pins on M6. The top routes on
M1 to M7 and uses M7 over the slices for its north-south wires (result control
going north, operand status going south). M8 and M9 carry only power.

Sizes
~~~~~

The sizes below are the estimates of the first floorplan, beside the outline
that the first synthesis and routing gave and that was frozen with the RTL.
Where a level was off its estimate, the slice size and the strip height were
recomputed from the counted cells, never padded or cut. The derivation of the
built outline is in the floorplan document.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Item
     - Estimate
     - As built
   * - slice cells
     - 22,000 cells at about 0.11 um\ :sup:`2` each, 2,400 um\ :sup:`2`
     - 10,243 cells, 1,638 um\ :sup:`2` as placed
   * - slice SRAMs
     - 6 x 8.36 um x 28 um = 1,404 um\ :sup:`2`
     - the same
   * - slice core at 48% utilization
     - (2,400 + 1,404) / 0.48 = 7,926 um\ :sup:`2`, about 56 um x 142 um
     - 56.16 um x 114.48 um at 47.8%, die 58.32 um x 116.64 um
   * - channels
     - 6 um
     - 8.64 um
   * - north strip
     - 30 um
     - 54.0 um, set by its east-west wiring for about 41,900 cells
   * - die width
     - 8 x 56 + 7 x 6 = 490 um, about 500 um with the pin margins
     - 533.952 um
   * - die height
     - 142 um of slice + 30 um of strip, about 175 um with the margins
     - 177.66 um
   * - aspect ratio
     - 500 / 175 = 2.9
     - 3.01

The slice's 48% starting utilization counts cells, taps and macros over the
core and fixes the outline at RTL freeze. The six SRAMs take 25 um of the
slice's 56 um width in each row and 56 um of its 142 um height, which leaves
the southern 86 um to the files and the operand path. In the built core of
56.16 um x 114.48 um they take 59 um of the height, which leaves 55 um.

A count of the planned function gives about 15,000 cells a slice and 30,000 to
35,000 for the top (the per-field tag compares dominate), against the
estimates of 22,000 and 14,000. At that count a 20 um strip would be 52% to 60%
full and would need about 650 east-west wires against about 640 usable tracks.
The strip is therefore planned at 30 um, where the same logic fills 35% to 40%
and the tracks grow to about 960.

South pins
~~~~~~~~~~

Each slice's 176 data pins (48 ``res_data`` and 128 ``opnd_data``) sit in its
own 56 um stretch. At two tracks a pin on M5 (48 nm pitch) the stretch offers
583 slots, so it is 30% full. The 626 control pins of the south edge
(114 for results and 512 for operands) stand in the seven channels. On M5 and
M7 at two tracks a pin, a 6 um channel offers 62 + 46 = 108 slots, 756 in all,
so the channels are 83% full. If the pins or their escape to M7 do not route,
the channels are widened towards their 10 um limit (1,274 slots, 49%). As
built, each slice's 182 south pins span 43.7 um of its 58.32 um stretch, and
the 8.64 um channels offer 90 M5 and 44 M7 places each, since two M7 strap
pairs cross every channel. They hold 88 to 95 control pins each (floorplan
document, section Top). The
``res_valid`` pins sit in the middle channel, between slices 3 and 4, because
they enable result stage 0 in all eight slices without a register on the way.

Timing across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - result control, south pins to the north strip
     - The 45% input budget leaves 1.111 ns x 0.55 - 33 ps = 578 ps for about
       150 um on M7 and the capture register's setup.
   * - ``res_valid`` to stage 0 of every slice
     - The same 578 ps for up to about 250 um along the south edge, ending at
       a clock-gate enable.
   * - dispatch, north pins to the strip
     - 1.111 ns x 0.60 - 33 ps = 633 ps for a short path.
   * - retire and flush, north pins to the strip
     - 1.111 ns x 0.50 - 33 ps = 522 ps for a short path.
   * - operands, operand registers to the south pins
     - 578 ps from the clock edge, for registers placed next to the pins.
   * - cycle-C select, strip register to the bypass multiplexer
     - 1.111 ns - 33 ps = 1,078 ps for about 140 um down the column, the
       multiplexer and the operand register's setup.
   * - age Q2 select (D = 4), tag copy in the strip to the operand register
     - The same 1,078 ps for the 9-bit compare, the fan-out to the columns of
       its field class, the same trip down the column, one and-or and the
       operand register's setup.
   * - retire read, SRAM to the architectural file
     - The typical 218 ps read with its 10% derate takes 240 ps, which leaves
       838 ps for the six-to-one select, the eight-port write and setup. The
       slow view lengthens the read by the measured SS/TT ratio.
   * - register-port pins
     - 5 ns x 0.55 - 33 ps = 2,717 ps on ``rp_clk``.

On the routed top of run top route 8 every one of these paths met its budget
at SS with 5% OCV, although several are longer than the table assumes. The
dispatch and retire inputs reach column registers over the westmost and
eastmost slices, and each bit fans out to eight copies: ``disp_valid`` to ``column[7]`` had +71.0 ps,
``ret_row`` and ``ret_valid`` to ``column[0]`` +100.0 ps and +86.1 ps. The
operand status registers of lanes 8 to 15 stand in the strip well away from
their pins in the east channels, and ``opnd_owed``, ``opnd_tag``,
``opnd_ready`` and ``opnd_valid`` had +146.6 to +168.2 ps. The result
control inputs had +80.1 ps (``res_dst_reg``), ``res_valid`` +80.9 ps, and
the cycle-C selects +99.7 ps (``byp_sel``) and +66.3 ps (``byp_late``) at
the slice pins.

Write enables and selects that go to all eight slices come from one register
copy per column, placed in the strip above the column, to keep their fanout
and wire short. ``byp_late`` is the exception, because it carries the compare
of cycle C itself. The SRAM inputs have 50 ps of hold in the typical view, so
hold buffers are expected at the SRAM pins.

Power grid
----------

Supply enters at bumps on a 50 um pitch, VDD and VSS alternating along every
row and column, across the whole outline. The bump plan is drawn from the final
outline: the built die of 533.952 um x 177.66 um holds 11 x 4 bumps, as many
as keep a whole 16 um pad on the die. M9 and M8
form a mesh under the bumps, and M7 straps bring it down onto the slices' M6
supply pins and onto the top's own grid. Each slice has its own grid from M6
down to the M1 rails. The strap pitch and width in the slice are chosen from
the global-route congestion map around the 16-port read and bypass
multiplexers.

The specification limits static IR drop to 3% per rail at 1.25 times the peak
workload's power (both threads at full rate on random data). Static drop is
proportional to current, so the limit at the measured peak power is
3% / 1.25 = 2.4%. The drops of the two levels add along the path from bump to
cell, so the limit is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Path
     - Share of 2.4%
   * - top
     - bumps to slice supply pins and top cells
     - 1.8%
   * - slice
     - slice supply pins to slice cells
     - 0.6%

Each SRAM counts 1.2 mW at full activity, 57.6 mW for all 48, because the
macros have no characterized power. The kit's view carries a placeholder
internal power of its own, so the power analysis reads a copy of that view
made at run time outside the repository without its power groups, and the
1.2 mW is the whole SRAM count. Every power and drop figure that rests on it is
an estimate. IR drop and the idle ratio are measured on the routed top with the
activity of the peak and idle workloads. The grid that meets the limit is the
grid that is routed and timed.
