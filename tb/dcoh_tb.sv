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
  localparam logic [11:0] REG_CNT = 12'h040;

  // minimum reset lengths: rst_n is the longer of 4 hclk and 12 clk cycles, hresetn 3 hclk
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real HRESETN_MIN_NS = 3 * HCLK_PERIOD_NS;

  real period_ns = 0.886;
  real rst_min_ns;
  string test_name = "workload";
  bit setup_done = 0;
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
    if (value[15:8] != value[7:0] / 2 || value[23:16] != SNOOP_QUEUE_DEPTH || value[31:24] != 0)
      bench_error($sformatf("PARAMS reads 0x%08h", value));
    if (params_entries != settings.tracker_entries)
      bench_error($sformatf("PARAMS gives %0d tracker entries, the bench was built for %0d", params_entries,
                            settings.tracker_entries));
  endtask

  task automatic read_counters(output logic [31:0] values[EVENTS]);
    for (int k = 0; k < EVENTS; k++)
      reg_read(REG_CNT + 12'(4 * k), values[k]);
  endtask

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

  // The host grants shared reads exclusive only while no thread needs them shared. Two threads
  // of a run can need that at once, so the percentage comes back when the last one is done.
  int shared_holders = 0;
  int exclusive_percent_saved;

  task automatic hold_shared_grants();
    if (shared_holders == 0)
      exclusive_percent_saved = settings.grant_exclusive_percent;
    shared_holders++;
    settings.grant_exclusive_percent = 0;
  endtask

  task automatic release_shared_grants();
    shared_holders--;
    if (shared_holders == 0)
      settings.grant_exclusive_percent = exclusive_percent_saved;
  endtask

  // the L2 reads a line shared, or owns it, clean or dirty
  task automatic make_shared(input line_addr_t addr);
    hold_shared_grants();
    u_l2.request(L_RD_SHARED, addr);
    wait_state(addr, L2_S, 5000.0);
    release_shared_grants();
  endtask

  task automatic make_owned(input line_addr_t addr, input bit dirty);
    u_l2.request(L_RD_OWN, addr);
    wait_state(addr, L2_E, 5000.0);
    if (dirty)
      u_l2.write(addr);
  endtask

  // several lines at once
  task automatic make_lines(input line_addr_t addrs[$], input l2_state_e state);
    hold_shared_grants();
    foreach (addrs[i])
      u_l2.request((state == L2_S) ? L_RD_SHARED : L_RD_OWN, addrs[i]);
    foreach (addrs[i])
      wait_state(addrs[i], (state == L2_S) ? L2_S : L2_E, 10000.0);
    if (state == L2_M)
      foreach (addrs[i])
        u_l2.write(addrs[i]);
    release_shared_grants();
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

    // a set conflict: the victim is snooped and read again while it is being invalidated;
    // these reads and the full set's below must be granted shared
    hold_shared_grants();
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
    release_shared_grants();
    bench_note("collide: full-set meeting done");

    evict_then_read();
    evict_after_fill();
    r1_wait_stamp();
    fill_in_egress();
  endtask

  // A read's fill waits in fabric egress with l2_tx_ready low while the host snoops the line. The
  // interface lets the snoop go only once the L2 has taken the fill (the request's completion).
  task automatic fill_in_egress();
    for (int round = 0; round < 2; round++) begin
      line_addr_t addr = fresh_line(round, 60 + round);
      real deadline = $realtime + 3000.0;
      hold_shared_grants();
      u_l2.request(L_RD_SHARED, addr);
      while (!u_host.read_out_for(addr) && $realtime < deadline)
        @(negedge clk);
      while (u_host.read_out_for(addr) && $realtime < deadline)
        @(negedge clk);
      settings.hold_l2_ready = 1;
      release_shared_grants();
      repeat (60) @(negedge clk);
      u_host.snoop(addr, (round == 0) ? H_SNP_DATA : H_SNP_INV);
      repeat (200) @(negedge clk);
      settings.hold_l2_ready = 0;
      wait_snoop_done(addr, 3000.0);
      wait_settled(addr, 3000.0);
    end
    bench_note("collide: snoops while a fill waits in fabric egress done");
  endtask

  // Every entry is taken when the L2's UPGRADE goes out on the first early credit, so it waits in R1,
  // and a host SNP_INV of its line arrives some cycles later, around the cycle in which the upgrade
  // allocates. The upgrade must leave after the snoop has left F4, and as RD_OWN if the snoop was
  // forwarded.
  task automatic r1_wait_stamp();
    for (int delay = 0; delay < 8; delay++) begin
      line_addr_t addr = fresh_line(delay & 1, 30 + delay);
      line_addr_t reads[$];
      make_shared(addr);
      drain(5000.0);
      settings.host_latency_ns = 600.0;
      for (int i = 0; i < settings.tracker_entries; i++) begin
        reads.push_back(fresh_line(i % 2, (i * 5 + 1 + 7 * delay) % FILTER_SETS));
        u_l2.request(L_RD_SHARED, reads[i]);
      end
      u_l2.request(L_UPGRADE, addr);
      while (!u_l2.pending(addr))
        @(negedge clk);
      repeat (delay) @(negedge clk);
      u_host.snoop(addr, H_SNP_INV);
      wait_snoop_done(addr, 5000.0);
      wait_settled(addr, 5000.0);
      settings.host_latency_ns = 400.0;
      foreach (reads[i])
        wait_settled(reads[i], 5000.0);
    end
    bench_note("collide: upgrade waiting in R1 against a snoop to its line done");
  endtask

  // A clean EVICT, a read of the same line one to three cycles later and a host snoop around the read,
  // while a burst of other reads keeps the lookup register busy. The EVICT's lookup must write the line
  // invalid before the read looks up, so the snoop after the fill still finds the line.
  task automatic evict_then_read();
    for (int gap = 1; gap <= 3; gap++)
      for (int snoop_offset = -2; snoop_offset <= 2; snoop_offset++) begin
        line_addr_t addr = fresh_line(gap & 1, 60 + 5 * gap + snoop_offset);
        line_addr_t others[$];
        make_shared(addr);
        for (int i = 0; i < 12; i++) begin
          others.push_back(fresh_line(i % 2, 130 + (i + 12 * (gap * 5 + snoop_offset)) % 100));
          u_l2.request(L_RD_SHARED, others[i]);
        end
        u_l2.request(L_EVICT, addr);
        while (u_l2.state_of(addr) != L2_I)
          @(negedge clk);
        if (snoop_offset < 0) begin
          repeat (gap + snoop_offset) @(negedge clk);
          u_host.snoop(addr, H_SNP_INV);
          repeat (-snoop_offset) @(negedge clk);
          u_l2.request(L_RD_SHARED, addr);
        end else begin
          repeat (gap) @(negedge clk);
          u_l2.request(L_RD_SHARED, addr);
          repeat (snoop_offset) @(negedge clk);
          u_host.snoop(addr, H_SNP_INV);
        end
        wait_snoop_done(addr, 5000.0);
        wait_settled(addr, 5000.0);
        u_host.snoop(addr, (snoop_offset % 2 == 0) ? H_SNP_DATA : H_SNP_INV);
        wait_snoop_done(addr, 5000.0);
        foreach (others[i])
          wait_settled(others[i], 5000.0);
      end
    bench_note("collide: EVICT, read and snoop to one line done");
  endtask

  // A clean EVICT of a line in the cycles after its fill or grant reached the L2, while the read's or
  // upgrade's entry still installs, then a read of it again and a snoop. The EVICT meets a live entry
  // of its line.
  task automatic evict_after_fill();
    for (int delay = 0; delay < 8; delay++) begin
      line_addr_t addr = fresh_line(delay & 1, 110 + delay);
      if (delay >= 4) begin
        make_shared(addr);
        u_l2.request(L_UPGRADE, addr);
        while (u_l2.pending(addr))
          @(negedge clk);
      end else begin
        hold_shared_grants();
        u_l2.request(L_RD_SHARED, addr);
        while (u_l2.state_of(addr) != L2_S)
          @(negedge clk);
        release_shared_grants();
      end
      repeat (delay % 4) @(negedge clk);
      u_l2.request(L_EVICT, addr);
      u_l2.request(L_RD_SHARED, addr);
      wait_settled(addr, 5000.0);
      u_host.snoop(addr, (delay % 2 == 0) ? H_SNP_DATA : H_SNP_INV);
      wait_snoop_done(addr, 5000.0);
    end
    bench_note("collide: EVICT while the read's or upgrade's entry installs done");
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
    // slow host reads keep the lower tracker entries busy, so the EVICT lands at entry 0, then about
    // 0.4 N and 0.8 N
    for (int round = 0; round < 3; round++) begin
      line_addr_t addr = fresh_line(round % 2, 130 + round);
      line_addr_t reads[$];
      int step = (settings.tracker_entries - 1) * 2 / 5;
      real saved_latency = settings.host_latency_ns;
      real deadline;
      make_owned(addr, 1);
      settings.host_latency_ns = 3000.0;
      for (int i = 0; i < step * round; i++) begin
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

    wb_ack_wake();
    snoop_around_wb();
    conflict_without_slot();
    wb_set_compare();
    forward_answer_wake();
  endtask

  // The L2 holds a line dirty, a host SNP_INV is forwarded and the L2 keeps its answer, then reads the
  // line, or another line of its bank and set, again. The answer is let go in each cycle around the
  // read's lookup. The read must leave after the snoop's answer with the dirty line, and never wait for
  // ever.
  task automatic forward_answer_wake();
    for (int offset = 0; offset <= 12; offset++) begin
      line_addr_t addr = fresh_line(offset & 1, 100 + offset);
      line_addr_t other = fresh_line(offset & 1, 100 + offset);
      line_addr_t target = (offset % 3 == 2) ? other : addr;
      int unsigned forwards = u_l2.forwards_received;
      real deadline;
      make_owned(addr, 1);
      drain(5000.0);
      settings.hold_l2_answers = 1;
      u_host.snoop(addr, H_SNP_INV);
      deadline = $realtime + 1000.0;
      while (u_l2.forwards_received == forwards && $realtime < deadline)
        @(negedge clk);
      u_l2.request(L_RD_SHARED, target);
      while (!u_l2.pending(target) && $realtime < deadline + 1000.0)
        @(negedge clk);
      repeat (offset) @(negedge clk);
      settings.hold_l2_answers = 0;
      wait_snoop_done(addr, 3000.0);
      wait_settled(target, 3000.0);
    end
    drain(5000.0);
    bench_note("evict: reads meeting the L2's answer to a forwarded snoop done");
  endtask

  // The WB of a dirty EVICT leaves and the host answers it 2 us later. The L2 then reads the line and
  // another line of its bank and set. Neither read may reach the host before the WB_ACK (rule 8), and
  // both must go soon after it, with nothing else retiring in between.
  task automatic wb_set_compare();
    line_addr_t addr = fresh_line(1, 252);
    line_addr_t other = fresh_line(1, 252);
    bit acked = 0;
    real ack_ns;
    real deadline;
    make_owned(addr, 1);
    drain(5000.0);
    settings.host_latency_ns = 2000.0;
    u_l2.request(L_EVICT, addr);
    deadline = $realtime + 2000.0;
    while (u_host.writebacks_out.size() == 0 && $realtime < deadline)
      @(negedge clk);
    settings.host_latency_ns = 400.0;
    u_l2.request(L_RD_SHARED, addr);
    u_l2.request(L_RD_SHARED, other);
    deadline = $realtime + 3000.0;
    while (u_host.writebacks_out.size() != 0 && $realtime < deadline) begin
      if (u_host.read_out_for(addr) || u_host.read_out_for(other))
        bench_error("wb_set_compare: a read of the WB's bank and set reached the host before its WB_ACK");
      @(negedge clk);
    end
    ack_ns = $realtime;
    while (!(u_host.read_out_for(addr) && u_host.read_out_for(other)) && $realtime < ack_ns + 200.0)
      @(negedge clk);
    if (!(u_host.read_out_for(addr) && u_host.read_out_for(other)))
      bench_error("wb_set_compare: the reads held by a write-back slot did not go within 200 ns of its WB_ACK");
    wait_settled(addr, 5000.0);
    wait_settled(other, 5000.0);
    bench_note("evict: reads held by a write-back slot until its WB_ACK done");
  endtask

  // A set conflict with a dirty victim while every write-back slot waits for its WB_ACK: the allocating
  // read is held with its victim, a snoop to the victim joins it, a second read into the set takes
  // another victim, and the L2 reads the first victim again. The host holds each WB_ACK while its snoop
  // to the line is out.
  task automatic conflict_without_slot();
    line_addr_t first_lines[$];
    line_addr_t set_lines[$];
    line_addr_t allocating = fresh_line(0, 240);
    line_addr_t second = fresh_line(0, 240);
    line_addr_t victim;
    int unsigned binvs;
    real deadline;
    for (int i = 0; i < 8; i++)
      first_lines.push_back(fresh_line(1, 241 + i));
    for (int way = 0; way < FILTER_WAYS; way++)
      set_lines.push_back(fresh_line(0, 240));
    make_lines(first_lines, L2_M);
    make_lines(set_lines, L2_M);
    drain(10000.0);
    settings.host_latency_ns = 1500.0;
    settings.hold_wb_ack_for_snoop = 1;
    foreach (first_lines[i])
      u_l2.request(L_EVICT, first_lines[i]);
    deadline = $realtime + 2000.0;
    while (u_host.writebacks_out.size() < first_lines.size() && $realtime < deadline)
      @(negedge clk);
    settings.host_latency_ns = 400.0;
    binvs = u_l2.binvs_received;
    u_l2.request(L_RD_SHARED, allocating);
    while (u_l2.binvs_received == binvs && $realtime < deadline + 2000.0)
      @(negedge clk);
    victim = u_l2.last_binv_addr;

    // the allocating read leaves only after its victim's WB (rule 8), so its list never holds snoops
    // to two lines
    fork
      begin
        bit victim_written = 0;
        real watch_end = $realtime + 6000.0;
        while (!u_host.read_out_for(allocating) && $realtime < watch_end) begin
          foreach (u_host.writebacks_out[tag])
            if (u_host.writebacks_out[tag] == victim)
              victim_written = 1;
          @(negedge clk);
        end
        if (u_host.read_out_for(allocating) && !victim_written)
          bench_error($sformatf("read of line 0x%012h reached the host before the WB of its victim 0x%012h",
                                allocating, victim));
      end
    join_none
    repeat (30) @(negedge clk);
    u_host.snoop(victim, H_SNP_INV);
    u_host.snoop(allocating, H_SNP_DATA);
    u_l2.request(L_RD_SHARED, second);
    wait_ns(300.0);
    u_l2.request(L_RD_SHARED, victim);
    wait_snoop_done(victim, 5000.0);
    wait_settled(allocating, 5000.0);
    wait_settled(second, 5000.0);
    wait_settled(victim, 5000.0);
    settings.hold_wb_ack_for_snoop = 0;
    drain(10000.0);
    bench_note("evict: set conflict with every write-back slot busy done");
  endtask

  // A snoop to a dirty EVICT's line in each cycle around the DAT credit that lets its WB leave. The
  // gateway's DAT credits are used up first and then given back one at a time.
  task automatic snoop_around_wb();
    line_addr_t spent[$];
    for (int i = 0; i < settings.host_dat_credits; i++)
      spent.push_back(fresh_line(i % 2, 200 + i));
    make_lines(spent, L2_M);
    drain(5000.0);
    settings.hold_dat_credits = 1;
    foreach (spent[i])
      u_l2.request(L_EVICT, spent[i]);
    while (u_host.gateway_credits[2] != 0)
      @(negedge clk);
    for (int offset = -8; offset <= 6; offset++) begin
      line_addr_t addr = fresh_line(offset & 1, 210 + offset);
      longint unsigned released;
      make_owned(addr, 1);
      wait_settled(addr, 5000.0);
      u_l2.request(L_EVICT, addr);
      wait_ns(150.0);
      released = cycle + 8;
      while (cycle < released + longint'(offset < 0 ? offset : 0))
        @(negedge clk);
      if (offset < 0)
        u_host.snoop(addr, (offset % 3 == 0) ? H_SNP_DATA : H_SNP_INV);
      while (cycle < released)
        @(negedge clk);
      settings.hold_dat_credits = 0;
      @(negedge clk);
      settings.hold_dat_credits = 1;
      repeat (offset) @(negedge clk);
      if (offset >= 0)
        u_host.snoop(addr, (offset % 3 == 0) ? H_SNP_DATA : H_SNP_INV);
      wait_snoop_done(addr, 5000.0);
      wait_settled(addr, 5000.0);
    end
    settings.hold_dat_credits = 0;
    drain(10000.0);
    bench_note("evict: snoops around a WB's departure done");
  endtask

  // A read of a line whose WB waits for its WB_ACK, or of another line of its bank and set, timed so
  // that its lookup meets the WB_ACK in each cycle around its F3 and F4. Nothing else retires, so a
  // read that misses the slot's free waits for ever; one that passes it reaches the host early.
  task automatic wb_ack_wake();
    real saved_latency = settings.host_latency_ns;
    settings.host_latency_ns = 150.0;
    for (int offset = -14; offset <= 6; offset++) begin
      int set = 180 + offset;
      line_addr_t addr = fresh_line(offset & 1, set);
      line_addr_t other = fresh_line(offset & 1, set);
      line_addr_t target = (offset % 2 == 0) ? addr : other;
      real due_ns = -1.0;
      real deadline;
      make_owned(addr, 1);
      drain(5000.0);
      u_l2.request(L_EVICT, addr);
      deadline = $realtime + 2000.0;
      while (due_ns < 0.0 && $realtime < deadline) begin
        @(negedge clk);
        foreach (u_host.answers[i])
          if (hdr_opcode(u_host.answers[i].hdr) == H_WB_ACK && u_host.answers[i].addr == addr)
            due_ns = u_host.answers[i].due_ns;
      end
      if (due_ns < 0.0) begin
        bench_error($sformatf("wb_ack_wake: no WB_ACK queued for the writeback of line 0x%012h", addr));
        continue;
      end
      while ($realtime < due_ns + offset * period_ns)
        @(negedge clk);
      u_l2.request(L_RD_SHARED, target);
      wait_settled(target, 3000.0);
    end
    settings.host_latency_ns = saved_latency;
    drain(5000.0);
    bench_note("evict: reads meeting a write-back slot's free done");
  endtask

  // The blocked-snoop queue fills up, then drains as the host answers. Four snoops more than the
  // queue and the host's credits hold are sent. At small N there are fewer read lines than that, so
  // the last snoops go to lines with no request and wait in the snoop queue behind the full queue.
  task automatic run_blocked();
    line_addr_t lines[$];
    line_addr_t idle_lines[$];
    int snoops;
    int lowest_credits = HOST_SNP_CREDITS;
    logic [31:0] blocked;
    start_gateway(0);
    snoops = settings.tracker_entries / 2 + HOST_SNP_CREDITS + 4;
    settings.host_latency_ns = 3000.0;
    for (int i = 0; i < settings.tracker_entries; i++) begin
      lines.push_back(fresh_line(i % 2, (i * 5) % FILTER_SETS));
      u_l2.request(L_RD_SHARED, lines[i]);
    end
    for (int i = settings.tracker_entries; i < snoops; i++)
      idle_lines.push_back(fresh_line(i % 2, (i * 5) % FILTER_SETS));
    while (u_host.reads_out.size() < settings.tracker_entries)
      @(posedge clk);
    for (int i = 0; i < snoops; i++)
      u_host.snoop((i < lines.size()) ? lines[i] : idle_lines[i - lines.size()],
                   (i % 2 == 0) ? H_SNP_DATA : H_SNP_INV);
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
    foreach (idle_lines[i])
      wait_snoop_done(idle_lines[i], 20000.0);
    settings.host_latency_ns = 400.0;
    reg_read(REG_CNT + 12'(4 * EV_SNP_BLOCKED), blocked);
    bench_note($sformatf("blocked: CNT[%0d] reads %0d", EV_SNP_BLOCKED, blocked));
    if (blocked < settings.tracker_entries / 2)
      bench_error($sformatf("only %0d snoops joined the blocked-snoop queue", blocked));

    fill_tables(1.0);
    drain(20000.0);
    bench_note("blocked: full tables and early credits done");
    wb_slots_full(1);
    wb_slots_full(0);
  endtask

  // Every table at once: dirty EVICTs whose WBs take all write-back slots and two more that wait for
  // one, reads in every entry with their answers due together, and clean EVICTs behind the reads, which
  // find the EVICT slots, then entries, then R1. When the answers come back, entries return early
  // credits and the next requests wait in R1 and the request queue, while forwarded snoops bring the
  // L2's answers through R0, which must never wait. The L2 model fails on a credit beyond N, and the
  // drain on one lost. Returns once the first fills are back, plus the given time.
  task automatic fill_tables(input real after_fills_ns);
    line_addr_t clean_lines[$];
    line_addr_t dirty_lines[$];
    line_addr_t reads[$];
    line_addr_t forwarded_lines[$];
    int unsigned fills;
    real deadline;
    for (int i = 0; i < 6; i++)
      clean_lines.push_back(fresh_line(i % 2, 150 + i));
    for (int i = 0; i < 10; i++)
      dirty_lines.push_back(fresh_line(i % 2, 160 + i));
    for (int i = 0; i < 4; i++)
      forwarded_lines.push_back(fresh_line(i % 2, 172 + i));
    make_lines(clean_lines, L2_S);
    make_lines(dirty_lines, L2_M);
    make_lines(forwarded_lines, L2_S);
    drain(10000.0);
    settings.host_latency_ns = 2000.0;
    foreach (dirty_lines[i])
      u_l2.request(L_EVICT, dirty_lines[i]);
    for (int i = 0; i < settings.tracker_entries + 16; i++) begin
      reads.push_back(fresh_line(i % 2, (i * 7 + 3) % FILTER_SETS));
      u_l2.request(L_RD_SHARED, reads[i]);
      if (i == settings.tracker_entries - 10)
        foreach (clean_lines[j])
          u_l2.request(L_EVICT, clean_lines[j]);
    end
    wait_ns(400.0);
    u_host.snoop(dirty_lines[8], H_SNP_INV);
    u_host.snoop(dirty_lines[9], H_SNP_DATA);
    fills = u_l2.fills_received;
    deadline = $realtime + 4000.0;
    while (u_l2.fills_received == fills && $realtime < deadline)
      @(negedge clk);

    // snoop answers from the L2 reach fabric ingress while requests wait behind R0
    foreach (forwarded_lines[i])
      u_host.snoop(forwarded_lines[i], H_SNP_INV);
    wait_ns(after_fills_ns);
    settings.host_latency_ns = 400.0;
  endtask

  // Every write-back slot waits for its WB_ACK while dirty EVICTs that already block snoops wait for a
  // slot, and their snoops fill the blocked-snoop queue. The host then snoops lines whose WBs take the
  // next slots and holds those WB_ACKs until the snoops are answered, which needs a blocked-queue slot.
  // Both allocation orders are run, so either pick order of the waiting WBs meets the case.
  task automatic wb_slots_full(input bit held_first);
    localparam int SLOTS = 8;
    int waiting = settings.tracker_entries / 2;
    line_addr_t first_lines[$];
    line_addr_t held_lines[$];
    line_addr_t blocking_lines[$];
    line_addr_t all_lines[$];
    int unsigned binvs;
    real deadline;
    for (int i = 0; i < SLOTS; i++) begin
      first_lines.push_back(fresh_line(i % 2, 2 + i));
      held_lines.push_back(fresh_line(i % 2, 12 + i));
    end
    for (int i = 0; i < waiting; i++)
      blocking_lines.push_back(fresh_line(i % 2, 22 + i));
    foreach (first_lines[i])
      all_lines.push_back(first_lines[i]);
    foreach (held_lines[i])
      all_lines.push_back(held_lines[i]);
    foreach (blocking_lines[i])
      all_lines.push_back(blocking_lines[i]);
    make_lines(all_lines, L2_M);
    drain(10000.0);

    // the first WBs take every slot, with their WB_ACKs a long round trip away
    settings.host_latency_ns = 3000.0;
    settings.hold_wb_ack_for_snoop = 1;
    foreach (first_lines[i])
      u_l2.request(L_EVICT, first_lines[i]);
    deadline = $realtime + 2000.0;
    while (u_host.writebacks_out.size() < SLOTS && $realtime < deadline)
      @(negedge clk);
    if (u_host.writebacks_out.size() < SLOTS)
      bench_error($sformatf("wb_slots_full: only %0d of %0d writebacks reached the host", u_host.writebacks_out.size(),
                            SLOTS));
    repeat (40) @(negedge clk);

    // dirty EVICTs that look up, block snoops and pull their lines, in the order asked for
    binvs = u_l2.binvs_received;
    if (held_first) begin
      foreach (held_lines[i])
        u_l2.request(L_EVICT, held_lines[i]);
      foreach (blocking_lines[i])
        u_l2.request(L_EVICT, blocking_lines[i]);
    end else begin
      foreach (blocking_lines[i])
        u_l2.request(L_EVICT, blocking_lines[i]);
      foreach (held_lines[i])
        u_l2.request(L_EVICT, held_lines[i]);
    end
    deadline = $realtime + 1500.0;
    while (u_l2.binvs_received < binvs + SLOTS + waiting && $realtime < deadline)
      @(negedge clk);
    repeat (40) @(negedge clk);

    // snoops to the blocking lines fill the blocked-snoop queue, then the snoops that the host will hold
    // WB_ACKs behind wait in the snoop queue
    foreach (blocking_lines[i])
      u_host.snoop(blocking_lines[i], H_SNP_INV);
    deadline = $realtime + 1000.0;
    while (u_host.directed_snoops.size() != 0 && $realtime < deadline)
      @(negedge clk);
    repeat (20) @(negedge clk);
    foreach (held_lines[i])
      u_host.snoop(held_lines[i], H_SNP_DATA);

    // the first WB_ACKs free the slots; every snoop must then be answered
    foreach (held_lines[i])
      wait_snoop_done(held_lines[i], 15000.0);
    foreach (blocking_lines[i])
      wait_snoop_done(blocking_lines[i], 15000.0);
    settings.host_latency_ns = 400.0;
    drain(20000.0);
    bench_note($sformatf("blocked: WBs waiting for write-back slots, held WB_ACKs first %0d, done", held_first));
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
    localparam int LOW_READY_READS = 4;
    real fall_ns;
    real deadline_ns;
    int unsigned requests_after_fall;
    int directed_reads = 1;
    void'($value$plusargs("credits_directed=%d", directed_reads));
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
    // The host can answer in the window only requests that leave after the fall, and a gateway that
    // has drained its entries by then sends none. Random requests and snoops therefore stop until the
    // L2 holds credits and no snoop is out, since an older snoop that cannot reach the L2 holds back
    // every later request (ordering rule 2). Directed reads then leave in two groups timed from the fall.
    u_l2.enable_random = 0;
    u_host.enable_random_snoops = 0;
    deadline_ns = $realtime + 5000.0;
    while ((u_l2.credits < 2 * LOW_READY_READS || u_host.snoops.size() != 0) && $realtime < deadline_ns)
      @(posedge clk);
    if (u_l2.credits < 2 * LOW_READY_READS || u_host.snoops.size() != 0)
      bench_error($sformatf("before l2_tx_ready fell the L2 held %0d request credits and %0d snoops were out",
                            u_l2.credits, u_host.snoops.size()));
    settings.hold_l2_ready = 1;
    wait (l2_tx_ready === 1'b0);
    fall_ns = $realtime;
    requests_after_fall = 0;
    fork
      if (directed_reads != 0)
        for (int group = 0; group < 2; group++) begin
          wait_ns(group == 0 ? 200.0 : 1300.0);
          for (int i = 0; i < LOW_READY_READS; i++)
            u_l2.request(L_RD_SHARED, fresh_line(i % 2, 240 + 2 * group + i / 2));
        end
      begin
        wait_ns(500.0);
        host_before = u_host.answers_sent;
        wait_ns(3000.0);
      end
      while ($realtime < fall_ns + 3500.0 - settings.host_latency_ns) begin
        @(posedge clk);
        if (lnk_tx_hdr_valid && lnk_tx_hdr_vc == VC_REQ && $realtime > fall_ns + 500.0 - settings.host_latency_ns)
          requests_after_fall++;
      end
    join
    bench_note($sformatf("credits: %0d requests left for the host in time to be answered while l2_tx_ready was low, %0d answers came back",
                         requests_after_fall, u_host.answers_sent - host_before));
    if (requests_after_fall == 0)
      bench_error("bench: no request left for the host in time to be answered while l2_tx_ready was low");
    if (u_host.answers_sent == host_before)
      bench_error("the host could send no answer while l2_tx_ready was low");
    settings.hold_l2_ready = 0;
    u_l2.enable_random = 1;
    u_host.enable_random_snoops = 1;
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
    // Each back-invalidate holds a write-back slot from its lookup, so at most WRITEBACK_SLOTS of them
    // and EGRESS_RSP_SLOTS forwards hold lines at a time, well below RSP_LINES; both must be reached
    bench_note($sformatf("credits: %0d snoop-response lines held by back-invalidates and forwards at most (of %0d)",
                         peak, RSP_LINES));
    if (peak < WRITEBACK_SLOTS + EGRESS_RSP_SLOTS)
      bench_error($sformatf("only %0d snoop-response lines were in use", peak));

    // the answers go with no DAT credit, so the writebacks queue up in link egress
    settings.hold_dat_credits = 1;
    settings.hold_l2_answers = 0;
    wait_ns(1000.0);
    settings.hold_dat_credits = 0;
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
    flood_miss_rate();
    flood_bypass();
    flood_busy_l2(1);
    flood_busy_l2(200);
    fast_host_traffic(64, 1000, 20000);
    fill_rate_cases();
  endtask

  // Snoop misses that the L2 never asked for, sent back to back to one bank with 63 host credits
  // returned at once. A miss writes nothing, so no lookup may stall on it in F1, and the answers
  // leave at one a cycle. The window runs from the first answer to the last, so the pipeline's fill
  // and drain fall outside it, and two cycles of slack cover a one-time shift inside it (such as the
  // snoop queue's bypass ending after the first snoop).
  localparam int MISS_BURST = 512;

  task automatic miss_burst(input int sets, input string what);
    logic [31:0] stalls;
    int answers = 0;
    int edges = 0;
    int first_answer = 0;
    int last_answer = 0;
    real rate;
    reg_write(REG_CNT_CLEAR, 32'h1 << EV_FILTER_STALL);
    for (int i = 0; i < MISS_BURST; i++)
      u_host.snoop(fresh_line(0, 100 + i % sets), H_SNP_DATA);
    while (answers < MISS_BURST && edges < 20 * MISS_BURST) begin
      @(negedge clk);
      edges++;
      if (lnk_tx_hdr_valid && lnk_tx_hdr_vc == VC_RSP) begin
        if (answers == 0)
          first_answer = edges;
        last_answer = edges;
        answers++;
      end
    end
    reg_read(REG_CNT + 12'(4 * EV_FILTER_STALL), stalls);
    rate = real'(answers - 1) / real'(last_answer - first_answer);
    bench_note($sformatf("flood: %s, %0d misses answered at %.3f a cycle, CNT[%0d] counts %0d stall cycles", what,
                         answers, rate, EV_FILTER_STALL, stalls));
    if (answers != MISS_BURST)
      bench_error($sformatf("flood: %s, only %0d of %0d misses answered", what, answers, MISS_BURST));
    else if (last_answer - first_answer > MISS_BURST + 1)
      bench_error($sformatf("flood: %s, misses answered at %.3f a cycle (%0d answers in %0d cycles), expected 1",
                            what, rate, answers, last_answer - first_answer + 1));
    if (stalls != 0)
      bench_error($sformatf("flood: %s, CNT[%0d] counts %0d filter stall cycles for misses, expected 0", what,
                            EV_FILTER_STALL, stalls));
  endtask

  task automatic flood_miss_rate();
    quiet();
    drain(20000.0);
    settings.host_req_credits = 63;
    settings.host_rsp_credits = 63;
    settings.host_dat_credits = 63;
    settings.host_credit_delay = 0;
    start_gateway(0);
    miss_burst(1, "one set of bank 0");
    miss_burst(2, "two sets of bank 0 in turn");
  endtask

  // Snoop writes back to back in one set, or in two sets in turn, so that the op in F3 depends on
  // the writes still in F4 and in the write-back cycle. The bench keeps the filter state of every
  // line and predicts each snoop: a stale view forwards a line that should be answered or the
  // reverse, either in the burst or in the next one, when a write that carried a stale partner
  // half has brought back an old state.
  typedef enum int {FILTER_I, FILTER_S, FILTER_E} filter_view_e;

  dcoh_random burst_random;
  filter_view_e expected_view[line_addr_t];
  int expected_way[line_addr_t];
  logic [FILTER_WAYS-1:0] ways_free[int];
  bit set_has_bad_way[int];

  // One line at a time, so that each takes the lowest free way of its set and the bursts can
  // reach partner ways in turn.
  task automatic refill_lines(input line_addr_t lines[$]);
    foreach (lines[i]) begin
      int set = int'(lines[i][8:1]);
      if (!ways_free.exists(set))
        ways_free[set] = '1;
      if (expected_view[lines[i]] == FILTER_I && u_l2.state_of(lines[i]) == L2_I && ways_free[set] != 0) begin
        for (int w = FILTER_WAYS - 1; w >= 0; w--)
          if (ways_free[set][w])
            expected_way[lines[i]] = w;
        ways_free[set][expected_way[lines[i]]] = 1'b0;
        if (burst_random.percent(50)) begin
          make_shared(lines[i]);
          expected_view[lines[i]] = FILTER_S;
        end else begin
          make_owned(lines[i], 1);
          expected_view[lines[i]] = FILTER_E;
        end
      end
    end
  endtask

  // One burst of eight snoops, at most one per line. The first writing snoop of a burst with
  // inject set takes the injected error. Counter 13 counts every later access to a set with a
  // two-bit error, and with a one-bit error counter 12 counts the accesses after it as long as no
  // snoop writes that set again.
  task automatic snoop_burst(input line_addr_t addrs[$], input logic [3:0] opcodes[$], input logic [31:0] inject,
                             input string what);
    logic [31:0] counts_before[5];
    logic [31:0] counts_after[5];
    int counter_index[5] = '{EV_SNP_ANSWERED, EV_SNP_FORWARDED, EV_ECC_CORRECTED, EV_ECC_UNCORRECTABLE,
                             EV_FILTER_STALL};
    bit forward[$];
    logic [3:0] answer[$];
    int answered = 0;
    int forwarded = 0;
    int single_errors = 0;
    int double_errors = 0;
    int writes = 0;
    bit injected = (inject == 0);
    bit single_open = 0;
    int single_set = -1;
    bit single_rewritten = 0;
    for (int k = 0; k < 5; k++)
      reg_read(REG_CNT + 12'(4 * counter_index[k]), counts_before[k]);
    if (inject != 0)
      reg_write(REG_ECC_INJECT, inject);

    foreach (addrs[i]) begin
      int set = int'(addrs[i][8:1]);
      filter_view_e view = expected_view.exists(addrs[i]) ? expected_view[addrs[i]] : FILTER_I;
      bit bad = set_has_bad_way.exists(set);
      bit writes_way = view == FILTER_E || (view == FILTER_S && (opcodes[i] == H_SNP_INV || bad));
      if (bad)
        double_errors++;
      if (single_open && set == single_set && !single_rewritten)
        single_errors++;
      forward.push_back(bad || writes_way);
      answer.push_back((view == FILTER_S && opcodes[i] == H_SNP_DATA) ? G_RSP_S : G_RSP_I);
      if (bad || writes_way)
        forwarded++;
      else
        answered++;
      if (writes_way) begin
        writes++;
        if (single_open && set == single_set)
          single_rewritten = 1;
        expected_view[addrs[i]] = (opcodes[i] == H_SNP_DATA) ? FILTER_S : FILTER_I;
        if (expected_view[addrs[i]] == FILTER_I)
          ways_free[set][expected_way[addrs[i]]] = 1'b1;
        if (!injected) begin
          injected = 1;
          if (inject[1]) begin
            set_has_bad_way[set] = 1;
            expected_view[addrs[i]] = FILTER_I;
            ways_free[set][expected_way[addrs[i]]] = 1'b0;
          end else begin
            single_open = 1;
            single_set = set;
          end
        end
      end
      u_host.snoop(addrs[i], opcodes[i]);
    end
    foreach (addrs[i])
      wait_snoop_done(addrs[i], 10000.0);
    for (int k = 0; k < 5; k++)
      reg_read(REG_CNT + 12'(4 * counter_index[k]), counts_after[k]);

    foreach (addrs[i])
      if (!ref_model.last_forwarded.exists(addrs[i]))
        bench_error($sformatf("flood: %s, snoop %0d to 0x%012h has no answer", what, i, addrs[i]));
      else if (ref_model.last_forwarded[addrs[i]] != forward[i])
        bench_error($sformatf("flood: %s, snoop %0d (opcode %0d) to 0x%012h was %s, the filter state gives %s", what, i,
                              opcodes[i], addrs[i], ref_model.last_forwarded[addrs[i]] ? "forwarded" : "answered",
                              forward[i] ? "a forward" : "an answer"));
      else if (!forward[i] && ref_model.last_answer[addrs[i]] != answer[i])
        bench_error($sformatf("flood: %s, snoop %0d to 0x%012h answered with opcode %0d, expected %0d", what, i,
                              addrs[i], ref_model.last_answer[addrs[i]], answer[i]));
    if (counts_after[0] - counts_before[0] != answered || counts_after[1] - counts_before[1] != forwarded)
      bench_error($sformatf("flood: %s, CNT[%0d] and CNT[%0d] count %0d answered and %0d forwarded, expected %0d and %0d",
                            what, EV_SNP_ANSWERED, EV_SNP_FORWARDED, counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
                            answered, forwarded));
    if (single_open && counts_after[2] - counts_before[2] != single_errors)
      bench_error($sformatf("flood: %s, CNT[%0d] counts %0d corrected errors, expected %0d", what, EV_ECC_CORRECTED,
                            counts_after[2] - counts_before[2], single_errors));
    if (counts_after[3] - counts_before[3] != double_errors)
      bench_error($sformatf("flood: %s, CNT[%0d] counts %0d uncorrectable errors, expected %0d", what,
                            EV_ECC_UNCORRECTABLE, counts_after[3] - counts_before[3], double_errors));
    // A snoop waits in F1 only for a write of its set in F4, one cycle for each write.
    if (counts_after[4] - counts_before[4] > writes)
      bench_error($sformatf("flood: %s, CNT[%0d] counts %0d stall cycles for %0d snoop writes", what, EV_FILTER_STALL,
                            counts_after[4] - counts_before[4], writes));
  endtask

  // Each burst takes the held lines of its sets in order, those of two sets in turn, with one
  // miss placed at a different point each round. An injected error goes to the first write.
  task automatic burst_rounds(input int sets[$], input int rounds, input logic [31:0] inject, input string what);
    line_addr_t held[2][$];
    line_addr_t all_held[$];
    foreach (sets[s])
      for (int i = 0; i < FILTER_WAYS - 1; i++) begin
        line_addr_t addr = fresh_line(0, sets[s]);
        held[s].push_back(addr);
        all_held.push_back(addr);
        expected_view[addr] = FILTER_I;
      end
    refill_lines(all_held);
    for (int round = 0; round < rounds; round++) begin
      line_addr_t addrs[$];
      logic [3:0] opcodes[$];
      int miss_at = (3 * round + 1) % 8;
      for (int k = 0; addrs.size() < 8; k++) begin
        int s = k % sets.size();
        bit taken = 0;
        line_addr_t addr;
        if (addrs.size() == miss_at) begin
          addrs.push_back(fresh_line(0, sets[s]));
          opcodes.push_back(burst_random.percent(50) ? H_SNP_INV : H_SNP_DATA);
          continue;
        end
        addr = held[s][(round + k / sets.size()) % held[s].size()];
        foreach (held[s][j])
          if (expected_way.exists(held[s][j]) && expected_way[held[s][j]] == (round + k / sets.size()) % FILTER_WAYS
              && expected_view[held[s][j]] != FILTER_I)
            addr = held[s][j];
        foreach (addrs[j])
          taken |= addrs[j] == addr;
        if (taken)
          continue;
        addrs.push_back(addr);
        // SNP_INV to lines the L2 holds shared, SNP_DATA to lines it owns, and a few the other way
        if (expected_view[addr] == FILTER_E)
          opcodes.push_back(burst_random.percent(80) ? H_SNP_DATA : H_SNP_INV);
        else
          opcodes.push_back(burst_random.percent(80) ? H_SNP_INV : H_SNP_DATA);
      end
      // With a one-bit error, the snoops after the first write write nothing, so every one of
      // them counts it.
      if (round == 0 && inject == 32'h1)
        for (int i = 1; i < 8; i++)
          if (expected_view.exists(addrs[i]) && expected_view[addrs[i]] == FILTER_E)
            addrs[i] = fresh_line(0, sets[0]);
          else
            opcodes[i] = H_SNP_DATA;
      if (round == 0 && inject != 0)
        opcodes[0] = H_SNP_INV;
      snoop_burst(addrs, opcodes, (round == 0) ? inject : 32'h0, $sformatf("%s, round %0d", what, round));

      // SNP_DATA to the lines that the filter must show invalid or shared finds any state that a
      // write with a stale partner half brought back, before the installs write over it
      addrs.delete();
      opcodes.delete();
      foreach (all_held[i])
        if (expected_view[all_held[i]] != FILTER_E && addrs.size() < 8) begin
          addrs.push_back(all_held[i]);
          opcodes.push_back(H_SNP_DATA);
        end
      snoop_burst(addrs, opcodes, 32'h0, $sformatf("%s, round %0d, states left", what, round));
      refill_lines(all_held);
    end
  endtask

  // Requests, installs, replays and snoops at random on sets that hold no two-bit error, with
  // one-bit errors injected, each outcome checked by the reference model. A two-bit error in the
  // entry of an upgrading line or a victim changes outcomes that the model cannot see from the
  // ports, so those stay with the directed bursts.
  task automatic mixed_on_sets(input int sets[$], input real time_ns);
    u_l2.clear_pool();
    for (int i = 0; i < 24; i++)
      u_l2.add_pool(fresh_line(0, sets[i % sets.size()]));
    settings.l2_read_own_percent = 30;
    settings.l2_upgrade_percent = 20;
    settings.l2_evict_percent = 20;
    settings.l2_request_permille = 1000;
    settings.snoop_bank = 0;
    settings.snoop_hit_percent = 90;
    settings.snoop_inv_percent = 40;
    settings.snoop_permille = 1000;
    u_l2.enable_random = 1;
    u_host.enable_random_snoops = 1;
    for (real spent = 0.0; spent < time_ns; spent += 500.0) begin
      reg_write(REG_ECC_INJECT, 32'h1);
      wait_ns(500.0);
    end
    settings.snoop_bank = -1;
    quiet();
    drain(20000.0);
  endtask

  task automatic flood_bypass();
    real saved_latency = settings.host_latency_ns;
    burst_random = new(seed, 32'hB7A5);
    expected_view.delete();
    expected_way.delete();
    ways_free.delete();
    set_has_bad_way.delete();
    settings.host_latency_ns = 100.0;
    start_gateway(0);
    burst_rounds('{40}, 6, 32'h0, "bursts to one set");
    burst_rounds('{41}, 4, 32'h1, "bursts to one set with a one-bit error");
    burst_rounds('{42, 43}, 6, 32'h3, "bursts to two sets in turn with a two-bit error");
    burst_rounds('{44}, 3, 32'h3, "bursts to one set with a two-bit error");
    mixed_on_sets('{40, 41}, 3000.0);
    settings.host_latency_ns = saved_latency;
  endtask

  // Waits at the ports, each snoop from its arrival on the link to its answer and each L2 read or
  // upgrade from the fabric port to the host. Every wait must be finite, and the bench holds each to
  // WAIT_BOUND cycles while it watches.
  localparam int WAIT_BOUND = 2000;
  bit bound_on = 0;
  longint unsigned bound_snoop_cycle[int];
  line_addr_t bound_snoop_line[int];
  longint unsigned bound_request_cycle[line_addr_t];
  longint unsigned bound_snoop_worst = 0;
  longint unsigned bound_request_worst = 0;
  int unsigned bound_snoops = 0;
  int unsigned bound_requests = 0;
  int unsigned bound_late = 0;

  function automatic void clear_bounds();
    bound_snoop_cycle.delete();
    bound_snoop_line.delete();
    bound_request_cycle.delete();
    bound_snoop_worst = 0;
    bound_request_worst = 0;
    bound_snoops = 0;
    bound_requests = 0;
    bound_late = 0;
  endfunction

  function automatic void check_bounds();
    int late_snoops[$];
    line_addr_t late_requests[$];
    foreach (bound_snoop_cycle[id])
      if (cycle - bound_snoop_cycle[id] > WAIT_BOUND)
        late_snoops.push_back(id);
    foreach (bound_request_cycle[addr])
      if (cycle - bound_request_cycle[addr] > WAIT_BOUND)
        late_requests.push_back(addr);
    foreach (late_snoops[i]) begin
      bench_error($sformatf("snoop id %0d to line 0x%012h not answered within %0d cycles of its arrival",
                            late_snoops[i], bound_snoop_line[late_snoops[i]], WAIT_BOUND));
      bound_snoop_cycle.delete(late_snoops[i]);
      bound_late++;
    end
    foreach (late_requests[i]) begin
      bench_error($sformatf("L2 request to line 0x%012h not sent to the host within %0d cycles of its arrival",
                            late_requests[i], WAIT_BOUND));
      bound_request_cycle.delete(late_requests[i]);
      bound_late++;
    end
  endfunction

  always @(posedge clk)
    if (bound_on && rst_n) begin
      if (lnk_rx_hdr_valid && lnk_rx_hdr_vc == VC_SNP) begin
        bound_snoop_cycle[hdr_tag(lnk_rx_hdr)] = cycle;
        bound_snoop_line[hdr_tag(lnk_rx_hdr)] = hdr_addr(lnk_rx_hdr);
      end
      if (l2_rx_valid && l2_rx_ready && hdr_opcode(l2_rx_hdr) inside {L_RD_SHARED, L_RD_OWN, L_UPGRADE})
        bound_request_cycle[hdr_addr(l2_rx_hdr)] = cycle;
      if (lnk_tx_hdr_valid && lnk_tx_hdr_vc == VC_REQ && bound_request_cycle.exists(hdr_addr(lnk_tx_hdr))) begin
        if (cycle - bound_request_cycle[hdr_addr(lnk_tx_hdr)] > bound_request_worst)
          bound_request_worst = cycle - bound_request_cycle[hdr_addr(lnk_tx_hdr)];
        bound_request_cycle.delete(hdr_addr(lnk_tx_hdr));
        bound_requests++;
      end
      if (lnk_tx_hdr_valid && (lnk_tx_hdr_vc == VC_RSP || (lnk_tx_hdr_vc == VC_DAT && hdr_opcode(lnk_tx_hdr) != G_WB))
          && bound_snoop_cycle.exists(hdr_tag(lnk_tx_hdr))) begin
        if (cycle - bound_snoop_cycle[hdr_tag(lnk_tx_hdr)] > bound_snoop_worst)
          bound_snoop_worst = cycle - bound_snoop_cycle[hdr_tag(lnk_tx_hdr)];
        bound_snoop_cycle.delete(hdr_tag(lnk_tx_hdr));
        bound_snoops++;
      end
      if (cycle % 16 == 0)
        check_bounds();
    end

  // The host answers each read host_cycles after it arrives and returns every credit at once, and the
  // L2 reads a new line whenever it has a credit, over both banks and all sets in turn. Among the first
  // reads is X, which the L2 gets shared. About 2,000 cycles later the host snoops X, and then every 50
  // cycles the oldest line that the L2 still holds, for 6,000 cycles while the reads go on. Every snoop
  // must be answered and every read sent within the bound, though the L2 never leaves a credit unused.
  task automatic flood_busy_l2(input int host_cycles);
    localparam int X_READ = 40;
    localparam int FIRST_SNOOP = 2028;
    localparam int SNOOP_SPACING = 50;
    localparam int SNOOP_CYCLES = 6000;
    line_addr_t x = fresh_line(1, 77);
    line_addr_t reads[$];
    longint unsigned x_out = 0;
    longint unsigned x_answered = 0;
    bit shared_only;
    int next_pick = 0;
    int creditless = 0;
    int edges = 0;
    quiet();
    drain(20000.0);
    settings.host_latency_ns = host_cycles * period_ns;
    settings.host_req_credits = 63;
    settings.host_rsp_credits = 63;
    settings.host_dat_credits = 63;
    settings.host_credit_delay = 0;
    settings.l2_answer_delay_min = 0;
    settings.l2_answer_delay = 3;
    start_gateway(0);
    clear_bounds();
    bound_on = 1;
    hold_shared_grants();
    shared_only = 1;

    while (edges < FIRST_SNOOP + SNOOP_CYCLES) begin
      while (u_l2.directed.size() < 2) begin
        reads.push_back(fresh_line(reads.size() % 2, (reads.size() / 2) % FILTER_SETS));
        u_l2.request(L_RD_SHARED, reads[$]);
      end
      if (edges == X_READ)
        u_l2.request(L_RD_SHARED, x);
      @(posedge clk);
      edges++;
      creditless += (u_l2.credits == 0);
      if (shared_only && u_l2.state_of(x) == L2_S && !u_l2.pending(x)) begin
        release_shared_grants();
        shared_only = 0;
      end

      // X first, then the oldest lines that the L2 holds
      if (edges == FIRST_SNOOP)
        u_host.snoop(x, H_SNP_DATA);
      else if (edges > FIRST_SNOOP && edges % SNOOP_SPACING == 0)
        for (int tries = 0; tries < reads.size(); tries++) begin
          line_addr_t addr = reads[next_pick];
          next_pick = (next_pick + 1) % reads.size();
          if (u_l2.state_of(addr) != L2_I && !u_l2.pending(addr) && !u_host.snoop_out(addr)) begin
            u_host.snoop(addr, H_SNP_DATA);
            break;
          end
        end
      if (x_out == 0 && u_host.snoop_out(x))
        x_out = cycle;
      if (x_out != 0 && x_answered == 0 && !u_host.snoop_out(x))
        x_answered = cycle;
    end
    if (shared_only)
      release_shared_grants();
    drain(30000.0);
    if (x_out != 0 && x_answered == 0 && !u_host.snoop_out(x))
      x_answered = cycle;
    check_bounds();
    bound_on = 0;
    foreach (bound_snoop_cycle[id])
      bench_error($sformatf("snoop id %0d to line 0x%012h never answered", id, bound_snoop_line[id]));
    foreach (bound_request_cycle[addr])
      bench_error($sformatf("L2 request to line 0x%012h never sent to the host", addr));
    bench_note($sformatf("flood: host answering in %0d cycles, the L2 held no credit in %0d%% of %0d cycles; %0d reads sent, the longest after %0d cycles; %0d snoops answered, the longest after %0d cycles; the snoop to X answered after %0d cycles; %0d waits beyond %0d cycles",
                         host_cycles, creditless * 100 / edges, edges, bound_requests, bound_request_worst,
                         bound_snoops, bound_snoop_worst, x_answered - x_out, bound_late, WAIT_BOUND));
    settings.host_latency_ns = 400.0;
  endtask

  // Reads of lines in different sets all wait at the host, which then sends their DATA_E one a cycle in
  // a random order. The L2 stays ready, so from the first FILL_E on the fills must reach the L2 one a
  // cycle until the last, because each DATA_E makes its fill ready a cycle after the one before.
  task automatic fill_rate(input int reads, input dcoh_random picks);
    line_addr_t lines[$];
    line_addr_t order[$];
    bit [8:0] used[$];
    bit [8:0] place;
    int slot;
    real deadline;
    int data_first = -1;
    int data_last = -1;
    int data_count = 0;
    int fill_first = -1;
    int fill_last = -1;
    int fill_count = 0;
    int gaps = 0;
    string gap_list = "";
    quiet();
    drain(20000.0);
    settings.host_latency_ns = 1000000.0;
    while (lines.size() < reads) begin
      place = 9'(picks.below(2 * FILTER_SETS));
      if (!(place inside {used})) begin
        used.push_back(place);
        lines.push_back(fresh_line(place[0], place[8:1]));
        u_l2.request(L_RD_OWN, lines[$]);
      end
    end
    deadline = $realtime + 5000.0;
    while (u_host.reads_out.size() < reads && $realtime < deadline)
      @(posedge clk);
    if (u_host.reads_out.size() < reads)
      bench_error($sformatf("fill rate: %0d of %0d reads reached the host", u_host.reads_out.size(), reads));

    // shuffled answers, all due at once
    order = lines;
    for (int i = order.size() - 1; i > 0; i--) begin
      slot = int'(picks.below(i + 1));
      {order[i], order[slot]} = {order[slot], order[i]};
    end
    @(negedge clk);
    foreach (order[i])
      if (!u_host.answer_now(order[i]))
        bench_error($sformatf("fill rate: the host holds no answer for line 0x%012h", order[i]));

    deadline = $realtime + 5000.0;
    while (fill_count < reads && $realtime < deadline) begin
      @(posedge clk);
      if (lnk_rx_data_valid) begin
        if (data_first < 0)
          data_first = int'(cycle);
        data_last = int'(cycle);
        data_count++;
      end
      if (l2_tx_valid && l2_tx_ready && hdr_opcode(l2_tx_hdr) inside {F_FILL_S, F_FILL_E, F_GRANT_E}) begin
        if (fill_first < 0)
          fill_first = int'(cycle);
        else if (int'(cycle) != fill_last + 1) begin
          gaps += int'(cycle) - fill_last - 1;
          gap_list = {gap_list, $sformatf(" %0d", fill_last + 1 - fill_first)};
        end
        fill_last = int'(cycle);
        fill_count++;
      end
    end
    settings.host_latency_ns = 400.0;
    drain(20000.0);
    if (data_count != reads || data_last - data_first + 1 != reads)
      bench_error($sformatf("bench: the host sent %0d DATA_E over %0d cycles, expected %0d one a cycle", data_count,
                            data_last - data_first + 1, reads));
    if (fill_count != reads)
      bench_error($sformatf("fill rate: %0d of %0d fills reached the L2", fill_count, reads));
    else if (gaps != 0)
      bench_error($sformatf("fill rate: %0d fills took %0d cycles at a ready L2 while fills waited; empty cycles at%s (from the first fill)",
                            reads, fill_last - fill_first + 1, gaps, gap_list));
    bench_note($sformatf("fill rate: %0d reads in one burst of DATA_E, first fill %0d cycles after the first DATA_E, %0d fills in %0d cycles",
                         reads, fill_first - data_first, fill_count, fill_last - fill_first + 1));
  endtask

  // Random traffic against a host that answers every read a cycle after it arrives, so that entries come
  // back to the completion sequencer faster than it retires them, with snoops that join their lists.
  task automatic fast_host_traffic(input int pool_size, input int snoop_permille, input int cycles);
    quiet();
    drain(20000.0);
    settings.host_latency_ns = period_ns;
    settings.host_req_credits = 63;
    settings.host_rsp_credits = 63;
    settings.host_dat_credits = 63;
    settings.host_credit_delay = 0;
    settings.l2_answer_delay_min = 0;
    settings.l2_answer_delay = 3;
    settings.l2_read_own_percent = 20;
    settings.l2_upgrade_percent = 10;
    settings.l2_evict_percent = 5;
    settings.snoop_hit_percent = 80;
    start_gateway(0);
    start_traffic(pool_size, -1, snoop_permille);
    repeat (cycles) @(posedge clk);
    drain(30000.0);
    bench_note($sformatf("flood: random traffic with a host answering in a cycle, %0d lines, %0d snoops a thousand cycles, %0d cycles",
                         pool_size, snoop_permille, cycles));
    settings.host_latency_ns = 400.0;
  endtask

  // The largest burst that the L2's credits allow, up to 40, then smaller ones
  task automatic fill_rate_cases();
    dcoh_random picks = new(seed, 32'hF111);
    int most = (params_entries < 40) ? params_entries : 40;
    fill_rate(most, picks);
    for (int trial = 0; trial < 12; trial++)
      fill_rate(4 + int'(picks.below(most - 3)), picks);
  endtask

  // single and double errors planted through ECC_INJECT
  task automatic run_ecc();
    logic [31:0] value;
    logic [31:0] counters[EVENTS];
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

    ecc_write_back_slot();
    ecc_pending_upgrade();
    ecc_upgrade_credit_wait(0, 40, 30);
    ecc_upgrade_credit_wait(0, 41, 4);
    for (int delay = 0; delay < 9; delay += 3)
      ecc_upgrade_after_fill(1, 42 + delay, delay);
    ecc_evict_window();
    ecc_all_ways_bad();
    ecc_bad_before_install();
    ecc_corrected_until_write();
    ecc_corrected_both_banks();
    ecc_bad_victim();
    ecc_two_victims_cases();
  endtask

  // A two-bit error lands on the way that an UPGRADE reserves. While the upgrade waits for a host REQ
  // credit, an SNP_INV to its line is forwarded because of the bad way and takes the L2's shared copy,
  // so the upgrade must go to the host as RD_OWN.
  task automatic ecc_pending_upgrade();
    line_addr_t addr = fresh_line(0, 230);
    line_addr_t reads[$];
    real saved_latency = settings.host_latency_ns;
    real deadline;
    make_shared(addr);
    drain(5000.0);
    reg_write(REG_ECC_CLEAR, 32'h1);

    // use up the host REQ credits, so the upgrade waits in the tracker after its lookup
    settings.host_latency_ns = 1500.0;
    settings.hold_req_credits = 1;
    for (int i = 0; i < settings.host_req_credits; i++) begin
      reads.push_back(fresh_line(1, 20 + i));
      u_l2.request(L_RD_SHARED, reads[i]);
    end
    deadline = $realtime + 2000.0;
    while (u_host.reads_out.size() < settings.host_req_credits && $realtime < deadline)
      @(negedge clk);
    reg_write(REG_ECC_INJECT, 32'h3);
    u_l2.request(L_UPGRADE, addr);
    wait_ns(200.0);
    u_host.snoop(addr, H_SNP_INV);
    wait_snoop_done(addr, 3000.0);
    settings.hold_req_credits = 0;
    wait_settled(addr, 5000.0);
    settings.host_latency_ns = saved_latency;
    drain(10000.0);
    bench_note("ecc: invalidating snoop to a pending upgrade's bad way done");
  endtask

  // An injection armed while the only lookup in its bank is dropped for a live write-back slot's set
  // stays armed, and lands on the write that the lookup makes when it looks up again after the WB_ACK.
  // A second injection then leaves a bad way that stays, and clean EVICTs look up beside it.
  task automatic ecc_write_back_slot();
    logic [31:0] value;
    line_addr_t addr = fresh_line(1, 220);
    line_addr_t neighbour = fresh_line(1, 220);
    line_addr_t clean_lines[$];
    int unsigned forwards;
    real deadline;
    real saved_latency = settings.host_latency_ns;
    for (int i = 0; i < 3; i++)
      clean_lines.push_back(fresh_line(1, 220));
    make_lines(clean_lines, L2_S);
    make_owned(addr, 1);
    drain(5000.0);
    reg_write(REG_ECC_CLEAR, 32'h1);
    settings.host_latency_ns = 1500.0;
    u_l2.request(L_EVICT, addr);
    deadline = $realtime + 2000.0;
    while (u_host.writebacks_out.size() == 0 && $realtime < deadline)
      @(negedge clk);
    repeat (8) @(negedge clk);
    reg_write(REG_ECC_INJECT, 32'h7);
    u_l2.request(L_RD_SHARED, neighbour);
    wait_ns(300.0);
    reg_read(REG_ECC_INJECT, value);
    if (value[0] != 1'b1)
      bench_error("an ECC injection was used up by a lookup that a write-back slot's set held back");
    wait_settled(neighbour, 5000.0);
    settings.host_latency_ns = saved_latency;
    reg_read(REG_ECC_INJECT, value);
    if (value[0] != 1'b0)
      bench_error("an ECC injection was still armed after the held lookup looked up again");

    reg_read(REG_ECC_LOG, value);
    if (value[0] != 1'b1 || value[1] != 1'b1 || value[2] != 1'b1 || value[10:3] != 8'd220)
      bench_error($sformatf("ECC_LOG reads 0x%08h after a double error planted by a held lookup in bank 1 set 220",
                            value));

    // a bad way that stays: an invalidating snoop takes the injection, then clean EVICTs look up beside it
    reg_write(REG_ECC_INJECT, 32'h7);
    u_host.snoop(clean_lines[0], H_SNP_INV);
    wait_snoop_done(clean_lines[0], 5000.0);
    for (int i = 1; i < clean_lines.size(); i++)
      u_l2.request(L_EVICT, clean_lines[i]);
    wait_ns(200.0);
    forwards = ref_model.counts.snoops_forwarded;
    u_host.snoop(neighbour, H_SNP_DATA);
    wait_snoop_done(neighbour, 5000.0);
    addr = fresh_line(1, 220);
    u_host.snoop(addr, H_SNP_INV);
    wait_snoop_done(addr, 5000.0);
    drain(5000.0);
    if (ref_model.counts.snoops_forwarded != forwards + 2)
      bench_error("a snoop to a set with an uncorrectable way was answered from the filter after EVICTs in it");
    bench_note("ecc: injection across a write-back slot's hold done");
  endtask

  // The L2 reads or upgrades a line, and the install of the answer writes the line's own way with a
  // two-bit error. The injection is armed once the request is at the host, and the installs of earlier
  // fills, which follow the L2's taking of the fill, are waited out first, so that no other write takes it.
  task automatic plant_bad_way(input line_addr_t addr, input logic [3:0] opcode);
    logic [31:0] value;
    real deadline;
    drain(5000.0);
    repeat (64) @(posedge clk);
    deadline = $realtime + 3000.0;
    hold_shared_grants();
    u_l2.request(opcode, addr);
    while (!u_host.read_out_for(addr) && $realtime < deadline)
      @(negedge clk);
    reg_write(REG_ECC_INJECT, {29'd0, addr[0], 2'b11});
    wait_settled(addr, 5000.0);
    release_shared_grants();

    // The install follows the fill by a few cycles, and may come after the entry has returned its
    // credit, so read again until the injection is used, for at most 400 cycles.
    deadline = $realtime + 400 * period_ns;
    forever begin
      reg_read(REG_ECC_INJECT, value);
      if (value[0] == 1'b0 || $realtime > deadline)
        break;
      repeat (4) @(posedge clk);
    end
    if (value[0] != 1'b0)
      bench_error($sformatf("ECC_INJECT still armed after the install of line 0x%012h", addr));
  endtask

  function automatic int unsigned host_requests_sent();
    return ref_model.counts.reads_sent + ref_model.counts.upgrades_sent;
  endfunction

  // An UPGRADE looks up and waits for a REQ credit. A SNP_DATA to its line is forwarded for a bad way
  // in the set, and the L2 keeps no copy, so the upgrade must go to the host as RD_OWN.
  task automatic ecc_upgrade_credit_wait(input int bank, input int set, input int snoop_cycle);
    line_addr_t addr = fresh_line(bank, set);
    line_addr_t reads[$];
    int count;
    int unsigned grants;
    int unsigned forwards;
    int unsigned as_read;
    plant_bad_way(fresh_line(bank, set), L_RD_SHARED);
    make_shared(addr);
    drain(5000.0);

    // reads in the other bank use up the gateway's REQ credits, and the host returns none
    settings.hold_req_credits = 1;
    count = u_host.gateway_credits[0];
    for (int i = 0; i < count; i++) begin
      reads.push_back(fresh_line(1 - bank, (set + 1 + i) % FILTER_SETS));
      u_l2.request(L_RD_SHARED, reads[i]);
    end
    foreach (reads[i])
      wait_settled(reads[i], 5000.0);

    grants = u_l2.grants_received;
    forwards = ref_model.counts.snoops_forwarded;
    as_read = ref_model.counts.upgrades_as_read;
    u_l2.drop_shared[addr] = 1;
    u_l2.request(L_UPGRADE, addr);
    while (!u_l2.pending(addr))
      @(posedge clk);
    repeat (snoop_cycle) @(posedge clk);
    u_host.snoop(addr, H_SNP_DATA);
    wait_snoop_done(addr, 3000.0);
    settings.hold_req_credits = 0;
    wait_settled(addr, 5000.0);
    u_l2.drop_shared.delete(addr);
    if (ref_model.counts.snoops_forwarded != forwards + 1)
      bench_error($sformatf("SNP_DATA to line 0x%012h, in a set with an uncorrectable way, was not forwarded", addr));
    else if (u_l2.grants_received != grants || ref_model.counts.upgrades_as_read != as_read + 1)
      bench_error($sformatf("UPGRADE of line 0x%012h (bank %0d set %0d) waited for a REQ credit while a forwarded SNP_DATA took the L2's copy, and went to the host as UPGRADE with GRANT_E to the L2, expected RD_OWN and FILL_E",
                            addr, bank, set));
    drain(10000.0);
    bench_note($sformatf("ecc: UPGRADE waiting for a REQ credit, SNP_DATA forwarded %0d cycles after it, done",
                         snoop_cycle));
  endtask

  // The L2 reads a line and upgrades it at once. A SNP_DATA that arrives meanwhile waits for the read,
  // replays, is forwarded for a bad way in the set, and the L2 keeps no copy. An upgrade that had not
  // reached the host by the snoop's answer must go as RD_OWN.
  task automatic ecc_upgrade_after_fill(input int bank, input int set, input int snoop_cycle);
    line_addr_t addr = fresh_line(bank, set);
    int unsigned grants;
    int unsigned fills;
    int unsigned forwards;
    int unsigned as_read;
    int unsigned requests;
    bit sent_first;
    string order;
    plant_bad_way(fresh_line(bank, set), L_RD_SHARED);
    drain(5000.0);

    grants = u_l2.grants_received;
    fills = u_l2.fills_received;
    forwards = ref_model.counts.snoops_forwarded;
    as_read = ref_model.counts.upgrades_as_read;
    u_l2.drop_shared[addr] = 1;
    hold_shared_grants();
    u_l2.upgrade_after_fill = 1;
    u_l2.request(L_RD_SHARED, addr);
    while (u_l2.fills_received == fills)
      @(posedge clk);
    u_l2.upgrade_after_fill = 0;
    release_shared_grants();
    requests = host_requests_sent();
    repeat (snoop_cycle) @(posedge clk);
    u_host.snoop(addr, H_SNP_DATA);
    while (!u_host.snoop_out(addr))
      @(posedge clk);
    sent_first = host_requests_sent() != requests;
    wait_snoop_done(addr, 3000.0);
    wait_settled(addr, 5000.0);
    u_l2.drop_shared.delete(addr);
    if (ref_model.counts.snoops_forwarded != forwards + 1)
      bench_error($sformatf("SNP_DATA to line 0x%012h, in a set with an uncorrectable way, was not forwarded", addr));
    else if (!sent_first && (u_l2.grants_received != grants || ref_model.counts.upgrades_as_read != as_read + 1))
      bench_error($sformatf("UPGRADE of line 0x%012h (bank %0d set %0d) left after a forwarded SNP_DATA took the L2's copy, and went to the host as UPGRADE with GRANT_E to the L2, expected RD_OWN and FILL_E",
                            addr, bank, set));
    drain(10000.0);
    order = sent_first ? "the upgrade reached the host first" : "the snoop left the host first";
    bench_note($sformatf("ecc: UPGRADE after a fill, SNP_DATA %0d cycles after the fill (%s), done", snoop_cycle, order));
  endtask

  // One line's messages at both ports. Nothing of the line may reach the L2 behind its unanswered BINV,
  // and while the line's only dirty copy is on its way out (a dirty EVICT not yet pulled, or a dirty
  // BINV answer not yet written back) the host may get neither a snoop answer without data nor a read
  // of the line. A snoop to a victim must also be answered RSP_I, and only after the BINV's answer.
  line_addr_t watch_addr = '0;
  bit watch_on = 0;
  bit watch_victim = 0;
  string watch_cause = "dirty EVICT";
  int watch_binv_tag = -1;
  bit watch_dirty_out = 0;
  bit watch_binv_seen = 0;
  int watch_forward = 0;
  longint unsigned watch_snoop_cycle = 0;
  longint unsigned watch_binv_cycle = 0;
  longint unsigned watch_ack_cycle = 0;
  longint unsigned watch_forward_cycle = 0;
  longint unsigned watch_wb_cycle = 0;
  longint unsigned watch_answer_cycle = 0;
  longint unsigned watch_read_cycle = 0;
  logic [3:0] watch_answer = '0;

  function automatic void watch_line(input line_addr_t addr, input bit victim, input string cause);
    watch_addr = addr;
    watch_victim = victim;
    watch_cause = cause;
    watch_binv_tag = -1;
    watch_dirty_out = 0;
    watch_binv_seen = 0;
    watch_forward = 0;
    watch_snoop_cycle = 0;
    watch_binv_cycle = 0;
    watch_ack_cycle = 0;
    watch_forward_cycle = 0;
    watch_wb_cycle = 0;
    watch_answer_cycle = 0;
    watch_read_cycle = 0;
    watch_answer = '0;
    watch_on = 1;
  endfunction

  always @(posedge clk)
    if (watch_on && rst_n) begin
      if (lnk_rx_hdr_valid && lnk_rx_hdr_vc == VC_SNP && hdr_addr(lnk_rx_hdr) == watch_addr)
        watch_snoop_cycle = cycle;
      if (l2_rx_valid && l2_rx_ready && hdr_addr(l2_rx_hdr) == watch_addr && hdr_opcode(l2_rx_hdr) == L_EVICT)
        watch_dirty_out = l2_rx_hdr[HDR_DIRTY_BIT];
      if (l2_rx_valid && l2_rx_ready && hdr_opcode(l2_rx_hdr) == L_BINV_ACK && hdr_tag(l2_rx_hdr) == watch_binv_tag) begin
        watch_binv_tag = -1;
        watch_ack_cycle = cycle;
        if (l2_rx_hdr[HDR_DIRTY_BIT])
          watch_dirty_out = 1;
      end
      if (l2_tx_valid && l2_tx_ready && hdr_addr(l2_tx_hdr) == watch_addr) begin
        if (watch_binv_tag >= 0 && hdr_opcode(l2_tx_hdr) == F_BINV)
          bench_error($sformatf("second BINV of line 0x%012h reached the L2 behind the BINV of its %s (tag %0d), before the L2 answered it",
                                watch_addr, watch_cause, watch_binv_tag));
        else if (watch_binv_tag >= 0)
          bench_error($sformatf("forwarded snoop of line 0x%012h reached the L2 behind the BINV of its %s (tag %0d), before the L2 answered it",
                                watch_addr, watch_cause, watch_binv_tag));
        if (hdr_opcode(l2_tx_hdr) == F_BINV) begin
          watch_binv_tag = hdr_tag(l2_tx_hdr);
          watch_binv_seen = 1;
          watch_binv_cycle = cycle;
        end else if (hdr_opcode(l2_tx_hdr) == F_SNP_INV || hdr_opcode(l2_tx_hdr) == F_SNP_DATA) begin
          watch_forward = watch_binv_seen ? 2 : 1;
          watch_forward_cycle = cycle;
        end
      end
      if (lnk_tx_hdr_valid && hdr_addr(lnk_tx_hdr) == watch_addr) begin
        if (lnk_tx_hdr_vc == VC_REQ) begin
          watch_read_cycle = cycle;
          if (watch_dirty_out)
            bench_error($sformatf("request %0d for line 0x%012h reached the host ahead of the WB of its %s",
                                  hdr_opcode(lnk_tx_hdr), watch_addr, watch_cause));
        end else if (hdr_opcode(lnk_tx_hdr) == G_WB) begin
          watch_wb_cycle = cycle;
          watch_dirty_out = 0;
        end else begin
          watch_answer = hdr_opcode(lnk_tx_hdr);
          watch_answer_cycle = cycle;
          if (lnk_tx_hdr_vc == VC_RSP && watch_dirty_out)
            bench_error($sformatf("snoop answer %0d without data for line 0x%012h reached the host ahead of the WB of its %s",
                                  hdr_opcode(lnk_tx_hdr), watch_addr, watch_cause));
          if (watch_victim && watch_ack_cycle == 0)
            bench_error($sformatf("snoop answer %0d for line 0x%012h left before the L2 answered the BINV of its %s",
                                  hdr_opcode(lnk_tx_hdr), watch_addr, watch_cause));
          if (watch_victim && hdr_opcode(lnk_tx_hdr) != G_RSP_I)
            bench_error($sformatf("snoop to line 0x%012h, a %s, answered with opcode %0d, expected RSP_I",
                                  watch_addr, watch_cause, hdr_opcode(lnk_tx_hdr)));
          if (lnk_tx_hdr_vc == VC_DAT)
            watch_dirty_out = 0;
        end
      end
    end

  // The L2 owns a line whose way holds a two-bit error, so the filter does not show it. A SNP_DATA to
  // it waits in a backed-up snoop queue while the L2 sends a dirty EVICT of the line, at offsets around
  // the EVICT's lookup. The host must get the WB ahead of an RSP_I, and the L2 no forward behind the
  // EVICT's unanswered BINV.
  task automatic ecc_evict_window();
    localparam int ALONE = 7;
    localparam int TRIALS = ALONE + 20;
    localparam int BANK = 0;
    line_addr_t lines[$];
    line_addr_t owned[$];
    int saved_delay = settings.l2_answer_delay;
    int saved_delay_min = settings.l2_answer_delay_min;
    int depth;
    int offset;
    int unsigned outcomes[3] = '{0, 0, 0};
    bit trace_trials = $test$plusargs("trace");
    for (int trial = 0; trial < TRIALS; trial++)
      lines.push_back(fresh_line(BANK, 100 + trial));
    make_lines(lines, L2_S);
    foreach (lines[trial])
      plant_bad_way(lines[trial], L_UPGRADE);
    foreach (lines[trial])
      u_l2.write(lines[trial]);
    drain(5000.0);

    for (int trial = 0; trial < TRIALS; trial++) begin
      // first alone with quick L2 answers, then behind forwards that the L2 answers 5 to 35 cycles later
      depth = (trial < ALONE) ? 0 : 8;
      offset = (trial < ALONE) ? trial - ALONE : 2 * (trial - ALONE) + 1;
      settings.l2_answer_delay_min = (depth == 0) ? saved_delay_min : 5;
      settings.l2_answer_delay = (depth == 0) ? saved_delay : 35;
      owned.delete();
      for (int i = 0; i < depth; i++)
        owned.push_back(fresh_line(1 - BANK, 120 + i));
      make_lines(owned, L2_M);
      foreach (owned[i])
        u_host.snoop(owned[i], H_SNP_INV);
      watch_line(lines[trial], 0, "dirty EVICT");
      if (offset < 0) begin
        u_l2.request(L_EVICT, lines[trial]);
        while (u_l2.state_of(lines[trial]) != L2_EVICTING)
          @(posedge clk);
        repeat (-offset) @(posedge clk);
        u_host.snoop(lines[trial], H_SNP_DATA);
      end else begin
        u_host.snoop(lines[trial], H_SNP_DATA);
        while (!u_host.snoop_out(lines[trial]))
          @(posedge clk);
        repeat (offset) @(posedge clk);
        u_l2.request(L_EVICT, lines[trial]);
      end
      wait_snoop_done(lines[trial], 5000.0);
      wait_settled(lines[trial], 5000.0);
      drain(10000.0);
      watch_on = 0;
      outcomes[watch_forward]++;
      if (trace_trials)
        bench_note($sformatf("ecc: EVICT trial %0d, %0d snoops ahead, EVICT %0d cycles after the snoop, outcome %0d",
                             trial, depth, offset, watch_forward));
    end
    settings.l2_answer_delay = saved_delay;
    settings.l2_answer_delay_min = saved_delay_min;
    bench_note($sformatf("ecc: dirty EVICTs of hidden lines beside a SNP_DATA done: %0d snoops not forwarded, %0d forwarded ahead of the BINV, %0d behind it",
                         outcomes[0], outcomes[1], outcomes[2]));
  endtask

  // A full set of owned lines, then a ninth RD_OWN into it. Its lookup writes the victim's way EVICT,
  // and an injection armed for that bank turns the write into a two-bit error, so the filter no longer
  // shows the victim and forwards every snoop to the set. The L2 holds its port until the BINV is
  // offered, so that the bench learns the victim and can write it first for a dirty case. The caller
  // waits out the installs of earlier fills first, so that no other write takes the injection.
  task automatic take_bad_victim(input int bank, input int set, input line_addr_t set_lines[$],
                                 input line_addr_t displacing, input bit dirty, output line_addr_t victim);
    real deadline;
    bit known = 0;
    reg_write(REG_ECC_CLEAR, 32'h1);
    reg_write(REG_ECC_INJECT, {29'd0, 1'(bank), 2'b11});
    settings.hold_l2_ready = 1;
    u_l2.request(L_RD_OWN, displacing);
    deadline = $realtime + 2000.0;
    while (!(l2_tx_valid === 1'b1 && hdr_opcode(l2_tx_hdr) == F_BINV) && $realtime < deadline)
      @(negedge clk);
    victim = hdr_addr(l2_tx_hdr);
    foreach (set_lines[i])
      known |= (set_lines[i] == victim);
    if (!(l2_tx_valid === 1'b1 && hdr_opcode(l2_tx_hdr) == F_BINV) || !known)
      bench_error($sformatf("ecc: RD_OWN into the full bank %0d set %0d offered no BINV of a line of the set", bank,
                            set));
    if (dirty) begin
      u_l2.write(victim);
      watch_line(victim, 1, "dirty victim");
    end else
      watch_line(victim, 1, "clean victim");
  endtask

  // the injection must have gone to the victim's way and nowhere else
  task automatic expect_bad_victim_way(input int bank, input int set);
    logic [31:0] value;
    reg_read(REG_ECC_INJECT, value);
    if (value[0] != 1'b0)
      bench_error($sformatf("ecc: ECC_INJECT still armed after the conflict in bank %0d set %0d", bank, set));
    reg_read(REG_ECC_LOG, value);
    if (value[1:0] != 2'b11 || value[2] != 1'(bank) || value[10:3] != 8'(set))
      bench_error($sformatf("ecc: ECC_LOG reads 0x%08h after a two-bit error in the victim way of bank %0d set %0d",
                            value, bank, set));
  endtask

  // A host snoop to a victim whose way went bad, sent snoop_cycle cycles after the L2 took the BINV, or
  // with a negative count that many cycles before, while the BINV waits at the port. The L2 answers
  // the BINV answer_cycles after taking it. The snoop must wait for that answer, and for a dirty victim
  // for its WB, and is then answered RSP_I. The L2 must see nothing of the line until it has answered
  // the BINV.
  task automatic ecc_victim_snoop(input int bank, input int set, input bit dirty, input logic [3:0] opcode,
                                  input int snoop_cycle, input int answer_cycles);
    line_addr_t set_lines[$];
    line_addr_t displacing = fresh_line(bank, set);
    line_addr_t victim;
    int saved_delay = settings.l2_answer_delay;
    int saved_delay_min = settings.l2_answer_delay_min;
    real deadline;
    string forward;
    string answer;
    string kind = dirty ? "dirty" : "clean";
    string snoop_name = (opcode == H_SNP_INV) ? "SNP_INV" : "SNP_DATA";
    string side = (snoop_cycle < 0) ? "before" : "after";
    for (int way = 0; way < FILTER_WAYS; way++)
      set_lines.push_back(fresh_line(bank, set));
    make_lines(set_lines, L2_E);
    drain(5000.0);
    repeat (64) @(posedge clk);
    settings.l2_answer_delay_min = answer_cycles;
    settings.l2_answer_delay = answer_cycles;
    take_bad_victim(bank, set, set_lines, displacing, dirty, victim);

    if (snoop_cycle < 0) begin
      u_host.snoop(victim, opcode);
      while (!u_host.snoop_out(victim))
        @(posedge clk);
      repeat (-snoop_cycle) @(posedge clk);
      settings.hold_l2_ready = 0;
    end else begin
      settings.hold_l2_ready = 0;
      deadline = $realtime + 1000.0;
      while (!watch_binv_seen && $realtime < deadline)
        @(posedge clk);
      repeat (snoop_cycle) @(posedge clk);
      u_host.snoop(victim, opcode);
    end
    wait_snoop_done(victim, 5000.0);
    wait_settled(displacing, 5000.0);
    drain(10000.0);
    watch_on = 0;
    settings.l2_answer_delay = saved_delay;
    settings.l2_answer_delay_min = saved_delay_min;
    expect_bad_victim_way(bank, set);
    if (watch_snoop_cycle == 0 || watch_ack_cycle == 0 || watch_snoop_cycle > watch_ack_cycle)
      bench_error($sformatf("bench: the snoop to victim 0x%012h did not arrive while its BINV was out", victim));

    if (watch_forward_cycle == 0)
      forward = "not forwarded";
    else if (watch_forward_cycle < watch_ack_cycle)
      forward = $sformatf("forwarded %0d cycles after the BINV, before its answer", watch_forward_cycle - watch_binv_cycle);
    else
      forward = "forwarded after the BINV's answer";
    if (watch_answer_cycle == 0)
      answer = "never answered";
    else
      answer = $sformatf("answered %s %0d cycles after the BINV's answer",
                         (watch_answer == G_RSP_I) ? "RSP_I" : $sformatf("with opcode %0d", watch_answer),
                         longint'(watch_answer_cycle) - longint'(watch_ack_cycle));
    if (dirty && watch_answer_cycle != 0 && watch_wb_cycle != 0)
      answer = {answer, $sformatf(", %0d after the WB", longint'(watch_answer_cycle) - longint'(watch_wb_cycle))};
    bench_note($sformatf("ecc: %s victim in bank %0d set %0d, %s %0d cycles %s the BINV, L2 answers in %0d: %s, %s",
                         kind, bank, set, snoop_name, (snoop_cycle < 0) ? -snoop_cycle : snoop_cycle, side,
                         answer_cycles, forward, answer));
  endtask

  // The request side of the same case. The gateway has no DAT credit, so the WB of a dirty victim waits
  // after the L2 has answered its BINV. The L2 then reads the victim again, and the read must not reach
  // the host ahead of that WB, or the host would answer from stale memory. Dirty EVICTs in the other
  // bank use up the gateway's DAT credits first, and their WB_ACKs free every write-back slot.
  task automatic ecc_victim_read(input int bank, input int set, input logic [3:0] read_opcode);
    line_addr_t set_lines[$];
    line_addr_t spent[$];
    line_addr_t displacing = fresh_line(bank, set);
    line_addr_t victim;
    int saved_delay = settings.l2_answer_delay;
    int saved_delay_min = settings.l2_answer_delay_min;
    real deadline;
    string order;
    string read_name = (read_opcode == L_RD_OWN) ? "RD_OWN" : "RD_SHARED";
    for (int way = 0; way < FILTER_WAYS; way++)
      set_lines.push_back(fresh_line(bank, set));
    for (int i = 0; i < u_host.gateway_credits[2]; i++)
      spent.push_back(fresh_line(1 - bank, 240 + i));
    make_lines(set_lines, L2_E);
    make_lines(spent, L2_M);
    drain(5000.0);
    settings.hold_dat_credits = 1;
    foreach (spent[i])
      u_l2.request(L_EVICT, spent[i]);
    deadline = $realtime + 3000.0;
    while ((u_host.gateway_credits[2] != 0 || u_host.writebacks_out.size() != 0) && $realtime < deadline)
      @(negedge clk);
    if (u_host.gateway_credits[2] != 0)
      bench_error($sformatf("bench: the gateway still holds %0d DAT credits", u_host.gateway_credits[2]));
    repeat (64) @(posedge clk);

    settings.l2_answer_delay_min = 40;
    settings.l2_answer_delay = 40;
    take_bad_victim(bank, set, set_lines, displacing, 1, victim);
    settings.hold_l2_ready = 0;
    deadline = $realtime + 1000.0;
    while (watch_ack_cycle == 0 && $realtime < deadline)
      @(posedge clk);
    u_l2.request(read_opcode, victim);
    wait_ns(1500.0);
    if (watch_wb_cycle != 0)
      bench_error($sformatf("bench: the WB of victim 0x%012h left while the gateway had no DAT credit", victim));
    settings.hold_dat_credits = 0;
    wait_settled(victim, 5000.0);
    wait_settled(displacing, 5000.0);
    drain(10000.0);
    watch_on = 0;
    settings.l2_answer_delay = saved_delay;
    settings.l2_answer_delay_min = saved_delay_min;
    expect_bad_victim_way(bank, set);

    if (watch_read_cycle == 0 || watch_wb_cycle == 0)
      order = $sformatf("read on the link %0d, WB on the link %0d", watch_read_cycle != 0, watch_wb_cycle != 0);
    else if (watch_read_cycle < watch_wb_cycle)
      order = $sformatf("the read reached the host %0d cycles ahead of the WB", watch_wb_cycle - watch_read_cycle);
    else
      order = $sformatf("the read reached the host %0d cycles after the WB", watch_read_cycle - watch_wb_cycle);
    bench_note($sformatf("ecc: %s of a dirty victim in bank %0d set %0d while its WB waited for a DAT credit: %s",
                         read_name, bank, set, order));
  endtask

  // Both sides of a victim whose way took a two-bit error, in both banks. In the final revision
  // VICTIM_CTRL[0] = 0 sends every set conflict down the base path, which these rules bind. The base
  // has no register at that address and ignores the writes.
  task automatic ecc_bad_victim();
    localparam logic [11:0] VICTIM_CTRL = 12'h024;
    int snoop_cycles[16] = '{0, 1, 2, 4, 8, 12, 20, 30, -6, 3, 6, 16, 25, 40, 60, 90};
    int answer_cycles[16] = '{30, 40, 50, 60, 30, 120, 60, 90, 40, 30, 80, 70, 100, 60, 120, 120};
    reg_write(VICTIM_CTRL, 32'h0);
    for (int trial = 0; trial < 16; trial++)
      ecc_victim_snoop(trial % 2, 2 + trial, (trial / 2) % 2 != 0, ((trial / 4) % 2 != 0) ? H_SNP_INV : H_SNP_DATA,
                       snoop_cycles[trial], answer_cycles[trial]);
    ecc_victim_read(0, 18, L_RD_SHARED);
    ecc_victim_read(1, 19, L_RD_OWN);
    reg_write(VICTIM_CTRL, 32'h1);
    reg_write(REG_ECC_CLEAR, 32'h1);
  endtask

  // Two victims of one set are out, and the lookup of the second writes its way EVICT with a two-bit
  // error, so the filter no longer shows that line. A snoop to the second victim then misses beside the
  // bad way and joins a victim's entry. Whichever victim is resolved first, the snoop must wait until
  // the L2 has answered the second victim's BINV (and, dirty, until its WB has left) and is answered
  // RSP_I, and the L2 must see nothing of that line before it has answered the BINV. The L2 holds both
  // answers and then gives them gap cycles apart in the order asked for.
  task automatic ecc_two_victims(input int bank, input int set, input bit first_dirty, input bit second_dirty,
                                 input logic [3:0] opcode, input bit second_first);
    localparam int GAP = 300;
    line_addr_t set_lines[$];
    line_addr_t displacing[2];
    line_addr_t victim[2];
    bit dirty[2] = '{first_dirty, second_dirty};
    bit known;
    int unsigned binvs;
    real deadline;
    string answer;
    string snoop_name = (opcode == H_SNP_INV) ? "SNP_INV" : "SNP_DATA";
    for (int way = 0; way < FILTER_WAYS; way++)
      set_lines.push_back(fresh_line(bank, set));
    make_lines(set_lines, L2_E);
    drain(5000.0);
    repeat (64) @(posedge clk);
    reg_write(REG_ECC_CLEAR, 32'h1);
    settings.hold_l2_answers = 1;

    // each RD_OWN takes a victim; the L2 port waits until the bench has seen which
    for (int v = 0; v < 2; v++) begin
      displacing[v] = fresh_line(bank, set);
      settings.hold_l2_ready = 1;
      if (v == 1)
        reg_write(REG_ECC_INJECT, {29'd0, 1'(bank), 2'b11});
      binvs = u_l2.binvs_received;
      u_l2.request(L_RD_OWN, displacing[v]);
      deadline = $realtime + 2000.0;
      while (!(l2_tx_valid === 1'b1 && hdr_opcode(l2_tx_hdr) == F_BINV) && $realtime < deadline)
        @(negedge clk);
      victim[v] = hdr_addr(l2_tx_hdr);
      known = 0;
      foreach (set_lines[i])
        known |= (set_lines[i] == victim[v]);
      if (!(l2_tx_valid === 1'b1 && hdr_opcode(l2_tx_hdr) == F_BINV) || !known || (v == 1 && victim[1] == victim[0]))
        bench_error($sformatf("ecc: RD_OWN %0d into the full bank %0d set %0d offered no BINV of a new line of the set",
                              v, bank, set));
      if (dirty[v])
        u_l2.write(victim[v]);
      if (v == 1)
        watch_line(victim[1], 1, dirty[1] ? "dirty victim" : "clean victim");
      settings.hold_l2_ready = 0;
      while (u_l2.binvs_received == binvs && $realtime < deadline)
        @(posedge clk);
    end

    // the snoop passes the filter while both BINVs are unanswered
    u_host.snoop(victim[1], opcode);
    deadline = $realtime + 1000.0;
    while (!u_host.snoop_out(victim[1]) && $realtime < deadline)
      @(posedge clk);
    repeat (40) @(posedge clk);
    if (watch_answer_cycle != 0)
      bench_error($sformatf("ecc: snoop to victim 0x%012h answered while both BINVs of its set were unanswered",
                            victim[1]));
    u_l2.order_answers(victim[second_first ? 1 : 0], victim[second_first ? 0 : 1], GAP);
    settings.hold_l2_answers = 0;

    wait_snoop_done(victim[1], 5000.0);
    wait_settled(displacing[0], 5000.0);
    wait_settled(displacing[1], 5000.0);
    drain(10000.0);
    watch_on = 0;
    expect_bad_victim_way(bank, set);
    if (watch_ack_cycle == 0 || watch_answer_cycle == 0)
      bench_error($sformatf("ecc: snoop to victim 0x%012h or the BINV of it never answered", victim[1]));
    if (dirty[1] && (watch_wb_cycle == 0 || watch_answer_cycle < watch_wb_cycle))
      bench_error($sformatf("ecc: snoop to dirty victim 0x%012h answered before its WB left", victim[1]));
    answer = (watch_answer_cycle == 0) ? "never answered"
             : $sformatf("answered %0d cycles after the L2 answered its BINV", longint'(watch_answer_cycle)
                         - longint'(watch_ack_cycle));
    bench_note($sformatf("ecc: two victims in bank %0d set %0d (%s, then %s and hidden), %s to the second, %s resolved first: %s, %s",
                         bank, set, dirty[0] ? "dirty" : "clean", dirty[1] ? "dirty" : "clean", snoop_name,
                         second_first ? "second" : "first",
                         (watch_forward == 0) ? "not forwarded" : (watch_forward == 1) ? "forwarded before the BINV"
                         : "forwarded after the BINV", answer));
  endtask

  // Every mix of snoop, second victim clean or dirty and order of resolution, each in a set of its own.
  // The final revision runs them with VICTIM_CTRL[0] = 0, which the base ignores.
  task automatic ecc_two_victims_cases();
    localparam logic [11:0] VICTIM_CONTROL = 12'h024;
    reg_write(VICTIM_CONTROL, 32'h0);
    for (int trial = 0; trial < 8; trial++)
      ecc_two_victims(trial % 2, 170 + trial, trial % 3 != 1, (trial / 2) % 2 != 0,
                      ((trial / 4) % 2 != 0) ? H_SNP_DATA : H_SNP_INV, trial % 2 != 0);
    reg_write(VICTIM_CONTROL, 32'h1);
    reg_write(REG_ECC_CLEAR, 32'h1);
  endtask

  // Eight reads fill one set with ways that hold two-bit errors. A ninth read into the set must still
  // be answered and its credit returned.
  task automatic ecc_all_ways_bad();
    localparam real ANSWER_NS = 2000.0;
    localparam int BANK = 1;
    localparam int SET = 200;
    line_addr_t addr;
    real deadline;
    int unsigned forwards;
    for (int way = 0; way < FILTER_WAYS; way++)
      plant_bad_way(fresh_line(BANK, SET), L_RD_SHARED);
    drain(5000.0);

    addr = fresh_line(BANK, SET);
    deadline = $realtime + ANSWER_NS;
    u_l2.request(L_RD_SHARED, addr);
    while ((u_l2.state_of(addr) == L2_I || u_l2.pending(addr) || u_l2.credits != settings.tracker_entries)
           && $realtime < deadline)
      @(posedge clk);
    if (u_l2.state_of(addr) == L2_I || u_l2.pending(addr)) begin
      bench_error($sformatf("RD_SHARED of line 0x%012h into bank %0d set %0d, whose eight ways all hold two-bit errors, got no fill within %.0f ns",
                            addr, BANK, SET, ANSWER_NS));
      return;
    end
    if (u_l2.credits != settings.tracker_entries)
      bench_error($sformatf("the credit of RD_SHARED of line 0x%012h into a set of eight bad ways was not back within %.0f ns",
                            addr, ANSWER_NS));

    // the L2 holds the line, and a snoop to a set with bad ways is forwarded
    forwards = ref_model.counts.snoops_forwarded;
    u_host.snoop(addr, H_SNP_INV);
    wait_snoop_done(addr, 3000.0);
    if (ref_model.counts.snoops_forwarded != forwards + 1)
      bench_error($sformatf("SNP_INV to line 0x%012h, filled into a set of eight bad ways, was not forwarded", addr));
    drain(10000.0);
    bench_note("ecc: read into a set of eight bad ways done");
  endtask

  // Eight reads into one set each leave their reserved way with a two-bit error, and the host holds
  // their answers. A ninth read into the set goes to the host without a way and completes first. The
  // installs of the eight that follow must leave the bad ways as they are, so that snoops to the ninth
  // line, which the L2 holds, are still forwarded.
  task automatic ecc_bad_before_install();
    localparam int BANK = 0;
    localparam int SET = 180;
    localparam real HELD_NS = 3000.0;
    logic [31:0] value;
    line_addr_t reads[$];
    line_addr_t addr;
    real deadline;
    real saved_latency = settings.host_latency_ns;
    int unsigned forwards;
    int unsigned answered;
    int held;
    drain(5000.0);
    repeat (64) @(posedge clk);

    // each reservation write takes its own injection, armed before the read is sent
    settings.host_latency_ns = HELD_NS;
    for (int way = 0; way < FILTER_WAYS; way++) begin
      reads.push_back(fresh_line(BANK, SET));
      reg_write(REG_ECC_INJECT, {29'd0, 1'(BANK), 2'b11});
      repeat (8) @(posedge clk);
      u_l2.request(L_RD_SHARED, reads[way]);
      deadline = $realtime + 2000.0;
      while (!u_host.read_out_for(reads[way]) && $realtime < deadline)
        @(negedge clk);
      reg_read(REG_ECC_INJECT, value);
      if (value[0] != 1'b0)
        bench_error($sformatf("ECC_INJECT still armed after the lookup of read %0d into bank %0d set %0d", way,
                              BANK, SET));
    end

    // the ninth read finds eight bad ways while the eight answers are still held
    settings.host_latency_ns = saved_latency;
    addr = fresh_line(BANK, SET);
    u_l2.request(L_RD_SHARED, addr);
    deadline = $realtime + 2000.0;
    while (!u_host.read_out_for(addr) && $realtime < deadline)
      @(negedge clk);
    held = 0;
    foreach (reads[way])
      held += u_host.read_out_for(reads[way]);
    if (!u_host.read_out_for(addr) || held != FILTER_WAYS)
      bench_error($sformatf("read into bank %0d set %0d of eight bad ways: at the host %0d, with %0d of the eight held reads",
                            BANK, SET, u_host.read_out_for(addr), held));
    wait_settled(addr, 5000.0);
    foreach (reads[way])
      wait_settled(reads[way], 2.0 * HELD_NS);

    // the L2 holds the ninth line, and every snoop to it goes to the L2
    forwards = ref_model.counts.snoops_forwarded;
    answered = ref_model.counts.snoops_answered;
    u_host.snoop(addr, H_SNP_DATA);
    wait_snoop_done(addr, 3000.0);
    if (ref_model.counts.snoops_forwarded != forwards + 1 || ref_model.counts.snoops_answered != answered)
      bench_error($sformatf("SNP_DATA to line 0x%012h, read while its set held eight bad ways and installed ahead of their own reads, was answered from the filter",
                            addr));
    u_host.snoop(addr, H_SNP_INV);
    wait_snoop_done(addr, 3000.0);
    if (ref_model.counts.snoops_forwarded != forwards + 2 || ref_model.counts.snoops_answered != answered)
      bench_error($sformatf("SNP_INV to line 0x%012h, read while its set held eight bad ways and installed ahead of their own reads, was answered from the filter",
                            addr));
    drain(10000.0);
    bench_note("ecc: installs into a set of eight bad ways behind a read without a way done");
  endtask

  // A one-bit error in way 0 of a set: the line there is owned, and a SNP_DATA writes it back shared
  // with the injection. Way 1 holds a second owned line, so the word stays in use.
  task automatic plant_corrected_way(input int bank, input int set, output line_addr_t lines[2]);
    logic [31:0] value;
    foreach (lines[i]) begin
      lines[i] = fresh_line(bank, set);
      make_owned(lines[i], 0);
    end
    drain(5000.0);
    reg_write(REG_ECC_INJECT, {29'd0, 1'(bank), 2'b01});
    u_host.snoop(lines[0], H_SNP_DATA);
    wait_snoop_done(lines[0], 3000.0);
    drain(5000.0);
    reg_read(REG_ECC_INJECT, value);
    if (value[0] != 1'b0)
      bench_error($sformatf("ECC_INJECT still armed after the SNP_DATA that plants a one-bit error in bank %0d set %0d",
                            bank, set));
  endtask

  task automatic clear_ecc_counts();
    reg_write(REG_CNT_CLEAR, 32'h1 << EV_ECC_CORRECTED | 32'h1 << EV_ECC_UNCORRECTABLE);
    reg_write(REG_ECC_CLEAR, 32'h1);
    repeat (8) @(posedge clk);
  endtask

  // An entry can return its L2 credit before its install reaches the array, so idle does not mean
  // the install was counted. Read again until the count is reached, for at most 400 cycles.
  task automatic expect_corrected(input string what, input int unsigned expected);
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    real deadline = $realtime + 400 * period_ns;
    forever begin
      reg_read(REG_CNT + 12'(4 * EV_ECC_CORRECTED), corrected);
      reg_read(REG_CNT + 12'(4 * EV_ECC_UNCORRECTABLE), uncorrectable);
      if (corrected >= expected || uncorrectable != 0 || $realtime > deadline)
        break;
      repeat (4) @(posedge clk);
    end
    if (corrected != expected || uncorrectable != 0)
      bench_error($sformatf("%s: CNT[12], CNT[13] read %0d, %0d, expected %0d, 0", what, corrected, uncorrectable,
                            expected));
  endtask

  // A one-bit error counts at every access of its set until a write to its own word. Way 2 is in
  // another word, so its reservation and install leave the error, and each finds it.
  task automatic ecc_corrected_until_write();
    localparam int BANK = 1;
    localparam int SET = 182;
    logic [31:0] value;
    line_addr_t lines[2];
    line_addr_t addr;
    plant_corrected_way(BANK, SET, lines);
    clear_ecc_counts();

    make_shared(fresh_line(BANK, SET));
    drain(5000.0);
    expect_corrected("read into way 2 beside a one-bit error in way 0", 2);
    reg_read(REG_ECC_LOG, value);
    if (value[2:0] != {1'(BANK), 2'b01} || value[10:3] != 8'(SET) || value[13:11] != 3'd0)
      bench_error($sformatf("ECC_LOG reads 0x%08h after a one-bit error in way 0 of bank %0d set %0d", value, BANK,
                            SET));

    for (int i = 1; i <= 2; i++) begin
      addr = fresh_line(BANK, SET);
      u_host.snoop(addr, H_SNP_INV);
      wait_snoop_done(addr, 3000.0);
      expect_corrected($sformatf("snoop miss %0d after the write to way 2", i), 2 + i);
    end

    // an SNP_INV of way 1 writes the word back, with way 0 corrected
    u_host.snoop(lines[1], H_SNP_INV);
    wait_snoop_done(lines[1], 3000.0);
    drain(5000.0);
    expect_corrected("SNP_INV of way 1, the error's own word", 5);
    for (int i = 1; i <= 2; i++) begin
      addr = fresh_line(BANK, SET);
      u_host.snoop(addr, H_SNP_DATA);
      wait_snoop_done(addr, 3000.0);
      expect_corrected($sformatf("snoop miss %0d after the write to way 0's word", i), 5);
    end
    drain(5000.0);
    bench_note("ecc: one-bit error counted at each access until its word was written");
  endtask

  // A snoop miss in one bank and a read's lookup in the other, each in a set with a one-bit error, at
  // a range of offsets. Counter 12 counts one cycle where both find their error together and two
  // otherwise. ECC_LOG shows which bank found its error first, so the count of one must fall exactly
  // between the offsets where the lookup's bank came first and those where the snoop's did.
  task automatic ecc_corrected_both_banks();
    localparam int SNOOP_BANK = 1;
    localparam int LOOKUP_BANK = 0;
    localparam int FIRST = -6;
    localparam int TRIALS = 12;
    localparam int READS_PER_SET = FILTER_WAYS - 2;
    logic [31:0] corrected[TRIALS];
    logic [31:0] uncorrectable[TRIALS];
    logic [31:0] log_value[TRIALS];
    line_addr_t lines[2];
    line_addr_t snoop_addr;
    line_addr_t read_addr;
    int lookup_set;
    int offset;
    int together;
    int count_one;
    real saved_latency = settings.host_latency_ns;
    plant_corrected_way(SNOOP_BANK, 181, lines);

    for (int trial = 0; trial < TRIALS; trial++) begin
      if (trial % READS_PER_SET == 0) begin
        lookup_set = 181 + trial / READS_PER_SET;
        plant_corrected_way(LOOKUP_BANK, lookup_set, lines);
      end
      snoop_addr = fresh_line(SNOOP_BANK, 181);
      read_addr = fresh_line(LOOKUP_BANK, lookup_set);
      offset = FIRST + trial;
      settings.host_latency_ns = 1000.0;
      clear_ecc_counts();

      // the read is sent offset cycles after the snoop
      @(posedge clk);
      if (offset < 0) begin
        u_l2.request(L_RD_SHARED, read_addr);
        repeat (-offset) @(posedge clk);
        u_host.snoop(snoop_addr, H_SNP_DATA);
      end else begin
        u_host.snoop(snoop_addr, H_SNP_DATA);
        repeat (offset) @(posedge clk);
        u_l2.request(L_RD_SHARED, read_addr);
      end
      wait_snoop_done(snoop_addr, 3000.0);
      while (!u_host.read_out_for(read_addr))
        @(posedge clk);
      repeat (16) @(posedge clk);
      reg_read(REG_CNT + 12'(4 * EV_ECC_CORRECTED), corrected[trial]);
      reg_read(REG_CNT + 12'(4 * EV_ECC_UNCORRECTABLE), uncorrectable[trial]);
      reg_read(REG_ECC_LOG, log_value[trial]);
      settings.host_latency_ns = saved_latency;
      wait_settled(read_addr, 5000.0);
      drain(5000.0);
      if ($test$plusargs("trace"))
        bench_note($sformatf("ecc: read %0d cycles after the snoop, CNT[12] %0d, ECC_LOG 0x%08h", offset,
                             corrected[trial], log_value[trial]));
    end

    together = -1;
    count_one = 0;
    for (int trial = 0; trial < TRIALS; trial++)
      if (corrected[trial] == 1) begin
        together = trial;
        count_one++;
      end
    if (count_one != 1)
      bench_error($sformatf("CNT[12] read 1 at %0d of %0d offsets between a snoop and a lookup in the two banks, expected exactly one",
                            count_one, TRIALS));
    for (int trial = 0; trial < TRIALS; trial++) begin
      offset = FIRST + trial;
      if (uncorrectable[trial] != 0 || log_value[trial][1:0] != 2'b01)
        bench_error($sformatf("read %0d cycles after the snoop: CNT[13] %0d, ECC_LOG 0x%08h, expected 0 and a corrected error",
                              offset, uncorrectable[trial], log_value[trial]));
      else if (trial != together && corrected[trial] != 2)
        bench_error($sformatf("read %0d cycles after the snoop: CNT[12] reads %0d for two errors found in different cycles",
                              offset, corrected[trial]));
      else if (together >= 0 && trial < together && log_value[trial][2] != 1'(LOOKUP_BANK))
        bench_error($sformatf("read %0d cycles after the snoop, earlier than the offset counted once: ECC_LOG names bank %0d",
                              offset, log_value[trial][2]));
      else if (together >= 0 && trial > together && log_value[trial][2] != 1'(SNOOP_BANK))
        bench_error($sformatf("read %0d cycles after the snoop, later than the offset counted once: ECC_LOG names bank %0d",
                              offset, log_value[trial][2]));
    end
    if (count_one == 1 && (together == 0 || together == TRIALS - 1))
      bench_error("the offset counted once is at the end of the range, so neither side of it was seen");
    bench_note($sformatf("ecc: snoop and lookup found one-bit errors in both banks in one cycle with the read %0d cycles after the snoop",
                         FIRST + together));
  endtask

  // event counters against the messages that the ports saw since ref_model.counts was cleared
  task automatic compare_counters(input string phase, output logic [31:0] counters[EVENTS]);
    logic [31:0] expected[EVENTS];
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
          && counters[k] != expected[k])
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
    logic [31:0] counters[EVENTS];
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

  // unexpected host messages for counter 15
  typedef struct {
    logic [1:0] vc;
    logic [3:0] opcode;
    int tag;
    string name;
  } unexpected_t;

  function automatic unexpected_t unexpected_message(logic [1:0] vc, logic [3:0] opcode, int tag, string name);
    unexpected_t message;
    message.vc = vc;
    message.opcode = opcode;
    message.tag = tag;
    message.name = name;
    return message;
  endfunction

  // Every ordered pair of unexpected messages, sent from idle in consecutive cycles, counts two in
  // counter 15. Link ingress and the write-back slots find their kinds a cycle apart, so a pair of
  // different kinds can reach the counters in one cycle.
  task automatic registers_proto_pairs();
    unexpected_t messages[$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    int edges;
    int sent[$];
    int misses = 0;
    messages.push_back(unexpected_message(VC_RSP, H_WB_ACK, 130, "WB_ACK 130 (slot 2 idle)"));
    messages.push_back(unexpected_message(VC_RSP, H_WB_ACK, 8, "WB_ACK 8"));
    messages.push_back(unexpected_message(VC_REQ, G_RD_SHARED, 0, "REQ header"));
    messages.push_back(unexpected_message(VC_RSP, H_GO_E, 100, "GO_E 100"));
    messages.push_back(unexpected_message(VC_DAT, H_DATA_E, 100, "DATA_E 100"));
    messages.push_back(unexpected_message(VC_SNP, 4'd9, 0, "opcode 9 on SNP"));
    messages.push_back(unexpected_message(VC_RSP, 4'd10, 0, "opcode 10 on RSP"));
    messages.push_back(unexpected_message(VC_DAT, 4'd11, 0, "opcode 11 on DAT"));
    drain(5000.0);
    foreach (messages[first])
      foreach (messages[second]) begin
        reg_read(REG_CNT + 12'(4 * EV_PROTO_ERROR), count_before);
        u_host.inject(messages[first].vc, messages[first].opcode, messages[first].tag);
        u_host.inject(messages[second].vc, messages[second].opcode, messages[second].tag);
        sent.delete();
        for (edges = 0; edges < 16; edges++) begin
          @(negedge clk);
          if (lnk_rx_hdr_valid)
            sent.push_back(edges);
        end
        if (sent.size() != 2 || sent[1] != sent[0] + 1)
          bench_error($sformatf("proto_pairs: %s then %s did not go in consecutive cycles", messages[first].name,
                                messages[second].name));
        reg_read(REG_CNT + 12'(4 * EV_PROTO_ERROR), count_after);
        if (count_after - count_before != 2) begin
          misses++;
          bench_error($sformatf("proto_pairs: %s then %s in consecutive cycles counted %0d in CNT[%0d], expected 2",
                                messages[first].name, messages[second].name, count_after - count_before,
                                EV_PROTO_ERROR));
        end
      end
    drain(5000.0);
    bench_note($sformatf("registers: %0d of %0d ordered pairs of unexpected messages counted 2",
                         messages.size() * messages.size() - misses, messages.size() * messages.size()));
  endtask

  // registers and event counters against the messages seen at the ports
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] counters[EVENTS];
    logic [31:0] frozen[EVENTS];
    bit okay;
    line_addr_t addr;
    line_addr_t conflict_lines[$];
    logic [11:0] empty[4] = '{12'h020, 12'h03C, 12'h080, 12'hFFC};
    test_pins_in_reset = 1;
    start_gateway(0);
    test_pins_in_reset = 0;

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
    reg_write(REG_CNT_CLEAR, 32'hFFFF);
    make_shared(fresh_line(0, 240));
    drain(5000.0);
    read_counters(counters);
    if (counters[EV_SET_CONFLICT] != 1 || counters[EV_BINV] != 1)
      bench_error($sformatf("one read into a full set counted %0d set conflicts and %0d back-invalidates",
                            counters[EV_SET_CONFLICT], counters[EV_BINV]));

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
    reg_write(REG_CNT_CLEAR, 32'hFFFF);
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
    u_host.inject(VC_RSP, H_WB_ACK, 130);
    u_host.inject(VC_RSP, H_WB_ACK, 136);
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

    registers_proto_pairs();
    registers_scan_mode();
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

    // rst_n at its minimum length with every table full, early credits out and requests waiting in the
    // fabric ingress, in several cycles of the fill burst
    quiet();
    drain(20000.0);
    for (int round = 0; round < 3; round++) begin
      fill_tables(3.0 * period_ns * (round * round));
      main_reset(rst_min_ns, 0);
      wait_ready(3000.0);
      settings.host_latency_ns = 400.0;
      repeat (4) @(posedge clk);
      start_traffic(256, -1, 20);
      settings.l2_evict_percent = 30;
      wait_ns(1500.0);
      drain(20000.0);
      settings.l2_evict_percent = 10;
      bench_note($sformatf("reset_main: rst_n with full tables, round %0d, done", round));
    end
  endtask

  // hresetn alone in mid-traffic and in every cycle of a transfer; rst_n in every cycle of a transfer
  task automatic run_reset_ahb();
    logic [31:0] counts_before[EVENTS];
    logic [31:0] counts_after[EVENTS];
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
    if (!(test_name inside {"workload", "latency", "collide", "evict", "blocked", "credits", "flood", "ecc", "registers",
                            "reset_main", "reset_ahb", "reset_skew"})) begin
      bench_error($sformatf("no run named %s", test_name));
      finish_run();
    end
    setup_done = 1;
  end

  // Each run has a process of its own, so that the simulator builds twelve
  // smaller routines instead of one that holds every run's inlined tasks.
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "collide") begin
      run_collide();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "evict") begin
      run_evict();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "blocked") begin
      run_blocked();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "credits") begin
      run_credits();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "flood") begin
      run_flood();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "ecc") begin
      run_ecc();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_main") begin
      run_reset_main();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_ahb") begin
      run_reset_ahb();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_skew") begin
      run_reset_skew();
      finish_run();
    end
  end

  // watchdog and error limit
  initial begin
    #(run_limit_ns);
    bench_error($sformatf("watchdog: run %s still going after %.0f ns", test_name, run_limit_ns));
    end_bench();
  end

  always @(negedge clk)
    if (error_count >= error_limit) begin
      bench_note("error limit reached");
      end_bench();
    end
endmodule
