Top route 6: the routed top, its GDS and the first whole sign-off
=================================================================

The top was built from a clean checkout of 868b121 (``make final-top``, the
flow of 771f4f4 with the outline and grid of top route 5) on the routed slice
of slice route 1, and then through a whole ``signoff run`` with
``--record``. The sign-off of the slice on the same checkout passed
(SIGNOFF PASS, 27 checks). Figures are at SS with 5% OCV unless a line says
otherwise.

Clock tree and routing
----------------------

The tree builder reached the top's registers at about 413 to 483 ps and the
slices' ``clk`` pins at 202 to 221 ps, balanced by the builder to the
insertion delay that the slice's Liberty states. The balancing step after
the tree then put a delay buffer in front of three pins that stood within
8 ps of its target, and those three slices (2, 3 and 5) are clocked about
38 ps late (255 to 259 ps). A tolerance of half a buffer's delay corrects
this; it is not in this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Buffers added
   * - placement (after repair)
     - +42.0
     - 0
     - n/a
     - 4,403
   * - clock tree (after repair)
     - +38.3
     - 0
     - +15.0
     - 837 and 2,879 for hold
   * - global route (after repair)
     - -161.8
     - -8,845.9
     - +3.4
     - 16,058 for slew, 912, and 6,988 for hold
   * - detailed route, sign-off extraction
     - -66.2
     - -411.6 (all misses, func)
     - +12.1 (FF)
     - n/a

Global routing leaves 9 gcell edges over their adjusted capacity, all with
free tracks. Its repair of slew buffered 15,750 nets into and over the
slices, whose long M7 wires over the blocks the placement estimate had not
seen, and setup fell from +38 ps to -798 ps before the repair of timing
brought it back to -162 ps. Detailed routing ended with no violation after
eight passes (9,553, 3,452, 1,649, 1,003, 430, 52, 1, 0): 1,227,288 um of
wire and 1,135,572 vias.

Sign-off
--------

The top's whole run ended SIGNOFF FAIL only on its stale pending rows:
every check that the old rows named as not yet run now passes (routing with
no violation, LVS by tracing, equivalence, gate-level simulation of BIST and
the TAP on the final netlist, power 161.9 mW of which 110.4 mW are the eight
slices at their own runs' figure, static drop 1.68% against the top's 1.8%,
levels with all 123,738 cells). The rows are removed, and these misses
remain:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -53.5 ps (``disp_valid`` to ``u_read_control.column[7].rd_valid_q``,
       17 endpoints) and -66.2 ps on ``opnd_tag`` outputs (10 endpoints), func
       and mbist at SS; hold +12.1 ps at FF, shift met
     - the repair after global routing, which the routes over the slices
       made 200 ps worse than the placement estimate
   * - clocks
     - port skew 56.9 ps against 55.6 ps (2 of 2,092 port registers)
     - ``u_read_control.lane_output[1]`` reached 57 ps after the mean
   * - drc
     - 30 markers of V1.S.3 in the 196 windows drawn
     - V1 corners in the strip, at a regular step that follows its grid of
       M1 rails joined to M3 straps
   * - crossings
     - 247 crossings without an entry
     - the top had no ``[[crossing]]`` list; with the list of commit 2258b01
       a run of that check alone on the same build passes

::

  OPEN  slack   setup/func/SS: -0.066223 ns, u_read_control.lane_output[12].tag_q3[16] to opnd_tag[340]; 10 of 1641 endpoints miss
  OPEN  clocks  port_skew/func/SS/clk: 0.056907 ns (at most 0.05555); 2 of 2092 port registers over
  OPEN  drc     rule/V1.S.3: 30 at (181.64, 154.96) in lff_top, (190.34, 157.70) in lff_top, ...
  PASS  ir      ir_drop_pct 1.678, 11.7 mV
  PASS  goals   5 of 5 items passed

Its figures were recorded in ``runs/signoff.csv``.

Own checks
----------

Run on the same build (``make -k scan-sim checks clock-report-slice
clock-report-top flat-timing bumps idle-ratio ir-total``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - the slice's 4 chains (384 cycles) and the top's 38 chains (1,785
       cycles) pass
   * - threshold mix
     - SLVT 0.1% (slice), 18.5% (top's own 93,736 cells), 8.8% of all
       198,184 cells
   * - utilization and channels
     - slice 47.9% at start and 49.8% routed on the same core; channels
       8.64 um, equal, in byte order
   * - four-state reset
     - passes with ``tck`` stopped and running
   * - clock trees
     - top ``clk`` mean latency 440.5 ps (SS) and 244.6 ps (FF), skew
       70.6 ps and 49.0 ps; slice 191.0 ps and 105.6 ps, skew 26.4 ps and
       20.1 ps; the SRAMs 78 to 88 ps after the slice's registers at SS
   * - idle ratio
     - 11.4% of peak standard-cell power (limit 15%)
   * - drop from bump to cell
     - 1.56% (VDD) and 1.74% (VSS) at the workload's power, worst through
       the top's own cells; 1.95% and 2.17% at 1.25 times (limit 3%);
       estimates, with each SRAM at 1.2 mW
   * - flat timing
     - fails: setup -145.5 ps at 158 endpoints in func and mbist at SS
       (129 on top paths, 29 crossing into or out of a slice, the worst
       crossing -24.5 ps); hold met at SS and FF (+5.5 ps and +6.2 ps); shift
       met

The flat run reads the SDC's port budgets from the mean clock arrival over
every register of the flat netlist, the slices' included, which is earlier
than the mean over the top's own registers that the sign-off of the top
uses. Its worst path is the operand tag output from
``u_read_control.lane_output[12]``, judged against a register of
``u_slice2`` at 378 ps, where the top's sign-off judges it against its own
registers. The same output misses by 66 ps in the top's sign-off.

Next
----

Balance the slice pins with the half-buffer tolerance, and move the setup
repair that global routing needs into the placement stage by estimating the
wires over the slices on M7; then close the last setup and skew misses by an
ECO on the routed database. The V1 spacing markers need the strip's rail vias
looked at in the layout.
