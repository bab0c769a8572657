Jersey-OCU integration notes
============================

Jersey-OCU is delivered as one hardened block, ``jersey_ocu``, with two
clocks, two resets, three valid/ready links on ``clk``, a register port on
``reg_clk`` and twelve scan chains. Its functions are specified in the
interface (Jersey-OCU interface) and its design in the plan (Jersey-OCU design
plan). These notes give what the chip needs to place it.

Hand-off views
--------------

``make handoff VIEW_STAGE=final`` collects the views of one revision from the
routed layouts into ``build/handoff/REVISION``, one folder a level, and writes
``manifest.sha256`` beside them with the SHA-256 of every file, so that
``sha256sum -c manifest.sha256`` checks a copy. ``REVISION`` is ``base``, the
default, or ``zero_fill``. ``make signoff`` collects both revisions. Each
level's folder holds the same files.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Contents
     - Use at the chip
   * - ``LEVEL.gds``
     - the routed layout with fill. The top's contains both partitions'
       layouts.
     - merged into the chip's GDS in place of the abstract, then the chip's
       DRC and LVS are run on the merged layout
   * - ``LEVEL.lef``
     - the abstract, with the supply pins
     - placement and routing of the chip. The top's supply pins are its M9
       straps, which the chip's bumps must feed (Power).
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF, each written from the routed layout and
       its extraction in a session of its own corner. Input arcs count no
       driving cell, so the chip's own driver is counted once.
     - the chip's timing at each corner, with the chip's own drivers and
       loads on the ports
   * - ``LEVEL.v``
     - the routed netlist without tap and fill cells
     - the chip's netlist and LVS source, gate-level simulation, and flat
       timing together with the SPEF
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed layout, one file a corner
     - flat timing of the chip with the netlist (``read_spef -path`` for the
       level's instance), where the Liberty views are not used
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode
     - the budgets that the level was closed to. The chip's constraints must
       give each port at least the budget named here (Port timing).

The zero-fill revision also carries ``eco/`` with the RTL patch and the layout
ECO script that make it from the base database, and the ECO's run record:

* ``eco_summary.rpt``, the layout stage's report: slacks at SS and FF after
  the patch, the revert, the repair and the extraction, the base bank's final
  slacks, the cells added, moved, resized and removed against the base, and
  the nets routed again;
* ``equivalence.txt``, the last lines of the equivalence proof of the routed
  zero-fill bank against its patched RTL;
* ``signoff_ocu_index_bank-zero_fill.json`` and
  ``signoff_jersey_ocu-zero_fill.json``, the reports of the whole sign-off
  runs of the zero-fill bank and top, with their verdicts, figures and items.

``make signoff`` collects this revision after its sign-off runs and proof,
and a record that is missing or empty fails the hand-off. The integrator keeps
the record with the views as the evidence that the revision was proved and
signed off, and applies the patch and script only to rebuild it from the base.
In this repository the script
is ``flow/ocu_index_bank/eco.tcl``, run with ``flow/eco_cones.py``, the
files under ``eco/`` and the make rules of ``mk/eco_layout.mk``. The
revision changes the bank, and with it the top, whose layout contains the
bank's and whose views are timed against the bank's views. The hazard
partition is the base one in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Base revision
     - Zero-fill revision
   * - ``ocu_index_bank``
     - the routed base layout
     - the ECO layout of the bank
   * - ``ocu_hazard``
     - the routed base layout
     - the base files
   * - ``jersey_ocu``
     - the routed base layout
     - the top's layout with the ECO bank
   * - ``eco/``
     -
     - RTL patch, layout ECO script and the ECO's run record

The ASAP7 platform's extraction rules hold a single process corner, so a
level's three SPEF files come from one extraction and are identical (the
manifest shows one hash for all three). The corner spread is in the cells'
Liberty views only. The sign-off runs of ``r21_clean_run`` extract the same
way, and the top's SPEF files at SS and FF there are the same file.

The SDC of a mode is that mode's constraint files, as sign-off reads them,
written back by the timing engine after they were read on the routed layout
with its built clock tree. Loops and the sign-off helper that the project's
files use are resolved, so each port budget names one register clock pin at
the mean clock arrival (``-reference_pin``). Times are in ps, the unit of the
ASAP7 libraries.

A level is redone when the content of its layout, views, scripts or
constraints changes. It fails, and the target with it, when

* an input is missing,
* its views, its GDS or the top's database no longer match the hashes that
  they recorded, when they were built, of the routed database, the GDS and
  the partitions' views and GDS that they were made from,
* a SPEF read back at any corner leaves a loaded net without parasitics,
* a written SDC, read back alone, gives another worst slack than the
  project's constraints in any path group, for setup or hold, at any corner,
* or its inputs change while it is being collected.

Both revisions of the layouts of ``r25_decision_stalls`` were collected by
``make signoff`` on the tree of commit ece4ea7 and passed every check above, as
both revisions of release 2.0 did at commit 4c9110e (``r24_release_2``). In the
zero-fill revision the top's database, netlist and parasitics are the base
top's, since its own layout does not change, while its GDS holds the revised
bank and its timing views are written again against the revised bank's views.
The hand-off carries the ECO script ``eco.tcl``, the RTL patch and the ECO's
run record; the script also runs ``flow/eco_cones.py`` of this repository.
Every level of both revisions passes sign-off without ``--release``; at a
release the mutant check would count the design's own bench alone, by which
every level misses (README, Closed and open). The hand-off SDC files have been
read back as above but not run through sign-off. The views of release 1.2 were
collected in the same way at commit 898f3ed (``r18_freeze_run``).

Assembly of the top
-------------------

The top places four copies of the bank and one hazard partition as fixed
blocks. Its netlist instantiates them by module name and holds none of their
logic, so a flat netlist is the top's netlist with the bank's and the hazard
partition's.

.. list-table::
   :header-rows: 1
   :widths: 20 28 32 20

   * - Instance
     - Module
     - Origin (um)
     - Orientation
   * - ``u_bank0``
     - ``ocu_index_bank``
     - 13.392, 116.640
     - R0
   * - ``u_bank1``
     - ``ocu_index_bank``
     - 205.632, 116.640
     - R0
   * - ``u_bank2``
     - ``ocu_index_bank``
     - 13.392, 0
     - MX
   * - ``u_bank3``
     - ``ocu_index_bank``
     - 205.632, 0
     - MX
   * - ``u_hazard``
     - ``ocu_hazard``
     - 397.872, 0
     - R0

The top's abstract is 457.92 x 228.96 um, the bank's 180.576 x 104.76 um and
the hazard partition's 54.864 x 221.40 um. The top's SPEF holds the top's own
nets only. For flat timing, each partition's SPEF is read onto its instances
(``read_spef -path u_bank0`` and so on, the bank's file four times), as ``make
flat-timing`` does. On the layouts of ``r25_decision_stalls`` flat timing gives
+43.39 ps of setup at SS and +8.34 ps of hold at FF in the functional mode, and
+26.82 ps and +8.01 ps in the zero-fill revision.

Clocks
------

``clk`` (``core_clk``, 800 MHz) is balanced with the host interface and flash
back-end trees. Inside the block, insertion delay from the ``clk`` pin to any
flop is at most 600 ps and skew between flops at most 100 ps, at SS and at FF.
Each partition builds its own tree, and the top drives each partition clock
pin earlier than its own flops by the partition's insertion, so the block
presents one balanced tree at the ``clk`` pin. The chip balances the
neighbouring trees to the block's mean insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Figure
     - SS
     - FF
     - Source
   * - mean insertion, ``clk`` pin to all 27,746 flops
     - 474.5 ps
     - 280.6 ps
     - ``make clock-check``
   * - least and greatest insertion
     - 441.9 to 497.7 ps
     - 260.0 to 301.7 ps
     - ``make clock-check``
   * - skew between all flops
     - 55.8 ps
     - 41.7 ps
     - ``make clock-check``
   * - mean arrival at the top's own flops
     - 456.6 ps
     - 271.5 ps
     - ``make clock-check``
   * - insertion inside the bank and the hazard partition
     - 271.2 ps, 203.6 ps
     - 157.6 ps, 119.7 ps
     - ``make clock-check``
   * - SRAM clock advance over their flops
     - 8.8 to 87.6 ps
     - -0.5 to 45.3 ps
     - ``make clock-check``

All figures are from ``make signoff-own`` on the layouts of
``r25_decision_stalls``. The top's sign-off run gives a mean arrival of
461.7, 343.9 and 276.0 ps at its port registers at SS, TT and FF. The SRAM
clock pins are tapped ahead of the flops that drive them, because the macros
need 50 ps of hold on their inputs. One macro of the hazard partition is
tapped level with its flops at FF, where its inputs keep 26.5 ps of hold. The
taps are left out of the skew figure and are not seen from outside.

``reg_clk`` (100 MHz) is asynchronous to ``clk`` and needs no balance with it.
It reaches only the register port flops near the west edge, with a mean
arrival of 152.7 ps at SS and 91.3 ps at FF. In scan shift both clocks run at 100 MHz.

Port timing
-----------

Budgets are the delay outside the block, measured from the mean clock arrival
at the block's flops. The block meets them with its port registers placed at
the pins. Hold is checked with an outside delay of 0. In the hand-off SDC each
budget counts from the clock pin of one register at that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - Interface
     - Ports
     - Edge
     - Outside
     - Inside
   * - command
     - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out
     - west
     - 500 ps
     - 750 ps
   * - completion
     - ``cpl_valid``, ``cpl_slot`` in, ``cpl_ready`` out
     - north
     - 550 ps
     - 700 ps
   * - decision
     - ``dec_valid``, ``dec_data`` out, ``dec_ready`` in
     - east
     - 625 ps
     - 625 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out, timed on ``reg_clk``
     - west
     - 4 ns
     - 6 ns
   * - clocks, resets, scan
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - south
     -
     -

The top's whole sign-off run in ``r25_decision_stalls`` meets these budgets
in both modes at SS and FF, with a worst setup slack of +65.8 ps and a worst
hold slack of +11.4 ps over all paths, in both revisions.

``cmd_ready``, ``cpl_ready`` and ``dec_valid`` also fall combinationally when
``rst_n`` falls. That path is asynchronous and is not timed against ``clk``.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps across the die, 2.0 um wide, ``VDD`` and ``VSS`` alternating every
5.4 um, which the chip feeds from its bump array. The top's sign-off run
assumes 16 um ``VDD`` and ``VSS`` bumps alternating like a chessboard on a
43.2 um array centred on the die, each pad centred between two M9 straps and
feeding the M9 straps of its net under its whole pad.
Partitions present their supply pins on M5 straps. A partition's abstract
shows a strap as a pin only where the top's M8 straps of the same net cross
it (1.35 um wide, each net every 5.4 um), and the top joins every such pin to
its M8 strap through a via stack, and the M8 straps to the M9 straps.

The static drop limit is 2% per rail at SS (0.63 V). A cell inside a
partition sees the top's drop and its own partition's drop in series, so the
limit is shared out between the levels. The figures assume ideal supplies at
the bumps, so the chip's own drop up to the bumps is outside them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Level
     - Share of the limit
     - Measured in ``r25_decision_stalls``
   * - ``jersey_ocu``, via stacks included
     - 1.4%
     - 1.18% on ``VDD``, 1.13% on ``VSS``
   * - ``ocu_index_bank``
     - 0.6%
     - 0.55% on ``VDD``, 0.60% on ``VSS`` (zero-fill 0.55% and 0.59%)
   * - ``ocu_hazard``
     - 0.6%
     - 0.53% on ``VDD``, 0.38% on ``VSS``

The drop analysis takes 3.0 mW for each of the 20 256x128 SRAMs, 2.0 mW for
each of the four 256x64 and 1.5 mW for each of the four 256x32, 74 mW in all.
Sign-off gives 161.9 mW for the die, of which 29.7 mW in each bank and
36.6 mW in the hazard partition, and 161.7 mW and 29.7 mW in the zero-fill
revision (``r25_decision_stalls``). The top's worst points are its own clock
buffers, near the north edge on ``VDD`` and at the east edge on ``VSS``, not
the partitions' pins; the top meets its share with 0.22 points to spare.

Resets
------

Both resets assert asynchronously and deassert through two-stage synchronizers
in their own clock domains. They are independent, and either can be applied
alone, at any time and in any order with the other.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Requirement
   * - ``rst_n`` low
     - at least 4 ``clk`` cycles with ``clk`` running, because all flops other
       than the synchronizers reset synchronously
   * - ``reg_rst_n`` low
     - at least 4 ``reg_clk`` cycles with ``reg_clk`` running
   * - after ``rst_n`` rises
     - 2 ``clk`` cycles of synchronizer. The register port works from then on.
   * - initialization sweep
     - each bank clears its 256 sets and the hazard partition its 256 record
       rows, in 264 ``clk`` cycles from the release of ``rst_n``
   * - ready
     - STATUS.ready reads 1, and ``cmd_ready`` and ``cpl_ready`` may rise

The chip can wait for ``cmd_ready`` or poll STATUS.ready. While ``rst_n`` is
low, no transfer completes on any of the ``clk`` links. Decisions not yet
transferred and all outstanding pieces are lost, so the back end must drop its
own state for the block's slots at the same time. A completion sent for an old
slot after the reset is dropped and sets ERRORS[1].

Scan
----

Scan is full and muxed-D. The ASAP7 scan flop (``SDFH*``) has only a QN
output, so chains invert at each stage. A chain's inversion parity comes from
the scan insertion run and is applied by the pattern source. Chains are
stitched by location within each partition after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Flops
     - Clock
   * - 0, 1
     - ``u_bank0``
     - ``core_clk``
   * - 2, 3
     - ``u_bank1``
     - ``core_clk``
   * - 4, 5
     - ``u_bank2``
     - ``core_clk``
   * - 6, 7
     - ``u_bank3``
     - ``core_clk``
   * - 8, 9
     - ``u_hazard``
     - ``core_clk``
   * - 10
     - top
     - ``core_clk``
   * - 11
     - top
     - ``reg_clk``

The placed netlists of run ``r25_decision_stalls`` have chains of 2,463 and
2,462 flops in each bank, 1,881 and 1,881 in the hazard partition, 4,272 on
``core_clk`` and 47 on ``reg_clk`` at the top. The longest is top
chain 10. Each bank's chains hold its 2,560 valid flops, which decide what the
index holds, so the core must be reset after a shift before it is used again.
Chains of odd length invert, since the scan flop has only an inverting output.
The project's scan shift check flushes a pattern through every chain. It then
loads every flop with the opposite of its reset value, applies both resets and
waits for ready. On the unload every flop with a reset must read its reset
value, except those that initialization sets and data registers beside a valid
flag. At the top, a write and a read of block 0 must then be issued and
forwarded after a second reset.

* Shift runs at 100 MHz on ``clk`` and ``reg_clk``, with ``scan_en`` held high
  for the whole of the ``shift`` mode.
* A chain never mixes the two clocks.
* A chain never ends on the first stage of a synchronizer, so that stage drives
  only its second stage and keeps its full resolution time.
* The reset synchronizers are left out of the chains.
* Clock gates take ``scan_en`` on their test enable, so gated flops shift too.
* ``scan_en`` is held low in functional operation.

Zero-fill revision
------------------

The ECO leaves the ports, the macros and the clock tree of the base layout as
they are, so both revisions have the same ports, registers, port budgets and
floorplan, and the chip selects one by the hand-off folder it takes. In the
zero-fill revision a read that one outstanding trim fully covers gets verdict
3 (zero-fill) in its first decision, where the base revision holds it. The
back end answers such a read with zeros. It names no buffer (pointer and
offset are zero), and the back end must still send its completion, which
retires it and frees its slot. A release decision never carries zero-fill,
and the base revision never gives verdict 3. The rules, with the cases in
which a covered read is still held, are in the interface (Jersey-OCU
interface, Zero-fill revision).
