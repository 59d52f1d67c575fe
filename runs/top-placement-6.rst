Top placement 6: column registers over their slices
===================================================

This is the placement flow of the top from now on, run in the default build
on commit 6268f3a with the changes below (``make place-slice timing-slice
place-top timing-top``):

* After global placement, ``flow/lff_top/columns.tcl`` moves each column
  register (``u_*.column[s].*``) that lies outside the strip over its slice
  to the x of the slice pin that it drives, in its own row, takes its
  inverter along and removes the buffers to the pin (top placement 4). It
  moved 563 of the 3,176 column cells and removed 1,068 buffers.
* ``flow/repair_placed.tcl`` repairs setup after the repair of slew and load
  (top placement 3).
* The top grid's M9 straps are its supply pins. Without them the check of
  ``place-top`` stops on "supply net VDD has no grid or no pins".

.. list-table::
   :header-rows: 1

   * - State
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slice inputs from column registers (ps)
     - ``byp_late`` (ps)
     - South control outputs (ps)
     - Global route overflow
   * - top placement 1
     - -659.5
     - -22,117.4
     - +10.0
     - -186.1
     - -659.8
     - -169.3
     - 102,777
   * - top placement 3
     - +34.8
     - 0
     - +10.0
     - +71.5
     - +81.2
     - +34.8
     - 119,142
   * - this run
     - +34.5
     - 0
     - +10.2
     - +198.6
     - +84.4
     - +34.5
     - 146,050

func and mbist gave the same figures, and the slice is unchanged at
+99.5 ps (hold -27.4 ps before its tree). The worst paths of the top are
the south control outputs, whose registers stay with their logic::

  opnd_tag[285] (output)                578.05  543.52   34.53 (MET)
  opnd_owed[37] (output)                578.05  512.84   65.21 (MET)

Every column register now stands over its slice, 12 um from its pin on
average and at most about 60 um (before the move, up to 400 um), and the
slice inputs it drives keep nearly 200 ps for the clock trees and the routes.
The move costs 23% more overflow at global route than the repair alone
(146,050 against 119,142 tracks). 19% of the die is over capacity, all of it
in the strip, against 18%.

Not checked: clock trees, routing and hold after the tree. The repair
rebuilt 173 cones of logic, and no equivalence check of the top has been run
on this netlist. The moved registers keep the scan order stitched before the
move, which lengthens the scan wires by 3.3% (100,576 to 103,855 um). The
routability of the strip at depth 4 is open, since 18% of the die was over
capacity at global route before any change of this series.
