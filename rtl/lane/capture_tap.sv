// Seven-symbol window of one slot, taken from the words that enter the FIFO.
module capture_tap (
  input  logic                         core_clk,
  input  logic [dpd_pkg::SYM_BITS-1:0] sym_in,
  input  logic                         sym_valid,
  input  logic                         write_accept,
  input  logic [4:0]                   cap_slot,
  output logic [13:0]                  cap_window,
  output logic                         cap_valid
);

  localparam int SYM_BITS = dpd_pkg::SYM_BITS;
  localparam int LAST_SLOT = dpd_pkg::SLOTS - 1;

  // WORD HISTORY
  // A word that is dropped or invalid reads as zero symbols, as in the lane
  logic                word_valid;
  logic [SYM_BITS-1:0] next_sym;
  logic                next_valid;
  logic [SYM_BITS-1:0] current_sym;
  logic                current_valid;
  logic [7:0]          previous_tail;  // slots 21 to 24

  assign word_valid = sym_valid && write_accept;

  always_ff @(posedge core_clk) begin
    next_sym <= word_valid ? sym_in : '0;
    next_valid <= word_valid;
    current_sym <= next_sym;
    current_valid <= next_valid;
    previous_tail <= current_sym[SYM_BITS-1:SYM_BITS-8];
  end

  // WINDOW SELECT
  // Symbol n-4 of slot s sits at stream position s, so the window is the
  // seven positions from s on, oldest in the top bits of cap_window.
  // The window of the word sampled at core edge k is registered at edge k+2.
  logic [SYM_BITS+11:0] stream;   // 31 symbols
  logic [4:0]           slot;

  assign stream = {next_sym[3:0], current_sym, previous_tail};
  assign slot = (cap_slot > 5'(LAST_SLOT)) ? 5'(LAST_SLOT) : cap_slot;

  always_ff @(posedge core_clk) begin
    for (int offset = 0; offset < 7; offset++) begin
      cap_window[13-2*offset -: 2] <= stream[2*(int'(slot)+offset) +: 2];
    end
    cap_valid <= current_valid;
  end

endmodule
