r11: whole sign-off runs of the routed levels
==============================================

Each level was run whole with ``signoff run signoff/LEVEL.toml --record``,
partitions first, on the layouts of ``r09_partitions_routed`` (M and N) and
``r10_top_routed``, with the flow of commit 1db00b6. A run covers both modes (``func`` and
``shift``) and the three corners. The figures went into ``runs/signoff.csv``,
and the README's table is written from the runs' reports by
``scripts/signoff_table.py``.

ocu_hazard
----------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ocu_hazard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +3.64 ps and hold +3.33 ps, 36.0 mW, drop 0.56%. The earlier run of
layout K failed structure and mutants (``r09_partitions_routed``).

ocu_index_bank
--------------

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 0.63314 % (at most 0.6), 4.43 mV at u_set_memory.g_macro[0].u_sram.u_macro_clock_tap_2 (18.36, 94.23)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN ocu_index_bank (not signed off): 26 passed; open: ir

Setup +31.59 ps and hold +7.08 ps, 28.4 mW. The run before it, on the same
layout without the pending row, said FAIL on ir alone; two earlier runs
failed slew (``r09_partitions_routed``). Keeping the tap buffers 5 um off
the macros' pin edges, the obvious cure for the drop, moved the taps and the
clock tree and left setup at -79.39 ps after routing, so it was dropped.

jersey_ocu
----------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 25.322 % (at most 1.4), 177 mV at u_registers.rejects[29]$_SDFF_PP0_ (8.964, 89.91)
         fail drop/VSS: 36.626 % (at most 1.4), 256 mV at clkbuf_leaf_14_clk (430.596, 74.52)
   OPEN  drc          3 of 4 items passed
         fail rule/M6.W.2: 271 of 'Max. vertical width of M6 : 640nm' at (177.66, 113.00) ...
         note: the deck ran on 194 of the die's 968 windows; --seed draws others
   OPEN  levels       1 of 2 items passed
         fail ocu_index_bank: build/signoff/ocu_index_bank/report.json says OPEN
   OPEN  goals        5 of 7 items passed
         fail bench_one_bank_cycles_per_command: 4.028 (at most 4)
   SIGNOFF OPEN jersey_ocu (not signed off): 25 passed; open: ir, drc, levels, goals

Setup +24.82 ps and hold +8.48 ps, 155.0 mW for the die with every
partition's own run, coverage 99.8% of lines and 99.7% of branches, mutants
90% and 90%. Two earlier whole runs of the top failed. The first failed
structure on 63 inputs that the interface ignores (now listed with reasons)
and port_buffers on ``cpl_valid``, whose buffer timing repair at the tree had
removed (the top now keeps its port buffers from the tree on). The second
failed LVS on two shorts and DRC on one V4 spacing marker, all at the hazard
partition's west edge pins: the abstracts were opened on the layer above each
pin as well, and a top wire in such a notch met the partition's own wire to a
neighbouring pin. The notches are now on the pin's own layer only
(``r10_top_routed``).

Two faults remain, both in the top's supply grid, and stand in
``signoff/pending``:

* Static drop. The supply is fed at bump positions on the M9 straps, as the
  integration notes give. The top's own rails in the west column, the east
  strip and the channel between the bank columns reach no M9 strap of one of
  the two nets, because the partitions cut the rails and that net's straps
  stand over the partitions. The worst cells see 177 mV on VDD in the west
  column and 256 mV on VSS in the east strip. The grid needs straps of both
  nets in those strips, tied to the bump array.
* M6 width. The supply grid's fill patches beside the four-cut rail stacks
  stand 1.54 um tall on M6 in the channel between the bank columns, over the
  640 nm limit. The deck ran on a sample of windows, so the count is a floor.

The flow's own figures for the same layout were setup +14.45 ps at SS and
hold +6.22 ps at FF, no router violation and no global route overflow.
