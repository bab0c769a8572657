Releases
========

Jersey-OCU was released three times on the first design's index bank, as
releases 1.0, 1.1 and 1.2, and then as release 2.0 on RTL freeze 2, the index
bank of the second release, with the zero-fill revision laid out on it. A
release is named by its commit, not by a tag.

Every section names the run and the commit that its figures come from. In the
tables of whole sign-off runs, slacks are sign-off's on its own extraction,
WNS and TNS in ps, with setup and hold at SS and FF. Overflow is the tracks
left over the global router's adjusted capacity after repair. Insertion and
skew are sign-off's for the level's own registers. These tables are written by
``scripts/signoff_table.py`` from the runs' reports.

Release 2.0
-----------

Release 2.0 is commit 4c9110e. Its figures come from ``make signoff
SIGNOFF_FLAGS="--release -j 12"`` on a clean checkout of that commit with an
empty build folder (run record ``r24_release_2``), which rebuilt every level
of both revisions from its sources, signed each off with ``--release``, ran
the project's own checks of both revisions and collected both hand-offs. The
base levels are RTL freeze 2 as closed in ``r23_closure`` (below), with the
same figures. The zero-fill revision is the ECO of the routed bank of that
base.

Whole sign-off runs of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One row a level and mode, written by ``scripts/signoff_table.py`` from the
reports of the release run. Overflow is that of the base level's global
route.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS WNS / TNS ps
     - Hold SS WNS / TNS ps
     - Setup FF WNS / TNS ps
     - Hold FF WNS / TNS ps
     - Router DRC
     - Overflow
     - Cells
     - Utilization %
     - Insertion / skew ps
     - IR drop %
     - Power mW
     - Verdict
   * - ocu_index_bank
     - func
     - +0.8 / 0.0
     - +35.4 / 0.0
     - +106.2 / 0.0
     - +3.5 / 0.0
     - 0
     - 25
     - 18,398
     - 54.9
     - 270 / 42
     - 0.59
     - 29.6
     - PASS
   * - ocu_index_bank
     - shift
     - +0.8 / 0.0
     - +35.4 / 0.0
     - +106.2 / 0.0
     - +3.5 / 0.0
     - 0
     - 25
     - 18,398
     - 54.9
     - 270 / 42
     - 0.59
     - 29.6
     - PASS
   * - ocu_hazard
     - func
     - +9.3 / 0.0
     - +28.0 / 0.0
     - +101.9 / 0.0
     - +9.7 / 0.0
     - 0
     - 3
     - 15,726
     - 56.6
     - 216 / 15
     - 0.45
     - 36.3
     - PASS
   * - ocu_hazard
     - shift
     - +9.3 / 0.0
     - +28.0 / 0.0
     - +101.9 / 0.0
     - +9.7 / 0.0
     - 0
     - 3
     - 15,726
     - 56.6
     - 216 / 15
     - 0.45
     - 36.3
     - PASS
   * - jersey_ocu
     - func
     - +64.2 / 0.0
     - +27.9 / 0.0
     - +316.6 / 0.0
     - +10.8 / 0.0
     - 0
     - 0
     - 20,765
     - 86.7
     - 465 / 28
     - 1.22
     - 160.7
     - PASS
   * - jersey_ocu
     - shift
     - +419.6 / 0.0
     - +27.9 / 0.0
     - +841.7 / 0.0
     - +10.8 / 0.0
     - 0
     - 0
     - 20,765
     - 86.7
     - 465 / 28
     - 1.22
     - 160.7
     - PASS

The zero-fill levels, from the same run's reports, in both modes:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ocu_index_bank-zero_fill
     - jersey_ocu-zero_fill
   * - verdict (``--release``)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - cells added, moved (goals 150, 400)
     - 101, 12
     - the top's own layout is the base one
   * - frozen base layout
     - pass: ports, pins, outline, clock tree, placement
     - not applicable
   * - equivalence to the patched RTL
     - pass (sign-off ``equiv``; ``make eco-equivalence``: EQUIVALENT)
     - pass (sign-off ``equiv``)
   * - setup SS, hold FF
     - +3.16 ps, +3.36 ps
     - +64.23 ps, +10.80 ps
   * - static drop, VDD and VSS
     - 0.55%, 0.59%
     - 1.22%, 1.11%
   * - power
     - 29.69 mW
     - 160.87 mW
   * - cycles a command: workload, one bank, plain one bank, read then write
     - 2.863, 3.288, 3.014, 3.739
     - 2.863, 3.288, 3.014, 3.739
   * - mutants caught, all and control
     - 90%, 70%
     - 90%, 80%

Own checks of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make signoff-own`` and ``make signoff-own-eco`` in the release run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Base
     - Zero-fill
   * - flat timing, func: setup SS, hold FF
     - +40.98 ps, +8.34 ps
     - +26.82 ps, +8.34 ps
   * - flat timing, shift: setup SS, hold FF
     - +405.50 ps, +8.34 ps
     - +405.50 ps, +8.34 ps
   * - insertion and skew of all flops, SS and FF
     - 498.7 and 51.6 ps, 302.3 and 40.5 ps
     - 499.2 and 52.1 ps, 302.4 and 40.6 ps
   * - SLVT share, flat
     - 0% of 110,083 cells
     - 0% of 110,487 cells
   * - scan chains flushed
     - 16 of 16: bank 2, hazard partition 2, top 12
     - 14 of 14: bank 2, top 12 (the hazard partition is the base one)
   * - reset in four states, RTL and routed netlists
     - pass
     - pass

RTL freeze 2
------------

Figures of commit 7f37b3b and run ``r23_closure``: layouts built by ``make
final`` of each level, whole sign-off runs of each level and ``make
signoff-own`` on the routed levels.

RTL freeze 2 keeps each bank's valid bits in flops beside the macros, so that
a remove clears one bit without writing its row and only an insert writes
(``runs/r22_removes_without_write_back.rst``, ``doc/plan.rst``, Bank
operation and Bank timing). One bank takes a command and a completion in
3.29 to 3.31 cycles with overlapping pairs and 3.01 plain, where the first
design missed the goal of 4.0. The banks grew from 9,084 to 13,634 synthesized
cells and from 167.616 x 98.28 um to 180.576 x 104.76 um, and the die from
434.16 x 217.08 um to 457.92 x 228.96 um at 2:1. The locked die-area goals
hold these outlines, and ``signoff/pending`` is empty.

Closing the new base took these changes (``r23_closure``):

* tap chains of the partitions' clock trees that start at the tree net, and a
  20 ps bound on the tree
* a repair of setup and hold on the routed partitions
* constraints read again on the routed wires
* the command input's slot count, so that ``cmd_valid`` no longer ripples
  through an adder
* the top's pins kept clear of its rail stacks
* long top wires buffered before routing
* the bump array set between the M9 straps

The README's picture is the routed top of this run, drawn by
``flow/picture.py`` without filler and tap cells and with the partitions as
their abstracts. It shows the four banks in two rows around the spine, the
hazard partition on the east side, the register port in the west column, the
top's own cells in the spine and the strips, and the M8 and M9 supply straps
as outlines. ``doc/images`` also holds each routed partition, the placed
levels and the top's M8 and M9 supply grid of release 1.2
(``flow/grid_picture.py``, from ``r21_clean_run``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - ocu_index_bank
     - ocu_hazard
     - jersey_ocu
   * - whole sign-off run, both modes
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, hold at FF (sign-off)
     - +0.75, +3.46 ps
     - +9.3, +9.7 ps
     - +64.2, +10.8 ps
   * - static drop (sign-off)
     - 0.59% on VSS (of 0.6%)
     - 0.45% on VDD (of 0.6%)
     - 1.22% on VDD, 1.11% on VSS (of 1.4%)
   * - cells placed, without taps and fill
     - 18,398
     - 15,726
     - 20,765
   * - outline, um
     - 180.576 x 104.760
     - 54.864 x 221.400
     - 457.920 x 228.960
   * - starting utilization (floorplan check)
     - 52.0%
     - 53.7%
     - channels 11.664 um
   * - DRC at the default draw and at seeds 24 to 26
     - pass at each
     - pass at each
     - pass at each

Whole sign-off runs of RTL freeze 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One row a level and mode, from the whole runs of ``r23_closure`` on the
layouts of commit 7f37b3b.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS WNS / TNS ps
     - Hold SS WNS / TNS ps
     - Setup FF WNS / TNS ps
     - Hold FF WNS / TNS ps
     - Router DRC
     - Overflow
     - Cells
     - Utilization %
     - Insertion / skew ps
     - IR drop %
     - Power mW
     - Verdict
   * - ocu_index_bank
     - func
     - +0.8 / 0.0
     - +35.4 / 0.0
     - +106.2 / 0.0
     - +3.5 / 0.0
     - 0
     - 25
     - 18,398
     - 54.9
     - 270 / 42
     - 0.59
     - 29.6
     - PASS
   * - ocu_index_bank
     - shift
     - +0.8 / 0.0
     - +35.4 / 0.0
     - +106.2 / 0.0
     - +3.5 / 0.0
     - 0
     - 25
     - 18,398
     - 54.9
     - 270 / 42
     - 0.59
     - 29.6
     - PASS
   * - ocu_hazard
     - func
     - +9.3 / 0.0
     - +28.0 / 0.0
     - +101.9 / 0.0
     - +9.7 / 0.0
     - 0
     - 3
     - 15,726
     - 56.6
     - 216 / 15
     - 0.45
     - 36.3
     - PASS
   * - ocu_hazard
     - shift
     - +9.3 / 0.0
     - +28.0 / 0.0
     - +101.9 / 0.0
     - +9.7 / 0.0
     - 0
     - 3
     - 15,726
     - 56.6
     - 216 / 15
     - 0.45
     - 36.3
     - PASS
   * - jersey_ocu
     - func
     - +64.2 / 0.0
     - +27.9 / 0.0
     - +316.6 / 0.0
     - +10.8 / 0.0
     - 0
     - 0
     - 20,765
     - 86.7
     - 465 / 28
     - 1.22
     - 160.7
     - PASS
   * - jersey_ocu
     - shift
     - +419.6 / 0.0
     - +27.9 / 0.0
     - +841.7 / 0.0
     - +10.8 / 0.0
     - 0
     - 0
     - 20,765
     - 86.7
     - 465 / 28
     - 1.22
     - 160.7
     - PASS

Targets the sign-off command does not measure, RTL freeze 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make signoff-own`` on the routed netlists and parasitics of every level
at commit 7f37b3b (``r23_closure``), and ``make model`` at dda5e34
(Jersey-OCU protocol models). Every row passes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Target
     - Limit
     - Measured
     - Check
   * - flat timing, func: setup SS, hold FF
     - no negative slack
     - +40.98 ps, +8.34 ps
     - ``make flat-timing``
   * - flat timing, shift: setup SS, hold FF
     - no negative slack
     - +405.50 ps, +8.34 ps
     - ``make flat-timing``
   * - insertion from ``clk`` to any flop, all levels, SS and FF
     - 600 ps at most
     - 498.7 ps, 302.3 ps
     - ``make clock-check``
   * - skew between all flops, SS and FF
     - 100 ps at most
     - 51.6 ps, 40.5 ps
     - ``make clock-check``
   * - SRAM clock advance over their registers, SS
     - SRAM input hold at FF over 10 ps (plan, Clocking)
     - 38.7 to 73.7 ps; SRAM input hold 24.2 ps at worst (final stage)
     - ``make clock-check``
   * - SLVT share of cells, flat
     - 32% at most
     - 0% (110,083 cells)
     - ``make vt-check``
   * - die, channels, spine, strips, partition utilization
     - exactly 2:1, channels 12 um at most, 52% and 54%
     - 457.92 x 228.96 um, channels 11.664 um, spine 11.88 um, 52.0% and
       53.7%; passes
     - ``make check-floorplan-all``
   * - scan chains flushed, every level's routed netlist
     - all chains
     - 16 of 16, longest 3,397 flops
     - ``make scan-check-all``
   * - control outputs known after reset, four states
     - all
     - pass on the RTL and the routed netlists
     - ``make reset-check``
   * - protocol models, both revisions
     - pass within 5 minutes each
     - pass; the longest run 380 s at four threads (``pipeline_list``; 156 s
       at eight)
     - ``make model``, ``doc/models.rst``

Function and rate of RTL freeze 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's bench, coverage and mutant checks on the second release's
branch (the RTL of bc81067, on the main line but for a comment). Ranges are
over seeds 1 to 8 of the project's simulator.

.. list-table::
   :header-rows: 1
   :widths: 36 14 32 18

   * - Target
     - Limit
     - RTL freeze 2
     - Check
   * - cycles a command and a completion, workload
     - 4.0 at most
     - 2.877 and 2.878
     - sign-off ``bench``
   * - cycles a command and a completion, one bank, overlapping pairs
     - 4.0 at most
     - 3.301 and 3.300 (3.287 to 3.305)
     - ``[[goal]]``
   * - cycles a command and a completion, one bank, plain traffic
     - 4.0 at most
     - 3.012 and 3.013 (3.008 to 3.015)
     - ``[[goal]]``
   * - cycles a command and a completion, read then write
     - 4.0 at most
     - 3.739 and 3.738 (3.714 to 3.759)
     - ``[[goal]]``
   * - decision latency, uncontended
     - 14 cycles at most
     - 12
     - sign-off ``bench``
   * - coverage, lines and branches
     - 90%
     - 99.8% and 99.7% at the top
     - sign-off ``coverage``, in CI
   * - mutants caught, all modules and control logic
     - 85% and 70%
     - top 90% and 80%
     - sign-off ``mutants``
   * - cells
     - about 112,000
     - 80,132 synthesized, **missed**
     - sign-off ``levels``

Open on RTL freeze 2
~~~~~~~~~~~~~~~~~~~~

* The bank's margins at sign-off are thin: +0.75 ps of setup at SS from the
  input port ``txn_fold_slot[1]`` and +3.46 ps of hold at FF from
  ``scan_in[0]`` (``r23_closure``).
* The cases testbench checks the 14-edge decision bound on every command
  that meets the interface's latency condition, 2,703 of 9,866 commands over
  the runs of ``make sim-cases`` at b473091, none over 14 edges. With
  completions answered promptly the unit always holds one, so only 1 of the
  3,000 such random commands meets the condition. The others are reported, up
  to 15 edges with completions nearby and 17 after commands to the same bank,
  where the interface gives no bound.
* The cell count is 80,132 synthesized, against the requirements' estimate of
  about 112,000, at the largest accepted ``WAYS``. Nothing was padded. The
  locked limits plan 40,000 cells a partition and 24,000 at the top, twice the
  requirements' estimates.
* At the top, three of 30 mutants survive in the draw of all modules and four
  of 20 in the control draw. The design plan of commit 4c9110e (Verification,
  Mutant survivors of RTL freeze 2) gives each one's outcome. Four are killed
  by the cases testbench or the record pipeline's unit testbench and two are
  proved equivalent. Bank 3's reset synchronizer never reset (all draw, number
  27) is argued equivalent but neither killed nor proved. Sign-off's mutant
  check was not run again with these tests, and the proofs (``make
  formal-survivors``) are not part of CI.
* The top leaves out ``repair_design`` after global routing. On routes it
  buffered 2,591 nets into or over the partitions against coupling, which no
  limit asks for, and the spine overflowed (``r10_top_routed``).
* The stage sums are rewritten whenever make reads its files, from the
  settings of that call, so a call with other settings (``VIEW_STAGE``) makes
  the next one redo the views. A clean checkout is not affected.
* The zero-fill revision on this base, its hand-off views and release 2.0,
  since done (Release 2.0, above).

Release 1.2
-----------

Release 1.2 is commit bf5c4fb and rebuilds from it. Its figures come from the
clean run (``r21_clean_run``, base and zero-fill revision, commit 97cd3e1).
The commits after 97cd3e1 change no input of a base layout. The index bank and
the hazard partition are signed off in both revisions. The top, in both
revisions, passes every check but the one-bank rate, which stays open and
listed (Open at release 1.2, below). The third architecture for that rate met
its rate bar on a branch and is not in this release
(``r20_one_bank_insertion_order``).

Release 1.2 replaces release 1.1, whose top had 0.02 points of margin on its
static drop and whose top post-route hold repair added 210 buffers.

Whole sign-off runs of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One row a level and mode, from the whole runs of the clean run
(``r21_clean_run``).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS WNS / TNS ps
     - Hold SS WNS / TNS ps
     - Setup FF WNS / TNS ps
     - Hold FF WNS / TNS ps
     - Router DRC
     - Overflow
     - Cells
     - Utilization %
     - Insertion / skew ps
     - IR drop %
     - Power mW
     - Verdict
   * - ocu_index_bank
     - func
     - +31.9 / 0.0
     - +18.2 / 0.0
     - +118.0 / 0.0
     - +5.6 / 0.0
     - 0
     - 20
     - 11,822
     - 54.0
     - 245 / 20
     - 0.24
     - 28.4
     - PASS
   * - ocu_index_bank
     - shift
     - +31.9 / 0.0
     - +18.2 / 0.0
     - +118.0 / 0.0
     - +5.6 / 0.0
     - 0
     - 20
     - 11,822
     - 54.0
     - 245 / 20
     - 0.24
     - 28.4
     - PASS
   * - ocu_hazard
     - func
     - +3.6 / 0.0
     - +9.6 / 0.0
     - +104.5 / 0.0
     - +3.3 / 0.0
     - 0
     - 6
     - 15,642
     - 56.5
     - 211 / 25
     - 0.56
     - 36.0
     - PASS
   * - ocu_hazard
     - shift
     - +3.6 / 0.0
     - +9.6 / 0.0
     - +104.5 / 0.0
     - +3.3 / 0.0
     - 0
     - 6
     - 15,642
     - 56.5
     - 211 / 25
     - 0.56
     - 36.0
     - PASS
   * - jersey_ocu
     - func
     - +40.0 / 0.0
     - +31.6 / 0.0
     - +308.8 / 0.0
     - +7.9 / 0.0
     - 0
     - 27 before a last reroute
     - 18,243
     - 85.9
     - 428 / 32
     - 1.16
     - 155.0
     - OPEN
   * - jersey_ocu
     - shift
     - +364.0 / 0.0
     - +31.6 / 0.0
     - +818.3 / 0.0
     - +7.9 / 0.0
     - 0
     - 27 before a last reroute
     - 18,243
     - 85.9
     - 428 / 32
     - 1.16
     - 155.0
     - OPEN

Targets the sign-off command does not measure, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make signoff-own`` in the clean run (``r21_clean_run``), on the routed
netlists and parasitics of every level, but for the protocol models, which
that target does not run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Target
     - Limit
     - Measured
     - Check
   * - flat timing, func: setup SS, hold FF
     - no negative slack
     - +8.32 ps, +9.80 ps
     - ``make flat-timing``
   * - flat timing, shift: setup SS, hold FF
     - no negative slack
     - +342.65 ps, +9.80 ps
     - ``make flat-timing``
   * - insertion from ``clk`` to any flop, all levels, SS and FF
     - 600 ps at most
     - 455.1 ps, 272.7 ps
     - ``make clock-check``
   * - skew between all flops, SS and FF
     - 100 ps at most
     - 44.4 ps, 31.0 ps
     - ``make clock-check``
   * - SRAM clock advance over their registers, SS
     - 40 to 75 ps (plan, Clocking)
     - 41.3 to 72.4 ps
     - ``make clock-check``
   * - SLVT share of cells, flat
     - 32% at most
     - 0% (81,173 cells)
     - ``make vt-check``
   * - die, channels, spine, strips, partition utilization
     - exactly 2:1, channels 12 um at most
     - 434.16 x 217.08 um, channels 11.664 um, spine 11.88 um; passes
     - ``make check-floorplan-all``
   * - scan chains flushed, every level's routed netlist
     - all chains
     - 16 of 16, longest 3,373 flops
     - ``make scan-check-all``
   * - control outputs known after reset, four states
     - all
     - pass on the RTL and the routed netlists
     - ``make reset-check``
   * - protocol models, both revisions
     - pass within 5 minutes each
     - pass, the longest run 102 s (``make model`` at commit fda8caa; the
       models have not changed since)
     - ``make model``, ``doc/models.rst``

Function and rate of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the bench figures of the clean run (``r21_clean_run``).

.. list-table::
   :header-rows: 1
   :widths: 36 14 32 18

   * - Target
     - Limit
     - Release 1.2
     - Check
   * - cycles a command and a completion, workload
     - 4.0 at most
     - 3.494 and 3.494
     - sign-off ``bench``
   * - cycles a command and a completion, one bank, overlapping pairs
     - 4.0 at most
     - 4.028 and 4.027, **missed**
     - ``[[goal]]``
   * - cycles a command and a completion, one bank, plain traffic
     - 4.0 at most
     - 4.001 and 4.000, **missed**
     - ``[[goal]]``
   * - cycles a command and a completion, read then write
     - 4.0 at most
     - 3.899 and 3.903
     - ``[[goal]]``
   * - decision latency, uncontended
     - 14 cycles at most
     - 12
     - sign-off ``bench``
   * - coverage, lines and branches
     - 90%
     - 99.8% and 99.7% at the top
     - sign-off ``coverage``, in CI
   * - mutants caught, all modules and control logic
     - 85% and 70%
     - top 90% and 90%, bank 90% and 75%, hazard 86.7% and 90%
     - sign-off ``mutants``
   * - cells
     - about 112,000
     - 61,605 synthesized and 81,173 routed, **missed**
     - sign-off ``levels``

Zero-fill revision of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second revision gives a read that one outstanding trim fully covers the
zero-fill verdict (verdict 3) instead of a hold (``doc/interface.rst``,
Zero-fill revision). Its RTL change is ``eco/zero_fill.patch``, two lines of
the bank's type decode, which make applies to a copy of the frozen RTL. Its
layout is a scripted stage on the routed base bank
(``flow/ocu_index_bank/eco.tcl``). The patch is found by function against the
routed base netlist, 66 gates and 23 inverters into one register input, and is
placed, repaired, rerouted and filled with every base cell held
(``runs/r15_zero_fill_eco.rst``). The top keeps its base layout and takes the
revised bank by its abstract and GDS.

From ``make signoff-eco`` in the clean run (``r21_clean_run``), on its frozen
base:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ocu_index_bank-zero_fill
     - jersey_ocu-zero_fill
     - Base (clean run)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN on the one-bank rate alone, listed
     - PASS (bank, hazard), OPEN (top, the same row)
   * - frozen base layout
     - pass: ports, pins, pin order, outline, clock tree, placement
     - the top's own layout is the base file
     -
   * - cells added, moved (goals 150, 400)
     - 106, 199
     -
     -
   * - equivalence to the patched RTL
     - pass (sign-off ``equiv``; ``make eco-equivalence``: EQUIVALENT)
     -
     -
   * - setup SS, hold FF
     - +33.1 ps, +5.1 ps
     - +40.0 ps, +7.9 ps
     - bank +31.9, +5.6; top +40.0, +7.9 ps
   * - static drop
     - 0.24%
     - 1.16%
     - bank 0.24%, top 1.16%
   * - DRC (default draw)
     - pass
     - pass
     - pass
   * - cycles a command: workload, one bank, plain one bank, read then write
     - 3.470, 4.024, 3.999, 3.899
     - 3.470, 4.024, 3.999, 3.899
     - 3.494, 4.028, 4.001, 3.899
   * - mutants, all and control
     - 90%, 75%
     - 90%, 90%
     - bank 90%, 75%; top 90%, 90%

The zero-fill bank is byte for byte the layout that ``r15_zero_fill_eco``
made on the earlier base (GDS SHA-256 814763d6 in all three runs), since the
bank's base did not change.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

* The top misses the one-bank rate: 4.028 cycles a command and 4.027 a
  completion with overlapping pairs, and 4.001 and 4.000 with plain traffic,
  against 4.0. Four architectures were tried: a scheduler fix
  (``r04_throughput``), bank followers (``r12_one_bank_headroom``,
  ``r17_one_bank_third``), insertion order with a write queue
  (``r20_one_bank_insertion_order``, not adopted, kept as a patch) and removes
  without a row write-back (``r22_removes_without_write_back``). The last is
  RTL freeze 2, which meets the rate and is signed off on the main line
  (``r23_closure``).
* Hold at FF is positive but thin: +3.3 ps in the hazard partition, +5.6 ps
  in the bank, +7.9 ps at the top and +9.80 ps flat. The top's +7.9 ps is
  below the freeze run's +11.7 ps, which came from the 210 buffers of the
  spread repair. Sign-off reads input-port paths up to 5 ps below the flow's
  extraction, why was not found, and a repair margin that covers it took 343
  buffers. The hazard partition's setup at SS is +3.6 ps.
* Global routing leaves 20 tracks over the adjusted capacity in the bank and
  6 in the hazard partition after repair, all on edges with free tracks, and
  27 at the top before a last reroute. Detailed routing ends with no violation
  on every level (``r13_supply_grids``, ``r21_clean_run``).
* Some mutants survive in each level's draw: three of 30 at the top and in the
  bank and four in the hazard partition, as many as in the freeze run, whose
  survivors were worked through against the specification. They change
  nothing at the ports, or only timing that the specification leaves free.

Release 1.1
-----------

Release 1.1 is described in the README of commit 404b99c. Its figures come
from the freeze run (``r18_freeze_run``, base and zero-fill revision, commit
6908ecd) and its repeat at commit 898f3ed, which gave the same layouts and
verdicts and ended with status 0 after 1 h 29 min of ``make signoff``. The
commits after 6908ecd change no input of a base layout. The index bank and the hazard partition are signed off in both
revisions. The top, in both revisions, passes every check but the one-bank
rate. Release 1.1 replaces release 1.0, whose top failed DRC and was open on
its static drop.

Release 1.0
-----------

Release 1.0 is described in the README of commit 1bdabda. Its figures come
from the closure run (``r14_closure_run``, base, commit 7914928) and from
``make signoff-eco`` in the same tree at commit 611e22b, with the zero-fill
top's drop check and both revisions' hand-off completed at commit 0bd252e
(``r15_zero_fill_eco``). ``make signoff`` at that commit builds both
revisions, but was not run again as one command from a clean checkout after
the zero-fill part joined it. The index bank and the hazard partition are
signed off in both revisions. The top is not signed off in either revision.
It is open on its static drop and the one-bank rate and fails one DRC class.
