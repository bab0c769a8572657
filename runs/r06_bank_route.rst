r06: the index bank through clock tree, routing and GDS
======================================================

The bank was taken from its placed database through four new stages of the
staged flow (``make cts``, ``make global_route``, ``make route`` and
``make final``), each of which saves its own database. The final stage fills
every row, writes ``final.odb`` and ``final.def`` before extraction, extracts
with the platform's rules and times both corners. ``final.gds`` is streamed
from ``final.def`` with KLayout and the platform's layer map, the cells kept as
instances, and the timing views are written from the routed database, one
corner a session and without port drivers. Runs were pinned to eight threads
on CPUs 7 to 14. Timing is at SS and FF with 5% derate, 40 ps setup and 10 ps
hold uncertainty. Layouts A to D are of the RTL before the partitions got
their own reset synchronizers (commit b6af53f), and E is of the RTL after it.

Clock tree
----------

The tree is built on LVT buffers with ``-max_skew 30`` and clock wires priced
on M5. RVT buffers gave 294 ps of insertion at SS, LVT ones 230 to 264 ps
depending on the placement, against the 200 ps planned. The macros' clock pins
are taken off the net before the tree is built. Afterwards each is driven
through a chain of buffers, one every 25 um, from the register tree net whose
arrival with the chain comes nearest to the mean of the macro's own registers
less 60 ps. No ungated tree net passes within 60 um of the macros' clock pins,
which sit at the top of each pin edge, and a bare wire from the tree (140 ps at
both corners) would not have scaled with the registers' tree. Only nets in the
channel that the pin faces are taken, since a chain over a macro has to cross
the 0.2 um sliver at the die edge. The SDC is then read again with the tree
built, and setup and hold are repaired at both corners with a 10 ps hold
margin.

The tap lands where the tree's nets allow, not on the aim. In the kept layout
macros 0 to 2 are 37 to 46 ps ahead of their registers at SS, macro 3 is 6 ps
ahead and macro 4 is 16 ps behind. Hold at FF still holds on every macro
input, after repair.

Global route
------------

The first global route from the placement of r05 overflowed by 8,036 tracks,
all in the 14 um of rows below the macros. Those rows are the only
horizontal way between the channels, and the placer had filled them with
logic. Soft blockages over the rows below each macro moved that logic into the
channels, which brought the overflow to 84 tracks. The rest sat on the strap columns,
where the stacks from the rails up to the M5 straps take horizontal tracks.
Below the macros only one row pair in four keeps its stacks now, which still
joins the straps over the macros to the rails. The scan chains now snake
through columns rather than rows, so that a chain no longer crosses the macros
in every band.

The next overflow lay in the 0.2 um sliver between the macros' tops and the
die edge. The set address, write enable and chip enable run from one register
to all five macros, whose pins for them sit at the top of each pin edge, and
the global router sent them across the macros through that sliver. Closing it
on M2 to M4 with obstructions took the overflow from 331 to 34 on the same
placement.

Overflow is not yet zero. The kept layout leaves 34 tracks over on 34 edges at
the first route and 48 on 46 after repair, each at most 2 tracks over, on M2
and M4 at the mouth of the middle channel, where a strap stands 1.2 um from
macro 2. The router reports free tracks on all of them, and the stage passes
them on with ``-allow_congestion``. Setup at global route read -92 ps before
repair (TNS -1,429 ps) and +15.0 ps after it.

Detailed route, power and the first whole run
---------------------------------------------

The first routed layout (A) went through one whole sign-off run. It failed on
five checks, of which three came from the layout.

.. code-block:: text

   FAIL  routing      rules/Lef58CutSpacingTable/V4: 1, net2923 and net2925 at 77.988 98.196 um
   FAIL  ir           drop/VDD: 0.67886 % (at most 0.6), 4.75 mV at load_slew3157 (43.038, 97.47)
   FAIL  ir           drop/VSS: 0.70743 % (at most 0.6), 4.95 mV at ..._clock_tap_4 (43.038, 97.74)
   FAIL  electrical   slew/func/SS: worst hold2699/A 0.4648 ns (at most 0.32), in all six corners and modes
   FAIL  gatesim      0 of 24 items passed
   ERROR record       runs/signoff.csv has no row for ocu_index_bank

The cut-spacing fault lay on two of the set address wires over the top of
macro 2. The drop came from the clock and address buffers at the macros' pin
edges, 9.5 um along the rails from the nearest strap. The slew fault was a hold
buffer on a long net. The straps' offset is now 3.564 um, which keeps every
strap pair whole inside the channels' rows and brings one to within 7.5 um of
every pin edge. In layout B an offset of 10.6 um had left one strap astride
the end of the rows, with no stacks, and VSS dropped 0.78%. A slew repair with a 10% margin follows the
hold repair. The M5 pins are kept off the straps' ends at the top and bottom
edges, where the router had shorted four of them in an earlier route.

The gate simulations fail on the synthesized netlist as on the routed one, on
the top's assertion ``one_error_per_completion`` in ``ocu_registers.sv``, in
the random start states only (seed2, seed3 and ones). That is outside the bank
layout.

.. list-table:: Layouts
   :header-rows: 1

   * - Figure
     - Placement of r05
     - A
     - C
     - D, kept
   * - global route overflow, first and after repair
     - 8,036
     - 87 and 279
     - 331 and 60
     - 34 and 48
   * - router violations
     - 
     - 1
     - 0
     - 0
   * - insertion at SS, mean (skew), ps
     - 
     - 252 (30)
     - 264 (28)
     - 264 (29)
   * - insertion at FF, mean (skew), ps
     - 
     - 144 (16)
     - 154 (23)
     - 154 (24)
   * - setup at SS, sign-off, ps
     - 
     - +21.3
     - +33.2
     - +33.6
   * - hold at FF, sign-off, ps
     - 
     - +9.7
     - +5.7
     - +2.3
   * - static drop VDD / VSS
     - 
     - 0.68% / 0.71%
     - 0.42% / 0.52%
     - 0.42% / 0.52%
   * - slew over the limit
     - 
     - 1 pin
     - none
     - none
   * - cells without taps and fill
     - 10,379
     - 12,032
     - 12,534
     - 12,708

Layout C was checked with ``--only slack,electrical,routing,ir`` and passed
all four groups. Its worst hold was on ``g_macro[3]/addr_in[6]`` (5.7 ps at
FF), one of the address wires that crossed the macros. Layout D is C's tree
with the sliver closed, routed again from the global route on.

Stage figures of the kept layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS at SS, ps
     - Hold at SS, ps
     - WNS at FF, ps
     - Hold at FF, ps
   * - tree built, before repair
     - +26.3 / 0
     - -30.8
     - +120.9
     - -22.2
   * - tree, after repair
     - +15.1 / 0
     - +22.0
     - +110.0
     - +9.9
   * - global route, before repair
     - -91.8 / -1,429
     - +26.2
     - +92.0
     - -11.4
   * - global route, after repair
     - +15.0 / 0
     - +37.0
     - +102.0
     - +11.3
   * - routed and extracted
     - +7.6 / 0
     - +16.2
     - +112.1
     - +5.1

After the tree, the registers' clock arrived at 262 ps at SS (256 to 279) and
151 ps at FF, 23 and 20 ps apart. On the extracted layout they arrive at 264
ps at SS (257 to 286) and 154 ps at FF, 29 and 24 ps apart. The route left no
violation, and ``check_antennas`` found none, since the ASAP7 technology file
has no antenna rules. The bank holds 12,708 cells besides taps and fill, and
8,921 um2 with macros (54%).

Hold at the macros (R12)
------------------------

Hold at FF was read on all 690 macro input pins of the extracted layout. Each
row gives the worst pin of its kind and the clock advance of the macro over
its own registers.

.. list-table::
   :header-rows: 1

   * - Macro
     - Advance SS / FF, ps
     - ``addr_in``
     - ``wd_in``
     - ``we_in``
     - ``ce_in``
   * - ``g_macro[0]``
     - 36.7 / 28.4
     - 131.2
     - 24.5
     - 248.1
     - 206.1
   * - ``g_macro[1]``
     - 39.0 / 28.4
     - 128.1
     - 26.5
     - 245.2
     - 207.1
   * - ``g_macro[2]``
     - 45.7 / 27.1
     - 21.6
     - 24.5
     - 98.7
     - 75.8
   * - ``g_macro[3]``
     - 5.8 / 3.7
     - 25.6
     - 24.8
     - 43.2
     - 53.6
   * - ``g_macro[4]``
     - -15.7 / -7.6
     - 69.4
     - 25.3
     - 116.1
     - 136.4

The worst pin is ``g_macro[2]/addr_in[2]`` at 21.6 ps, the median over all
pins is 36.2 ps, and no pin is under 10 ps.

Whole run of the kept layout
----------------------------

Layout D went through a second whole run, after b6af53f had landed, so its
RTL checks compared the netlist of the earlier RTL with the new one. Every
layout, timing and deck check passed, among them placement, grid, routing
(0 violations), ir, drc, lvs, equivalence, clocks and slack at all three
corners in both modes. The worst hold is the bank input ``txn_set[5]`` into
``set_1[5]`` (2.3 ps at FF), and the clock's registers lie within 32 ps of
each other, 13 ps for the port registers. Power is 28.28 mW.

.. code-block:: text

   FAIL  rtl          sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   FAIL  rtl          registers, resets: 1 of 2328 registers differ from the RTL: reset
   FAIL  gatesim      0 of 24 items passed (u_hazard.u_completion_check.a_credit_bound, seed3)
   FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
   ERROR record       runs/signoff.csv has no row for ocu_index_bank
   SIGNOFF FAIL ocu_index_bank (not signed off): 24 passed; failed: mutants, gatesim, rtl, record

The three RTL items are the reset register that b6af53f replaced with a
synchronizer, and layout E is that RTL. The gate simulations failed in the
first run on ``ocu_registers.sv`` and in this one on the hazard partition's
``a_credit_bound``, both in random start states alone, on the synthesized
netlist as on the routed one. The mutants passed in the first run and missed
in this one, with the new bench.

The current RTL
---------------

Layout E is the whole flow from synthesis on the current RTL, with the scripts
as they stand. Its first global route was the first with no overflow at all,
and 20 tracks stayed over after repair. Setup failed, though: -742 ps at
global route before repair, -225 ps after, and -166 ps (TNS -2,662 ps) on the
extracted layout. The paths run from the bypass selects ``take_captured`` and
``take_merged`` to ``res_fwd_offset`` and ``res_blocker``. The select reaches
all 640 bits of the ten ways through eight buffers, since the soft blockages
keep the logic in the channels and the select now spans all three of them. The
registers' clock also spread to 82 ps at SS after repair (23 ps after the
tree). Hold held at FF (+6.2 ps, 19.5 ps at the macro inputs), and the router
left no violation. Its 13,523 cells were not taken to sign-off.

Hazard partition
----------------

The hazard partition went through the same stages on the current RTL, with its
own floorplan and straps at the 1.5 um offset. Its tree came to 207 ps at SS
(skew 20 ps) and 120 ps at FF (17 ps) on the extracted layout. Global route
left 2 tracks over, before and after repair, and the router none. Setup at SS
was +11.8 ps and hold at FF +2.8 ps on the extracted layout, with 15,377 cells
besides taps and fill (6,844 um2 with macros, 56%). Hold repair ended short of
its 10 ps margin after the tree (+2.3 ps at FF) and at global route (+4.3 ps).

The taps of the upper slot table and link macros stand 27 and 28 ps behind
their registers at SS, and one link macro is level with them, so the advance
is missing there too. The other five are 30 to 51 ps ahead. Hold at FF held on
all 424 macro input pins, 22.0 ps at the worst and 54.8 ps median.

With ``--only slack,electrical,routing,ir`` all four groups passed. The worst
paths are inputs into the result queue (``hres_kind`` to ``input_word``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           drop/VDD 0.39886 %, drop/VSS 0.39471 % (at most 0.6)
   setup_slack_ns=0.012314 hold_slack_ns=0.005002

DRC, LVS and the other checks were not run on the hazard partition.

Open
----

* Layout E, of the current RTL, misses setup by 166 ps on the bypass selects'
  fan-out. A copy of each select register in each channel, or a placement that
  keeps the bypass logic of a way next to its macro, would be the next try.
* Global route overflow is 0 on E at the first route but not after repair (20
  tracks), and 34 and 48 on D. The set address is one register for all five
  macros, and its wires cross the bank below the macros. A copy of it in each
  channel would take most of that load.
* The taps miss their 60 ps advance on macros 3 and 4 in D, and on macros 0,
  1, 3 and 4 in E (-37 to +8 ps at SS). A chain of BUFx6f cells in layout B
  reached 36 to 99 ps on every macro, but B's straps left VSS at 0.78%. The
  chain is BUFx4 now, and the two are to be settled together.
* The gate simulations fail in the random start states, and
  ``runs/signoff.csv`` has no row for the bank yet.
* The hazard partition's upper macros miss their advance as the bank's do, and
  its hold repair ends short of the 10 ps margin. DRC, LVS and the rest were
  not run on it.
* The top was not routed in this run. Its views of both partitions are now
  written from the routed layouts, of E for the bank, which misses setup.
