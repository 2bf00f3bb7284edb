First layout to GDS
===================

The layout was taken from the committed netlist (the history select change
included) through floorplan, placement, the trunk and SLVT clock tree,
routing, the ECO and the finishing stage with ``make final``. All stages
together took about six minutes at 6 threads.

Global routing left 265 gcell edges one to three tracks over capacity, 0.2%
of the die, around tower 2's channel at the mid-height band. Detailed routing
cleared them in six passes:

The router's tightest area was (225.7, 82.1) to (228.0, 84.4) um at 106% of
what detailed routing can fill, with 0.2% of the die above 100%, and detailed
routing ended with 0 violations.

The functional pass of the ECO raised hold to its 5 ps margin and more. A
sign-off run of the first GDS then found 17 endpoints of shift mode over
the 1 ns bound from ``rst_n``, by 28 ps at worst. In shift mode the reset
synchronizers are bypassed, so the reset tree becomes a path from the pin to
every register's reset logic, and the flow had repaired functional mode
alone. The ECO now repairs both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the functional pass
     - After both passes
   * - Worst setup slack, func (flow, SS and FF)
     - +33.3 ps
     - +33.0 ps
     - +33.3 ps
   * - Worst hold slack (flow)
     - +3.4 ps
     - +9.8 ps
     - +9.8 ps
   * - Worst setup slack, shift, SS
     - 
     - -43.0 ps (own session), -28.2 ps (sign-off)
     - +11.5 ps (own session)

.. list-table:: Layout checks of the routed design
   :header-rows: 1

   * - Check
     - Result
   * - Clock layers
     - 1,260 of 2,804 clock nets above the leaves, no wire below M5 beyond
       16,660 pin landings under 0.5 um
   * - Padding
     - 36,725 padded cells, none with a cell other than a filler in its gap
   * - Reserved tracks
     - 172,634 shapes on M6 and M7, none on a reserved track
   * - Clock tree, slow corner
     - insertion 300.7 ps, skew 46.6 ps (limits 350 ps, 80 ps)
   * - Clock tree, fast corner
     - insertion 201.3 ps, skew 37.9 ps
   * - SLVT share
     - 6.4% of 84,314 cells
   * - Cells, fillers left out
     - 93,019, of which 8,690 taps and about 22,400 buffers

The first run filled the rows with the platform's fill list, which adds the
SLVT decap cells to the plain fillers, and the yield report found 871 decaps
in padding gaps. The list is now held to the plain fillers of both flavors.

Sign-off, run on parts of its checks:

.. list-table::
   :header-rows: 1

   * - Check
     - First GDS (functional ECO)
     - Second GDS (both modes)
   * - slack
     - 41 of 42, setup shift SS -28.2 ps
     - 42 of 42, setup +23.8 ps, hold +9.7 ps
   * - placement
     - 4 of 4
     - not run
   * - electrical
     - 13 of 13
     - not run
   * - clocks
     - 16 of 16
     - not run
   * - routing
     - 6 of 6, no router markers
     - not run

The static IR drop fails: 37.7 mV on VDD and 38.7 mV on VSS at the typical
corner with one feed point every 50 um a rail, and still 30 mV with every M9
strap fed, worst in tower 2's channel. Drop and antennas were not judged by
sign-off here, and DRC and LVS of the GDS were not run.
