Top placement 2: regions over the slices
========================================

The column registers (``u_*.column[s].*``) with the inverters and buffers
between them and the slice pins were put into a group with an inclusive
region over the lowest strip rows above their slice, and the registers of
the south control outputs into one over their channel, before global
placement. The placement stage also repaired setup as in top placement 3.
The regions were sized for their cells at half fill (25 to 27 rows over a
slice, 16 to 20 over a channel).

.. list-table::
   :header-rows: 1

   * - State
     - Setup WNS (ps)
     - Setup TNS (ps)
     - HPWL after global placement (um)
     - Global route overflow
   * - top placement 1
     - -659.5
     - -22,117.4
     - 1,017,838
     - 102,777
   * - regions and repair
     - +33.0
     - 0
     - 1,409,279
     - 294,811

Timing closes, but the placement does not serve. Both placers treat every
region as a fence whatever its type. The free area of global placement fell
from 19,230 to 16,187 um\ :sup:`2`, by the regions' area, and after detailed
placement no other cell stood inside any region. The buffers that
timing-driven placement put on the members' nets joined the groups (786
cells of a column grew to about 1,000). With the registers held at the ends of the
strip, the rest of the logic spread over its whole width, and the wire of
global placement grew by 38%. 28% of the die is over capacity at global
route. A first try with 40-row regions lost 4,839 um\ :sup:`2` of free area
and had -1,717 ps before repair.

Regions were dropped. Worst paths after repair::

  u_slice7/byp_late[27] (lff_slice)     749.50  716.48   33.02 (MET)
  u_slice7/byp_late[34] (lff_slice)     758.05  723.17   34.87 (MET)
