Top route 9: 10 x 4 bumps, slice budgets from the built trees, tck at 100 MHz in shift
=======================================================================================

Three changes followed top route 8 and the review of the floorplan and grid
(design review, cases T9, U2 and U6):

* the shift mode times ``tck`` at 10 ns, as every other scan clock, since the
  TAP's own chain shifts on it;
* the slice port budgets add what the routed top of top route 8 used beyond
  them (``res_data`` 48 to 67%, ``opnd_data`` 48 to 59%, the north inputs 25
  to 27% or 33%; slice port budgets, section Shares from the built trees);
* the bump array has as many rows and columns as keep a whole 16 um pad on
  the die, 10 x 4 in place of 9 x 3, and the M8 and M9 pairs stand so that a
  VSS pad covers three VSS straps.

Everything below comes from one ``make -k THREADS=8 SIGNOFF_ARGS=--record
signoff`` on a clean checkout of commit 2d66b27, which built both levels from
the RTL to GDS, wrote the slice's views one corner a session, ran the whole
sign-off of the slice and then of the top, and ran the own checks; it ended
with exit status 0. Figures are at SS with 5% OCV unless a line says
otherwise.

Flow
----

The slice's new budgets change its synthesis (10,123 cells, from 10,237) and
every later step. The top's grid changed on M8 and M9 only, but the new slice
views change its placement.

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Buffers added
   * - placement (after repair)
     - +71.6
     - n/a
     - 600 for slew, 1,830
   * - clock tree (after repair)
     - +41.9
     - +15.0
     - 958 and 2,796 for hold
   * - global route (after repair)
     - +23.7
     - +15.0
     - 46 for slew, and 6,471 for hold

The tree reached the slices' ``clk`` pins at 192.7 to 217.2 ps, and none got
a delay buffer. Global routing leaves 172 gcell edges over their adjusted
capacity, all with free tracks. Detailed routing ended with no violation
(11,143, 3,705, 1,496, 729, 337, 0 in its passes).

Sign-off
--------

Both levels pass their whole runs::

  SIGNOFF PASS lff_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  ir           2 of 2 items passed, 1179 s
          note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 180 points of power.sources
  PASS  drc          3 of 3 items passed, 2412 s
          note: the deck ran on 196 of the die's 980 windows; --seed draws others
  SIGNOFF PASS lff_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lff_slice (top route 8)
     - lff_slice (this run)
     - lff_top (top route 8)
     - lff_top (this run)
   * - setup WNS, SS, every mode
     - +74.9 ps
     - +70.0 ps
     - +56.2 ps
     - +61.3 ps
   * - hold WNS, FF, every mode
     - +13.9 ps
     - +13.6 ps
     - +5.2 ps
     - +7.1 ps
   * - port skew against the mean arrival
     - 18.2 ps
     - 17.3 ps
     - 28.2 ps
     - 33.7 ps
   * - power, workload at TT
     - 13.8 mW
     - 13.8 mW
     - 154.4 mW
     - 155.2 mW
   * - static drop (limit: slice 0.6%, top 1.8%)
     - 0.185%
     - 0.188%
     - 1.68% (VSS), 1.51% (VDD)
     - 1.11% (VSS), 1.30% (VDD)
   * - cells placed and routed
     - 13,056
     - 12,973
     - 70,261
     - 68,742
   * - DRC markers judged
     - 0 (36 of 84 windows)
     - 0 (36 of 84 windows)
     - 0 (196 of 980 windows)
     - 0 (196 of 980 windows)

The slice's setup margin fell by 4.9 ps under the new budgets, less than the
11 ps that its old layout lost under them, because the flow now repairs the
port paths against the shares that the top takes. The top's drop fell by
about a third with the 40 bumps; the worst VDD point is now in the strip at
(308.5, 162.8), and the worst VSS point at (178.9, 171.7).

With the slice's ports timed alone in func (the same comparison as in the
slice port budgets), the slice's slack at each port group is now within 52 ps
of the slack that the top leaves at the slice pins (``sram_raddr``, 4.7%;
``byp_sel`` 35 ps), against 205 ps for ``res_data`` before. ``scan_in`` still
differs by 84 ps in func, where it only feeds the scan multiplexers; in shift
it has 10 ns.

Not judged by these runs: the lock (no lock folder beside a clean checkout),
antennas (ASAP7 has no antenna rules) and project faults (none listed). The
deck ran on a drawn fifth of the top's windows and on 36 of the slice's 84.
The run wrote its figures to ``runs/signoff.csv`` (``--record``).

Own checks
----------

Run by the same ``make signoff``; all pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - the slice's 4 chains of 288 (384 cycles) and the top's 38 chains
       (1,785 cycles) pass on the final netlists
   * - threshold mix
     - SLVT 0.1% (slice), 7.2% (top's own 68,742 cells), 2.9% of all
       172,526 cells; limit 25%
   * - utilization and channels
     - slice 47.5% at start and 49.8% routed; channels 8.64 um, equal
   * - four-state reset
     - passes with ``tck`` stopped and running
   * - clock trees
     - top ``clk`` mean latency 436.5 ps (SS) and 240.0 ps (FF), skew
       53.4 ps and 36.5 ps, port offset 32.9 ps; slices' registers up to
       44.5 ps before the top's mean at SS; slice 196.4 ps and 107.4 ps, skew
       25.4 ps and 15.8 ps, SRAMs up to 93.0 ps after its registers at SS
   * - flat timing (both netlists, each slice's SPEF)
     - met in all six runs: setup +48.1 ps at SS (func, mbist; crossings
       +70.3 ps), hold +5.5 ps at FF (crossings +33.4 ps)
   * - bumps
     - the sign-off feed points and the integration table match the 10 x 4
       array
   * - idle ratio
     - 10.8% of peak standard-cell power (limit 15%)
   * - drop from bump to cell
     - 1.35% (VDD) and 1.15% (VSS) at the workload's power, worst through
       the top's cells; 1.69% and 1.44% at 1.25 times it (limit 3%);
       estimates, with each SRAM at 1.2 mW

The top's floorplan check (``make floorplan-check-top``) was added after this
run and run by hand on its routed top: every item passes, the aspect at
2.50:1 against its bound of 2.5 to 3.5.
