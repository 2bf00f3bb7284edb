Setup fall from release 1.3 to 1.5
==================================

Sign-off setup slack at SS in functional mode fell from +81.3 ps in release
1.3 (``b4f9133``) to +71.7 ps in release 1.5 (``4805ed4``), 1.7 ps above the
+70 ps target. Release 1.5 is a new base with ECO 1 in the RTL, spare
clusters, slices of the transit stages gated apart and the late leaves
pulled in, which took the clock insertion at SS from 332.3 to 312.3 ps. We
timed both sign-off layouts and split the fall along the worst path of each
release. The clock changes cancel on the worst paths. The fall is in the
cell delay of one CORDIC carry chain, whose full adders are more often LVT
in release 1.5. No flow change was made.

Runs
----

Release 1.3 was rebuilt in a fresh clone of ``b4f9133`` whose build folder
was a link to a new empty folder, at 6 threads where the release ran at 8.
The sign-off slack check then ran on that build:

::

   make final THREADS=6                                             3 min 32 s
   signoff run signoff/prach_fde.toml --only slack -j 4 --out <slack folder>
                                                                    5 min 27 s, PASS

The rebuilt ``final/prach_fde.def`` and ``final/prach_fde.v`` have the same
SHA-256 as those of the release run, so the thread count changed nothing.
The check passed 39 of 39 items and reads 0.081323 ns (func, SS),
0.269221 ns (shift, SS) and 0.011103 ns of hold at FF, the figures of the
run record *Release 1.3: make signoff from a clean checkout* to the last
digit. For release 1.5 we used the outputs of the release's own sign-off
run, so no slack run was repeated there.

``scripts/setup_paths.tcl`` timed each sign-off layout at SS in functional
mode as in the run record *Setup fall from release 1.1 to 1.2*. It gave
+81.3 and +71.7 ps, the sign-off's figures. The pair list is the union of
both releases' worst 20 endpoints, 40 pairs. The six that start at a
``txp_in_data`` port have no launch register and drop out of the pair
reports. Each run took 90 to 101 s and 1.7 GB at one thread, from the
root of a clone whose ``constraints/`` is that of both releases:

::

   SETUP_PATHS_DIR=<sign-off folder> SETUP_PATHS_MODE=func \
   SETUP_PATHS_PAIRS=pairs_func.txt SETUP_PATHS_OUT=<prefix> \
   openroad -no_splash -no_init -threads 1 -exit scripts/setup_paths.tcl

   SPLIT_BEFORE=<1.3 prefix>.pairs.rpt SPLIT_AFTER=<1.5 prefix>.pairs.rpt \
   python3 scripts/setup_split.py

``scripts/setup_split.py`` reads the pair reports with the parser of
``scripts/setup_paths.py`` and gives each part of a path's slack as it adds
to the slack: both clock latencies, the common-path credit, the clock
uncertainty, the launch register's clock-to-output, the other cells of the
data path, its wires (the delays to the input pins) and the setup time.
With the 1000 ps edge the parts add up to the slack with nothing left over,
and it prints the change of each part between the two reports, for their
worst paths and for every pair that both time.

Worst paths
-----------

The worst endpoint is not the same in both releases, but both lie in the
mixer's CORDIC, at the top bit ``x[20]`` of one stage, fed by the carry
chain of the stage before:

::

   1.3  stage[5].rotate.y[6] -> stage[6].rotate.x[20]   +81.3 ps
        common clkbuf_leaf_30, ICGx5 / ICGx5, 18 full adders (6 LVT)
   1.5  stage[8].rotate.y[9] -> stage[9].rotate.x[20]   +71.7 ps
        common clkbuf_leaf_5,  ICGx5 / ICGx2, 18 full adders (8 LVT) after an LVT OR2x2

Both are paths between two gate groups on one leaf buffer, the class that
held the worst functional path of releases 1.1 and 1.2 as well. The clock
uncertainty is 30 ps on every path. The table gives each release's worst
pair, the same pair in the other release, and the worst path into each of
the two endpoints in the other release.

.. list-table:: Worst func setup paths at SS (ps)
   :header-rows: 1

   * - Path
     - Release
     - Launch clock
     - Capture clock
     - Credit
     - Clock to output
     - Other cells
     - Wires
     - Setup time
     - Slack
   * - ``stage[5].rotate.y[6]`` to ``stage[6].rotate.x[20]``
     - 1.3
     - 294.3
     - 252.4
     - 32.8
     - 86.0
     - 766.6
     - 2.8
     - 24.3
     - +81.3
   * - same pair
     - 1.5
     - 272.4
     - 234.4
     - 30.5
     - 70.0
     - 766.9
     - 3.7
     - 22.9
     - +99.0
   * - ``stage[8].rotate.y[9]`` to ``stage[9].rotate.x[20]``
     - 1.3
     - 283.9
     - 252.9
     - 23.1
     - 71.0
     - 773.1
     - 2.7
     - 18.9
     - +96.5
   * - same pair
     - 1.5
     - 271.1
     - 231.3
     - 30.1
     - 69.0
     - 801.5
     - 2.6
     - 15.5
     - +71.7
   * - ``stage[8].rotate.x[0]`` to ``stage[9].rotate.x[20]``
     - 1.3
     - 284.2
     - 252.9
     - 23.1
     - 73.1
     - 778.2
     - 3.1
     - 18.9
     - +88.7
   * - same pair
     - 1.5
     - 271.3
     - 231.3
     - 30.1
     - 66.6
     - 794.1
     - 2.3
     - 23.0
     - +74.0
   * - ``stage[5].rotate.x[0]`` to ``stage[6].rotate.x[20]``
     - 1.3
     - 293.6
     - 252.4
     - 32.8
     - 70.4
     - 781.0
     - 2.6
     - 24.3
     - +83.3
   * - same pair
     - 1.5
     - 275.8
     - 234.4
     - 30.5
     - 74.2
     - 782.0
     - 3.2
     - 22.9
     - +77.1

The worst path into ``stage[9].rotate.x[20]`` is the ``x[0]`` pair in
release 1.3 (+88.7 ps) and the ``y[9]`` pair in release 1.5 (+71.7 ps), so
that endpoint lost 17.0 ps. Release 1.3's worst endpoint
``stage[6].rotate.x[20]`` lost 4.2 ps (+81.3 to +77.1 ps, now through the
``x[0]`` pair) and is release 1.5's third worst. Wires carry 2 to 4 ps on
every one of these paths.

Split of the fall
-----------------

The first column splits the fall from release 1.3's worst path to release
1.5's, which is the fall of the block's figure. The other two follow each
release's worst pair from 1.3 to 1.5. The parts are exact differences of
the reports.

.. list-table:: Split of the fall at SS (ps, as each adds to the slack)
   :header-rows: 1

   * - Part
     - Worst path to worst path
     - Pair ``stage[8].y[9]`` to ``stage[9].x[20]``
     - Pair ``stage[5].y[6]`` to ``stage[6].x[20]``
   * - Launch clock latency
     - +23.2
     - +12.8
     - +21.9
   * - Capture clock latency
     - -21.1
     - -21.7
     - -18.0
   * - Common-path credit
     - -2.8
     - +6.9
     - -2.3
   * - Clock-to-output of the launch register
     - +16.9
     - +2.0
     - +15.9
   * - Other data path cells
     - -34.9
     - -28.4
     - -0.3
   * - Data path wires
     - +0.2
     - +0.1
     - -1.0
   * - Setup time
     - +8.8
     - +3.4
     - +1.4
   * - Change of the slack
     - -9.7
     - -24.9
     - +17.7
   * - Unexplained
     - 0.0
     - 0.0
     - 0.0

The fall from 81.323 to 71.667 ps is 9.66 ps. Along the parts of the path it
splits into a launch clock 23.2 ps earlier (+23.2), a capture clock 21.1 ps
earlier (-21.1) with 2.8 ps less credit, 17.9 ps more cell delay on the
data path (+16.9 of clock-to-output, -34.9 in the other cells), 0.2 ps less
wire delay and 8.8 ps less setup time. The clock parts net -0.7 ps. The
clock-to-output and setup-time lines belong to the change of endpoint more
than to the layout: release 1.3's worst path starts at an LVT SDFHx1 (86.0
ps) and ends on a rising D (24.3 ps), release 1.5's starts at an SLVT one
(69.0 ps) and ends on a falling D (15.5 ps).

Release 1.5's worst pair shows the cause. Its clock lost 2.0 ps net: both
gates moved from two leaves under ``clkbuf_4_2__f_clk_spine`` onto
``clkbuf_leaf_5_clk_spine``,
which raised the credit by 6.9 ps, but the capture end came 8.9 ps further
forward than the launch end. Its data path lost 28.4 ps in the cells
besides the launch register. The carry chain has the same 18 full adders in
both releases. In release 1.3 three of them are LVT and the chain takes
583.3 ps. In release 1.5 eight are LVT, and so is the OR2x2 that feeds it,
and the chain takes 622.8 ps (+39.5 ps), about 8 ps for each added LVT
adder. The cells outside the chain take 11.2 ps less, although the LVT
OR2x2 is 7.0 ps slower, because the end of the path is built of other cells
(XOR2x1 and AO32x1 in place of AO33x2 and AO331x1). On release 1.5's path
an LVT FAx1 gives its carry in 43 to 48 ps rising and 29 to 38 ps falling,
against 32 to 38 and 25 to 28 ps for an SLVT one, at loads of 1.5 to
2.0 fF.

Release 1.3's worst pair went the other way (+17.7 ps). Its launch register
is SLVT in release 1.5 (clock-to-output 86.0 to 70.0 ps), its clock parts
gained 1.6 ps net, and its chain kept the same delay with five LVT adders
of 17 in place of six of 18.

The clock work of release 1.5 therefore does not explain the fall. It moved
the launch and capture ends of both pairs forward by 13 to 23 ps, within 9
ps of each other. The rest of the tail improved. At sign-off, 86
endpoints lay under +100 ps in release 1.3, 48 of them transit bus inputs
(``u_txp_pipe.data_first``, from +84.7 ps), against 28 in release 1.5,
where the transit inputs start at +182.8 ps. Under +150 ps there are 412
endpoints in release 1.3 and 290 in release 1.5. Only three endpoints lie
under +80 ps in release 1.5 (``stage[9].rotate.x[20]``, ``x[19]`` and
``stage[6].rotate.x[20]``) and eight under +90 ps.

The repairs leave the chains where they are. The tree and routing stages
repair setup to a margin of 40 ps (``SETUP_SLACK_MARGIN``), and the ECO to
0. In both releases the routing stage's setup repair ended at +48.0 ps in
its own estimate with no endpoint under the margin. It started from +14.6
ps with 7 endpoints under the margin in release 1.3 and from +38.4 ps with
one in release 1.5. Its worst endpoint at the end was
``stage[11].rotate.y[20]`` in release 1.3 and ``stage[9].rotate.x[20]`` in
release 1.5, the endpoint that sign-off finds worst. The ECO read +75.4 and
+68.5 ps at its end, and sign-off +81.3 and +71.7 ps. So the flow brings
both releases to the same floor, and the worst slack then rises by 33.3 ps
from the routing stage's estimate to sign-off in release 1.3 and by 23.7 ps
in release 1.5. Nothing in the flow asks the chains for more than
the floor, so how many of their adders stay LVT is left to where the
repairs stopped. The tree stage's repair started from -171.6 ps in release
1.3 and from -41.4 ps in release 1.5, and swapped the threshold of 4,556
and 4,118 cells. The block's SLVT share went from 12.1 to 9.1%, while the
CORDIC kept 278 and 272 SLVT full adders of 574 and 572.

What a next base would change
-----------------------------

The clock of release 1.5 stays as it is. It costs the worst paths less than
a picosecond net, and in release 1.5 the transit inputs and most of the
decimation engine's paths have left the tail.

The next base should raise the floor that the tree and routing repairs
leave, and ``SETUP_SLACK_MARGIN`` of 50 ps in place of 40 ps is the run to
try. If the routing stage's floor rises by as much as the margin, to about
+58 ps, release 1.5's gain of 23.7 ps to sign-off gives about +82 ps, the
level of release 1.3, and release 1.3's gain gives about +91 ps. The repair
would then swap LVT adders of the CORDIC's carry chains to SLVT, at about 8
ps an adder by the figures above, and at sign-off only three endpoints lie
under +80 ps and eight under +90 ps. The cost is more SLVT cells and
leakage, and possibly some hold slack at FF. Keeping the CORDIC's full
adders SLVT from synthesis on would reach the same chains more directly.

Not checked
-----------

- No layout was built with a higher setup margin or with SLVT adders in the
  CORDIC, so the gain per adder is read from the path's own cells, not
  timed, and the effect on hold, leakage and the SLVT share is unknown.
- We did not find why the worst slack rises less from the routing stage's
  estimate to sign-off in release 1.5 (23.7 ps) than in release 1.3 (33.3
  ps), nor time the two worst pairs at the routing stage. The margin of 50 ps and
  the +82 ps it should give are estimates.
- We did not trace which adders each repair swapped, nor separate the parts
  of release 1.5's changes (ECO 1 in the RTL, spare clusters, sliced transit
  gates, late leaves, the memories' skew budget) in the choice. The wires of
  the CORDIC paths did not change, so the spare clusters show no wire cost
  there.
- Only setup at SS in functional mode was looked at. The shift-mode fall
  (+269.2 to +233.6 ps) and hold at FF were not reopened.
- No slack run was repeated for release 1.5. Its figures are from the
  release's sign-off outputs, which ``scripts/setup_paths.tcl`` reproduced.
