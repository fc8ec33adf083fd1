// One transmit lane: host FIFO, correction tables and 25 code slots.
module dpd_lane (
  // NORTH EDGE
  input  logic                            core_clk,
  input  logic                            core_rst_n,         // synchronous, from the core reset synchronizer
  input  logic [dpd_pkg::SYM_BITS-1:0]    sym_in,
  input  logic                            sym_valid,
  input  logic [4:0]                      cap_slot,
  output logic [13:0]                     cap_window,
  output logic                            cap_valid,
  input  logic                            tload_req,
  input  logic [7:0]                      tload_addr,
  input  logic [7:0]                      tload_data,
  output logic                            tload_ack,          // lane_clk
  output logic                            status_underflow,   // lane_clk
  output logic                            status_overflow,    // core_clk
  input  logic                            scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [dpd_pkg::LANE_CHAINS-1:0] scan_in,            // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [dpd_pkg::LANE_CHAINS-1:0] scan_out,

  // SOUTH EDGE
  input  logic                            lane_clk,
  input  logic                            lane_rst_n,         // asynchronous
  output logic [dpd_pkg::CODE_BITS-1:0]   dac_code
);

  localparam int FIRST_SEG = dpd_pkg::FIRST_SEG;
  localparam int SLOTS = dpd_pkg::SLOTS;

  assign scan_out = '0;

  // LANE RESET
  logic lane_rst_sync_n;

  reset_sync u_lane_rst_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .rst_n_out (lane_rst_sync_n)
  );

  // HOST FIFO
  logic                         write_accept;
  logic [dpd_pkg::SYM_BITS-1:0] read_sym;
  logic                         read_valid;

  lane_fifo u_fifo (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .sym_in           (sym_in),
    .sym_valid        (sym_valid),
    .write_accept     (write_accept),
    .status_overflow  (status_overflow),
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_sync_n),
    .read_sym         (read_sym),
    .read_valid       (read_valid),
    .status_underflow (status_underflow)
  );

  capture_tap u_capture (
    .core_clk     (core_clk),
    .sym_in       (sym_in),
    .sym_valid    (sym_valid),
    .write_accept (write_accept),
    .cap_slot     (cap_slot),
    .cap_window   (cap_window),
    .cap_valid    (cap_valid)
  );

  // TABLE LOAD
  logic       load_write;
  logic [7:0] load_addr;
  logic [7:0] load_data;

  table_load u_load (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_sync_n),
    .tload_req  (tload_req),
    .tload_addr (tload_addr),
    .tload_data (tload_data),
    .tload_ack  (tload_ack),
    .load_write (load_write),
    .load_addr  (load_addr),
    .load_data  (load_data)
  );

  // CORRECTION TABLES AND LEVEL MAP
  // A load to segment 0 without that table is acknowledged and dropped
  logic [2:FIRST_SEG][63:0][3:0] corr;
  logic [3:0][7:0]               level;

  for (genvar seg = FIRST_SEG; seg <= 2; seg++) begin : g_table
    corr_table u_table (
      .lane_clk    (lane_clk),
      .lane_rst_n  (lane_rst_sync_n),
      .scan_en     (scan_en),
      .write       (load_write && load_addr[7:6] == 2'(seg)),
      .write_index (load_addr[5:0]),
      .write_data  (load_data[3:0]),
      .entries     (corr[seg])
    );
  end

  level_map u_level (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_sync_n),
    .scan_en     (scan_en),
    .write       (load_write && load_addr[7:6] == 2'd3),
    .write_index (load_addr[1:0]),
    .write_data  (load_data),
    .level       (level)
  );

  // WINDOWS
  logic [SLOTS+3:2*FIRST_SEG][5:0] window;
  logic                            window_valid;

  window_former u_windows (
    .lane_clk     (lane_clk),
    .read_sym     (read_sym),
    .read_valid   (read_valid),
    .window       (window),
    .window_valid (window_valid)
  );

  // CODE SLOTS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [2:FIRST_SEG][5:0] index;

    for (genvar seg = FIRST_SEG; seg <= 2; seg++) begin : g_index
      assign index[seg] = window[slot+2*seg];
    end

    slot_datapath u_slot (
      .lane_clk    (lane_clk),
      .lane_rst_n  (lane_rst_sync_n),
      .index       (index),
      .index_valid (window_valid),
      .corr        (corr),
      .level       (level),
      .code        (dac_code[8*slot +: 8])
    );
  end

endmodule
