// Sixteen-word asynchronous FIFO from core_clk to lane_clk with coupled resets.
module lane_fifo (
  input  logic                         core_clk,
  input  logic                         core_rst_n,       // synchronous, core_clk
  input  logic [dpd_pkg::SYM_BITS-1:0] sym_in,
  input  logic                         sym_valid,
  output logic                         write_accept,
  output logic                         status_overflow,

  input  logic                         lane_clk,
  input  logic                         lane_rst_n,       // synchronous, lane_clk
  output logic [dpd_pkg::SYM_BITS-1:0] read_sym,
  output logic                         read_valid,
  output logic                         status_underflow
);

  localparam int WORD_BITS = dpd_pkg::SYM_BITS + 1;
  localparam int DEPTH = 16;
  localparam int PTR_BITS = 5;
  localparam int CLEAR_DELAY = 4;
  localparam logic [PTR_BITS-1:0] PRIME_FILL = 5'd4;

  function automatic logic [PTR_BITS-1:0] binary_to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [WORD_BITS-1:0] memory [DEPTH];
  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  write_gray;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS-1:0]  read_gray;

  // RESET COUPLING
  // Each side holds while its own reset or the other side's synchronized
  // reset is asserted, and stops at once. It clears its own pointer and its
  // copy of the other pointer only after four cycles of hold, so the other
  // side is already holding when the pointer jumps, even with a synchronizer
  // resolving late and crossing wires up to a period apart.
  // The reset synchronizers have no reset of their own, because a reset value
  // would hide the other side's state for two cycles after this side's release.
  logic lane_rst_seen_n;
  logic write_hold;
  logic [CLEAR_DELAY-1:0] write_hold_age;
  logic write_clear;

  sync_2ff u_lane_rst_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (lane_rst_n),
    .q     (lane_rst_seen_n)
  );

  assign write_hold = !core_rst_n || !lane_rst_seen_n;

  always_ff @(posedge core_clk) begin
    if (write_hold) begin
      write_hold_age <= {write_hold_age[CLEAR_DELAY-2:0], 1'b1};
    end else begin
      write_hold_age <= '0;
    end
  end

  assign write_clear = write_hold && write_hold_age[CLEAR_DELAY-1];

  logic core_rst_seen_n;
  logic read_hold;
  logic [CLEAR_DELAY-1:0] read_hold_age;
  logic read_clear;

  sync_2ff u_core_rst_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_seen_n)
  );

  assign read_hold = !lane_rst_n || !core_rst_seen_n;

  always_ff @(posedge lane_clk) begin
    if (read_hold) begin
      read_hold_age <= {read_hold_age[CLEAR_DELAY-2:0], 1'b1};
    end else begin
      read_hold_age <= '0;
    end
  end

  assign read_clear = read_hold && read_hold_age[CLEAR_DELAY-1];

  // WRITE SIDE
  logic [PTR_BITS-1:0] read_gray_sync;
  logic [PTR_BITS-1:0] write_ptr_next;
  logic full;

  sync_2ff #(.WIDTH(PTR_BITS)) u_read_gray_sync (
    .clk   (core_clk),
    .rst_n (!write_clear),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[PTR_BITS-1:PTR_BITS-2], read_gray_sync[PTR_BITS-3:0]};
  assign write_accept = !write_hold && !full;
  assign write_ptr_next = write_ptr + 1'b1;

  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_ptr <= write_ptr_next;
      write_gray <= binary_to_gray(write_ptr_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_accept) begin
      memory[write_ptr[PTR_BITS-2:0]] <= {sym_valid, sym_in};
    end
  end

  // A host word is written every cycle, so a full FIFO drops one word a cycle
  always_ff @(posedge core_clk) begin
    status_overflow <= !write_hold && full;
  end

  // READ SIDE
  logic [PTR_BITS-1:0] write_gray_sync;
  logic [PTR_BITS-1:0] fill;
  logic [PTR_BITS-1:0] read_ptr_next;
  logic [WORD_BITS-1:0] read_word;
  logic running;
  logic empty;
  logic primed;
  logic read;

  sync_2ff #(.WIDTH(PTR_BITS)) u_write_gray_sync (
    .clk   (lane_clk),
    .rst_n (!read_clear),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign fill = gray_to_binary(write_gray_sync) - read_ptr;
  assign empty = write_gray_sync == read_gray;
  assign primed = fill >= PRIME_FILL;
  assign read = !read_hold && (running ? !empty : primed);
  assign read_ptr_next = read_ptr + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (read_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_ptr <= read_ptr_next;
      read_gray <= binary_to_gray(read_ptr_next);
    end
  end

  // An empty FIFO while running is an underflow, which restarts the priming
  always_ff @(posedge lane_clk) begin
    running <= read;
  end

  always_ff @(posedge lane_clk) begin
    if (read_hold) begin
      status_underflow <= 1'b0;
    end else if (running && empty) begin
      status_underflow <= 1'b1;
    end else if (read) begin
      status_underflow <= 1'b0;
    end
  end

  // READ WORD
  assign read_word = memory[read_ptr[PTR_BITS-2:0]];

  always_ff @(posedge lane_clk) begin
    read_sym <= read_word[dpd_pkg::SYM_BITS-1:0];
    read_valid <= read && read_word[WORD_BITS-1];
  end

endmodule
