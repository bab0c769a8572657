r14: the closure run
====================

``make signoff SIGNOFF_FLAGS="--record -j 10"`` ran once from a clean clone of
commit 7914928 with an empty build folder, at eight flow threads on 15 cores.
It rebuilt every level from its sources to GDS and views, ran the whole
sign-off command on each level and the project's own checks on the routed
levels, and collected the hand-off views, in 83 minutes. Every layout of the
run is byte for byte the one built in the working tree before it (the bank,
hazard and top GDS and DEF compared by SHA-256), so the further DRC seeds
below ran on the same layouts. These layouts are the frozen base of the
zero-fill revision.

.. code-block:: text

    SIGNOFF PASS ocu_index_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_hazard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 1038 s
    FAIL  drc          3 of 4 items passed, 2201 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (94.09, 110.32) in jersey_ocu, (94.09, 110.34) in jersey_ocu; stock blocks have none
    OPEN  goals        6 of 8 items passed, 0 s
    SIGNOFF FAIL jersey_ocu (not signed off): 26 passed; failed: drc; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ocu_index_bank
     - ocu_hazard
     - jersey_ocu
   * - setup at SS, WNS
     - +31.9 ps
     - +3.6 ps
     - +46.6 ps (shift +400.0)
   * - hold at FF, WNS
     - +5.6 ps
     - +3.3 ps
     - +5.2 ps
   * - static drop, worst rail
     - 0.24%
     - 0.56%
     - 17.06%, open
   * - power
     - 28.4 mW
     - 36.0 mW
     - 154.9 mW
   * - cells placed
     - 11,822
     - 15,642
     - 18,127
   * - global-route overflow after repair
     - 20 tracks
     - 6 tracks
     - 18 tracks before a last reroute
   * - router violations, DRC
     - 0, pass
     - 0, pass
     - 0, fail (M5.S.2)
   * - coverage, lines and branches
     - 99.1%, 98.6%
     - 100%, 100%
     - 99.8%, 99.7%
   * - mutants, all and control
     - 90%, 75%
     - 86.7%, 90%
     - 90%, 90%
   * - verdict
     - PASS
     - PASS
     - FAIL

Against ``r11_signoff``: the bank's static drop went from 0.633% to 0.238%
and its overflow from 98 to 20 tracks (``r13_supply_grids``); its setup moved
from +31.6 to +31.9 ps and its hold at FF from +7.1 to +5.6 ps. The top's M6
width markers are gone, and its drop went from 36.6% to 17.06% at the hazard
partition's supply pins (``r13_supply_grids``); its setup went from +24.8 to
+46.6 ps and its hold at FF from +8.5 to +5.2 ps.

The top's new DRC class, M5.S.2, lies at bank 0's M5 pin ``scan_out[1]`` on its
lower edge. The bank's abstract opens a notch on a pin's own layer 0.15 um
beyond the pin (``flow/open_pins.py``), the top's router ended its wire 0.156
um inside the bank, and the bank's own M5 wire of that net starts 0.181 um
inside, 25 nm on, against 40 nm. The notch has to stop 40 nm short of the
level's own wires of the pin's net. This was found after the run and is listed
in ``signoff/pending``; the top was not rebuilt for it.

The project's own checks, on the same layouts:

.. code-block:: text

    flat func slow: setup WNS 19.76 TNS 0.00, hold WNS 30.62 TNS 0.00, ...: PASS
    flat func fast: setup WNS 319.43 TNS 0.00, hold WNS 9.72 TNS 0.00, ...: PASS
    flat shift slow: setup WNS 384.70 TNS 0.00, hold WNS 30.62 TNS 0.00, ...: PASS
    flat shift fast: setup WNS 829.52 TNS 0.00, hold WNS 9.72 TNS 0.00, ...: PASS
    flat slow: insertion min 433.5 max 458.9 ps, skew 25.4 ps
    flat fast: insertion min 250.1 max 282.0 ps, skew 31.9 ps
    jersey_ocu flat: 81057 cells (SLVT 0, LVT 11516, RVT 69541, SRAM 0, macros 28), SLVT 0.0%
    jersey_ocu: 12 chains, longest chain 10 with 3373 flops, 6810 shift cycles at 100 MHz, 21.5 s

The four-state reset check, the floorplan checks and the tests that need every
level placed passed too, and the hand-off views of the base revision were
collected and their manifest checked.

Further DRC seeds
-----------------

The deck draws a fifth of each die's 10 um windows a run. On the same GDS,
``signoff run --only drc --seed N`` ran with further seeds:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Seeds
     - Result
   * - ocu_index_bank
     - 11, 12, 13
     - pass each, 36 of 170 windows a seed
   * - ocu_hazard
     - 11, 12, 13
     - pass each, 36 of 126 windows a seed
   * - jersey_ocu
     - 11, 12, 13
     - pass each, 194 of 968 windows a seed
