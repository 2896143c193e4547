include = ["signoff/usb3_adapter.limits.toml", "signoff/usb3_adapter.sources.toml", "build/eco/pnr/frozen.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/usb3_adapter.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# FROZEN RELEASE
# The new cells are placed in gaps with every release cell locked, so the release keeps its places, its clock tree
# and the power grid above the signal layers. The ECO's layout writes the exceptions into the included frozen.toml.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the patch adds registers under their RTL names, which join the clock tree, and removes the release cells that it leaves unread"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit's SRAM model ORs a write into the old word; ours replaces it. The models come from the patched copy of the
# bench, which the design description names too.
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/tb/models/fakeram7_256x34.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { typical = "views/thermal_sensor.lib" }
model = ["build/eco/tb/sensor_stimulus_pkg.sv", "build/eco/tb/models/thermal_sensor_model.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_ring_port.request", "u_ring_node.u_ring_port.core_reset_seen", "u_ring_node.acknowledge", "u_ring_node.core_reset_report"]
reason = "ring handshake: the request and the core reset's acknowledgement into clk, the acknowledge and the core reset report into ring_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_ring_port.request_write", "u_ring_node.u_ring_port.request_address", "u_ring_node.u_ring_port.request_data"]
to = ["u_ring_node.captured_write", "u_ring_node.captured_address", "u_ring_node.captured_data"]
reason = "held while the request is up; captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data", "u_ring_node.response_known"]
to = ["u_ring_node.u_ring_port.response_word", "u_ring_node.u_ring_port.response_status"]
reason = "held while the acknowledge is up; captured on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only its domain's two-flop reset synchroniser"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the patch's registers join a chain ahead of the nearest flop"

# POWER
[power]
workload = "test=workload"

# COVERAGE
[[coverage.exclude]]
module = "header_checker"
text = ["end else if (check_found[2]) begin"]
reason = "a link command at the second start is complete only behind a complete one at the first start: after a DPP of at most 3 bytes the second start lies at byte 9 or later and waits for the next word, so check_found[2] never comes without check_found[1]"

[[coverage.exclude]]
module = "ring_port"
text = ["end else if (~acknowledge_sync) begin"]
reason = "the core drops its acknowledge two core cycles after the request falls, so acknowledge_sync is low about three ring cycles after a finish, while WAITING is entered no sooner than seven ring cycles after it (six response cycles, then the last byte of a new frame)"

# OUTLINE
[[goal]]
figure = "die_width_um"
min = 266.27
max = 266.28

[[goal]]
figure = "die_height_um"
min = 177.38
max = 177.40

# ECO TARGETS
# A functional ECO stays small: the bounds hold its cells, taps and repair buffers to a patch of a few registers.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 10

# The stall sweep of test=retry must run every case and resend no copy after a read has counted its release.
[[goal]]
figure = "bench_stall_cases"
min = 578

[[goal]]
figure = "bench_stall_resent_after_release"
max = 0

# Review rows E1 and E3: every case of two stalled resends runs, and some LRTY shares its word with the resend behind it.
[[goal]]
figure = "bench_two_stalls_cases"
min = 15

[[goal]]
figure = "bench_lrty_follower_shared"
min = 1
