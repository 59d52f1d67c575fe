Top route 12: a larger hold margin, the V1 keep-out at 24 nm, and a repeat
==========================================================================

Run top route 11 met hold at the top with +4.8 ps (TT), +5.7 ps (SS) and
+7.1 ps (FF), the thinnest margins of the design, although the top's repairs
kept 15 ps of hold in hand. Review case U8 was open: the V1 keep-out beside
the grid's cut stacks reached 14 nm along the rail past each stack, which
holds V1.S.3 only while the router keeps its V1 spacing to the obstruction.
This run raises the hold margin of the top's repairs to 25 ps and extends the
keep-out to 24 nm. Nothing else changed, so the slice is the slice of top
route 11.

A repeat
--------

Before the change, ``make -k THREADS=8 signoff`` ran again on a clean
checkout of commit 516bccf, whose flow inputs equal those of c48064a (top
route 11). Both synthesized netlists, the database written by each of the 16
flow steps of each level (by the flow's own hashes), the final netlists, DEF
and SPEF, and the slice's LEF and Liberty views were identical to top route
11's, and the two GDS files differed only in their date records. The flow
therefore repeats exactly at a fixed thread count, and the spread of results
across the builds of top route 11 came from their different inputs. The
run's sign-off of the top was stopped before its DRC and drop checks, to free
the machine for this run, so it has no sign-off result of its own.

The slice's timing views were read again as well. Each is written in a
session with one corner loaded, from an SDC without the driving cell. The
delay from ``clk`` to ``opnd_data[0]`` at the smallest slew and load reads
298.7 ps in the SS view, 208.1 ps at TT and 157.1 ps at FF (the views of this
run, which equal top route 11's), so the fast view does not carry the slow
delays.

Cause of the thin hold
----------------------

A scratch copy of top route 11's build, with the two changes, was taken from
placement through routing, and its top was timed by sign-off (slack,
electrical, clocks). Its worst hold path at SS runs from ``res_tag[26]``
through one input buffer to
``u_read_control.late_compare.late_bus[2].tag_copy[26]``, whose gated branch
of the tree is about 70 ps later than the port reference. The same path,
timed at SS on the flow's own parasitics with the flow's SDC, read
+16.4 ps::

  flow's parasitics:      reference clock 417.6 ps, capture clock 479.2 ps, slack +16.4 ps
  sign-off's extraction:  reference clock 421.2 ps, capture clock 491.4 ps, slack  +7.7 ps

Sign-off extracts the routed top itself, and on this path its capture clock
is 12 ps later. The flow's repairs judge hold on their own parasitics, so a
margin of 15 ps left about 5 ps at sign-off. Raising it to 25 ps costs setup
only where the hold repair has room: at global route, 510 endpoints that
would have taken setup below the 40 ps setup margin were left as they were.

The whole run
-------------

Everything below comes from one ``make -k THREADS=8 SIGNOFF_ARGS=--record
signoff`` on a clean checkout of commit 6dcbbc2. Its top is the scratch
copy's top again, with the same database hashes at every step.

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Top route 11
     - This run
   * - clock tree, hold buffers
     - 2,934 (723 on operand outputs)
     - 5,510 (1,142 on operand outputs)
   * - global route, setup WNS after repair
     - +33.6 ps
     - +25.0 ps
   * - global route, hold buffers
     - 2,935
     - 2,393
   * - global route, hold WNS after repair (closed operand outputs)
     - -49.6 ps against 15 ps
     - -35.9 ps against 25 ps
   * - V1 obstructions beside grid cut stacks
     - 14 nm past each of 31,466 stacks
     - 24 nm past each of 31,466 stacks
   * - detailed route, violations in the router's passes
     - 13,826 to 0 in 10 passes
     - 13,320 to 0 in 13 passes

Both levels pass their whole runs::

  SIGNOFF PASS lff_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lff_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  figures: period_ns=1.111 setup_slack_ns=0.070143 hold_slack_ns=0.007712 timed_endpoints=60330 ...
  PASS  drc          3 of 3 items passed, 2078 s
          note: the deck ran on 195 of the die's 972 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Top route 11
     - This run
   * - setup WNS, SS, every mode
     - +69.4 ps
     - +70.1 ps
   * - hold WNS, SS
     - +5.7 ps
     - +7.7 ps
   * - hold WNS, TT
     - +4.8 ps
     - +14.9 ps
   * - hold WNS, FF
     - +7.1 ps
     - +9.5 ps
   * - port skew (clk, SS)
     - 27.9 ps
     - 24.7 ps
   * - static drop (sign-off share 1.8%)
     - 1.25% VDD, 1.14% VSS
     - 1.28% VDD, 1.10% VSS
   * - power at the workload
     - 154.2 mW
     - 154.5 mW
   * - cells of the routed top, fill and taps aside
     - 67,554
     - 70,299
   * - cell area
     - 8,603.3 um\ :sup:`2`
     - 8,754.9 um\ :sup:`2`
   * - wire length
     - 1,197,850 um
     - 1,197,356 um

The worst hold paths are ``res_tag[26]`` to
``u_read_control.late_compare.late_bus[2].tag_copy[26]`` at SS and TT, and
``scan_in[33]`` to ``u_retire_control.write_g0[6]`` at FF. The slice is
unchanged: setup +53.2 ps, hold +14.8 ps, 12,909 cells.

The own checks all pass. Flat timing met setup with +52.0 ps at SS and hold
with +11.8 ps at SS and +10.4 ps at FF (top route 11: +51.8, +4.2 and
+7.8 ps), and the crossings between the levels with +77.2 ps of setup and
+15.2 ps of hold. The top's tree clocks the slices' registers up to 57.8 ps
ahead of its own at SS (57.2 ps before). The idle ratio is 11.25% (limit
15%). The drop from bump to cell is 1.289% on VDD and 1.141% on VSS at the
workload's power, 1.612% and 1.426% at 1.25 times it (limit 3%), as
estimates on the SRAMs' fixed 1.2 mW. SLVT is 16.9% of the top's own cells
and 6.9% of the whole. All 38 chains shift on the final netlists, and the
reset simulation leaves no control output unknown with ``tck`` stopped or
running. ``make handoff`` on the same build then wrote the GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC of each mode of both levels.

Not checked: the DRC deck ran on 195 of the top's 972 windows, with no
V1.S.3 marker in them. On the same GDS, ``signoff run --only drc --seed N``
drew other windows three times for the top (seeds 1 to 3, 195 windows each)
and once for the slice (seed 2, 36 windows), and each passed with no marker
beyond the rules that stock blocks break. The draws can overlap, so the
share of each die that the deck has seen is not known. The keep-out settles case U8 by its size for a cut 18
nm or more off a rail's cut. A cut nearer the rail than that, beside the end
of the obstruction, would have to sit off the M2 tracks (the first track lies
27 nm off), and no such cut was looked for outside the deck's windows.
