include = "signoff/germander_pa.limits.toml"
design = "designs/germander_pa.json"

# the flat top holds about 216,000 cells, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/germander_pa/synth.v"
odb = "build/germander_pa/final.odb"
gds = "build/germander_pa/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "pa_slice"
lef = "build/pa_slice/views/pa_slice.lef"
gds = "build/pa_slice/final.gds"
lib = { slow = "build/pa_slice/views/pa_slice_slow.lib", typical = "build/pa_slice/views/pa_slice_typical.lib", fast = "build/pa_slice/views/pa_slice_fast.lib" }

[[macro]]
name = "pa_reorder"
lef = "build/pa_reorder/views/pa_reorder.lef"
gds = "build/pa_reorder/final.gds"
lib = { slow = "build/pa_reorder/views/pa_reorder_slow.lib", typical = "build/pa_reorder/views/pa_reorder_typical.lib", fast = "build/pa_reorder/views/pa_reorder_fast.lib" }

# the register map decodes PADDR[7:2], and its widest writable field has seven bits
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave starts a transfer on PSEL in its idle state and holds the address and data then, so PENABLE adds nothing; registers are word-aligned, and WINDOW_LIMIT, the widest writable field, has seven bits, so PADDR[1:0] and PWDATA[31:7] are not read"

[[mode]]
name = "func"
sdc = ["constraints/germander_pa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/germander_pa_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis and are stitched after placement; each top chain ends on a partition's scan input, which the partition reads only while shifting, so those pins are held at 0 as scan_en is"

# budgets that the specification leaves to the implementation
# the APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["apb_request_inverted_reg", "apb_acknowledge_inverted_reg", "core_active_inverted_reg"]
reason = "request, acknowledge and core reset state each cross as one register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb_held_address[*]_inverted_reg", "apb_held_data[*]_inverted_reg", "apb_held_write_inverted_reg"]
reason = "the APB slave holds the access from the request until the acknowledge returns, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_read_data[*]_inverted_reg"]
to = ["apb_prdata[*]_inverted_reg"]
reason = "the core holds the read data while the acknowledge is high, and the APB slave captures it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1_reg", "u_core_reset.u_sync.stage2_reg"]
reason = "the core reset is asserted at once and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_slave.u_reset_sync.stage1_reg", "u_apb_slave.u_reset_sync.stage2_reg"]
reason = "the APB reset is asserted at once and released through its two-flop synchronizer"

[[timing.port]]
name = "setup*_ready"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ret*_ready"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "desc_ready"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name = "setup*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "ret*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# bump feed points, printed by flow/bump_sources.tcl from the top's power grid (generated)
[power]
sources.VDD = [["M9", 30.096, 17.704], ["M9", 30.096, 21.704], ["M9", 30.096, 25.704], ["M9", 30.096, 29.704], ["M9", 30.096, 33.704], ["M9", 116.496, 17.704], ["M9", 116.496, 21.704], ["M9", 116.496, 25.704], ["M9", 116.496, 29.704], ["M9", 116.496, 33.704], ["M9", 202.896, 17.704], ["M9", 202.896, 21.704], ["M9", 202.896, 25.704], ["M9", 202.896, 29.704], ["M9", 202.896, 33.704], ["M9", 289.296, 17.704], ["M9", 289.296, 21.704], ["M9", 289.296, 25.704], ["M9", 289.296, 29.704], ["M9", 289.296, 33.704], ["M9", 375.696, 17.704], ["M9", 375.696, 21.704], ["M9", 375.696, 25.704], ["M9", 375.696, 29.704], ["M9", 375.696, 33.704], ["M9", 462.096, 17.704], ["M9", 462.096, 21.704], ["M9", 462.096, 25.704], ["M9", 462.096, 29.704], ["M9", 462.096, 33.704], ["M9", 73.296, 69.112], ["M9", 73.296, 73.112], ["M9", 73.296, 77.112], ["M9", 73.296, 81.112], ["M9", 73.296, 85.112], ["M9", 159.696, 69.112], ["M9", 159.696, 73.112], ["M9", 159.696, 77.112], ["M9", 159.696, 81.112], ["M9", 159.696, 85.112], ["M9", 246.096, 69.112], ["M9", 246.096, 73.112], ["M9", 246.096, 77.112], ["M9", 246.096, 81.112], ["M9", 246.096, 85.112], ["M9", 332.496, 69.112], ["M9", 332.496, 73.112], ["M9", 332.496, 77.112], ["M9", 332.496, 81.112], ["M9", 332.496, 85.112], ["M9", 418.896, 69.112], ["M9", 418.896, 73.112], ["M9", 418.896, 77.112], ["M9", 418.896, 81.112], ["M9", 418.896, 85.112], ["M9", 505.296, 69.112], ["M9", 505.296, 73.112], ["M9", 505.296, 77.112], ["M9", 505.296, 81.112], ["M9", 505.296, 85.112], ["M9", 30.096, 120.520], ["M9", 30.096, 124.520], ["M9", 30.096, 128.520], ["M9", 30.096, 132.520], ["M9", 30.096, 136.520], ["M9", 116.496, 120.520], ["M9", 116.496, 124.520], ["M9", 116.496, 128.520], ["M9", 116.496, 132.520], ["M9", 116.496, 136.520], ["M9", 202.896, 120.520], ["M9", 202.896, 124.520], ["M9", 202.896, 128.520], ["M9", 202.896, 132.520], ["M9", 202.896, 136.520], ["M9", 289.296, 120.520], ["M9", 289.296, 124.520], ["M9", 289.296, 128.520], ["M9", 289.296, 132.520], ["M9", 289.296, 136.520], ["M9", 375.696, 120.520], ["M9", 375.696, 124.520], ["M9", 375.696, 128.520], ["M9", 375.696, 132.520], ["M9", 375.696, 136.520], ["M9", 462.096, 120.520], ["M9", 462.096, 124.520], ["M9", 462.096, 128.520], ["M9", 462.096, 132.520], ["M9", 462.096, 136.520], ["M9", 73.296, 171.928], ["M9", 73.296, 175.928], ["M9", 73.296, 179.928], ["M9", 73.296, 183.928], ["M9", 73.296, 187.928], ["M9", 159.696, 171.928], ["M9", 159.696, 175.928], ["M9", 159.696, 179.928], ["M9", 159.696, 183.928], ["M9", 159.696, 187.928], ["M9", 246.096, 171.928], ["M9", 246.096, 175.928], ["M9", 246.096, 179.928], ["M9", 246.096, 183.928], ["M9", 246.096, 187.928], ["M9", 332.496, 171.928], ["M9", 332.496, 175.928], ["M9", 332.496, 179.928], ["M9", 332.496, 183.928], ["M9", 332.496, 187.928], ["M9", 418.896, 171.928], ["M9", 418.896, 175.928], ["M9", 418.896, 179.928], ["M9", 418.896, 183.928], ["M9", 418.896, 187.928], ["M9", 505.296, 171.928], ["M9", 505.296, 175.928], ["M9", 505.296, 179.928], ["M9", 505.296, 183.928], ["M9", 505.296, 187.928], ["M9", 30.096, 223.336], ["M9", 30.096, 227.336], ["M9", 30.096, 231.336], ["M9", 30.096, 235.336], ["M9", 30.096, 239.336], ["M9", 116.496, 223.336], ["M9", 116.496, 227.336], ["M9", 116.496, 231.336], ["M9", 116.496, 235.336], ["M9", 116.496, 239.336], ["M9", 202.896, 223.336], ["M9", 202.896, 227.336], ["M9", 202.896, 231.336], ["M9", 202.896, 235.336], ["M9", 202.896, 239.336], ["M9", 289.296, 223.336], ["M9", 289.296, 227.336], ["M9", 289.296, 231.336], ["M9", 289.296, 235.336], ["M9", 289.296, 239.336], ["M9", 375.696, 223.336], ["M9", 375.696, 227.336], ["M9", 375.696, 231.336], ["M9", 375.696, 235.336], ["M9", 375.696, 239.336], ["M9", 462.096, 223.336], ["M9", 462.096, 227.336], ["M9", 462.096, 231.336], ["M9", 462.096, 235.336], ["M9", 462.096, 239.336]]
sources.VSS = [["M9", 70.096, 17.704], ["M9", 70.096, 21.704], ["M9", 70.096, 25.704], ["M9", 70.096, 29.704], ["M9", 70.096, 33.704], ["M9", 156.496, 17.704], ["M9", 156.496, 21.704], ["M9", 156.496, 25.704], ["M9", 156.496, 29.704], ["M9", 156.496, 33.704], ["M9", 242.896, 17.704], ["M9", 242.896, 21.704], ["M9", 242.896, 25.704], ["M9", 242.896, 29.704], ["M9", 242.896, 33.704], ["M9", 329.296, 17.704], ["M9", 329.296, 21.704], ["M9", 329.296, 25.704], ["M9", 329.296, 29.704], ["M9", 329.296, 33.704], ["M9", 415.696, 17.704], ["M9", 415.696, 21.704], ["M9", 415.696, 25.704], ["M9", 415.696, 29.704], ["M9", 415.696, 33.704], ["M9", 502.096, 17.704], ["M9", 502.096, 21.704], ["M9", 502.096, 25.704], ["M9", 502.096, 29.704], ["M9", 502.096, 33.704], ["M9", 26.896, 69.112], ["M9", 26.896, 73.112], ["M9", 26.896, 77.112], ["M9", 26.896, 81.112], ["M9", 26.896, 85.112], ["M9", 113.296, 69.112], ["M9", 113.296, 73.112], ["M9", 113.296, 77.112], ["M9", 113.296, 81.112], ["M9", 113.296, 85.112], ["M9", 199.696, 69.112], ["M9", 199.696, 73.112], ["M9", 199.696, 77.112], ["M9", 199.696, 81.112], ["M9", 199.696, 85.112], ["M9", 286.096, 69.112], ["M9", 286.096, 73.112], ["M9", 286.096, 77.112], ["M9", 286.096, 81.112], ["M9", 286.096, 85.112], ["M9", 372.496, 69.112], ["M9", 372.496, 73.112], ["M9", 372.496, 77.112], ["M9", 372.496, 81.112], ["M9", 372.496, 85.112], ["M9", 458.896, 69.112], ["M9", 458.896, 73.112], ["M9", 458.896, 77.112], ["M9", 458.896, 81.112], ["M9", 458.896, 85.112], ["M9", 70.096, 120.520], ["M9", 70.096, 124.520], ["M9", 70.096, 128.520], ["M9", 70.096, 132.520], ["M9", 70.096, 136.520], ["M9", 156.496, 120.520], ["M9", 156.496, 124.520], ["M9", 156.496, 128.520], ["M9", 156.496, 132.520], ["M9", 156.496, 136.520], ["M9", 242.896, 120.520], ["M9", 242.896, 124.520], ["M9", 242.896, 128.520], ["M9", 242.896, 132.520], ["M9", 242.896, 136.520], ["M9", 329.296, 120.520], ["M9", 329.296, 124.520], ["M9", 329.296, 128.520], ["M9", 329.296, 132.520], ["M9", 329.296, 136.520], ["M9", 415.696, 120.520], ["M9", 415.696, 124.520], ["M9", 415.696, 128.520], ["M9", 415.696, 132.520], ["M9", 415.696, 136.520], ["M9", 502.096, 120.520], ["M9", 502.096, 124.520], ["M9", 502.096, 128.520], ["M9", 502.096, 132.520], ["M9", 502.096, 136.520], ["M9", 26.896, 171.928], ["M9", 26.896, 175.928], ["M9", 26.896, 179.928], ["M9", 26.896, 183.928], ["M9", 26.896, 187.928], ["M9", 113.296, 171.928], ["M9", 113.296, 175.928], ["M9", 113.296, 179.928], ["M9", 113.296, 183.928], ["M9", 113.296, 187.928], ["M9", 199.696, 171.928], ["M9", 199.696, 175.928], ["M9", 199.696, 179.928], ["M9", 199.696, 183.928], ["M9", 199.696, 187.928], ["M9", 286.096, 171.928], ["M9", 286.096, 175.928], ["M9", 286.096, 179.928], ["M9", 286.096, 183.928], ["M9", 286.096, 187.928], ["M9", 372.496, 171.928], ["M9", 372.496, 175.928], ["M9", 372.496, 179.928], ["M9", 372.496, 183.928], ["M9", 372.496, 187.928], ["M9", 458.896, 171.928], ["M9", 458.896, 175.928], ["M9", 458.896, 179.928], ["M9", 458.896, 183.928], ["M9", 458.896, 187.928], ["M9", 70.096, 223.336], ["M9", 70.096, 227.336], ["M9", 70.096, 231.336], ["M9", 70.096, 235.336], ["M9", 70.096, 239.336], ["M9", 156.496, 223.336], ["M9", 156.496, 227.336], ["M9", 156.496, 231.336], ["M9", 156.496, 235.336], ["M9", 156.496, 239.336], ["M9", 242.896, 223.336], ["M9", 242.896, 227.336], ["M9", 242.896, 231.336], ["M9", 242.896, 235.336], ["M9", 242.896, 239.336], ["M9", 329.296, 223.336], ["M9", 329.296, 227.336], ["M9", 329.296, 231.336], ["M9", 329.296, 235.336], ["M9", 329.296, 239.336], ["M9", 415.696, 223.336], ["M9", 415.696, 227.336], ["M9", 415.696, 231.336], ["M9", 415.696, 235.336], ["M9", 415.696, 239.336], ["M9", 502.096, 223.336], ["M9", 502.096, 227.336], ["M9", 502.096, 231.336], ["M9", 502.096, 235.336], ["M9", 502.096, 239.336]]
