r16: partition supply pins under the top's ties
===============================================

The closure run ``r14_closure_run`` left the top open on its static drop at
13.48% on VDD and 17.06% on VSS against its 1.4%, both at the hazard
partition's supply pins, and failing one DRC class, two M5.S.2 markers at
bank 0's pin ``scan_out[1]``. Each change below was judged with ``signoff run
--only ir`` or ``--only drc`` (each with its own output folder) on a top built
by the flow at eight threads, and with ``--only slack,electrical`` for its
timing.

Cause of the drop
-----------------

The grid check charges each partition with its own run's power and feeds it
in at the middle of each of the partition's supply pins. Each of a
partition's M5 supply straps was one pin, so a strap's whole current, 6 to
8 mA in the hazard partition, entered at its middle and left through about a
micron of 0.12 um M5 and the one stack of the top's M8 strap nearest to it
(``r13_supply_grids``). The top's M8 straps over a partition were 1.89 um wide,
both nets every 10.8 um, so a strap of a net met a partition's strap of the
same net only every 10.8 um.

Changes
-------

* Pins under the ties. The abstract of a partition now shows each M5 supply
  strap as a pin only where a top M8 strap of its net crosses it, each pin as
  tall as the M8 strap, and only where that crossing exists in every
  placement of the partition (a bank stands upright and mirrored) and lies
  wholly on the strap. The bank then has 347 VDD and 363 VSS pins, the hazard
  partition 228 and 234, and the current enters at every stack. The top's
  grid stage fails if any partition supply pin takes no stack.
* Denser ties. The top's M8 straps over the partitions are 1.35 um wide, VSS
  and VDD alternating every 2.7 um, so each net every 5.4 um. The first VSS
  strap stands 3.24 um above a bank's lower edge, which gives a mirrored bank
  its straps at the same heights, and 1.62 um above the hazard partition's,
  which keeps the last one inside its upper edge. An M8 strap that would
  cross a partition's edge is left out (four). Wider straps at this pitch
  break M8's 1.0 um spacing beside a wide strap.
* Clock cells in the pin windows. The pin windows of the spine keep their
  tracks free of stacks, so their rails ran some 40 um without one, and the
  clock buffers and gates there, which switch every cycle, dropped about
  1.3%. The clock stage gives each of them a stack of each net on its own two
  rails at the nearest M9 strap of the net: 67 stacks for 53 cells.
* While closing the top's timing on these layouts, sign-off found 0.388 ns of
  slew on the nets of ``scan_en`` behind one repair buffer, which the flow
  had not seen because the functional mode holds ``scan_en`` by case
  analysis. The clock stage now repairs those nets with the case analysis
  lifted. Global-route hold repair keeps 10 ps instead of 6.

Cause of M5.S.2
---------------

The abstract's pins on a partition's edge carry a notch on their own layer
that keeps the top's wires off the partition's own wires beside the pin. At
``scan_out[1]`` of the bank the notch ran to within 40 nm of the bank's own
M5 ahead of it, so the top's wire into the pin stood too close. Each notch
now stops 45 nm short of the level's own shapes that are not the pin, read
from the level's GDS: 11 of the bank's notches were clipped, ``scan_out[1]``
to 0.136 um. The routed views of a level are therefore written from its GDS.

That was not enough. The first clean run of these changes (commit 89ba2c7)
gave the same rule again, two markers at (99.08, 110.32), at bank 0's pin
``res_fwd_offset[0]``:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 1552 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (99.08, 110.32) in jersey_ocu, (99.08, 110.34) in jersey_ocu; stock blocks have none

The pin's notch had been clipped to 0.136 um, 45 nm short of the bank's own
via ahead of it, but the notches of the neighbouring pins, 0.184 um wide on a
0.096 um pitch, opened the same track again to their full depth, and the top
put a via to M6 on the pin with its M5 end 25 nm from the bank's via, which
the abstract hid from the router. Each shape that makes a notch shallower now
also gives an obstruction, the shape grown by 45 nm within the notch and
beyond the pin, which no neighbour's notch opens (12 in the bank, and a test
that fails on the earlier version). A probe of the whole die's M5 (every gap
under 40 nm between horizontal edges, not the deck) found two such gaps on
the layout of 89ba2c7, the marker above and one at (275.20, 98.16) in a window
that the deck had not drawn, and none on the layout with the keep-outs.

The top then routed differently, and a path from ``scan_in[11]`` into the
register port fell from 12.6 ps of hold at FF at global route to +0.66 ps on
the flow's extraction and -0.17 ps at sign-off, because global routing
estimates the long port wire slower than extraction finds it. The top's
final stage now extracts the routed layout and, where any endpoint lies under
8 ps of hold at FF, repairs hold with every placed cell held, routes again
only the nets whose pins changed and fails on any router violation. On this
layout 2 endpoints lay under the margin; the repair added 210 buffers and
resized 25, which left the worst at 13.3 ps on the flow's extraction (why it
spread that far was not analysed), 466 nets were routed again with no
violation, and
``--only slack,electrical`` then gave +24.8 ps of setup at SS and +11.7 ps of
hold at FF.

Figures
-------

Drop figures are the grid check's worst cell or terminal of each rail. The
runs before the last one had no bank run in the working tree, so the banks
drew no current there; the last includes the banks' 28.4 mW each (155 mW for
the die).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top, static drop VDD / VSS
     - ``r14_closure_run``
     - pins under the old ties
     - pins under the new ties, clock stacks
   * - worst, without the banks' power
     - 13.48% / 17.06%
     - 1.58% / not read
     - 1.09% / 1.08%
   * - worst, with the banks' power
     -
     -
     - 1.26% / 1.32% (9.24 mV)

With the banks' power, the grid check's voltage files give, by region:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Region of the top
     - Worst drop, VDD / VSS
   * - west column
     - 1.32% on VSS, at ``_16055_`` (9.8, 86.9)
   * - spine
     - 1.26% on VDD, at ``clkbuf_leaf_48_clk`` (129.5, 104.0)
   * - channel between the bank columns
     - 1.15% on VSS
   * - east strip
     - 1.06%
   * - hazard partition's supply pins
     - 0.81% / 0.59%
   * - banks' supply pins
     - 0.57% / 0.34%

The worst points are now the top's own cells far from a stack, not the
partitions' pins, and the margin to 1.4% is 0.08 points.

On the same layout, ``--only slack,electrical`` passed with +30.8 ps of
setup at SS and +9.76 ps of hold at FF. A ``--only drc`` run on the layout
before the tie pitch changed found no M5.S.2 marker.

The whole runs of these layouts from a clean checkout, with their DRC seeds,
are in ``r18_freeze_run``.
