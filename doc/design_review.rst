Loblolly-FF design review
=========================

The plan review worked concrete cases through the plan before design work
began and reported each fault with its failing case. The plan was then fixed
as below. The second review covered later changes to the architecture in the
same way. A review of the plan's later changes (per-field owed bits and tags,
``core_ready``, the BIST start bit, depth 4 with the one-hot ``byp_late``, the
taller north strip, the scaled SRAM views and the register-port timing) found
the cases of the third table, some of which are still open. A review of the
floorplan and grid as built (the taller strip, the wider channels, the top's
grid without M2 rails, the denser M7 straps and the bump array) found the
cases of the fourth table. A review of the 3:1 outline (the wider, lower
slice, the 11 x 4 bumps and the fenced band under the slices) found the cases
of the last table.

Tests are named by the testbench's runs (``+test=NAME``). Assertions named
below are active in every run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - critical
     - Tag 5 writes RAX, and a wrong-path tag 7 after a branch also writes
       RAX. Result 5 fails the youngest-producer check, and with the SRAM write
       on the same enables, row 0 lane 5 keeps a stale byte. The retire group
       that comes with the flush puts it into the architectural file, and the
       recovery copy into the future file.
     - The SRAM write enable of a slice is result valid, destination valid and
       the result's fields covering the slice's byte. The check gates only the
       future-file write and the pending clear.
     - ``review`` (write after write across a mispredicted branch, flush with
       the branch's retire group, read at F0+3 and register-port read),
       ``flush``, netlist simulation from random SRAM contents
   * - R2
     - critical
     - At depth 3 a producer's result registered at t+5 and a reader at
       Q0 = t+6 find the field pending, no stage matches, and the operand is
       not ready although the data are right. At depth 2 a reader and a writer
       of one register in one group suppress the older result's future-file
       write, and the read returns stale data. A compare in cycle A cannot see
       results registered at Q0 to Q2.
     - The future file is read in cycle A at every depth. The forwarded ages
       are Q0-1 to V = Q0+D-2, stated at the interface. Result control is
       registered in the north strip at E0, and depth 4 compares the age Q2 in
       cycle C.
     - ``review`` (producer's result at every edge from Q0-3 to V+1, at every
       depth, with a reader and writer of one register in one group),
       ``random`` with the assertion that ready is low with tag T only when
       T's result was registered after V, placed timing of the cycle-C select
       path
   * - R3
     - major
     - A load P writes RAX, and a younger ``mov al`` T completes. A reader gets
       not ready with tag P, the scheduler merges all of P's bytes, and byte 0
       takes P's value instead of T's.
     - The operand carries the fields still owed by each producer.
     - ``partial``, with a scheduler model that merges by the owed fields
   * - R4
     - major
     - A result check of T and a dispatch of U to the same field land at one
       edge. If the clear wins, a later reader sees ready with T's value. If
       the new tag is compared, T's future-file write is lost to readers older
       than U.
     - The check compares with the tag stored at the start of its cycle. The
       dispatch keeps its tag and pending bit, and the matching result still
       writes the future file.
     - ``review`` (E1 of T equal to Q0 of U's group, with a reader older than
       U in the group and one in the next group), assertion that a pending bit
       is cleared only by a result with its tag
   * - R5
     - major
     - The kit's SRAM model has other ports and ORs its writes, so a netlist
       does not bind and a March element writing 0 over 1 reads 1. A masked
       result write and a retire read of one row at one edge, which is normal
       traffic, is undefined.
     - The project's own SRAM model has the macro's pins. A read and a masked
       write of one row at one edge return the old row, and read data are
       unknown while ``ren_in`` is low. BIST results rest on this model.
     - ``bist`` on RTL and both netlists, ``review`` (row reuse from all ones
       to zero, partial retire of a row while another lane is written at the
       same edge)
   * - R6
     - major
     - A ``trst_n`` synchronized to ``tck`` does not reset the TAP while
       ``tck`` is stopped and swallows the first ``tms`` edges after release,
       so IDCODE cannot be read. A BIST enable left set from power-up takes
       the SRAMs in functional mode.
     - TAP state and instruction flip-flops are cleared asynchronously by
       ``trst_n``, which ``test_mode`` holds inactive in scan. The BIST enable
       is a ``clk``-domain register reset by ``rst_n`` and set only by a
       synchronized start.
     - ``reset_tap`` (IDCODE from the first ``tck`` edge after ``trst_n``
       rises), four-state reset simulation with ``tck`` stopped, reset
       crossing entry for ``trst_n``
   * - R7
     - minor
     - A register-port write whose core access lands at the recovery copy or
       at the retire write of the flush group is lost, or leaves the two files
       different.
     - The register-port write wins over a retire write and the copy of the
       same register at the same edge, in both files. A read returns the value
       before that edge's writes.
     - ``regport`` (access stepped from F0+1 to F0+4 on a register that the
       flush group retires)
   * - R8
     - major
     - Only banks with write enables were gated. About 7,600 of 12,700
       flip-flops ran free, which put idle power at about 32% of peak.
     - Every register bank, pipeline stages and port input registers
       included, is gated by its stage valid or write enable.
     - ``idle`` against ``workload`` on the routed top, with the count of
       flip-flops whose clock toggles at idle
   * - R9
     - major
     - The 1.2 mW of each SRAM was added to the kit view's placeholder power
       of about 5 mW, so the grid was sized for 3.7 times the planned SRAM
       current.
     - Power analysis reads a run-time copy of the SRAM view without its power
       groups, so 1.2 mW is the whole SRAM count. Figures resting on it are
       estimates.
     - power check of the slice, listing 1.2 mW for each SRAM
   * - R10
     - major
     - By count of the planned function the top needs 30,000 to 35,000 cells
       and a slice about 15,000, against 14,000 and 22,000. A 20 um strip
       would be 52% to 60% full with about 650 east-west wires on about 640
       usable tracks.
     - The strip is 30 um, and each field class's compare logic sits above
       its own columns. The first synthesis sets the depth for the total
       nearest 190,000 cells and corrects the planned sizes and the strip,
       without padding or cutting.
     - first synthesis of both levels with cells per level, global route of
       the top with the strip's overflow
   * - R11
     - major
     - The cell limits of the sign-off configuration are twice the
       requirement's sizes, so the size check allows three times the
       estimate.
     - None. The requirement's sizes are estimates and synthesis settings
       alone move a count by half, so the limit is a ceiling against gross
       error and not a target.
     - cell count of every synthesis in the runs table, against 22,000 and
       14,000

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - Case
     - Failing case
     - How it was settled
     - Covered by
   * - S1
     - A reader of RAX whose field 0 is owed by a younger ``mov al`` and whose
       fields 1 and 2 are owed by an older load has two producers. One tag and
       a merge bit give the scheduler no way to collect byte 0.
     - Each field returns its own owed bit and producer tag. The merge output
       was removed.
     - ``partial``
   * - S2
     - The BIST start bit lives in the ``tck`` domain. With ``tck`` stopped at
       power-up nothing clears it, and a set start bit starts BIST in
       functional mode.
     - The start bit is cleared asynchronously by ``trst_n``, with the same
       cell and arrangement as the TAP state. ``trst_n`` must be asserted at
       power-up, and only a rising edge of the synchronized start bit starts
       BIST.
     - ``reset_tap``, four-state reset simulation with ``tck`` stopped
   * - S3
     - The SRAM has only a typical timing view, so its paths at SS and FF
       would be timed with typical delays.
     - Slow and fast SRAM views are made at build time by scaling the typical
       view by the SS/TT and FF/TT ratios of the kit's standard cells. Slack
       through an SRAM is marked as an estimate.
     - setup and hold timing of the slice at both corners
   * - S4
     - The core's internal reset ends two cycles after ``rst_n`` rises, so
       transfers sent in those cycles are lost without notice.
     - ``core_ready`` shows when the core domain is out of reset, and
       transfers are sent only while it is high.
     - ``reset_core`` (a transfer in the first cycle after ``core_ready``
       rises)

Review of the changes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - How it was settled
     - Covered by
   * - T1
     - critical
     - The per-column select and enable copies were gated by the valid of the
       operation they carry. A gated ``copy_valid`` or ``ff_we`` keeps its
       value after its cycle, so the copy or the future-file write repeats at
       every later edge.
     - The single-cycle enables and valid bits (``ff_we``, ``sram_we``,
       ``sram_re``, ``ret_we``, ``copy_valid``, ``rd_valid`` and the like) run
       free and fall in the next cycle. Only their data fields are gated.
       ``byp_late`` has no register and acts only on operand registers clocked
       by the lane valid of cycle C.
     - ``flush``, ``random``
   * - T2
     - major
     - The operand-status registers are gated by the lane valid, so they are
       never clocked between power-up and the first read, and
       ``opnd_ready``, ``opnd_owed`` and ``opnd_tag`` stay unknown through the
       reset.
     - The gate enable of every bank with a reset value includes the core
       reset, as the plan states in section Clock gating.
     - ``reset_core`` in four-state simulation
   * - T3
     - major
     - After a served register-port read, a short ``rst_n`` pulse clears done
       while ``rp_req`` is still high. The core side makes the access a second
       time, and the done of that access can give a spurious ``rp_ack`` to the
       next request.
     - Fixed. The core side keeps its done state through a core reset while
       the synchronized request is high. After the reset it makes only an
       access that the reset cut off, at the first edge that the reset allows.
       The interface specification states the outcome for each point at which
       a core reset can meet the handshake.
     - ``reset_core`` (a read and a write with ``rp_req`` held high and
       ``core_ready`` falling before the request rises, one edge before its
       access, at its access and after ``rp_ack``, each with one ``rp_ack`` and
       operand reads of the register in the first two cycles after the reset)
   * - T4
     - major
     - The field 0 and field 1 compare logic may be too dense for the one
       column of strip above slice 0 and slice 1.
     - Open until the top is placed. Density and timing above those columns
       are measured in the top's placement records. If either falls short, the
       field 0 and field 1 compares are spread over several columns. The
       routed top with the compares in one column routes without violation
       and meets setup at SS with +56.2 ps in its whole sign-off (run record
       top route 8), so they were not spread. On that routed top, cells
       cover (``make strip-density``) 6.9% of the strip above slice 0 and 37.4% above slice 1,
       against 33% to 40% above slices 2 to 6, so neither column is denser
       than the rest.
     - placement of the top, ``make strip-density``
   * - T5
     - major
     - ``core_ready`` falls at the edge at which the internal reset starts, so
       a distant sender cannot lower its valid in time.
     - Open. The rule that valids are sent only while ``core_ready`` was high
       before the edge stands. A relaxation, under which transfers at the
       first edge after ``core_ready`` falls are dropped without harm, is to be
       decided with chip integration (integration notes, section Resets).
     - ``reset_core`` (random valids while ``core_ready`` is low)
   * - T6
     - minor
     - The plan named only the TAP state, the instruction register and the
       start bit as cleared by ``trst_n``, which leaves ``tdo`` unknown.
     - The falling-edge TDO flip-flop is an asynchronously cleared
       ``lff_async_flop`` too, and the plan lists it.
     - ``reset_tap``
   * - T7
     - minor
     - A BIST_STATUS capture within about three ``tck`` edges after ``rst_n``
       samples done and the fail flags while they are being cleared.
     - The interface specification makes a capture in that window undefined,
       and software reads the status only after it.
     - ``bist`` (status read after a core reset)
   * - T8
     - minor
     - The floorplan was sized from the depth-3 netlist.
     - Re-sized. On the depth-4 netlist the slice started at 49.6% of the
       outline sized at depth 3, so the slice was made 4.32 um taller and
       starts at 47.9%. The floorplan check holds it within 1.5 points of 48%
       at every CI run, and the outline is fixed at RTL freeze.
     - floorplan check of the placed slice
   * - T9
     - minor
     - The slice and top shares of the ``opnd_data`` path leave nothing for
       clock insertion delay or the skew between the two clock trees.
     - Settled with the built trees. At SS the slices' registers are clocked
       41 to 45 ps ahead of the top's, and the top's buffers and wires took
       more of the cycle than the first budgets gave it, by up to 18.5% for
       ``res_data`` and 10.9% for ``opnd_data`` (slice port budgets, section
       Shares from the built trees, from run top route 8). The slice budgets
       were raised by those amounts, so that the slice alone sees about the
       slack that the top leaves it.
     - timing of both levels after clock tree synthesis, the slice's sign-off
       under the new budgets (run top route 9)
   * - T10
     - minor
     - The register-port timing (the access at the fourth ``clk`` edge after
       R) needs a least separation between ``rp_clk`` and ``clk`` edges,
       which the interface never stated. The release of ``trst_n`` against
       ``tck`` was not stated either.
     - The interface specification states the separation that the edge count
       needs, the outcome of closer edges and how long before a rising
       ``tck`` edge ``trst_n`` must rise.
     - ``regport``, ``reset_tap``

Review of the floorplan and grid
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - How it was settled
     - Covered by
   * - U1
     - major
     - The die is 482.112 x 192.78, 2.50:1, against the specification's
       about 3:1, and the floorplan check's bound of 2.5 leaves nothing to
       spare: one more strip row gives 2.497. A slice of the same core area
       drawn at 60.48 x 112.59 would give a top of 551.232 x 173.61, 3.18:1,
       with the same strip and channels.
     - Fixed. A trial of that outline (run top route 10) routed the slice,
       but the top missed setup and slew on nets that crossed from one
       channel to the next under a slice, in the 2.7 um band. The slice is
       now 58.32 x 116.64 (core 56.16 x 114.48, 47.8% at start), the band
       under each slice is a fence that holds only its data-port buffers,
       and the die is 533.952 x 177.66, 3.01:1 (floorplan, section Top).
     - ``make floorplan-check-top``, the whole sign-off of run top route 11
   * - U2
     - major
     - The 9 x 3 bump array counted whole pitches on the die and left its
       north row 46.39 inside the north edge, where the strip's drop was
       worst. A 10 x 4 array keeps every 16 um pad on the die and has a row
       21.39 inside that edge.
     - Fixed. The array has as many rows and columns as keep a whole pad on
       the die, 10 x 4 (floorplan, section Power grid).
     - ``make bumps``, sign-off drop of the top, 1.30% (VDD) and 1.11%
       (VSS) from 1.51% and 1.68% (run top route 9)
   * - U3
     - major
     - The dispatch and retire inputs were budgeted as short paths, but they
       reach column registers over the westmost and eastmost slices with a
       fan-out of eight.
     - Met on the routed top with OCV: ``disp_valid`` to ``column[7]``
       +71.0 ps, ``ret_row`` and ``ret_valid`` to ``column[0]`` +100.0 ps
       and +86.1 ps at SS (run top route 8). The plan's boundary table now
       gives these figures.
     - sign-off setup of the top
   * - U4
     - minor
     - The operand status registers of lanes 8 to 15 stand in the strip,
       far from their pins in the east channels, not next to them.
     - Met on the routed top: ``opnd_owed``, ``opnd_tag``, ``opnd_ready``
       and ``opnd_valid`` +146.6 to +168.2 ps at SS (run top route 8).
     - sign-off setup of the top
   * - U5
     - major
     - The top's drop on the denser M7 grid was quoted from the netlist of
       an earlier route, with no routing, DRC or timing on that grid.
     - No fault in the design, but the floorplan document said it poorly.
       Run top route 8 rebuilt the top on that grid and passed timing, DRC
       and the drop on one routed database. The document now says so.
     - whole sign-off of the top (run top route 8)
   * - U6
     - minor
     - A pad covered three M9 straps of VDD and two of VSS, so VSS, the rail
       with the larger drop, was fed at 26 points and VDD at 42.
     - Fixed. The M8 and M9 pairs were moved so that a VSS pad covers three
       VSS straps. VSS is now fed at 60 strap points and VDD at 40.
     - ``make bumps``, sign-off drop of the top (run top route 9)
   * - U7
     - minor
     - The count of 157 places in a channel ignored the M7 straps, which
       take about 47 of its 135 M7 tracks.
     - The floorplan document counts 134 places. The channels held 88 to 95
       pins, the middle one 93% of its M7 places (run top route 8).
     - top pin placement, global route of the top
   * - U8
     - minor
     - If the router lets a pin's V1 cut abut the keep-out, its corner lies
       25.2 nm from the rail's cut, against the deck's 30 nm.
     - Fixed. The keep-out reaches 24 nm along the rail past each cut
       stack, so a cut 18 nm or more off the rail's cut that abuts its end
       lies at least 30 nm from the rail's cut, whatever spacing the router
       keeps to the obstruction. A cut nearer the rail would sit off the M2
       tracks. The top routed with no violation, and the deck's windows held
       no V1.S.3 marker (run top route 12); the rest of the die was not
       checked.
     - DRC of the top (run top route 12)
   * - U9
     - minor
     - The congestion table of the slice has no row for the grid in use
       (M5 at 2.16 with M6 at 4.32).
     - The floorplan document now gives that grid's global route (no
       overflow, run slice route 1) and its clean detailed route.
     - global and detailed route of the slice
   * - U10
     - minor
     - The slice's north edge had no stated pin count or pitch.
     - It held 510 pins two M5 tracks apart, 98% of its places at that
       spacing (floorplan, section Pins), and routed. The wider slice of the
       3:1 outline has 87% of its places in use.
     - floorplan check, routing of the slice
   * - U11
     - minor
     - The plan still gave the first estimates (6 um channels, a 30 um strip,
       500 x 175 at 2.9, about 10 x 3 bumps), and the floorplan document
       called measured drops unmeasured.
     - The plan gives the built figures beside the estimates, and the stale
       sentences were removed.
     - none (documents)

Review of the 3:1 outline
-------------------------

The cases below were worked on the first build of the outline in run top
route 11, with timing from the flow's final database and parasitics at SS
and FF. Each was settled before that run's final build.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - How it was settled
     - Covered by
   * - V1
     - critical
     - The band buffers and both of their nets were closed to every repair,
       so no hold buffer could pad an operand output. Against the register
       that the flow's constraints take as the port reference, hold missed
       by 8.9 ps at FF on 127 ``opnd_data`` ports of slices 4 and 5, whose
       ``clk`` pins the top's tree reaches first. On the 2.50:1 outline the
       repair had padded 516 of the 1,024 ports.
     - Fixed. The hold repair of the clock-tree stage may pad an operand
       output between its band buffer and the port. What it adds stays in
       the band's fence, and the nets are closed again afterwards
       (``flow/lff_top/cts_post.tcl``). Sign-off had passed the first build
       with +22.7 ps, because its reference register differs. In the whole
       run the repair put 723 hold buffers there, and the top's hold was met
       with +4.8 ps (TT), +5.7 ps (SS) and +7.1 ps (FF).
     - sign-off hold of the top at FF
   * - V2
     - major
     - Setup missed by 15.2 ps at SS in sign-off from ``res_dst_fields[0]``
       to ``u_write_control.bus_stage[0].fields_e0_q[0]``, through 11 hold
       buffers. The register's clock comes 36 ps after the port reference
       at FF but 69 ps before it at SS, so the FF hold repair took what SS
       setup needed, and the flow's own setup slack there read about 15 ps
       better than sign-off's.
     - Fixed. The top's repairs keep 40 ps of setup in hand
       (``SETUP_SLACK_MARGIN``), which caps what hold repair may take.
       The whole run of run top route 11 met setup with +69.4 ps at SS.
     - sign-off setup of the top at SS
   * - V3
     - minor
     - The documents cited a run record of the outline that did not exist.
     - ``runs/top-route-11.rst`` records the run.
     - none (documents)
   * - V4
     - minor
     - The README, case U1, the strip's crossing count and the number of
       bump feed points still described the 2.50:1 outline.
     - Updated from the run.
     - none (documents)
   * - V5
     - minor
     - The floorplan document said that every width is a multiple of
       1.728 um, which 58.32 is not, so the top's M7 tracks cross the slices
       at four offsets. Every slice still meets 13 M7 straps of each net and
       702 M6-M7 vias.
     - The document states the 0.432 um rule that the slice keeps (site and
       M5 pitch) and the four M7 offsets.
     - none (documents)
   * - V6
     - minor
     - The band script's comment spoke of a hard blockage, but the script
       makes an exclusive fence.
     - Comment corrected.
     - none
   * - V7
     - minor
     - On the wider slice ``clk`` stood at x = 29.148, on an odd M5 track
       between two north pins one track away on either side, where every
       other north pin has a free track to each neighbour.
     - ``clk`` stands on the nearest even M5 track (x = 29.196).
     - floorplan check and routing of the slice
