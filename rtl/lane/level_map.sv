// Four 8-bit symbol levels in clock-gated flops.
module level_map (
  input  logic            lane_clk,
  input  logic            lane_rst_n,   // synchronous, lane_clk
  input  logic            scan_en,
  input  logic            write,
  input  logic [1:0]      write_index,
  input  logic [7:0]      write_data,
  output logic [3:0][7:0] level
);

  localparam logic [31:0] RESET_LEVEL = 32'hE0A0_6020;   // symbol 3 to symbol 0

  logic map_clk;

  clock_gate u_gate (
    .clk     (lane_clk),
    .enable  (write || !lane_rst_n),
    .scan_en (scan_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!lane_rst_n) begin
      level <= RESET_LEVEL;
    end else if (write) begin
      level[write_index] <= write_data;
    end
  end

endmodule
