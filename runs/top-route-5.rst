Top route 5: the last tracks
============================

After top route 4 the router ended its rounds with 153 tracks over, one or
two on each of 150 gcell edges, and stopped improving. Most of them lay within
20 um of the mouth of channel 5, where about 90 south control nets turn out of
the channel into the strip, from the strip's lowest rows up. Later runs left
theirs in the lowest rows beside other mouths and in the gcell rows of the M6
straps. Each row below was placed afresh in a copy of the top's flow
scripts and changes one thing from the row above. "Placement" and "route" give
the adjustments that global placement's routing estimate and the global route
saw.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Route
     - Overflow (tracks)
     - Setup WNS (ps)
   * - top route 4, density 0.45
     - 0.25
     - 0.25
     - 153
     - +66.8
   * - M4 and M6 at 0.20
     - M4, M6 0.20
     - M4, M6 0.20
     - 266
     - +66.5
   * - no M2 followpins (top route 3)
     - M4, M6 0.20
     - M4, M6 0.20
     - 80
     - +42.9
   * - soft blockages over the channel mouths, 5.4 high, 6.0 either side
     - M4, M6 0.20
     - M4, M6 0.20
     - 24
     - +44.0
   * - and a soft blockage over the strip's lowest 2.16 um (dropped)
     - M4, M6 0.20
     - M4, M6 0.20
     - 53
     - +49.2
   * - mouths only, placement not timing-driven (dropped)
     - M4, M6 0.20
     - M4, M6 0.20
     - 248
     - +74.1
   * - mouths 10.8 high, 8.64 either side, adjustments by layer at routing
     - 0.25
     - by layer
     - 1
     - +62.7
   * - mouths 12.96 either side
     - 0.25
     - by layer
     - 0
     - +54.0

The adjustments by layer keep 0.25 on M2 and M3, which carry the cells' pin
access, 0.15 on M4 and M5 and 0.10 on M6 and M7. On the placement of the
fourth row, routed again with only the adjustments changed, an even 0.20 left
22 tracks, an even 0.15 left 2, and the adjustments by layer left 2, the last
of them on M2 beside the mouths. Adjustments alone did not clear the strip,
and the mouths had to be opened first. Placement keeps the platform's even
0.25, so that its estimate stays the stricter one.

The mouth windows were first drawn as placement blockages with a density
limit of 30%. The legalizer's check refused them, because every row's fixed
tap cells lie under them, so they are soft blockages. Global placement keeps
its cells out, and legalization and the repairs may still use the rows. An
even band of rows over all slices did not help, which places the last tracks
at the mouths rather than at the slices' pins.

Final run
---------

The changes of top routes 3 to 5 were then run in the project's flow (``make
timing-top``) on the slice views of the routed slice and the top grid's M8
and M9 mesh of the time, and routed by ``flow/lff_top/congestion.tcl`` with
``flow/lff_top/route_layers.tcl``, the same file that the flow's global route
sources. With the mouths at 8.64 either side it ended with 1 track over, at
(168.4, 137.1) west of channel 2, and at 12.96 with none::

  timing: lff_top.func.sdc setup worst 54.0 ps, total 0.0 ps, hold worst -0.6 ps
  timing: lff_top.mbist.sdc setup worst 54.0 ps, total 0.0 ps, hold worst -0.6 ps
  route: strip 475.20 x 54.00 um, cells 9035 um2, utilization 35.2%
  route: M2  resource  1175278 demand   544629 usage  46.34% overflow 0
  route: M4  resource  1134807 demand   517224 usage  45.58% overflow 0
  route: M6  resource   838925 demand   349889 usage  41.71% overflow 0
  route: total overflow 0

.. list-table::
   :header-rows: 1

   * - State
     - Die (um)
     - Strip utilization
     - Overflow (tracks)
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - top route 1
     - 470.016 x 179.28
     - 47.5%
     - 146,958
     - +35.1
     - 0
   * - this run
     - 482.112 x 192.78
     - 35.2%
     - 0
     - +54.0
     - 0

The scan stitch still puts all 6,959 flip-flops on their 6 chains, with 32
chains through the slices, and the column move takes 351 of the 3,176 column
cells over their slices. The hold figure is before the clock tree.

The margin is thin: the same flow with the mouths 4.32 um narrower left one
track, and runs that changed one setting moved the overflow by tens of tracks
either way.

The flow's later stages then ran on this placement in the same build (``make
grt-top`` and, pulled in by ``make scan-sim``, the detailed route). After the
clock tree the global route started 9 tracks over, all on M2 and M4, and the
stage's own repairs, which added 16,761 buffers for slew and load on the
global routes and 6,787 hold buffers, left it at 30. The detailed route then
finished in 142 s with no violations and 1,246,030 um of wire (M4 355,436,
M6 288,784, M2 203,277). So M4 to M7 gave up the tracks that the adjustments
by layer count on. Setup in that stage read -134 ps, from ``scan_en`` to the
scan enables of the register port's held write data, which is a matter of the
clock tree stage's constraints, not of the routes.

Not checked: the top's static drop on the new grid, and DRC of its new via
stacks.
