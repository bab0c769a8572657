r13: supply grids of the bank and the top
=========================================

The whole runs of ``r11_signoff`` left the bank 0.03 points over its 0.6% of
static drop, the top at 25.3% on VDD and 36.6% on VSS against its 1.4%, and the
top with 271 markers of the rule M6.W.2. Each was taken to its cause, and each
change was judged with ``signoff run --only ir`` (and ``--only drc`` for the
rule) on a layout built by the flow at eight threads.

Bank
----

The worst cell was the last clock tap buffer of macro 0, beside the macro's
clock pin and 6.8 um along its rails from the nearest M5 strap. A strap pair
at each macro's pin edge, placed from the macros' pins just inside the rows,
took the drop to 0.254% and 0.298%. Its stacks on every rail, however, took
M3 and M4 tracks where the pins' wires turn into the channels, and global
routing left 123 tracks over the adjusted capacity after repair. Keeping the
stacks on one row pair in two cut that to 22 tracks but brought the drop back
to 0.634%, because the tap buffers stood on rails without a stack. Keeping all
stacks in the upper 35 um, where the taps stand, gave 347 tracks over. The
kept design thins the stacks everywhere and lets the clock stage copy a stack
onto both rails of each tap buffer once the taps are placed, 48 shapes in all.
The straps end at the macros' lower ends, so the rows below, which carry the
wires between the channels, keep their tracks.

.. code-block:: text

    drop/VDD 0.23771 % (at most 0.6), 1.66 mV at clkbuf_5_0__f_clk (66.258, 3.51)
    drop/VSS 0.22671 % (at most 0.6), 1.59 mV at clkbuf_5_0__f_clk (66.258, 3.78)
    [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bank
     - ``r11_signoff``
     - pin-edge straps, every rail
     - kept
   * - static drop, VDD / VSS
     - 0.633% / 0.632%
     - 0.254% / 0.298%
     - 0.238% / 0.227%
   * - global-route overflow after repair
     - 98 tracks
     - 123 tracks
     - 20 tracks
   * - setup at SS, flow's extraction
     - +26.39 ps
     - +6.94 ps
     - +15.64 ps
   * - hold at FF, flow's extraction
     - +8.33 ps
     - +9.84 ps
     - +8.84 ps

The worst setup path of the bank is an output port's budget in every run, so
the setup figures move with the tree and the placement, not with the grid.

Top
---

The partitions cut the top's rails, so the rows of the west column, the two
channels and the east strip reached only the M9 straps above them, and each
strip had a strap of one net alone. The first attempt gave each strip a strap
at each partition edge, tied to the partition's M8 straps by M8 patches, and
put the east strip's edge strap on M8 with M9 patches to its far strap, since
M8 patches there would cross the other net's stacks. The top's own cells then
dropped at most 5.9% (the east strip's VDD) and 5.1% (the spine's VSS between
pin windows, where the windows had taken every VSS stack over 86 um). The
last layout of this table had two M9 straps of opposite nets crossing at the
east strip, which the router reported as shorts; the strap of the wrong net
over the hazard partition's east edge now gives way. Straps
that take stacks where a rail lies more than 10.8 um from one, and a denser
array (2 um straps alternating every 5.4 um, stacks on every second strap of a
net) with the bumps feeding the straps under their whole pad, brought the top's
own cells to the figures below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst drop of the top's own cells, VDD / VSS
     - ``r11_signoff``
     - edge straps
     - denser array
     - partition terminal
   * - west column
     - 25.3% / 1.6%
     - 0.5% / 1.3%
     - 0.3% / 1.2%
     -
   * - channel between the banks
     - 1.2% / 14.6%
     - 0.8% / 0.9%
     - 0.6% / 1.1%
     -
   * - channel beside the hazard partition
     - 0.7% / 2.6%
     - 2.8% / 1.3%
     - 1.6% / 0.8%
     -
   * - east strip
     - 18.0% / 36.6%
     - 5.9% / 3.9%
     - 3.5% / 0.9%
     -
   * - spine
     - 18.6% / 17.9%
     - 1.5% / 5.1%
     - 1.2% / 1.2%
     -
   * - hazard partition's supply pins
     -
     - 15.3% / 20.7%
     - 13.5% / 17.0%
     - these rows

These per-region figures were read from the grid check's voltage files. The
check itself reports the worst terminal, and that is the hazard partition's
in both later runs:

.. code-block:: text

    fail drop/VDD: 13.48 % (at most 1.4), 94.4 mV at u_hazard (399.806, 104.22)
    fail drop/VSS: 17.044 % (at most 1.4), 119 mV at u_hazard (399.802, 104.22)

The check charges a hardened partition with its own run's power, 36 mW for the
hazard partition (the banks' run was open and they drew nothing here), and
feeds it in at the middle of each of the partition's M5 supply pins. Its
current file shows 6 to 8 mA entering each of the six pins of a net at
y = 104.22 um and leaving through the 1.2 um of 0.12 um M5 up to the nearest
M8 strap of its net and one stack of four cuts a level, 4.6 ohm and 7 ohm.
That path, not the M8 and M9 grid, sets the figure, and a denser M9 array
moved it by two points only. Closing it needs more current paths at the pins'
middle: wider or more M5 supply pins in the partitions, which take more than
one column of cuts, and M8 straps of both nets beside their middle. That is a
change to every partition's grid and pins and was not made in this closure.

The M6 markers came from the stacks between the partitions' 0.12 um M5 pins and
the 1.6 um M8 straps, whose M6 pieces were 1.54 um tall against the 0.64 um
that M6 allows across its direction. Stacks of four rows of cuts leave M6
pieces 0.40 um tall. A whole ``--only drc`` run on the first attempt's GDS
found no M6.W.2 marker in its 194 windows; the rules that stock blocks break
too were not judged.

Not run here: whole sign-off runs, which the closure run gives
(``r14_closure_run``).
