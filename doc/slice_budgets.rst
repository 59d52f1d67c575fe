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
   * - ``rst_n``, ``ff_*``, ``sram_*``, ``ret_*``, ``copy_*``, ``rp_we``,
       ``rp_re``, ``rp_thread``, ``rp_reg``, ``rp_wbyte``, ``rd_*``,
       ``byp_sel``, ``bist_active``, ``bist_wdata``, ``bist_check``,
       ``bist_expect``, ``bist_clear``
     - in
     - the column's own register, held in the north strip over the slice,
       within about 60 um of the pin
     - clock to output, one buffer and the wire, skew between the two trees
     - 25% (278 ps)
   * - ``byp_late``
     - in
     - the cycle C compare of the newest forwarded age against the owed tags,
       a copy of each bus's result tag for each field class, fanned out to the
       columns of its field class
     - clock to output, a 9-bit compare and the fan-out to six columns
     - 55% (611 ps)
   * - ``res_data``
     - in
     - the top's ``res_data`` port straight below the pin, through its port
       buffer
     - 45% port budget and 3% for the buffer
     - 48% (533 ps)
   * - ``res_valid``
     - in
     - the top's ``res_valid`` port in the middle channel, buffered along
       the south band to the farthest slice, about 230 um
     - 45% port budget and 20% for the wire
     - 65% (722 ps)
   * - ``opnd_data``
     - out
     - the top's ``opnd_data`` port straight below the pin, through its port
       buffer
     - 45% port budget and 3% for the buffer
     - 48% (533 ps)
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
   * - ``scan_in``, ``scan_out``
     - in, out
     - the top's west ports, through the top's wires
     - 50%
     - 50% (556 ps)

Inputs have a least delay of 0, so every port keeps its hold check. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF, as at the top's own
ports.

Notes
-----

The control inputs leave the slice 75% of the cycle because the cycle-C select
``byp_sel`` and the cycle-A read address ``rd_reg`` both cross the slice from
its north pins to the operand path at its south edge, about 110 um, before a
multiplexer and a register.

``byp_late`` carries the compare of cycle C itself, so the top keeps more than
half of the cycle. In the slice it passes two gates of AND-OR in front of the
operand register, because the older ages are already selected from ``byp_sel``
earlier in the cycle.

``res_valid`` enables result stage 0 through a clock gate next to the south
pins. Its budget leaves the slice about 350 ps for the gate's enable, which the
slice meets with a short path, so the long share goes to the top's wire along
the south edge.

``rp_rbyte`` and ``bist_fail`` are registered in the slice, so the slice needs
only the clock to output and the wire to its north pins, and the top keeps
most of the cycle for the trip to the ends of the strip.

In shift, every share applies to the 10 ns period, so the scan paths have
several nanoseconds on both sides.
