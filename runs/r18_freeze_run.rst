r18: the freeze run
===================

``make signoff SIGNOFF_FLAGS="--record -j 10"`` ran once from a clean clone of
commit 6908ecd with an empty build folder, at eight flow threads on 15 cores.
It rebuilt every level from its sources to GDS and views, ran the whole
sign-off command on each level, the project's own checks on the routed
levels and the hand-off of the base, and then built, signed off and handed
off the zero-fill revision on that base. Its layouts are the frozen base of
the zero-fill revision (Jersey-OCU design plan, Netlist freeze).

The bank's and the hazard partition's GDS are byte for byte those of the
first clean run of the supply-pin change at commit 89ba2c7 (SHA-256
eb1a57ed7bcb70af... and dc8d3ad735dac660...), and the top's GDS is byte for
byte the one built in the working tree before this run (573735b6c6f49941...),
so the further DRC seeds below ran on these layouts.

.. code-block:: text

    SIGNOFF PASS ocu_index_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_hazard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 980 s
    PASS  drc          3 of 3 items passed, 2041 s
    OPEN  goals        6 of 8 items passed, 0 s
            fail bench_one_bank_cycles_per_command: 4.028 (at most 4) [open: ...]
            fail bench_one_bank_cycles_per_completion: 4.027 (at most 4) [open: ...]
    SIGNOFF OPEN jersey_ocu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top is open only on the one-bank rate, which ``signoff/pending`` lists
after three attempts (``r04_throughput``, ``r12_one_bank_headroom``,
``r17_one_bank_third``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ocu_index_bank
     - ocu_hazard
     - jersey_ocu
   * - setup at SS, WNS (func; shift)
     - +31.9 ps
     - +3.6 ps
     - +24.8 ps (+327.2)
   * - hold at FF, WNS
     - +5.6 ps
     - +3.3 ps
     - +11.7 ps
   * - static drop, worst rail
     - 0.24%
     - 0.56%
     - 1.38% (VSS), 1.12% (VDD)
   * - power
     - 28.4 mW
     - 36.0 mW
     - 155.0 mW
   * - cells synthesized, placed
     - 9,079, 11,822
     - 12,719, 15,642
     - 12,662, 17,868
   * - clock insertion / skew of the level's registers
     - 245 / 20 ps
     - 211 / 25 ps
     - 411 / 37 ps
   * - global-route overflow after repair
     - 20 tracks
     - 6 tracks
     - 15 tracks before a last reroute
   * - router violations, DRC
     - 0, pass
     - 0, pass
     - 0, pass
   * - mutants, all and control
     - 90%, 75%
     - 86.7%, 90%
     - 90%, 90%
   * - verdict
     - PASS
     - PASS
     - OPEN (goals, listed)

Static drop of the top
----------------------

The grid check's worst points:

.. code-block:: text

    VSS  u_registers.commands[29]  (9.05, 90.18)   9.63 mV  1.38%   west column
    VDD  clkbuf_4_6__f_clk         (430.60, 113.67) 7.82 mV  1.12%   east strip

The partitions' supply pins reach 1.05% on VDD (a bank) and 0.81% (the
hazard partition), read from the same voltage files.

Against ``r16_partition_supply_pins`` (1.32% on VSS in the same part of the
west column, on the layout before the notch keep-outs), the post-route hold
repair of the top added 210 buffers, 23 of them in the west column and 10
within 10 um of the worst point's height, and the margin to 1.4% is now 0.02
points. It passes, but the west column's VSS stacks are the first
place to strengthen in any later change.

DRC seeds
---------

The deck draws 194 of the top's 968 windows a run, so each level's final GDS
also ran ``signoff run --only drc`` with seeds 21, 22 and 23 (each with its
own output folder). Every run passed, and no rule outside those that stock
blocks break was marked:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - seed 21
     - seed 22
     - seed 23
   * - ocu_index_bank
     - PASS, 446 s
     - PASS, 490 s
     - PASS, 524 s
   * - ocu_hazard
     - PASS, 559 s
     - PASS, 476 s
     - PASS, 589 s
   * - jersey_ocu
     - PASS, 2935 s
     - PASS, 3616 s
     - PASS, 3601 s

The bank and hazard seeds ran on the GDS of the run at 89ba2c7, which is the
same file. With the default draw and these three seeds, the top's DRC saw at
most four fifths of its windows.

Zero-fill revision
------------------

On this base, the revision's stage found the same patch (66 gates and 23
inverters into one register input, 4,625 proofs), added 106 cells and moved
199, and gave the same GDS as ``r15_zero_fill_eco`` (SHA-256 814763d6):

.. code-block:: text

    SIGNOFF PASS ocu_index_bank-zero_fill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN jersey_ocu-zero_fill (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The zero-fill top is open on the same goals row (4.024 cycles a command in
one bank). Its static drop is 1.38% and its DRC passed in the default draw.
``make eco-equivalence`` proved the revised bank's routed netlist equivalent
to the patched RTL:

.. code-block:: text

    [eqcheck] Verdict: EQUIVALENT (exit 0)

Own checks and hand-off
-----------------------

``make signoff-own`` passed flat timing in both modes at SS and FF (func:
+7.48 ps setup at SS, +9.80 ps hold at FF), clock insertion and skew (438.8 ps
at most at SS, skew 47.2 ps; SRAM advance 41.3 to 72.4 ps), the SLVT share
(0% of 80,798 cells), the floorplan of every level, the scan flush of all 16
chains (longest 3,373 flops) and the four-state reset check on the RTL and the
routed netlists. The base hand-off was collected and its manifest checked.

The run's make ended with status 2, for two defects of the project's make
files that it found; neither touches a layout or a sign-off verdict:

* The own checks' last step, the layout tests, could not start: the new
  machine's default Python had no pytest (``No module named pytest``).
  Commit 478497d runs the tests under the first Python that has it; the two
  layout tests then passed on the same layouts in the working tree.
* The zero-fill chain hashed the revision's synthesized netlist, which did
  not exist when the first make call read its sums, so the second call
  (``make eco-equivalence``) saw a new sum and ran the patch and the stage
  again. They gave the same GDS, and the equivalence above ran on it, but the
  zero-fill hand-off then found the bank's views older than the rebuilt
  database and stopped:

  .. code-block:: text

      handoff zero_fill ocu_index_bank: build/eco/ocu_index_bank/views/ocu_index_bank.lef is older than build/eco/ocu_index_bank/final.odb

  Commits 8e534c6 and 898f3ed give the revision's synthesis a sum of its
  sources and let every later stage wait on the one before only by order. In
  the working tree, with the same base, a first make call rebuilt the chain
  once to the same GDS (bank 814763d6, zero-fill top 773a437a), a second had
  nothing to do, the equivalence passed again, and the zero-fill hand-off was
  collected with its manifest checked.

The whole run took 2 h 06 min on 15 cores, at most 7.1 GB resident.

The repeat at 898f3ed
---------------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` then ran once more from a
clean clone of commit 898f3ed with an empty build folder, and ended with
status 0 in 1 h 29 min. It gave the same five verdicts, the same recorded
figures (``runs/signoff.csv`` unchanged) and the same GDS, byte for byte, of
the bank, the hazard partition, the top and both zero-fill levels
(eb1a57ed, dc8d3ad7, 573735b6, 814763d6, 773a437a). The own checks passed,
the layout tests included (``2 passed``), the zero-fill stage ran once, the
equivalence gave ``EQUIVALENT``, and both hand-offs were collected with
their manifests checked:

.. code-block:: text

    SIGNOFF PASS ocu_index_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_hazard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN jersey_ocu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ocu_index_bank-zero_fill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN jersey_ocu-zero_fill (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
