package dcoh_pkg;

  // sizes
  localparam int ADDR_W = 46;
  localparam int TAG_W = 8;
  localparam int HDR_W = 128;
  localparam int LINE_W = 512;
  localparam int SNOOP_QUEUE_DEPTH = 8;
  localparam int FWD_ENTRIES = 64;
  localparam int RSP_LINES = 64;
  localparam int RSP_LINE_W = 6;
  localparam int EGRESS_RSP_SLOTS = 8;
  localparam int FILTER_SETS = 256;
  localparam int FILTER_WAYS = 8;
  localparam int FILTER_TAG_W = 37;
  localparam int BANK_SET_W = 9;

  // tables beside the tracker entries
  localparam int EVICT_SLOTS = 2;
  localparam int WRITEBACK_SLOTS = 8;
  localparam int WRITEBACK_SLOT_W = 3;
  localparam logic [7:0] FIRST_WRITEBACK_TAG = 8'd128;
  localparam int REQUEST_QUEUE_DEPTH = 2;
  localparam int EARLY_CREDITS = 3;

  // header fields
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_TAG_LSB = 4;
  localparam int HDR_ADDR_LSB = 12;
  localparam int HDR_DIRTY_BIT = 58;
  localparam int HDR_SHARED_BIT = 59;

  // link virtual channels
  localparam logic [1:0] VC_SNP = 2'd0;
  localparam logic [1:0] VC_REQ = 2'd1;
  localparam logic [1:0] VC_RSP = 2'd2;
  localparam logic [1:0] VC_DAT = 2'd3;

  // host to gateway
  localparam logic [3:0] H_SNP_INV = 4'd1;
  localparam logic [3:0] H_SNP_DATA = 4'd2;
  localparam logic [3:0] H_GO_E = 4'd3;
  localparam logic [3:0] H_WB_ACK = 4'd4;
  localparam logic [3:0] H_DATA_S = 4'd5;
  localparam logic [3:0] H_DATA_E = 4'd6;

  // gateway to host
  localparam logic [3:0] G_RD_SHARED = 4'd1;
  localparam logic [3:0] G_RD_OWN = 4'd2;
  localparam logic [3:0] G_UPGRADE = 4'd3;
  localparam logic [3:0] G_WB = 4'd4;
  localparam logic [3:0] G_RSP_I = 4'd5;
  localparam logic [3:0] G_RSP_S = 4'd6;
  localparam logic [3:0] G_RSP_I_DATA = 4'd7;
  localparam logic [3:0] G_RSP_S_DATA = 4'd8;

  // L2 to gateway
  localparam logic [3:0] L_RD_SHARED = 4'd1;
  localparam logic [3:0] L_RD_OWN = 4'd2;
  localparam logic [3:0] L_UPGRADE = 4'd3;
  localparam logic [3:0] L_EVICT = 4'd4;
  localparam logic [3:0] L_SNP_RSP = 4'd5;
  localparam logic [3:0] L_BINV_ACK = 4'd6;

  // gateway to L2
  localparam logic [3:0] F_FILL_S = 4'd1;
  localparam logic [3:0] F_FILL_E = 4'd2;
  localparam logic [3:0] F_GRANT_E = 4'd3;
  localparam logic [3:0] F_SNP_INV = 4'd4;
  localparam logic [3:0] F_SNP_DATA = 4'd5;
  localparam logic [3:0] F_BINV = 4'd6;

  // host credits returned after the sweep
  localparam int HOST_SNP_CREDITS = SNOOP_QUEUE_DEPTH;
  localparam int HOST_RSP_CREDITS = 4;
  localparam int HOST_DAT_CREDITS = 4;
  localparam int TX_CREDIT_W = 6;

  // event counters
  localparam int EVENTS = 16;
  localparam int EV_SNP_RECEIVED = 0;
  localparam int EV_SNP_ANSWERED = 1;
  localparam int EV_SNP_FORWARDED = 2;
  localparam int EV_SNP_BLOCKED = 3;
  localparam int EV_L2_REQUEST = 4;
  localparam int EV_READ_SENT = 5;
  localparam int EV_UPGRADE_SENT = 6;
  localparam int EV_UPGRADE_AS_READ = 7;
  localparam int EV_FILL = 8;
  localparam int EV_WRITEBACK = 9;
  localparam int EV_BINV = 10;
  localparam int EV_SET_CONFLICT = 11;
  localparam int EV_ECC_CORRECTED = 12;
  localparam int EV_ECC_UNCORRECTABLE = 13;
  localparam int EV_FILTER_STALL = 14;
  localparam int EV_PROTO_ERROR = 15;

  function automatic logic [HDR_W-1:0] make_hdr(input logic [3:0] opcode, input logic [TAG_W-1:0] tag,
                                                input logic [ADDR_W-1:0] addr, input logic dirty,
                                                input logic shared);
    logic [HDR_W-1:0] hdr;
    hdr = '0;
    hdr[HDR_OPCODE_LSB +: 4] = opcode;
    hdr[HDR_TAG_LSB +: TAG_W] = tag;
    hdr[HDR_ADDR_LSB +: ADDR_W] = addr;
    hdr[HDR_DIRTY_BIT] = dirty;
    hdr[HDR_SHARED_BIT] = shared;
    return hdr;
  endfunction

endpackage
