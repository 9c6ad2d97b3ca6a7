# Trapani-TLAS release sign-off: the base RTL and bench with the release patches
include = "signoff/tlas.limits.toml"
name = "tlas"
design = "eco/design.json"
patience = 4

# release 1.1 targets, kept for later releases: power, standard-cell area and a static drop under the
# specification's 3%, so that the parent's grid keeps 1% of the supply
[[goal]]
figure = "power_mw"
max = 205

[[goal]]
figure = "cell_area_um2"
max = 16000

[[goal]]
figure = "ir_drop_pct"
max = 2.0

[files]
synth = "build/tlas_release/synth.v"
def = "build/tlas_release/5_eco.def"
gds = "build/tlas_release/tlas.gds"


# functional mode
[[mode]]
name = "func"
sdc = ["constraints/tlas_func.sdc"]

# scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/tlas_shift.sdc"]

# macros with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# scan data ports in shift mode: the tester windows of the specification's
# shift timing, widened by 0.5 ns for the clock tree, since budgets count from
# the mean clock arrival
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.5, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.5]

# scan stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, so the RTL ties scan_out low"

# lockup latch ahead of the reg_clk flops in chain 7
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch holds chain 7's data for half a cycle where the chain passes from clk flops to the reg_clk flops"

# register byte address
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

# end of scan chain 7
[[crossing]]
scheme = "other"
from = ["u_csr.*"]
to = ["scan_out"]
reason = "chain 7 ends on a reg_clk flop of the register port, and scan_out carries data only in shift mode, where both clocks are one shift clock"

# register port handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level", "u_csr.ack_level"]
reason = "the request level into the core and the acknowledge level back, each into a two-flop synchronizer"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register port reset pin is asserted asynchronously and released through its reset synchronizer"

# core reset into the register port
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the synchronized core reset is released into reg_clk through a second reset synchronizer"

# held register port fields
[[crossing]]
scheme = "qualified"
from = ["u_csr.held_address", "u_csr.held_wdata", "u_csr.held_write"]
reason = "the fields are held while the request level is high, and the core reads them only after its synchronized request"

# held read data
[[crossing]]
scheme = "qualified"
from = ["u_csr.core_rdata"]
to = ["u_csr.reg_rdata"]
reason = "the core holds the read data from its acknowledge on, and reg_clk loads it only after the synchronized acknowledge"

# Faults that the release bench must catch
[[fault]]
name = "release_1_1_rtl"
build = "sh tests/faults/eco_base_rtl.sh"
fails = "bench"

[[fault]]
name = "error_info_keeps_last"
build = "sh tests/faults/eco_rtl_fault.sh tests/faults/eco_last_error.patch"
fails = "bench"

[[fault]]
name = "error_info_ignores_clear"
build = "sh tests/faults/eco_rtl_fault.sh tests/faults/eco_first_error.patch"
fails = "bench"

[[fault]]
name = "release_1_2_rtl"
build = "sh tests/faults/eco_rtl_fault.sh tests/faults/stack_state_at_decode.patch tests/faults/lookup_flag_per_ray.patch tests/faults/reset_in_outputs.patch"
fails = "bench"

[[fault]]
name = "stack_state_at_decode"
build = "sh tests/faults/eco_rtl_fault.sh tests/faults/stack_state_at_decode.patch"
fails = "bench"

[[fault]]
name = "lookup_flag_per_ray"
build = "sh tests/faults/eco_rtl_fault.sh tests/faults/lookup_flag_per_ray.patch"
fails = "bench"

[[fault]]
name = "reset_in_outputs"
build = "sh tests/faults/eco_rtl_fault.sh tests/faults/reset_in_outputs.patch"
fails = "bench"
