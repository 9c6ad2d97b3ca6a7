# Trapani-TLAS release 1.2 sign-off: the functional ECO on release 1.1
include = "signoff/tlas.limits.toml"
name = "tlas"
design = "eco/design.json"
patience = 4

# release 1.1 targets, kept for release 1.2: power, standard-cell area and a static drop under the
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
synth = "build/tlas_eco/synth.v"
def = "build/tlas_eco/5_eco.def"
gds = "build/tlas_eco/tlas.gds"

# The ECO keeps release 1.1's ports, pins, outline, placement and clock tree.
# Placement excepts the base cells that the patch takes out of the read data
# and status logic; the clock tree excepts the new sinks and the new gate.
[frozen]
start = "build/tlas/5_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # base cells that the patch removes: the old read data cones of ID bits 0
  # and 1 and of the bits that ERROR_INFO adds (2, 8 to 13 and 31), left
  # without a load once the read data register takes the new cones
  "_072062_",
  "_072063_",
  "_072064_",
  "_072065_",
  "_072066_",
  "_072069_",
  "_072070_",
  "_072071_",
  "_072072_",
  "_072073_",
  "_072076_",
  "_072077_",
  "_072078_",
  "_072079_",
  "_072080_",
  "_072083_",
  "_072084_",
  "_072085_",
  "_072086_",
  "_072087_",
  "_072090_",
  "_072091_",
  "_072092_",
  "_086149_",
  "_086640_",
  "_086641_",
  "_086642_",
  "_086643_",
  "_086644_",
  "_086645_",
  "_086646_",
  "_086647_",
  "_086648_",
  "_086649_",
  "_086650_",
  "_086651_",
  "_086652_",
  "_086653_",
  "_086654_",
  "_086655_",
  "_086656_",
  "_086657_",
  "_086658_",
  "_086659_",
  "_086660_",
  "_086661_",
  "_086662_",
  "_086683_",
  "_086684_",
  "_086685_",
  "_086686_",
  "_086687_",
  "_086688_",
  "_086689_",
  "_086690_",
  "_086691_",
  "_086692_",
  "_086693_",
  "_086694_",
  "_086695_",
  "_086696_",
  "_086864_",
  "_086865_",
  "_086866_",
  "_086867_",
  "_086869_",
  "_086870_",
  "_099515_",
  "_099516_",
  "_099517_",
  "rebuffer7494",
  # flops that the patch adds: ERROR_INFO's kinds and ray, and each kind's
  # ray beside its error flag, all scanned
  "u_csr.error_info_kinds[0]$_SDFF_PP0_",
  "u_csr.error_info_kinds[1]$_SDFF_PP0_",
  "u_csr.error_info_kinds[2]$_SDFF_PP0_",
  "u_csr.error_info_ray[0]$_SDFF_PP0_",
  "u_csr.error_info_ray[1]$_SDFF_PP0_",
  "u_csr.error_info_ray[2]$_SDFF_PP0_",
  "u_csr.error_info_ray[3]$_SDFF_PP0_",
  "u_csr.error_info_ray[4]$_SDFF_PP0_",
  "u_csr.error_info_ray[5]$_SDFF_PP0_",
  "u_csr.flagged_rays[0]$_DFF_P_",
  "u_csr.flagged_rays[10]$_DFF_P_",
  "u_csr.flagged_rays[11]$_DFF_P_",
  "u_csr.flagged_rays[12]$_DFF_P_",
  "u_csr.flagged_rays[13]$_DFF_P_",
  "u_csr.flagged_rays[14]$_DFF_P_",
  "u_csr.flagged_rays[15]$_DFF_P_",
  "u_csr.flagged_rays[16]$_DFF_P_",
  "u_csr.flagged_rays[17]$_DFF_P_",
  "u_csr.flagged_rays[1]$_DFF_P_",
  "u_csr.flagged_rays[2]$_DFF_P_",
  "u_csr.flagged_rays[3]$_DFF_P_",
  "u_csr.flagged_rays[4]$_DFF_P_",
  "u_csr.flagged_rays[5]$_DFF_P_",
  "u_csr.flagged_rays[6]$_DFF_P_",
  "u_csr.flagged_rays[7]$_DFF_P_",
  "u_csr.flagged_rays[8]$_DFF_P_",
  "u_csr.flagged_rays[9]$_DFF_P_",
  # the clock gate of ERROR_INFO, its test enable on scan_en
  "u_csr.u_error_info_gate.u_icg",
]
reason = "release 1.2 adds ERROR_INFO by a functional ECO: the listed base cells drove only the old read data cones that the new cones replace, and the listed flops and clock gate are the new register, its clock gate and the error kinds' ray registers"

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

# Faults that the release 1.2 bench must catch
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
