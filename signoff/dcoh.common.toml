# dcoh sign-off settings that both revisions share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Power: the workload run and the package's bumps
[power]
workload = "test=workload"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Constant outputs and unread inputs by specification
[[allow]]
what = "constant_output"
names = [
  "lnk_tx_hdr[60]", "lnk_tx_hdr[61]", "lnk_tx_hdr[62]", "lnk_tx_hdr[63]", "lnk_tx_hdr[64]", "lnk_tx_hdr[65]", "lnk_tx_hdr[66]", "lnk_tx_hdr[67]",
  "lnk_tx_hdr[68]", "lnk_tx_hdr[69]", "lnk_tx_hdr[70]", "lnk_tx_hdr[71]", "lnk_tx_hdr[72]", "lnk_tx_hdr[73]", "lnk_tx_hdr[74]", "lnk_tx_hdr[75]",
  "lnk_tx_hdr[76]", "lnk_tx_hdr[77]", "lnk_tx_hdr[78]", "lnk_tx_hdr[79]", "lnk_tx_hdr[80]", "lnk_tx_hdr[81]", "lnk_tx_hdr[82]", "lnk_tx_hdr[83]",
  "lnk_tx_hdr[84]", "lnk_tx_hdr[85]", "lnk_tx_hdr[86]", "lnk_tx_hdr[87]", "lnk_tx_hdr[88]", "lnk_tx_hdr[89]", "lnk_tx_hdr[90]", "lnk_tx_hdr[91]",
  "lnk_tx_hdr[92]", "lnk_tx_hdr[93]", "lnk_tx_hdr[94]", "lnk_tx_hdr[95]", "lnk_tx_hdr[96]", "lnk_tx_hdr[97]", "lnk_tx_hdr[98]", "lnk_tx_hdr[99]",
  "lnk_tx_hdr[100]", "lnk_tx_hdr[101]", "lnk_tx_hdr[102]", "lnk_tx_hdr[103]", "lnk_tx_hdr[104]", "lnk_tx_hdr[105]", "lnk_tx_hdr[106]", "lnk_tx_hdr[107]",
  "lnk_tx_hdr[108]", "lnk_tx_hdr[109]", "lnk_tx_hdr[110]", "lnk_tx_hdr[111]", "lnk_tx_hdr[112]", "lnk_tx_hdr[113]", "lnk_tx_hdr[114]", "lnk_tx_hdr[115]",
  "lnk_tx_hdr[116]", "lnk_tx_hdr[117]", "lnk_tx_hdr[118]", "lnk_tx_hdr[119]", "lnk_tx_hdr[120]", "lnk_tx_hdr[121]", "lnk_tx_hdr[122]", "lnk_tx_hdr[123]",
  "lnk_tx_hdr[124]", "lnk_tx_hdr[125]", "lnk_tx_hdr[126]", "lnk_tx_hdr[127]", "l2_tx_hdr[60]", "l2_tx_hdr[61]", "l2_tx_hdr[62]", "l2_tx_hdr[63]",
  "l2_tx_hdr[64]", "l2_tx_hdr[65]", "l2_tx_hdr[66]", "l2_tx_hdr[67]", "l2_tx_hdr[68]", "l2_tx_hdr[69]", "l2_tx_hdr[70]", "l2_tx_hdr[71]",
  "l2_tx_hdr[72]", "l2_tx_hdr[73]", "l2_tx_hdr[74]", "l2_tx_hdr[75]", "l2_tx_hdr[76]", "l2_tx_hdr[77]", "l2_tx_hdr[78]", "l2_tx_hdr[79]",
  "l2_tx_hdr[80]", "l2_tx_hdr[81]", "l2_tx_hdr[82]", "l2_tx_hdr[83]", "l2_tx_hdr[84]", "l2_tx_hdr[85]", "l2_tx_hdr[86]", "l2_tx_hdr[87]",
  "l2_tx_hdr[88]", "l2_tx_hdr[89]", "l2_tx_hdr[90]", "l2_tx_hdr[91]", "l2_tx_hdr[92]", "l2_tx_hdr[93]", "l2_tx_hdr[94]", "l2_tx_hdr[95]",
  "l2_tx_hdr[96]", "l2_tx_hdr[97]", "l2_tx_hdr[98]", "l2_tx_hdr[99]", "l2_tx_hdr[100]", "l2_tx_hdr[101]", "l2_tx_hdr[102]", "l2_tx_hdr[103]",
  "l2_tx_hdr[104]", "l2_tx_hdr[105]", "l2_tx_hdr[106]", "l2_tx_hdr[107]", "l2_tx_hdr[108]", "l2_tx_hdr[109]", "l2_tx_hdr[110]", "l2_tx_hdr[111]",
  "l2_tx_hdr[112]", "l2_tx_hdr[113]", "l2_tx_hdr[114]", "l2_tx_hdr[115]", "l2_tx_hdr[116]", "l2_tx_hdr[117]", "l2_tx_hdr[118]", "l2_tx_hdr[119]",
  "l2_tx_hdr[120]", "l2_tx_hdr[121]", "l2_tx_hdr[122]", "l2_tx_hdr[123]", "l2_tx_hdr[124]", "l2_tx_hdr[125]", "l2_tx_hdr[126]", "l2_tx_hdr[127]",
]
reason = "header bits 127:60 are reserved and sent as zero (DCOH interface, Headers)"

[[allow]]
what = "constant_output"
names = ["lnk_tx_hdr[58]", "lnk_tx_hdr[59]"]
reason = "dirty and shared (header bits 58 and 59) are fabric-only fields, so the link header sends them as zero (DCOH interface, Headers)"

[[allow]]
what = "constant_output"
names = ["l2_tx_hdr[58]", "l2_tx_hdr[59]"]
reason = "dirty and shared belong to the L2's own messages, and no gateway-to-L2 message uses them, so they are sent as zero (DCOH interface, Headers and Gateway to L2)"

[[allow]]
what = "unread_input"
names = [
  "lnk_rx_hdr[60]", "lnk_rx_hdr[61]", "lnk_rx_hdr[62]", "lnk_rx_hdr[63]", "lnk_rx_hdr[64]", "lnk_rx_hdr[65]", "lnk_rx_hdr[66]", "lnk_rx_hdr[67]",
  "lnk_rx_hdr[68]", "lnk_rx_hdr[69]", "lnk_rx_hdr[70]", "lnk_rx_hdr[71]", "lnk_rx_hdr[72]", "lnk_rx_hdr[73]", "lnk_rx_hdr[74]", "lnk_rx_hdr[75]",
  "lnk_rx_hdr[76]", "lnk_rx_hdr[77]", "lnk_rx_hdr[78]", "lnk_rx_hdr[79]", "lnk_rx_hdr[80]", "lnk_rx_hdr[81]", "lnk_rx_hdr[82]", "lnk_rx_hdr[83]",
  "lnk_rx_hdr[84]", "lnk_rx_hdr[85]", "lnk_rx_hdr[86]", "lnk_rx_hdr[87]", "lnk_rx_hdr[88]", "lnk_rx_hdr[89]", "lnk_rx_hdr[90]", "lnk_rx_hdr[91]",
  "lnk_rx_hdr[92]", "lnk_rx_hdr[93]", "lnk_rx_hdr[94]", "lnk_rx_hdr[95]", "lnk_rx_hdr[96]", "lnk_rx_hdr[97]", "lnk_rx_hdr[98]", "lnk_rx_hdr[99]",
  "lnk_rx_hdr[100]", "lnk_rx_hdr[101]", "lnk_rx_hdr[102]", "lnk_rx_hdr[103]", "lnk_rx_hdr[104]", "lnk_rx_hdr[105]", "lnk_rx_hdr[106]", "lnk_rx_hdr[107]",
  "lnk_rx_hdr[108]", "lnk_rx_hdr[109]", "lnk_rx_hdr[110]", "lnk_rx_hdr[111]", "lnk_rx_hdr[112]", "lnk_rx_hdr[113]", "lnk_rx_hdr[114]", "lnk_rx_hdr[115]",
  "lnk_rx_hdr[116]", "lnk_rx_hdr[117]", "lnk_rx_hdr[118]", "lnk_rx_hdr[119]", "lnk_rx_hdr[120]", "lnk_rx_hdr[121]", "lnk_rx_hdr[122]", "lnk_rx_hdr[123]",
  "lnk_rx_hdr[124]", "lnk_rx_hdr[125]", "lnk_rx_hdr[126]", "lnk_rx_hdr[127]", "l2_rx_hdr[60]", "l2_rx_hdr[61]", "l2_rx_hdr[62]", "l2_rx_hdr[63]",
  "l2_rx_hdr[64]", "l2_rx_hdr[65]", "l2_rx_hdr[66]", "l2_rx_hdr[67]", "l2_rx_hdr[68]", "l2_rx_hdr[69]", "l2_rx_hdr[70]", "l2_rx_hdr[71]",
  "l2_rx_hdr[72]", "l2_rx_hdr[73]", "l2_rx_hdr[74]", "l2_rx_hdr[75]", "l2_rx_hdr[76]", "l2_rx_hdr[77]", "l2_rx_hdr[78]", "l2_rx_hdr[79]",
  "l2_rx_hdr[80]", "l2_rx_hdr[81]", "l2_rx_hdr[82]", "l2_rx_hdr[83]", "l2_rx_hdr[84]", "l2_rx_hdr[85]", "l2_rx_hdr[86]", "l2_rx_hdr[87]",
  "l2_rx_hdr[88]", "l2_rx_hdr[89]", "l2_rx_hdr[90]", "l2_rx_hdr[91]", "l2_rx_hdr[92]", "l2_rx_hdr[93]", "l2_rx_hdr[94]", "l2_rx_hdr[95]",
  "l2_rx_hdr[96]", "l2_rx_hdr[97]", "l2_rx_hdr[98]", "l2_rx_hdr[99]", "l2_rx_hdr[100]", "l2_rx_hdr[101]", "l2_rx_hdr[102]", "l2_rx_hdr[103]",
  "l2_rx_hdr[104]", "l2_rx_hdr[105]", "l2_rx_hdr[106]", "l2_rx_hdr[107]", "l2_rx_hdr[108]", "l2_rx_hdr[109]", "l2_rx_hdr[110]", "l2_rx_hdr[111]",
  "l2_rx_hdr[112]", "l2_rx_hdr[113]", "l2_rx_hdr[114]", "l2_rx_hdr[115]", "l2_rx_hdr[116]", "l2_rx_hdr[117]", "l2_rx_hdr[118]", "l2_rx_hdr[119]",
  "l2_rx_hdr[120]", "l2_rx_hdr[121]", "l2_rx_hdr[122]", "l2_rx_hdr[123]", "l2_rx_hdr[124]", "l2_rx_hdr[125]", "l2_rx_hdr[126]", "l2_rx_hdr[127]",
]
reason = "header bits 127:60 are reserved and ignored on receipt (DCOH interface, Headers)"

[[allow]]
what = "unread_input"
names = ["lnk_rx_hdr[58]", "lnk_rx_hdr[59]"]
reason = "dirty and shared (header bits 58 and 59) are fabric-only fields and are ignored on the link (DCOH interface, Headers)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize"]
reason = "registers are whole 32-bit words at word addresses, so haddr[1:0] and hsize are ignored (DCOH interface, Registers)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an IDLE or BUSY transfer gets a zero-wait OKAY and every NONSEQ or SEQ transfer is a single-word access, so only htrans[1] is decoded (DCOH interface, Registers)"


# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_bridge.hreadyout"]
modes = ["func"]
reason = "the pin sets the hreadyout port flop asynchronously, because an AHB-Lite slave drives HREADYOUT high in reset (AMBA 3 AHB-Lite Protocol Specification, section Reset); no synchronizer is needed because a master samples no transfer at the first hclk edge after the pin rises, so the flop loads 1 at that edge whether or not it has left its set (bench reset_ahb checks both at every release)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.acknowledge"]
reason = "four-phase handshake of the AHB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.cross_addr", "u_ahb_bridge.cross_write", "u_ahb_bridge.cross_wdata", "u_ahb_bridge.cross_rdata"]
reason = "held stable from before the request rises until after the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.held_n"]
reason = "the main domain's synchronized reset is data to the AHB side, which takes it through a two-flop synchronizer as its main-in-reset flag, so every hclk flop sees the flag change at the same hclk edge; the minimum low time of rst_n allows for the synchronizer's edges (DCOH specification, Reset lengths)"
