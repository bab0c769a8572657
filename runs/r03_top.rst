r03: first placement of the top
===============================

The top was placed at 8 ways on a die of 429.840 by 214.920 um, exactly 2:1,
with the partitions' slow views from r02. The first placement missed by
223.6 ps on one path:

.. code-block:: text

    Startpoint: u_core_reset_sync.reset_n (west column)
    Endpoint:   dec_valid (output port, east edge)

``dec_valid`` is gated by the asynchronously asserted core reset, and the
reset synchronizer sits in the west column, so the gate's input crosses the
whole die. The placement stage now repairs setup after global placement, which
buffered that net and left WNS at +49.15 ps, TNS 0, and worst hold +7.37 ps.
The path stays the most sensitive at the top. A second reset synchronizer at
the east edge for the output gate would remove it, and is not built.

The next worst paths are at the ports: ``cmd_valid`` to the command input's
ready flop through an 11-bit occupancy adder (+49 ps), ``cmd_valid`` to the
occupancy register (+76 ps) and ``cpl_valid`` to the completion ready flop
(+79 ps).

At 8 ways the height of the hazard partition sets the die, so the west column
had to take 74.3 um of spare width. At 10 ways (r05) it is 10.8 um.
