Slice route 1: clock tree, routing, GDS and the first whole sign-off
====================================================================

The slice was taken from its placement through the clock tree, global and
detailed routing, filler cells and the GDS merge with the stock flow's stages
(``make final-slice``) and then through a whole ``signoff run``. The first
pass ran on commit 1560db2, the second on ef68f9a with the M5 straps halved
in pitch. The sign-off runs were made in a clean checkout of ef68f9a; the
figures below are at SS with 5% OCV unless a line says otherwise.

Clock tree
----------

The tree builder takes ``clk`` with the twelve SRAM clock pins held off the
net (``flow/cts_pre.tcl``). With them on the net, the builder gives them a
tree of their own, apart from the registers. After the tree,
``flow/cts_post.tcl`` first hung each SRAM's two pins on the nearest leaf
that reaches the root through buffers alone. That leaf was 61 um from the
SRAMs, since the tree has no leaf in the SRAM rows (its 19 leaf buffers drive
clock gates near their registers), and the twelve pins on one long wire gave
a 713 ps slew and an SRAM clock 320 ps late::

  clkbuf_leaf_7_clk/Y (BUFx12f_ASAP7_75t_R)   354.8 fF  160.8   50.3   95.8
  u_rob_store.u_sram0.u_macro/wclk             713.2  320.0  415.8
  u_rob_store.u_sram0.u_macro/wmask_in[15]    hold -291.5 (VIOLATED)

Hold repair then ran out of buffers (2,705) at -197 ps. Each SRAM now gets a
buffer of its own beside its clock pins, fed from the nearest ungated leaf.
With that, hold is met at the tree stage with 904 buffers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency (ps, builder)
     - Skew (ps, builder)
     - Hold after repair (ps)
     - Hold buffers
     - Setup after repair (ps)
   * - SRAMs on the nearest leaf
     - 202.7 to 213.3
     - 10.6
     - -197.4
     - 2,715
     - +3.6
   * - a buffer for each SRAM
     - 199.4 to 209.7
     - 10.3
     - +15.0
     - 904
     - +75.4

Global routing leaves 925 gcell edges over their adjusted capacity, all with
free tracks, and no overflow. Detailed routing ends with no violation after
five passes (3,050, 1,305, 701, 409, 238, 0).

Sign-off
--------

The first whole run passed every check but the record and ``ir``::

  OPEN  ir  drop/VSS: 0.60957 % (at most 0.6), 4.27 mV at hold2420 (15.039, 126.36)

The worst drops sat in the SRAM pin channels, which hold the SRAMs' clock
buffers and the hold buffers of their inputs, with one M5 strap pair over
each channel. Halving the M5 pitch to 2.16 um puts two or three pairs over
each channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst drop VDD (%)
     - Worst drop VSS (%)
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
   * - 1560db2, M5 pitch 4.32
     - about 0.58
     - 0.610
     - 13.73
     - +79.4
     - +14.6
   * - ef68f9a, M5 pitch 2.16
     - 0.185
     - 0.176
     - 13.81
     - +74.9
     - +13.9

The whole run on ef68f9a passed every check: slack in every mode at SS, TT
and FF (setup +74.9 ps at SS from ``byp_late[77]``, hold +13.9 ps at FF),
clocks (latency 189 ps at SS, skew 25.5 ps, port skew 18.2 ps), electrical,
routing (no router violation, 160,965 um of wire), DRC (no violation in the
rules judged, 24,324 markers in the ten rules that stock blocks break), LVS
by tracing, equivalence, crossings, power (13.81 mW on the workload, of which
7.49 mW are the six SRAMs at their fixed figure, so the figure is an
estimate) and IR drop. Its figures were recorded in ``runs/signoff.csv``.
That run still listed the old pending rows of the slice, which it reported as
passing rows to remove, so its verdict read FAIL; the rows are removed.

The slice's LEF and Liberty at SS, TT and FF are written from this routed
database and its SPEF, each corner in a session of its own, from an SDC
without the driving cell.

Not run in these two runs: the flat timing of both levels (no routed top
yet), the own scan-shift simulation and four-state reset simulation on this
netlist (all later run in top route 6). Mutants: two survivors were reported
(a stuck ``!test_mode`` in the SRAM read enable, and a stuck thread select of
one architectural register's register-port hit), and got better tests.

A third whole run, on a clean checkout of da2b736 (the frozen RTL with the
testbench cases for both survivors), passed every check with the same layout
figures: ``SIGNOFF PASS lff_slice: 27 passed``. Its figures replaced the
slice's row in ``runs/signoff.csv``, because the testbench change moved the
workload window to 89 to 1422 ns. No mutant survived.
