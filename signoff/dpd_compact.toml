# The compact build: the low-power build's function laid out anew at 1.1 GHz in a lower outline of the same width
include = "signoff/dpd_compact.limits.toml"
design = "grade/compact/design.json"

[vars]
power_corner = "TT"
layout = "build/dpd_compact"

[files]
synth = "$layout/synth/dpd.v"
def = "$layout/final/dpd.def"
gds = "$layout/final/dpd.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Both modes check hold on the cell SRAMs' write data one cycle early, by a setting that no release sets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DPD_CELL_WD_HOLD = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DPD_CELL_WD_HOLD = "1" }

# The drop limit holds at SS and FF too: run power,ir with -D power_corner=SS and FF
[power]
corner = "$power_corner"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "the engine reset pin is asynchronous and is sampled by its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["chain_rst_n"]
to = ["u_chain_reset.stage1"]
reason = "the chain reset pin is asynchronous and is sampled by its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
reason = "the ring reset pin is asynchronous and is sampled by its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snapshot_request", "u_cdc.status_request", "u_ring.snapshot_ack", "u_ring.status_ack"]
reason = "four-phase request and acknowledge levels of the snapshot and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_enable", "u_ring.transfer_copy_id", "u_ring.transfer_gain", "u_ring.transfer_shift",
        "u_ring.transfer_floor", "u_ring.transfer_min_conf", "u_ring.transfer_rect", "u_ring.transfer_tag"]
reason = "the transfer bank is held while the node's acknowledge is high, and the engine loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_data"]
reason = "the status hold register is held while the engine's request is high, and the node takes it only on the synchronized request"

# Own checks, each shown to fail on a planted fault. A fault in rtl/ reaches the
# build's copy through make eco-source, which copies release 1.3's patched sources and applies the build's patches.
[[fault]]
patch = "tests/faults/chain_count_no_reset.patch"
build = "make eco-source GRADE=compact"
command = "make xreset GRADE=compact"
says = "XRESET FAIL"

# Hand-off views of the compact build kept in the repository, made by make views GRADE=compact
[[rebuilt]]
committed = "views/dpd_compact/dpd.lef"
built = "build/dpd_compact/views/dpd.lef"

[[rebuilt]]
committed = "views/dpd_compact/dpd.pins"
built = "build/dpd_compact/views/dpd.pins"

[[rebuilt]]
committed = "views/dpd_compact/dpd_func_*.lib"
built = "build/dpd_compact/views/dpd_func_*.lib"

[[rebuilt]]
committed = "views/dpd_compact/dpd_shift_*.lib"
built = "build/dpd_compact/views/dpd_shift_*.lib"

[[fault]]
patch = "tests/faults/scan_en_untimed.patch"
command = "make scan-enable-report GRADE=compact"
says = "scan-enable-report: FAILED"
needs = ["build/dpd_compact/final/dpd.def", "build/dpd_compact/final/dpd.spef"]

[[fault]]
patch = "tests/faults/floor_moves_after_cell.patch"
build = "make eco-source GRADE=compact"
fails = "bench"
