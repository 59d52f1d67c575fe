Top route 4: the outline at the aspect bound, result pins and density
=====================================================================

With the M3 straps and the 8.64 um M6 pitch of top route 3 (the M2
followpins stayed until top route 5), the strip was first grown to the bound
that the 6.912 um channels allow (49.14 um, 2.50:1). The channels were then
widened to 8.64 um, the widest multiple of 1.728 um under the specification's
10 um, which widens the die by 12.1 um and lets the strip grow to 54.0 um at
the same aspect (482.112 x 192.78, 2.50:1). Each row changes one thing from
the row above. All were placed in copies of the top's flow scripts on the
netlists and slice abstract of top route 1 and routed at the platform's even
0.25.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip utilization
     - Overflow (tracks)
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - strip 49.14, channels 6.912, M3 straps
     - 40.0%
     - 30,580
     - +62.1
     - 0
   * - strip 54.0, channels 8.64
     - 34.7%
     - 6,736
     - +81.4
     - 0
   * - result control pins between operand lanes 7 and 8
     - 34.8%
     - 4,473
     - +42.0
     - 0
   * - placement density 0.45 in place of 0.60
     - 35.1%
     - 153
     - +66.8
     - 0
   * - density 0.40
     - 35.0%
     - 450
     - +38.0
     - 0
   * - density 0.60, cells padded by a site on each side
     - 35.1%
     - 1,829
     - +36.8
     - 0
   * - density 0.45, placer's routing target 0.9 of capacity
     - 35.8%
     - 491
     - +43.6
     - 0

Result pins. The 114 result control pins stood in the east channel, while the
result stages that they feed sit near the middle of the strip, so every result
tag crossed the east half of the strip twice. Placed between the operand
lanes, they enter near the middle. The overflow fell by a third. The worst
path is now an operand output of lane 13 (``opnd_owed[39]``, +42.0 ps), whose
pin moved one channel further east of its register.

Density. At 0.60 the placer packs the compare logic at up to 60% in a strip
that is 35% full, and the gcells over those packs run out of tracks. At 0.45
the overflow fell from 4,473 to 153 tracks and the slack rose. At 0.40 the
wire grew more than the packs thinned. Padding every cell spreads the small
cells, which carry most pins, but at density 0.60 it cleared less than the
lower density did. Asking the placer to swell cells until its estimate reads 0.9
of capacity grew the M4 demand by 10% and ended higher.

Decided: die 482.112 x 192.78, strip 54.0, channels 8.64, result control
between the operand lanes, density 0.45. The last 153 tracks sit one or two
apiece, most of them beside the mouth of channel 5 and in the strip above it
(top route 5).
