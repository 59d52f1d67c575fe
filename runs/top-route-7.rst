Top route 7: crosstalk cures off, slice clocks balanced, V1 keep-out
====================================================================

Three causes of the misses of top route 6 were taken out, and the top was
built and signed off again. The figures below the flow's table come from one
``make -k THREADS=8 SIGNOFF_ARGS=--record signoff`` on a clean checkout of
commit 1513e93, which built both levels from the RTL to GDS, wrote the
slice's views, ran the whole sign-off of the slice and then of the top, and
ran the own checks. Figures are at SS with 5% OCV unless a line says
otherwise.

Causes and fixes
----------------

* Crosstalk cures. The router's repairs also buffer nets against crosstalk,
  which no limit of the sign-off asks for. After global routing they
  buffered 15,750 nets into or over the slices in top route 6, and the
  repair of timing that followed ended 162 ps short. The top's floorplan
  hook (in the tools folder) now turns the cures off, and the setting stays
  in the database for every later step. The slice keeps the default, under
  which its repairs found no such net.
* Slice clock balance. The step after the tree gave a delay buffer (about
  38 ps at SS) to any slice ``clk`` pin more than 8 ps early, so three slices
  ended about 38 ps late. The tolerance is now 20 ps, half a buffer; no pin
  gets a buffer, and the eight pins arrive at 198.9 to 213.4 ps.
* V1.S.3. The strip's rail cut stacks have no M2 end-cap towards the next
  rows, and a cell pin's cut on the first M2 track beside a rail broke the
  30 nm corner rule. ``flow/lff_top/via_keepout.tcl`` puts a V1 obstruction
  on each side of each of the 29,754 rail cut stacks before detailed routing.
  A count of grid-to-signal V1 cut pairs under 30 nm on the GDS (a script
  run by hand, not committed) went from 1,853 on top route 6 to 0.
* Flat timing. Its port budgets are now counted from the register that the
  routed top alone takes at each mode and corner, as the top's sign-off
  does, instead of from the mean over every register of the flat netlist.

Flow
----

Figures of the flow's own reports in the same run (the routed slice's DEF
is the same as in top route 6).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Buffers added
   * - placement (after repair)
     - +99.3
     - 0
     - n/a
     - 1,113 for slew, 2,230
   * - clock tree (after repair)
     - +37.3
     - 0
     - +15.0
     - 939 and 2,957 for hold
   * - global route (after repair)
     - +15.3
     - 0
     - +15.0
     - 75 for slew, 0, and 8,464 for hold

Global routing leaves 230 gcell edges over their adjusted capacity, all with
free tracks. Detailed routing ended with no violation after eight passes
(11,835, 3,580, 1,315, 605, 346, 68, 1, 0): 1,198,854 um of wire and 946,406
vias, against 1,227,288 um and 1,135,572 in top route 6.

Sign-off
--------

The slice passed its whole run (SIGNOFF PASS, 27 checks, its figures as in
slice route 1). The top's whole run ended SIGNOFF FAIL on one check, with
every other check passed: setup +20.7 ps at SS and hold +5.1 ps at FF (in
each mode), port skew 52.7 ps against 55.6 ps, DRC with no marker in the
windows drawn, routing, LVS, equivalence, crossings, gate-level simulation,
power 155.6 mW (110.4 mW of it the eight slices at their own run's figure).

::

  FAIL  ir           1 of 2 items passed, 1290 s
          fail drop/VSS: 1.8053 % (at most 1.8), 12.6 mV at rebuffer10063 (166.914, 189)
  SIGNOFF FAIL lff_top (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The drop was worst across the north of the strip, over x 160 to 220 um, and
highest in the top rows, where the last M6 pair of the grid stood 5.3 um
below the core's edge. The run recorded its figures in ``runs/signoff.csv``
(``--record``); they were not committed, since the next run replaced them.

Own checks
----------

All passed in the same run: scan shift through the slice's 4 chains and the
top's 38 (1,785 cycles); SLVT 0.1% (slice), 10.3% (top's own 71,995 cells),
4.2% of all 176,443 cells; slice utilization 47.9% at start and 49.8%
routed; channels 8.64 um; four-state reset with ``tck`` stopped and running;
top ``clk`` latency 431.3 ps at SS with 73.7 ps skew and a port offset of
49.0 ps; flat timing met in all six runs (setup +29.5 ps at SS in func,
hold +8.8 ps at FF); idle ratio 11.5%; drop from bump to cell 1.63% (VDD)
and 1.86% (VSS), limit 2.4%.

Next
----

Strengthen the top's grid where the strip draws its current, and run the
whole ``make signoff`` again (top route 8).
