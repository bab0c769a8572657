r24: release 2.0, the zero-fill ECO on RTL freeze 2 and the hand-off of both revisions
=======================================================================================

RTL freeze 2 was closed at every level in ``r23_closure``. Here the zero-fill
change is laid out again on its routed bank as the scripted ECO stage, both
revisions are signed off and handed off, and ``make signoff`` is run from a
clean checkout with an empty build folder on the release commits. Release 2.0
is commit 4c9110e (Releases, below).

ECO stage on the new base
-------------------------

The ECO stage (``flow/ocu_index_bank/eco.tcl``) was first written for the
first design's bank (``r15_zero_fill_eco``). On the bank of RTL freeze 2 it
read the extracted wires without reading the constraints again, so the port
budgets counted from a register that had been chosen before any wire was
known. Input ports then read -8.56 ps of setup at SS, and a hold miss of
-7.4 ps at FF on the global routes, which the extraction does not confirm,
drove the hold repair. The base bank's own stages read the constraints again
once their wires are known (``r23_closure``). The ECO stage now does the same
after the global routes and after extraction, and runs the repair on the
routes that the base bank's last stage uses when extracted timing misses
(commit 7fa97a3). The frozen-layout exceptions of the zero-fill sign-off were
then narrowed to the changes that this patch makes: it removes no cell and
inserts no load-slew buffer, and an exception that matched nothing failed the
frozen check (commit 01c9017).

The stage's report from the release runs (``eco_summary.rpt``, also carried
in the hand-off), identical in both:

.. code-block:: text

    patched slow: setup WNS -80.34 ps TNS -964.49 ps, hold WNS 38.18 ps
    patched fast: setup WNS 103.21 ps TNS 0.00 ps, hold WNS 1.91 ps
    reverted slow: setup WNS -7.97 ps TNS -12.23 ps, hold WNS 38.18 ps
    repaired slow: setup WNS -2.57 ps TNS -2.57 ps, hold WNS 38.18 ps
    extracted slow: setup WNS 0.31 ps TNS 0.00 ps, hold WNS 35.79 ps
    extracted fast: setup WNS 104.67 ps TNS 0.00 ps, hold WNS 6.22 ps
    base extracted slow: setup WNS 0.15 ps TNS 0.00 ps, hold WNS 35.79 ps
    base extracted fast: setup WNS 104.61 ps TNS 0.00 ps, hold WNS 6.24 ps
    cells added 101
    cells removed 0
    cells moved 12
    cells resized 91
    nets rerouted 436

The patch found by function against the routed base netlist is 72 gates and
21 inverters into the one changed register input ``u_pipeline.res_code[0]``
(7,856 proofs). Extracted timing met, so the repair on the routes did not
run. With the repair's buffers, 101 cells were added and 12 moved,
against the goals of 150 and 400. No flop was added, so no clock leaf or scan
chain changed; sign-off's frozen check passed on ports, pins, outline, clock
tree and placement, and the router ended with no violation. The routed
zero-fill bank was proved equivalent to its patched RTL by sign-off's
``equiv`` check and by ``make eco-equivalence`` (verdict EQUIVALENT, scan
enable held low and scan outputs left out, as for every level).

Record runs
-----------

Whole sign-off runs of the zero-fill bank and top with ``--record`` on the
working tree before commit 717052c, which committed their figures as the
zero-fill rows of ``runs/signoff.csv``: both SIGNOFF PASS, the bank at +3.16 ps of setup at SS
and +3.36 ps of hold at FF with 29.69 mW, the top at +64.23 ps and +10.80 ps
with 160.87 mW.

Release runs
------------

``make signoff CPUS=7-14 SIGNOFF_FLAGS="--release -j 12"`` from a clean clone
with an empty build folder and the locked files beside it, at eight flow
threads, with the CI run of the same commit beside it on seven other cores.

* Commit 717052c: status 2 after 1 h 04 min on the earlier machine. Every
  item passed on every level of both revisions but ``lock``: the scan check's
  core-reset bench had been written into the locked scan shift bench. The
  bench moved to a file of its own (``tb/scan_reset_tb.sv``) and the locked
  bench is again as provided (commit 5b87b89).
* Commit 5b87b89: status 0 after 2 h 04 min (7,449 s). Every level of both
  revisions SIGNOFF PASS with ``--release``, the project's own checks of both
  revisions passed, the hand-off of both revisions was collected and checked.
  Its CI run passed in 27 min 25 s, on a machine where ``.ci/run`` had to
  install pytest itself.
* The hand-off of the zero-fill revision then gained the ECO's run record
  (commits bf22360, c639406, 15139fc). Tried on the build folder of the run
  on 5b87b89, the new rule failed as it should, since that commit's proof
  record was an empty file, and passed once the proof had been run again with
  the new rule. The pending file then gained the weaknesses that the README
  lists (commit 4c9110e). None of these commits changes an input of a
  layout.
* Commit 4c9110e, the release commit: status 0 after 1 h 57 min (7,011 s).
  Every level of both revisions SIGNOFF PASS with ``--release``, the
  project's own checks of both revisions passed, and both hand-offs were
  collected and checked, the zero-fill one with the ECO's run record. Every
  GDS is byte for byte that of the run on 5b87b89, and every sign-off figure
  is equal but the simulator's run time. Its CI run (``.ci/run`` on a clean
  clone with an empty HOME, seven cores, beside the release run's first
  half) passed in 26 min 31 s.

GDS SHA-256 in both runs: bank f446498916948b3b..., hazard
partition e982ca3d0b9e2078..., top 112147c4c71aeeef..., zero-fill bank
1171315796ae4c76..., zero-fill top 992dc5646d6eee97....

Sign-off verdicts of the release run on 4c9110e:

.. code-block:: text

    SIGNOFF PASS ocu_index_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ocu_hazard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jersey_ocu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ocu_index_bank-zero_fill: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS jersey_ocu-zero_fill: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      equivalence of the routed zero-fill bank (make eco-equivalence): Verdict: EQUIVALENT (exit 0)

The tables of whole sign-off runs and of the project's own checks for both
revisions, from the release run on 4c9110e, are in ``runs/releases.rst``
(Release 2.0). Excerpts of the own checks:

.. code-block:: text

    flat func slow: setup WNS 40.98 TNS 0.00, hold WNS 32.64 TNS 0.00
    flat func fast: setup WNS 305.18 TNS 0.00, hold WNS 8.34 TNS 0.00
    all flops: 26842, insertion max 498.7 ps, skew 51.6 ps          (slow)
    all flops: 26842, insertion max 302.3 ps, skew 40.5 ps          (fast)
    jersey_ocu flat: 110083 cells (SLVT 0, LVT 19809, RVT 90274), SLVT 0.0%
    PASS scan ocu_index_bank / ocu_hazard / jersey_ocu
    rtl: RESET PASS; final: RESET PASS
    zero-fill, flat func slow: setup WNS 26.82, hold WNS 32.64; fast: hold WNS 8.34

What this run does not show
---------------------------

* DRC ran at the default draw only; the seeds 24 to 26 of ``r23_closure``
  were not run again, on layouts whose base levels are unchanged.
* The bank's margins stay thin, +0.75 ps of setup at SS and +3.46 ps of hold
  at FF in the base, +3.16 ps and +3.36 ps in the zero-fill revision.
* Sign-off's mutant check does not run the unit testbench or the formal
  proofs, so survivors 27 (not killed), 7 and 99 (proved equivalent outside
  CI), 31 and 106 (killed by cases) and 100 and 101 (killed by the unit
  testbench) stay as notes in its report.
