Runs
====

Every run that reached a layout stage, with the worst core_clk setup slack
and the worst hold slack of that stage. Setup and hold up to global route are
the flow's estimates (hold at the fast corner), later ones sign-off's with
extracted parasitics. Overflow is in tracks at global route, DRC is the
router's marker count or, where sign-off ran, its DRC verdict. Utilization
counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - commit
     - engines
     - stage reached
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - utilization
     - record
   * - ``e1f57ef``
     - 2
     - placement
     - +0.730
     - 0
     - -0.71 (ideal clocks)
     - 14 (estimate)
     -
     - 56%
     - ``02_floorplan``
   * - ``c4abf4a``
     - 3
     - GDS
     - +1.600
     - 0
     - +0.068
     - 0
     - 0 markers
     - 58%
     - ``03_clock_tree_routing``
   * - ``c055ed3``
     - 3
     - global route (stopped)
     - +1.633
     - 0
     - +0.040
     - 3
     -
     - 58%
     - ``04_pin_row_overflow``
   * - ``e861a01``
     - 3
     - sign-off
     - +1.613
     - 0
     - +0.074
     - 0
     - pass (main and extra)
     - 58%
     - ``06_first_signoff``
   * - ``818218f``
     - 3
     - GDS
     - +1.553
     - 0
     - +0.031
     - 0
     - 0 markers
     - 58%
     - ``05_rc_fit``
   * - ``898b16d``
     - 3
     - sign-off (pass)
     - +0.690 (core_clk +1.363)
     - 0
     - +0.071
     - 0
     - pass (main rules)
     - 57.7%
     - ``07_signoff_pass``
   * - B, after ``2479ebe``
     - 3
     - sign-off (under another name; record not compared)
     - +1.427
     - 0
     - +0.086
     - 0
     - pass (main rules)
     - 58%
     - ``11_corner_rc``
   * - C, after ``2479ebe``
     - 3
     - GDS, project checks
     - +1.219 (estimate)
     - 0
     - +0.100 (estimate)
     - 0
     - 0 markers
     - 58%
     - ``11_corner_rc``
   * - D, after ``2479ebe``
     - 3
     - GDS, project checks
     - +1.522 (estimate)
     - 0
     - +0.081 (estimate)
     - 0
     - 0 markers
     - 58%
     - ``11_corner_rc``
   * - E, after ``2479ebe``
     - 3
     - GDS, project checks
     - +1.126 (estimate)
     - 0
     - +0.079 (estimate)
     - 0
     - 0 markers
     - 58%
     - ``11_corner_rc``
   * - ``6b3975f``
     - 3
     - sign-off (pass)
     - +1.555 (core_clk; link_clk +1.791)
     - 0
     - +0.046 (removal; hold +0.102)
     - 0
     - pass (main rules)
     - 57.7%
     - ``13_closing``
   * - ``4fe2d85``
     - 3
     - release 1.0, clean checkout (pass)
     - +1.555 (core_clk; link_clk +1.791)
     - 0
     - +0.046 (removal; hold +0.102)
     - 0
     - pass (main rules)
     - 57.7%
     - ``14_release``
   * - ``9a54182``
     - 3
     - 1.1-base, spare cells (sign-off pass)
     - +1.599 (core_clk)
     - 0
     - +0.018 (removal; hold +0.101)
     - 0
     - pass (main rules)
     - 58.0%
     - ``15_base_spares``
   * - ``37f5ba1``
     - 3
     - ECO on 1.1-base, logic checks only (pass)
     - +1.382 through the change (estimate)
     - 0
     - +0.186 through the change (estimate)
     - 0
     - 0 markers
     - 58.0%
     - ``16_eco_high_water``
   * - ``17a0fad``
     - 3
     - release 1.1, ECO'd layout (sign-off pass, recorded)
     - +1.599 (core_clk)
     - 0
     - +0.018 (removal; hold +0.101)
     - 0
     - pass (main rules)
     - 58.0%
     - ``17_release_1_1``
   * - ``d4004ae``
     - 3
     - release 1.1, clean checkout, both configurations (pass)
     - +1.599 (core_clk)
     - 0
     - +0.018 (removal; hold +0.101)
     - 0
     - pass (main rules; extra rules on the released layout)
     - 58.0%
     - ``17_release_1_1``
   * - ``dd25921`` (working tree)
     - 3
     - 130 MHz grade, global route with setup repaired to 0.60 ns (two
       runs, not routed further)
     - not recorded
     -
     - +0.072 (stream outputs, after hold repair)
     - 1 to 2 (east column beside the FIFO)
     -
     -
     - ``18_grade_130``
   * - ``dd25921``
     - 3
     - 130 MHz grade, sign-off (failed ``crossings`` only)
     - +0.720 (core_clk)
     - 0
     - +0.083 (removal +0.107)
     - 0
     - pass (main rules)
     - 58.0%
     - ``18_grade_130``
   * - ``f2ff8f1``
     - 3
     - 130 MHz grade (sign-off pass, recorded; extra DRC rules pass)
     - +0.720 (core_clk)
     - 0
     - +0.083 (removal +0.107)
     - 0
     - pass (main and extra rules)
     - 58.0%
     - ``18_grade_130``
   * - ``501c894``
     - 3
     - release 1.2, clean checkout, three configurations (pass)
     - +1.599 (1.1), +0.720 (grade)
     - 0
     - +0.018 (1.1 removal), +0.083 (grade hold)
     - 0
     - pass (main rules)
     - 58.0%
     - ``18_grade_130``
   * - working tree after ``760ea30``
     - 3
     - derivative run 1, global route
     - +1.272 (estimate)
     - -
     - +0.100
     - 291
     - 
     - 73%
     - ``19_compact``
   * - working tree after ``760ea30``
     - 3
     - derivative run 2, global route
     - +0.945 (estimate)
     - -
     - +0.047
     - 138
     - 
     - 73%
     - ``19_compact``
   * - working tree after ``760ea30``
     - 3
     - derivative run 3, global route
     - +1.183 (estimate)
     - -
     - +0.078
     - 3
     - 
     - 73%
     - ``19_compact``
   * - working tree after ``760ea30``
     - 3
     - derivative layout A, sign-off (failed ``frozen``, ``electrical``)
     - not recorded
     - 0
     - not recorded
     - 0
     - 0 (router)
     - 73%
     - ``19_compact``
   * - working tree after ``760ea30``
     - 3
     - derivative run 6, global route
     - +1.375 (estimate)
     - -
     - +0.019
     - 4
     - 
     - 73%
     - ``19_compact``
   * - working tree after ``760ea30``
     - 3
     - derivative layout B, GDS
     - +0.968 (estimate)
     - 0
     - +0.071
     - 0
     - 0 (router)
     - 73%
     - ``19_compact``
   * - ``607bf20``
     - 3
     - derivative layout C (sign-off pass, recorded)
     - +1.571
     - 0
     - +0.090 (removal +0.349)
     - 0
     - pass (main rules)
     - 73%
     - ``19_compact``
   * - ``ce52b64``
     - 3
     - release 1.3, clean checkout, four configurations (pass)
     - +1.599 (1.1), +0.720 (grade), +1.571 (derivative)
     - 0
     - +0.018 (1.1 removal), +0.083 (grade hold), +0.090 (derivative hold)
     - 0
     - pass (main rules)
     - 58.0%, 73%
     - ``19_compact``
   * - ``6c6d065``
     - 3
     - low-power revision, run 5 (sign-off pass, recorded, 72.82 mW)
     - +1.633
     - 0
     - +0.040 (removal +0.295)
     - 0
     - pass (main rules)
     - 57% placed
     - ``20_low_power``
   * - ``ec1078b``
     - 3
     - release 1.4, clean checkout, five configurations with --release (pass)
     - +1.599 (1.1), +0.720 (grade), +1.571 (derivative), +1.633 (revision)
     - 0
     - +0.018 (1.1 removal), +0.083 (grade), +0.090 (derivative), +0.040 (revision)
     - 0
     - pass (main rules)
     - 58.0%, 73%, 57% placed
     - ``20_low_power``
   * - ``8d4902d``
     - 3
     - 64-line derivative A1 (columns 40.16 um apart, settings not committed), global route
     - +0.643
     - 0
     - +0.084
     - 206
     - not run
     - 52.8% by the check
     - ``21_lines64``
   * - ``02c7e66``
     - 3
     - 64-line derivative A2, complete (signed off, every check but record)
     - +0.758
     - 0
     - +0.091
     - 0
     - pass (main rules)
     - 52.8% by the check
     - ``21_lines64``
   * - ``c275404``
     - 3
     - 64-line derivative A2 with refitted planned clocks, recorded (pass)
     - +0.741
     - 0
     - +0.088 (removal +0.398)
     - 0
     - pass (main rules, extra rules)
     - 52.8% by the check
     - ``21_lines64``
   * - ``a3c4c99``
     - 3
     - release 1.5, clean checkout, six configurations with --release (pass)
     - +1.599 (1.1), +0.720 (grade), +1.571 (compact), +1.633 (revision), +0.741 (64-line)
     - 0
     - +0.018 (1.1 removal), +0.083 (grade), +0.090 (compact), +0.040 (revision), +0.088 (64-line)
     - 0
     - pass (main rules)
     - as recorded
     - ``21_lines64``
   * - ``ed87679``
     - 3
     - errata, six configurations recorded (pass; the grade on ``e61def9``)
     - +1.572 (1.1), +0.786 (grade), +1.598 (compact), +1.628 (revision), +0.737 (64-line)
     - 0
     - +0.104 (1.1), +0.044 (grade), +0.091 (compact), +0.076 (revision), +0.069 (64-line)
     - 0
     - pass (main rules, extra rules)
     - as recorded
     - ``22_errata``
   * - ``c13ebe6``
     - 3
     - 64-line derivative with the line-number mend, global route (stopped)
     - +0.696 (estimate)
     - 0
     - +0.048 (estimate)
     - 2
     -
     - 57%
     - ``23_line_start``
   * - ``fcaea16``
     - 3
     - line-number mend, six configurations recorded (pass)
     - +1.605 (1.1), +0.761 (grade), +1.575 (compact), +1.594 (revision), +0.704 (64-line)
     - 0
     - +0.101 (1.1), +0.039 (grade), +0.090 (compact), +0.046 (revision), +0.072 (64-line)
     - 0
     - pass (main rules; extra rules on 1.1 and the grade)
     - as recorded
     - ``23_line_start``
   * - ``ab9a682``
     - 3
     - failed-attempt mend on the layouts of ``fcaea16``, six configurations recorded (five passed; the 64-line derivative still running)
     - +1.605 (1.1), +0.761 (grade), +1.575 (compact), +1.594 (revision)
     - 0
     - +0.101 (1.1), +0.039 (grade), +0.090 (compact), +0.046 (revision)
     - 0
     - pass (main rules)
     - as recorded
     - ``24_attempt_flags``

Synthesis alone at 1, 2 and 3 engines is in ``01_engine_count``.
