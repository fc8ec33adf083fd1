// Monitor sample store, four 16-bit slots a word, written on obs_clk and read on core_clk.
module obs_ram (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_open,     // gate window, one cycle ahead
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [1:0]  write_slot,
  input  logic [15:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_open,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic [63:0] wmask;

  assign wmask = {{16{write_slot == 2'd3}}, {16{write_slot == 2'd2}}, {16{write_slot == 2'd1}}, {16{write_slot == 2'd0}}};

  // CLOCK GATES
  logic write_gate_enable;
  logic read_gate_enable;
  logic write_gated_clk;
  logic read_gated_clk;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_gate_enable <= 1'b0;
    end else begin
      write_gate_enable <= write_open;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_gate_enable <= 1'b0;
    end else begin
      read_gate_enable <= read_open;
    end
  end

  clock_gate u_write_gate (
    .clk     (write_clk),
    .enable  (write_gate_enable),
    .scan_en (scan_en),
    .gclk    (write_gated_clk)
  );

  clock_gate u_read_gate (
    .clk     (read_clk),
    .enable  (read_gate_enable),
    .scan_en (scan_en),
    .gclk    (read_gated_clk)
  );

  fakeregfile_128x64 u_samples (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  ({4{write_data}}),
    .wmask_in  (wmask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .rclk      (read_gated_clk),
    .wclk      (write_gated_clk)
  );

endmodule
