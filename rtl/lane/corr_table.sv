// One 64-entry correction table in clock-gated flops.
module corr_table (
  input  logic             lane_clk,
  input  logic             lane_rst_n,   // synchronous, lane_clk
  input  logic             scan_en,
  input  logic             write,
  input  logic [5:0]       write_index,
  input  logic [3:0]       write_data,
  output logic [63:0][3:0] entries
);

  logic table_clk;

  clock_gate u_gate (
    .clk     (lane_clk),
    .enable  (write || !lane_rst_n),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!lane_rst_n) begin
      entries <= '0;
    end else if (write) begin
      entries[write_index] <= write_data;
    end
  end

endmodule
