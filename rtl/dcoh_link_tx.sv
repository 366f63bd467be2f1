// Link egress. Snoop answers and tracker requests wait in two queues, and
// one message a cycle is chosen for the link against the host's credits on
// its channel. A message without data goes straight to the output registers.
// A data message first reads its snoop-response line and goes out one cycle
// later, header and line together, so the cycle after a data message is
// chosen carries no message without data.
module dcoh_link_tx
  import dcoh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // host link
  output logic                  lnk_tx_hdr_valid,
  output logic [1:0]            lnk_tx_hdr_vc,
  output logic [HDR_W-1:0]      lnk_tx_hdr,
  output logic                  lnk_tx_data_valid,
  output logic [LINE_W-1:0]     lnk_tx_data,
  input  logic                  lnk_tx_credit_req,
  input  logic                  lnk_tx_credit_rsp,
  input  logic                  lnk_tx_credit_dat,

  // requests and writebacks from the tracker
  input  logic                  treq_valid,
  output logic                  treq_ready,
  output logic                  treq_credit,
  input  logic [3:0]            treq_opcode,
  input  logic [TAG_W-1:0]      treq_tag,
  input  logic [ADDR_W-1:0]     treq_addr,
  input  logic [RSP_LINE_W-1:0] treq_line,
  output logic                  wb_sent_valid,
  output logic [WRITEBACK_SLOT_W-1:0] wb_sent_slot,

  // snoop answers from snoop control
  input  logic                  srsp_valid,
  input  logic [3:0]            srsp_opcode,
  input  logic [TAG_W-1:0]      srsp_tag,
  input  logic [ADDR_W-1:0]     srsp_addr,
  input  logic [RSP_LINE_W-1:0] srsp_line,
  output logic                  rsp_slot_free,

  // snoop-response buffer read port and line release
  output logic                  rsp_buf_ren,
  output logic [RSP_LINE_W-1:0] rsp_buf_raddr,
  input  logic [LINE_W-1:0]     rsp_buf_rdata,
  output logic                  line_free,
  output logic [RSP_LINE_W-1:0] line_free_index
);

  localparam int ANSWER_PTR_W = $clog2(EGRESS_RSP_SLOTS);
  localparam int REQUEST_SLOTS = 2;
  localparam int REQUEST_PTR_W = $clog2(REQUEST_SLOTS);

  // credit inputs, registered at the pins
  logic credit_req_in;
  logic credit_rsp_in;
  logic credit_dat_in;
  logic live;

  always_ff @(posedge clk) begin
    credit_req_in <= lnk_tx_credit_req;
    credit_rsp_in <= lnk_tx_credit_rsp;
    credit_dat_in <= lnk_tx_credit_dat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // answer queue
  logic [3:0]              answer_opcode [EGRESS_RSP_SLOTS];
  logic [TAG_W-1:0]        answer_tag [EGRESS_RSP_SLOTS];
  logic [ADDR_W-1:0]       answer_addr [EGRESS_RSP_SLOTS];
  logic [RSP_LINE_W-1:0]   answer_line [EGRESS_RSP_SLOTS];
  logic [ANSWER_PTR_W-1:0] answer_head;
  logic [ANSWER_PTR_W-1:0] answer_tail;
  logic [ANSWER_PTR_W:0]   answer_count;
  logic                    answer_pop;

  always_ff @(posedge clk) begin
    if (srsp_valid) begin
      answer_opcode[answer_tail] <= srsp_opcode;
      answer_tag[answer_tail] <= srsp_tag;
      answer_addr[answer_tail] <= srsp_addr;
      answer_line[answer_tail] <= srsp_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_head <= '0;
      answer_tail <= '0;
      answer_count <= '0;
    end else begin
      if (answer_pop) begin
        answer_head <= answer_head + 1'b1;
      end
      if (srsp_valid) begin
        answer_tail <= answer_tail + 1'b1;
      end
      answer_count <= answer_count + srsp_valid - answer_pop;
    end
  end

  // request queue
  logic [3:0]               request_opcode [REQUEST_SLOTS];
  logic [TAG_W-1:0]         request_tag [REQUEST_SLOTS];
  logic [ADDR_W-1:0]        request_addr [REQUEST_SLOTS];
  logic [RSP_LINE_W-1:0]    request_line [REQUEST_SLOTS];
  logic [REQUEST_PTR_W-1:0] request_head;
  logic [REQUEST_PTR_W-1:0] request_tail;
  logic [REQUEST_PTR_W:0]   request_count;
  logic                     request_push;
  logic                     request_pop;

  assign treq_ready = request_count < (REQUEST_PTR_W + 1)'(REQUEST_SLOTS);
  assign request_push = treq_valid && treq_ready;

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_opcode[request_tail] <= treq_opcode;
      request_tag[request_tail] <= treq_tag;
      request_addr[request_tail] <= treq_addr;
      request_line[request_tail] <= treq_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else begin
      if (request_pop) begin
        request_head <= request_head + 1'b1;
      end
      if (request_push) begin
        request_tail <= request_tail + 1'b1;
      end
      request_count <= request_count + request_push - request_pop;
    end
  end

  // host credit counters
  logic [TX_CREDIT_W-1:0] credits_req;
  logic [TX_CREDIT_W-1:0] credits_rsp;
  logic [TX_CREDIT_W-1:0] credits_dat;
  logic                   use_req;
  logic                   use_rsp;
  logic                   use_dat;

  // The use strobes come late in the cycle from the pick, so each count's
  // next values are formed from the flops and the strobe only selects one.
  function automatic logic [TX_CREDIT_W-1:0] next_count(input logic [TX_CREDIT_W-1:0] count,
                                                       input logic gained, input logic used);
    logic [TX_CREDIT_W-1:0] kept;
    logic [TX_CREDIT_W-1:0] spent;
    kept = gained ? count + 1'b1 : count;
    spent = gained ? count : count - 1'b1;
    return used ? spent : kept;
  endfunction

  function automatic logic next_have(input logic [TX_CREDIT_W-1:0] count, input logic gained,
                                     input logic used);
    logic kept;
    logic spent;
    kept = gained || count != '0;
    spent = gained ? count != '0 : count > TX_CREDIT_W'(1);
    return used ? spent : kept;
  endfunction

  logic [TX_CREDIT_W-1:0] credits_req_d;
  logic [TX_CREDIT_W-1:0] credits_rsp_d;
  logic [TX_CREDIT_W-1:0] credits_dat_d;
  logic                   have_req;
  logic                   have_rsp;
  logic                   have_dat;

  assign credits_req_d = next_count(credits_req, credit_req_in && live, use_req);
  assign credits_rsp_d = next_count(credits_rsp, credit_rsp_in && live, use_rsp);
  assign credits_dat_d = next_count(credits_dat, credit_dat_in && live, use_dat);

  // nonzero flags kept beside the counts, so the pick starts from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_req <= '0;
      credits_rsp <= '0;
      credits_dat <= '0;
      have_req <= 1'b0;
      have_rsp <= 1'b0;
      have_dat <= 1'b0;
    end else begin
      credits_req <= credits_req_d;
      credits_rsp <= credits_rsp_d;
      credits_dat <= credits_dat_d;
      have_req <= next_have(credits_req, credit_req_in && live, use_req);
      have_rsp <= next_have(credits_rsp, credit_rsp_in && live, use_rsp);
      have_dat <= next_have(credits_dat, credit_dat_in && live, use_dat);
    end
  end

  // REQ credits not yet promised to a request in the queue or in the
  // tracker's output register
  logic [REQUEST_PTR_W:0] requests_promised;
  logic                   request_offered;

  assign request_offered = treq_valid && treq_opcode != G_WB;
  assign treq_credit = credits_req > TX_CREDIT_W'(requests_promised) + TX_CREDIT_W'(request_offered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_promised <= '0;
    end else begin
      requests_promised <= requests_promised + (request_push && request_offered) - use_req;
    end
  end

  // Queue heads, held in registers loaded from the next head slot (or from
  // the message being written there), so that the pick and the line read
  // start from flops rather than from the queue pointers.
  logic [ANSWER_PTR_W-1:0]  answer_next;
  logic                     answer_next_written;
  logic [3:0]               answer_head_opcode;
  logic                     answer_has_data;
  logic [TAG_W-1:0]         answer_head_tag;
  logic [ADDR_W-1:0]        answer_head_addr;
  logic [RSP_LINE_W-1:0]    answer_head_line;
  logic [REQUEST_PTR_W-1:0] request_next;
  logic                     request_next_written;
  logic [3:0]               request_head_opcode;
  logic                     request_has_data;
  logic [TAG_W-1:0]         request_head_tag;
  logic [ADDR_W-1:0]        request_head_addr;
  logic [RSP_LINE_W-1:0]    request_head_line;
  logic                     answer_ready;
  logic                     request_ready;

  assign answer_next = answer_head + ANSWER_PTR_W'(answer_pop);
  assign answer_next_written = srsp_valid && answer_tail == answer_next;
  assign request_next = request_head + REQUEST_PTR_W'(request_pop);
  assign request_next_written = request_push && request_tail == request_next;

  always_ff @(posedge clk) begin
    if (answer_next_written) begin
      answer_head_opcode <= srsp_opcode;
      answer_has_data <= srsp_opcode == G_RSP_I_DATA || srsp_opcode == G_RSP_S_DATA;
      answer_head_tag <= srsp_tag;
      answer_head_addr <= srsp_addr;
      answer_head_line <= srsp_line;
    end else begin
      answer_head_opcode <= answer_opcode[answer_next];
      answer_has_data <= answer_opcode[answer_next] == G_RSP_I_DATA || answer_opcode[answer_next] == G_RSP_S_DATA;
      answer_head_tag <= answer_tag[answer_next];
      answer_head_addr <= answer_addr[answer_next];
      answer_head_line <= answer_line[answer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (request_next_written) begin
      request_head_opcode <= treq_opcode;
      request_has_data <= treq_opcode == G_WB;
      request_head_tag <= treq_tag;
      request_head_addr <= treq_addr;
      request_head_line <= treq_line;
    end else begin
      request_head_opcode <= request_opcode[request_next];
      request_has_data <= request_opcode[request_next] == G_WB;
      request_head_tag <= request_tag[request_next];
      request_head_addr <= request_addr[request_next];
      request_head_line <= request_line[request_next];
    end
  end

  assign answer_ready = answer_count != '0
                        && (answer_has_data ? have_dat : have_rsp);

  assign request_ready = request_count != '0
                         && (request_has_data ? have_dat : have_req);

  // Answers win over requests, except that a request which has been passed
  // over REQUEST_PATIENCE times in a row goes next. Answers then keep at
  // least three quarters of the link under load, and requests are never shut
  // out by a stream of answers.
  localparam int REQUEST_PATIENCE = 3;

  logic [1:0] request_passed;
  logic       request_turn;
  logic       pick_request;
  logic       pick_answer;
  logic       pick_has_data;
  logic       data_pending;
  logic       send;
  logic       send_request;
  logic       send_answer;

  assign request_turn = request_passed == 2'(REQUEST_PATIENCE);
  assign pick_request = request_ready && (request_turn || !answer_ready);
  assign pick_answer = answer_ready && !pick_request;
  assign pick_has_data = pick_request ? request_has_data : answer_has_data;

  // A message without data waits one cycle behind a data message, whose
  // header takes the output registers at the next edge.
  assign send = (pick_request || pick_answer) && (pick_has_data || !data_pending);
  assign send_request = send && pick_request;
  assign send_answer = send && pick_answer;

  assign request_pop = send_request;
  assign answer_pop = send_answer;

  assign use_req = send_request && !request_has_data;
  assign use_rsp = send_answer && !answer_has_data;
  assign use_dat = send && pick_has_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_passed <= '0;
    end else if (send_request) begin
      request_passed <= '0;
    end else if (send_answer && request_ready && !request_turn) begin
      request_passed <= request_passed + 1'b1;
    end
  end

  // chosen message
  logic [3:0]            chosen_opcode;
  logic [TAG_W-1:0]      chosen_tag;
  logic [ADDR_W-1:0]     chosen_addr;
  logic [RSP_LINE_W-1:0] chosen_line;
  logic [1:0]            chosen_vc;

  assign chosen_opcode = pick_request ? request_head_opcode : answer_head_opcode;
  assign chosen_tag = pick_request ? request_head_tag : answer_head_tag;
  assign chosen_addr = pick_request ? request_head_addr : answer_head_addr;
  assign chosen_line = pick_request ? request_head_line : answer_head_line;
  assign chosen_vc = pick_has_data ? VC_DAT : (pick_request ? VC_REQ : VC_RSP);

  // line read for a data message
  assign rsp_buf_ren = send && pick_has_data;
  assign rsp_buf_raddr = chosen_line;

  // data message stage, waiting for its line
  logic [3:0]        pending_opcode;
  logic [TAG_W-1:0]  pending_tag;
  logic [ADDR_W-1:0] pending_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
    end else begin
      data_pending <= rsp_buf_ren;
    end
  end

  // loaded every cycle and read only while data_pending is high
  always_ff @(posedge clk) begin
    pending_opcode <= chosen_opcode;
    pending_tag <= chosen_tag;
    pending_addr <= chosen_addr;
  end

  // output registers
  logic [3:0]        out_opcode;
  logic [TAG_W-1:0]  out_tag;
  logic [ADDR_W-1:0] out_addr;

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_tx_hdr_valid <= 1'b0;
      lnk_tx_data_valid <= 1'b0;
    end else begin
      lnk_tx_hdr_valid <= data_pending || (send && !pick_has_data);
      lnk_tx_data_valid <= data_pending;
    end
  end
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk) begin
    if (data_pending) begin
      lnk_tx_hdr_vc <= VC_DAT;
      out_opcode <= pending_opcode;
      out_tag <= pending_tag;
      out_addr <= pending_addr;
    end else begin
      lnk_tx_hdr_vc <= chosen_vc;
      out_opcode <= chosen_opcode;
      out_tag <= chosen_tag;
      out_addr <= chosen_addr;
    end
  end

  // The read port holds its output until the next read, so the data
  // register can load every cycle and needs no enable.
  always_ff @(posedge clk) begin
    lnk_tx_data <= rsp_buf_rdata;
  end

  assign lnk_tx_hdr = make_hdr(out_opcode, out_tag, out_addr, 1'b0, 1'b0);

  // strobes back to the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_slot_free <= 1'b0;
      line_free <= 1'b0;
      wb_sent_valid <= 1'b0;
    end else begin
      rsp_slot_free <= send_answer;
      line_free <= rsp_buf_ren;
      wb_sent_valid <= data_pending && pending_opcode == G_WB;
    end
  end

  always_ff @(posedge clk) begin
    line_free_index <= chosen_line;
    wb_sent_slot <= pending_tag[WRITEBACK_SLOT_W-1:0];
  end

endmodule
