Top route 8: the denser M7 grid, and the whole make signoff that passes
=======================================================================

The top's grid got M7 pairs every 4.32 um in place of 8.64, and one more M6
pair 1.08 um inside the core's north edge, after top route 7 failed only on
its static drop (VSS 1.805% against 1.8%). Everything below comes from one
``make -k THREADS=8 SIGNOFF_ARGS=--record signoff`` on a clean checkout of
commit 7ce8dd6, which built both levels from the RTL to GDS, wrote the
slice's views one corner a session, ran the whole sign-off of the slice and
then of the top, and ran the own checks; it ended with exit status 0. Figures
are at SS with 5% OCV unless a line says otherwise.

Flow
----

The grid changes the rows that the placer sees, so the top's placement and
every later step differ from top route 7; the slice is the same (its DEF is
that of top routes 6 and 7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Buffers added
   * - placement (after repair)
     - +79.6
     - 0
     - n/a
     - 1,101 for slew, 1,569
   * - clock tree (after repair)
     - +52.9
     - 0
     - +15.0
     - 1,261 and 2,504 for hold
   * - global route (after repair)
     - +21.5
     - 0
     - +15.0
     - 49 for slew, 2,049, and 6,334 for hold

The tree reached the eight slices' ``clk`` pins at 208.7 to 215.1 ps, and
none got a delay buffer. Global routing leaves 141 gcell edges over their
adjusted capacity, all with free tracks; M7 carries signal wire on 7% of its
capacity. Detailed routing ended with no violation (10,944, 3,539, 1,351,
602, 274, 82, 3, 1, 0 in its passes): 1,185,106 um of wire and 955,956 vias,
with the V1 keep-out beside all 29,754 rail cut stacks.

Sign-off
--------

Both levels pass their whole runs::

  SIGNOFF PASS lff_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        60 of 60 items passed, 633 s
  PASS  ir           2 of 2 items passed, 1416 s
  PASS  clocks       33 of 33 items passed, 1918 s
  PASS  drc          3 of 3 items passed, 2590 s
          note: the deck ran on 196 of the die's 980 windows; --seed draws others
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lff_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lff_slice
     - lff_top
   * - setup WNS, SS, every mode
     - +74.9 ps
     - +56.2 ps
   * - hold WNS, FF, every mode
     - +13.9 ps
     - +5.2 ps
   * - port skew against the mean arrival (limit 55.6 ps)
     - 18.2 ps
     - 28.2 ps
   * - power, workload at TT
     - 13.8 mW
     - 154.4 mW (110.4 mW of it the eight slices at their own run's figure)
   * - static drop (limit: slice 0.6%, top 1.8%)
     - 0.185%
     - 1.68% (VSS), 1.51% (VDD)
   * - cells placed and routed
     - 13,056
     - 70,261, and 123,738 synthesized across both levels
   * - DRC markers judged
     - 0 (36 of 84 windows)
     - 0 (196 of 980 windows)

Not judged by these runs: the lock (no lock folder beside a clean checkout),
antennas (ASAP7 has no antenna rules) and project faults (none listed). The
deck ran on a drawn fifth of the top's windows and on 36 of the slice's 84.
Hold at FF is met with 5.2 ps at the top, the thinnest margin of the run.
The run wrote its figures to ``runs/signoff.csv`` (``--record``).

Own checks
----------

Run by the same ``make signoff``; all pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - the slice's 4 chains (384 cycles) and the top's 38 chains (1,785
       cycles) pass on the final netlists
   * - threshold mix
     - SLVT 0.1% (slice), 10.3% (top's own 70,261 cells), 4.2% of all
       174,709 cells; limit 25%
   * - utilization and channels
     - slice 47.9% at start and 49.8% routed; channels 8.64 um, equal
   * - four-state reset
     - passes with ``tck`` stopped and running
   * - clock trees
     - top ``clk`` mean latency 432.8 ps (SS) and 239.9 ps (FF), skew
       41.2 ps and 36.9 ps, port offset 24.3 ps; slices' registers 41.4 ps
       before the top's mean at SS; slice 191.0 ps and 105.6 ps, skew
       26.4 ps and 20.1 ps, SRAMs up to 88.1 ps after its registers at SS
   * - flat timing (both netlists, each slice's SPEF)
     - met in all six runs: setup +29.3 ps at SS (func, mbist; crossings
       +60.7 ps), hold +5.9 ps at FF (crossings +39.0 ps)
   * - idle ratio
     - 11.1% of peak standard-cell power (limit 15%)
   * - drop from bump to cell
     - 1.55% (VDD) and 1.73% (VSS) at the workload's power, worst through
       the top's cells; 1.93% and 2.16% at 1.25 times it (limit 3%);
       estimates, with each SRAM at 1.2 mW
