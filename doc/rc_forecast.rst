Wire estimates from the extraction rules
========================================

The per-layer values of ``flow/rc.tcl`` price every um of a layer alike, but
OpenRCX prices a wire by its neighbours in the detailed route. The RC check
(``make rc-check``) has therefore missed its capacitance limit on every
layout, while its delay limit held. The router can instead foretell extraction
from the kit's OpenRCX rules, over the global routes. ``flow/rc.tcl`` and
``flow/compact/rc.tcl`` stay as they are, and the low-power revision reads its
own ``flow/lp/rc.tcl``, which turns the forecast on. This note gives how the
forecast is set up, the proof that it is in use, and how it compares with
OpenRCX on the three layouts of release 1.3.

Set-up
------

``flow/lp/rc.tcl`` keeps 1.1-base's per-layer and via values and then reads
the kit's rules file (``kit_rcx_rules`` of ``build/kit/kit.tcl``, found in
the installed kit at build time). The order matters:

* the rules must be read after every per-layer and per-signal-class value,
  because a value set later switches the rules off again;
* rules read ahead of the values are never used, and the estimate silently
  stays per-layer;
* the per-layer values still serve synthesis, which cannot read rules.

The forecast takes one rules file for every corner of a session and leaves
per-corner layer values aside. The slow and fast factors (1.12 and 0.88 on
capacitance, resistance unchanged, as in sign-off) therefore reach it as
scaled copies of the rules: ``flow/lp/rc.tcl`` scales the coupling and fringe
columns of every capacitance table by the factor of the session's
``rc_corner`` and writes the copy into the build folder
(``rc_rules_slow.rules`` or ``rc_rules_fast.rules``). A nominal session reads
the kit's file itself. Sessions default to the slow corner, as with the
per-layer values. Note that a stage which times slow and fast together
estimates both corners at 1.12, where the per-layer values gave the fast
corner 0.88.

Proof of use
------------

``make forecast-proof`` ran on 1.1-base's routed database and on its
global-route database, from the clean build of release 1.3 (commit
``ce52b64``). Both databases hold the same 39,873 global routes. The routed
one has 39,873 nets detail-routed and the global-route one none.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Estimate, 1.1-base
     - total, pF
     - nets changed
   * - forecast, nominal
     - 506.370
     - (reference)
   * - per-layer values set after the rules (rules off)
     - 493.773
     - 31,977 of 34,094 by over 1%
   * - forecast, slow copy
     - 567.134 (1.12000 x)
     - 35,103 of 35,114 within 1% of 1.12
   * - forecast after OpenRCX's SPEF is read
     - 506.370
     - 0 of 35,114
   * - forecast on the global-route database
     - 506.370
     - 0 of 35,114

Nets under 1 fF are left out of the per-net counts. The eleven nets outside
1% of the factor scale by 1.08 to 1.13 and hold 2 to 23 fF. Since the
forecast is the same with and without the detailed routes, and with and
without the extraction loaded, it reads only the global routes and the rules.

Comparison with OpenRCX
-----------------------

``make forecast-check`` runs the RC check's own comparison
(``scripts/rc_compare.tcl`` and ``scripts/rc_check.py``) with
``flow/lp/rc.tcl``, and ``scripts/rc_kinds.py`` then judges clock and signal
nets apart. The layouts and OpenRCX extractions are those that the RC check
read in the clean build of release 1.3 (commit ``ce52b64``). The built-with
rows come from the same scripts with the values that each layout was built
with: ``flow/rc.tcl`` for 1.1-base and the 130 MHz grade,
``flow/compact/rc.tcl`` for the derivative. Capacitance is judged on routed
nets of 100 um or more (90% within 10% is required) and delay on the 100
worst setup paths (each within 5%).

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Layout, values
     - nets
     - all within 10%
     - clock within 10%
     - signal within 10%
     - worst path delay
   * - 1.1-base, built with
     - 7,757
     - 47.4%
     - 60.0% of 915
     - 45.7% of 6,842
     - +2.25%
   * - 1.1-base, forecast
     - 7,757
     - 50.4%
     - 58.3%
     - 49.3%
     - +0.33%
   * - 130 MHz grade, built with
     - 8,000
     - 48.5%
     - 62.6% of 904
     - 46.7% of 7,096
     - +1.19%
   * - 130 MHz grade, forecast
     - 8,000
     - 51.8%
     - 62.6%
     - 50.5%
     - +0.43%
   * - derivative, built with
     - 8,241
     - 48.9%
     - 3.7% of 903
     - 54.5% of 7,338
     - +2.35%
   * - derivative, forecast
     - 8,241
     - 51.0%
     - 57.3%
     - 50.2%
     - +0.59%

The median capacitance error of the forecast is +8.5%, +7.7% and +8.5% on
clock nets and -2.6%, -2.4% and -3.7% on signal nets. Its worst clock net is
+33% to +44%, against +81.3% on ``clknet_7_18__f_core_clk`` of 1.1-base with
the per-layer values. Delay on the worst paths comes within 0.6% on every
layout.

The capacitance limit is still missed by some 40 points, because the global
route does not give a net's length closely enough. On 1.1-base the global
route of a long signal net is a median 16% longer than its detailed route,
and only 31.5% of them are within 10% of it (clock nets 38% longer, 4.2%
within 10%). No value per layer can make up for that net by net.

Fit
---

We fitted one capacitance factor per layer (Metal2 to Metal5) on the
derivative, by estimating with rules copies in which one layer's tables were
doubled, and judged the factors on the other two layouts. The factors that
put most derivative nets within 10% were 0.92, 0.94, 1.18 and 0.94.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layout (factors fitted on the derivative)
     - all within 10%
     - clock within 10%
     - signal within 10%
   * - derivative (fit)
     - 55.1%
     - 74.1%
     - 52.8%
   * - 1.1-base (judged)
     - 52.8%
     - 82.5%
     - 48.9%
   * - 130 MHz grade (judged)
     - 53.4%
     - 83.8%
     - 49.5%

The factors gain 1.6 to 4.1 points, all of them on clock nets, and lose up to
one point on signal nets on the judged layouts, so ``flow/lp/rc.tcl`` keeps the kit's rules unscaled and
no fitted file is kept. The router's own crowding factors and widenings files
were tried on 1.1-base's routed database and changed no net's estimate. The
factors' effect on path delay was not measured.

Synthesis
---------

Synthesis sources ``flow/lp/rc.tcl`` as it sources ``flow/rc.tcl``. It knows
no timing corners and cannot read extraction rules, so the rules part is
skipped and synthesis prices its wires with the per-layer values and the
signal layers Metal2 and Metal3, taking the largest (slow) values.

Open points
-----------

* The capacitance limit (90% of long nets within 10%) is missed on all three
  layouts with the forecast too, by 38 to 40 points.
* A stage that times slow and fast together gives the fast corner the slow
  copy of the rules, so hold estimates at the fast corner carry 1.12 rather
  than 0.88 on wire capacitance until sign-off extracts.
* The path probes of ``scripts/rc_probe.tcl`` set per-layer values and so
  switch the rules off. They are not run by ``make forecast-check``, and
  ``make rc-fit`` cannot fit the forecast.
* No layout has yet been built with the forecast, so its effect on placement,
  clock tree and global-route repairs is not known.
