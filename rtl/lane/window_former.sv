// Window indices for every slot, formed one word after the read.
module window_former (
  input  logic                         lane_clk,
  input  logic [dpd_pkg::SYM_BITS-1:0] read_sym,
  input  logic                         read_valid,
  output logic [dpd_pkg::SLOTS+3:2*dpd_pkg::FIRST_SEG][5:0] window,
  output logic                         window_valid
);

  localparam int SYM_BITS = dpd_pkg::SYM_BITS;
  localparam int STREAM_BITS = SYM_BITS + 12;
  localparam int LOW_BIT = 4 * dpd_pkg::FIRST_SEG;   // positions before 2 * FIRST_SEG are never read

  // CURRENT WORD
  // Symbols of an invalid or missing word read as zero, which also makes
  // the idle code take level 0
  logic [SYM_BITS-1:0] current_sym;
  logic                current_valid;
  logic [3:0]          next_head;     // slots 0 and 1 of the word just read

  always_ff @(posedge lane_clk) begin
    current_sym <= read_valid ? read_sym : '0;
    current_valid <= read_valid;
  end

  assign next_head = read_valid ? read_sym[3:0] : 4'd0;

  // SYMBOL STREAM
  // Position p holds symbol n-4 of slot p: the last four symbols of the word
  // before, the current word, then the first two of the word after. The tail
  // is taken from this register's own copy of the word before.
  logic [STREAM_BITS-1:LOW_BIT] stream;

  always_ff @(posedge lane_clk) begin
    stream <= {next_head, current_sym, stream[SYM_BITS+7:SYM_BITS+LOW_BIT]};
    window_valid <= current_valid;
  end

  // WINDOWS
  // Segment k of slot s is the window that starts at position s + 2k
  for (genvar position = 2 * dpd_pkg::FIRST_SEG; position <= dpd_pkg::SLOTS + 3; position++) begin : g_window
    assign window[position] = {stream[2*position +: 2], stream[2*position+2 +: 2], stream[2*position+4 +: 2]};
  end

endmodule
