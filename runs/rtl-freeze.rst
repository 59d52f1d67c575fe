RTL freeze
==========

The RTL is frozen at commit b2c7d69, which fixed the register-port reset
fault T3 and is the last commit to change ``rtl/``. Later commits changed
only the testbench, the reference model, constraints and the flow. From here
on an RTL change needs a reason from a sign-off report, a review or a failing
test, and is recorded in ``runs/``.

The outline fixed with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Basis
   * - ``lff_slice``
     - 51.84 x 131.76
     - 49.68 x 129.60
     - 47.9% starting utilization (cells, taps and SRAMs over the core)
       against the specification's 48%
   * - ``lff_top``
     - 482.112 x 192.78 (2.50:1)
     - 475.20 x 188.46
     - eight slices with 8.64 um channels, a 54.0 um strip and a 2.7 um
       band (runs/top-route-1 to 5)

The die areas stand as goals in the sign-off configurations of both levels,
so a run on another outline fails its goals check.

The top's outline moved from 470.016 x 179.28 um to reach a routable strip,
after the first routed slice. The review of the floorplan and grid (design
review, cases U1 to U11) later covered that change, and found the 2.50:1 die
short of the specification's about 3:1 (case U1, open; a trial of a 3:1
outline is in ``runs/top-route-10.rst``).
