include = ["signoff/hornbill_bma.limits.toml", "signoff/hornbill_bma_power.toml"]
design = "design.json"
related_clocks = [["core_clk", "reg_clk"]]

# stage folder, as make's FLOW, and the database that is judged
[vars]
flow = "build/flow"
stage = "6_final"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/6_final.gds"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Synthesis maps every flop to a scan flop with its scan pins tied low, and the chains are stitched after placement. Functional operation holds scan_en and test_mode low."

# response bit 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The register port answers only OKAY and SLVERR, so bit 0 of each response is always 0."

# reset pins
# shift needs no entry of its own, because the command does not search a mode in which every flop shifts
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "The reset pins are asynchronous, and each passes a two-stage synchronizer in every domain that uses it."

# rate-1/3 encode latency, held to the same bound as the specification's encode latency
[[goal]]
figure = "bench_encode13_latency"
max = 7
