`timescale 1ns/1ps
// Self-checking top-level testbench of the gateway
module dcoh_tb;
  import dcoh_pkg::*;
  import dcoh_tb_pkg::*;
  import dcoh_ref_model_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h00C;
  localparam logic [11:0] REG_ECC_LOG = 12'h010;
  localparam logic [11:0] REG_ECC_CLEAR = 12'h014;
  localparam logic [11:0] REG_ECC_INJECT = 12'h018;
  localparam logic [11:0] REG_CNT_CLEAR = 12'h01C;
  localparam logic [11:0] REG_VICTIM_STATUS = 12'h020;
  localparam logic [11:0] REG_VICTIM_CTRL = 12'h024;
  localparam logic [11:0] REG_CNT = 12'h040;

  // minimum reset lengths: rst_n is the longer of 4 hclk and 12 clk cycles, hresetn 3 hclk
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real HRESETN_MIN_NS = 3 * HCLK_PERIOD_NS;

  real period_ns = 0.886;
  real rst_min_ns;
  string test_name = "workload";
  real run_limit_ns = 200000.0;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic link_rst_n = 1'b0;
  logic l2_rst_n = 1'b0;
  logic monitor_on = 1'b0;

  // ports
  logic               lnk_rx_hdr_valid;
  logic [1:0]         lnk_rx_hdr_vc;
  header_t            lnk_rx_hdr;
  logic               lnk_rx_data_valid;
  line_t              lnk_rx_data;
  logic               lnk_rx_credit_snp;
  logic               lnk_rx_credit_rsp;
  logic               lnk_rx_credit_dat;
  logic               lnk_tx_hdr_valid;
  logic [1:0]         lnk_tx_hdr_vc;
  header_t            lnk_tx_hdr;
  logic               lnk_tx_data_valid;
  line_t              lnk_tx_data;
  logic               lnk_tx_credit_req;
  logic               lnk_tx_credit_rsp;
  logic               lnk_tx_credit_dat;
  logic               l2_rx_valid;
  logic               l2_rx_ready;
  header_t            l2_rx_hdr;
  line_t              l2_rx_data;
  logic               l2_tx_valid;
  logic               l2_tx_ready;
  header_t            l2_tx_hdr;
  line_t              l2_tx_data;
  logic               l2_req_credit;
  logic               hsel;
  logic [11:0]        haddr;
  logic [1:0]         htrans;
  logic               hwrite;
  logic [2:0]         hsize;
  logic [31:0]        hwdata;
  logic               hready;
  logic               hreadyout;
  logic [31:0]        hrdata;
  logic               hresp;
  logic [15:0]        scan_out;
  logic               scan_en = 1'b0;
  logic               scan_mode = 1'b0;
  logic [15:0]        scan_in = '0;
  bit                 test_pins_in_reset = 0;

  dcoh dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lnk_rx_hdr_valid  (lnk_rx_hdr_valid),
    .lnk_rx_hdr_vc     (lnk_rx_hdr_vc),
    .lnk_rx_hdr        (lnk_rx_hdr),
    .lnk_rx_data_valid (lnk_rx_data_valid),
    .lnk_rx_data       (lnk_rx_data),
    .lnk_rx_credit_snp (lnk_rx_credit_snp),
    .lnk_rx_credit_rsp (lnk_rx_credit_rsp),
    .lnk_rx_credit_dat (lnk_rx_credit_dat),
    .lnk_tx_hdr_valid  (lnk_tx_hdr_valid),
    .lnk_tx_hdr_vc     (lnk_tx_hdr_vc),
    .lnk_tx_hdr        (lnk_tx_hdr),
    .lnk_tx_data_valid (lnk_tx_data_valid),
    .lnk_tx_data       (lnk_tx_data),
    .lnk_tx_credit_req (lnk_tx_credit_req),
    .lnk_tx_credit_rsp (lnk_tx_credit_rsp),
    .lnk_tx_credit_dat (lnk_tx_credit_dat),
    .l2_rx_valid       (l2_rx_valid),
    .l2_rx_ready       (l2_rx_ready),
    .l2_rx_hdr         (l2_rx_hdr),
    .l2_rx_data        (l2_rx_data),
    .l2_tx_valid       (l2_tx_valid),
    .l2_tx_ready       (l2_tx_ready),
    .l2_tx_hdr         (l2_tx_hdr),
    .l2_tx_data        (l2_tx_data),
    .l2_req_credit     (l2_req_credit),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  dcoh_host_link u_host (
    .clk               (clk),
    .link_rst_n        (link_rst_n),
    .lnk_rx_hdr_valid  (lnk_rx_hdr_valid),
    .lnk_rx_hdr_vc     (lnk_rx_hdr_vc),
    .lnk_rx_hdr        (lnk_rx_hdr),
    .lnk_rx_data_valid (lnk_rx_data_valid),
    .lnk_rx_data       (lnk_rx_data),
    .lnk_rx_credit_snp (lnk_rx_credit_snp),
    .lnk_rx_credit_rsp (lnk_rx_credit_rsp),
    .lnk_rx_credit_dat (lnk_rx_credit_dat),
    .lnk_tx_hdr_valid  (lnk_tx_hdr_valid),
    .lnk_tx_hdr_vc     (lnk_tx_hdr_vc),
    .lnk_tx_hdr        (lnk_tx_hdr),
    .lnk_tx_data_valid (lnk_tx_data_valid),
    .lnk_tx_data       (lnk_tx_data),
    .lnk_tx_credit_req (lnk_tx_credit_req),
    .lnk_tx_credit_rsp (lnk_tx_credit_rsp),
    .lnk_tx_credit_dat (lnk_tx_credit_dat)
  );

  dcoh_l2_model u_l2 (
    .clk           (clk),
    .rst_n         (l2_rst_n),
    .l2_rx_valid   (l2_rx_valid),
    .l2_rx_ready   (l2_rx_ready),
    .l2_rx_hdr     (l2_rx_hdr),
    .l2_rx_data    (l2_rx_data),
    .l2_tx_valid   (l2_tx_valid),
    .l2_tx_ready   (l2_tx_ready),
    .l2_tx_hdr     (l2_tx_hdr),
    .l2_tx_data    (l2_tx_data),
    .l2_req_credit (l2_req_credit)
  );

  dcoh_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  dcoh_scoreboard u_scoreboard (
    .clk               (clk),
    .rst_n             (rst_n),
    .active            (monitor_on),
    .lnk_rx_hdr_valid  (lnk_rx_hdr_valid),
    .lnk_rx_hdr_vc     (lnk_rx_hdr_vc),
    .lnk_rx_hdr        (lnk_rx_hdr),
    .lnk_rx_data_valid (lnk_rx_data_valid),
    .lnk_rx_data       (lnk_rx_data),
    .lnk_rx_credit_snp (lnk_rx_credit_snp),
    .lnk_rx_credit_rsp (lnk_rx_credit_rsp),
    .lnk_rx_credit_dat (lnk_rx_credit_dat),
    .lnk_tx_hdr_valid  (lnk_tx_hdr_valid),
    .lnk_tx_hdr_vc     (lnk_tx_hdr_vc),
    .lnk_tx_hdr        (lnk_tx_hdr),
    .lnk_tx_data_valid (lnk_tx_data_valid),
    .lnk_tx_data       (lnk_tx_data),
    .l2_rx_valid       (l2_rx_valid),
    .l2_rx_ready       (l2_rx_ready),
    .l2_rx_hdr         (l2_rx_hdr),
    .l2_rx_data        (l2_rx_data),
    .l2_tx_valid       (l2_tx_valid),
    .l2_tx_ready       (l2_tx_ready),
    .l2_tx_hdr         (l2_tx_hdr),
    .l2_tx_data        (l2_tx_data),
    .l2_req_credit     (l2_req_credit)
  );

  // bench clock count, read at rising edges
  always @(negedge clk)
    cycle++;

  // AHB error window, from the times at which each side sees rst_n
  real rst_fall_ns = -1.0;
  real rst_rise_ns = -1.0;
  real window_set_ns = -1.0;
  real window_clear_ns = -1.0;

  always @(negedge rst_n) begin
    rst_fall_ns = $realtime;
    window_clear_ns = -1.0;
    @(posedge hclk);
    window_set_ns = $realtime;
  end

  always @(posedge rst_n) begin
    rst_rise_ns = $realtime;
    repeat (2) @(posedge clk);
    if (rst_n) begin
      repeat (2) @(posedge hclk);
      if (rst_n)
        window_clear_ns = $realtime;
    end
  end

  // A slave holds HREADYOUT high in reset (AMBA 3 AHB-Lite Protocol Specification, section Reset). The
  // first hclk edge after hresetn falls may still show it low, so the check starts at the second.
  bit check_hreadyout_in_reset = 0;
  bit hreadyout_reported = 0;
  int hclk_edges_in_reset = 0;

  always @(posedge hclk)
    hclk_edges_in_reset = hresetn ? 0 : hclk_edges_in_reset + 1;

  always @(negedge hclk)
    if (check_hreadyout_in_reset && !hresetn && hclk_edges_in_reset > 0 && hreadyout !== 1'b1
        && !hreadyout_reported) begin
      hreadyout_reported = 1;
      bench_error($sformatf("hreadyout is low while hresetn is low (%0d hclk edges into the reset)",
                            hclk_edges_in_reset));
    end

  // The hresetn pin releases the set of hreadyout with no hold check. That is safe only while no transfer
  // is sampled at the first hclk edge after the pin rises, and hreadyout then stays high past that edge.
  bit hresetn_at_edge = 1'b1;
  bit first_edge_after_hresetn = 1'b0;

  always @(posedge hclk) begin
    first_edge_after_hresetn = hresetn && !hresetn_at_edge;
    hresetn_at_edge = hresetn;
    if (check_hreadyout_in_reset && first_edge_after_hresetn && hsel && htrans[1])
      bench_error("a transfer was sampled at the first hclk edge after hresetn rose");
  end

  always @(negedge hclk)
    if (check_hreadyout_in_reset && first_edge_after_hresetn && hreadyout !== 1'b1)
      bench_error("hreadyout fell at the first hclk edge after hresetn rose");

  // end of a run
  function automatic void end_bench();
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("run %s failed", test_name);
    end else
      $display("BENCH PASS");
    $finish;
  endfunction

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // power-up from a random state, then both resets
  int params_entries = 0;
  int params_victims = -1;

  task automatic start_gateway(input bit minimum);
    rst_n = 1'b1;
    hresetn = 1'b1;
    link_rst_n = 1'b0;
    l2_rst_n = 1'b0;
    monitor_on = 1'b0;
    repeat (16) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.05;
    monitor_on = 1'b1;
    fork
      begin
        #(minimum ? HRESETN_MIN_NS : 4 * HRESETN_MIN_NS);
        hresetn = 1'b1;
      end
      if (test_pins_in_reset && !minimum)
        wiggle_test_pins();
      begin
        #(minimum ? rst_min_ns - 0.05 : 40 * period_ns);
        rst_n = 1'b1;
        l2_rst_n = 1'b1;
        link_rst_n = 1'b1;
      end
    join
    wait_ready(2000.0);
    repeat (4) @(posedge clk);
    read_parameters();
  endtask

  // The scan pins move only while both resets are low and settle 24 clk cycles before the release, so
  // every synchronous reset still sees its minimum length with the pins at their functional values.
  task automatic wiggle_test_pins();
    repeat (2) @(posedge clk);
    #(period_ns * 0.3);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 16'hA5C3;
    repeat (3) @(posedge clk);
    scan_in = 16'h5A3C;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endtask

  // rst_n with the link layer and the L2 agent; a positive skew releases the link layer later
  task automatic main_reset(input real low_ns, input int link_skew);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    l2_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(low_ns);
    if (link_skew < 0) begin
      link_rst_n = 1'b1;
      repeat (-link_skew) @(posedge clk);
      #(period_ns * 0.3);
    end
    rst_n = 1'b1;
    l2_rst_n = 1'b1;
    if (link_skew > 0) begin
      repeat (link_skew) @(posedge clk);
      #(period_ns * 0.3);
    end
    link_rst_n = 1'b1;
  endtask

  task automatic ahb_reset(input real low_ns);
    @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.25);
    hresetn = 1'b0;
    #(low_ns);
    hresetn = 1'b1;
  endtask

  // the gateway has swept its filter and returned every credit
  task automatic wait_ready(input real timeout_ns);
    real deadline = $realtime + timeout_ns;
    while (!(u_scoreboard.credits_returned() && u_host.seen_gateway_credit)) begin
      if ($realtime > deadline) begin
        bench_error($sformatf("gateway not ready %.0f ns after reset (credits left to return: SNP %0d RSP %0d DAT %0d L2 %0d)",
                              timeout_ns, u_scoreboard.initial_left[0], u_scoreboard.initial_left[1],
                              u_scoreboard.initial_left[2], u_scoreboard.initial_left[3]));
        end_bench();
      end
      @(posedge clk);
    end
  endtask

  // registers
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    u_ahb.read(addr, data, error);
    if (error)
      bench_error($sformatf("AHB read of 0x%03h ended with ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    u_ahb.write(addr, data, error);
    if (error)
      bench_error($sformatf("AHB write of 0x%03h ended with ERROR", addr));
  endtask

  task automatic read_parameters();
    logic [31:0] value;
    int waited = 0;
    do begin
      reg_read(REG_STATUS, value);
      waited++;
    end while (value[0] !== 1'b1 && waited < 100);
    if (value[0] !== 1'b1)
      bench_error("STATUS[0] (sweep done) never read 1");
    reg_read(REG_ID, value);
    if (value !== 32'h4443_4F48)
      bench_error($sformatf("ID reads 0x%08h", value));
    reg_read(REG_PARAMS, value);
    params_entries = int'(value[7:0]);
    if (value[15:8] != value[7:0] / 2 || value[23:16] != SNOOP_QUEUE_DEPTH)
      bench_error($sformatf("PARAMS reads 0x%08h", value));
    if (params_entries != settings.tracker_entries)
      bench_error($sformatf("PARAMS gives %0d tracker entries, the bench was built for %0d", params_entries,
                            settings.tracker_entries));
    choose_revision(int'(value[31:24]));
  endtask

  // The revision is the RTL's VICTIM_ENTRIES as PARAMS[31:24] gives it: 0 is the base, 16 the final
  // revision. +victim_entries=N pins it, so that a wrong PARAMS cannot switch the reference model.
  function automatic void choose_revision(int victims);
    int pinned;
    if ($value$plusargs("victim_entries=%d", pinned) && victims != pinned)
      bench_error($sformatf("PARAMS gives %0d victim entries, the run was started for %0d", victims, pinned));
    if (victims != 0 && victims != FINAL_VICTIM_ENTRIES)
      bench_error($sformatf("PARAMS gives %0d victim entries, which is neither revision", victims));
    if (params_victims < 0) begin
      params_victims = victims;
      settings.victim_entries = victims;
      ref_model.victim_entries = victims;
      bench_note((victims == 0) ? "base revision (no victim buffer)"
                                : $sformatf("final revision, %0d victim entries", victims));
    end else if (victims != params_victims)
      bench_error($sformatf("PARAMS gives %0d victim entries after a reset, %0d before", victims, params_victims));
  endfunction

  function automatic bit final_revision();
    return settings.victim_entries != 0;
  endfunction

  task automatic read_counters(output logic [31:0] values[FINAL_EVENTS]);
    values = '{default: 32'h0};
    for (int k = 0; k < event_count(); k++)
      reg_read(REG_CNT + 12'(4 * k), values[k]);
  endtask

  function automatic int event_count();
    return (settings.victim_entries != 0) ? FINAL_EVENTS : BASE_EVENTS;
  endfunction

  function automatic logic [31:0] all_counters();
    return (32'h1 << event_count()) - 1;
  endfunction

  // lines: each run takes fresh tags, so lines never meet by chance
  int unsigned next_tag = 16;

  // An odd multiplier is a bijection modulo 2^37, so tags stay unique and still reach every tag bit.
  function automatic line_addr_t fresh_line(int bank, int set);
    next_tag++;
    return make_line(FILTER_TAG_W'(FILTER_TAG_W'(next_tag) * 37'h0D_9E37_79B9), 8'(set), bank[0]);
  endfunction

  dcoh_random pool_random;

  function automatic void fill_pool(int count, int bank);
    if (pool_random == null)
      pool_random = new(seed, 32'h9001);
    u_l2.clear_pool();
    for (int i = 0; i < count; i++) begin
      int line_bank = (bank >= 0) ? bank : int'(pool_random.below(2));
      u_l2.add_pool(fresh_line(line_bank, int'(pool_random.below(FILTER_SETS))));
    end
  endfunction

  task automatic wait_state(input line_addr_t addr, input l2_state_e state, input real timeout_ns);
    real deadline = $realtime + timeout_ns;
    l2_state_e now_state = u_l2.state_of(addr);
    while (now_state != state || u_l2.pending(addr)) begin
      if ($realtime > deadline) begin
        bench_error($sformatf("line 0x%012h did not reach L2 state %s (it is %s)", addr, state.name(),
                              now_state.name()));
        return;
      end
      @(posedge clk);
      now_state = u_l2.state_of(addr);
    end
  endtask

  task automatic wait_settled(input line_addr_t addr, input real timeout_ns);
    real deadline = $realtime + timeout_ns;
    while (u_l2.pending(addr) || u_l2.state_of(addr) == L2_EVICTING || u_l2.directed.size() != 0) begin
      if ($realtime > deadline) begin
        bench_error($sformatf("line 0x%012h still has a request out after %.0f ns", addr, timeout_ns));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_snoop_done(input line_addr_t addr, input real timeout_ns);
    real deadline = $realtime + timeout_ns;
    while (u_host.snoop_out(addr) || u_host.directed_snoops.size() != 0) begin
      if ($realtime > deadline) begin
        bench_error($sformatf("snoop to line 0x%012h not answered within %.0f ns", addr, timeout_ns));
        return;
      end
      @(posedge clk);
    end
  endtask

  // the L2 reads a line shared, or owns it, clean or dirty
  task automatic make_shared(input line_addr_t addr);
    int saved = settings.grant_exclusive_percent;
    settings.grant_exclusive_percent = 0;
    u_l2.request(L_RD_SHARED, addr);
    wait_state(addr, L2_S, 5000.0);
    settings.grant_exclusive_percent = saved;
  endtask

  task automatic make_owned(input line_addr_t addr, input bit dirty);
    u_l2.request(L_RD_OWN, addr);
    wait_state(addr, L2_E, 5000.0);
    if (dirty)
      u_l2.write(addr);
  endtask

  // several lines at once
  task automatic make_lines(input line_addr_t addrs[$], input l2_state_e state);
    int saved = settings.grant_exclusive_percent;
    settings.grant_exclusive_percent = 0;
    foreach (addrs[i])
      u_l2.request((state == L2_S) ? L_RD_SHARED : L_RD_OWN, addrs[i]);
    foreach (addrs[i])
      wait_state(addrs[i], (state == L2_S) ? L2_S : L2_E, 10000.0);
    if (state == L2_M)
      foreach (addrs[i])
        u_l2.write(addrs[i]);
    settings.grant_exclusive_percent = saved;
  endtask

  function automatic bit everything_idle();
    return u_host.open_work(0) == 0 && u_l2.open_work(0) == 0 && u_scoreboard.open_work(0) == 0
           && u_host.snp_credits == HOST_SNP_CREDITS && u_host.rsp_credits == HOST_RSP_CREDITS
           && u_host.dat_credits == HOST_DAT_CREDITS && u_l2.credits == settings.tracker_entries
           && !l2_tx_valid;
  endfunction

  // stop new work and release every hold
  function automatic void quiet();
    u_l2.enable_random = 0;
    u_l2.upgrade_after_fill = 0;
    u_host.enable_random_snoops = 0;
    settings.hold_req_credits = 0;
    settings.hold_rsp_credits = 0;
    settings.hold_dat_credits = 0;
    settings.hold_l2_ready = 0;
    settings.hold_l2_answers = 0;
    settings.hold_wb_ack_for_snoop = 0;
    settings.l2_ready_percent = 100;
    settings.l2_answer_reorder_percent = 0;
    u_l2.release_all(cycle);
    u_l2.reread_after_snoop = 0;
    u_l2.keep_shared.delete();
    u_l2.stop_after_forward.delete();
    u_host.release_all_wb_acks($realtime);
    u_host.granted_while_held = '{0, 0, 0};
  endfunction

  task automatic drain(input real timeout_ns);
    real deadline = $realtime + timeout_ns;
    quiet();
    while (!everything_idle()) begin
      if ($realtime > deadline) begin
        bench_error($sformatf("work still open %.0f ns after the traffic stopped", timeout_ns));
        void'(u_host.open_work(1));
        void'(u_l2.open_work(1));
        void'(u_scoreboard.open_work(1));
        return;
      end
      repeat (16) @(posedge clk);
    end
  endtask

  task automatic finish_run();
    drain(30000.0);
    void'(u_host.open_work(1));
    void'(u_l2.open_work(1));
    void'(u_scoreboard.open_work(1));
    bench_note($sformatf("%0d snoops (%0d answered from the filter, %0d forwarded), %0d L2 requests, %0d fills",
                         ref_model.counts.snoops_received, ref_model.counts.snoops_answered,
                         ref_model.counts.snoops_forwarded, ref_model.counts.l2_requests, ref_model.counts.fills));
    bench_note($sformatf("%0d reads, %0d upgrades (%0d sent as RD_OWN), %0d back-invalidates, %0d writebacks",
                         ref_model.counts.reads_sent, ref_model.counts.upgrades_sent,
                         ref_model.counts.upgrades_as_read, ref_model.counts.binvs, ref_model.counts.writebacks));
    end_bench();
  endtask

  // traffic of the workload's kind on a pool of lines
  task automatic start_traffic(input int pool_size, input int bank, input int snoop_permille);
    fill_pool(pool_size, bank);
    settings.l2_request_permille = 1000;
    settings.snoop_permille = snoop_permille;
    u_l2.enable_random = 1;
    u_host.enable_random_snoops = 1;
  endtask

  // AHB transfers against the error window of the last rst_n
  function automatic void check_window(input ahb_transfer_t item, input logic [31:0] expected_data,
                                       input string what);
    real start_ns = item.address_ns;
    real end_ns = item.end_ns;
    real tolerance = HCLK_PERIOD_NS * 1.01;
    bit must_error;
    bit must_pass;
    if (item.aborted)
      return;
    must_error = (start_ns >= window_set_ns + tolerance && start_ns < window_clear_ns - tolerance)
                 || (start_ns < window_set_ns && end_ns > window_set_ns + 2 * tolerance);
    must_pass = (end_ns < window_set_ns - tolerance) || (start_ns > window_clear_ns + tolerance);
    if (item.error_form_bad)
      bench_error($sformatf("%s: ERROR response without its first cycle with hreadyout low", what));
    if (must_error && !item.error)
      bench_error($sformatf("%s: transfer from %.2f to %.2f ns got OKAY inside the error window (%.2f to %.2f ns)",
                            what, start_ns, end_ns, window_set_ns, window_clear_ns));
    if (must_pass && item.error)
      bench_error($sformatf("%s: transfer from %.2f to %.2f ns got ERROR outside the error window (%.2f to %.2f ns)",
                            what, start_ns, end_ns, window_set_ns, window_clear_ns));
    if (must_pass && !item.error && !item.write && item.rdata !== expected_data)
      bench_error($sformatf("%s: read 0x%08h, expected 0x%08h", what, item.rdata, expected_data));
  endfunction

  // workload: 64 requests in flight, fills at the host's round trip, light snoop traffic
  task automatic run_workload();
    real start_ns;
    real gbps;
    int unsigned fills;
    start_gateway(0);
    settings.l2_read_own_percent = 20;
    settings.l2_upgrade_percent = 2;
    settings.l2_evict_percent = 0;
    settings.l2_write_percent = 2;
    settings.l2_footprint = 640;
    settings.l2_ready_percent = 98;
    settings.snoop_hit_percent = 60;
    start_traffic(4096, -1, 8);
    wait_ns(3000.0);
    ref_model.fills_by_bank = '{0, 0};
    ref_model.total_wait_ns = 0.0;
    u_l2.inflight_sum = 0;
    u_l2.inflight_samples = 0;
    ref_model.measuring = 1;
    start_ns = $realtime;
    wait_ns(12000.0);
    ref_model.measuring = 0;
    fills = ref_model.fills_by_bank[0] + ref_model.fills_by_bank[1];
    gbps = fills * (LINE_W / 8) / ($realtime - start_ns);
    bench_note($sformatf("workload: %0d fills in %.0f ns, %.1f ns from request to fill on average, %.1f requests in flight on average",
                         fills, $realtime - start_ns, ref_model.total_wait_ns / fills,
                         real'(u_l2.inflight_sum) / u_l2.inflight_samples));
    if (u_l2.inflight_peak < settings.tracker_entries)
      bench_error($sformatf("the L2 never had %0d requests in flight", settings.tracker_entries));
    $display("FIGURE fill_gbps %.3f", gbps);
    $display("FIGURE tracker_entries %0d", params_entries);

    // how often the victim buffer was full, and how many conflicts took the base path
    if (final_revision()) begin
      logic [31:0] counters[FINAL_EVENTS];
      read_counters(counters);
      bench_note($sformatf("workload: %0d victims taken, %0d of %0d set conflicts on the base path, %0d cycles with the victim buffer full",
                           counters[CNT_VICTIMS_TAKEN], counters[EV_SET_CONFLICT] - counters[CNT_VICTIMS_TAKEN],
                           counters[EV_SET_CONFLICT], counters[CNT_BUFFER_FULL]));
    end
  endtask

  // latency of a snoop that misses, with nothing else going on
  task automatic run_latency();
    longint unsigned worst = 0;
    line_addr_t addr;
    start_gateway(0);
    for (int i = 0; i < 16; i++) begin
      addr = fresh_line(i % 2, (i * 37) % FILTER_SETS);
      u_host.snoop(addr, (i % 3 == 0) ? H_SNP_DATA : H_SNP_INV);
      wait_snoop_done(addr, 2000.0);
      repeat (8) @(posedge clk);
    end
    foreach (u_host.latencies[i])
      if (u_host.latencies[i] > worst)
        worst = u_host.latencies[i];
    if (ref_model.counts.snoops_forwarded != 0 || u_host.latencies.size() != 16)
      bench_error("a snoop that misses the filter was not answered from it");
    bench_note($sformatf("snoop misses: %0d answers, the slowest %0d cycles", u_host.latencies.size(), worst));
    $display("FIGURE snoop_miss_cycles %0d", worst);

    // a SNP_DATA to a shared line is answered from the filter too
    addr = fresh_line(1, 200);
    make_shared(addr);
    u_host.snoop(addr, H_SNP_DATA);
    wait_snoop_done(addr, 2000.0);
    if (ref_model.counts.snoops_forwarded != 0)
      bench_error("SNP_DATA to a shared line was forwarded");
    else
      bench_note($sformatf("SNP_DATA to a shared line answered RSP_S in %0d cycles",
                           u_host.latencies[u_host.latencies.size() - 1]));
  endtask

  // same-line meetings in each state of the tracker entry
  task automatic collide_same_cycle(input int offset);
    line_addr_t lines[$];
    logic [3:0] l2_opcodes[7] = '{L_RD_SHARED, L_RD_OWN, L_UPGRADE, L_UPGRADE, L_EVICT, L_EVICT, L_EVICT};
    logic [3:0] snoop_opcodes[7] = '{H_SNP_INV, H_SNP_DATA, H_SNP_INV, H_SNP_DATA, H_SNP_INV, H_SNP_DATA, H_SNP_INV};
    l2_state_e states[7] = '{L2_I, L2_I, L2_S, L2_S, L2_S, L2_M, L2_M};
    line_addr_t shared_lines[$];
    line_addr_t dirty_lines[$];
    for (int i = 0; i < 7; i++) begin
      lines.push_back(fresh_line(i % 2, (offset * 7 + i * 11 + 40) % FILTER_SETS));
      if (states[i] == L2_S)
        shared_lines.push_back(lines[i]);
      if (states[i] == L2_M)
        dirty_lines.push_back(lines[i]);
    end
    make_lines(shared_lines, L2_S);
    make_lines(dirty_lines, L2_M);
    for (int i = 0; i < 7; i++) begin
      @(negedge clk);
      if (offset >= 0) begin
        u_l2.request(l2_opcodes[i], lines[i]);
        repeat (offset) @(negedge clk);
        u_host.snoop(lines[i], snoop_opcodes[i]);
      end else begin
        u_host.snoop(lines[i], snoop_opcodes[i]);
        repeat (-offset) @(negedge clk);
        u_l2.request(l2_opcodes[i], lines[i]);
      end
      repeat (24) @(posedge clk);
    end
    foreach (lines[i])
      wait_snoop_done(lines[i], 5000.0);
  endtask

  // a snoop some cycles after the request, or some cycles around the host's answer
  task automatic collide_entry_state(input int offset, input bit around_answer, input logic [3:0] l2_opcode,
                                     input logic [3:0] snoop_opcode);
    line_addr_t addr = fresh_line(offset & 1, (offset * 13 + 90) % FILTER_SETS);
    longint unsigned seen;
    int latency_cycles = int'(settings.host_latency_ns / period_ns);
    if (l2_opcode == L_UPGRADE)
      make_shared(addr);
    @(negedge clk);
    u_l2.request(l2_opcode, addr);
    if (around_answer) begin
      while (!u_host.read_out_for(addr))
        @(negedge clk);
      seen = cycle;
      while (cycle < seen + longint'(latency_cycles + offset))
        @(negedge clk);
    end else
      repeat (offset) @(negedge clk);
    u_host.snoop(addr, snoop_opcode);
    wait_snoop_done(addr, 5000.0);
    wait_settled(addr, 5000.0);
  endtask

  task automatic run_collide();
    line_addr_t addr;
    line_addr_t set_lines[$];
    start_gateway(0);

    // a snoop and a request to one line, from two cycles apart to the same cycle
    for (int offset = -2; offset <= 3; offset++)
      collide_same_cycle(offset);
    bench_note("collide: same-cycle meetings done");

    // a snoop against an entry not yet sent, sent, completing and replaying
    fork
      for (int offset = 1; offset <= 24; offset++) begin
        collide_entry_state(offset, 0, (offset % 3 == 0) ? L_UPGRADE : L_RD_SHARED,
                            (offset % 2 == 0) ? H_SNP_INV : H_SNP_DATA);
      end
      begin
        repeat (7) @(posedge clk);
        for (int offset = -4; offset <= 16; offset++)
          collide_entry_state(offset, 1, (offset % 3 == 0) ? L_UPGRADE : L_RD_OWN,
                              (offset % 2 == 0) ? H_SNP_DATA : H_SNP_INV);
      end
    join
    bench_note("collide: entry-state meetings done");

    // snoops back to back while the entry completes, with a second request behind it
    u_l2.upgrade_after_fill = 1;
    for (int round = 0; round < 4; round++) begin
      addr = fresh_line(round % 2, 120 + round);
      u_l2.request(L_RD_SHARED, addr);
      while (!u_host.read_out_for(addr))
        @(negedge clk);
      for (int i = 0; i < 6; i++)
        u_host.snoop(addr, (i % 3 == 2) ? H_SNP_INV : H_SNP_DATA);
      wait_snoop_done(addr, 10000.0);
    end
    u_l2.upgrade_after_fill = 0;
    bench_note("collide: replay meetings done");

    // two requests to one line: an eviction and a read right behind it
    for (int round = 0; round < 4; round++) begin
      addr = fresh_line(round % 2, 140 + round);
      if (round < 2)
        make_shared(addr);
      else
        make_owned(addr, 1);
      u_l2.request(L_EVICT, addr);
      u_l2.request((round % 2 == 0) ? L_RD_SHARED : L_RD_OWN, addr);
      if (round >= 2)
        u_host.snoop(addr, H_SNP_INV);
      repeat (4) @(posedge clk);
      wait_settled(addr, 10000.0);
      wait_snoop_done(addr, 10000.0);
    end
    bench_note("collide: evict and read again done");

    // a set conflict: the victim is snooped and read again while it is being invalidated
    for (int round = 0; round < 2; round++) begin
      int unsigned binvs = u_l2.binvs_received;
      line_addr_t victim;
      set_lines.delete();
      for (int way = 0; way < FILTER_WAYS; way++)
        set_lines.push_back(fresh_line(round, 160 + round));
      make_lines(set_lines, (round == 0) ? L2_S : L2_M);
      settings.l2_answer_delay = 40;
      u_l2.request(L_RD_SHARED, fresh_line(round, 160 + round));
      while (u_l2.binvs_received == binvs)
        @(negedge clk);
      victim = u_l2.last_binv_addr;
      u_host.snoop(victim, H_SNP_DATA);
      u_l2.request(L_RD_SHARED, victim);
      wait_snoop_done(victim, 10000.0);
      wait_state(victim, L2_S, 10000.0);
      settings.l2_answer_delay = 3;
    end
    bench_note("collide: victim meetings done");

    // every way of a set reserved by requests that are still out
    set_lines.delete();
    for (int i = 0; i < FILTER_WAYS + 3; i++)
      set_lines.push_back(fresh_line(1, 180));
    foreach (set_lines[i])
      u_l2.request(L_RD_SHARED, set_lines[i]);
    foreach (set_lines[i])
      wait_state(set_lines[i], L2_S, 20000.0);
    bench_note("collide: full-set meeting done");
  endtask

  // the L2 evicts its own lines and reads them again; writebacks meet snoops
  task automatic run_evict();
    line_addr_t dirty_lines[$];
    line_addr_t set_lines[$];
    line_addr_t victim;
    int unsigned binvs;
    start_gateway(0);

    // random traffic on a few crowded sets, with the host holding WB_ACK behind its snoops

    settings.l2_request_permille = 1000;
    settings.l2_read_own_percent = 40;
    settings.l2_upgrade_percent = 10;
    settings.l2_evict_percent = 30;
    settings.l2_write_percent = 50;
    settings.l2_answer_delay = 8;
    settings.snoop_permille = 60;
    settings.snoop_hit_percent = 70;
    settings.hold_wb_ack_for_snoop = 1;
    for (int phase = 0; phase < 3; phase++) begin
      u_l2.clear_pool();
      for (int i = 0; i < 64; i++)
        u_l2.add_pool(fresh_line(i % 2, 20 + (i / 2) % 3));
      u_host.reseed(seed + 3 * phase);
      u_l2.reseed(seed + 3 * phase);
      settings.hold_wb_ack_for_snoop = 1;
      u_l2.enable_random = 1;
      u_host.enable_random_snoops = 1;
      wait_ns(8000.0);
      drain(20000.0);
    end
    bench_note($sformatf("evict: %0d back-invalidates and %0d writebacks under random traffic",
                         ref_model.counts.binvs, ref_model.counts.writebacks));

    // a snoop and the L2's dirty EVICT of one line a few cycles apart, either first, while the
    // host holds WB_ACK behind its own snoop
    settings.hold_wb_ack_for_snoop = 1;
    for (int offset = -6; offset <= 12; offset++) begin
      line_addr_t addr = fresh_line(offset & 1, 30 + offset + 6);
      make_owned(addr, 1);
      @(negedge clk);
      if (offset >= 0) begin
        u_host.snoop(addr, (offset % 3 == 0) ? H_SNP_DATA : H_SNP_INV);
        repeat (offset) @(negedge clk);
        u_l2.request(L_EVICT, addr);
      end else begin
        u_l2.request(L_EVICT, addr);
        repeat (-offset) @(negedge clk);
        u_host.snoop(addr, H_SNP_INV);
      end
      wait_snoop_done(addr, 5000.0);
      wait_settled(addr, 5000.0);
    end
    bench_note("evict: snoops meeting dirty evictions done");

    // a snoop to a dirty victim while the host has no DAT credit to give
    for (int i = 0; i < 8; i++)
      dirty_lines.push_back(fresh_line(0, 60 + i));
    for (int way = 0; way < FILTER_WAYS; way++)
      set_lines.push_back(fresh_line(1, 70));
    make_lines(dirty_lines, L2_M);
    make_lines(set_lines, L2_M);
    settings.hold_dat_credits = 1;
    settings.hold_wb_ack_for_snoop = 1;
    foreach (dirty_lines[i])
      u_l2.request(L_EVICT, dirty_lines[i]);
    wait_ns(1500.0);
    binvs = u_l2.binvs_received;
    u_l2.request(L_RD_SHARED, fresh_line(1, 70));
    while (u_l2.binvs_received == binvs)
      @(negedge clk);
    victim = u_l2.last_binv_addr;
    repeat (60) @(posedge clk);
    u_host.snoop(victim, H_SNP_INV);
    wait_ns(2000.0);
    if (!u_host.snoop_out(victim))
      bench_error("snoop to a dirty victim answered while its writeback could not leave");
    settings.hold_dat_credits = 0;
    wait_snoop_done(victim, 10000.0);
    settings.hold_wb_ack_for_snoop = 0;
    bench_note("evict: dirty victim with no DAT credit done");

    // a snoop to the victim, then one to the line that displaced it as soon as its read is out
    for (int round = 0; round < 2; round++) begin
      line_addr_t allocating = fresh_line(1, 72 + round);
      real deadline;
      dirty_lines.delete();
      set_lines.delete();
      for (int i = 0; i < 8; i++)
        dirty_lines.push_back(fresh_line(0, 80 + 8 * round + i));
      for (int way = 0; way < FILTER_WAYS; way++)
        set_lines.push_back(fresh_line(1, 72 + round));
      make_lines(dirty_lines, L2_M);
      make_lines(set_lines, L2_M);
      settings.hold_dat_credits = 1;
      foreach (dirty_lines[i])
        u_l2.request(L_EVICT, dirty_lines[i]);
      wait_ns(1500.0);
      binvs = u_l2.binvs_received;
      u_l2.request(L_RD_SHARED, allocating);
      while (u_l2.binvs_received == binvs)
        @(negedge clk);
      victim = u_l2.last_binv_addr;
      repeat (60) @(posedge clk);
      u_host.snoop(victim, H_SNP_INV);
      wait_ns(300.0);
      if (!u_host.snoop_out(victim))
        bench_error("snoop to a dirty victim answered while its writeback could not leave");
      settings.hold_dat_credits = 0;
      deadline = $realtime + 5000.0;
      while (!u_host.read_out_for(allocating) && $realtime < deadline)
        @(negedge clk);
      u_host.snoop(allocating, (round == 0) ? H_SNP_DATA : H_SNP_INV);
      wait_snoop_done(victim, 10000.0);
      wait_snoop_done(allocating, 10000.0);
      wait_settled(allocating, 10000.0);
    end
    bench_note("evict: snoops to a victim and to the line that displaced it done");

    // a snoop to a line whose dirty EVICT has looked up, while its writeback has no DAT credit; eight
    // dirty evictions first use up the credits that the gateway holds
    for (int round = 0; round < 2; round++) begin
      line_addr_t addr = fresh_line(round % 2, 100 + round);
      dirty_lines.delete();
      for (int i = 0; i < 8; i++)
        dirty_lines.push_back(fresh_line(1 - round % 2, 110 + 8 * round + i));
      make_lines(dirty_lines, L2_M);
      make_owned(addr, 1);
      settings.hold_dat_credits = 1;
      foreach (dirty_lines[i])
        u_l2.request(L_EVICT, dirty_lines[i]);
      wait_ns(1500.0);
      u_l2.request(L_EVICT, addr);
      wait_ns(150.0 + 100.0 * round);
      u_host.snoop(addr, (round % 2 == 0) ? H_SNP_INV : H_SNP_DATA);
      wait_ns(300.0);
      if (!u_host.snoop_out(addr))
        bench_error("snoop to a line of a dirty EVICT answered while its writeback could not leave");
      settings.hold_dat_credits = 0;
      wait_snoop_done(addr, 10000.0);
      wait_settled(addr, 10000.0);
    end
    bench_note("evict: snoops to dirty evictions held by the writeback done");

    // a snoop to a line whose dirty EVICT has sent its back-invalidate, while the L2 holds every answer;
    // slow host reads keep the lower tracker entries busy, so the EVICT lands at a different entry each round
    for (int round = 0; round < 3; round++) begin
      line_addr_t addr = fresh_line(round % 2, 130 + round);
      line_addr_t reads[$];
      real saved_latency = settings.host_latency_ns;
      real deadline;
      make_owned(addr, 1);
      settings.host_latency_ns = 3000.0;
      for (int i = 0; i < 19 * round; i++) begin
        reads.push_back(fresh_line(i % 2, 140 + i));
        u_l2.request(L_RD_SHARED, reads[i]);
      end
      deadline = $realtime + 3000.0;
      while (u_host.reads_out.size() < reads.size() && $realtime < deadline)
        @(negedge clk);
      settings.hold_l2_answers = 1;
      binvs = u_l2.binvs_received;
      u_l2.request(L_EVICT, addr);
      deadline = $realtime + 3000.0;
      while (u_l2.binvs_received == binvs && $realtime < deadline)
        @(negedge clk);
      if (u_l2.last_binv_addr != addr)
        bench_error($sformatf("dirty EVICT of line 0x%012h sent no back-invalidate", addr));
      repeat (20 + 20 * round) @(negedge clk);
      u_host.snoop(addr, (round == 1) ? H_SNP_DATA : H_SNP_INV);
      wait_ns(300.0);
      if (!u_host.snoop_out(addr))
        bench_error("snoop to a line of a dirty EVICT answered before the L2 answered its back-invalidate");
      settings.hold_l2_answers = 0;
      settings.host_latency_ns = saved_latency;
      wait_snoop_done(addr, 10000.0);
      wait_settled(addr, 10000.0);
      foreach (reads[i])
        wait_settled(reads[i], 10000.0);
    end
    bench_note("evict: snoops to dirty evictions held by the back-invalidate done");
    drain(20000.0);

    // the victim cases want empty sets, so the filter and the L2 start again
    start_gateway(0);
    victim_cases();
  endtask

  // the blocked-snoop queue fills up, then drains as the host answers
  task automatic run_blocked();
    line_addr_t lines[$];
    int lowest_credits = HOST_SNP_CREDITS;
    logic [31:0] blocked;
    start_gateway(0);
    settings.host_latency_ns = 3000.0;
    for (int i = 0; i < settings.tracker_entries; i++) begin
      lines.push_back(fresh_line(i % 2, (i * 5) % FILTER_SETS));
      u_l2.request(L_RD_SHARED, lines[i]);
    end
    while (u_host.reads_out.size() < settings.tracker_entries)
      @(posedge clk);
    for (int i = 0; i < settings.tracker_entries * 3 / 4; i++)
      u_host.snoop(lines[i], (i % 2 == 0) ? H_SNP_DATA : H_SNP_INV);
    while (u_host.reads_out.size() != 0) begin
      @(posedge clk);
      if (u_host.snp_credits < lowest_credits)
        lowest_credits = u_host.snp_credits;
    end
    bench_note($sformatf("blocked: the host's snoop credits fell to %0d while the queue was full", lowest_credits));
    if (lowest_credits != 0)
      bench_error("the snoop queue never held back the host's snoop credits");
    foreach (lines[i])
      wait_snoop_done(lines[i], 20000.0);
    settings.host_latency_ns = 400.0;
    reg_read(REG_CNT + 12'(4 * EV_SNP_BLOCKED), blocked);
    bench_note($sformatf("blocked: CNT[%0d] reads %0d", EV_SNP_BLOCKED, blocked));
    if (blocked < settings.tracker_entries / 2)
      bench_error($sformatf("only %0d snoops joined the blocked-snoop queue", blocked));
  endtask

  // each credit pool held at zero for a long stretch
  task automatic run_credits();
    int unsigned answers_before;
    int unsigned fills_before;
    int unsigned host_before;
    int peak;
    int lowest;
    line_addr_t set_lines[$];
    line_addr_t other_lines[$];
    line_addr_t dirty_set_lines[$];
    settings.age_limit_ns = 20000.0;
    start_gateway(0);
    settings.l2_upgrade_percent = 5;
    settings.snoop_hit_percent = 80;
    start_traffic(512, -1, 40);
    wait_ns(2000.0);

    // host REQ credits: requests wait, snoops go on
    settings.hold_req_credits = 1;
    wait_ns(500.0);
    answers_before = ref_model.counts.snoops_answered + ref_model.counts.snoops_forwarded;
    wait_ns(3500.0);
    if (ref_model.counts.snoops_answered + ref_model.counts.snoops_forwarded == answers_before)
      bench_error("no snoop was handled while the host held its REQ credits");
    settings.hold_req_credits = 0;
    wait_ns(1500.0);

    // host RSP credits, then DAT credits: the host's answers are still taken
    settings.hold_rsp_credits = 1;
    wait_ns(500.0);
    fills_before = u_l2.fills_received;
    wait_ns(3000.0);
    bench_note($sformatf("credits: %0d fills reached the L2 while the host held its RSP credits",
                         u_l2.fills_received - fills_before));
    settings.hold_rsp_credits = 0;
    wait_ns(1500.0);
    settings.hold_dat_credits = 1;
    wait_ns(500.0);
    fills_before = u_l2.fills_received;
    wait_ns(3000.0);
    bench_note($sformatf("credits: %0d fills reached the L2 while the host held its DAT credits",
                         u_l2.fills_received - fills_before));
    settings.hold_dat_credits = 0;
    wait_ns(1500.0);

    // l2_tx_ready low: nothing reaches the L2, the host's data is still taken
    settings.hold_l2_ready = 1;
    wait_ns(500.0);
    host_before = u_host.answers_sent;
    wait_ns(3000.0);
    if (u_host.answers_sent == host_before)
      bench_error("the host could send no answer while l2_tx_ready was low");
    settings.hold_l2_ready = 0;
    wait_ns(1500.0);

    // forwards that the L2 does not answer: each holds one of the egress answer slots, so new
    // snoops wait in the snoop queue once those are gone
    settings.l2_read_own_percent = 100;
    settings.snoop_permille = 0;
    wait_ns(2000.0);
    settings.hold_l2_answers = 1;
    settings.snoop_permille = 600;
    settings.snoop_hit_percent = 100;
    peak = 0;
    lowest = HOST_SNP_CREDITS;
    repeat (3000) begin
      @(posedge clk);
      if (ref_model.forwards.size() > peak)
        peak = ref_model.forwards.size();
      if (u_host.snp_credits < lowest)
        lowest = u_host.snp_credits;
    end
    bench_note($sformatf("credits: %0d forwards waited on the L2 at most, the host's snoop credits fell to %0d",
                         peak, lowest));
    if (peak == 0 || lowest != 0)
      bench_error("forwards that the L2 held did not hold back new snoops");
    settings.snoop_permille = 0;
    settings.hold_l2_answers = 0;
    quiet();
    drain(20000.0);

    // snoop-response lines used up by back-invalidates and forwards that the L2 holds
    set_lines.delete();
    other_lines.delete();
    for (int set = 0; set < FILTER_WAYS; set++)
      for (int way = 0; way < FILTER_WAYS; way++)
        set_lines.push_back(fresh_line(set % 2, 200 + set));
    for (int i = 0; i < 2 * EGRESS_RSP_SLOTS; i++)
      other_lines.push_back(fresh_line(i % 2, 220 + i));
    // Half the sets are dirty, so the victims that take the lowest lines leave as writebacks
    // queued behind each other when the L2 lets its answers go.
    for (int i = 0; i < FILTER_WAYS * FILTER_WAYS / 2; i++)
      dirty_set_lines.push_back(set_lines.pop_back());
    make_lines(set_lines, L2_S);
    make_lines(dirty_set_lines, L2_M);
    make_lines(other_lines, L2_S);
    foreach (dirty_set_lines[i])
      set_lines.push_back(dirty_set_lines[i]);
    settings.hold_l2_answers = 1;
    for (int i = 0; i < settings.tracker_entries - 4; i++)
      u_l2.request(L_RD_SHARED, fresh_line(i % 2, 200 + i % FILTER_WAYS));
    wait_ns(1500.0);
    for (int i = 0; i < 12; i++)
      u_host.snoop(set_lines[i * 5], H_SNP_INV);
    foreach (other_lines[i])
      u_host.snoop(other_lines[i], H_SNP_INV);
    peak = 0;
    lowest = HOST_SNP_CREDITS;
    repeat (2000) begin
      @(posedge clk);
      if (ref_model.forwards.size() + ref_model.binvs.size() > peak)
        peak = ref_model.forwards.size() + ref_model.binvs.size();
      if (u_host.snp_credits < lowest)
        lowest = u_host.snp_credits;
    end
    // with N + EGRESS_RSP_SLOTS below RSP_LINES the lines cannot all be taken; every
    // back-invalidate asked for must still hold its own line
    bench_note($sformatf("credits: %0d snoop-response lines held by back-invalidates and forwards at most (of %0d)",
                         peak, RSP_LINES));
    if (peak <= settings.tracker_entries - 4)
      bench_error($sformatf("only %0d snoop-response lines were in use", peak));

    // the answers go with no DAT credit, so the writebacks queue up in link egress
    settings.hold_dat_credits = 1;
    settings.hold_l2_answers = 0;
    wait_ns(1000.0);
    settings.hold_dat_credits = 0;
    drain(20000.0);
    start_gateway(0);
    answer_slots_held();
  endtask

  // FR-12: with no DAT credit, snoops to eight dirty victims in WB hold every egress answer slot in the
  // final revision, so a further snoop waits; all of it ends when the host returns DAT credits. On the
  // base path the eight snoops wait in the blocked-snoop queue instead, and the ninth is answered.
  task automatic answer_slots_held();
    line_addr_t full_sets[$];
    line_addr_t victims[$];
    line_addr_t displacing[$];
    line_addr_t miss;
    int unsigned binvs;
    real deadline;
    for (int set = 0; set < EGRESS_RSP_SLOTS; set++) begin
      int set_id = fresh_set(set % 2);
      for (int way = 0; way < FILTER_WAYS; way++)
        full_sets.push_back(fresh_line(set % 2, set_id));
      displacing.push_back(fresh_line(set % 2, set_id));
    end
    make_lines(full_sets, L2_M);
    use_up_dat_credits();
    foreach (full_sets[i])
      u_l2.hold_line(full_sets[i]);

    // eight conflicts, one at a time so that each victim is known by its back-invalidate
    foreach (displacing[i]) begin
      binvs = u_l2.binvs_received;
      u_l2.request(L_RD_SHARED, displacing[i]);
      deadline = $realtime + 1000.0;
      while (u_l2.binvs_received == binvs && $realtime < deadline)
        @(negedge clk);
      if (u_l2.binvs_received == binvs) begin
        bench_error("answer_slots_held: a read into a full set sent no back-invalidate");
        return;
      end
      victims.push_back(u_l2.last_binv_addr);
    end

    // the dirty answers, then a snoop to each victim and one more that misses
    foreach (victims[i])
      u_l2.release_line(victims[i], cycle + 1 + i);
    wait_ns(300.0);
    foreach (victims[i])
      u_host.snoop(victims[i], (i % 2 != 0) ? H_SNP_DATA : H_SNP_INV);
    wait_ns(300.0);
    miss = fresh_line(0, fresh_set(0));
    u_host.snoop(miss, H_SNP_DATA);
    wait_ns(600.0);
    foreach (victims[i])
      if (!u_host.snoop_out(victims[i]) || host_writebacks(victims[i]) != 0)
        bench_error($sformatf("answer_slots_held: victim %0d was written back or its snoop answered with no DAT credit", i));
    if (final_revision() && !u_host.snoop_out(miss))
      bench_error("answer_slots_held: a new snoop was answered while held answers had every egress answer slot");
    if (!final_revision() && u_host.snoop_out(miss))
      bench_error("answer_slots_held: a snoop that misses waited behind snoops blocked on base-path victims");

    // the host returns its DAT credits, and every answer follows its victim's writeback
    settings.hold_dat_credits = 0;
    foreach (victims[i])
      wait_snoop_done(victims[i], 5000.0);
    wait_snoop_done(miss, 5000.0);
    foreach (victims[i])
      expect_answer_resolved(victims[i], 1, $sformatf("answer_slots_held victim %0d", i));
    foreach (displacing[i])
      wait_settled(displacing[i], 5000.0);
    drain(20000.0);
    bench_note("credits: answer slots held by snoops to dirty victims done");
  endtask

  // one bank flooded with snoop hits while the other carries the fill workload
  task automatic run_flood();
    real start_ns;
    real gbps;
    real bound_ns = settings.host_latency_ns + 300.0;
    line_addr_t flooded[$];
    start_gateway(0);
    for (int i = 0; i < 128; i++)
      flooded.push_back(fresh_line(0, (i * 3) % FILTER_SETS));
    make_lines(flooded, L2_S);
    fill_pool(2048, 1);
    foreach (flooded[i])
      if (i % 4 == 0)
        u_l2.add_pool(fresh_line(0, (i * 7 + 1) % FILTER_SETS));
    settings.l2_read_own_percent = 20;
    settings.l2_upgrade_percent = 0;
    settings.l2_evict_percent = 15;
    settings.l2_request_permille = 1000;
    u_l2.enable_random = 1;
    wait_ns(2000.0);
    settings.snoop_bank = 0;
    settings.snoop_hit_percent = 100;
    settings.snoop_inv_percent = 5;
    settings.snoop_permille = 1000;
    u_host.enable_random_snoops = 1;
    wait_ns(1000.0);
    ref_model.fills_by_bank = '{0, 0};
    ref_model.longest_wait_ns = '{0.0, 0.0};
    ref_model.measuring = 1;
    start_ns = $realtime;
    wait_ns(8000.0);
    ref_model.measuring = 0;
    gbps = ref_model.fills_by_bank[1] * (LINE_W / 8) / ($realtime - start_ns);
    bench_note($sformatf("flood: %0d snoops, bank 1 fills at %.3f GB/s, bank 0 requests waited at most %.1f ns (%0d fills)",
                         ref_model.counts.snoops_received, gbps, ref_model.longest_wait_ns[0],
                         ref_model.fills_by_bank[0]));
    if (gbps < 0.9 * 0.15 * params_entries)
      bench_error($sformatf("bank 1 fill rate %.3f GB/s is below 90%% of the workload goal", gbps));
    if (ref_model.fills_by_bank[0] == 0 || ref_model.longest_wait_ns[0] > bound_ns)
      bench_error($sformatf("requests on the flooded bank waited %.1f ns, beyond %.1f ns", ref_model.longest_wait_ns[0],
                            bound_ns));
    settings.snoop_bank = -1;
  endtask

  // single and double errors planted through ECC_INJECT
  task automatic run_ecc();
    logic [31:0] value;
    logic [31:0] counters[FINAL_EVENTS];
    line_addr_t addr;
    line_addr_t neighbour;
    line_addr_t set_lines[$];
    logic [FILTER_WAYS-1:0] ways_seen;
    int unsigned forwards;
    start_gateway(0);
    reg_read(REG_ECC_LOG, value);
    if (value != 0)
      bench_error($sformatf("ECC_LOG reads 0x%08h after reset", value));

    // single error: the way's next update flips one bit, the next read corrects it
    addr = fresh_line(0, 77);
    make_shared(addr);
    reg_write(REG_ECC_INJECT, 32'h1);
    reg_read(REG_ECC_INJECT, value);
    if (value[2:0] != 3'b001)
      bench_error($sformatf("ECC_INJECT reads 0x%08h after writing 0x1", value));
    u_host.snoop(addr, H_SNP_INV);
    wait_snoop_done(addr, 5000.0);
    u_host.snoop(addr, H_SNP_DATA);
    wait_snoop_done(addr, 5000.0);
    reg_read(REG_ECC_INJECT, value);
    if (value[0] != 1'b0)
      bench_error("ECC_INJECT[0] did not clear after the injection");
    reg_read(REG_ECC_LOG, value);
    if (value[0] != 1'b1 || value[1] != 1'b0 || value[2] != 1'b0 || value[10:3] != 8'd77)
      bench_error($sformatf("ECC_LOG reads 0x%08h after a single error in bank 0 set 77", value));
    read_counters(counters);
    if (counters[EV_ECC_CORRECTED] == 0 || counters[EV_ECC_UNCORRECTABLE] != 0)
      bench_error($sformatf("ECC counters read %0d corrected, %0d uncorrectable after a single error",
                            counters[EV_ECC_CORRECTED], counters[EV_ECC_UNCORRECTABLE]));
    reg_read(REG_STATUS, value);
    if (value[1] != 1'b1)
      bench_error("STATUS[1] does not show the ECC log");
    reg_write(REG_ECC_CLEAR, 32'h1);
    reg_read(REG_ECC_LOG, value);
    if (value != 0)
      bench_error($sformatf("ECC_LOG reads 0x%08h after ECC_CLEAR", value));

    // double error: snoops to that set are forwarded, never answered as misses
    addr = fresh_line(1, 99);
    neighbour = fresh_line(1, 99);
    make_shared(addr);
    reg_write(REG_ECC_INJECT, 32'h7);
    u_host.snoop(addr, H_SNP_INV);
    wait_snoop_done(addr, 5000.0);
    forwards = ref_model.counts.snoops_forwarded;
    u_host.snoop(neighbour, H_SNP_DATA);
    wait_snoop_done(neighbour, 5000.0);
    if (ref_model.counts.snoops_forwarded != forwards + 1)
      bench_error("a snoop to a set with an uncorrectable way was answered as a miss");
    reg_read(REG_ECC_LOG, value);
    if (value[0] != 1'b1 || value[1] != 1'b1 || value[2] != 1'b1 || value[10:3] != 8'd99)
      bench_error($sformatf("ECC_LOG reads 0x%08h after a double error in bank 1 set 99", value));
    read_counters(counters);
    if (counters[EV_ECC_UNCORRECTABLE] == 0)
      bench_error("uncorrectable ECC errors were not counted");
    bench_note($sformatf("ecc: %0d corrected, %0d uncorrectable counted", counters[EV_ECC_CORRECTED],
                         counters[EV_ECC_UNCORRECTABLE]));

    // new lines in that set share words with the bad way, whose half must be written back unchanged
    for (int i = 0; i < 2; i++)
      make_shared(fresh_line(1, 99));
    forwards = ref_model.counts.snoops_forwarded;
    neighbour = fresh_line(1, 99);
    u_host.snoop(neighbour, H_SNP_INV);
    wait_snoop_done(neighbour, 5000.0);
    if (ref_model.counts.snoops_forwarded != forwards + 1)
      bench_error("an install beside an uncorrectable way cleared it: a snoop to the set was answered as a miss");

    // a single error in each line of a full set is logged with that line's own way
    reg_write(REG_ECC_CLEAR, 32'h1);
    for (int way = 0; way < FILTER_WAYS; way++)
      set_lines.push_back(fresh_line(0, 150));
    make_lines(set_lines, L2_S);
    ways_seen = '0;
    foreach (set_lines[i]) begin
      reg_write(REG_ECC_INJECT, 32'h1);
      u_host.snoop(set_lines[i], H_SNP_INV);
      wait_snoop_done(set_lines[i], 5000.0);
      addr = fresh_line(0, 150);
      u_host.snoop(addr, H_SNP_DATA);
      wait_snoop_done(addr, 5000.0);
      reg_read(REG_ECC_LOG, value);
      if (value[2:0] != 3'b001 || value[10:3] != 8'd150)
        bench_error($sformatf("ECC_LOG reads 0x%08h after a single error in line %0d of bank 0 set 150", value, i));
      ways_seen[value[13:11]] = 1'b1;
      // the read for the new copy finds the error again before its write corrects it, so clear after it
      make_shared(set_lines[i]);
      reg_write(REG_ECC_CLEAR, 32'h1);
    end
    if (ways_seen != '1)
      bench_error($sformatf("errors planted in the eight lines of a full set were logged in ways %b", ways_seen));
    bad_way_never_victim();
  endtask

  // FR-10: a full set whose last line was installed with a two-bit error takes eight conflicts in a
  // row, so the round-robin pointer passes the bad way at least once; every back-invalidate must name a
  // line that a good way holds, which the bad way's flipped tag never is
  task automatic bad_way_never_victim();
    line_addr_t set_lines[$];
    line_addr_t held[$];
    line_addr_t bad;
    line_addr_t displacing;
    logic [31:0] value;
    int set_id = fresh_set(1);
    int unsigned binvs;
    int saved_grant = settings.grant_exclusive_percent;
    real deadline;
    bit known;
    for (int way = 0; way < FILTER_WAYS - 1; way++)
      held.push_back(fresh_line(1, set_id));
    make_lines(held, L2_S);

    // the injection is armed after the lookup, so the install takes it
    bad = fresh_line(1, set_id);
    settings.grant_exclusive_percent = 0;
    u_l2.request(L_RD_SHARED, bad);
    wait_host_read(bad, 0, 2000.0);
    reg_write(REG_ECC_CLEAR, 32'h1);
    reg_write(REG_ECC_INJECT, 32'h7);
    wait_state(bad, L2_S, 5000.0);
    settings.grant_exclusive_percent = saved_grant;
    reg_read(REG_ECC_INJECT, value);
    if (value[0] != 1'b0)
      bench_error("ecc: the injection armed for an install was not taken");

    for (int i = 0; i < FILTER_WAYS; i++) begin
      displacing = fresh_line(1, set_id);
      binvs = u_l2.binvs_received;
      u_l2.request(L_RD_SHARED, displacing);
      deadline = $realtime + 2000.0;
      while (u_l2.binvs_received == binvs && $realtime < deadline)
        @(negedge clk);
      if (u_l2.binvs_received == binvs) begin
        bench_error($sformatf("ecc: conflict %0d in a set with an uncorrectable way sent no back-invalidate", i));
        break;
      end
      known = 0;
      foreach (held[k])
        if (held[k] == u_l2.last_binv_addr) begin
          known = 1;
          held.delete(k);
          break;
        end
      if (!known)
        bench_error($sformatf("ecc: conflict %0d back-invalidated 0x%012h, which no good way of the set holds", i,
                              u_l2.last_binv_addr));
      wait_settled(displacing, 5000.0);
      held.push_back(displacing);
    end
    reg_read(REG_ECC_LOG, value);
    if (value[1:0] != 2'b11 || value[10:3] != 8'(set_id))
      bench_error($sformatf("ecc: ECC_LOG reads 0x%08h after conflicts in a set with an uncorrectable way", value));
    drain(10000.0);
    bench_note("ecc: eight conflicts beside an uncorrectable way done");
  endtask

  // event counters against the messages that the ports saw since ref_model.counts was cleared
  task automatic compare_counters(input string phase, output logic [31:0] counters[FINAL_EVENTS]);
    logic [31:0] expected[FINAL_EVENTS];
    read_counters(counters);
    expected = '{default: 32'h0};
    expected[EV_SNP_RECEIVED] = ref_model.counts.snoops_received;
    expected[EV_SNP_ANSWERED] = ref_model.counts.snoops_answered;
    expected[EV_SNP_FORWARDED] = ref_model.counts.snoops_forwarded;
    expected[EV_L2_REQUEST] = ref_model.counts.l2_requests;
    expected[EV_UPGRADE_AS_READ] = ref_model.counts.upgrades_as_read;
    expected[EV_FILL] = ref_model.counts.fills;
    expected[EV_WRITEBACK] = ref_model.counts.writebacks;
    expected[EV_BINV] = ref_model.counts.binvs;
    expected[EV_SET_CONFLICT] = ref_model.counts.set_conflicts;
    expected[EV_PROTO_ERROR] = u_scoreboard.proto_errors_sent;
    foreach (expected[k])
      if (k != EV_SNP_BLOCKED && k != EV_READ_SENT && k != EV_UPGRADE_SENT && k != EV_FILTER_STALL
          && k < BASE_EVENTS && counters[k] != expected[k])
        bench_error($sformatf("%s: CNT[%0d] reads %0d, the ports saw %0d", phase, k, counters[k], expected[k]));
    // reads and upgrades: an upgrade sent as RD_OWN may count with either
    if (!(counters[EV_READ_SENT] == ref_model.counts.reads_sent
          && counters[EV_UPGRADE_SENT] == ref_model.counts.upgrades_sent)
        && !(counters[EV_READ_SENT] == ref_model.counts.reads_sent - ref_model.counts.upgrades_as_read
             && counters[EV_UPGRADE_SENT] == ref_model.counts.upgrades_sent + ref_model.counts.upgrades_as_read))
      bench_error($sformatf("%s: CNT[5], CNT[6] read %0d, %0d; the link saw %0d reads and %0d upgrades (%0d upgrades as reads)",
                            phase, counters[EV_READ_SENT], counters[EV_UPGRADE_SENT], ref_model.counts.reads_sent,
                            ref_model.counts.upgrades_sent, ref_model.counts.upgrades_as_read));
    if (counters[EV_SNP_BLOCKED] > counters[EV_SNP_RECEIVED])
      bench_error($sformatf("%s: more snoops blocked than received", phase));

    // victim counters, which the ports bound but do not give exactly
    if (counters[CNT_VICTIMS_TAKEN] > counters[EV_SET_CONFLICT] || counters[CNT_VICTIM_SNOOPS] > counters[EV_SNP_RECEIVED]
        || counters[CNT_VICTIM_WAITS] > counters[EV_L2_REQUEST])
      bench_error($sformatf("%s: victims taken, snoops that met a victim or requests that waited on one outnumber their parents",
                            phase));
    if (final_revision())
      bench_note($sformatf("%s: victim counters %0d %0d %0d %0d", phase, counters[16], counters[17], counters[18],
                           counters[19]));
    bench_note($sformatf("%s: counters %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", phase,
                         counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6],
                         counters[7], counters[8], counters[9], counters[10], counters[11], counters[12],
                         counters[13], counters[14], counters[15]));
  endtask

  // rst_n and hresetn low together, with scan_mode set to its new level in between; the pins keep
  // their minimum lengths after the change
  task automatic reset_for_scan_mode(input bit level);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    l2_rst_n = 1'b0;
    link_rst_n = 1'b0;
    hresetn = 1'b0;
    #(HCLK_PERIOD_NS);
    scan_mode = level;
    #(rst_min_ns + HCLK_PERIOD_NS);
    hresetn = 1'b1;
    rst_n = 1'b1;
    l2_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait_ready(3000.0);
    repeat (4) @(posedge clk);
    read_parameters();
  endtask

  // scan_mode left high outside test: registers, counters and both resets work as in functional
  // operation, with the resets released straight from their pins
  task automatic registers_scan_mode();
    logic [31:0] value;
    logic [31:0] counters[FINAL_EVENTS];
    reset_for_scan_mode(1'b1);
    reg_read(REG_CTRL, value);
    if (value != 32'h1)
      bench_error($sformatf("CTRL reads 0x%08h after reset with scan_mode high", value));
    reg_write(REG_ECC_INJECT, 32'h6);
    reg_read(REG_ECC_INJECT, value);
    if (value != 32'h6)
      bench_error($sformatf("ECC_INJECT reads 0x%08h after writing 0x6 with scan_mode high", value));
    reg_write(REG_ECC_INJECT, 32'h0);

    // counters follow traffic
    reg_write(REG_CNT_CLEAR, 32'hFFFF);
    ref_model.counts = new;
    u_scoreboard.proto_errors_sent = 0;
    start_traffic(256, -1, 30);
    settings.l2_evict_percent = 20;
    wait_ns(3000.0);
    drain(20000.0);
    compare_counters("scan_mode high", counters);
    if (counters[EV_SNP_RECEIVED] == 0 || counters[EV_FILL] == 0)
      bench_error("counters did not move under traffic with scan_mode high");

    // rst_n alone clears the registers, hresetn alone keeps them
    reg_write(REG_CTRL, 32'h0);
    main_reset(rst_min_ns, 0);
    wait_ready(3000.0);
    reg_read(REG_CTRL, value);
    if (value != 32'h1)
      bench_error($sformatf("CTRL reads 0x%08h after rst_n with scan_mode high", value));
    reg_read(REG_CNT + 12'(4 * EV_FILL), value);
    if (value != 0)
      bench_error($sformatf("CNT[%0d] reads %0d after rst_n with scan_mode high", EV_FILL, value));
    reg_write(REG_CTRL, 32'h0);
    ahb_reset(HRESETN_MIN_NS);
    reg_read(REG_CTRL, value);
    if (value != 32'h0)
      bench_error($sformatf("CTRL reads 0x%08h after hresetn with scan_mode high, the write of 0 was lost", value));
    reg_write(REG_CTRL, 32'h1);

    reset_for_scan_mode(1'b0);
    bench_note("registers: scan_mode high outside test done");
  endtask

  // registers and event counters against the messages seen at the ports
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] counters[FINAL_EVENTS];
    logic [31:0] frozen[FINAL_EVENTS];
    bit okay;
    line_addr_t addr;
    line_addr_t conflict_lines[$];
    logic [11:0] empty[4];
    test_pins_in_reset = 1;
    start_gateway(0);
    test_pins_in_reset = 0;
    if (final_revision())
      empty = '{12'h028, 12'h03C, 12'h090, 12'hFFC};
    else
      empty = '{12'h020, 12'h03C, 12'h080, 12'hFFC};

    // reset values, read-only and unmapped words
    reg_read(REG_CTRL, value);
    if (value != 32'h1)
      bench_error($sformatf("CTRL reads 0x%08h after reset", value));
    reg_read(REG_ECC_INJECT, value);
    if (value != 32'h0)
      bench_error($sformatf("ECC_INJECT reads 0x%08h after reset", value));
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_PARAMS, 32'h0);
    reg_read(REG_ID, value);
    if (value != 32'h4443_4F48)
      bench_error("a write changed ID");
    reg_read(REG_PARAMS, value);
    if (value[7:0] != params_entries)
      bench_error("a write changed PARAMS");
    foreach (empty[i]) begin
      reg_write(empty[i], 32'hA5A5_5A5A);
      reg_read(empty[i], value);
      if (value != 0)
        bench_error($sformatf("unmapped address 0x%03h reads 0x%08h", empty[i], value));
    end
    reg_read(REG_ID | 12'h003, value);
    if (value != 32'h4443_4F48)
      bench_error("haddr[1:0] is not ignored");

    // victim buffer registers
    if (final_revision()) begin
      reg_read(REG_VICTIM_CTRL, value);
      if (value != 32'h1)
        bench_error($sformatf("VICTIM_CTRL reads 0x%08h after reset", value));
      reg_read(REG_VICTIM_STATUS, value);
      if (value != 32'h0)
        bench_error($sformatf("VICTIM_STATUS reads 0x%08h after reset", value));
      reg_write(REG_VICTIM_STATUS, 32'h0000_1F1F);
      reg_write(REG_VICTIM_CTRL, 32'hFFFF_FFFE);
      reg_read(REG_VICTIM_CTRL, value);
      if (value != 32'h0)
        bench_error($sformatf("VICTIM_CTRL reads 0x%08h after writing 0xFFFFFFFE", value));
      reg_write(REG_VICTIM_CTRL, 32'h3);
      reg_read(REG_VICTIM_CTRL, value);
      if (value != 32'h1)
        bench_error($sformatf("VICTIM_CTRL reads 0x%08h after writing 0x3", value));
      reg_read(REG_VICTIM_STATUS, value);
      if (value != 32'h0)
        bench_error($sformatf("VICTIM_STATUS reads 0x%08h after writes to it", value));
    end

    // byte and halfword transfers still move the whole word
    u_ahb.size = 3'b000;
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_ID, value);
    if (value != 32'h4443_4F48)
      bench_error($sformatf("byte read of ID gives 0x%08h", value));
    u_ahb.size = 3'b001;
    reg_read(REG_CTRL, value);
    if (value != 32'h0)
      bench_error($sformatf("CTRL reads 0x%08h after a byte write of 0", value));
    reg_write(REG_CTRL, 32'h1);
    u_ahb.size = 3'b010;
    reg_read(REG_CTRL, value);
    if (value != 32'h1)
      bench_error($sformatf("CTRL reads 0x%08h after a halfword write of 1", value));

    u_ahb.idle_cycle(2'b00, okay);
    if (!okay)
      bench_error("an IDLE transfer did not get a zero-wait OKAY");
    u_ahb.idle_cycle(2'b01, okay);
    if (!okay)
      bench_error("a BUSY transfer did not get a zero-wait OKAY");

    // back-to-back transfers
    u_ahb.add(0, REG_ID, 0);
    u_ahb.add(0, REG_PARAMS, 0);
    u_ahb.add(1, REG_CTRL, 32'h1);
    u_ahb.add(0, REG_CTRL, 0);
    u_ahb.run();
    if (u_ahb.done[0].rdata != 32'h4443_4F48 || u_ahb.done[1].rdata[7:0] != params_entries
        || u_ahb.done[3].rdata != 32'h1 || u_ahb.done[0].error || u_ahb.done[3].error)
      bench_error("back-to-back AHB transfers read wrong values");

    // one set conflict on a clean filter
    for (int way = 0; way < FILTER_WAYS; way++)
      conflict_lines.push_back(fresh_line(0, 240));
    make_lines(conflict_lines, L2_S);
    drain(5000.0);
    reg_write(REG_CNT_CLEAR, all_counters());
    make_shared(fresh_line(0, 240));
    drain(5000.0);
    read_counters(counters);
    if (counters[EV_SET_CONFLICT] != 1 || counters[EV_BINV] != 1)
      bench_error($sformatf("one read into a full set counted %0d set conflicts and %0d back-invalidates",
                            counters[EV_SET_CONFLICT], counters[EV_BINV]));
    if (final_revision() && (counters[CNT_VICTIMS_TAKEN] != 1 || counters[CNT_VICTIM_SNOOPS] != 0
                             || counters[CNT_VICTIM_WAITS] != 0 || counters[CNT_BUFFER_FULL] != 0))
      bench_error($sformatf("one read into a full set counted %0d, %0d, %0d, %0d in CNT[16] to CNT[19]",
                            counters[CNT_VICTIMS_TAKEN], counters[CNT_VICTIM_SNOOPS], counters[CNT_VICTIM_WAITS],
                            counters[CNT_BUFFER_FULL]));

    // a dirty EVICT's back-invalidate is no set conflict, also in a full set
    foreach (conflict_lines[i])
      if (u_l2.state_of(conflict_lines[i]) == L2_S)
        addr = conflict_lines[i];
    u_l2.request(L_UPGRADE, addr);
    wait_state(addr, L2_E, 5000.0);
    u_l2.write(addr);
    drain(5000.0);
    reg_write(REG_CNT_CLEAR, 32'hFFFF);
    u_l2.request(L_EVICT, addr);
    drain(5000.0);
    read_counters(counters);
    if (counters[EV_SET_CONFLICT] != 0 || counters[EV_BINV] != 1 || counters[EV_WRITEBACK] != 1)
      bench_error($sformatf("one dirty EVICT counted %0d set conflicts, %0d back-invalidates and %0d writebacks",
                            counters[EV_SET_CONFLICT], counters[EV_BINV], counters[EV_WRITEBACK]));

    // counters follow known traffic, then protocol errors
    reg_write(REG_CNT_CLEAR, all_counters());
    read_counters(counters);
    foreach (counters[k])
      if (counters[k] != 0)
        bench_error($sformatf("CNT[%0d] reads %0d after CNT_CLEAR", k, counters[k]));
    ref_model.counts = new;
    start_traffic(256, -1, 30);
    settings.l2_evict_percent = 20;
    wait_ns(4000.0);
    drain(20000.0);
    for (int i = 0; i < 4; i++) begin
      addr = fresh_line(i % 2, 230 + i);
      make_owned(addr, 1);
      u_l2.request(L_EVICT, addr);
    end
    drain(20000.0);
    u_host.inject(VC_RSP, 4'd9, 0);
    u_host.inject(VC_RSP, H_GO_E, 5);
    u_host.inject(VC_RSP, H_WB_ACK, 7);
    u_host.inject(VC_DAT, H_DATA_S, 9);
    drain(5000.0);
    compare_counters("registers", counters);

    // CTRL[0] = 0 stops the counters; CNT_CLEAR clears only the counters named
    reg_write(REG_CTRL, 32'h0);
    start_traffic(256, -1, 30);
    wait_ns(1500.0);
    drain(20000.0);
    read_counters(frozen);
    foreach (frozen[k])
      if (frozen[k] != counters[k])
        bench_error($sformatf("CNT[%0d] moved from %0d to %0d with CTRL[0] = 0", k, counters[k], frozen[k]));
    reg_write(REG_CNT_CLEAR, 32'h0000_0505);
    read_counters(frozen);
    foreach (frozen[k])
      if (frozen[k] != ((((32'h0505 >> k) & 1) != 0) ? 32'h0 : counters[k]))
        bench_error($sformatf("CNT[%0d] reads %0d after clearing counters 0, 2, 8 and 10", k, frozen[k]));
    reg_write(REG_CTRL, 32'h1);

    registers_scan_mode();
  endtask

  // Victim buffer: lines, sets and what the ports saw of them

  int last_set[2] = '{0, 0};

  function automatic int fresh_set(int bank);
    last_set[bank] = (last_set[bank] + 7) % FILTER_SETS;
    return last_set[bank];
  endfunction

  function automatic int unsigned host_reads(line_addr_t addr);
    return u_host.reads_of.exists(addr) ? u_host.reads_of[addr] : 0;
  endfunction

  function automatic int unsigned host_writebacks(line_addr_t addr);
    return u_host.writebacks_of.exists(addr) ? u_host.writebacks_of[addr] : 0;
  endfunction

  function automatic int unsigned l2_binvs(line_addr_t addr);
    return u_l2.binvs_of.exists(addr) ? u_l2.binvs_of[addr] : 0;
  endfunction

  function automatic int unsigned l2_forwards(line_addr_t addr);
    return u_l2.forwards_of.exists(addr) ? u_l2.forwards_of[addr] : 0;
  endfunction

  function automatic int unsigned l2_fills(line_addr_t addr);
    return u_l2.fills_of.exists(addr) ? u_l2.fills_of[addr] : 0;
  endfunction

  task automatic wait_host_read(input line_addr_t addr, input int unsigned seen, input real timeout_ns);
    real deadline = $realtime + timeout_ns;
    while (host_reads(addr) == seen && $realtime < deadline)
      @(negedge clk);
  endtask

  task automatic wait_binv(input line_addr_t addr, input int unsigned seen, input real timeout_ns, input string what);
    real deadline = $realtime + timeout_ns;
    while (l2_binvs(addr) == seen && $realtime < deadline)
      @(negedge clk);
    if (l2_binvs(addr) == seen)
      bench_error($sformatf("%s: no back-invalidate of line 0x%012h within %.0f ns", what, addr, timeout_ns));
  endtask

  task automatic wait_writeback(input line_addr_t addr, input int unsigned seen, input real timeout_ns,
                                input string what);
    real deadline = $realtime + timeout_ns;
    while (host_writebacks(addr) == seen && $realtime < deadline)
      @(negedge clk);
    if (host_writebacks(addr) == seen)
      bench_error($sformatf("%s: no writeback of line 0x%012h within %.0f ns", what, addr, timeout_ns));
  endtask

  // The victim is the set's only S or E way: seven other lines of its set have reads out at the host,
  // so their ways are reserved and the next read into the set has to take the victim.
  task automatic reserve_set(input line_addr_t victim, output line_addr_t pending[$]);
    real deadline;
    pending.delete();
    for (int i = 0; i < FILTER_WAYS - 1; i++) begin
      pending.push_back(fresh_line(victim[0], victim[8:1]));
      u_l2.request(L_RD_SHARED, pending[i]);
    end
    deadline = $realtime + 3000.0;
    foreach (pending[i])
      while (host_reads(pending[i]) == 0 && $realtime < deadline)
        @(negedge clk);
    if ($realtime >= deadline)
      bench_error($sformatf("the reads that reserve set %0d of bank %0d did not reach the host", victim[8:1], victim[0]));
  endtask

  // The read that displaces a victim goes to the host at once on the victim path, and only after the
  // victim is resolved on the base path; the caller holds the victim's answer.
  task automatic expect_path(input line_addr_t displacing, input bit victim_path, input string what);
    wait_host_read(displacing, 0, 400.0);
    if (victim_path && host_reads(displacing) == 0)
      bench_error($sformatf("%s: the read of 0x%012h waited for its victim, as on the base path", what, displacing));
    if (!victim_path && host_reads(displacing) != 0)
      bench_error($sformatf("%s: the read of 0x%012h went to the host before its victim was resolved", what,
                            displacing));
  endtask

  // an answer that the host must see after a given cycle of the port that resolved the victim
  function automatic void expect_answer_after(line_addr_t addr, longint unsigned resolved, string resolved_by,
                                              string what);
    if (!u_host.answer_cycle.exists(addr))
      bench_error($sformatf("%s: the snoop to 0x%012h was never answered", what, addr));
    else if (u_host.answer_cycle[addr] <= resolved)
      bench_error($sformatf("%s: the snoop to 0x%012h was answered in cycle %0d, not after %s in cycle %0d", what, addr,
                            u_host.answer_cycle[addr], resolved_by, resolved));
  endfunction

  function automatic void expect_answer_resolved(line_addr_t addr, bit dirty, string what);
    if (dirty && u_host.writeback_cycle.exists(addr))
      expect_answer_after(addr, u_host.writeback_cycle[addr], "its writeback", what);
    else if (!dirty && u_l2.binv_ack_cycle.exists(addr))
      expect_answer_after(addr, u_l2.binv_ack_cycle[addr], "the clean BINV_ACK", what);
    else
      bench_error($sformatf("%s: line 0x%012h was never resolved", what, addr));
  endfunction

  task automatic settle_lines(input line_addr_t lines[$]);
    foreach (lines[i])
      wait_settled(lines[i], 5000.0);
  endtask

  // The gateway spends the DAT credits it holds on writebacks of dirty evictions, one for each credit,
  // with the host holding its returns, so that the next writeback has to wait.
  task automatic use_up_dat_credits();
    line_addr_t dirty_lines[$];
    int count;
    real deadline;
    for (int i = 0; i < settings.host_dat_credits; i++)
      dirty_lines.push_back(fresh_line(i % 2, fresh_set(i % 2)));
    make_lines(dirty_lines, L2_M);
    settings.hold_dat_credits = 1;
    repeat (8) @(negedge clk);
    count = u_host.gateway_credits[2];
    for (int i = 0; i < count && i < dirty_lines.size(); i++)
      u_l2.request(L_EVICT, dirty_lines[i]);
    deadline = $realtime + 3000.0;
    while (u_host.gateway_credits[2] != 0 && $realtime < deadline)
      @(negedge clk);
    if (u_host.gateway_credits[2] != 0)
      bench_error($sformatf("the gateway still holds %0d DAT credits after %0d dirty evictions", u_host.gateway_credits[2],
                            count));
  endtask

  // snoops to a victim before the L2 has answered its back-invalidate
  task automatic case_hit_before_ack();
    for (int kind = 0; kind < 8; kind++) begin
      bit dirty = kind[1];
      bit binv_queued = kind[2];
      logic [3:0] opcode = kind[0] ? H_SNP_INV : H_SNP_DATA;
      int bank = kind % 2;
      line_addr_t victim = fresh_line(bank, fresh_set(bank));
      line_addr_t displacing = fresh_line(bank, victim[8:1]);
      line_addr_t pending[$];
      int unsigned forwards;
      string what = $sformatf("hit_before_ack %0d", kind);
      if (dirty)
        make_owned(victim, 1);
      else
        make_shared(victim);
      reserve_set(victim, pending);
      if (binv_queued) begin
        // the BINV waits for the fabric egress, so the forward may reach the L2 first
        settings.hold_l2_ready = 1;
        u_l2.request(L_RD_SHARED, displacing);
        if (final_revision())
          expect_path(displacing, 1, what);
        else
          wait_ns(300.0);
        forwards = l2_forwards(victim);
        u_host.snoop(victim, opcode);
        wait_ns(200.0);
        if (!u_host.snoop_out(victim))
          bench_error($sformatf("%s: snoop to a victim whose BINV has not left was answered", what));
        settings.hold_l2_ready = 0;
      end else begin
        u_l2.hold_line(victim);
        u_l2.request(L_RD_SHARED, displacing);
        wait_binv(victim, 0, 1000.0, what);
        expect_path(displacing, final_revision(), what);
        forwards = l2_forwards(victim);
        u_host.snoop(victim, opcode);
        wait_ns(300.0);
        if (final_revision() && l2_forwards(victim) == forwards)
          bench_error($sformatf("%s: snoop to a victim in BINV_SENT was not forwarded", what));
        if (!final_revision() && l2_forwards(victim) != forwards)
          bench_error($sformatf("%s: snoop to a base-path victim was forwarded", what));
        if (!u_host.snoop_out(victim))
          bench_error($sformatf("%s: snoop to a victim answered before the L2 answered its BINV", what));
        u_l2.release_line(victim, cycle + 1);
      end
      wait_snoop_done(victim, 5000.0);
      expect_answer_resolved(victim, dirty, what);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    bench_note("victim: snoops before the BINV_ACK done");
  endtask

  // snoops to a victim after the L2's answer: freed, waiting for DAT credits, and written back
  task automatic case_hit_after_ack();
    line_addr_t victim;
    line_addr_t displacing;
    line_addr_t pending[$];
    int unsigned forwards;
    int unsigned reads;
    int bank;

    // clean answer: the entry is free and the filter no longer has the line
    for (int round = 0; round < 2; round++) begin
      bank = round;
      victim = fresh_line(bank, fresh_set(bank));
      displacing = fresh_line(bank, victim[8:1]);
      make_shared(victim);
      reserve_set(victim, pending);
      u_l2.request(L_RD_SHARED, displacing);
      wait_binv(victim, 0, 1000.0, "hit_after_ack clean");
      while (!u_l2.binv_ack_cycle.exists(victim))
        @(negedge clk);
      repeat (2 + 3 * round) @(negedge clk);
      forwards = l2_forwards(victim);
      u_host.snoop(victim, round ? H_SNP_INV : H_SNP_DATA);
      wait_snoop_done(victim, 2000.0);
      if (l2_forwards(victim) != forwards || u_host.answer_opcode[victim] != G_RSP_I)
        bench_error("hit_after_ack: snoop to a victim freed by a clean BINV_ACK was not answered RSP_I from the filter");
      // on the base path the ack starts the entry's own write to the set, which can stall the snoop in F1
      if (final_revision() && u_host.latencies[u_host.latencies.size() - 1] > 8)
        bench_error($sformatf("hit_after_ack: snoop to a freed victim took %0d cycles",
                              u_host.latencies[u_host.latencies.size() - 1]));
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end

    // dirty answer with no DAT credit: the writeback waits, the displacing read goes on
    victim = fresh_line(0, fresh_set(0));
    displacing = fresh_line(0, victim[8:1]);
    make_owned(victim, 1);
    use_up_dat_credits();
    reserve_set(victim, pending);
    u_l2.request(L_RD_SHARED, displacing);
    wait_binv(victim, 0, 1000.0, "hit_after_ack dirty");
    if (final_revision()) begin
      real deadline = $realtime + 2000.0;
      while (l2_fills(displacing) == 0 && $realtime < deadline)
        @(negedge clk);
      if (l2_fills(displacing) == 0)
        bench_error("hit_after_ack: the displacing read was not filled while its victim's writeback had no DAT credit");
    end else
      expect_path(displacing, 0, "hit_after_ack dirty");
    if (host_writebacks(victim) != 0)
      bench_error("hit_after_ack: a victim's writeback left with no DAT credit");
    forwards = l2_forwards(victim);
    u_host.snoop(victim, H_SNP_INV);
    wait_ns(300.0);
    if (!u_host.snoop_out(victim) || l2_forwards(victim) != forwards)
      bench_error("hit_after_ack: snoop to a dirty victim was answered or forwarded before its writeback left");

    // fault 25 of the message model: the L2 reads the line again, which the reference model fails if it
    // reaches the host before the victim's WB_ACK
    reads = host_reads(victim);
    u_l2.request(L_RD_OWN, victim);
    wait_ns(200.0);
    if (host_reads(victim) != reads)
      bench_error("hit_after_ack: a read of a dirty victim's line went to the host before its writeback");
    settings.hold_dat_credits = 0;
    wait_snoop_done(victim, 5000.0);
    expect_answer_resolved(victim, 1, "hit_after_ack dirty");
    wait_settled(displacing, 5000.0);
    settle_lines(pending);
    drain(10000.0);

    // writeback on the link and WB_ACK held: the snoop is answered at once, a read waits for WB_ACK
    for (int round = 0; round < 2; round++) begin
      bank = round;
      victim = fresh_line(bank, fresh_set(bank));
      displacing = fresh_line(bank, victim[8:1]);
      make_owned(victim, 1);
      u_host.hold_wb_ack(victim);
      reserve_set(victim, pending);
      u_l2.request(L_RD_SHARED, displacing);
      wait_writeback(victim, 0, 3000.0, "hit_after_ack WB_SENT");
      repeat (10) @(negedge clk);
      reg_write(REG_CNT_CLEAR, all_counters() & 32'hF_0000);
      u_host.snoop(victim, round ? H_SNP_DATA : H_SNP_INV);
      wait_snoop_done(victim, 1000.0);
      if (u_host.latencies[u_host.latencies.size() - 1] > 8)
        bench_error($sformatf("hit_after_ack: snoop to a written-back victim took %0d cycles",
                              u_host.latencies[u_host.latencies.size() - 1]));
      if (!u_host.wb_ack_parked(victim))
        bench_error("hit_after_ack: the host's held WB_ACK is gone");
      reads = host_reads(victim);
      u_l2.request(round ? L_RD_SHARED : L_RD_OWN, victim);
      wait_ns(400.0);
      if (host_reads(victim) != reads)
        bench_error("hit_after_ack: a read of a victim's line went to the host before its WB_ACK");

      // counter 17 counts the snoop that met the victim, and 18 the one cycle the read began to wait
      if (final_revision()) begin
        logic [31:0] counters[FINAL_EVENTS];
        read_counters(counters);
        if (counters[CNT_VICTIM_SNOOPS] != 1 || counters[CNT_VICTIM_WAITS] != 1 || counters[CNT_BUFFER_FULL] != 0)
          bench_error($sformatf("hit_after_ack: CNT[17] to CNT[19] read %0d, %0d, %0d after one snoop and one read met a victim",
                                counters[17], counters[18], counters[19]));
      end
      u_host.release_wb_ack(victim, $realtime);
      wait_settled(victim, 5000.0);
      if (host_reads(victim) == reads)
        bench_error("hit_after_ack: the read of a victim's line did not go after its WB_ACK");
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    bench_note("victim: snoops after the BINV_ACK done");
  endtask

  // FR-1: the last busy victim frees in the cycle that a request to its line starts to wait
  task automatic case_wake_race();
    line_addr_t victim;
    line_addr_t displacing;
    line_addr_t pending[$];
    longint unsigned at;
    int unsigned binvs;
    int saved_delay = settings.l2_answer_delay;

    // the clean BINV_ACK from 4 cycles before the request's beat to 8 after it
    for (int offset = -8; offset <= 4; offset++) begin
      int bank = offset & 1;
      victim = fresh_line(bank, fresh_set(bank));
      displacing = fresh_line(bank, victim[8:1]);
      make_shared(victim);
      reserve_set(victim, pending);
      u_l2.hold_line(victim);
      u_l2.request(L_RD_SHARED, displacing);
      wait_binv(victim, 0, 1000.0, "wake_race");
      repeat (4) @(negedge clk);
      at = cycle + 4;
      u_l2.request_at((offset % 3 == 0) ? L_RD_SHARED : L_RD_OWN, victim, at);
      u_l2.release_line(victim, longint'(at) - longint'(offset));
      wait_settled(victim, 5000.0);
      if (l2_fills(victim) == 0)
        bench_error($sformatf("wake_race: the read of a victim whose BINV_ACK came %0d cycles after it never completed",
                              -offset));
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    bench_note("wake_race: clean frees around R1 done");

    // the host's WB_ACK from 4 cycles before the request's beat to 8 after it
    for (int offset = -8; offset <= 4; offset++) begin
      int bank = offset & 1;
      victim = fresh_line(bank, fresh_set(bank));
      displacing = fresh_line(bank, victim[8:1]);
      make_owned(victim, 1);
      u_host.hold_wb_ack(victim);
      reserve_set(victim, pending);
      u_l2.request(L_RD_SHARED, displacing);
      wait_writeback(victim, 0, 3000.0, "wake_race");
      repeat (4) @(negedge clk);
      at = cycle + 4;
      u_l2.request_at(L_RD_OWN, victim, at);
      // the host sends at the first edge at or after the time, and the gateway takes it one edge later
      u_host.release_wb_ack(victim, $realtime + (4.5 - offset) * period_ns);
      wait_settled(victim, 5000.0);
      if (l2_fills(victim) == 0)
        bench_error($sformatf("wake_race: the read of a victim whose WB_ACK came about %0d cycles after it never completed",
                              -offset));
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    bench_note("wake_race: WB_ACK frees around R1 done");

    // a request allocated before its line became a victim meets it in its lookup, and the L2's
    // answer frees the victim from the cycle its BINV arrives to seven cycles later
    settings.l2_answer_delay = 0;
    for (int round = 0; round < 16; round++) begin
      int bank = round & 1;
      int delay = round / 2;
      logic [3:0] opcode = (round % 4 < 2) ? L_UPGRADE : L_EVICT;
      victim = fresh_line(bank, fresh_set(bank));
      displacing = fresh_line(bank, victim[8:1]);
      make_shared(victim);
      reserve_set(victim, pending);
      u_l2.hold_line(victim);
      @(negedge clk);
      u_l2.request(L_RD_SHARED, displacing);
      u_l2.request(opcode, victim);
      wait_binv(victim, 0, 1000.0, "wake_race lookup");
      u_l2.release_line(victim, cycle + delay);
      wait_settled(victim, 5000.0);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    settings.l2_answer_delay = saved_delay;
    bench_note("wake_race: frees around a lookup done");

    // the L2 sends UPGRADE of a shared victim, then takes its BINV and answers on the next beat, which
    // the gateway holds back for 0 to 6 cycles after the UPGRADE
    settings.l2_answer_delay = 0;
    for (int delay = 0; delay <= 6; delay++) begin
      int bank = delay & 1;
      victim = fresh_line(bank, fresh_set(bank));
      displacing = fresh_line(bank, victim[8:1]);
      make_shared(victim);
      reserve_set(victim, pending);
      settings.hold_l2_ready = 1;
      u_l2.request(L_RD_SHARED, displacing);
      if (final_revision())
        expect_path(displacing, 1, "wake_race upgrade");
      else
        wait_ns(300.0);
      at = cycle + 2;
      binvs = l2_binvs(victim);
      u_l2.request_at(L_UPGRADE, victim, at);
      while (cycle < at + delay)
        @(negedge clk);
      settings.hold_l2_ready = 0;
      wait_binv(victim, binvs, 1000.0, "wake_race upgrade");
      wait_settled(victim, 5000.0);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    settings.l2_answer_delay = saved_delay;
    bench_note("wake_race: UPGRADE beside the BINV_ACK done");
  endtask

  // Fault 25 of the message model: the L2 reads a dirty victim's line again as soon as it has answered
  // the BINV, and the host holds the victim's WB_ACK for a while. The read waits until the victim
  // entry is FREE, and a snoop in between is answered RSP_I at once, since no filter way holds the line.
  task automatic case_victim_reread();
    for (int round = 0; round < 2; round++) begin
      line_addr_t victim = fresh_line(round, fresh_set(round));
      line_addr_t displacing = fresh_line(round, victim[8:1]);
      line_addr_t pending[$];
      int unsigned reads;
      string what = $sformatf("victim_reread %0d", round);
      make_owned(victim, 1);
      u_host.hold_wb_ack(victim);
      reserve_set(victim, pending);
      u_l2.request(L_RD_SHARED, displacing);
      wait_binv(victim, 0, 1000.0, what);
      while (!u_l2.binv_ack_cycle.exists(victim))
        @(negedge clk);
      reads = host_reads(victim);
      u_l2.request(round ? L_RD_SHARED : L_RD_OWN, victim);
      wait_writeback(victim, 0, 3000.0, what);
      repeat (10) @(negedge clk);
      u_host.snoop(victim, round ? H_SNP_DATA : H_SNP_INV);
      wait_snoop_done(victim, 1000.0);
      if (u_host.answer_opcode[victim] != G_RSP_I)
        bench_error($sformatf("%s: a snoop to a victim in WB_SENT got opcode %0d", what, u_host.answer_opcode[victim]));
      wait_ns(300.0);
      if (host_reads(victim) != reads)
        bench_error($sformatf("%s: the read of a victim's line went to the host before its WB_ACK", what));
      u_host.release_wb_ack(victim, $realtime);
      wait_settled(victim, 5000.0);
      if (host_reads(victim) == reads)
        bench_error($sformatf("%s: the read of a victim's line did not go after its WB_ACK", what));
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    bench_note("victim_reread: done");
  endtask

  // Fault 27 of the message model, once for each victim entry: an UPGRADE, allocated just behind the
  // read that takes its line as a victim, meets the victim at its lookup and begins to wait exactly
  // once (counter 18), on its own victim. The victims are then freed from the last one down, and each
  // UPGRADE must go to the host, as RD_OWN, while the entries below its victim are still busy.
  task automatic case_victim_upgrade_wait();
    line_addr_t victims[$];
    line_addr_t displacing[$];
    line_addr_t pending[$];
    line_addr_t more[$];
    logic [31:0] value;
    int saved_delay = settings.l2_answer_delay;
    settings.l2_answer_delay = 0;
    for (int k = 0; k < FINAL_VICTIM_ENTRIES; k++) begin
      victims.push_back(fresh_line(k % 2, fresh_set(k % 2)));
      displacing.push_back(fresh_line(k % 2, victims[k][8:1]));
    end
    make_lines(victims, L2_S);
    foreach (victims[k]) begin
      reserve_set(victims[k], more);
      foreach (more[i])
        pending.push_back(more[i]);
      u_l2.hold_line(victims[k]);
      reg_write(REG_CNT_CLEAR, all_counters() & 32'h4_0000);
      @(negedge clk);
      u_l2.request(L_RD_SHARED, displacing[k]);
      u_l2.request(L_UPGRADE, victims[k]);
      wait_binv(victims[k], 0, 1000.0, "victim_upgrade_wait");
      wait_ns(200.0);
      if (host_reads(victims[k]) != 1)
        bench_error($sformatf("victim_upgrade_wait: the UPGRADE of victim %0d went to the host before the victim resolved", k));
      if (final_revision()) begin
        reg_read(REG_CNT + 12'(4 * CNT_VICTIM_WAITS), value);
        if (value != 1)
          bench_error($sformatf("victim_upgrade_wait: CNT[18] reads %0d after one lookup met victim entry %0d", value, k));
      end
    end
    for (int k = FINAL_VICTIM_ENTRIES - 1; k >= 0; k--) begin
      u_l2.release_line(victims[k], cycle + 1);
      wait_settled(victims[k], 3000.0);
      if (host_reads(victims[k]) != 2)
        bench_error($sformatf("victim_upgrade_wait: the UPGRADE of victim %0d did not go once its victim freed", k));
    end
    foreach (displacing[k])
      wait_settled(displacing[k], 5000.0);
    settle_lines(pending);
    settings.l2_answer_delay = saved_delay;
    drain(10000.0);
    bench_note("victim_upgrade_wait: done");
  endtask

  // FR-2: an UPGRADE behind a live entry whose line is also a busy victim waits for the entry, so the
  // snoop blocked on that entry replays first
  task automatic case_blocked_then_victim();
    int saved_grant = settings.grant_exclusive_percent;
    for (int round = 0; round < 2; round++) begin
      int bank = round;
      line_addr_t line = fresh_line(bank, fresh_set(bank));
      line_addr_t displacing = fresh_line(bank, line[8:1]);
      line_addr_t pending[$];
      line_addr_t owned[$];
      real deadline;
      for (int i = 0; i < EGRESS_RSP_SLOTS; i++)
        owned.push_back(fresh_line(1 - bank, fresh_set(1 - bank)));
      make_lines(owned, L2_E);
      settings.grant_exclusive_percent = 0;
      u_l2.request(L_RD_SHARED, line);
      wait_host_read(line, 0, 2000.0);
      repeat (20) @(negedge clk);
      u_host.snoop(line, round ? H_SNP_INV : H_SNP_DATA);
      repeat (30) @(negedge clk);

      // forwards that the L2 does not answer hold every answer slot, so the blocked snoop cannot replay
      foreach (owned[i]) begin
        u_l2.hold_line(owned[i]);
        u_host.snoop(owned[i], H_SNP_INV);
      end
      deadline = $realtime + 3000.0;
      while (l2_fills(line) == 0 && $realtime < deadline)
        @(negedge clk);
      if (l2_fills(line) == 0)
        bench_error("blocked_then_victim: the read with a blocked snoop was never filled");

      // the line becomes a victim while its entry completes, then the L2 asks to upgrade it
      reserve_set(line, pending);
      settings.hold_l2_ready = 1;
      u_l2.request(L_RD_SHARED, displacing);
      if (final_revision())
        expect_path(displacing, 1, "blocked_then_victim");
      else
        wait_ns(300.0);
      u_l2.request(L_UPGRADE, line);
      wait_ns(100.0);
      settings.hold_l2_ready = 0;
      wait_ns(500.0);
      if (!u_host.snoop_out(line))
        bench_error("blocked_then_victim: the blocked snoop replayed with every answer slot held");
      if (host_reads(line) > 1)
        bench_error("blocked_then_victim: a later request went to the host ahead of the snoop blocked on its line");
      foreach (owned[i])
        u_l2.release_line(owned[i], cycle + 1);
      wait_snoop_done(line, 10000.0);
      wait_settled(line, 10000.0);
      if (host_reads(line) < 2 || u_host.read_cycle[line] <= u_host.answer_cycle[line])
        bench_error("blocked_then_victim: the UPGRADE did not go to the host after the blocked snoop's answer");
      foreach (owned[i])
        wait_snoop_done(owned[i], 5000.0);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    settings.grant_exclusive_percent = saved_grant;
    bench_note("blocked_then_victim: done");
  endtask

  // Faults 21 to 23 of the message model: a host snoop waits in a read's list, the read installs, and
  // a conflict takes the line as a victim before the snoop replays. The replay meets the victim in
  // BINV_SENT and is forwarded, and a dirty victim's data comes back with the BINV_ACK, so the snoop's
  // RSP_I leaves after the victim's writeback. In the last two rounds the L2 answers the BINV first and
  // the writeback has no DAT credit, so the replay meets the victim in WB and its RSP_I waits.
  task automatic case_victim_snoop_replay(input int first_round, input int last_round, input string name);
    int saved_grant = settings.grant_exclusive_percent;
    for (int round = first_round; round <= last_round; round++) begin
      int bank = round % 2;
      bit dirty = round >= 2;
      bit in_wb = round >= 4;
      line_addr_t line = fresh_line(bank, fresh_set(bank));
      line_addr_t displacing = fresh_line(bank, line[8:1]);
      line_addr_t pending[$];
      line_addr_t owned[$];
      int unsigned forwards;
      string what = $sformatf("%s %0d", name, round);
      for (int i = 0; i < EGRESS_RSP_SLOTS; i++)
        owned.push_back(fresh_line(1 - bank, fresh_set(1 - bank)));
      make_lines(owned, L2_E);
      if (in_wb)
        use_up_dat_credits();
      settings.grant_exclusive_percent = dirty ? 100 : 0;
      u_l2.request(dirty ? L_RD_OWN : L_RD_SHARED, line);
      wait_host_read(line, 0, 2000.0);
      repeat (20) @(negedge clk);
      u_host.snoop(line, bank ? H_SNP_INV : H_SNP_DATA);
      repeat (30) @(negedge clk);

      // forwards that the L2 does not answer hold every answer slot, so the blocked snoop waits
      foreach (owned[i]) begin
        u_l2.hold_line(owned[i]);
        u_host.snoop(owned[i], H_SNP_INV);
      end
      wait_state(line, dirty ? L2_E : L2_S, 3000.0);
      if (dirty)
        u_l2.write(line);

      // the line is taken as a victim, and the L2 holds its answer to the BINV
      reserve_set(line, pending);
      u_l2.hold_line(line);
      u_l2.request(L_RD_SHARED, displacing);
      wait_binv(line, 0, 1000.0, what);
      forwards = l2_forwards(line);
      if (in_wb) begin
        u_l2.release_line(line, cycle + 1);
        while (!u_l2.binv_ack_cycle.exists(line))
          @(negedge clk);
        repeat (10) @(negedge clk);
      end
      foreach (owned[i])
        u_l2.release_line(owned[i], cycle + 1);
      wait_ns(300.0);
      if (!u_host.snoop_out(line))
        bench_error($sformatf("%s: the replay was answered before its victim resolved", what));
      if (final_revision() && !in_wb && l2_forwards(line) == forwards)
        bench_error($sformatf("%s: the replay that met a victim in BINV_SENT was not forwarded", what));
      if (in_wb && l2_forwards(line) != forwards)
        bench_error($sformatf("%s: the replay that met a victim in WB was forwarded", what));
      settings.hold_dat_credits = 0;
      u_l2.release_line(line, cycle + 1);
      wait_snoop_done(line, 5000.0);
      expect_answer_resolved(line, dirty, what);
      foreach (owned[i])
        wait_snoop_done(owned[i], 5000.0);
      wait_settled(line, 5000.0);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    settings.grant_exclusive_percent = saved_grant;
    bench_note($sformatf("%s: done", name));
  endtask

  // FR-4: messages of the displacing line reach the L2 while the victim's BINV is unanswered
  task automatic case_displacing_snoop();
    int saved_grant = settings.grant_exclusive_percent;
    settings.grant_exclusive_percent = 100;
    for (int round = 0; round < 2; round++) begin
      int bank = round;
      line_addr_t victim = fresh_line(bank, fresh_set(bank));
      line_addr_t displacing = fresh_line(bank, victim[8:1]);
      line_addr_t pending[$];
      real deadline;
      make_owned(victim, round);
      reserve_set(victim, pending);
      u_l2.hold_line(victim);
      u_l2.request(L_RD_SHARED, displacing);
      wait_binv(victim, 0, 1000.0, "displacing_snoop");
      if (final_revision()) begin
        deadline = $realtime + 2000.0;
        while (l2_fills(displacing) == 0 && $realtime < deadline)
          @(negedge clk);
        if (l2_fills(displacing) == 0)
          bench_error("displacing_snoop: the displacing line was not filled while its victim's BINV was unanswered");
        if (round == 0) begin
          // a forwarded snoop of the displacing line
          u_host.snoop(displacing, H_SNP_INV);
          wait_snoop_done(displacing, 3000.0);
          if (l2_forwards(displacing) == 0)
            bench_error("displacing_snoop: snoop to an owned displacing line was not forwarded");
        end else begin
          // the displacing line's dirty EVICT, whose BINV the L2 takes first
          u_l2.write(displacing);
          u_l2.request(L_EVICT, displacing);
          wait_binv(displacing, 0, 2000.0, "displacing_snoop");
          wait_writeback(displacing, 0, 3000.0, "displacing_snoop");
        end
        if (!u_l2.binv_open.exists(victim))
          bench_error("displacing_snoop: the victim's BINV was answered before the displacing line's messages");
      end else begin
        wait_ns(600.0);
        if (l2_fills(displacing) != 0)
          bench_error("displacing_snoop: a base-path conflict filled the displacing line before its victim's BINV_ACK");
      end
      u_l2.release_line(victim, cycle + 1);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    settings.grant_exclusive_percent = saved_grant;
    bench_note("displacing_snoop: done");
  endtask

  // FR-11 and the full buffer: serial set conflicts in bank 1 with every victim's answer held take
  // victim entries until all are busy, then the base path; VICTIM_CTRL[0] = 0 forces the base path
  task automatic case_bank1_conflicts();
    int sets = final_revision() ? settings.victim_entries + 3 : 3;
    int set_ids[$];
    line_addr_t residents[$];
    line_addr_t displacing[$];
    line_addr_t victims[$];
    logic [31:0] value;
    logic [31:0] counters[FINAL_EVENTS];
    int taken = 0;
    int base_path = -1;
    int unsigned binvs;
    real deadline;
    for (int i = 0; i < sets; i++) begin
      set_ids.push_back(fresh_set(1));
      for (int way = 0; way < FILTER_WAYS; way++)
        residents.push_back(fresh_line(1, set_ids[i]));
    end
    make_lines(residents, L2_S);
    foreach (residents[i])
      u_l2.hold_line(residents[i]);
    drain_holding();
    reg_write(REG_CNT_CLEAR, all_counters());
    if (final_revision())
      reg_write(REG_VICTIM_CTRL, 32'h3);

    // one conflict at a time, each after the last one's back-invalidate
    for (int i = 0; i < sets - 2; i++) begin
      displacing.push_back(fresh_line(1, set_ids[i]));
      binvs = u_l2.binvs_received;
      u_l2.request(L_RD_SHARED, displacing[i]);
      deadline = $realtime + 1000.0;
      while (u_l2.binvs_received == binvs && $realtime < deadline)
        @(negedge clk);
      victims.push_back(u_l2.last_binv_addr);
      wait_host_read(displacing[i], 0, 400.0);
      if (host_reads(displacing[i]) != 0) begin
        if (base_path >= 0)
          bench_error($sformatf("bank1_conflicts: conflict %0d took a victim entry after conflict %0d took the base path",
                                i, base_path));
        else
          taken++;
      end else if (base_path < 0)
        base_path = i;
    end
    bench_note($sformatf("bank1_conflicts: %0d conflicts in a row took victim entries, then the base path", taken));
    if (taken != settings.victim_entries)
      bench_error($sformatf("bank1_conflicts: %0d victim entries were taken, PARAMS gives %0d", taken,
                            settings.victim_entries));
    $display("FIGURE victim_entries %0d", taken);
    if (!final_revision()) begin
      quiet();
      drain(20000.0);
      return;
    end

    // registers with the buffer full
    reg_read(REG_VICTIM_STATUS, value);
    if (value[4:0] != 5'(taken) || value[12:8] != 5'(taken))
      bench_error($sformatf("bank1_conflicts: VICTIM_STATUS reads 0x%08h with %0d entries busy", value, taken));
    u_host.snoop(victims[0], H_SNP_DATA);
    wait_ns(300.0);
    read_counters(counters);
    if (counters[CNT_VICTIMS_TAKEN] != taken || counters[EV_SET_CONFLICT] != taken + 1
        || counters[CNT_VICTIM_SNOOPS] != 1 || counters[CNT_VICTIM_WAITS] != 0 || counters[CNT_BUFFER_FULL] == 0)
      bench_error($sformatf("bank1_conflicts: counters 11, 16 to 19 read %0d, %0d, %0d, %0d, %0d", counters[11],
                            counters[16], counters[17], counters[18], counters[19]));

    // four victims free: the base-path conflict still waits for its own victim
    for (int i = 0; i < 4; i++)
      u_l2.release_line(victims[i], cycle + 1);
    wait_snoop_done(victims[0], 3000.0);
    expect_answer_resolved(victims[0], 0, "bank1_conflicts");
    reg_read(REG_VICTIM_STATUS, value);
    if (value[4:0] != 5'(taken - 4) || value[12:8] != 5'(taken))
      bench_error($sformatf("bank1_conflicts: VICTIM_STATUS reads 0x%08h after four entries freed", value));
    reg_write(REG_VICTIM_CTRL, 32'h3);
    reg_read(REG_VICTIM_STATUS, value);
    if (value[12:8] != 5'(taken - 4))
      bench_error($sformatf("bank1_conflicts: VICTIM_STATUS reads 0x%08h after its clear", value));
    if (host_reads(displacing[taken]) != 0)
      bench_error("bank1_conflicts: the base-path conflict's read went before its own victim was resolved");
    u_l2.release_line(victims[taken], cycle + 1);
    wait_host_read(displacing[taken], 0, 2000.0);
    if (host_reads(displacing[taken]) == 0)
      bench_error("bank1_conflicts: the base-path conflict's read never went");

    // VICTIM_CTRL[0] = 0: the base path with free entries; 1 again: a victim entry
    for (int enable = 0; enable < 2; enable++) begin
      int i = sets - 2 + enable;
      reg_write(REG_VICTIM_CTRL, 32'(enable));
      displacing.push_back(fresh_line(1, set_ids[i]));
      binvs = u_l2.binvs_received;
      u_l2.request(L_RD_SHARED, displacing[i]);
      deadline = $realtime + 1000.0;
      while (u_l2.binvs_received == binvs && $realtime < deadline)
        @(negedge clk);
      victims.push_back(u_l2.last_binv_addr);
      expect_path(displacing[i], enable, $sformatf("bank1_conflicts with VICTIM_CTRL[0] = %0d", enable));
    end
    quiet();
    drain(20000.0);
    read_counters(counters);
    if (counters[CNT_VICTIMS_TAKEN] != taken + 1 || counters[EV_SET_CONFLICT] != taken + 3)
      bench_error($sformatf("bank1_conflicts: counters 11 and 16 read %0d and %0d at the end", counters[11],
                            counters[16]));
    bench_note("bank1_conflicts: done");
  endtask

  // FR-3: answers join the order from every source in the same cycles (a direct answer, an L2 answer
  // that releases a held one, a writeback that releases another), then a read of a line whose dirty
  // answer waits for a DAT credit must stay behind that answer
  task automatic case_answers_same_cycle();
    for (int offset = -2; offset <= 3; offset++) begin
      line_addr_t written = fresh_line(0, fresh_set(0));
      line_addr_t written_displacing = fresh_line(0, written[8:1]);
      line_addr_t held = fresh_line(1, fresh_set(1));
      line_addr_t held_displacing = fresh_line(1, held[8:1]);
      line_addr_t again = fresh_line(1, fresh_set(1));
      line_addr_t pending[$];
      line_addr_t more[$];
      line_addr_t misses[$];
      longint unsigned at;
      make_owned(written, 1);
      make_owned(again, 1);
      make_shared(held);

      // Both victims are taken while the L2 holds their answers. The dirty answer comes after both
      // sets are reserved, because its writeback then waits at the head of link egress's request queue
      // for a DAT credit and every later read waits behind it.
      use_up_dat_credits();
      reserve_set(written, pending);
      u_l2.hold_line(written);
      u_l2.request(L_RD_SHARED, written_displacing);
      wait_binv(written, 0, 1000.0, "answers_same_cycle");
      reserve_set(held, more);
      foreach (more[i])
        pending.push_back(more[i]);
      u_l2.hold_line(held);
      u_l2.request(L_RD_SHARED, held_displacing);
      wait_binv(held, 0, 1000.0, "answers_same_cycle");

      // a dirty victim whose writeback has no DAT credit, and a snoop whose RSP_I waits for it
      u_l2.release_line(written, cycle + 1);
      while (!u_l2.binv_ack_cycle.exists(written))
        @(negedge clk);
      repeat (20) @(negedge clk);
      u_host.snoop(written, H_SNP_INV);

      // a clean victim whose BINV_ACK and forwarded snoop's answer the L2 holds
      u_host.snoop(held, H_SNP_DATA);

      // a dirty line that the L2 gives up to a forwarded snoop and asks for again at once
      u_l2.hold_line(again);
      u_host.snoop(again, H_SNP_INV);
      wait_ns(200.0);
      if (!u_host.snoop_out(written) || host_writebacks(written) != 0)
        bench_error($sformatf("answers_same_cycle %0d: the dirty victim's writeback or its snoop's answer left with no DAT credit",
                              offset));

      // the releases, with snoop misses answered at F4 around them
      at = cycle + 12;
      for (int i = 0; i < 12; i++) begin
        misses.push_back(fresh_line(i % 2, fresh_set(i % 2)));
        u_host.snoop(misses[i], H_SNP_DATA);
      end
      u_l2.reread_after_snoop = 1;
      u_host.grant_held(2, 1, $realtime + (12.5 + offset) * period_ns);
      u_l2.release_line(held, at);
      u_l2.release_line(again, at + 2);
      wait_ns(600.0);
      u_l2.reread_after_snoop = 0;
      if (final_revision() && host_reads(again) > 1 && u_host.snoop_out(again))
        bench_error($sformatf("answers_same_cycle %0d: the L2's read of a line left ahead of the dirty answer of its snoop",
                              offset));
      settings.hold_dat_credits = 0;
      wait_snoop_done(written, 5000.0);
      wait_snoop_done(held, 5000.0);
      wait_snoop_done(again, 5000.0);
      expect_answer_resolved(written, 1, $sformatf("answers_same_cycle %0d", offset));
      expect_answer_resolved(held, 0, $sformatf("answers_same_cycle %0d", offset));
      foreach (misses[i])
        wait_snoop_done(misses[i], 5000.0);
      wait_settled(again, 5000.0);
      wait_settled(written_displacing, 5000.0);
      wait_settled(held_displacing, 5000.0);
      settle_lines(pending);
      drain(10000.0);
    end
    bench_note("answers_same_cycle: done");
  endtask

  // The fabric egress stalls with two forwards and then a back-invalidate in it, so its round robin
  // offers the snoop forwarded to a new victim ahead of the victim's own BINV. The lines for the stall
  // are made before the victim's set is reserved, and the caller lets the L2 take beats again and
  // settles them.
  task automatic make_stall_lines(output line_addr_t others[$]);
    others.delete();
    for (int i = 0; i < 3; i++) begin
      others.push_back(fresh_line(i % 2, fresh_set(i % 2)));
      make_owned(others[i], i == 2);
    end
  endtask

  task automatic stall_for_forward_first(input line_addr_t victim, input line_addr_t displacing,
                                         input logic [3:0] opcode, input string what, input line_addr_t others[$]);
    settings.hold_l2_ready = 1;
    for (int i = 0; i < 2; i++)
      u_host.snoop(others[i], H_SNP_DATA);
    wait_ns(100.0);
    u_l2.request(L_EVICT, others[2]);
    wait_ns(100.0);
    u_l2.request(L_RD_SHARED, displacing);
    if (final_revision())
      expect_path(displacing, 1, what);
    else
      wait_ns(300.0);
    u_host.snoop(victim, opcode);
    wait_ns(100.0);
  endtask

  task automatic settle_stalled(input line_addr_t others[$]);
    for (int i = 0; i < 2; i++)
      wait_snoop_done(others[i], 3000.0);
    wait_settled(others[2], 5000.0);
  endtask

  // FR-3, two releases in one cycle: a clean victim whose forwarded snoop the L2 answered before its
  // BINV, and a dirty victim with a held RSP_I, resolve together when the BINV_ACK and the writeback's
  // DAT credit are timed to meet
  task automatic case_two_releases();
    // the base path has no held answers, so one round is enough there
    for (int offset = final_revision() ? -10 : 0; offset <= 2; offset++) begin
      line_addr_t written = fresh_line(0, fresh_set(0));
      line_addr_t written_displacing = fresh_line(0, written[8:1]);
      line_addr_t misses[$];
      line_addr_t clean = fresh_line(1, fresh_set(1));
      line_addr_t clean_displacing = fresh_line(1, clean[8:1]);
      line_addr_t others[$];
      line_addr_t pending[$];
      line_addr_t more[$];
      longint unsigned at;
      string what = $sformatf("two_releases %0d", offset);
      make_stall_lines(others);
      make_owned(written, 1);
      make_shared(clean);

      // the clean victim, whose forwarded snoop reaches the L2 ahead of its BINV
      reserve_set(clean, pending);
      u_l2.hold_line(clean);
      stall_for_forward_first(clean, clean_displacing, H_SNP_DATA, what, others);
      settings.hold_l2_ready = 0;
      wait_binv(clean, 0, 1000.0, what);
      if (final_revision() && !(u_l2.forward_cycle.exists(clean) && u_l2.forward_cycle[clean] < u_l2.binv_cycle[clean]))
        bench_error($sformatf("%s: the clean victim's forwarded snoop did not reach the L2 ahead of its BINV", what));
      settle_stalled(others);

      // the dirty victim, its answer held by the L2 until the DAT credits are used up
      use_up_dat_credits();
      reserve_set(written, more);
      foreach (more[i])
        pending.push_back(more[i]);
      u_l2.hold_line(written);
      u_l2.request(L_RD_SHARED, written_displacing);
      wait_binv(written, 0, 1000.0, what);
      u_l2.release_line(written, cycle + 1);
      while (!u_l2.binv_ack_cycle.exists(written))
        @(negedge clk);
      repeat (10) @(negedge clk);
      u_host.snoop(written, H_SNP_INV);
      wait_ns(100.0);

      // the clean victim's two answers and one DAT credit around the same cycle, with snoop misses
      // answered at F4 around them
      at = cycle + 10;
      u_l2.release_line(clean, at);
      u_host.grant_held(2, 1, $realtime + (11.5 + offset) * period_ns);
      for (int i = 0; i < 8; i++) begin
        misses.push_back(fresh_line(i % 2, fresh_set(i % 2)));
        u_host.snoop(misses[i], H_SNP_DATA);
      end
      wait_ns(300.0);
      settings.hold_dat_credits = 0;
      foreach (misses[i])
        wait_snoop_done(misses[i], 5000.0);
      wait_snoop_done(written, 5000.0);
      wait_snoop_done(clean, 5000.0);
      expect_answer_resolved(written, 1, what);
      expect_answer_resolved(clean, 0, what);
      wait_settled(written_displacing, 5000.0);
      wait_settled(clean_displacing, 5000.0);
      settle_lines(pending);
      drain(10000.0);
    end
    bench_note("two_releases: done");
  endtask

  // Fault 28 of the message model: the L2 answers a snoop forwarded to victim A with the data and
  // keeps A shared, sends UPGRADE of A, and only then answers the BINV clean. The UPGRADE waits for the
  // victim, goes to the host as RD_OWN, and leaves after the held RSP_S_DATA.
  task automatic case_victim_upgrade_release();
    // the base path never forwards a snoop to a line being given up
    if (!final_revision())
      return;
    for (int round = 0; round < 2; round++) begin
      line_addr_t victim = fresh_line(round, fresh_set(round));
      line_addr_t displacing = fresh_line(round, victim[8:1]);
      line_addr_t pending[$];
      line_addr_t others[$];
      int unsigned reads;
      int unsigned as_read;
      real deadline;
      string what = $sformatf("victim_upgrade_release %0d", round);
      make_stall_lines(others);
      make_owned(victim, 1);
      u_l2.keep_shared[victim] = 1;
      reserve_set(victim, pending);
      u_l2.hold_line(victim);
      u_l2.stop_after_forward[victim] = 1;
      stall_for_forward_first(victim, displacing, H_SNP_DATA, what, others);
      settings.hold_l2_ready = 0;

      // the forward reaches the L2 and the L2 stops there, with the BINV still in the gateway
      deadline = $realtime + 1000.0;
      while (!u_l2.forward_cycle.exists(victim) && $realtime < deadline)
        @(negedge clk);
      if (!u_l2.forward_cycle.exists(victim) || l2_binvs(victim) != 0) begin
        bench_error($sformatf("%s: the snoop to the victim did not reach the L2 ahead of its BINV", what));
        u_l2.stop_after_forward.delete(victim);
        settings.hold_l2_ready = 0;
      end
      u_l2.release_oldest(victim, cycle + 1);
      wait_ns(50.0);
      reads = host_reads(victim);
      as_read = ref_model.counts.upgrades_as_read;
      u_l2.request(L_UPGRADE, victim);
      wait_ns(200.0);
      if (host_reads(victim) != reads || !u_host.snoop_out(victim))
        bench_error($sformatf("%s: the UPGRADE or the held answer left before the victim resolved", what));

      // the BINV reaches the L2, which answers it clean
      settings.hold_l2_ready = 0;
      wait_binv(victim, 0, 1000.0, what);
      u_l2.release_line(victim, cycle + 1);
      wait_snoop_done(victim, 3000.0);
      wait_settled(victim, 5000.0);
      if (host_reads(victim) == reads || u_host.read_cycle[victim] <= u_host.answer_cycle[victim])
        bench_error($sformatf("%s: the UPGRADE did not go to the host after the held answer", what));
      if (ref_model.counts.upgrades_as_read == as_read)
        bench_error($sformatf("%s: the UPGRADE of a line the L2 gave up to a BINV was not sent as RD_OWN", what));
      expect_answer_resolved(victim, 0, what);
      settle_stalled(others);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    bench_note("victim_upgrade_release: done");
  endtask

  // Fault 24 of the message model: the L2 evicts dirty A just after a read takes A as a victim, and
  // the host holds the victim's WB_ACK until its own snoop to A is answered. The snoop's RSP_I leaves
  // once the WB is on the link, then the WB_ACK comes and the EVICT entry looks up and ends.
  task automatic case_victim_wb_ack_held();
    for (int round = 0; round < 2; round++) begin
      line_addr_t victim = fresh_line(round, fresh_set(round));
      line_addr_t displacing = fresh_line(round, victim[8:1]);
      line_addr_t pending[$];
      string what = $sformatf("victim_wb_ack_held %0d", round);
      make_owned(victim, 1);
      use_up_dat_credits();
      reserve_set(victim, pending);
      settings.hold_l2_ready = 1;
      u_l2.request(L_RD_SHARED, displacing);
      if (final_revision())
        expect_path(displacing, 1, what);
      else
        wait_ns(300.0);
      u_l2.request(L_EVICT, victim);
      wait_ns(100.0);
      settings.hold_l2_ready = 0;
      wait_binv(victim, 0, 1000.0, what);
      while (!u_l2.binv_ack_cycle.exists(victim))
        @(negedge clk);
      settings.hold_wb_ack_for_snoop = 1;
      u_host.snoop(victim, round ? H_SNP_DATA : H_SNP_INV);
      wait_ns(300.0);
      if (!u_host.snoop_out(victim) || host_writebacks(victim) != 0)
        bench_error($sformatf("%s: the victim's writeback or its snoop's answer left with no DAT credit", what));
      settings.hold_dat_credits = 0;
      wait_snoop_done(victim, 5000.0);
      expect_answer_resolved(victim, 1, what);
      wait_settled(victim, 5000.0);
      settings.hold_wb_ack_for_snoop = 0;
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
      drain(10000.0);
    end
    bench_note("victim_wb_ack_held: done");
  endtask

  // Fault 31 of the pipeline model: a snoop to A enters the pipeline in each cycle around the F4 of
  // the lookup that takes A as a victim, and must find A in the filter or in the buffer
  task automatic case_victim_late_write();
    for (int offset = 0; offset < 16; offset++) begin
      int bank = offset % 2;
      line_addr_t victim = fresh_line(bank, fresh_set(bank));
      line_addr_t displacing = fresh_line(bank, victim[8:1]);
      line_addr_t pending[$];
      longint unsigned at;
      if (offset % 4 < 2)
        make_shared(victim);
      else
        make_owned(victim, offset % 4 == 3);
      reserve_set(victim, pending);
      at = cycle + 4;
      u_l2.request_at(L_RD_SHARED, displacing, at);
      while (cycle < at + offset)
        @(negedge clk);
      u_host.snoop(victim, (offset % 3 == 0) ? H_SNP_DATA : H_SNP_INV);
      wait_snoop_done(victim, 5000.0);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    drain(10000.0);
    bench_note("victim_late_write: done");
  endtask

  // Faults 31 and 35 of the pipeline model, as a replay: a host snoop waits in the list of the L2's
  // read of A, and the read of B takes A as a victim around the cycles in which A installs and the
  // snoop replays. The other ways of the set are reserved by reads sent later than A's, so A is the
  // only way that B can take. Every replay must find A in the filter or in the buffer and be forwarded.
  task automatic case_victim_late_replay();
    int saved_grant = settings.grant_exclusive_percent;
    int answer_cycles = int'(settings.host_latency_ns / period_ns);
    int taken = 0;
    int rounds = 0;
    settings.grant_exclusive_percent = 0;
    for (int offset = -4; offset <= 16; offset++) begin
      int bank = offset & 1;
      line_addr_t victim = fresh_line(bank, fresh_set(bank));
      line_addr_t displacing = fresh_line(bank, victim[8:1]);
      line_addr_t pending[$];
      longint unsigned read_at;
      longint unsigned at;
      int unsigned forwards;
      u_l2.request(L_RD_SHARED, victim);
      wait_host_read(victim, 0, 2000.0);
      read_at = cycle;
      repeat (20) @(negedge clk);
      forwards = l2_forwards(victim);
      u_host.snoop(victim, H_SNP_INV);
      wait_ns(60.0);
      reserve_set(victim, pending);
      at = longint'(read_at) + longint'(answer_cycles + offset);
      u_l2.request_at(L_RD_SHARED, displacing, at);
      while (cycle <= at)
        @(negedge clk);
      wait_snoop_done(victim, 5000.0);
      if (final_revision() && l2_forwards(victim) == forwards)
        bench_error($sformatf("victim_late_replay %0d: the replay of a snoop to a line taken as a victim was not forwarded",
                              offset));
      rounds++;
      if (l2_binvs(victim) != 0)
        taken++;
      wait_settled(victim, 5000.0);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    settings.grant_exclusive_percent = saved_grant;
    drain(10000.0);
    bench_note($sformatf("victim_late_replay: done, %0d of the reads took the line as a victim before the replay invalidated it",
                         taken));
    if (taken == 0 || taken == rounds)
      bench_error("victim_late_replay: the reads did not straddle the replay");
  endtask

  // Faults 29 and 34 of the models: the L2 reads A and then B in a set whose every way is reserved by
  // reads out at the host (in the second round one of them is an UPGRADE of a shared line). B's lookup
  // must take no reserved way as its victim: it waits for a way, and no fill of A is sent while a BINV
  // of A is unanswered, which the L2 model checks.
  task automatic case_victim_pick_pending();
    int saved_grant = settings.grant_exclusive_percent;
    for (int round = 0; round < 2; round++) begin
      int bank = round;
      int set_id = fresh_set(bank);
      line_addr_t lines[$];
      line_addr_t displacing = fresh_line(bank, set_id);
      line_addr_t upgraded = fresh_line(bank, set_id);
      string what = $sformatf("victim_pick_pending %0d", round);
      if (round == 1)
        make_shared(upgraded);
      settings.grant_exclusive_percent = 0;
      for (int way = 0; way < FILTER_WAYS - round; way++) begin
        lines.push_back(fresh_line(bank, set_id));
        u_l2.request(L_RD_SHARED, lines[way]);
      end
      if (round == 1) begin
        u_l2.request(L_UPGRADE, upgraded);
        lines.push_back(upgraded);
      end
      foreach (lines[i])
        wait_host_read(lines[i], (round == 1 && lines[i] == upgraded) ? 1 : 0, 2000.0);
      u_l2.request(L_RD_SHARED, displacing);
      wait_ns(150.0);
      if (host_reads(displacing) != 0)
        bench_error($sformatf("%s: a read into a set of reserved ways went on while every way was reserved", what));
      foreach (lines[i])
        if (l2_binvs(lines[i]) != 0)
          bench_error($sformatf("%s: a way reserved for a read was taken as a victim", what));
      foreach (lines[i])
        wait_settled(lines[i], 5000.0);
      wait_settled(displacing, 5000.0);
      if (host_reads(displacing) == 0)
        bench_error($sformatf("%s: the read into the reserved set never went to the host", what));
    end
    settings.grant_exclusive_percent = saved_grant;
    drain(10000.0);
    bench_note("victim_pick_pending: done");
  endtask

  // The base path inside the final revision, with VICTIM_CTRL[0] = 0: a request to a victim way waits
  // for the entry that evicts it, and a request into the set of an entry owed a WB_ACK waits for that
  // entry. The WB_ACK is swept across the request's lookup, so that the lookup sees the entry owed it
  // in the last rounds that can and no longer in the next ones.
  task automatic case_base_path_waits();
    line_addr_t victim;
    line_addr_t displacing;
    line_addr_t neighbour;
    line_addr_t pending[$];
    int unsigned reads;
    longint unsigned at;
    if (final_revision())
      reg_write(REG_VICTIM_CTRL, 32'h0);

    // a read of the victim's own line while the L2 holds its answer
    for (int round = 0; round < 2; round++) begin
      victim = fresh_line(round, fresh_set(round));
      displacing = fresh_line(round, victim[8:1]);
      make_shared(victim);
      reserve_set(victim, pending);
      u_l2.hold_line(victim);
      u_l2.request(L_RD_SHARED, displacing);
      wait_binv(victim, 0, 1000.0, "base_path_waits");
      expect_path(displacing, 0, "base_path_waits");
      reads = host_reads(victim);
      u_l2.request(round ? L_RD_SHARED : L_RD_OWN, victim);
      wait_ns(300.0);
      if (host_reads(victim) != reads)
        bench_error("base_path_waits: a request to a line being evicted went to the host before the eviction");
      u_l2.release_line(victim, cycle + 1);
      wait_settled(victim, 5000.0);
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end

    // a read in the set of a dirty victim whose WB_ACK the host holds
    for (int offset = -2; offset <= 4; offset++) begin
      int bank = offset & 1;
      victim = fresh_line(bank, fresh_set(bank));
      displacing = fresh_line(bank, victim[8:1]);
      neighbour = fresh_line(bank, victim[8:1]);
      make_owned(victim, 1);
      u_host.hold_wb_ack(victim);
      reserve_set(victim, pending);
      u_l2.request(L_RD_SHARED, displacing);
      wait_writeback(victim, 0, 3000.0, "base_path_waits");

      // the owner's own fill is done first, so that the WB_ACK alone sets its retire
      while (l2_fills(displacing) == 0 && u_l2.pending(displacing))
        @(negedge clk);
      repeat (20) @(negedge clk);
      at = cycle + 4;
      u_l2.request_at(L_RD_SHARED, neighbour, at);
      u_host.release_wb_ack(victim, $realtime + (10.5 - offset) * period_ns);
      while (cycle <= at)
        @(negedge clk);
      wait_settled(neighbour, 5000.0);
      if (l2_fills(neighbour) == 0)
        bench_error($sformatf("base_path_waits: the read beside a victim owed its WB_ACK never completed (offset %0d)",
                              offset));
      wait_settled(displacing, 5000.0);
      settle_lines(pending);
    end
    if (final_revision())
      reg_write(REG_VICTIM_CTRL, 32'h1);
    drain(10000.0);
    bench_note("base_path_waits: done");
  endtask

  // FR-8: victims and base-path entries whose answers the L2 holds take every snoop-response line,
  // three more victims and snoops to their set follow, so that a victim waits in BINV for a line while
  // the snoop forwarded to it holds one, and all completes once the L2 answers
  task automatic case_lines_exhausted();
    line_addr_t victim_sets[$];
    line_addr_t base_sets[$];
    line_addr_t last_set_lines[$];
    line_addr_t displacing[$];
    int victim_set_ids[2];
    int base_set_ids[6];
    line_addr_t last_displacing;
    int waiting;
    int base_before;
    int base_after;
    int victims_before;
    int victims_after;
    int freeing;
    int last_set_id = fresh_set(0);
    int unsigned binvs;
    int unsigned stalled_at;
    real quiet_since;
    line_addr_t victim;
    for (int i = 0; i < 2; i++) begin
      victim_set_ids[i] = fresh_set(0);
      for (int way = 0; way < FILTER_WAYS; way++)
        victim_sets.push_back(fresh_line(0, victim_set_ids[i]));
    end
    for (int i = 0; i < 6; i++) begin
      base_set_ids[i] = fresh_set(1);
      for (int way = 0; way < FILTER_WAYS; way++)
        base_sets.push_back(fresh_line(1, base_set_ids[i]));
    end
    for (int way = 0; way < FILTER_WAYS; way++)
      last_set_lines.push_back(fresh_line(0, last_set_id));
    make_lines(victim_sets, L2_S);
    make_lines(base_sets, L2_S);
    make_lines(last_set_lines, L2_M);
    foreach (victim_sets[i])
      u_l2.hold_line(victim_sets[i]);
    foreach (base_sets[i])
      u_l2.hold_line(base_sets[i]);

    // thirteen victims, then base-path conflicts until no further back-invalidate finds a line
    binvs = u_l2.binvs_received;
    for (int i = 0; i < 2 * FILTER_WAYS - 3; i++) begin
      displacing.push_back(fresh_line(0, victim_set_ids[i / FILTER_WAYS]));
      u_l2.request(L_RD_SHARED, displacing[i]);
    end
    wait_ns(600.0);
    if (final_revision())
      reg_write(REG_VICTIM_CTRL, 32'h0);
    for (int i = 0; i < 6 * FILTER_WAYS; i++)
      u_l2.request(L_RD_SHARED, fresh_line(1, base_set_ids[i / FILTER_WAYS]));
    quiet_since = $realtime;
    stalled_at = u_l2.binvs_received;
    while ($realtime < quiet_since + 400.0) begin
      @(negedge clk);
      if (u_l2.binvs_received != stalled_at) begin
        stalled_at = u_l2.binvs_received;
        quiet_since = $realtime;
      end
    end
    bench_note($sformatf("lines_exhausted: %0d back-invalidates wait on the L2, %0d conflicts asked", stalled_at - binvs,
                         8 * FILTER_WAYS - 3));

    // three more victims, with every line in use and their answers held
    if (final_revision())
      reg_write(REG_VICTIM_CTRL, 32'h1);
    foreach (last_set_lines[i])
      u_l2.hold_line(last_set_lines[i]);
    for (int i = 0; i < 3; i++) begin
      last_displacing = fresh_line(0, last_set_id);
      u_l2.request(L_RD_SHARED, last_displacing);
      if (final_revision())
        wait_host_read(last_displacing, 0, 1000.0);
      else
        repeat (12) @(negedge clk);
    end
    wait_ns(100.0);

    // Two lines free, one at a time. The tracker and the victim buffer both ask for a line (the tracker
    // for its spare, the victim buffer for two waiting back-invalidates), so the line allocator gives
    // one to each and one more victim's back-invalidate goes.
    base_before = 0;
    foreach (base_sets[i])
      if (l2_binvs(base_sets[i]) != 0)
        base_before++;
    victims_before = 0;
    foreach (last_set_lines[i])
      if (l2_binvs(last_set_lines[i]) != 0)
        victims_before++;
    freeing = 0;
    foreach (base_sets[i])
      if (l2_binvs(base_sets[i]) != 0 && freeing < 2) begin
        u_l2.release_line(base_sets[i], cycle + 1);
        freeing++;
        repeat (60) @(negedge clk);
      end
    base_after = 0;
    foreach (base_sets[i])
      if (l2_binvs(base_sets[i]) != 0)
        base_after++;
    victims_after = 0;
    foreach (last_set_lines[i])
      if (l2_binvs(last_set_lines[i]) != 0)
        victims_after++;
    bench_note($sformatf("lines_exhausted: two freed lines gave %0d base-path and %0d victim back-invalidates",
                         base_after - base_before, victims_after - victims_before));
    if (final_revision() && (base_after != base_before || victims_after - victims_before != 1))
      bench_error($sformatf("lines_exhausted: two freed lines gave %0d base-path and %0d victim back-invalidates, not 0 and 1",
                            base_after - base_before, victims_after - victims_before));

    // snoops to every line of the set at once
    foreach (last_set_lines[i])
      u_host.snoop(last_set_lines[i], H_SNP_INV);
    wait_ns(300.0);
    waiting = 0;
    foreach (last_set_lines[i])
      if (l2_binvs(last_set_lines[i]) == 0)
        waiting++;
    bench_note($sformatf("lines_exhausted: %0d back-invalidates of the last set reached the L2 within 300 ns",
                         FILTER_WAYS - waiting));

    // the L2 answers one held line every 20 cycles
    foreach (base_sets[i]) begin
      u_l2.release_line(base_sets[i], cycle + 1);
      repeat (20) @(negedge clk);
    end
    quiet();
    foreach (last_set_lines[i])
      wait_snoop_done(last_set_lines[i], 10000.0);
    // Each victim's answer follows its resolution: the L2 answers the BINV clean if the forward
    // reached it first, and with the data if not.
    waiting = 0;
    foreach (last_set_lines[i]) begin
      victim = last_set_lines[i];
      if (final_revision() && l2_binvs(victim) != 0 && u_l2.forward_cycle.exists(victim)) begin
        bench_note($sformatf("lines_exhausted: victim 0x%012h forwarded %0d cycles %s its BINV", victim,
                             (u_l2.forward_cycle[victim] > u_l2.binv_cycle[victim])
                               ? u_l2.forward_cycle[victim] - u_l2.binv_cycle[victim]
                               : u_l2.binv_cycle[victim] - u_l2.forward_cycle[victim],
                             (u_l2.forward_cycle[victim] > u_l2.binv_cycle[victim]) ? "after" : "before"));
        expect_answer_resolved(victim, u_l2.forward_cycle[victim] > u_l2.binv_cycle[victim], "lines_exhausted");
        if (u_l2.forward_cycle[victim] < u_l2.binv_cycle[victim])
          waiting++;
      end
    end
    if (final_revision() && waiting == 0)
      bench_error("lines_exhausted: no victim's forwarded snoop reached the L2 while the victim waited for a line");
    drain(30000.0);
    bench_note("lines_exhausted: done");
  endtask

  // wait until nothing is open but the answers that the L2 holds
  task automatic drain_holding();
    real deadline = $realtime + 10000.0;
    while ((u_l2.id_line.size() != 0 || u_host.snoops.size() != 0 || u_host.reads_out.size() != 0)
           && $realtime < deadline)
      repeat (8) @(posedge clk);
  endtask

  // The victim cases end the evict run, which keeps the bench at twelve runs. They run in the base
  // revision too, where every set conflict takes the base path. +test=victim runs them alone.
  task automatic run_victim();
    start_gateway(0);
    victim_cases();
  endtask

  // +case=NAME,NAME picks cases by name
  function automatic bit picked(string only, string name);
    int start = 0;
    if (only == "")
      return 1;
    for (int i = 0; i <= only.len(); i++)
      if (i == only.len() || only[i] == ",") begin
        if (only.substr(start, i - 1) == name)
          return 1;
        start = i + 1;
      end
    return 0;
  endfunction

  // Each case starts from an empty filter and L2, because later cases would otherwise find lines of
  // earlier ones in sets that they take as their own. The caller has just started the gateway.
  task automatic fresh_start(inout bit first);
    if (!first) begin
      drain(20000.0);
      start_gateway(0);
    end
    first = 0;
  endtask

  task automatic victim_cases();
    string only = "";
    bit first = 1;
    void'($value$plusargs("case=%s", only));
    settings.age_limit_ns = 20000.0;
    if (picked(only, "hit_before_ack")) begin
      fresh_start(first);
      case_hit_before_ack();
    end
    if (picked(only, "hit_after_ack")) begin
      fresh_start(first);
      case_hit_after_ack();
    end
    if (picked(only, "wake_race")) begin
      fresh_start(first);
      case_wake_race();
    end
    if (picked(only, "victim_reread")) begin
      fresh_start(first);
      case_victim_reread();
    end
    if (picked(only, "victim_upgrade_wait")) begin
      fresh_start(first);
      case_victim_upgrade_wait();
    end
    if (picked(only, "blocked_then_victim")) begin
      fresh_start(first);
      case_blocked_then_victim();
    end
    if (picked(only, "victim_snoop_binv")) begin
      fresh_start(first);
      case_victim_snoop_replay(0, 1, "victim_snoop_binv");
    end
    if (picked(only, "victim_snoop_forward_dirty")) begin
      fresh_start(first);
      case_victim_snoop_replay(2, 3, "victim_snoop_forward_dirty");
    end
    if (picked(only, "victim_snoop_wb")) begin
      fresh_start(first);
      case_victim_snoop_replay(4, 5, "victim_snoop_wb");
    end
    if (picked(only, "displacing_snoop")) begin
      fresh_start(first);
      case_displacing_snoop();
    end
    if (picked(only, "answers_same_cycle")) begin
      fresh_start(first);
      case_answers_same_cycle();
    end
    if (picked(only, "two_releases")) begin
      fresh_start(first);
      case_two_releases();
    end
    if (picked(only, "victim_upgrade_release")) begin
      fresh_start(first);
      case_victim_upgrade_release();
    end
    if (picked(only, "victim_wb_ack_held")) begin
      fresh_start(first);
      case_victim_wb_ack_held();
    end
    if (picked(only, "victim_late_write")) begin
      fresh_start(first);
      case_victim_late_write();
    end
    if (picked(only, "victim_late_replay")) begin
      fresh_start(first);
      case_victim_late_replay();
    end
    if (picked(only, "victim_pick_pending")) begin
      fresh_start(first);
      case_victim_pick_pending();
    end
    if (picked(only, "base_path_waits")) begin
      fresh_start(first);
      case_base_path_waits();
    end
    if (picked(only, "lines_exhausted")) begin
      fresh_start(first);
      case_lines_exhausted();
    end
    if (picked(only, "bank1_conflicts")) begin
      fresh_start(first);
      case_bank1_conflicts();
    end
  endtask

  // rst_n alone in mid-traffic, at its minimum length and longer, with AHB reads running across it
  task automatic run_reset_main();
    logic [31:0] value;
    ahb_transfer_t results[$];
    real lengths[3] = '{0.0, 2.0, 60.0};
    start_gateway(1);
    start_traffic(1024, -1, 20);
    for (int round = 0; round < 3; round++) begin
      wait_ns(2500.0 + 700.0 * round);
      reg_write(REG_CTRL, 32'h0);
      results.delete();
      fork
        // the first access on the link and fabric ports right after the sweep, queued in the sweep
        begin
          @(posedge rst_n);
          repeat (4) @(posedge clk);
          u_host.snoop(fresh_line(round % 2, 10 + round), H_SNP_INV);
          u_l2.request(L_RD_OWN, fresh_line(1 - round % 2, 10 + round));
        end
        // AHB reads back to back until well after the error window
        begin
          real started_ns = $realtime;
          while (!(rst_fall_ns > started_ns && window_clear_ns > rst_fall_ns
                   && $realtime > window_clear_ns + 40.0)) begin
            for (int i = 0; i < 4; i++)
              u_ahb.add(0, REG_CTRL, 0);
            u_ahb.run();
            foreach (u_ahb.done[i])
              results.push_back(u_ahb.done[i]);
          end
        end
        begin
          #(30.0 + 3.1 * round);
          main_reset((round == 0) ? rst_min_ns : (lengths[round] * rst_min_ns + 5.0), 0);
        end
      join
      bench_note($sformatf("reset_main: rst_n %0d, error window %.2f to %.2f ns, %0d AHB transfers across it",
                           round, window_set_ns, window_clear_ns, results.size()));
      // CTRL was written 0 before the reset; reads that pass after it give the reset value
      foreach (results[i])
        check_window(results[i], (results[i].address_ns > rst_fall_ns) ? 32'h1 : 32'h0,
                     $sformatf("reset_main round %0d transfer %0d", round, i));
      wait_ready(3000.0);
      repeat (4) @(posedge clk);
      bench_note($sformatf("reset_main: first snoop %0d cycles after the first SNP credit, first request %0d cycles after the first L2 credit",
                           u_scoreboard.first_snoop - u_scoreboard.first_snoop_credit,
                           u_scoreboard.first_request - u_scoreboard.first_l2_credit));
      if (u_scoreboard.first_snoop - u_scoreboard.first_snoop_credit > 1
          || u_scoreboard.first_request - u_scoreboard.first_l2_credit > 2)
        bench_error("the first snoop or request after rst_n was not sent at the first cycle it could be");
      reg_read(REG_CTRL, value);
      if (value != 32'h1)
        bench_error($sformatf("CTRL reads 0x%08h after rst_n", value));
      reg_read(REG_CNT + 12'(4 * EV_SNP_RECEIVED), value);
      if (value > 4)
        bench_error($sformatf("CNT[0] reads %0d soon after rst_n", value));
    end
    reset_with_victims();
  endtask

  // Victims in BINV_SENT (with a forwarded snoop that the L2 holds), in WB (with a held RSP_I) and in
  // WB_SENT, each with its displacing read, all at once. On the base path the displacing reads wait.
  task automatic hold_three_victims(output line_addr_t victims[3], output line_addr_t displacing[3],
                                    output line_addr_t pending[$]);
    line_addr_t more[$];
    pending.delete();
    for (int i = 0; i < 3; i++) begin
      int bank = (i == 1) ? 1 : 0;
      victims[i] = fresh_line(bank, fresh_set(bank));
      displacing[i] = fresh_line(bank, victims[i][8:1]);
    end
    make_shared(victims[0]);
    make_owned(victims[1], 1);
    make_owned(victims[2], 1);

    // WB_SENT: the host holds the WB_ACK
    u_host.hold_wb_ack(victims[2]);
    reserve_set(victims[2], more);
    pending = more;
    u_l2.request(L_RD_SHARED, displacing[2]);
    wait_writeback(victims[2], 0, 3000.0, "held victims");

    // WB: the dirty answer comes once the DAT credits are used up and the other set is reserved
    use_up_dat_credits();
    reserve_set(victims[1], more);
    foreach (more[i])
      pending.push_back(more[i]);
    u_l2.hold_line(victims[1]);
    u_l2.request(L_RD_SHARED, displacing[1]);
    wait_binv(victims[1], 0, 1000.0, "held victims");

    // BINV_SENT: the L2 holds its answers to the line
    reserve_set(victims[0], more);
    foreach (more[i])
      pending.push_back(more[i]);
    u_l2.hold_line(victims[0]);
    u_l2.request(L_RD_SHARED, displacing[0]);
    wait_binv(victims[0], 0, 1000.0, "held victims");
    u_l2.release_line(victims[1], cycle + 1);
    while (!u_l2.binv_ack_cycle.exists(victims[1]))
      @(negedge clk);
    repeat (10) @(negedge clk);
    u_host.snoop(victims[0], H_SNP_DATA);
    u_host.snoop(victims[1], H_SNP_INV);
    wait_ns(300.0);
    if (!u_host.snoop_out(victims[0]) || !u_host.snoop_out(victims[1]))
      bench_error("held victims: a snoop to a victim that is not resolved was answered");
  endtask

  // FR-15: rst_n with victims in every busy state clears the buffer and its held answers, and the
  // lines then behave as new; hresetn alone keeps victims and answers
  task automatic reset_with_victims();
    line_addr_t victims[3];
    line_addr_t displacing[3];
    line_addr_t pending[$];
    logic [31:0] value;
    logic [31:0] counters[FINAL_EVENTS];
    line_addr_t victim;
    line_addr_t other;
    line_addr_t more[$];
    quiet();
    drain(20000.0);
    reg_write(REG_CNT_CLEAR, all_counters());
    hold_three_victims(victims, displacing, pending);
    if (final_revision()) begin
      reg_read(REG_VICTIM_STATUS, value);
      if (value[4:0] != 5'd3 || value[12:8] != 5'd3)
        bench_error($sformatf("reset_main: VICTIM_STATUS reads 0x%08h with three victims held", value));
      reg_read(REG_CNT + 12'(4 * CNT_VICTIMS_TAKEN), value);
      if (value != 3)
        bench_error($sformatf("reset_main: CNT[16] reads %0d with three victims taken", value));
      reg_write(REG_VICTIM_CTRL, 32'h0);
    end

    // rst_n at its minimum length, the L2 agent and the link layer with it
    main_reset(rst_min_ns, 0);
    quiet();
    wait_ready(3000.0);
    read_counters(counters);
    foreach (counters[k])
      if (k < event_count() && counters[k] > 2)
        bench_error($sformatf("reset_main: CNT[%0d] reads %0d just after rst_n with victims held", k, counters[k]));
    if (final_revision()) begin
      reg_read(REG_VICTIM_STATUS, value);
      if (value != 32'h0)
        bench_error($sformatf("reset_main: VICTIM_STATUS reads 0x%08h after rst_n with victims held", value));
      reg_read(REG_VICTIM_CTRL, value);
      if (value != 32'h1)
        bench_error($sformatf("reset_main: VICTIM_CTRL reads 0x%08h after rst_n", value));
    end

    // the old victims' lines are new lines: snoops miss, reads go at once and displace nothing
    foreach (victims[i]) begin
      u_host.snoop(victims[i], (i == 1) ? H_SNP_INV : H_SNP_DATA);
      wait_snoop_done(victims[i], 2000.0);
      if (u_host.answer_opcode[victims[i]] != G_RSP_I || u_host.latencies[u_host.latencies.size() - 1] > 8)
        bench_error($sformatf("reset_main: snoop to an old victim's line after rst_n got opcode %0d after %0d cycles",
                              u_host.answer_opcode[victims[i]], u_host.latencies[u_host.latencies.size() - 1]));
      u_l2.request(L_RD_OWN, victims[i]);
      wait_host_read(victims[i], host_reads(victims[i]), 300.0);
      wait_settled(victims[i], 3000.0);
    end
    drain(10000.0);
    if (final_revision()) begin
      reg_read(REG_VICTIM_STATUS, value);
      if (value != 32'h0)
        bench_error($sformatf("reset_main: VICTIM_STATUS reads 0x%08h after reads of the old victims' lines", value));
    end

    // hresetn alone: the victims, the forwarded snoop and the held RSP_I all complete
    hold_three_victims(victims, displacing, pending);
    ahb_reset(HRESETN_MIN_NS);
    repeat (8) @(posedge hclk);
    if (final_revision()) begin
      reg_read(REG_VICTIM_STATUS, value);
      if (value[4:0] != 5'd3)
        bench_error($sformatf("reset_main: VICTIM_STATUS reads 0x%08h after hresetn with three victims held", value));
    end
    settings.hold_dat_credits = 0;
    u_l2.release_line(victims[0], cycle + 1);
    wait_snoop_done(victims[0], 5000.0);
    wait_snoop_done(victims[1], 5000.0);
    expect_answer_resolved(victims[0], 0, "reset_main after hresetn");
    expect_answer_resolved(victims[1], 1, "reset_main after hresetn");
    u_host.release_wb_ack(victims[2], $realtime);
    foreach (displacing[i])
      wait_settled(displacing[i], 5000.0);
    settle_lines(pending);
    drain(10000.0);
    if (final_revision()) begin
      reg_read(REG_VICTIM_STATUS, value);
      if (value[4:0] != 5'd0)
        bench_error($sformatf("reset_main: VICTIM_STATUS reads 0x%08h after the held victims completed", value));
    end
    bench_note("reset_main: rst_n and hresetn with victims held done");
  endtask

  // hresetn alone in mid-traffic and in every cycle of a transfer; rst_n in every cycle of a transfer
  task automatic run_reset_ahb();
    logic [31:0] counts_before[FINAL_EVENTS];
    logic [31:0] counts_after[FINAL_EVENTS];
    logic [31:0] value;
    ahb_transfer_t result;
    ahb_transfer_t results[$];
    bit error;
    check_hreadyout_in_reset = 1;
    start_gateway(0);
    start_traffic(1024, -1, 20);
    wait_ns(2000.0);

    // hresetn across writes of CNT_CLEAR: the write is done exactly or not at all
    for (int offset = 0; offset < 8; offset++) begin
      int first = -1;
      int second = -1;
      logic [31:0] mask;
      reg_write(REG_CTRL, 32'h1);
      wait_ns(400.0);
      reg_write(REG_CTRL, 32'h0);
      read_counters(counts_before);
      foreach (counts_before[k])
        if (counts_before[k] != 0 && k != EV_FILTER_STALL) begin
          if (first < 0)
            first = k;
          else if (second < 0 && (k + offset) % 2 == 0)
            second = k;
        end
      if (second < 0) begin
        bench_error("too few counters move under the traffic to test CNT_CLEAR");
        break;
      end
      mask = (32'h1 << first) | (32'h1 << second);
      fork
        u_ahb.write(REG_CNT_CLEAR, mask, error);
        begin
          @(posedge hclk iff (hsel && htrans == 2'b10));
          repeat (offset) @(posedge hclk);
          ahb_reset(HRESETN_MIN_NS);
        end
      join
      @(posedge hclk);
      read_counters(counts_after);
      if (!((counts_after[first] == 0 && counts_after[second] == 0) || (counts_after[first] == counts_before[first]
                                                            && counts_after[second] == counts_before[second])))
        bench_error($sformatf("CNT_CLEAR 0x%04h cut by hresetn at cycle %0d was done in part", mask, offset));
      foreach (counts_after[k])
        if (k != first && k != second && counts_after[k] != counts_before[k])
          bench_error($sformatf("CNT[%0d] changed across hresetn at cycle %0d", k, offset));
    end
    reg_write(REG_CTRL, 32'h1);
    bench_note("reset_ahb: hresetn across writes done");

    // hresetn across reads, then a read in the first cycle after it
    for (int offset = 0; offset < 8; offset++) begin
      fork
        u_ahb.read(REG_ID, value, error);
        begin
          @(posedge hclk iff (hsel && htrans == 2'b10));
          repeat (offset) @(posedge hclk);
          ahb_reset(HRESETN_MIN_NS);
        end
      join
      u_ahb.read(REG_ID, value, error);
      if (error || value != 32'h4443_4F48)
        bench_error($sformatf("first read after hresetn at cycle %0d gave 0x%08h, error %0d", offset, value, error));
    end
    quiet();
    drain(20000.0);

    // rst_n in each cycle of a transfer across the clocks
    for (int offset = 0; offset < 10; offset++) begin
      fork
        begin
          u_ahb.add(0, REG_ID, 0);
          u_ahb.run();
          result = u_ahb.done[0];
        end
        begin
          @(posedge hclk iff (hsel && htrans == 2'b10));
          #(offset * HCLK_PERIOD_NS / 2.0 + 0.2);
          main_reset(rst_min_ns, 0);
        end
      join
      wait_ready(3000.0);
      check_window(result, 32'h4443_4F48, $sformatf("rst_n at half-cycle %0d of a read", offset));
    end
    bench_note("reset_ahb: rst_n across transfers done");

    // writes of 0 and reads of CTRL back to back across a long rst_n: none is accepted while the main
    // domain is in reset, and a write that ends with ERROR is never done
    for (int round = 0; round < 2; round++) begin
      logic [31:0] model = 32'h1;
      bit reset_seen = 0;
      reg_write(REG_CTRL, 32'h1);
      results.delete();
      fork
        begin
          real started_ns = $realtime;
          while (!(rst_fall_ns > started_ns && window_clear_ns > rst_fall_ns)) begin
            u_ahb.add(1, REG_CTRL, 32'h0);
            u_ahb.add(0, REG_CTRL, 0);
            u_ahb.add(1, REG_CTRL, 32'h1);
            u_ahb.run();
            foreach (u_ahb.done[i])
              results.push_back(u_ahb.done[i]);
          end
        end
        begin
          #(25.0 + 1.3 * round);
          main_reset(16 * HCLK_PERIOD_NS + round * rst_min_ns, 0);
        end
      join
      foreach (results[i]) begin
        string what = $sformatf("long rst_n %0d transfer %0d", round, i);
        if (!reset_seen && results[i].address_ns > rst_fall_ns) begin
          reset_seen = 1;
          model = 32'h1;
        end
        if (results[i].address_ns > rst_fall_ns && results[i].end_ns < rst_rise_ns && !results[i].error)
          bench_error($sformatf("%s: transfer from %.2f to %.2f ns accepted while rst_n was low", what,
                                results[i].address_ns, results[i].end_ns));
        check_window(results[i], model, what);
        if (results[i].write && !results[i].error && !results[i].aborted)
          model = results[i].wdata;
      end
      bench_note($sformatf("reset_ahb: rst_n %0d low for %.1f ns, %0d AHB transfers across it", round,
                           rst_rise_ns - rst_fall_ns, results.size()));
      wait_ready(3000.0);
      reg_read(REG_CTRL, value);
      if (value != model)
        bench_error($sformatf("long rst_n %0d: CTRL reads 0x%08h, the transfers that ended OKAY leave 0x%08h", round,
                              value, model));
    end
    bench_note("reset_ahb: transfers across a long rst_n done");
  endtask

  // both resets at their minimum length, the link layer released before or after the gateway
  task automatic run_reset_skew();
    int skews[8] = '{-150, -40, -5, -1, 1, 5, 40, 150};
    start_gateway(1);
    foreach (skews[i]) begin
      fork
        main_reset(rst_min_ns, skews[i]);
        begin
          #((i % 2 != 0) ? 0.0 : 1.3);
          ahb_reset(HRESETN_MIN_NS + ((i % 3) * HCLK_PERIOD_NS));
        end
      join
      wait_ready(3000.0);
      start_traffic(512, -1, 30);
      wait_ns(1200.0);
      drain(10000.0);
      bench_note($sformatf("reset_skew: link layer released %0d cycles after the gateway", skews[i]));
    end
  endtask

  initial begin
    real given;
    int unsigned limit_given;
    settings = new;
    if ($value$plusargs("period_ns=%f", given))
      period_ns = given;
    seed = run_seed();
    u_host.reseed(seed);
    u_l2.reseed(seed);
    if ($value$plusargs("error_limit=%d", limit_given))
      error_limit = limit_given;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rst_min_ns = (12 * period_ns > 4 * HCLK_PERIOD_NS) ? 12 * period_ns : 4 * HCLK_PERIOD_NS;
    ref_model = new(settings.tracker_entries);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(HCLK_PHASE_NS);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      end
    join_none
    bench_note($sformatf("run %s, seed %0d, clk %.3f ns, hclk %.3f ns", test_name, seed, period_ns,
                         HCLK_PERIOD_NS));
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "collide": run_collide();
      "evict": run_evict();
      "blocked": run_blocked();
      "credits": run_credits();
      "flood": run_flood();
      "ecc": run_ecc();
      "registers": run_registers();
      "reset_main": run_reset_main();
      "reset_ahb": run_reset_ahb();
      "reset_skew": run_reset_skew();
      "victim": run_victim();
      default: bench_error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // watchdog and error limit; the evict run carries the victim cases, so it gets twice as long
  initial begin
    #1.0;
    if (test_name == "evict" || test_name == "victim")
      run_limit_ns = 2.0 * run_limit_ns;
    #(run_limit_ns - 1.0);
    bench_error($sformatf("watchdog: run %s still going after %.0f ns", test_name, run_limit_ns));
    end_bench();
  end

  always @(negedge clk)
    if (error_count >= error_limit) begin
      bench_note("error limit reached");
      end_bench();
    end
endmodule
