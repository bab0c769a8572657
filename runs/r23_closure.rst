r23: closure of RTL freeze 2 at every level
===========================================

RTL freeze 2 (``r22_removes_without_write_back``) was laid out through
placement. Here every level is taken through its clock tree, routing, the
routed repair, fill and GDS, and signed off whole in the functional and the
shift mode, with the project's own checks on the routed levels. The zero-fill
revision on this base follows in the next release and is not part of this
run.

Bank: clock tree and port budgets
---------------------------------

At global route the placed bank of ``r22`` missed setup by 13.6 ps after
repair and the hold of its input ports by 19.2 ps at FF, with 152 tracks of
overflow. Three causes were read from the paths, the clock reports and the
tree's nets.

* The tree was 64 ps wide at SS after it was built and 102 ps at global
  route. One tree net of the middle channel carried the macro clock taps of
  four SRAMs, because a tap chain put its last buffer at the macro's pin and
  hung the whole way to it on the tree net. That net had 41 fF of wire, and
  the branches behind it, which clock the merged rows and the bank's input
  registers, came up to 60 ps late at FF.
* The bound of 30 ps let the tree builder spend skew on purpose: it came out
  64 ps wide.
* The constraints were read before any wire was known, so the register that
  the port budgets count from was the one nearest the mean arrival of an
  unrouted tree. On the routes it stood 50 ps from the input registers at FF,
  where sign-off, which reads the constraints on its own extraction, picks
  another.

A tap chain now puts its first buffer at the tree net, the tree is bounded at
20 ps with no skew spent on data paths, and every stage reads the constraints
again once its wires are known (``flow/cts.tcl``, ``flow/global_route.tcl``,
``flow/corners.tcl``). The same placement then gave +2.7 ps of setup and
+1.3 ps of hold at global route, with 20 tracks over after the router's passes
and 25 after the repair's incremental route.

Judged and dropped on the way, each at global route from the same placement:
the router's own tree repair after the global routes (skew 101 to 73 ps, but
setup -5.3 ps and hold -5.1 ps on the better tree), a tighter sink cluster
or buffer distance for the tree builder (setup -37.8 ps and hold -28.9 ps, or
hold -15.1 ps), and a script that moved the leaf buffers of the input
registers to other tree nets (hold -5 ps at best; each move shifted the
leaves beside it). The macro tap fix made all of these unnecessary.

Partitions: repair on the routed layout
---------------------------------------

On the extracted wires the bank missed setup by 6.4 ps on two input paths
(``txn_slot[8]`` into ``u_pipeline.slot_1[8]``) that had 23 ps of hold to
spare at FF: their hold buffers were sized on the global routes, and the
extraction moved the registers' clocks further apart at SS than at FF. A
partition's final stage now repairs setup and hold (hold margin 4 ps) on the
routed layout when an endpoint misses. The cells placed before stay where
they are, new and resized cells are legalized around them, and only the nets
whose pins changed are routed again, which is the procedure the top already
used for its hold repair and now shares (``repair_on_routes``). In the bank it
routed 89 nets again with no router violation and gave +0.15 ps of setup; the
hazard partition needed no repair.

.. code-block:: text

    on the extracted wires: setup WNS -6.36 ps, 0 hold endpoints under 0
    repair on the routes: 18377 cells held in place, 89 nets routed again
    router violations 0 after the repair on the routes
    after the repair on the routes: setup WNS 0.15 ps, 0 hold endpoints under 0

Top: command input, pins and scan enable
----------------------------------------

The top's worst placed path ran from ``cmd_valid`` through the 11-bit slot
count to ``u_command_input.ready_q`` (-4.2 ps, ten full-adder stages, the
same path as in release 1). The full bit is now the count's bit 10 XOR the
carry or borrow into it (dda5e34). The next placement then put the scheduler's
credit registers 246 um from the skid buffer and missed by 110 ps on the
command loop, and the count register itself by 44 ps on the same adder, so
the count now takes one of three values that depend on the register alone
(00bf3ba). Both are equal to the adder for every count (checked exhaustively
for the full bit and asserted in simulation for both). The top then placed at
+87.7 ps, and at +90.5 ps in the layout signed off below.

Two sign-off findings of the first routed top were mended in the flow:

* The router left three spacing and end-of-line violations at ``reg_rst_n``,
  whose M5 pin stood 9 nm from an M5 shape of a VSS rail stack at the die's
  foot. The pins are placed before the grid, so a pin within 0.2 um of a
  supply shape of its own layer now moves along its edge once the grid is
  built (eight pins moved, by 0.19 to 1.06 um).
* 27 SE pins of the skid buffer had up to 0.44 ns of slew at SS against the
  limit of 0.32 ns, on a scan_en net of 180 um from one buffer. The slew
  repair judges a net by its driver and let it stand, with or without a
  margin. The top's nets over 120 um now get buffers before the global routes,
  with the mode's case analysis on scan_en taken off (20 buffers in 16 nets).

Top: static drop
----------------

The first whole run of the routed top failed static drop on VDD: 1.99%
against the top's 1.4%, with VSS at 1.22%. The grid check's voltage file
showed two causes.

* Each bump fed too few VDD straps. The 16 um pads stood centred on an M9
  strap, so a VDD pad covered one VDD strap and a VSS pad two VSS straps (220
  VDD feed points against 500), and at this die one bump column's VDD strap
  gives way to the edge straps of the channel between the banks. VDD dropped
  10 to 12 mV along the whole east channel, where VSS dropped 2 to 5 mV. The
  bump array now stands 2.7 um off the straps, so that each pad covers two
  straps of either net (470 and 500 feed points). VDD then dropped 1.64%.
* The rest lay in the spine in front of bank 0: two runs of the bank's pins
  12 um apart made one pin window of 69 um with a gap of 4 um, and its rails
  kept no stack of either net (11.4 mV on VDD, 8.6 mV on VSS, at
  x = 85 to 90 um). The rails now lose their stacks over the runs of pins
  only, not over the 4 um margins that keep cells off them, and the strap
  search gives the rails in the gaps their stacks (a VDD strap at 86.4 um
  among others). The spine then dropped at most 6 mV, and the worst VDD point
  moved to the east channel beside the hazard partition (1.44%, 10.1 mV).
* The array was anchored half a pitch from the die's south-west corner,
  which left a 26 um strip along the east edge without a bump column. It is
  now centred on the die, still off the straps. Sign-off's grid check, run
  alone on this layout for each phase of the chessboard, gave 1.39% on VDD
  and 0.84% on VSS with VDD in the south-west corner, and 1.22% and 1.11%
  with VSS there, which puts three VDD bumps of five over the hazard
  partition. The second is kept, and the whole run below reads the same.

Results
-------

Layout figures are from the flow's own reports of the layouts signed off
below (``make final`` of each level: the top at commit 7f37b3b, the bank and
the hazard partition at 8c4700c, whose stages no later commit changes).
Sign-off figures are from the whole runs listed under Sign-off. Times are
the wall time of the ``make final`` call that built the layout, from the stage
that first changed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ocu_index_bank
     - ocu_hazard
     - jersey_ocu
   * - placed setup at SS (r22, here)
     - +60.1, +60.1 ps
     - +56.9, +56.9 ps
     - -4.2, +90.5 ps
   * - tree skew at SS after the tree stage (r22, here)
     - 63.7, 36.3 ps
     - not run, 14.0 ps
     - not built, 30.1 ps
   * - global route overflow after repair, tracks (r22, here)
     - 152, 25
     - not run, 3
     - not run, 0
   * - setup at SS after global route and repair (r22, here)
     - -13.6, +2.7 ps
     - not run, +6.7 ps
     - not run, +48.7 ps
   * - router violations
     - 0
     - 0
     - 0
   * - extracted setup at SS, hold at FF (flow)
     - +0.15, +6.24 ps
     - +7.54, +7.06 ps
     - +55.26, +12.06 ps
   * - setup at SS, hold at FF (sign-off)
     - +0.75, +3.46 ps
     - +9.26, +9.71 ps
     - +64.2, +10.8 ps
   * - cells placed, without taps and fill
     - 18,398
     - 15,726
     - 20,765
   * - outline, um (goal um2)
     - 180.576 x 104.760 = 18,917 (18,920)
     - 54.864 x 221.400 = 12,147 (12,160)
     - 457.920 x 228.960 = 104,845 (104,850)
   * - ``make final`` wall time, from the first changed stage
     - 2 min 47 s, from the tree
     - 1 min 32 s, from the tree
     - 3 min 23 s, from the floorplan

Sign-off
--------

Whole runs of ``signoff run`` on each level, in both modes, with
``--record`` so that ``runs/signoff.csv`` holds their figures:

.. code-block:: text

    signoff run signoff/ocu_index_bank.toml --record       (30 min 13 s)
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed    drop/VSS 0.59129 % (at most 0.6)
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS ocu_index_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup/func/SS 0.000755 ns, txn_fold_slot[1] to u_pipeline.fold_slot_1[1]$_DFF_P_/D
      hold/func/FF 0.003463 ns, scan_in[0] to u_pipeline.g_merged[0].merged_pair_q[127]$_DFF_P_/SI

    signoff run signoff/ocu_hazard.toml --record           (23 min 17 s)
    PASS  ir           2 of 2 items passed    drop/VDD 0.45029 % (at most 0.6)
    SIGNOFF PASS ocu_hazard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup/func/SS 0.009257 ns, hres_kind[0] to u_result_queue.input_word[36]$_DFF_P_/D
      hold/func/FF 0.009709 ns, hres_kind[1] to u_result_queue.input_word[33]$_DFF_P_/D

    signoff run signoff/jersey_ocu.toml --record           (59 min 17 s)
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed    drop/VDD 1.2154 %, drop/VSS 1.1143 % (at most 1.4)
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS jersey_ocu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      setup/func/SS 0.064229 ns, u_registers.holds[0]$_SDFF_PP0_/QN to u_registers.holds[31]$_SDFF_PP0_/D
      hold/func/FF 0.010803 ns, u_spine.side_data[3][29]$_DFF_P_/QN to u_command_input.u_skid.entry[1][13]$_DFFE_PP_/SI

Each run's slack check reads setup at SS and hold at FF in both modes on its
own extraction. DRC ran at the default draw in each whole run and at seeds
24, 25 and 26 in runs of its own (``--only drc --seed N``):

.. code-block:: text

    ocu_index_bank  default draw  PASS  drc  3 of 3 items passed   (whole run)
    ocu_index_bank  seed 24       PASS  drc  3 of 3 items passed, 1180 s
    ocu_index_bank  seed 25       PASS  drc  3 of 3 items passed, 1220 s
    ocu_index_bank  seed 26       PASS  drc  3 of 3 items passed, 1252 s
    ocu_hazard      default draw  PASS  drc  3 of 3 items passed   (whole run)
    ocu_hazard      seed 24       PASS  drc  3 of 3 items passed, 1099 s
    ocu_hazard      seed 25       PASS  drc  3 of 3 items passed, 1096 s
    ocu_hazard      seed 26       PASS  drc  3 of 3 items passed, 1103 s
    jersey_ocu      default draw  PASS  drc  3 of 3 items passed   (whole run)
    jersey_ocu      seed 24       PASS  drc  3 of 3 items passed, 6214 s
    jersey_ocu      seed 25       PASS  drc  3 of 3 items passed, 6240 s
    jersey_ocu      seed 26       PASS  drc  3 of 3 items passed, 1543 s
    (each run draws 36 of the bank's 138 windows, 42 of the hazard
    partition's 209 and 212 of the top's 1,058)

Own checks
----------

``make signoff-own`` on the routed levels of commit 7f37b3b (5 min 11 s):

.. code-block:: text

    flat func slow: setup WNS 40.98 TNS 0.00, hold WNS 32.64 TNS 0.00, clocks propagated: PASS
    flat func fast: setup WNS 305.18 TNS 0.00, hold WNS 8.34 TNS 0.00, clocks propagated: PASS
    flat shift slow: setup WNS 405.50 TNS 0.00, hold WNS 32.64 TNS 0.00, clocks propagated: PASS
    flat shift fast: setup WNS 835.65 TNS 0.00, hold WNS 8.34 TNS 0.00, clocks propagated: PASS
    all flops: 26842, insertion mean 475.9 min 447.1 max 498.7 ps, skew 51.6 ps      (SS)
    all flops: 26842, insertion mean 281.0 min 261.8 max 302.3 ps, skew 40.5 ps      (FF)
    srams: 28, advance mean 61.3 min 38.7 max 73.7 ps, left out of the skew          (SS)
    jersey_ocu flat: 110083 cells (SLVT 0, LVT 19809, RVT 90274, SRAM 0, macros 28), SLVT 0.0%
    ocu_index_bank: PASS, 0 misses      (floorplan check: utilization, channels, chains)
    ocu_hazard: PASS, 0 misses
    jersey_ocu: PASS, 0 misses
    PASS reset rtl, PASS reset final
    jersey_ocu: 12 chains, longest chain 10 with 3397 flops, 6858 shift cycles at 100 MHz
    PASS scan ocu_index_bank, PASS scan ocu_hazard, PASS scan jersey_ocu

The floorplans start at 52.0% (bank) and 53.7% (hazard partition) of their
outlines, and the top's channels are 11.664 um wide (floorplan logs).

Hold margins
------------

Release 1 left thin hold at FF in the partitions (+5.6 ps in the bank, +3.3 ps
in the hazard partition, sign-off). The new figures are +3.5 ps in the bank (at
``scan_in[0]`` into the first flop of a chain), +9.7 ps in the hazard partition
and +10.8 ps at the top (sign-off), and +8.34 ps in the
flat timing of the whole hierarchy. The bank's margin is thinner than release
1's, on the path from ``scan_in[0]``, which the functional mode times through
the first flop's scan input with the partition's port budget.

Sign-off read the hold of a top input port up to 5 ps below the flow's last
extraction in release 1. The cause was the reference register of the port
budgets: the flow read the constraints before any wire was known, so the
register it counted the budgets from was the one nearest the mean of an
unrouted tree, while sign-off picks it on its own extraction. Every level now
reads the constraints again on its extracted wires. On the routed top here,
sign-off's worst hold from an input port at FF is +11.90 ps (``reg_addr[3]``
into ``u_register_port.held_word[1]``), where the flow's final extraction
reads +12.88 ps on the same path, and the next two ends (``reg_we``,
``reg_addr[7]``) agree within 0.1 ps.

Hazard partition floorplan
--------------------------

The hazard partition is 54.864 x 221.400 um, narrower and taller than release
1's 58.320 x 208.440 um. Queries of its routed layout (pins by bus, macros,
cells by module as the 10th to 90th percentile of their x and y):

.. code-block:: text

    macro u_slot_table.g_macro[0..3]    x 38.14-54.86  y 0-42, 42-84, 137-179, 179-221
    macro u_waiter_links.g_macro[0..3]  x 0.00-8.36    y the same
    pins hres_* (results in)     west edge  y 84.3-110.7   M4
    pins rmv_*, rpl_*            west edge  y 92.7-118.5   M4
    pins slot_push_*, slot_pop   west edge  y 135.9-137.1  M4
    pins hdec_data (decisions)   east edge  y 84.3-118.6   M4
    cells u_result_queue    1561  x 11-32  y 52-87
    cells u_decide           128  x 12-47  y 75-102
    cells u_record_pipeline  470  x 6-44   y 90-113
    cells u_free_map        1056  x 11-33  y 136-177
    VDD shapes M5 5 M2 410 M1 410 M3 1422

The macro pairs stand in the four corners with the logic in the 29.8 um
channel between the columns, and all pins sit in the 53 um band between the
upper and lower pairs, results and removes in from the west, decisions out to
the east. The result queue and the decision logic lie next to that band, the
free map beside the slot pins above it, so the pins follow the data flow in
the taller outline. The grid is that of release 1 (rails on M1 and M2, strap
pairs every 10.8 um), and the partition's own drop stays within its 0.6%
(0.45%, sign-off).

Tests and reviews
-----------------

* Latency (review W14, V2): the condition of the 14-edge bound is restated in
  port events (Jersey-OCU interface, Order and timing; plan, Decision
  latency), and the cases testbench checks the bound on every command that
  meets it: 2,703 of 9,866 decided commands across its 17 runs, the largest
  latency among them 14 edges. The cpl_ready, set and slot clauses excluded no
  command in any run.
* Surviving mutants: the record pipeline's two arbitration survivors are
  killed by a unit testbench (``make sim-units``), the sweep counter bit and
  the spine's bank compare are shown equivalent by formal checks (``make
  formal-survivors``), and the bank 3 reset synchronizer survivor is neither
  killed nor proved (plan, Verification). Sign-off's mutant check does not run
  these tests.
* ``make model`` ran whole at dda5e34 (Jersey-OCU protocol models): every run
  passes and every weakened variant is caught; ``pipeline_list`` took 380 s at
  four threads on a shared machine.
* The review table's rows name the run that settles each, and mark as open
  the five that no test covers yet (W2, W9, W10, W11, W13). W16 is settled
  by the bank's sign-off run here (29.6 mW, 0.59% of static drop against the
  partition's 0.6%).

Not done here
-------------

The zero-fill revision on this base, the hand-off views and release 2.0.
The first run of the top's seed 26 was stopped to free the cores for the
top's whole run; the run above is a second one, alone on the machine.

CI: ``.ci/run`` on a clean clone of commit bebbb4f with an empty home folder
passed in 20 min 54 s (status 0; 179 Python tests, 17 cases-testbench runs,
the record pipeline's unit runs, the placed bank equivalent and its chains
shifting, coverage and mutants at the top). The later commit changes only
this record and the README.
