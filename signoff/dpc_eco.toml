include = ["signoff/dpc.limits.toml", "signoff/dpc_power.toml"]
# Release 1.1's function: the frozen RTL and bench with the patches of
# eco/high_water and eco/errata applied by make, synthesized and laid out
# anew in the slot of release 1.1.
design = "build/eco/high_water/src/design.json"

[files]
synth = "build/dpc_eco/synth.v"
def = "build/dpc_eco/final.def"
gds = "build/dpc_eco/final.gds"

# FROZEN
# The layout drops into the slot of release 1.1: the same outline, pins and
# pin order, and the same TopMetal1 straps, where the chip's TopMetal2 feeds
# the grid. The start is the 1.1-base layout of the same build.
[frozen]
start = "build/dpc/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# PLATFORM
# The layout is built on the kit's own technology LEF, whose Metal5 to TopMetal1
# via rule (viaTop1Array) and TopMetal1 spacing table the flow's copy lacks.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# DECKS
# Above 10,000 cells a release runs the main rules only. The extra rules run
# once on this layout in a folder of their own (make drc-extra-rules).
[decks]
extra_rules = false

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

# The mark's snapshot copy, synthesized from the changed RTL.
[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_high_water"]
to = ["u_ring.segment"]
reason = "snapshot copy of the high-water mark, loaded with the counter snapshot and held until the request drops, and loaded into segment bits 12:9 only on the synchronized acknowledge"

# SCAN CELLS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# FAULTS
[[fault]]
patch = "tests/faults/extra_record_stage.patch"
build = "make eco-sources"
fails = "bench"
