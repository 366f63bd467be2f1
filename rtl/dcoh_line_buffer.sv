// Line buffer of 512-bit lines in eight 64x64 register files side by side,
// register file j holding bits 64j+63:64j of every line, so one line is
// written and another read each cycle. With ALLOCATE set, a free list hands
// out lines: port a takes the lowest free line and ports b and c, taking
// turns, the highest, each granted in the cycle it asks, and three ports give
// lines back.
module dcoh_line_buffer #(
  parameter int LINES = 64,
  parameter bit ALLOCATE = 1'b0,
  localparam int INDEX_W = $clog2(LINES)
) (
  input  logic               clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               rst_n,
  // verilator lint_on UNUSEDSIGNAL

  // line write and read ports
  input  logic               wen,
  input  logic [INDEX_W-1:0] waddr,
  input  logic [511:0]       wdata,
  input  logic               ren,
  input  logic [INDEX_W-1:0] raddr,
  output logic [511:0]       rdata,

  // free list
  // verilator lint_off UNUSEDSIGNAL
  input  logic               alloc_a_req,
  output logic               alloc_a_gnt,
  output logic [INDEX_W-1:0] alloc_a_line,
  input  logic               alloc_b_req,
  output logic               alloc_b_gnt,
  output logic [INDEX_W-1:0] alloc_b_line,
  input  logic               alloc_c_req,
  output logic               alloc_c_gnt,
  output logic [INDEX_W-1:0] alloc_c_line,
  input  logic               free_a,
  input  logic [INDEX_W-1:0] free_a_line,
  input  logic               free_b,
  input  logic [INDEX_W-1:0] free_b_line,
  input  logic               free_c,
  input  logic [INDEX_W-1:0] free_c_line,
  // verilator lint_on UNUSEDSIGNAL
  output logic [INDEX_W:0]   lines_free
);

  localparam int MACROS = 8;
  localparam int MACRO_BITS = 64;

  // register files
  logic [5:0] macro_waddr;
  logic [5:0] macro_raddr;

  assign macro_waddr = 6'(waddr);
  assign macro_raddr = 6'(raddr);

  for (genvar j = 0; j < MACROS; j++) begin : g_macro
    dcoh_rf_64x64 u_rf (
      .clk   (clk),
      .wen   (wen),
      .waddr (macro_waddr),
      .wdata (wdata[MACRO_BITS*j +: MACRO_BITS]),
      .ren   (ren),
      .raddr (macro_raddr),
      .rdata (rdata[MACRO_BITS*j +: MACRO_BITS])
    );
  end

  if (ALLOCATE) begin : g_free_list
    logic [LINES-1:0]   free_lines;
    logic [INDEX_W:0]   free_count;
    logic [INDEX_W-1:0] lowest_free;
    logic [INDEX_W-1:0] highest_free;
    logic               any_free;
    logic               two_free;

    // lowest and highest free line
    always_comb begin
      lowest_free = '0;
      for (int line = LINES - 1; line >= 0; line--) begin
        if (free_lines[line]) begin
          lowest_free = INDEX_W'(line);
        end
      end
    end

    always_comb begin
      highest_free = '0;
      for (int line = 0; line < LINES; line++) begin
        if (free_lines[line]) begin
          highest_free = INDEX_W'(line);
        end
      end
    end

    // The grants use the registered count, so a request reaches its grant
    // through one gate. The count matches the vector as long as no line is
    // given back twice.
    assign any_free = free_count != '0;
    assign two_free = free_count > (INDEX_W + 1)'(1);

    // b and c share the highest free line and take turns when both ask
    logic c_turn;
    logic high_free;
    logic b_wins;

    assign high_free = alloc_a_req ? two_free : any_free;
    assign b_wins = alloc_b_req && (!alloc_c_req || !c_turn);

    assign alloc_a_gnt = alloc_a_req && any_free;
    assign alloc_a_line = lowest_free;
    assign alloc_b_gnt = b_wins && high_free;
    assign alloc_b_line = highest_free;
    assign alloc_c_gnt = alloc_c_req && !b_wins && high_free;
    assign alloc_c_line = highest_free;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        c_turn <= 1'b0;
      end else if (alloc_c_gnt) begin
        c_turn <= 1'b0;
      end else if (alloc_b_gnt) begin
        c_turn <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_lines <= '1;
        free_count <= (INDEX_W + 1)'(LINES);
      end else begin
        for (int line = 0; line < LINES; line++) begin
          if ((alloc_a_gnt && lowest_free == INDEX_W'(line))
              || ((alloc_b_gnt || alloc_c_gnt) && highest_free == INDEX_W'(line))) begin
            free_lines[line] <= 1'b0;
          end
          if ((free_a && free_a_line == INDEX_W'(line))
              || (free_b && free_b_line == INDEX_W'(line))
              || (free_c && free_c_line == INDEX_W'(line))) begin
            free_lines[line] <= 1'b1;
          end
        end
        free_count <= free_count + free_a + free_b + free_c - alloc_a_gnt - alloc_b_gnt - alloc_c_gnt;
      end
    end

    assign lines_free = free_count;
  end else begin : g_fixed_lines
    assign alloc_a_gnt = 1'b0;
    assign alloc_a_line = '0;
    assign alloc_b_gnt = 1'b0;
    assign alloc_b_line = '0;
    assign alloc_c_gnt = 1'b0;
    assign alloc_c_line = '0;
    assign lines_free = '0;
  end

endmodule
