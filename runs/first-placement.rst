First placement
===============

Both levels were synthesized at depth 3 and taken through floorplan, power
grid, scan flip-flop swap, global placement and the placement-stage repair of
slew and load (``make place-slice timing-slice place-top timing-top`` at
commit d25477c). Timing is at the slow corner with ideal clocks, before the
clock tree and before any timing repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - lff_slice
     - func, mbist
     - +88.2
     - 0
     - -27.1
   * - lff_top
     - func, mbist
     - -120.3
     - -402.9
     - -4.5

The slice's worst path runs from ``ff_reg[0]`` (an input at 25% of the
period) through the write-priority decode of the future file to a register
byte, 12 levels. The SRAM read into the architectural file has +164 ps.

The top misses because the per-column copies of the slice inputs are placed
far from their slices::

  u_retire_control.column[0].ret_we_q[5] -> u_slice0/ret_we[5]        -120 ps
  u_read_control.lane_output[10].tag_q3[1] -> opnd_tag[270]            -72 ps
  u_write_control.column[0].ff_we_q[3] -> u_slice0/ff_we[3]            -64 ps
  u_read_control.group_dst_reg_q[25] -> u_write_control.clear_q[16]    -62 ps

A first strip of 30.24 um was 57% full, with the busiest bins at 1.58 times
the horizontal routing capacity, and the worst path was -532 ps; the strip
was raised to 40.5 um, which gave the figures above. Holding the column
registers in regions above their slices moved the south port buffers into
the strip (-481 ps) and was dropped. The top's own timing is the next work.

The first placed slice also showed two faults in the floorplan check
(``scripts/check_floorplan.py``): the ``res_valid`` pins stood on the north
edge, and the core sized on the synthesized netlist started at 51.1% once
the scan swap had added its area. Both were fixed before this run: the pins
moved to the south edge beside ``res_data``, and the core is sized on the
netlist that placement starts from (48.1%). The check was also seen to fail
on a copy of the placed DEF with one SRAM mirrored the wrong way.
