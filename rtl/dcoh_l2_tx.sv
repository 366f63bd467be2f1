// Fabric egress. A round-robin arbiter takes one fill or grant, back-
// invalidate or forwarded snoop a cycle into a header stage, and a fill's
// line is read from the fill buffer at the same edge. The next edge moves
// header and line into a two-entry skid buffer whose first entry is the
// output register, so l2_tx_ready reaches only that register and every
// ready towards the core comes from flops. The L2's request credits, up to
// three a cycle from the tracker, go back one pulse a cycle.
module dcoh_l2_tx
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64,
  localparam int ENTRY_W = $clog2(TRACKER_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sweep_done,

  // L2 fabric
  output logic                  l2_tx_valid,
  input  logic                  l2_tx_ready,
  output logic [HDR_W-1:0]      l2_tx_hdr,
  output logic [LINE_W-1:0]     l2_tx_data,
  output logic                  l2_req_credit,

  // fills and grants from the tracker
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [3:0]            fill_opcode,
  input  logic [TAG_W-1:0]      fill_tag,
  input  logic [ENTRY_W-1:0]    fill_entry,
  output logic                  fill_done,
  output logic [ENTRY_W-1:0]    fill_done_entry,

  // back-invalidates from the tracker
  input  logic                  binv_valid,
  output logic                  binv_ready,
  input  logic [RSP_LINE_W-1:0] binv_line,
  input  logic [ADDR_W-1:0]     binv_addr,

  // forwarded snoops from snoop control
  input  logic                  fsnp_valid,
  output logic                  fsnp_ready,
  input  logic [3:0]            fsnp_opcode,
  input  logic [RSP_LINE_W-1:0] fsnp_line,
  input  logic [ADDR_W-1:0]     fsnp_addr,

  input  logic [1:0]            credit_return,

  // fill buffer read port
  output logic                  fill_buf_ren,
  output logic [ENTRY_W-1:0]    fill_buf_raddr,
  input  logic [LINE_W-1:0]     fill_buf_rdata
);

  localparam int OWED_W = $clog2(TRACKER_ENTRIES + 1);

  // round robin over fill, back-invalidate and forwarded snoop
  localparam logic [1:0] SOURCE_FILL = 2'd0;
  localparam logic [1:0] SOURCE_BINV = 2'd1;
  localparam logic [1:0] SOURCE_FSNP = 2'd2;

  logic [1:0] last_source;
  logic       accept;
  logic       grant_fill;
  logic       grant_binv;
  logic       grant_fsnp;

  always_comb begin
    grant_fill = 1'b0;
    grant_binv = 1'b0;
    grant_fsnp = 1'b0;
    case (last_source)
      SOURCE_FILL: begin
        if (binv_valid) begin
          grant_binv = 1'b1;
        end else if (fsnp_valid) begin
          grant_fsnp = 1'b1;
        end else begin
          grant_fill = fill_valid;
        end
      end
      SOURCE_BINV: begin
        if (fsnp_valid) begin
          grant_fsnp = 1'b1;
        end else if (fill_valid) begin
          grant_fill = 1'b1;
        end else begin
          grant_binv = binv_valid;
        end
      end
      default: begin
        if (fill_valid) begin
          grant_fill = 1'b1;
        end else if (binv_valid) begin
          grant_binv = 1'b1;
        end else begin
          grant_fsnp = fsnp_valid;
        end
      end
    endcase
  end

  assign fill_ready = accept && grant_fill;
  assign binv_ready = accept && grant_binv;
  assign fsnp_ready = accept && grant_fsnp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_source <= SOURCE_FSNP;
    end else if (fill_ready) begin
      last_source <= SOURCE_FILL;
    end else if (binv_ready) begin
      last_source <= SOURCE_BINV;
    end else if (fsnp_ready) begin
      last_source <= SOURCE_FSNP;
    end
  end

  // granted message
  logic              grant;
  logic [3:0]        grant_opcode;
  logic [TAG_W-1:0]  grant_tag;
  logic [ADDR_W-1:0] grant_addr;

  assign grant = fill_ready || binv_ready || fsnp_ready;

  always_comb begin
    if (grant_fill) begin
      grant_opcode = fill_opcode;
      grant_tag = fill_tag;
      grant_addr = '0;
    end else if (grant_binv) begin
      grant_opcode = F_BINV;
      grant_tag = TAG_W'(binv_line);
      grant_addr = binv_addr;
    end else begin
      grant_opcode = fsnp_opcode;
      grant_tag = TAG_W'(fsnp_line);
      grant_addr = fsnp_addr;
    end
  end

  // a grant carries no line, so only fills read the buffer
  assign fill_buf_ren = fill_ready && fill_opcode != F_GRANT_E;
  assign fill_buf_raddr = fill_entry;

  // header stage; the fill line sits in the read port's output meanwhile
  logic              stage_valid;
  logic [3:0]        stage_opcode;
  logic [TAG_W-1:0]  stage_tag;
  logic [ADDR_W-1:0] stage_addr;
  logic [ENTRY_W-1:0] stage_entry;
  logic              skid_valid;
  logic              stage_moves;

  // The stage moves whenever the skid entry is free, and the read port is
  // not read again before it moves, so the line it waits for stays valid.
  assign stage_moves = stage_valid && !skid_valid;
  assign accept = !stage_valid || !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (accept) begin
      stage_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      stage_opcode <= grant_opcode;
      stage_tag <= grant_tag;
      stage_addr <= grant_addr;
      stage_entry <= fill_entry;
    end
  end

  // skid buffer
  logic [3:0]        skid_opcode;
  logic [TAG_W-1:0]  skid_tag;
  logic [ADDR_W-1:0] skid_addr;
  logic [LINE_W-1:0] skid_data;
  logic [ENTRY_W-1:0] skid_entry;
  logic [3:0]        out_opcode;
  logic [TAG_W-1:0]  out_tag;
  logic [ADDR_W-1:0] out_addr;
  logic [ENTRY_W-1:0] out_entry;
  logic              out_advance;

  // l2_tx_ready reaches only the output register and the skid entry's
  // valid flop
  assign out_advance = !l2_tx_valid || l2_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_advance) begin
      skid_valid <= 1'b0;
    end else if (stage_moves) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid entry copies the stage while it is free, whether or not the
  // output register stalls, so its data flops do not depend on the pin.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_opcode <= stage_opcode;
      skid_tag <= stage_tag;
      skid_addr <= stage_addr;
      skid_data <= fill_buf_rdata;
      skid_entry <= stage_entry;
    end
  end

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_tx_valid <= 1'b0;
    end else if (out_advance) begin
      l2_tx_valid <= skid_valid || stage_valid;
    end
  end
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk) begin
    if (out_advance) begin
      if (skid_valid) begin
        out_opcode <= skid_opcode;
        out_tag <= skid_tag;
        out_addr <= skid_addr;
        out_entry <= skid_entry;
        l2_tx_data <= skid_data;
      end else begin
        out_opcode <= stage_opcode;
        out_tag <= stage_tag;
        out_addr <= stage_addr;
        out_entry <= stage_entry;
        l2_tx_data <= fill_buf_rdata;
      end
    end
  end

  assign l2_tx_hdr = make_hdr(out_opcode, out_tag, out_addr, 1'b0, 1'b0);

  // A fill or grant counts as taken once the L2 has it at the port, because
  // a snoop to the line must not be answered before then. The strobe is
  // registered to keep l2_tx_ready off the tracker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= l2_tx_valid && l2_tx_ready
                   && (out_opcode == F_FILL_S || out_opcode == F_FILL_E || out_opcode == F_GRANT_E);
    end
  end

  always_ff @(posedge clk) begin
    fill_done_entry <= out_entry;
  end

  // request credits owed to the L2
  logic               sweep_seen;
  logic [OWED_W-1:0]  credits_owed;
  logic [OWED_W-1:0]  credits_owed_total;
  logic               credit_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_seen <= 1'b0;
    end else begin
      sweep_seen <= sweep_done;
    end
  end

  assign credits_owed_total = credits_owed + OWED_W'(credit_return)
                              + (sweep_done && !sweep_seen ? OWED_W'(TRACKER_ENTRIES) : '0);
  assign credit_pulse = credits_owed_total != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
    end else begin
      credits_owed <= credits_owed_total - credit_pulse;
    end
  end

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_req_credit <= 1'b0;
    end else begin
      l2_req_credit <= credit_pulse;
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
