include = "signoff/dpd.limits.toml"
design = "eco/revision/design.json"

[vars]
power_corner = "TT"
layout = "build/dpd_revision"

[files]
synth = "$layout/synth/dpd.v"
def = "$layout/final/dpd.def"
gds = "$layout/final/dpd.gds"

# Release 1.2 is a metal-only ECO on the final layout of release 1.1, with fill
[frozen]
start = "build/dpd_min_conf/final/dpd.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "the edit takes five unused spare gates of release 1.1 and rewires their pins and five pins of the ring node in metal; every cell of 1.1, spares and fill included, keeps its master and place"
except = []

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# patched copy through make eco-source, which applies the ECO's patches over it.
[[fault]]
patch = "tests/faults/chain_count_no_reset.patch"
build = "make eco-source ECO=revision"
command = "make xreset ECO=revision"
says = "XRESET FAIL"

# Hand-off views of release 1.2 kept in the repository, made by make views ECO=revision
[[rebuilt]]
committed = "views/dpd_revision/dpd.lef"
built = "build/dpd_revision/views/dpd.lef"

[[rebuilt]]
committed = "views/dpd_revision/dpd.pins"
built = "build/dpd_revision/views/dpd.pins"

[[rebuilt]]
committed = "views/dpd_revision/dpd_func_*.lib"
built = "build/dpd_revision/views/dpd_func_*.lib"

[[rebuilt]]
committed = "views/dpd_revision/dpd_shift_*.lib"
built = "build/dpd_revision/views/dpd_shift_*.lib"

[[fault]]
patch = "tests/faults/scan_en_untimed.patch"
command = "make scan-enable-report ECO=revision"
says = "scan-enable-report: FAILED"
needs = ["build/dpd_revision/final/dpd.def", "build/dpd_revision/final/dpd.spef"]

[[fault]]
patch = "tests/faults/floor_moves_after_cell.patch"
build = "make eco-source ECO=revision"
fails = "bench"

# Size of the ECO: metal alone, and the nets rerouted as doc/plan.rst derives the bound
[[goal]]
figure = "nets_rerouted"
max = 24

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
