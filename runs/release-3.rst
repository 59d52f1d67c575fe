Release 3: the release bars on a new build, and the DRC windows counted
=======================================================================

The build machine was replaced again after release 2, and the top's
``signoff run --release`` on the release 2 build had not finished when the
machine was stopped. This run rebuilt the released design on the new
machine, applied the release bars at both levels, drew the top's mutants
again on the current testbench, and counted which windows of each die the
DRC draws have run on.

The whole run
-------------

``make -k THREADS=8 signoff`` ran on a clean checkout of commit e9cff00,
whose flow inputs and testbench are those of commit 871405a (run release 2),
and ended with exit status 0 after 63 minutes, with a CI run on another clean
checkout sharing the machine for the first 12. Every figure that it printed
equals that of release 2::

  SIGNOFF PASS lff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  figures: ... synth_cells=41890 ... power_mw=154.51 period_ns=1.111 setup_slack_ns=0.070143 hold_slack_ns=0.007712 ...
  scan sim: lff_slice 4 chains pass, 384 shift cycles
  scan sim: lff_top 38 chains pass, 1785 shift cycles
  idle ratio: 11.24% of peak standard-cell power, limit 15%: pass
  ir drop VDD: 1.608% at 1.25 times that power, limit 3%
  ir drop VSS: 1.425% at 1.25 times that power, limit 3%

The release 2 build was on the replaced machine, so the databases were not
compared file by file.

``make handoff`` then wrote the hand-off views of both levels from that build
(25 files in its manifest) in 36 seconds. The slice's Liberty views are
written one corner to a session, since with several corners loaded a fast
view can take the slow clock-to-output and hide hold misses at the top. The
first entry of the clock-to-output table of ``bist_fail[5]`` reads 359 ps at
SS, 247 ps at TT and 186 ps at FF in these views.

Release bars
------------

``signoff run --release`` then judged that build at each level, the top
first, each with ``--out`` of its own and nothing else on the machine but
DRC draws. Both passed, the record check included (23 figures of the top
and 22 of the slice within their bounds of ``runs/signoff.csv``). The top's
run took 45 minutes and the slice's 14::

  SIGNOFF PASS lff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS lff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  figures: ... power_mw=13.713 period_ns=1.111 setup_slack_ns=0.053192 hold_slack_ns=0.014781 ...

Both release runs drew the same mutants and DRC windows as the whole run.

Mutants
-------

The top's draw with ``--seed 1`` had last run on commit 2f8cf02, before the
regport run gained its flush and read of every register. On this build
(``signoff run --only mutants --seed 1``) it caught 30 of 30 mutants over all
modules and 19 of 20 in control logic. The one survivor is mutant 107 again,
the enable of column 0's write-register clock gate stuck at 1, which is
equivalent at the ports (release 1)::

  PASS  mutants      2 of 2 items passed, 414 s
          note: survivor 107 (control): rtl/lff_write_control.sv:219: '|live_e0' stuck at 1, ...

The default draw, in the whole run and in both release runs, caught all 50
at each level.

DRC windows
-----------

Sign-off's deck runs on a draw of each die's 10 um windows: 195 of the
top's 972 and 36 of the slice's 72.
``make drc-windows DRC_RUNS=...`` (``scripts/drc_windows.py``) places the
clip that each draw leaves for every window by its vias and counts the
windows that the draws cover together. It stops on a folder without clips,
on a clip without its marker database, and on a clip that fits no window or
more than one; it was run on an empty folder and on a clip without its
database, and stopped on both.

On this build ``signoff run --only drc --seed N`` drew the top's windows
for seeds 9 to 16 and the slice's for seeds 5 to 28, each with ``-j 4`` and
an ``--out`` of its own. Every draw passed, with no marker beyond the rules
that stock blocks break. With the default draw of the whole run (the
release runs drew the same windows) they cover:

.. list-table::
   :header-rows: 1

   * - Die
     - Draws
     - Windows drawn
     - New windows in the last draw
   * - lff_top
     - 9
     - 469 of 972 (48.3%)
     - 18
   * - lff_slice
     - 25
     - 68 of 72 (94.4%)
     - 0 (none after seed 17)

The draws fall mostly where the top's own cells lie. Of the six rows of
windows that hold the north strip, 283 of 324 were drawn, and of the twelve
rows below them, over the slices, 186 of 648. There the top's
GDS holds the slices' own layout, which the slice's draws cover, with the
top's wires and grid over it. The map (``x`` drawn, ``.`` not), north at the
top, with the slices below the sixth row::

  .xx...xx.xxxxxxxxxxxxxxxxxxxxxxxxxxx.xxxxxxxxxx.x.....
  ....x..x.xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx....xx
  .x.xx....xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx...x..x
  xx.xx.xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx.x
  .xx.xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
  xxxxxx..xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
  .x..x.x......xxx...x.............x.....xx.xx.xx..x....
  .x..x.xx...x..x..x..xx.....xx..x......x....xx.x.....x.
  ....xx...x.....xxx..x..x.xx........x.x..x......xx.....
  .......x.x..xx...x..xxx...x.........x.......x..x....x.
  ........x..x.x..x...........x........x........x....x..
  ....xx.......x.....x.......x..x....x....x....xxx.x..x.
  ..x......x.x........xxxxx.x..x.x....x......xx....x....
  ...xx..xx..........x.x..xx.x........xx.x.xx..x.......x
  ....x.....x..xx...x.xx.....x.........x.........x..x..x
  x...x..xx....x.x.x..x.x........x.........x............
  ...x....x...xx...xx............x.x......x.xx..........
  ..xxx.xxxxx.xx.x.xxx.xxxxxxxxxxxxxxxxxxxx...xxxxx..x..

The slice's four windows that no draw reached are column 0, row 7, which
lies wholly over an SRAM, whose layout is an empty view, and column 0,
row 4 and columns 0 and 1 of row 0, along the west and south edges, which
hold decap, tap and filler cells, two OR4 gates and one buffer::

  xxxxxx
  xxxxxx
  xxxxxx
  xxxxxx
  .xxxxx
  xxxxxx
  xxxxxx
  .xxxxx
  xxxxxx
  xxxxxx
  xxxxxx
  ..xxxx

The draws of earlier runs (top seeds 1 to 8, slice seeds 1 to 4) ran on the
same layout on the replaced machines, and their clips were not kept, so they
are not in these counts.

Not checked, and weak
---------------------

* The DRC deck has not run on 503 of the top's 972 windows, most of them
  over the slices, nor on 4 of the slice's 72, in the draws counted here.
  The draws of earlier runs are not in the count, and whether they reached
  other windows is not known.
* The window count places a clip by its vias and takes a clip as drawn once
  its marker database exists. It reads no verdict; each draw's verdict is
  its own log's.
* Two mutants of other draws survive, both equivalent at the ports: slice
  seed 2, mutant 29, and top seed 1, mutant 107 (release 1).
* As in release 2, the testbench's processes share its bookkeeping, the
  scan-capture checks compare with the unknown data of a disabled read
  (a chance failure about once in 2\ :sup:`64` a register), and the bypass
  sweep needs a bypass depth of 3 or more.
* Hold is met with 7.7 ps at the top at SS and 10.4 ps in flat timing at
  FF, the thinnest margins of the run.
