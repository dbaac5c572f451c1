include = "signoff/dpc.limits.toml"
design = "design.json"

[files]
synth = "build/dpc/synth.v"
def = "build/dpc/final.def"
gds = "build/dpc/final.gds"

# PLATFORM
# The layout is built on the kit's own technology LEF, whose Metal5 to TopMetal1
# via rule (viaTop1Array) and TopMetal1 spacing table the flow's copy lacks.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each asserted at once and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets in step with the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.committed_gray", "u_fifo.read_gray"]
reason = "Gray counts of committed patches toward the link and of patches read toward the core, each moving by at most one a source cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.link_req", "u_fifo.core_ack"]
reason = "four-phase level handshake that realigns the FIFO counts after a link reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snap_req", "u_counters.snap_ack"]
reason = "four-phase level handshake of a counter snapshot between the ring and the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_toggle", "u_ring_config.cfg_req"]
reason = "configuration toggle toward the core, flipped once for each load, and the core's level request for a fresh configuration"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_capture_en", "u_ring.cfg_tap_id"]
to = ["u_ring_config.cfg_capture_en", "u_ring_config.cfg_tap_id"]
reason = "held in the ring domain from a toggle flip to the next, and loaded by the core only when its synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_data"]
to = ["u_ring.segment"]
reason = "snapshot held by the core until the request drops, and loaded into the segment only on the synchronized acknowledge"

# SCAN CELLS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# FAULTS
[[fault]]
patch = "tests/faults/extra_record_stage.patch"
fails = "bench"

# POWER
# The chip's TopMetal2 straps run east-west over the block, VDD and VSS taking turns every 100 um,
# and feed our TopMetal1 straps where they cross them: VDD at x = 67.88 + 75.6 k um, VSS 37.8 um
# west of each.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 67.88, 100.0], ["TopMetal1", 143.48, 100.0], ["TopMetal1", 219.08, 100.0], ["TopMetal1", 294.68, 100.0], ["TopMetal1", 370.28, 100.0],
  ["TopMetal1", 445.88, 100.0], ["TopMetal1", 521.48, 100.0], ["TopMetal1", 597.08, 100.0], ["TopMetal1", 672.68, 100.0], ["TopMetal1", 748.28, 100.0],
  ["TopMetal1", 823.88, 100.0], ["TopMetal1", 899.48, 100.0], ["TopMetal1", 975.08, 100.0], ["TopMetal1", 1050.68, 100.0], ["TopMetal1", 1126.28, 100.0],
  ["TopMetal1", 1201.88, 100.0], ["TopMetal1", 1277.48, 100.0], ["TopMetal1", 1353.08, 100.0], ["TopMetal1", 1428.68, 100.0], ["TopMetal1", 1504.28, 100.0],
  ["TopMetal1", 1579.88, 100.0], ["TopMetal1", 1655.48, 100.0], ["TopMetal1", 1731.08, 100.0], ["TopMetal1", 1806.68, 100.0], ["TopMetal1", 1882.28, 100.0],
  ["TopMetal1", 1957.88, 100.0], ["TopMetal1", 2033.48, 100.0], ["TopMetal1", 2109.08, 100.0], ["TopMetal1", 2184.68, 100.0], ["TopMetal1", 2260.28, 100.0],
  ["TopMetal1", 67.88, 300.0], ["TopMetal1", 143.48, 300.0], ["TopMetal1", 219.08, 300.0], ["TopMetal1", 294.68, 300.0], ["TopMetal1", 370.28, 300.0],
  ["TopMetal1", 445.88, 300.0], ["TopMetal1", 521.48, 300.0], ["TopMetal1", 597.08, 300.0], ["TopMetal1", 672.68, 300.0], ["TopMetal1", 748.28, 300.0],
  ["TopMetal1", 823.88, 300.0], ["TopMetal1", 899.48, 300.0], ["TopMetal1", 975.08, 300.0], ["TopMetal1", 1050.68, 300.0], ["TopMetal1", 1126.28, 300.0],
  ["TopMetal1", 1201.88, 300.0], ["TopMetal1", 1277.48, 300.0], ["TopMetal1", 1353.08, 300.0], ["TopMetal1", 1428.68, 300.0], ["TopMetal1", 1504.28, 300.0],
  ["TopMetal1", 1579.88, 300.0], ["TopMetal1", 1655.48, 300.0], ["TopMetal1", 1731.08, 300.0], ["TopMetal1", 1806.68, 300.0], ["TopMetal1", 1882.28, 300.0],
  ["TopMetal1", 1957.88, 300.0], ["TopMetal1", 2033.48, 300.0], ["TopMetal1", 2109.08, 300.0], ["TopMetal1", 2184.68, 300.0], ["TopMetal1", 2260.28, 300.0],
  ["TopMetal1", 67.88, 500.0], ["TopMetal1", 143.48, 500.0], ["TopMetal1", 219.08, 500.0], ["TopMetal1", 294.68, 500.0], ["TopMetal1", 370.28, 500.0],
  ["TopMetal1", 445.88, 500.0], ["TopMetal1", 521.48, 500.0], ["TopMetal1", 597.08, 500.0], ["TopMetal1", 672.68, 500.0], ["TopMetal1", 748.28, 500.0],
  ["TopMetal1", 823.88, 500.0], ["TopMetal1", 899.48, 500.0], ["TopMetal1", 975.08, 500.0], ["TopMetal1", 1050.68, 500.0], ["TopMetal1", 1126.28, 500.0],
  ["TopMetal1", 1201.88, 500.0], ["TopMetal1", 1277.48, 500.0], ["TopMetal1", 1353.08, 500.0], ["TopMetal1", 1428.68, 500.0], ["TopMetal1", 1504.28, 500.0],
  ["TopMetal1", 1579.88, 500.0], ["TopMetal1", 1655.48, 500.0], ["TopMetal1", 1731.08, 500.0], ["TopMetal1", 1806.68, 500.0], ["TopMetal1", 1882.28, 500.0],
  ["TopMetal1", 1957.88, 500.0], ["TopMetal1", 2033.48, 500.0], ["TopMetal1", 2109.08, 500.0], ["TopMetal1", 2184.68, 500.0], ["TopMetal1", 2260.28, 500.0],
  ["TopMetal1", 67.88, 700.0], ["TopMetal1", 143.48, 700.0], ["TopMetal1", 219.08, 700.0], ["TopMetal1", 294.68, 700.0], ["TopMetal1", 370.28, 700.0],
  ["TopMetal1", 445.88, 700.0], ["TopMetal1", 521.48, 700.0], ["TopMetal1", 597.08, 700.0], ["TopMetal1", 672.68, 700.0], ["TopMetal1", 748.28, 700.0],
  ["TopMetal1", 823.88, 700.0], ["TopMetal1", 899.48, 700.0], ["TopMetal1", 975.08, 700.0], ["TopMetal1", 1050.68, 700.0], ["TopMetal1", 1126.28, 700.0],
  ["TopMetal1", 1201.88, 700.0], ["TopMetal1", 1277.48, 700.0], ["TopMetal1", 1353.08, 700.0], ["TopMetal1", 1428.68, 700.0], ["TopMetal1", 1504.28, 700.0],
  ["TopMetal1", 1579.88, 700.0], ["TopMetal1", 1655.48, 700.0], ["TopMetal1", 1731.08, 700.0], ["TopMetal1", 1806.68, 700.0], ["TopMetal1", 1882.28, 700.0],
  ["TopMetal1", 1957.88, 700.0], ["TopMetal1", 2033.48, 700.0], ["TopMetal1", 2109.08, 700.0], ["TopMetal1", 2184.68, 700.0], ["TopMetal1", 2260.28, 700.0],
  ["TopMetal1", 67.88, 900.0], ["TopMetal1", 143.48, 900.0], ["TopMetal1", 219.08, 900.0], ["TopMetal1", 294.68, 900.0], ["TopMetal1", 370.28, 900.0],
  ["TopMetal1", 445.88, 900.0], ["TopMetal1", 521.48, 900.0], ["TopMetal1", 597.08, 900.0], ["TopMetal1", 672.68, 900.0], ["TopMetal1", 748.28, 900.0],
  ["TopMetal1", 823.88, 900.0], ["TopMetal1", 899.48, 900.0], ["TopMetal1", 975.08, 900.0], ["TopMetal1", 1050.68, 900.0], ["TopMetal1", 1126.28, 900.0],
  ["TopMetal1", 1201.88, 900.0], ["TopMetal1", 1277.48, 900.0], ["TopMetal1", 1353.08, 900.0], ["TopMetal1", 1428.68, 900.0], ["TopMetal1", 1504.28, 900.0],
  ["TopMetal1", 1579.88, 900.0], ["TopMetal1", 1655.48, 900.0], ["TopMetal1", 1731.08, 900.0], ["TopMetal1", 1806.68, 900.0], ["TopMetal1", 1882.28, 900.0],
  ["TopMetal1", 1957.88, 900.0], ["TopMetal1", 2033.48, 900.0], ["TopMetal1", 2109.08, 900.0], ["TopMetal1", 2184.68, 900.0], ["TopMetal1", 2260.28, 900.0],
  ["TopMetal1", 67.88, 1100.0], ["TopMetal1", 143.48, 1100.0], ["TopMetal1", 219.08, 1100.0], ["TopMetal1", 294.68, 1100.0], ["TopMetal1", 370.28, 1100.0],
  ["TopMetal1", 445.88, 1100.0], ["TopMetal1", 521.48, 1100.0], ["TopMetal1", 597.08, 1100.0], ["TopMetal1", 672.68, 1100.0], ["TopMetal1", 748.28, 1100.0],
  ["TopMetal1", 823.88, 1100.0], ["TopMetal1", 899.48, 1100.0], ["TopMetal1", 975.08, 1100.0], ["TopMetal1", 1050.68, 1100.0], ["TopMetal1", 1126.28, 1100.0],
  ["TopMetal1", 1201.88, 1100.0], ["TopMetal1", 1277.48, 1100.0], ["TopMetal1", 1353.08, 1100.0], ["TopMetal1", 1428.68, 1100.0], ["TopMetal1", 1504.28, 1100.0],
  ["TopMetal1", 1579.88, 1100.0], ["TopMetal1", 1655.48, 1100.0], ["TopMetal1", 1731.08, 1100.0], ["TopMetal1", 1806.68, 1100.0], ["TopMetal1", 1882.28, 1100.0],
  ["TopMetal1", 1957.88, 1100.0], ["TopMetal1", 2033.48, 1100.0], ["TopMetal1", 2109.08, 1100.0], ["TopMetal1", 2184.68, 1100.0], ["TopMetal1", 2260.28, 1100.0],
  ["TopMetal1", 67.88, 1300.0], ["TopMetal1", 143.48, 1300.0], ["TopMetal1", 219.08, 1300.0], ["TopMetal1", 294.68, 1300.0], ["TopMetal1", 370.28, 1300.0],
  ["TopMetal1", 445.88, 1300.0], ["TopMetal1", 521.48, 1300.0], ["TopMetal1", 597.08, 1300.0], ["TopMetal1", 672.68, 1300.0], ["TopMetal1", 748.28, 1300.0],
  ["TopMetal1", 823.88, 1300.0], ["TopMetal1", 899.48, 1300.0], ["TopMetal1", 975.08, 1300.0], ["TopMetal1", 1050.68, 1300.0], ["TopMetal1", 1126.28, 1300.0],
  ["TopMetal1", 1201.88, 1300.0], ["TopMetal1", 1277.48, 1300.0], ["TopMetal1", 1353.08, 1300.0], ["TopMetal1", 1428.68, 1300.0], ["TopMetal1", 1504.28, 1300.0],
  ["TopMetal1", 1579.88, 1300.0], ["TopMetal1", 1655.48, 1300.0], ["TopMetal1", 1731.08, 1300.0], ["TopMetal1", 1806.68, 1300.0], ["TopMetal1", 1882.28, 1300.0],
  ["TopMetal1", 1957.88, 1300.0], ["TopMetal1", 2033.48, 1300.0], ["TopMetal1", 2109.08, 1300.0], ["TopMetal1", 2184.68, 1300.0], ["TopMetal1", 2260.28, 1300.0],
  ["TopMetal1", 67.88, 1500.0], ["TopMetal1", 143.48, 1500.0], ["TopMetal1", 219.08, 1500.0], ["TopMetal1", 294.68, 1500.0], ["TopMetal1", 370.28, 1500.0],
  ["TopMetal1", 445.88, 1500.0], ["TopMetal1", 521.48, 1500.0], ["TopMetal1", 597.08, 1500.0], ["TopMetal1", 672.68, 1500.0], ["TopMetal1", 748.28, 1500.0],
  ["TopMetal1", 823.88, 1500.0], ["TopMetal1", 899.48, 1500.0], ["TopMetal1", 975.08, 1500.0], ["TopMetal1", 1050.68, 1500.0], ["TopMetal1", 1126.28, 1500.0],
  ["TopMetal1", 1201.88, 1500.0], ["TopMetal1", 1277.48, 1500.0], ["TopMetal1", 1353.08, 1500.0], ["TopMetal1", 1428.68, 1500.0], ["TopMetal1", 1504.28, 1500.0],
  ["TopMetal1", 1579.88, 1500.0], ["TopMetal1", 1655.48, 1500.0], ["TopMetal1", 1731.08, 1500.0], ["TopMetal1", 1806.68, 1500.0], ["TopMetal1", 1882.28, 1500.0],
  ["TopMetal1", 1957.88, 1500.0], ["TopMetal1", 2033.48, 1500.0], ["TopMetal1", 2109.08, 1500.0], ["TopMetal1", 2184.68, 1500.0], ["TopMetal1", 2260.28, 1500.0]
]
sources.VSS = [
  ["TopMetal1", 30.08, 200.0], ["TopMetal1", 105.68, 200.0], ["TopMetal1", 181.28, 200.0], ["TopMetal1", 256.88, 200.0], ["TopMetal1", 332.48, 200.0],
  ["TopMetal1", 408.08, 200.0], ["TopMetal1", 483.68, 200.0], ["TopMetal1", 559.28, 200.0], ["TopMetal1", 634.88, 200.0], ["TopMetal1", 710.48, 200.0],
  ["TopMetal1", 786.08, 200.0], ["TopMetal1", 861.68, 200.0], ["TopMetal1", 937.28, 200.0], ["TopMetal1", 1012.88, 200.0], ["TopMetal1", 1088.48, 200.0],
  ["TopMetal1", 1164.08, 200.0], ["TopMetal1", 1239.68, 200.0], ["TopMetal1", 1315.28, 200.0], ["TopMetal1", 1390.88, 200.0], ["TopMetal1", 1466.48, 200.0],
  ["TopMetal1", 1542.08, 200.0], ["TopMetal1", 1617.68, 200.0], ["TopMetal1", 1693.28, 200.0], ["TopMetal1", 1768.88, 200.0], ["TopMetal1", 1844.48, 200.0],
  ["TopMetal1", 1920.08, 200.0], ["TopMetal1", 1995.68, 200.0], ["TopMetal1", 2071.28, 200.0], ["TopMetal1", 2146.88, 200.0], ["TopMetal1", 2222.48, 200.0],
  ["TopMetal1", 30.08, 400.0], ["TopMetal1", 105.68, 400.0], ["TopMetal1", 181.28, 400.0], ["TopMetal1", 256.88, 400.0], ["TopMetal1", 332.48, 400.0],
  ["TopMetal1", 408.08, 400.0], ["TopMetal1", 483.68, 400.0], ["TopMetal1", 559.28, 400.0], ["TopMetal1", 634.88, 400.0], ["TopMetal1", 710.48, 400.0],
  ["TopMetal1", 786.08, 400.0], ["TopMetal1", 861.68, 400.0], ["TopMetal1", 937.28, 400.0], ["TopMetal1", 1012.88, 400.0], ["TopMetal1", 1088.48, 400.0],
  ["TopMetal1", 1164.08, 400.0], ["TopMetal1", 1239.68, 400.0], ["TopMetal1", 1315.28, 400.0], ["TopMetal1", 1390.88, 400.0], ["TopMetal1", 1466.48, 400.0],
  ["TopMetal1", 1542.08, 400.0], ["TopMetal1", 1617.68, 400.0], ["TopMetal1", 1693.28, 400.0], ["TopMetal1", 1768.88, 400.0], ["TopMetal1", 1844.48, 400.0],
  ["TopMetal1", 1920.08, 400.0], ["TopMetal1", 1995.68, 400.0], ["TopMetal1", 2071.28, 400.0], ["TopMetal1", 2146.88, 400.0], ["TopMetal1", 2222.48, 400.0],
  ["TopMetal1", 30.08, 600.0], ["TopMetal1", 105.68, 600.0], ["TopMetal1", 181.28, 600.0], ["TopMetal1", 256.88, 600.0], ["TopMetal1", 332.48, 600.0],
  ["TopMetal1", 408.08, 600.0], ["TopMetal1", 483.68, 600.0], ["TopMetal1", 559.28, 600.0], ["TopMetal1", 634.88, 600.0], ["TopMetal1", 710.48, 600.0],
  ["TopMetal1", 786.08, 600.0], ["TopMetal1", 861.68, 600.0], ["TopMetal1", 937.28, 600.0], ["TopMetal1", 1012.88, 600.0], ["TopMetal1", 1088.48, 600.0],
  ["TopMetal1", 1164.08, 600.0], ["TopMetal1", 1239.68, 600.0], ["TopMetal1", 1315.28, 600.0], ["TopMetal1", 1390.88, 600.0], ["TopMetal1", 1466.48, 600.0],
  ["TopMetal1", 1542.08, 600.0], ["TopMetal1", 1617.68, 600.0], ["TopMetal1", 1693.28, 600.0], ["TopMetal1", 1768.88, 600.0], ["TopMetal1", 1844.48, 600.0],
  ["TopMetal1", 1920.08, 600.0], ["TopMetal1", 1995.68, 600.0], ["TopMetal1", 2071.28, 600.0], ["TopMetal1", 2146.88, 600.0], ["TopMetal1", 2222.48, 600.0],
  ["TopMetal1", 30.08, 800.0], ["TopMetal1", 105.68, 800.0], ["TopMetal1", 181.28, 800.0], ["TopMetal1", 256.88, 800.0], ["TopMetal1", 332.48, 800.0],
  ["TopMetal1", 408.08, 800.0], ["TopMetal1", 483.68, 800.0], ["TopMetal1", 559.28, 800.0], ["TopMetal1", 634.88, 800.0], ["TopMetal1", 710.48, 800.0],
  ["TopMetal1", 786.08, 800.0], ["TopMetal1", 861.68, 800.0], ["TopMetal1", 937.28, 800.0], ["TopMetal1", 1012.88, 800.0], ["TopMetal1", 1088.48, 800.0],
  ["TopMetal1", 1164.08, 800.0], ["TopMetal1", 1239.68, 800.0], ["TopMetal1", 1315.28, 800.0], ["TopMetal1", 1390.88, 800.0], ["TopMetal1", 1466.48, 800.0],
  ["TopMetal1", 1542.08, 800.0], ["TopMetal1", 1617.68, 800.0], ["TopMetal1", 1693.28, 800.0], ["TopMetal1", 1768.88, 800.0], ["TopMetal1", 1844.48, 800.0],
  ["TopMetal1", 1920.08, 800.0], ["TopMetal1", 1995.68, 800.0], ["TopMetal1", 2071.28, 800.0], ["TopMetal1", 2146.88, 800.0], ["TopMetal1", 2222.48, 800.0],
  ["TopMetal1", 30.08, 1000.0], ["TopMetal1", 105.68, 1000.0], ["TopMetal1", 181.28, 1000.0], ["TopMetal1", 256.88, 1000.0], ["TopMetal1", 332.48, 1000.0],
  ["TopMetal1", 408.08, 1000.0], ["TopMetal1", 483.68, 1000.0], ["TopMetal1", 559.28, 1000.0], ["TopMetal1", 634.88, 1000.0], ["TopMetal1", 710.48, 1000.0],
  ["TopMetal1", 786.08, 1000.0], ["TopMetal1", 861.68, 1000.0], ["TopMetal1", 937.28, 1000.0], ["TopMetal1", 1012.88, 1000.0], ["TopMetal1", 1088.48, 1000.0],
  ["TopMetal1", 1164.08, 1000.0], ["TopMetal1", 1239.68, 1000.0], ["TopMetal1", 1315.28, 1000.0], ["TopMetal1", 1390.88, 1000.0], ["TopMetal1", 1466.48, 1000.0],
  ["TopMetal1", 1542.08, 1000.0], ["TopMetal1", 1617.68, 1000.0], ["TopMetal1", 1693.28, 1000.0], ["TopMetal1", 1768.88, 1000.0], ["TopMetal1", 1844.48, 1000.0],
  ["TopMetal1", 1920.08, 1000.0], ["TopMetal1", 1995.68, 1000.0], ["TopMetal1", 2071.28, 1000.0], ["TopMetal1", 2146.88, 1000.0], ["TopMetal1", 2222.48, 1000.0],
  ["TopMetal1", 30.08, 1200.0], ["TopMetal1", 105.68, 1200.0], ["TopMetal1", 181.28, 1200.0], ["TopMetal1", 256.88, 1200.0], ["TopMetal1", 332.48, 1200.0],
  ["TopMetal1", 408.08, 1200.0], ["TopMetal1", 483.68, 1200.0], ["TopMetal1", 559.28, 1200.0], ["TopMetal1", 634.88, 1200.0], ["TopMetal1", 710.48, 1200.0],
  ["TopMetal1", 786.08, 1200.0], ["TopMetal1", 861.68, 1200.0], ["TopMetal1", 937.28, 1200.0], ["TopMetal1", 1012.88, 1200.0], ["TopMetal1", 1088.48, 1200.0],
  ["TopMetal1", 1164.08, 1200.0], ["TopMetal1", 1239.68, 1200.0], ["TopMetal1", 1315.28, 1200.0], ["TopMetal1", 1390.88, 1200.0], ["TopMetal1", 1466.48, 1200.0],
  ["TopMetal1", 1542.08, 1200.0], ["TopMetal1", 1617.68, 1200.0], ["TopMetal1", 1693.28, 1200.0], ["TopMetal1", 1768.88, 1200.0], ["TopMetal1", 1844.48, 1200.0],
  ["TopMetal1", 1920.08, 1200.0], ["TopMetal1", 1995.68, 1200.0], ["TopMetal1", 2071.28, 1200.0], ["TopMetal1", 2146.88, 1200.0], ["TopMetal1", 2222.48, 1200.0],
  ["TopMetal1", 30.08, 1400.0], ["TopMetal1", 105.68, 1400.0], ["TopMetal1", 181.28, 1400.0], ["TopMetal1", 256.88, 1400.0], ["TopMetal1", 332.48, 1400.0],
  ["TopMetal1", 408.08, 1400.0], ["TopMetal1", 483.68, 1400.0], ["TopMetal1", 559.28, 1400.0], ["TopMetal1", 634.88, 1400.0], ["TopMetal1", 710.48, 1400.0],
  ["TopMetal1", 786.08, 1400.0], ["TopMetal1", 861.68, 1400.0], ["TopMetal1", 937.28, 1400.0], ["TopMetal1", 1012.88, 1400.0], ["TopMetal1", 1088.48, 1400.0],
  ["TopMetal1", 1164.08, 1400.0], ["TopMetal1", 1239.68, 1400.0], ["TopMetal1", 1315.28, 1400.0], ["TopMetal1", 1390.88, 1400.0], ["TopMetal1", 1466.48, 1400.0],
  ["TopMetal1", 1542.08, 1400.0], ["TopMetal1", 1617.68, 1400.0], ["TopMetal1", 1693.28, 1400.0], ["TopMetal1", 1768.88, 1400.0], ["TopMetal1", 1844.48, 1400.0],
  ["TopMetal1", 1920.08, 1400.0], ["TopMetal1", 1995.68, 1400.0], ["TopMetal1", 2071.28, 1400.0], ["TopMetal1", 2146.88, 1400.0], ["TopMetal1", 2222.48, 1400.0],
  ["TopMetal1", 30.08, 1600.0], ["TopMetal1", 105.68, 1600.0], ["TopMetal1", 181.28, 1600.0], ["TopMetal1", 256.88, 1600.0], ["TopMetal1", 332.48, 1600.0],
  ["TopMetal1", 408.08, 1600.0], ["TopMetal1", 483.68, 1600.0], ["TopMetal1", 559.28, 1600.0], ["TopMetal1", 634.88, 1600.0], ["TopMetal1", 710.48, 1600.0],
  ["TopMetal1", 786.08, 1600.0], ["TopMetal1", 861.68, 1600.0], ["TopMetal1", 937.28, 1600.0], ["TopMetal1", 1012.88, 1600.0], ["TopMetal1", 1088.48, 1600.0],
  ["TopMetal1", 1164.08, 1600.0], ["TopMetal1", 1239.68, 1600.0], ["TopMetal1", 1315.28, 1600.0], ["TopMetal1", 1390.88, 1600.0], ["TopMetal1", 1466.48, 1600.0],
  ["TopMetal1", 1542.08, 1600.0], ["TopMetal1", 1617.68, 1600.0], ["TopMetal1", 1693.28, 1600.0], ["TopMetal1", 1768.88, 1600.0], ["TopMetal1", 1844.48, 1600.0],
  ["TopMetal1", 1920.08, 1600.0], ["TopMetal1", 1995.68, 1600.0], ["TopMetal1", 2071.28, 1600.0], ["TopMetal1", 2146.88, 1600.0], ["TopMetal1", 2222.48, 1600.0]
]
