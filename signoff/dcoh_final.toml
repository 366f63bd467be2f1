include = ["signoff/dcoh.limits.toml", "signoff/dcoh.power.toml", "signoff/dcoh.common.toml"]
design = "build/final/design.json"
patience = 3

# The final drop's RTL and bench are the base's with the patches of eco/, copied to build/final/src.
[files]
synth = "build/final/synth/dcoh.v"
def = "build/final/layout/final.def"
gds = "build/final/layout/final.gds"

# Same outline and pins as the base revision's routed layout
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final drop lands in the base outline with every pin's layer and position unchanged"

# Victim buffer of the final drop, as its bench reports it. The drop's utilization of about 66% in
# the base outline is held by the project's own check (make final-check-floorplan).
[[goal]]
figure = "bench_victim_entries"
min = 16
max = 16

# AHB write data above the widest register field
[[allow]]
what = "unread_input"
names = [
  "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
  "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "no register of the final revision has a writable field above bit 19 (CNT_CLEAR's 20 clear bits, counters 0 to 19, are the widest), so write data bits 31:20 are dropped (DCOH interface, Registers and Final revision)"
