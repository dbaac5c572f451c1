Layer RC fitted to extraction
=============================

The estimate that placement, the tree and global routing time with is
``set_layer_rc`` per layer and via (``flow/rc.tcl``). The specification holds
it to OpenRCX on this block: 90% of the nets over 100 um within 10% in
capacitance, and the 100 worst setup paths within 5% in delay
(``make rc-check``).

We tried three sets of values, each compared on a routed three-engine
layout (``scripts/rc_compare.tcl``, estimate from the global routes against
OpenRCX with the kit's nominal rules):

.. list-table::
   :header-rows: 1

   * - values
     - layout
     - nets within 10% (need 90%)
     - median estimate
     - paths outside 5%
     - worst path
   * - kit's extraction rules, minimum width, free neighbours
     - commit ``c4abf4a``
     - 39.0% of 6,860
     - +9.5%
     - 2 of 100
     - +5.34%
   * - the same values
     - commit ``818218f`` (fixed outline)
     - 42.6% of 7,929
     - +8.4%
     - 0 of 100
     - +1.78%
   * - fitted, Metal2 to Metal5 (``make rc-fit``)
     - commit ``c4abf4a``
     - 44.7%
     - -0.4%
     - 0 of 100
     - +4.34%
   * - the router's own estimate with the kit's rules file
     - commit ``c4abf4a``
     - 48.3%
     - -0.6%
     - 0 of 100
     - +1.96%

The fitted values are in the flow from commit ``d9d5663`` on (Metal2
0.663 ohm/um and 0.163 fF/um, Metal3 0.759 and 0.149, Metal4 0.585 and 0.152,
Metal5 0.468 and 0.140). The delay target holds with every set. The
capacitance target holds with none.

The cause is the spread of capacitance per micron on one layer. OpenRCX gives
0.113 to 0.202 fF/um (10th to 90th percentile) for the same layer, because
coupling follows the neighbouring wires, and one value per layer cannot
follow it. Among the nets whose global route is within 10% of the routed
length, only 40% are within 10% in capacitance, so the routed length is not
the cause. The target stays open in ``signoff/pending`` as
``rc_fit_capacitance`` with its best figure.

The comparison uses the nominal rules, while sign-off extracts about 11% off
nominal at the slow and fast corners. It was not repeated at the corners.
