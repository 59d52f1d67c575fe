Top placement 5: registers held before global placement
=======================================================

To let global placement arrange the logic around them, the column registers
and the output registers of the south control ports were placed in the
lowest 24 strip rows over their slice and channel before global placement,
legalized and held fixed while it ran, then released. Setup was repaired as
in top placement 3.

.. list-table::
   :header-rows: 1

   * - State
     - Setup WNS (ps)
     - HPWL after global placement (um)
     - Die over capacity at global route
     - Global route overflow
   * - top placement 3
     - +34.8
     - 1,017,838
     - 18%
     - 119,142
   * - held before placement
     - +59.4
     - 1,449,145
     - 29%
     - 294,366

As with the regions of top placement 2, registers held at both ends of the
strip spread the rest of the logic over its whole width. The placer's own
estimate rose from 1.34 to 1.46 times the horizontal capacity in the top 5%
of bins. Worst paths::

  u_slice6/rd_reg[47] (lff_slice)       595.82  536.40   59.42 (MET)
  u_slice7/byp_late[13] (lff_slice)     794.17  729.60   64.56 (MET)

Dropped.
