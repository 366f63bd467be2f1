// DCOH host snoop gateway top level
module dcoh
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 50
) (
  input  logic               clk,
  input  logic               rst_n,

  // host link, host to gateway
  input  logic               lnk_rx_hdr_valid,
  input  logic [1:0]         lnk_rx_hdr_vc,
  input  logic [HDR_W-1:0]   lnk_rx_hdr,
  input  logic               lnk_rx_data_valid,
  input  logic [LINE_W-1:0]  lnk_rx_data,
  output logic               lnk_rx_credit_snp,
  output logic               lnk_rx_credit_rsp,
  output logic               lnk_rx_credit_dat,

  // host link, gateway to host
  output logic               lnk_tx_hdr_valid,
  output logic [1:0]         lnk_tx_hdr_vc,
  output logic [HDR_W-1:0]   lnk_tx_hdr,
  output logic               lnk_tx_data_valid,
  output logic [LINE_W-1:0]  lnk_tx_data,
  input  logic               lnk_tx_credit_req,
  input  logic               lnk_tx_credit_rsp,
  input  logic               lnk_tx_credit_dat,

  // L2 fabric, L2 to gateway
  input  logic               l2_rx_valid,
  output logic               l2_rx_ready,
  input  logic [HDR_W-1:0]   l2_rx_hdr,
  input  logic [LINE_W-1:0]  l2_rx_data,

  // L2 fabric, gateway to L2
  output logic               l2_tx_valid,
  input  logic               l2_tx_ready,
  output logic [HDR_W-1:0]   l2_tx_hdr,
  output logic [LINE_W-1:0]  l2_tx_data,
  output logic               l2_req_credit,

  // AHB-Lite configuration slave
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               hsel,
  input  logic [11:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic [31:0]        hwdata,
  input  logic               hready,
  output logic               hreadyout,
  output logic [31:0]        hrdata,
  output logic               hresp,

  // test
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out
);

  localparam int ENTRY_W = $clog2(TRACKER_ENTRIES);
  localparam int BLOCKED_ENTRIES = TRACKER_ENTRIES / 2;

  // resets
  logic rst_sync_n;
  logic hrst_sync_n;

  dcoh_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  dcoh_reset_sync u_hrst_sync (
    .clk       (hclk),
    .rst_n     (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (hrst_sync_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // filter sweep
  logic sweep_done;

  // snoops from the link
  logic                 snp_valid;
  logic                 snp_ready;
  logic [3:0]           snp_opcode;
  logic [TAG_W-1:0]     snp_tag;
  logic [ADDR_W-1:0]    snp_addr;
  logic                 snp_arrived;

  // host answers to requests
  logic                 hrsp_valid;
  logic [3:0]           hrsp_opcode;
  logic [ENTRY_W-1:0]   hrsp_entry;
  logic                 wback_ack_valid;
  logic [TAG_W-1:0]     wback_ack_tag;

  // requests and writebacks to the host
  logic                 treq_valid;
  logic                 treq_ready;
  logic                 treq_credit;
  logic [3:0]           treq_opcode;
  logic [TAG_W-1:0]     treq_tag;
  logic [ADDR_W-1:0]    treq_addr;
  logic [RSP_LINE_W-1:0] treq_line;
  logic                 wb_sent_valid;
  logic [WRITEBACK_SLOT_W-1:0] wb_sent_slot;

  // snoop answers to the host
  logic                 srsp_valid;
  logic [3:0]           srsp_opcode;
  logic [TAG_W-1:0]     srsp_tag;
  logic [ADDR_W-1:0]    srsp_addr;
  logic [RSP_LINE_W-1:0] srsp_line;
  logic                 rsp_slot_free;

  // L2 requests
  logic                 lreq_valid;
  logic                 lreq_take;
  logic [3:0]           lreq_opcode;
  logic [TAG_W-1:0]     lreq_tag;
  logic [ADDR_W-1:0]    lreq_addr;
  logic                 lreq_dirty;

  // L2 answers to forwarded snoops and back-invalidates
  logic                 fsnp_rsp_valid;
  logic [RSP_LINE_W-1:0] fsnp_rsp_line;
  logic                 fsnp_rsp_dirty;
  logic                 fsnp_rsp_shared;
  logic                 binv_ack_valid;
  logic [RSP_LINE_W-1:0] binv_ack_line;
  logic                 binv_ack_dirty;

  // fills and grants to the L2
  logic                 fill_valid;
  logic                 fill_ready;
  logic [3:0]           fill_opcode;
  logic [TAG_W-1:0]     fill_tag;
  logic [ENTRY_W-1:0]   fill_entry;
  logic                 fill_done;
  logic [ENTRY_W-1:0]   fill_done_entry;

  // back-invalidates to the L2
  logic                 binv_valid;
  logic                 binv_ready;
  logic [RSP_LINE_W-1:0] binv_line;
  logic [ADDR_W-1:0]    binv_addr;

  // forwarded snoops to the L2
  logic                 fsnp_valid;
  logic                 fsnp_ready;
  logic [3:0]           fsnp_opcode;
  logic [RSP_LINE_W-1:0] fsnp_line;
  logic [ADDR_W-1:0]    fsnp_addr;

  // request credit return
  logic [1:0]           credit_return;

  // fill buffer ports
  logic                 fill_buf_wen;
  logic [ENTRY_W-1:0]   fill_buf_waddr;
  logic [LINE_W-1:0]    fill_buf_wdata;
  logic                 fill_buf_ren;
  logic [ENTRY_W-1:0]   fill_buf_raddr;
  logic [LINE_W-1:0]    fill_buf_rdata;

  // snoop-response buffer ports
  logic                 rsp_buf_wen;
  logic [RSP_LINE_W-1:0] rsp_buf_waddr;
  logic [LINE_W-1:0]    rsp_buf_wdata;
  logic                 rsp_buf_ren;
  logic [RSP_LINE_W-1:0] rsp_buf_raddr;
  logic [LINE_W-1:0]    rsp_buf_rdata;

  // snoop-response line allocator
  logic                 snp_line_req;
  logic                 snp_line_gnt;
  logic [RSP_LINE_W-1:0] snp_line;
  logic                 trk_line_req;
  logic                 trk_line_gnt;
  logic [RSP_LINE_W-1:0] trk_line;
  logic                 tx_line_free;
  logic [RSP_LINE_W-1:0] tx_line_free_index;
  logic                 snp_line_free;
  logic [RSP_LINE_W-1:0] snp_line_free_index;
  logic                 trk_line_free;
  logic [RSP_LINE_W-1:0] trk_line_free_index;
  logic [RSP_LINE_W:0]  rsp_lines_free;

  // registers and events
  logic [EVENTS-1:0]    core_events;
  logic [EVENTS-1:0]    edge_events;
  logic                 ecc_log_valid;
  logic                 ecc_log_uncorrectable;
  logic                 ecc_log_bank;
  logic [7:0]           ecc_log_set;
  logic [2:0]           ecc_log_way;
  logic                 ecc_inject_armed;
  logic                 ecc_inject_double;
  logic                 ecc_inject_bank;
  logic                 ecc_inject_done;

  // link ingress
  dcoh_link_rx #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_link_rx (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .sweep_done        (sweep_done),
    .lnk_rx_hdr_valid  (lnk_rx_hdr_valid),
    .lnk_rx_hdr_vc     (lnk_rx_hdr_vc),
    .lnk_rx_hdr        (lnk_rx_hdr),
    .lnk_rx_data_valid (lnk_rx_data_valid),
    .lnk_rx_data       (lnk_rx_data),
    .lnk_rx_credit_snp (lnk_rx_credit_snp),
    .lnk_rx_credit_rsp (lnk_rx_credit_rsp),
    .lnk_rx_credit_dat (lnk_rx_credit_dat),
    .snp_valid         (snp_valid),
    .snp_ready         (snp_ready),
    .snp_opcode        (snp_opcode),
    .snp_tag           (snp_tag),
    .snp_addr          (snp_addr),
    .snp_arrived       (snp_arrived),
    .hrsp_valid        (hrsp_valid),
    .hrsp_opcode       (hrsp_opcode),
    .hrsp_entry        (hrsp_entry),
    .wback_ack_valid   (wback_ack_valid),
    .wback_ack_tag     (wback_ack_tag),
    .fill_buf_wen      (fill_buf_wen),
    .fill_buf_waddr    (fill_buf_waddr),
    .fill_buf_wdata    (fill_buf_wdata),
    .proto_error       (edge_events[EV_PROTO_ERROR])
  );

  // link egress
  dcoh_link_tx u_link_tx (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .lnk_tx_hdr_valid  (lnk_tx_hdr_valid),
    .lnk_tx_hdr_vc     (lnk_tx_hdr_vc),
    .lnk_tx_hdr        (lnk_tx_hdr),
    .lnk_tx_data_valid (lnk_tx_data_valid),
    .lnk_tx_data       (lnk_tx_data),
    .lnk_tx_credit_req (lnk_tx_credit_req),
    .lnk_tx_credit_rsp (lnk_tx_credit_rsp),
    .lnk_tx_credit_dat (lnk_tx_credit_dat),
    .treq_valid        (treq_valid),
    .treq_ready        (treq_ready),
    .treq_credit       (treq_credit),
    .treq_opcode       (treq_opcode),
    .treq_tag          (treq_tag),
    .treq_addr         (treq_addr),
    .treq_line         (treq_line),
    .wb_sent_valid     (wb_sent_valid),
    .wb_sent_slot      (wb_sent_slot),
    .srsp_valid        (srsp_valid),
    .srsp_opcode       (srsp_opcode),
    .srsp_tag          (srsp_tag),
    .srsp_addr         (srsp_addr),
    .srsp_line         (srsp_line),
    .rsp_slot_free     (rsp_slot_free),
    .rsp_buf_ren       (rsp_buf_ren),
    .rsp_buf_raddr     (rsp_buf_raddr),
    .rsp_buf_rdata     (rsp_buf_rdata),
    .line_free         (tx_line_free),
    .line_free_index   (tx_line_free_index)
  );

  // fabric ingress
  dcoh_l2_rx u_l2_rx (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .sweep_done      (sweep_done),
    .l2_rx_valid     (l2_rx_valid),
    .l2_rx_ready     (l2_rx_ready),
    .l2_rx_hdr       (l2_rx_hdr),
    .l2_rx_data      (l2_rx_data),
    .lreq_valid      (lreq_valid),
    .lreq_take       (lreq_take),
    .lreq_opcode     (lreq_opcode),
    .lreq_tag        (lreq_tag),
    .lreq_addr       (lreq_addr),
    .lreq_dirty      (lreq_dirty),
    .fsnp_rsp_valid  (fsnp_rsp_valid),
    .fsnp_rsp_line   (fsnp_rsp_line),
    .fsnp_rsp_dirty  (fsnp_rsp_dirty),
    .fsnp_rsp_shared (fsnp_rsp_shared),
    .binv_ack_valid  (binv_ack_valid),
    .binv_ack_line   (binv_ack_line),
    .binv_ack_dirty  (binv_ack_dirty),
    .rsp_buf_wen     (rsp_buf_wen),
    .rsp_buf_waddr   (rsp_buf_waddr),
    .rsp_buf_wdata   (rsp_buf_wdata)
  );

  // fabric egress
  dcoh_l2_tx #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_l2_tx (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .sweep_done     (sweep_done),
    .l2_tx_valid    (l2_tx_valid),
    .l2_tx_ready    (l2_tx_ready),
    .l2_tx_hdr      (l2_tx_hdr),
    .l2_tx_data     (l2_tx_data),
    .l2_req_credit  (l2_req_credit),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_opcode    (fill_opcode),
    .fill_tag       (fill_tag),
    .fill_entry     (fill_entry),
    .fill_done      (fill_done),
    .fill_done_entry (fill_done_entry),
    .binv_valid     (binv_valid),
    .binv_ready     (binv_ready),
    .binv_line      (binv_line),
    .binv_addr      (binv_addr),
    .fsnp_valid     (fsnp_valid),
    .fsnp_ready     (fsnp_ready),
    .fsnp_opcode    (fsnp_opcode),
    .fsnp_line      (fsnp_line),
    .fsnp_addr      (fsnp_addr),
    .credit_return  (credit_return),
    .fill_buf_ren   (fill_buf_ren),
    .fill_buf_raddr (fill_buf_raddr),
    .fill_buf_rdata (fill_buf_rdata)
  );

  // fill buffer, one line per tracker entry
  // verilator lint_off PINCONNECTEMPTY
  dcoh_line_buffer #(.LINES(TRACKER_ENTRIES), .ALLOCATE(0)) u_fill_buf (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .wen             (fill_buf_wen),
    .waddr           (fill_buf_waddr),
    .wdata           (fill_buf_wdata),
    .ren             (fill_buf_ren),
    .raddr           (fill_buf_raddr),
    .rdata           (fill_buf_rdata),
    .alloc_a_req     (1'b0),
    .alloc_a_gnt     (),
    .alloc_a_line    (),
    .alloc_b_req     (1'b0),
    .alloc_b_gnt     (),
    .alloc_b_line    (),
    .free_a          (1'b0),
    .free_a_line     ('0),
    .free_b          (1'b0),
    .free_b_line     ('0),
    .free_c          (1'b0),
    .free_c_line     ('0),
    .lines_free      ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // snoop-response buffer, lines from a free list
  dcoh_line_buffer #(.LINES(RSP_LINES), .ALLOCATE(1)) u_rsp_buf (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .wen             (rsp_buf_wen),
    .waddr           (rsp_buf_waddr),
    .wdata           (rsp_buf_wdata),
    .ren             (rsp_buf_ren),
    .raddr           (rsp_buf_raddr),
    .rdata           (rsp_buf_rdata),
    .alloc_a_req     (snp_line_req),
    .alloc_a_gnt     (snp_line_gnt),
    .alloc_a_line    (snp_line),
    .alloc_b_req     (trk_line_req),
    .alloc_b_gnt     (trk_line_gnt),
    .alloc_b_line    (trk_line),
    .free_a          (tx_line_free),
    .free_a_line     (tx_line_free_index),
    .free_b          (snp_line_free),
    .free_b_line     (snp_line_free_index),
    .free_c          (trk_line_free),
    .free_c_line     (trk_line_free_index),
    .lines_free      (rsp_lines_free)
  );

  // registers, reached from the AHB port through a handshake crossing
  logic        csr_req;
  logic        csr_write;
  logic [9:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        csr_ack;

  dcoh_ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .hresetn       (hrst_sync_n),
    .hresetn_pin   (hresetn),
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .csr_ack       (csr_ack)
  );

  dcoh_csr #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_csr (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .csr_req               (csr_req),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_rdata             (csr_rdata),
    .csr_ack               (csr_ack),
    .sweep_done            (sweep_done),
    .events                (core_events | edge_events),
    .ecc_log_valid         (ecc_log_valid),
    .ecc_log_uncorrectable (ecc_log_uncorrectable),
    .ecc_log_bank          (ecc_log_bank),
    .ecc_log_set           (ecc_log_set),
    .ecc_log_way           (ecc_log_way),
    .ecc_inject_armed      (ecc_inject_armed),
    .ecc_inject_double     (ecc_inject_double),
    .ecc_inject_bank       (ecc_inject_bank),
    .ecc_inject_done       (ecc_inject_done)
  );

  assign edge_events[EV_PROTO_ERROR-1:0] = '0;

  // core units: dcoh_tracker, dcoh_blocked_queue, dcoh_snoop_ctrl, dcoh_filter
  // (edge-facing nets above; core-internal nets are declared with the instances)
  localparam int SLOT_W = $clog2(BLOCKED_ENTRIES);
  localparam int MATCH_COPIES = 4;

  // S1 slot
  logic                    s1_valid;
  logic                    s1_update;
  logic                    s1_snoop;
  logic                    s1_replay;
  logic [ADDR_W-1:0]       s1_addr;
  logic [MATCH_COPIES-1:0][ADDR_W-1:0] s1_match_addr;
  logic                    s1_snp_inv;
  logic [ENTRY_W-1:0]      s1_entry;
  logic [2:0]              s1_way;
  logic                    s1_claim;
  logic                    s1_exclusive;
  logic [SLOT_W-1:0]       s1_slot;
  logic                    s1_advance;
  logic                    s1_blocked;
  logic                    s1_victim;
  logic [ENTRY_W-1:0]      s1_victim_entry;
  logic [ENTRY_W-1:0]      s1_block_entry;
  logic                    s1_update_pending;

  // installs and claims
  logic                    update_valid;
  logic [ENTRY_W-1:0]      update_entry;
  logic [ADDR_W-1:0]       update_addr;
  logic [2:0]              update_way;
  logic                    update_claim;
  logic                    update_exclusive;
  logic                    update_take;

  // request lookups and their results
  logic                    lookup_valid;
  logic [ENTRY_W-1:0]      lookup_entry;
  logic [ADDR_W-1:0]       lookup_addr;
  logic                    lookup_upgrade;
  logic                    lookup_evict;
  logic                    lookup_take;
  logic                    lres_valid;
  logic [ENTRY_W-1:0]      lres_entry;
  logic                    lres_reserve;
  logic                    lres_shared;
  logic                    lres_conflict;
  logic                    lres_full;
  logic                    lres_wait;
  logic [2:0]              lres_way;
  logic [FILTER_TAG_W-1:0] lres_tag;
  logic [ENTRY_W-1:0]      lres_owner;
  logic                    lres_bad;
  logic                    lookup_hold;

  // snoop results
  logic                    sres_blocked;
  logic                    sres_answer;
  logic                    sres_shared;
  logic                    sres_forward;
  logic                    sres_join;
  logic [ENTRY_W-1:0]      sres_owner;
  logic                    snoop_departed;
  logic                    forward_queued;
  logic                    forward_taken;
  logic [1:0]              answer_counted;
  logic [EGRESS_RSP_SLOTS-1:0] forward_open;
  logic [EGRESS_RSP_SLOTS-1:0][BANK_SET_W-1:0] forward_open_set;
  logic                    forward_answered;

  // blocked-snoop slots and replays
  logic                    slot_valid;
  logic [SLOT_W-1:0]       slot_index;
  logic                    slot_take;
  logic                    slot_free;
  logic [SLOT_W-1:0]       slot_free_index;
  logic                    join_valid;
  logic [ENTRY_W-1:0]      join_entry;
  logic [SLOT_W-1:0]       join_slot;
  logic                    replay_enable;
  logic [ENTRY_W-1:0]      replay_list;
  logic                    replay_pending;
  logic                    replay_busy;
  logic                    replay_valid;
  logic [SLOT_W-1:0]       replay_slot;
  logic [ENTRY_W-1:0]      replay_entry;
  logic                    replay_snp_inv;
  logic [TAG_W-1:0]        replay_tag;
  logic [ADDR_W-1:0]       replay_addr;
  logic                    replay_take;

  logic [EVENTS-1:0]       tracker_events;
  logic [EVENTS-1:0]       snoop_events;
  logic [EVENTS-1:0]       filter_events;

  assign core_events = tracker_events | snoop_events | filter_events;

  dcoh_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES),
    .MATCH_COPIES    (MATCH_COPIES)
  ) u_tracker (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .lreq_valid          (lreq_valid),
    .lreq_take           (lreq_take),
    .lreq_opcode         (lreq_opcode),
    .lreq_tag            (lreq_tag),
    .lreq_addr           (lreq_addr),
    .lreq_dirty          (lreq_dirty),
    .snp_arrived         (snp_arrived),
    .snoop_departed      (snoop_departed),
    .forward_queued      (forward_queued),
    .forward_taken       (forward_taken),
    .answer_counted      (answer_counted),
    .forward_open        (forward_open),
    .forward_open_set    (forward_open_set),
    .forward_answered    (forward_answered),
    .answer_sent         (rsp_slot_free),
    .s1_snoop            (s1_snoop),
    .s1_replay           (s1_replay),
    .s1_entry            (s1_entry),
    .s1_match_addr       (s1_match_addr),
    .s1_advance          (s1_advance),
    .s1_blocked          (s1_blocked),
    .s1_block_entry      (s1_block_entry),
    .s1_victim           (s1_victim),
    .s1_victim_entry     (s1_victim_entry),
    .lookup_valid        (lookup_valid),
    .lookup_entry        (lookup_entry),
    .lookup_addr         (lookup_addr),
    .lookup_upgrade      (lookup_upgrade),
    .lookup_evict        (lookup_evict),
    .lookup_take         (lookup_take),
    .lres_valid          (lres_valid),
    .lres_entry          (lres_entry),
    .lres_reserve        (lres_reserve),
    .lres_shared         (lres_shared),
    .lres_conflict       (lres_conflict),
    .lres_full           (lres_full),
    .lres_wait           (lres_wait),
    .lres_way            (lres_way),
    .lres_tag            (lres_tag),
    .lres_owner          (lres_owner),
    .lres_bad            (lres_bad),
    .lookup_hold         (lookup_hold),
    .update_valid        (update_valid),
    .update_entry        (update_entry),
    .update_addr         (update_addr),
    .update_way          (update_way),
    .update_claim        (update_claim),
    .update_exclusive    (update_exclusive),
    .update_take         (update_take),
    .s1_update_pending   (s1_update_pending),
    .replay_enable       (replay_enable),
    .replay_list         (replay_list),
    .replay_pending      (replay_pending),
    .replay_busy         (replay_busy),
    .hrsp_valid          (hrsp_valid),
    .hrsp_opcode         (hrsp_opcode),
    .hrsp_entry          (hrsp_entry),
    .wback_ack_valid     (wback_ack_valid),
    .wback_ack_tag       (wback_ack_tag),
    .treq_valid          (treq_valid),
    .treq_ready          (treq_ready),
    .treq_credit         (treq_credit),
    .treq_opcode         (treq_opcode),
    .treq_tag            (treq_tag),
    .treq_addr           (treq_addr),
    .treq_line           (treq_line),
    .wb_sent_valid       (wb_sent_valid),
    .wb_sent_slot        (wb_sent_slot),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_opcode         (fill_opcode),
    .fill_tag            (fill_tag),
    .fill_entry          (fill_entry),
    .fill_done           (fill_done),
    .fill_done_entry     (fill_done_entry),
    .binv_valid          (binv_valid),
    .binv_ready          (binv_ready),
    .binv_line           (binv_line),
    .binv_addr           (binv_addr),
    .binv_ack_valid      (binv_ack_valid),
    .binv_ack_line       (binv_ack_line),
    .binv_ack_dirty      (binv_ack_dirty),
    .credit_return       (credit_return),
    .trk_line_req        (trk_line_req),
    .trk_line_gnt        (trk_line_gnt),
    .trk_line            (trk_line),
    .trk_line_free       (trk_line_free),
    .trk_line_free_index (trk_line_free_index),
    .events              (tracker_events)
  );

  dcoh_blocked_queue #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_blocked_queue (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_index      (slot_index),
    .slot_take       (slot_take),
    .snp_opcode      (snp_opcode),
    .snp_tag         (snp_tag),
    .snp_addr        (snp_addr),
    .s1_advance      (s1_advance),
    .s1_blocked      (s1_blocked),
    .s1_block_entry  (s1_block_entry),
    .s1_slot         (s1_slot),
    .join_valid      (join_valid),
    .join_entry      (join_entry),
    .join_slot       (join_slot),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .replay_enable   (replay_enable),
    .replay_list     (replay_list),
    .replay_pending  (replay_pending),
    .replay_valid    (replay_valid),
    .replay_slot     (replay_slot),
    .replay_entry    (replay_entry),
    .replay_snp_inv  (replay_snp_inv),
    .replay_tag      (replay_tag),
    .replay_addr     (replay_addr),
    .replay_take     (replay_take)
  );

  dcoh_snoop_ctrl #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES),
    .MATCH_COPIES    (MATCH_COPIES)
  ) u_snoop_ctrl (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .sweep_done          (sweep_done),
    .snp_valid           (snp_valid),
    .snp_ready           (snp_ready),
    .snp_opcode          (snp_opcode),
    .snp_tag             (snp_tag),
    .snp_addr            (snp_addr),
    .s1_valid            (s1_valid),
    .s1_update           (s1_update),
    .s1_snoop            (s1_snoop),
    .s1_replay           (s1_replay),
    .s1_addr             (s1_addr),
    .s1_match_addr       (s1_match_addr),
    .s1_snp_inv          (s1_snp_inv),
    .s1_entry            (s1_entry),
    .s1_way              (s1_way),
    .s1_claim            (s1_claim),
    .s1_exclusive        (s1_exclusive),
    .s1_slot             (s1_slot),
    .s1_advance          (s1_advance),
    .s1_update_pending   (s1_update_pending),
    .update_valid        (update_valid),
    .update_entry        (update_entry),
    .update_addr         (update_addr),
    .update_way          (update_way),
    .update_claim        (update_claim),
    .update_exclusive    (update_exclusive),
    .update_take         (update_take),
    .slot_valid          (slot_valid),
    .slot_index          (slot_index),
    .slot_take           (slot_take),
    .replay_valid        (replay_valid),
    .replay_slot         (replay_slot),
    .replay_entry        (replay_entry),
    .replay_snp_inv      (replay_snp_inv),
    .replay_tag          (replay_tag),
    .replay_addr         (replay_addr),
    .replay_take         (replay_take),
    .slot_free           (slot_free),
    .slot_free_index     (slot_free_index),
    .join_valid          (join_valid),
    .join_entry          (join_entry),
    .join_slot           (join_slot),
    .sres_blocked        (sres_blocked),
    .sres_answer         (sres_answer),
    .sres_shared         (sres_shared),
    .sres_forward        (sres_forward),
    .sres_join           (sres_join),
    .sres_owner          (sres_owner),
    .snoop_departed      (snoop_departed),
    .replay_busy         (replay_busy),
    .forward_queued      (forward_queued),
    .forward_taken       (forward_taken),
    .answer_counted      (answer_counted),
    .forward_open        (forward_open),
    .forward_open_set    (forward_open_set),
    .forward_answered    (forward_answered),
    .srsp_valid          (srsp_valid),
    .srsp_opcode         (srsp_opcode),
    .srsp_tag            (srsp_tag),
    .srsp_addr           (srsp_addr),
    .srsp_line           (srsp_line),
    .rsp_slot_free       (rsp_slot_free),
    .fsnp_valid          (fsnp_valid),
    .fsnp_ready          (fsnp_ready),
    .fsnp_opcode         (fsnp_opcode),
    .fsnp_line           (fsnp_line),
    .fsnp_addr           (fsnp_addr),
    .fsnp_rsp_valid      (fsnp_rsp_valid),
    .fsnp_rsp_line       (fsnp_rsp_line),
    .fsnp_rsp_dirty      (fsnp_rsp_dirty),
    .fsnp_rsp_shared     (fsnp_rsp_shared),
    .snp_line_req        (snp_line_req),
    .snp_line_gnt        (snp_line_gnt),
    .snp_line            (snp_line),
    .snp_line_free       (snp_line_free),
    .snp_line_free_index (snp_line_free_index),
    .events              (snoop_events)
  );

  dcoh_filter #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_filter (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .sweep_done            (sweep_done),
    .s1_valid              (s1_valid),
    .s1_update             (s1_update),
    .s1_addr               (s1_addr),
    .s1_snp_inv            (s1_snp_inv),
    .s1_entry              (s1_entry),
    .s1_way                (s1_way),
    .s1_claim              (s1_claim),
    .s1_exclusive          (s1_exclusive),
    .s1_blocked            (s1_blocked),
    .s1_victim             (s1_victim),
    .s1_victim_entry       (s1_victim_entry),
    .s1_advance            (s1_advance),
    .lookup_valid          (lookup_valid),
    .lookup_entry          (lookup_entry),
    .lookup_addr           (lookup_addr),
    .lookup_upgrade        (lookup_upgrade),
    .lookup_evict          (lookup_evict),
    .lookup_take           (lookup_take),
    .sres_blocked          (sres_blocked),
    .sres_answer           (sres_answer),
    .sres_shared           (sres_shared),
    .sres_forward          (sres_forward),
    .sres_join             (sres_join),
    .sres_owner            (sres_owner),
    .lres_valid            (lres_valid),
    .lres_entry            (lres_entry),
    .lres_reserve          (lres_reserve),
    .lres_shared           (lres_shared),
    .lres_conflict         (lres_conflict),
    .lres_full             (lres_full),
    .lres_wait             (lres_wait),
    .lres_way              (lres_way),
    .lres_tag              (lres_tag),
    .lres_owner            (lres_owner),
    .lres_bad              (lres_bad),
    .lookup_hold           (lookup_hold),
    .ecc_log_valid         (ecc_log_valid),
    .ecc_log_uncorrectable (ecc_log_uncorrectable),
    .ecc_log_bank          (ecc_log_bank),
    .ecc_log_set           (ecc_log_set),
    .ecc_log_way           (ecc_log_way),
    .ecc_inject_armed      (ecc_inject_armed),
    .ecc_inject_double     (ecc_inject_double),
    .ecc_inject_bank       (ecc_inject_bank),
    .ecc_inject_done       (ecc_inject_done),
    .events                (filter_events)
  );

endmodule
