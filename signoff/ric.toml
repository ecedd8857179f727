include = "signoff/ric.limits.toml"
design = "design.json"

# A flat block of 75,000 cells takes the tools about three times their usual time
patience = 3

# The flow's variant whose layout is judged: "base" is what make builds
[vars]
variant = "base"

[files]
synth = "build/ric/results/asap7/ric/base/1_2_yosys.v"
odb = "build/ric/results/asap7/ric/$variant/6_final.odb"
gds = "build/ric/results/asap7/ric/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ric_shift.sdc"]

# Scan chain ends, at 40% of their chain's clock in both modes, and every
# port at 40% of the shift period in shift mode
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port is driven by a mid-size buffer and loads one flop input and its wire
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized to its own clock by two flops"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in scan mode the reset pins drive the registers' resets directly, and the tester holds them still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["settings_cdc.settings_request", "settings_cdc.settings_ack", "settings_cdc.cfg_loaded", "settings_cdc.report_request", "settings_cdc.report_ack", "event_cdc.event_request", "event_cdc.event_ack"]
reason = "request and acknowledge levels of the settings, report and event handshakes, each through two flops"

[[crossing]]
scheme = "reset"
from = ["ring_reset.second_stage"]
reason = "the ring's synchronized reset, which the core takes through two flops of its own"

[[crossing]]
scheme = "qualified"
from = ["settings_cdc.settings_commit", "settings_cdc.settings_window", "settings_cdc.settings_mode", "settings_cdc.report_bundle_commit", "settings_cdc.report_bundle_window", "settings_cdc.report_bundle_mode", "settings_cdc.report_bundle_fresh", "event_cdc.snapshot"]
reason = "bundles held steady from before their request rises until it is acknowledged, and captured on the synchronized request's rising edge"

[power]
mode = "func"

# Faults in the grade script. Each command runs one of our checks on the
# finished database in the flow's environment, because make's check targets
# would first redo synthesis onward for a change to the constraints.
[[fault]]
patch = "tests/faults/grade_no_aging.patch"
command = "bash tests/faults/flow_check.sh checks/aging_derate.tcl slow build/ric/results/asap7/ric/$variant/6_final.odb"
says = "AGING DERATE CHECK: FAIL"
needs = ["build/ric/results/asap7/ric/$variant/6_final.odb"]

[[fault]]
patch = "tests/faults/grade_clock_transition.patch"
command = "bash tests/faults/flow_check.sh checks/clock_transition.tcl slow build/ric/results/asap7/ric/$variant/6_final.odb"
says = "CLOCK TRANSITION CHECK: FAIL"
needs = ["build/ric/results/asap7/ric/$variant/6_final.odb"]

[[fault]]
patch = "tests/faults/grade_trunk_m5.patch"
command = "bash tests/faults/flow_check.sh checks/trunk_layers.tcl slow build/ric/results/asap7/ric/$variant/6_final.odb"
says = "TRUNK CHECK: FAIL"
needs = ["build/ric/results/asap7/ric/$variant/6_final.odb"]

[[fault]]
patch = "tests/faults/swapped_stream_pins.patch"
command = "rm -f build/ric/logs/asap7/ric/$variant/check_floorplan_fault.log && make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/design.mk WORK_HOME=$PWD/build/ric FLOW_VARIANT=$variant run RUN_SCRIPT=$PWD/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault CHECK_DESIGN=$PWD/build/ric/results/asap7/ric/$variant/3_3_place_gp.odb"
says = "ports differ from ric_pin_order.txt"
needs = ["build/ric/results/asap7/ric/$variant/3_3_place_gp.odb", "build/ric/results/asap7/ric/$variant/1_synth.odb"]

# Committed hand-off views against the ones make handoff builds
[[rebuilt]]
committed = "views/ric.lef"
built = "build/handoff/ric.lef"

[[rebuilt]]
committed = "views/ric_slow.lib"
built = "build/handoff/ric_slow.lib"

[[rebuilt]]
committed = "views/ric_fast.lib"
built = "build/handoff/ric_fast.lib"

[[rebuilt]]
committed = "views/ric_pin_order.txt"
built = "build/handoff/ric_pin_order.txt"
