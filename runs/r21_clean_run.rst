r21: the clean run of release 1.2
=================================

``make signoff SIGNOFF_FLAGS="--record -j 12"`` ran once from a clean clone
of commit 97cd3e1 with an empty build folder, at eight flow threads on 15
cores, and ended with status 0 after 2 h 01 min (7,242 s), with the checks of
CI and further DRC seeds running beside it. It rebuilt every level from its
sources to GDS and views, ran the whole sign-off command on each level, the
project's own checks on the routed levels and the hand-off of the base, and
then built, signed off and handed off the zero-fill revision on that base. Its layouts are the frozen
base of the zero-fill revision (Jersey-OCU design plan, Netlist freeze).

The bank's and the hazard partition's GDS are byte for byte those of the
freeze run (SHA-256 eb1a57ed7bcb70af... and dc8d3ad735dac660...). The top's
(1f0cde6cb8d253cd...) is byte for byte the one built in the working tree
before this run, so the further DRC seeds below ran on these layouts, with
``signoff run --only drc --seed N`` for seeds 24, 25 and 26 on every level.

.. code-block:: text

    SIGNOFF PASS ocu_index_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_hazard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 756 s
    PASS  drc          3 of 3 items passed, 1602 s
    OPEN  goals        7 of 10 items passed, 0 s
            fail bench_one_bank_cycles_per_command: 4.028 (at most 4) [open: ...]
            fail bench_one_bank_cycles_per_completion: 4.027 (at most 4) [open: ...]
            fail bench_one_bank_plain_cycles_per_command: 4.001 (at most 4) [open: ...]
    SIGNOFF OPEN jersey_ocu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ocu_index_bank-zero_fill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN jersey_ocu-zero_fill (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top is open only on the one-bank rate, which ``signoff/pending`` lists
with three architectures tried (``r04_throughput``, ``r12_one_bank_headroom``
and ``r17_one_bank_third``, ``r20_one_bank_insertion_order``). The plain
one-bank run gives 4.001 cycles a command in sign-off's run, where the
project's simulator gives 3.998 on the same seed.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ocu_index_bank
     - ocu_hazard
     - jersey_ocu
   * - setup SS, hold FF
     - +31.9, +5.6 ps
     - +3.6, +3.3 ps
     - +40.0, +7.9 ps (freeze run +24.8, +11.7)
   * - static drop
     - 0.24%
     - 0.56%
     - 1.16% on VDD, 1.07% on VSS (freeze run 1.12%, 1.38%)
   * - insertion, skew of own registers (sign-off)
     - 245, 20 ps
     - 211, 25 ps
     - 428, 32 ps
   * - cells placed
     - 11,822
     - 15,642
     - 18,243 (freeze run 17,868)
   * - DRC, default draw and seeds 24 to 26
     - pass; pass, pass, pass
     - pass; pass, pass, pass
     - pass; pass, pass, pass

The top's hold at FF is below the freeze run's: the freeze run's +11.7 ps
came from the 210 buffers of the spread post-route repair, which now pads
only the ends under its 12 ps margin (``r19_top_repair_and_west_column``).
Its setup at SS is +40.0 ps, on ``cmd_valid`` into the command input.

Own checks
----------

``make signoff-own`` on the routed levels: flat timing +8.32 ps of setup at
SS and +9.80 ps of hold at FF in the functional mode (+342.65 and +9.80 ps in
shift); insertion from ``clk`` to any of the 16,534 flops 410.7 to 455.1 ps
at SS and 241.8 to 272.7 ps at FF, skew 44.4 and 31.0 ps; SRAM clock advance
41.3 to 72.4 ps at SS; SLVT 0% of 81,173 cells; the floorplan checks of every
level; the scan flush of 16 chains, the longest of 3,373 flops; the four-state
reset check on the RTL and on the routed netlists; and the two layout tests.

Zero-fill revision
------------------

The zero-fill stage ran on this base as before and gave the same bank, byte
for byte (GDS 814763d6...), with 106 cells added and 199 moved against the
goals of 150 and 400, every base cell held (sign-off ``frozen``: no change to
ports, pins, pin order, outline, clock tree or placement), and its routed
netlist proven equivalent to the patched RTL by sign-off's ``equiv`` and by
``make eco-equivalence`` (EQUIVALENT). The zero-fill bank gives SIGNOFF PASS
with +33.1 ps of setup at SS, +5.1 ps of hold at FF and 0.24% of drop. The
zero-fill top, whose own layout is the base top's (GDS 40468418... with the
revised bank), gives SIGNOFF OPEN on the one-bank row alone (4.024 cycles a
command with overlapping pairs; the plain run gives 3.999 there), with
+40.0 ps, +7.9 ps and 1.16%. The patch to the type decode is unchanged.

Hand-off
--------

Both revisions were collected, each level's records of what it was built
from checked, and both manifests verified (33 files in the base, 35 in the
zero-fill revision). The base levels' SPEF files equal the flow's own final
extraction byte for byte; the zero-fill bank's differs from its stage's
extraction, as in ``r18_freeze_run`` (the order of the name map), and was not
compared further.

Not done in this run: the protocol models (``make model``, outside CI, last
run at commit fda8caa; the models have not changed since).
