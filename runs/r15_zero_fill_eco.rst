r15: the zero-fill ECO
======================

The zero-fill revision changes two lines of ``ocu_bank_type_decode`` (the
patch ``eco/zero_fill.patch``): a trim entry that covers the read's range in
the granule gives class zero-fill where the base gives hold. It ran as
``make signoff-eco`` in the tree of the closure run (``r14_closure_run``),
after that tree was brought to commit 611e22b, whose changes touch no input of
a base stage, so the base layouts stayed those of the closure run. The stage
ran at eight flow threads.

Synthesis of the patched RTL gives 9,177 cells against the base's 9,084, and
rebuilds the logic behind 1,145 of the bank's endpoints. Comparing by function
instead, the patch finder proved 7,479 of the 8,216 nets of the new netlist
equal to nets of the routed base, and found one endpoint that differs,
``u_pipeline.res_code[0]/D``:

.. code-block:: text

    endpoints differing in form 1145, changed 1 after 0 routed nets take new drivers; gates 66, inverters 23, new registers 0; proofs 4637
    changed u_pipeline.res_code[0]$_DFF_P_/D

The stage copied those 89 cells in, placed them with every base cell held and
repaired what the change broke. The patched logic lies on the compare's
critical path, so setup at the global routes first fell to -200.9 ps; the
router's setup repair resized cells across the whole bank, so the stage put
back every base cell off the paths that the patch made late, then repaired
again within those paths:

.. code-block:: text

    patched slow: setup WNS -200.92 ps TNS -756.02 ps, hold WNS 25.89 ps
    reverted slow: setup WNS 14.21 ps TNS 0.00 ps, hold WNS 25.89 ps
    repaired slow: setup WNS 13.51 ps TNS 0.00 ps, hold WNS 23.12 ps
    extracted slow: setup WNS 14.94 ps TNS 0.00 ps, hold WNS 21.82 ps
    extracted fast: setup WNS 112.69 ps TNS 0.00 ps, hold WNS 8.69 ps
    router violations 0 after pass 1

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - base bank (``r14_closure_run``)
     - zero-fill bank
   * - cells added, removed, moved
     -
     - 106, 0, 199 (goals 150 and 400)
   * - cells resized in place
     -
     - 1,735
   * - nets rerouted
     -
     - 3,881 by the stage's count, new nets included
   * - setup at SS, sign-off
     - +31.9 ps
     - +33.1 ps
   * - hold at FF, sign-off
     - +5.6 ps
     - +5.1 ps
   * - static drop
     - 0.238%
     - 0.238%
   * - power
     - 28.4 mW
     - 28.4 mW
   * - mutants, all and control
     - 90%, 75%
     - 90%, 75%

The whole sign-off run of the revised bank passes, the frozen table on the
base layout included (ports, pins, pin order, outline, clock tree and the
placement of every cell outside the names that repair and the patch use), and
its equivalence to the resynthesized patched RTL:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ocu_index_bank-zero_fill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own equivalence job proves the routed revised bank equal to the
patched RTL as well (``make eco-equivalence``). With the reset left free it
ended without a proof, since the split clock gates of the routed netlist leave
registers unpaired; with ``rst_n`` named as the reset it passes:

.. code-block:: text

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset

The top around the revised bank keeps its base layout, so its whole run gives
the base top's timing (setup +46.6 ps at SS, hold +5.2 ps at FF) and the same
two DRC markers, and it is open on the static drop, on those markers and on
the one-bank rate (4.024 cycles a command on the revision's bench):

.. code-block:: text

    SIGNOFF OPEN jersey_ocu-zero_fill (not signed off): 26 passed; open: ir, drc, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its VDD drop item in that run read a stale table of bump feed points, copied
into the revision's configuration before the base top's grid was last
changed; the table was written again from the top's layout, and the drop
check, run once more on its own, gives the base top's figures:

.. code-block:: text

    fail drop/VDD: 13.48 % (at most 1.4), 94.4 mV at u_hazard (399.806, 104.22)
    fail drop/VSS: 17.064 % (at most 1.4), 119 mV at u_hazard (399.802, 104.22)

The project's own checks with the revised bank in place of the base one
(``make signoff-own-eco``) pass:

.. code-block:: text

    flat func slow: setup WNS 20.17 TNS 0.00, hold WNS 30.62 TNS 0.00, ...: PASS
    flat func fast: setup WNS 319.18 TNS 0.00, hold WNS 9.64 TNS 0.00, ...: PASS
    clock slow: PASS
    clock fast: PASS
    jersey_ocu flat: 81481 cells (SLVT 0, LVT 16748, RVT 64733, SRAM 0, macros 28), SLVT 0.0%
    PASS scan jersey_ocu
    PASS reset rtl, 0.2 s
    PASS reset final, 1.5 s

After the revision's sign-off runs, a second make call rebuilt the stage from
files of equal content (an ECO design file was written anew, which made its
synthesis look out of date), and the GDS came out the same, SHA-256
814763d6. The hand-off age check then found the views older than the
database, so the views were written again, the zero-fill top was given its
own copy of the base top's database and views written against the revised
bank, and the zero-fill hand-off was collected and its manifest checked
(commit 0bd252e); the top's GDS stayed the one signed off, SHA-256 5255bb40.
