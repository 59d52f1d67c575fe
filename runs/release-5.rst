Release 5: BIST restarted while it runs, in the bench's bist run
=================================================================

A fault in the BIST engine that keeps the row counter at a start, so that a
march started again while it runs begins M0 at the row where it stopped,
passed every testbench run: no run started BIST while it was running,
though the interface specification (section Memory BIST) says that such a
start restarts it from its first step. The RTL did not change; the
testbench did, and both levels were signed off again on the new bench.

Testbench
---------

The ``bist`` run of the design's bench (commit 49a7170) now, after its
clean march, sets the start bit, writes it 0 and then 1 while the march
runs, and reads BIST_STATUS twice: fewer than 360 ``clk`` edges after the
second start, where done and every fail flag must read 0, and at least 460
edges after it, where done must read 1 with no fail flag. The bench checks
that the second start falls in M3 (200 to 240 edges after the first); it
falls 216 edges after it, when M1 and M2 have written ones to the rows
below the current row, so a march that starts M0 anywhere but row 0 leaves
those ones for M1 of the new march to read.

``tb/run.sh bist`` on the RTL passed::

  checked bist restarted 216 edges into a march: done 1, fail flags 000000000000

On a copy of the RTL without the row counter's clear at a start (in
``rtl/lff_bist.sv``, ``row_q <= '0;`` in the branch taken on a start
replaced by an empty statement) the same run failed at the port ``tdo``,
where the model expects each fail flag to shift out as 0, in the
BIST_STATUS read after the restarted march::

  checked clean bist after a failing one: done 1, fail flags 000000000000
  BENCH FAIL 12061.988 ns: tdo 1, expected 0
  ...
  +test=bist                   FAIL    1.21 s

With the element counter's clear at a start removed instead (``element_q
<= '0;`` in the same branch), the run failed in the same way at ``tdo``.
The fourteen runs of ``tb/run.sh`` take 8.1 s together on the RTL (``bist``
2.67 s).

The whole run
-------------

``make -k THREADS=8 signoff`` ran on a clean checkout of commit 49a7170 in
44 minutes, with a CI run of the same commit beside it for 12 minutes.
With the RTL and flow unchanged, both levels came out with every sign-off
figure of release 4 (top: 41,913 cells, 154.5 mW; slice: 10,123 cells,
13.7 mW), and both passed::

  PASS  gatesim      24 of 24 items passed, 544 s
  SIGNOFF PASS lff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  gatesim      24 of 24 items passed, 863 s
  PASS  mutants      2 of 2 items passed, 1481 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS lff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Gate-level simulation ran every run of the design's bench, ``bist`` with
the restart included, on the synthesized and on the final netlist of each
level, from three random starts and from all ones. Top slack: setup +43.4
ps (SS), hold +8.4 ps (FF); slice: setup +53.2 ps (SS), hold +14.8 ps
(FF). The mutant draws caught 30 of 30 and 20 of 20 at each level;
coverage is 100% of the top's 429 lines and 159 branches. The own checks of
the run passed with the figures of release 4::

  scan sim: lff_slice 4 chains pass, 384 shift cycles
  scan sim: lff_top 38 chains pass, 1785 shift cycles
  flat timing: PASS, 6 runs (setup +43.0 ps SS, hold +30.6 ps SS and +8.2 ps FF,
               crossings +75.3 ps and +15.7 ps)
  idle ratio: 11.42% of peak standard-cell power, limit 15%: pass
  ir drop VDD: 1.739% at 1.25 times that power, limit 3%
  ir drop VSS: 1.423% at 1.25 times that power, limit 3%
  clock: clk block_offset_max -67.8

Release bars
------------

``signoff run --release`` then ran on that build for each level, one after
the other and alone on the machine, each with its own output folder; the
slice took 8 minutes and the top 27, and both passed::

  PASS  gatesim      24 of 24 items passed, 463 s
  PASS  mutants      2 of 2 items passed, 487 s
  SIGNOFF PASS lff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  gatesim      24 of 24 items passed, 797 s
  PASS  mutants      2 of 2 items passed, 1508 s
  PASS  drc          3 of 3 items passed, 1616 s
          note: the deck ran on 195 of the die's 972 windows; --seed draws others
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS lff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

In release 4 only the top had a release run.

Not done
--------

The DRC draws on the top's current layout are still the default 195 of its
972 windows; the slice's draws are those of release 3. No mutant draw with
another seed ran on this build.
