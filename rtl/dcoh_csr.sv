// Configuration and status registers with the twenty event counters, on the
// main clock. The AHB bridge reaches them through a one-cycle request: it
// raises csr_req for one cycle with csr_write, csr_addr (word address) and
// csr_wdata, a write takes effect at the end of that cycle, and csr_ack is
// high in the next cycle with csr_rdata (zero for a write). The bridge
// raises no new request before the acknowledge.
module dcoh_csr
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic              clk,
  input  logic              rst_n,

  // bridge
  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [9:0]        csr_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]       csr_rdata,
  output logic              csr_ack,

  // status and events
  input  logic              sweep_done,
  input  logic [EVENTS-1:0] events,
  input  logic              ecc_log_valid,
  input  logic              ecc_log_uncorrectable,
  input  logic              ecc_log_bank,
  input  logic [7:0]        ecc_log_set,
  input  logic [2:0]        ecc_log_way,

  // error injection into the filter
  output logic              ecc_inject_armed,
  output logic              ecc_inject_double,
  output logic              ecc_inject_bank,
  input  logic              ecc_inject_done,

  // victim buffer
  output logic              victim_enable,
  input  logic [VICTIM_W:0] victim_busy_count
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PARAMS = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_CTRL = 10'h003;
  localparam logic [9:0] ADDR_ECC_LOG = 10'h004;
  localparam logic [9:0] ADDR_ECC_CLEAR = 10'h005;
  localparam logic [9:0] ADDR_ECC_INJECT = 10'h006;
  localparam logic [9:0] ADDR_CNT_CLEAR = 10'h007;
  localparam logic [9:0] ADDR_VICTIM_STATUS = 10'h008;
  localparam logic [9:0] ADDR_VICTIM_CTRL = 10'h009;
  localparam logic [9:0] ADDR_CNT_BASE = 10'h010;

  localparam logic [31:0] BLOCK_ID = 32'h44434F48;
  localparam logic [31:0] PARAMS = {8'(VICTIM_ENTRIES), 8'(SNOOP_QUEUE_DEPTH), 8'(TRACKER_ENTRIES / 2),
                                    8'(TRACKER_ENTRIES)};

  // write decode
  logic write_ctrl;
  logic write_ecc_clear;
  logic write_ecc_inject;
  logic write_cnt_clear;
  logic write_victim_ctrl;

  assign write_ctrl = csr_req && csr_write && csr_addr == ADDR_CTRL;
  assign write_ecc_clear = csr_req && csr_write && csr_addr == ADDR_ECC_CLEAR && csr_wdata[0];
  assign write_ecc_inject = csr_req && csr_write && csr_addr == ADDR_ECC_INJECT;
  assign write_cnt_clear = csr_req && csr_write && csr_addr == ADDR_CNT_CLEAR;
  assign write_victim_ctrl = csr_req && csr_write && csr_addr == ADDR_VICTIM_CTRL;

  // control
  logic count_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (write_ctrl) begin
      count_enable <= csr_wdata[0];
    end
  end

  // victim buffer enable, and the most entries busy at once since the last clear
  logic [VICTIM_W:0] victim_most;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_enable <= 1'b1;
    end else if (write_victim_ctrl) begin
      victim_enable <= csr_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_most <= '0;
    end else if ((write_victim_ctrl && csr_wdata[1]) || victim_busy_count > victim_most) begin
      victim_most <= victim_busy_count;
    end
  end

  // ECC log keeps the first error since it was cleared. An error in the
  // cycle of the clear is logged, so that it is not lost.
  logic       log_valid;
  logic       log_uncorrectable;
  logic       log_bank;
  logic [7:0] log_set;
  logic [2:0] log_way;
  logic       log_capture;

  assign log_capture = ecc_log_valid && (!log_valid || write_ecc_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_bank <= 1'b0;
      log_set <= '0;
      log_way <= '0;
    end else if (log_capture) begin
      log_valid <= 1'b1;
      log_uncorrectable <= ecc_log_uncorrectable;
      log_bank <= ecc_log_bank;
      log_set <= ecc_log_set;
      log_way <= ecc_log_way;
    end else if (write_ecc_clear) begin
      log_valid <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_bank <= 1'b0;
      log_set <= '0;
      log_way <= '0;
    end
  end

  // Error injection. A write in the cycle that the filter reports the
  // previous injection done arms the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_inject_armed <= 1'b0;
      ecc_inject_double <= 1'b0;
      ecc_inject_bank <= 1'b0;
    end else if (write_ecc_inject) begin
      ecc_inject_armed <= csr_wdata[0];
      ecc_inject_double <= csr_wdata[1];
      ecc_inject_bank <= csr_wdata[2];
    end else if (ecc_inject_done) begin
      ecc_inject_armed <= 1'b0;
    end
  end

  // Events and clears are registered first, so that each counter's
  // increment starts from flops. A clear wins over an event in the same
  // cycle.
  logic [EVENTS-1:0] events_seen;
  logic [EVENTS-1:0] counter_clear;
  logic [31:0]       counters [EVENTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_seen <= '0;
      counter_clear <= '0;
    end else begin
      events_seen <= count_enable ? events : '0;
      counter_clear <= write_cnt_clear ? csr_wdata[EVENTS-1:0] : '0;
    end
  end

  // Each counter increments as four bytes, a byte when every byte below it
  // is all ones. Synthesis builds a plain 32-bit increment as one ripple
  // chain, which misses the clock.
  localparam int BYTES = 4;

  logic [BYTES-1:0] byte_full [EVENTS];
  logic [BYTES-1:0] byte_step [EVENTS];

  always_comb begin
    for (int k = 0; k < EVENTS; k++) begin
      for (int b = 0; b < BYTES; b++) begin
        byte_full[k][b] = &counters[k][8*b +: 8];
      end
      byte_step[k][0] = events_seen[k];
      for (int b = 1; b < BYTES; b++) begin
        byte_step[k][b] = byte_step[k][b-1] && byte_full[k][b-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < EVENTS; k++) begin
      for (int b = 0; b < BYTES; b++) begin
        if (!rst_n || counter_clear[k]) begin
          counters[k][8*b +: 8] <= '0;
        end else if (byte_step[k][b]) begin
          counters[k][8*b +: 8] <= counters[k][8*b +: 8] + 1'b1;
        end
      end
    end
  end

  // read data
  localparam int COUNTER_INDEX_W = $clog2(EVENTS);

  logic [31:0]                read_word;
  logic [9:0]                 counter_offset;
  logic [COUNTER_INDEX_W-1:0] counter_index;

  assign counter_offset = csr_addr - ADDR_CNT_BASE;
  assign counter_index = counter_offset[COUNTER_INDEX_W-1:0];

  always_comb begin
    read_word = '0;
    if (csr_addr >= ADDR_CNT_BASE && counter_offset < 10'(EVENTS)) begin
      read_word = counters[counter_index];
    end else begin
      case (csr_addr)
        ADDR_ID: read_word = BLOCK_ID;
        ADDR_PARAMS: read_word = PARAMS;
        ADDR_STATUS: read_word = {30'd0, log_valid, sweep_done};
        ADDR_CTRL: read_word = {31'd0, count_enable};
        ADDR_ECC_LOG: read_word = {18'd0, log_way, log_set, log_bank, log_uncorrectable, log_valid};
        ADDR_ECC_INJECT: read_word = {29'd0, ecc_inject_bank, ecc_inject_double, ecc_inject_armed};
        ADDR_VICTIM_STATUS: read_word = {19'd0, victim_most, 3'd0, victim_busy_count};
        ADDR_VICTIM_CTRL: read_word = {31'd0, victim_enable};
        default: read_word = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= csr_req;
      if (csr_req) begin
        csr_rdata <= csr_write ? '0 : read_word;
      end
    end
  end

endmodule
