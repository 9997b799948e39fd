# ----------------------------------------------------------------------------
# rcp_b3.toml : sign-off configuration of revision B3
# ----------------------------------------------------------------------------
# The feed points stand where the chip's TopMetal2 straps cross the block's
# TopMetal1 straps, as the integration notes assume
include  = ["signoff/rcp_b.limits.toml", "signoff/rcp_sources.toml", "signoff/rcp_b3_except.toml"]
design   = "build/rev1/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# The patched copy's design and bench, revision A's synthesis with the
# patch's cones from the new synthesis (make equivalence-rev1 proves it equal
# to the patched RTL), and the layout of the power-recovery ECO on revision
# B2's final layout
[files]
synth = "build/rev1/patched_synth.v"
def   = "build/rcp_b3/final.def"
gds   = "build/rcp_b3/final.gds"

# ----------------------------------------------------------------------------
# Frozen against revision B2
# ----------------------------------------------------------------------------
[frozen]
start  = "build/rcp_b2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
reason = "the ECO only gives clock-tree drivers smaller sizes in their places (record rev3-eco)"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rcp_func.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/rcp_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bench's workload at revision B's core period; the bench takes the
# period from its period_ns plusarg (8.333 ns without it)
[power]
workload = "test=workload +period_ns=8.0"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra DRC rules took 9,722 s on this 7 mm2 die (run drc-extra-17j
# on final-17, 0 markers), so whole runs leave them out, as a release run
# does; make drc-extra runs drc alone with them on revision A
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched in the layout; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another, open while the launching clock is low"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest.u_fifo.write_gray", "u_ingest.u_fifo.read_gray"]
reason = "Gray pointers of the ingest FIFO, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge", "u_ring.core_ready", "u_ring.ring_stopped"]
reason = "request and acknowledge toggles and the halves' status levels of the ring handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_rx_n", "rst_ring_n"]
to     = ["u_rst_core.stage1", "u_rst_core.stage2", "u_rst_rx.stage1", "u_rst_rx.stage2", "u_rst_ring.stage1", "u_rst_ring.stage2"]
modes  = ["func"]
reason = "each reset port is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ingest.u_fifo.core_ready", "u_ingest.u_fifo.rx_out_of_reset", "u_ring.ring_out_of_reset"]
modes  = ["func"]
reason = "a half's out-of-reset level, which the other half of the FIFO or ring handshake takes through a synchronizer before it leaves reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ingest.u_fifo.memory"]
reason = "FIFO words, read by the core only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.header", "u_ring.data_shift"]
reason = "request of the ring, held stable until the answer and taken by the core behind the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.answer"]
reason = "answer data, held stable and taken by the ring behind the synchronized acknowledge toggle"

# ----------------------------------------------------------------------------
# Budget of the ECO
# ----------------------------------------------------------------------------
# 0.1% of revision B2's instances other than fill (make eco-check-b3); B's
# own rules against A (2%, no new flop) are checked by make eco-check-b3
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 151

# ----------------------------------------------------------------------------
# Power goal of the ECO
# ----------------------------------------------------------------------------
# The workload's power at the typical corner at least 5% below revision
# B2's 77.6 mW (specification, section 15)
[[goal]]
figure = "power_mw"
max    = 73.7
