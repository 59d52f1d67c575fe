Depth count
===========

The first synthesis counted cells at each bypass depth that the
specification allows, to set ``BYPASS_DEPTH`` to the value that brings the
whole design nearest the planned 190,000 cells. Each depth was synthesized
by the project's own synthesis script (``make BUILD=build/depth/dN
synth-slice synth-top``) on a copy of the RTL of commit ae5b419 whose package
carried that depth. The top was synthesized with the slice as a black box.

.. list-table::
   :header-rows: 1

   * - Depth
     - Slice cells
     - Top cells
     - Whole (8 slices and the top)
     - Synthesis estimate of slack
   * - 2
     - 9,746
     - 34,627
     - 112,595
     - slice +15 ps, top +27 ps
   * - 3
     - 10,064
     - 38,762
     - 119,274
     - slice +43 ps, top +4 ps
   * - 4
     - 10,182
     - 42,588
     - 124,044
     - slice +60 ps, top 0 ps (to the slice's pins)

Depth 4 brings the whole nearest 190,000 cells and was chosen. No depth
comes near the plan, and neither level is near its own estimate:

* The slice is about 10,200 cells against 22,000. Its function is smaller
  than the estimate assumed: the future and architectural files are 512
  flip-flops together, and the read multiplexers are one byte wide. The
  planned size of the slice is corrected to about 10,000 cells plus its
  six SRAMs.
* The top is about 42,600 cells against 14,000. The per-field tag lookups
  of 16 sources and the compares against the result tags of every
  forwarded age dominate it (read control about 25,000 cells at depth 3),
  as the plan's own count of 30,000 or more had foreseen. The planned size
  of the top is corrected to about 42,000 cells, and the north strip was
  made taller for it (see the floorplan document).

At depth 4 the top's count lies within a few hundred cells of the size
ceiling of the sign-off limits (1.5 times 28,000), so the size check of the
top may fail by a small margin; that is listed where it happens. Nothing was
added or removed to move a count.

Synthesis effort
----------------

At depth 4 the top's synthesized netlist held 42,549 cells, buffers and ties
aside, against the size ceiling of 42,000 in the sign-off limits (sign-off's
size check, ``--only size``, failed). Synthesis at its high effort, which
builds the netlist again with a longer search and keeps the better one, gave
41,877 cells for the top (the size check passes) and 10,237 for the slice,
with the synthesis estimate of slack at +8 ps on both. High effort is the
flow's setting from then on. On the old outline the placed slack at SS went
from +34.5 ps to +60.6 ps for the top and from +99.5 ps to +31.6 ps for the
slice. With the slice made 4.32 um taller for depth 4 (see the floorplan
document) the slice has +57.0 ps and the top +35.1 ps.
The whole design is 8 x 10,243 + 41,885 = 123,829 cells by the synthesis
counts.
