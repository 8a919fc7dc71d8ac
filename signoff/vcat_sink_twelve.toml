include = "signoff/vcat_sink_twelve.limits.toml"
design = "design_twelve.json"
# The testbench's simulator build took 52 to over 60 minutes on a loaded machine,
# against the 60-minute time-out of a build.
patience = 2

[files]
synth = "build/twelve/synth/vcat_sink_twelve.v"
def = "build/twelve/flow/results/6_final.def"
gds = "build/twelve/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcat_sink_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcat_sink_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the sixteen chains are stitched after the first placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["sb_vcoh[0]", "sb_vcoh[1]", "sb_vcoh[2]", "sb_vcoh[3]", "sb_vcoh[4]", "sb_vcoh[5]", "sb_vcoh[6]", "sb_vcoh[7]", "sb_vcoh[8]", "sb_vcoh[9]", "sb_vcoh[10]", "sb_vcoh[11]", "sb_vcoh[12]", "sb_vcoh[13]", "sb_vcoh[14]", "sb_vcoh[15]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "VCOH2 and VCOH3 carry no field that the sink uses, and registers sit at word addresses, so the byte-lane address bits are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.clear_stage"]
reason = "the core reset asserts asynchronously into its own reset synchronizer only"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.clear_stage"]
reason = "the APB reset asserts asynchronously into its own reset synchronizer only"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_apb.acknowledge_toggle", "u_regs.irq_core", "u_apb_reset_sync.retime_stage", "u_core_reset_sync.retime_stage"]
reason = "the APB request and acknowledge toggles, the interrupt level and each domain's reset state are level signals that change at most once per handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_q", "u_apb.wdata_q", "u_apb.write_q"]
reason = "address, write data and direction are held in pclk from the request toggle until the acknowledge returns, and the core side takes them only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rdata_held", "u_apb.error_held"]
reason = "read data and the error flag are held in core_clk from the acknowledge toggle until the next request, and the APB side takes them only on the synchronized acknowledge toggle"

# Bumps at a 50 um pitch for each rail, VDD and VSS interleaved, on the centre
# lines of the M9 straps (VDD at x = 10.44 + 25n um, VSS at x = 7.24 + 25n um).
# The twelve-member outline takes a further VSS column and row.
[power]
sources.VDD = [
  ["M9", 10.44, 25.0], ["M9", 60.44, 25.0], ["M9", 110.44, 25.0], ["M9", 160.44, 25.0],
  ["M9", 210.44, 25.0], ["M9", 260.44, 25.0], ["M9", 310.44, 25.0], ["M9", 360.44, 25.0],
  ["M9", 10.44, 75.0], ["M9", 60.44, 75.0], ["M9", 110.44, 75.0], ["M9", 160.44, 75.0],
  ["M9", 210.44, 75.0], ["M9", 260.44, 75.0], ["M9", 310.44, 75.0], ["M9", 360.44, 75.0],
  ["M9", 10.44, 125.0], ["M9", 60.44, 125.0], ["M9", 110.44, 125.0], ["M9", 160.44, 125.0],
  ["M9", 210.44, 125.0], ["M9", 260.44, 125.0], ["M9", 310.44, 125.0], ["M9", 360.44, 125.0],
  ["M9", 10.44, 175.0], ["M9", 60.44, 175.0], ["M9", 110.44, 175.0], ["M9", 160.44, 175.0],
  ["M9", 210.44, 175.0], ["M9", 260.44, 175.0], ["M9", 310.44, 175.0], ["M9", 360.44, 175.0],
  ["M9", 10.44, 225.0], ["M9", 60.44, 225.0], ["M9", 110.44, 225.0], ["M9", 160.44, 225.0],
  ["M9", 210.44, 225.0], ["M9", 260.44, 225.0], ["M9", 310.44, 225.0], ["M9", 360.44, 225.0]
]
sources.VSS = [
  ["M9", 32.24, 50.0], ["M9", 82.24, 50.0], ["M9", 132.24, 50.0], ["M9", 182.24, 50.0],
  ["M9", 232.24, 50.0], ["M9", 282.24, 50.0], ["M9", 332.24, 50.0], ["M9", 382.24, 50.0],
  ["M9", 32.24, 100.0], ["M9", 82.24, 100.0], ["M9", 132.24, 100.0], ["M9", 182.24, 100.0],
  ["M9", 232.24, 100.0], ["M9", 282.24, 100.0], ["M9", 332.24, 100.0], ["M9", 382.24, 100.0],
  ["M9", 32.24, 150.0], ["M9", 82.24, 150.0], ["M9", 132.24, 150.0], ["M9", 182.24, 150.0],
  ["M9", 232.24, 150.0], ["M9", 282.24, 150.0], ["M9", 332.24, 150.0], ["M9", 382.24, 150.0],
  ["M9", 32.24, 200.0], ["M9", 82.24, 200.0], ["M9", 132.24, 200.0], ["M9", 182.24, 200.0],
  ["M9", 232.24, 200.0], ["M9", 282.24, 200.0], ["M9", 332.24, 200.0], ["M9", 382.24, 200.0],
  ["M9", 32.24, 250.0], ["M9", 82.24, 250.0], ["M9", 132.24, 250.0], ["M9", 182.24, 250.0],
  ["M9", 232.24, 250.0], ["M9", 282.24, 250.0], ["M9", 332.24, 250.0], ["M9", 382.24, 250.0]
]
