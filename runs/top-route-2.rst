Top route 2: a taller strip alone
=================================

Hypothesis: the overflow of top route 1 is a shortage of east-west tracks, so
a strip about 1.5 times as tall routes. The top was placed again with only
the die and core heights changed (channels 6.912, committed grid, density
0.60), in a copy of the top's flow scripts on the netlists and slice abstract
of top route 1, and routed at the platform's even 0.25.

.. list-table::
   :header-rows: 1

   * - Strip (um)
     - Die (um)
     - Aspect
     - Strip utilization
     - Overflow (tracks)
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - 40.5 (top route 1)
     - 470.0 x 179.3
     - 2.62
     - 47.5%
     - 146,958
     - +35.1
     - 0
   * - 54.0
     - 470.0 x 192.8
     - 2.44
     - 35.8%
     - 15,055
     - +55.5
     - 0
   * - 60.75
     - 470.0 x 199.5
     - 2.36
     - 31.2%
     - 1,270
     - +64.2
     - 0
   * - 64.8
     - 470.0 x 203.6
     - 2.31
     - 29.2%
     - 725
     - +84.2
     - 0

Slacks are placed setup at SS in func, and mbist gave the same. The overflow
falls by two orders of magnitude between 40.5 and 60.75 um and then hardly
falls further. At 60.75 um nearly all of what is left lies in the M5 strap
columns of top route 1, and the 64.8 um strip keeps 725 tracks of it. Height alone
does not clear the strip while the grid cuts it every 4.32 um.

Height is also bounded. The floorplan check holds the die's aspect between
2.5 and 3.5, the project's reading of the specification's "about 3:1", so
with channels of 6.912 the strip may grow only to 49.14 um (2.50). All three
taller strips of the table lie outside that bound.

Decided: the strip grows to the aspect bound, with the channels at their
widest on the 1.728 um grid (top route 4), and the grid is changed
(top route 3).
