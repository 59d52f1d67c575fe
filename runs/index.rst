Run records
===========

Each row is one run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty) unless a record says
otherwise; "n/a" marks a stage that the run did not reach. The records below
the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - depth-count
     - ae5b419 (RTL), depth 2, 3 and 4 in copies
     - both
     - synthesis
     - see record
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - first-placement
     - d25477c, depth 3
     - lff_slice
     - global placement, placement repair
     - +88.2
     - 0
     - -27.1 (before tree)
     - n/a
     - n/a
     - 1,349.6 (synthesized cells)
   * - first-placement
     - d25477c, depth 3
     - lff_top
     - global placement, placement repair
     - -120.3
     - -402.9
     - -4.5 (before tree)
     - n/a
     - n/a
     - 5,366 (synthesized cells)
   * - top-placement-1
     - 58094ab, depth 4
     - lff_slice
     - global placement, placement repair
     - +99.5
     - 0
     - -27.4 (before tree)
     - n/a
     - n/a
     - 1,618.6 (placed cells)
   * - top-placement-1
     - 58094ab, depth 4
     - lff_top
     - global placement, placement repair
     - -659.5
     - -22,117.4
     - +10.0 (before tree)
     - 102,777 (global route)
     - n/a
     - 9,209.4 (placed cells)
   * - top-placement-2
     - 58094ab, regions and setup repair
     - lff_top
     - global placement, placement repair
     - +33.0
     - 0
     - -5.9 (before tree)
     - 294,811 (global route)
     - n/a
     - 9,698.7 (placed cells)
   * - top-placement-3
     - 58094ab, setup repair
     - lff_top
     - global placement, placement repair
     - +34.8
     - 0
     - +10.0 (before tree)
     - 119,142 (global route)
     - n/a
     - 9,209.6 (placed cells)
   * - top-placement-4
     - 58094ab, setup repair, registers moved after placement
     - lff_top
     - global placement, placement repair
     - +82.9
     - 0
     - +10.3 (before tree)
     - 254,555 (global route)
     - n/a
     - 9,322.0 (placed cells)
   * - top-placement-5
     - 58094ab, setup repair, registers held before placement
     - lff_top
     - global placement, placement repair
     - +59.4
     - 0
     - +17.8 (before tree)
     - 294,366 (global route)
     - n/a
     - 9,608.0 (placed cells)
   * - top-placement-6
     - 6268f3a, column registers moved, setup repair
     - lff_slice
     - global placement, placement repair
     - +99.5
     - 0
     - -27.4 (before tree)
     - n/a
     - n/a
     - 1,618.6 (placed cells)
   * - top-placement-6
     - 6268f3a, column registers moved, setup repair
     - lff_top
     - global placement, placement repair
     - +34.5
     - 0
     - +10.2 (before tree)
     - 146,050 (global route)
     - n/a
     - 9,230.7 (placed cells)
   * - high-effort
     - 629d23b, high synthesis effort, slice 4.32 um taller
     - lff_slice
     - global placement, placement repair
     - +57.0
     - 0
     - -26.7 (before tree)
     - n/a
     - n/a
     - 1,637.9 (placed cells)
   * - high-effort
     - 629d23b, high synthesis effort, slice 4.32 um taller
     - lff_top
     - global placement, placement repair
     - +35.1
     - 0
     - +10.2 (before tree)
     - n/a
     - n/a
     - n/a
   * - release-4
     - 8a8dcc5 (TAP mend), one ``make signoff``; record renewed at
       d74d2d6, top release bars and hand-off on that build
     - both
     - whole sign-off (slice PASS, top FAIL on record only), then top
       release bars (SIGNOFF PASS)
     - +43.4 (top), +53.2 (slice)
     - 0
     - +8.4 (top, FF), +14.8 (slice)
     - 0 (global route)
     - 0
     - 8,913.3 (cells)
   * - release-5
     - 49a7170 (BIST restart in the bench), one ``make signoff``, then
       release bars of both levels on that build
     - both
     - whole sign-off and release bars (SIGNOFF PASS at both levels)
     - +43.4 (top), +53.2 (slice)
     - 0
     - +8.4 (top, FF), +14.8 (slice)
     - 0 (global route)
     - 0
     - 8,913.3 (cells)
   * - slice-route-1
     - 1560db2, first clock tree and route
     - lff_slice
     - whole sign-off
     - +79.4
     - 0
     - +14.6
     - 0 (global route)
     - 0
     - 1,759 (cells)
   * - slice-route-1
     - ef68f9a, M5 pitch 2.16 um
     - lff_slice
     - whole sign-off
     - +74.9
     - 0
     - +13.9
     - 0 (global route)
     - 0
     - 1,759.3 (cells)
   * - top-route-1
     - fee692e, 40.5 um strip
     - lff_top
     - global route of the placed top
     - +35.1
     - 0
     - +10.2 (before tree)
     - 146,958 (global route)
     - n/a
     - 8,905 (strip cells)
   * - top-route-2
     - fee692e in copies, strip 54.0 to 64.8 um
     - lff_top
     - global route of the placed top
     - +55.5 to +84.2
     - 0
     - n/a
     - 725 to 15,055 (global route)
     - n/a
     - see record
   * - top-route-3
     - one placed top, seven grids
     - lff_top
     - global route of the placed top
     - n/a
     - n/a
     - n/a
     - 181 to 1,270 (global route)
     - n/a
     - n/a
   * - top-route-4
     - fee692e in copies, aspect 2.50, 8.64 um channels
     - lff_top
     - global route of the placed top
     - +36.8 to +81.4
     - 0
     - n/a
     - 153 to 30,580 (global route)
     - n/a
     - see record
   * - top-route-5
     - b3334bc with the changes of top routes 3 to 5
     - lff_top
     - global route of the placed top
     - +54.0
     - 0
     - -0.6 (before tree)
     - 0 (global route)
     - n/a
     - 9,035 (strip cells)
   * - top-route-6
     - 868b121, routed top, first whole sign-off
     - lff_top
     - whole sign-off
     - -66.2
     - -411.6
     - +12.1
     - 0 (global route)
     - 30 (V1.S.3)
     - 10,980 (cells)
   * - top-route-7
     - 1513e93, crosstalk cures off, V1 keep-out, one ``make signoff``
     - lff_top
     - whole sign-off (FAIL on ir, VSS 1.805%)
     - +20.7
     - 0
     - +5.1
     - 0 (global route)
     - 0
     - 8,915.1 (cells)
   * - top-route-8
     - 7ce8dd6, M7 straps every 4.32 um, one ``make signoff``
     - lff_top
     - whole sign-off (SIGNOFF PASS)
     - +56.2
     - 0
     - +5.2
     - 0 (global route)
     - 0
     - 8,675.4 (cells)
   * - top-route-9
     - 2d66b27, 10 x 4 bumps, slice budgets from the built trees, one
       ``make signoff``
     - lff_top
     - whole sign-off (SIGNOFF PASS)
     - +61.3
     - 0
     - +7.1
     - 0 (global route)
     - 0
     - 8,720.8 (cells)
   * - top-route-10
     - eb69f5e in a scratch checkout, slice 60.48 x 112.59, top 3:1
     - both
     - routed, timing sign-off (FAIL on slack and slew); with a 5.4 um
       band, global route (GRT-0116)
     - -74.4
     - -150.7
     - -12.4
     - 0; 965 nets on 812 tracks with the wider band
     - 0 (router)
     - n/a
   * - top-route-11
     - c48064a, slice 58.32 x 116.64, top 3:1 with a fenced band, one
       ``make signoff`` (after builds A to J in scratch copies)
     - both
     - whole sign-off (SIGNOFF PASS)
     - +69.4 (top), +53.2 (slice)
     - 0
     - +4.8 (top, TT), +14.8 (slice)
     - 0 (global route)
     - 0
     - 8,603.3 (cells)
   * - top-route-12
     - 6dcbbc2, hold margin of 25 ps in the top's repairs, V1 keep-out
       24 nm, one ``make signoff`` (after a repeat of top route 11 and a
       scratch build)
     - both
     - whole sign-off (SIGNOFF PASS)
     - +70.1 (top), +53.2 (slice)
     - 0
     - +7.7 (top, SS), +14.8 (slice)
     - 0 (global route)
     - 0
     - 8,754.9 (cells)
   * - release-1
     - ab1e996, testbench with retire collisions, a bypass sweep and every
       SRAM in scan capture, one ``make signoff``; release bars on the build
       of top route 12
     - both
     - whole sign-off and release bars (SIGNOFF PASS)
     - +70.1 (top), +53.2 (slice)
     - 0
     - +7.7 (top, SS), +14.8 (slice)
     - 0 (global route)
     - 0
     - 8,754.9 (cells)
   * - release-2
     - 871405a, testbench with random streams from ``+seed``, every pair of
       retire entries on registers one bit apart and a flush after the port
       reads, one ``make signoff``; commit 5835b7e repeated on a new build
       machine
     - both
     - whole sign-off (SIGNOFF PASS)
     - +70.1 (top), +53.2 (slice)
     - 0
     - +7.7 (top, SS), +14.8 (slice)
     - 0 (global route)
     - 0
     - 8,754.9 (cells)
   * - release-3
     - e9cff00, flow inputs and testbench of 871405a on a new build machine,
       one ``make signoff``; release bars, mutant and DRC draws on that build
     - both
     - whole sign-off and release bars (SIGNOFF PASS)
     - +70.1 (top), +53.2 (slice)
     - 0
     - +7.7 (top, SS), +14.8 (slice)
     - 0 (global route)
     - 0
     - 8,754.9 (cells)
   * - release-3-drc
     - layout of e9cff00 (release 3), top DRC draws with seeds 17 to 40
     - lff_top
     - ``drc`` only (24 draws, each PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - slice-route-1
     - da2b736, frozen RTL, new testbench
     - lff_slice
     - whole sign-off (SIGNOFF PASS)
     - +74.9
     - 0
     - +13.9
     - 0 (global route)
     - 0
     - 1,759.3 (cells)

Records
-------

* ``depth-count.rst``: cell counts at each bypass depth, the choice of 4, and the synthesis effort
* ``first-placement.rst``: both levels through global placement at depth 3
* ``top-placement-1.rst``: the top at depth 4 with the committed flow
* ``top-placement-2.rst``: regions over the slices, dropped
* ``top-placement-3.rst``: setup repair in the placement stage
* ``top-placement-4.rst``: registers moved after global placement, and what each move costs the routes
* ``top-placement-5.rst``: registers held before global placement, dropped
* ``top-placement-6.rst``: column registers over their slices, the flow in use
* ``slice-route-1.rst``: the slice's clock tree, routing and first whole sign-off
* ``top-grid-1.rst``: the top's M8 and M9 mesh against the bumps
* ``top-route-1.rst``: the top's global route at 40.5 um and why the strip overflows
* ``top-route-2.rst``: a taller strip alone, and the aspect bound
* ``top-route-3.rst``: the top grid moved off the strip's east-west layers
* ``top-route-4.rst``: the outline at the aspect bound, the result pins and the placement density
* ``top-route-5.rst``: the channel mouths, the adjustments by layer and the run with no overflow
* ``rtl-freeze.rst``: the frozen RTL's commit and outline
* ``top-route-6.rst``: the routed top, its GDS and first whole sign-off
* ``top-route-7.rst``: crosstalk cures off, slice clocks balanced, the V1 keep-out, and a whole ``make signoff`` that failed only on the drop
* ``top-route-8.rst``: the denser M7 grid, and the whole ``make signoff`` on a clean checkout that both levels pass
* ``top-route-9.rst``: the 10 x 4 bumps, the slice budgets derived again, ``tck`` at 100 MHz in shift, and the whole ``make signoff`` that both levels pass
* ``top-route-10.rst``: a 3:1 outline with a wider, lower slice, tried and set aside
* ``top-route-11.rst``: the 3:1 outline with a fenced band under the slices, the port buffers kept through the repairs, and the whole ``make signoff`` that both levels pass
* ``top-route-12.rst``: a repeat that gave the same databases, the hold margin raised to 25 ps, the V1 keep-out at 24 nm, and the whole ``make signoff`` that both levels pass
* ``release-1.rst``: the release bars, other draws of mutants and DRC windows, the testbench's new checks, and the whole ``make signoff`` that both levels pass
* ``release-2.rst``: the released commit on a new build machine, random streams from ``+seed``, two testbench checks, mutant draws again, and the whole ``make signoff`` that both levels pass
* ``release-3.rst``: the released flow rebuilt on a new machine, the release bars at both levels, the top's mutant draw on the current testbench, and the windows that the DRC draws have covered
* ``release-3-drc.rst``: 24 more DRC draws of the top on the release 3 build, and the windows that they cover
* ``release-4.rst``: the TAP's start bit and instruction on the falling edge of tck, the top laid out again, both levels signed off again, and the hand-off SDC that reads by itself
* ``release-5.rst``: the bench's ``bist`` run restarts BIST while a march runs, and both levels signed off again on the same RTL and flow
