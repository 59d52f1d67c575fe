Release 3, further DRC draws: the top's windows over the slices
================================================================

Run release 3 left 503 of the top's 972 DRC windows without a draw, most of
them over the slices. This run drew more of them on the same build: the
layout of commit e9cff00 from release 3's ``make signoff``, whose flow
inputs and testbench are those of commit 871405a. No file of the project
changed for it.

The draws
---------

``signoff run signoff/lff_top.toml --only drc --seed N -j 4`` ran for seeds
17 to 40, three at a time, each with an ``--out`` of its own and nothing
else on the machine but a CI run during the first 14 minutes. Each draw took
1,640 to 2,602 seconds. All 24 passed, each with the same two notes as the
earlier draws: the deck ran on 195 of the die's 972 windows, and the markers
that it found (346,422 to 357,309 a draw) lie only in the 13 to 17 rules
that stock blocks break too, which sign-off does not judge::

  PASS  drc          3 of 3 items passed, 2243 s
          note: the deck ran on 195 of the die's 972 windows; --seed draws others
          note: 354139 markers lie in 17 rules that stock blocks break too, and are not judged

The windows covered
-------------------

``make drc-windows`` (``scripts/drc_windows.py``) on the default draw of the
whole run, seeds 9 to 16 of release 3 and seeds 17 to 40 of this run::

  lff_top: 728 of 972 windows (74.9%) in 33 draws

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows drawn
     - North strip (six rows)
     - Over the slices (twelve rows)
     - New windows in the last draw
   * - 9 (release 3)
     - 469 (48.3%)
     - 283 of 324
     - 186 of 648
     - 18
   * - 21 (seeds up to 28)
     - 627 (64.5%)
     - 300 of 324
     - 327 of 648
     - 10
   * - 33 (seeds up to 40)
     - 728 (74.9%)
     - 307 of 324
     - 421 of 648
     - 7

Each draw reached fewer new windows: 11 to 16 in seeds 17 to 19, and 6 to
8 in seeds 38 to 40, in the order of the seeds. The map (``x`` drawn, ``.`` not), north at the
top, with the slices below the sixth row::

  .xxx.xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx.x...
  ..x.x.xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
  .xxxx.xx.xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx..x..x
  xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
  xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
  xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
  xxx.x.xx...x.xxxxx.xx.x.x..x.xx..xx..xxxxxxxxxx..xx..x
  .x..xxxx...xx.x..x.xxxxxxxxxx.xx.x.x..xxx..xxxxxx.x.x.
  xx..xx..xxxx..xxxx..xx.xxxxxx..x.x.xxx..x..x..xxx.....
  x.x.x.xxxxx.xx.x.x..xxxx..x.xxxx.xxxx...x.xxx.xx....x.
  ......xxx.xx.x.xxxxxx.x.x.xxxxx.xxx..xxxxx....xx..xx.x
  .xx.xx.....x.x...x.xx.xxxxxx..x.x.xx....x..xxxxx.xx.x.
  .xx..x.x.xxxxx.x....xxxxx.xx.xxxxxxxxxx.x..xxxxxxx....
  ...xxx.xx...xxx....xxxx.xxxxx....xxxxx.xxxxxxxxxxx.xxx
  ...xx..xx.x..xxxx.x.xxx...xxx.x.xxxxxxx..xxx...x.xxxxx
  x..xxxxxxx.x.xxxxx.xxxx.x.x.xxxxxxxxx.xx.xx.x.xxxx.x..
  x.xxx.xxx..xxxxxxxx..x..xxx..x.x.xx.xx.xx.xx.xxx.x.x.x
  .xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx

The south row, under the slices, is drawn in 53 of its 54 windows.

Not checked, and weak
---------------------

* The DRC deck has not run on 244 of the top's 972 windows (17 in the north
  strip and 227 over the slices) in the draws counted here, nor on 4 of the
  slice's 72 (release 3). Over the slices, the top's GDS holds the slice's
  layout, which the slice's draws cover in 68 of its 72 windows, with the
  top's wires and grid above it; where neither draw reached, the deck has
  not run.
* The window count places a clip by its vias and takes a clip as drawn once
  its marker database exists. It reads no verdict; each draw's verdict is
  its own log's, and all 24 logs of this run end in a passed ``drc`` check
  and exit status 0.
* The draws of earlier runs (top seeds 1 to 8) are not in the count, as in
  release 3.
