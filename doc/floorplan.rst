Floorplan
=========

The die holds the eight slices as columns along its south edge, byte 0 at the
west, with the top's own logic in a strip across the whole width above them.
Inside each slice the data flow runs north to south: control from the strip
enters at the north edge, the six SRAMs sit in the north, and the files and the
operand path fill the south next to the result and operand pins. The numbers
below come from the synthesis of both levels at ``BYPASS_DEPTH`` 4 and set
the outlines in ``flow/lff_slice/config.mk`` and ``flow/lff_top/config.mk``.

All sizes are in um. Widths are multiples of 0.432 um, the least common
multiple of the 0.054 um site and the 0.048 um M5 pitch, so that every slice
lands on the same sites and on the same M5 tracks, which carry the pins of
both levels. The channels and margins are also multiples of 1.728 um, which
takes in the 0.064 um M7 pitch, but the slice is not (58.32 = 33.75 x 1.728),
so the top's M7 tracks and straps cross the eight slices at four offsets.
Every slice still meets 13 M7 straps of each net. Heights are multiples of
the 0.27 um row.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - synthesized cells
     - 10,243 cells, 1,152 registers
   * - cells as placed (scan flip-flops, port buffers, placement sizing)
     - 1,624.3 um\ :sup:`2`
   * - taps and end caps
     - 43.5 um\ :sup:`2`
   * - SRAMs
     - 6 x 8.36 x 28.0 = 1,404.5 um\ :sup:`2`
   * - core at 48%
     - (1,624.3 + 43.5 + 1,404.5) / 0.48 = 6,401 um\ :sup:`2`
   * - core
     - 56.16 x 114.48 = 6,429.2 um\ :sup:`2`, 47.8%
   * - die
     - 58.32 x 116.64, a core margin of 1.08 (4 rows, 20 sites)

The 48% is counted on the netlist that placement starts from, scan flip-flops
and port buffers included. The scan swap alone adds 84 um\ :sup:`2` (1,152
flip-flops at 0.073 um\ :sup:`2` each), so a core sized on the synthesized
netlist would start about 3 points over its target. The outline was first
sized at depth 3 and made 4.32 um taller for depth 4, where the old outline
started at 49.6%. It was then redrawn wider and lower at about the same core
area (from 49.68 x 129.60), so that the die comes to 3:1 (section Top).

The starting utilization is held within 1.5 points of 48%. One point of this
core is 64 um\ :sup:`2`, so the margin lets the cells and taps of the frozen
outline (1,668 um\ :sup:`2`) move by about 6% with later synthesis and
placement settings, while a core sized on the synthesized netlist, 3 points
off, fails. The final utilization, after the clock tree and routing, is
reported on the same core and has no limit of its own.

The width follows from the die's aspect, and the height then from the
utilization. Three SRAMs and one pin channel take 1.08 + 3 x 8.36 + 6.48 =
32.64 of the width, which leaves 24.6 for the logic east of the SRAMs, and the
two SRAM rows take 59.2 of the 114.48 core height from the north edge.

SRAMs
~~~~~

The SRAMs stand in two rows of three, the upper row 2.16 below the core's
north edge and the lower row 1.08 below it. In each row SRAM a is mirrored
(MY) so that its pins face east, across a 6.48 channel, the pins of SRAM b
(R0). SRAM c is mirrored again and stands back to back with b, its pins facing
the logic east of the SRAMs. Bus b's SRAM is in row b / 3 and column b mod 3.
The halo around every SRAM is 0.54, so the channel keeps 5.4 of rows for the
read select and the hold buffers at the SRAM pins.

Pins
~~~~

The south edge holds 182 pins: operand lanes 0 to 7, then for each result bus
its ``res_valid`` bit and its ``res_data`` byte, then operand lanes 8 to 15,
each in lane order from west to east. They stand five M5 tracks apart
(0.24), over 43.7 in the middle of the edge, so that the top's ports can stand
straight below them. Every other port is on the north edge on M5, with ``clk``
in the middle. That edge holds 510 pins, nearly all two M5 tracks apart
(0.096), from 1.26 to 57.52, which is 87% of the places that span has at that
spacing (run top route 11).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - synthesized cells
     - 41,891 cells, 6,959 registers
   * - channel between slices
     - 8.64 (5 x 1.728)
   * - die width
     - 3.456 + 8 x 58.32 + 7 x 8.64 + 3.456 = 533.952
   * - band under the slices
     - 2.7
   * - north strip
     - 54.0 (200 rows)
   * - die height
     - 2.16 + 2.7 + 116.64 + 54.0 + 2.16 = 177.66
   * - aspect
     - 533.952 / 177.66 = 3.01

The strip's height is set by its east-west wiring, not by its cells. Only M2,
M4 and M6 run east-west in the strip, since the slices block M2 to M6 over
their area, M7 is vertical and M8 and M9 carry only power. At pitches of
0.039, 0.048 and 0.064 they give 62 tracks per um of height. Global routing
keeps back a quarter of M2, 0.15 of M4 and 0.10 of M6
(``flow/lff_top/route_layers.tcl``), and with the M6 straps' share taken off
about 50 tracks per um are left, so 54.0 offers about 2,700. In the middle of
the strip the pin spans of up to about 2,300 nets cross a vertical line, the
least that routing needs there, so the strip is about 84% full at its busiest
before any detour (2,277 nets at x = 384 in build A of run top route 11).
At 40.5 with the committed grid it offered about 1,700 tracks, and global
routing overflowed by 146,958.

The aspect comes from the slice's shape. The strip's height is fixed by its
wiring and the channels are the widest multiple of 1.728 below the
specification's 10, so the die's width and height follow the slice's. The
slice was first drawn 51.84 x 131.76, which gave a die of 482.112 x 192.78,
2.50:1, short of the specification's about 3:1. At 58.32 x 116.64, with the
same core area within 0.2%, the die is 3.01:1 with the same strip and
channels, and the floorplan check holds the aspect between 2.5 and 3.5 (run
records top route 10 and 11, design review, case U1).

The strip held 9,035 um\ :sup:`2` of placed cells, 35% of its area, on the
2.50:1 outline (run top route 9), and global placement
runs at a density of 0.45 so that the compare logic is not packed into the
few bins that the routes then cannot serve.

Each channel carries about 90 of the 626 south control pins on M5 and M7, two
tracks apart. M5 offers 90 places in a channel. Two M7 strap pairs cross
every channel and cover about 47 of its 135 M7 tracks, so M7 offers 44
places, and a channel 134 in all. In run top route 8 the channels held 88 to
95 pins, 49 to 54 on M5 and 37 to 41 on M7, the most in the middle channel
(71% of its places, 93% of its M7 places). The operand lanes stand in lane
order from west to east, and the 114 result control pins between lanes 7 and
8, mostly in the middle channel, because the result stages that they feed sit
near the middle of the strip and reach the tag checks of every lane. In the
east channel every result tag crossed the east half of the strip twice.
``res_valid`` also stands in the middle channel, between slices 3 and 4,
because it reaches all eight slices. The band under the slices holds the
buffers of the 1,408 south data ports straight below their slice pins.
Without it the buffers were legalized into the strip, and a 2 um connection
became a 250 um detour.

Nothing else may stand in the band under a slice. ``flow/lff_top/band.tcl``
inserts each data port's buffer before global placement, places it on the
site nearest below its slice pin, in the band's eight rows in turn, and fixes
it. Each slice's band is then an exclusive fence that holds only its own 176
buffers, so placement, the repairs and the clock tree put every other cell in
the channels or the strip. Where the band was open (run top route 10), the
placer put buffers of control nets under a slice between two channels, and
routing then had to take those nets up one channel, across the strip and
down the next. The repairs leave the buffers and their nets alone, with one
exception: the hold repair of the clock-tree stage may pad an operand output
between its buffer and the port, because the top clocks the slices ahead of
its own port registers (slices 4 and 5 the most). What it adds there joins the
fence and is legalized into the band, and the nets are then closed to the
later repairs (``flow/lff_top/cts_post.tcl``).

About 90 control nets leave each channel at its north end and turn into the
strip's lowest rows. A soft placement blockage over each channel mouth,
10.8 high (40 rows) from the first row above the slices and reaching 12.96 (a
channel and a half) to either side, keeps global placement's cells out of the
rows where the turns run. Legalization and the repairs may still place cells
there. Soft blockages are used because every row holds fixed taps, which a
blockage with a density limit would cover.

The strip was first drawn 30.24 high. After placement it held
7,980 um\ :sup:`2` of cells (57%), the placer's routing estimate put its top
5% of bins at 1.58 times the horizontal capacity, and column registers spilled
into the channels and the band, which left the worst path 532 ps short. At
40.5 the same logic filled 42% and placed timing closed after repair, but
global routing overflowed as above. The run records top route 1 to 5 give the
steps to 54.0.

The bumps stand 50 apart in 11 columns and 4 rows, centred on the die (columns
from x = 16.976, rows from y = 13.83), VDD and VSS alternating along every row
and column. That is as many as keep a whole 16 pad on the die, and it puts the
north row 13.83 inside the north edge, where the strip's drop was worst. Runs
up to top route 8 had 9 columns and 3 rows (27 bumps, the north row 46.39
inside the edge), counted as whole pitches on the die, and runs top route 9
and 10 had 10 columns and 4 rows on the 2.50:1 die.

Register placement
~~~~~~~~~~~~~~~~~~

Every input of a slice except ``res_data``, ``res_valid``, ``byp_late`` and
the scan and test inputs is driven by a register of the top's own column
(``u_*.column[s].*``, 397 registers and clock gates for each slice). The path
from such a register to the slice pin has 25% of the period, while the path
into it has a whole cycle, so the register belongs over its slice. Global
placement does not keep it there, since a register between a far source and
its slice pin adds the same wire wherever it stands on the line between them.
Left to the placer, the retire and write enables of slices 0 and 1 and the
register port's write bytes of slices 0 to 2 stood 250 to 400 away from their
pins.

After global placement, ``flow/lff_top/columns.tcl`` moves every column
register that lies outside the strip over its slice to the x of the slice
pin that it drives, or to the nearest x over the slice where it drives no
pin, and leaves it in its row. The inverter between the register and the pin
goes with it, and the buffers on that path are removed, so that the repair
buffers the longer input side. In run top route 11 this moved 563 of the
3,176 column cells, most of them for slices 0, 2 and 7.

Setup is then repaired in the placement stage (``flow/repair_placed.tcl``,
after the repair of slew and load), and detailed placement legalizes what
the repair and the move left.

The output registers of the south control ports
(``u_read_control.lane_output[*]``) stay where global placement puts them,
on the strip's west half. Their paths meet the 45% port budget once the
placement stage has repaired setup. Moving them next to their channel, into
its rows or into the strip above it, raised the global router's overflow by
30% or more, because each of them has several inputs from the strip and only
one output.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - Level
     - Layer
     - Width
     - Pitch
     - Use
   * - slice
     - M1, M2
     - 0.018
     - 0.54 (per net)
     - cell rails
   * - slice
     - M5
     - 0.12, 0.072 apart
     - 2.16 (pair)
     - straps, and the SRAMs' M4 bars
   * - slice
     - M6
     - 0.288, 0.096 apart
     - 4.32 (pair)
     - straps and supply pins
   * - top
     - M1
     - 0.018
     - 0.54 (per net)
     - cell rails, no M2 followpins
   * - top
     - M3
     - 0.09, 0.054 apart
     - 4.32 (pair)
     - straps of the strip, channels and band
   * - top
     - M6
     - 0.288, 0.096 apart
     - 8.64 (pair), and one more pair 1.08 inside the core's north edge
     - straps between M3 and M7
   * - top
     - M7
     - 0.544, 0.32 apart
     - 4.32 (pair)
     - onto the slices' M6 pins and the strip's grid
   * - top
     - M8, M9
     - 2.0, 1.0 apart
     - 6.25 (pair)
     - mesh fed at the bumps, a pair under each bump row (M8) and column (M9)

The slice's M5 pairs start 2.7 from the core's west edge, which keeps every
pair clear of the SRAM edges. A strap that only grazes an SRAM's supply bar
gets no via. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 and the M8 to
M9 vias 0.114, since the default arrays break the kit's via rules.

The top's M9 straps are its supply pins, as the slice's M6 straps are the
slice's.

The top's grid below M7 keeps off the strip's east-west layers. With the
slice's pattern (M1 and M2 rails, M5 and M6 pairs every 4.32) the M2 rails took
one M2 track in seven, and the via stack from the rails to each M5 strap put
an M4 pad on every row, so that every 4.32 um the whole strip height lost about
three M4 tracks. Every east-west wire crosses those columns, and nearly all of
the overflow left at a 60.75 strip lay in them. The straps are therefore on
M3, tied to the M1 rails by V1 and V2 only, and the M3 to M6 stacks put their
M4 pads only where an M3 strap crosses an M6 strap, every 8.64 in y. On one
placed database this grid left 201 tracks of overflow where the slice's
pattern left 1,270 (run record top route 3). The M3 straps stand on M3
tracks, where the rail stacks of the slice's pattern already put an M3 pad
on every row. By a hand estimate at 4 uW per um\ :sup:`2`, the rails, M3 and
M6 add about 1 mV (0.15%) to the drop of the slice's pattern. The top's drop
of 0.97% and 1.30% below was analysed with the slice's pattern; the routed
tops of top route 7 and 8 were analysed on this grid.

Without M2 rails the rails' V1 cuts have no M2 end-cap towards the next
rows, and the deck asks 30 nm corner to corner between two such cuts
(V1.S.3), against the 18 nm that the technology LEF gives the router. The
first routed top broke it 30 times in the windows that the deck drew, where a
cell pin's cut on the first M2 track beside a rail lay within 13 nm of a
rail's cut along the rail (run record top route 6). Before detailed routing,
``flow/lff_top/via_keepout.tcl`` puts a V1 obstruction on each side of each
rail cut stack, 18 to 30 nm off the cuts and 24 nm beyond them along the
rail, so that the router reaches those pins elsewhere. At 24 nm a cut 18 nm
or more off a rail's cut that abuts the end of an obstruction still lies
30 nm from the rail's cut, so the rule holds even where the router keeps no
spacing to the obstruction (design review, case U8).

The top's M8 and M9 straps were first drawn as one 1.6 um pair under each bump
row and column. With the bumps as the only feed points that mesh dropped 4.9%
on VDD and 6.8% on VSS from the bumps to the top's cells and slice pins,
against the top's share of 1.8%. Filled with 2 um pairs every 6.25 um, out to
the core's edges, and with each bump's 16 um pad feeding every strap of its
net under it, the same placed top with the same activity drops 0.97% and
1.30% (runs/top-grid-1). M7 at twice its strap density took a further 0.1 to
0.2 points off, which was first not taken for its vertical tracks over the
slices. The routed top of top route 7, with M7 pairs every 8.64 um, then
dropped 1.805% on VSS in sign-off (limit 1.8%), worst in the north of the
strip, where the last M6 pair stood 5.3 um below the core's edge. With M7
pairs every 4.32 um and one more M6 pair 1.08 um inside the north edge the
same netlist dropped 1.68% on VSS and 1.51% on VDD. Run top route 8 then
rebuilt the top on that grid from the RTL, routed it with no violation, and
passed the whole sign-off on that one database, drop included (1.68% on VSS,
1.51% on VDD). M7 carries signal wire on about 7% of its tracks' worth at
global route, so the straps cost no overflow.

In that grid each bump's pad covered three M9 straps of VDD and two of VSS,
so VSS, the rail with the larger drop, was fed at 26 strap points and VDD at
42. The M8 and M9 pairs were then moved 3.25 so that a VSS pad covers three
VSS straps and a VDD pad two VDD straps, and with the 10 x 4 array VSS was
fed at 60 strap points and VDD at 40. The routed top of run top route 9 then
dropped 1.11% on VSS and 1.30% on VDD in sign-off. The 11 x 4 array of the
3:1 die feeds VSS at 66 strap points and VDD at 44.

The slice's M5 pitch was halved to 2.16 after the first routed slice. The pin
channels between the SRAM columns hold the SRAMs' clock buffers and the hold
buffers of their inputs, and with one M5 pair over each channel the rails
there dropped 0.61% on VSS, over the slice's 0.6% share. With two or three
pairs over each channel the worst drop is 0.18% (runs/slice-route-1).

The slice strap pitch was chosen at global route on the placed slice, with the
M5 and M6 pitch moved together.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Strap pitch
     - Overflow (tracks)
     - Signal usage
     - Wire (um)
   * - 2.16
     - 62
     - 32.1%
     - 149,465
   * - 4.32
     - 23
     - 29.3%
     - 148,161
   * - 8.64
     - 13
     - 27.1%
     - 142,187

At 4.32 the hardest bins sit at the SRAM pin channel, and the operand
multiplexers route. Halving the pitch nearly triples the overflow, and
doubling it halves the straps under the read and bypass multiplexers for a
small gain. A placement density of 0.45 in place of 0.62 spreads the operand
path towards its pins and lowers the overflow at 4.32 to 9 tracks, for the same
slack, and is the one in use.

The M5 pitch in use, 2.16, came later, from the slice's drop in the SRAM pin
channels (above). With it the routed slice of run slice route 1 left 925 gcell
edges over their adjusted capacity at global route, all with free tracks, and
no overflow, and detailed routing ended with no violation. The slice's drop
is 0.185% against its 0.6% share (run top route 8).
