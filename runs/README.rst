Runs
====

One row a run that decided something. Up to r05, slacks are setup at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, scan flops, clock gates, 5%
derate and 40 ps uncertainty, as the placement stage reports them, and hold is
the placement stage's worst hold slack with ideal clocks. From r06 on, slacks
are sign-off's on the extracted layout with the built tree, setup at SS and
hold at FF. Overflow is that of the first global route, and DRC counts the
router's violations.

The figures of each release, with the run and commit they come from, are in
``runs/releases.rst``.

.. list-table::
   :header-rows: 1
   :widths: 16 13 10 9 9 9 9 9 16

   * - Run
     - Level
     - Stage
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area, cells
   * - ``r01_sizing``
     - all, 6/8/10 ways
     - synthesis
     - 
     - 
     - 
     - n/a
     - n/a
     - 47,746 / 54,806 / 62,382 cells
   * - ``r02_partitions``
     - ocu_index_bank, 8 ways
     - placement
     - -48.65, then -5.42
     - -623, then -14.92
     - not read
     - n/a
     - n/a
     - 134.352 x 98.280 um, 52.0%
   * - ``r02_partitions``
     - ocu_hazard
     - placement
     - +44.85
     - 0
     - not read
     - n/a
     - n/a
     - 58.320 x 208.440 um, 53.8%
   * - ``r03_top``
     - jersey_ocu, 8 ways
     - placement
     - -223.6, then +49.15
     - 0 after repair
     - +7.37
     - n/a
     - n/a
     - 429.840 x 214.920 um
   * - ``r04_throughput``
     - testbench
     - simulation
     - 
     - 
     - 
     - 
     - 
     - workload 3.70 to 3.49 cycles a command
   * - ``r05_ways_ten``
     - ocu_index_bank, 10 ways
     - placement
     - +56.51
     - 0
     - +17.64
     - n/a
     - n/a
     - 167.184 x 98.280 um, 53%, 10,379 cells
   * - ``r05_ways_ten``
     - ocu_hazard
     - placement
     - +63.02
     - 0
     - +10.49
     - n/a
     - n/a
     - 58.320 x 208.440 um, 55%, 14,116 cells
   * - ``r05_ways_ten``
     - jersey_ocu, 10 ways
     - placement
     - +85.96
     - 0
     - +32.82
     - n/a
     - n/a
     - 432.000 x 216.000 um, 15,290 cells
   * - ``r06_bank_route``
     - ocu_index_bank, layout A
     - routed, whole sign-off
     - +21.3
     - 0
     - +9.7
     - 87
     - 1
     - 12,032 cells, drop 0.71%
   * - ``r06_bank_route``
     - ocu_index_bank, layout C
     - routed
     - +33.2
     - 0
     - +5.7
     - 331
     - 0
     - 12,534 cells, drop 0.52%
   * - ``r06_bank_route``
     - ocu_index_bank, layout D
     - routed, whole sign-off
     - +33.6
     - 0
     - +2.3
     - 34
     - 0
     - 12,708 cells, drop 0.52%
   * - ``r06_bank_route``
     - ocu_index_bank, layout E, current RTL
     - routed
     - -166.3 (flow)
     - -2,662 (flow)
     - +6.2 (flow)
     - 0
     - 0
     - 13,523 cells
   * - ``r06_bank_route``
     - ocu_hazard, current RTL
     - routed
     - +12.3
     - 0
     - +5.0
     - 2
     - 0
     - 15,377 cells, drop 0.40%
   * - ``r08_reset_input``
     - ocu_index_bank
     - placement
     - +80.36
     - 0
     - +17.19
     - n/a
     - n/a
     - 10,128 cells
   * - ``r08_reset_input``
     - ocu_hazard
     - placement
     - +54.73
     - 0
     - +11.55
     - n/a
     - n/a
     - 13,975 cells
   * - ``r08_reset_input``
     - jersey_ocu
     - placement
     - +19.00
     - 0
     - +31.96
     - n/a
     - n/a
     - 15,106 cells
   * - ``r09_partitions_routed``
     - ocu_index_bank, layout M
     - routed, flow report
     - +26.39
     - 0
     - +8.33
     - 98 after repair
     - 0
     - 11,621 cells
   * - ``r09_partitions_routed``
     - ocu_hazard, layout N
     - routed, flow report
     - +10.36
     - 0
     - +1.05
     - 6 after repair
     - 0
     - 15,642 cells
   * - ``r10_top_routed``
     - jersey_ocu
     - routed, flow report
     - +14.45
     - 0
     - +6.22
     - 0
     - 0
     - 19,415 cells
   * - ``r11_signoff``
     - all three levels
     - whole sign-off runs
     - +31.59, +3.64, +24.82
     - 0
     - +7.08, +3.33, +8.48
     - 98, 6, 0
     - 0
     - OPEN, PASS, OPEN
   * - ``r12_one_bank_headroom``
     - testbench, bank placed, branch ``onebank``
     - simulation, placement
     - +57.20 at placement
     - 0
     - 
     - n/a
     - n/a
     - one bank 4.028 to 3.709 cycles a command, bank 9,677 cells placed; not adopted
   * - ``r13_supply_grids``
     - ocu_index_bank
     - routed, flow report and grid check
     - +15.64
     - 0
     - +8.84
     - 20
     - 0
     - drop 0.633% to 0.238%
   * - ``r13_supply_grids``
     - jersey_ocu
     - routed, flow report and grid check
     - +21.82
     - 0
     - +10.16
     - 0
     - 0
     - drop 36.6% to 17.0% at the hazard partition's pins, 3.5% at the top's own cells
   * - ``r14_closure_run``
     - all three levels, clean checkout
     - whole sign-off runs
     - +31.9, +3.6, +46.6
     - 0
     - +5.6, +3.3, +5.2
     - 20, 6, 18
     - 0
     - PASS, PASS, FAIL (M5.S.2; ir and goals open)
   * - ``r15_zero_fill_eco``
     - ocu_index_bank and jersey_ocu, zero-fill revision
     - ECO stage and whole sign-off runs
     - +33.1 (bank), +46.6 (top)
     - 0
     - +5.1, +5.2
     - n/a
     - 0
     - bank PASS, 106 cells added and 199 moved; top OPEN
   * - ``r16_partition_supply_pins``
     - jersey_ocu
     - routed, sign-off ``ir``, ``drc`` and ``slack,electrical`` alone
     - +30.8, then +24.8
     - 0
     - +9.76, then +11.7 after the post-route hold repair
     - 15 before a last reroute
     - 0
     - drop 17.06% to 1.32%; M5.S.2 at a bank pin cured by notch keep-outs
   * - ``r17_one_bank_third``
     - testbench, branch ``onebank``
     - simulation
     - 
     - 
     - 
     - n/a
     - n/a
     - one bank 4.028 to 3.333 cycles a command, plain one-bank traffic 3.999 to 4.004; not adopted
   * - ``r18_freeze_run``
     - all three levels and the zero-fill revision, clean checkout
     - whole sign-off runs
     - +31.9, +3.6, +24.8
     - 0
     - +5.6, +3.3, +11.7
     - 20, 6, 15 before a last reroute
     - 0
     - PASS, PASS, OPEN (goals, listed); zero-fill bank PASS, top OPEN (the same row)
   * - ``r19_top_repair_and_west_column``
     - jersey_ocu
     - routed, sign-off without ``drc``, then with it
     - +45.2, +24.0, +40.0
     - 0
     - +9.9, +11.4, +7.9
     - 27 before a last reroute
     - 0
     - hold repair 210 buffers to 12; VSS drop 1.38% to 1.07%; a short at a bank's pins and a port without its buffer found and cured
   * - ``r20_one_bank_insertion_order``
     - testbench, models, bank placed, branches off the main line
     - simulation, synthesis, placement
     - +21.7 at placement
     - 0
     - 
     - n/a
     - n/a
     - one bank 3.101 to 3.129 and plain 2.627 to 2.660 cycles a command; bank 32,891 cells synthesized, 227.232 um wide; not adopted
   * - ``r21_clean_run``
     - all three levels and the zero-fill revision, clean checkout
     - whole sign-off runs
     - +31.9, +3.6, +40.0
     - 0
     - +5.6, +3.3, +7.9
     - 20, 6, 27 before a last reroute
     - 0
     - PASS, PASS, OPEN (goals, listed); zero-fill bank PASS, top OPEN (the same row); DRC seeds 24 to 26 pass
   * - ``r22_removes_without_write_back``
     - all three levels, RTL freeze 2
     - placement; the bank also through global route
     - +60.1, +56.9, -4.2; bank -13.6 after global route
     - 0, 0, -4.2 at placement; bank -16.4 after global route
     - not read
     - bank 152
     - n/a
     - one bank 3.287 to 3.305 with pairs and 3.008 to 3.015 plain; cells 13,634, 12,727, 12,869; die 457.92 x 228.96 um; adopted
   * - ``r23_closure``
     - all three levels, RTL freeze 2
     - routing, whole sign-off runs
     - +0.8, +9.3, +64.2
     - 0
     - +3.5, +9.7, +10.8
     - 25, 3, 0
     - 0
     - PASS, PASS, PASS; static drop of the top 1.22% on VDD after the bump array and the spine's stacks; DRC seeds 24 to 26 pass on every level
   * - ``r24_release_2``
     - all three levels and the zero-fill bank and top, clean checkout
     - whole sign-off runs with ``--release``
     - +0.8, +9.3, +64.2; zero-fill bank +3.2
     - 0
     - +3.5, +9.7, +10.8; zero-fill bank +3.4
     - 25, 3, 0
     - 0
     - release 2.0: every level of both revisions PASS; ECO 101 cells added and 12 moved, equivalent to its RTL
   * - ``r25_decision_stalls``
     - all three levels and the zero-fill bank and top
     - whole sign-off runs with ``--record``
     - +0.8, +9.8, +65.8; zero-fill bank +3.2
     - 0
     - +3.5, +7.2, +11.4; zero-fill bank +3.4
     - 25, 0, 0
     - 0
     - register port across a core reset, completions with dec_ready low, STATUS during initialization, held pairs at 3.67 cycles; every level of both revisions PASS without --release
   * - ``r26_idle_decision_waiting``
     - top, RTL
     - cases testbench
     - none
     - none
     - none
     - none
     - none
     - STATUS read while a retire or reject decision waits alone at the decision port; no layout run, the figures of ``r25_decision_stalls`` stand
