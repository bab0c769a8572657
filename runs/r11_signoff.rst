r11: whole sign-off runs of the routed levels
==============================================

Each level was run whole with ``signoff run signoff/LEVEL.toml --record``,
partitions first, on the layouts of ``r09_partitions_routed`` (M and N) and
``r10_top_routed``, with the flow of commit 8654052. A run covers both modes (``func`` and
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
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 23.369 % (at most 1.4), 164 mV at hold3840 (10.287, 96.39)
         fail drop/VSS: 32.345 % (at most 1.4), 226 mV at clkbuf_leaf_19_clk (431.19, 70.74)
   FAIL  lvs          6 of 7 items passed
         fail shorts: 2 shorts: _03650_ to _03693_, net2517 to net3005
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 279 of 'Max. vertical width of M6 : 640nm' at (177.66, 113.00) ...
         fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (370.72, 95.41)
   OPEN  levels       1 of 2 items passed
         fail ocu_index_bank: build/signoff/ocu_index_bank/report.json says OPEN
   OPEN  goals        5 of 7 items passed
         fail bench_one_bank_cycles_per_command: 4.028 (at most 4)
   SIGNOFF FAIL jersey_ocu (not signed off): 24 passed; failed: drc, lvs; open: ir, levels, goals

Setup +54.05 ps and hold +8.66 ps, 154.9 mW for the die with every
partition's own run. The first whole run of the top failed structure on 63
inputs that the interface ignores (now listed with reasons) and
port_buffers on ``cpl_valid``, whose buffer timing repair at the tree had
removed (the top now keeps its port buffers from the tree on); the second,
above, passes both.

Three faults remain, all in the top's layout, and stand in
``signoff/pending`` since this run:

* Static drop. The supply is fed at bump positions on the M9 straps, as the
  integration notes give. The top's own rails in the west column, the east
  strip and the channel between the bank columns reach no M9 strap of one of
  the two nets, because the partitions cut the rails and that net's straps
  stand over the partitions. The worst cells see 164 mV on VDD in the west
  column and 226 mV on VSS in the east strip. The grid needs straps of both
  nets in those strips, tied to the bump array.
* Two shorts and one V4 spacing marker, all at the hazard partition's west
  edge pins. The abstracts are opened at each pin on its own layer and on the
  layer above, and a top wire in such a notch meets the partition's own wire
  to a neighbouring pin. The notches need to know the partition's own wires.
* 279 M6 width markers, all in the channel between the bank columns: the
  supply grid's fill patches beside the four-cut rail stacks stand 1.54 um
  tall on M6, over the 640 nm limit.

The flow's own figures for the same layout were setup +39.49 ps at SS and
hold +7.69 ps at FF, no router violation and no global route overflow.
