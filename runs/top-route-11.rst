Top route 11: the 3:1 outline with a fenced band under the slices
=================================================================

The die of run top route 9 was 482.112 x 192.78 um, 2.50:1, against the
specification's about 3:1 (design review, case U1). The first trial of a
wider, lower slice (run top route 10) routed the slice, but the top missed
setup and slew on nets between neighbouring channels, which the placer had
buffered under a slice, in the 2.7 um band that holds the buffers of the
south data ports. This run keeps that band for those buffers alone:

* the slice is 58.32 x 116.64 um (core 56.16 x 114.48, 47.8% at the start of
  placement), from 51.84 x 131.76, and the top 533.952 x 177.66 um, 3.01:1;
* ``flow/lff_top/band.tcl`` inserts the buffer of every south data port
  before global placement, fixes it on the site nearest below its slice pin,
  and makes the band under each slice an exclusive fence of its own 176
  buffers;
* the bump array follows the die, 11 x 4 in place of 10 x 4.

The outline and the flow were first built in scratch copies of commit
9a3f000 with each change below, and each build's top was timed by sign-off
(slack, electrical, and in the builds marked so, clocks). Those builds took
their synthesized netlists from an earlier build directory, from before the
slice budgets of run top route 9 changed the slice's synthesis (10,237
cells where the committed constraints give 10,123), so their figures are
for that netlist. The whole run at the end synthesized both levels again.
Figures are at SS with 5% OCV for setup and FF for hold.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Top setup WNS (ps)
     - Top hold WNS (ps)
     - Outcome
   * - A
     - new outline and fenced band
     - -15.2
     - +8.9
     - setup missed from ``res_dst_fields[0]``
   * - B
     - A, setup margin of 20 ps in the top's repairs, slice clock pin on an
       even track
     - +64.0
     - +13.2
     - electrical: ``disp_src_valid[6]`` without a port buffer
   * - C
     - B, hold repair on the operand outputs inside the band, port nets
       closed to the repairs
     - +3.6
     - +13.7
     - pass, clocks pass too
   * - D
     - C with a setup margin of 40 ps
     - +56.2
     - +11.9
     - electrical: ``rst_n`` without a port buffer
   * - E
     - C with the port buffers, not their nets, closed to the repairs
     - +19.7
     - +12.1
     - pass
   * - F
     - E with a setup margin of 40 ps
     - +66.6
     - +9.1
     - electrical: ``rst_n`` without a port buffer
   * - G
     - F, every port buffered by a hook ahead of the timing-driven
       placement, and every port buffer closed to the repairs from there
     - +75.1
     - +5.7
     - electrical: 13 output buffers over their load limit (up to 116.5 fF)
   * - H
     - G, with the output ports' buffers closed only after the repair of
       slew and load
     - +75.6
     - +5.7
     - electrical: the closed buffer of ``scan_out[22]`` at 0.329 ns of
       slew (at most 0.32)
   * - I
     - H, with each closed output buffer moved next to its port
     - -3.1
     - +5.1
     - setup missed from ``res_tag[39]``, and one slew
   * - J
     - F without closed port buffers: a hook after global routing buffers
       again each port that the repairs left bare
     - +42.2
     - +5.2
     - pass

Build A. The slice passed its whole sign-off but for the recorded wire
length (setup +76.5 ps, hold +12.6 ps). The top routed with no violation, no
cell but the data buffers, taps and fill stood in the band under any slice,
and sign-off failed one path::

  fail setup/func/SS: -0.01523 ns (at least 0), res_dst_fields[0] to u_write_control.bus_stage[0].fields_e0_q[0]$_DFF_P_/D; 1 of 18462 endpoints miss

The path carried eleven hold buffers. The result-stage registers are clocked
36 ps after the port reference at FF but 69 ps before it at SS, so the hold
repair at FF took what setup at SS needed, and the flow's own setup slack
there read about 15 ps better than sign-off's. Keeping 20 ps of setup in
hand caps what the hold repair may take (build B). The committed flow keeps
40 ps, as builds D, F and J did (setup +42.2 to +66.6 ps, hold +5.2 to
+11.9 ps), against +3.6 to +64.0 ps and +12.1 to +13.7 ps with 20 ps in
builds B, C and E. The builds differ in more than the margin, so these
ranges do not isolate its effect.

A review of the outline (design review, cases V1 to V7) found, besides that
path, that the band's buffers and nets were closed to every repair, so no
hold buffer could pad an operand output. Against the flow's port reference
hold missed by 8.9 ps on 127 ``opnd_data`` ports of slices 4 and 5, whose
``clk`` pins the tree reaches first; sign-off, whose reference register
differs, gave +22.7 ps. On the 2.50:1 outline the repair had padded 516 of
the 1,024 ports. From build C the clock-tree stage opens each operand output
between its band buffer and the port to the hold repair, keeps what it adds
in the band's fence, and closes the nets again
(``flow/lff_top/cts_post.tcl``).

Build B lost the buffer of ``disp_src_valid[6]`` to the repairs after
global routing::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: disp_src_valid[6]

From build C the nets between the ports and their buffers were closed to the
repairs after the placement stage's repair of slew and load, and from build
E the buffers themselves. Both held in builds C and E, but in builds D and F
the timing-driven global placement had already rebuffered ``rst_n`` and tied
its port straight to an AO21 before that point. From build G the
hook ahead of global placement buffered every port itself with the flow's
own port buffering off. Closing every port buffer from there (build G) left
the buffers of ``rp_rdata``, which the placer had put near their registers,
driving up to 116.5 fF to the east edge with no repair allowed on the net.
Closing the output buffers only after the repair of slew and load (build H)
left one such net at 0.329 ns of slew, and moving them next to their ports
(build I) put the long wires of the operand status outputs ahead of them,
where the repairs at global route ended 52 ps short of their target. A
closed buffer trades one fault for another, so from build J no port buffer
is closed. The repairs run as the stock flow has them, and a hook after the
last of them (``flow/lff_top/port_buffers.tcl``) finds every port that no
longer meets a buffer or an inverter first, inserts a buffer and routes it
incrementally. In build J it buffered ``rp_wdata[13]``, ``rp_wdata[25]`` and
``rst_n`` again.

Build C met timing with 3.6 ps of setup to spare, on result-control inputs
that carried up to ten hold buffers. Build E, with the port buffers rather
than their nets closed, left the repairs more freedom and had +19.7 ps.

The whole run
-------------

Build J's flow is committed as 95c015f. Everything below comes from one
``make -k THREADS=8 SIGNOFF_ARGS=--record signoff`` on a clean checkout of
commit c48064a, which synthesized both levels again, built them to GDS, wrote
the slice's views one corner a session, ran the whole sign-off of the slice
and then of the top, and ran the own checks. It ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Buffers added
   * - placement (after repair)
     - +74.9
     - n/a
     - 2,589
   * - clock tree (after repair)
     - +76.5
     - +15.0
     - 2,063, and 2,934 for hold (723 of them on operand outputs, in the
       band)
   * - global route (after repair)
     - +33.6
     - -49.6 against the 15 ps margin, on operand outputs closed again
     - 1,355, 2,935 for hold, and 7 at ports left bare (``rp_wdata`` bits)

The tree reached the slices' ``clk`` pins at 205.6 to 227.0 ps, and none got
a delay buffer. The placement moved 563 of the 3,176 column cells. Detailed
routing ended with no violation (13,826, 4,383, 1,889, 1,012, 564, 73, 13, 1,
0 in its passes).

Both levels pass their whole runs::

  SIGNOFF PASS lff_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  ir           2 of 2 items passed, 1114 s
          note: static, with ideal supplies: VDD at the 132 points of power.sources; VSS at the 198 points of power.sources
  PASS  drc          3 of 3 items passed, 2185 s
          note: the deck ran on 195 of the die's 972 windows; --seed draws others
  SIGNOFF PASS lff_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lff_slice (top route 9)
     - lff_slice (this run)
     - lff_top (top route 9)
     - lff_top (this run)
   * - die (um)
     - 51.84 x 131.76
     - 58.32 x 116.64
     - 482.112 x 192.78 (2.50:1)
     - 533.952 x 177.66 (3.01:1)
   * - setup WNS, SS, every mode
     - +70.0 ps
     - +53.2 ps
     - +61.3 ps
     - +69.4 ps
   * - hold WNS, every corner
     - +13.6 ps (FF)
     - +14.8 ps (FF)
     - +7.1 ps (FF)
     - +4.8 ps (TT), +5.7 ps (SS), +7.1 ps (FF)
   * - port skew (clk, SS)
     - n/a
     - 17.5 ps
     - 33.7 ps
     - 27.9 ps
   * - static drop (sign-off share)
     - 0.188%
     - 0.187%
     - 1.30% VDD, 1.11% VSS
     - 1.25% VDD, 1.14% VSS
   * - power at the workload
     - n/a
     - 13.7 mW
     - 155.2 mW
     - 154.2 mW
   * - placed cells
     - 12,973
     - 12,909
     - 68,742
     - 67,554
   * - wire length
     - n/a
     - 156,598 um
     - n/a
     - 1,197,850 um

The own checks all pass: 38 chains shift on the final netlists, the reset
simulation leaves no control output unknown with ``tck`` stopped or running,
the slice starts at 47.6% (cells 1,611.0, taps 43.5, SRAMs 1,404.5 um2 of
6,429.2), SLVT is 0.1% of the slice's cells, 16.9% of the top's own and 6.7%
of the whole (from 7.2% and 2.9%, since the top's repairs now keep 40 ps in
hand), the channels are 8.64 um and the die 3.01:1. Flat timing met setup
with +51.8 ps at SS and hold with +4.2 ps at SS and +7.8 ps at FF (crossings
+73.4 ps and +11.7 ps). The idle ratio is 11.32% (limit 15%). The drop from
bump to cell is 1.280% on VDD and 1.211% on VSS at the workload's power,
1.599% and 1.514% at 1.25 times it (limit 3%), as estimates on the SRAMs'
fixed 1.2 mW. The top's tree clocks the slices' registers up to 57.2 ps ahead
of its own at SS.

Not checked: the DRC deck ran on 195 of the top's 972 windows and 36 of the
slice's 72. On the same GDS, ``signoff run --only drc --seed N`` drew other
windows three times for the top (seeds 1 to 3, 195 windows each) and once
for the slice (seed 1, 36 windows), and each passed with no marker beyond
the rules that stock blocks break. The draws can overlap, so the share of
each die that the deck has seen is not known. Hold is the
thinnest margin: +4.8 ps at the top (TT) and +4.2 ps in flat timing.

