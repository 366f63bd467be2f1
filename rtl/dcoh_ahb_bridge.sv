// AHB-Lite slave on hclk and the crossing into the main domain. Each
// register access takes one four-phase handshake: the AHB side loads the
// crossing's address and data registers and raises the request, the main
// side makes one register access and raises the acknowledge with the read
// data, and both return to zero. The AHB side ends the transfer when it sees
// the acknowledge, and it answers ERROR while it sees the main domain in
// reset, including a transfer caught in the crossing by that reset.
module dcoh_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  // raw pin, the asynchronous set of hreadyout
  input  logic        hresetn_pin,
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // register access on clk
  output logic        csr_req,
  output logic        csr_write,
  output logic [9:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata,
  input  logic        csr_ack
);

  // main domain reset as seen on hclk
  logic main_running;
  logic main_in_reset;

  // The main domain's reset enters as data through a plain synchronizer, so
  // the flag changes only at an hclk edge and every AHB-side flop sees it
  // change at the same edge. The state machine acts on an assertion up to
  // three hclk cycles after rst_n falls, which the minimum low time of rst_n
  // allows for.
  dcoh_sync u_main_reset_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (main_running)
  );

  assign main_in_reset = !main_running;

  // handshake synchronizers
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  dcoh_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  dcoh_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // AHB side
  typedef enum logic [1:0] {
    AHB_IDLE,
    AHB_WAIT,
    AHB_CROSS,
    AHB_ERROR
  } ahb_state_t;

  ahb_state_t  ahb_state;
  logic        transfer_start;
  logic [9:0]  phase_addr;
  logic        phase_write;
  logic [9:0]  cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic [31:0] cross_rdata;
  logic        cross_load;

  assign transfer_start = hsel && hready && htrans[1];

  // address phase
  always_ff @(posedge hclk) begin
    if (ahb_state == AHB_IDLE && transfer_start) begin
      phase_addr <= haddr[11:2];
      phase_write <= hwrite;
    end
  end

  // The crossing registers have no reset and load only with the handshake
  // at rest, so the main side never samples them while they change, even
  // across a reset of either side.
  assign cross_load = ahb_state == AHB_WAIT && !main_in_reset && !acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (cross_load) begin
      cross_addr <= phase_addr;
      cross_write <= phase_write;
      cross_wdata <= hwdata;
    end
  end

  // HREADYOUT is set straight from the pin, so it is high in reset. Until the synchronized reset
  // releases, the slave may take an address phase but holds its data phase in AHB_WAIT, and HREADYOUT
  // low is what marks such a taken transfer. The set needs no synchronizer because a master starts no
  // transfer before the edge that sees the pin high, so the flop loads 1 at that edge either way.
  logic ready_next;

  always_comb begin
    if (!hresetn) begin
      ready_next = hreadyout && !transfer_start;
    end else begin
      case (ahb_state)
        AHB_IDLE: ready_next = !transfer_start;
        AHB_CROSS: ready_next = acknowledge_seen && !main_in_reset;
        AHB_ERROR: ready_next = 1'b1;
        default: ready_next = hreadyout;
      endcase
    end
  end

  always_ff @(posedge hclk or negedge hresetn_pin) begin
    if (!hresetn_pin) begin
      hreadyout <= 1'b1;
    end else begin
      hreadyout <= ready_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_state <= (transfer_start || !hreadyout) ? AHB_WAIT : AHB_IDLE;
      request <= 1'b0;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (ahb_state)
        AHB_IDLE: begin
          hresp <= transfer_start && main_in_reset;
          if (transfer_start) begin
            ahb_state <= main_in_reset ? AHB_ERROR : AHB_WAIT;
          end
        end
        AHB_WAIT: begin
          if (main_in_reset) begin
            hresp <= 1'b1;
            ahb_state <= AHB_ERROR;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            ahb_state <= AHB_CROSS;
          end
        end
        AHB_CROSS: begin
          if (main_in_reset) begin
            request <= 1'b0;
            hresp <= 1'b1;
            ahb_state <= AHB_ERROR;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            hrdata <= cross_rdata;
            ahb_state <= AHB_IDLE;
          end
        end
        default: begin
          // second cycle of the error response
          ahb_state <= AHB_IDLE;
        end
      endcase
    end
  end

  // main side
  typedef enum logic [1:0] {
    MAIN_IDLE,
    MAIN_ACCESS,
    MAIN_DONE
  } main_state_t;

  main_state_t main_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_state <= MAIN_IDLE;
      csr_req <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      csr_req <= 1'b0;
      case (main_state)
        MAIN_IDLE: begin
          if (request_seen) begin
            csr_req <= 1'b1;
            main_state <= MAIN_ACCESS;
          end
        end
        MAIN_ACCESS: begin
          if (csr_ack) begin
            acknowledge <= 1'b1;
            main_state <= MAIN_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            main_state <= MAIN_IDLE;
          end
        end
      endcase
    end
  end

  // read data, loaded while the request is up and the acknowledge not yet
  always_ff @(posedge clk) begin
    if (main_state == MAIN_ACCESS && csr_ack) begin
      cross_rdata <= csr_rdata;
    end
  end

  assign csr_write = cross_write;
  assign csr_addr = cross_addr;
  assign csr_wdata = cross_wdata;

endmodule
