r19: the top's hold repair, the west column's supply and two faults found on the way
====================================================================================

The freeze run (``r18_freeze_run``) left the top with two weak points: its
post-route hold repair added 210 buffers and resized 25 cells for two
endpoints, and its static drop on VSS was 1.38% against 1.4%, in the west
column. Both were worked on the routed layouts of that run, with the
partitions unchanged, and then the top was laid out again from its floorplan.
The runs below are working runs on those layouts; the figures of record are
those of the clean run that followed (``r21_clean_run``).

Why the hold repair spread
--------------------------

The repair was called with a margin of 8 ps. Replaying it on the freeze run's
routed top, with the same extraction and the same cells barred, showed that
only two ends were under the margin, and that the repair then went on for 13
passes, buffering ends whose hold was already 11 to 13 ps:

.. code-block:: text

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   0.659 |   0.000 | u_register_port.reg_rdata\[1\]$_DFFE_PP_/SI
            4 |       9 |      16 |            0 |    +0.0% |  11.773 |   0.000 | u_result_merge.hres_blocker\[7\]$_SDFF_PP0_/SI
            8 |      45 |      63 |            0 |    +0.0% |  13.338 |   0.000 | u_scheduler.nearly_full\[211\]$_SDFFE_PP0P_/SI

The installed router's hold repair keeps slack in hand at ends that meet the
margin unless it is told not to. The buffers landed in the command input (59),
the spine (41), the scheduler (40), the decision output (32) and the register
port and registers (12), 23 of them in the west column. Neither the
constraints nor the routes of those nets were the cause: with global-route
estimates and with placement estimates no end was under 10 ps. The hook in
``tools/`` now gives the repair the router's option that keeps nothing in hand
at ends that meet the margin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Post-route hold repair of the top
     - ends under the margin
     - buffers
     - resized
     - nets routed again
   * - freeze run, margin 8 ps
     - 2
     - 210
     - 25
     - 466
   * - same layout, with the option
     - 2
     - 2
     - 0
     - not routed
   * - new layout, margin 12 ps
     - 25
     - 12
     - 1
     - 26
   * - new layout, margin 17 ps (not kept)
     - 671
     - 343
     - 11
     - 738

The margin is 12 ps. The flow's extraction then gives +12.1 ps of hold at
FF, and sign-off gives +7.9 ps, on ``cmd_data[48]`` into the command input's
skid register: sign-off reads paths from input ports up to 5 ps lower than the
flow does, while inside the level the two agree within a picosecond. Covering
those 5 ps with the margin took 343 buffers, so the top's hold at FF stays
below the freeze run's +11.7 ps, which came from the buffers of the spread
repair. Why the two readings of port paths differ was not found.

The west column's VSS
---------------------

The grid check's voltage file of the freeze run showed the whole west column
at 0.8% to 1.4% of drop on VSS, while the rest of the top stayed under 1%.
The column's only VSS strap, at x = 5.4 um, has no bump above it and no
partition beside it, since the banks are on its east side, so its rails
reached the bumps only along the M2 rails of the spine and the north strip.
The column's VDD strap stands at the banks' edge and is tied to their M8
straps by patches.

The VSS strap now gets M8 patches too, from the banks' VSS ties at their west
edge across the column, with a via array onto the strap. The patches cross
the VDD edge strap, whose rail stacks under them stop at M7, and a V7 cut
under an M8 strap of the other net is removed, since it would join the nets.
The VDD rails under the patches take their stacks on a narrow VDD strap
between the die edge and the VSS strap (x = 2.2 um).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static drop of the top
     - VDD
     - VSS
     - worst VSS point
   * - freeze run
     - 1.12%
     - 1.38%
     - west column (9.05, 90.18)
   * - new grid, first layout
     - 1.23%
     - 1.07%
     - spine (189.8, 98.3)
   * - new grid, with the fixes below
     - 1.16%
     - 1.07%
     - spine (189.2, 98.3)

The VDD figure moves with the placement of the clock buffers in the spine,
which the new floorplan changed; it is not in the west column.

A short at a bank's pins
------------------------

The new layout's LVS found ``res_blocker[4]`` of ``u_bank1`` shorted to its
``scan_out[1]``. The top's router had dropped a via from M6 onto M5 at x =
82.284 um of the bank, 64 nm inside its edge, in the notch that the bank's
abstract opens for ``res_blocker[4]`` and ``res_blocker[9]``. The bank's own
wire of ``scan_out[1]`` runs on M5 exactly there, up from an M4 jog, joined to
no pin on M5, so the notch clipping, which looks only ahead of each pin, left
it open. Such a shape now stays obstructed where it lies in a notch, and a
test builds the case and fails on the old script. The bank's and the hazard
partition's layouts are unchanged; only their abstracts are.

A port without its buffer
-------------------------

In the next layout sign-off failed the port buffer check on ``cpl_valid``:
the setup repair at placement had rebuilt the logic behind the port's buffer
and left the port on an AND gate. The top now holds its port nets as the port
buffers leave them. The partitions' placement is unchanged, and their GDS are
byte for byte those of the freeze run.

The zero-fill chain and the hand-off
------------------------------------

The zero-fill revision's equivalence proof is redone when the content of its
inputs changes. The hand-off no longer compares file dates: every view, GDS and
top database records the hashes of what it was built from, and the hand-off
checks those records. On the working layouts the zero-fill stage gave the same
bank as before (GDS 814763d6..., 106 cells added, 199 moved), its proof ended
EQUIVALENT, and the base hand-off was collected with its records checked.

Not done here: DRC of the last two working layouts (the first passed in the
default draw); those checks are in ``r21_clean_run``.
