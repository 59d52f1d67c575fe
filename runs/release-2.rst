Release 2: a new build machine, random streams and two testbench checks
=======================================================================

The build machine was replaced after release 1. This run first repeated the
whole ``make signoff`` of the released commit on the new machine, then gave
the testbench random streams that follow ``+seed`` alone, closed two gaps
that the release 1 record and a new mutant draw had shown, drew the mutants
again, and took both levels through one more whole ``make signoff``.

The released commit on a new machine
------------------------------------

``make -k THREADS=8 signoff`` ran on a clean checkout of commit 5835b7e (the
flow inputs and testbench of commit ab1e996) and ended with exit status 0
after 121 minutes, with other runs sharing the machine. Both sign-offs
passed, and their record checks found every main figure within 2% of
``runs/signoff.csv``; the figures printed were those of top route 12
(setup +70.1 ps and hold +7.7 ps at the top, setup +53.2 ps and hold
+14.8 ps at the slice, 154.53 mW). The own checks repeated release 1::

  SIGNOFF PASS lff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  idle ratio: 11.25% of peak standard-cell power, limit 15%: pass
  ir drop VDD: 1.612% at 1.25 times that power, limit 3%
  ir drop VSS: 1.426% at 1.25 times that power, limit 3%

The databases of release 1 were on the replaced machine, so they were not
compared file by file with this build.

Random streams
--------------

The testbench drew from the simulator's own generator. Sign-off's simulator
reseeds it from ``+seed``, but in the event-driven simulator the clocked
processes followed that simulator's own seed: the random run at
``+seed=1`` gave 22,627 checks with simulator seed 1 and 22,810 with
seed 5. Each process that draws (the test sequence, the core traffic, the
register port and its background requester) now has its own splitmix64
stream seeded from ``+seed``, and draws that were arguments of one call are
taken one statement at a time, since the language leaves their order
free. Both
simulators, and the event-driven one with either seed, now give 23,298
checks in that run. The idle window stays at 161 to 1,272 ns and the
workload's at 89 to 1,422 ns; the data on the ports differ from release 1.

Registers one bit apart at retirement
-------------------------------------

The architectural file drops an older retire entry when a younger one in the
same group writes the same register. The release 1 record counted 48 of the
224 cases (two entries writing registers one bit apart, for each ordered
pair of entries, bit and value of that bit) in the flush run's directed
groups. The flush run now retires 56 more groups for each thread, four
disjoint pairs to a group, which cover all 224, each group followed by a
flush and a read of all 16 registers.

To see what that gains, a scratch copy of the RTL took a run-time choice of
one entry pair and one register-number bit that the pair's compare ignores,
and the flush run was simulated for each of the 112 choices, whole and, in a
scratch copy of each testbench, with the directed retire groups alone. The
mutant draw does not make this fault: it inverts or sticks bits, and a
stuck operand bit also breaks the same-register case, which many groups
meet.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Directed retire groups alone
     - Whole flush run
   * - before (commit 7c7bf7e)
     - 44 of 112 caught
     - 105 of 112 caught
   * - after (commit 2f8cf02)
     - 112 of 112 caught
     - 112 of 112 caught

The flush run grows from 2,149 to 3,688 edges.

Mutant draws
------------

``signoff run --only mutants`` drew 50 mutants at each level in the default
draw and with ``--seed`` 1 and 2, on the new testbench: the top's default
draw and seed 1 on commit 2f8cf02, the rest on commit 871405a, which adds
only the regport check below. The top's seed 2 ran on both. The new streams
changed which mutants the random runs reach. One new survivor appeared:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Outcome
   * - top, seed 2, mutant 106
     - ``rp_we`` inverted in the port hit of thread 0, register 13, in the
       architectural file of slice 6
     - While the port's held address stays on that register, the register
       takes the held write data of a read. The regport run read every
       register through the port but never looked at the architectural file
       again before the other thread's writes replaced it. A flush and a
       read of all 16 registers now follow the reads of each thread. A
       scratch copy of the RTL with that enable inverted (in every slice)
       passed all twelve runs before and fails the regport run at edge
       2,922 now. Caught in the repeat of the draw.
   * - slice, seed 2, mutant 29
     - as in release 1
     - equivalent at the ports (release 1)
   * - top, seed 1, mutant 107
     - as in release 1
     - equivalent at the ports (release 1)

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught (of 50)
     - Set aside by sign-off
   * - slice, default
     - 50
     - 1
   * - slice, seed 1
     - 50
     - 2
   * - slice, seed 2
     - 49 (mutant 29)
     - 0
   * - top, default
     - 50
     - 0
   * - top, seed 1
     - 49 (mutant 107)
     - 0
   * - top, seed 2
     - 50 (mutant 106 now caught)
     - 0

The whole run
-------------

``make -k THREADS=8 signoff`` ran on a clean checkout of commit 871405a,
which holds the three testbench changes, and ended with exit status 0 after
107 minutes, with a DRC draw and mutant draws sharing the machine. The flow's
inputs are those of release 1, and so were its results: both levels' final
DEF, netlist and SPEF (date lines aside), their GDS (compared as layouts by
KLayout's stream compare), and the slice's LEF and three Liberty views equal
those of the run on commit 5835b7e, as do the six reports of flat timing.
Both sign-offs passed with the record check, and the bench, gate-level,
coverage and mutant checks ran on the new testbench::

  SIGNOFF PASS lff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  figures: ... power_mw=154.51 period_ns=1.111 setup_slack_ns=0.070143 hold_slack_ns=0.007712 ...
  scan sim: lff_top 38 chains pass, 1785 shift cycles
  idle ratio: 11.24% of peak standard-cell power, limit 15%: pass
  ir drop VDD: 1.608% at 1.25 times that power, limit 3%
  ir drop VSS: 1.425% at 1.25 times that power, limit 3%

The new port data moved the power figures a little:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1
     - Release 2
   * - top power at the workload (sign-off)
     - 154.53 mW
     - 154.51 mW
   * - slice power at the workload (sign-off)
     - 13.709 mW
     - 13.713 mW
   * - idle ratio
     - 11.25%
     - 11.24%
   * - drop from bump to cell at 1.25 times the power, VDD and VSS
     - 1.612%, 1.426%
     - 1.608%, 1.425%
   * - top's drop in sign-off, VDD and VSS
     - 1.284%, 1.097%
     - 1.279%, 1.094%

Timing, cells and area are unchanged.

DRC windows
-----------

``signoff run --only drc --seed 8`` drew 195 other windows of the top on the
build of commit 5835b7e, whose final DEF equals that of the run above, and
passed with no marker beyond the rules that stock blocks break. The top's
deck has now run on nine draws and the slice's on five; the share of each
die that they cover together is still not known.

Not checked, and weak
---------------------

* The two simulators agree on the random run at one ``+seed``, but the
  testbench's processes still share its bookkeeping, so a race between them
  inside one time step would still show as a difference between
  simulators; none was seen in the runs compared (random and regport).
* The scan-capture checks compare the retired bytes with the unknown data of
  a disabled read, so a correct design fails them by chance, about once in
  2\ :sup:`64` a register.
* The bypass sweep needs a bypass depth of 3 or more and stops with an error
  below.
* The top's default mutant draw and seed 1 ran on commit 2f8cf02, before
  the regport check was added; that check can only catch more.
* The DRC deck has not run on every window of either die.
