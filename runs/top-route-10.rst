Top route 10: a 3:1 outline, tried and set aside
=================================================

The review of the floorplan and grid found the die of 482.112 x 192.78 um,
2.50:1, short of the specification's about 3:1 (design review, case U1). This
trial redrew the slice at the same core area, wider and lower, and built both
levels on it in a scratch checkout of commit eb69f5e. Nothing of it was
committed to the flow. Figures are at SS with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Level
     - Committed outline
     - Trial outline
   * - ``lff_slice`` die
     - 51.84 x 131.76
     - 60.48 x 112.59
   * - ``lff_slice`` core
     - 49.68 x 129.60 (6,438.5 um\ :sup:`2`)
     - 58.32 x 110.43 (6,440.3 um\ :sup:`2`)
   * - ``lff_top`` die
     - 482.112 x 192.78, 2.50:1
     - 551.232 x 173.61, 3.18:1
   * - bumps
     - 10 x 4
     - 11 x 4

The slice
---------

The slice placed, routed with no violation (2,932, 1,173, 581, 300, 154, 0 in
the router's passes) and met timing in sign-off with setup +69.6 ps at SS and
hold +13.0 ps at FF, against +70.0 ps and +13.6 ps on the committed outline.
Its 510 north pins took 81% of the north edge's places, against 98%.

The top
-------

Global routing after repair had setup +13.8 ps and hold +14.1 ps, with 812
gcell edges over their adjusted capacity, all with free tracks (top route 9:
+23.7 ps, 172 edges). The routed top failed its timing in sign-off::

  FAIL  electrical   slew/func/SS: 5 pins over; worst rebuffer3600/A 0.668 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.074377 ns, res_tag[36] to u_read_control.late_compare.late_bus[4].tag_copy[0]$_DFF_P_/D; 3 of 18462 endpoints miss
                     hold/func/SS: -0.012403 ns, scan_in[33] to u_read_control.lane_output[12].tag_q3[2]$_DFF_P_/SI

The ``res_tag[36]`` port stands in the middle channel, and the compare
registers that it feeds stand in the strip above the next channel to the west.
Repair before routing put a buffer of the net at the foot of that channel, so
the net crosses under slice 3 in the 2.7 um band, which the buffers of the
south data ports already fill. The router took it around, and the input
buffer drove 54.7 fF.

One round of repair on extracted wires after detailed routing (2 buffers for
slew, 33 for hold, 126 nets routed again with no violation) brought setup to
pass and hold to +13.9 ps, but four pins still broke the 320 ps slew limit
(worst 0.547 ns). Each was on a net from a cell at the foot of one channel to
a cell under the next slice, 336 to 343 um long for a 96 um span: unable to
pass along the band, the router took them up one channel, across the strip
and down the next.

A band of 5.4 um (die 551.232 x 176.31) gave the placer and router more room
under the slices, but moved the placement so that 965 nets had to cross the
edge of the channel between slices 2 and 3, where the router counted 812
tracks, and global routing stopped (GRT-0116).

Outcome
-------

The 3:1 outline is set aside for this pass, and case U1 stays open. The
slice itself is fine on it. The top needs the logic between the south control
ports and the strip kept in the channels and out of the band under the
slices, or the control ports spread so that no net has to change channel
below the strip, before the trial is repeated. The post-route repair round
was written for this trial only and is not part of the flow.
