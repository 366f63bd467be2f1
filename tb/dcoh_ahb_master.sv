`timescale 1ns/1ps
// AHB-Lite master for the register port, on hclk
module dcoh_ahb_master
  import dcoh_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;


  // one slave, so the bus's HREADY is the slave's own HREADYOUT
  assign hready = hreadyout;

  ahb_transfer_t queue[$];
  ahb_transfer_t done[$];
  logic [2:0] size = 3'b010;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // runs the queued transfers back to back, each address phase during the last data phase
  task automatic run();
    int count = queue.size();
    int next = 0;
    int on_bus = -1;
    int in_data = -1;
    bit error_started = 0;
    done.delete();
    for (int i = 0; i < count; i++) begin
      queue[i].rdata = '0;
      queue[i].error = 0;
      queue[i].aborted = 0;
      queue[i].error_form_bad = 0;
      queue[i].wait_states = 0;
      queue[i].address_ns = 0.0;
      queue[i].end_ns = 0.0;
    end

    @(posedge hclk);
    if (count != 0) begin
      drive_address(queue[0]);
      on_bus = 0;
      next = 1;
    end

    while (done.size() < count) begin
      bit ready_now;
      bit resp_now;
      bit reset_now;
      logic [31:0] rdata_now;
      bit cancel = 0;

      // the slave's outputs are sampled mid-cycle, where they hold what the next rising edge takes
      @(negedge hclk);
      ready_now = hreadyout;
      resp_now = hresp;
      rdata_now = hrdata;
      reset_now = hresetn;
      @(posedge hclk);
      if (!hresetn)
        reset_now = 0;

      if (!reset_now) begin
        for (int i = 0; i < count; i++)
          if (i >= done.size()) begin
            queue[i].aborted = 1;
            queue[i].end_ns = $realtime;
          end
        for (int i = done.size(); i < count; i++)
          done.push_back(queue[i]);
        break;
      end

      // data phase
      if (in_data >= 0) begin
        if (ready_now) begin
          queue[in_data].rdata = rdata_now;
          queue[in_data].error = resp_now;
          queue[in_data].end_ns = $realtime;
          if (resp_now != error_started)
            queue[in_data].error_form_bad = 1;
          if (trace)
            $display("[%0t ps] AHB done: write %0d addr %03h wdata %08h rdata %08h error %0d after %0d wait states",
                     $realtime, queue[in_data].write, queue[in_data].addr, queue[in_data].wdata, rdata_now,
                     resp_now, queue[in_data].wait_states);
          done.push_back(queue[in_data]);
          in_data = -1;
          error_started = 0;
        end else begin
          queue[in_data].wait_states++;
          if (resp_now) begin
            error_started = 1;
            cancel = 1;
          end
        end
      end

      // an ERROR's first cycle cancels the transfer behind it, which is issued again later
      if (cancel && on_bus >= 0) begin
        next = on_bus;
        on_bus = -1;
      end

      // address phase taken
      if (on_bus >= 0 && ready_now) begin
        in_data = on_bus;
        on_bus = -1;
        queue[in_data].address_ns = $realtime;
        hwdata <= #(DRIVE_DELAY_NS) queue[in_data].write ? queue[in_data].wdata : 32'h0;
      end

      if (on_bus < 0 && next < count && !cancel) begin
        drive_address(queue[next]);
        on_bus = next;
        next++;
      end else if (on_bus < 0) begin
        hsel <= #(DRIVE_DELAY_NS) 1'b0;
        htrans <= #(DRIVE_DELAY_NS) IDLE;
        hwrite <= #(DRIVE_DELAY_NS) 1'b0;
      end
    end
    hsel <= #(DRIVE_DELAY_NS) 1'b0;
    htrans <= #(DRIVE_DELAY_NS) IDLE;
    queue.delete();
  endtask

  task automatic drive_address(input ahb_transfer_t item);
    hsel <= #(DRIVE_DELAY_NS) 1'b1;
    haddr <= #(DRIVE_DELAY_NS) item.addr;
    htrans <= #(DRIVE_DELAY_NS) NONSEQ;
    hwrite <= #(DRIVE_DELAY_NS) item.write;
    hsize <= #(DRIVE_DELAY_NS) size;
  endtask

  task automatic add(input bit write, input logic [11:0] addr, input logic [31:0] data);
    ahb_transfer_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = data;
    queue.push_back(item);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    add(0, addr, '0);
    run();
    data = done[0].rdata;
    error = done[0].error || done[0].aborted;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    add(1, addr, data);
    run();
    error = done[0].error || done[0].aborted;
  endtask

  // IDLE or BUSY with the slave selected: a zero-wait OKAY
  task automatic idle_cycle(input logic [1:0] kind, output bit okay);
    @(posedge hclk);
    hsel <= #(DRIVE_DELAY_NS) 1'b1;
    htrans <= #(DRIVE_DELAY_NS) kind;
    hwrite <= #(DRIVE_DELAY_NS) 1'b0;
    haddr <= #(DRIVE_DELAY_NS) 12'h000;
    @(posedge hclk);
    hsel <= #(DRIVE_DELAY_NS) 1'b0;
    htrans <= #(DRIVE_DELAY_NS) IDLE;
    @(negedge hclk);
    okay = hreadyout && !hresp;
  endtask

  // +ahb_trace prints every busy bus cycle
  bit trace = 0;
  initial trace = $test$plusargs("ahb_trace");

  always @(negedge hclk)
    if (trace && (hsel || !hreadyout || hresp))
      $display("[%0t ps] AHB hsel %b htrans %b hwrite %b haddr %03h hwdata %08h, hreadyout %b hresp %b hrdata %08h",
               $realtime, hsel, htrans, hwrite, haddr, hwdata, hreadyout, hresp, hrdata);

  always @(negedge hresetn) begin
    hsel <= #(DRIVE_DELAY_NS) 1'b0;
    htrans <= #(DRIVE_DELAY_NS) IDLE;
  end
endmodule
