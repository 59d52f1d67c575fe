Top placement 1: depth 4 as committed
=====================================

The top was placed at ``BYPASS_DEPTH`` 4 with the flow of commit 58094ab
(scan stitching included, no setup repair in the placement stage), on a
slice rebuilt at the same depth (``make BUILD=build/topbase timing-slice
timing-top``). Figures are the placed timing at the slow corner with ideal
clocks. func and mbist gave the same figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - lff_slice
     - +99.5
     - 0
     - -27.4
   * - lff_top
     - -659.5
     - -22,117.4
     - +10.0

The new late select fails first. ``late_hit`` is a combinational compare in
the strip, and the compare of field class 2 drives ``byp_late`` on slices 2
to 7, so the farthest slice sees its end::

  u_slice7/byp_late[85] (lff_slice)     822.40 1481.92 -659.52 (VIOLATED)
  u_slice6/byp_late[81] (lff_slice)     795.77 1333.10 -537.33 (VIOLATED)
  u_read_control.late_compare.late_bus[4].tag_copy[7]$_DFF_P_/D
                                       1037.78 1337.16 -299.38 (VIOLATED)

The per-column registers miss as at depth 3. The worst slice input driven
by a column register is at -186 ps and the worst south control output at
-169 ps. The retire and write enables of slices 0 and 1 and the register
port's write bytes of slices 0 to 2 stand 250 to 400 um from their slice
pins. Global placement alone left a worst slack of -166 ps on the flow's
estimate, and the repair of slew and load took it to -759 ps, because it
buffers the long ``late_hit`` nets for slew and length, not for time (seen
in a separate session on the same placement).

The global router, run on the placed database with the flow's layer
adjustment of 0.25, overflows by 102,777 tracks. 18% of the die is over
capacity, all of it in the strip and mostly on the horizontal layers.
Nothing was routed in detail.
