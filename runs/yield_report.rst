Clock landings in the yield report
==================================

The yield report used to count the short wires below M5 on the clock nets
above the leaves and say nothing more about them. It now states its rule for
them, the longest one, and how much wire they add up to beside the trunk.
We ran it on the routed DEF of the frozen RTL (commit ``ec2e462``, the
layout of the first whole sign-off run) with ``make yield-report`` and
``FINAL_DEF`` set to ``build/relayout/final/prach_fde.def``. It passes as
before, in 41 s:

::

   PASS  clock layers: 3146 clock nets, 1312 above the leaves, 0 trunk wires or patches below M5, 18253 landings, 0 unrouted
         rule: on a net above the leaves, a wire or patch on M1 to M4 is a landing if its drawn extent is under 0.5 um, and a trunk wire below M5 otherwise
         longest landing: 0.414 um wire on M3, net u_decim_engine.u_return_queue._0044_, from (30.456, 40.950) to (30.474, 41.364)
         landing length: 393.334 um below M5 (M2 77.280, M3 80.793, M4 235.261) against 12176.4 um on M5 and M6 on the same nets, 3.23% (wires by centre line, patches by long side)
         no wire on M5 or M6: 202 of the nets above the leaves, with at most 0.486 um of landings each (u_decim_engine.u_input_queue._0017_)
   PASS  padding: 36721 padded cells, 0 with a cell other than filler in the gap
   PASS  reserved tracks: 186326 shapes on M6 M7, 0 on a reserved track
   0 failed

The longest landing is 0.086 um inside the bound. It is not a stub under a
trunk but the whole route of a two-pin net, from a clock gate's output to the
first buffer of its tree, which sits next to it. The same holds for all 202
nets in the last clock line. Each is a clock net above the leaves that never
reaches M5 or M6, and each passes only because its wires are short. The rule
as written in prach_fde floorplan, clocking and power (Yield rules) does not
allow them. The report now fails every such net, and also every landing that
does not reach a pin of its own net through shapes below M5. On the release
1.1 layout that gives 209 nets with no trunk and no stranded landing.

The bad layout gained a second trunk net, ``clk_trunk``, with a 10 um M5 wire,
a 0.618 um M3 wire and a 0.468 um M3 landing. ``make yield-report-bad`` checks
that the report fails all three rules, names the M3 wire and takes the shorter
one as the longest landing:

::

   FAIL  clock layers: 3 clock nets, 2 above the leaves, 2 trunk wires or patches below M5, 1 landings, 0 unrouted
         longest landing: 0.468 um wire on M3, net clk_trunk, from (13.991, 2.991) to (14.009, 3.459)
         clk wire on M2, 5.118 um, from (4.991, 2.391) to (10.109, 2.409)
         clk_trunk wire on M3, 0.618 um, from (11.991, 2.991) to (12.009, 3.609)
   3 failed

A copy of the bad layout with the M2 wire of ``clk`` moved to M5, made only
for this run and not kept, still failed the clock layers with the M3 wire as
its one fault. So the M3 wire fails on its own.

The output above predates the two new rules, and ``make yield-report-bad``
now also expects ``bad_yield.def``'s 0.468 um landing to be reported as
reaching no pin, and checks ``bad_yield_no_trunk.def`` and
``bad_yield_stub.def``, each failing on its one fault. On the release 1.2
layout the report passes: 1,693 clock nets, 143 above the leaves, each with
a wire on M5 or M6, and 0 of 7,318 landings short of a pin
(``runs/release_1_2.rst``).
