Top route 3: the top grid off the horizontal layers
===================================================

Hypothesis: the via stacks from the rails to the M5 straps, with an M4 pad on
every row, make each strap column a choke for the strip's east-west wires, so
a grid whose vertical straps sit on M3 (tied to the rails by V1 and V2 only)
and whose M6 straps are sparser removes the chokes.

Each grid was laid by the top's grid script on one placed database, the
60.75 um strip of top route 2, after its own grid was removed, and routed at
the platform's even 0.25, so the placement is the same in every row.

.. list-table::
   :header-rows: 1

   * - Top grid
     - M4 resource
     - Overflow (tracks)
   * - committed: M1 and M2 rails, M5 and M6 pairs every 4.32
     - 1,009,258
     - 1,270
   * - committed, with the V3 and V4 vias of the rail stacks removed
     - 1,058,371
     - 267
   * - M5 and M6 pairs every 8.64
     - 1,031,162
     - 650
   * - M5 pairs every 17.28
     - 1,041,615
     - 622
   * - M3 pairs (0.09, 0.072 apart) every 4.32, M6 every 4.32
     - 1,031,662
     - 846
   * - M3 pairs (0.09) every 4.32, M6 every 8.64
     - 1,043,659
     - 201
   * - M3 pairs (0.162) every 8.64, M6 every 8.64
     - 1,048,353
     - 181

Spacing the M5 straps out halves the overflow once and then stops helping,
because each remaining strap column still cuts M4. On M3 the straps meet the
rails without touching M4, and the M3 to M6 stacks put their M4 pads only
where an M3 strap crosses an M6 strap, so halving the M6 pitch matters as
much as moving the straps. The M3 straps take M3 tracks that are half used,
and the rail stacks of the committed grid already put an M3 pad on every row
of those columns.

On the placement of the 54 um strip with wider channels (top route 4, fourth
row) the M2 followpins were then left out, with the rails tied to the M3
straps by V1 and V2. M2 resources rose by 16% (1,013,226 to 1,174,839) and
the overflow on that placement stayed where it was (153 and 173 tracks).
Placed afresh with everything else equal (top route 5), the top without M2
followpins ended at 80 tracks against 266 with them.

Chosen: M1 rails only, M3 pairs 0.09 wide and 0.054 apart every 4.32 um, on
M3 tracks (offset 1.089), M6 pairs every 8.64 um, M7, M8 and M9 unchanged. By
a hand estimate at 4 uW per um2 in the strip, the rail, M3 and M6 segments add
about 1 mV of drop to the committed grid's, about 0.15% of the supply. The
top's drop was not analysed again on this grid. The via stacks of the new
grid have not been through DRC.
