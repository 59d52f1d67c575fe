SRAM timing views
=================

The kit's ``fakeregfile_64x64`` has one Liberty view, at the typical corner
(0.7 V, 25 C). The flow times the SRAM at SS and FF with views that
``flow/sram_views.py`` makes at build time (``make views``, into
``build/views``). They are estimates, and each says so in its ``comment``
attribute. Every figure that rests on them is an estimate too, and the 10%
derate on the SRAM stays in every mode and corner.

Method
------

Each ratio is the geometric mean of corner over typical across every table
entry above 1 ps that both corners have, in the kit's INVBUF, SIMPLE and SEQ
libraries of the SRAM threshold flavour. Delays (``cell_rise``,
``cell_fall``) and ``min_period`` take the delay ratio, transitions take the
transition ratio, and setup and hold constraints take the ratio measured on
the cells' own setup and hold tables. Capacitances, limits and table indexes
are kept. The header takes the voltage and temperature of the kit's SS or FF
libraries.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ratio
     - Delay
     - Transition
     - Setup
     - Hold
   * - SS / TT
     - 1.484
     - 1.590
     - 1.491
     - 1.300
   * - FF / TT
     - 0.699
     - 0.700
     - 0.720
     - 0.688

The SRAM flavour has the largest SS/TT delay ratio of the four flavours
(LVT 1.393, RVT 1.438, SLVT 1.360), so the slow view is the pessimistic one
for setup. The typical read of 218 ps becomes 324 ps in the slow view, 356 ps
with the derate. At FF the hold requirement at the SRAM inputs falls from
50 ps to 34 ps, before the derate.

The power view is the typical view without its ``internal_power`` and
``leakage_power`` groups, so the 1.2 mW that each SRAM counts at full activity
is its whole power.

Use
---

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Read by
   * - ``fakeregfile_64x64_slow.lib``
     - synthesis, and the slow corner of floorplan, placement and the slice's
       slow abstract
   * - ``fakeregfile_64x64_fast.lib``
     - the fast corner of the layout and the slice's fast abstract
   * - ``fakeregfile_64x64_power.lib``
     - power analysis at the typical corner
