// Lane side of the four-phase table-load handshake.
module table_load (
  input  logic       lane_clk,
  input  logic       lane_rst_n,   // synchronous, lane_clk
  input  logic       tload_req,    // core_clk
  input  logic [7:0] tload_addr,   // held by the sender from req to ack
  input  logic [7:0] tload_data,
  output logic       tload_ack,
  output logic       load_write,
  output logic [7:0] load_addr,
  output logic [7:0] load_data
);

  logic request;
  logic request_seen;
  logic request_rise;

  sync_2ff u_req_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (tload_req),
    .q     (request)
  );

  assign request_rise = request && !request_seen;

  // ACK AND WRITE STROBE
  // The ack follows the synchronized request by one cycle, so it rises with
  // the capture of the address and falls once the request is seen low.
  // A request still high after a lane reset rises again and is served again.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      request_seen <= 1'b0;
      load_write <= 1'b0;
    end else begin
      request_seen <= request;
      load_write <= request_rise;
    end
  end

  assign tload_ack = request_seen;

  // ENTRY CAPTURE
  always_ff @(posedge lane_clk) begin
    if (request_rise) begin
      load_addr <= tload_addr;
      load_data <= tload_data;
    end
  end

endmodule
