// Code of one symbol slot: table reads, level, sum and saturation.
module slot_datapath (
  input  logic                                   lane_clk,
  input  logic                                   lane_rst_n,   // synchronous, lane_clk
  input  logic [2:dpd_pkg::FIRST_SEG][5:0]       index,
  input  logic                                   index_valid,
  input  logic [2:dpd_pkg::FIRST_SEG][63:0][3:0] corr,
  input  logic [3:0][7:0]                        level,
  output logic [7:0]                             code
);

  localparam int FIRST_SEG = dpd_pkg::FIRST_SEG;

  // FIRST READ HALF
  // Each segment reads the entry at index[3:0] in all four groups of 16,
  // and index[5:4] picks the group in the next stage. Segment 2 starts at
  // symbol n, so its group select is also the level select.
  logic             entry_valid;
  logic [1:0]       symbol;
  wire signed [5:0] corr_partial [FIRST_SEG:3];

  always_ff @(posedge lane_clk) begin
    entry_valid <= index_valid;
    symbol <= index[2][5:4];
  end

  assign corr_partial[FIRST_SEG] = 6'sd0;

  for (genvar seg = FIRST_SEG; seg <= 2; seg++) begin : g_seg
    logic [3:0][3:0] group_entry;
    logic [1:0]      group_select;

    for (genvar group = 0; group < 4; group++) begin : g_group
      always_ff @(posedge lane_clk) begin
        group_entry[group] <= corr[seg][{2'(group), index[seg][3:0]}];
      end
    end

    always_ff @(posedge lane_clk) begin
      group_select <= index[seg][5:4];
    end

    // SECOND READ HALF
    assign corr_partial[seg+1] = corr_partial[seg] + 6'(signed'(group_entry[group_select]));
  end

  // CORRECTION SUM AND LEVEL
  // An idle word has symbol 0 and no correction
  logic signed [5:0] corr_sum;
  logic [7:0]        level_value;

  always_ff @(posedge lane_clk) begin
    corr_sum <= entry_valid ? corr_partial[3] : 6'sd0;
    level_value <= level[symbol];
  end

  // SUM AND SATURATION
  logic signed [9:0] total;

  assign total = signed'({2'b00, level_value}) + 10'(corr_sum);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      code <= '0;
    end else if (total < 0) begin
      code <= '0;
    end else if (total > 10'sd255) begin
      code <= 8'hFF;
    end else begin
      code <= total[7:0];
    end
  end

endmodule
