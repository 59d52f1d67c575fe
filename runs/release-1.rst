Release 1: release runs, other mutant draws, more DRC windows
=============================================================

Run top route 12 signed off both levels, but three parts of the sign-off had
been seen only in one draw or not at all: the release bars, the mutant draw,
and most of the DRC windows. This run applied the release bars to that
build, drew other mutants and windows with ``--seed``, mended the testbench
where the new draws showed a gap, and then took both levels through one
whole ``make signoff`` again with the new testbench.

Release bars
------------

The build of top route 12 (a clean checkout of commit 6dcbbc2, whose flow
inputs equal those of commit 48f6db8) was judged by ``signoff run --release``
at each level, with ``--out`` of its own. Both passed, with the same figures
as the whole run, and the record check, which the whole run had left out
because it wrote the record, passed against ``runs/signoff.csv``::

  SIGNOFF PASS lff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  figures: ... setup_slack_ns=0.070143 hold_slack_ns=0.007712 timed_endpoints=60330 ...

Other mutant draws
------------------

``signoff run --only mutants --seed N`` drew 50 other mutants at each level
for seeds 1 and 2. The bars (26 of 30 over all modules, 14 of 20 in control
logic) held in every draw, but four mutants survived:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Outcome
   * - slice, seed 1, mutant 6
     - read enable of the second reorder-buffer SRAM stuck at 1
     - Observable only in scan capture, where test mode holds the read
       enables low. The capture check needed one differing byte a slice, and
       the other SRAMs' entries always gave one. Now caught.
   * - slice, seed 1, mutant 24
     - bit 0 of retire entry 2's register number stuck at 1 in register 11's
       write pick (thread 0)
     - A group in which entry 2 retires r10 and another entry r11 writes the
       OR of both bytes into r11. The architectural file is seen only through
       a flush or the register port, and random traffic seldom met the case.
       Now caught.
   * - slice, seed 2, mutant 29
     - bit 2 of operand lane 8's select stuck at 0 in the compare for code 17
     - Equivalent at the ports. It differs only for select code 21, and the
       top drives no code above 18 (one hit per tag in flight). A copy of the
       RTL that flags any code over 18 passed all twelve runs.
   * - top, seed 1, mutant 107
     - enable of column 0's write-register clock gate stuck at 1
     - Equivalent at the ports. The registers behind that gate feed only
       the slices' future-file write decode and the SRAM write ports, each
       qualified by a write enable that needs the same ``live_e0`` bit or
       ``bist_run``, which also open the gate. The only effect is clock
       power.

Sign-off's own analysis set none of the four aside, since on a design this
size its proof did not finish for them; the two equivalent ones stay
survivors of their draws. The testbench gained three checks, each aimed at
the class of fault and not at the one place:

* the flush run retires groups in which every entry meets every register
  while the registers one bit away are written in the same group (both
  threads, all 1,024 cases of entry, register and number bit), and groups in
  which each pair of entries is alone on one register; each group is
  followed by a flush and a read of all 16 registers;
* the review run sweeps every operand lane through all 18 forwarded codes and
  the 6 late buses, one producer for each register and 24 rounds, which the
  twelve runs together had reached before only by chance;
* scan capture sends the row's eight results on all six buses, so that every
  SRAM holds one, and checks each retired register as well as each slice.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before (all, control)
     - Caught after (all, control)
   * - slice, default
     - 30, 20
     - 30, 20
   * - slice, seed 1
     - 28, 20
     - 30, 20
   * - slice, seed 2
     - 29, 20
     - 29, 20 (mutant 29, equivalent)
   * - top, default
     - 30, 20
     - 30, 20
   * - top, seed 1
     - 30, 19
     - 30, 19 (mutant 107, equivalent)
   * - top, seed 2
     - 30, 20
     - 30, 20

The twelve runs take 6.6 s of simulation together (``sh tb/run.sh``).

DRC windows
-----------

``signoff run --only drc --seed N`` drew other windows on the GDS of top
route 12: seeds 4 to 7 on the top (195 of 972 windows each), and seeds 3 and
4 on the slice (36 of 72). Each passed with no marker beyond the rules that
stock blocks break. With the earlier draws, the top's deck has now run on
eight draws and the slice's on five. The draws overlap, so the share of each
die that the deck has seen is still not known.

The whole run
-------------

``make -k THREADS=8 signoff`` ran on a clean checkout of commit ab1e996,
which holds the new testbench, and ended with exit status 0 after 54
minutes. The flow's inputs are those of top route 12, and so were its
results: both levels' final DEF, netlist and SPEF (date lines aside) and the
slice's LEF and three Liberty views were identical, as were the six reports
of flat timing. Both sign-offs passed, now with the record check, and the
own checks passed with top route 12's figures::

  SIGNOFF PASS lff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  scan sim: lff_top 38 chains pass, 1785 shift cycles
  idle ratio: 11.25% of peak standard-cell power, limit 15%: pass
  ir drop VDD: 1.612% at 1.25 times that power, limit 3%
  ir drop VSS: 1.426% at 1.25 times that power, limit 3%

The bench, gate-level, coverage and mutant checks of both sign-offs ran on
the new testbench and passed (100% of lines and branches, 50 of 50 mutants
caught at each level in the default draw).

Not checked, and weak
---------------------

* ``+seed=N`` seeds only the testbench's first process. Most of its random
  traffic comes from clocked processes whose streams follow the simulator's
  own seed, so a run repeats in one build but ``sh tb/run.sh`` and sign-off
  see different traffic.
* Of the 224 cases of two entries one register-number bit apart in the
  youngest-writer compare of the architectural file, the new groups cover
  48.
* The scan-capture checks compare the retired bytes with the unknown data
  of a disabled read, so a correct design fails them by chance, about once
  in 2\ :sup:`64` a register.
* The bypass sweep needs a bypass depth of 3 or more (one slot for each of
  16 registers among depth times six buses) and stops with an error below.
* The DRC deck has not run on every window of either die.
