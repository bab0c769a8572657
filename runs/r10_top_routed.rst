r10: the top through clock tree, routing, GDS and views
=======================================================

The top was rebuilt from synthesis against the routed partitions of r09
(the kept layouts M and N, with the final stage of commit e199080) with ``make final LEVEL=jersey_ocu VIEW_STAGE=final``, at
eight threads. Its clock tree, routing and final stages are scripts of its own
in ``flow/jersey_ocu/``, and the partitions keep the shared ones. The runs
that led to these scripts were made on earlier partition layouts, one with 87
ps of skew inside the bank.

Clock tree
----------

The partitions' clock pins are taken off the net before the tree is built, so
the tree holds only the top's 3,375 registers, and ``reg_clk`` gets a small
tree of its own for its 49. A BUFx12 at the port drives a delay chain into the
tree's root and one chain of BUFx12 for each partition, a buffer every 60 um
along the channel and the spine. Each chain's count, and then the size of its
first buffer, is set so that the middle of the partition's own spread at SS,
read from its routed clock report, falls on the middle of the top's
registers. The middle rather than the mean is used so that one wide partition
does not set the flat skew alone.

.. code-block:: text

   partition u_bank0 slow: pin 201.9 ps, own 230.8 (222.5 to 241.5), registers 424.4 to 443.4 ps
   partition u_hazard slow: pin 223.0 ps, own 212.8 (201.8 to 226.8), registers 424.8 to 449.8 ps
   flat slow: insertion min 420.3 max 449.8 ps, skew 29.5 ps

Routing
-------

Three faults stood in the way, each at the partitions' edges.

* The partitions' abstracts cover every layer in use over the whole outline
  and 23 nm beyond it, pins included, so every wire onto a pin shorted the
  obstruction (484 M5 shorts, 2,108 router violations in all).
  ``flow/open_pins.py`` now notches each edge pin when the views are written.
  Notches on the layer above the pin as well let top wires meet the hazard
  partition's own wires to neighbouring pins, two shorts that the whole run
  of ``r11_signoff`` found; the kept run notches the pin's own layer only.
* The rail stacks up to the M9 straps were a strap wide and took the M2 to M4
  tracks that cross the straps, so global routing overflowed on the strap
  columns (8 to 21 tracks). Four cuts a via keep them 0.4 um wide. The stacks
  in front of the banks' pin windows come out, and those windows get a soft
  placement blockage.
* Rail stacks under the partitions' M8 straps fouled the straps' V8 arrays
  (216 cut faults, 72 min-step faults). Those stacks now stop at M7, and the
  M8 straps are offset so that no rail stack ends on a strap edge.

``repair_design`` is left out after global routing. On routes it buffered
2,591 nets into or over the partitions against coupling, which no limit asks
for, and the spine overflowed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Kept run
   * - global route overflow, first and after repair
     - 14 and 21
     - 0 and 0
   * - router violations
     - 1,993
     - 0
   * - setup at SS / hold at FF, flow, ps
     - extraction failed
     - +14.45 / +6.22
   * - worst hold at a partition input, FF, ps
     -
     - 28.40 (``u_bank2/scan_in[0]``)
   * - flat insertion max / skew at SS, ps (``make clock-check``)
     -
     - 429.4 / 39.0
   * - flat insertion max / skew at FF, ps
     -
     - 253.7 / 22.4
   * - flat timing, func: setup SS / hold FF, ps (``make flat-timing``)
     -
     - +11.89 / +8.88
   * - flat timing, shift: setup SS / hold FF, ps
     -
     - +391.96 / +8.88
   * - cells besides taps and fill
     -
     - 19,415

SRAM taps across the levels are 41.3 to 71.2 ps ahead of their registers at
SS (mean 51.5), and every flop of the die lies within 39.0 ps at SS. The kept
run also keeps the buffers at the signal ports from the tree on, since timing
repair there had removed the one on ``cpl_valid``, which the whole run of
``r11_signoff`` then failed. The
whole sign-off runs of the three levels are in the README's table.
