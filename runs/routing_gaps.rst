Global-route overflow after the memory clock gates
===================================================

Release 1.0 ended global routing with 136 gcell edges one track over the
adjusted capacity (169 after the first pass), against 2 before the memory
clock gates went in. Detailed routing cleared them, but the flow was still
starting it with overflow. All runs below start from the netlist of release
1.0 and repeat the flow from the stage that changed, on 6 threads. The
figures are the flow's own: global-route overflow after the first pass and
after the repairs that follow it, the total wire length that global routing
reports, and the setup and hold slack of the ECO's last report.

Diagnosis
---------

We binned the edges of the release's congestion report into 10 um squares.
Nearly all were horizontal, at mid-height between x = 110 and 160 um: tower
0's channel, the gap between the banks of tower 0's east column, and the gap
in tower 1's west column. We then traced the nets on those edges through
their buffers to the units at both ends. The large groups were the bank
array's write and read buses, the APB registers talking to themselves across
tower 0, and tower 0's lanes to the output unit.

The placer's spread of the units explains this (``make unit-map``, cells of
each unit in 20 um strips from west to east, release 1.0 placement):

::

   unit / x (um)      0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300
   u_apb_regs         6     .    78   789   186    17     .   328   885     .     .     .     .     .     .     .
   u_capture          .     .    74     4     .     1     .   226  1766   248     .     .     .     .     .     .
   u_decim_engine  2904  3561  5332  1007     3     4     2    51  2289   399     .    27     .     .     .     .
   u_nco_mixer     1926  2478  1722  1266     5    65     .  1021   805   136     .    11     .     .     .     .
   u_xform_engine     .     .    17   222     8    25     .     .   319   185    16   214   798  6031  4917   729

The front end does not fit west of the towers, so part of it sits in tower 1's
channel (x = 153 to 188 um), and the transform engine went to the east region.
Everything between the two halves of the front end, and between tower 0 and
the engine, crosses tower 0 at mid-height. The west memories made that worse.
They stood in one column against tower 0, centred on mid-height, and they
block M1 to M4 just as the banks do. Tower 0's bank gap was therefore closed
from the west, and every M2 and M4 wire from the west region had to go round
the column before it could enter the gap. Where the gaps are open, their M6
tracks are shared with the power grid. Each M8 strap that crosses a gap gets
a stack at every M5 strap, whose landings take six M6 tracks across the whole
width.

Runs
----

.. list-table:: Global routing from the netlist of release 1.0 (flow figures)
   :header-rows: 1

   * - Run
     - Overflow, first pass (edges)
     - Overflow after repairs (edges)
     - Wire length (um)
     - Die over 100%
     - Setup / hold (ps)
   * - Release 1.0
     - 168
     - 136
     - 1,305,140
     - 5.2%
     - +24.4 / +2.3
   * - No stacks on the M8 straps that cross a bank gap
     - 91
     - 70
     - 1,296,153
     - 5.3%
     - +36.0 / +6.9
   * - West memories clear of tower 0's gap
     - 21
     - 19
     - not kept
     - 1.5%
     - no ECO run
   * - Both
     - 6
     - 6
     - 1,131,873
     - 1.6%
     - +66.4 / +7.2
   * - Both, memory clock gates one tree level higher
     - 21
     - 19
     - 1,136,613
     - 1.6%
     - no ECO run

Moving the west memories clear of the gap gave most of the gain, and cut the
wire length by 13%. Taking the stacks off the M8 straps that cross a gap
took the overflow down by half on either floorplan. The last row also hung
each memory's clock gate on the input net of its nearest leaf buffer's parent,
to clock the memories earlier than their registers and save hold buffers. It
saved about 2,100 hold buffers at the memory inputs, but the overflow did not fall,
so that change was dropped.

The six edges left are single tracks at the pin edges of the lower banks of
all three towers and in the channels of towers 0 and 1 near the gaps, where the hold
buffers in front of the memory inputs stand. Detailed routing ended with no
violations.

The floorplan of the plan
-------------------------

We also tried to hold the units where the plan draws them: the transform
engine in tower 1's channel, the front end west of the west memories, and the
output unit in the east region. Every region is closed to cells outside its
group in this placer, whatever its type, so repair and tree buffers were then
pushed out of the regions, and global routing ended 110,283 tracks over. With
the regions taken away after the main placement, so that buffers could stand
beside their cells, it ended 15,790 tracks over on 13,328 edges, with 48% more
wire demand than release 1.0. The front end's 6,300 um2 of cells, packed into
the 66 um west of the memories, do not route there. We therefore leave the
units to the placer and keep the plan's tower and channel widths.

Outcome
-------

Release 1.1 carries both changes (``runs/release_1_1.rst``). Its flow gave the
same figures as the last run of the table, and the sign-off measured +80.2 ps
of setup slack, +5.0 ps of hold slack and a drop of 0.87% on VDD and 1.44% on
VSS, against +46.1 ps, +7.1 ps and 0.79% and 1.16% for release 1.0. The worst
drop of both rails lies in the east region at the height of the bank gaps,
(281.07, 101.79) um, because the stacks are left off the whole length of the
M8 straps at that height and not only over the gaps.

Stacks left off only over the gaps
----------------------------------

After the release we ran the flow from commit ``289b41a`` once more, with a
stack left off only where its M5 strap crosses an M8 strap inside a bank gap
(the column's width by the gap's height), on 4 threads. That kept 936 stacks
on VDD and 1,010 on VSS, against 864 and 896 in release 1.1 and 972 and 1,064
with none left off. Global routing ended with 8 edges one track over (13
after the first repair), detailed routing with no violations, and the flow's
ECO report with +33.9 ps of setup and +6.4 ps of hold slack. ``signoff run
--only ir`` on that layout measured 0.69% on VDD (4.8 mV at ``hist0``) and
1.13% on VSS (7.9 mV in the east region near the transit stage's south
fence). The rest of the sign-off was not run on it, and it is not a release.

What was not met
----------------

Global routing still ends with six edges one track over in release 1.1 and
eight in the run above, so the requirement to start detailed routing with no
overflow is not met. The hold buffers at the memory inputs, which stand where
those edges are, are the next thing to remove. Release 1.2 removed most of them and ends global
routing with no edge over capacity (``runs/release_1_2.rst``).
