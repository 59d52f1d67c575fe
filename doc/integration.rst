Loblolly-FF integration notes
=============================

Loblolly-FF is handed to chip integration as the routed top ``lff_top`` with
its eight placed copies of the hardened slice ``lff_slice``. The die is a
rectangle of about 3:1 with the slices as columns, byte 0 at the west, and the
top logic in a strip along the north edge. Its outline is set by the first
synthesis and recorded in the run records. The hand-off holds, for the slice
and the top, the GDS, LEF, Liberty, netlist, SPEF and the SDC of each mode at
each corner (section Port timing), together with the bump and grid plan and
the slice port budgets.

Pins
----

Pins are placed by edge, following the data flow of the core around the block.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Edge
     - Ports
     - Placement
   * - north
     - ``disp_``, ``ret_``, ``flush_``, ``core_ready``, ``clk``, ``rst_n``
     - ``clk`` and ``rst_n`` at the middle of the edge, the others along it
       above the strip
   * - south
     - ``opnd_data``, ``res_data``
     - byte s of every lane and bus inside the stretch of ``u_slice<s>``,
       stretches in byte order from west to east
   * - south
     - ``res_valid``, ``res_thread``, ``res_dst_valid``, ``res_dst_reg``,
       ``res_dst_fields``, ``res_tag``, ``opnd_valid``, ``opnd_ready``,
       ``opnd_owed``, ``opnd_tag``
     - in the channels between slices, ``res_valid`` in the middle channel
       between ``u_slice3`` and ``u_slice4``
   * - east
     - ``rp_clk``, ``rp_rst_n`` and every ``rp_`` port
     - at the north end of the edge, beside the register port in the strip
   * - west
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - beside the TAP and BIST control at the west end of the strip

The exact pin order within each stretch and channel is in the top's LEF.

Port timing
-----------

External delays are given as a share of the clock period, counted from the
mean clock arrival at the block's registers (the sign-off's convention for
port budgets): an input budget starts, and an output budget ends, at the
clock edge as it reaches the register nearest that mean, not at the block's
pin. Seen from the clock edge at the pin, an input may therefore arrive later
than its share by the clock's insertion delay, and an output leaves its
receiver the share less that delay. Every input is assumed to be driven by
``BUFx4_ASAP7_75t_L`` and every output to drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Ports
     - Edge
     - Clock
     - External delay
   * - ``disp_``, from rename
     - north
     - ``clk``
     - input 40%
   * - ``ret_`` and ``flush_``, from retire control
     - north
     - ``clk``
     - input 50%
   * - ``res_``, from execution
     - south
     - ``clk``
     - input 45%
   * - ``opnd_``, to execution
     - south
     - ``clk``
     - output 45%
   * - ``rp_``
     - east
     - ``rp_clk``
     - input and output 45%

The insertion delays that the budgets count from, on the build that the
README names, are the arrival of the rising clock edge at the register
nearest the mean arrival of each clock, midway between its early and late
arrival with the 5% on-chip variation, which the table gives in brackets,
in the functional mode (``make handoff``, run release 4):

.. list-table:: Insertion delay of the top's clocks, pin to register
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 458.7 ps (426.5 to 491.0)
     - 332.3 ps (308.7 to 355.9)
     - 259.1 ps (241.1 to 277.0)
   * - ``rp_clk``
     - 449.0 ps (419.9 to 478.1)
     - 323.2 ps (300.7 to 345.7)
     - 255.3 ps (237.8 to 272.9)
   * - ``tck``
     - 361.8 ps (335.2 to 388.4)
     - 267.0 ps (247.4 to 286.5)
     - 211.5 ps (197.5 to 225.4)

The hand-off SDC gives every port delay as a number from the clock edge at
the block's pin, one file for each mode and corner, in which each input
number is the budget plus the late (``-max``) or early (``-min``) arrival at
that register, and each output number the budget less the early (``-max``)
or late (``-min``) arrival. Each reads by itself, without the sign-off's
helper and without the design that the sign-off loaded. At the outputs the
sign-off also credits the clock reconvergence pessimism that a launching
register shares with the reference register, which a number from the pin
cannot carry, so the hand-off output budgets are that much tighter.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.111 ns, 10 ns in scan shift
     - the core clock, entering at the middle of the north edge
   * - ``rp_clk``
     - 5 ns, 10 ns in scan shift
     - the register-port requester's clock, asynchronous to ``clk``
   * - ``tck``
     - 20 ns, 10 ns in scan shift
     - the chip's test access controller, asynchronous to both

The ``rp_`` budgets count from the mean arrival of ``rp_clk`` at the block's
registers, its insertion delay after the pin (section Port timing), so the
requester launches and captures the ``rp_`` signals on the clock that it
delivers to ``rp_clk``, with the budgets moved by that delay. The block's own
clock trees start at its pins.

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk``,
``rp_rst_n`` for ``rp_clk`` and ``trst_n`` for ``tck``. The first two are
synchronized inside the block, and ``trst_n`` acts asynchronously. Their
minimum widths and their outcome in mid-traffic are given in the interface
specification, sections Protocol rules and Resets.

At power-up the chip must:

#. assert ``rst_n``, ``rp_rst_n`` and ``trst_n`` as power comes up,
#. start ``clk`` and ``rp_clk`` while ``rst_n`` and ``rp_rst_n`` are low,
#. release the three resets in any order,
#. send dispatch groups, results, retire groups and flushes only while
   ``core_ready`` is high.

``trst_n`` must be asserted at power-up because it is the only clear of the
TAP and of the BIST start bit while ``tck`` is stopped. Without it the TAP
state, its instruction and the start bit power up unknown.

``core_ready`` is high exactly while the core domain is out of reset, and the
senders keep their valids low while it is low. A core reset alone does not
disturb the TAP, and a register-port reset alone does not disturb the core. A
core reset during a register-port handshake makes each access once and lets
the handshake finish (interface specification, section Register port).

``core_ready`` falls at the edge at which the internal reset starts, and a
valid is allowed at an edge only if ``core_ready`` was high just before it
(interface specification, section Protocol rules). A sender far from the block
may not see ``core_ready`` fall in time to keep its valid low at the next
edge. Allowing transfers at that first edge after ``core_ready`` falls, where
they would be dropped without harm, is still to be decided with chip
integration. Until then the rule stands as written.

Test access
-----------

The TAP follows IEEE 1149.1, with a 4-bit instruction register and no
boundary-scan register, so it joins the chip's TAP chain as a single device
with IDCODE, BYPASS and two BIST registers. The manufacturer field of the
IDCODE is 0 in this block and is assigned at chip integration through the
``IDCODE`` constant of ``lff_pkg``.

Memory BIST is run through the TAP with the core idle. The BIST_CTRL start bit
is written 0 and then 1, and BIST_STATUS is read until its done bit is set. A
fail flag at 1 marks the SRAM that failed. BIST leaves the ROB contents
undefined, so no entry written before BIST may be retired after it.

Scan has 38 chains, numbered as in the interface specification. During scan
test ``test_mode`` is held high, which bypasses the reset synchronizers, holds
``trst_n`` inactive and keeps the SRAMs disabled. ``scan_en`` selects shift.
``clk``, ``rp_clk`` and ``tck`` shift at 100 MHz. Outside
scan test ``scan_en`` and ``test_mode`` must be low.

Bumps and power
---------------

Power enters at bumps on a 50 um pitch, VDD and VSS alternating along every
row and column, in an array centred on the die. The array follows the outline:
it has as many rows and columns as keep a whole 16 um pad on the die, so the
die of 533.952 x 177.66 um holds 11 columns and 4 rows, 22 VDD and 22 VSS
bumps, with the north row 13.83 um inside the north edge. M8 and M9 carry only
power and are filled with pairs of 2 um straps every 6.25 um, an eighth of the
bump pitch, the VSS strap of each pair to the west or south. Each bump is taken
as a 16 um square pad, which joins every M9 strap of its own net that it
covers. The pairs are set so that a VSS pad covers three VSS straps (centres
0.5 um east of the bump column and 6.25 um on either side) and a VDD pad two
VDD straps (2.75 um west and 3.5 um east of it), because VSS had the larger
drop.

.. list-table:: Bumps by row (y) and column (x), north row first, centres in um
   :header-rows: 1
   :stub-columns: 1

   * - y
     - 16.976
     - 66.976
     - 116.976
     - 166.976
     - 216.976
     - 266.976
     - 316.976
     - 366.976
     - 416.976
     - 466.976
     - 516.976
   * - 163.83
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 113.83
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 63.83
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 13.83
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The top's sign-off configuration feeds its grid at these bumps, with a point
on each M9 strap under a bump's pad at the pad's centre row and a third of the
pad above and below it. ``make bumps`` fails when
those points or the table above differ from what ``scripts/bumps.py`` derives
from the die area of the top's flow configuration and the strap offsets of its
grid script. ``python3 scripts/bumps.py --toml`` and ``--rst`` print them
again after the outline or the grid changes.

The specification allows a static drop of 3% of the supply per rail at 1.25
times the peak workload's power, which is 2.4% at the measured power, shared
as 1.8% for the top and 0.6% for the slice (plan, section Power grid). The
drops of the two levels add, so ``make ir-total`` adds, for each rail and each
slice copy, the top's worst drop at that copy's supply pins to the copy's own
worst drop. It compares the worst sum, or the top cells' own drop where that is
larger, with 2.4%, and prints it scaled by 1.25 against 3%. Drop in the package
and on the chip's side of the bumps is not part of that figure.

The analysis runs at the typical corner (0.7 V) with the activity of the
workload run of the testbench on the final netlists. Each slice copy takes its
own activity and is fed over all nodes of its M6 supply pins. At the top each
copy draws its standard-cell power plus its SRAMs, spread over its pins, from
the grid fed at the bump points above. M8 and M9 take M7's 0.40 ohm a square,
because the kit gives them no resistance. Each SRAM counts 1.2 mW for want of
characterized power, so every drop figure is an estimate.

``make idle-ratio`` compares the standard-cell power of the top and of all
eight slice copies, SRAMs excluded, in the idle run of the testbench (both
threads stalled, clock running, random data with valid low) with that of the
workload run, against the specification's 15%. Both checks fail when the
activity of a level covers less than 95% of its pins.

Slice port budgets
------------------

The slice is hardened once and placed eight times, so its port budgets must
hold for every copy. They are derived from the top's timing at the slice
boundary, taking for each slice port the worst of the eight copies, and are
tabulated in the slice port budget document. They are not locked, and they
are regenerated whenever the top is re-timed.
