RTL freeze
==========

The RTL is frozen at commit b2c7d69, which fixed the register-port reset
fault T3 and is the last commit to change ``rtl/``. Later commits changed
only the testbench, the reference model, constraints and the flow. From here
on an RTL change needs a reason from a sign-off report, a review or a failing
test, and is recorded in ``runs/``.

The outline in force, changed once after the freeze (below):

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Basis
   * - ``lff_slice``
     - 58.32 x 116.64
     - 56.16 x 114.48
     - 47.8% starting utilization (cells, taps and SRAMs over the core)
       against the specification's 48%
   * - ``lff_top``
     - 533.952 x 177.66 (3.01:1)
     - 527.04 x 173.34
     - eight slices with 8.64 um channels, a 54.0 um strip and a 2.7 um
       band (runs/top-route-1 to 5, 11)

The die areas stand as goals in the sign-off configurations of both levels,
so a run on another outline fails its goals check.

The top's outline moved from 470.016 x 179.28 um to reach a routable strip,
after the first routed slice. The review of the floorplan and grid (design
review, cases U1 to U11) later covered that change, and found the die of
482.112 x 192.78 um, 2.50:1, short of the specification's about 3:1 (case
U1). The slice was then redrawn from 51.84 x 131.76 um (core 49.68 x 129.60,
47.9%) to 58.32 x 116.64 um at about the same core area, which brings the
top to 3.01:1 (``runs/top-route-10.rst`` for the first trial,
``runs/top-route-11.rst`` for the outline in force). The RTL did not change.
