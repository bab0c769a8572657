Jersey-OCU integration notes
============================

Jersey-OCU is delivered as one hardened block, ``jersey_ocu``, with two
clocks, two resets, three valid/ready links on ``clk``, a register port on
``reg_clk`` and twelve scan chains. Its functions are specified in the
interface (Jersey-OCU interface) and its design in the plan (Jersey-OCU design
plan). These notes give what the chip needs to place it.

Clocks
------

``clk`` (``core_clk``, 800 MHz) is balanced with the host interface and flash
back-end trees. Inside the block, insertion delay from the ``clk`` pin to any
flop is at most 600 ps and skew between flops at most 100 ps, at SS and at FF.
The block's partitions build their own trees to a fixed internal insertion
delay (planned 200 ps), and the top drives each partition clock pin that much
earlier than its own flops, so the block presents one balanced tree at the
``clk`` pin. The chip balances the neighbouring trees to the block's mean
insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - insertion, ``clk`` pin to any flop
     - at most 600 ps
   * - skew between flops
     - at most 100 ps
   * - mean insertion at SS
     - to come from the first clock-tree run
   * - mean insertion at FF
     - to come from the first clock-tree run

SRAM clock pins are tapped about 60 ps ahead of the flops, are left out of the
skew figure and are not seen from outside.

``reg_clk`` (100 MHz) is asynchronous to ``clk`` and needs no balance with it.
It reaches only the register port flops near the west edge. In scan shift both
clocks run at 100 MHz.

Port timing
-----------

Budgets are the delay outside the block, measured from the mean clock arrival
at the block's flops. The block meets them with its port registers placed at
the pins. Hold is checked with an outside delay of 0.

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

``cmd_ready``, ``cpl_ready`` and ``dec_valid`` also fall combinationally when
``rst_n`` falls. That path is asynchronous and is not timed against ``clk``.

Power
-----

The block carries power on M8 and M9 across the die, fed from the chip's bump
array. Partitions present their supply pins on M5 straps, and the top joins
them to M8 and M9 with via stacks. The 24 macros draw 62 mW. Logic power will
come from the activity of the testbench workload run.

The static drop limit is 2% per rail. A cell inside a partition sees the top's
drop and its own partition's drop in series, so the limit is split as
1.4% for the top, via stacks included, and 0.6% inside each partition. The
block's figure assumes ideal supplies at the bumps, so the chip's own drop up
to the bumps is outside it.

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
       rows, in about 260 ``clk`` cycles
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

At ten ways the placed netlists (run ``r05_ways_ten``) have chains of 1,164
flops in each bank, 1,873 and 1,872 in the hazard partition, 3,373 on
``core_clk`` and 47 on ``reg_clk`` at the top. The longest is top chain 10.
Chains of odd length invert, since the scan flop has only an inverting output.
The project's scan shift check flushes a pattern through every chain.

* Shift runs at 100 MHz on ``clk`` and ``reg_clk``, with ``scan_en`` held high
  for the whole of the ``shift`` mode.
* A chain never mixes the two clocks.
* A chain never ends on the first stage of a synchronizer, so that stage drives
  only its second stage and keeps its full resolution time.
* The reset synchronizers are left out of the chains.
* Clock gates take ``scan_en`` on their test enable, so gated flops shift too.
* ``scan_en`` is held low in functional operation.
