Units along the data flow
=========================

Release 1.2's plan gave tower 1's channel 35 um for the transform engine,
but the placer put the engine in the east region and spread the capture
unit, the APB registers and part of the mixer and decimation engine through
tower 1's channel. These runs rebuilt the floorplan from the units' areas
and tried to hold each unit in a region along the data flow. Every run
starts from release 1.2's netlist and runs the layout flow on 4 threads
(one check at 8 threads gave the same figures to the digit). The figures
are the flow's own: the placement's wire estimate, the global route's
overflow after its repairs and setup slack, and, where the run went on, the
routed wire length and the ECO's slack.

Geometry
--------

With the engine in the east region, tower 1's channel needs no more than the
others, so all three became 15 um and the width went to the front end
(103.14 um west, 55.02 um east). ``hist0`` and ``hist1`` moved to the south
and north edges against tower 0, which leaves the height between them open
to tower 0's bank gap, and ``twiddle`` moved beside the engine, against
tower 2's east column. With no unit held anywhere, this geometry alone gave
a placement estimate of 775 mm where release 1.2 had 899 mm, and a routed
wire of 873 mm (``r13_free``).

The engine in tower 1's channel, as the old plan drew it, was tried once,
with a 40 um channel and the output unit in a 25 um east region. It used 7%
more routed wire than the same mechanism with the engine east (1,021 mm
against 953 mm), 22 ps less setup slack at global routing and ended 8 edges
over. The engine stays east; its bank reads keep their margin in the
release (read paths in the release record).

Holding the units
-----------------

In this placer a region is closed to every cell outside its group, whatever
its type. The buffers that the timing-driven placement adds join no group,
and neither do the top-level cells that synthesis leaves between the units,
so with fences round the units they were pushed into the channels and gaps.
Each way of holding the units that we tried cost far more wire than it could
afford:

.. list-table:: Ways of holding the units, flow figures (``runs/runs.csv``, rows ``r13_*``)
   :header-rows: 1

   * - Run
     - Mechanism
     - Result
   * - ``r13_fence_lift``
     - Fences for the main placement, lifted for a free incremental one
     - 953 mm routed, +40.6 ps, 2 edges; the units drifted back to 28 to 93%
       in their regions
   * - ``r13_fence_unbuffered``
     - Fences, and the main placement adds no buffers
     - -5.8 ns after placement, 579 edges over
   * - ``r13_buffers_centred``
     - Fences lifted, the placement's buffers moved to their pins' centre
     - 1,386 edges over, -145 ps
   * - ``r13_buffers_adopted``
     - The placement's buffers join the region of the unit they serve, and
       the fenced placement goes on
     - 92,642 edges over in the first pass
   * - ``r13_fence_legalize``
     - Free placement, fences for its legalization only
     - cells moved 15.8 um on average and up to 271 um, estimate 868 to
       1,356 mm
   * - ``r13_lift_legalize``
     - ``r13_fence_lift`` with the fences set again for legalization
     - 674 edges over, -72.5 ps
   * - ``r13_refence``, ``r13_free_refence``, ``r13_fitted_refence``
     - A fenced incremental placement after a free one, with the regions as
       planned or drawn round the free placement
     - estimates of 1,129, 1,269 and 1,153 mm
   * - ``r13_small_fences``, ``r13_small_refence``
     - Only the capture, control and output units fenced
     - estimates of 1,096 and 1,033 mm
   * - ``r13_tower1_strip``
     - No unit fence, but tower 1's bank registers in a strip like towers 0
       and 2
     - estimate of 938 mm against 768 mm

The last row shows that even one more small fence costs the whole placement
a fifth more wire. We took the bank-register strips of towers 0 and 2 away
as well (``r13_no_strips``): with the same flow the ECO ended at +73.9 ps of
functional setup slack and 826 mm of routed wire, against +47.7 ps and
860 mm with the strips (``r13_free_margin``). Global routing then ended 4
edges over at the mouths of the channels, one track each with free tracks;
with 15% of M2 to M5 held back in place of the stock 25% it was one edge,
and with 10% none, with detailed routing clean in each case.

What the release keeps
----------------------

No unit is fenced. The regions stay in the floorplan generator as the plan
of where each unit belongs, and ``make unit-map`` measures the layout
against them. On the last flow run before the release the mixer had 71%
of its cells in its region, the decimation engine 75%, the engine 77%, the
APB registers 69%, the configuration copy 46%, the capture unit 42% and
the output unit 13%, and the bank array's parts 76%, 84% and 89% in their
towers. The units that fall short are pulled toward the towers by the
buses they drive or read: the capture unit's write data and the output
unit's lane reads gather in the channels near the bank gaps, and part of
the engine stands in tower 2's channel beside the banks it reads. The 90%
target is not met, and the release records its own figures.

Not tried: a placement with the units' cells seeded into their regions and
a free placement started from those places, and placement guidance other
than fences, which this placer does not offer.
