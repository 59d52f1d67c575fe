Top placement 3: setup repair in the placement stage
====================================================

The flow repaired slew and load in the placement stage but not setup, so the
placed timing was the placer's. ``flow/repair_placed.tcl`` now runs after
the repair of slew and load (``POST_RESIZE_TCL``). It estimates the placed
wires and calls the flow's setup repair, which takes the flow's own
variables (``TNS_END_PERCENT`` 100). Detailed placement then legalizes what
moved. Nothing else changed against top placement 1.

.. list-table::
   :header-rows: 1

   * - State
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Global route overflow
     - Cell area (um2)
   * - top placement 1
     - -659.5
     - -22,117.4
     - +10.0
     - 102,777
     - 9,209.4
   * - with setup repair
     - +34.8
     - 0
     - +10.0
     - 119,142
     - 9,209.6

func and mbist gave the same figures. The repair resized 85,423 cells (up,
down or to another threshold voltage), replaced 5,426 buffers by 5,145 and
rebuilt 188 cones of logic, at no net area. The worst paths are now the south control outputs, whose
registers stand on the strip's west half, up to about 300 um from their
channel::

  opnd_tag[285] (output)                578.05  543.26   34.79 (MET)
  opnd_tag[378] (output)                578.05  524.78   53.27 (MET)

The slice inputs from column registers have +71.5 ps and ``byp_late``
+81 ps. The repair adds 16% to the overflow of the global router. Rebuilt
cones make an equivalence check of the top slower. None was run.
