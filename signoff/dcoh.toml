include = ["signoff/dcoh.limits.toml", "signoff/dcoh.power.toml", "signoff/dcoh.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/dcoh.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# AHB write data above the widest register field
[[allow]]
what = "unread_input"
names = [
  "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
  "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "no register has a writable field above bit 15 (CNT_CLEAR's 16 clear bits are the widest), so write data bits 31:16 are dropped (DCOH interface, Registers)"
