Top placement 4: registers moved after global placement
=======================================================

With setup repair in place (top placement 3), the registers that feed the
slices and the south control ports were moved after global placement
(``POST_GLOBAL_PLACE_TCL``), before the repair. Each register goes to the x
of the pin that it drives, its inverter goes with it and the buffers between
them are removed, so that the repair buffers the input side, which has a
whole cycle. The first run moved the column registers into the lowest 24
strip rows over their slice and the output registers of the south control
ports into the same rows over their channel.

.. list-table::
   :header-rows: 1

   * - State
     - Setup WNS (ps)
     - Slice inputs from column registers (ps)
     - South control outputs (ps)
     - Die over capacity at global route
     - Global route overflow
   * - top placement 3
     - +34.8
     - +71.5
     - +34.8
     - 18%
     - 119,142
   * - both moved into the lowest 24 rows
     - +82.9
     - +191.6
     - +189.5
     - 25%
     - 254,555

Timing gains 48 ps, and every interface path has over 180 ps, but the
global router's overflow doubles. The variants below were then taken on the
global placement of top placement 3 in one session, with the slow libraries
alone and the same repair, to find which move costs the routes. Slacks are
in func. The column
registers were moved only across, keeping their rows.

.. list-table::
   :header-rows: 1

   * - Column registers
     - Output registers
     - Setup WNS (ps)
     - Slice inputs (ps)
     - Outputs (ps)
     - Die over capacity
   * - stay
     - stay
     - +33.8
     - +42.4
     - +33.8
     - 18%
   * - over their slice
     - stay
     - +11.5
     - +172.1
     - +11.5
     - 19% (overflow 143,839)
   * - stay
     - strip over the channel
     - +61.8
     - +79.1
     - +177.4
     - 24%
   * - over their slice
     - strip over the channel
     - +68.7
     - +173.3
     - +168.5
     - 24% (overflow 246,597)
   * - over their slice
     - channel, lowest rows
     - +55.7
     - +183.9
     - +283.3
     - 19% (overflow 188,295)
   * - over their slice
     - channel, top rows
     - +78.7
     - +177.1
     - +167.7
     - 24%
   * - over their slice
     - spread along the channel
     - +53.0
     - +176.4
     - +185.1
     - 23%

Moving the column registers costs little, because each has one input from
the strip. Each output register has several (a tag bit, the field's owed bit,
its late hits and the reset), so moving it away from its cone adds more
horizontal wire in the strip than it saves. In the channel it also crowds
the narrow rows (5.8 um between the halos) beside the port buffers. Two
whole runs with the output registers in the channel confirmed it. At the
south end from the band up they gave +64.8 ps and 198,923 tracks of
overflow, with the worst spot at 333% over the foot of channel 0. Above the
rows of the port buffers they gave +76.0 ps and 194,904, and 62 of the 88
registers of channel 0 were legalized into the band.

The column registers are moved (top placement 6). The output registers stay
with their logic. They meet their budget after repair, and no place near
their pins was found that the routes can carry.
