Loblolly-FF interface specification
===================================

``lff_top`` holds the integer future file, the architectural file and the
reorder-buffer results of one two-thread x86 core. Rename sends it dispatch
groups, the execution units send it results and take operands from it, and the
retire control sends it retire groups and flushes. A register port on its own
clock reads and writes the architectural state, and a test access port runs
the memory BIST. Every interface is valid-qualified and has no back-pressure,
so a transfer may come at every edge.

Conventions
-----------

Every input of an interface is registered at one rising edge of its clock, and
edges are counted from that edge. A dispatch group is registered at Q0, a
result at E0, a retire group at G0 and a flush at F0. "The state after edge N"
is the state held during the cycle from N to N+1. Cycle A runs from Q0 to Q1,
cycle B from Q1 to Q2 and cycle C from Q2 to Q3.

Ports are packed vectors. Lane i of a field that is W bits wide in each lane
occupies bits ``[W*i +: W]``.

A register has three fields so that x86 partial writes can be tracked. A
fields vector is 3 bits wide, and bit f stands for field f. Byte s of a
register belongs to field ``field(s)``, where ``field(0) = 0``,
``field(1) = 1`` and ``field(s) = 2`` for s from 2 to 7. A fields vector
covers byte s when bit ``field(s)`` is set.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 10 15 40

   * - Field
     - Bytes
     - Written by
   * - 0
     - 0
     - AL, AX, EAX, RAX
   * - 1
     - 1
     - AH, AX, EAX, RAX
   * - 2
     - 2 to 7
     - EAX (zero-extended) and RAX

ROB tags are 9 bits wide and are shared by both threads. The row of a tag is
``tag[8:3]`` and its entry (lane) within the row is ``tag[2:0]``. Slice s
holds byte s of every register and every result.

``BYPASS_DEPTH`` (D) is a constant of the package ``lff_pkg``. It may be 2, 3
or 4, and the design is built with D = 4. The visibility edge of a read
registered at Q0 is V = Q0 + D - 2, which is Q0 + 2 at D = 4.

Ports
-----

.. list-table:: Clock, reset and status
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, synchronized inside
   * - ``core_ready``
     - out
     - 1
     - high exactly while the core domain is out of reset

.. list-table:: Dispatch, from rename (micro-op j = 0 to 7 in program order, 7 youngest, and source i = 0 to 15 of micro-op i/2)
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``disp_valid``
     - in
     - 1
     - dispatch group valid
   * - ``disp_thread``
     - in
     - 1
     - thread of the group
   * - ``disp_tag``
     - in
     - 72
     - ROB tag of micro-op j (9 bits)
   * - ``disp_dst_valid``
     - in
     - 8
     - micro-op j writes a register
   * - ``disp_dst_reg``
     - in
     - 32
     - destination register of micro-op j (4 bits)
   * - ``disp_dst_fields``
     - in
     - 24
     - fields written by micro-op j (3 bits)
   * - ``disp_src_valid``
     - in
     - 16
     - source i is read
   * - ``disp_src_reg``
     - in
     - 64
     - register of source i (4 bits)
   * - ``disp_src_fields``
     - in
     - 48
     - fields read by source i (3 bits)

.. list-table:: Retire and flush, from retire control (entry e = 0 to 7 has tag {row, e})
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ret_valid``
     - in
     - 1
     - retire group valid
   * - ``ret_thread``
     - in
     - 1
     - thread of the group
   * - ``ret_row``
     - in
     - 6
     - ROB row of all eight entries
   * - ``ret_entry_valid``
     - in
     - 8
     - entry e retires
   * - ``ret_dst_valid``
     - in
     - 8
     - entry e writes a register
   * - ``ret_dst_reg``
     - in
     - 32
     - register of entry e (4 bits)
   * - ``ret_dst_fields``
     - in
     - 24
     - fields of entry e (3 bits)
   * - ``ret_bus``
     - in
     - 24
     - result bus that produced entry e (3 bits, 0 to 5)
   * - ``flush_valid``
     - in
     - 1
     - flush
   * - ``flush_thread``
     - in
     - 1
     - thread to recover

.. list-table:: Results, from execution (bus b = 0 to 5)
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``res_valid``
     - in
     - 6
     - result on bus b
   * - ``res_thread``
     - in
     - 6
     - its thread
   * - ``res_dst_valid``
     - in
     - 6
     - the result has a destination
   * - ``res_dst_reg``
     - in
     - 24
     - destination register (4 bits)
   * - ``res_dst_fields``
     - in
     - 18
     - fields written (3 bits)
   * - ``res_tag``
     - in
     - 54
     - ROB tag (9 bits)
   * - ``res_data``
     - in
     - 384
     - data (64 bits), byte s of bus b at ``[64*b + 8*s +: 8]``

.. list-table:: Operands, to execution (lane i = source i of the group)
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``opnd_valid``
     - out
     - 16
     - lane i carries an operand
   * - ``opnd_ready``
     - out
     - 16
     - every field read by lane i is in its data
   * - ``opnd_owed``
     - out
     - 48
     - bit 3i+f is set when field f of lane i is read and still owed by its
       producer
   * - ``opnd_tag``
     - out
     - 432
     - bits ``[9*(3*i+f) +: 9]``: producer tag of field f of lane i when
       owed, otherwise 0
   * - ``opnd_data``
     - out
     - 1024
     - data of lane i (64 bits), byte s at ``[64*i + 8*s +: 8]``

.. list-table:: Register port
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rp_clk``
     - in
     - 1
     - register-port clock, asynchronous to ``clk``
   * - ``rp_rst_n``
     - in
     - 1
     - register-port reset, active low, synchronized inside
   * - ``rp_req``
     - in
     - 1
     - four-phase request
   * - ``rp_ack``
     - out
     - 1
     - acknowledge
   * - ``rp_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``rp_thread``
     - in
     - 1
     - thread
   * - ``rp_reg``
     - in
     - 4
     - register
   * - ``rp_wdata``
     - in
     - 64
     - write data
   * - ``rp_rdata``
     - out
     - 64
     - read data, valid while ``rp_ack`` is high after a read

.. list-table:: Test access and scan
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - IEEE 1149.1 test clock, mode select and data in
   * - ``trst_n``
     - in
     - 1
     - IEEE 1149.1 test reset, active low, asynchronous
   * - ``tdo``
     - out
     - 1
     - IEEE 1149.1 data out
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode, which bypasses the reset synchronizers, holds
       ``trst_n`` inactive and holds the SRAM enables low
   * - ``scan_in``
     - in
     - 38
     - chain inputs, numbered as in the scan chain table
   * - ``scan_out``
     - out
     - 38
     - chain outputs, tied low in the RTL until the chains are stitched

.. list-table:: Scan chain numbering
   :header-rows: 1
   :widths: 20 40 20

   * - Index
     - Chain
     - Clock
   * - 4s + c (0 to 31)
     - chain c (0 to 3) of slice s
     - ``clk``
   * - 32 to 35
     - top chains 0 to 3
     - ``clk``
   * - 36
     - register-port chain
     - ``rp_clk``
   * - 37
     - test access port chain
     - ``tck``

Transfers
---------

.. list-table:: Transfer timing
   :header-rows: 1
   :widths: 35 15 50

   * - Transfer
     - Registered
     - Takes effect
   * - dispatch, destinations
     - Q0
     - tag table at Q1
   * - dispatch, source i
     - Q0
     - operand lane i at Q3
   * - result, future file
     - E0
     - at E2, only for fields that match their producer tag
   * - result, ROB
     - E0
     - SRAM of its bus at E2
   * - retire group
     - G0
     - architectural file at G2
   * - flush
     - F0
     - future file of the thread restored and its pending bits cleared at F0+3
   * - register-port access
     - R (``rp_clk``)
     - at the fourth rising ``clk`` edge after R, called X

Dispatch and producer tags
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each thread t, register r and field f the block keeps a producer tag
``tag[t][r][f]`` and a pending bit ``pending[t][r][f]``. A dispatch group
registered at Q0 with ``disp_valid`` sets, for every micro-op j with
``disp_dst_valid[j]`` and every field f in its destination fields, the tag to
``disp_tag[j]`` and the pending bit at Q1. When several micro-ops of a group
write one field, the youngest (highest j) sets it.

A pending bit is cleared only by a result whose tag equals the stored tag
(the result check below), by a flush of its thread, or by ``rst_n``.

Results
~~~~~~~

A result on bus b registered at E0 with ``res_valid[b]`` and
``res_dst_valid[b]`` is checked field by field, with t its thread and r its
register. Field f in its destination fields matches when, in the table after
edge E1, ``pending[t][r][f]`` is set and ``tag[t][r][f]`` equals ``res_tag``.
For every matching field the future-file bytes of that field of (t, r) take the
result's bytes at E2, and the pending bit is cleared at E2. A dispatch that
sets the same field at E2 wins over the clear, so the new tag and its pending
bit stay, while the future-file write still takes place.

The same result is written at E2 into the ROB SRAM of bus b, at row
``res_tag[8:3]`` and lane ``res_tag[2:0]``, in every slice whose byte its
fields cover. This write does not depend on the result check, so the ROB holds
every result, superseded ones included. Other lanes of the row keep their
contents. A result without ``res_dst_valid`` changes nothing.

Operand read
~~~~~~~~~~~~

A source i with ``disp_src_valid[i]`` in a group accepted at Q0 gives lane i
of the ``opnd_`` outputs at Q3. Let t be the group's thread, r the source
register and j = i/2 its micro-op. For each field f that the source reads, the
producer is found as follows:

#. If an older micro-op k < j of the same group has ``disp_dst_valid[k]``,
   destination r and field f in its destination fields, the youngest such k is
   the producer. The field is pending with tag ``disp_tag[k]``.
#. Otherwise the field takes ``pending[t][r][f]`` and ``tag[t][r][f]`` from
   the table after edge Q0.

A pending field is forwarded when a result with ``res_valid``,
``res_dst_valid``, thread t, a tag equal to the producer tag and field f in
its destination fields was registered at an edge from Q0-1 to V inclusive.

.. list-table:: Forwarded result ages
   :header-rows: 1
   :widths: 20 40 20

   * - ``BYPASS_DEPTH``
     - Results forwarded, registered at
     - V
   * - 2
     - Q0-1 and Q0
     - Q0
   * - 3
     - Q0-1, Q0 and Q1
     - Q1
   * - 4
     - Q0-1, Q0, Q1 and Q2
     - Q2

The future-file bytes used by a read are those held after edge Q0. They
contain every matching result registered at Q0-2 or earlier and every
register-port write and recovery copy made at Q0 or earlier. Seen from the
result, a result registered at E0 reaches the reads of its fields registered
from E0-D+2 to E0+1 by forwarding, and later reads through the future file if
it matched. A read of one of its fields registered at E0-D+1 or earlier gets
the field as owed with the result's tag, and the scheduler takes the value from
the result bus. At D = 2 or 3 such a result can be registered from V+1 to Q2,
before the operand leaves at Q3, so the scheduler keeps the results of those
edges.

.. list-table:: Operand outputs of lane i, registered at Q3
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Value
   * - ``opnd_valid[i]``
     - 1 for every accepted source, 0 otherwise
   * - ``opnd_owed[3i+f]``
     - field f is read, pending and not forwarded
   * - ``opnd_tag`` field f
     - producer tag when owed, otherwise 0
   * - ``opnd_ready[i]``
     - no owed bit of the lane is set
   * - ``opnd_data`` byte s
     - byte s of the forwarded result when field ``field(s)`` is read and
       forwarded, otherwise byte s of the future file of (t, r) after edge Q0

While ``opnd_valid[i]`` is low, every other output of lane i holds its last
value, except around a core reset (section Resets). A ready operand therefore
carries, in every field it reads, the value written by the youngest producer
of that field.

Retire
~~~~~~

A retire group registered at G0 with ``ret_valid`` names row ``ret_row`` of
thread ``ret_thread``. All six SRAMs of every slice read the row at G1. For
each entry e with ``ret_entry_valid[e]`` and ``ret_dst_valid[e]``, byte s of
the architectural register ``ret_dst_reg[e]`` takes lane e of the row read from
SRAM ``ret_bus[e]`` in slice s, for every byte that ``ret_dst_fields[e]``
covers. The architectural file holds the group from G2. When several entries
write one register byte, the highest e wins.

Recovery
~~~~~~~~

A flush of thread t registered at F0 waits until the retire groups registered
at or before F0 have written the architectural file (by F0+2). At F0+3 every
future-file register of thread t takes its architectural value as it stood
after F0+2, and every pending bit of thread t is cleared. Tags keep their
values. A read of thread t registered at F0+3 or later sees the restored state.
Flushes may come at consecutive edges, and each copy takes place at its own
F0+3.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``rp_clk``. Let R be the
``rp_clk`` edge at which ``rp_req`` is first registered high. ``rp_write``,
``rp_thread``, ``rp_reg`` and ``rp_wdata`` are registered at R. The request is
synchronized into ``clk``, and the access is made at X, the fourth rising
``clk`` edge after R.

- A write at X sets all eight bytes of (``rp_thread``, ``rp_reg``) in both the
  architectural file and the future file to ``rp_wdata``. Tags and pending bits
  are not changed, so a later matching result still writes the future file.
- A read at X returns the architectural register as it stood before the
  writes of edge X. The future file is never read by the register port.

The access is complete at X+1. ``rp_ack`` rises at the third rising ``rp_clk``
edge after ``clk`` edge X+1, and for a read ``rp_rdata`` is loaded at the same
edge. ``rp_rdata`` then holds until the next read completes, so a write leaves
it unchanged. After the requester lowers ``rp_req``, ``rp_ack`` falls at the
third ``rp_clk`` edge after the edge that registers ``rp_req`` low.

These edge counts hold for a ``clk`` period of 1.111 ns and an ``rp_clk``
period of 5 ns or more, when every rising ``rp_clk`` edge is at least 277 ps
from every rising ``clk`` edge, as the testbench keeps them. Edges closer than
the resolution window of a synchronizer's first flip-flop can move X one
``clk`` edge later, or ``rp_ack`` one ``rp_clk`` edge later. The access is
still made once.

A core reset during a handshake does not make an access twice and does not
stop the handshake. Let C be the edge at which ``core_ready`` falls and k the
first edge at which ``rst_n`` is sampled high (section Resets). An access whose
X is at or before C is made as usual. No access is made from C+1 to k+3, so
k+4 is the first edge at which an access can be made after the reset.

.. list-table:: Register-port handshake and a core reset
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Outcome
   * - Write made at X, at or before C
     - Not made again. The reset clears the register with both files, so it
       reads 0 after the reset. ``rp_ack`` rises once, at the edge stated
       above, and stays high until the requester lowers ``rp_req``, also
       while the core domain is in reset.
   * - Read made at X, at or before C
     - Not made again. ``rp_rdata`` is loaded once with the architectural
       register as it stood before X, and ``rp_ack`` rises once as for a
       write.
   * - Request whose X would come after C, also one whose access was started
       but not made by C and one that rises during the reset
     - Made once after the reset, at the later of its own X and k+4. A read
       returns the cleared register (0), and a write sets both cleared files.
       ``rp_ack`` follows that access with the edge count stated above.

After ``rp_ack`` the requester may lower ``rp_req`` during the reset, and
``rp_ack`` then falls as usual.

Protocol rules
--------------

The other side of each interface must keep these rules. The testbench checks
each of them at the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Requirement
   * - P1
     - ``disp_valid``, ``res_valid``, ``ret_valid`` and ``flush_valid`` are
       high at an edge only if ``core_ready`` was high just before that edge.
   * - P2
     - A tag belongs to at most one micro-op in flight, over both threads. A
       micro-op sends at most one result, and two results with one tag are
       never in flight. A micro-op and its result are in flight up to the edge
       that registers its retire group or the flush of its thread, so its tag
       may be dispatched again from the next edge.
   * - P3
     - A result is registered no earlier than the edge that registers the
       dispatch group of its micro-op (E0 >= Q0). It carries the thread,
       destination valid, register and fields with which its micro-op was
       dispatched.
   * - P4
     - Every retiring entry with a destination had its result registered at an
       edge E0 with E0 + 3 <= G0. Its ``ret_dst_reg``, ``ret_dst_fields`` and
       ``ret_bus`` equal the register, fields and bus of that result, and
       ``ret_thread`` equals its thread. Its ``ret_bus`` is never 6 or 7.
       Register, fields and bus of other entries are ignored.
   * - P5
     - After a flush of thread t at F0, no result of a micro-op of thread t
       dispatched before F0 is registered after F0. Rename dispatches no group
       of thread t at F0, F0+1 or F0+2. Retire control sends no retire group of
       thread t after F0 until new micro-ops of t have completed (P4).
   * - P6
     - ``rp_req`` rises only while ``rp_ack`` is low, stays high until
       ``rp_ack`` is high, and then falls. ``rp_write``, ``rp_thread``,
       ``rp_reg`` and ``rp_wdata`` are stable while ``rp_req`` is high.
   * - P7
     - BIST is started only with no micro-op in flight. No dispatch, result,
       retire or flush comes from the Update-DR that sets the start bit until
       BIST_STATUS shows done.
       After BIST a retire group names only entries whose results were
       registered after done.
   * - P8
     - ``scan_en`` and ``test_mode`` are low outside scan test.
   * - P9
     - ``rst_n`` is held low for at least four ``clk`` edges and ``rp_rst_n``
       for at least four ``rp_clk`` edges. ``trst_n`` is asserted at power-up.

Collisions
----------

These are the cases in which two requests meet on one address or resource,
with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Result write and retire read of one SRAM row at one edge
     - The read returns the row as it was before the write. P4 puts the
       write of a retiring entry at least two edges before its read, so the
       retiring lanes are not affected.
   * - Results on two buses to one row at one edge
     - Each bus has its own SRAM, so both are written.
   * - A later result to a reused tag
     - Its lane is overwritten and the other lanes of the row are kept.
   * - Two results to one future-file byte at one edge
     - At most one can match (P2), so at most one writes.
   * - Two micro-ops of one group writing one field
     - The youngest sets the tag.
   * - Two entries of one retire group writing one register byte
     - The highest entry wins.
   * - Dispatch to the same thread, register and field registered at E1 of a
       result, so that its table update and the pending clear both land at E2
     - The check uses the table after E1, so the result matches its own tag
       and writes the future file at E2. The dispatch keeps its new tag and
       pending bit. A reader in that group older than the new producer sees
       the result forwarded. A reader younger than it, or in the next group,
       sees the field owed with the new tag.
   * - Dispatch to the same thread, register and field registered at E0 of a
       result
     - The table after E1 holds the new tag, so the result does not match and
       does not write the future file. A reader in the group older than the new
       producer sees the result forwarded (age Q0).
   * - Register-port write at X against a retire write, a recovery copy or a
       result write of the same register at X
     - The register port wins in both files, in all eight bytes. Other
       registers take their writes as usual.
   * - Register-port read at X against writes at X
     - The read returns the value before the writes of X.
   * - Register-port write against an operand read of the register
     - Reads registered at X or later find the written value in the future
       file. Reads registered before X do not.
   * - Register-port write at X against a flush of the thread
     - Writes take effect in edge order. With X at or before F0+2 the copy
       carries the architectural value after F0+2, which holds the written
       value unless a retire write of that register lands later. With
       X = F0+3 the register port wins over the copy. With X after F0+3 the
       write lands on the restored state.
   * - Flush of thread t against retire groups of t
     - Groups registered at or before F0 are in the copy. None come after F0
       (P5). Retire groups of the other thread are not affected.
   * - Flush of thread t against dispatch
     - The other thread dispatches throughout. A group of thread t registered
       at F0+3 reads the restored future file, and its fields are pending only
       through producers within the group.
   * - Flush of thread t against results of t
     - Results registered at or before F0 are checked and written as usual
       (future file by F0+2, ROB at E2) and are superseded in the future
       file by the copy.
   * - Flush of thread t against operand reads of t in flight
     - Reads registered before F0 are delivered from the state before the
       flush.
   * - Flushes at consecutive edges
     - Each copy is made at its own F0+3, in order.
   * - Register port during BIST
     - Allowed. BIST uses only the SRAMs.

Resets
------

Each clock domain has its own active-low reset. A reset of one domain alone
leaves the other domains running, and no port accepts a transfer while the
logic behind it is in reset.

Core domain
~~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer on ``clk``. If edge k is the first
edge at which ``rst_n`` is sampled high, ``core_ready`` rises at k+2, and the
first transfer is accepted at k+3 (P1). ``core_ready`` falls in the same way
at k+2 when edge k first samples ``rst_n`` low. Let C be the edge at which
``core_ready`` falls.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Outcome
   * - Reads accepted at or before C-3
     - Delivered normally at their Q3.
   * - Reads accepted at C-2, C-1 and C
     - Lost. ``opnd_valid`` is low after every edge from C+1 until the first
       read after the reset is delivered.
   * - Operand status during reset
     - ``opnd_valid``, ``opnd_ready``, ``opnd_owed`` and ``opnd_tag`` are 0.
       ``opnd_data`` is not reset. At C+1 a lane whose read was accepted at
       C-2 can still load ``opnd_data`` while its ``opnd_valid`` is low.
       ``opnd_data`` carries no meaning until the lane's next valid read.
   * - State after reset
     - Every pending bit is clear, both files of both threads are 0 and the
       BIST engine is idle with done and the fail flags clear. SRAM contents
       are kept, but their entries are dead.
   * - Results and retire groups accepted before the reset
     - Their effects are cleared with the files. Their SRAM writes may or may
       not take place.
   * - Register port
     - No access is made while the core domain is in reset. The outcome for a
       handshake under way is given in section Register port.
   * - BIST in progress
     - Stopped, and not resumed when the core domain leaves reset. Done and
       the fail flags are clear.
   * - BIST start bit
     - A start bit that is already high when the core domain leaves reset does
       not start BIST. Only a rising edge of the synchronized start bit while
       the core domain is out of reset starts it.
   * - First dispatch after reset
     - Every field is not pending, so a source reads 0 and is ready unless an
       older micro-op of the group or a forwarded result supplies it.
   * - First result after reset
     - It matches no pending bit unless its micro-op was dispatched after the
       reset, and it is written into its SRAM.
   * - First retire group after reset
     - It may name only entries whose results were registered after the reset
       (P4), so it comes at k+6 at the earliest.
   * - First flush after reset
     - It copies the cleared architectural file at F0+3.

Register-port domain
~~~~~~~~~~~~~~~~~~~~

``rp_rst_n`` passes a two-flop synchronizer on ``rp_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Outcome
   * - During reset
     - The registered request and ``rp_ack`` are 0 and ``rp_req`` is not
       sampled. ``rp_rdata`` keeps its value. In functional mode, if edge r is
       the first ``rp_clk`` edge that samples ``rp_rst_n`` low, ``rp_req`` is
       sampled up to r+2, and the registered request and ``rp_ack`` are 0 from
       r+3. A request that is high when the domain leaves reset is registered
       at h+3, where h is the first edge that samples ``rp_rst_n`` high.
   * - Request in flight
     - Its access may or may not be made, and is made at most once. The core
       side then sees the request low and clears its done flag.
   * - Core domain
     - Runs on. An access already made is not undone.
   * - First request after reset
     - Accepted normally. A request that is high when the domain leaves reset
       is taken as a new request, so a requester that wants the request in
       flight made at most once keeps ``rp_req`` low during the reset.

Test domain
~~~~~~~~~~~

``trst_n`` acts asynchronously, also with ``tck`` stopped.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Outcome
   * - During reset
     - The TAP is in Test-Logic-Reset, the instruction register selects
       IDCODE, the BIST start bit is 0 and ``tdo`` is 0.
   * - Shift in progress
     - Abandoned.
   * - BIST in progress
     - Runs to its end. Its status can be read afterwards. A ``trst_n`` less
       than two ``clk`` periods after the falling ``tck`` edge in Update-DR
       that sets the start bit may or may not start BIST.
   * - Core and register-port domains
     - Run on.
   * - First access after reset
     - ``trst_n`` must rise at least half a ``tck`` period before a rising
       ``tck`` edge. ``tms`` sampled at the first rising edge after that is
       acted on, so IDCODE can be shifted out from that edge on.

Test access port
----------------

The TAP follows IEEE 1149.1 and has no boundary-scan register. The instruction
register is 4 bits wide and Capture-IR loads 4'b0001. Test-Logic-Reset selects
IDCODE. Every register shifts its least significant bit first. ``tdo`` changes
on the falling edge of ``tck`` and is 0 outside Shift-DR and Shift-IR.
Test-Logic-Reset entered through ``tms`` keeps the start bit.

.. list-table:: Instructions and data registers
   :header-rows: 1
   :widths: 16 10 8 36 30

   * - Instruction
     - Code
     - Length
     - Capture-DR
     - Update-DR
   * - IDCODE
     - 4'b0001
     - 32
     - 32'h14C46001
     - no effect
   * - BIST_CTRL
     - 4'b0100
     - 1
     - the start bit
     - start bit takes the shifted bit
   * - BIST_STATUS
     - 4'b0101
     - 49
     - bit 0 done, bits 1 to 48 fail flags (0 while done is low)
     - no effect
   * - BYPASS
     - 4'b1111 and every other code
     - 1
     - 0
     - no effect

.. list-table:: IDCODE fields
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Value
     - Meaning
   * - 31:28
     - 4'h1
     - version
   * - 27:12
     - 16'h4C46
     - part number
   * - 11:1
     - 0
     - manufacturer, assigned at chip integration
   * - 0
     - 1
     - fixed by IEEE 1149.1

Memory BIST
~~~~~~~~~~~

BIST starts on a rising edge of the start bit, after a synchronizer into
``clk``. The start clears done and the 48 fail flags. The engine tests all 48
SRAMs in parallel, and done rises between 384 and 400 ``clk`` edges after the
edge at which the synchronized start bit rises. The synchronized start bit
rises at the second or third rising ``clk`` edge after the falling ``tck`` edge
in Update-DR that sets the start bit. A start while BIST runs restarts it from
its first step. Done stays set until the next start or a core reset.
Fail flag of SRAM b in slice s is BIST_STATUS bit 1 + 6s + b. A correct SRAM
leaves its flag at 0. To start BIST again, the start bit is written 0 and then
1. BIST leaves the ROB contents undefined and does not change either file or
the tag table.

A core reset clears done and the fail flags in the ``clk`` domain while the
synchronized done in the ``tck`` domain can still be high. A Capture-DR of
BIST_STATUS at any of the first three rising ``tck`` edges after ``rst_n``
falls is therefore undefined, and software reads BIST_STATUS only after those
edges.

Slice ports
-----------

``lff_slice`` is hardened once and placed eight times as ``u_slice0`` (byte 0,
west) to ``u_slice7`` (byte 7, east). Every copy is identical. Its ports are
on ``clk``, and every input except ``res_valid``, ``res_data`` and ``byp_late``
is driven by a register in the top, with a copy for each slice where the value
depends on the slice. "Next edge" is the edge that ends the cycle in which the
input is driven.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 10 60

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset from the top, already synchronized, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - scan
   * - ``scan_in``
     - in
     - 4
     - north
     - four chains
   * - ``scan_out``
     - out
     - 4
     - north
     - tied low in the RTL until stitched
   * - ``res_valid``
     - in
     - 6
     - south
     - from the top's ports, not registered in the top, enables result stage 0
   * - ``res_data``
     - in
     - 48
     - south
     - this slice's byte of each bus, registered as stage 0 at E0
   * - ``ff_we``
     - in
     - 6
     - north
     - bus b writes the future file at the next edge, driven in cycle E1 to E2
   * - ``ff_thread``
     - in
     - 6
     - north
     - thread of bus b's write
   * - ``ff_reg``
     - in
     - 24
     - north
     - register of bus b's write
   * - ``sram_we``
     - in
     - 6
     - north
     - SRAM b writes at the next edge, driven in cycle E1 to E2 or by BIST
   * - ``sram_waddr``
     - in
     - 36
     - north
     - row written in SRAM b
   * - ``sram_wmask``
     - in
     - 48
     - north
     - lane mask of SRAM b, lane l is bits 8l to 8l+7 of the row
   * - ``sram_re``
     - in
     - 1
     - north
     - all six SRAMs read at the next edge
   * - ``sram_raddr``
     - in
     - 6
     - north
     - row read
   * - ``ret_we``
     - in
     - 8
     - north
     - entry e writes the architectural file at the next edge, driven in
       cycle G1 to G2
   * - ``ret_thread``
     - in
     - 1
     - north
     - thread of the retire write
   * - ``ret_reg``
     - in
     - 32
     - north
     - register of entry e
   * - ``ret_bus``
     - in
     - 24
     - north
     - SRAM that holds entry e
   * - ``copy_valid``
     - in
     - 1
     - north
     - at the next edge the future file of ``copy_thread`` takes the
       architectural file
   * - ``copy_thread``
     - in
     - 1
     - north
     - thread copied
   * - ``rp_we``
     - in
     - 1
     - north
     - register-port write of both files at the next edge
   * - ``rp_re``
     - in
     - 1
     - north
     - register-port read, ``rp_rbyte`` takes the architectural byte at the
       next edge
   * - ``rp_thread``
     - in
     - 1
     - north
     - thread of the register-port access
   * - ``rp_reg``
     - in
     - 4
     - north
     - register of the register-port access
   * - ``rp_wbyte``
     - in
     - 8
     - north
     - this slice's byte of the write data
   * - ``rp_rbyte``
     - out
     - 8
     - north
     - registered read byte, held until the next ``rp_re``
   * - ``rd_valid``
     - in
     - 16
     - north
     - operand read i, registered at Q0 in the top, drives cycle A
   * - ``rd_thread``
     - in
     - 1
     - north
     - thread of the group
   * - ``rd_reg``
     - in
     - 64
     - north
     - register of read i
   * - ``byp_sel``
     - in
     - 80
     - north
     - 5-bit select of lane i, driven in cycle C: 0 takes the future-file byte,
       1 + 6a + b takes the result of age a on bus b, with a from 0 (Q0-1) up
       to D-1 at D = 2 or 3 and up to 2 (Q1) at D = 4
   * - ``byp_late``
     - in
     - 96
     - north
     - bit 6i + b set: lane i takes the stage 0 byte of bus b (the result of
       age Q2) in place of the byte that ``byp_sel`` selects. At most one bit
       of a lane is set. Driven in cycle C straight from the top's tag compare,
       and held at 0 at D = 2 or 3
   * - ``opnd_data``
     - out
     - 128
     - south
     - this slice's byte of each lane, registered at Q3
   * - ``bist_active``
     - in
     - 1
     - north
     - SRAM write data come from ``bist_wdata``
   * - ``bist_wdata``
     - in
     - 1
     - north
     - every bit of the SRAM write data during BIST
   * - ``bist_check``
     - in
     - 1
     - north
     - compare the SRAM read data of this cycle, read at the previous edge
   * - ``bist_expect``
     - in
     - 8
     - north
     - expected row, every bit of lane l equal to ``bist_expect[l]``
   * - ``bist_clear``
     - in
     - 1
     - north
     - clears the fail flags at the next edge, winning over a set
   * - ``bist_fail``
     - out
     - 6
     - north
     - sticky fail flag of SRAM b

The slice's two register files take their writes in this order of priority,
for each register byte at one edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Priority, highest first
   * - future file
     - ``rst_n`` low (clear to 0), ``rp_we`` for its thread and register,
       ``copy_valid`` for its thread (from the architectural byte), ``ff_we``
       of bus b for its thread and register with the stage 1 byte of bus b
       (highest b if several)
   * - architectural file
     - ``rst_n`` low (clear to 0), ``rp_we`` for its thread and register,
       ``ret_we`` of entry e for its register with the selected SRAM byte
       (highest e if several)

SRAM b of a slice writes ``{8{stage 1 byte of bus b}}``, or every bit equal to
``bist_wdata`` while ``bist_active`` is high, under the lane mask. Its write
enable is ``sram_we[b]`` and its read enable is ``sram_re``, both held low
while ``test_mode`` is high. With ``bist_check`` high, ``bist_fail[b]`` is set
at the next edge when the row read from SRAM b differs from the expected row.
``rst_n`` clears the fail flags, the valid bits and both files. The result
stages, operand registers and ``rp_rbyte`` are not reset.
