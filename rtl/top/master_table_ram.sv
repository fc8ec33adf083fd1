// Master tables of the four lanes, three 20-bit LMS fields a word.
module master_table_ram (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       read_open,        // gate windows, one cycle ahead
  input  logic [3:0]       write_open,
  input  logic [3:0]       read_enable,
  input  logic [5:0]       read_addr,
  output logic [3:0][59:0] read_data,
  input  logic [3:0]       write_enable,
  input  logic [5:0]       write_addr,
  input  logic [19:0]      write_data,
  input  logic [2:0]       write_fields
);

  // SHARED WRITE BUS
  // Only one lane is written at a time, so the four tables share address,
  // data and mask nets. Bits 63:60 hold no field and are tied low.
  logic [63:0] wdata;
  logic [63:0] wmask;

  assign wdata = {4'b0, write_data, write_data, write_data};
  assign wmask = {4'b0, {20{write_fields[2]}}, {20{write_fields[1]}}, {20{write_fields[0]}}};

  // TABLES
  // Each clock pin has a gate of its own, enabled from a register beside it, because a
  // latch gate needs its enable well ahead of the SRAM's clock pin. The write gates are
  // open in reset for the clear that follows it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] rdata;   // bits 63:60 unused
    // verilator lint_on UNUSEDSIGNAL
    logic        read_gate_enable;
    logic        write_gate_enable;
    logic        read_clk;
    logic        write_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_gate_enable <= 1'b0;
        write_gate_enable <= 1'b1;
      end else begin
        read_gate_enable <= read_open[lane];
        write_gate_enable <= write_open[lane];
      end
    end

    clock_gate u_read_gate (
      .clk     (clk),
      .enable  (read_gate_enable),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    clock_gate u_write_gate (
      .clk     (clk),
      .enable  (write_gate_enable),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    fakeregfile_64x64 u_table (
      .rdata_out (rdata),
      .raddr_in  (read_addr),
      .waddr_in  (write_addr),
      .wdata_in  (wdata),
      .wmask_in  (wmask),
      .wen_in    (write_enable[lane]),
      .ren_in    (read_enable[lane]),
      .rclk      (read_clk),
      .wclk      (write_clk)
    );

    assign read_data[lane] = rdata[59:0];
  end

endmodule
