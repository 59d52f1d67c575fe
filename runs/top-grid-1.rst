Top grid 1: the M8 and M9 mesh against the bumps
================================================

The top's static drop was first analysed by ``make ir-total`` with the bumps
as the only feed points, on the routed slice of ef68f9a and the top after its
clock tree (placement parasitics, workload activity of both levels' netlists,
each SRAM at 1.2 mW). The top's M8 and M9 straps were one 1.6 um pair under
each bump row and column, 50 um apart, and the mesh ended at the outer bump
lines. Drop from the bumps to the top's cells and slice pins::

  VDD  4.89 %   (top's share 1.8 %)
  VSS  6.77 %

Scaling each layer's resistance in a copy of the analysis showed where the
drop lies: M8 and M9 at a fifth of their resistance gave 2.9% and 3.7%, and M7
at half gave 3.8% and 5.3%. M8 and M9 carry no signals, so the straps can fill
them, but the layers allow straps of 2 um at most (PDN-0107 at 16 um). The
variants below were each laid on the same placed top by ``pdngen -ripup`` and
the top's grid script, then analysed with the same activity; a row changes one
thing from the row above unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop (%)
     - VSS drop (%)
   * - 1.6 um pairs under the bump lines, one point a bump
     - 4.89
     - 6.77
   * - 2 um pairs every 6.25 um from the first bump line on
     - 3.23
     - 3.49
   * - and M5 pairs every 2.16 um
     - 3.11
     - 3.46
   * - M7 pairs every 4.32 um (in place of the M5 change)
     - 2.25
     - 2.63
   * - and a 16 um pad at each bump in place of a point
     - 1.64
     - 1.85
   * - and the M8 and M9 pairs out to the core's edges, the pad feeding each
       strap of its net under it at three rows
     - 0.88
     - 1.18
   * - the same with M7 back at 8.64 um
     - 0.97
     - 1.30

The worst drops before the last two rows lay west of the first bump column,
where the mesh had no straps, in the band of south port buffers and at the
slice pins midway between bump rows. The grid in use is the last row: M8 and
M9 filled to the core's edges, M7 unchanged, so no signal layer loses a track.
The slice adds its own 0.18% at its pins, which brings the estimate from bump
to cell to about 1.5% against 2.4%.

These figures rest on placement parasitics of the top after its tree, not
yet on a routed top, and on each SRAM at its fixed 1.2 mW, so they are
estimates. The 16 um pad is an assumption about the package: the pad size is
not given by the specification. A DRC run on the new M8 and M9 vias has not
been made yet.
