Slice port budgets
==================

The slice ``lff_slice`` is hardened once and placed eight times, so its ports
are timed against external delays that stand for the top's share of each
path. The shares below are taken from the top's own timing: the locked port
budgets of ``lff_top`` and the distance from each source or sink in the top to
the slice pin. Every budget is a share of the ``clk`` period (1,111 ps in func
and mbist, 10 ns in shift) and counts from the mean clock arrival at the
slice's registers. The top checks the hand-over with the slice's timing views,
in which every arc carries what the slice needs inside.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 15 15

   * - Slice ports
     - Dir
     - Top side of the path
     - Top's share
     - Slice external delay
   * - ``rst_n``, ``ff_*``, ``sram_we``, ``sram_re``, ``sram_raddr``,
       ``ret_*``, ``rp_we``, ``rp_re``, ``rp_thread``, ``rp_reg``,
       ``rd_thread``, ``byp_sel``, ``bist_active``, ``bist_wdata``,
       ``bist_check``, ``bist_clear``
     - in
     - the column's own register, held in the north strip over the slice,
       within about 60 um of the pin
     - clock to output, one buffer and the wire, the slices' earlier clock
     - 27% (300 ps)
   * - ``sram_waddr``, ``sram_wmask``, ``copy_valid``, ``copy_thread``,
       ``rp_wbyte``, ``rd_valid``, ``rd_reg``, ``bist_expect``
     - in
     - a register farther along the strip (the register port at the east
       end, BIST at the west end, or a shared column of the write, retire
       and read control)
     - as above, with up to 80 um more wire
     - 33% (367 ps)
   * - ``byp_late``
     - in
     - the cycle C compare of the newest forwarded age against the owed tags,
       a copy of each bus's result tag for each field class, fanned out to the
       columns of its field class
     - clock to output, a 9-bit compare and the fan-out to six columns
     - 56% (622 ps)
   * - ``res_data``
     - in
     - the top's ``res_data`` port below the slice, its input buffer and the
       wire to the pin
     - 45% port budget, then the buffer, the wire and the slices' earlier
       clock (22% as built)
     - 67% (744 ps)
   * - ``res_valid``
     - in
     - the top's ``res_valid`` port in the middle channel, buffered at the
       feet of the channels to the farthest slice, about 240 um on the 3:1
       outline
     - 45% port budget, then the wire (26% as built)
     - 71% (789 ps)
   * - ``opnd_data``
     - out
     - the top's ``opnd_data`` port below the slice, through its buffer in
       the band and any hold buffers there
     - 45% port budget, then the buffers and the wire, less the slices'
       earlier clock (14% as built)
     - 59% (655 ps)
   * - ``rp_rbyte``, ``bist_fail``
     - out
     - the register port at the east end or the BIST engine at the west end
       of the strip, up to 420 um across the die
     - wire, buffers and the capture register's setup
     - 60% (667 ps)
   * - ``scan_en``, ``test_mode``
     - in
     - the top's west ports (20%) and their tree across the die (25%)
     - 45%
     - 45% (500 ps)
   * - ``scan_in``
     - in
     - the top's west ports, through the top's wires
     - 60%
     - 60% (667 ps)
   * - ``scan_out``
     - out
     - the top's west ports, through the top's wires
     - 52%
     - 52% (578 ps)

Inputs have a least delay of 0, so every port keeps its hold check. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF, as at the top's own
ports.

Notes
-----

The control inputs leave the slice about 70% of the cycle because the cycle-C select
``byp_sel`` and the cycle-A read address ``rd_reg`` both cross the slice from
its north pins to the operand path at its south edge, about 110 um, before a
multiplexer and a register.

``byp_late`` carries the compare of cycle C itself, so the top keeps more than
half of the cycle. In the slice it passes two gates of AND-OR in front of the
operand register, because the older ages are already selected from ``byp_sel``
earlier in the cycle.

``res_valid`` enables result stage 0 through a clock gate next to the south
pins. Its budget leaves the slice about 290 ps for the gate's enable, which the
slice meets with a short path, so the long share goes to the top's wire along
the south edge.

``rp_rbyte`` and ``bist_fail`` are registered in the slice, so the slice needs
only the clock to output and the wire to its north pins, and the top keeps
most of the cycle for the trip to the ends of the strip.

In shift, every share applies to the 10 ns period, so the scan paths have
several nanoseconds on both sides.

Shares from the built trees
---------------------------

The first budgets gave the top 3% of the cycle for the port buffer of
``res_data`` and ``opnd_data`` and counted no difference between the two
clock trees. They were derived again from the routed top and slice of run
top route 8, at SS in func and mbist (both modes gave the same figures).

At SS the slice's tree reaches its registers 191.0 ps after its ``clk`` pin
on average (183.4 to 209.8 ps), and the top's tree reaches the eight ``clk``
pins after 197 to 200 ps, so the slices' registers are clocked at 388 to
391 ps. The top's own registers are clocked at 432.8 ps on average, so the
slices run 41 to 45 ps ahead of the top. That favours the slice outputs and
costs the slice inputs the same amount. On the worst ``opnd_data`` path
(``u_slice7``, bit 91) the top's repeater, output buffer and wire to the port
take 257 ps, and on the worst ``res_data`` path the port's input buffer and
wire take 138 ps.

On the 3:1 outline of run top route 11 the slices' registers ran up to
57.2 ps ahead of the top's at SS (the top's clock report), 12 ps more than
above. Both levels' sign-offs and flat timing met the same budgets there.

For each port group the table compares the worst setup slack at the slice's
pins in the top's sign-off (slice views in place) with the worst slack of the
same ports in the slice's own sign-off under the first budgets. Where the
slice's slack is larger, the top used more of the cycle than the budget gave
it, by the difference. The new budgets add that difference, rounded up to a
whole percent, so that the slice alone sees about the slack that the top
leaves it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 16

   * - Ports
     - First budget
     - Top slack (ps)
     - Slice slack (ps)
     - Top's excess
     - New budget
   * - ``ff_reg``, ``ff_we``, ``rp_reg``, ``byp_sel`` (worst of the first
       group)
     - 25%
     - 74.4 to 109.0
     - 89.9 to 127.3
     - up to 18.5 ps (1.7%)
     - 27%
   * - ``rp_wbyte``, ``rd_valid``, ``sram_wmask``, ``sram_waddr``,
       ``bist_expect``, ``copy_valid``, ``copy_thread``, ``rd_reg``
     - 25%
     - 88.1 to 452.7
     - 156.3 to 519.3
     - 22.1 to 84.7 ps (2.0 to 7.6%)
     - 33%
   * - ``byp_late``
     - 55%
     - 66.3
     - 74.9
     - 8.7 ps (0.8%)
     - 56%
   * - ``res_data``
     - 48%
     - 142.2
     - 347.5
     - 205.3 ps (18.5%)
     - 67%
   * - ``res_valid``
     - 65%
     - 95.9
     - 153.8
     - 58.0 ps (5.2%)
     - 71%
   * - ``opnd_data``
     - 48%
     - 185.9
     - 307.4
     - 121.5 ps (10.9%)
     - 59%
   * - ``scan_in``, ``scan_out`` (func)
     - 50%
     - 94.5, 177.8
     - 201.0, 190.7
     - 106.5 ps (9.6%), 12.9 ps (1.2%)
     - 60%, 52%
   * - ``rp_rbyte``, ``bist_fail``
     - 60%
     - 289.4, 582.2
     - 184.9, 134.1
     - none
     - 60%

The other ports of the first group (``rst_n``, ``sram_we``, ``sram_re``,
``sram_raddr``, ``ret_thread``, ``ret_reg``, ``rp_we``, ``rp_re``,
``bist_wdata``, ``bist_check``) had more slack at the top than in the slice.
The comparison takes the worst path of a group at each level, which need not
be the same bit, and the top times the slice through its views, so a share
can be off by the few picoseconds in which a view and the routed slice
differ. Hold keeps a least input delay of 0 at every port, and the top's hold
at the slice pins was not part of this derivation.

Both levels were then rebuilt under the new budgets (run top route 9). The
slice met them with setup +70.0 ps, and the same comparison on the rebuilt
levels puts the slice's slack within 52 ps of the top's at every port group
(``sram_raddr``, 4.7%), except ``scan_in`` in func (84 ps), which feeds only
the scan multiplexers there and has the 10 ns cycle in shift.
