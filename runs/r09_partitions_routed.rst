r09: the partitions routed on the current RTL
=============================================

Both partitions were rebuilt from synthesis on the RTL of commit 8e2dfae and
then 83b5449, at eight threads, with ``make final LEVEL=... VIEW_STAGE=final``.
Figures are the flow's own reports on the extracted layout (setup at SS, hold
at FF) unless a line says sign-off. Layouts are lettered on from r06.

Bank loop
---------

Layout F, the first on this RTL, missed setup by 47.17 ps. The worst paths
all started at the bypass select.

.. code-block:: text

   Startpoint: u_pipeline.take_merged$_DFF_P_
    69.90  376.00 ^ u_pipeline.take_merged$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    71.90  447.90 ^ rebuffer5935/Y (BUFx2_ASAP7_75t_R)
      ...  nine buffers and inverters in all
    34.31  650.44 ^ rebuffer1911/Y (BUFx2_ASAP7_75t_L)
   -47.17   slack (VIOLATED)

One register drove all 640 bits of the bypass row select, about 270 ps of
buffering on the loop that the specification plans at 1,000 ps. Each way now
has its own copy of the three select registers (commit 83b5449), and synthesis
keeps registers as written, so the copies stay apart. Layout G reached +13.50
ps with the same scripts.

Clock skew inside the bank
--------------------------

Layout G had 87.4 ps of skew at SS after routing, against 13.9 ps at the
tree. Eleven registers of the merged row of macro 4 were clocked at 305 ps
against a mean of 228 ps. Their leaf buffer in the east strip hung on a tree
net in the middle channel, so the branch crossed macros 3 and 4 at their top.
A partition has no horizontal layer over its macros (their obstructions cover
M1 to M4, and M5 runs upright), so the routed branch went round through the
rows below them. The tree builder prices it as a straight wire.

A clock gate whose registers lie on both sides of a macro column now gets a
copy on the far side, placed among its registers there, when that side holds
more registers than a leaf. Three gates of the bank were split (the merged row
and capture gates of macro 4, the compare stage gate). Skew at global route
fell from 130.0 to 25.7 ps on the same placement, and to 19.7 ps after routing
(layout H).

SRAM clock taps
---------------

Chains of BUFx4 every 25 um cost about 45 ps a stage, so the tap search could
not reach its aim from the tree nets near the macros: in layout H the bank's
macros were clocked from 28 ps behind to 34 ps ahead of their registers,
against 60 ps ahead. BUFx12 every 50 um brings them to 44 to 55 ps ahead in the
bank and 40 to 70 ps in the hazard partition (layouts J and L). Hold at FF on
every SRAM input stays above 18 ps in all layouts.

Global route overflow in the bank
---------------------------------

The first global route of every bank layout overflows by 24,000 to 28,000
tracks, all of it horizontal over the macros. About 720 nets join pins on
both sides of a macro pair, and the only horizontal way between the channels
is the 14 um of rows below the macros. The router settles them there with
detours that cost up to 700 ps before repair, and after timing repair some
hundred edges stay over the adjusted capacity, each with free tracks. The
detailed router finishes every one of these layouts with no violation. Three
ideas were judged and dropped:

* The registers of each macro's two ways in a region along its pin edge
  (global route after repair 1,649 tracks over, setup -163 ps, skew 158 ps).
  The compare logic then split between the region and the channel.
* A lower layer adjustment (0.15 and 0.10 in place of 0.25). The first route
  still overflowed by 24,000 tracks, and after repair 14 and 4 tracks were
  left over. This changes the yardstick, not the demand.
* Bank pins eight tracks apart, for the top's router. The bank's own detailed
  route stalled at 25 violations after 19 minutes; the top was mended with
  opened abstracts instead (``r10_top_routed``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup SS ps
     - Hold FF ps
     - Skew SS ps
     - Overflow after repair
     - Router violations
   * - F, bank
     - RTL of 8e2dfae
     - -47.17
     - +9.54
     - 13.9 at the tree
     - not read (1,315 before repair)
     - 0
   * - G, bank
     - per-way selects
     - +13.50
     - +9.55
     - 87.4
     - 215
     - 0
   * - H, bank
     - split clock gates
     - +13.75
     - +2.85
     - 19.7
     - 131 (a scratch run on G's placement)
     - 0
   * - J, bank
     - BUFx12 taps
     - +26.82
     - +9.55
     - 22.7
     - 586 on 539 edges
     - 0
   * - M, bank (kept)
     - taps off the die edge, slew margin, hold last
     - +26.39
     - +8.33
     - 22.7
     - 98 on 86 edges
     - 0
   * - K, hazard
     - RTL of 8e2dfae
     - +14.78
     - +3.45
     - 23.2
     - 4
     - 0
   * - L, hazard
     - BUFx12 taps
     - +3.27
     - +5.88
     - 27.3
     - 1
     - 0
   * - N, hazard (kept)
     - as M
     - +10.36
     - +1.05
     - 25.0
     - 6
     - 0

Layout J failed two checks of its whole run. Static drop was 0.625% on VDD
and 0.627% on VSS against 0.6%, at an SRAM tap buffer in the die's edge row,
where the rails reach the straps from one side only; the tap buffers now stay
4 um inside the die. Slew was over the limit on three pins of nets that the
router took round the macros (375 ps against 320 at worst), although their
global routes were not; slew is now repaired at global route with a 25%
margin and before hold, hold is repaired once more after it (a slew repair
after hold had moved the hazard partition's input hold to -3.13 ps), and the
final stage swaps the driver of any remaining slew miss for its LVT twin,
which has the same footprint. The next whole run found one more pin, the
enable of a clock gate copy at 337 ps: the scan enable is constant under the
functional case analysis, so the flow's own report did not see it. The final
stage now lifts that case analysis while it looks (layouts M and N).

Layout K went through a whole sign-off run. It failed structure on the 34
zero bits of the decision word, which are now listed as constant outputs, and
mutants (25 of 30, 83.3%, against 85%); every other check passed, with setup
+20.96 ps, hold +4.05 ps and 35.98 mW. The whole runs of layouts M and N are
in ``r11_signoff``.

Unchecked here: the bank's overflow after repair stays open; so does the SRAM
tap aim, which no layout met exactly.
