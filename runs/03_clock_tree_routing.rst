Clock tree and routing settings
===============================

Trials on copies of the placed database of commit ``e1f57ef``
(``NUM_ENGINES`` = 2), then the first full run at ``NUM_ENGINES`` = 3.

Tree depth
----------

With a buffer distance of 200 um the tree builder made 30-level trees with
3.9 ns of latency on core_clk. Unbounded it made 1.8 ns. The flow sets a
loose 1,000 um. ``sg13g2_buf_2`` leaves reached 112 ps of slew at the slow
corner and added about 0.1 ns of latency, so the tree uses ``sg13g2_buf_16``
and ``sg13g2_buf_8`` only.

SRAM clock offset
-----------------

The SRAM clock pins are taken off before the tree and hung on an earlier tap
afterwards, with one or two buffers, keeping the try whose measured offset is
nearest 0.45 ns. After extraction the pins stood 0.36 to 0.51 ns ahead of the
mean register arrival at the slow corner (window 0.3 to 0.6 ns).

Global route capacity
---------------------

The cuts that other IHP blocks of this size used (0.65 on Metal2, 0.5 on
Metal3) left 17 tracks of overflow after the tree, at the reference channel's
east mouth and in FIFO channel A. Wider channels or deeper mouth blockages
only brought it to 4 or 5 single tracks. Cuts of 0.40 and 0.30 routed with no
overflow, and detailed routing took about 10 s with no violation either way.

First full run at three engines
-------------------------------

At commit ``c4abf4a`` the flow reached GDS in about four minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - placement (ideal clocks)
     - +0.999
     - -0.709
     - hold into the SRAM inputs, left to the tree
   * - clock tree
     - +1.595
     - +0.100
     - utilization 58%
   * - global route
     - +1.600
     - +0.068
     - no overflow, no antenna net
   * - detailed route
     -
     -
     - 0 router markers
