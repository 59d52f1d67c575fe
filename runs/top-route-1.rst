Top route 1: the strip's east-west tracks
=========================================

The placed top of commit fee692e was rebuilt in its own build folder
(``make timing-top``) and globally routed by ``flow/lff_top/congestion.tcl``
with the platform's adjustment of 0.25 on M2 to M7, no timing loaded. Placed
setup was +35.1 ps at SS in func and mbist, as in top placement 6. The router
ends with 146,958 tracks over, nearly all of it on the three horizontal layers
and in the strip::

  route: strip 463.10 x 40.50 um, cells 8905 um2, utilization 47.5%
  route: M2  resource   774445 demand   472528 usage  61.02% overflow 44125
  route: M4  resource   762625 demand   511440 usage  67.06% overflow 51179
  route: M6  resource   456976 demand   313597 usage  68.62% overflow 48309
  route: strip horizontal       9520 gcells over,   63526 tracks
  route: margin horizontal       480 gcells over,    4091 tracks

The vertical layers are half used or less (M3 53%, M5 47%, M7 13%). The
picture of the crowded gcells shows the strip over slices 2 to 6 red from the
slices' north edge up, and the ends of the strip over slices 0 and 7 clear.

Cause
-----

The strip is 463 um long and 40.5 um high, and its logic is laid out along
it. Summed over the nets inside the strip, the horizontal extent of their pins
is 699,000 um against 195,000 um vertical, so the strip needs about 3.6 times
as many east-west tracks as north-south ones, while the layers give each
direction 62 to 64 tracks per um. Between x = 80 and 400 um, 1,800 to 2,150
nets' extents cross a vertical line on average, and up to 2,240, which is a
lower bound on the horizontal tracks needed there. The strip offers 40.5 / 0.57 = 71 gcell
rows of about 24 horizontal tracks each after the adjustment and the grid, or
about 1,700.

A few structures carry much of that extent, each counted from its register
through the buffers and inverters behind it. The result stages' tags fan out
to the compares of every lane (97,000 um), the tag table and its thread select
feed the read lookups of all 16 lanes (74,000 um), the lookups' registers feed
the compares (64,000 um), and the south control outputs run from their
registers on the strip's west half to their channels (56,000 um). The
repair's buffers add little: on a later placement the buffered segments of
the nets spanned 708,000 um against 686,000 um for the nets as they would be
unbuffered.

The power grid cuts the strip's horizontal capacity twice. The M2 followpins
take one M2 track in seven. Each M5 strap pair is tied to the rails by a via
stack on every row, and its M4 pads block one or two M4 tracks a row, so every
4.32 um the strip has a column of gcells with about three fewer M4 tracks.
Horizontal wires cross all of these columns. With a 60.75 um strip (top route
2), 1,261 of the 1,267 tracks over lay in those columns, and removing only the
stacks' V3 and V4 vias from the same placed database cut the overflow from
1,270 to 267 tracks. Removing the M6 straps or the M2 rails alone changed it by
less than 20 tracks.

The top has 41,885 cells against the specification's estimate of 14,000, and
the strip was sized at 40.5 um for its cells, not for its wires.

Fix
---

The strip must grow and the grid must leave the horizontal layers alone; see
top routes 2 and 3.

Not checked: timing-driven global routing (the check runs without
libraries), detailed routing.
