// Capture record store, two 16-bit records a word, on core_clk.
module capture_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,           // gate window, one cycle ahead
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= open;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  fakeram7_256x32 u_records (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (enable)
  );

endmodule
