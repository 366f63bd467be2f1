`timescale 1ns/1ps
// Bench-wide types, run settings, random numbers and line data
package dcoh_tb_pkg;
  import dcoh_pkg::*;

  typedef logic [ADDR_W-1:0] line_addr_t;
  typedef logic [LINE_W-1:0] line_t;
  typedef logic [HDR_W-1:0] header_t;

  // L2 cache line states; L2_EVICTING is a dirty EVICT whose line has not been pulled yet
  typedef enum int {L2_I, L2_S, L2_E, L2_M, L2_EVICTING} l2_state_e;

  // one AHB transfer as the master saw it
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit error_form_bad;
    real address_ns;
    real end_ns;
    int wait_states;
  } ahb_transfer_t;

  // settings of one run, changed by the runs as they go
  class dcoh_tb_settings;
    int tracker_entries = 64;

    // host link model
    real host_latency_ns = 400.0;
    int host_req_credits = 16;
    int host_rsp_credits = 8;
    int host_dat_credits = 8;
    int host_credit_delay = 6;
    bit hold_req_credits = 0;
    bit hold_rsp_credits = 0;
    bit hold_dat_credits = 0;
    int grant_exclusive_percent = 20;
    int snoop_permille = 0;
    int snoop_hit_percent = 70;
    int snoop_inv_percent = 50;
    int snoop_bank = -1;
    bit hold_wb_ack_for_snoop = 0;
    int other_agent_write_percent = 50;

    // L2 model
    int l2_inflight_limit = 64;
    int l2_request_permille = 0;
    int l2_read_own_percent = 25;
    int l2_upgrade_percent = 20;
    int l2_evict_percent = 10;
    int l2_write_percent = 30;
    bit l2_reread_after_evict = 0;
    int l2_ready_percent = 100;
    bit hold_l2_ready = 0;
    int l2_answer_delay = 3;
    int l2_answer_delay_min = 0;
    bit hold_l2_answers = 0;
    int l2_footprint = 2048;

    // scoreboard
    real age_limit_ns = 10000.0;
  endclass

  // xorshift numbers, so that every simulator draws the same sequence
  class dcoh_random;
    bit [63:0] state;

    function new(int unsigned seed, int unsigned salt);
      state = {seed, salt} ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function bit percent(int chance);
      return int'(below(100)) < chance;
    endfunction

    function bit permille(int chance);
      return int'(below(1000)) < chance;
    endfunction
  endclass

  // line data: distinct for every line and version
  function automatic line_t line_data(line_addr_t addr, int unsigned version);
    line_t data;
    bit [31:0] word;
    for (int i = 0; i < LINE_W / 32; i++) begin
      word = addr[31:0] ^ {addr[45:32], 18'h0} ^ (version * 32'h9E37_79B9) ^ (i * 32'h85EB_CA6B);
      word = word ^ (word >> 16);
      word = word * 32'h7FEB_352D;
      word = word ^ (word >> 15);
      word = word * 32'h846C_A68B;
      word = word ^ (word >> 16);
      data[i*32 +: 32] = word;
    end
    return data;
  endfunction

  function automatic line_addr_t make_line(bit [FILTER_TAG_W-1:0] tag, bit [7:0] set, bit bank);
    return {tag, set, bank};
  endfunction

  function automatic header_t header(logic [3:0] opcode, int tag, line_addr_t addr, bit dirty, bit shared);
    return dcoh_pkg::make_hdr(opcode, TAG_W'(tag), addr, dirty, shared);
  endfunction

  function automatic logic [3:0] hdr_opcode(header_t hdr);
    return hdr[HDR_OPCODE_LSB +: 4];
  endfunction

  function automatic int hdr_tag(header_t hdr);
    return int'(hdr[HDR_TAG_LSB +: TAG_W]);
  endfunction

  function automatic line_addr_t hdr_addr(header_t hdr);
    return hdr[HDR_ADDR_LSB +: ADDR_W];
  endfunction

  // models drive their outputs this long after the clock edge, so that a flop behind a gated
  // clock, which fires a delta later in simulation, still takes the old value
  localparam real DRIVE_DELAY_NS = 0.1;

  // shared state of the bench
  dcoh_tb_settings settings;
  longint unsigned cycle = 0;
  int unsigned error_count = 0;
  int unsigned error_limit = 20;
  int unsigned seed = 1;
  longint unsigned injected_edges[$];

  // +seed=N
  function automatic int unsigned run_seed();
    int unsigned given;
    if ($value$plusargs("seed=%d", given))
      return given;
    return 1;
  endfunction

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("[%0t ps] cycle %0d ERROR %s", $realtime, cycle, message);
  endfunction

  function automatic void bench_note(string message);
    $display("[%0t ps] cycle %0d %s", $realtime, cycle, message);
  endfunction
endpackage
